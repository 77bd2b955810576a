Design review
=============

The plan was reviewed against the requirements by reviewers with no part in it, who worked
concrete cases through it and reported only faults they could show. Each fault below is fixed in the
specification or the design, or has its reason for no fix. The last column names the bench run, script
or sign-off check that covers it. Runs are named as the benches name them (``quadrant_tb`` and
``lamprey_tb`` with their ``+test=`` plusarg).

First review
------------

==== ============================================ ======== ============================================ ==========================================
case failing case                                 severity fix                                          covered by
==== ============================================ ======== ============================================ ==========================================
R1   A single-port bank with a read-to-write      high     Per-bank arbiter with a stated order and a   ``quadrant_tb`` runs ``banks`` (sequences
     latency of 3 lets rows 0, 1, 2, 4 put a read          two-entry posted write buffer that forwards  0,1,0 / 0,1,2,0 / 0,1,2,3,0, two banks and
     and a write-back on bank 0 in one cycle, and          into reads; readout first, scrub after a     one row during a readout) and ``workload``
     a bank fed every second cycle leaves no slot          bounded wait                                 (``events_per_kcycle``)
     for a readout or the scrub
R2   A scan flop as the phase counter sticks in   high     Counter and gate enables are non-scan on     ``lamprey_tb`` run ``shift`` (``scan_clk``
     shift and stops the staggered phases; a gate          ungated ``clk_core``, reset to phase 0,      pulses once every 4 ns); the scan shift
     test-enable tied to ``scan_en`` opens every           gate test-enable pins tied low               simulation of the final netlist (each
     phase at once                                                                                      ``phaseq_clk`` once every 4 ns, q ns after
                                                                                                        phase 0); the floorplan checker's chain
                                                                                                        count (non-scan cells stay off the
                                                                                                        chains)
R3   A filter that reads the neighbouring word    high     Neighbours only inside the 16-pixel word;    ``quadrant_tb`` run ``edges`` against the
     needs a third bank access per event, and              stated as a limitation                       reference model
     columns 127 and 128 lie in two partitions
R4   At one event a cycle the regfile's read      medium   Lazy halving by a per-cell epoch; export     ``quadrant_tb`` run ``map`` (export under
     port has no slot for an export or a halving           takes one read in eight after 256 cycles;    saturating traffic across an epoch change)
     sweep; four partitions answering at once              the top asks one partition at a time
     overrun the top's buffers
R5   A registered valid/ready on ``evt_`` reaches medium   Credits and a four-entry input queue         ``quadrant_tb`` runs ``random`` (seeds 1
     the dispatcher two cycles late and loses or                                                        and 2, random credit-return delay)
     duplicates an event
R6   A scan flop as the second synchronizer       medium   Both stages asynchronously cleared non-scan  ``lamprey_tb`` runs ``reset_sensor``,
     stage lets a lane word in after the reset             flops, bypassed in test mode                 ``reset_core``, ``reset_reg``; sign-off
     was asserted                                                                                       check ``crossings``
R7   A FIFO reset on one side only replays used   medium   Both sides flush; the writer drops and       ``lamprey_tb`` runs ``reset_sensor`` and
     words or overruns                                     counts while the core is in reset            ``reset_core`` against the drop counters
R8   SRAM contents survive a reset or BIST: old   medium   Each level clears every SRAM after reset     ``quadrant_tb`` runs ``reset`` and ``bist``;
     pixels pass the filter and X reaches the              and BIST; no credit before the clear ends    ``lamprey_tb`` runs ``reset_core`` and
     stream after power-up                                                                              ``bist``; four-state reset check
R9   Case analysis on ``test_mode`` in the flow   medium   The flow SDC leaves ``test_mode``,           CI flow check (unconstrained endpoints);
     holds each clock-gate enable at 1, and the            ``scan_en`` and ``mbist_mode`` free; only    ``signoff run --early`` at both levels
     timer then times no register                          the sign-off modes hold them
R10  One source point per bump gives 2.7% drop    medium   Shares of 0.4% for the partition and 2.0%    sign-off check ``ir`` at each level, in
     at the top, above a 1.8% share                        for the top at the burst's power; bumps      the functional and in the shift power
                                                           modelled over their pads                     configuration
