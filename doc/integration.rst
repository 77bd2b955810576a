Integration notes
=================

Lamprey-SAT reaches the chip as one hard macro, the top ``lamprey`` as routed, with its four partitions,
its 24 SRAMs, its clock trees and its supply grid inside. The chip carries two of them, one for each
camera port. Each connects to the chip through signal pins on M4 along its west and east edges and
through supply straps on M9, which the chip's bumps feed from above. The ports themselves are specified
in the interface, section Top ports, and the clocking in the specification, section Clocking.

The figures here belong to release 1.0, commit 690df24. Its release run, ``make signoff RELEASE=1`` from
a fresh clone, rebuilt the closure layouts byte for byte and signed off both levels on them (the run
record Release 1.0). Power, drop, timing, DRC and LVS figures come from that run's whole sign-off of
each level and its shift power runs. Chain lengths, shift cycles and the length of the memory test come
from its scan shift and BIST netlist simulations, and pin and strap positions from the top's abstract
view of the same layouts. Every figure that rests on the SRAMs' abstract or
typical-only models is marked as an estimate.

Macro
-----

================================ ===========================================================================
item                             value
================================ ===========================================================================
size                             217.512 x 313.2 um (68,125 um2), origin at the lower left corner
class                            ``BLOCK``, no symmetry statement
contents                         four ``quadrant`` partitions of 103.896 x 108.0 um in a 2 x 2 array, the
                                 top's logic and four SRAMs in a 97.2 um strip between the two rows
signal pins                      424, all on M4, on the west and east edges of the strip
supply pins                      ``VDD`` and ``VSS``, 34 straps each on M9 over the whole height
routing blockage                 M1 to M9 over the whole macro, so no chip wire crosses it
layers used inside               M1 to M7 for signals, M8 and M9 for supply
================================ ===========================================================================

The macro may be placed in R0, R180, MX or MY (DEF ``N``, ``S``, ``FS`` and ``FN``) and in no rotated
orientation. Its SRAMs and partitions already stand in these four orientations, which fins and gates allow
because they keep their direction over the whole die. The four form a closed set, so any of them leaves
every SRAM and every cell in one of them. R90, R270, MXR90 and MYR90 would turn every SRAM and cell by
90 degrees.

In R0 and MX the lanes enter on the west edge and the stream and register port leave on the east edge.
MY and R180 exchange the two edges. MX and R180 also reverse the order of the pins along each edge.

In R0 and MY the pins lie on the kit's M4 tracks (offset 12 nm, pitch 48 nm) when the macro's origin
lies on a multiple of 48 nm in y. In MX and R180 they fall half a track off unless the origin lies 24 nm
past such a multiple.

The M9 straps reach 9 nm past the north and south edges of the macro (y from -0.009 to 313.209 um), and
the blockage covers the same span. The supply rails and straps of the grid also end on the west and east
edges, where the abstract lists their ends on M1, M2, M6 and M8 as pin shapes. Chip cells and wires are
therefore kept a halo away from the macro's edges, unless their rails continue the macro's exactly.

Pins
----

Every signal pin is an 84 x 24 nm shape on M4 at the die edge. The table gives the pin centres from south
to north in R0, as the top's abstract view states them. In every bus, bit 0 is the northernmost pin.

====== ====================================================== ===== ==================== ======
edge   pins, south to north                                   count y (um)               pitch
====== ====================================================== ===== ==================== ======
west   ``mbist_start``, ``mbist_mode``, ``mbist_fail``,       4     118.572 to 119.868   0.432
       ``mbist_done``
west   ``scan_in[35]`` to ``scan_in[0]``                      36    120.300 to 135.420   0.432
west   ``scan_en``, ``test_mode``                             2     135.852 to 136.284   0.432
west   ``rst_core_n``, ``clk_core``, ``rst_sensor_n``,        4     136.716 to 138.012   0.432
       ``clk_sensor``
