Design review
=============

The plan was reviewed twice against the requirements by reviewers with no part in it, who worked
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
