# shift workload: the bench's shift run at the shift clock's 4 ns, random data through every chain,
# timed from its first to its last shift clock as the run prints them (shift_start_ns, shift_end_ns)
[power]
mode = "shift"
workload = "+test=shift +period_ns=4"
from_ns = 18
to_ns = 8014
macro_mw = { fakeram_256x128 = 0.05, fakeregfile_128x64 = 0.05 }
