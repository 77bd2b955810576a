Release 1.4: mends
==================

Release 1.4 lays the spare levels ``quadrant_spare`` and ``lamprey_spare`` out again from an RTL copy of
their own: the grade's copy with the patch ``spare/rtl.patch``, which mends four defects that releases
1.0 to 1.3 share, and constraints of their own, which time the change of ``scan_en`` between shift and
capture. The flow adds a repair against the coupling screen's worst case at the spare partition. The
specification gives the rules (section Spare cells: a base for metal-only changes, subsection Mends) and
the design review the cases worked through the patch (Review of the release 1.4 mends).

.. image:: ../doc/figures/lamprey_spare.png
   :width: 300
   :alt: the spare top with its four partitions and the centre strip

The picture is drawn by ``make pictures`` from the final DEF of the spare top at commit 9973cc8.

The defects
-----------

The benches below show each defect on the grade's RTL.

Credit loop
   A quadrant took 0.800 events a cycle with four lanes on it and the banks rotating, and dropped 744 of
   4,000 words. The quadrant's credit is registered in the quadrant and again at the top, and the
   dispatcher counts it one cycle later, a loop of five cycles for four credits. The partition bench
   returns a credit one register sooner, so it read 1000 for every release. The mend takes
   ``evt_credit`` into the credit count through its adder, a loop of four cycles. The other mend seen to
   work, a fifth queue entry, would have changed the partition's queue depth, which the locked partition
   bench and model hold at four.
Read data over a core reset
   A read acknowledged 2 to 23 cycles into a core reset returned 0, because the register file cleared its
   read data on the core reset while the done level was already crossing to the port. The read data now
   has no reset. The other values that the port or the lanes take from the core at a core reset were
   read (the design review, case M13), and none is cleared while its qualifying level crosses.
Pooled map across the epoch wrap
   With the stream held, frames stop and so do the exports that write every cell back. After 65,536
   epochs a cell's old count returned. The partition now makes a silent pass, an export that sends
   nothing, once bit 14 of the epoch has changed twice since the last pass began.
Lane words at a core reset
   The writers learned of a core reset only through the core's ready flag, about three sensor cycles
   late, and the pointer clear then discarded the words written meanwhile without a count. The writers
   now take the core reset through a reset synchronizer of their own on ``clk_sensor``, which asserts
   with the pin, and a lost-core flag keeps them closed until the core's ready flag has fallen.
``scan_en``
   Every mode held ``scan_en`` by case analysis, so its change was timed nowhere, and the tester's input
   window of 1.0 to 2.0 ns held the edges of phases 1 and 2. The spare constraints leave it free in
   capture, with a window of its own and a setup multicycle to phases 1 to 3.

Benches
-------

``spare/tb/lamprey_defects_tb.sv`` and ``spare/tb/quadrant_wrap_tb.sv`` were written from the defects'
descriptions above and the specification, not from the patch. ``make defects-bench`` runs them on a
release's RTL, taken from its design file. Each test fails on the grade's RTL for the cause above and
passes on the spare copy. ``make rate-check`` runs the test ``rate`` as an own check of every top.

======================= =========================================== =============================
test                    grade (release 1.3)                         spare levels
======================= =========================================== =============================
``rate``                800.2 events a kcycle, 744 words dropped    1000.0, none dropped
``read_reset``          0x00000000 for delays 14 to 33, 40 misses   every read right
``lane_reset``          2 or 3 words lost at each of 12 resets      none lost
``lane_reset_short``    every one of 1,600 rounds loses 2 to 5      none lost
``wrap``                cell (2, 5) reads 20 after 65,540 epochs    0
``schedule``            no silent pass                              every pass at its epoch
======================= =========================================== =============================

The rate check reads 800.2 events a kcycle with 744 drops on releases 1.0, 1.1, 1.2 and 1.3 alike.
``lane_reset_short`` came after the design review's case M1. The first patch set the lost-core flag only
when the synchronized ready flag was high at the fall, and a short reset that met the flag's rise still
crossing let one word be written and flushed. The test sweeps a short second reset over 40 core cycles
after a release in 0.1 ns steps, and lost a word in 19 of 1,600 rounds on that patch. The flag now sets
whenever the lanes' reset is asserted.

The spare partition's whole run left two control mutants of the silent pass alive, 96 (the pass start's
first term inverted) and 105 (the stored bit 14 held at 0). Neither changes a count within the locked
partition bench's runs, and ``wrap`` passes on both, since any pass within the wrap writes the cells back.
The test ``schedule`` checks the epoch at which every silent pass starts against the rule, after an
export at epoch 20,000, from a reset and after an export at epoch 32,767, and that no silent pass sends a
word. It fails on both mutants (passes from 32,768 and 65,536 where 49,152 and 81,920 are due) and on the
grade, and passes on the spare copy.

Sign-off would not take the benches as extra benches: it runs every bench at the first clock's period,
where four lanes at 4 ns bring only 0.909 words a core cycle, and a bench of it may not look inside the
design, as both do to count events and read the memories. They run as an own check, in CI and in a fault
of the spare top that undoes the mends.

Layouts
-------

``make spare-layout`` builds both levels in about 2.5 minutes at eight threads. Three trial layouts came
before the last, with the flow's own slacks in run 22 of ``runs/README.rst``.

