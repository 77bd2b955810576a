# functional workload: the full-rate burst of the bench's workload run with all four windows reading out,
# SRAMs at full activity
[power]
# The partition counts with the power of its own whole run (power_mw in runs/signoff.csv, which that
# run's record check holds within 2%), written here so that the top does not depend on where the
# partition's run folder lies.
macro_mw = { fakeram_256x128 = 2.0, fakeram_256x64 = 1.2, quadrant = 33.51 }
