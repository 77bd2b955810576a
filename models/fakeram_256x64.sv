module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] memory [256];
  string path;

  // stuck-at cell of the testbench's memory test, from package sram_fault in fakeram_256x128
  initial begin
    path = $sformatf("%m");
  end

  function automatic logic [63:0] planted(logic [63:0] word, logic [7:0] word_address);
    logic [63:0] stored;
    stored = word;
    if (sram_fault::covers(path, word_address)) begin
      stored[sram_fault::position] = sram_fault::value;
    end
    return stored;
  endfunction

  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= planted(wd_in, addr_in);
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