===== ====================================================== ===================================================
trial change                                                 result
===== ====================================================== ===================================================
1     the patch's first version, spare constraints           partition +60.8 / +3.49 ps at sign-off; coupling
                                                             screen -48.8 ps of setup (16 ends) and -3.6 ps of
                                                             hold; top capture setup -161.9 ps on ``scan_en``
2     ``scan_en`` window from 3.1-3.4 to 2.95-3.15 periods,  partition coupling screen +2.0 / +3.9 ps; level
      eco repair on coupled parasitics                       figures: partition utilization 59.2%, over the 56
                                                             +- 3% band
3     lost-core flag set on every reset (case M1)            top only
4     silent pass on bit 14 in place of a 16-bit start epoch partition 58.8%, every check below
      and its subtractor
===== ====================================================== ===================================================

The first version of the silent pass kept the start epoch and compared it with a subtractor: 243 more
synthesized cells than the spare base, 52 um2, and 59.2% utilization. Bit 14 of the epoch changes every
16,384 epochs, so its second change after a start comes 16,385 to 32,768 epochs later, and two flops
hold what the pass needs.

The coupling repair
-------------------

The spare partition had missed the coupling screen since the spare base. Its eco stage now reads copies
of its extraction with the coupling capacitors of the nets over the 0.5 share at factor 2 for the slow
corner and 0 for the fast one (``scripts/coupling_spef.py``, on the screen's own parser), and repairs
setup and hold against them. On the final layout it added three hold buffers and rerouted six nets::

    coupling copies: 1123 of 19860 nets over the share limit 0.5, at factors 2 and 0
    mode     corner  setup was   hold was      setup       hold
    flow     slow         5.01      32.16       5.01      32.16
    flow     fast       309.80       3.85     309.80      10.64

The screen then passed at both levels:

=============== ===================== ===================== ===================== =====================
level           setup, listed nets    setup, every net      hold, listed nets     hold, every net
=============== ===================== ===================== ===================== =====================
partition       +6.7 ps               -50.4 ps (bound)      +12.1 ps              -1.2 ps (bound)
top             +25.6 ps (capture)    +16.1 ps              +9.6 ps               +0.9 ps
=============== ===================== ===================== ===================== =====================

``scan_en``
-----------

The first reading of the spare top's capture mode, with the window at 3.1 to 3.4 core periods after the
``scan_clk`` edge, missed setup into partition 0 by 161.9 ps::

    clock scan_clk (rise edge)              0.0000
    clock network delay (propagated)        0.4066
    input external delay                    3.0906
    u_quadrant0/scan_en (quadrant)          3.6524   data arrival time
    clock phase0_clk (rise edge)            3.6360
    u_quadrant0/clk (quadrant)              3.7767
    library setup time                     -0.2690
                                           -0.1619   slack (VIOLATED)

The forwarded clock reaches the pin 407 ps after the phase 0 source at SS, and the partition asks for
``scan_en`` 269 ps ahead of its clock. Hold into partition 3 had 243.8 ps, so the window moved to 2.95 to
3.15 core periods, and the final top reads:

============================= ============ ============
path                          SS           FF
============================= ============ ============
setup into partition 0        +29.2 ps     +344.3 ps
hold into partition 3         +205.7 ps    +93.4 ps
============================= ============ ============

Sign-off
--------

Whole runs on the layouts of the flow at commit aa53670, with ``--record`` (run 23 in ``runs/README.rst``):

=================================== ===================== =====================
figure                              quadrant-spare        lamprey-spare
=================================== ===================== =====================
verdict                             SIGNOFF PASS, 29      SIGNOFF PASS, 30
setup, worst mode                   +57.9 ps              +29.2 ps (capture),
                                                          +70.9 ps (func)
hold, worst mode and corner         +11.9 ps              +8.73 ps
power in the burst, drop            36.72 mW, 0.24%       176.67 mW, 1.12%
power in shift, drop                9.14 mW, 0.05%        51.48 mW, 0.40%
line and branch coverage            99.3, 98.6%           99.5, 99.2%
mutants, all and control            30/30, 17/20          27/30, 17/20
synthesized cells                   16,188                16,251
=================================== ===================== =====================

The project's own checks (``make own-checks-spare``) passed 11 of 11: scan shift through every chain,
BIST in the netlists, flat timing (setup +25.3 ps in capture and +55.3 ps in func, hold +9.78 ps), level
figures (partition utilization 58.8%, SLVT 2.2% and 2.0%, chains of 440 to 441 and 1,271 to 1,272), the
rate check, the four-state check, the stream, write buffer and defect benches, the spare check (16 and 20
groups, 192 and 240 cells, 1.01% and 1.19%, farthest register 23.7 um) and the coupling screen.

Hand-off
--------

``make handoff-spare`` wrote both levels' views and spare-cell lists from these layouts, and ``make
handoff-corners-spare`` read the hand-off constraints at TT and FF against each mode's own. They differ by
at most 7.7 ps (the top's output hold in func and bist at TT, 67.66 ps against 75.41), and by at most
0.18 ps to the optimistic side.

What this does not cover
------------------------

- No simulation switches ``scan_en`` between shift and capture. The multicycle rests on the tester's
  window and the hold check, and the setup margin into partition 0 is 29.2 ps.
- Metastability is not simulated. The lane writers take the reset's asynchronous fall as every
  synchronous reset of the design does (case M2).
- The metal-only rehearsal of the spare base ran on that base's layout at commit 67bcec5, whose change
  file names its spare cells; the new layouts place other spares, and the rehearsal was not repeated.
- The partition's utilization is 58.8%, 0.2 points inside the band.