west   ``lane3_valid``, ``lane3_data[31]`` to ``[0]``         33    138.444 to 152.268   0.432
west   ``lane2_valid``, ``lane2_data[31]`` to ``[0]``         33    152.700 to 166.524   0.432
west   ``lane1_valid``, ``lane1_data[31]`` to ``[0]``         33    166.956 to 180.780   0.432
west   ``lane0_valid``, ``lane0_data[31]`` to ``[0]``         33    181.212 to 195.036   0.432
east   ``scan_clk``, ``scan_out[35]`` to ``scan_out[0]``      37    121.452 to 131.820   0.288
east   ``rst_reg_n``, ``clk_reg``                             2     132.108 to 132.396   0.288
east   ``reg_write``, ``reg_wdata[31]`` to ``[0]``            33    132.684 to 141.900   0.288
east   ``reg_req``, ``reg_rdata[31]`` to ``[0]``              33    142.188 to 151.404   0.288
east   ``reg_addr[7]`` to ``[0]``, ``reg_ack``                9     151.692 to 153.996   0.288
east   ``m_axis_tvalid``, ``m_axis_tuser``,                   4     154.284 to 155.148   0.288
       ``m_axis_tready``, ``m_axis_tlast``
east   ``m_axis_tdata[127]`` to ``[0]``                       128   155.436 to 192.012   0.288
====== ====================================================== ===== ==================== ======

The west edge holds 178 pins and the east edge 246. The west edge lies at x = 0 and the east edge at
x = 217.512 um.

Clocks
------

============== ======== ======== ============ ==================================================
clock          period   duty     setup, hold  mean arrival at the registers (SS, TT, FF)
============== ======== ======== ============ ==================================================
``clk_core``   1.0 ns   50%      30, 8 ps     364, 269 and 216 ps
``clk_sensor`` 4.0 ns   50%      30, 8 ps     182, 135 and 108 ps
``clk_reg``    10.0 ns  50%      30, 8 ps     141, 105 and 84 ps
``phase0_clk`` 4.0 ns   0.5 ns   30, 8 ps     364, 269 and 215 ps, in capture and shift
============== ======== ======== ============ ==================================================

The uncertainty is 30 ps for setup and 8 ps for hold on every clock in every mode, with 5% derates for
on-chip variation. Source jitter and any duty-cycle error of the chip's clocks must fit within it, because
the constraints carry nothing else. The duty cycle of ``clk_core`` matters in test mode too, since each
phase clock is the high half of one ``clk_core`` cycle.

The three clocks are mutually asynchronous. Every crossing between them is synchronized inside and bounded
to one core period, so the chip needs no phase relation between them. ``clk_core`` must run at least four
times as fast as ``clk_sensor``, because the four lanes then deliver at most one word a core cycle, which
is what the lane buffering is sized for (the specification, section Throughput).

Port budgets count from the mean clock arrival at the macro's registers, given in the table. The chip
balances the registers that talk to the macro to that arrival, or times the ports with the Liberty views,
whose arcs count from the clock pins.

The port budgets are 1.8 ns of input delay on the lanes against ``clk_sensor``, 450 ps of input and
output delay on the stream, ``mbist_done`` and ``mbist_fail`` against ``clk_core``, and 4 ns on the
register port against ``clk_reg``, with minimum delays of 0. Inputs are closed against a
``BUFx2_ASAP7_75t_R`` driver and outputs against 5 fF. The resets and ``mbist_start`` have no port
budget, only a bound of one core period from the pin to the first register.

The two trackers may have some pins in common and keep the others apart.

================ ========================================================================================
pins             between the two trackers
================ ========================================================================================
``clk_core``     one source may drive both in functional mode. In test mode the second tracker takes it
                 inverted (see Shift between the two trackers).
``clk_sensor``   one for each camera port, or one for both when the two ports run on one lane clock.
``clk_reg``      one source may drive both, such as the clock of the chip's register bus.
resets           may be common, except that in test mode the second tracker's ``rst_core_n`` is released
                 two core cycles after the first's.
test controls    ``test_mode``, ``scan_en``, ``mbist_mode`` and ``mbist_start`` may be common.
own pins         ``reg_*``, ``lane*``, ``m_axis_*``, ``scan_in``, ``scan_out``, ``scan_clk``, ``mbist_done``
                 and ``mbist_fail`` are one set for each tracker.
================ ========================================================================================

Resets
------

Each top clock has its own reset, asserted asynchronously and released through a reset synchronizer of
two asynchronously cleared flops in its own domain. The logic behind it uses synchronous reset, so the
clock must run while the reset is held. The core reset reaches the top's logic and the partitions through
one register and a partition's logic through one more. What each reset does alone is given in the
specification, section Resets.

