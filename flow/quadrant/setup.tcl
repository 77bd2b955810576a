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
