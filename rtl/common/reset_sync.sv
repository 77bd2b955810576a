module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;
  logic test_mode_n;

  // stage 1 is cleared in reset and loads 1, so its inverted output falls one edge after release
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_async_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  // stage 2 is set in reset, so its inverted output holds the reset low one more edge
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (rst_async_n),
    .QN     (stage2_n)
  );

  // the bypass is one and-or cell, so that synthesis cannot fold the raw reset into the
  // synchronized path in functional mode
  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (stage2_n),
    .A2 (test_mode_n),
    .B1 (rst_async_n),
    .B2 (test_mode),
    .Y  (rst_sync_n)
  );

endmodule
