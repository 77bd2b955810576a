Release 1.2: compact top
========================

The compact top is release 1.1's function on a smaller die. Its window buffer is built of two 256x64
SRAMs, so every top macro stands 42 um high and the strip between the two rows of quadrants comes down
from release 1.0's 97.2 um to 56.16 um. The partition is release 1.0's, reused as built. The
specification's section Compact top derives the outline, and the design review's section Review of the
compact top lists the faults that were found in the plan and how each was fixed.

.. image:: ../doc/figures/lamprey_compact.png
   :width: 360
   :alt: the derivative's routed top, four partitions around a strip of five SRAMs

The picture is drawn by ``make pictures`` from the final DEF of the layout below (flow at commit
3704645). From west to east the strip holds the lane FIFOs, the two map buffers facing each other across
the gather channel, the middle of the strip, the saliency map back to back with the window buffer's low
half, the two window-buffer halves facing each other across the stream channel, and the stream and
register port.

How it is built
---------------

The derivative's function, ports, registers, clocks, modes and targets are release 1.1's, drop count
clear included, and its top module is still ``lamprey``, so its views replace release 1.1's at the chip.
Its RTL change is the patch ``derivative/rtl.patch``, which make applies to a copy of the RTL after
release 1.1's patches, so ``rtl/`` and ``eco/`` stay as released. Its layout is a level of its own,
``lamprey_compact``, with its settings and floorplan in ``flow/lamprey_compact/`` beside release 1.0's,
which are unchanged (``make compact-layout``). It reads release 1.0's top constraints through the link
``constraints/lamprey_compact``. Its sign-off configuration is ``signoff/lamprey_compact.toml`` with the
locked limits of ``signoff/lamprey_compact.limits.toml``. ``make own-checks-compact`` runs the own checks
on its layout, and ``make handoff-compact`` writes its views (the integration notes, section Release 1.2).

Floorplans
----------

Four outlines were laid out and judged at global routing before the last one was finished and signed
off. Overflow is the count of gcell edges over capacity after the repair at global routing. The layouts
marked with an asterisk ran at three threads and served only to compare the outlines.

========================= =========== ========== ========================================================
outline                   die (um2)   overflow   result
========================= =========== ========== ========================================================
strip 54 um               58,728      113        routed clean, SS setup +62.7 ps, but flat hold -7.1 ps
                                                 at FF and a synchronizer stage at a chain's end
strip 54 um, gather       58,728      38         \*
channel 30 um
strip 56.16 um            59,198      1          \*
strip 56.16 um, gather    59,198      35         \*
channel 30 um
strip 56.16 um, macro     59,198      6          routed clean, SS setup +54.7 ps, FF hold +10.1 ps
row on the M4 pitch
final, chains and ready   59,198      4          routed clean, sign-off's setup +45.6 ps and hold
hold allowance                                   +8.4 ps
========================= =========== ========== ========================================================

The first layout, with 6 um between the macro row and each row of quadrants as in release 1.0, left 113
edges one to three tracks over capacity after global routing, in the band under map buffer 1 and on M6
over it. There the gather's wires cross from its channel to the middle of the strip, and over a macro only
M6 runs horizontally. Detailed routing cleared them, but a layout should start detailed routing with
none. A wider gather channel moved logic out of the middle and left 38, while one more step of the row
grid on each side of the macros left one. The first 56.16 um layout failed in detailed routing, with no
access point on 695 SRAM pins: the macro row's bottom edge at y = 115.08 um put the SRAM pins between M4
tracks. The floorplan now puts it on the M4 pitch (115.056 um).

The first layout also failed two of sign-off's and the project's checks:

- The crossing check refused the first stage of the clear acknowledge's synchronizer in lane FIFO 0,
  because the stitching had made it the last flop of top chain 2, so it drove ``scan_out[2]`` besides its
  second stage. The stitching now takes a list of flops that never end a chain, and the derivative names
  the synchronizers' first stages (release 1.0's chains are unchanged).
