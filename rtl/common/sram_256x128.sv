module sram_256x128 (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_busy,
  input  logic [7:0]   bist_addr,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic         bist_pattern,
  input  logic         bist_clearing,
  input  logic [127:0] clear_value,
  output logic         bist_fail
);

  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic         check;
  logic         expected;

  // port select
  always_comb begin
    if (bist_busy) begin
      ram_ce = bist_write || bist_read;
      ram_we = bist_write;
      ram_addr = bist_addr;
      ram_wdata = bist_clearing ? clear_value : {128{bist_pattern}};
    end else begin
      ram_ce = ce;
      ram_we = we;
      ram_addr = addr;
      ram_wdata = wdata;
    end
  end

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (ram_addr),
    .wd_in   (ram_wdata),
    .rd_out  (rdata)
  );

  // read check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      expected <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check <= bist_busy && bist_read;
      expected <= bist_pattern;
      if (check && rdata != {128{expected}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
