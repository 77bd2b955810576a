source flow/quadrant_1100/eco.tcl

# the spare partition is repaired against the coupling screen's worst case, which it misses after the
# nominal repair
set coupling_repair 1
