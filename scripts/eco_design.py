#!/usr/bin/env python3
import argparse
import json
import sys

# sign-off reads the design's files from the project's root, so each path
# under rtl/ or tb/ is moved into the patched copy's folder


def moved(path, folder):
    for tree in ("rtl/", "tb/"):
        if path.startswith(tree):
            return f"{folder}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="the patched copy's design.json")
    parser.add_argument("folder", help="the folder that holds the patched rtl/ and tb/")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    bench = design["bench"]
    design["files"] = [moved(path, args.folder) for path in design["files"]]
    design["inc"] = [moved(path, args.folder) for path in design.get("inc", [])]
    bench["files"] = [moved(path, args.folder) for path in bench["files"]]
    bench["inc"] = [moved(path, args.folder) for path in bench.get("inc", [])]
    design["model"] = moved(design["model"], args.folder)

    outside = [path for path in design["files"] + bench["files"] if not path.startswith(args.folder + "/")]
    if outside:
        print(f"eco_design: not in the copy: {' '.join(outside)}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {args.output}: {len(design['files'])} RTL and {len(bench['files'])} bench files from {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
