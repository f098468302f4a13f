#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

GROUP_ORDER = ["s_coef", "m_layer0", "m_layer1", "m_layer2", "m_layer3", "rate", "ahb", "scan"]


def fail(message):
    print(f"abstract_check: FAIL {message}")
    sys.exit(1)


def number(text):
    return None if text == "-" else float(text)


def read_figures(path):
    """Returns {label: {port: (direction, group, first, second)}}, {label: {clock: (late, early)}}, corner."""
    ports = defaultdict(dict)
    latency = defaultdict(dict)
    corner = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        fields = line.split("\t")
        if fields[0] == "corner" and len(fields) == 2:
            corner = fields[1]
        elif fields[0] in ("input", "output") and len(fields) == 6:
            direction, label, group, name, first, second = fields
            ports[label][name] = (direction, group, number(first), number(second))
        elif fields[0] == "latency" and len(fields) == 5:
            latency[fields[1]][fields[2]] = (float(fields[3]), float(fields[4]))
        else:
            fail(f"{path}: cannot parse '{line}'")
    if corner is None or not ports:
        fail(f"{path} holds no figures")
    return ports, latency, corner


def read_model_latency(path):
    """Returns {clock: (latest, earliest)} from the rise values of the clock tree arcs."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    for match in re.finditer(r'pin\("(\w+)"\)\s*\{\s*direction\s*:\s*input;\s*clock\s*:\s*true;(.*?)\n    \}', text, re.S):
        clock, body = match.groups()
        values = {}
        for kind, value in re.findall(r'timing_type\s*:\s*(min|max)_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)', body):
            values[kind] = float(value)
        if set(values) != {"min", "max"}:
            fail(f"{path}: clock {clock} has no min and max clock tree path")
        found[clock] = (values["max"], values["min"])
    if not found:
        fail(f"{path} has no clock pins")
    return found


def worst(values, side):
    values = [value for value in values if value is not None]
    return side(values) if values else None


def show(value):
    return "-" if value is None else f"{round(value, 1) + 0.0:.1f}"


def largest_difference(pairs):
    """The signed difference of largest size, over pairs (abstract, block)."""
    differences = [abstract - block for abstract, block in pairs if abstract is not None and block is not None]
    return max(differences, key=abs) if differences else None


def table(title, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("BLOCK", "ABSTRACT"),
                        help="figures of the block and of the abstract at one corner")
    parser.add_argument("--lib", action="append", required=True, help="abstract Liberty, one per corner")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    problems = []
    out = ["Timing abstract against the block", "=================================", ""]
    out += [
        "Setup and hold count from the clock edge at the clock pin: data must arrive the setup time",
        "before the edge and stay the hold time after it. Clock to output is the latest and the earliest",
        "delay from that edge to the output. The block is timed as signed off, with the SDC's derates",
        "and the extraction, but with zero port budgets and, as in the abstract, no driving cell on the",
        "clock ports. The abstract is timed in a wrapper on its own Liberty and LEF, with propagated",
        "clocks. The abstract leaves the derates out, so its figures are compared",
        f"with the block timed without derates, and every port must agree within {options.tolerance_ps:g} ps",
        "(the difference column, abstract less block, largest at any port of the group). The abstract",
        "has one clock-to-output arc per pin, from the latest path, so its earliest clock to output is",
        "its latest and is not compared.",
        "",
    ]

    # CLOCK LATENCY
    model_latency = {}
    for path in options.lib:
        corner = re.search(r"_(\w+)\.lib$", path)
        if not corner:
            fail(f"cannot tell the corner of {path}")
        model_latency[corner.group(1)] = read_model_latency(path)

    pairs = []
    for block_path, abstract_path in options.pair:
        block_ports, block_latency, block_corner = read_figures(block_path)
        abstract_ports, _, abstract_corner = read_figures(abstract_path)
        for label in ("signoff", "nominal"):
            if label not in block_ports or label not in block_latency:
                fail(f"{block_path} has no {label} figures")
        if "abstract" not in abstract_ports:
            fail(f"{abstract_path} has no abstract figures")
        pairs.append((block_corner, abstract_corner, block_ports, block_latency, abstract_ports["abstract"]))

    rows = []
    for corner in sorted(model_latency, key=lambda name: ["SS", "TT", "FF"].index(name) if name in ("SS", "TT", "FF") else 9):
        for clock, (latest, earliest) in sorted(model_latency[corner].items()):
            measured = [pair for pair in pairs if pair[1] == corner]
            if measured:
                block_corner, _, _, block_latency, _ = measured[0]
                signed = block_latency["signoff"].get(clock, (None, None))
                nominal = block_latency["nominal"].get(clock)
                if nominal is None:
                    problems.append(f"no {clock} latency in the block at {block_corner}")
                else:
                    for kind, mine, theirs in (("latest", latest, nominal[0]), ("earliest", earliest, nominal[1])):
                        if abs(mine - theirs) > options.tolerance_ps:
                            problems.append(f"{clock} {kind} latency at {corner}: abstract {mine:.1f} ps, "
                                            f"block {theirs:.1f} ps at {block_corner}")
                rows.append([clock, corner, show(latest), show(earliest), show(signed[0]), show(signed[1])])
            else:
                rows.append([clock, corner, show(latest), show(earliest), "-", "-"])
    out += table("Clock latency to the registers, ps (rise)",
                 ["Clock", "Corner", "Abstract latest", "Abstract earliest", "Block latest", "Block earliest"], rows)

    # PORTS
    for block_corner, abstract_corner, block_ports, _, abstract in pairs:
        signed = block_ports["signoff"]
        nominal = block_ports["nominal"]
        if set(signed) != set(abstract):
            missing = sorted(set(signed) ^ set(abstract))
            problems.append(f"ports differ between block and abstract: {' '.join(missing[:5])}")
        groups = defaultdict(list)
        for name, (direction, group, _, _) in signed.items():
            groups[(direction, group)].append(name)

        for direction in ("input", "output"):
            rows = []
            for group in GROUP_ORDER:
                names = sorted(groups.get((direction, group), []))
                if not names:
                    continue
                present = [name for name in names if name in abstract]
                kinds = ((2, "setup"), (3, "hold")) if direction == "input" else ((2, "latest clock to output"),)
                for name in present:
                    for index, kind in kinds:
                        if (nominal[name][index] is None) != (abstract[name][index] is None):
                            problems.append(f"{name} {kind} at {block_corner}: timed in only one of block and abstract")
                        elif nominal[name][index] is not None and \
                                abs(abstract[name][index] - nominal[name][index]) > options.tolerance_ps:
                            problems.append(f"{name} {kind} at {block_corner}: abstract {abstract[name][index]:.1f} ps, "
                                            f"block {nominal[name][index]:.1f} ps without derates")
                timed = [name for name in present if signed[name][2] is not None or abstract[name][2] is not None]
                late_side = max
                early_side = max if direction == "input" else min
                row = [group, str(len(timed)),
                       show(worst([signed[name][2] for name in present], late_side)),
                       show(worst([abstract[name][2] for name in present], late_side)),
                       show(largest_difference([(abstract[name][2], nominal[name][2]) for name in present])),
                       show(worst([signed[name][3] for name in present], early_side)),
                       show(worst([abstract[name][3] for name in present], early_side))]
                if direction == "input":
                    row.append(show(largest_difference([(abstract[name][3], nominal[name][3]) for name in present])))
                rows.append(row)
            if direction == "input":
                header = ["Group", "Timed ports", "Setup block", "Setup abstract", "Difference",
                          "Hold block", "Hold abstract", "Difference"]
                title = f"Inputs at {block_corner}, worst port, ps"
            else:
                header = ["Group", "Timed ports", "Latest block", "Latest abstract", "Difference",
                          "Earliest block", "Earliest abstract"]
                title = f"Clock to output at {block_corner}, worst port, ps"
            if abstract_corner != block_corner:
                title += f" (abstract of {abstract_corner})"
            out += table(title, header, rows)

    if problems:
        out += [f"abstract_check: FAIL {problem}" for problem in problems[:20]]
        if len(problems) > 20:
            out.append(f"abstract_check: FAIL and {len(problems) - 20} more")
    else:
        out.append(f"abstract_check: PASS every port and clock within {options.tolerance_ps:g} ps "
                   f"at {', '.join(pair[0] for pair in pairs)}")
    text = "\n".join(out) + "\n"
    print(text, end="")
    with open(options.out, "w") as stream:
        stream.write(text)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
