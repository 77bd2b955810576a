# functional workload: the full-rate burst of the bench's workload run with all four windows reading out,
# SRAMs at full activity, each window-buffer half as a 256x64 macro
[power]
# The partition counts with the power of its own whole run, as in release 1.0's configuration.
macro_mw = { fakeram_256x64 = 1.2, quadrant = 33.51 }
