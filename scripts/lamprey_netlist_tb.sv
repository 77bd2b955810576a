module lamprey_netlist_tb;
  timeunit 1ns;
  // half of a 0.909 ns core period is 454.5 ps
  timeprecision 100fs;

  real           period_ns = 1.0;
  logic          clk_core = 1'b0;
  logic          clk_sensor = 1'b0;
  logic          clk_reg = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_sensor_n = 1'b0;
  logic          rst_reg_n = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [35:0]   scan_in = '0;
  logic [35:0]   scan_out;
  logic          scan_clk;
  logic          mbist_mode = 1'b0;
  logic          mbist_start = 1'b0;
  logic          mbist_done;
  logic          mbist_fail;
  logic          m_axis_tvalid;
  logic [127:0]  m_axis_tdata;
  logic          m_axis_tlast;
  logic          m_axis_tuser;
  logic          reg_ack;
  logic [31:0]   reg_rdata;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_core = !clk_core;
  end

  always #2 clk_sensor = !clk_sensor;
  always #5 clk_reg = !clk_reg;

  lamprey dut (
    .clk_core      (clk_core),
    .clk_sensor    (clk_sensor),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_sensor_n  (rst_sensor_n),
    .rst_reg_n     (rst_reg_n),
    .lane0_valid   (1'b0),
    .lane0_data    (32'd0),
    .lane1_valid   (1'b0),
    .lane1_data    (32'd0),
    .lane2_valid   (1'b0),
    .lane2_data    (32'd0),
    .lane3_valid   (1'b0),
    .lane3_data    (32'd0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .reg_req       (1'b0),
    .reg_write     (1'b0),
    .reg_addr      (8'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_clk      (scan_clk),
    .mbist_mode    (mbist_mode),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // clock gate outputs, top first, then quadrants 3 to 0
  logic [4:0] gates;
  logic       watch_gates = 1'b0;

  assign gates = {
    dut.\u_clock_gen.u_gate_top.u_icg .GCLK,
    dut.\u_clock_gen.u_gate_quadrant3.u_icg .GCLK,
    dut.\u_clock_gen.u_gate_quadrant2.u_icg .GCLK,
    dut.\u_clock_gen.u_gate_quadrant1.u_icg .GCLK,
    dut.\u_clock_gen.u_gate_quadrant0.u_icg .GCLK
  };

  always @(gates) begin
    if (watch_gates) begin
      $display("gates %0.4f %05b", $realtime, gates);
    end
  end

  logic [3:0] quadrant_done;
  logic [3:0] quadrant_fail;

  assign quadrant_done = {dut.u_quadrant3.mbist_done, dut.u_quadrant2.mbist_done,
                          dut.u_quadrant1.mbist_done, dut.u_quadrant0.mbist_done};
  assign quadrant_fail = {dut.u_quadrant3.mbist_fail, dut.u_quadrant2.mbist_fail,
                          dut.u_quadrant1.mbist_fail, dut.u_quadrant0.mbist_fail};

  // resets released between core clock edges
  task automatic release_resets();
    #(20.25 * period_ns);
    rst_core_n = 1'b1;
    rst_sensor_n = 1'b1;
    rst_reg_n = 1'b1;
  endtask

  // scan_in is driven and scan_out strobed two core cycles after each rising edge of scan_clk
  task automatic shift(int cycles);
    logic [63:0] pattern;

    test_mode = 1'b1;
    scan_en = 1'b1;
    release_resets();
    watch_gates = 1'b1;
    repeat (4) @(posedge scan_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge scan_clk);
      #(2 * period_ns);
      pattern = {$urandom, $urandom};
      $display("shift %0d %09h %09h", cycle, scan_out, pattern[35:0]);
      scan_in = pattern[35:0];
    end
    watch_gates = 1'b0;
  endtask

  // memory test with the mode set in reset
  task automatic bist(int clear_cycles, int timeout);
    int cycle;

    mbist_mode = 1'b1;
    release_resets();
    repeat (clear_cycles) @(negedge clk_core);
    $display("bist start %0.3f done %b fail %b", $realtime, mbist_done, mbist_fail);
    mbist_start = 1'b1;
    for (cycle = 0; cycle < timeout && !mbist_done; cycle++) begin
      @(negedge clk_core);
    end
    $display("bist end %0d done %b fail %b quadrant_done %04b quadrant_fail %04b",
             cycle, mbist_done, mbist_fail, quadrant_done, quadrant_fail);
    mbist_start = 1'b0;
    repeat (100) @(negedge clk_core);
    $display("bist held done %b fail %b quadrant_done %04b quadrant_fail %04b",
             mbist_done, mbist_fail, quadrant_done, quadrant_fail);
  endtask

  initial begin
    string test;
    int cycles;
    int clear_cycles;
    int timeout;

    if (!$value$plusargs("test=%s", test)) begin
      $fatal(1, "give +test=shift or +test=bist");
    end
    if (test == "shift") begin
      if (!$value$plusargs("cycles=%d", cycles)) begin
        $fatal(1, "give +cycles=N");
      end
      shift(cycles);
    end else if (test == "bist") begin
      if (!$value$plusargs("clear=%d", clear_cycles) || !$value$plusargs("timeout=%d", timeout)) begin
        $fatal(1, "give +clear=N and +timeout=N");
      end
      bist(clear_cycles, timeout);
    end else begin
      $fatal(1, "unknown test %s", test);
    end
    $display("end %0.3f", $realtime);
    $finish;
  end

endmodule
