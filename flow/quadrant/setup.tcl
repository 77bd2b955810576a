set top quadrant
set site asap7sc7p5t
set signal_layers M2-M6
set clock_layers M4-M6

# floorplan targets
set utilization 0.56
set repair_allowance 0.05
set macro_halo 2.16
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L
set least_row_width 14.0
# one common step of the rows (0.27 um) and the M4 and M5 tracks (0.048 um)
set edge_band 2.16
set bank_master fakeram_256x128
set map_master fakeregfile_128x64
set pin_layer M5
set pin_order {evt_ time_ cfg_ clk rst_n map_ win_ mbist_ test_mode scan_en scan_in scan_out}

# scan
set scan_chains 8
set scan_exclude {}
set scan_path columns

# placement
set place_density 0.62

# clock tree and repair
set hold_margin 10

# routing; detailed routing starts only from global routes that miss setup by less than the floor,
# which it mostly wins back
set route_adjustment 0.25
set route_setup_floor -20

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}


# supply drop estimate: SRAMs at the requirements' power, sources on the M6 straps that are the pins
set memory_power {fakeram_256x128 2.0e-3 fakeregfile_128x64 0.9e-3}
set supply_sources {-source_type STRAPS}
