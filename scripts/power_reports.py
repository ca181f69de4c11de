#!/usr/bin/env python3
"""Full-load, idle and partial-load power of dem_top from testbench activity, against the requirements' ratios."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import gate_level

# Bench runs and the cycle from which each is in its steady state: the workload's throughput window of its last
# 2000 cycles, the idle run once the ring is written and the reset is over, and the partial run once the
# memories are cleared and channels 2 and 5 take turns in calibration.
CASES = [
    ("workload", "full load", 1600),
    ("idle", "idle", 200),
    ("partial", "partial load", 600),
]

# Targets of the implementation requirements (Targets): idle, with all channels muted and the correlator paused,
# and two channels active with calibration, each as a share of full-load standard-cell power
LIMITS = {"idle": 15.0, "partial": 40.0}

PERIOD_NS = 1.111

METHODS = {
    "gate": "activity of every net from the netlists' simulation",
    "rtl": "RTL activity mapped by name",
}

# Share of cell pins that the netlists' simulation must annotate. Every net is recorded, so only pins on nets
# that the simulator optimised away may miss.
GATE_COVERAGE = 0.99

SIGNAL = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).* \(TC (\d+)\)\)$")


def fail(message):
    print(f"FAIL   power_reports {message}")
    sys.exit(1)


def build_simulation(arguments, out):
    """The bench with its activity record on the RTL, or the replay of its vectors on the netlists.

    Verilator stops with an internal fault when the top-level testbench drives the netlists, so they get the
    bench's vectors and port timing from a plain replay instead. Most nets of a netlist are named _N_, which
    Verilator leaves out of the record unless told.
    """
    try:
        if arguments.activity == "gate":
            sources = gate_level.netlist_sources(out, arguments.libs, arguments.top_netlist, arguments.tile_netlist,
                                                 traced=True)
            return gate_level.verilator_binary(sources + ["tb/power_replay_tb.sv"], "power_replay_tb", out,
                                               ["--trace-saif", "--trace-underscore"], arguments.jobs)
        sources = gate_level.rtl_sources(out)
        return gate_level.verilator_binary(sources + ["tb/dem_top_tb.sv", "tb/power_activity_tb.sv"],
                                           "power_activity_tb", out, ["--trace-saif"], arguments.jobs)
    except gate_level.BuildError as error:
        fail(str(error))


def run_case(binary, case, from_cycle, out, cases):
    """One bench run, with its activity from the given cycle to the end.

    The bench reads its vectors from tests/cases below the folder that it runs in, so it runs in a folder of its
    own where that name leads to the vectors asked for.
    """
    saif = (out / f"{case}.saif").resolve()
    log = out / f"{case}.run.log"
    folder = out / "run"
    (folder / "tests").mkdir(parents=True, exist_ok=True)
    link = folder / "tests" / "cases"
    if link.is_symlink():
        link.unlink()
    link.symlink_to(Path(cases).resolve())
    from_ns = from_cycle * PERIOD_NS
    command = [str(binary.resolve()), f"+test={case}", f"+period_ns={PERIOD_NS}", f"+activity={saif}",
               f"+activity_from_ns={from_ns:.3f}"]
    with log.open("w") as channel:
        result = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, cwd=folder)
    text = log.read_text()
    if binary.name == "Vpower_replay_tb":
        done = re.search(r"^REPLAY DONE test=\S+ cycles (\d+) ring_cycles \d+ checked (\d+) mismatches (\d+)$", text,
                         re.MULTILINE)
        if result.returncode != 0 or not done or int(done.group(2)) == 0 or int(done.group(3)) != 0:
            fail(f"the replay of {case} on the netlists did not finish without mismatches, see {log}")
        return saif, from_ns, f"{done.group(2)} of {done.group(1)} cycles' element controls match the model"
    lines = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if result.returncode != 0 or lines != ["BENCH PASS"]:
        fail(f"bench run {case} did not pass, see {log}")
    return saif, from_ns, "bench passes"


def activity_table(saif, scope, from_ns, table_path, divider):
    """Density (transitions a second) and duty of every signal bit below scope, over the recorded window.

    The simulator counts the time before the record starts as low time of every signal, so that time is taken
    off the duration and off T0. Bits of unpacked arrays come out under one name for every element, and such
    names are left out. Names lose their escapes and join with the divider: "." gives the RTL's names, "/" the
    netlists' pin names.
    """
    from_ps = round(from_ns * 1000)
    duration = None
    stack = []
    values = {}
    repeated = set()
    with saif.open() as channel:
        for line in channel:
            text = line.strip()
            if text == ")":
                if stack:
                    stack.pop()
            elif text.startswith("(INSTANCE "):
                stack.append(text.split()[1])
            elif text == "(NET":
                stack.append(None)
            elif text.startswith("(DURATION "):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(TIMESCALE ") and text != "(TIMESCALE 1ps)":
                fail(f"{saif} has {text}, where 1ps is expected")
            elif text.startswith("(") and "(TC " in text:
                found = SIGNAL.match(text)
                if not found:
                    fail(f"{saif}: unread line {text}")
                scopes = [name for name in stack if name is not None]
                if scopes[:len(scope)] != scope:
                    continue
                name = divider.join(scopes[len(scope):] + [found.group(1).replace("\\", "")])
                if name in values:
                    repeated.add(name)
                values[name] = (int(found.group(3)), int(found.group(4)))
    if duration is None or duration <= from_ps:
        fail(f"{saif} has no duration after {from_ps} ps")
    if not values:
        fail(f"{saif} holds no signal below {'/'.join(scope)}")
    window_s = (duration - from_ps) * 1e-12
    with table_path.open("w") as channel:
        for name, (high, changes) in values.items():
            if name in repeated:
                continue
            channel.write(f"{name} {changes / window_s:.6g} {min(high / (duration - from_ps), 1.0):.6f}\n")
    return len(values) - len(repeated), len(repeated), (duration - from_ps) / 1000.0


def power_session(arguments, case, activity, out):
    report = out / f"{case}.power.rpt"
    log = out / f"{case}.power.log"
    environment = dict(os.environ,
                       POWER_LIBS=" ".join(arguments.libs),
                       POWER_TILE_NETLIST=arguments.tile_netlist,
                       POWER_TOP_NETLIST=arguments.top_netlist,
                       POWER_TILE_SPEF=arguments.tile_spef,
                       POWER_TOP_SPEF=arguments.top_spef,
                       POWER_SDC=arguments.sdc,
                       POWER_ACTIVITY=str(activity),
                       POWER_METHOD=arguments.activity,
                       POWER_REPORT=str(report))
    with log.open("w") as channel:
        result = subprocess.run(["nice", "-n", "10", "sta", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                 "scripts/power_report.tcl"],
                                stdout=channel, stderr=subprocess.STDOUT, env=environment)
    text = log.read_text()
    found = re.search(r"^standard_cell_mw (\S+) total_mw (\S+) macro_mw (\S+)$", text, re.MULTILINE)
    found_mapped = re.search(r"^(registers|cell pins) .* annotated from simulation$", text, re.MULTILINE)
    mapped = found_mapped and found_mapped.group(0)
    if result.returncode != 0 or not found or not mapped:
        fail(f"the power session of {case} did not finish, see {log}")
    pins = re.match(r"cell pins (\d+) of (\d+)", mapped)
    if pins and int(pins.group(1)) < GATE_COVERAGE * int(pins.group(2)):
        fail(f"the netlists' simulation annotated only {mapped} in {case}, see {log}")
    return float(found.group(1)), float(found.group(2)), mapped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--parasitics", required=True, help="what the SPEF files are, for the report")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--cases", default="tests/cases", help="folder of the bench vectors")
    parser.add_argument("--libs", nargs="+", required=True, help="typical-corner Liberty files")
    parser.add_argument("--activity", choices=["gate", "rtl"], default="gate",
                        help="simulate the netlists, or the RTL and map its registers onto the netlists by name")
    parser.add_argument("--jobs", type=int, default=2, help="compiler processes and OpenSTA sessions")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in [arguments.top_netlist, arguments.tile_netlist, arguments.top_spef, arguments.tile_spef,
                 arguments.sdc, arguments.cases] + arguments.libs:
        if not Path(path).exists():
            fail(f"{path} is missing")
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()
    binary = build_simulation(arguments, out)
    design = "netlists" if arguments.activity == "gate" else "RTL"
    lines = [f"info   power_reports Verilator model of the {design} ready in {time.monotonic() - started:.0f} s"]

    # Simulations one after the other, then one OpenSTA session a run, as many at a time as there are jobs
    runs = []
    for case, label, from_cycle in CASES:
        started = time.monotonic()
        saif, from_ns, bench = run_case(binary, case, from_cycle, out, arguments.cases)
        simulated = time.monotonic() - started
        activity = out / f"{case}.activity"
        if arguments.activity == "gate":
            table = activity_table(saif, ["power_replay_tb", "dut"], from_ns, activity, "/")
        else:
            table = activity_table(saif, ["power_activity_tb", "bench", "dut"], from_ns, activity, ".")
        runs.append((case, label, from_cycle, bench, simulated, activity) + table)

    def session(case, activity):
        started = time.monotonic()
        return power_session(arguments, case, activity, out) + (time.monotonic() - started,)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(arguments.jobs, 1)) as executor:
        sessions = [executor.submit(session, run[0], run[5]) for run in runs]
    kind = "netlist" if arguments.activity == "gate" else "RTL"
    figures = {}
    for run, future in zip(runs, sessions):
        case, label, from_cycle, bench, simulated, activity, signals, dropped, window_ns = run
        standard_cells, total, mapped, seconds = future.result()
        figures[case] = standard_cells
        lines.append(f"info   power_reports {label} (bench run {case}, {kind} activity of cycles {from_cycle} to "
                     f"the end, {window_ns:.0f} ns): standard cells {standard_cells:.3f} mW, with SRAMs {total:.3f} mW")
        lines.append(f"info   power_reports {case}: {bench}; {signals} {kind} signal bits, {dropped} names repeated "
                     f"within a scope left out; {mapped}; simulation {simulated:.0f} s, power {seconds:.0f} s")

    failures = 0
    full = figures["workload"]
    if full <= 0.0:
        fail(f"full-load standard-cell power is {full} mW")
    for case, limit in LIMITS.items():
        share = 100.0 * figures[case] / full
        passed = share <= limit
        failures += not passed
        lines.append(f"{'PASS' if passed else 'FAIL':6} power_reports {case}: {figures[case]:.3f} of "
                     f"{full:.3f} mW ({share:.1f}%), limit at most {limit:.0f}% of full-load "
                     f"standard-cell power (estimate: {METHODS[arguments.activity]}, {arguments.parasitics})")

    report = out / "power_reports.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if failures == 0 else 1)


if __name__ == "__main__":
    main()
