Release 1.3
===========

Release 1.3 is commit 18c48bb. It adds the 1.1 GHz grade of the compact tracker (the run record Release
1.3: 1.1 GHz grade) beside releases 1.0, 1.1 and 1.2, whose RTL, flow and constraints rebuild them
unchanged.

How it was run
--------------

The release run is ``make signoff RELEASE=1`` from a fresh clone of 18c48bb, placed inside the project's
folder so that sign-off's lock check compares the locked files, with an empty ``build/`` (a plain folder
in the clone) and an empty HOME, at eight threads. It ran in one go for 9,129 s on 23 December 2026. It
rebuilt both levels of release 1.0, release 1.1's ECO, the derivative of release 1.2 and both levels of
the grade, then ran five phases: the two partitions' whole sign-off at the release bars with their shift
power runs and the own checks on release 1.0's top; release 1.0's top with its shift run and the own
checks on the ECO; the ECO configuration with its shift run; the derivative with its shift run and own
checks; and the grade's top with its shift run and the grade's own checks.

=============================== ========= =======================================================================================
step                            seconds   result
=============================== ========= =======================================================================================
quadrant                        1,163     SIGNOFF PASS quadrant: 30 passed; not applicable: frozen, antenna, rebuilt, levels
quadrant_shift                  226       power and ir passed
quadrant_1100                   1,176     SIGNOFF PASS quadrant-1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
quadrant_1100_shift             230       power and ir passed
own checks, release 1.0         783       4 passed: scan shift, BIST netlist simulation, flat timing, level figures
lamprey                         2,013     SIGNOFF PASS lamprey: 31 passed; not applicable: frozen, antenna, rebuilt
lamprey_shift                   398       power and ir passed
own checks, ECO                 660       5 passed: the same four and the four-state reset check
lamprey_drop_clear              2,171     SIGNOFF PASS lamprey-drop-clear: 32 passed; not applicable: antenna, rebuilt
lamprey_drop_clear_shift        730       power and ir passed
lamprey_compact                 1,621     SIGNOFF PASS lamprey-compact: 31 passed; not applicable: frozen, antenna, rebuilt
lamprey_compact_shift           317       power and ir passed
own checks, derivative          548       5 passed: the same five on the derivative
lamprey_1100                    1,615     SIGNOFF PASS lamprey-1100: 31 passed; not applicable: frozen, antenna, rebuilt
lamprey_1100_shift              322       power and ir passed
own checks, grade               578       6 passed: the same five and the stream bench, on the grade
=============================== ========= =======================================================================================

The console output of each sign-off step and of the own checks is kept in ``runs/release_1_3/``.

A first release run at commit 130591c was stopped after its first phase. There the grade partition's
whole run failed two of its faults: each fault's clean run compiles the netlist simulation in sign-off's
partial copy of the build, and the copy had taken the simulation folder that release 1.0's own checks
were still writing beside it, so the compile found half of a build and stopped. The faults' checks now
run in a folder of their own (commit 18c48bb), and the release was run again from a fresh clone.

Layouts
-------

The final DEFs and netlists of releases 1.0, 1.1 and 1.2 are byte for byte those of their release runs
(SHA-256 of release 1.0's top final DEF begins b08ba982, the partition's 3ab0509d, the top's final netlist
ad4cae73, the ECO's final DEF bfff9bfc, the derivative's final DEF ea535445 and netlist 47f7ba25). The scan
stitching gained a head setting for the grade, which the released levels leave unset, and their stitched
databases did not change. The grade's final DEFs (partition 53c2b076, top 377d6e14) and netlists (df820868,
0b5b9c80) are those of the layouts that its whole runs recorded.

Verdicts and figures
--------------------

All six whole runs were made with ``--release``, at which nothing may be open and the faults that need a
full layout are planted too. The tops found their partitions' release runs under their names, the three
released tops ``quadrant`` and the grade's top ``quadrant_1100``, and their ``levels`` checks passed on
them. The grade's record checks compared its figures with those of its whole runs at bccb717.

