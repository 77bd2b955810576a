// stuck-at cells that a testbench plants for its memory test: bit position of word address in
// every memory whose instance path contains one of the targets
package sram_fault;

  string targets [$];
  int address = 0;
  int position = 0;
  bit value = 1'b0;

  function automatic bit covers(string path, int word);
    if (targets.size() == 0 || word != address) begin
      return 1'b0;
    end
    foreach (targets[t]) begin
      for (int i = 0; i + targets[t].len() <= path.len(); i++) begin
        if (path.substr(i, i + targets[t].len() - 1) == targets[t]) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

endpackage

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];
  string path;

  initial begin
    path = $sformatf("%m");
  end

  function automatic logic [127:0] planted(logic [127:0] word, logic [7:0] word_address);
    logic [127:0] stored;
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
