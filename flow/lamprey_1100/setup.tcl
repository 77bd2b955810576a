source flow/lamprey_compact/setup.tcl

# supply drop estimate: the grade's SRAM power at full activity
set memory_power {fakeram_256x128 2.2e-3 fakeram_256x64 1.32e-3}

# scan: no chain starts at a lane's or the register port's register. At the grade's period the stitching's
# west heads, all on lane registers, left the scan_in ports' func budget 16 ps over the one-period bound
# of the core-to-sensor crossing in flat timing.
set scan_head_avoid {*u_lane_fifo*.capture_* *u_lane_fifo*.entry* *u_lane_fifo*.write_* *u_lane_fifo*.drop_*
  *u_lane_fifo*.live* *u_lane_fifo*.sensor_up* *u_lane_fifo*.clear_ack* *u_lane_fifo*.clear_seen*
  *u_lane_fifo*.u_sync_core_ready* *u_lane_fifo*.u_sync_clear_request* *u_lane_fifo*.g_read_gray* *u_reg_port.*}
