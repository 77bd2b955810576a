Closure of both levels
======================

This record follows the changes between the first whole sign-off (run 5, layouts of the flow at 5831117)
and the closure runs (run 7), one class of violation or change at a time: the report lines that showed
it, the cause, the fix and the figures before and after. The details of two classes stand in records of
their own, Phase-0 clock tree of the top and Cell classes of the top.

Mutants of the top
------------------

The top's run said SIGNOFF OPEN on one item::

  OPEN  mutants      1 of 2 items passed, 3954 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

Cause. The survivors changed the design in ways that the top bench did not look at. The reset runs
checked that each domain came out of reset, not at which edge. The memory test could not be made to
fail at the top, since the bench could plant no fault in an SRAM model. The pooled map's hazards never put
an event on both sides of an epoch step.

Fix, in the bench and the SRAM models only. The specification's section Resets now states the edge at
which each domain's reset is released, and the ``bist``, ``reset_reg`` and ``reset_sensor`` runs check
``mbist_done`` at core edge 3,081, ``reg_ack`` at register edge 6 and the first lane word taken at sensor
edge 4. The SRAM models take a stuck cell from a package that the bench fills, so the ``bist`` run plants
one in each SRAM kind and expects ``mbist_fail`` after a clean pass. The ``hazards`` run streams events
without pixels across the epoch step on each quadrant's even cell.

Result: 28 of 30 over all modules and 16 of 20 in control logic, both bars met, and the pending row was
removed. Survivors 14, 95, 101 and 102 (scrub slot, write-buffer probe, scrub hit tracking) need a scrub
access within one to three cycles of an event on the same word, at a position of the scrub that the
specification does not fix. Survivor 27 (partition 2 gated on phase 3 in test mode) shows no port change
without delays, since nothing joins two partitions and the partition's chains are not in its RTL. The scan
shift simulation of the final netlist checks each phase. Survivor 110 (BIST start register without
reset) differs only in the first cycle of reset, while the BIST controller is held in reset too.

Build time of the top bench
---------------------------

Continuous integration took 35 to 43 minutes, 2,118 s of it in the top's function checks::

  PASS  bench        17 of 17 items passed, 1248 s
  OPEN  mutants      1 of 2 items passed, 2115 s

Cause. The simulator compiled the bench's main process into one coroutine of 506,167 lines (34.4 MB of
C++), which one compiler process built alone in 13 to 14 minutes, and the mutant bench took 26 minutes
to build. It unrolls every loop of up to 64 passes and inlines every task at each call site, so about 15,000
copies of the lane and word tasks ended up in that process.

Fix. The lane sources are methods of a small class, which is compiled once, and one process makes every
register handshake. Each run keeps its checks and prints the same counts.

Result. The largest C++ file is 1.73 MB and the bench builds in about a minute. Continuous integration on
a clean clone with an empty HOME then took 836 s at commit b998197, with another layout and sign-off
running beside it. Its longest step was the top's function checks::

  PASS  bench        17 of 17 items passed, 207 s
  PASS  mutants      2 of 2 items passed, 829 s

The runs at commits f8ac031 and f9b2da1 took 728 s and 757 s, with one whole sign-off running beside
them. No check or mutant was dropped.

Phase-0 skew in shift
---------------------

Sign-off's clock check read 171 ps of skew in shift, and the test-mode hold stage added 2,042 hold
buffers. The cause was that the layout's constraints stop the core clock at the test muxes, so the tree
builder took each mux for one more leaf of the gated core clock. The top's clock script now lets the two
clock inputs of each test mux trade nets while the tree is built, so that every phase-0 register is
balanced as one group. The record Phase-0 clock tree of the top gives the figures by clock, mode and
corner. On the closure layout the phase-0 registers in shift lie
between 355.2 and 373.2 ps at SS (18.0 ps apart) and between 209.6 and 221.6 ps at FF (12.0 ps),
sign-off's clock skew reads 14.1 ps and its port skew 7.1 ps. The shift stage of the hold repair now adds
56 buffers, and the final top has 1,179 hold buffers in all, against 2,897.

The top's worst setup slack fell from +96 to +47 ps. The worst path runs from ``m_axis_tready`` to the
window buffer's address. Its port budget of 450 ps counts from the clock arrival of its reference
register ``quadrant_epoch[25]`` (392 ps at SS; the core registers' arrivals moved from 314 to 329 ps before to 355 to 373 ps with the
larger phase-0 group), while
the window buffer's clock pin is reached at 343 ps, and the path carries five hold buffers (about 160
ps) for the SRAM's address hold. The flat timing of both netlists reads +47.1 ps at the same corner.
The slack stays above the requirement's floor of zero in every mode and corner; a margin kept by
moving the window buffer's clock pin later is left open.

Cell growth of the top
----------------------

The top grew from 15,466 synthesized cells to 28,272 with taps. The largest added class was 3,796
``load_slew*`` buffers from the design repair at global routing, of which one served a slew limit and the
rest the layout tool's own cure against coupling noise on nets into and over the partitions. Sign-off
limits slew, capacitance and fanout and analyzes no coupling noise, so the cure is switched off in the
flow. The second largest was hold repair, which the clock plan above cut. On the closure layout the design repair at global
routing leaves 9 ``load_slew*`` buffers. The top has 22,498 cells with taps (19,481 without), against
28,272 and 25,267, of which 2,264 come from setup and design repair (6,323 before) and 1,179 from hold
repair (2,897 before). Its synthesized netlist has 15,423 cells, 43 fewer than before, because the
partition's final views changed with its ECO.

