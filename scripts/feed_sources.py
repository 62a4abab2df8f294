#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: feed_sources.py CONFIG FEED_POINTS")
config_path, feed_path = sys.argv[1:]

points = {}
with open(feed_path) as feeds:
    for number, line in enumerate(feeds, 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"feed_sources: {feed_path}:{number}: unparsed line")
        net, layer, x, y = fields
        points.setdefault(net, []).append(f'["{layer}", {x}, {y}]')
if not points:
    sys.exit(f"feed_sources: {feed_path} holds no feed point")

block = "[power]\n"
for net, entries in points.items():
    block += f"sources.{net} = [\n" + "".join(f"  {entry},\n" for entry in entries) + "]\n"

with open(config_path) as file:
    config = file.read()
config, count = re.subn(r"\[power\]\n(sources\.\w+ = \[\n(  .*\n)*\]\n)+", lambda match: block, config, count=1)
if count != 1:
    sys.exit(f"feed_sources: {config_path} has no [power] table of sources to replace")
with open(config_path, "w") as file:
    file.write(config)
print(f"feed_sources: {config_path}: " + ", ".join(f"{len(entries)} points of {net}" for net, entries in points.items()))
