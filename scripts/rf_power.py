#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ACCESS_LINE = re.compile(r"^RF_ACCESS (\S+) reads (\d+) writes (\d+) cycles (\d+) ns (\d+(?:\.\d+)?)$")
SLICE_PATH = re.compile(r"^dqe_tb\.dut\.(u_slice\d)\.(.+)$")
TOP_PATH = re.compile(r"^dqe_tb\.dut\.(.+)$")
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((\S+)\.(rclk|wclk)\)" \{(\S+) (\S+)\}$')
GATE_NAME = re.compile(r"u_(window\d+|context_address|context_state|tag_table\d+)\.u_(read|write)_gate\.")
KINDS = [("window", re.compile(r"u_window\d+$")), ("context", re.compile(r"u_context_(address|state)$")),
         ("tag table", re.compile(r"u_tag_table\d+$"))]
SIGNOFF_SLICE = "u_slice0"
MACROS_PER_SLICE = 10
MACRO_MW = 3.0

parser = argparse.ArgumentParser()
parser.add_argument("--counts", required=True, help="log of the workload run with the RF_ACCESS lines")
parser.add_argument("--release", required=True, help="sign-off folder holding dqe_slice/ and dqe_top/")
parser.add_argument("--liberty", action="append", required=True, help="a register file's Liberty")
parser.add_argument("--macro-mw", type=float, default=MACRO_MW, help="added to each register file by sign-off")
arguments = parser.parse_args()


def fail(message):
    print(f"rf_power: FAIL, {message}")
    sys.exit(1)


