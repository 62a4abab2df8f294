#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import sys

DROP_TEXT = re.compile(r"^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV "
                       r"at (\S+) \((-?\d+(?:\.\d+)?), (-?\d+(?:\.\d+)?)\)$")
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER_FILE = "fakeregfile_"
POWER_TOLERANCE_MW = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("--limit", type=float, required=True, help="drop of the levels added, percent of the supply")
parser.add_argument("--rails", default="VDD,VSS")
parser.add_argument("--macro-mw", type=float, required=True, help="power added to each register file, mW")
parser.add_argument("--instances", nargs=2, required=True, metavar="TSV",
                    help="power/instances.tsv of the slice and of the top")
parser.add_argument("--names", nargs=2, metavar="NAME", help="the sign-off names that the two reports must carry")
parser.add_argument("reports", nargs=2, help="sign-off's report.json of the slice and of the top")
arguments = parser.parse_args()
rails = arguments.rails.split(",")
faults = []


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# each rail's worst drop from the items of sign-off's ir check, and the
# level's power from its figures
def read_level(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        faults.append(f"cannot read {path}: {error}")
        return None, {}, None

    name = report.get("name")
    power_mw = report.get("figures", {}).get("power_mw")
    if not isinstance(power_mw, (int, float)):
        faults.append(f"{name}: {path} has no power_mw figure")
        power_mw = None
    check = report.get("checks", {}).get("ir")
    if not name or check is None:
        faults.append(f"{path} holds no ir check")
        return name, {}, power_mw
    if check.get("status") not in ("pass", "fail"):
        faults.append(f"{name}: the ir check in {path} ended '{check.get('status')}'")

    drops = {}
    for item in check.get("items", []):
        rail = item.get("name", "").removeprefix("drop/")
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            faults.append(f"{name}: {path}: unparsed item {item.get('name')} '{item.get('text')}'")
            continue
        drops[rail] = (float(match.group(1)), float(match.group(3)), match.group(4))

    # A report of an older layout would judge cells that are gone, so the
    # files that the run read must be the current ones.
    for input_path, digest in report.get("inputs", {}).items():
        try:
            if sha256(input_path) != digest:
                faults.append(f"{path} is stale, {input_path} has changed since the run")
        except OSError:
            faults.append(f"{path} is stale, {input_path} is gone")
    if not report.get("inputs"):
        faults.append(f"{name}: {path} names no input")

    for rail in rails:
        if rail not in drops:
            faults.append(f"{name}: {path} has no drop of {rail}")
    return name, {rail: drops[rail] for rail in rails if rail in drops}, power_mw


# Sign-off adds the limits' macro_mw to each register file's Liberty power
# and counts each slice in the top at the power of the slice's own run, while
# the instance table holds the Liberty power alone, with the slices at zero.
# The level's power must be the table's sum with both added.
def count_power(name, path, power_mw, block, block_mw):
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        faults.append(f"{name}: cannot read {path}: {error}")
        return
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        faults.append(f"{name}: {path} has no instance power header")
        return

    table_mw = 0.0
    macros = []
    blocks = 0
    unparsed = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(TABLE_HEADER):
                raise ValueError
            values = [float(value) for value in fields[2:]]
        except ValueError:
            faults.append(f"{name}: {path}:{number}: unparsed line '{line}'")
            unparsed += 1
            continue
        table_mw += values[-1] * 1e3
        if fields[1].startswith(REGISTER_FILE):
            macros.append(values[-1] * 1e3)
        elif fields[1] == block:
            blocks += 1

    if not macros:
        faults.append(f"{name}: {path} holds no register file")
        return
    if unparsed:
        return
    added_mw = len(macros) * arguments.macro_mw
    plural = "s" if len(macros) > 1 else ""
    line = (f"check_ir: {name}: {len(macros)} register file{plural} at {sum(macros):.3f} mW of Liberty power "
            f"(least {min(macros):.3f} mW) and {added_mw:.3f} mW added")
    added = f"{arguments.macro_mw:g} mW added to each of its {len(macros)} register file{plural}"
    if blocks:
        if block_mw is None:
            faults.append(f"{name}: {path} holds {blocks} {block} without the power of its own run")
            return
        line += f", {blocks} {block} at {block_mw:.3f} mW each"
        added += f" and each {block} at {block_mw:.3f} mW"
    expected_mw = table_mw + added_mw + blocks * (block_mw or 0.0)
    counted = "none" if power_mw is None else f"{power_mw:.3f} mW"
    print(f"{line}: {expected_mw:.3f} mW against sign-off's {counted}, from {path}")
    if power_mw is None:
        return
    if abs(power_mw - expected_mw) > POWER_TOLERANCE_MW:
        side = "under" if power_mw < expected_mw else "over"
        faults.append(f"{name}: sign-off's power is {power_mw:.3f} mW, {abs(expected_mw - power_mw):.3f} mW {side} "
                      f"the {expected_mw:.3f} mW of {path} with {added}")


levels = [read_level(path) for path in arguments.reports]
names = [name for name, _, _ in levels]
if names[0] is not None and names[0] == names[1]:
    faults.append(f"both reports are of {names[0]}")
for name, wanted, path in zip(names, arguments.names or names, arguments.reports):
    if name is not None and name != wanted:
        faults.append(f"{path} is of {name}, expected {wanted}")
for (name, drops, _), path in zip(levels, arguments.reports):
    if drops:
        figures = ", ".join(f"{rail} {pct:.3f}% ({mv:.2f} mV) at {node}" for rail, (pct, mv, node) in drops.items())
        print(f"check_ir: {name}: {figures}, from {path}")
slice_name, _, slice_mw = levels[0]
for (name, _, power_mw), path in zip(levels, arguments.instances):
    count_power(name or path, path, power_mw, slice_name, slice_mw)

verdict = "PASS"
for rail in rails:
    if not all(rail in drops for _, drops, _ in levels):
        verdict = "FAIL"
        continue
    pct = [drops[rail][0] for _, drops, _ in levels]
    mv = [drops[rail][1] for _, drops, _ in levels]
    rail_verdict = "PASS" if sum(pct) <= arguments.limit else "FAIL"
    if rail_verdict == "FAIL":
        verdict = "FAIL"
    print(f"check_ir: {rail}: {pct[0]:.3f}% + {pct[1]:.3f}% = {sum(pct):.3f}% ({sum(mv):.2f} mV), "
          f"limit {arguments.limit:g}%: {rail_verdict}")

for fault in faults:
    print(f"check_ir: {fault}")
if faults:
    verdict = "FAIL"
print(f"check_ir: {verdict}")
sys.exit(0 if verdict == "PASS" else 1)
