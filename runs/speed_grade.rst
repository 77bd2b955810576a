Release 1.3: 1.1 GHz grade
==========================

The grade is the compact tracker of release 1.2 with its core clock at 0.909 ns. Both levels were laid
out anew from release 1.2's RTL with a patch of the grade's own, as ``quadrant_1100`` and ``lamprey_1100``
in the released outlines. The specification's section Speed grade: 1.1 GHz describes the design, and the
design review's section Review of the 1.1 GHz grade gives the fourteen cases worked through the plan
before the RTL and layout work and what each became.

.. image:: ../doc/figures/lamprey_1100.png
   :width: 360
   :alt: the grade's routed top, four partitions around a strip of five SRAMs

The picture is drawn by ``make pictures`` from the final DEF of the layout below (flow at commit
bccb717). It looks like release 1.2's, whose floorplan, pins, grid and macro placement it keeps.

How it is built
---------------

``make grade-layout`` applies release 1.1's and 1.2's patches and ``grade/rtl.patch`` to a copy of
``rtl/`` and ``tb/`` in ``build/grade/``, then synthesizes and lays out the partition and, against the
partition's final views, the top. The settings in ``flow/quadrant_1100/`` and ``flow/lamprey_1100/``
source the released levels' and change only the outline of the partition (fixed at 103.896 x 108.0 um
rather than sized from its cells), the SRAM power of the drop estimate and the top's chain heads. The
constraints in ``constraints/quadrant_1100/`` and ``constraints/lamprey_1100/`` are release 1.0's with the
core period at 909 ps. Sign-off runs ``signoff/quadrant_1100.toml`` and ``signoff/lamprey_1100.toml`` with
the grade's locked limits, and ``make own-checks-grade`` runs the own checks on both levels at the grade's
period, with the grade's stream bench (``make stream-bench``) among them.

Trial netlists
--------------

Both levels were first synthesized and placed at 0.909 ns with scan flops, clock gates, OCV and
uncertainty in (flow at commit 30ebd84). Slacks are the layout tool's at SS, with ideal clocks at
placement and propagated ones after the tree.

============================== ================================================ ==========
step                           worst path                                       slack
============================== ================================================ ==========
partition, synthesis           ``u_pool_map.add_hit_write[0]`` to                +3 ps
                               ``u_pool_map.write_word[8]`` (estimate)
partition, placement           ``event_data[22]`` into bank 0's SRAM             +58.8 ps
partition, final               ``g_bank[1].u_bank.read_addr[6]`` to              +62.1 ps
                               ``u_readout.entry[0][83]``
top before the patch, placed   ``scan_en`` into ``u_quadrant0``, flow only       -4.4 ps
                               ``m_axis_tready`` into the window buffer          +63.5 ps
top before the patch, final    ``m_axis_tready`` to ``u_ram_low/addr_in[7]``,    +15.0 ps
                               through two hold buffers
top with the patch, placed     ``test_mode`` through the core reset bypass and   -32.1 ps
                               ``scan_in`` into a lane register (flow only)
top with the patch, final      ``u_reg_file.gain[1]`` to                        +22.7 ps
                               ``u_wta_tracker.movement[7]``
============================== ================================================ ==========

The partition met the period within 5% at placement, so its RTL did not change, and no forwarding
compare, credit loop or bank stage moved (cases G6 to G8 of the review). The top met it too before the
patch, since the layout's repair buffered the ready path on both sides of the SRAM's address hold
buffers, but that path stood 15 ps from failing after routing. The output stage takes ``m_axis_tready``
off the read address and leaves the tracker's gain product as the worst path.

With the patch the first global route missed by 43.5 ps on two paths that sign-off never times: the
static ``test_mode`` through the core reset synchronizer's test bypass, which now resets the stream's 391
registers directly, and ``scan_in`` ports into chain heads that the stitching had put on lane registers,
under the one-period bound of the core-to-sensor crossing. The layout constraints leave both untimed, with
their reasons. The second was not only the layout's: the flat timing check then failed setup in func and
bist by 16.1 ps on the same ``scan_in`` paths, since sign-off's modes time scan data into a sensor
register under that bound as well. The stitching now keeps lane and register-port registers off the top's
chain heads, and the flat reading passed.

Stream reset
------------

The locked bench at ``+period_ns=0.909`` failed one run on release 1.2's RTL, before any change:
``reset_core`` then ``clear_reset_core`` stopped with ``m_axis_tvalid is not low during the core reset``
at 5,538 ns. The bench asks for the valid to be low from the second core edge of a reset, and release
1.2's stream resets from the top's registered reset, one edge later. At 1.0 ns every core reset of that
run fell while the stream was idle, and at 0.909 ns one falls while a window streams. The grade's stream
resets from the synchronizer's output, so its valid falls at the first edge. Release 1.2 is unchanged and
passes its own bench at 1.0 ns; the fault would show there only with a reset in mid-window at the second
edge, which its bench does not make.