==== ============================================ ======== ============================================ ==========================================

The drop of R10 is an estimate, since it rests on the SRAMs' abstract models and the requirements' SRAM
power.

Second review
-------------

==== ============================================ ======== ============================================ ==========================================
case failing case                                 severity fix                                          covered by
==== ============================================ ======== ============================================ ==========================================
S1   The scrub reads word W, an event on W reads  high     A rewrite is cancelled, and the word read    ``quadrant_tb`` run ``scrub`` (one word per
     it one cycle later and writes it back, and            again, when an event to that word is issued  bank hammered over many scrub passes, and
     the scrub then writes its old copy over the           after the scrub's read                       each bank loaded in every second slot)
     event
S2   An idle pooled cell keeps its old epoch, and medium   An export writes the decayed count back with ``quadrant_tb`` run ``map`` (epoch driven
     after 65,536 half-lives the epoch counter             the current epoch; every cell is exported    through a wrap with exports between)
     matches it again, so old activity returns             once a frame
S3   The tester cannot know the phase of the      medium   Output ``scan_clk`` forwards ``phase0_clk``; ``lamprey_tb`` run ``shift``; sign-off
     divided clock that times the scan ports,              every test pin is timed against it in        timing of the capture and shift modes
     because the core reset's release moves it             capture and shift
     by one core cycle
S4   A long ``m_axis_tready`` stall lets the next medium   Assembly writes window ``k`` only after the  ``lamprey_tb`` run ``stall``
     readout overwrite a window half-way through           last beat of its previous packet was
     its packet                                            accepted
S5   The top's window buffer fits a 40 to 50 um   medium   SRAMs only in R0, R180, MX or MY; the strip  floorplan checker (SRAM orientation) in CI
     strip only turned by 90 degrees, which a              is 84 um of macro plus halos high, and the
     FinFET process does not allow                         die is derived from it
==== ============================================ ======== ============================================ ==========================================

Review of the drop count clear
------------------------------

The plan of the drop count clear (the specification, section Top, Drop count clear) was reviewed before its
RTL was written, against concrete cases: a clear meeting a drop, a clear at saturation, the Gray count
jumping at a clear, and each reset alone in mid-clear. The plan was then fixed as below. The bench
runs each clear test after a release 1.0 test in the same run (``+then=``), since sign-off allows twelve
runs.

==== ============================================ ======== ============================================ ==========================================
case failing case                                 severity fix                                          covered by
==== ============================================ ======== ============================================ ==========================================
C1   A core reset while a clear's done level is   medium   The specification states that such a write   ``lamprey_tb`` test ``clear_reset_core``
     still on its way to the register port: the            is performed again after the SRAM clear,
     plan said the clear was lost or done, but             and what the count then holds
     the port replays the write after the reset
C2   A register reset over a held request serves  medium   The specification states the second clear    ``lamprey_tb`` test ``clear_reset_reg``
     the clear twice, 38 to 40 cycles apart, and           and its gap; the core clears request and
     the plan's acknowledge rule let the second            flag only while acknowledge and request are
     strobe fall into the first handshake                  both high, and a strobe then keeps the flag
C3   The register table gave ``DROP_COUNT_n`` as  low      Access written as WC (write clears)          ``lamprey_tb`` test ``clear_traffic`` and
     read-only, so a write that clears had no                                                           ``registers``
     access type
C4   The planned read mask for the cycles of the  low      The mask is left out; the specification      ``lamprey_tb`` assertion on the access gap
     Gray jump can never take effect, since the            derives the access gap (at least 53 cycles,  after every clear; the sign-off check
     next access comes far later than the jump             38 with a re-served request) and the         ``crossings`` with the new crossing's
     has settled                                           crossing's reason rests on it                reason
C5   The new flops were left off the scan chains  low      They are scan flops, stitched into the       the scan shift simulation of the ECO's
     and their reset state was not read in the             top's four chains; the four-state reset      final netlist; four-state reset check on
     four-state check                                      check reads the four counts after reset      the patched RTL
==== ============================================ ======== ============================================ ==========================================

A clear in the cycle of a drop, a clear at 0xFFFF, a clear during a sensor reset and a clear in the first
cycle after a sensor reset worked through the plan without a fault, and are covered by the tests
``clear_drop``, ``clear_saturation``, ``clear_reset_sensor`` and ``clear_after_reset``.

Review of the compact top
-------------------------

The plan of the compact top (the specification, section Compact top) was reviewed against concrete cases
on the routing and placement of the lower strip, the SRAM pins, the supply, the stream's timing, the BIST
of the two halves and the top's scan chains. The cases were worked on release 1.0's routed top and on the
derivative's first layout, built from the flow at commit ad6b26c. The timer was run on both final
databases, the flat timing check was run again at FF in the functional mode on both layouts, and the
project's own checks on the derivative (scan shift simulation, BIST netlist simulation, flat timing,
level figures and the four-state reset check) were read. The sign-off command was not run on the
derivative, so its drop figures below are the flow's own estimates, which rest on the requirements' SRAM
power. Each fault below was fixed in the plan or the flow before the derivative was signed off.

