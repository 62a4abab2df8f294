"""Clock arrivals of a changed layout against those of its start.

Each file holds one line a clock pin (clock, kind, pin, arrival in ps) for
one corner. Every pin of the start must be in the changed layout with its
arrival within the tolerance, and no clock pin may be new.
"""
import argparse
import sys


def read(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4:
                sys.exit(f"{path}:{number}: not clock, kind, pin, arrival: {line.strip()}")
            clock, kind, pin, arrival = words
            pins[(clock, pin)] = (kind, float(arrival))
    if not pins:
        sys.exit(f"{path}: no clock pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--tolerance", type=float, default=0.5)
    parser.add_argument("--label", default="arrivals")
    args = parser.parse_args()

    start = read(args.start)
    changed = read(args.changed)
    faults = []
    missing = sorted(set(start) - set(changed))
    added = sorted(set(changed) - set(start))
    for clock, pin in missing[:5]:
        faults.append(f"{pin} ({clock}) is not clocked in the changed layout")
    for clock, pin in added[:5]:
        faults.append(f"{pin} ({clock}) is a clock pin only in the changed layout")
    worst = (0.0, None)
    moved = 0
    for key in sorted(set(start) & set(changed)):
        difference = changed[key][1] - start[key][1]
        if abs(difference) > abs(worst[0]):
            worst = (difference, key)
        if abs(difference) > args.tolerance:
            moved += 1
            if moved <= 5:
                faults.append(f"{key[1]} ({key[0]}) moved {difference:+.2f} ps")
    where = f" at {worst[1][1]}" if worst[1] else ""
    verdict = "PASS" if not faults else "FAIL"
    print(f"{args.label}: {len(start)} clock pins, {len(missing)} lost, {len(added)} new, "
          f"{moved} moved over {args.tolerance} ps, largest change {worst[0]:+.2f} ps{where}: {verdict}")
    for fault in faults:
        print(f"{args.label}: {fault}")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
