#!/usr/bin/env python3
"""Latency from sample input to element controls in each of the 32 lanes of dem_top, on RTL or netlists."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import gate_level

LANES = 32
PHASES = 4
LIMIT_CYCLES = 9

LANE_LINE = re.compile(r"^LANE (\d+) (\d+) marker (\d+) (?:arrival (\d+)|missing) full_cycles (\d+)$")


def fail(message):
    print(f"FAIL   latency_lanes {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", action="store_true", help="simulate the RTL of design.json")
    parser.add_argument("--top-netlist")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--libs", nargs="*", default=[], help="Liberty files for the cell models")
    parser.add_argument("--label", default="", help="what the netlists are, for the report")
    parser.add_argument("--jobs", type=int, default=2, help="compiler processes for the model")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        if arguments.rtl:
            sources = gate_level.rtl_sources(out)
            design = "RTL"
        else:
            if not arguments.top_netlist or not arguments.tile_netlist or not arguments.libs:
                fail("netlists need --top-netlist, --tile-netlist and --libs")
            for path in [arguments.top_netlist, arguments.tile_netlist] + arguments.libs:
                if not Path(path).exists():
                    fail(f"{path} is missing")
            sources = gate_level.netlist_sources(out, arguments.libs, arguments.top_netlist, arguments.tile_netlist)
            design = f"netlists {arguments.top_netlist} and {arguments.tile_netlist}"
        if arguments.label:
            design += f" ({arguments.label})"
        binary = gate_level.verilator_binary(sources + ["tb/latency_lanes_tb.sv"], "latency_lanes_tb", out,
                                            jobs=arguments.jobs)
    except gate_level.BuildError as error:
        fail(str(error))

    log = out / "run.log"
    with log.open("w") as channel:
        result = subprocess.run([str(binary.resolve())], stdout=channel, stderr=subprocess.STDOUT, cwd=out)
    output = log.read_text().splitlines()
    if result.returncode != 0 or not any(line.startswith("LATENCY DONE") for line in output):
        fail(f"the simulation did not finish, see {log}")

    # One line a lane, each lane exactly once
    lanes = {}
    for line in output:
        if not line.startswith("LANE "):
            continue
        found = LANE_LINE.match(line)
        if not found:
            fail(f"unread line in {log}: {line}")
        channel, phase, marker, arrival, full = found.groups()
        lane = int(channel) * PHASES + int(phase)
        if lane in lanes or not 0 <= lane < LANES:
            fail(f"lane {channel} {phase} reported twice or out of range in {log}")
        lanes[lane] = (int(marker), None if arrival is None else int(arrival), int(full))

    lines = [f"info   latency_lanes {design}"]
    measured = {}
    for lane in range(LANES):
        name = f"ch {lane // PHASES} ph {lane % PHASES}"
        if lane not in lanes:
            lines.append(f"FAIL   latency_lanes {name}: no result in {log}")
            continue
        marker, arrival, full = lanes[lane]
        if arrival is None:
            lines.append(f"FAIL   latency_lanes {name}: the full-scale sample of cycle {marker} never turned "
                         f"every unary element on")
            continue
        if full != 1:
            lines.append(f"FAIL   latency_lanes {name}: every unary element on in {full} cycles, where only the "
                         f"full-scale sample's one is expected")
            continue
        measured[lane] = arrival - marker
        lines.append(f"info   latency_lanes {name}: {arrival - marker} cycles (sample in cycle {marker}, "
                     f"elements in cycle {arrival})")

    values = sorted(set(measured.values()))
    passed = len(measured) == LANES and len(values) == 1 and values[0] <= LIMIT_CYCLES
    if len(values) == 1:
        figure = f"{values[0]} cycles in every measured lane"
    elif values:
        figure = f"{values[0]} to {values[-1]} cycles"
        for value in values:
            names = [f"ch {lane // PHASES} ph {lane % PHASES}" for lane in sorted(measured) if measured[lane] == value]
            lines.append(f"info   latency_lanes {value} cycles: {len(names)} lanes ({', '.join(names[:8])}"
                         f"{', ...' if len(names) > 8 else ''})")
    else:
        figure = "no lane measured"
    lines.append(f"{'PASS' if passed else 'FAIL':6} latency_lanes {len(measured)} of {LANES} lanes measured, "
                 f"{figure}, limit at most {LIMIT_CYCLES} and equal in every lane")

    report = out / "latency_lanes.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
