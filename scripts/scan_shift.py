#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tests" / "scan_shift_tb.sv"
SRAM_MODELS = sorted((ROOT / "rtl" / "models").glob("*.sv"))
CHAIN_PORTS = 16
CLOCKS = {"core_clk": "rise", "fabric_clk": "rise", "core_clk_fall": "fall"}
VT_SUFFIXES = ("R", "L", "SL")
Q_DELAY_NS = "0.01"


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def run(command, log_file, timeout):
    with open(log_file, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except FileNotFoundError:
            fail(f"cannot run {command[0]}")
        except subprocess.TimeoutExpired:
            fail(f"{Path(command[0]).name} timed out after {timeout} s (log in {log_file})")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# CHAINS FILE
def read_chains(path):
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read chains file: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() or fields[3] not in CLOCKS:
            fail(f"{path}:{number}: cannot parse '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        members = chains.setdefault(chain, [])
        if position != len(members):
            fail(f"{path}:{number}: chain {chain} position {position} out of order")
        members.append((unescape(fields[2]), fields[3]))
    if sorted(chains) != list(range(CHAIN_PORTS)):
        fail(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAIN_PORTS - 1}")
    return chains


# NETLIST
def write_netlist(database, netlist, out_dir, openroad, threads, timeout):
    script = out_dir / "write_netlist.tcl"
    script.write_text(f"read_db {{{database}}}\nwrite_verilog {{{netlist}}}\n")
    status = run([openroad, "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)],
                 out_dir / "write_netlist.log", timeout)
    if status != 0 or not netlist.exists():
        fail(f"openroad could not write a netlist from {database} (log in {out_dir / 'write_netlist.log'})")


def instance_masters(netlist):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in keywords:
            name = match.group(2)
            masters[name[1:] if name.startswith("\\") else name] = match.group(1)
    if not masters:
        fail(f"no instances found in {netlist}")
    return masters


# CELL MODELS
# The kit ships RVT models only. Each file is read once per threshold
# voltage with the cell names renamed, and every sequential output gets a
# small delay. Without it a flop behind a deeper branch of the zero-delay
# clock tree can sample the new value of its neighbour and lose a bit.
def kit_files(platform):
    folder = Path(platform) / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*.v")) + [folder / "empty.v"]
    if not any("_SEQ_" in file.name for file in files) or not all(file.exists() for file in files):
        fail(f"no ASAP7 cell models in {folder}")
    return files


def write_models(platform, model_dir):
    model_dir.mkdir(parents=True, exist_ok=True)
    sources = {file.name: file.read_text() for file in kit_files(platform)}
    delayed = 0
    written = []
    for vt in VT_SUFFIXES:
        text = "".join(sources.values())
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
        text, count = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", rf"\1buf #{Q_DELAY_NS} (\2, \3);",
                              text, flags=re.M)
        delayed += count
        path = model_dir / f"asap7_cells_{vt}.v"
        path.write_text(text)
        written.append(path)
    if delayed == 0:
        fail("found no sequential output in the kit models to delay")
    return written, sources


def module_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))
    return names


# SHIFT BEHAVIOUR OF A CHAIN ELEMENT
# Edge and polarity are read from the clock-to-output arc of the kit model
# with SE high, for example "(posedge CLK => (QN+:((SE && !SI) || (!SE && !D))))"
# for SDFH, rather than from the cell name.
def shift_behaviour(master, sources):
    kit_name = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", master)
    for text in sources.values():
        module = re.search(rf"^module {re.escape(kit_name)} \((.*?)\);(.*?)^endmodule", text, flags=re.M | re.S)
        if module:
            break
    else:
        fail(f"no kit model for chain element {master}")
    ports = [port.strip() for port in module.group(1).split(",")]
    arc = re.search(r"\((posedge|negedge) CLK => \((\w+)\s*\+:\s*(.*?)\)\)\s*=", module.group(2))
    if not arc:
        fail(f"no clock-to-output arc in the model of {master}")
    data = "SI" if "SI" in ports else "D"
    if not re.fullmatch(r"[\w\s()!&|]+", arc.group(3)):
        fail(f"cannot read the clock-to-output arc of {master}")
    expression = arc.group(3).replace("&&", " and ").replace("||", " or ").replace("!", " not ")
    results = []
    for value in (0, 1):
        pins = {port: 0 for port in ports}
        pins.update({"SE": 1, data: value})
        results.append(int(bool(eval(expression, {}, pins))))
    if results not in ([0, 1], [1, 0]):
        fail(f"{master} does not pass {data} to {arc.group(2)} with SE high")
    return ("rise" if arc.group(1) == "posedge" else "fall"), results == [1, 0]


# Cycles from a scan_in bit to its scan_out sample. The bench applies
# scan_in at 1 ns and samples at 1 ns into each 10 ns cycle, with the
# rising edge at 4 ns and the falling edge at 9 ns, so a falling-edge
# lockup between rising-edge flops adds no cycle.
def shift_cycles(edges):
    time = 1
    for edge in edges:
        phase = 4 if edge == "rise" else 9
        time += (phase - time) % 10 or 10
    time += (1 - time) % 10 or 10
    return (time - 1) // 10


