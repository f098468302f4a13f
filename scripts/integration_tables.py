#!/usr/bin/env python3

import argparse
import os
import re
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_OUT = ROOT / "doc" / "integration_tables.rst"

GROUPS = ["s_coef", "m_layer0", "m_layer1", "m_layer2", "m_layer3", "rate", "ahb", "scan"]
CORNERS = ["SS", "TT", "FF"]
CHECKED_CORNERS = ["SS", "FF"]
HOLD_CORNER = "FF"
CLOCKS = ["core_clk", "fabric_clk"]
RAILS = ["VDD", "VSS"]
STAGES = ["synth", "floorplan", "place", "cts", "groute", "route", "eco", "swap", "final"]
CHECKPOINT_KINDS = {".v": "netlist", ".def": "DEF", ".odb": "database", ".gds": "GDS"}
NUMBER = re.compile(r"[-+]?\d+(?:\.\d+)?")

# RELEASES
# Build folder of each release, with its release number and the build folder
# that holds its synthesis. Release 1.2 has no synthesis of its own, since
# its netlist is 1.1's. Release 1.3 synthesizes its patched RTL only as the
# reference of the equivalence check, and its database comes from 1.2's.
RELEASES = {
    "lse": ("1.0.1", "lse"),
    "lse_eco1": ("1.1", "lse_eco1"),
    "lse_eco2": ("1.2", "lse_eco1"),
    "lse_eco3": ("1.3", "lse_eco3"),
}
REFERENCE_ONLY = {"lse_eco3"}


class SourceError(Exception):
    pass


def read_lines(path):
    try:
        return path.read_text().splitlines()
    except FileNotFoundError:
        raise SourceError(f"{path}: missing")
    except OSError as error:
        raise SourceError(f"{path}: cannot read it ({error.strerror})")


def number(text, where):
    if not NUMBER.fullmatch(text):
        raise SourceError(f"{where}: '{text}' is not a number")
    return float(text)


def only_match(pattern, lines, path, what):
    found = [match for match in (re.match(pattern, line) for line in lines) if match]
    if not found:
        raise SourceError(f"{path}: no {what} line")
    if len(found) > 1:
        raise SourceError(f"{path}: {len(found)} {what} lines, expected one")
    return found[0]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def ps(value, sign=False):
    return f"{value:+,.1f} ps" if sign else f"{value:,.1f} ps"


