source flow/lamprey_compact/setup.tcl

# supply drop estimate: the grade's SRAM power at full activity
set memory_power {fakeram_256x128 2.2e-3 fakeram_256x64 1.32e-3}
