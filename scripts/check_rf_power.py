#!/usr/bin/env python3
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--slice", required=True, help="the slice's power/instances.tsv")
parser.add_argument("--top", required=True, help="the top's power/instances.tsv")
parser.add_argument("--slices", type=int, default=4, help="copies of the slice in the top")
parser.add_argument("--max-mw", type=float, required=True, help="bound on the block's register file power")
parser.add_argument("--expected", type=int, nargs=2, metavar=("SLICE", "TOP"), default=(10, 2),
                    help="register files of the slice and of the top")
args = parser.parse_args()


def fail(message):
    print(f"check-rf-power: FAIL, {message}")
    sys.exit(1)


def register_files(path):
    try:
        with open(path, newline="") as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or "total_w" not in rows[0] or "cell" not in rows[0]:
        fail(f"{path} has no cell and total_w columns")
    power = {}
    for row in rows:
        if row["cell"].startswith("fakeregfile_"):
            try:
                power[row["instance"]] = float(row["total_w"]) * 1e3
            except ValueError:
                fail(f"{path}: unreadable power of {row['instance']}: {row['total_w']}")
    return power


slice_files = register_files(args.slice)
top_files = register_files(args.top)
for name, found, count in (("slice", slice_files, args.expected[0]), ("top", top_files, args.expected[1])):
    if len(found) != count:
        fail(f"{len(found)} register files in the {name}'s report, expected {count}")

slice_mw = sum(slice_files.values())
top_mw = sum(top_files.values())
block_mw = args.slices * slice_mw + top_mw
for instance, mw in sorted(slice_files.items()):
    print(f"check-rf-power: slice {instance} {mw:.3f} mW")
for instance, mw in sorted(top_files.items()):
    print(f"check-rf-power: top {instance} {mw:.3f} mW")
verdict = "PASS" if block_mw <= args.max_mw else "FAIL"
print(f"check-rf-power: {verdict}, register files {block_mw:.2f} mW of Liberty power in the block "
      f"({args.slices} x {slice_mw:.2f} mW in the slices, {top_mw:.2f} mW in the top), at most {args.max_mw} mW")
sys.exit(0 if verdict == "PASS" else 1)