==== ============================================ ======== ============================================ ==========================================
case failing case                                 severity fix                                          covered by
==== ============================================ ======== ============================================ ==========================================
C6   On the first layout the flat timing check    high     The ECO stage repairs the hold of            flat timing check, hold at FF in func and
     fails hold at FF in func and bist. From               ``m_axis_tready`` as if its budget began     bist, on the derivative's final netlist
     ``m_axis_tready``, ``m_axis_tvalid`` misses           15 ps earlier and then times it as           (+9.3 ps), and ``signoff run`` timing
     by 7.13 ps and ``frame_end`` by 4.64 ps, and          specified again, so that a path at the
     the low half's address keeps +5.25 ps. The            10 ps margin keeps 2 ps in the flat
     die's register nearest the mean clock                 reading. The specification, section Compact
     arrival, from which port budgets count, now           top, states that port hold closes from both
     lies in ``u_quadrant1`` and is 22.9 ps                references. A 25 ps allowance cost 20 ps of
     earlier at FF than the top's own (183.3               setup on the same input and was not kept.
     against 206.3 ps), so the top's repair saw
     +15.8 ps and added nothing. In release 1.0
     both readings chose a top register, and the
     worst flat hold from ``m_axis_tready`` was
     +34.9 ps.
C7   The bench plants its stuck cell (word 37,    medium   The BIST netlist simulation plans the top's  BIST netlist simulation on the
     bit 29) in every memory whose path contains           SRAM count (five on the derivative) and      derivative's final netlist: 25 SRAMs, a
     ``u_window_buffer``, so it lands in both              plants one bit in each half on its own. The  stuck bit caught in each half; its fault
     halves at once (word bits 29 and 93), and a           specification names it as the check that     ``compact_memory_test_fail_flag_tied_low``
     read check over one half alone would pass             shows a miss in either half, since the
     every bench run. The BIST netlist simulation          locked bench cannot.
     plants one bit per instance and caught bit
     52 in the high half and bit 25 in the low
     half, but it plans four SRAMs at the top and
     fails with 25 found against 24.
==== ============================================ ======== ============================================ ==========================================

The other concerns proved sound on the first layout. The 6 um bands carry the most wire at map buffer 1,
where 92 and 96 of 125 M4 tracks and 59 and 60 of 93 M6 tracks cross a vertical cut below and above the
macro, while M6 over the macros uses at most 270 of its 656 tracks. A partition has 267 signal pins on M5
along its strip edge, and 492 of the four partitions' pins lie over a macro or its halo, so they reach the
strip only through a band (310 in release 1.0). Global routing ended with 113 edges over capacity by one
track each (none in release 1.0), the tightest spot at 104% in the south band under map buffer 1, and
detailed routing ended with no violation. The strip keeps 6,117 um2 of rows, and the top's cells fill about
49% of the rows in each zone, taps aside. The gather and window channels keep rows 15.68 um wide, above
the 14 um that a row needs for its taps. Each macro has its 139 signal pins on one 42 um edge on M4 at a
0.288 um pitch, west in R0 and east in MY, and the saliency map and the low half stand back to back with
no pins on the abutting edges. The east edge holds its 246 ports on M4 at a 0.144 um pitch over 35.3 um.

