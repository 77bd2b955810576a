Release 1.2
===========

Release 1.2 is commit 3704645. It adds the compact derivative of the top (the run record Release 1.2:
compact top) beside releases 1.0 and 1.1, whose RTL, flow and constraints rebuild them unchanged.

How it was run
--------------

The release run is ``make signoff RELEASE=1`` from a fresh clone of 3704645, placed inside the project's
folder so that sign-off's lock check compares the locked files, with an empty ``build/`` (a plain folder
in the clone) and an empty HOME, at eight threads. It ran in one go for 6,592 s on 23 December 2026. Four
DRC draws on the derivative's layout in the working build, at two threads each, ran beside its first
hour. It rebuilt both levels of release 1.0, release 1.1's ECO and the derivative, then ran four phases:
the partition's whole sign-off at the release bars with its shift power run and the own checks on
release 1.0's top; the same two on release 1.0's top with the own checks on the ECO; the ECO
configuration's whole sign-off and its shift power run; the derivative's whole sign-off, its shift power
run and the own checks on its layout.

========================== ========= ==================================================================================
step                       seconds   result
========================== ========= ==================================================================================
layouts, ECO, derivative   about 350 all synthesized, laid out, filled, streamed to GDS, with their views
quadrant                   933       SIGNOFF PASS quadrant: 30 passed; not applicable: frozen, antenna, rebuilt, levels
quadrant_shift             135       power and ir passed
own checks, release 1.0    563       4 of 4 passed: scan shift, BIST netlist simulation, flat timing, level figures
lamprey                    1,660     SIGNOFF PASS lamprey: 31 passed; not applicable: frozen, antenna, rebuilt
lamprey_shift              362       power and ir passed
own checks, ECO            563       5 of 5 passed: the same four on the ECO's layout and the four-state reset check
lamprey_drop_clear         1,825     SIGNOFF PASS lamprey-drop-clear: 32 passed; not applicable: antenna, rebuilt
lamprey_drop_clear_shift   430       power and ir passed
lamprey_compact            1,820     SIGNOFF PASS lamprey-compact: 31 passed; not applicable: frozen, antenna, rebuilt
lamprey_compact_shift      364       power and ir passed
own checks, derivative     629       5 of 5 passed: the same five on the derivative's layout and RTL copy
========================== ========= ==================================================================================

The console output of each sign-off step and of the own checks is kept in ``runs/release_1_2/``.

Layouts
-------

The final DEFs and netlists of releases 1.0 and 1.1 are byte for byte those of their release runs
(SHA-256 of release 1.0's top final DEF begins b08ba982, the partition's 3ab0509d, the top's final netlist
ad4cae73, the ECO's final DEF bfff9bfc). The scan stitching gained a setting for the derivative, which
release 1.0's levels leave unset, and their stitched databases did not change. The derivative's final DEF
(ea535445) and netlist (47f7ba25) are those of the layout that its whole run recorded.

Verdicts and figures
--------------------

All four whole runs were made with ``--release``, at which nothing may be open and the faults that need a
full layout are planted too. The three tops found the partition's release run under its name, and their
``levels`` checks passed on it. The derivative's record check compared its figures with those of its
whole run at d21caec, 20 of 20 within the bars, and its goals, die area and throughput, passed.

=============================================== ============ ============ ============ ============
figure                                          quadrant     1.0 top      1.1 ECO      1.2 compact
=============================================== ============ ============ ============ ============
verdict                                         PASS         PASS         PASS         PASS
checks passed, not applicable                   30, 4        31, 3        32, 2        31, 3
die area                                        11,221 um2   68,125 um2   68,125 um2   59,198 um2
worst setup slack, every mode and corner        +93.2 ps     +46.5 ps     +65.1 ps     +45.6 ps
worst hold slack, every mode and corner         +10.06 ps    +9.32 ps     +9.46 ps     +8.39 ps
power in the burst (estimate)                   33.51 mW     157.81 mW    157.84 mW    160.90 mW
static IR drop at that power (estimate)         0.22%        0.96%        0.96%        1.04%
power in shift (estimate)                       9.12 mW      45.96 mW     46.05 mW     46.72 mW
static IR drop in shift (estimate)              0.05%        0.27%        0.27%        0.37%
line and branch coverage                        99.3, 98.6%  99.7, 99.4%  99.7, 99.4%  99.7, 99.4%
mutants caught, all and control logic           30/30, 19/20 28/30, 16/20 28/30, 16/20 28/30, 16/20
synthesized and placed cells                    15,831,      15,423,      15,531,      15,941,
                                                18,335       19,501       19,707       20,335
clock skew, sign-off's figure                   11.7 ps      14.1 ps      14.3 ps      21.1 ps
port skew, sign-off's figure                    5.6 ps       7.1 ps       7.3 ps       6.8 ps
DRC violations on the sampled windows           0            0            0            0
faults planted and caught                       6 of 6       7 of 7       6 of 6       7 of 7
=============================================== ============ ============ ============ ============

The partition's coverage and mutant figures are higher than in release 1.0's run, since its bench gained
the BIST done-edge check and a stuck cell in each of its SRAMs after that release. The derivative's seven
faults are the four-state check's stream reset, a partition slid onto its neighbour and a window-buffer
half turned by 90 degrees (both caught by the floorplan checks), and, planted only at a release, crossed
scan heads, the memory test's fail flag tied low, the lane inputs' hold buffers taken out and a widened
channel, each caught by the own check it names. Every slack of a path that ends at an SRAM, and every
power and drop figure, rests on the placeholder SRAMs' typical-only views and the requirements' power
estimates.

Partition bench after release 1.0
----------------------------------

After release 1.0 the partition bench's ``bist`` run gained a check of the edge at which ``mbist_done``
rises, and it plants a stuck cell in each of the partition's five SRAMs alone. ``signoff run
signoff/quadrant.toml --only bench,coverage,mutants`` at commit d1c6298 then caught 30 of 30 mutants over
all modules and 19 of 20 in control logic, against 27 of 30 and 19 of 20 in the release 1.0 run. The same
bench passed on the synthesized and final netlists of the release layout (``--only gatesim``).

Survivor 95 holds the register file's BIST write enable at 1. It adds a write of the value that the same
cycle's read expects, into the word being read, and a full write of that word always follows before it
is read again, so no port can show it.

What failed or went unchecked
-----------------------------

Nothing failed, and ``signoff/pending`` is empty at 3704645. The derivative's hand-off views were not written in the release clone, but in the working
build from the same layout (``make handoff-compact``, the run record Release 1.2: compact top), and the
extra DRC draws ran there too. Not checked by any step: coupling noise, glitch power and peak shift
current, as in releases 1.0 and 1.1.
