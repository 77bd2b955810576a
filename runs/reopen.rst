Release 1.5: lane reopening
===========================

Release 1.5 is release 1.4's top, ``lamprey_spare``, with the lane writers' reopening after a core reset
made a handshake, built as a metal-only change of its routed layout from its spare groups. The level is
``lamprey_reopen``, beside release 1.4's partition ``quadrant_spare``. The specification gives the rule
(section Spare cells: a base for metal-only changes, subsections Mends and Release 1.5 change), and the
design review the cases worked through it (Review of the release 1.5 change).

.. image:: ../doc/figures/lamprey_reopen_change.png
   :width: 300
   :alt: the spare top with the twelve spare cells of the change marked in red

The picture is drawn by ``make pictures`` from the final DEF of ``lamprey_reopen`` at commit d8f97fd, with
the 12 spare cells that the change uses in red.

The defect
----------

After a core reset the lane writers of release 1.4 could stay closed for good when ``clk_sensor`` ran
slower than about five core periods, and every later word on every lane was then dropped and counted. A
writer's lost-core flag, set while its own reset synchronizer held it in reset, cleared only when the
writer saw the core's ready flag low after that synchronizer had released. The core raised the flag again
four cycles after seeing ``live`` low, and ``live`` was already low through the lost-core flag, so the core
did not wait for the writer. After a reset shorter than a core cycle the flag was low for about five core
cycles, which a slower lane clock can miss at every edge. After a longer reset it could have crossed high
again before the lanes' synchronizer released. Either way the lost-core flag stayed set and ``live`` low.

The mend
--------

``reopen/rtl.patch`` synchronizes the lost-core flag into the core domain through two flops without reset,
and the core's settle count and ready flag treat it like ``live``: the core raises its ready flag only after
four cycles with both low. The writer drops the lost-core flag only after it has seen the ready flag low,
and the core holds that flag low until the writer has dropped it, so the reopening no longer depends on
how wide a pulse is against the other clock.

The top's other crossings from the core to a slower clock were read for the same fault (the design review,
case L1). The drop count clear's request and the register port's done level can be cut short by a core
reset, and both sides then go on whether or not the pulse was seen. Only the lost-core flag waited on it.

The bench
---------

``reopen/tb/lane_reopen_tb.sv`` was written from the interface, the integration notes and the defect's
description, not from the patch. Test ``pulse`` sweeps core resets shorter than a core cycle, and test
``long`` resets of 30 to 60 core cycles, over 48 phases of ``clk_sensor`` and four of ``clk_core``, 384
resets a run. Half the resets keep the lanes quiet until core edge 300 and then send 8 words on every
lane; the other half also offer a word at every sensor edge from the reset on. Every word sent after the
SRAM clear must reach its quadrant in order, each drop count must rise by exactly the words missing ahead
of the first word taken, and the first word taken must have been sampled 6 to 9 ``clk_sensor`` cycles
after ``rst_core_n`` rises, as the interface states. ``make reopen-bench`` runs both tests at 6.0 and
4.0 ns, about 5 s a run.

======================= ======== =============================================== =========================
RTL                     clock    resets whose words after the clear were lost    result
======================= ======== =============================================== =========================
release 1.4             6.0 ns   95 of 384 (``pulse``), 11 of 384 (``long``)     fails
release 1.4             4.0 ns   none                                            fails, first word taken
                                                                                 sampled 4 to 5 cycles
                                                                                 after the rise
release 1.5             6.0 ns   none                                            passes
release 1.5             4.0 ns   none                                            passes
release 1.3             both     none                                            fails in the probed
                                                                                 resets only, on the
                                                                                 first word's timing
======================= ======== =============================================== =========================

