module lamprey (
  input  logic         clk_core,
  input  logic         clk_sensor,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_sensor_n,
  input  logic         rst_reg_n,
  input  logic         lane0_valid,
  input  logic [31:0]  lane0_data,
  input  logic         lane1_valid,
  input  logic [31:0]  lane1_data,
  input  logic         lane2_valid,
  input  logic [31:0]  lane2_data,
  input  logic         lane3_valid,
  input  logic [31:0]  lane3_data,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tuser,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out,
  output logic         scan_clk,
  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail
);

  logic              clk_top;
  logic [3:0]        clk_quadrant;
  logic              clk_lane;
  logic              clk_port;
  logic              core_rst_n;
  logic              top_rst_n;
  logic              lane_rst_n;
  logic              port_rst_n;

  logic [3:0]        lane_valid;
  logic [3:0][28:0]  lane_data;
  logic [3:0]        head_valid;
  logic [3:0][28:0]  head_data;
  logic [3:0]        pop;
  logic [3:0][15:0]  drop_count;

  logic [6:0]        stamp;
  logic [15:0]       epoch;
  logic              access;
  logic              access_write;
  logic [7:0]        access_addr;
  logic [31:0]       access_wdata;
  logic [31:0]       access_rdata;
  logic [19:0]       tick_period;
  logic [15:0]       half_life;
  logic [5:0]        filter_window;
  logic [2:0]        decay_shift;
  logic [15:0]       sal_threshold;
  logic [4:0]        gain;
  logic              core_open;

  logic              mbist_mode_top;
  logic              start_sync;
  logic              start_seen;
  logic              bist_start;
  logic              bist_busy;
  logic [7:0]        bist_addr;
  logic              bist_write;
  logic              bist_read;
  logic              bist_pattern;
  logic              bist_clearing;
  logic              frame_bist_fail;
  logic              clear_done;
  logic              top_bist_done;
  logic              top_bist_fail;

  logic [3:0]        frame_map_req;
  logic [3:0]        frame_win_req;
  logic [6:0]        frame_win_row;
  logic [5:0]        frame_win_rows;
  logic [2:0]        frame_win_word;
  logic [1:0]        frame_win_words;
  logic [31:0]       frame_map_data [4];
  logic [127:0]      frame_win_data [4];
  logic [31:0]       frame_count;
  logic [15:0]       frame_win_pos [4];
  logic [3:0][15:0]  win_pos;

  // quadrant inputs, each from its own register
  logic [3:0]        quadrant_rst_n;
  logic [3:0]        quadrant_evt_valid;
  logic [3:0][26:0]  quadrant_evt_data;
  logic [3:0][6:0]   quadrant_stamp;
  logic [3:0][15:0]  quadrant_epoch;
  logic [3:0][5:0]   quadrant_filter_window;
  logic [3:0][2:0]   quadrant_decay_shift;
  logic [3:0]        quadrant_map_req;
  logic [3:0]        quadrant_win_req;
  logic [3:0][6:0]   quadrant_win_row;
  logic [3:0][5:0]   quadrant_win_rows;
  logic [3:0][2:0]   quadrant_win_word;
  logic [3:0][1:0]   quadrant_win_words;
  logic [3:0]        quadrant_mbist_mode;
  logic [3:0]        quadrant_mbist_start;
  logic [3:0][7:0]   quadrant_scan_in;

  // quadrant outputs and their registers
  logic [3:0]        quadrant_evt_credit;
  logic [3:0]        quadrant_map_valid;
  logic [3:0][31:0]  quadrant_map_data;
  logic [3:0]        quadrant_win_valid;
  logic [3:0][127:0] quadrant_win_data;
  logic [3:0]        quadrant_mbist_done;
  logic [3:0]        quadrant_mbist_fail;
  logic [3:0][7:0]   quadrant_scan_out;
  logic [3:0]        credit_return;
  logic [3:0]        quadrant_ready;
  logic              frames_ready;
  logic [3:0]        map_valid;
  logic [3:0][31:0]  map_data;
  logic [3:0]        win_valid;
  logic [3:0][127:0] win_data;
  logic [3:0]        bist_done;
  logic [3:0]        bist_fail;

  // clocks
  clock_gen u_clock_gen (
    .clk_core     (clk_core),
    .clk_sensor   (clk_sensor),
    .clk_reg      (clk_reg),
    .rst_n        (core_rst_n),
    .test_mode    (test_mode),
    .clk_top      (clk_top),
    .clk_quadrant (clk_quadrant),
    .clk_lane     (clk_lane),
    .clk_port     (clk_port),
    .scan_clk     (scan_clk)
  );

  // resets
  reset_sync u_reset_sync_core (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  reset_sync u_reset_sync_sensor (
    .clk         (clk_lane),
    .rst_async_n (rst_sensor_n),
    .test_mode   (test_mode),
    .rst_sync_n  (lane_rst_n)
  );

  reset_sync u_reset_sync_reg (
    .clk         (clk_port),
    .rst_async_n (rst_reg_n),
    .test_mode   (test_mode),
    .rst_sync_n  (port_rst_n)
  );

  // the top's logic resets from a register, as the quadrants do, so that the synchronizer
  // drives only a few loads within its cycle
  always_ff @(posedge clk_top) begin
    top_rst_n <= core_rst_n;
  end

  // lanes
  // bits [31:29] of a lane word are ignored and not stored
  assign lane_valid = {lane3_valid, lane2_valid, lane1_valid, lane0_valid};
  assign lane_data = {lane3_data[28:0], lane2_data[28:0], lane1_data[28:0], lane0_data[28:0]};

  lane_fifo u_lane_fifo0 (
    .clk_sensor   (clk_lane),
    .rst_sensor_n (lane_rst_n),
    .lane_valid   (lane_valid[0]),
    .lane_data    (lane_data[0]),
    .clk_core     (clk_top),
    .rst_core_n   (top_rst_n),
    .head_valid   (head_valid[0]),
    .head_data    (head_data[0]),
    .pop          (pop[0]),
    .drop_count   (drop_count[0])
  );

  lane_fifo u_lane_fifo1 (
    .clk_sensor   (clk_lane),
    .rst_sensor_n (lane_rst_n),
    .lane_valid   (lane_valid[1]),
    .lane_data    (lane_data[1]),
    .clk_core     (clk_top),
    .rst_core_n   (top_rst_n),
    .head_valid   (head_valid[1]),
    .head_data    (head_data[1]),
    .pop          (pop[1]),
    .drop_count   (drop_count[1])
  );

  lane_fifo u_lane_fifo2 (
    .clk_sensor   (clk_lane),
    .rst_sensor_n (lane_rst_n),
    .lane_valid   (lane_valid[2]),
    .lane_data    (lane_data[2]),
    .clk_core     (clk_top),
    .rst_core_n   (top_rst_n),
    .head_valid   (head_valid[2]),
    .head_data    (head_data[2]),
    .pop          (pop[2]),
    .drop_count   (drop_count[2])
  );

  lane_fifo u_lane_fifo3 (
    .clk_sensor   (clk_lane),
    .rst_sensor_n (lane_rst_n),
    .lane_valid   (lane_valid[3]),
    .lane_data    (lane_data[3]),
    .clk_core     (clk_top),
    .rst_core_n   (top_rst_n),
    .head_valid   (head_valid[3]),
    .head_data    (head_data[3]),
    .pop          (pop[3]),
    .drop_count   (drop_count[3])
  );

  dispatcher u_dispatcher (
    .clk           (clk_top),
    .rst_n         (top_rst_n),
    .clear_done    (clear_done),
    .mbist_mode    (mbist_mode_top),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .pop           (pop),
    .credit_return (credit_return),
    .evt_valid     (quadrant_evt_valid),
    .evt_data      (quadrant_evt_data)
  );

  // time base
  time_base u_time_base (
    .clk         (clk_top),
    .rst_n       (top_rst_n),
    .tick_period (tick_period),
    .half_life   (half_life),
    .stamp       (stamp),
    .epoch       (epoch)
  );

  // register port
  always_ff @(posedge clk_top) begin
    if (!top_rst_n) begin
      core_open <= 1'b0;
    end else if (clear_done) begin
      core_open <= 1'b1;
    end
  end

  reg_port u_reg_port (
    .clk_port     (clk_port),
    .rst_port_n   (port_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .clk_core     (clk_top),
    .rst_core_n   (top_rst_n),
    .core_open    (core_open),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata)
  );

  reg_file u_reg_file (
    .clk           (clk_top),
    .rst_n         (top_rst_n),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .tick_period   (tick_period),
    .half_life     (half_life),
    .filter_window (filter_window),
    .decay_shift   (decay_shift),
    .sal_threshold (sal_threshold),
    .gain          (gain),
    .drop_count    (drop_count),
    .frame_count   (frame_count),
    .bist_status   ({bist_fail, top_bist_fail, mbist_fail, mbist_done}),
    .win_pos       (win_pos)
  );

  // memory BIST
  sync_bit u_sync_mbist_start (
    .clk      (clk_top),
    .rst_n    (top_rst_n),
    .data_in  (mbist_start),
    .data_out (start_sync)
  );

  always_ff @(posedge clk_top) begin
    mbist_mode_top <= mbist_mode;
  end

  always_ff @(posedge clk_top) begin
    if (!top_rst_n) begin
      start_seen <= 1'b0;
      bist_start <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      start_seen <= start_sync;
      bist_start <= start_sync && !start_seen;
      mbist_done <= top_bist_done && (bist_done == 4'hf);
      mbist_fail <= top_bist_fail || (bist_fail != 4'h0);
    end
  end

  mbist_ctrl u_mbist (
    .clk        (clk_top),
    .rst_n      (top_rst_n),
    .mbist_mode (mbist_mode_top),
    .start      (bist_start),
    .busy       (bist_busy),
    .addr       (bist_addr),
    .write      (bist_write),
    .read       (bist_read),
    .pattern    (bist_pattern),
    .clearing   (bist_clearing),
    .fail_any   (frame_bist_fail),
    .clear_done (clear_done),
    .done       (top_bist_done),
    .fail       (top_bist_fail)
  );

  // frames
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      frame_map_data[q] = map_data[q];
      frame_win_data[q] = win_data[q];
      win_pos[q] = frame_win_pos[q];
    end
  end

  // a quadrant ends its own clear a few cycles after the top, and ignores requests until then,
  // so frames wait for its first credit
  always_ff @(posedge clk_top) begin
    if (!top_rst_n) begin
      quadrant_ready <= 4'd0;
      frames_ready <= 1'b0;
    end else begin
      quadrant_ready <= quadrant_ready | credit_return;
      frames_ready <= clear_done && (quadrant_ready == 4'hf);
    end
  end

  frame_unit u_frame (
    .clk           (clk_top),
    .rst_n         (top_rst_n),
    .clear_done    (frames_ready),
    .sal_threshold (sal_threshold),
    .gain          (gain),
    .map_req       (frame_map_req),
    .map_valid     (map_valid),
    .map_data      (frame_map_data),
    .win_req       (frame_win_req),
    .win_row       (frame_win_row),
    .win_rows      (frame_win_rows),
    .win_word      (frame_win_word),
    .win_words     (frame_win_words),
    .win_valid     (win_valid),
    .win_data      (frame_win_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .frame_count   (frame_count),
    .win_pos       (frame_win_pos),
    .bist_busy     (bist_busy),
    .bist_addr     (bist_addr),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_pattern  (bist_pattern),
    .bist_clearing (bist_clearing),
    .bist_fail     (frame_bist_fail)
  );

  // quadrant boundary
  // test_mode and scan_en reach the quadrants straight from their pins, because a scan flop
  // in their path would load chain data while shifting
  always_ff @(posedge clk_top) begin
    for (int q = 0; q < 4; q++) begin
      quadrant_rst_n[q] <= core_rst_n;
      quadrant_stamp[q] <= stamp;
      quadrant_epoch[q] <= epoch;
      quadrant_filter_window[q] <= filter_window;
      quadrant_decay_shift[q] <= decay_shift;
      quadrant_win_row[q] <= frame_win_row;
      quadrant_win_rows[q] <= frame_win_rows;
      quadrant_win_word[q] <= frame_win_word;
      quadrant_win_words[q] <= frame_win_words;
      quadrant_mbist_mode[q] <= mbist_mode;
      map_data[q] <= quadrant_map_data[q];
      win_data[q] <= quadrant_win_data[q];
    end
  end

  always_ff @(posedge clk_top) begin
    if (!top_rst_n) begin
      quadrant_map_req <= 4'd0;
      quadrant_win_req <= 4'd0;
      quadrant_mbist_start <= 4'd0;
      credit_return <= 4'd0;
      map_valid <= 4'd0;
      win_valid <= 4'd0;
      bist_done <= 4'd0;
      bist_fail <= 4'd0;
    end else begin
      quadrant_map_req <= frame_map_req;
      quadrant_win_req <= frame_win_req;
      quadrant_mbist_start <= {4{start_sync && !start_seen}};
      credit_return <= quadrant_evt_credit;
      map_valid <= quadrant_map_valid;
      win_valid <= quadrant_win_valid;
      bist_done <= quadrant_mbist_done;
      bist_fail <= quadrant_mbist_fail;
    end
  end

  quadrant u_quadrant0 (
    .clk               (clk_quadrant[0]),
    .rst_n             (quadrant_rst_n[0]),
    .evt_valid         (quadrant_evt_valid[0]),
    .evt_data          (quadrant_evt_data[0]),
    .evt_credit        (quadrant_evt_credit[0]),
    .time_stamp        (quadrant_stamp[0]),
    .time_epoch        (quadrant_epoch[0]),
    .cfg_filter_window (quadrant_filter_window[0]),
    .cfg_decay_shift   (quadrant_decay_shift[0]),
    .map_req           (quadrant_map_req[0]),
    .map_valid         (quadrant_map_valid[0]),
    .map_data          (quadrant_map_data[0]),
    .win_req           (quadrant_win_req[0]),
    .win_row           (quadrant_win_row[0]),
    .win_rows          (quadrant_win_rows[0]),
    .win_word          (quadrant_win_word[0]),
    .win_words         (quadrant_win_words[0]),
    .win_valid         (quadrant_win_valid[0]),
    .win_data          (quadrant_win_data[0]),
    .mbist_mode        (quadrant_mbist_mode[0]),
    .mbist_start       (quadrant_mbist_start[0]),
    .mbist_done        (quadrant_mbist_done[0]),
    .mbist_fail        (quadrant_mbist_fail[0]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (quadrant_scan_in[0]),
    .scan_out          (quadrant_scan_out[0])
  );

  quadrant u_quadrant1 (
    .clk               (clk_quadrant[1]),
    .rst_n             (quadrant_rst_n[1]),
    .evt_valid         (quadrant_evt_valid[1]),
    .evt_data          (quadrant_evt_data[1]),
    .evt_credit        (quadrant_evt_credit[1]),
    .time_stamp        (quadrant_stamp[1]),
    .time_epoch        (quadrant_epoch[1]),
    .cfg_filter_window (quadrant_filter_window[1]),
    .cfg_decay_shift   (quadrant_decay_shift[1]),
    .map_req           (quadrant_map_req[1]),
    .map_valid         (quadrant_map_valid[1]),
    .map_data          (quadrant_map_data[1]),
    .win_req           (quadrant_win_req[1]),
    .win_row           (quadrant_win_row[1]),
    .win_rows          (quadrant_win_rows[1]),
    .win_word          (quadrant_win_word[1]),
    .win_words         (quadrant_win_words[1]),
    .win_valid         (quadrant_win_valid[1]),
    .win_data          (quadrant_win_data[1]),
    .mbist_mode        (quadrant_mbist_mode[1]),
    .mbist_start       (quadrant_mbist_start[1]),
    .mbist_done        (quadrant_mbist_done[1]),
    .mbist_fail        (quadrant_mbist_fail[1]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (quadrant_scan_in[1]),
    .scan_out          (quadrant_scan_out[1])
  );

  quadrant u_quadrant2 (
    .clk               (clk_quadrant[2]),
    .rst_n             (quadrant_rst_n[2]),
    .evt_valid         (quadrant_evt_valid[2]),
    .evt_data          (quadrant_evt_data[2]),
    .evt_credit        (quadrant_evt_credit[2]),
    .time_stamp        (quadrant_stamp[2]),
    .time_epoch        (quadrant_epoch[2]),
    .cfg_filter_window (quadrant_filter_window[2]),
    .cfg_decay_shift   (quadrant_decay_shift[2]),
    .map_req           (quadrant_map_req[2]),
    .map_valid         (quadrant_map_valid[2]),
    .map_data          (quadrant_map_data[2]),
    .win_req           (quadrant_win_req[2]),
    .win_row           (quadrant_win_row[2]),
    .win_rows          (quadrant_win_rows[2]),
    .win_word          (quadrant_win_word[2]),
    .win_words         (quadrant_win_words[2]),
    .win_valid         (quadrant_win_valid[2]),
    .win_data          (quadrant_win_data[2]),
    .mbist_mode        (quadrant_mbist_mode[2]),
    .mbist_start       (quadrant_mbist_start[2]),
    .mbist_done        (quadrant_mbist_done[2]),
    .mbist_fail        (quadrant_mbist_fail[2]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (quadrant_scan_in[2]),
    .scan_out          (quadrant_scan_out[2])
  );

  quadrant u_quadrant3 (
    .clk               (clk_quadrant[3]),
    .rst_n             (quadrant_rst_n[3]),
    .evt_valid         (quadrant_evt_valid[3]),
    .evt_data          (quadrant_evt_data[3]),
    .evt_credit        (quadrant_evt_credit[3]),
    .time_stamp        (quadrant_stamp[3]),
    .time_epoch        (quadrant_epoch[3]),
    .cfg_filter_window (quadrant_filter_window[3]),
    .cfg_decay_shift   (quadrant_decay_shift[3]),
    .map_req           (quadrant_map_req[3]),
    .map_valid         (quadrant_map_valid[3]),
    .map_data          (quadrant_map_data[3]),
    .win_req           (quadrant_win_req[3]),
    .win_row           (quadrant_win_row[3]),
    .win_rows          (quadrant_win_rows[3]),
    .win_word          (quadrant_win_word[3]),
    .win_words         (quadrant_win_words[3]),
    .win_valid         (quadrant_win_valid[3]),
    .win_data          (quadrant_win_data[3]),
    .mbist_mode        (quadrant_mbist_mode[3]),
    .mbist_start       (quadrant_mbist_start[3]),
    .mbist_done        (quadrant_mbist_done[3]),
    .mbist_fail        (quadrant_mbist_fail[3]),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (quadrant_scan_in[3]),
    .scan_out          (quadrant_scan_out[3])
  );

  // scan
  // top chains 0 to 3 are stitched through the top's own flops after placement
  scan_retime u_scan_retime (
    .clk               (clk_top),
    .chain_in          (scan_in[35:4]),
    .chain_out         (scan_out[35:4]),
    .quadrant_scan_in  (quadrant_scan_in),
    .quadrant_scan_out (quadrant_scan_out)
  );

  assign scan_out[3:0] = 4'd0;

endmodule
