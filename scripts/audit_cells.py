#!/usr/bin/env python3

import argparse
import collections
import gzip
import os
import re
import subprocess
import sys
import tempfile

VERILOG_KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic",
    "assign", "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
    "specify", "endspecify", "initial", "always", "function", "task", "genvar",
}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(
    r"^\s*(" + IDENTIFIER + r")\s*(?:#\s*\(.*?\)\s*)?(" + IDENTIFIER + r")\s*(?:\[[^\]]*\]\s*)?\(",
    re.S,
)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


def count_verilog(path):
    with open_text(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    counts = collections.Counter()
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell = match.group(1).lstrip("\\")
        if cell in VERILOG_KEYWORDS:
            continue
        counts[cell] += 1
    return counts


def count_def(path):
    counts = collections.Counter()
    inside = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "COMPONENTS":
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                inside = False
            elif inside and words[0] == "-" and len(words) >= 3:
                counts[words[2]] += 1
    return counts


def count_odb(path):
    script = (
        f"read_db {{{path}}}\n"
        "foreach inst [[ord::get_db_block] getInsts] { puts \"AUDIT [[$inst getMaster] getName]\" }\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
        script_path = handle.name
    try:
        result = subprocess.run(
            ["openroad", "-no_init", "-no_splash", "-exit", script_path],
            capture_output=True, text=True, check=False,
        )
    finally:
        os.unlink(script_path)
    if result.returncode != 0:
        raise RuntimeError(f"openroad could not read {path}: {result.stderr.strip()}")
    counts = collections.Counter()
    for line in result.stdout.splitlines():
        if line.startswith("AUDIT "):
            counts[line.split()[1]] += 1
    return counts


def count_gds(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    # Instance counts are multiplied down the hierarchy, so that a cell
    # placed inside an arrayed or repeated parent is counted once a copy.
    copies = collections.Counter()
    for cell in layout.top_cells():
        copies[cell.cell_index()] = 1
    counts = collections.Counter()
    for index in layout.each_cell_top_down():
        if copies[index] == 0:
            continue
        for instance in layout.cell(index).each_inst():
            number = copies[index] * instance.cell_inst.size()
            copies[instance.cell_index] += number
            counts[layout.cell(instance.cell_index).name] += number
    return counts


def count_cells(path):
    name = path[:-3] if path.endswith(".gz") else path
    extension = os.path.splitext(name)[1].lower()
    if extension in (".v", ".sv", ".vg"):
        return count_verilog(path)
    if extension == ".def":
        return count_def(path)
    if extension == ".odb":
        return count_odb(path)
    if extension in (".gds", ".gds2", ".oas"):
        return count_gds(path)
    raise RuntimeError(f"unknown file type: {path}")


def main():
    parser = argparse.ArgumentParser(description="Count banned cell instances in a netlist, DEF, ODB or GDS.")
    parser.add_argument("--banned", required=True, help="banned cell list, one name a line")
    parser.add_argument("inputs", nargs="+", help="netlist (.v), DEF, ODB or GDS")
    arguments = parser.parse_args()

    try:
        with open(arguments.banned) as handle:
            banned = {line.strip() for line in handle if line.strip()}
    except OSError as error:
        print(f"audit_cells: ERROR {error}", file=sys.stderr)
        return 2
    if not banned:
        print(f"audit_cells: ERROR {arguments.banned} is empty", file=sys.stderr)
        return 2

    total_banned = 0
    failed_inputs = 0
    for path in arguments.inputs:
        try:
            counts = count_cells(path)
        except Exception as error:
            print(f"audit_cells: ERROR {path}: {error}", file=sys.stderr)
            return 2
        instances = sum(counts.values())
        if instances == 0:
            print(f"audit_cells: ERROR {path}: no cell instances found", file=sys.stderr)
            return 2
        found = {cell: number for cell, number in counts.items() if cell in banned}
        number_banned = sum(found.values())
        print(f"{path}: {instances} instances, {number_banned} banned")
        for cell in sorted(found):
            print(f"  BANNED {cell} {found[cell]}")
        if number_banned:
            failed_inputs += 1
            total_banned += number_banned

    if total_banned:
        print(f"audit_cells: FAIL {total_banned} banned instances in {failed_inputs} of {len(arguments.inputs)} inputs")
        return 1
    print(f"audit_cells: PASS no banned instances in {len(arguments.inputs)} inputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