# RST OUTPUT
def list_table(label, caption, header, rows):
    lines = [f".. _{label}:", "", f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        if len(row) != len(header) or not all(str(cell).strip() for cell in row):
            raise AssertionError(f"table {label} has a blank or missing cell: {row}")
        lines += [("   * - " if index == 0 else "     - ") + str(cell) for index, cell in enumerate(row)]
    return lines + [""]


def section(name, tables):
    lines = [f".. {name} start", ""]
    for table in tables:
        lines += table
    return lines + [f".. {name} end", ""]


# ABSTRACT CHECK
def simple_tables(path, lines):
    """Returns {title: (header, [(line number, cells)])} for the titled simple tables of an rst file."""
    tables = {}
    index = 2
    while index < len(lines):
        rule = lines[index]
        if not (re.fullmatch(r"=+(  +=+)*", rule) and lines[index - 1] == "" and lines[index - 2].strip()):
            index += 1
            continue
        title = lines[index - 2].strip()
        spans = [match.span() for match in re.finditer(r"=+", rule)]
        if index + 2 >= len(lines) or lines[index + 2] != rule:
            raise SourceError(f"{path}:{index + 1}: table '{title}' has no header")
        header = table_cells(path, index + 2, lines[index + 1], spans)
        rows = []
        end = index + 3
        while end < len(lines) and lines[end] != rule:
            rows.append((end + 1, table_cells(path, end + 1, lines[end], spans)))
            end += 1
        if end == len(lines):
            raise SourceError(f"{path}:{index + 1}: table '{title}' is not closed")
        if title in tables:
            raise SourceError(f"{path}:{index + 1}: table '{title}' appears twice")
        tables[title] = (header, rows)
        index = end + 1
    return tables


def table_cells(path, line_number, line, spans):
    cells = []
    for column, (start, end) in enumerate(spans):
        stop = spans[column + 1][0] if column + 1 < len(spans) else len(line)
        if line[end:stop].strip() and column + 1 < len(spans):
            raise SourceError(f"{path}:{line_number}: cannot parse '{line}'")
        cell = line[start:stop].strip()
        if not cell:
            raise SourceError(f"{path}:{line_number}: blank cell in '{line}'")
        cells.append(cell)
    return cells


def expect_table(path, tables, title, header):
    if title not in tables:
        raise SourceError(f"{path}: no table '{title}'")
    found, rows = tables[title]
    if found != header:
        raise SourceError(f"{path}: table '{title}' has the columns {found}, expected {header}")
    return rows


def group_rows(path, title, rows):
    figures = {}
    for line_number, cells in rows:
        where = f"{path}:{line_number}"
        group = cells[0]
        if group not in GROUPS:
            raise SourceError(f"{where}: unknown port group '{group}'")
        if group in figures:
            raise SourceError(f"{where}: group '{group}' appears twice in '{title}'")
        figures[group] = [cells[1]] + [number(cell, where) for cell in cells[2:]]
    missing = [group for group in GROUPS if group not in figures]
    if missing:
        raise SourceError(f"{path}: table '{title}' has no row for {', '.join(missing)}")
    return figures


def read_abstract_check(build):
    path = build / "views" / "abstract_check.rst"
    lines = read_lines(path)
    tables = simple_tables(path, lines)

    latency = {}
    title = "Clock latency to the registers, ps (rise)"
    rows = expect_table(path, tables, title,
                        ["Clock", "Corner", "Abstract latest", "Abstract earliest", "Block latest", "Block earliest"])
    for line_number, cells in rows:
        where = f"{path}:{line_number}"
        clock, corner = cells[0], cells[1]
        if clock not in CLOCKS or corner not in CORNERS or (clock, corner) in latency:
            raise SourceError(f"{where}: unexpected latency row '{clock} {corner}'")
        model = [number(cell, where) for cell in cells[2:4]]
        if corner in CHECKED_CORNERS:
            block = [number(cell, where) for cell in cells[4:6]]
        elif cells[4:6] == ["-", "-"]:
            block = [None, None]
        else:
            raise SourceError(f"{where}: block latency at {corner}, which the check does not time")
        latency[(clock, corner)] = model + block
    missing = [f"{clock} {corner}" for clock in CLOCKS for corner in CORNERS if (clock, corner) not in latency]
    if missing:
        raise SourceError(f"{path}: no latency for {', '.join(missing)}")

    inputs = {}
    outputs = {}
    for corner in CHECKED_CORNERS:
        title = f"Inputs at {corner}, worst port, ps"
        rows = expect_table(path, tables, title, ["Group", "Timed ports", "Setup block", "Setup abstract",
                                                  "Difference", "Hold block", "Hold abstract", "Difference"])
        inputs[corner] = group_rows(path, title, rows)
        title = f"Clock to output at {corner}, worst port, ps"
        rows = expect_table(path, tables, title, ["Group", "Timed ports", "Latest block", "Latest abstract",
                                                  "Difference", "Earliest block", "Earliest abstract"])
        outputs[corner] = group_rows(path, title, rows)
    for group in GROUPS:
        for figures in (inputs, outputs):
            counts = {figures[corner][group][0] for corner in CHECKED_CORNERS}
            if len(counts) != 1:
                raise SourceError(f"{path}: group {group} has different timed port counts at {', '.join(CHECKED_CORNERS)}")

    tolerance = re.search(r"agree within (\S+) ps", " ".join(lines))
    if not tolerance:
        raise SourceError(f"{path}: no tolerance ('agree within N ps')")
    results = [line for line in lines if line.startswith("abstract_check: ")]
    passed = [line for line in results if re.fullmatch(r"abstract_check: PASS every port and clock within \S+ ps at .+", line)]
    failed = [line for line in results if line.startswith("abstract_check: FAIL ")]
    if len(passed) + len(failed) != len(results) or not results or (passed and failed) or len(passed) > 1:
        raise SourceError(f"{path}: cannot parse the result lines {results}")
    if passed:
        corners = passed[0].rsplit(" at ", 1)[1].split(", ")
        if corners != CHECKED_CORNERS:
            raise SourceError(f"{path}: the check passed at {', '.join(corners)}, expected {', '.join(CHECKED_CORNERS)}")
        result = f"pass at {' and '.join(CHECKED_CORNERS)}"
    else:
        result = f"fail, {problem_count(path, failed)} problems"
    return latency, inputs, outputs, number(tolerance.group(1), str(path)), result


def problem_count(path, lines):
    count = 0
    for line in lines:
        more = re.fullmatch(r"abstract_check: FAIL and (\d+) more", line)
        count += int(more.group(1)) if more else 1
    return count


def read_port_figures(path, corner):
    """Returns {label: {(direction, port): (group, first, second)}} of one corner's check figures."""
    figures = {}
    corners = []
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        where = f"{path}:{line_number}"
        if fields[0] == "corner" and len(fields) == 2:
            corners.append(fields[1])
        elif fields[0] in ("input", "output") and len(fields) == 6:
            direction, label, group, port = fields[:4]
            values = [None if value == "-" else number(value, where) for value in fields[4:]]
            figures.setdefault(label, {})[(direction, port)] = (group, *values)
        elif fields[0] == "latency" and len(fields) == 5:
            continue
        else:
            raise SourceError(f"{where}: cannot parse '{line}'")
    if corners != [corner]:
        raise SourceError(f"{path}: corner lines {corners}, expected one for {corner}")
    return figures


def earliest_output_gap(build):
    """The largest amount by which the model's earliest clock to output exceeds the block's, at the hold corner."""
    block_path = build / "views" / "check" / f"block_{HOLD_CORNER}.tsv"
    abstract_path = build / "views" / "check" / f"abstract_{HOLD_CORNER}.tsv"
    block = read_port_figures(block_path, HOLD_CORNER).get("signoff")
    abstract = read_port_figures(abstract_path, HOLD_CORNER).get("abstract")
    if not block:
        raise SourceError(f"{block_path}: no figures of the block with derates ('signoff')")
    if not abstract:
        raise SourceError(f"{abstract_path}: no figures of the abstract")
    gaps = []
    for key, (_, _, earliest) in block.items():
        if key[0] != "output" or earliest is None:
            continue
        if key not in abstract or abstract[key][2] is None:
            raise SourceError(f"{abstract_path}: no earliest clock to output for {key[1]}")
        gaps.append((abstract[key][2] - earliest, key[1]))
    if not gaps:
        raise SourceError(f"{block_path}: no timed output")
    return max(gaps)


def read_swapped(build):
    path = build / "views" / "check" / "swapped.txt"
    lines = read_lines(path)
    title = next((line for line in lines if line.startswith("Inputs at ")), None)
    swap = re.fullmatch(r"Inputs at (\w+), worst port, ps \(abstract of (\w+)\)", title or "")
    if not swap:
        raise SourceError(f"{path}: no table of inputs against the abstract of another corner")
    failed = [line for line in lines if line.startswith("abstract_check: FAIL ")]
    if not failed:
        raise SourceError(f"{path}: the swapped corners did not fail")
    first = failed[0][len("abstract_check: FAIL "):]
    return swap.group(1), swap.group(2), problem_count(path, failed), first


def read_lef(build):
    path = build / "views" / "lse.lef"
    lines = read_lines(path)
    size = only_match(r"^\s*SIZE (\S+) BY (\S+) ;$", lines, path, "SIZE")
    width, height = number(size.group(1), str(path)), number(size.group(2), str(path))
    rectangles = {}
    layer = None
    inside = False
    for line_number, line in enumerate(lines, 1):
        words = line.split()
        if words == ["OBS"]:
            inside = True
        elif inside and words == ["END"]:
            inside = False
        elif inside and len(words) == 3 and words[0] == "LAYER" and words[2] == ";":
            layer = words[1]
        elif inside and len(words) == 6 and words[0] == "RECT" and words[5] == ";" and layer:
            where = f"{path}:{line_number}"
            rectangles.setdefault(layer, []).append([number(word, where) for word in words[1:5]])
        elif inside:
            raise SourceError(f"{path}:{line_number}: cannot parse '{line.strip()}'")
    tops = {}
    for index in range(1, 9):
        name = f"M{index}"
        shapes = rectangles.get(name)
        if not shapes:
            raise SourceError(f"{path}: no obstruction on {name}")
        if len(shapes) != 1 or shapes[0][:3] != [0.0, 0.0, width]:
            raise SourceError(f"{path}: the obstruction on {name} is not one rectangle across the block from the origin")
        tops[name] = shapes[0][3]
    return width, height, min(tops.values())


# CLOCK TREE CHECK
def read_clock_check(build):
    path = build / "checks" / "clock.txt"
    lines = read_lines(path)
    corner = only_match(r"^check_clock: \S+ at (\w+), ", lines, path, "database and corner").group(1)
    tree = only_match(r"^tree\s+(\d+) core clock sinks \((\d+) registers, (\d+) SRAMs\), (\d+) with no clock buffer ahead$",
                      lines, path, "tree")
    insertion = only_match(rf"^insertion\s+({NUMBER.pattern}) ps latest at \S+, ({NUMBER.pattern}) ps mean$",
                           lines, path, "insertion")
    skew = only_match(rf"^skew\s+({NUMBER.pattern}) ps, earliest ({NUMBER.pattern}) ps at \S+$", lines, path, "skew")
    registers = only_match(rf"^registers\s+({NUMBER.pattern}) to ({NUMBER.pattern}) ps, skew ({NUMBER.pattern}) ps$",
                           lines, path, "registers")
    sram = only_match(rf"^srams\s+({NUMBER.pattern}) to ({NUMBER.pattern}) ps$", lines, path, "srams")
    limits = {}
    for item in ("insertion", "skew"):
        verdict = only_match(rf"^(PASS|FAIL) {item}: ({NUMBER.pattern}) ps (?:within|over) the (\S+) ps limit$",
                             lines, path, f"{item} verdict")
        limits[item] = number(verdict.group(3), str(path))
    where = str(path)
    return {
        "corner": corner,
        "register_pins": int(tree.group(2)),
        "sram_pins": int(tree.group(3)),
        "latest": number(insertion.group(1), where),
        "mean": number(insertion.group(2), where),
        "skew": number(skew.group(1), where),
        "register_low": number(registers.group(1), where),
        "register_high": number(registers.group(2), where),
        "register_skew": number(registers.group(3), where),
        "sram_low": number(sram.group(1), where),
        "sram_high": number(sram.group(2), where),
        "insertion_limit": limits["insertion"],
        "skew_limit": limits["skew"],
    }


# IR DROP
def read_ir_drop(build):
    path = build / "ir" / "ir_drop.log"
    lines = read_lines(path)
    where = str(path)
    supply = number(only_match(r"^ir_drop: supply (\S+) V ", lines, path, "supply").group(1), where)
    only_match(r"^ir_drop: \d+ nets without parasitics after \S+$", lines, path, "extraction")
    only_match(r"^ir_drop: activity from \S+$", lines, path, "activity")
    power = only_match(r"^ir_drop: power (\S+) mW from STA \(macros (\S+) mW\), (\S+) mW analysed "
                       r"with (\d+) macros at (\S+) mW$", lines, path, "power")
    block, macros, analysed, count, each = (number(power.group(index), where) for index in range(1, 6))
    if abs(block - macros + count * each - analysed) > 0.01:
        raise SourceError(f"{path}: the analysed power {analysed} mW is not the block's {block} mW "
                          f"less the macros' {macros} mW plus {count:g} x {each} mW")
    rails = {}
    for line in lines:
        match = re.fullmatch(r"ir_drop: (PASS|FAIL) (\w+) worst drop (\S+) mV \((\S+)% of (\S+) V, limit (\S+)%\) "
                             r"at (.+) \((\S+), (\S+)\)", line)
        if not match:
            continue
        rail = match.group(2)
        if rail in rails:
            raise SourceError(f"{path}: two drop lines for {rail}")
        millivolts, percent, volts, limit = (number(match.group(index), where) for index in range(3, 7))
        if abs(volts - supply) > 1e-6:
            raise SourceError(f"{path}: {rail} drop is taken against {volts} V, the supply is {supply} V")
        rails[rail] = {
            "mv": match.group(3), "pct": match.group(4), "limit": limit,
            "instance": unescape(match.group(7)),
            "x": number(match.group(8), where), "y": number(match.group(9), where),
            "left_mv": limit / 100 * supply * 1000 - millivolts,
        }
        rails[rail]["left_pct"] = rails[rail]["left_mv"] / (supply * 1000) * 100
    missing = [rail for rail in RAILS if rail not in rails]
    if missing:
        raise SourceError(f"{path}: no drop line for {', '.join(missing)}")
    if len({rails[rail]["limit"] for rail in RAILS}) != 1:
        raise SourceError(f"{path}: the rails have different limits")
    return {"supply": supply, "block": block, "macros": macros, "analysed": analysed,
            "count": int(count), "each": each, "rails": rails}


# SCAN SKEW
def read_scan_skew(build):
    report = build / "scan_skew" / "scan_skew.rpt"
    lines = read_lines(report)
    corners = only_match(r"^scan_skew: \S+ in shift, setup at (\w+) \(\S+\), hold at (\w+) \(\S+\)$",
                         lines, report, "corner")
    margins = {}
    for line in lines:
        match = re.fullmatch(rf"(PASS|FAIL) (setup|hold) ([+-]\d+) ps: worst ({NUMBER.pattern}) ps, (\S+) -> (\S+)", line)
        if not match:
            continue
        check, skew = match.group(2), int(match.group(3))
        if (check, skew) in margins:
            raise SourceError(f"{report}: two {check} lines at {skew:+d} ps")
        margins[(check, skew)] = (number(match.group(4), str(report)), match.group(5).rsplit("/", 1)[0])
    summary = only_match(r"^scan_skew: (PASS|FAIL) .* at a fabric_clk skew of \+-(\d+) ps$", lines, report, "summary")
    skew = int(summary.group(2))
    for check in ("setup", "hold"):
        for offset in (skew, -skew):
            if (check, offset) not in margins:
                raise SourceError(f"{report}: no {check} line at {offset:+d} ps")
    starts = {start for _, start in margins.values()}
    if len(starts) != 1 or not next(iter(starts)).startswith("scan_lockup_"):
        raise SourceError(f"{report}: the judged paths start at {', '.join(sorted(starts))}, not at one lockup flop")
    lockup = starts.pop()

    # The report holds no clock arrival, so the lockup flop's is taken from
    # the launch side of the path reports in the log.
    log = build / "scan_skew" / "scan_skew.log"
    arrivals = {}
    start = path_type = None
    for line_number, line in enumerate(read_lines(log), 1):
        if line.startswith("Startpoint: "):
            start, path_type = line.split()[1], None
        elif line.startswith("Path Type: "):
            path_type = line.split()[2]
        elif "clock network delay (propagated)" in line and start == lockup and path_type:
            delay = re.fullmatch(rf"\s+({NUMBER.pattern})\s+{NUMBER.pattern}\s+clock network delay \(propagated\)", line)
            if not delay:
                raise SourceError(f"{log}:{line_number}: cannot parse '{line.strip()}'")
            value = number(delay.group(1), f"{log}:{line_number}")
            if arrivals.setdefault(path_type, value) != value:
                raise SourceError(f"{log}:{line_number}: {lockup} has two {path_type} clock arrivals")
            start = None
    for path_type in ("max", "min"):
        if path_type not in arrivals:
            raise SourceError(f"{log}: no {path_type} path report from {lockup}")
    return {"setup_corner": corners.group(1), "hold_corner": corners.group(2), "skew": skew,
            "margins": margins, "lockup": lockup, "arrivals": arrivals}


# SCAN CHAINS
def read_netlist(path):
    try:
        text = path.read_text()
    except FileNotFoundError:
        raise SourceError(f"{path}: missing")
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
    instances = {}
    drivers = {}
    outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "assign"):
            continue
        pins = {pin: unescape(net) for pin, net in pin_pattern.findall(body)}
        name = unescape(name)
        instances[name] = (master, pins)
        for pin, net in pins.items():
            if pin in outputs and net:
                if net in drivers:
                    raise SourceError(f"{path}: net {net} has two drivers")
                drivers[net] = (name, pin)
    assigns = {}
    for left, right in re.findall(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", text, re.M):
        assigns[unescape(left)] = unescape(right)
    if not instances:
        raise SourceError(f"{path}: no cell instances found")
    return instances, drivers, assigns


def driver_of(net, netlist):
    instances, drivers, assigns = netlist
    while net in assigns:
        net = assigns[net]
    if net not in drivers:
        return net, None, None, None
    name, pin = drivers[net]
    return net, name, pin, instances[name]


def clock_of(net, netlist, path, known):
    trail = []
    while net not in known:
        net, name, pin, cell = driver_of(net, netlist)
        if net in known:
            break
        if net in CLOCKS:
            known[net] = net
            break
        if cell is None:
            raise SourceError(f"{path}: clock net {net} has no driver and is no clock port")
        master, pins = cell
        source = "CLK" if pin == "GCLK" else "A"
        if not (master.startswith(("BUF", "INV", "ICG")) and source in pins):
            raise SourceError(f"{path}: cannot trace the clock through {name} ({master})")
        trail.append(net)
        net = pins[source]
    for passed in trail:
        known[passed] = known[net]
    return known[net]


def trace_chain(chain, netlist, path, clocks):
    """Returns the chain's elements from scan_in to scan_out as (kind, clock) and whether it inverts."""
    elements = []
    inverting = False
    net = f"scan_out[{chain}]"
    for _ in range(len(netlist[0])):
        net, name, pin, cell = driver_of(net, netlist)
        if net == f"scan_in[{chain}]":
            elements.reverse()
            return elements, inverting
        if cell is None:
            raise SourceError(f"{path}: chain {chain} stops at net {net}, which has no driver")
        master, pins = cell
        if master.startswith("SDF") and pin in ("QN", "Q"):
            elements.append(("flop", clock_of(pins["CLK"], netlist, path, clocks)))
            source = "SI"
        elif master.startswith("DFFL") and pin in ("QN", "Q"):
            elements.append(("lockup", clock_of(pins["CLK"], netlist, path, clocks)))
            source = "D"
        elif master.startswith(("BUF", "HB", "INV")):
            source = "A"
        else:
            raise SourceError(f"{path}: chain {chain} passes through {name} ({master}), which the trace does not know")
        if master.startswith("INV") or pin == "QN":
            inverting = not inverting
        if source not in pins:
            raise SourceError(f"{path}: {name} ({master}) has no pin {source}")
        net = pins[source]
    raise SourceError(f"{path}: chain {chain} does not reach scan_in[{chain}]")


def read_scan_chains(build):
    result = build / "scan_shift" / "result.txt"
    simulated = {}
    summary = None
    for line_number, line in enumerate(read_lines(result), 1):
        match = re.fullmatch(r"(PASS|FAIL) chain (\d+): (.*)", line)
        if match:
            figures = re.fullmatch(r"(\d+) elements, (\d+) cycles, (inverting|non-inverting), \d+ bits compared",
                                   match.group(3))
            if match.group(1) != "PASS":
                raise SourceError(f"{result}:{line_number}: chain {match.group(2)} failed the shift simulation")
            if not figures:
                raise SourceError(f"{result}:{line_number}: cannot parse '{line}'")
            simulated[int(match.group(2))] = (int(figures.group(1)), int(figures.group(2)),
                                              figures.group(3) == "inverting")
        elif line.startswith("scan_shift: "):
            summary = line
    if not summary or not summary.startswith("scan_shift: PASS "):
        raise SourceError(f"{result}: no 'scan_shift: PASS' line")
    if sorted(simulated) != list(range(len(simulated))) or not simulated:
        raise SourceError(f"{result}: chains {sorted(simulated)} are not numbered from 0")

    netlist_path = build / "views" / "lse.v"
    netlist = read_netlist(netlist_path)
    clocks = {}
    chains = []
    for chain in sorted(simulated):
        elements, inverting = trace_chain(chain, netlist, netlist_path, clocks)
        cycles = sum(1 for kind, _ in elements if kind == "flop")
        if simulated[chain] != (len(elements), cycles, inverting):
            raise SourceError(f"chain {chain}: the netlist {netlist_path} gives {len(elements)} elements, {cycles} cycles"
                              f"{', inverting' if inverting else ''}, the simulation in {result} "
                              f"{simulated[chain][0]}, {simulated[chain][1]}{', inverting' if simulated[chain][2] else ''}")
        chains.append((chain, elements, cycles, inverting))
    return chains


def describe_elements(elements):
    segments = []
    for kind, clock in elements:
        if segments and segments[-1][:2] == [kind, clock] and kind == "flop":
            segments[-1][2] += 1
        else:
            segments.append([kind, clock, 1])
    if len(segments) == 1 and segments[0][0] == "flop":
        return f"{segments[0][2]} flops"
    parts = []
    for kind, clock, count in segments:
        if kind == "lockup":
            parts.append("the lockup flop")
        else:
            parts.append(f"{count} flop{'s' if count > 1 else ''} on ``{clock}``")
    return ", ".join(parts)


# CELL AUDIT
def release_of(build):
    folder = Path(os.path.abspath(build)).name
    if folder not in RELEASES:
        raise SourceError(f"{build}: not the build folder of a release ({', '.join(RELEASES)})")
    return folder


def audit_files(build):
    """The audit files of the release's synthesis and final stages, where the release keeps them."""
    folder = release_of(build)
    synth_folder = RELEASES[folder][1]
    synth = build / "synth" if synth_folder == folder else build.parent / synth_folder / "synth"
    return [synth / "audit.txt", build / "final" / "audit.txt"]


def read_audits(build):
    """Returns (release folder, stage, file name, instances, banned) of every audited file."""
    rows = []
    for path in audit_files(build):
        lines = read_lines(path)
        found = []
        for line_number, line in enumerate(lines, 1):
            match = re.fullmatch(r"(\S+): (\d+) instances, (\d+) banned", line)
            if match:
                found.append((audited_place(path, line_number, match.group(1)),
                              int(match.group(2)), int(match.group(3))))
            elif not re.match(r"  BANNED |audit_cells: ", line):
                raise SourceError(f"{path}:{line_number}: cannot parse '{line}'")
        summary = only_match(r"^audit_cells: (PASS no banned instances in (\d+) inputs|FAIL (\d+) banned instances "
                             r"in \d+ of (\d+) inputs)$", lines, path, "summary")
        inputs = int(summary.group(2) or summary.group(4))
        banned = int(summary.group(3) or 0)
        if inputs != len(found) or banned != sum(item[2] for item in found):
            raise SourceError(f"{path}: the summary does not match the {len(found)} counted inputs")
        if path.parent.name == "synth" and any(place[1] != "synth" for place, _, _ in found):
            raise SourceError(f"{path}: the synthesis audit counts a file outside synth/")
        for place, instances, banned in found:
            rows.append((*place, instances, banned))
    return rows


# A row is labelled by the folder of the file it counts, which is not the
# folder of the audit file: the final stage of 1.1 also audits the netlist,
# the ECO and the swap databases.
def audited_place(path, line_number, name):
    parts = Path(name).parts
    if len(parts) < 3 or parts[-2] not in STAGES or parts[-3] not in RELEASES:
        raise SourceError(f"{path}:{line_number}: '{name}' is not a stage file of a release build folder")
    if Path(name).suffix not in CHECKPOINT_KINDS:
        raise SourceError(f"{path}:{line_number}: '{name}' is of no known checkpoint kind")
    return parts[-3], parts[-2], parts[-1]


def checkpoint_name(release, folder, stage, name):
    label = f"{stage} {CHECKPOINT_KINDS[Path(name).suffix]}"
    if folder != release:
        label += f" of {RELEASES[folder][0]}"
    if stage == "synth" and folder in REFERENCE_ONLY:
        label += ", reference only"
    return label


def build_relative(release, folder, stage, name):
    return f"{stage}/{name}" if folder == release else f"../{folder}/{stage}/{name}"


# M1 IN THE ROUTE
def read_m1_shapes(build):
    path = build / "final" / "lse.def"
    counts = {"wire": 0, "patch": 0}
    vias = {}
    state = "before"
    try:
        stream = open(path)
    except FileNotFoundError:
        raise SourceError(f"{path}: missing")
    point = r"\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)"
    with stream:
        for line_number, line in enumerate(stream, 1):
            if state == "before":
                if re.match(r"NETS \d+ ;", line):
                    state = "nets"
                continue
            if line.startswith("END NETS"):
                state = "after"
                break
            words = line.split(None, 2)
            if len(words) >= 2 and words[0] == "+" and words[1] in ("ROUTED", "FIXED", "COVER"):
                statement = line.split(None, 2)[2] if len(words) == 3 else ""
            elif words and words[0] == "NEW":
                statement = line.split(None, 1)[1]
            elif re.search(r"\+\s*(ROUTED|FIXED|COVER)\b|\bNEW\b", line):
                raise SourceError(f"{path}:{line_number}: cannot parse '{line.strip()}'")
            else:
                continue
            match = re.fullmatch(rf"(\S+)(?:\s+(?:MASK\s+\d+|TAPER|TAPERRULE\s+\S+|STYLE\s+\d+))*\s+((?:{point}\s*)+)(.*?)\s*;?\s*", statement.strip())
            if not match:
                raise SourceError(f"{path}:{line_number}: cannot parse '{line.strip()}'")
            layer, points, rest = match.groups()
            if layer != "M1":
                continue
            if points.count("(") >= 2:
                counts["wire"] += 1
            elif rest.startswith("RECT "):
                counts["patch"] += 1
            elif re.fullmatch(r"[A-Za-z_]\w*", rest):
                vias[rest] = vias.get(rest, 0) + 1
            else:
                raise SourceError(f"{path}:{line_number}: cannot parse '{line.strip()}'")
    if state != "after":
        raise SourceError(f"{path}: no complete NETS section")
    if not vias:
        raise SourceError(f"{path}: no via lands on M1 in the NETS section")
    return counts, vias


# TABLES
def clock_tables(run, latency, clock_check):
    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            model_late, model_early, block_late, block_early = latency[(clock, corner)]
            rows.append([f"``{clock}``", corner, ps(model_late), ps(model_early),
                         ps(block_late) if block_late is not None else "not timed",
                         ps(block_early) if block_early is not None else "not timed"])
    latency_table = list_table(f"{run}-clock-latency", f"Clock insertion delay, run {run}",
                               ["Clock", "Corner", "Latest, model", "Earliest, model",
                                "Latest, block with derates", "Earliest, block with derates"], rows)
    check = clock_check
    tree_table = list_table(f"{run}-clock-tree", f"Core clock tree at {check['corner']}, run {run}", ["Figure", "Value"], [
        ["Clock sinks", f"{check['register_pins']:,} register and {check['sram_pins']} SRAM clock pins"],
        ["Insertion delay, latest", f"{ps(check['latest'])} (limit {check['insertion_limit']:g} ps)"],
        ["Insertion delay, mean", ps(check["mean"])],
        ["Skew, every sink", f"{ps(check['skew'])} (limit {check['skew_limit']:g} ps)"],
        ["Registers", f"{check['register_low']:.1f} to {check['register_high']:.1f} ps, "
                      f"skew {ps(check['register_skew'])}"],
        ["SRAM clock pins", f"{check['sram_low']:.1f} to {check['sram_high']:.1f} ps"],
    ])
    return latency_table, tree_table


def scan_skew_table(run, skew):
    margins = skew["margins"]
    offset = skew["skew"]
    late = f"{offset / 1000:g} ns"
    return list_table(f"{run}-scan-skew", f"Shift from the lockup flop with ``fabric_clk`` moved, run {run}",
                      ["``fabric_clk``", f"Setup at {skew['setup_corner']}", f"Hold at {skew['hold_corner']}"], [
        [f"{late} early", ps(margins[("setup", -offset)][0], True), ps(margins[("hold", -offset)][0], True)],
        [f"{late} late", ps(margins[("setup", offset)][0], True), ps(margins[("hold", offset)][0], True)],
        [f"Clock arrival at ``{skew['lockup']}``", ps(skew["arrivals"]["max"]), ps(skew["arrivals"]["min"])],
    ])


def ir_tables(run, ir):
    power_table = list_table(f"{run}-ir-power", f"Power in the drop analysis at TT, run {run}", ["Figure", "Power"], [
        ["Block from STA", f"{ir['block']:.1f} mW"],
        ["SRAM macros from STA", f"{ir['macros']:.1f} mW"],
        ["SRAM macros in the analysis", f"{ir['count']} at {ir['each']:g} mW, {ir['count'] * ir['each']:.1f} mW"],
        ["Block in the analysis", f"{ir['analysed']:.1f} mW"],
    ])
    rows = []
    limit = None
    for rail in RAILS:
        figures = ir["rails"][rail]
        limit = figures["limit"]
        point = f"({figures['x']:.1f}, {figures['y']:.1f}) um"
        if not re.match(r"(FILLER|TAP|DECAP)", figures["instance"]):
            point = f"``{figures['instance']}``, {point}"
        rows.append([rail, f"{figures['mv']} mV, {figures['pct']}%", point,
                     f"{figures['left_pct']:.2f}% ({figures['left_mv']:.2f} mV)"])
    drop_table = list_table(f"{run}-ir-drop", f"Static IR drop at TT, run {run}",
                            ["Rail", "Block drop", "Worst point", f"Left of the {limit:g}% for the chip"], rows)
    return power_table, drop_table


def m1_table(run, counts, vias):
    landings = ", ".join(f"{count:,} ``{via}``" for via, count in sorted(vias.items()))
    return list_table(f"{run}-m1", f"M1 in the routed nets, run {run}", ["Shape", "Count"], [
        ["Wire segments", f"{counts['wire']:,}"],
        ["Patches", f"{counts['patch']:,}"],
        ["Via landings", landings],
    ])


def chain_table(run, chains):
    rows = []
    for chain, elements, cycles, inverting in chains:
        last = elements[-1][1]
        row = [describe_elements(elements), str(cycles), "inverted" if inverting else "not inverted", f"``{last}``"]
        if rows and rows[-1][1:] == row:
            rows[-1][0][1] = chain
        else:
            rows.append([[chain, chain]] + row)
    table = []
    for (first, last), *row in rows:
        table.append([str(first) if first == last else f"{first} to {last}", *row])
    return list_table(f"{run}-scan-chains", f"Scan chains of the final netlist, run {run}",
                      ["Chains", "Elements", "Shift cycles", "``scan_out`` against ``scan_in``", "``scan_out`` clock"],
                      table)


def audit_table(run, release, audits):
    rows = [[checkpoint_name(release, folder, stage, name), f"``{build_relative(release, folder, stage, name)}``",
             f"{instances:,}", str(banned)]
            for folder, stage, name, instances, banned in audits]
    return list_table(f"{run}-audit", f"Banned cell instances, run {run}",
                      ["Checkpoint", "File", "Instances", "Banned"], rows)


def abstract_tables(run, inputs, outputs):
    rows = []
    for group in GROUPS:
        row = [f"``{group}``", f"{inputs['SS'][group][0]} / {outputs['SS'][group][0]}"]
        for corner in CHECKED_CORNERS:
            setup, hold = inputs[corner][group][1:3], inputs[corner][group][4:6]
            latest, earliest = outputs[corner][group][1:3], outputs[corner][group][4:6]
            row += [f"{block:.1f} / {abstract:.1f}" for block, abstract in (setup, hold, latest, earliest)]
        rows.append(row)
    header = ["Group", "Timed, in / out"]
    for corner in CHECKED_CORNERS:
        header += [f"{corner} setup", f"{corner} hold", f"{corner} out, latest", f"{corner} out, earliest"]
    return list_table(f"{run}-abstract-check", f"Block against the timing model, ps, run {run}", header, rows)


def largest_difference(figures, columns):
    found = []
    for corner in CHECKED_CORNERS:
        for group in GROUPS:
            for column in columns:
                found.append((abs(figures[corner][group][column]), group, corner))
    size, group, corner = max(found, key=lambda item: item[0])
    return f"{size:.1f} ps" if size == 0 else f"{size:.1f} ps (``{group}`` at {corner})"


def abstract_summary_table(run, inputs, outputs, tolerance, result, swapped):
    fast, slow, problems, first = swapped
    return list_table(f"{run}-abstract-summary", f"Abstract check, run {run}", ["Figure", "Value"], [
        ["Tolerance", f"{tolerance:g} ps"],
        ["Largest difference, inputs", largest_difference(inputs, (3, 6))],
        ["Largest difference, outputs", largest_difference(outputs, (3,))],
        ["Result", result],
        [f"{fast} block against the {slow} model", f"fail, {problems} problems, the first: ``{first}``"],
    ])


def view_limit_table(run, inputs, gap, lef):
    shortfalls = [inputs[corner][group][block] - inputs[corner][group][block + 1]
                  for corner in CHECKED_CORNERS for group in GROUPS for block in (1, 4)]
    size, port = gap
    width, height, top = lef
    return list_table(f"{run}-view-limits", f"Limits of the views, run {run}", ["Figure", "Value"], [
        ["Model setup and hold short of the block with derates, worst port per group",
         f"{min(shortfalls):.1f} to {max(shortfalls):.1f} ps"],
        [f"Model earliest clock to output above the block's at {HOLD_CORNER}", f"up to {ps(size)} (``{port}``)"],
        ["LEF obstruction on M1 to M8", f"y = 0 to {top:.3f} um, open strip of {height - top:.3f} um on the north edge"],
    ])


def generate(build, run):
    latency, inputs, outputs, tolerance, result = read_abstract_check(build)
    release = release_of(build)
    audits = read_audits(build)
    swapped = read_swapped(build)
    gap = earliest_output_gap(build)
    lef = read_lef(build)
    clock_check = read_clock_check(build)
    ir = read_ir_drop(build)
    skew = read_scan_skew(build)
    m1_counts, m1_vias = read_m1_shapes(build)
    chains = read_scan_chains(build)

    latency_table, tree_table = clock_tables(run, latency, clock_check)
    power_table, drop_table = ir_tables(run, ir)
    lines = [
        f".. Generated by scripts/integration_tables.py from the build folder of release {RELEASES[release][0]} "
        f"in run {run} ({build}).",
        "   Do not edit this file by hand. Regenerate it with make integration-tables.",
        "",
    ]
    lines += section("ir-drop", [power_table, drop_table])
    lines += section("m1-routing", [m1_table(run, m1_counts, m1_vias)])
    lines += section("clock-latency", [latency_table])
    lines += section("clock-tree", [tree_table])
    lines += section("scan-skew", [scan_skew_table(run, skew)])
    lines += section("scan-chains", [chain_table(run, chains)])
    lines += section("cell-audit", [audit_table(run, release, audits)])
    lines += section("abstract-check", [abstract_tables(run, inputs, outputs),
                                        abstract_summary_table(run, inputs, outputs, tolerance, result, swapped)])
    lines += section("view-limits", [view_limit_table(run, inputs, gap, lef)])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Tables of the integration notes from a run's build folder.")
    parser.add_argument("build", help="build folder of the run, as BUILD of the flow")
    parser.add_argument("run", help="run name, as in the run records")
    parser.add_argument("--out", default=str(DEFAULT_OUT), help="rst file to write")
    arguments = parser.parse_args()
    if not re.fullmatch(r"[A-Za-z0-9][A-Za-z0-9_.-]*", arguments.run):
        print(f"integration_tables: FAIL run name '{arguments.run}' is not a plain name", file=sys.stderr)
        return 1
    build = Path(arguments.build)
    if not build.is_dir():
        print(f"integration_tables: FAIL {build}: no such build folder", file=sys.stderr)
        return 1

    try:
        text = generate(build, arguments.run)
    except SourceError as error:
        print(f"integration_tables: FAIL {error}", file=sys.stderr)
        return 1

    # Written beside the target and renamed, so that a failed run never
    # leaves a half-written file for the notes to include.
    out = Path(arguments.out)
    handle, temporary = tempfile.mkstemp(dir=out.parent, prefix=f".{out.name}.")
    with os.fdopen(handle, "w") as stream:
        stream.write(text)
    os.chmod(temporary, 0o644)
    os.replace(temporary, out)
    print(f"integration_tables: wrote {out} from run {arguments.run} ({build})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
