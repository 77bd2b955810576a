Release 1.0
===========

Release 1.0 is commit 690df24. It holds the RTL frozen at eeec7e3, the last commit that changed
``rtl/``, the bench and SRAM models of f933304, and the flow of the closure at 54d7245. The SRAM models
changed once after the freeze, at f933304, so that the top bench can plant a stuck cell for its memory
test, and with no cell planted they behave as before. Coverage has been judged in CI since the freeze.
The release's only change from the closure commits is that ``make signoff`` takes ``RELEASE=1``, which
runs each level's whole sign-off at the release bars.

.. image:: ../doc/figures/lamprey.png
   :width: 360
   :alt: release 1.0's routed top, four partitions around the centre strip

The picture is drawn by ``make pictures`` from the top's final DEF that this run signed off.

How it was run
--------------

The release run is ``make signoff RELEASE=1`` from a fresh clone of 690df24, placed inside the project's
folder so that sign-off's lock check compares the locked files, with an empty ``build/`` on the cache
disk and eight threads. It ran in one go for 6,160 s, on 22 December 2026. No other layout or
sign-off ran beside it; the hand-off constraint measurement (single-thread timing sessions on the
closure build) and the clock measurement of its own top (four timing sessions, reading files only) did. The steps were the layouts of both levels to GDS with their views, the whole
sign-off of the partition at the release bars, its shift power run, the same two at the top, and the
project's own checks.

=============== ========= ===================================================================================
step            seconds   result
=============== ========= ===================================================================================
layouts         378       both levels synthesized, laid out, filled, streamed to GDS, with their views
quadrant        1,611     SIGNOFF PASS quadrant: 30 passed; not applicable: frozen, antenna, rebuilt, levels
quadrant_shift  238       power and ir passed
lamprey         2,605     SIGNOFF PASS lamprey: 31 passed; not applicable: frozen, antenna, rebuilt
lamprey_shift   519       power and ir passed
own checks      809       scan shift simulation, BIST netlist simulation, flat timing and level figures
                          passed
=============== ========= ===================================================================================

The console output of each sign-off step is kept beside this record (``signoff_quadrant.log``,
``signoff_quadrant_shift.log``, ``signoff_lamprey.log`` and ``signoff_lamprey_shift.log``).

Layouts
-------

The final DEF, the synthesized netlist and the final netlist of each level were byte for byte those of
the closure run (run 7), so the release judged the layouts that closure signed off, rebuilt from committed
files alone. The GDS files have the same records in the same order, and differ only in the dates of the
library and structure headers (record by record, 184 header records at the partition and 244 at the top).

Verdicts and figures
--------------------

Both whole runs were made with ``--release``, at which nothing may be open and the faults that need a
full layout are planted too. The top's run found the partition's release run under the partition's
name, and its ``levels`` check passed on it.

=============================================== ================== ==================
figure                                          quadrant           lamprey
=============================================== ================== ==================
verdict                                         SIGNOFF PASS       SIGNOFF PASS
checks passed, not applicable                   30, 4              31, 3
worst setup slack, every mode and corner        +93.2 ps           +46.5 ps (estimate)
worst hold slack, every mode and corner         +10.06 ps          +9.32 ps
power in the burst (estimate)                   33.51 mW           157.81 mW
static IR drop at that power (estimate)         0.22%              0.96%
power in shift (estimate)                       9.12 mW            45.96 mW
static IR drop in shift (estimate)              0.05%              0.27%
line and branch coverage                        98.2%, 97.1%       99.7%, 99.4%
mutants caught, all and control logic           27 of 30, 19 of 20 28 of 30, 16 of 20
synthesized and placed cells                    15,831, 18,335     15,423, 19,501
die area                                        11,221 um2         68,125 um2
clock skew, sign-off's figure                   11.7 ps            14.1 ps
port skew, sign-off's figure                    5.6 ps             7.1 ps
DRC violations on the sampled windows           0 of 36 windows    0 of 141 windows
faults planted and caught                       6 of 6             7 of 7
record check against the recorded figures       17 of 17           20 of 20
=============================================== ================== ==================

The top's worst setup path ends at the window buffer's SRAM. The power and drop figures count each SRAM at its Liberty power plus the requirements' estimate, and
every slack of a path that ends at an SRAM uses the SRAMs' typical-only timing view, so those figures are
estimates. The partition's power enters the top's power configurations as the figure of its own recorded
run (33.51 mW in the burst and 9.12 mW in shift), which the partition's record check holds within 2%.

Faults
------

Each ``[[fault]]`` was planted in a copy of the project, and the command that passes without it failed
with the message that the entry states:

======================================= ======== ========================== ======================================================
fault                                   level    command                    message
======================================= ======== ========================== ======================================================
``regfile_slid_onto_bank``              quadrant ``make check-quadrant``    FAIL macros: u_pool_map.u_regfile.u_ram overlaps
``regfile_turned_r90``                  quadrant floorplan check            FAIL orientation u_pool_map.u_regfile.u_ram: R90
``scan_heads_crossed_in_placement``     quadrant floorplan check            FAIL chain 0
``scan_heads_crossed_in_netlist``       quadrant scan shift simulation      FAIL shift quadrant chain 0
``memory_test_fail_flag_tied_low``      quadrant BIST netlist simulation    FAIL stuck bit
``gates_on_slvt``                       quadrant level figures              FAIL slvt share quadrant
``stream_valid_without_reset``          lamprey  ``make xcheck``            XCHECK stream control is unknown
``partition_slid_onto_neighbour``       lamprey  ``make check-lamprey``     FAIL macros: u_quadrant1 overlaps u_quadrant0
``partition_not_mirrored``              lamprey  ``make check-lamprey``     FAIL orientation u_quadrant1: R0, planned MY
``top_scan_heads_crossed``              lamprey  scan shift simulation      FAIL shift top chain 0
``top_memory_test_fail_flag_tied_low``  lamprey  BIST netlist simulation    FAIL stuck bit
``lane_hold_buffers_lost``              lamprey  flat timing                FAIL flat hold func FF
``channel_widened``                     lamprey  level figures              FAIL channel north
======================================= ======== ========================== ======================================================

Seven of them (the last three of the partition's and the last four of the top's in the order of the
configuration) need a routed layout and ran here for the first time at the release bars. Before, they had
run only in ``--only faults`` runs in a scratch copy.

Own checks
----------

``make own-checks`` ran on the release run's layouts, and every check passed. Some of their lines::

  PASS chains quadrant: 8 chains of 440 to 441 flops, 8 planned, 3524 of 3524 scan flops on them, spread 0.2% of the longest, at most 10%
  PASS chains lamprey: 4 chains of 1228 to 1228 flops, 4 planned, 4912 of 4912 scan flops on them, spread 0.0% of the longest, at most 10%
  PASS shift top chain 35: 1050 bits after 442 cycles, inverted
  PASS stuck bit 24 at 1 in u_quadrant3.u_pool_map.u_regfile.u_ram: done 1 after 2826 cycles, fail 1, quadrants fail 1000
  PASS flat setup func SS: worst slack 47.119 ps, tns 0.0 ps (216 s)
  PASS flat hold capture FF: worst slack 9.811 ps, tns 0.0 ps (116 s)
  PASS utilization quadrant: 57.3% (2791 um2 of cells and taps over 4873 um2 of core outside macros), target 56 +- 3%
  PASS slvt share die: 1.5% (1386 of 92841 cells of the top and four partitions)
  PASS channel north: 9.72 um wide over 108.00 um, 0 cells in it, at most 10 um

The scan shift simulation shifted all 8 chains of the partition and all 36 of the top, and the BIST
netlist simulation passed on all 24 SRAMs and caught a stuck bit planted in each of them.

The top's clock tree was measured on the same build with ``scripts/clock_tree.py``, in every mode at SS,
TT and FF. The phase-0 registers in shift lie within 18.0 ps at SS (355.2 to 373.2 ps) and 12.0 ps at FF
(209.6 to 221.6 ps), the same as on the closure layout (the run record Phase-0 clock tree of the top).

Hand-off views
--------------

``make handoff`` then ran on the release build, in the same clone. It wrote the GDS, LEF, Liberty at the
three corners, netlist, parasitics and the four modes' constraints of both levels, and each of the eight
constraint files passed its check against the mode's own constraints at the slow corner. The constraint
files, the LEF and the Liberty views are byte for byte those written from the closure build, on which the
run record Hand-off constraints at the typical and fast corners measured the other corners.

More DRC windows
----------------

On the release build, ``signoff run ... --only drc --seed N`` drew four more samples at each level
(seeds 2 to 5), each the size of the whole run's sample, 36 windows at the partition and 141 at the top.
All eight passed with no judged marker. Markers in the rules that stock blocks break too numbered 28,586
to 30,214 at the partition and 218,530 to 223,232 at the top. Which windows the draws share is not
reported, so the part of each die that the deck has seen is not known.

What was not checked, or only in part
-------------------------------------

The reports' notes, in short:

- Not applicable: ``frozen`` (no ECO freeze is configured), ``antenna`` (the kit has no antenna rules),
  ``rebuilt`` (no committed view is compared with a rebuilt one), and at the partition ``levels`` (it
  holds no hardened block).
- DRC ran on sampled windows, 36 of 121 at the partition and 141 of 704 at the top, and on four more
  draws of each size after the run. Markers in rules that stock blocks break too are not judged (25,005
  at the partition, 223,537 at the top, in the whole runs).
- The SRAMs are black boxes with no layout. DRC and LVS took them as their LEF pins, and their timing,
  power and the drop that includes them are estimates.
- LVS traced metal and vias to the cells' pins and extracted no device, since the kit has no LVS deck.
  At the top, the partitions were traced to their pins only.
- At the top, timing through the partitions is taken from their Liberty views, and flat timing is the
  project's own check.
- Equivalence and the RTL-to-netlist comparison hold ``scan_en`` at 0 and leave the scan outputs out,
  which the scan shift simulation covers.
- Crossings are found by structure. The shift mode was not searched, since it only shifts chains, and
  the crossings listed with a reason in the configuration were not verified.
- Power leaves out glitch power, since activity comes from a simulation without cell delays. The drop is
  static.
- Coupling noise is not analyzed by any check here, and the layout tool's noise cure is off.
- Peak shift current is not analyzed by any check here.
- Fanout is limited by neither the Liberty files nor the constraints.

Nothing failed, and ``signoff/pending`` is empty at 690df24.

Continuous integration
----------------------

``make ci`` on a clean clone of 690df24 took 626 s, against the goal of about 20 minutes.

