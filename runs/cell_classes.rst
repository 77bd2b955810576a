Cell classes of the top
=======================

The top's synthesized netlist has 15,466 cells. The routed top of the flow at 5831117 had 25,267 cells
beside its 3,005 taps and end caps, and 28,272 with them, fill aside. ``scripts/cell_classes.tcl``
sorts the cells of each stage's database by the names that the flow's steps give them and counts
each class with its area::

  BUILD_DIR=build/lamprey TECH_LEF=... CELL_LEFS=... MACRO_LEFS=... openroad -exit scripts/cell_classes.tcl

======================= ================================================= ==============================
class                   names                                             step
======================= ================================================= ==============================
taps and ties           ``TAP*``, ``PHY*``, tie cells                     floorplan, synthesis
clock tree              ``clkbuf*``, ``clkload*``, gate root buffers       clock tree
hold repair             ``hold*``                                         every hold repair
port buffers            ``input*``, ``output*``                           port buffering before the tree
setup and design repair ``rebuffer*``, ``remap*``, ``split*``,            timed placement, every setup
                        ``load_slew*``, ``max_length*``, ``wire*``,       and design repair
                        ``clone*``
logic                   all others but macros and fill                    synthesis, resized by repairs
======================= ================================================= ==============================

Cells and area by stage
-----------------------

Counts, with the area in um2 below them. Before is the flow at 5831117, after is the flow with the
phase-0 clock tree (see the run record Phase-0 clock tree of the top), and the last column adds the
router-stage change described below, which is not part of the flow.

======================= ========== ========== ========== ========== ============
class                   floorplan  placed     final,     final,     final, no
                                              before     after      noise cure
======================= ========== ========== ========== ========== ============
taps and ties           3,007      3,017      3,017      3,017      3,017
                        88         88         88         88         88
clock tree              0          0          196        232        232
                        0          0          48         57         57
hold repair             0          0          2,897      1,085      1,083
                        0          0          267        88         88
port buffers            0          0          379        379        379
                        0          0          29         29         29
setup and design repair 0          2,565      6,323      6,013      2,206
                        0          229        511        491        189
logic                   15,464     15,460     15,460     15,218     15,218
                        2,581      2,947      2,945      2,922      2,923
all                     18,471     21,042     28,272     25,944     22,135
                        2,668      3,264      3,888      3,675      3,373
======================= ========== ========== ========== ========== ============

By stage, the setup and design repair of the flow after the clock tree fix grows as follows: 2,565 at
placement (2,350 of them from timed global placement), 2,205 after the clock tree, where setup repair
took some out again, and 6,013 after global routing.

Largest class
-------------

The design repair at global routing added 3,758 buffers on 3,644 nets before the fix and 3,807 after
it, all named ``load_slew*``. It found one net over a slew limit, 30 long wires and none over a
capacitance limit. The rest are the layout tool's own cure against coupling noise: it sharpens the
edges of nets that end at a hardened block or run over or among them, and it picked 3,970 of the top's
22,500 nets for that. Sign-off limits slew, capacitance and fanout by Liberty and the constraints only,
and checks no coupling noise. Of the 3,796 ``load_slew*`` buffers in the database before the fix, 3,609
drove standard cells alone and 1,781 drove nets shorter than 20 um.

With that cure turned off for the global-route stage, the same flow added one buffer there. Setup and
hold were then still met in every mode and corner by sign-off's slack check, and its clocks and
electrical checks passed:

================================= ============ ================
figure                            after        no noise cure
================================= ============ ================
cells, fill aside                 25,944       22,135
area of cells (um2)               3,675        3,373
setup slack, SS, func and bist    +54 ps       +68 ps
setup slack, SS, capture, shift   +254 ps      +281 ps
hold slack, FF, func and bist     +8.8 ps      +9.8 ps
hold slack, FF, capture, shift    +6.1 ps      +7.1 ps
================================= ============ ================

The setting is one of the layout tool's own and not an OpenROAD command, so it stands in the tool layer,
as a hook that the global-route stage sources (commit 7c99337). That experiment was built at 4 threads.

Hold repair, the second class before the fix, fell from 2,897 to 1,085 with the phase-0 clock tree. The
587 hold buffers that the global-route stage adds after the fix (504 before) mostly delay the
partitions' window and map words into the top's ``win_data`` and ``map_data`` registers (369, and 375
before), whose paths from the partition's output registers have no logic. 34 more delay the write data
of the 256x64 SRAMs.

With the ECO stage
------------------

On the flow with the ECO stage after detailed routing (7d8597c) and the phase-0 clock tree, built at 8
threads, the synthesized top had 15,423 cells and the final one 26,493 with taps, fill aside: 3,017
taps and ties, 246 clock tree cells, 1,170 hold buffers, 383 port buffers, 6,260 setup and design
repair cells and 15,417 logic cells. The design repair at global routing added 3,997 buffers there, for
the same noise cure on 4,206 nets. The script counts the ECO stage's database too.

Closure layout
--------------

With the cure switched off in the flow as well (54d7245, 8 threads), the synthesized top had 15,423 cells
and the final one 22,498 with taps, fill aside:

======================= ========= ==========
class                   cells     area (um2)
======================= ========= ==========
taps and ties           3,017     88.2
clock tree              246       58.3
hold repair             1,179     96.4
port buffers            383       30.5
setup and design repair 2,264     189.5
logic                   15,417    2,943.1
all                     22,506    3,405.9
======================= ========= ==========

The count includes the eight macros (four partitions and four SRAMs) in the line "all". Of the setup and
design repair, 2,661 cells came from timed placement, and the design repair at global routing left 9
``load_slew*`` buffers. Of the hold buffers, 322 came with the clock tree, 56 with the shift stage, 747
at global routing and 54 in the ECO stage. The whole sign-off of this layout at commit b998197 said
SIGNOFF PASS, its routing, antenna, drop and deck checks included.