================ ============== ==================================== ========================================
reset            clock          release                              held in the benches
================ ============== ==================================== ========================================
``rst_core_n``   ``clk_core``   seen after two edges, then the SRAM  40 core cycles alone, 53 ns with the
                                clear of 256 cycles                  others
``rst_sensor_n`` ``clk_sensor`` seen after two edges, lane words     6 lane cycles alone
                                taken from the fourth cycle
``rst_reg_n``    ``clk_reg``    seen after two edges                 3 register cycles alone
================ ============== ==================================== ========================================

The shortest reset is given in the specification, section Resets, and the benches hold the lengths in the
table.

At power-up the three resets are asserted together. ``rst_core_n`` is released first, and the core then
clears its SRAMs. ``rst_reg_n`` is released next, and a request made during the clear is acknowledged
after it, so the chip can write the settings at once. ``rst_sensor_n`` is released last, once the settings
are written, so that no event is filtered with the reset values. Any other order is safe (lane words that
arrive before the core is ready wait in the lane buffers or are dropped and counted), but events may then
meet the reset settings.

``test_mode`` may change only while all three resets are asserted, because a change can glitch the test
clock muxes. ``mbist_mode`` may change only while ``rst_core_n`` is asserted. In test mode the
synchronizers pass the raw reset pins to the logic, and while ``rst_core_n`` is low every clock gate is
open, so every register of the tracker runs on ``clk_core`` until the reset is released.

Test
----

================ ============= =========== ============== ====================================================
mode             ``test_mode`` ``scan_en`` ``mbist_mode`` clocks
================ ============= =========== ============== ====================================================
functional       0             0           0              ``clk_core``, ``clk_sensor``, ``clk_reg``
BIST             0             0           1              ``clk_core``
capture          1             0           0              ``phase0_clk`` to ``phase3_clk`` from ``clk_core``
shift            1             1           0              the same
================ ============= =========== ============== ====================================================

In test mode the tracker takes ``clk_core`` at 1.0 GHz and makes four phase clocks from it, each a 0.5 ns
pulse every 4 ns. Partition ``q`` shifts on phase ``q``, ``q`` ns after phase 0, and the top's own
registers shift on phase 0. Both capture and shift run on these phases, at 250 MHz.

``scan_clk`` forwards phase 0 to the tester and is held low outside test mode. The tester times every
test pin against the rising edge of ``scan_clk`` at the pin. It drives inputs 1.0 to 2.0 ns after that
edge and strobes outputs 1.0 ns before the next one, with 100 ps of setup and hold. Its phase against
``clk_core`` depends on the cycle in which ``rst_core_n`` was released, so the tester follows
``scan_clk`` and not ``clk_core``.

In release 1.4 the tester drives ``scan_en`` in a window of its own, 2.95 to 3.15 ns after the rising edge
of ``scan_clk`` at the pin with ``clk_core`` at 1.0 ns. The pin's edge lags phase 0 inside by the
forwarding delay, so the change reaches the registers after the phase 3 edge of the shift cycle and before
the next phase 0 edge, and all four phases of a shift cycle see the same value (the specification, section
Test). The constraints of the capture mode time the window at the grade's 0.909 ns as 2.95 to 3.15 core
periods. At 1.0 ns the setup margin at the next phase 0 edge is about 77 ps larger and the hold margin at
the phase 3 edge about 5 ps smaller than at the grade's period, where they are +29.2 ps at SS and
+93.4 ps at FF. In releases 1.0 to 1.3 the change of ``scan_en`` is not timed.

Scan chains
~~~~~~~~~~~

===================== ============================ ======= ============ ==============
chains                path                         flops   shift cycles ``scan_out``
===================== ============================ ======= ============ ==============
0 to 3                the top's own registers      1,228   1,228        as shifted in
4, 6, 8, 10           even chains of partition 0   442     442          as shifted in
5, 7, 9, 11           odd chains of partition 0    443     443          inverted
even, 12 to 34        even chains of partitions    442     441          as shifted in
                      1 to 3
odd, 13 to 35         odd chains of partitions     443     442          inverted
                      1 to 3
===================== ============================ ======= ============ ==============

