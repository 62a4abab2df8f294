"""Fan-in cones of the changed registers, as edits for the routed top.

The points file names the registers whose next state differs between the
netlist of the frozen design and the resynthesized patched netlist, one
INSTANCE/PIN a line. Each point's cone is traced back through the patched
netlist to the outputs of registers, clock gates, macros and blocks and to
the top's inputs, which the routed layout also holds under the same names.
The cone's gates are written as new cells, named with a prefix, for the
layout script to create, connect and place.
"""
import argparse
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeregfile|dqe_slice)")
IDENTIFIER = r"(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def read_lef_directions(paths):
    """Pin directions of every macro in the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].rstrip(";").upper()
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances, their pin connections and the top's input ports."""
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    inputs = set()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split()[0]
        if head in ("module", "endmodule", "wire", "output", "inout"):
            if head == "endmodule":
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
                head = statement.split()[0]
            else:
                continue
        if head == "input":
            match = re.match(r"input\s+(\[(\d+):(\d+)\]\s+)?" + IDENTIFIER, statement)
            if not match:
                raise ValueError(f"unread input declaration: {statement[:80]}")
            name = unescape(match.group(4))
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    inputs.add(f"{name}[{bit}]")
            else:
                inputs.add(name)
            continue
        if head == "assign":
            raise ValueError(f"assign statements are not read: {statement[:80]}")
        match = re.match(IDENTIFIER + r"\s+" + IDENTIFIER + r"\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise ValueError(f"unread statement: {statement[:80]}")
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body):
            value = value.strip()
            if not value:
                continue
            if value.startswith("{"):
                bits = [unescape(bit) for bit in re.findall(r"\\\S+|[^\s{},]+", value)]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            elif re.fullmatch(r"\\\S+|[^\s{}:,]+", value):
                pins[pin] = unescape(value)
            else:
                raise ValueError(f"unread connection .{pin}({value[:60]}) of {name}")
        instances[name] = (master, pins)
    return instances, inputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--points", required=True)
    parser.add_argument("--netlist", required=True, help="the resynthesized patched netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--output", required=True, help="Tcl file of the edits")
    args = parser.parse_args()

    directions = read_lef_directions(args.lef)
    instances, inputs = read_netlist(args.netlist)

    drivers = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            print(f"eco_cones: no LEF for {master} of {name}", file=sys.stderr)
            return 1
        for pin, net in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                print(f"eco_cones: {master} has no pin {pin} ({name})", file=sys.stderr)
                return 1
            if direction == "OUTPUT":
                if net in drivers:
                    print(f"eco_cones: net {net} has two drivers", file=sys.stderr)
                    return 1
                drivers[net] = (name, pin)

    points = []
    with open(args.points) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            inst, _, pin = line.rpartition("/")
            if inst not in instances or pin not in instances[inst][1]:
                print(f"eco_cones: point {line} is not in the patched netlist", file=sys.stderr)
                return 1
            if not SEQUENTIAL.match(instances[inst][0]):
                print(f"eco_cones: point {line} is not a register pin", file=sys.stderr)
                return 1
            points.append((inst, pin))
    if not points:
        print("eco_cones: no points", file=sys.stderr)
        return 1

    # the cone of each point, to the leaves that the layout holds
    cells = {}
    leaves = {}
    def source_of(net):
        if net in inputs:
            return ("port", net)
        if net not in drivers:
            raise ValueError(f"net {net} has no driver")
        inst, pin = drivers[net]
        master = instances[inst][0]
        if SEQUENTIAL.match(master):
            return ("pin", inst, pin)
        return ("new", net)

    pending = []
    for inst, pin in points:
        pending.append(instances[inst][1][pin])
    while pending:
        net = pending.pop()
        source = source_of(net)
        if source[0] != "new":
            leaves[net] = source
            continue
        inst, _ = drivers[net]
        if inst in cells:
            continue
        master, pins = instances[inst]
        cells[inst] = (master, pins)
        for pin, input_net in pins.items():
            if directions[master][pin] != "OUTPUT":
                pending.append(input_net)

    def reference(net):
        source = leaves.get(net) or source_of(net)
        if source[0] == "new":
            return f"{{new {args.prefix}{net}}}"
        if source[0] == "port":
            return f"{{port {{{source[1]}}}}}"
        return f"{{pin {{{source[1]}}} {source[2]}}}"

    with open(args.output, "w") as handle:
        handle.write(f"# written by scripts/eco_cones.py from {args.netlist} and {args.points}\n")
        handle.write(f"set eco_prefix {args.prefix}\n")
        handle.write("set eco_cells {\n")
        for inst in sorted(cells):
            master, pins = cells[inst]
            connections = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
            handle.write(f"  {{{{{args.prefix}{inst}}} {master} {{{connections}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_points {\n")
        for inst, pin in points:
            handle.write(f"  {{{{{inst}}} {pin} {reference(instances[inst][1][pin])}}}\n")
        handle.write("}\n")
        handle.write("set eco_leaves {\n")
        for net in sorted(leaves):
            handle.write(f"  {reference(net)}\n")
        handle.write("}\n")

    kinds = {}
    for master, _ in cells.values():
        kinds[master] = kinds.get(master, 0) + 1
    print(f"eco_cones: {len(points)} points, {len(cells)} cells in their cones, {len(leaves)} leaves")
    for master in sorted(kinds):
        print(f"eco_cones:   {kinds[master]:4d} {master}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
