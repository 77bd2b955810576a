Phase-0 clock tree of the top
=============================

In capture and shift the sensor and register-port registers run on ``phase0_clk`` through their test
clock muxes, beside the top's core registers behind ``u_gate_top``, and the top's scan chains run
through both groups. On the routed top of the flow at 5831117 the registers behind the muxes were
clocked up to 173 ps after the core registers at the slow corner, and the shift stage of the test-mode
hold repair added 2,042 hold buffers on the scan paths between the groups.

Cause
-----

The layout's constraints stop the core clock at the muxes' core-clock inputs, so that the flow times
the sensor and register-port registers on their own clocks only. The tree builder therefore took each
mux input for one more register of the gated core clock and hung it on a leaf net, at the latency of
the core registers (about 320 ps at SS). In test mode the mux and the sensor clock's own tree behind it
(about 160 ps) came on top of that::

  FIGURE clock lamprey shift SS phase0_clk: 4988 registers, insertion 313.6 to 486.9 ps, mean 393.7, skew 173.3 ps

Fix
---

The clock tree script of the top now lets the two clock inputs of each test mux trade nets while the
tree is built. The gated core clock then reaches the sensor and register-port registers, and the builder
balances every phase-0 register as one group (5,002 sinks of the core clock in all), still against the
latency that the partition's view gives at its clock pin. Once the trees stand, the inputs trade back,
so the netlist is the synthesized one. In functional mode ``clk_sensor`` and ``clk_reg`` reach the same
branches from their pins through the mux's other input. The specification's section Clock tree states
the plan.

Results
-------

The layout after the fix was built from 0129c3a with this change, at 8 threads; a build at 4 threads
gave the same final database. Clock figures are from ``scripts/clock_tree.py``, which runs
``scripts/level_clocks.tcl`` in every mode at SS, TT and FF on the final netlist and its extracted
parasitics. Latency is the mean of early and late arrival at a register's clock pin. BIST equals func
and capture equals shift, since they share their clocks.

============== ====== ====================== ====================== ====================== ======================
clock          mode   before, SS             after, SS              before, FF             after, FF
============== ====== ====================== ====================== ====================== ======================
``phase0_clk`` shift  313.6 to 486.9 (173.3) 341.4 to 356.4 (15.0)  184.4 to 285.3 (100.9) 197.2 to 208.2 (11.0)
its SRAMs      shift  324.1 to 327.2 (3.1)   349.0 to 363.8 (14.8)  189.9 to 194.2 (4.3)   202.7 to 212.3 (9.6)
``clk_core``   shift  328.2 to 328.5 (0.3)   343.6 to 343.7 (0.1)   199.2 to 199.4 (0.2)   205.5 to 205.6 (0.1)
``clk_core``   func   313.6 to 328.5 (14.9)  341.4 to 356.4 (15.0)  184.4 to 199.4 (15.0)  197.2 to 208.2 (11.0)
its SRAMs      func   324.1 to 327.2 (3.1)   349.0 to 363.8 (14.8)  189.9 to 194.2 (4.3)   202.7 to 212.3 (9.6)
``clk_sensor`` func   201.0 to 205.9 (4.9)   181.6 to 190.2 (8.6)   116.3 to 120.8 (4.5)   106.5 to 113.8 (7.3)
``clk_reg``    func   107.0 to 108.1 (1.1)   136.3 to 137.8 (1.5)   63.1 to 64.2 (1.1)     80.6 to 82.1 (1.5)
============== ====== ====================== ====================== ====================== ======================

Insertion delay is given in ps as the earliest to the latest register, with the spread in brackets. In
shift, ``clk_core`` clocks only the clock generator's nine registers. The partition's clock pins moved
with the top's registers, from 144 to 147 ps to 168 to 173 ps at SS.

Hold buffers, counted in each stage's database by their names:

============================ ======== ========
stage                        before   after
============================ ======== ========
clock tree                   351      394
test-mode hold, shift        2,042    104
test-mode hold, capture      0        0
global route                 504      587
final database               2,897    1,085
============================ ======== ========

Sign-off's slack, clocks, electrical, equivalence and structure checks passed on the layout after the
fix, and so did the project's scan shift simulation through every chain. Sign-off's clock skew figure
fell from 171 ps to 15 ps and its port skew from 92 ps to 5 ps. Worst slacks, with those of the layout
before in brackets:

======== ================== ================
mode     setup, SS (ps)     hold, FF (ps)
======== ================== ================
func     +54 (+96)          +8.8 (+8.6)
bist     +54 (+96)          +8.8 (+8.6)
capture  +254 (+251)        +6.1 (+7.9)
shift    +254 (+251)        +6.1 (+7.9)
======== ================== ================

The worst functional path now runs from ``m_axis_tready`` into the window buffer's address, which had
116 ps before. It passes two hold buffers for the SRAM's address hold where it had one, and the repairs
left its gates smaller.

With the ECO stage
------------------

The same change on the flow with the ECO stage after detailed routing (7d8597c), whose synthesis also
changed, gave at 8 threads:

=============================== ====================== ======================
figure                          SS                     FF
=============================== ====================== ======================
``phase0_clk`` registers, shift 354.7 to 371.8 (17.1)  209.4 to 221.3 (11.9)
its SRAMs, shift                370.4 to 373.6 (3.2)   218.2 to 221.3 (3.1)
``clk_core`` registers, func    354.7 to 371.8 (17.1)  209.4 to 221.7 (12.3)
``clk_sensor``, func            176.8 to 183.4 (6.6)   104.2 to 110.4 (6.2)
``clk_reg``, func               140.4 to 144.4 (4.0)   82.9 to 86.9 (4.0)
=============================== ====================== ======================

Its hold buffers were 322 after the clock tree, 56 in the shift stage, none in the capture stage, 741
at global routing and 51 in the ECO stage, 1,170 in all. Sign-off's slack, clocks, electrical, equivalence
and structure checks passed, with worst slacks of +44 ps for setup at SS in func and BIST, +263 ps in
capture and shift, and +11.1 ps and +9.5 ps for hold at FF. The worst setup path is again the one from
``m_axis_tready`` into the window buffer. No layout of that flow without this change was built.

Open points
-----------

In the run from 0129c3a the SRAM clock pins spread by 15 ps at SS, against 3 ps before. They hang beside
the nearest leaf buffer of the register tree as before, and the two map buffers came 7 ps after the
latest register (363 ps against 356 ps). In the run with the ECO stage they spread by 3 ps again. The
whole sign-off, the own checks other than the scan shift simulation and the level figures, and the
partition were not run again for this change.

Closure layout
--------------

The closure layout (flow at 54d7245, with the ECO stage and the layout tool's noise cure switched off, 8
threads) gave, with ``scripts/clock_tree.py`` on its final netlist and parasitics:

=============================== ====================== ======================
figure                          SS                     FF
=============================== ====================== ======================
``phase0_clk`` registers, shift 355.2 to 373.2 (18.0)  209.6 to 221.6 (12.0)
its SRAMs, shift                371.2 to 374.7 (3.5)   218.4 to 221.7 (3.3)
``clk_core`` registers, func    355.2 to 373.2 (18.0)  209.6 to 221.8 (12.2)
``clk_sensor``, func            178.3 to 184.0 (5.7)   104.4 to 111.2 (6.8)
``clk_reg``, func               141.0 to 144.9 (3.9)   83.2 to 87.2 (4.0)
=============================== ====================== ======================

The partitions' clock pins are reached at 183.5 to 189.2 ps at SS. The whole sign-off at commit b998197
said SIGNOFF PASS at both levels on this layout, with a clock skew of 14.1 ps and a port skew of 7.1 ps at
the top.