Chain ``4 + 8q + c`` runs through chain ``c`` of partition ``q``, between a head and a tail retiming
register on phase 0. Through partitions 1 to 3 the head register and the partition's first flop take the
same bit in one shift cycle, so the chain shifts in one cycle less than it has flops. Partition 0 shifts on
the heads' own phase behind a lockup latch, which costs that cycle back. An odd chain of a partition has
an odd number of inversions, so its data leaves ``scan_out`` inverted. The longest chain sets the load of
one pattern at 1,228 shift cycles, 4.9 us at 250 MHz.

Shift between the two trackers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tracker already staggers its shift over four phases 1 ns apart. The heaviest phase is phase 0, which
carries the top's own registers beside partition 0. Two trackers that shift in step put their phase-0
loads in the same nanosecond, so the chip staggers them.

The chip feeds the second tracker's ``clk_core`` in test mode with the inverse of the first's, so that
every phase of the second tracker falls half a core cycle between two phases of the first, whatever the
cycle of reset release. It also releases the second tracker's ``rst_core_n`` two core cycles after the
first's, so that the two phase-0 loads lie at least 1.5 ns apart and each has only partition phases
beside it. Capture uses the same phases and is staggered by the same means.

Where the tester's supply cannot take two trackers within a core cycle, the trackers shift in alternate
patterns instead. The idle tracker's ``clk_core`` is then stopped low, which holds its chains and its
phase counter. Neither ``test_mode`` nor ``rst_core_n`` may stop a tracker, because either one opens
every clock gate to the full ``clk_core`` rate. Alternate patterns double the shift time.

================================= ================ ==============================================
shift load (estimate)             average power    share of a 4 ns shift cycle
================================= ================ ==============================================
one partition                     9.12 mW          its own phase
the top's own logic and SRAMs     9.5 mW           phase 0, and the phase counter every 1 ns
one tracker                       46.0 mW          phase 0 about 18.6 mW, phases 1 to 3 9.1 mW
two trackers                      91.9 mW          the same average, whatever the stagger
================================= ================ ==============================================

The average shift power is the same with or without the stagger. The stagger lowers the peak, which no
run has measured, since the figures are averages over the benches' shift runs. Every figure in the table
is an estimate, because the SRAMs count with their abstract models' power and a fixed estimate.

Memory BIST
-----------

BIST runs with ``mbist_mode`` at 1, set while ``rst_core_n`` is asserted. After the core reset and its
SRAM clear, a rising edge of ``mbist_start`` starts the five March C- controllers of one tracker at core
speed. ``mbist_start`` is asynchronous and synchronized on ``clk_core``, and the benches hold it for 12
core cycles. The test and the clear that follows take 2,826 core cycles from the start pulse in the
netlist simulation. ``mbist_done`` then rises, and ``mbist_fail`` rises with it when any read missed.
Both hold until the next core reset. Register ``BIST_STATUS`` gives the fail flag of the top's controller
and of each partition's (the interface, section Register port). The chip combines the two trackers'
``mbist_done`` by AND and their ``mbist_fail`` by OR, or reads them apart.

Power
-----

The grid's supply pins are vertical M9 straps over the whole height of the macro.

====== ===== ================ ========= ============================ ===========
net    layer straps           width     first strap (left edge)      pitch
====== ===== ================ ========= ============================ ===========
VDD    M9    34               2.0 um    x = 7.125 um                 6.25 um
VSS    M9    34               2.0 um    x = 4.000 um                 6.25 um
====== ===== ================ ========= ============================ ===========

The sign-off feeds the grid from bumps on a 50 um grid, VDD and VSS in a checkerboard, so that each
rail's bumps lie 70.7 um apart. In R0 the bump centres lie at x = 31.56, 81.56, 131.56 and 181.56 um and
y = 31.6, 81.6, 131.6, 181.6, 231.6 and 281.6 um, 24 in all. Counting columns and rows from 0 at the
south-west, a bump is VDD where its column and row numbers add to an even number, so the bump at
(31.56, 31.6) is VDD. Each bump is modelled as a 16 um pad that feeds the three straps of its net under
it at five points 4 um apart, 180 points for each rail. The pattern belongs to the macro and turns with
it. Bumps that land elsewhere need the drop analysis of the top run again with their own feed points.

Power and current are taken at the typical corner, 0.70 V, where sign-off computes them. The burst is the
benches' full-rate workload, with a word on every lane in every ``clk_sensor`` cycle while all four
windows read out. Shift is the benches' shift run with random data through every chain.

