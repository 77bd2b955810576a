module event_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear_done,
  input  logic        in_valid,
  input  logic [26:0] in_data,
  input  logic        issue,
  output logic        head_valid,
  output logic [26:0] head_data,
  output logic        credit
);

  logic [26:0] entry [4];
  logic [2:0]  count;
  logic [2:0]  initial_credits;
  logic        empty;
  logic        pop;
  logic        push;
  logic [2:0]  push_slot;

  // an empty queue passes its input straight to the head
  assign empty = (count == 3'd0);
  assign head_valid = empty ? in_valid : 1'b1;
  assign head_data = empty ? in_data : entry[0];

  assign pop = issue && !empty;
  assign push = in_valid && !(issue && empty);
  assign push_slot = pop ? count - 3'd1 : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
    end else begin
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  // entry 0 is the oldest
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (push && push_slot == 3'(i)) begin
        entry[i] <= in_data;
      end else if (pop && i < 3) begin
        entry[i] <= entry[(i + 1) % 4];
      end
    end
  end

  // one credit for each issued event, and four once the clear has ended
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initial_credits <= 3'd4;
      credit <= 1'b0;
    end else begin
      credit <= issue || (clear_done && initial_credits != 3'd0);
      if (!issue && clear_done && initial_credits != 3'd0) begin
        initial_credits <= initial_credits - 3'd1;
      end
    end
  end

endmodule
