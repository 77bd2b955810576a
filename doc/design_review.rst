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

Review of the spare base
------------------------

The plan of the spare base (the specification, section Spare cells: a base for metal-only changes) was
reviewed against the requirements, that section and the 1.1 GHz grade's figures. The review was made
alongside the first trial layouts of the spare levels, after the placement script had been written and
before any sign-off run of them, so it did not precede all layout work. The cases were worked on paper, with no layout, netlist or run read, so each names the kind of run
or test that must cover it, and the runs are named once they exist.

B1, a register fix in the partition (high)
    A fix that adds a register to ``u_pipeline`` takes a spare flop at most 12 um away, and the plan
    connects its ``CLK`` to the nearest leaf net. That leaf can lie behind a clock gate with another enable,
    or one shut in shift, and the register would then load with that enable and break its chain. The leaf
    takes one more clock pin and up to 35.4 um of new route (25 um on the diagonal), with no stated limit on
    its load or slew. ``SE`` loads the scan-enable net, which gave the grade's worst setup path at placement.
    Each SDFH inverts, so values loaded into every later flop and unloaded from every earlier one flip.
    The change must name its leaf by the patched register's clock and clock gate, and the chain list must be
    traced from the changed netlist rather than edited.

B2, a register fix among the lane registers on the west edge (high)
    The lane registers and the FIFOs' write side run on ``clk_sensor`` and the read side on ``clk_core``,
    within 18 um of each other, so the nearest leaf can be the wrong clock and make a crossing with no
    synchronizer, which equivalence of matched registers does not see. The group has no asynchronously
    cleared non-scan flop, so a synchronizer stage or a register cleared by the sensor reset cannot be
    fixed (the first review's R6). The nearest chain slot can follow a core flop or sit next to a chain
    head, which the grade keeps free of lane registers since the ``scan_in`` budget overran the
    core-to-sensor bound by 16 ps. Leaf and chain neighbours must come from the register's domain, the
    grade's rule on chain heads and ends must hold for spares, and synchronizers are stated as not covered.

B3, a group beside the time-surface macros or in the event path (medium)
    A free run holds no tap, end cap or halo, but the groups are placed after global placement, when the
    run already holds cells. In the event path, short of room beside the four macros, the dense pass puts a
    group within 12 um of every ``u_pipeline`` register, and each pushes 1.55 um2 of cells aside. A run
    within the 8 um search distance can lie in a channel between two macros, under their data pins, where a
    fix must reach up to 25 inputs and 11 open outputs in 5.83 um through V1 beside the tie net's M2. The
    plan should limit a run's local density, routing use and distance to a macro's pin edge.

B4, full scan and chain balance (medium)
    The eight chains of 440 and 441 flops hold all 3,524 of the partition's flops, and 16 groups add 32 flops
    on no chain, so a count by cell type reads 3,524 of 3,556 (99.1%). The plan leaves spares out of the
    count without saying how a spare is known, and known by name, a used spare that a fix did not stitch is
    still left out. The balance has no stated measure, since 484 against 440 is 10.0% above the shortest and
    9.1% below the longest. An unused spare should be known by its ``CLK`` on its own tie net, a used one
    counts as a design flop, and the balance is given once as the spread over the shortest chain.

B5, equivalence, LVS and structure checks with cells that drive nothing (medium)
    Each group has 2 flops with no RTL register and 11 outputs with no net. Equivalence must report the
    spare flops as unmatched and unobservable, which the project's rule counts as a failure unless stated,
    and after a fix the patched register needs a map to its spare's name. LVS extracts a net on each open
    output that the reference netlist may not write, a class of error that a stock block lacks. Each tie net
    has a fanout of 25 and is dont-touch, so no repair mends it if the fanout limit is lower. Flops on a
    constant clock can read as unclocked or unconstrained, and the plan does not say whether the CI flow,
    which runs through global placement, reaches the stage that places the spares. The plan should state
    each check's reading of a spare, and compare the fanout of 25 with the limit or give a group two ties.

B6, antennas on tied inputs (medium)
    Before a fix each tie net joins 25 gates and the tie's output, its only diffusion, over 5.83 um of M2.
    Its ratio is small while it stays on M2, and the check counts that diffusion only if the tie's abstract
    gives its area. After a fix an input leaves the tie for a new branch of up to 35.4 um into one x1 gate,
    and a branch on a low layer that meets its driver only on a higher one charges that gate alone. The
    usual repair is a diode, an instance that the stage may not add. The stage must repair by a layer
    change next to the gate only, and keep every tie net on M2.

B7, hold at FF when a spare flop joins a leaf (high)
    The added pin and wire delay the clock at every sink of the leaf, and hold into each sink loses that
    delay at FF, while the design's paths were repaired only to the 10 ps margin. The flat reading of the
    ``m_axis_tready`` path keeps 1.6 ps (10 ps less the 8.4 ps gap between the references), so delaying the
    leaf of the stream's input registers by more than 1.6 ps fails flat hold. The new hop from the previous
    flop's ``QN`` to the spare's ``SI`` is bare wire between two leaves, and the old hop's hold buffers lie
    on one side of the cut. A metal-only fix can add no buffer beyond the group's one ``BUFx2``. The leaf
    must be chosen by its sinks' hold slack at FF, and the old hop cut on the side of its buffers.

B8, the base layers against the layers the router draws (high)
    Every V1 that the router draws carries an M1 pad in its via definition, so adding or removing a V1 on a
    spare's pin draws or erases M1. The pad lies inside the pin only where the pin covers the enclosure, and
    a comparison of shapes rather than merged regions fails on every new via even then. An M1 patch for pin
    access, or M1 left open to the router, puts router M1 into the base, and the plan does not say whether
    metal fill is drawn again after a fix. The check should compare merged regions, the router should use
    only access points whose pad lies in the pin on M2 and above, and fill below V1 should stay as built.

B9, power-up state and X in simulation (low)
    The spare flops power up unknown and stay so, which is harmless while ``QN`` is open. A used spare has no
    reset. A register fix spends the inverter, AND2 and AO21 on its select, which leaves the second inverter
    and the OA21 for a synchronous reset. Without them the four-state check finds the new register unknown
    after reset, so the fix must copy the patched register's reset.

B10, leakage and the drop (low)
    Seventeen groups are 26 um2, 0.9% of the partition's 2,831 um2 of cells (58.1% of 4,873 um2), so their
    leakage is about 0.9% of the cells', well inside the gap between the grade's 0.25% and the 0.4% share.
    The plan should state that the drop runs read the tie nets as constant and not at a default activity.

B11, utilization of the fixed outline (medium)
    The estimate takes 17 groups where the count above gives 16 for the partition. The band leaves 0.9 points
    above release 1.3's 58.1%, which is 44 um2 or 28 groups. If the dense registers spread over the rows
    beside the macros, as the event path and 16 decay lanes do, circles of 12 um need about 13 groups even in
    the best packing of 4,873 um2, and a greedy pass adds more before the grid and reach passes count. The
    plan should cap the partition at 28 groups and give each pass's count.

B12, spare count against about 1% at each level (low)
    One percent is 188 cells in the partition and 206 at the top, but the passes have no bound. At the top
    most grid points fall on a partition or an SRAM, so the reach pass sets the count, and its result
    depends on the order of the registers. A group's cells average 0.129 um2 against the partition's
    0.150 um2, so 1% of cells is 0.86% of cell area. The grid's 24.0 and 26.9 um are straight-line
    distances, and along the routes the corner of a grid cell is 34 and 38 um away. The plan should state
    the metric and the order.

B13, dont-touch between placement and the clock tree (medium)
    From the stitching stage until the tree is built the spare flops are FIRM but not dont-touch, and a flop
    that drives nothing is what a step that removes unloaded logic takes first. The stated reason, that the
    tree builder stops on a dont-touch flop, implies that it sees flops clocked from a tie net, which the
    plan does not explain. The spare list should be compared with the netlist after every stage, and a
    missing or resized spare should fail.

B14, coupling screen factors (medium)
    The section promises a derived threshold but gives no threshold and no derivation. A factor of 0 for hold
    is not the worst case, because an aggressor switching the same way with a faster slope speeds the victim
    beyond a grounded capacitance, and -1 bounds that. The nets that a fix adds are never screened. The plan
    should give the threshold, read hold at -1 or show why 0 suffices, and screen the nets of every fix.

==== ======== ============================================== ==============================================
case severity fix                                            covered by
==== ======== ============================================== ==============================================
B1   high     Change names its leaf by clock and clock gate, trial ECO of a partition register, with leaf
              chain list traced from the changed netlist     load, slew and the scan shift simulation
B2   high     Leaf and chain neighbours from the register's  trial ECO of a lane register, sign-off
              domain, no spare at a chain head or end        ``crossings`` and flat timing
B3   medium   Limits of density, routing use and pin-edge    placement and route of ``quadrant_spare``,
              distance for a run                             trial ECO on the densest group
B4   medium   Unused spares known by a tied ``CLK``, balance floorplan check and scan shift simulation on
              measure stated once                            the trial ECO's netlist
B5   medium   Each check's reading of a spare stated, tie    equivalence and LVS of base and trial ECO, CI
              fanout compared with the limit                 flow through the stitching stage
B6   medium   Antenna repair by layer change only, tie nets  sign-off antenna check on the trial ECO
              on M2
B7   high     Leaf chosen by its sinks' FF hold slack, old   ECO sign-off hold at FF in every mode, flat
              hop cut on the side of its buffers             timing check
B8   high     Merged-region comparison, pads inside pins,    base-layer check on the trial ECO, seen to
              M2 lowest, fill below V1 kept                  fail once on a changed M1 shape
B9   low      Fix copies the patched register's reset        four-state reset check on the ECO's netlist
B10  low      Tie nets constant in the drop runs             sign-off IR check of both spare levels
B11  medium   At most 28 groups in the partition, count per  floorplan check (utilization) and level
              pass recorded                                  figures of ``quadrant_spare``
B12  low      Reach metric and register order stated         level figures of both spare levels
B13  medium   Spare list compared with the netlist after     floorplan check on every stage's netlist
              every stage
B14  medium   Threshold derived, hold read at -1, screen on  coupling screen of the base and the trial ECO
              every fix's nets
==== ======== ============================================== ==============================================

The group's 12 cells and 25 inputs, its run of 5.83 um and 1.55 um2, and the chain limits of 484 and 1,397
flops were recomputed and agree with the section.

What the cases became, on the layouts of the run record Release 1.4: spare base:

- B1 and B7. The rehearsal of a metal-only fix took its leaf near the register, read hold at FF in every
  mode after the change and took the chain list from the changed netlist. No fix of a register behind a
  clock gate was tried.
- B2. Not covered. No fix among the lane registers was tried, and a synchronizer cannot be built from a
  group.
- B3. Placement and routing of both levels are clean at sign-off, with the groups in place.
- B4. Spare flops are known by name, and the spare check also holds their ``CLK`` and ``SI`` on their
  group's tie net, so a used spare that a fix left unstitched fails it. The balance stays the level
  figures' spread over the longest chain.
- B5. Sign-off's ``equiv``, ``rtl``, ``lvs`` and ``structure`` passed at both levels with the spares and
  needed no entry. The CI flow ends before the scan stitch stage, so CI builds no spare.
- B6. Sign-off's antenna check is not applicable on this kit. Not covered.
- B8. The router draws no M1 wire, and every V1 pad of the grade's partition lies inside the cells' and
  the grid's own M1. The base-layer check compares merged regions.
- B9. The rehearsal's flop has no reset, and the four-state check was not run on its netlist.
- B10. The spare partition's drop is 0.24%, at the pooled-map regfile.
- B11. One trial reached 59.4%. The closer reaches give 58.2%, and the partition holds 17 groups.
- B12. The count is of cells, 1.10% and 1.16% of the design's cells.
- B13. The final layout is held against the spare list by the spare check, not each stage's.
- B14. The threshold and factors are derived in the specification. Hold is read at factor 0, not -1, and
  the nets of a fix are not screened.

Review of the release 1.4 mends
-------------------------------

The mends of release 1.4 (the specification, section Spare cells: a base for metal-only changes,
subsection Mends) were reviewed after their patch and benches had been written. The patch, the modules it
changes and both spare levels' capture constraints were read against the specification, the interface and
the sign-off configuration. The spare levels' own benches and the locked top bench's runs ``reset_core``
and ``workload`` were run on the spare RTL copy at 1.0 and 0.909 ns, and the cases below that quote
figures were also run in variants of the spare benches that the project does not keep. The layouts and
sign-off runs that followed, which settle M1, M5, M6 and M7, are in the run record Release 1.4: mends.

==== ============================================ ======== ============================================ ==========================================
case failing case                                 severity fix                                          covered by
==== ============================================ ======== ============================================ ==========================================
M1   A core reset shorter than about 2 ns falls   medium   The lost-core flag sets whenever the lanes'  ``lane_reset_short``, which sweeps a short
     within about 4 ns after the core raises its           core reset is asserted and clears once the   second reset over 40 core cycles after a
     ready flag for the lanes, at most 7 core              synchronized ready flag has fallen after it. release in 0.1 ns steps, and fails on the
     cycles after a previous release. The lost-                                                         first patch (19 of 1,600 rounds) and on
     core flag of the first patch set only when                                                         the grade
     the synchronized ready flag was high at the
     fall, and here the flag's rise is still in
     its synchronizer. The lanes' own
     synchronizer releases before that rise has
     crossed, so the rise opened the writer for
     one cycle, and one word sampled after the
     fall was written and then flushed without a
     count. A variant of ``lane_reset`` with
     falls 0 to 8.75 ns after the flag's rise
     lost one word in 75 of 1,404 rounds at 1.0
     ns and in 51 of 1,404 at 0.909 ns, all with
     resets of 1.6 ns or less falling at most 3.5
     ns after the rise.
M2   ``live`` and the lost-core flag sample the   low      The interface states that the word sampled   ``lane_reset`` sweeps the fall over 12
     lanes' core reset, which falls                        at the fall's edge may be flushed. No MTBF   offsets of the sensor cycle, in a
     asynchronously with the pin, and ``live``             figure is derived, as for G14.               simulation without metastability
     drives the FIFO's write and drop in the
     same cycle. Resolved either way, the word of
     the edge that meets the fall is dropped and
     counted or taken as sampled before the fall
     and flushed, and the reset holds both flags
     closed from the next edge. A flag that
     resolves late could write and count one
     word, or do neither. Every synchronous reset
     of the design takes its asynchronous
     assertion in the same way.
M3   ``access_rdata`` has no reset and loads only low      The interface states that ``reg_rdata`` has  four-state reset check (``reg_ack``);
     at a read's access, but the port takes it             no meaning for a write, and that it is       ``read_reset`` (a read's data known and
     with every done level. A write acknowledged           unknown in four-state simulation until the   right)
                                                           first read after power-up.
     before the first read after power-up gives
     ``reg_rdata`` unknown in four-state
     simulation (0 in release 1.3). The
     four-state check reads only drop counts,
     after reads.