Release 1.3 reopens earlier than release 1.5, so its probed resets fail on the first word's timing, and
before the timing check was added they failed on its known defect of the first sensor cycles of a core
reset, in which a word can be written and then lost without a count. Its quiet resets all pass, as the
defect's description says. Outside ``make reopen-bench`` the bench also passed on release
1.5's RTL with ``clk_sensor`` at 3.636, 4.6, 4.7, 6.6, 8.0 and 20.0 ns, and with ``clk_core`` at 1.0 ns,
and release 1.4's failed at 4.6, 4.7, 6.6 and 8.0 ns. The first word taken was sampled 6 to 8 cycles after
the rise in every passing run, against the analysis's 6 to 9. In copies of the bench, corrupted, doubled
and skipped arrivals each failed it, and a copy that clears the drop counts almost every round still
passed on release 1.5.

The bench has no metastability, keeps every reset edge at least 60 ps from a ``clk_core`` edge, and checks
no sensor or register reset during a core reset.

The change
----------

``reopen/metal_eco.txt`` holds the change as ``make metal-eco`` takes it, anchored on the nets of release
1.4's final database. For each lane it connects the two flops and the AND2 of the group nearest the core
ready register, stitches the flops into that register's chain slot, and repoints the two settle-logic
inputs that read the inverted live flag. The read side's three readers of that flag were left on it, which
the equivalence check confirms. ``make reopen-layout`` runs it on copies of release 1.4's final views in
``build/lamprey_reopen`` in under two minutes, then writes the GDS and compares its base layers::

    spares used: spare_g01_and2_0, spare_g01_flop_0, spare_g01_flop_1, spare_g02_and2_0, ...
    cells added, removed, moved or resized: 0
    fill and tap cells kept in place: 109079 and 2114
    nets rerouted: 35
    other nets whose wires the router moved: 0
    gcell edges over capacity: 0
    router violations: 0
    design rule violations: 0
    chain 0: 1275 flops, 1271 before
    chain 1: 1274 flops, 1272 before
    chain 2: 1274 flops, 1272 before
    chain 3: 1272 flops, 1272 before
    PASS base layers: 18 layers equal

The change's own timing, on its new extraction:

======== ============= ============= ============= =============
mode     setup SS was  setup SS      hold FF was   hold FF
======== ============= ============= ============= =============
func     +59.89 ps     +59.88 ps     +10.87 ps     +10.87 ps
capture  +25.76 ps     +25.55 ps     +10.13 ps     +9.25 ps
shift    +182.41 ps    +182.41 ps    +10.13 ps     +9.25 ps
======== ============= ============= ============= =============

The paths through the used spares have at least +20.96 ps of hold at FF, the hop between the two
synchronizer flops +21.14 ps. The worst hold in the test modes is an existing path into lane 1's read
pointer (``u_lane_fifo1.entry[9][18]`` to ``u_lane_fifo1.read_bin[2]``), 1.4 ps less than in release 1.4,
because its clock leaf took the two new flops of lane 1 and reaches its register later.

Sign-off
--------

The whole run of ``signoff/lamprey_reopen.toml`` with ``--record`` at commit caee884's layout (run 25 in
``runs/README.rst``) gave SIGNOFF PASS, 31 checks, with ``antenna``, ``rebuilt`` and ``record`` not
applicable (the record was written then). ``frozen`` held ports, pins, pin order, outline, placement and
the base layers against release 1.4's final DEF. ``equiv`` proved the changed netlist equal to the mended
RTL's synthesis, ``rtl`` equal to the RTL, and ``crossings`` found the new synchronizer's structure. The
goals of no cell added, removed, moved or resized held, with 35 nets rerouted. The shift power run passed
``power`` and ``ir``.

=================================== ================= =================
figure                              release 1.4 top   release 1.5 top
=================================== ================= =================
worst setup, every mode (SS)        +29.2 ps          +29.0 ps
worst hold, every mode and corner   +8.73 ps          +7.32 ps
power and drop in the burst         176.67 mW, 1.12%  176.69 mW, 1.12%
power and drop in shift             51.48 mW, 0.40%   51.48 mW, 0.40%
line and branch coverage            99.5, 99.2%       99.7, 99.4%
mutants caught, all and control     27/30, 17/20      27/30, 17/20
scan chains                         4 of 1,271 to     4 of 1,272 to
                                    1,272             1,275
