Release 1.4
===========

Release 1.4 is commit 9973cc8. It adds the spare levels ``quadrant_spare`` and ``lamprey_spare``, the
1.1 GHz grade laid out again with spare groups and with the mends of four RTL defects and the timing of
``scan_en`` (the run records Release 1.4: spare base and Release 1.4: mends), beside releases 1.0 to 1.3,
whose RTL, flow and constraints rebuild them unchanged.

How it was run
--------------

The release run is ``make signoff RELEASE=1`` from a fresh clone of 9973cc8, placed inside the project's
folder so that sign-off's lock check compares the locked files, with an empty ``build/`` (a plain folder in
the clone) and an empty HOME, at eight threads. It ran in one go for 11,267 s on 24 December 2026. It
rebuilt both levels of release 1.0, release 1.1's ECO, the derivative of release 1.2, both levels of the
grade and both spare levels, then ran six phases: the two released partitions' whole sign-off with their
shift power runs and the own checks on release 1.0's top; release 1.0's top with its shift run and the
own checks on the ECO; the ECO configuration and the spare partition with their shift runs; the
derivative with its shift run and own checks; the grade's top with its shift run and own checks; and the
spare top with its shift run and own checks.

=============================== ========= =======================================================================================
step                            seconds   result
=============================== ========= =======================================================================================
quadrant                        1,119     SIGNOFF PASS quadrant: 30 passed; not applicable: frozen, antenna, rebuilt, levels
quadrant_shift                  240       power and ir passed
quadrant_1100                   1,160     SIGNOFF PASS quadrant-1100: 30 passed; not applicable: frozen, antenna, rebuilt, levels
quadrant_1100_shift             236       power and ir passed
own checks, release 1.0         705       4 passed, rate check failed (800.2 events a kcycle)
lamprey                         1,901     SIGNOFF PASS lamprey: 31 passed; not applicable: frozen, antenna, rebuilt
lamprey_shift                   373       power and ir passed
own checks, ECO                 663       5 passed, rate check failed (800.2)
lamprey_drop_clear              2,072     SIGNOFF PASS lamprey-drop-clear: 32 passed; not applicable: antenna, rebuilt
lamprey_drop_clear_shift        467       power and ir passed
quadrant_spare                  1,368     SIGNOFF PASS quadrant-spare: 30 passed; not applicable: frozen, antenna, rebuilt, levels
quadrant_spare_shift            172       power and ir passed
lamprey_compact                 1,726     SIGNOFF PASS lamprey-compact: 31 passed; not applicable: frozen, antenna, rebuilt
lamprey_compact_shift           346       power and ir passed
own checks, derivative          583       5 passed, rate check failed (800.2)
lamprey_1100                    1,831     SIGNOFF PASS lamprey-1100: 31 passed; not applicable: frozen, antenna, rebuilt
lamprey_1100_shift              348       power and ir passed
own checks, grade               629       6 passed, rate check failed (800.2)
lamprey_spare                   1,918     SIGNOFF PASS lamprey-spare: 31 passed; not applicable: frozen, antenna, rebuilt
lamprey_spare_shift             369       power and ir passed
own checks, spare levels        1,164     11 passed: the grade's seven with the rate check, the write buffer and defect benches,
                                          the spare check and the coupling screen of both levels
=============================== ========= =======================================================================================

The console output of each sign-off step and of the own checks is kept in ``runs/release_1_4/``.

Layouts
-------

The final DEFs and netlists of releases 1.0 to 1.3 are byte for byte those of their release runs (SHA-256
of release 1.0's top final DEF begins b08ba982, the partition's 3ab0509d, the top's final netlist
ad4cae73, the ECO's final DEF bfff9bfc, the derivative's final DEF ea535445 and netlist 47f7ba25, the
grade's final DEFs 53c2b076 and 377d6e14 and netlists df820868 and 0b5b9c80). The spare levels' final
DEFs (partition ae20733b, top 9998a408) and netlists (9315bb02, 07c95ef8) are those of the layouts that
their whole runs recorded (run 23).

Verdicts and figures
--------------------

All eight whole runs were made with ``--release``. The tops found their partitions' release runs under
their names, and their ``levels`` checks passed on them. The spare levels' record checks compared their
figures with those of their whole runs at aa53670.

=============================================== ============== ==============
figure                                          1.4 quadrant   1.4 top
=============================================== ============== ==============
verdict                                         PASS           PASS
checks passed, not applicable                   30, 4          31, 3
core period                                     0.909 ns       0.909 ns
die area                                        11,221 um2     59,198 um2
worst setup slack, every mode and corner        +57.9 ps       +29.2 ps
worst hold slack, every mode and corner         +11.91 ps      +8.73 ps
power in the burst (estimate)                   36.72 mW       176.67 mW
static IR drop at that power (estimate)         0.24%          1.12%
power in shift (estimate)                       9.14 mW        51.48 mW
static IR drop in shift (estimate)              0.05%          0.40%
line and branch coverage                        99.3, 98.6%    99.5, 99.2%
mutants caught, all and control logic           30/30, 17/20   27/30, 17/20
synthesized cells                               16,188         16,251
clock skew, sign-off's figure                   13.9 ps        15.0 ps
port skew, sign-off's figure                    7.6 ps         7.9 ps
DRC violations on the sampled windows           0              0
faults planted and caught                       7 of 7         11 of 11
=============================================== ============== ==============

The figures of releases 1.0 to 1.3 equal those of their release runs (the run record Release 1.3). The
top's worst setup is the change of ``scan_en`` into partition 0 in capture, and its worst in func is
+70.9 ps. Every slack of a path that ends at an SRAM, and every power and drop figure, rests on the
placeholder SRAMs' typical-only views and the specification's power estimates.

What failed or went unchecked
-----------------------------

The rate check, an own check of every top, failed on releases 1.0 to 1.3 as ``signoff/pending`` lists
it: each of those tops takes 800.2 events a kcycle into one quadrant with the banks rotating, and drops
744 of 4,000 words. Their layouts are kept, and release 1.4 mends the cause.

The spare levels' defect benches ran among their own checks with the tests of 9973cc8. The partition
test ``schedule`` came later (commit 7b63cfe) and runs on the same RTL. The hand-off views of the spare
levels and their reading at TT and FF were made in the working build from the same layouts, not in the
release clone. Not checked by any step: glitch power, peak shift current, the synchronizers' MTBF, and a
simulation that switches ``scan_en`` between shift and capture.