The bump grid has four columns and five rows, 20 bumps with 10 of each rail. The flow's drop estimate
went from 1.55% to 1.61% on VDD and from 1.54% to 1.45% on VSS, so the plan's linear estimate of about
1.2% in the burst is on the high side, and shift (0.27% in release 1.0) stays far below the top's share of
2.0%. The path from ``m_axis_tready`` into the window buffer's address has +93.2 ps at SS in the top's
timing (release 1.0 +47.7 ps), although one buffer drives address bit 7 to both halves (12.9 fF, 101 ps
slew). Hold into the halves' pins from the top's registers is at least +14.5 ps at FF (release 1.0
+14.4 ps), and the halves' clocks arrive 2.5 ps apart at SS. The wrapper keeps the three flops of
``sram_256x128``, so the top's four chains hold 1,236 flops each (release 1.0's 4,912 and release 1.1's 32), and the
scan shift simulation passed on all 36 top chains. The die of 58,728 um2 leaves 1,272 um2 under the
limit, which is two more steps of 2.16 um of strip (470 um2 each) should the bands need room.

After this review the strip took one of those steps, to 56.16 um, because a layout should start detailed
routing with no edge over capacity. Global routing then left four edges one track over (the run record
Release 1.2: compact top). The same layout's stitching had ended a top chain at a synchronizer's first
stage, which sign-off's crossing check refused, and the stitching now keeps such flops off a chain's end.

Review of the 1.1 GHz grade
---------------------------

The plan of the grade (the specification, section Speed grade: 1.1 GHz) was reviewed before its RTL and
layout work began, by a reviewer who was given only the requirements and that plan. The cases covered the
stream's output stage under every ``m_axis_tready`` pattern and a core reset in mid-window, the partition's
worst cones in its fixed outline, hold at FF with faster cells, the crossings' written reasons in core
cycles, BIST and the supply drop at the grade's power. The fix column gives what the grade does, which
differs from the reviewer's proposal for G1, G9 and G14, as the row says.

==== ============================================ ======== ============================================ ==========================================
case failing case                                 severity fix                                          covered by
==== ============================================ ======== ============================================ ==========================================
G1   The phases are counted from ``clk_core``, so high     The grade's locked limits take ``clk_core``  sign-off timing of ``lamprey-1100`` in
     at 0.909 ns in capture and shift they pulse           at 0.909 ns at most in capture and shift,    capture and shift; flat timing check in
     every 3.636 ns, 0.909 ns apart, above the             and the top's test constraints time it       every mode; the shift power run at the
     specification's 250 MHz shift with phases 1           there. Every margin between phases is a      grade's period
     ns apart.                                             whole number of core cycles, so paths that
                                                           close at 0.909 ns also close on a tester's
                                                           1.0 ns clock, which gives 250 MHz phases 1
                                                           ns apart. The proposed 1.0 ns in the test
                                                           modes would break the locked limit. Shift
                                                           power is taken at the faster clock.
G2   A read issued from registered state frees    high     The output stage holds two beats, and the    the grade's stream bench (ready high
     its place three cycles later, so a stage of           window buffer's read data, which the SRAM    through a window, low from the first beat,
     two places either loses a beat under a stall          keeps until its next read, is the third      toggling, random) with an AXI4-Stream
     or sends two beats in three cycles.                   place. A read is issued only when the stage  checker; ``lamprey_tb`` runs ``stall`` and
                                                           can take the held beat in the next cycle     ``workload`` at 0.909 ns
                                                           whatever ``m_axis_tready`` does. An assembly
                                                           write does not change the SRAM's read data.
