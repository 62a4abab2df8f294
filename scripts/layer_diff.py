"""Routing layers whose wiring differs between two DEFs of one design.

Each net's routing is split into single statements (a segment or via on
one layer), and the statements of the two layouts are compared net by net.
Cut layers are taken from the vias' definitions in the DEF or the LEF.
"""
import argparse
import re
import sys
from collections import defaultdict


def read_vias(paths):
    vias = {}
    for path in paths:
        name = None
        for line in open(path, errors="replace"):
            start = re.match(r"\s*VIA\s+(\S+)", line)
            if start:
                name = start.group(1)
                vias[name] = set()
                continue
            if name and re.match(r"\s*END\s+" + re.escape(name), line):
                name = None
                continue
            layer = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if name and layer:
                vias[name].add(layer.group(1))
    return vias


def def_vias(text):
    vias = {}
    block = re.search(r"^VIAS\s+\d+\s*;(.*?)^END VIAS", text, re.M | re.S)
    if not block:
        return vias
    for entry in block.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        layers = set(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", entry))
        layers |= set(re.findall(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry) and
                      re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry).groups() or ())
        vias[name.group(1)] = layers
    return vias


def net_statements(text, section):
    block = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.M | re.S)
    if not block:
        sys.exit(f"layer_diff: no {section} section")
    nets = {}
    for entry in block.group(1).split(";"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        statements = []
        for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b", entry)[1:]:
            part = re.sub(r"\+\s*\w+.*", "", part, flags=re.S).split()
            if part:
                statements.append(" ".join(part))
        nets[name.group(1)] = statements
    return nets


def layers_of(statement, vias):
    words = statement.split()
    layers = {words[0]}
    for word in words[1:]:
        if word in vias:
            layers |= vias[word]
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()

    start_text = open(args.start).read()
    final_text = open(args.final).read()
    vias = read_vias(args.lef)
    vias.update(def_vias(start_text))
    vias.update(def_vias(final_text))

    changed = defaultdict(set)
    for section in ("NETS", "SPECIALNETS"):
        start = net_statements(start_text, section)
        final = net_statements(final_text, section)
        for name in sorted(set(start) | set(final)):
            before = set(start.get(name, []))
            after = set(final.get(name, []))
            for statement in before ^ after:
                for layer in layers_of(statement, vias):
                    changed[layer].add(name)
    for layer in sorted(changed):
        print(f"{layer} {len(changed[layer])} nets")
    if not changed:
        print("no layer differs")


if __name__ == "__main__":
    main()
