#!/usr/bin/env python3
"""Writes the timing, IR drop and cell excerpts of runs/release from the
reports in build/reports."""

import argparse
import csv
import json
import os
import sys

LEVELS = ["dqe_slice", "dqe_top", "dqe_top_eco2"]
TOPS = ["dqe_top", "dqe_top_eco2"]


class Missing(Exception):
    pass


def rows(reports, level, name):
    path = os.path.join(reports, level, name)
    if not os.path.isfile(path):
        raise Missing(f"cannot read {path}")
    with open(path, newline="") as file:
        found = list(csv.DictReader(file))
    if not found:
        raise Missing(f"{path} is empty")
    return found


def source(reports, level):
    path = os.path.join(reports, level, "source.txt")
    if not os.path.isfile(path):
        raise Missing(f"cannot read {path}")
    return open(path).read()


def table(header, body):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + body:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def opening(title, commit, reports):
    return heading(title, "=") + [
        f"Written by ``make release-excerpts`` (``scripts/release_excerpts.py``) from the reports of",
        f"``make reports`` in ``{reports}``, made from the build of commit ``{commit}`` and its sign-off",
        "runs. It is regenerated from each build, never edited by hand.",
        "",
    ]


def signed(value):
    return f"{float(value):+.1f}"


def timing(reports, commit):
    lines = opening("Timing", commit, reports)
    lines += ["Each level is timed in its sign-off run on its routed layout at every mode and corner, the top",
              "with its slices as their Liberty views. TNS adds the negative slack of every endpoint.", ""]
    for level in LEVELS:
        summary = rows(reports, level, "timing.csv")
        paths = rows(reports, level, "timing_paths.csv")
        lines += heading(f"``{level}``", "-")
        runs = []
        for row in summary:
            if (row["mode"], row["corner"]) not in runs:
                runs.append((row["mode"], row["corner"]))
        body = []
        for mode, corner in runs:
            found = {row["check"]: row for row in summary if (row["mode"], row["corner"]) == (mode, corner)}
            if "setup" not in found or "hold" not in found:
                raise Missing(f"{level} {mode} {corner}: no setup or hold row")
            body.append([mode, corner, signed(found["setup"]["wns_ps"]), f"{float(found['setup']['tns_ps']):.1f}",
                         signed(found["hold"]["wns_ps"]), found["setup"]["failing_endpoints"],
                         found["hold"]["failing_endpoints"]])
        lines += table(["mode", "corner", "setup WNS (ps)", "setup TNS (ps)", "hold WNS (ps)",
                        "failing setup endpoints", "failing hold endpoints"], body)
        worst = [row for row in paths if row["rank"] == "1" and row["mode"] == "func"]
        lines += ["The worst path of each functional corner:", ""]
        lines += table(["corner", "check", "slack (ps)", "from", "to"],
                       [[row["corner"], row["check"], signed(row["slack_ps"]), f"``{row['startpoint']}``",
                         f"``{row['endpoint']}``"] for row in worst])
    lines += heading("Across the hierarchy", "-")
    lines += ["The flat runs of ``make flat-timing`` time each routed top with the routed slice netlist and",
              "parasitics in each of its four instances. Each row is the worst clock group of its run.", ""]
    body = []
    for top in TOPS:
        flat = rows(reports, top, "timing_flat.csv")
        for corner, mode in dict.fromkeys((row["corner"], row["mode"]) for row in flat):
            found = [row for row in flat if (row["corner"], row["mode"]) == (corner, mode)]
            for check in ("setup", "hold"):
                group = min((row for row in found if row["check"] == check), key=lambda row: float(row["wns_ps"]))
                body.append([f"``{top}``", corner, mode, check, signed(group["wns_ps"]),
                             f"{float(group['tns_ps']):.1f}", group["group"]])
    lines += table(["top", "corner", "mode", "check", "WNS (ps)", "TNS (ps)", "worst group"], body)
    return lines


def drop(reports, commit):
    lines = opening("Static IR drop", commit, reports)
    lines += ["The drop is that of sign-off's ir check of each level, at the power of its power check. The",
              "slice is fed over its pins, the top at the feed points of its configuration, and each register",
              "file and each slice draws its power at a single node.", ""]
    body = []
    for level in LEVELS:
        for row in rows(reports, level, "ir.csv"):
            cells = f"{float(row['cells_only_mv']):.2f} ({float(row['cells_only_pct']):.2f}%)" \
                if row["cells_only_mv"] else "-"
            body.append([f"``{level}``", row["rail"], f"{float(row['worst_mv']):.2f}",
                         f"{float(row['worst_pct']):.2f}", f"``{row['instance']}`` ({row['x_um']}, {row['y_um']})",
                         cells, f"{float(row['drawn_w']) * 1e3:.1f}", f"{row['limit_pct']}", row["verdict"]])
    for top in TOPS:
        for rail in ("VDD", "VSS"):
            levels = {level: float(row["worst_pct"]) for level in ("dqe_slice", top)
                      for row in rows(reports, level, "ir.csv") if row["rail"] == rail}
            total = sum(levels.values())
            body.append([f"slice and ``{top}`` added", rail, "", f"{total:.2f}", "", "", "", "2.5",
                         "PASS" if total <= 2.5 else "FAIL"])
    lines += table(["level", "rail", "worst (mV)", "worst (%)", "place (um)", "standard cells (mV)",
                    "power (mW)", "limit (%)", "verdict"], body)
    lines += ["The maps of each rail are ``ir_VDD.png`` and ``ir_VSS.png`` in ``build/reports/LEVEL``, and",
              "``ir_VDD_cells.png`` and ``ir_VSS_cells.png`` on the scale of the standard cells where a",
              "register file or a slice is worse.", ""]
    return lines


