First synthesis
===============

Both levels were synthesized at full size from their first run, at the slow corner with LVT, RVT and
SLVT cells, registers kept by name for the proof against the RTL. The partition was synthesized alone
with ``DECAY_LANES`` at 16. The top was synthesized with the partition as a black box. The counts are
from commit 7490bc6.

========= ================ ============ ========= ========================================
level     planned cells    cells        registers note
========= ================ ============ ========= ========================================
quadrant  24,000           15,836       3,524     ``DECAY_LANES`` = 16
lamprey   16,000           15,378       4,997     partitions as black boxes
========= ================ ============ ========= ========================================

The partition is a third below its estimate. ``DECAY_LANES`` was meant to bring it nearest 24,000 cells,
but a decay lane is small: the decay unit has 963 cells at 16 lanes and 972 at 8, because 8 lanes need a
64-bit buffer for the second half of each word. Sixteen lanes give the largest partition and the
shortest readout (64 cycles a window), so ``DECAY_LANES`` stays at 16. The partition holds every unit the
specification names. It is not padded, and the floorplan is sized from the synthesized area, which
makes its core 103.9 x 103.7 um instead of the 113 um of the plan.

The placed design, taps and repair buffers in, holds about 18,600 instances in each partition and
21,500 at the top, about 96,000 in all against the 112,000 of the requirements.
