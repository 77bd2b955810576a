module quadrant #(
  parameter int DECAY_LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         evt_valid,
  input  logic [26:0]  evt_data,
  output logic         evt_credit,
  input  logic [6:0]   time_stamp,
  input  logic [15:0]  time_epoch,
  input  logic [5:0]   cfg_filter_window,
  input  logic [2:0]   cfg_decay_shift,
  input  logic         map_req,
  output logic         map_valid,
  output logic [31:0]  map_data,
  input  logic         win_req,
  input  logic [6:0]   win_row,
  input  logic [5:0]   win_rows,
  input  logic [2:0]   win_word,
  input  logic [1:0]   win_words,
  output logic         win_valid,
  output logic [127:0] win_data,
  input  logic         mbist_mode,
  input  logic         mbist_start,
  output logic         mbist_done,
  output logic         mbist_fail,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         local_rst_n;
  logic         event_valid;
  logic [26:0]  event_data;
  logic [6:0]   now;
  logic [15:0]  epoch;
  logic [5:0]   filter_window;
  logic [2:0]   decay_shift;
  logic         export_request;
  logic         window_request;
  logic [6:0]   window_row;
  logic [5:0]   window_rows;
  logic [2:0]   window_word;
  logic [1:0]   window_words;
  logic         bist_mode;
  logic         bist_start;

  logic         head_valid;
  logic [26:0]  head_data;
  logic [1:0]   head_bank;
  logic [7:0]   head_addr;
  logic         issue;
  logic         hold_issue;
  logic [3:0]   bank_blocked;
  logic [127:0] bank_data [4];
  logic [3:0]   bank_fail;

  logic         fresh_valid;
  logic [1:0]   fresh_bank;
  logic [7:0]   fresh_addr;
  logic [127:0] fresh_word;
  logic         merged_valid;
  logic [1:0]   merged_bank;
  logic [7:0]   merged_addr;
  logic [127:0] merged_word;
  logic         post;
  logic         update_valid;
  logic [6:0]   update_addr;
  logic         update_half;
  logic [3:0]   update_count;

  logic         readout_read;
  logic [1:0]   readout_bank;
  logic [7:0]   readout_addr;
  logic         raw_valid;
  logic [127:0] raw_word;
  logic         raw_ready;
  logic         patch_valid;
  logic [127:0] patch_word;

  logic         export_valid;
  logic [31:0]  export_data;
  logic         map_fail;

  logic         bist_busy;
  logic [7:0]   bist_addr;
  logic         bist_write;
  logic         bist_read;
  logic         bist_pattern;
  logic         bist_clearing;
  logic         clear_done;
  logic         done;
  logic         fail;
  logic         functional;
  logic [127:0] clear_word;

  // input boundary
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // the input registers leave reset with the pin, so that a request in the first cycle after
  // release is kept while the rest of the partition leaves reset one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
      now <= 7'd0;
      epoch <= 16'd0;
      filter_window <= 6'd0;
      decay_shift <= 3'd0;
      export_request <= 1'b0;
      window_request <= 1'b0;
      bist_mode <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      event_valid <= evt_valid;
      now <= time_stamp;
      epoch <= time_epoch;
      filter_window <= cfg_filter_window;
      decay_shift <= cfg_decay_shift;
      export_request <= map_req || (export_request && !functional);
      window_request <= win_req || (window_request && !functional);
      bist_mode <= mbist_mode;
      bist_start <= mbist_start;
    end
  end

  // a request that arrives during the clear waits for its end, so its window is kept
  always_ff @(posedge clk) begin
    event_data <= evt_data;
    if (win_req) begin
      window_row <= win_row;
      window_rows <= win_rows;
      window_word <= win_word;
      window_words <= win_words;
    end
  end

  // banks belong to events, readout and scrub only after the clear
  assign functional = clear_done && !bist_busy;

  // event queue and issue
  event_queue u_queue (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .clear_done (clear_done),
    .in_valid   (event_valid),
    .in_data    (event_data),
    .issue      (issue),
    .head_valid (head_valid),
    .head_data  (head_data),
    .credit     (evt_credit)
  );

  assign head_bank = head_data[21:20];
  assign head_addr = {head_data[26:22], head_data[19:17]};

  event_issue u_issue (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .head_valid   (head_valid),
    .head_bank    (head_bank),
    .bank_blocked (bank_blocked),
    .hold_issue   (hold_issue),
    .issue        (issue)
  );

  // time-surface banks, one per row [1:0]
  assign clear_word = {16{1'b0, now ^ 7'h40}};

  for (genvar b = 0; b < 4; b++) begin : g_bank
    bank u_bank (
      .clk           (clk),
      .rst_n         (local_rst_n),
      .enable        (functional),
      .now           (now),
      .event_read    (issue && head_bank == 2'(b)),
      .event_addr    (head_addr),
      .event_blocked (bank_blocked[b]),
      .readout_read  (readout_read && readout_bank == 2'(b)),
      .readout_addr  (readout_addr),
      .post          (post && merged_bank == 2'(b)),
      .post_addr     (merged_addr),
      .post_data     (merged_word),
      .read_data     (bank_data[b]),
      .bist_busy     (bist_busy),
      .bist_addr     (bist_addr),
      .bist_write    (bist_write),
      .bist_read     (bist_read),
      .bist_pattern  (bist_pattern),
      .bist_clearing (bist_clearing),
      .clear_value   (clear_word),
      .bist_fail     (bank_fail[b])
    );
  end

  // read, filter, merge and post
  surface_pipeline u_pipeline (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .now           (now),
    .filter_window (filter_window),
    .issue         (issue),
    .issue_event   (head_data),
    .bank_data     (bank_data),
    .fresh_valid   (fresh_valid),
    .fresh_bank    (fresh_bank),
    .fresh_addr    (fresh_addr),
    .fresh_word    (fresh_word),
    .merged_valid  (merged_valid),
    .merged_bank   (merged_bank),
    .merged_addr   (merged_addr),
    .merged_word   (merged_word),
    .post          (post),
    .update_valid  (update_valid),
    .update_addr   (update_addr),
    .update_half   (update_half),
    .update_count  (update_count)
  );

  // pooled map and export
  pool_map u_pool_map (
    .clk           (clk),
    .rst_n         (local_rst_n),
    .epoch_now     (epoch),
    .upd_valid     (update_valid),
    .upd_addr      (update_addr),
    .upd_half      (update_half),
    .upd_count     (update_count),
    .export_start  (export_request && functional),
    .hold_issue    (hold_issue),
    .export_valid  (export_valid),
    .export_data   (export_data),
    .bist_busy     (bist_busy),
    .bist_addr     (bist_addr),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_pattern  (bist_pattern),
    .bist_clearing (bist_clearing),
    .bist_fail     (map_fail)
  );

  // window readout through the decay lanes
  readout u_readout (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .enable       (functional),
    .request      (window_request),
    .first_row    (window_row),
    .rows         (window_rows),
    .first_word   (window_word),
    .words        (window_words),
    .read         (readout_read),
    .read_bank    (readout_bank),
    .read_addr    (readout_addr),
    .bank_data    (bank_data),
    .fresh_valid  (fresh_valid),
    .fresh_bank   (fresh_bank),
    .fresh_addr   (fresh_addr),
    .fresh_word   (fresh_word),
    .merged_valid (merged_valid),
    .merged_bank  (merged_bank),
    .merged_addr  (merged_addr),
    .merged_word  (merged_word),
    .word_valid   (raw_valid),
    .word         (raw_word),
    .word_ready   (raw_ready)
  );

  decay_unit #(
    .DECAY_LANES (DECAY_LANES)
  ) u_decay (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .now         (now),
    .decay_shift (decay_shift),
    .in_valid    (raw_valid),
    .in_word     (raw_word),
    .in_ready    (raw_ready),
    .out_valid   (patch_valid),
    .out_word    (patch_word)
  );

  // memory test and clear
  mbist_ctrl u_mbist (
    .clk        (clk),
    .rst_n      (local_rst_n),
    .mbist_mode (bist_mode),
    .start      (bist_start),
    .busy       (bist_busy),
    .addr       (bist_addr),
    .write      (bist_write),
    .read       (bist_read),
    .pattern    (bist_pattern),
    .clearing   (bist_clearing),
    .fail_any   (|{bank_fail, map_fail}),
    .clear_done (clear_done),
    .done       (done),
    .fail       (fail)
  );

  // output boundary
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      map_valid <= 1'b0;
      win_valid <= 1'b0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      map_valid <= export_valid;
      win_valid <= patch_valid;
      mbist_done <= done;
      mbist_fail <= fail;
    end
  end

  always_ff @(posedge clk) begin
    map_data <= export_data;
    win_data <= patch_word;
  end

  // chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
