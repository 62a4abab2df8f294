"""Write the design description of the patched copy.

The paths of the RTL, the testbench and the reference model are moved into
the copy's folder, so that sign-off reads the patched files from the
project's root.
"""
import argparse
import json
import sys


def moved(path, folder):
    for tree in ("rtl/", "tb/"):
        if path.startswith(tree):
            return f"{folder}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("folder")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    design["files"] = [moved(path, args.folder) for path in design["files"]]
    design["bench"]["files"] = [moved(path, args.folder) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], args.folder)
    for key in ("inc",):
        design[key] = [moved(path, args.folder) for path in design[key]]
        design["bench"][key] = [moved(path, args.folder) for path in design["bench"][key]]

    missing = [path for path in design["files"] + design["bench"]["files"] if not path.startswith(args.folder + "/")]
    if missing:
        print(f"eco_design: not in the copy: {' '.join(missing)}", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
