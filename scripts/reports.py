#!/usr/bin/env python3
"""Timing, IR drop and cell reports of one level, in plain text and CSV,
from its final layout, its synthesized netlist and its sign-off run."""

import argparse
import csv
import hashlib
import json
import os
import re
import struct
import sys
import tomllib
import zlib
from collections import Counter, defaultdict

CORNER_ORDER = ["SS", "TT", "FF"]
MODE_ORDER = ["func", "shift"]


class Missing(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Missing(f"cannot read {path}")
    return path


def rank(name, order):
    return (order.index(name) if name in order else len(order), name)


def ordered(names, order):
    return sorted(names, key=lambda name: rank(name, order))


def ps(value_ns):
    return f"{1000.0 * value_ns:+.1f}"


def write_csv(path, header, rows):
    with open(path, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(header)
        writer.writerows(rows)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_report(signoff_dir):
    return json.load(open(need(os.path.join(signoff_dir, "report.json"))))


# whether the sign-off run judged the layout that is in the build now
def run_matches(report, layout):
    recorded = report.get("inputs", {}).get(layout)
    if recorded is None:
        return f"the run names no {layout}"
    if not os.path.isfile(layout):
        return f"{layout} is missing"
    return "yes" if recorded == sha256(layout) else f"no, {layout} has changed since the run"


# timing

def read_sta(path):
    ends = {"max": [], "min": []}
    worst = {}
    for line in open(need(path)):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and len(fields) == 7:
            side, role, is_port, slack, end, start = fields[1:]
            ends[side].append((float(slack), start, end, role))
        elif fields[0] == "worst" and len(fields) == 3:
            worst[fields[1]] = float(fields[2])
    for side in ("max", "min"):
        if side not in worst or not ends[side]:
            raise Missing(f"{path} holds no {'setup' if side == 'max' else 'hold'} slacks")
    return ends, worst


FLAT_GROUP = re.compile(r"^(\S+) (\S+) (.+) (setup|hold): WNS ([+-]?[\d.]+) ps, TNS ([+-]?[\d.]+) ps, (\d+) failing endpoints$")


def timing_report(level, signoff_dir, flat_dir, flat_top, out_dir):
    timing_dir = os.path.join(signoff_dir, "timing")
    if not os.path.isdir(timing_dir):
        raise Missing(f"cannot read {timing_dir}")
    summary = []
    paths = []
    lines = [f"{level}: timing of the routed layout in sign-off's run ({signoff_dir}), setup and hold of every "
             "mode and corner; a hardened block is timed by its Liberty view", ""]
    lines.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'failing':>7} "
                 f"{'hold WNS':>10} {'hold TNS':>10} {'failing':>7} {'endpoints':>9}")
    worst_lines = []
    for mode in ordered(os.listdir(timing_dir), MODE_ORDER):
        for corner in ordered(os.listdir(os.path.join(timing_dir, mode)), CORNER_ORDER):
            ends, worst = read_sta(os.path.join(timing_dir, mode, corner, "sta.tsv"))
            row = [mode, corner]
            for side, check in (("max", "setup"), ("min", "hold")):
                negative = [slack for slack, *_ in ends[side] if slack < 0]
                total = sum(negative)
                summary.append([level, mode, corner, check, f"{1000 * worst[side]:.1f}", f"{1000 * total:.1f}",
                                len(negative), len(ends[side])])
                row += [f"{ps(worst[side])} ps", f"{1000 * total:.1f} ps", len(negative)]
                ranked = sorted(ends[side])[:10]
                worst_lines.append(f"ten worst {check} paths, {mode} {corner}")
                for position, (slack, start, end, role) in enumerate(ranked, 1):
                    paths.append([mode, corner, check, position, f"{1000 * slack:.1f}", start, end])
                    worst_lines.append(f"  {ps(slack):>8} ps  {start} -> {end}")
                worst_lines.append("")
            row.append(len(ends["max"]))
            lines.append(f"{row[0]:6} {row[1]:6} {row[2]:>10} {row[3]:>10} {row[4]:>7} "
                         f"{row[5]:>10} {row[6]:>10} {row[7]:>7} {row[8]:>9}")
    if not summary:
        raise Missing(f"{timing_dir} holds no mode and corner")
    lines += ["", "TNS adds the negative slack of every endpoint. Full paths of the worst five of each "
              "group are in setup.rpt and hold.rpt of each run.", ""] + worst_lines

    flat_rows = []
    if flat_dir:
        lines += ["flat timing across the hierarchy (make flat-timing), the routed top with the routed slice "
                  "netlist and parasitics in every instance", ""]
        prefix = "flat_" if flat_top == "dqe_top" else f"flat_{flat_top}_"
        runs = [re.fullmatch(re.escape(prefix) + r"([A-Z]+)_(\w+)\.log", name)
                for name in os.listdir(need_dir(flat_dir))]
        runs = sorted((run for run in runs if run),
                      key=lambda run: (rank(run.group(1), CORNER_ORDER), rank(run.group(2), MODE_ORDER)))
        if not runs:
            raise Missing(f"{flat_dir} holds no flat run of {flat_top}")
        for run in runs:
            name = run.group(0)
            verdicts = [line.rstrip() for line in open(os.path.join(flat_dir, name)) if line.startswith("flat ")]
            report_path = need(os.path.join(flat_dir, name[:-4] + ".rpt"))
            if not verdicts:
                raise Missing(f"{flat_dir}/{name} has no summary line")
            lines += verdicts
            for line in open(report_path):
                match = FLAT_GROUP.match(line.rstrip())
                if match:
                    corner, mode, group, check, wns, tns, failing = match.groups()
                    flat_rows.append([corner, mode, group, check, wns, tns, failing])
                    lines.append(f"  {line.rstrip()}")
                elif " boundary " in line and line.startswith(f"{run.group(1)} {run.group(2)} "):
                    lines.append(f"  {line.rstrip()}")
            lines.append("")
        write_csv(os.path.join(out_dir, "timing_flat.csv"),
                  ["corner", "mode", "group", "check", "wns_ps", "tns_ps", "failing_endpoints"], flat_rows)

    write_csv(os.path.join(out_dir, "timing.csv"),
              ["level", "mode", "corner", "check", "wns_ps", "tns_ps", "failing_endpoints", "endpoints"], summary)
    write_csv(os.path.join(out_dir, "timing_paths.csv"),
              ["mode", "corner", "check", "rank", "slack_ps", "startpoint", "endpoint"], paths)
    open(os.path.join(out_dir, "timing.txt"), "w").write("\n".join(lines).rstrip() + "\n")


