#!/usr/bin/env python3
import argparse
import gzip
import json
import random
import re
import subprocess
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_]\w*)\s*;")
CHAIN = re.compile(r"^chain (\d+) (\S+) (\d+):")
MARGIN = 256


def fail(message):
    print(f"scan-shift: {message}")
    sys.exit(1)


def open_text(path):
    return gzip.open(path, "rt") if str(path).endswith(".gz") else open(path)


def netlist_masters(path, connected=None):
    masters = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters.setdefault(match.group(1), []).append(match.group(2).lstrip("\\"))
                if connected is not None and not re.match(r"\s*\)\s*;", line[match.end():]):
                    connected.add(match.group(1))
    return masters


def netlist_ports(path, top):
    ports = []
    inside = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith(f"module {top} ") or line.startswith(f"module {top}("):
                inside = True
                continue
            if not inside:
                continue
            match = PORT.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = int(msb) - int(lsb) + 1 if msb is not None else 0
                if msb is not None and int(lsb) != 0:
                    fail(f"port {name} of {top} does not start at bit 0")
                ports.append((direction, name, width))
            elif ports and not line.strip().startswith(("input", "output")):
                break
    if not ports:
        fail(f"no ports of {top} in {path}")
    return ports


def liberty_cells(paths):
    cells = {}
    cell = None
    pin = None
    table = False
    for path in paths:
        with open_text(path) as liberty:
            for line in liberty:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    cell = cells.setdefault(match.group(1), {"pins": {}, "gate": False, "table": ""})
                    pin = None
                    continue
                if cell is None:
                    continue
                if text.startswith("statetable") or text.startswith("state_function"):
                    table = True
                if table:
                    cell["table"] += re.sub(r"[\s\\]", "", text)
                    table = not (text.endswith("}") or text.endswith(";"))
                match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"direction\s*:\s*(\w+)", text)
                if match and pin is not None and pin not in cell["pins"]:
                    cell["pins"][pin] = match.group(1)
                if text.startswith("clock_gating_integrated_cell"):
                    cell["gate"] = True
    return cells


# cell models

def write_models(args):
    output = Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    masters = {}
    connected = set()
    for netlist in args.netlist:
        for master, names in netlist_masters(netlist, connected).items():
            masters.setdefault(master, []).extend(names)

    # functions from the Liberty files; the clock gates and the cells without
    # a function come out empty, so they are written below
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in args.liberty)
    script += "opt_clean -purge\n"
    script += f"write_verilog -noattr {output}.liberty.v\n"
    Path(f"{output}.ys").write_text(script)
    result = subprocess.run(["yosys", "-q", "-l", f"{output}.yosys.log", "-s", f"{output}.ys"],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        print(result.stdout[-2000:])
        fail("cell models: yosys failed")
    generated = Path(f"{output}.liberty.v").read_text()
    modelled = set(re.findall(r"^module (\w+)", generated, re.M))

    given = set()
    for path in args.model:
        given |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))

    cells = liberty_cells(args.liberty)
    extra = []
    missing = []
    for master in sorted(masters):
        if master in given:
            continue
        cell = cells.get(master)
        if master in modelled and cell is not None and not cell["gate"]:
            continue
        if cell is None and master not in connected:
            # physical-only cells such as taps have no Liberty entry and are
            # instantiated without pins
            extra.append(f"module {master} ();\nendmodule\n")
        elif cell is None:
            missing.append(master)
        elif cell["gate"]:
            pins = sorted(pin for pin, direction in cell["pins"].items() if direction != "internal")
            if pins != ["CLK", "ENA", "GCLK", "SE"]:
                fail(f"cell models: clock gate {master} has pins {pins}")
            if cell["table"] != cells.get("ICGx1_ASAP7_75t_R", {}).get("table"):
                fail(f"cell models: clock gate {master} works unlike ICGx1_ASAP7_75t_R")
            extra.append(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                         f"endmodule\n")
        elif not [pin for pin, direction in cell["pins"].items() if direction in ("input", "output")]:
            extra.append(f"module {master} ();\nendmodule\n")
        else:
            missing.append(master)
    if missing:
        fail(f"cell models: no model for {', '.join(missing)}")
    output.write_text(generated + "\n" + "\n".join(extra))
    print(f"scan-shift: cell models for {len(masters)} masters, {len(extra)} written apart from the Liberty functions")


