#!/usr/bin/env python3
import re
import sys

netlist_path, chains_path, output_path = sys.argv[1:4]

chains = {}
for line in open(chains_path):
    number = int(line.split()[1])
    chains[number] = [name.strip("{}").replace("\\", "")
                      for name in re.findall(r"\{[^}]*\}|\S+", line.split(":", 1)[1])]

netlist = open(netlist_path).read()


def scan_input(name):
    match = re.search(r"\\" + re.escape(name) + r" +\([^;]*?\.SI\(([^()]*)\)", netlist)
    if not match:
        sys.exit(f"break_chains: no scan input of {name}")
    return match


def connect(name, net):
    global netlist
    match = scan_input(name)
    netlist = netlist[:match.start(1)] + net + netlist[match.end(1):]


# chain 3 skips the flop in its middle, so it is one flop short
skipped = chains[3][len(chains[3]) // 2]
after = chains[3][len(chains[3]) // 2 + 1]
connect(after, scan_input(skipped).group(1))
print(f"break_chains: chain 3 of {len(chains[3])} flops skips {skipped}")

# chain 6 is cut in its middle, its scan input tied low
cut = chains[6][len(chains[6]) // 2]
connect(cut, "1'b0")
print(f"break_chains: chain 6 of {len(chains[6])} flops is cut at {cut}")

open(output_path, "w").write(netlist)
