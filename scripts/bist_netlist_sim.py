#!/usr/bin/env python3
import argparse
import concurrent.futures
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
QUADRANTS = 4
SRAMS = {"quadrant": 5, "lamprey": 4}
CLEAR_CYCLES = 600
TIMEOUT_CYCLES = 50000

# planted fault, one stored bit of the instance that a plusarg names held at a value
STUCK_BLOCK = """
  string stuck_sram;
  int stuck_bit;
  int stuck_value;
  logic stuck_here;

  initial begin
    if ($test$plusargs("list_srams")) begin
      $display("sram %m");
    end
    stuck_here = 1'b0;
    if ($value$plusargs("stuck_sram=%s", stuck_sram)) begin
      stuck_here = stuck_sram == $sformatf("%m");
    end
    if (!$value$plusargs("stuck_bit=%d", stuck_bit)) begin
      stuck_bit = 0;
    end
    if (!$value$plusargs("stuck_value=%d", stuck_value)) begin
      stuck_value = 0;
    end
  end

  function automatic logic [{high}:0] stuck_word(logic [{high}:0] word);
    logic [{high}:0] stored;
    stored = word;
    if (stuck_here) begin
      stored[stuck_bit] = stuck_value[0];
    end
    return stored;
  endfunction
"""


def stuck_copy(source, target):
    with open(source) as handle:
        text = handle.read()
    memory = re.search(r"^\s*logic\s*\[(\d+):0\]\s*memory\s*\[\d+\];\n", text, re.M)
    writes = re.findall(r"(memory\[\w+\] <= )(.*);", text)
    if not memory or len(writes) != 1:
        raise gate_sim.SimError(f"{source}: no single memory write to plant a fault in")
    text = text.replace(writes[0][0] + writes[0][1] + ";", f"{writes[0][0]}stuck_word({writes[0][1]});")
    text = text[:memory.end()] + STUCK_BLOCK.format(high=memory.group(1)) + text[memory.end():]
    with open(target, "w") as handle:
        handle.write(text)
    return int(memory.group(1)) + 1


def outcome(lines):
    found = {}
    for line in lines:
        match = re.match(r"bist start \S+ done (\d) fail (\d)$", line)
        if match:
            found["start"] = match.group(1, 2)
        match = re.match(r"bist (end|held) (?:(\d+) )?done (\d) fail (\d) quadrant_done (\d{4}) quadrant_fail (\d{4})$",
                         line)
        if match:
            found[match.group(1)] = match.group(2, 3, 4, 5, 6)
    if set(found) != {"start", "end", "held"}:
        raise gate_sim.SimError("the simulation printed no complete memory test")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--top-dir", help="the top's layout folder (default: BUILD/lamprey)")
    parser.add_argument("--partition-dir", help="the partition's layout folder (default: BUILD/quadrant)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", help="simulation builds, shared between the checks (default: --out)")
    parser.add_argument("--libs", required=True, help="the cell liberty files, space separated")
    parser.add_argument("--models", default="models")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--top-srams", type=int, default=SRAMS["lamprey"], help="SRAMs of the top's own logic")
    parser.add_argument("--period-ns", type=float, default=1.0, help="the core clock's period")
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

        # every sram of both levels in the netlists
        srams = netlist.instances(modules, "lamprey", set(MACROS))
        expected = QUADRANTS * SRAMS["quadrant"] + arguments.top_srams
        in_quadrants = [[name for name, _ in srams if name.startswith(f"u_quadrant{q}.")] for q in range(QUADRANTS)]
        results.judge(len(srams) == expected and all(len(names) == SRAMS["quadrant"] for names in in_quadrants),
                      "srams in the netlists",
                      f"{len(srams)}, {[len(names) for names in in_quadrants]} in quadrants 0 to 3, {expected} planned")

        # memory test on the project's models
        tb = os.path.join(SCRIPTS, "lamprey_netlist_tb.sv")
        plusargs = ["+test=bist", f"+clear={CLEAR_CYCLES}", f"+timeout={TIMEOUT_CYCLES}",
                    f"+period_ns={arguments.period_ns}"]
        binary = gate_sim.build("lamprey_netlist_tb", [tb, cells, *models, *paths],
                                os.path.join(work, "lamprey"), arguments.jobs)
        found = outcome(gate_sim.simulate(binary, plusargs, os.path.join(arguments.out, "bist.log"), arguments.seed))
        results.judge(found["start"] == ("0", "0"), "memory test idle before start",
                      f"done {found['start'][0]}, fail {found['start'][1]}")
        cycles, done, fail, quadrant_done, quadrant_fail = found["end"]
        results.judge(done == "1" and fail == "0" and quadrant_done == "1111" and quadrant_fail == "0000",
                      "memory test", f"done {done} after {cycles} cycles, fail {fail}, "
                      f"quadrants done {quadrant_done} fail {quadrant_fail}")
        results.judge(found["held"][1:] == ("1", "0", "1111", "0000"), "memory test result held",
                      f"done {found['held'][1]}, fail {found['held'][2]} 100 cycles later")
        print(f"memory test: {time.time() - start:.0f} s", flush=True)

        # the same with one bit stuck in each sram in turn
        stuck_dir = os.path.join(work, "stuck_models")
        os.makedirs(stuck_dir, exist_ok=True)
        widths = {name: stuck_copy(model, os.path.join(stuck_dir, name + ".sv"))
                  for name, model in zip(MACROS, models)}
        stuck_models = [os.path.join(stuck_dir, name + ".sv") for name in MACROS]
        binary = gate_sim.build("lamprey_netlist_tb", [tb, cells, *stuck_models, *paths],
                                os.path.join(work, "lamprey_stuck"), arguments.jobs)
        listed = gate_sim.simulate(binary, ["+test=bist", "+clear=1", "+timeout=1", "+list_srams"],
                                   os.path.join(arguments.out, "srams.log"), arguments.seed)
        prefix = "lamprey_netlist_tb.dut."
        instances = sorted(line.split(" ", 1)[1].removeprefix(prefix) for line in listed if line.startswith("sram "))
        masters = dict(srams)
        results.judge(instances == sorted(masters), "sram models in the simulation",
                      f"{len(instances)} instances, the same as in the netlists: {instances == sorted(masters)}")
        faults = [(name, (37 * number + 5) % widths[masters[name]], number % 2)
                  for number, name in enumerate(sorted(masters))]

        def planted(fault):
            name, bit, value = fault
            log = os.path.join(arguments.out, f"stuck_{name}.log")
            return outcome(gate_sim.simulate(binary, [*plusargs, f"+stuck_sram={prefix}{name}", f"+stuck_bit={bit}",
                                                      f"+stuck_value={value}"], log, arguments.seed))

        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            outcomes = list(pool.map(planted, faults))
        for (name, bit, value), found in zip(faults, outcomes):
            cycles, done, fail, quadrant_done, quadrant_fail = found["end"]
            quadrant = re.match(r"u_quadrant(\d)\.", name)
            flags = "".join("1" if quadrant and int(quadrant.group(1)) == q else "0" for q in reversed(range(QUADRANTS)))
            results.judge(done == "1" and fail == "1" and quadrant_fail == flags,
                          f"stuck bit {bit} at {value} in {name}",
                          f"done {done} after {cycles} cycles, fail {fail}, quadrants fail {quadrant_fail}")
    except (gate_sim.SimError, netlist.NetlistError, OSError) as error:
        results.judge(False, "memory test simulation", str(error))
    return results.summary("memory test simulation", time.time() - start)


if __name__ == "__main__":
    sys.exit(main())