Output stage
------------

The grade's own stream bench (``grade/tb/stream_tb.sv``) was written from the interface and the review
without the RTL, and run on release 1.2's stream module first, where all five patterns passed and twelve
deliberately broken copies each failed. On the grade's module it passes seven runs: ready high (first beat
three cycles after ``window_ready``, 1,000 beats per 1,000 ready cycles), ready low from the first beat for
200 cycles, ready toggling every cycle, random ready at three seeds and a core reset in mid-window. A
``tlast`` moved to beat 62 fails it (fault ``grade_stream_last_beat_early``), and the four-state check
fails when the stage's valid loses its reset (fault ``grade_stream_valid_without_reset``). The stage adds
139 registers to the stream, 128 of them the skid data.

Ready hold
----------

Release 1.2 repaired the ready input's hold with a fixed 15 ps allowance, derived from a 23 ps gap at FF
between the flat reading's reference register and the top's. On the grade's final layout the gap was read
again: the top alone takes ``u_lane_fifo1.g_write_gray[3].u_sync.stage1`` as the reference, at 194.8 ps
(``make ready-reference``), and the flat reading takes ``u_quadrant1/u_readout.entry[1][54]``, at 186.4 ps
(the flat timing check's ``ready_hold.txt``). The gap of 8.4 ps is less than the 10 ps margin, so the grade
repairs that input with no allowance. The ready's worst hold reads +28.5 ps alone and +20.1 ps flat.

Against release 1.2
-------------------

Release 1.2's figures are from its release run (the run record Release 1.2), the grade's from the whole
runs with ``--record`` on the layouts of the flow at commit bccb717, recorded in ``runs/signoff.csv``, and
from the own checks on the same layouts. Placed cells and VT shares count the final netlists' cells, fill
and taps aside.

=============================================== ================== ==================
figure                                          1.2                1.3
=============================================== ================== ==================
core period                                     1.0 ns             0.909 ns
partition: synthesized and placed cells         15,831, 18,335     16,129, 18,822
partition: LVT and SLVT cells                   692, 214 (1.2%)    1,464, 351 (1.9%)
partition: hold buffers                         869                901
partition: utilization (level figures)          57.3%              58.1%
partition: setup at SS, hold at FF              +93.2, +10.06 ps   +69.8, +10.48 ps
partition: clock skew at SS (level figures)     12.3 ps            17.8 ps
partition: power and drop in func               33.51 mW, 0.22%    36.81 mW, 0.34%
partition: power and drop in shift              9.12 mW, 0.05%     9.15 mW, 0.08%
top: synthesized and placed cells               15,941, 20,335     16,706, 20,625
top: LVT and SLVT cells                         565, 308 (1.5%)    939, 358 (1.7%)
top: hold buffers                               1,439              1,708
top: clock buffers                              220                236
top: cell area                                  3,392 um2          3,459 um2
top: strip utilization (level figures)          44.5%              45.3%
top: setup at SS, hold at FF                    +45.6, +8.39 ps    +30.0, +9.56 ps
flat: setup at SS, hold at FF (own check)       +36.8, +9.3 ps     +22.8, +9.8 ps
top: clock skew and latency, sign-off's         21.1 ps            13.2 ps, 363 ps
top: power and drop in the burst                160.9 mW, 1.04%    177.0 mW, 1.13%
top: power and drop in shift                    46.72 mW, 0.37%    51.61 mW, 0.36%
top chains                                      4 of 1,236         4 of 1,270 to 1,271
SLVT share of the die                           1.2%               1.8%
global route edges over adjusted capacity,      4 and 3            5 and 3
top, before and after repair
=============================================== ================== ==================

Power rose by 10% at both levels, as the clock and the SRAM estimates did, and the drop by 0.12 points in
the partition and 0.09 at the top, inside the 0.4% and 2.0% shares. The partition's drop rose by half
while its power rose by a tenth, on the same grid, and the cause was not analyzed; the plan expected about
0.25%. LVT cells doubled at both levels, SLVT stays under 2%, and the hold buffers grew by 4% in the
partition and 19% at the top.

Cell count of release 1.2
-------------------------

Release 1.2's top synthesizes to 15,941 cells against release 1.1's 15,531. ``make cell-count`` synthesized
both RTL copies again at nine seeds, flat as released and grouped by module, with the make rules' settings
(``runs/release_1_3/cell_count.txt``, written by that target). Both flat builds at seed 0 reproduce the
released netlists byte for byte. The 5,040 cells that keep a name, registers, latches, clock gates, muxes
and bypasses, are the same in both. All 410 extra cells are combinational, and only 12 lie in the window
buffer's wrapper, whose logic release 1.2 did not change but for driving two macros.

=================================================== ============ ============ ==========
module                                              release 1.1  release 1.2  difference
=================================================== ============ ============ ==========
window buffer wrapper                               524          536          +12
``saliency``                                        1,479        1,574        +95
``lane_fifo``, four lanes                           6,296        6,389        +93
``dispatcher``                                      715          782          +67
``wta_tracker``                                     1,325        1,380        +55
``sram_256x64``, map buffers and saliency map       369          393          +24
``reg_file``                                        465          482          +17
``window_assembly``                                 234          249          +15
``axis_stream``                                     670          680          +10
``mbist_ctrl``                                      154          164          +10
``time_base``                                       360          369          +9
``frame_unit``                                      379          372          -7
``gather``                                          117          122          +5
``lamprey`` itself                                  1,678        1,683        +5
eight small modules                                 766          766          0
all standard cells                                  15,531       15,941       +410
=================================================== ============ ============ ==========

The extra cells come from the set of cells that synthesis picked at the released seed, not from the
derivative's RTL. Release 1.2's netlist builds the same logic from non-inverting cells with inverters
after them (231 more INVx1, 119 more OR2, 110 more AO21 and 101 more AND2) where release 1.1's uses OA331,
OAI21, NOR2 and AOI cells, for 23.2 um2 (0.9%) more area. Across seeds 0 to 8, release 1.1 gave 15,463 to
15,531 cells, and release 1.2 gave 15,460 to 15,556 at six seeds and 15,918 to 15,941 at three, seed 0
among them. Built module by module, release 1.2 has five cells fewer than release 1.1, and built with
release 1.1's operator choices it has one more. Why seed 0 lands on the larger set was not found.

Own checks and hand-off
-----------------------

``make own-checks-grade`` on the final layouts passed all six checks. Some of their lines::

  PASS chains lamprey: 4 chains of 1270 to 1271 flops, 4 planned, 5083 of 5083 scan flops on them, spread 0.1% of the longest, at most 10%
  PASS utilization quadrant: 58.1% (2833 um2 of cells and taps over 4873 um2 of core outside macros), target 56 +- 3%
  PASS slvt share die: 1.8% (1762 of 95913 cells of the top and four partitions)
  PASS flat setup func SS: worst slack 22.756 ps, tns 0.0 ps
  PASS flat hold capture FF: worst slack 9.796 ps, tns 0.0 ps

The scan shift simulation shifted every chain with the phases 3.636 ns apart in period and 0.909 ns in
offset, and the BIST netlist simulation ran the memory test on all 25 SRAMs at 0.909 ns and caught a stuck
bit planted in each. ``make handoff-grade`` wrote both levels' views, and each mode's written constraints
gave the same worst slacks at SS as its own. Read at TT and FF beside the modes' own constraints
(``make handoff-corners-grade``), the written files move port slacks by up to 3.8 ps, at most 1.5 ps to
the optimistic side, and the worst hold at FF by 0.2 ps.

What failed or went unchecked
-----------------------------

- Release 1.2's RTL fails the locked bench's ``clear_reset_core`` run at the grade's period, as above.
- The locked benches round the grade's half period to the picosecond, so their core clock runs at 0.908
  to 0.910 ns. The own netlist simulations run at exactly 0.909 ns.
- Test modes are timed with the core clock at 0.909 ns, faster than a tester's 1.0 ns, and the partition
  counts at the top's shift workload with its own 4 ns shift power scaled by 4 / 3.636, an estimate.
- No MTBF figure is derived for the synchronizers at either period (case G14).
- Mutants of the grade's top: 27 of 30 over all modules and 16 of 20 in control logic, against 28 and 16
  in release 1.2. The grade's RTL text moves the draw's numbers. Survivors 15 (the bank arbiter's post
  flag) and 28 (the phase decode of the clock generator) and, in control logic, 94 and 101 (the write
  buffer's probe compare), 108 (the scrub's step) and 109 (BIST start under the top's reset) stand where
  release 1.2's survivors stood, for the reasons in the run record Closure of both levels. Survivor 4,
  the write buffer's drained data inverted when entry 0 is valid, is new in this draw and was not
  analyzed. The partition's mutants caught 30 of 30 and 19 of 20, with survivor 95 as in release 1.2.
- DRC covers sampled windows: 36 of the partition's 121 and 124 of the top's 616 in a whole run. Four
  more draws of each size on the final layouts (``signoff run signoff/quadrant_1100.toml --only drc
  --seed N`` and the same for ``lamprey_1100``, N = 2 to 5) were clean. Which windows the draws share is
  not known.
- The seven own-check faults that sign-off plants only at a release were each planted by hand in a copy of
  the build before the release run, and each own check failed with the line its fault expects. The
  release run then planted them itself (the run record Release 1.3).
