#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, SCRIPTS)

from verdict import Results, figure

MODES = ["func", "bist", "capture", "shift"]
CORNERS = ["SS", "TT", "FF"]
SINK = re.compile(r"^clock (\S+) (registers|memories) (\d+) min (\S+) max (\S+) mean (\S+)$", re.M)
PARTITION = re.compile(r"^partition (\S+) clock (\S+) latency (\S+)$", re.M)


def session(arguments, mode, corner):
    log = os.path.join(arguments.out, f"clocks_{arguments.level}_{mode}_{corner}.log")
    environment = dict(os.environ, LEVEL=arguments.level, BUILD_DIR=arguments.build, CORNER=corner, MODE=mode,
                       CELL_LIBS=arguments.libs, MACRO_LIBS=arguments.macro_libs)
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(SCRIPTS, "level_clocks.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
        raise RuntimeError(f"sta failed ({result.returncode}), see {log}")
    unread = re.search(r"^unread (\d+)", text, re.M)
    sinks = [(clock, kind, int(count), float(low), float(high), float(mean))
             for clock, kind, count, low, high, mean in SINK.findall(text)]
    partitions = [(pin, clock, float(value)) for pin, clock, value in PARTITION.findall(text)]
    return int(unread.group(1)) if unread else None, sinks, partitions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--level", default="lamprey")
    parser.add_argument("--out", required=True)
    parser.add_argument("--libs", required=True, help="the cell liberty files of the slow corner")
    parser.add_argument("--macro-libs", required=True,
                        help="the level's sram liberty files and views, with CORNER for a view's corner")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    results = Results()
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    table = []
    try:
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            futures = {(mode, corner): pool.submit(session, arguments, mode, corner)
                       for mode in MODES for corner in CORNERS}
            for (mode, corner), future in futures.items():
                unread, sinks, partitions = future.result()
                unread_text = "no count of" if unread is None else unread
                results.judge(unread == 0 and sinks != [], f"clock arrivals {arguments.level} {mode} {corner}",
                              f"{len(sinks)} groups of sinks, {unread_text} register clock pins unread")

                # each clock's registers, its srams, and both together
                clocks = {}
                for clock, kind, count, low, high, mean in sinks:
                    clocks.setdefault(clock, []).append((kind, count, low, high, mean))
                    table.append((mode, corner, clock, kind, count, low, high, mean))
                for clock, groups in clocks.items():
                    count = sum(group[1] for group in groups)
                    low = min(group[2] for group in groups)
                    high = max(group[3] for group in groups)
                    mean = sum(group[1] * group[4] for group in groups) / count
                    table.append((mode, corner, clock, "all", count, low, high, mean))
                for pin, clock, value in partitions:
                    figure(f"partition pin {arguments.level} {mode} {corner} {pin}",
                           f"{clock} at {value:.1f} ps")
    except (RuntimeError, OSError, ValueError) as error:
        results.judge(False, "clock tree", str(error))

    order = {mode: index for index, mode in enumerate(MODES)}
    rank = {corner: index for index, corner in enumerate(CORNERS)}
    for mode, corner, clock, kind, count, low, high, mean in sorted(
            table, key=lambda row: (order[row[0]], row[2], rank[row[1]], row[3])):
        figure(f"clock {arguments.level} {mode} {corner} {clock} {kind}",
               f"{count} pins, insertion {low:.1f} to {high:.1f} ps, mean {mean:.1f}, spread {high - low:.1f} ps")
    return results.summary("clock tree", time.time() - start)


if __name__ == "__main__":
    sys.exit(main())