Hold at the fast corner after routing
-------------------------------------

Both levels now end their layout with an ECO stage on the routed database. It extracts the wires, times
the flow's constraints and, at the top, the shift and capture constraints at the slow and fast corners,
repairs setup and then hold where an end misses the hold margin of 10 ps, routes what it changed and
checks that no design rule violation, overflow or unrouted net is left. The stage's reports on the closure layouts:

========= ======================== ========================== =========================================
level     missed before            changes                    hold at FF, before and after (flow's timer)
========= ======================== ========================== =========================================
quadrant  flow, fast               2 buffers, 4 nets rerouted flow 9.72 to 10.35 ps
lamprey   flow, shift and capture, 54 buffers, 2 resized, 112 flow 8.75 to 10.52 ps, shift and capture
          fast                     nets rerouted              5.96 to 10.09 ps
========= ======================== ========================== =========================================

Neither stage left an overflow, a router or design rule violation or an unrouted net. Sign-off's worst
hold went from +9.25 to +10.06 ps at the partition and from +7.9 to +9.3 ps at the top. Planted problems
(a hold margin of 25 ps, a clock cut to 900 ps, a supply bar across routed wires, a net without wires,
a slower cell on the worst path) each made the stage act or fail as it should.

Outline goals
-------------

The locked limits now hold each level's die to the outline that 56% utilization gives on the routed cell
area at RTL freeze, 11,400 um2 for the partition and 68,800 um2 for the top. The specification's section
Floorplan derives them. Both closure runs pass the check of goals: the partition's die is 11,221 um2 and
the top's 68,125 um2.

Own checks seen to fail
-----------------------

Each check that the project writes now has a fault in the sign-off configuration of its level, planted
in a copy of the project and its build: a regfile slid onto a bank or turned to R90, a partition slid
onto its neighbour or left unmirrored, two scan heads crossed in the placement and in the netlist, the
BIST fail flag tied low, the lane hold buffers removed, the channel widened by 1 um, every gate on SLVT,
and the stream's valid register without reset. Setting these up showed that the check stage's
manufacturing-grid test could not fail, since the kit's grid is one database unit; the test was removed.
The closure runs passed the faults that need no layout (3 of 3 at each level). The others need the
routed layout and run only in a release run. All thirteen were seen to turn a passing check into a
failing one in ``signoff run --only faults`` (6 of 6 at the partition, 7 of 7 at the top), in a scratch
copy with the ``release`` lines taken out, since the command does not take ``--release`` with ``--only``.
The release run at 690df24 planted all thirteen at the release bars, and each was caught (the run record
Release 1.0).

Before and after
----------------

Before is the first whole sign-off (run 5: the partition at commit c615d15, the top at eafb515, the own
checks at 24942b1, all on the layouts of the flow at 5831117). After is the closure (run 7: the whole runs
of both levels and the own checks at commit b998197, on the layouts of the flow at 54d7245, which
b998197 leaves unchanged; the partition's shift run at 9f182b4 on the same layout). Sign-off figures are
the command's, flat ones the project's flat timing, and the clock and cell figures come from the scripts
of the records Phase-0 clock tree of the top and Cell classes of the top. Power and drop rest on the
SRAMs' abstract models and the requirements' estimates, so they are estimates.

========================================= =========================== ===========================
figure                                    before                      after
========================================= =========================== ===========================
setup slack, SS, partition and top        +93.2 ps, +96.3 ps          +93.2 ps, +46.5 ps
setup slack, SS, flat                     +86.4 ps                    +47.1 ps
hold slack, FF, partition and top         +9.25 ps, +7.9 ps           +10.06 ps, +9.3 ps
hold slack, FF, flat (capture and shift)  +8.4 ps                     +9.8 ps
top clock skew (sign-off)                 171 ps                      14.1 ps
phase-0 spread in shift, SS and FF        173.3 ps, 100.9 ps          18.0 ps, 12.0 ps
hold buffers in the final top             2,897                       1,179
cells of the final top, taps included     28,272                      22,498
placed cells, whole design                98,599                      92,841
SLVT share, partition and top             1.2%, 4.0%                  1.2%, 2.7%
power, burst, partition and top           33.51 mW, 157.7 mW          33.51 mW, 157.8 mW
static drop, burst, partition and top     0.22%, 0.96%                0.22%, 0.96%
power, shift, partition and top           9.12 mW, 46.5 mW            9.12 mW, 46.0 mW
static drop, shift, partition and top     0.05%, 0.31%                0.05%, 0.27%
coverage of the top, lines and branches   99.0%, 98.4%                99.7%, 99.4%
mutants of the top, all and control       25 of 30, 16 of 20          28 of 30, 16 of 20
mutants of the partition                  27 of 30, 19 of 20          27 of 30, 19 of 20
die, partition and top                    11,221 um2, 68,125 um2      11,221 um2, 68,125 um2
verdict, partition and top                PASS (29 checks), OPEN      PASS (30), PASS (30)
continuous integration                    35 to 43 min                12 to 14 min
========================================= =========================== ===========================
