`timescale 1ns/1ps

module xcheck_tb;

  logic clk_core = 1'b0;
  logic clk_sensor = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_sensor_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [35:0] scan_out;
  logic scan_clk;
  logic mbist_done;
  logic mbist_fail;

  // idle inputs
  lamprey dut (
    .clk_core(clk_core),
    .clk_sensor(clk_sensor),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_sensor_n(rst_sensor_n),
    .rst_reg_n(rst_reg_n),
    .lane0_valid(1'b0),
    .lane0_data(32'h0),
    .lane1_valid(1'b0),
    .lane1_data(32'h0),
    .lane2_valid(1'b0),
    .lane2_data(32'h0),
    .lane3_valid(1'b0),
    .lane3_data(32'h0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(8'h0),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(36'h0),
    .scan_out(scan_out),
    .scan_clk(scan_clk),
    .mbist_mode(1'b0),
    .mbist_start(1'b0),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  initial begin
    #0.137;
    forever begin
      clk_core = 1'b1;
      #0.5;
      clk_core = 1'b0;
      #0.5;
    end
  end

  initial begin
    #0.713;
    forever begin
      clk_sensor = 1'b1;
      #2.0;
      clk_sensor = 1'b0;
      #2.0;
    end
  end

  initial begin
    #2.331;
    forever begin
      clk_reg = 1'b1;
      #5.0;
      clk_reg = 1'b0;
      #5.0;
    end
  end

  int errors = 0;
  int checked = 0;
  bit armed = 1'b0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("[%0t] XCHECK %s", $realtime, message);
    end
  endtask

  // control outputs, from a few cycles after the first reset was asserted
  always @(posedge clk_core) begin
    if (armed) begin
      checked++;
      if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser})) begin
        fail($sformatf("stream control is unknown: tvalid %b tlast %b tuser %b", m_axis_tvalid, m_axis_tlast, m_axis_tuser));
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        fail("m_axis_tdata of a valid beat is unknown");
      end
      if ($isunknown({mbist_done, mbist_fail})) begin
        fail($sformatf("BIST status is unknown: done %b fail %b", mbist_done, mbist_fail));
      end
    end
  end

  always @(negedge clk_core or posedge clk_core) begin
    #0.25;
    if (armed && $isunknown(scan_clk)) begin
      fail("scan_clk is unknown");
    end
  end

  always @(posedge clk_reg) begin
    if (armed && $isunknown(reg_ack)) begin
      fail("reg_ack is unknown");
    end
  end

  int beats = 0;

  always @(posedge clk_core) begin
    if (m_axis_tvalid === 1'b1) begin
      beats++;
    end
  end

  // each reset alone after the first frames, then idle again
  task automatic pulse(ref logic reset, input real low_ns);
    reset = 1'b0;
    #(low_ns);
    reset = 1'b1;
  endtask

  initial begin
    #30.0;
    armed = 1'b1;
    #23.3;
    rst_core_n = 1'b1;
    #3.8;
    rst_sensor_n = 1'b1;
    #4.6;
    rst_reg_n = 1'b1;
    #6000.0;
    pulse(rst_sensor_n, 17.1);
    #500.0;
    pulse(rst_reg_n, 33.7);
    #500.0;
    pulse(rst_core_n, 41.9);
    #6000.0;
    $display("%0d core cycles checked, %0d stream beats seen", checked, beats);
    if (beats == 0) begin
      fail("no stream beat in 12 us, so the frames never ran");
    end
    if (errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d unknown control outputs after reset", errors);
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