- Flat timing across the hierarchy failed hold at FF in the functional and BIST modes, -7.1 ps from
  ``m_axis_tready``. The port budgets count from the register whose clock arrives nearest the mean, and in
  the flat reading that was a partition register whose clock arrives 23 ps earlier than the top's
  reference. The ECO stage now repairs that input's hold as if its budget began 15 ps earlier. A 25 ps
  allowance was tried first and took setup at SS from +31 to +11 ps, since the same input starts the
  worst setup path into the window buffer's address.

Strip and congestion
--------------------

The top's own cells and taps cover 3,454 um2 of the 7,765 um2 of core outside its macros, 44.5%, against
about a fifth in release 1.0 (level figures on the final layout). The placement's floorplan check counts
3,266 um2 over 8,662 um2, 37.7%, since it leaves the macros' halos in the free area. Global routing ended
with four edges one track over capacity, all in the band north of map buffer 1 at x = 70 um (capacity 19
to 25 tracks, usage one more), against two in release 1.0. Detailed routing ended with no violation, and
the ECO stage added 20 cells and rerouted 40 nets for hold in the test modes at FF.

Against releases 1.0 and 1.1
----------------------------

The figures below come from the whole sign-off of each layout. Release 1.0's and 1.1's are those of the
release 1.1 run (the run record Release 1.1). The derivative's are from its whole run with ``--record``
on the layout of commit 3704645's flow, which recorded them in ``runs/signoff.csv``.

=============================================== ================== ================== ==================
figure                                          1.0                1.1 (ECO)          1.2 (compact)
=============================================== ================== ================== ==================
die                                             217.512 x 313.2 um 217.512 x 313.2 um 217.512 x 272.16 um
die area                                        68,125 um2         68,125 um2         59,198 um2
strip height                                    97.2 um            97.2 um            56.16 um
SRAMs at the top, in all                        4, 24              4, 24              5, 25
synthesized and placed cells of the top         15,423, 19,501     15,531, 19,707     15,941, 20,335
cell area of the top                            3,318 um2          3,346 um2          3,392 um2
wire length of the top                          256,252 um         265,789 um         224,280 um
worst setup slack, every mode and corner        +46.5 ps           +65.1 ps           +45.6 ps
worst hold slack, every mode and corner         +9.32 ps           +9.46 ps           +8.39 ps
power in the burst (estimate)                   157.81 mW          157.84 mW          160.90 mW
static IR drop at that power (estimate)         0.96% (6.75 mV)    0.96% (6.75 mV)    1.04% (7.30 mV)
power in shift (estimate)                       45.96 mW           46.05 mW           46.72 mW
static IR drop in shift (estimate)              0.27% (1.86 mV)    0.27% (1.86 mV)    0.37% (2.62 mV)
clock skew, sign-off's figure                   14.1 ps            14.3 ps            21.1 ps
port skew, sign-off's figure                    7.1 ps             7.3 ps             6.8 ps
SLVT share of the top's cells                   1.5%               1.5%               1.5%
top chains                                      4 of 1,228         1,228 to 1,254     4 of 1,236
=============================================== ================== ================== ==================

The derivative's top synthesizes to 410 more cells than release 1.1's patched RTL, with the same 4,944
flops. The run record Release 1.3: 1.1 GHz grade, section Cell count of release 1.2, explains them by
module. Its burst power is 3.1 mW higher, of which 2.4 mW is the two halves' estimate against 2.0 mW for the 256x128 macro. The drop rose by
0.08 and 0.10 points, less than the plan's estimate of a fifth, and stays well inside the top's 2.0% share.
The worst setup path runs from ``m_axis_tready`` into the window buffer's address, as in release 1.0. The
worst hold, +8.4 ps in capture and shift at FF, lies 1.7 ps below the flow's own figure for those modes
(+10.1 ps), so below the flow's 10 ps margin, as release 1.0's +9.32 ps did.