================================ =================== =================== ===========================
workload (estimate)              power               current per rail    current per bump
================================ =================== =================== ===========================
burst, one tracker               157.8 mW            225 mA              18.8 mA
burst, two trackers              315.6 mW            451 mA
shift, one tracker               46.0 mW             65.7 mA             5.5 mA
shift, two trackers              91.9 mW             131 mA
================================ =================== =================== ===========================

Each partition counts in these figures with its own run's power, 33.5 mW (47.9 mA) in the burst and
9.12 mW (13.0 mA) in shift. The SRAMs count with their Liberty models' power plus the requirements'
estimate on top (2.0 mW a 256x128, 1.2 mW a 256x64 and 0.9 mW a 128x64 regfile fully active, 0.05 mW each
in shift). They make up about 120 mW of the burst and 23 mW of shift, so every power, current and drop
figure here is an estimate.

The static drop is limited to 3% of the supply on each rail at 1.25 times these powers, which is 2.4% at
the powers themselves, split between the two levels because their drops add.

============ ======================================== ====== ================= =================
level        covers                                   share  burst (estimate)  shift (estimate)
============ ======================================== ====== ================= =================
partition    its M6 pins to its cells                 0.4%   0.22% (1.52 mV)   0.05% (0.36 mV)
top          the bump pads to the partition pins and  2.0%   0.96% (6.75 mV)   0.27% (1.86 mV)
             its own cells
both                                                  2.4%   1.18%             0.32%
============ ======================================== ====== ================= =================

The two shares take the whole limit, so no share is left to the chip. The analysis feeds the bump pads
from ideal sources, and the drop in the package, the bumps and the chip's own supply above M9 is not in it.
Measured against the limit, 1.22% of the supply (8.5 mV at 0.70 V) remains unused at the burst's power,
and the chip may take its own drop from that only by an agreed change of the shares.

Views and constraints
---------------------

``make handoff`` writes the views of both levels into ``handoff/lamprey/`` and ``handoff/quadrant/``
under the build folder. The chip places ``lamprey``. It needs the partition's views only to time or check
the macro flat.

=========== ============================ ================================== ================================
view        files                        made by                            leaves out
=========== ============================ ================================== ================================
layout      ``lamprey.gds``              streaming the routed, filled       the SRAMs' layouts, which the
                                         layout with the kit's cell         kit does not have, so the 24
                                         layouts, with the partition's own  SRAMs are empty cells
                                         GDS merged in
abstract    ``lamprey.lef``              the routed database, pins and      everything inside, as a
                                         supply straps with a blockage on   blockage
                                         every layer
timing      ``lamprey_slow.lib``,        a timing model of the routed       paths inside, and the test
            ``lamprey_typical.lib``,     level at each corner, with its     modes' phase clocks (see
            ``lamprey_fast.lib``         tree and extracted wires, under    below)
                                         the layout's constraints
netlist     ``lamprey.v``                the routed level, fill and taps    the partitions' insides, which
                                         removed                            are cells of ``quadrant``
parasitics  ``lamprey_slow.spef``,       one extraction with the kit's      the partitions' own wires
            ``lamprey_typical.spef``,    only set of rules, written under
            ``lamprey_fast.spef``        each corner's name
constraints ``func.sdc``, ``bist.sdc``,  each mode's constraints read on    the typical and fast corners'
            ``capture.sdc``,             the routed level at the slow       choice of reference register
            ``shift.sdc``                corner and written out alone
=========== ============================ ================================== ================================

All views come from the layouts that the sign-off runs judged, and both levels say SIGNOFF PASS on
them. At the top, timing through the partitions is taken from their own Liberty views, and the layout checks
trace the partitions to their pins only.

The Liberty views are written under the layout's constraints, in which ``test_mode`` is free and the phase
clocks are not declared. They time the functional ports against the three top clocks. The test pins in
capture and shift are timed only by those modes' constraints on the netlist and parasitics, against
``scan_clk``. Paths to and from the SRAMs are timed on the SRAMs' typical view with a 10% derate at every
corner, so their slacks are estimates.

