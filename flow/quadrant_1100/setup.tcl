source flow/quadrant/setup.tcl

# the released outline, 103.896 x 108.0 um, at the grade's period
set outline {0 0 103.896 108.0}

# supply drop estimate: the grade's SRAM power at full activity
set memory_power {fakeram_256x128 2.2e-3 fakeregfile_128x64 0.99e-3}