Own checks and hand-off
-----------------------

``make own-checks-compact`` on the final layout passed all five checks. Some of their lines::

  PASS chains lamprey: 4 chains of 1236 to 1236 flops, 4 planned, 4944 of 4944 scan flops on them, spread 0.0% of the longest, at most 10%
  FIGURE utilization lamprey: 44.5% (3454 um2 of cells and taps over 7765 um2 of core outside macros), set by the strip's height
  PASS channel north: 9.72 um wide over 108.00 um, 0 cells in it, at most 10 um
  PASS slvt share die: 1.2% (1164 of 93675 cells of the top and four partitions)
  PASS flat hold func FF: worst slack 9.3 ps, tns 0.0 ps
  PASS flat setup func SS: worst slack 36.837 ps, tns 0.0 ps

The scan shift simulation shifted all 36 top chains and the partitions' 8, the BIST netlist simulation
ran the memory test on all 25 SRAMs and caught a stuck bit planted in each, one window-buffer half at a
time, and the four-state reset check passed on the derivative's RTL copy. The top's clock reaches its
registers with 20.7 ps of spread at SS (333.5 to 354.2 ps), and the partitions' registers lie 1.3 to
3.7 ps from the top's mean.

``make handoff-compact`` wrote the derivative's views under ``handoff/lamprey_compact/``, and each of its
four mode constraints, read alone at SS, gave the worst slacks of the mode's own constraints (setup 31.1
and hold 35.3 ps in the functional and BIST modes, 223.4 and 35.3 ps in capture and shift, in the flow's
own timer). ``make handoff-corners-compact`` read them at TT and FF beside each mode's own constraints.
Capture and shift agree at both corners. In the functional and BIST modes the port slacks differ by up to
10.4 ps (setup to the outputs at TT, 283.0 against 293.4 ps), and on the optimistic side by at most
2.0 ps (setup from the inputs at FF, 240.4 against 238.3 ps). The worst hold at FF moves from 9.75 to
9.82 ps, 0.07 ps optimistic, since the written files keep the slow corner's reference register.

Continuous integration
----------------------

``make ci`` on a clean clone of 517c68e with an empty HOME, with nothing else running, passed 11 of 11
steps in 634 s. The derivative's new step, its design, bench, coverage and mutants on the RTL copy, took
615 s beside the ECO's step (627 s) and release 1.0's top (519 s). The steps run side by side, so the
whole stays near ten minutes. Before the derivative, a clean clone of b7eab1b passed 10 of 10 steps in
562 s.

What failed or went unchecked
-----------------------------

- The whole sign-off that recorded the figures failed one fault, ``window_half_turned``: the floorplan
  check found the turned SRAM, but its log, which make shows only by its last lines, did not print the
  orientation failure. The fault's command now prints the check's failures, and a run of the faults
  group passed 3 of 3.
- The first layout's whole sign-off was judged from a folder that a second, mistaken run of the same
  configuration wrote into at the same time, so its levels and faults results are not used here. Its
  crossing failure is the one above, and its power check refused the 256x128 macro's power, which the
  derivative's configuration no longer lists.
- The SRAMs are the kit's placeholders, so the power, the drop and every slack at an SRAM are estimates,
  as in release 1.0.
- DRC covers sampled windows: 124 of the die's 616 in the whole run. Four more draws of the same size on
  the final layout (``signoff run signoff/lamprey_compact.toml --only drc --seed N`` for N = 2 to 5) passed
  with no judged marker, and counted 198,656 to 200,306 markers in the rules that stock blocks break too.
  Which windows the draws share is not known, so part of the die may be unchecked by the deck.
- The top has 20,335 placed cells against the requirements' estimate of 16,000, and the whole design
  93,675 against about 112,000, as in release 1.0.