M4   Sign-off runs every bench run with           medium   The spare benches run outside sign-off's     ``rate`` at 1.0 ns (1000.0 events a
     ``+period_ns`` at the first clock's period,           bench, mutants and coverage: as an own check kcycle, 4,000 in 4,000 cycles, no drop);
     ``clk_core``'s 0.909 ns. The lanes then               of the spare levels, in CI, and in a fault   the rate check of each top at 1.0 ns
     bring 0.909 words a core cycle, and ``rate``          of the spare top that undoes the mends.
     reads 910.1 events a kcycle and fails. Sign-          ``rate`` runs at 1.0 ns.
     off also holds that a bench does not look
     inside the design, and the spare benches
     read internal signals and memories.
M5   The spare top's sign-off configuration took  medium   Each top's configuration gives its own       the sdc check of ``lamprey-spare``
     the common port entry for ``scan_en`` in              ``scan_en`` entry, the spare top's 2.682 to
     capture and shift, 1.0 to 2.0 ns, which the           2.863 ns as its constraints give it.
     SDC must cover with a ``-min`` of at most
     1.0 ns. The spare constraints give more, so
     the port budget check must fail in capture.
     Found by reading the configuration and the
     check's rule, and seen in the spare top's
     early run.
M6   Mend 1 takes the partition's ``evt_credit``  medium   None needed in the RTL: the spare levels'    sign-off timing of both spare levels in
     pin through the top's wiring and the credit           whole runs time both paths, and the top met  func and bist, and the flat timing check
     adder into the credit count, with no                  setup by +70.9 ps in func at SS.             (+55.3 ps)
     register between, and mend 4 adds a
     synchronizer whose output reaches two flags
     in each of four FIFOs. Neither path was
     timed for this review.