=============================================== ============ ============ ============ ============ ============ ============
figure                                          quadrant     1.0 top      1.1 ECO      1.2 compact  1.3 quadrant 1.3 top
=============================================== ============ ============ ============ ============ ============ ============
verdict                                         PASS         PASS         PASS         PASS         PASS         PASS
checks passed, not applicable                   30, 4        31, 3        32, 2        31, 3        30, 4        31, 3
core period                                     1.0 ns       1.0 ns       1.0 ns       1.0 ns       0.909 ns     0.909 ns
die area                                        11,221 um2   68,125 um2   68,125 um2   59,198 um2   11,221 um2   59,198 um2
worst setup slack, every mode and corner        +93.2 ps     +46.5 ps     +65.1 ps     +45.6 ps     +69.8 ps     +30.0 ps
worst hold slack, every mode and corner         +10.06 ps    +9.32 ps     +9.46 ps     +8.39 ps     +10.48 ps    +9.56 ps
power in the burst (estimate)                   33.51 mW     157.81 mW    157.84 mW    160.90 mW    36.81 mW     176.97 mW
static IR drop at that power (estimate)         0.22%        0.96%        0.96%        1.04%        0.34%        1.13%
power in shift (estimate)                       9.12 mW      45.96 mW     46.05 mW     46.72 mW     9.15 mW      51.61 mW
static IR drop in shift (estimate)              0.05%        0.27%        0.27%        0.37%        0.08%        0.36%
line and branch coverage                        99.3, 98.6%  99.7, 99.4%  99.7, 99.4%  99.7, 99.4%  99.3, 98.6%  99.7, 99.4%
mutants caught, all and control logic           30/30, 19/20 28/30, 16/20 28/30, 16/20 28/30, 16/20 30/30, 19/20 27/30, 16/20
synthesized and placed cells                    15,831,      15,423,      15,531,      15,941,      16,129,      16,706,
                                                18,335       19,501       19,707       20,335       18,822       20,625
clock skew, sign-off's figure                   11.7 ps      14.1 ps      14.3 ps      21.1 ps      20.0 ps      13.2 ps
port skew, sign-off's figure                    5.6 ps       7.1 ps       7.3 ps       6.8 ps       3.9 ps       4.0 ps
DRC violations on the sampled windows           0            0            0            0            0            0
faults planted and caught                       6 of 6       7 of 7       6 of 6       7 of 7       6 of 6       8 of 8
=============================================== ============ ============ ============ ============ ============ ============

The grade partition's six faults are a register file slid onto a bank and turned by 90 degrees and crossed
scan heads in placement (each caught by the floorplan checks), and, planted only at a release, crossed
scan heads in the netlist, the memory test's fail flag tied low and gates moved to SLVT, each caught by
the own check it names. The grade top's eight are the four-state check's stream reset and the stream
bench's early ``tlast`` on the grade's RTL copy, a partition slid onto its neighbour and a window-buffer
half turned (floorplan checks), and, planted only at a release, crossed scan heads, the fail flag tied
low, the lane inputs' hold buffers taken out and a widened channel. Every slack of a path that ends at an
SRAM, and every power and drop figure, rests on the placeholder SRAMs' typical-only views and the
specification's power estimates.

What failed or went unchecked
-----------------------------

Nothing failed in this run, and ``signoff/pending`` is empty at 18c48bb. The grade's hand-off views and
their reading at TT and FF, and the four extra DRC draws at each grade level, were made in the working
build from the same layouts (the run record Release 1.3: 1.1 GHz grade), not in the release clone. The
grade's stream bench counts toward coverage and mutants only outside a release, so in this run it ran
among the grade's own checks. Not checked by any step: coupling noise, glitch power, peak shift current and
the synchronizers' MTBF.