def need_dir(path):
    if not os.path.isdir(path):
        raise Missing(f"cannot read {path}")
    return path


# IR drop

DROP_TEXT = re.compile(r"^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\), (\d+(?:\.\d+)?) mV "
                       r"at (\S+) \((-?\d+(?:\.\d+)?), (-?\d+(?:\.\d+)?)\)$")
LOG_FIELD = re.compile(r"^(Net|Supply voltage|Average IR drop|Worstcase IR drop|Total power)\s*:\s*(\S+)")
RAILS = ["VDD", "VSS"]
TABLE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER_FILE = "fakeregfile_"


# each rail's worst node from the items of sign-off's ir check
def read_drop_items(report, signoff_dir):
    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") not in ("pass", "fail"):
        raise Missing(f"{signoff_dir}/report.json has no finished ir check")
    drops = {}
    for item in check.get("items", []):
        match = DROP_TEXT.match(item.get("text", ""))
        if not match:
            raise Missing(f"{signoff_dir}/report.json: unparsed ir item {item.get('name')} '{item.get('text')}'")
        drops[item["name"].removeprefix("drop/")] = {
            "pct": float(match.group(1)), "limit": float(match.group(2)), "mv": float(match.group(3)),
            "instance": match.group(4), "x": float(match.group(5)), "y": float(match.group(6)),
            "verdict": item.get("status", "").upper()}
    for rail in RAILS:
        if rail not in drops:
            raise Missing(f"{signoff_dir}/report.json has no drop of {rail}")
    return drops, check.get("notes", [])


# the feed points of power.sources in the level's configuration, if any
def read_sources(config):
    with open(need(config), "rb") as file:
        sources = tomllib.load(file).get("power", {}).get("sources", {})
    return {rail: [(float(point[1]), float(point[2])) for point in points] for rail, points in sources.items()}