M7   No simulation switches ``scan_en`` between   low      None. The window of 2.95 to 3.15 core        sign-off timing of the capture mode at
     shift and capture. The hold at the phase 3            periods leaves +29.2 ps of setup into        both levels, and the flat timing check
     edge and the setup at the next phase 0 edge           partition 0 at SS and +93.4 ps of hold into
     rest on the tester's window against the               partition 3 at FF.
     forwarded clock's delay and the ``scan_en``
     tree.
==== ============================================ ======== ============================================ ==========================================

These cases were worked through the patch without a fault:

M8, a ``map_req`` during a silent pass
    The request restarts the pass as an export from word 0 and takes the current epoch as the pass's start.
    Silent words still in the update pipeline carry no export flag, so exactly 128 words follow on
    ``map_valid``, and an export's last read keeps its flag. In the ``wrap`` test the export after the wrap
    restarts a silent pass at word 43, and its checks of all 256 cells hold. No test aims at the case.
M9, a silent pass under BIST
    The pass reads only when the SRAMs do not belong to the BIST controller, and they belong to it for the
    whole of BIST mode. A pass that falls due there starts, reads nothing and holds the event queue one
    cycle in eight, while the dispatcher sends no event. ``mbist_mode`` changes only in a core reset, which
    ends the pass. Nothing shows at the ports. No test.
