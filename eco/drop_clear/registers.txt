u_lane_fifo*.drop_bin*
u_lane_fifo*.drop_gray*
u_lane_fifo*.clear_*
u_lane_fifo*.u_sync_clear_*
