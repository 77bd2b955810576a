First placement
===============

Both levels were placed on the designed floorplan with scan flops swapped in after the floorplan, the
chains stitched by location after global placement, and repair after stitching. Timing is at the slow
corner with ideal clocks, 5% OCV and 30 ps setup uncertainty.

Partition
---------

The partition met the clock at its first placement (+80 ps at commit 58df471, +69 ps after the reset
synchronizer change at 7490bc6). The worst paths run from the timestamp register into a scrub's dirty
flag and from the event register into bank 0's SRAM pins, which cross from the south band to the north
edge::

  68.933 now[6] -> g_bank[3].u_bank.u_scrub.dirty
  71.603 event_data[17] -> g_bank[0].u_bank.u_sram.u_ram
  72.115 event_data[17] -> g_bank[0].u_bank.u_sram.u_ram

Utilization is 54.9% (2,677 um2 of cells over 4,873 um2 outside the macros), the eight chains hold 440
or 441 flops, and every floorplan check passes.

Top
---

The first placement of the top missed by 3.1 ns. The flow's SDC leaves ``test_mode`` free, so the core
clock also reached the sensor and register-port registers through the test clock muxes, and their
crossing bounds of one core period then applied to paths from ports with 1.8 ns and 4 ns input delays::

  worst slack max -3120.06
  tns max -301519.71

A second fault was ``scan_en``, taken at mid-cycle against the core clock, which missed the partition
view's setup of 487 ps at each partition pin by up to 209 ps.

The layout now reads its own SDC, which stops the core clock at the outputs of the sensor and register
clock muxes and declares the forwarded ``scan_clk`` as a clock. The sign-off modes hold ``test_mode`` by
case analysis and need neither. ``scan_en`` is taken early in the cycle, because it fans out to every
scan flop of the four partitions.

============================= =========== ==========
figure                        before      after
============================= =========== ==========
worst slack                   -3,121 ps   +82 ps
total negative slack          -301,520 ps 0
unconstrained endpoints       1           0
============================= =========== ==========

The worst paths are now in the saliency unit's coarse-value subtract (+82 ps). Utilization of the strip
is 18.8%, set by the height of the upright window buffer. The four top chains hold 1,228 flops each.
