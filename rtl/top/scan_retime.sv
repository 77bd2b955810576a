module scan_retime (
  input  logic            clk,
  input  logic [31:0]     chain_in,
  output logic [31:0]     chain_out,
  output logic [3:0][7:0] quadrant_scan_in,
  input  logic [3:0][7:0] quadrant_scan_out
);

  // chain 8q + c here is top chain 4 + 8q + c through chain c of quadrant q
  // head and tail registers are not scan flops and need no reset
  logic [3:0][7:0] head;

  always_ff @(posedge clk) begin
    head <= chain_in;
    chain_out <= quadrant_scan_out;
  end

  // quadrant 0 shifts on the heads' own phase, so its heads pass through lockup latches
  for (genvar c = 0; c < 8; c++) begin : g_lockup
    lockup_latch u_lockup (
      .clk      (clk),
      .data_in  (head[0][c]),
      .data_out (quadrant_scan_in[0][c])
    );
  end

  assign quadrant_scan_in[3:1] = head[3:1];

endmodule