def main():
    parser = argparse.ArgumentParser(description="Flush a random pattern through every scan chain of a netlist.")
    parser.add_argument("design", help="database (.odb) or netlist (.v)")
    parser.add_argument("chains", help="scan_chains.txt of the clock-tree stage")
    parser.add_argument("out_dir", help="folder for the netlist, models, logs and trace")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR") or
                        os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--openroad", default=os.environ.get("OPENROAD", "openroad"))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=64, help="pattern bits beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each tool run")
    args = parser.parse_args()

    out_dir = Path(args.out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    design = Path(args.design).resolve()
    if not design.exists():
        fail(f"no design {design}")
    chains = read_chains(args.chains)

    # NETLIST
    if design.suffix == ".odb":
        netlist = out_dir / "lse.v"
        netlist.unlink(missing_ok=True)
        write_netlist(design, netlist, out_dir, args.openroad, args.threads, args.timeout)
    else:
        netlist = design
    masters = instance_masters(netlist)

    # MODELS
    models, sources = write_models(args.platform, out_dir / "models")
    missing = sorted(set(masters.values()) - module_names(models + SRAM_MODELS))
    if missing:
        fail(f"no simulation model for {len(missing)} masters: {' '.join(missing[:10])}")

    # EXPECTED SHIFT
    expected = {}
    behaviour = {}
    for chain, members in chains.items():
        edges = []
        inversions = 0
        for instance, clock in members:
            if instance not in masters:
                fail(f"chain {chain} element {instance} is not in {netlist}")
            master = masters[instance]
            if master not in behaviour:
                behaviour[master] = shift_behaviour(master, sources)
            edge, inverting = behaviour[master]
            if edge != CLOCKS[clock]:
                fail(f"chain {chain} element {instance} is a {master}, listed on {clock}")
            edges.append(edge)
            inversions += inverting
        expected[chain] = (shift_cycles(edges), inversions % 2 == 1)
    longest = max(len(members) for members in chains.values())
    cycles = 2 * longest + args.margin

    # SIMULATION
    simulation = out_dir / "scan_shift.vvp"
    simulation.unlink(missing_ok=True)
    status = run(["iverilog", "-g2012", "-o", str(simulation), "-s", "scan_shift_tb", str(TESTBENCH), str(netlist),
                  *map(str, SRAM_MODELS), *map(str, models)], out_dir / "compile.log", args.timeout)
    if status != 0:
        fail(f"iverilog cannot compile {netlist} (log in {out_dir / 'compile.log'})")
    trace_file = out_dir / "scan_shift.trace"
    trace_file.unlink(missing_ok=True)
    status = run(["vvp", "-n", str(simulation), f"+cycles={cycles}", f"+seed={args.seed}", f"+trace={trace_file}"],
                 out_dir / "simulation.log", args.timeout)
    if status != 0 or not trace_file.exists():
        fail(f"simulation stopped with status {status} (log in {out_dir / 'simulation.log'})")

    # TRACE
    samples = []
    applied = []
    lines = trace_file.read_text().splitlines()
    if not lines or lines[-1] != "# end":
        fail(f"trace {trace_file} is incomplete")
    for line in lines:
        if line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or fields[0] != str(len(samples)) or len(fields[1]) != CHAIN_PORTS \
                or not re.fullmatch(r"[01]+", fields[2]) or len(fields[2]) != CHAIN_PORTS:
            fail(f"{trace_file}: cannot parse '{line}'")
        samples.append(fields[1][::-1])
        applied.append(fields[2][::-1])
    if len(samples) != cycles:
        fail(f"trace holds {len(samples)} cycles, expected {cycles}")

    # COMPARE
    failures = []
    for chain in range(CHAIN_PORTS):
        length, inverting = expected[chain]
        given = [int(cycle[chain]) for cycle in applied]
        seen = "".join(cycle[chain] for cycle in samples)
        window = seen[length:]
        wanted = "".join(str(bit ^ inverting) for bit in given[:cycles - length])
        unknown = sum(bit not in "01" for bit in window)
        wrong = sum(bit != want for bit, want in zip(window, wanted))
        polarity = "inverting" if inverting else "non-inverting"
        if unknown == 0 and wrong == 0:
            print(f"PASS chain {chain}: {len(chains[chain])} elements, {length} cycles, {polarity}, "
                  f"{len(window)} bits compared")
            continue

        # The delay and polarity that the chain does show, for the report.
        shown = "matches no delay"
        for delay in range(cycles - args.margin):
            tail = seen[delay:]
            if all(bit in "01" for bit in tail):
                plain = "".join(str(bit) for bit in given[:cycles - delay])
                flipped = "".join(str(bit ^ 1) for bit in given[:cycles - delay])
                if tail in (plain, flipped):
                    shown = f"shifts {delay} cycles {'inverting' if tail == flipped else 'non-inverting'}"
                    break
        print(f"FAIL chain {chain}: {shown}, expected {length} cycles {polarity}, "
              f"{wrong} of {len(window)} bits wrong, {unknown} unknown")
        failures.append(chain)

    lengths = [expected[chain][0] for chain in range(CHAIN_PORTS)]
    if failures:
        print(f"scan_shift: FAIL {len(failures)} of {CHAIN_PORTS} chains (seed {args.seed}, trace in {trace_file})")
        sys.exit(1)
    print(f"scan_shift: PASS {CHAIN_PORTS} chains shift {min(lengths)} to {max(lengths)} cycles "
          f"with the expected polarity and no unknown at scan_out ({cycles} cycles, seed {args.seed})")


if __name__ == "__main__":
    main()
