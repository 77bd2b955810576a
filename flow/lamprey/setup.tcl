set top lamprey
set site asap7sc7p5t
set signal_layers M2-M7
set clock_layers M4-M7

# floorplan
set quadrant_master quadrant
set channel_width 9.72
set strip_halo 6.0
set macro_halo 2.16
set tap_distance 25
set tap_master TAPCELL_ASAP7_75t_L
set least_row_width 14.0
set map_buffers {*u_map_buffer0.* *u_map_buffer1.*}
set saliency_map *u_saliency_map.*
set window_buffer *u_window_buffer.*
set lane_zone 30.0
set gather_channel 20.0
set stream_zone 30.0
set pin_layer M4
set west_pins {lane0_ lane1_ lane2_ lane3_ clk_sensor rst_sensor_n clk_core rst_core_n test_mode scan_en scan_in mbist_}
set east_pins {m_axis_ reg_ clk_reg rst_reg_n scan_out scan_clk}

# scan
set scan_chains 4
set scan_exclude {u_clock_gen.* u_scan_retime.*}
set scan_path rows

# placement
set place_density 0.4

# clock tree and repair
set top_gate *u_gate_top?u_icg
set hold_margin 10

# routing; detailed routing starts only from global routes that miss setup by less than the floor,
# which it mostly wins back
set route_adjustment 0.25
set route_setup_floor -20

# fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}


# supply drop estimate: SRAMs at the requirements' power, sources at the bumps
set memory_power {fakeram_256x128 2.0e-3 fakeram_256x64 1.2e-3}
set supply_sources bumps
