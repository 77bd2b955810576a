First route
===========

Both levels were taken from placement through the clock tree, global and detailed routing, fill and GDS,
and sign-off's timing, layout and deck checks were run on each (``signoff run --only timing,layout,decks``
at the partition, the same groups at the top). The layouts were built by the flow committed as 5831117.

Partition
---------

The first routed partition met setup and hold in every mode, but its static drop was 1.08% on VDD against
the partition's share of 0.4%::

  fail drop/VDD: 1.0816 % (at most 0.4), 7.57 mV at _27967_ (71.388, 78.57)
  fail drop/VSS: 1.0074 % (at most 0.4), 7.05 mV at clkbuf_3_2__f_clk (71.442, 78.84)

The worst point lay in the channel between the east pair of banks. The M2 rails carry 46 ohm/um, so the
M5 straps now stand at a third of the M6 pitch (1.8 um instead of 5.4 um), keeping every row end beside a
macro near one. The 57 ports that met logic without a buffer were given one.

============================ ========== ==========
figure                       before     after
============================ ========== ==========
static drop, VDD             1.08%      0.22%
ports without a buffer       57         0
setup slack, SS              +100 ps    +93 ps
hold slack, FF               +11 ps     +9 ps
DRC, LVS                     not run    clean
============================ ========== ==========

Top
---

The first routed top met setup but missed hold by 100 ps in capture and shift, on 269 endpoints, all
scan paths between registers on the phase clocks::

  fail hold/capture/SS: -0.10025 ns (at least 0), u_lane_fifo3.head_data[25]/QN to u_lane_fifo3.entry[15][8]/SI

The layout's SDC leaves ``test_mode`` free and defines no phase clocks, so the flow had never repaired
hold between phase 0 through the clock muxes and phase 0 through the top's gate. A stage after the clock
tree now loads the shift mode's clocks and repairs hold on them. ``rst_sensor_n`` also got its port
buffer.

============================= ========== ==========
figure                        before     after
============================= ========== ==========
hold slack, capture and shift -100 ps    +6 ps
setup slack, SS               +64 ps     +85 ps
DRC, LVS                      not run    clean
============================= ========== ==========

The top's power (23.7 mW) and its IR check (0.64%) counted the partitions at 0 mW, because the run was
built outside the project's ``build/`` folder and found no partition run of its own. With each partition
added at its own 33.5 mW in a configuration that was not committed, the drop read 0.96% on VDD and 0.91%
on VSS, within the top's share of 2.0%. Both figures rest on the SRAMs' estimated power.

Routing the top first gave 1,073 shorts, one at every partition pin, because the partition's edge rails
reach 9 to 23 nm past its die and its abstract then covered the pins. The partition's die now keeps a
2.16 um band above and below its core, which grows it to 103.9 x 108.0 um and the top's die to 217.5 x
313.2 um. The own flat timing of both netlists with every instance's
parasitics gives +76 ps setup (func, SS) and +6.6 ps hold (shift, FF). The phase-0 clock reaches the
sensor and register-port registers through the test mux 147 ps after the registers behind the top's
gate, which is the shift mode's skew at SS.

Not run: gate simulation, equivalence of the final netlists, crossings, coverage and the checks of
levels and goals, which a whole sign-off run adds.
