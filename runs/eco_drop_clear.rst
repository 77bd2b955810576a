Release 1.1 ECO: drop count clear
=================================

Release 1.1 adds the drop count clear (the specification, section Top, Drop count clear) to release 1.0 as
an ECO on the top's final database. The frozen RTL, flow and constraints are unchanged. The patch
``eco/drop_clear/rtl.patch`` changes ``lane_fifo.sv``, ``reg_file.sv`` and ``lamprey.sv`` in a copy of the
RTL, ``eco/drop_clear/tb.patch`` the bench, its model and the four-state check's bench. ``make eco-layout``
synthesizes the patched copy as the frozen top is synthesized, brings the cones of the changed and new
registers into release 1.0's final top, and places, stitches, repairs, routes and fills on that database
with the ECO's own stages in ``eco/stages/``. The layout below is commit 7c33d5f, built in the project's
own build; a second build of the same stages in another folder gave the same DEF and netlist, byte for
byte.

Every other register, port and behaviour stays as in release 1.0 (the interface, section Register port).
The sign-off configuration ``signoff/lamprey_drop_clear.toml`` keeps the same locked limits, with a frozen
table whose start is release 1.0's final top and goals of its own. ``make handoff-eco`` writes the top's
views from the ECO layout (the integration notes, section Release 1.1).

Release 1.0 itself still rebuilds unchanged: a fresh clone of 690df24 and the build at 910f6d0 gave the
same final DEFs, netlists, synthesized netlists and parasitics at both levels (SHA-256 of the top's final
DEF b08ba982..., of the partition's 3ab0509d...).

Cones and cells
---------------

The register list names the lane FIFOs' binary and Gray drop counts and the new clear registers. Their
cones in the patched netlist hold 607 cells, and 32 registers are new (the clear flags, request and
acknowledge levels and their synchronizers). The cones replace 438 cells of the old ones, which no other
register reads. From the ECO's report:

.. code-block:: text

   registers listed: 160, changed 128, new 32
   cells added: 644
   cells removed: 438
   cells resized: 2
   cells moved: 0
   fill removed: 2648
   fill added: 1984
   nets rerouted: 960
   chain lengths: 1230 1254 1232 1228
   gcell edges over capacity: 0 after the patch, 0 after the repair
   design rule violations: 0

The new cells are placed in the fill nearest to their loads, with every start cell locked. The new
flops are scan flops and join the chain of their nearest clock peers, so the four top chains hold 1,228
to 1,254 flops (2.1% apart). Sign-off's frozen check counts 1,408 rerouted nets, against the router's 960,
since it also counts the nets of the removed cells.

Timing
------

After the patch, setup at the slow corner fell from 47.69 to 36.56 ps on the path from
``m_axis_tready`` into the window buffer's address. The input's budget is measured from the register
nearest the mean clock arrival, and four new flops on a leaf of the tracker's clock moved that register.
Two hold buffers on that path were swapped to a faster threshold voltage (``hold3852`` to SLVT,
``hold4231`` to LVT), which are the two resized cells. Hold at the fast corner in shift and capture fell
to 2.43 ps on scan paths into the new flops, and five hold buffers brought it to 10.25 ps.

=============================================== ============== =========================
figure, worst of every mode                     release 1.0    ECO
=============================================== ============== =========================
setup at SS (func and bist)                     +46.5 ps       +65.1 ps
hold at FF (capture and shift)                  +9.32 ps       +9.46 ps
flat setup, func SS (own check)                 +47.1 ps       +66.9 ps
flat hold, capture and shift FF (own check)     +9.8 ps        +9.97 ps
worst slew at SS, limit 0.32 ns                 passed         0.285 ns
=============================================== ============== =========================

The release 1.0 column is its release run; the ECO's setup and hold come from ``signoff run
signoff/lamprey_drop_clear.toml --only frozen,equiv,slack,electrical,routing`` on the same layout. The
first version of the repair stage left 34 pins over the slew limit at SS (up to 0.331 ns on cone cells),
which that check failed; the stage now repairs slew and load, and fails if any miss remains.

Sign-off groups run
-------------------

========================================================= ================================================
groups                                                    result on the ECO layout
========================================================= ================================================
lock, design                                              pass
bench, coverage, mutants (from a tree copy, lock left     bench 12 of 12 runs; lines 99.7%, branches
out)                                                      99.4%; mutants 28 of 30 and 16 of 20
frozen                                                    pass: ports, pins, pin order, outline and
                                                          placement unchanged but the 438 removed cells
equiv                                                     pass: 5,034 registers and 199 outputs proved
                                                          against the patched netlist, ``scan_en`` at 0
slack, electrical, routing                                pass
crossings, structure, size, placement, macros, grid,      pass (antenna not applicable)
clocks, sdc, constrained, exceptions
own checks (``make own-checks-eco``)                      5 of 5: scan shift through every chain, BIST
                                                          of all 24 SRAMs, flat timing, level figures,
                                                          four-state reset check
========================================================= ================================================

Each own check was seen to fail on a bad copy of the ECO's layout: scan inputs swapped (scan shift and
level figures), an SRAM's data bit tied low (BIST), a net's parasitics removed (flat timing), and the
stream's valid register without reset (four-state check). The four-state check's new reads of
``DROP_COUNT_n`` failed on an RTL copy whose drop count lost its sensor reset, which the release 1.0 bench
passes.

