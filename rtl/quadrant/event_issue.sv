module event_issue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       head_valid,
  input  logic [1:0] head_bank,
  input  logic [3:0] bank_blocked,
  input  logic       hold_issue,
  output logic       issue
);

  logic       last_valid;
  logic [1:0] last_bank;
  logic       repeat_bank;

  // the bank of the previous cycle's event is still busy with its read
  assign repeat_bank = last_valid && (last_bank == head_bank);
  assign issue = head_valid && !bank_blocked[head_bank] && !repeat_bank && !hold_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
      last_bank <= 2'd0;
    end else begin
      last_valid <= issue;
      last_bank <= head_bank;
    end
  end

endmodule
