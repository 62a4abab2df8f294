#!/usr/bin/env python3
"""Compares the pins of a level's LEF abstract and Liberty views with the
ports of its RTL: names, directions and bus ranges."""

import argparse
import ast
import re
import sys

PREFIX = "handoff pins"


class Unreadable(Exception):
    pass


# RTL

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


OPERATORS = {
    ast.Add: lambda a, b: a + b,
    ast.Sub: lambda a, b: a - b,
    ast.Mult: lambda a, b: a * b,
    ast.Div: lambda a, b: a // b,
    ast.Mod: lambda a, b: a % b,
}


# constants stay text until a port width needs them
def evaluate(expression, constants, where, pending=frozenset()):
    def value(node):
        if isinstance(node, ast.Constant) and isinstance(node.value, int):
            return node.value
        if isinstance(node, ast.Name) and node.id in constants and node.id not in pending:
            return evaluate(constants[node.id], constants, where, pending | {node.id})
        if isinstance(node, ast.BinOp) and type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](value(node.left), value(node.right))
        if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.USub):
            return -value(node.operand)
        if isinstance(node, ast.Call) and isinstance(node.func, ast.Name) and node.func.id == "clog2" \
                and len(node.args) == 1:
            return max(0, (value(node.args[0]) - 1).bit_length())
        raise Unreadable(f"{where}: cannot evaluate '{expression}'")

    try:
        tree = ast.parse(re.sub(r"\$clog2\b", "clog2", expression.strip()), mode="eval")
        return value(tree.body)
    except (SyntaxError, ZeroDivisionError):
        raise Unreadable(f"{where}: cannot evaluate '{expression}'")


def package_constants(paths):
    constants = {}
    for path in paths:
        text = strip_comments(open(path).read())
        pattern = r"\b(?:localparam|parameter)\s+(?:int(?:\s+unsigned)?\s+)?([A-Za-z_]\w*)\s*=\s*([^;]+);"
        for name, expression in re.findall(pattern, text):
            constants[name] = expression.strip()
    return constants


def rtl_ports(path, level, constants):
    text = strip_comments(open(path).read())
    header = re.search(r"\bmodule\s+" + re.escape(level) + r"\b(.*?)\(\s*(.*?)\)\s*;", text, re.S)
    if not header:
        raise Unreadable(f"{path}: no port list of module {level}")
    if "#" in header.group(1):
        raise Unreadable(f"{path}: {level} has parameters, which this check does not read")
    ports = {}
    direction = None
    for item in header.group(2).split(","):
        item = " ".join(item.split())
        match = re.fullmatch(
            r"(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg)\s+)?(?:signed\s+)?(?:\[([^:\]]+):([^\]]+)\]\s*)?([A-Za-z_]\w*)",
            item)
        if not match or (match.group(1) is None and direction is None):
            raise Unreadable(f"{path}: cannot read port declaration '{item}'")
        if match.group(1):
            direction = match.group(1)
        elif match.group(2):
            raise Unreadable(f"{path}: cannot read port declaration '{item}'")
        name = match.group(4)
        if match.group(2) is None:
            ports[name] = (direction, None)
        else:
            msb = evaluate(match.group(2), constants, path)
            lsb = evaluate(match.group(3), constants, path)
            ports[name] = (direction, (msb, lsb))
    if not ports:
        raise Unreadable(f"{path}: {level} has no ports")
    return ports


def bit_indices(bits):
    msb, lsb = bits
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


# views: each gives the direction of every scalar and bit, the declared
# range of every bus (a LEF has none), and its supply pins

def read_lef(path, level):
    pins = {}
    supplies = {}
    macro = None
    current = None
    found = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) > 1:
            macro = words[1]
            found = found or macro == level
        elif macro != level:
            continue
        elif words[0] == "PIN" and len(words) > 1:
            current = words[1]
            pins[current] = {"direction": None, "use": "SIGNAL"}
        elif current and words[0] == "DIRECTION" and len(words) > 1:
            pins[current]["direction"] = words[1].lower()
        elif current and words[0] == "USE" and len(words) > 1:
            pins[current]["use"] = words[1].upper()
        elif words[0] == "END" and len(words) > 1 and words[1] == current:
            current = None
        elif words[0] == "END" and len(words) > 1 and words[1] == level:
            macro = None
    if not found:
        raise Unreadable(f"{path}: no MACRO {level}")
    if current:
        raise Unreadable(f"{path}: pin {current} is not closed")
    signals = {}
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies[name] = pin["use"].lower()
        else:
            signals[name] = pin["direction"]
    return signals, None, supplies


def liberty_groups(path):
    """Yields the enclosing groups as (kind, argument) pairs, the kind, the
    argument and the simple attributes of every group."""
    stack = []
    text = open(path).read().replace("\\\n", " ")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for number, line in enumerate(text.split("\n"), 1):
        plain = re.sub(r'"[^"]*"', '""', line)
        opened = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$', line)
        if opened:
            stack.append((opened.group(1), opened.group(2).strip(), {}))
            continue
        if plain.strip() == "}":
            if not stack:
                raise Unreadable(f"{path}:{number}: '}}' closes no group")
            kind, argument, attributes = stack.pop()
            yield [(entry[0], entry[1]) for entry in stack], kind, argument, attributes
            continue
        if "{" in plain or "}" in plain:
            raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
        attribute = re.match(r'\s*(\w+)\s*:\s*"?([^";]*)"?\s*;\s*$', line)
        if attribute and stack:
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
    if stack:
        raise Unreadable(f"{path}: group {stack[-1][0]} is not closed")


