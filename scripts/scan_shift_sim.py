#!/usr/bin/env python3
import argparse
import os
import re
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, SCRIPTS)

import gate_sim
import netlist
from verdict import Results

MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"]
QUADRANT_CHAINS = 8
TOP_CHAINS = 4
QUADRANTS = 4
COMPARED_BITS = 256


def stitched_lengths(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"chain (\d+): (\d+) flops", line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
    if not lengths:
        raise gate_sim.SimError(f"{path} lists no chain")
    return lengths


# each chain as (cycles from scan_in to scan_out, inversions mod 2), traced in the netlist
def quadrant_chains(design, stitched, results):
    chains = []
    for index in range(QUADRANT_CHAINS):
        chain = netlist.trace_chain(design, "quadrant", f"scan_out[{index}]")
        results.judge(chain.start == f"scan_in[{index}]" and chain.flops == stitched.get(index) and not chain.latches,
                      f"trace quadrant chain {index}",
                      f"{chain.flops} flops from {chain.start}, {stitched.get(index)} stitched, "
                      f"{chain.inversions} inversions")
        chains.append((chain.flops, chain.inversions % 2))
    return chains


def top_chains(design, stitched, results):
    chains = []
    for index in range(TOP_CHAINS + QUADRANTS * QUADRANT_CHAINS):
        chain = netlist.trace_chain(design, "lamprey", f"scan_out[{index}]")
        detail = f"{chain.flops} flops from {chain.start}, {chain.inversions} inversions"
        cycles = chain.flops
        if index < TOP_CHAINS:
            passed = chain.start == f"scan_in[{index}]" and chain.flops == stitched.get(index) \
                and not chain.blocks and not chain.latches
            detail += f", {stitched.get(index)} stitched"
        else:
            quadrant, inner = divmod(index - TOP_CHAINS, QUADRANT_CHAINS)
            crossing = [(f"u_quadrant{quadrant}", f"scan_out[{inner}]", f"scan_in[{inner}]")]
            passed = chain.start == f"scan_in[{index}]" and chain.blocks == crossing \
                and len(chain.latches) == (1 if quadrant == 0 else 0)
            detail += f", through {', '.join(block[0] + ' ' + block[1] for block in chain.blocks)}"
            detail += f", lockup latches {len(chain.latches)}"
            # the head register and a quadrant on a later phase take the same bit in one shift
            # cycle, while quadrant 0 shares the heads' phase and waits a cycle behind its latch
            if quadrant > 0:
                cycles -= 1
        results.judge(passed, f"trace top chain {index}", detail)
        chains.append((cycles, chain.inversions % 2))
    return chains


def shift_records(lines):
    records = []
    for line in lines:
        match = re.match(r"shift (\d+) ([0-9a-fA-FxXzZ]+) ([0-9a-fA-F]+)$", line)
        if match:
            out = int(match.group(2), 16) if re.fullmatch(r"[0-9a-fA-F]+", match.group(2)) else None
            records.append((out, int(match.group(3), 16)))
    if not records:
        raise gate_sim.SimError("the simulation printed no shift cycle")
    return records


def check_chains(level, chains, records, results):
    for index, (cycles, inverted) in enumerate(chains):
        compared = len(records) - cycles
        wrong = [k for k in range(max(compared, 0))
                 if records[k + cycles][0] is None
                 or (records[k + cycles][0] >> index & 1) != (records[k][1] >> index & 1) ^ inverted]
        detail = f"{max(compared, 0)} bits after {cycles} cycles{', inverted' if inverted else ''}"
        if wrong:
            detail += f", {len(wrong)} wrong from cycle {wrong[0] + cycles}"
            found = seen_latency(index, inverted, records, max(cycle for cycle, _ in chains) + 8)
            if found is not None:
                detail += f"; the pattern shows after {found} cycles"
        results.judge(compared >= COMPARED_BITS and not wrong, f"shift {level} chain {index}", detail)


def seen_latency(index, inverted, records, longest):
    for cycles in range(longest):
        if all(records[k + cycles][0] is not None
               and (records[k + cycles][0] >> index & 1) == (records[k][1] >> index & 1) ^ inverted
               for k in range(len(records) - cycles)):
            return cycles
    return None


# each gate output pulses for half a core cycle once in four, gate q rising q core cycles after gate 0,
# to the 0.1 ps that the bench prints
def check_phases(lines, cycles, period_ns, results):
    rises = {gate: [] for gate in range(5)}
    falls = {gate: [] for gate in range(5)}
    previous = None
    for line in lines:
        match = re.match(r"gates ([\d.]+) ([01]{5})$", line)
        if not match:
            continue
        time_ns = float(match.group(1))
        bits = [int(bit) for bit in reversed(match.group(2))]
        if previous is not None:
            for gate in range(5):
                if bits[gate] and not previous[gate]:
                    rises[gate].append(time_ns)
                if previous[gate] and not bits[gate]:
                    falls[gate].append(time_ns)
        previous = bits
    names = [f"phase{gate}_clk" for gate in range(4)] + ["top gate"]
    phase0 = rises[0]
    shift_ns = round(QUADRANTS * period_ns, 4)
    pulse_ns = round(period_ns / 2, 4)
    for gate in range(5):
        offset = 0.0 if gate == 4 else round(gate * period_ns, 4)
        times = rises[gate]
        gaps = {round(later - earlier, 4) for earlier, later in zip(times, times[1:])}
        offsets = set()
        for rise in times:
            before = [start for start in phase0 if start <= rise]
            if before:
                offsets.add(round(rise - before[-1], 4))
        widths = {round(fall - rise, 4) for rise, fall in zip(times, [f for f in falls[gate] if f > times[0]])} \
            if times else set()
        passed = len(times) >= cycles and gaps == {shift_ns} and offsets == {offset} and widths == {pulse_ns}
        results.judge(passed, f"clock {names[gate]}",
                      f"{len(times)} pulses, periods {sorted(gaps)} ns, after phase 0 by {sorted(offsets)} ns, "
                      f"high {sorted(widths)} ns")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--top-dir", help="the top's layout folder (default: BUILD/lamprey)")
    parser.add_argument("--partition-dir", help="the partition's layout folder (default: BUILD/quadrant)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", help="simulation builds, shared between the checks (default: --out)")
    parser.add_argument("--libs", required=True, help="the cell liberty files, space separated")
    parser.add_argument("--macro-libs", required=True, help="the srams' liberty files, space separated")
    parser.add_argument("--models", default="models")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", type=float, default=1.0, help="the core clock's period in the top's bench")
    arguments = parser.parse_args()

    results = Results()
    start = time.time()
    work = arguments.work or arguments.out
    top_dir = arguments.top_dir or os.path.join(arguments.build, "lamprey")
    partition_dir = arguments.partition_dir or os.path.join(arguments.build, "quadrant")
    os.makedirs(arguments.out, exist_ok=True)
    os.makedirs(work, exist_ok=True)
    try:
        paths = gate_sim.netlists([partition_dir, top_dir])
        models = [os.path.join(arguments.models, name + ".sv") for name in MACROS]
        modules = netlist.read_modules(paths)
        cells = os.path.join(work, "cells.v")
        gate_sim.cell_models(arguments.libs.split(), gate_sim.masters(modules, MACROS), cells)
        outputs = netlist.liberty_outputs(arguments.libs.split() + arguments.macro_libs.split())
        design = netlist.Design(modules, outputs)

        stitched = stitched_lengths(os.path.join(partition_dir, "reports", "chains.txt"))
        chains = quadrant_chains(design, stitched, results)
        cycles = max(length for length, _ in chains) + COMPARED_BITS + 8
        binary = gate_sim.build("quadrant_netlist_tb",
                                [os.path.join(SCRIPTS, "quadrant_netlist_tb.sv"), cells, *models, paths[0]],
                                os.path.join(work, "quadrant"), arguments.jobs)
        lines = gate_sim.simulate(binary, [f"+cycles={cycles}"], os.path.join(arguments.out, "quadrant.log"),
                                  arguments.seed)
        check_chains("quadrant", chains, shift_records(lines), results)
        print(f"quadrant: {time.time() - start:.0f} s", flush=True)

        stitched = stitched_lengths(os.path.join(top_dir, "reports", "chains.txt"))
        chains = top_chains(design, stitched, results)
        cycles = max(length for length, _ in chains) + COMPARED_BITS + 8
        binary = gate_sim.build("lamprey_netlist_tb",
                                [os.path.join(SCRIPTS, "lamprey_netlist_tb.sv"), cells, *models, *paths],
                                os.path.join(work, "lamprey"), arguments.jobs)
        lines = gate_sim.simulate(binary, ["+test=shift", f"+cycles={cycles}", f"+period_ns={arguments.period_ns}"],
                                  os.path.join(arguments.out, "lamprey.log"), arguments.seed)
        check_chains("top", chains, shift_records(lines), results)
        check_phases(lines, cycles, arguments.period_ns, results)
    except (gate_sim.SimError, netlist.NetlistError, OSError) as error:
        results.judge(False, "scan shift simulation", str(error))
    return results.summary("scan shift simulation", time.time() - start)


if __name__ == "__main__":
    sys.exit(main())
