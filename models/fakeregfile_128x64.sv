module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic        wclk,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  string path;

  // stuck-at cell of the testbench's memory test, from package sram_fault in fakeram_256x128
  initial begin
    path = $sformatf("%m");
  end

  function automatic logic [63:0] planted(logic [63:0] word, logic [6:0] word_address);
    logic [63:0] stored;
    stored = word;
    if (sram_fault::covers(path, word_address)) begin
      stored[sram_fault::position] = sram_fault::value;
    end
    return stored;
  endfunction

  // a read in the cycle of a write to its address returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= planted((memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in), waddr_in);
    end
  end

endmodule