spare cells free                    240               228
=================================== ================= =================

The project's own checks (``make own-checks-reopen``) passed 12 of 12 on the changed top beside release
1.4's partition: scan shift on the new chains, BIST of the 25 SRAMs with a stuck bit caught in each, flat
timing (+25.1 ps setup, +9.21 ps hold), level figures, the rate check, the four-state reset check, the
stream, write buffer, defect and reopening benches, the spare check and the coupling screen (+25.3 ps of
setup in capture and +9.2 ps of hold in the test modes with the listed nets at factors 2 and 0).

The first own-check run failed two checks, both on the counting of spare flops. The spare check took every
spare for free, and the level figures every spare flop as off the chains. The spare check now reads the
change's report and holds the used spares to being wired and chained, and the level figures count a spare
flop with a connected output among the scan flops. Each was seen to fail on damage: the spare check with
the report's list cut to one lane (9 outputs of free spares connected), the level figures with one lane's
pair cut out of its chain (5,093 of 5,095 scan flops on the chains).

The hand-off (``make handoff-reopen``) writes the changed top's views and the list of the 228 spare cells
left free. Its constraints, written at SS, read at TT and FF within 5.7 ps of each mode's own, none on the
optimistic side (``make handoff-corners-reopen``). The checks' reports name the spare top's settings,
which they take.

Release run
-----------

The release run is ``make signoff-reopen RELEASE=1`` from a fresh clone of bcc1081 with an empty
``build/`` and an empty HOME, at eight threads, in 3,794 s. It rebuilt release 1.4's partition and top and
the change: the final DEFs of both spare levels (ae20733b, 9998a408) and the changed top's final DEF
(94a9bf45) and netlist (d0f9e0c9) equal those of the whole run above. The console output and the step
logs are in ``runs/release_1_5/``.

=========================== ========= ==========================================================
step                        seconds   result
=========================== ========= ==========================================================
quadrant_spare              1,532     SIGNOFF PASS quadrant-spare: 29 passed; not applicable:
                                      lock, frozen, antenna, rebuilt, levels
quadrant_spare_shift        345       power and ir passed
lamprey_reopen              1,843     SIGNOFF PASS lamprey-reopen: 31 passed, faults 6 of 6,
                                      record 21 of 21; not applicable: lock, antenna, rebuilt
lamprey_reopen_shift        350       power and ir passed
own checks, release 1.5     beside    12 passed
=========================== ========= ==========================================================

The clone stood inside the project's folder and not beside the locked files, so sign-off found no lock
there and took ``lock`` as not applicable in both whole runs. The lock check passed at bcc1081 in CI and
in the whole run of run 25, and no locked file changed after it. The earlier releases' runs were not
repeated. Release 1.5 changes none of their RTL, flow or constraints; it adds the reopening bench to
release 1.4's own checks, where it fails as ``signoff/pending`` lists.

What went wrong on the way
--------------------------

- A first synthesis of the mended top was started with eight threads changed to four, which changes the
  stamps of every level that it reaches. Make began to lay out the spare partition again and was stopped
  at global placement. The next make at eight threads rebuilt those stages to the same results, so nothing
  later ran again, and both spare levels' final DEFs kept their hashes (ae20733b and 9998a408).
- The hand-off rules first reached the changed top's database through the generic stages, which began a
  floorplan and a GDS of ``lamprey_reopen`` and stopped at once. Its database and GDS are now taken as
  built outside the metal-only stage.

Not done
--------

- No simulation has metastability, so the handshake's behaviour when a synchronizer resolves late rests on
  reasoning (the design review, case L6).
- The layout of release 1.4's top is the base, so its DRC windows and the extra draws of release 1.4 were
  not repeated beyond the whole run's own DRC.