M10, the pass start at a reset
    The start's bit 14 resets to 0 together with the time base and the regfile's cells, so the first
    silent pass comes 32,768 epochs after the reset unless an export comes first. No test of the spare levels
    aims at it.
M11, a core domain that does not see the reset
    With ``clk_core`` stopped, the core keeps its ready flag, the lost-core flag stays set and every word is
    dropped and counted. When the clock runs again, the core's synchronizer still holds the reset for two
    edges, the ready flag falls and the writers reopen after the clear. Variants of ``lane_reset`` at 1.0 ns
    with ``clk_core`` stopped for 200 and 800 ns from the fall, the pin rising halfway, counted every word
    that did not reach the surface in each of 12 resets, and single resets of 0.1 ns to 16 core cycles did
    the same. In test mode both synchronizers pass the raw pin and every core clock gate is open during the
    reset, so the ready flag falls there too. No project test holds a short reset or a stopped clock.
M12, the credit count at a core reset
    The dispatcher resets from the top's reset register, one edge before the quadrant's own reset reaches
    its queue, so a credit on ``evt_credit`` in that edge meets a count held at 0. The quadrant returns no
    credit until its clear ends, after the top has left reset, and the count restarts from its four initial
    credits. A variant at 1.0 ns with 16 core resets in a burst into quadrant 0 found every count at 4 and
    the queue empty afterwards, and the locked bench's ``reset_core`` passes on the spare RTL. An extra
    credit would overrun the queue there. A lost one would only slow the quadrant, and no test reads the
    count.