The mode constraints of the sign-off take each port budget from a procedure of the sign-off command that
picks, at every corner, the register nearest the mean clock arrival. The hand-off files name that register
instead, so that they need no such procedure. A file is kept only when, read alone, it gives the same
worst setup and hold slacks, overall and at the inputs and outputs, as the mode's own constraints within
1 ps. One file can name one register for each budget, and the slow corner is taken because the targets
are set there.
Read at the typical and fast corners, the register that they name lies off those corners' mean
arrival. In the run record Hand-off constraints at the typical and fast corners (``make handoff-corners``
at commit ac85dc0), the worst slack of every mode stayed the same at both corners, and port slacks
differed by up to 8.9 ps from those of the mode's own constraints: the written files were at most 2.2 ps
more optimistic (the top's inputs in setup at FF, with 245 ps of slack), and the smallest port slack that
they overstate is the partition's output hold at FF, 43.7 ps against 42.2 ps. The top's capture and shift
files give the same slacks at every corner.

Release 1.1
-----------

Release 1.1 adds one behaviour: a register write to ``DROP_COUNT_n``, whatever its data, clears lane n's
drop count (access WC in the interface, section Registers). The clear reaches the sensor side 2 to 4
``clk_sensor`` cycles after the write's access, and a read in the next register request returns the words
dropped since then. In release 1.0 these four addresses ignore writes. Firmware that never writes them sees
no difference.

The macro's pins, outline, partitions, SRAMs and supply grid are those of release 1.0. Its GDS, netlist,
parasitics, LEF and Liberty views come from the ECO's layout (``build/lamprey_drop_clear/``, written by
``make eco-layout``): the top holds 644 new cells in place of 438 old ones and 32 more scan flops, so the
four top chains hold 1,230, 1,254, 1,232 and 1,228 flops, and a full load takes 1,254 shift cycles.
The partition's views are release 1.0's. ``make handoff`` still writes release 1.0's views, and the
figures above belong to release 1.0. ``make handoff-eco`` writes release 1.1's top in the same form under
``handoff/lamprey_drop_clear/`` (GDS, LEF, netlist, Liberty and parasitics at the three corners, and the
four mode constraints, written on the ECO's database and read back alone with the same worst slacks as
the modes' own constraints), beside the partition's release 1.0 views under ``handoff/quadrant/``. Read
alone at SS, the written constraints give a worst setup slack of 62.6 ps and hold of 31.5 ps in the
functional and BIST modes, and 264.3 and 31.5 ps in capture and shift (``make handoff-eco`` at commit
59fbb26). What of release 1.1 is signed off is in the README.

Release 1.2
-----------

Release 1.2 is a compact derivative of release 1.1 with the same ports, registers, clocks, modes and
behaviour, drop count clear included, and the same top module ``lamprey``, so its views replace release
1.1's at the chip. Only the window buffer's memory and the macro's outline change. The window buffer is
built of two 256x64 SRAMs, one for each half of the 128-bit word, so the top has five 256x64 SRAMs and the
whole macro 25. The strip between the two rows of partitions is 56.16 um high. The partitions are release
1.0's, with the same GDS, LEF, Liberty and netlist. The figures here come from the derivative's layout,
built by the flow at commit 3704645, and from its whole sign-off (the run record Release 1.2: compact
top).

================================ ===========================================================================
item                             value
================================ ===========================================================================
size                             217.512 x 272.16 um (59,198 um2), origin at the lower left corner
contents                         four ``quadrant`` partitions of 103.896 x 108.0 um in a 2 x 2 array, the
                                 top's logic and five SRAMs in a 56.16 um strip between the two rows
SRAMs at the top                 ``u_frame.u_map_buffer0.u_ram`` (MY), ``u_frame.u_map_buffer1.u_ram``
                                 (R0), ``u_frame.u_saliency_map.u_ram`` (R0),
                                 ``u_frame.u_window_buffer.u_ram_low`` (MY) and
                                 ``u_frame.u_window_buffer.u_ram_high`` (R0), all ``fakeram_256x64``, in
                                 one row with their bottom edges at y = 115.056 um
signal pins                      424, all on M4, on the west and east edges of the strip
supply pins                      ``VDD`` and ``VSS``, 34 straps each on M9 over the whole height
routing blockage, layers         as release 1.0
================================ ===========================================================================

The pins keep release 1.0's order along each edge, centred on the lower strip at a closer pitch. The
table gives their centres in R0, as the derivative's abstract view states them.

====== ====================================================== ===== ==================== ======
edge   pins, south to north                                   count y (um)               pitch
====== ====================================================== ===== ==================== ======
west   ``mbist_start`` to ``clk_sensor``, in release 1.0's    46    114.972 to 125.772   0.240
       order, with ``scan_in[35]`` to ``[0]`` among them
west   ``lane3_valid``, ``lane3_data[31]`` to ``[0]``         33    126.012 to 133.692   0.240
west   ``lane2_valid``, ``lane2_data[31]`` to ``[0]``         33    133.932 to 141.612   0.240
west   ``lane1_valid``, ``lane1_data[31]`` to ``[0]``         33    141.852 to 149.532   0.240
west   ``lane0_valid``, ``lane0_data[31]`` to ``[0]``         33    149.772 to 157.452   0.240
east   ``scan_clk``, ``scan_out[35]`` to ``[0]``              37    118.524 to 123.708   0.144
east   ``rst_reg_n`` to ``reg_ack``, in release 1.0's order   77    123.852 to 134.796   0.144
east   ``m_axis_tvalid``, ``m_axis_tuser``,                   4     134.940 to 135.372   0.144
       ``m_axis_tready``, ``m_axis_tlast``
east   ``m_axis_tdata[127]`` to ``[0]``                       128   135.516 to 153.804   0.144
====== ====================================================== ===== ==================== ======

The bump grid over the smaller die has four columns and five rows, 20 bumps with 10 of each rail, and
the same 50 um pitch and checkerboard. The burst draws 160.9 mW and drops 1.04% (7.30 mV) from the bumps
to the cells, and shift 46.7 mW with 0.37% (2.62 mV), against the top's share of 2.0% (estimates, as
above). A full scan load takes 1,236 shift cycles on the top's own chains, which hold 1,236 flops each.

