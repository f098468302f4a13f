#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from audit_cells import count_cells, open_text  # noqa: E402

LEFT_OUT_CLASSES = {"BLOCK", "ENDCAP", "CORE WELLTAP", "CORE SPACER"}
LEFT_OUT_NAMES = re.compile(r"^(FILLER|DECAP)")


def read_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open_text(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif words[:2] == ["END", master]:
                    master = None
                elif master and words and words[0] == "CLASS" and master not in classes:
                    classes[master] = " ".join(words[1:3])
    return classes


def counted(master, classes):
    # Same rule as the flow's cell figures: macros, taps, end caps, fill
    # and decap are left out.
    if classes[master] in LEFT_OUT_CLASSES or classes[master].split()[0] in LEFT_OUT_CLASSES:
        return False
    return not LEFT_OUT_NAMES.match(master)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT standard cells in a netlist, DEF or ODB.")
    parser.add_argument("--limit-pct", type=float, required=True, help="largest SLVT share, in percent")
    parser.add_argument("--lef", action="append", required=True, help="cell or macro LEF file, repeated")
    parser.add_argument("inputs", nargs="+", help="netlist (.v), DEF or ODB")
    arguments = parser.parse_args()

    try:
        classes = read_classes(arguments.lef)
    except OSError as error:
        print(f"check_slvt: ERROR {error}", file=sys.stderr)
        return 2
    if not classes:
        print("check_slvt: ERROR no MACRO found in the LEF files", file=sys.stderr)
        return 2

    over = []
    shares = []
    for path in arguments.inputs:
        try:
            counts = count_cells(path)
        except Exception as error:
            print(f"check_slvt: ERROR {path}: {error}", file=sys.stderr)
            return 2
        unknown = sorted(master for master in counts if master not in classes)
        if unknown:
            print(f"check_slvt: ERROR {path}: {len(unknown)} masters in no LEF, first {unknown[0]}", file=sys.stderr)
            return 2
        cells = sum(number for master, number in counts.items() if counted(master, classes))
        slvt = sum(number for master, number in counts.items() if counted(master, classes) and master.endswith("_SL"))
        left_out = sum(counts.values()) - cells
        if cells == 0:
            print(f"check_slvt: ERROR {path}: no standard cells found", file=sys.stderr)
            return 2
        share = 100.0 * slvt / cells
        shares.append(share)
        print(f"{path}: {cells} cells, {slvt} SLVT ({share:.1f} %), {left_out} left out (macro, tap, fill, decap)")
        if share > arguments.limit_pct:
            over.append(path)

    limit = f"{arguments.limit_pct:g} %"
    if over:
        print(f"check_slvt: FAIL SLVT share over {limit} in {len(over)} of {len(arguments.inputs)} inputs")
        return 1
    print(f"check_slvt: PASS SLVT share at most {max(shares):.1f} % in {len(arguments.inputs)} inputs, limit {limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