def cells(reports, commit):
    lines = opening("Cells", commit, reports)
    figures = {level: {row["figure"]: row["value"] for row in rows(reports, level, "cells.csv")} for level in LEVELS}
    body = []
    for level in LEVELS:
        figure = figures[level]
        body.append([f"``{level}``", figure["synthesis_cells"], f"{float(figure['synthesis_area_um2']):.1f}",
                     figure["placed_cells"], f"{float(figure['cell_area_um2']):.1f}", figure["taps"],
                     figure["excluded_cells"], f"{float(figure['slvt_pct_all']):.1f}",
                     f"{float(figure['slvt_pct_logic']):.1f}"])
    lines += ["Placed cells are the standard cells of the routed layout without taps, end caps and fill,",
              "as sign-off's placed_cells counts them.", ""]
    lines += table(["level", "cells at synthesis", "area at synthesis (um2)", "placed cells",
                    "placed area (um2)", "taps and end caps", "excluded cells", "SLVT, all cells (%)",
                    "SLVT, logic cells (%)"], body)
    for name in TOPS:
        top = figures[name]
        if "engine_placed_cells" not in top:
            raise Missing(f"the cells.csv of {name} has no engine total")
        lines += [f"With ``{name}``, the engine ({top['engine_slices']} slices and the top) has "
                  f"{int(top['engine_placed_cells']):,} placed cells against the requirement of about "
                  f"{int(top['engine_required_cells']):,}.", ""]
    for level in LEVELS:
        growth = rows(reports, level, "cells_growth.csv")
        lines += heading(f"Growth of ``{level}`` after synthesis", "-")
        lines += table(["category", "cells", "area (um2)"],
                       [[row["category"], row["cells"], f"{float(row['area_um2']):+.1f}"] for row in growth])
    return lines


def eco(reports, commit, layout, signoff):
    lines = opening("Metal revision C1", commit, reports)
    lines += ["The patch of ``dqe_top_eco2`` on the spare cells of the routed top, as its ECO stage wrote it",
              f"(``{layout}/eco_patch.csv``), with each spare's distance along x and y from the register it",
              "feeds.", ""]
    path = os.path.join(layout, "eco_patch.csv")
    if not os.path.isfile(path):
        raise Missing(f"cannot read {path}")
    with open(path, newline="") as file:
        patch = list(csv.DictReader(file))
    if not patch:
        raise Missing(f"{path} is empty")
    lines += table(["gate", "cell", "spare", "place (um)", "inputs", "output", "feeds", "distance (um)"],
                   [[row["label"], row["cell"].replace("_ASAP7_75t_R", ""), f"``{row['spare']}``",
                     f"{row['x_um']}, {row['y_um']}", f"``{row['inputs']}``",
                     f"``{row['output']}``", f"``{row['feeds']}``", row["distance_um"]] for row in patch])
    path = os.path.join(layout, "eco_nets.txt")
    if not os.path.isfile(path):
        raise Missing(f"cannot read {path}")
    nets = open(path).read().split()
    lines += [f"The {len(nets)} nets routed again: " + ", ".join(f"``{net}``" for net in nets) + ".", ""]
    path = os.path.join(layout, "layers.txt")
    if not os.path.isfile(path):
        raise Missing(f"cannot read {path}")
    lines += ["Layers whose wiring differs from the start (``scripts/layer_diff.py`` on the final DEFs of",
              "``dqe_top`` and ``dqe_top_eco2``):", "", ".. code-block:: text", ""]
    lines += [f"   {line}" for line in open(path).read().splitlines()] + [""]
    path = os.path.join(signoff, "report.json")
    if not os.path.isfile(path):
        raise Missing(f"cannot read {path}")
    with open(path) as file:
        figures = json.load(file).get("figures", {})
    frozen = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]
    missing = [name for name in frozen if name not in figures]
    if missing:
        raise Missing(f"{path} has no {', '.join(missing)}")
    lines += ["The frozen check of the level's sign-off run against the routed top:", ""]
    lines += table(["figure", "value"], [[name, str(figures[name])] for name in frozen])
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--eco-layout", required=True)
    parser.add_argument("--eco-signoff", required=True)
    arguments = parser.parse_args()

    try:
        for level in LEVELS:
            if "on this layout: yes" not in source(arguments.reports, level):
                raise Missing(f"the sign-off run of {level} is not of the layout in the build")
        excerpts = {
            "timing.rst": timing(arguments.reports, arguments.commit),
            "ir.rst": drop(arguments.reports, arguments.commit),
            "cells.rst": cells(arguments.reports, arguments.commit),
            "eco.rst": eco(arguments.reports, arguments.commit, arguments.eco_layout, arguments.eco_signoff),
        }
    except (Missing, KeyError, ValueError) as error:
        print(f"release excerpts: FAIL, {error}")
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    for name, lines in excerpts.items():
        with open(os.path.join(arguments.out, name), "w") as file:
            file.write("\n".join(lines).rstrip() + "\n")
        print(f"release excerpts: {arguments.out}/{name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
