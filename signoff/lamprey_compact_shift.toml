# shift workload: the bench's shift run, random data through every chain on the staggered phases, timed
# from its first to its last shift clock as the run prints them (shift_start_ns, shift_end_ns)
[power]
mode = "shift"
workload = "+test=shift"
from_ns = 81
to_ns = 6080
# The partition counts with the power of its own run in the shift configuration, as in release 1.0's.
macro_mw = { fakeram_256x64 = 0.05, quadrant = 9.12 }