def read_liberty(path, level):
    types = {}
    signals = {}
    buses = {}
    supplies = {}
    cells = []
    for parents, kind, argument, attributes in liberty_groups(path):
        if kind == "type":
            types[argument] = attributes
        elif kind == "cell":
            cells.append(argument)
        if kind not in ("pin", "bus", "pg_pin") or ("cell", level) not in parents:
            continue
        inside = [entry[0] for entry in parents[parents.index(("cell", level)) + 1:]]
        if kind == "pg_pin" and not inside:
            supplies[argument] = attributes.get("pg_type", "")
        elif kind == "bus" and not inside:
            buses[argument] = attributes
        elif kind == "pin" and inside in ([], ["bus"]):
            signals[argument] = attributes.get("direction")
    if level not in cells:
        raise Unreadable(f"{path}: no cell {level}")
    ranges = {}
    for name, attributes in buses.items():
        bus_type = types.get(attributes.get("bus_type"))
        if bus_type is None:
            raise Unreadable(f"{path}: bus {name} has no type")
        try:
            width = int(bus_type["bit_width"])
            ranges[name] = (int(bus_type["bit_from"]), int(bus_type["bit_to"]), width, attributes.get("direction"))
        except (KeyError, ValueError):
            raise Unreadable(f"{path}: the type of bus {name} has no readable range")
    return signals, ranges, supplies


def compare(view, signals, ranges, supplies, ports):
    faults = []
    expected = {}
    for name, (direction, bits) in ports.items():
        if bits is None:
            expected[name] = direction
        else:
            for index in bit_indices(bits):
                expected[f"{name}[{index}]"] = direction

    for name, (direction, bits) in ports.items():
        if bits is None or ranges is None:
            continue
        if name in ranges:
            high, low, width, bus_direction = ranges[name]
            if (high, low) != bits or width != len(bit_indices(bits)):
                faults.append(f"{view}: bus {name} is {width} bits [{high}:{low}], the RTL has "
                              f"{len(bit_indices(bits))} [{bits[0]}:{bits[1]}]")
            if bus_direction is not None and bus_direction != direction:
                faults.append(f"{view}: bus {name} is {bus_direction}, the RTL has {direction}")
        else:
            faults.append(f"{view}: no bus {name} [{bits[0]}:{bits[1]}]")
    for name, (high, low, width, bus_direction) in (ranges or {}).items():
        if name not in ports or ports[name][1] is None:
            faults.append(f"{view}: bus {name} is not a bus of the RTL")
        inside = {f"{name}[{index}]" for index in bit_indices((high, low))}
        for pin in signals:
            if pin.startswith(name + "[") and pin not in inside:
                faults.append(f"{view}: pin {pin} lies outside bus {name} [{high}:{low}]")

    for name, direction in expected.items():
        if name not in signals:
            faults.append(f"{view}: no pin {name} ({direction})")
        elif signals[name] is None:
            faults.append(f"{view}: pin {name} has no direction")
        elif signals[name] != direction:
            faults.append(f"{view}: pin {name} is {signals[name]}, the RTL has {direction}")
    for name in signals:
        if name not in expected:
            faults.append(f"{view}: pin {name} is not a port of the RTL")

    for net, kind in (("VDD", "power"), ("VSS", "ground")):
        if net not in supplies:
            faults.append(f"{view}: no {kind} pin {net}")
        elif supplies[net] and kind not in supplies[net].lower():
            faults.append(f"{view}: supply pin {net} is {supplies[net]}, not {kind}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the module, macro and cell of the views")
    parser.add_argument("--name", help="the level's name in the messages, if not its module's")
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--package", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    arguments = parser.parse_args()
    name = arguments.name or arguments.level

    if not arguments.lef or not arguments.liberty:
        print(f"{PREFIX}: {name}: FAIL, a LEF and a Liberty view are needed")
        return 1
    try:
        constants = package_constants(arguments.package)
        ports = rtl_ports(arguments.rtl, arguments.level, constants)
    except (OSError, Unreadable) as error:
        print(f"{PREFIX}: {error}")
        print(f"{PREFIX}: {name}: FAIL, the RTL ports are unread")
        return 1

    faults = []
    views = [("LEF", path, read_lef) for path in arguments.lef]
    views += [("Liberty", path, read_liberty) for path in arguments.liberty]
    for kind, path, reader in views:
        try:
            signals, ranges, supplies = reader(path, arguments.level)
        except (OSError, Unreadable) as error:
            faults.append(f"{kind} unread: {error}")
            continue
        faults += compare(f"{kind} {path}", signals, ranges, supplies, ports)

    bits = sum(1 if bits is None else len(bit_indices(bits)) for direction, bits in ports.values())
    for fault in faults:
        print(f"{PREFIX}: {fault}")
    verdict = "PASS" if not faults else f"FAIL, {len(faults)} fault{'s' if len(faults) > 1 else ''}"
    print(f"{PREFIX}: {name}: {verdict}; {len(ports)} RTL ports of {bits} bits against "
          f"{len(arguments.lef)} LEF and {len(arguments.liberty)} Liberty views")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
