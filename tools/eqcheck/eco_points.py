"""Registers whose next state differs, from the checker's report on the
frozen and the patched netlist, one INSTANCE/PIN a line.

The comparison is register by register, so every point that differs is a
register's data input. Any other verdict, a cut list or a point of another
kind stops the ECO.
"""
import json
import sys

PINS = {"data": "D"}


def main():
    report_path, output_path = sys.argv[1:3]
    with open(report_path) as handle:
        report = json.load(handle)
    comparison = report.get("comparison") or {}
    if report.get("verdict") != "NOT-EQUIVALENT" or report.get("exit_code") != 1:
        print(f"eco_points: verdict {report.get('verdict')}, exit {report.get('exit_code')}: {report.get('why')}")
        return 1
    if comparison.get("differences_truncated") is not False:
        print("eco_points: the list of differences is cut short")
        return 1
    differences = comparison.get("differences") or []
    if len(differences) != comparison.get("differences_found"):
        print(f"eco_points: {len(differences)} differences listed of {comparison.get('differences_found')}")
        return 1
    points = []
    for difference in differences:
        golden, candidate = difference.get("golden"), difference.get("candidate")
        inst, _, kind = (candidate or "").rpartition(":")
        if golden != candidate or kind not in PINS:
            print(f"eco_points: unhandled point {golden} against {candidate}")
            return 1
        points.append(f"{inst}/{PINS[kind]}")
    with open(output_path, "w") as handle:
        handle.write("# registers whose next state differs, from the equivalence report\n")
        for point in sorted(points):
            handle.write(point + "\n")
    print(f"eco_points: {len(points)} registers differ")
    for point in sorted(points):
        print(f"eco_points:   {point}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