def read_drop_log(path, rail):
    report = {}
    for line in open(need(path)):
        match = LOG_FIELD.match(line)
        if not match:
            continue
        key, value = match.groups()
        if key == "Net":
            if value != rail:
                raise Missing(f"{path} holds an analysis of {value}, not of {rail}")
            report["Net"] = value
        elif key not in report:
            report[key] = float(value)
    for key in ("Net", "Supply voltage", "Average IR drop", "Worstcase IR drop", "Total power"):
        if key not in report:
            raise Missing(f"{path} has no '{key}' of {rail}")
    return report


def read_voltages(path, supply):
    nodes = []
    with open(need(path)) as file:
        reader = csv.reader(file)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Missing(f"{path}: unexpected header {header}")
        for row in reader:
            nodes.append((abs(float(row[5]) - supply), row[0], float(row[3]), float(row[4])))
    if not nodes:
        raise Missing(f"{path} holds no node")
    return nodes


def read_instance_power(path):
    power = {}
    with open(need(path)) as file:
        if file.readline().rstrip("\n").split("\t") != TABLE_HEADER:
            raise Missing(f"{path} has no instance power header")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(TABLE_HEADER):
                    raise ValueError
                power[fields[0]] = float(fields[5])
            except ValueError:
                raise Missing(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    if not power:
        raise Missing(f"{path} holds no instance")
    return power


# a few glyphs, five rows high, for the scale of the map
GLYPHS = {
    "0": "###,#.#,#.#,#.#,###", "1": ".#.,##.,.#.,.#.,###", "2": "###,..#,###,#..,###",
    "3": "###,..#,###,..#,###", "4": "#.#,#.#,###,..#,..#", "5": "###,#..,###,..#,###",
    "6": "###,#..,###,#.#,###", "7": "###,..#,..#,..#,..#", "8": "###,#.#,###,#.#,###",
    "9": "###,#.#,###,..#,###", ".": "...,...,...,...,.#.", " ": "...,...,...,...,...",
    "m": ".....,##.#.,#.#.#,#.#.#,#.#.#", "V": "#.#,#.#,#.#,#.#,.#.", "D": "##.,#.#,#.#,#.#,##.",
    "S": ".##,#..,.#.,..#,##.", "u": "...,#.#,#.#,#.#,###", "=": "...,###,...,###,...",
}

# dark blue through green to yellow
RAMP = [(0.0, (48, 18, 59)), (0.25, (40, 110, 200)), (0.5, (30, 180, 140)), (0.75, (160, 220, 50)),
        (1.0, (250, 240, 30))]


def ramp(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            share = (fraction - low) / (high - low)
            return tuple(round(a + share * (b - a)) for a, b in zip(low_colour, high_colour))
    return RAMP[-1][1]


def text_width(text, scale):
    return sum(len(GLYPHS[character].split(",")[0]) + 1 for character in text) * scale


def draw_text(pixels, x, y, text, scale, colour):
    for character in text:
        rows = GLYPHS[character].split(",")
        for row, pattern in enumerate(rows):
            for column, mark in enumerate(pattern):
                if mark == "#":
                    for dy in range(scale):
                        for dx in range(scale):
                            pixels[y + row * scale + dy][x + column * scale + dx] = colour
        x += (len(rows[0]) + 1) * scale


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        file.write(chunk(b"IEND", b""))


# Each square of the map takes the worst drop of the nodes inside it. A
# square is at least two rows high, so that each holds a rail of both nets.
# A register file is one node in the analysis, so its node is drawn larger.
# The scale ends at full, and a drop above it takes the last colour.
MAP_STEP = 0.54


def draw_map(path, nodes, die, rail, singles, full, feeds=(), target=900):
    die_width, die_height = die
    step = max(die_width / target, MAP_STEP)
    columns = max(1, round(die_width / step))
    rows = max(1, round(die_height / step))
    zoom = max(1, target // columns)
    width = columns * zoom
    height = rows * zoom
    scale = full if full > 0 else 1.0
    squares = [[None] * columns for _ in range(rows)]
    marks = []
    for drop, instance, x, y in nodes:
        column = min(columns - 1, max(0, int(x / step)))
        row = min(rows - 1, max(0, rows - 1 - int(y / step)))
        if squares[row][column] is None or drop > squares[row][column]:
            squares[row][column] = drop
        if instance in singles:
            marks.append((drop, row * zoom + zoom // 2, column * zoom + zoom // 2))

    border = 10
    bar = 16
    text_scale = 3
    canvas_height = height + 2 * border + bar + 8 + 5 * text_scale + border
    pixels = [[(255, 255, 255)] * (width + 2 * border) for _ in range(canvas_height)]
    for row in range(height):
        for column in range(width):
            drop = squares[row // zoom][column // zoom]
            pixels[border + row][border + column] = (200, 200, 200) if drop is None else ramp(drop / scale)
    for drop, row, column in sorted(marks):
        for dy in range(-3, 4):
            for dx in range(-3, 4):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    pixels[border + row + dy][border + column + dx] = ramp(drop / scale)

    # feed points in black
    for x, y in feeds:
        row = min(rows - 1, max(0, rows - 1 - int(y / step))) * zoom + zoom // 2
        column = min(columns - 1, max(0, int(x / step))) * zoom + zoom // 2
        for dy in range(-2, 3):
            for dx in range(-2, 3):
                if 0 <= row + dy < height and 0 <= column + dx < width:
                    pixels[border + row + dy][border + column + dx] = (0, 0, 0)

    # colour bar and its scale
    top = border + height + border
    for column in range(width):
        colour = ramp(column / (width - 1))
        for row in range(bar):
            pixels[top + row][border + column] = colour
    label_y = top + bar + 8
    draw_text(pixels, border, label_y, "0 mV", text_scale, (0, 0, 0))
    right = f"{1000 * full:.1f} mV"
    draw_text(pixels, border + width - text_width(right, text_scale), label_y, right, text_scale, (0, 0, 0))
    draw_text(pixels, border + (width - text_width(rail, text_scale)) // 2, label_y, rail, text_scale, (0, 0, 0))
    write_png(path, pixels)
    return step, zoom


def ir_report(level, signoff_dir, config, out_dir, components, macros, slice_signoff):
    report = signoff_report(signoff_dir)
    figures = report.get("figures", {})
    if "die_width_um" not in figures or "die_height_um" not in figures:
        raise Missing(f"{signoff_dir}/report.json has no die size")
    die = (figures["die_width_um"], figures["die_height_um"])
    drops, notes = read_drop_items(report, signoff_dir)
    sources = read_sources(config)
    ir_dir = os.path.join(signoff_dir, "ir")
    blocks = {name: master for name, master in components.items() if master in macros}
    register_files = {name for name, master in blocks.items() if master.startswith(REGISTER_FILE)}
    slices = set(blocks) - register_files

    # drops are counted from each rail's own level, in percent of VDD's
    logs = {rail: read_drop_log(os.path.join(ir_dir, f"{rail}.log"), rail) for rail in RAILS}
    supply = logs["VDD"]["Supply voltage"]
    if supply <= 0:
        raise Missing(f"{ir_dir}/VDD.log gives a supply of {supply} V")
    rail_lines = []
    rows = []
    for rail in RAILS:
        worst = drops[rail]
        log = logs[rail]
        nodes = read_voltages(os.path.join(ir_dir, f"{rail}.voltage.csv"), log["Supply voltage"])
        nodes.sort(key=lambda node: (-node[0], node[1]))

        # the worst node must be the one that the ir check names
        place = [node for node in nodes if node[1] == worst["instance"]
                 and abs(node[2] - worst["x"]) < 1e-3 and abs(node[3] - worst["y"]) < 1e-3]
        if not place or abs(1000 * place[0][0] - worst["mv"]) > 0.006 or abs(1000 * nodes[0][0] - worst["mv"]) > 0.006:
            raise Missing(f"{ir_dir}/{rail}.voltage.csv does not hold the worst drop of the ir check "
                          f"({worst['mv']:.2f} mV at {worst['instance']})")
        drop = place[0][0]
        feeds = sources.get(rail, [])

        kinds = {"standard cells": [], "register files": [], "slices": []}
        for node in nodes:
            if node[1] in register_files:
                kinds["register files"].append(node)
            elif node[1] in slices:
                kinds["slices"].append(node)
            else:
                kinds["standard cells"].append(node)
        picture = os.path.join(out_dir, f"ir_{rail}.png")
        step, zoom = draw_map(picture, nodes, die, rail, set(blocks), drop, feeds)
        fed = f"fed at the {len(feeds)} points of power.sources" if feeds else \
            "fed over its supply pins (" + "; ".join(note for note in notes if note.startswith("static")) + ")"
        rail_lines += [
            f"{rail}: worst drop {1000 * drop:.2f} mV ({100.0 * drop / supply:.3f}% of {supply:g} V) at "
            f"{worst['instance']} ({worst['x']:.3f}, {worst['y']:.3f}) um, limit {worst['limit']:g}%: "
            f"{worst['verdict']}",
            f"  average {1000 * log['Average IR drop']:.3f} mV, {len(nodes)} nodes, "
            f"{1e3 * log['Total power']:.2f} mW drawn, {fed}",
        ]
        for kind, members in kinds.items():
            if members and len(members) < len(nodes):
                value, instance, x, y = members[0]
                rail_lines.append(f"  worst of the {kind}: {1000 * value:.2f} mV ({100.0 * value / supply:.3f}%) "
                                  f"at {instance} ({x:.3f}, {y:.3f}) um")
        rail_lines += [
            "  next worst instances: " + ", ".join(
                f"{name} {1000 * value:.2f} mV" for value, name in distinct_instances(nodes, 5, {worst["instance"]})),
            f"  map: {os.path.basename(picture)}, north up, in squares of {step:.3f} um "
            f"({zoom} pixel{'s' if zoom > 1 else ''} a side), "
            "each with the worst node inside it, grey where none lies; the single node of a register file "
            "or a slice is drawn larger" + (", the feed points in black" if feeds else ""),
        ]
        cells = kinds["standard cells"]
        if cells and cells[0][0] < drop:
            cells_picture = os.path.join(out_dir, f"ir_{rail}_cells.png")
            draw_map(cells_picture, nodes, die, rail, set(blocks), cells[0][0], feeds)
            rail_lines.append(f"  map on the scale of the standard cells: {os.path.basename(cells_picture)}, "
                              "every node above it at its last colour")
        rail_lines.append("")
        worst_of = {kind: f"{1000 * members[0][0]:.2f}" if members else "" for kind, members in kinds.items()}
        rows.append([level, rail, f"{1000 * drop:.2f}", f"{100.0 * drop / supply:.3f}",
                     f"{1000 * log['Average IR drop']:.3f}", worst["instance"], f"{worst['x']:.3f}",
                     f"{worst['y']:.3f}", f"{log['Total power']:.5f}", f"{worst['limit']:g}", worst["verdict"],
                     worst_of["standard cells"],
                     f"{100.0 * cells[0][0] / supply:.3f}" if cells else "",
                     worst_of["register files"], worst_of["slices"]])

    # power of the run, from its figures and instance table
    table = os.path.join(signoff_dir, "power", "instances.tsv")
    power = read_instance_power(table)
    files = [power.get(name, 0.0) for name in register_files]
    own = sum(watts for name, watts in power.items() if name not in slices)
    power_rows = [[level, f"{level} instances", len(power) - len([name for name in power if name in slices]),
                   f"{1e3 * own:.3f}", table],
                  [level, "register files", len(files), f"{1e3 * sum(files):.3f}", table]]
    power_lines = [
        f"power of sign-off's power check: {figures.get('power_mw', float('nan')):.3f} mW "
        f"({signoff_dir}/report.json), of which",
        f"  {level} instances: {1e3 * own:.3f} mW ({table}), with {len(files)} register files at "
        f"{1e3 * sum(files):.3f} mW",
    ]
    if slices:
        if not slice_signoff:
            raise Missing(f"the top holds {', '.join(sorted(slices))}, and no slice run is given")
        slice_mw = signoff_report(slice_signoff).get("figures", {}).get("power_mw")
        if slice_mw is None:
            raise Missing(f"{slice_signoff}/report.json has no power_mw")
        power_rows.append([level, "slices", len(slices), f"{len(slices) * slice_mw:.3f}",
                           f"{slice_signoff}/report.json"])
        power_lines.append(f"  slices: {len(slices)} x {slice_mw:.3f} mW = {len(slices) * slice_mw:.3f} mW "
                           f"(power_mw of {slice_signoff}/report.json), each drawn at one node")
    power_lines.append("")

    status = report.get("checks", {}).get("ir", {}).get("status")
    lines = [f"{level}: static IR drop at the power check's corner, from sign-off's ir check in {signoff_dir} "
             f"({status})", ""]
    lines += power_lines + rail_lines
    lines.append("Each register file" + (" and each slice" if slices else "") + " draws its power at a single node.")
    write_csv(os.path.join(out_dir, "ir.csv"),
              ["level", "rail", "worst_mv", "worst_pct", "average_mv", "instance", "x_um", "y_um", "drawn_w",
               "limit_pct", "verdict", "cells_only_mv", "cells_only_pct", "register_files_mv", "slices_mv"], rows)
    write_csv(os.path.join(out_dir, "ir_power.csv"), ["level", "part", "instances", "power_mw", "source"], power_rows)
    open(os.path.join(out_dir, "ir.txt"), "w").write("\n".join(lines).rstrip() + "\n")
    return "yes"


def distinct_instances(nodes, count, seen):
    found = []
    for drop, instance, *_ in nodes:
        if instance not in seen:
            seen.add(instance)
            found.append((drop, instance))
            if len(found) == count:
                break
    return found


# cells

def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(need(path)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_components(path):
    components = {}
    expected = None
    inside = False
    for line in open(need(path)):
        text = line.strip()
        if text.startswith("COMPONENTS "):
            expected = int(text.split()[1])
            inside = True
        elif text.startswith("END COMPONENTS"):
            break
        elif inside and text.startswith("- "):
            words = text.split()
            components[words[1].replace("\\", "")] = words[2]
    if expected is None or len(components) != expected:
        raise Missing(f"{path}: read {len(components)} of {expected} components")
    return components


def netlist_instances(path, module):
    text = open(need(path)).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        raise Missing(f"{path} has no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    keywords = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
    instances = {}
    for statement in body.split(";"):
        match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", statement)
        if match and match.group(1) not in keywords:
            instances[match.group(2).replace("\\", "")] = match.group(1)
    if not instances:
        raise Missing(f"{path}: no instances in {module}")
    return instances


VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def kind_of(master, sizes, macros):
    if master in macros:
        return "macro"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if master.startswith("TAPCELL"):
        return "tap"
    if master not in sizes:
        return "unknown"
    return "cell"


# what each cell added after synthesis is, by its name or by its master
GROWTH = [
    ("hold buffers", re.compile(r"^hold\d")),
    ("clock buffers", re.compile(r"^(clkbuf|clkload|clkblock|clkmacro|clkgate)")),
    ("repeaters, slew and load repair", re.compile(r"^(load_slew|max_cap|max_length|wire)\d")),
    ("repeaters, timing repair", re.compile(r"^(rebuffer|split)\d")),
    ("port buffers", re.compile(r"^(input|output|port_buffer)")),
    ("gates remapped by repair", re.compile(r"^remap\d")),
]


def growth_category(name, master):
    for label, pattern in GROWTH:
        if pattern.match(name):
            return label
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    return "other added cells"


def cells_report(level, final_def, final, netlist, signoff_dir, cell_lefs, macro_lefs, excluded_path, out_dir,
                 slice_report, required, module=None):
    sizes = lef_sizes(cell_lefs)
    macros = set(lef_sizes(macro_lefs))
    excluded = {line.split()[0] for line in open(need(excluded_path)) if line.strip()}
    synthesized = netlist_instances(netlist, module or level)
    report = signoff_report(signoff_dir)

    def area(master):
        width, height = sizes[master]
        return width * height

    unknown = sorted({master for master in list(final.values()) + list(synthesized.values())
                      if kind_of(master, sizes, macros) == "unknown"})
    if unknown:
        raise Missing(f"no size for the cells {', '.join(unknown[:5])}")

    by_type = defaultdict(lambda: [0, 0.0])
    by_vt = defaultdict(lambda: [0, 0.0])
    kinds = Counter()
    logic_vt = Counter()
    excluded_found = Counter()
    for name, master in final.items():
        kind = kind_of(master, sizes, macros)
        kinds[kind] += 1
        if kind in ("fill", "macro"):
            continue
        vt = VT_NAMES[VT.search(master).group(1)] if VT.search(master) else "other"
        entry = by_type[master]
        entry[0] += 1
        entry[1] += area(master)
        by_vt[vt][0] += 1
        by_vt[vt][1] += area(master)
        if kind == "cell" and not master.startswith(("TIEHI", "TIELO")):
            logic_vt[vt] += 1
        if master in excluded:
            excluded_found[master] += 1

    placed = sum(count for master, (count, _) in by_type.items() if not master.startswith("TAPCELL"))
    cell_area = sum(value for master, (_, value) in by_type.items() if not master.startswith("TAPCELL"))
    all_cells = sum(count for count, _ in by_vt.values())
    logic_cells = sum(logic_vt.values())

    # synthesis against the routed layout
    synth_area = sum(area(master) for master in synthesized.values() if master not in macros)
    synth_cells = sum(1 for master in synthesized.values() if master not in macros)
    growth = defaultdict(lambda: [0, 0.0])
    for name, master in final.items():
        if kind_of(master, sizes, macros) != "cell":
            continue
        before = synthesized.get(name)
        if before is None:
            label = growth_category(name, master)
            growth[label][0] += 1
            growth[label][1] += area(master)
        elif before != master:
            scan = before.startswith("DFF") and master.startswith("SDF")
            label = "scan flops (flip-flops swapped)" if scan else "cells resized"
            growth[label][0] += 1
            growth[label][1] += area(master) - area(before)
    for name, master in synthesized.items():
        if master not in macros and name not in final:
            growth["cells removed"][0] += 1
            growth["cells removed"][1] -= area(master)

    figures = report.get("figures", {})
    lines = [f"{level}: cells of the routed layout ({final_def}) against synthesis ({netlist})", ""]
    lines.append(f"placed standard cells: {placed} (sign-off's placed_cells: {figures.get('placed_cells', 'none')}), "
                 f"{cell_area:.1f} um2 (sign-off's cell_area_um2: {figures.get('cell_area_um2', 'none')})")
    lines.append(f"taps and end caps: {kinds['tap']}, fill cells: {kinds['fill']}, macros and blocks: {kinds['macro']}")
    lines.append(f"excluded cells of the approved list: {sum(excluded_found.values())}"
                 + (" (" + ", ".join(f"{master} {count}" for master, count in excluded_found.most_common()) + ")"
                    if excluded_found else ""))
    lines.append(f"SLVT: {100.0 * by_vt['SLVT'][0] / max(all_cells, 1):.1f}% of all {all_cells} cells, taps and ties "
                 f"included; {100.0 * logic_vt['SLVT'] / max(logic_cells, 1):.1f}% of {logic_cells} logic cells")
    lines.append("")
    lines.append(f"{'Vt':6} {'cells':>8} {'share':>7} {'area um2':>10}")
    for vt in ("RVT", "LVT", "SLVT", "other"):
        if vt in by_vt:
            count, value = by_vt[vt]
            lines.append(f"{vt:6} {count:>8} {100.0 * count / all_cells:>6.1f}% {value:>10.1f}")
    lines.append("")

    if slice_report:
        slices = sum(1 for master in final.values() if master == "dqe_slice")
        slice_cells = signoff_report(slice_report).get("figures", {}).get("placed_cells")
        top_cells = figures.get("placed_cells")
        if slice_cells is None or top_cells is None:
            raise Missing("placed_cells is missing from a sign-off report")
        total = slices * slice_cells + top_cells
        lines.append(f"engine: {slices} slices x {slice_cells} + top {top_cells} = {total} placed cells "
                     f"(sign-off's placed_cells), against the requirement of about {required}: "
                     f"{100.0 * total / required:.0f}% of it")
        lines.append("")

    lines.append(f"growth from synthesis ({synth_cells} cells, {synth_area:.1f} um2) to the routed layout "
                 f"({placed} cells, {cell_area:.1f} um2), taps, fill and macros left out:")
    lines.append(f"{'category':34} {'cells':>8} {'area um2':>10} {'of growth':>9}")
    added = cell_area - synth_area
    rows = []
    for label, (count, value) in sorted(growth.items(), key=lambda entry: -entry[1][1]):
        lines.append(f"{label:34} {count:>8} {value:>+10.1f} {100.0 * value / added if added else 0:>8.1f}%")
        rows.append([level, label, count, f"{value:.3f}"])
    accounted = sum(value for _, value in growth.values())
    lines.append(f"{'total':34} {'':>8} {accounted:>+10.1f}  (routed minus synthesis: {added:+.1f})")
    lines.append("")
    lines.append("Added cells are sorted by their names (hold*, clkbuf*, load_slew*, max_cap*, max_length*, wire*, "
                 "rebuffer*, input*, output*, remap*) and by their masters (ties); cells kept by name count the "
                 "change of their master.")

    write_csv(os.path.join(out_dir, "cells_growth.csv"), ["level", "category", "cells", "area_um2"], rows)
    write_csv(os.path.join(out_dir, "cells_by_type.csv"), ["master", "vt", "cells", "area_um2"],
              [[master, VT_NAMES.get(VT.search(master).group(1)) if VT.search(master) else "other", count,
                f"{value:.3f}"] for master, (count, value) in sorted(by_type.items(), key=lambda entry: -entry[1][0])])
    write_csv(os.path.join(out_dir, "cells_by_vt.csv"), ["vt", "cells", "area_um2"],
              [[vt, count, f"{value:.3f}"] for vt, (count, value) in by_vt.items()])
    summary = [["level", level], ["placed_cells", placed], ["cell_area_um2", f"{cell_area:.3f}"],
               ["signoff_placed_cells", figures.get("placed_cells", "")],
               ["synthesis_cells", synth_cells], ["synthesis_area_um2", f"{synth_area:.3f}"],
               ["taps", kinds["tap"]], ["excluded_cells", sum(excluded_found.values())],
               ["slvt_pct_all", f"{100.0 * by_vt['SLVT'][0] / max(all_cells, 1):.2f}"],
               ["slvt_pct_logic", f"{100.0 * logic_vt['SLVT'] / max(logic_cells, 1):.2f}"]]
    if slice_report:
        summary += [["engine_slices", slices], ["engine_placed_cells", total], ["engine_required_cells", required]]
    write_csv(os.path.join(out_dir, "cells.csv"), ["figure", "value"], summary)
    lines += ["", "cell types, most used first:", f"{'master':28} {'cells':>8} {'area um2':>10}"]
    for master, (count, value) in sorted(by_type.items(), key=lambda entry: -entry[1][0]):
        lines.append(f"{master:28} {count:>8} {value:>10.2f}")
    open(os.path.join(out_dir, "cells.txt"), "w").write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off run folder")
    parser.add_argument("--layout", required=True, help="the level's final DEF")
    parser.add_argument("--netlist", required=True, help="the level's synthesized netlist")
    parser.add_argument("--module", help="the level's module in that netlist, if not named after the level")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--flat", help="folder of the flat timing runs, for the top")
    parser.add_argument("--flat-top", default="dqe_top", help="the top level whose flat runs are read")
    parser.add_argument("--slice-signoff", help="the slice's sign-off run folder, for the engine's total "
                        "and the slices' power")
    parser.add_argument("--required-cells", type=int, default=0)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--excluded", required=True)
    arguments = parser.parse_args()

    # a section that fails leaves no report of an earlier build behind
    os.makedirs(arguments.out, exist_ok=True)
    for name in os.listdir(arguments.out):
        if re.fullmatch(r"(timing|ir|cells)\w*\.(txt|csv|png)|source\.txt", name):
            os.remove(os.path.join(arguments.out, name))
    failed = False
    try:
        report = signoff_report(arguments.signoff)
        matches = run_matches(report, arguments.layout)
    except Missing as error:
        print(f"reports {arguments.level}: {error}")
        return 1
    try:
        components = def_components(arguments.layout)
        macros = set(lef_sizes(arguments.macro_lef))
    except Missing as error:
        print(f"reports {arguments.level}: {error}")
        return 1
    sections = [
        ("timing", lambda: timing_report(arguments.level, arguments.signoff, arguments.flat, arguments.flat_top,
                                           arguments.out)),
        ("ir", lambda: ir_report(arguments.level, arguments.signoff, arguments.config, arguments.out, components,
                                 macros, arguments.slice_signoff)),
        ("cells", lambda: cells_report(arguments.level, arguments.layout, components, arguments.netlist, arguments.signoff,
                                       arguments.cell_lef, arguments.macro_lef, arguments.excluded, arguments.out,
                                       arguments.slice_signoff, arguments.required_cells, arguments.module)),
    ]
    results = {}
    for name, run in sections:
        try:
            results[name] = run()
            print(f"reports {arguments.level}: {name} written to {arguments.out}")
        except (Missing, OSError, ValueError, KeyError) as error:
            print(f"reports {arguments.level}: {name}: FAIL, {error}")
            failed = True
    print(f"reports {arguments.level}: sign-off run on the layout in the build: {matches}")
    open(os.path.join(arguments.out, "source.txt"), "w").write(
        f"layout {arguments.layout}\nsign-off run {arguments.signoff}, verdict {report.get('verdict')}, "
        f"on this layout: {matches}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