def block_of(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[start:position]
    fail("unbalanced braces in a Liberty file")


def unit_scale(text, pattern, units, path):
    match = re.search(pattern, text, re.IGNORECASE)
    if not match or match.group(2).lower() not in units:
        fail(f"{path}: cannot read {pattern}")
    return float(match.group(1)) * units[match.group(2).lower()]


# energy of each clock pin's rise and fall, in pJ, and leakage in mW
def read_liberty(path):
    text = Path(path).read_text()
    volts = unit_scale(text, r'voltage_unit\s*:\s*"(\d+(?:\.\d+)?)\s*(v|mv)"', {"v": 1.0, "mv": 1e-3}, path)
    picofarads = unit_scale(text, r"capacitive_load_unit\s*\(\s*(\d+(?:\.\d+)?)\s*,\s*(pf|ff)\s*\)",
                            {"pf": 1.0, "ff": 1e-3}, path)
    milliwatts = unit_scale(text, r'leakage_power_unit\s*:\s*"(\d+(?:\.\d+)?)\s*(nw|uw|mw)"',
                            {"nw": 1e-6, "uw": 1e-3, "mw": 1.0}, path)
    cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
    leakage = re.search(r"\bcell_leakage_power\s*:\s*(\d+(?:\.\d+)?)", text)
    if not cell or not leakage:
        fail(f"{path}: no cell or no cell_leakage_power")

    energy = {}
    for pin in ("rclk", "wclk"):
        start = re.search(rf"\bpin\s*\(\s*{pin}\s*\)", text)
        if not start:
            fail(f"{path}: no pin {pin}")
        pin_text = block_of(text, start.start())
        total = 0.0
        for edge in ("rise_power", "fall_power"):
            table = re.search(rf"\b{edge}\s*\([^)]*\)\s*\{{[^}}]*values\s*\(\s*\"([^\"]*)\"", pin_text)
            if not table:
                fail(f"{path}: pin {pin} has no {edge}")
            values = {float(value) for value in table.group(1).split(",")}
            # the energy is taken as one figure, so a table over slew is refused
            if len(values) != 1:
                fail(f"{path}: {pin} {edge} varies with slew ({table.group(1)})")
            total += values.pop() * picofarads * volts ** 2
        energy[pin] = total
    return cell.group(1), {"rclk": energy["rclk"], "wclk": energy["wclk"],
                           "leakage": float(leakage.group(1)) * milliwatts}


def read_level(folder):
    try:
        report = json.loads((folder / "report.json").read_text())
        power = report["figures"]["power_mw"]
        rows = (folder / "power" / "instances.tsv").read_text().splitlines()
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the power of {folder}: {error}")
    instances = {}
    for row in rows[1:]:
        name, cell, internal, switching, leakage, total = row.split("\t")
        instances[name] = (cell, float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3,
                           float(total) * 1e3)
    clock = {}
    try:
        with open(folder / "activity" / "activity.tcl") as file:
            for line in file:
                match = ACTIVITY_LINE.match(line.strip())
                if match:
                    clock[(match.group(1), match.group(2))] = float(match.group(3))
    except OSError as error:
        fail(f"cannot read the activity of {folder}: {error}")
    return power, instances, clock


def kind_of(path):
    for kind, pattern in KINDS:
        if pattern.search(path):
            return kind
    fail(f"register file {path} is of no known kind")


liberty = dict(read_liberty(path) for path in arguments.liberty)
release = Path(arguments.release)
levels = {"slice": read_level(release / "dqe_slice"), "top": read_level(release / "dqe_top")}

macros = []
window_ns = None
cycles = None
for line in Path(arguments.counts).read_text().splitlines():
    match = ACCESS_LINE.match(line.strip())
    if not match:
        continue
    path, reads, writes, count, ns = match.groups()
    window_ns, cycles = float(ns), int(count)
    slice_match = SLICE_PATH.match(path)
    level, slice_name, local = ("slice", slice_match.group(1), slice_match.group(2)) if slice_match \
        else ("top", None, TOP_PATH.match(path).group(1))
    macros.append({"path": path, "level": level, "slice": slice_name, "local": local, "kind": kind_of(local),
                   "reads": int(reads), "writes": int(writes), "cycles": int(count)})
if not macros:
    fail(f"no RF_ACCESS line in {arguments.counts}")

# each macro's power from its counts, with the data and address pins as in the release
for macro in macros:
    _, instances, clock = levels[macro["level"]]
    name = macro["local"] + ".u_macro"
    if name not in instances:
        fail(f"{name} is not in the release's {macro['level']} power table")
    cell, internal, switching, _, total = instances[name]
    if cell not in liberty:
        fail(f"no Liberty given for {cell}")
    energy = liberty[cell]
    if (name, "rclk") not in clock or (name, "wclk") not in clock:
        fail(f"the release's {macro['level']} activity has no clock pins of {name}")
    release_clock = sum(clock[(name, pin)] / 2 * energy[pin] * 1e-9 for pin in ("rclk", "wclk"))
    macro["clock"] = (macro["reads"] * energy["rclk"] + macro["writes"] * energy["wclk"]) / window_ns
    macro["leakage"] = energy["leakage"]
    macro["other"] = internal + switching - release_clock
    macro["power"] = macro["clock"] + macro["leakage"] + macro["other"]
    macro["release"] = total

slices = sorted({macro["slice"] for macro in macros if macro["slice"]})
expected_count = len(slices) * MACROS_PER_SLICE + sum(macro["level"] == "top" for macro in macros)
if SIGNOFF_SLICE not in slices or len(macros) != expected_count:
    fail(f"{len(macros)} register files counted in slices {slices}")

print(f"register file accesses of test=workload over 0 to {window_ns:.3f} ns ({cycles} core_clk cycles), "
      f"counts from {arguments.counts}")
for cell, energy in liberty.items():
    print(f"{cell}: {energy['rclk']:.3f} pJ a pulse of rclk, {energy['wclk']:.3f} pJ of wclk (rise and fall), "
          f"leakage {energy['leakage']:.4f} mW")
print(f"data and address pins and the logic other than the register files from the run in {release}")
print()

# per kind, over the whole block
print(f"{'kind':<10} {'macros':>6} {'reads/cycle':>11} {'writes/cycle':>12} {'mW/macro':>9} "
      f"{'Liberty mW':>10} {'base mW':>10}")
for kind, _ in KINDS:
    group = [macro for macro in macros if macro["kind"] == kind]
    reads = sum(macro["reads"] / macro["cycles"] for macro in group) / len(group)
    writes = sum(macro["writes"] / macro["cycles"] for macro in group) / len(group)
    power = sum(macro["power"] for macro in group)
    print(f"{kind:<10} {len(group):>6} {reads:>11.3f} {writes:>12.3f} {power / len(group):>9.3f} "
          f"{power:>10.2f} {sum(macro['release'] for macro in group):>10.2f}")
print()

# per slice instance; sign-off's slice run takes its activity from u_slice0 alone
print(f"{'slice':<10} " + " ".join(f"{kind + ' mW':>13}" for kind, _ in KINDS[:2]) + f" {'Liberty mW':>10}")
for name in slices:
    group = [macro for macro in macros if macro["slice"] == name]
    print(f"{name:<10} " + " ".join(f"{sum(m['power'] for m in group if m['kind'] == kind):>13.2f}"
                                    for kind, _ in KINDS[:2]) + f" {sum(m['power'] for m in group):>10.2f}")
print()


# New clock gates count at the mean power of the level's clock gate cells in
# the base run, unless that run already holds them.
def gates(level, count):
    _, instances, _ = levels[level]
    if any(GATE_NAME.search(name) for name in instances):
        return 0.0
    icg = [row[4] for row in instances.values() if row[0].startswith("ICG")]
    return count * sum(icg) / len(icg) if icg else 0.0


# Sign-off's slice run takes its activity from u_slice0 alone, and the top's
# run counts each slice at the slice's power, so the block is built the same.
slice_power, slice_instances, _ = levels["slice"]
top_power, top_instances, _ = levels["top"]
top_own_power = top_power - len(slices) * slice_power
slice_files = [macro for macro in macros if macro["slice"] == SIGNOFF_SLICE]
top_files = [macro for macro in macros if macro["level"] == "top"]
rows = []
for level, files, instances, base_power in (("slice", slice_files, slice_instances, slice_power),
                                            ("top", top_files, top_instances, top_own_power)):
    register_files = sum(macro["power"] for macro in files)
    other = base_power - sum(row[4] for row in instances.values() if row[0] in liberty)
    rows.append([register_files, other, gates(level, 2 * len(files)), len(files), base_power])
slice_row, top_row = rows
block_row = [top + len(slices) * one for top, one in zip(top_row, slice_row)]

print(f"{'level':<10} {'macros':>6} {'files mW':>9} {'other mW':>9} {'gates mW':>9} {'Liberty mW':>10} "
      f"{'power_mw':>9} {'base mW':>9}")
for level, (register_files, other, gate_power, count, base_power) in (
        ("slice", slice_row), ("top's own", top_row), ("block", block_row)):
    liberty_power = register_files + other + gate_power
    print(f"{level:<10} {count:>6} {register_files:>9.2f} {other:>9.2f} {gate_power:>9.2f} {liberty_power:>10.2f} "
          f"{liberty_power + arguments.macro_mw * count:>9.2f} {base_power:>9.2f}")

each_slice = sum(macro["power"] for macro in macros if macro["level"] == "slice") + top_row[0]
print(f"block with each slice's own counts: register files {each_slice:.2f} mW, "
      f"Liberty {block_row[1] + block_row[2] + each_slice:.2f} mW")
