module quadrant_netlist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         evt_credit;
  logic         map_valid;
  logic [31:0]  map_data;
  logic         win_valid;
  logic [127:0] win_data;
  logic         mbist_done;
  logic         mbist_fail;

  // shift clock, 250 MHz
  always #2 clk = !clk;

  quadrant dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .evt_valid         (1'b0),
    .evt_data          (27'd0),
    .evt_credit        (evt_credit),
    .time_stamp        (7'd0),
    .time_epoch        (16'd0),
    .cfg_filter_window (6'd0),
    .cfg_decay_shift   (3'd0),
    .map_req           (1'b0),
    .map_valid         (map_valid),
    .map_data          (map_data),
    .win_req           (1'b0),
    .win_row           (7'd0),
    .win_rows          (6'd0),
    .win_word          (3'd0),
    .win_words         (2'd0),
    .win_valid         (win_valid),
    .win_data          (win_data),
    .mbist_mode        (1'b0),
    .mbist_start       (1'b0),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // scan_in is driven and scan_out strobed 2 ns after each rising edge of clk
  initial begin
    int cycles;
    logic [31:0] pattern;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "give +cycles=N");
    end
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #2;
      pattern = $urandom;
      $display("shift %0d %02h %02h", cycle, scan_out, pattern[7:0]);
      scan_in = pattern[7:0];
    end
    $display("end %0.3f", $realtime);
    $finish;
  end

endmodule
