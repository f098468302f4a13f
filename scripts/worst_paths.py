#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

CHECKS = [
    ("func", "setup", "SS"),
    ("func", "hold", "FF"),
    ("shift", "setup", "SS"),
    ("shift", "hold", "FF"),
]
PATH_TYPES = {"setup": "max", "hold": "min"}
PIN_LINE = re.compile(r"^\s*(?:-?[\d.]+\s+)+[\^v]\s+(\S+)(?:\s+\(.*\))?\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


class ReportError(Exception):
    pass


def read_path(block, name, number):
    lines = block.splitlines()
    start = lines[0].split()[0] if lines and lines[0].split() else ""
    end = ""
    path_type = ""
    for line in lines:
        if line.startswith("Endpoint: "):
            end = line.split()[1]
        elif line.startswith("Path Type: "):
            path_type = line.split()[2]
    pins = []
    arrived = False
    slack = None
    for line in lines:
        if "data arrival time" in line:
            arrived = True
        elif not arrived and PIN_LINE.match(line):
            pins.append(PIN_LINE.match(line).group(1))
        elif SLACK_LINE.match(line):
            slack = float(SLACK_LINE.match(line).group(1))
    if not start or not end or not path_type or not arrived or not pins or slack is None:
        raise ReportError(f"{name}: path {number} lacks its start, end, type, arrival or slack")

    # The launch pin is the last pin of the start point on the data path
    # (QN after CLK for a register), and a port stands for itself.
    launch = [pin for pin in pins if pin == start or pin.startswith(start + "/")]
    if not launch:
        raise ReportError(f"{name}: path {number} does not show its start point {start}")
    return {"start": launch[-1], "end": pins[-1], "type": path_type, "slack": slack}


def worst_path(folder, mode, check, corner):
    name = f"timing/{mode}/{corner}/{check}.rpt"
    report = folder / name
    if not report.is_file():
        raise ReportError(f"{name}: no such report")
    blocks = re.split(r"^Startpoint: ", report.read_text(), flags=re.M)[1:]
    if not blocks:
        raise ReportError(f"{name}: no paths")
    paths = [read_path(block, name, number) for number, block in enumerate(blocks, 1)]
    for number, path in enumerate(paths, 1):
        if path["type"] != PATH_TYPES[check]:
            raise ReportError(f"{name}: path {number} is of type {path['type']}, not {PATH_TYPES[check]}")

    # The report prints slack to 0.1 ps, so two paths can tie, and the
    # first of them in the report is kept.
    worst = min(paths, key=lambda path: path["slack"])
    return dict(worst, report=name)


def list_table(rows):
    header = ["Mode", "Check", "Corner", "Start", "End", "Slack (ps)", "Report"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines += [("   * - " if index == 0 else "     - ") + cell for index, cell in enumerate(row)]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Worst setup path at SS and hold path at FF per mode of a sign-off run.")
    parser.add_argument("run", help="sign-off run folder, as written by signoff run --out")
    arguments = parser.parse_args()
    folder = Path(arguments.run)
    if not (folder / "timing").is_dir():
        print(f"worst_paths: FAIL {folder}: no timing folder", file=sys.stderr)
        return 1

    rows = []
    try:
        for mode, check, corner in CHECKS:
            path = worst_path(folder, mode, check, corner)
            rows.append([mode, check, corner, f"``{path['start']}``", f"``{path['end']}``",
                         f"{path['slack'] * 1000:+.1f}", f"``{path['report']}``"])
    except ReportError as error:
        print(f"worst_paths: FAIL {error}", file=sys.stderr)
        return 1
    print(list_table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