M13, other core values that cross at a core reset
    The read pointer clears at the second core edge of a reset and reaches the writer's full flag two sensor
    edges later, after the writer has closed. The drop count clear keeps its own rules for a core reset (the
    specification, section Drop count clear). The register port takes no core value but the read data and
    the done level.
M14, the silent pass against the event rate
    A silent pass takes the export's slots, one in eight for at most 1,024 cycles once in 16,385 epochs or more,
    far less often than the exports of running frames, so it adds no loss that exports do not.

Review of the release 1.5 change
--------------------------------

The reopening handshake of release 1.5 (the specification, section Spare cells: a base for metal-only
changes, subsections Mends and Release 1.5 change) was reviewed after its patch, its change file and its
bench had been written and the change had been routed once. The patch, the change file, the routed change's
report and the top's other synchronizers were read against the specification and the interface. The cases
are settled by the runs of the run record Release 1.5: lane reopening.

==== ============================================ ======== ============================================ ==========================================
case failing case                                 severity fix                                          covered by
==== ============================================ ======== ============================================ ==========================================
L1   Another flag or handshake waits on a level   high     None needed. Every core value that a slower  reading of the RTL only; the locked
     that a core reset can cut to a pulse                  clock samples was read. The drop count       bench's ``reset_core`` and
     shorter than the slower clock's period                clear's request and the register port's done ``lamprey_defects_tb`` test
                                                           level can be cut short, and each side then   ``read_reset`` cover the register port
                                                           goes on whether or not it saw the pulse      at the grade's ratio
                                                           (interface, Requests that meet). The read
                                                           pointer jumps only while the writer is
                                                           closed. Only the lost-core flag waited.