G3   If ``m_axis_tready`` selects the entry that  medium   Every ``m_axis_*`` output comes straight     sign-off timing in func (no path from
     drives ``m_axis_tdata``, an input-to-output           from a flop. ``m_axis_tready`` drives only   ``m_axis_tready`` to an output); the
     path misses by 21 ps, and ``tlast`` and               the stage's load enables and select, and     stream bench
     ``tuser`` decoded from the read counter run           each entry stores ``tdata``, ``tlast`` and
     ahead of the data.                                    ``tuser``.
G4   A core reset in mid-window with the stage    medium   Every valid flag, the read in flight and the ``lamprey_tb`` run ``reset_core``; the
     full and a read in flight can send a stale            stored ``tlast`` and ``tuser`` are reset.    stream bench's reset case; the four-state
     beat after reset, and unreset flags fail the          The interface states that a core reset ends  reset check
     four-state check.                                     the current window without ``tlast``.
G5   The locked benches were written before the   medium   A bench of the grade's own drives the stage  the stream bench, named in the grade's
     stage and do not aim at it, and "may leave a          through the cases of G2 to G4, beside the    sign-off configuration
     cycle later" cannot be checked.                       locked ones. The interface gives the first
                                                           beat's latency in core cycles.
G6   The outline is fixed, so every 53 um2 of     medium   Paths are closed by VT choice before any     floorplan check and level figures on
     added cells is a point of utilization, and a          added stage. The record gives area, SLVT     ``quadrant_1100``; the run record's area
     pipeline register per bank passes 56%.                share and hold buffers against release 1.2.  table
G7   An address match taken a cycle early misses  medium   No forwarding compare is moved. Should a     ``quadrant_tb`` runs ``banks``, ``random``
     the write posted in its own cycle, and two            partition fix touch it, it compares against  and ``edges`` at 0.909 ns
     events on one word two cycles apart lose the          the write being posted too.
     first one's pixels.
G8   A register added in the event credit loop    medium   No register is added between the dispatcher  ``quadrant_tb`` figure
     lengthens the round trip past the input               and the input queue or on the credit return. ``events_per_kcycle`` at 0.909 ns
     queue's depth.
G9   The SRAM models have one view for every      medium   Not adopted. The models keep their 10% early listed open with the placeholder SRAMs
     corner, so hold at FF from a macro output             and late derates, as in every earlier
     uses a slow clock-to-output.                          release, and the placeholders stay a listed
                                                           weakness.
G10  ``m_axis_tready`` now loads registers next   medium   The specification's budget, 0 to 450 ps,     sign-off hold at FF on ``m_axis_tready``;
     to the port, so its hold rests on the                 stays the input's minimum delay, and the     flat timing check; the hand-off
     minimum input delay.                                  layout repairs its hold to that. The         constraints read at TT and FF
                                                           allowance for the flat reading is derived on
                                                           the grade's layout.
G11  A Gray-pointer bound left at 1.0 ns lets the medium   Every crossing bound of one core period is   sign-off checks ``constrained`` and
     sensor side sample bits of two successive             0.909 ns in the grade's constraints.         ``crossings``
     read pointers.
G12  Ticks count core cycles, so half-lives and   medium   ``TICK_PERIOD`` is a register. The interface none; the benches check the function in
     the filter window written in ticks are 9%             gives the tick in core cycles, so software   ticks, and nothing checks ns
     shorter in ns.                                        that keeps a tick's length in ns sets it 10%
                                                           higher on the grade.
G13  The plan does not say which clocks follow    medium   ``+period_ns`` moves ``clk_core`` only. The  ``lamprey_tb`` run ``workload``, figure
     ``+period_ns``, and lanes at 275 MHz would            benches keep ``clk_sensor`` at 4 ns and      ``events_per_us``
     measure a load the product never sees.                ``clk_reg`` at 10 ns.
G14  Every synchronizer on ``clk_core`` loses 91  low      Not done. No MTBF figure is derived at       listed open
     ps of resolution time, and no MTBF figure is          either period.
     given.
==== ============================================ ======== ============================================ ==========================================

The reviewer found that the drop count clear keeps its argument with more margin, since the next register
access is paced by the 100 MHz port and comes at least 22 core cycles of the grade after the clear has
crossed, and that the drop at 1.25 times the grade's power stays inside both shares.
