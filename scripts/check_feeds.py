#!/usr/bin/env python3
import argparse
import sys
import tomllib
from collections import Counter


def fail(message):
    print(f"check_feeds: {message}", file=sys.stderr)
    print("check_feeds: FAIL")
    sys.exit(1)


def point(net, layer, x, y):
    return (net, layer, round(float(x) * 1000), round(float(y) * 1000))


def show(feed):
    net, layer, x, y = feed
    return f"{net} {layer} {x / 1000:.3f} {y / 1000:.3f}"


parser = argparse.ArgumentParser()
parser.add_argument("config", help="sign-off configuration of the level")
parser.add_argument("feed_points", help="feed points written by the grid stage")
arguments = parser.parse_args()

# sources of the drop analysis
try:
    with open(arguments.config, "rb") as file:
        config = tomllib.load(file)
except (OSError, tomllib.TOMLDecodeError) as error:
    fail(f"cannot read {arguments.config}: {error}")
sources = config.get("power", {}).get("sources")
if not isinstance(sources, dict) or not sources:
    fail(f"{arguments.config} has no [power] sources")
configured = Counter()
for net, entries in sources.items():
    if not isinstance(entries, list) or not entries:
        fail(f"{arguments.config}: sources.{net} is not a list of points")
    for entry in entries:
        try:
            layer, x, y = entry
            configured[point(net, str(layer), x, y)] += 1
        except (TypeError, ValueError):
            fail(f"{arguments.config}: sources.{net}: unparsed point {entry!r}")

# points of the grid stage
written = Counter()
try:
    with open(arguments.feed_points) as file:
        lines = file.read().splitlines()
except OSError as error:
    fail(f"cannot read {arguments.feed_points}: {error}")
for number, line in enumerate(lines, 1):
    if not line.strip():
        continue
    fields = line.split()
    try:
        if len(fields) != 4:
            raise ValueError
        written[point(*fields)] += 1
    except ValueError:
        fail(f"{arguments.feed_points}:{number}: unparsed line '{line}'")
if not written:
    fail(f"{arguments.feed_points} holds no point")

# both ways, duplicates included
faults = []
for feed, count in sorted(configured.items()):
    if count > 1:
        faults.append(f"{show(feed)} listed {count} times in the sources")
for feed, count in sorted(written.items()):
    if count > 1:
        faults.append(f"{show(feed)} written {count} times by the grid stage")
for feed in sorted(set(written) - set(configured)):
    faults.append(f"{show(feed)} written by the grid stage, missing from the sources")
for feed in sorted(set(configured) - set(written)):
    faults.append(f"{show(feed)} in the sources, not written by the grid stage")

nets = ", ".join(f"{net} {sum(1 for feed in written if feed[0] == net)}"
                 for net in sorted({feed[0] for feed in written}))
for fault in faults:
    print(f"check_feeds: {fault}")
if faults:
    print(f"check_feeds: FAIL, {len(faults)} differences between {arguments.config} "
          f"({sum(configured.values())} sources) and {arguments.feed_points} ({nets})")
    sys.exit(1)
print(f"check_feeds: PASS, {arguments.config} feeds the {sum(written.values())} points "
      f"of {arguments.feed_points} ({nets})")
