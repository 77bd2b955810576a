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

from verdict import Results

MODES = ["func", "bist", "capture", "shift"]
CORNERS = ["SS", "FF"]
FIGURES = {
    "setup": r"^worst slack max (\S+)$",
    "hold": r"^worst slack min (\S+)$",
    "setup_tns": r"^tns max (\S+)$",
    "hold_tns": r"^tns min (\S+)$",
    "unannotated": r"^unannotated drivers with loads (\S+)$",
}


# the timing script reads each level below one folder, so links there name the partition's and the top's
def level_folders(arguments, partition_dir, top_dir):
    folder = os.path.join(arguments.out, "levels")
    os.makedirs(folder, exist_ok=True)
    for level, source in (("quadrant", partition_dir), ("lamprey", top_dir)):
        link = os.path.join(folder, level)
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(source), link)
    return folder


def session(arguments, levels, mode, corner):
    out = os.path.join(arguments.out, mode, corner)
    os.makedirs(out, exist_ok=True)
    environment = dict(os.environ, BUILD_DIR=levels, MODE=mode, CORNER=corner, OUT_DIR=out,
                       CONSTRAINTS=arguments.constraints, CELL_LIBS=arguments.libs, MACRO_LIBS=arguments.macro_libs)
    log = os.path.join(out, "sta.log")
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(["sta", "-no_splash", "-threads", "1", "-exit",
                                 os.path.join(SCRIPTS, "flat_timing.tcl")],
                                env=environment, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    figures = {}
    for name, pattern in FIGURES.items():
        found = re.findall(pattern, text, re.M)
        try:
            figures[name] = float(found[0]) if len(found) == 1 else None
        except ValueError:
            figures[name] = None
    problems = [line for line in text.splitlines()
                if re.match(r"(Error|\[ERROR)", line) or (line.startswith("Warning") and ".sdc" in line)]
    if result.returncode != 0:
        problems.append(f"sta exited with {result.returncode}")
    return mode, corner, figures, problems, log, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--top-dir", help="the top's layout folder (default: BUILD/lamprey)")
    parser.add_argument("--partition-dir", help="the partition's layout folder (default: BUILD/quadrant)")
    parser.add_argument("--constraints", default="constraints/lamprey", help="the top's mode constraints folder")
    parser.add_argument("--out", required=True)
    parser.add_argument("--libs", required=True, help="the cell liberty files of the slow corner, space separated")
    parser.add_argument("--macro-libs", required=True, help="the srams' liberty files, space separated")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    results = Results()
    start = time.time()
    top_dir = arguments.top_dir or os.path.join(arguments.build, "lamprey")
    partition_dir = arguments.partition_dir or os.path.join(arguments.build, "quadrant")
    needed = [os.path.join(folder, name) for folder in (partition_dir, top_dir)
              for name in ("final.v", "final_slow.spef", "final_fast.spef")]
    needed += [os.path.join(arguments.constraints, mode + ".sdc") for mode in MODES]
    missing = [path for path in needed if not os.path.exists(path)]
    if missing:
        results.judge(False, "flat timing", f"missing {' '.join(missing)}")
        return results.summary("flat timing", time.time() - start)

    levels = level_folders(arguments, partition_dir, top_dir)
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        sessions = list(pool.map(lambda pair: session(arguments, levels, *pair),
                                 [(mode, corner) for corner in CORNERS for mode in MODES]))
    for mode, corner, figures, problems, log, seconds in sessions:
        if figures["unannotated"] != 0:
            problems.append(f"{figures['unannotated']} loaded drivers without parasitics")
        for check in ("setup", "hold"):
            slack = figures[check]
            tns = figures[check + "_tns"]
            detail = f"worst slack {slack} ps, tns {tns} ps" if slack is not None else f"no slack in {log}"
            if problems:
                detail += f"; {problems[0]}"
            results.judge(slack is not None and tns is not None and slack >= 0 and not problems,
                          f"flat {check} {mode} {corner}", f"{detail} ({seconds:.0f} s)")
    return results.summary("flat timing", time.time() - start)


if __name__ == "__main__":
    sys.exit(main())
