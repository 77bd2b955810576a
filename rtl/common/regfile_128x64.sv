module regfile_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_enable,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        bist_busy,
  input  logic [7:0]  bist_addr,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_pattern,
  input  logic        bist_clearing,
  input  logic [63:0] clear_value,
  output logic        bist_fail
);

  logic        bist_in_range;
  logic        ram_read_enable;
  logic [6:0]  ram_read_addr;
  logic        ram_write_enable;
  logic [6:0]  ram_write_addr;
  logic [63:0] ram_write_data;
  logic        check;
  logic        expected;

  // the controller counts 256 words, the upper half is skipped
  assign bist_in_range = !bist_addr[7];

  // port select
  always_comb begin
    if (bist_busy) begin
      ram_read_enable = bist_read && bist_in_range;
      ram_read_addr = bist_addr[6:0];
      ram_write_enable = bist_write && bist_in_range;
      ram_write_addr = bist_addr[6:0];
      ram_write_data = bist_clearing ? clear_value : {64{bist_pattern}};
    end else begin
      ram_read_enable = read_enable;
      ram_read_addr = read_addr;
      ram_write_enable = write_enable;
      ram_write_addr = write_addr;
      ram_write_data = write_data;
    end
  end

  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .ren_in    (ram_read_enable),
    .raddr_in  (ram_read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (ram_write_enable),
    .waddr_in  (ram_write_addr),
    .wdata_in  (ram_write_data),
    .wmask_in  ({64{1'b1}})
  );

  // read check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check <= 1'b0;
      expected <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check <= bist_busy && ram_read_enable;
      expected <= bist_pattern;
      if (check && read_data != {64{expected}}) begin
        bist_fail <= 1'b1;
      end
    end
  end

endmodule