``make handoff-compact`` writes release 1.2's top under ``handoff/lamprey_compact/`` in the same form as
release 1.0's: GDS, LEF, netlist, Liberty and parasitics at the three corners, and the four mode
constraints, written on the derivative's database and read back alone with the same worst slacks as the
modes' own constraints at SS. Read at TT and FF beside the modes' own constraints, the written files move
the functional and BIST port slacks by up to 10.4 ps and the worst hold at FF by 0.07 ps on the optimistic
side (``make handoff-corners-compact``). The partition's views are release 1.0's, under
``handoff/quadrant/``. What of release 1.2 is signed off is in the README.

Release 1.3
-----------

Release 1.3 is a 1.1 GHz grade of release 1.2: the same ports, registers, modes, outline, pins, grid and
SRAMs, with ``clk_core`` at 0.909 ns. ``clk_sensor`` stays at 4 ns and ``clk_reg`` at 10 ns, and every port
budget is release 1.2's in ns. Both levels are laid out anew, the partition as ``quadrant_1100`` in its
released outline and the top as ``lamprey_1100``, and their modules are still ``quadrant`` and
``lamprey``, so the grade's views replace release 1.2's at the chip. The figures here come from the
grade's layouts, built by the flow at commit bccb717, and from their whole sign-off (the run record
Release 1.3: 1.1 GHz grade).

================================ ===========================================================================
item                             differs from release 1.2
================================ ===========================================================================
core clock                       0.909 ns in func and bist, and in capture and shift as the top's
                                 constraints time it
stream                           every ``m_axis_*`` output leaves a register of a two-beat output stage,
                                 and ``m_axis_tready`` reaches only that stage's enables; beat timing and
                                 first-beat latency as release 1.2
core reset                       ``m_axis_tvalid`` falls one ``clk_core`` edge earlier at a core reset
partition boundary               the top's share of a boundary path stays 300 ps, the partition's falls to
                                 609 ps
test clocks                      timed with the phases 3.636 ns long and 0.909 ns apart; a tester that
                                 drives ``clk_core`` at 1.0 ns shifts at 250 MHz with phases 1 ns apart
power in the burst and in shift  177.0 mW with 1.13% drop (7.88 mV), and 51.6 mW with 0.36% in shift
``TICK_PERIOD``                  10% higher than at 1.0 GHz for a tick of the same length in ns
================================ ===========================================================================