The six surviving mutants are those of release 1.0's top, renumbered (15 and 28 are release 1.0's 14 and
27). Mutants of the clear logic by hand were caught, except changes that only move a drop within the four
``clk_sensor`` cycles in which the specification lets a drop be cleared or counted, a lost strobe in the
acknowledge cycle, which the register port's timing never allows, and the acknowledge synchronizer
without its core reset, for which no stimulus was found.

The bench has two limits of its own. It runs each clear test after a release 1.0 test in the same run,
since sign-off allows twelve runs (the design review, section Review of the drop count clear). The specification says that lane words are dropped while the core is in reset,
but in the first sensor cycles of a core reset a word can still be written, since the FIFO's read
pointer clears before its writer closes. The bench takes those words as uncertain.

.. image:: ../doc/figures/lamprey_drop_clear.png
   :width: 360
   :alt: the ECO's cells over release 1.0's top, added cells red, places of removed cells blue

The picture is drawn by ``make pictures`` (``scripts/eco_picture.py``) from the final DEFs of the ECO and
of release 1.0's top, the ECO's being the one that the release 1.1 run signed off. It shows the 644 added
cells in red and the places of the 438 removed ones in blue, most of them in one cluster in the centre
strip.

Whole sign-off
--------------

``signoff run signoff/lamprey_drop_clear.toml --record`` at commit 59fbb26 judged the same layout
(the DEF's SHA-256 begins bfff9bfc) on six threads, beside the partition's release run on eight, and
wrote the ECO's figures to ``runs/signoff.csv``. It passed 30 checks and failed one, ``levels``: it
found no partition run of its own that had judged the partition's GDS, since the partition's run had
not finished when it started. ``--only levels`` after that run passed. Of the goals, cells added (644,
at most 703), nets rerouted (1,408, at most 1,598) and setup and hold in every mode passed. The two
faults that need no full layout were caught; the four of the release were planted by hand in a copy of
the project with its built files, where each own check passed before and printed the stated failure
after (``FAIL shift top chain 0``, ``FAIL stuck bit``, ``FAIL flat hold func FF``, ``FAIL channel
north``), and then by the release run (the run record Release 1.1).

=============================================== ============== =========================
figure                                          release 1.0    ECO
=============================================== ============== =========================
power in the burst (estimate)                   157.81 mW      157.84 mW
static IR drop at that power (estimate)         0.96%          0.96% (6.75 mV)
cell area without macros                        3,318 um2      3,346 um2
placed cells                                    19,501         19,707
wire length                                     256,252 um     265,789 um
timed endpoints                                 43,348         43,604
=============================================== ============== =========================

The release 1.0 column is its release run. The drop of the shift configuration after the ECO is in the
run record Release 1.1.
