module lockup_latch (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // transparent while clk is low, so data launched on a rising edge moves half a cycle later
  DLLx1_ASAP7_75t_R u_latch (
    .CLK (clk),
    .D   (data_in),
    .Q   (data_out)
  );

endmodule