Pins, their order and layers, the abstract's size and the bump grid are release 1.2's; the grade's
abstract views of both levels hold the same pins at the same places. The top's own chains hold 1,270 or
1,271 flops each, against 1,236. ``make handoff-grade`` writes both levels under
``handoff/quadrant_1100/`` and ``handoff/lamprey_1100/`` in release 1.0's form, with the four mode
constraints written on each level's database and read back alone with the same worst slacks at SS. Read at
TT and FF beside the modes' own constraints they move port slacks by up to 3.8 ps and the worst hold at FF
by 0.2 ps on the optimistic side (``make handoff-corners-grade``). What of release 1.3 is signed off is in
the README.

Release 1.4
-----------

Release 1.4 is the 1.1 GHz grade laid out again with spare cells, as ``quadrant_spare`` and
``lamprey_spare``. Ports, registers, modes, clocks, outline, pins, grid and SRAMs are the grade's, and the
modules are still ``quadrant`` and ``lamprey``, so its views replace the grade's at the chip. The figures
here come from the layouts of the run record Release 1.4.

================================ ===========================================================================
item                             differs from release 1.3
================================ ===========================================================================
spare cells                      16 groups of 12 cells in the partition and 20 at the top, named
                                 ``spare_gNN_KIND_K`` and ``spare_gNN_tie``, every input on the group's
                                 tie net ``spare_gNN_low``, outputs open, placed fixed
scan                             the spare flops, 32 a partition and 40 at the top, are the only scan
                                 flops on no chain; the top's own chains hold 1,271 or 1,272 flops
behaviour                        the four mends of the specification, section Spare cells: a base for
                                 metal-only changes, subsection Mends
``scan_en``                      driven 2.95 to 3.15 ns after the ``scan_clk`` edge (section Test)
power in the burst and in shift  partition 36.72 mW with 0.24% drop, 9.14 mW in shift;
                                 top 176.7 mW with 1.12% drop, 51.5 mW with 0.40% in shift
================================ ===========================================================================

A metal-only fix takes its cells from the nearest group and changes only layers from V1 up, as the
specification's section Spare cells: a base for metal-only changes describes. ``make metal-eco`` builds such
a fix from a change file on a copy of a routed level and compares the base layers of its GDS with the
level's. The hand-off lists of spare cells (instance, cell, place, orientation and group) are written by
``make spare-check``. Both spare levels pass the coupling screen (the README, Status). What of release 1.4
is signed off is in the README.

Release 1.5
-----------

Release 1.5 is release 1.4's top with the lane writers' reopening made a handshake, as a metal-only change
of its routed layout (the specification, section Spare cells: a base for metal-only changes, subsection
Release 1.5 change). The partition is release 1.4's, and the top's cells, their places, the base layers,
ports, pins, outline and grid are unchanged, so its views replace release 1.4's top at the chip. Release 1.4
keeps the writers closed after some core resets when ``clk_sensor`` runs slower than about five core
periods. The figures here come from the layout of the run record Release 1.5: lane reopening.

================================ ===========================================================================
item                             differs from release 1.4
================================ ===========================================================================
behaviour                        after a core reset the first lane word taken is sampled 6 to 9
                                 ``clk_sensor`` cycles after ``rst_core_n`` rises, about two cycles later
                                 than in release 1.4, at any ratio of the clocks (interface, Requests that
                                 meet)
spare cells                      12 of the top's 240 are used, three from each of groups g01, g02, g06 and
                                 g18. The hand-off list of the top names the 228 that are left
scan                             eight spare flops join the top's chains, which hold 1,272 to 1,275 flops
================================ ===========================================================================

Known limits
------------

- The coincidence filter does not look across the edges of a 16-pixel time-surface word, so pixels 0 and
  15 of every word count only through their inner neighbour. The seams between partitions lie on such
  edges (the specification, section Coincidence filter).
- The SRAMs are the kit's placeholder macros, with an abstract, a Liberty model at the typical corner and
  no layout. Their timing, their power, and every current and drop figure that includes them are
  estimates. DRC and LVS took them as their LEF pins, and the chip must supply their real layouts.
- DRC ran on sampled windows, 36 of 121 at the partition and 141 of 704 at the top, and four more draws
  of each size on the release layouts were clean too. Which windows the draws share is not known, so part
  of each die may be unchecked. The kit has no LVS deck, so LVS traced the metal to the cells' pins and
  extracted no device.
- The drop analysis is static. Peak shift current, and so the tester supply's margin, was not measured.
