source flow/lamprey/eco.tcl

# The flat reading of the port budgets takes the stream ready's reference register in u_quadrant1, whose
# clock arrives 8.4 ps before the top's own reference at FF on the grade's layout (make ready-reference and
# the flat timing check). That is less than the 10 ps hold margin, so a ready path repaired to the margin
# keeps its hold in the flat reading, and the repair takes no allowance on this input.
