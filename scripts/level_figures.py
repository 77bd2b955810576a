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

import netlist
from verdict import Results, figure

LEVELS = ["quadrant", "lamprey"]
QUADRANTS = 4
UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.03
SLVT_SHARE = 0.32
CHAINS = {"quadrant": 8, "lamprey": 4}
CHAIN_SPREAD = 0.10
WIDEST_CHANNEL_UM = 10.0
CORNERS = ["SS", "TT", "FF"]
CLOCK_MODES = {"quadrant": ["func"], "lamprey": ["func", "shift"]}


def run(command, environment, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, env=dict(os.environ, **environment), stdout=handle,
                                stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or re.search(r"^(Error|\[ERROR)", text, re.M):
        raise RuntimeError(f"{command[0]} failed ({result.returncode}), see {log}")
    return text


# the timing script reads each level below one folder, so links there name the partition's and the top's
def level_folders(arguments):
    folder = os.path.join(arguments.out, "levels")
    os.makedirs(folder, exist_ok=True)
    for level in LEVELS:
        link = os.path.join(folder, level)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(arguments.folders[level]), link)
    return folder


def layout(arguments, level):
    macro_lefs = {"quadrant": arguments.quadrant_lefs, "lamprey": arguments.lamprey_lefs}[level]
    text = run(["openroad", "-no_splash", "-threads", "1", "-exit", os.path.join(SCRIPTS, "level_layout.tcl")],
               {"TECH_LEF": arguments.tech_lef, "CELL_LEFS": arguments.cell_lefs, "MACRO_LEFS": macro_lefs,
                "DEF": os.path.join(arguments.folders[level], "final.def")},
               os.path.join(arguments.out, f"layout_{level}.log"))
    figures = {name: float(value) for name, value in re.findall(r"^figure (\w+) ([-\d.e]+)$", text, re.M)}
    channels = [(row, float(width), float(height), int(cells))
                for row, width, height, cells in re.findall(r"^channel (\w+) (\S+) (\S+) (\d+)$", text, re.M)]
    for name in ("cells", "slvt_cells", "tap_cells", "spare_cells", "spare_area_um2", "cell_area_um2", "core_area_um2",
                 "macro_area_um2"):
        if name not in figures:
            raise RuntimeError(f"no {name} in {os.path.join(arguments.out, f'layout_{level}.log')}")
    return figures, channels


def clocks(arguments, levels, level, corner, mode):
    macro_libs = {"quadrant": arguments.quadrant_libs, "lamprey": arguments.lamprey_libs}[level]
    text = run(["sta", "-no_splash", "-threads", "1", "-exit", os.path.join(SCRIPTS, "level_clocks.tcl")],
               {"LEVEL": level, "BUILD_DIR": levels, "CORNER": corner, "MODE": mode,
                "CONSTRAINTS": arguments.constraint_folders[level], "CELL_LIBS": arguments.libs,
                "MACRO_LIBS": macro_libs},
               os.path.join(arguments.out, f"clocks_{level}_{mode}_{corner}.log"))
    unread = re.search(r"^unread (\d+)(.*)$", text, re.M)
    spares = re.search(r"^spare (\d+)$", text, re.M)
    found = [(name, int(count), float(low), float(high), float(mean)) for name, count, low, high, mean in
             re.findall(r"^clock (\S+) registers (\d+) min (\S+) max (\S+) mean (\S+)$", text, re.M)]
    partitions = [(pin, name, float(value)) for pin, name, value in
                  re.findall(r"^partition (\S+) clock (\S+) latency (\S+)$", text, re.M)]
    return unread, spares, found, partitions