L2   A spare flop on the wrong clock leaf or in   medium   Both flops take the core ready register's    sign-off ``crossings`` and ``equiv``;
     the wrong chain slot makes an unsynchronized          own leaf and scan enable and sit just ahead  own scan shift check on the changed
     crossing or breaks a chain, which the                 of it in its chain, never at a chain's end   chains
     spares' nearest leaf can do among the lane
     registers (the review of the spare base, B2)
L3   The synchronizer has no reset, so it is      medium   The lost-core flag is cleared by the sensor  four-state reset check on release 1.5's
     unknown at power-up                                   reset and the settle count is held by the    RTL
                                                           core reset, which lasts longer than two
                                                           core edges
L4   The hop between the two spare flops has no   medium   Both flops share a leaf and lie 1.35 um      sign-off hold at FF; +21.1 ps on the
     delay cell and could miss hold                        apart                                        hop in the change's own timing report
L5   The and gate also changes the read side      medium   It feeds only the two settle-logic inputs    sign-off ``equiv`` against the mended
                                                           that took the inverted live flag; the read   RTL's synthesis, and ``rtl``
                                                           side keeps the flag
L6   Metastability in the new synchronizer or a   low      A miss delays the handshake by one edge of   not simulated; the reasoning is in the
     runt pulse on ``rst_core_n`` that resets one          its clock, and the writer still waits for    specification, section Lane FIFOs and
     synchronizer and not the other                        the flag to fall. A runt pulse is outside    dispatcher, Resets
                                                           the integration notes' reset rules
==== ============================================ ======== ============================================ ==========================================

The bench sweeps each reset's edges over one ``clk_sensor`` period and four ``clk_core`` phases, but keeps
them at least 60 ps from a ``clk_core`` edge, and it does not simulate metastability.
