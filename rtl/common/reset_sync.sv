module reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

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

  assign rst_sync_n = test_mode ? rst_async_n : stage2_n;

endmodule