# a level's own chains, which pass through no partition; spare flops stay off them unless a metal-only change
# has wired them, which gives them a connected output
def chains(results, design, level):
    lengths = []
    for port in design.modules[level].bits("scan_out"):
        chain = netlist.trace_chain(design, level, port)
        if chain.blocks:
            continue
        if chain.start != port.replace("scan_out", "scan_in"):
            results.judge(False, f"chain {level} {port}", f"starts at {chain.start}")
        lengths.append(chain.flops)
    flops = [instance for instance in design.modules[level].instances if instance.master.startswith("SDFH")]
    spares = sum(1 for instance in flops if instance.name.startswith("spare_") and not instance.pins.get("QN"))
    used = sum(1 for instance in flops if instance.name.startswith("spare_") and instance.pins.get("QN"))
    scan_flops = len(flops) - spares
    longest = max(lengths)
    shortest = min(lengths)
    off = f", {spares} spare flops off them" if spares else ""
    off += f", {used} spare flops of a metal-only change among them" if used else ""
    results.judge(len(lengths) == CHAINS[level] and sum(lengths) == scan_flops
                  and longest - shortest <= CHAIN_SPREAD * longest, f"chains {level}",
                  f"{len(lengths)} chains of {shortest} to {longest} flops, {CHAINS[level]} planned, "
                  f"{sum(lengths)} of {scan_flops} scan flops on them{off}, "
                  f"spread {100 * (longest - shortest) / longest:.1f}% of the longest, at most {100 * CHAIN_SPREAD:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--top-dir", help="the top's layout folder (default: BUILD/lamprey)")
    parser.add_argument("--partition-dir", help="the partition's layout folder (default: BUILD/quadrant)")
    parser.add_argument("--constraints", default="constraints/lamprey", help="the top's mode constraints folder")
    parser.add_argument("--partition-constraints", default="constraints/quadrant",
                        help="the partition's mode constraints folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--libs", required=True, help="the cell liberty files of the slow corner")
    parser.add_argument("--quadrant-libs", required=True, help="the partition's sram liberty files")
    parser.add_argument("--lamprey-libs", required=True,
                        help="the top's sram liberty files and the partition's view, with CORNER for its corner")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lefs", required=True)
    parser.add_argument("--quadrant-lefs", required=True)
    parser.add_argument("--lamprey-lefs", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    results = Results()
    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    arguments.folders = {"quadrant": arguments.partition_dir or os.path.join(arguments.build, "quadrant"),
                         "lamprey": arguments.top_dir or os.path.join(arguments.build, "lamprey")}
    arguments.constraint_folders = {"quadrant": arguments.partition_constraints, "lamprey": arguments.constraints}
    try:
        levels = level_folders(arguments)
        sessions = [(level, corner, mode) for level in LEVELS for mode in CLOCK_MODES[level] for corner in CORNERS]
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            layouts = {level: pool.submit(layout, arguments, level) for level in LEVELS}
            timings = {session: pool.submit(clocks, arguments, levels, *session) for session in sessions}

            # utilization, vt share and channels of the routed layouts
            shares = []
            for level in LEVELS:
                figures, channels = layouts[level].result()
                free = figures["core_area_um2"] - figures["macro_area_um2"]
                utilization = figures["cell_area_um2"] / free
                detail = (f"{100 * utilization:.1f}% ({figures['cell_area_um2']:.0f} um2 of cells and taps over "
                          f"{free:.0f} um2 of core outside macros)")
                if level == "quadrant":
                    results.judge(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "utilization quadrant",
                                  f"{detail}, target {100 * UTILIZATION:.0f} +- {100 * UTILIZATION_TOLERANCE:.0f}%")
                else:
                    figure("utilization lamprey", f"{detail}, set by the strip's height")
                share = figures["slvt_cells"] / figures["cells"]
                shares.append((figures["slvt_cells"], figures["cells"]))
                aside = "fill, taps and spares" if figures["spare_cells"] else "fill and taps"
                results.judge(share <= SLVT_SHARE, f"slvt share {level}",
                              f"{100 * share:.1f}% ({figures['slvt_cells']:.0f} of {figures['cells']:.0f} cells, "
                              f"{aside} aside), at most {100 * SLVT_SHARE:.0f}%")
                figure(f"spare cells {level}",
                       f"{figures['spare_cells']:.0f} ({figures['spare_area_um2']:.1f} um2), "
                       f"{100 * figures['spare_cells'] / figures['cells']:.2f}% against the level's "
                       f"{figures['cells']:.0f} design cells")
                if level == "lamprey":
                    results.judge(len(channels) == 2, "channels found", f"{len(channels)} rows of two partitions")
                    for row, width, height, cells in channels:
                        results.judge(0 <= width <= WIDEST_CHANNEL_UM and cells == 0, f"channel {row}",
                                      f"{width:.2f} um wide over {height:.2f} um, {cells} cells in it, "
                                      f"at most {WIDEST_CHANNEL_UM:.0f} um")
            slvt = shares[0][0] * QUADRANTS + shares[1][0]
            cells = shares[0][1] * QUADRANTS + shares[1][1]
            results.judge(slvt / cells <= SLVT_SHARE, "slvt share die",
                          f"{100 * slvt / cells:.1f}% ({slvt:.0f} of {cells:.0f} cells of the top and four partitions)")

            # scan chains of each level in its final netlist
            paths = [os.path.join(arguments.folders[level], "final.v") for level in LEVELS]
            modules = netlist.read_modules(paths)
            libraries = arguments.libs.split() + arguments.quadrant_libs.split() + arguments.lamprey_libs.split()
            outputs = netlist.liberty_outputs([name for name in libraries if "CORNER" not in name])
            design = netlist.Design(modules, outputs)
            for level in LEVELS:
                chains(results, design, level)

            # clock insertion delay and skew at the registers, with propagated clocks on the extracted wires
            inside = {}
            for (level, corner, mode), future in timings.items():
                unread, spares, found, partitions = future.result()
                unclocked = f", {spares.group(1)} spare flops that no clock reaches aside" \
                    if spares and spares.group(1) != "0" else ""
                results.judge(unread is not None and unread.group(1) == "0" and spares is not None and found != [],
                              f"clock arrivals {level} {mode} {corner}",
                              f"{len(found)} clocks reach registers, "
                              f"{unread.group(1) if unread else 'no count of'} register clock pins unread{unclocked}")
                for name, count, low, high, mean in found:
                    figure(f"clock {level} {mode} {corner} {name}",
                           f"{count} registers, insertion {low:.1f} to {high:.1f} ps, mean {mean:.1f}, "
                           f"skew {high - low:.1f} ps")
                    if level == "quadrant" and mode == "func":
                        inside[corner] = mean
                for pin, name, value in partitions:
                    own = dict((clock, mean) for clock, _, _, _, mean in found).get(name)
                    if level == "lamprey" and mode == "func" and corner in inside and own is not None:
                        figure(f"boundary {corner} {pin}",
                               f"{name} at the pin {value:.1f} ps, the partition's registers at "
                               f"{value + inside[corner]:.1f} ps, the top's at {own:.1f} ps")
    except (RuntimeError, OSError, netlist.NetlistError, KeyError, ZeroDivisionError, ValueError) as error:
        results.judge(False, "level figures", str(error))
    return results.summary("level figures", time.time() - start)


if __name__ == "__main__":
    sys.exit(main())