# bench, stimulus and expected chains

def read_chains(path):
    chains = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            match = CHAIN.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed line")
            port, clock, length = int(match.group(1)), match.group(2), int(match.group(3))
            names = [name.strip("{}").replace("\\", "")
                     for name in re.findall(r"\{[^}]*\}|\S+", line[match.end():])]
            if len(names) != length:
                fail(f"{path}: chain {port} lists {len(names)} flops against its length {length}")
            if port in chains:
                fail(f"{path}: chain {port} given twice")
            chains[port] = {"clock": clock, "length": length, "flops": names}
    if not chains:
        fail(f"{path}: no chains")
    return chains


def scan_flops(masters):
    return {name for master, names in masters.items() if master.startswith("SDFH") for name in names}


def write_bench(args):
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    level = args.name or args.top
    ports = netlist_ports(args.netlist, args.top)
    widths = {name: width for _, name, width in ports}
    if "scan_in" not in widths or "scan_out" not in widths or "scan_en" not in widths:
        fail(f"{level} has no scan_en, scan_in or scan_out port")
    width = widths["scan_out"]
    if widths["scan_in"] != width:
        fail(f"{level}: scan_in has {widths['scan_in']} bits against scan_out's {width}")

    # own chains, and the slices' chains at bit 8s + c of the top
    masters = netlist_masters(args.netlist)
    chains = read_chains(args.chains)
    expected = {port: {"clock": chain["clock"], "length": chain["length"], "source": level}
                for port, chain in chains.items()}
    if args.block_chains:
        block_chains = read_chains(args.block_chains)
        block_width = {name: width for _, name, width in netlist_ports(args.block_netlist, args.block)}["scan_out"]
        for instance in masters.get(args.block, []):
            match = re.search(r"(\d+)$", instance)
            if not match:
                fail(f"{level}: cannot number the instance {instance} of {args.block}")
            index = int(match.group(1))
            for chain, entry in block_chains.items():
                port = index * block_width + chain
                if port in expected:
                    fail(f"{level}: chain {port} is both {expected[port]['source']}'s and {instance}'s")
                expected[port] = {"clock": entry["clock"], "length": entry["length"], "source": instance}
    stray = sorted(port for port in expected if port >= width)
    if stray:
        fail(f"{level}: chains {stray} lie beyond scan_out[{width - 1}:0]")
    loose = [port for port in range(width) if port not in expected]
    if loose:
        fail(f"{level}: scan_out bits {loose} have no chain")

    # the report's flops are exactly the netlist's
    flops = scan_flops(masters)
    listed = [name for chain in chains.values() for name in chain["flops"]]
    if len(flops) != len(listed) or flops != set(listed):
        absent = sorted(set(listed) - flops)[:3]
        fail(f"{level}: {len(flops)} scan flops in the netlist against {len(listed)} on the chains"
             + (f" (not in the netlist: {' '.join(absent)})" if absent else ""))

    cycles = max(chain["length"] for chain in expected.values()) + MARGIN
    generator = random.Random(args.seed)
    stimulus = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]
    with open(folder / "stimulus.mem", "w") as memory:
        for bits in stimulus:
            memory.write("".join(str(bits[port]) for port in reversed(range(width))) + "\n")
    (folder / "expected.json").write_text(json.dumps(
        {"top": args.top, "name": level, "width": width, "cycles": cycles,
         "chains": {str(port): expected[port] for port in sorted(expected)}}, indent=1))

    connections = []
    for direction, name, _ in ports:
        if name.endswith("_clk"):
            value = "clock"
        elif name.endswith("_rst_n") or name == "scan_en":
            value = "1'b1"
        elif name in ("scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"    .{name}({value})")
    port_list = ",\n".join(connections)
    bench = f"""module scan_tb;

  localparam int PORTS = {width};
  localparam int CYCLES = {cycles};

  logic clock = 1'b0;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;
  logic [PORTS-1:0] stimulus [CYCLES];
  integer dump;

  {args.top} dut (
{port_list}
  );

  // scan_in changes while the clocks are low; scan_out is sampled just
  // before each rising edge, so a chain of n flops shows bit t at cycle t + n
  initial begin
    $readmemb("{folder / 'stimulus.mem'}", stimulus);
    dump = $fopen("{folder / 'scan_out.txt'}", "w");
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #4;
      $fwrite(dump, "%b\\n", scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $fclose(dump);
    $display("SCAN BENCH DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
"""
    (folder / "scan_tb.sv").write_text(bench)
    print(f"scan-shift: {level}: {len(expected)} chains, {cycles} cycles")


# comparison of scan_out with the stimulus

def polarity(inversion):
    return "inverted at scan_out" if inversion else "true at scan_out"


def measure(sent, seen, limit):
    for delay in range(0, limit + 1):
        window = range(delay, len(seen))
        for inversion in (0, 1):
            if all(seen[cycle] == str(sent[cycle - delay] ^ inversion) for cycle in window):
                return delay, inversion
    return None


def check(args):
    folder = Path(args.folder)
    expected = json.loads((folder / "expected.json").read_text())
    level = expected["name"]
    width, cycles = expected["width"], expected["cycles"]
    stimulus = [line.strip() for line in open(folder / "stimulus.mem")]
    dump_path = folder / "scan_out.txt"
    if not dump_path.exists():
        fail(f"{level}: no scan_out dump, the simulation did not run")
    dump = [line.strip() for line in open(dump_path) if line.strip()]
    if len(dump) != cycles:
        fail(f"{level}: {len(dump)} cycles dumped against {cycles}")
    for number, line in enumerate(dump, 1):
        if len(line) != width or not re.fullmatch(r"[01xzXZ]+", line):
            fail(f"{dump_path}:{number}: unparsed line")

    misses = 0
    lengths = {}
    for key, chain in expected["chains"].items():
        port = int(key)
        bit = width - 1 - port
        sent = [int(line[bit]) for line in stimulus]
        seen = [line[bit].lower() for line in dump]
        length = chain["length"]
        tail = seen[length:]
        found = measure(sent, seen, cycles - 64)
        if found == (length, length % 2):
            lengths.setdefault(length, []).append(port)
            continue
        misses += 1
        if set(tail) <= {"x", "z"}:
            detail = "stays unknown"
        elif len(set(tail)) == 1:
            detail = f"stays at {tail[0]}"
        elif found is None:
            wrong = sum(seen[cycle] != str(sent[cycle - length] ^ (length % 2)) for cycle in range(length, cycles))
            detail = f"no shift of scan_in[{port}] matches it ({wrong} of {cycles - length} bits differ at length {length})"
        else:
            detail = f"measured {found[0]} flops, {polarity(found[1])}"
        print(f"scan-shift: {level}: chain {port} ({chain['source']}, {chain['clock']}) "
              f"expected {length} flops, {polarity(length % 2)}, {detail}")
    summary = ", ".join(f"{len(ports)} x {length}" for length, ports in sorted(lengths.items(), key=lambda item: -item[0]))
    verdict = "FAIL" if misses else "PASS"
    print(f"scan-shift: {level}: {verdict}, {len(expected['chains']) - misses} of {width} chains shift "
          f"({summary}), {sum(c['length'] for c in expected['chains'].values())} flops, {cycles} cycles"
          + (f", {args.seconds} s" if args.seconds is not None else ""))
    sys.exit(1 if misses else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    models = commands.add_parser("models")
    models.add_argument("--output", required=True)
    models.add_argument("--netlist", action="append", required=True)
    models.add_argument("--liberty", action="append", required=True)
    models.add_argument("--model", action="append", default=[])
    bench = commands.add_parser("bench")
    bench.add_argument("--folder", required=True)
    bench.add_argument("--top", required=True)
    bench.add_argument("--name", help="the level's name in the messages, if not its module's")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--chains", required=True)
    bench.add_argument("--block")
    bench.add_argument("--block-chains")
    bench.add_argument("--block-netlist")
    bench.add_argument("--seed", type=int, default=1)
    compare = commands.add_parser("check")
    compare.add_argument("--folder", required=True)
    compare.add_argument("--seconds", type=int)
    args = parser.parse_args()
    try:
        {"models": write_models, "bench": write_bench, "check": check}[args.command](args)
    except OSError as error:
        fail(f"cannot read {error.filename}: {error.strerror}")


if __name__ == "__main__":
    main()
