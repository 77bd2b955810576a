module readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic         request,
  input  logic [6:0]   first_row,
  input  logic [5:0]   rows,
  input  logic [2:0]   first_word,
  input  logic [1:0]   words,
  output logic         read,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_addr,
  input  logic [127:0] bank_data [4],
  input  logic         fresh_valid,
  input  logic [1:0]   fresh_bank,
  input  logic [7:0]   fresh_addr,
  input  logic [127:0] fresh_word,
  input  logic         merged_valid,
  input  logic [1:0]   merged_bank,
  input  logic [7:0]   merged_addr,
  input  logic [127:0] merged_word,
  output logic         word_valid,
  output logic [127:0] word,
  input  logic         word_ready
);

  logic         issuing;
  logic [6:0]   row;
  logic [5:0]   rows_left;
  logic [2:0]   word_base;
  logic         two_words;
  logic         second;
  logic         capture_valid;
  logic [1:0]   capture_bank;
  logic [7:0]   capture_addr;
  logic [127:0] captured;
  logic [127:0] entry [2];
  logic [1:0]   count;
  logic         accept;
  logic         busy;
  logic         start;
  logic         last_read;
  logic [1:0]   push_slot;

  assign accept = word_valid && word_ready;
  assign busy = issuing || capture_valid || count != 2'd0;
  assign start = request && enable && !busy;

  // a read goes out only when the buffer has room for its word
  assign read = issuing && ({1'b0, count} + {2'b00, capture_valid} <= {2'b00, accept} + 3'd1);
  assign read_bank = row[1:0];
  assign read_addr = {row[6:2], word_base + {2'b00, second}};
  assign last_read = !(two_words && !second) && rows_left == 6'd1;

  // row-major address sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else if (start) begin
      issuing <= rows != 6'd0;
    end else if (read && last_read) begin
      issuing <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      row <= first_row;
      rows_left <= rows;
      word_base <= first_word;
      two_words <= words == 2'd2;
      second <= 1'b0;
    end else if (read) begin
      if (two_words && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        row <= row + 7'd1;
        rows_left <= rows_left - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read;
    end
  end

  always_ff @(posedge clk) begin
    capture_bank <= read_bank;
    capture_addr <= read_addr;
  end

  // the events issued one and two cycles before the read have not posted yet, so their words are taken here
  always_comb begin
    if (fresh_valid && fresh_bank == capture_bank && fresh_addr == capture_addr) begin
      captured = fresh_word;
    end else if (merged_valid && merged_bank == capture_bank && merged_addr == capture_addr) begin
      captured = merged_word;
    end else begin
      captured = bank_data[capture_bank];
    end
  end

  // two-entry buffer to the decay lanes
  assign push_slot = count - {1'b0, accept};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, capture_valid} - {1'b0, accept};
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && push_slot == 2'd0) begin
      entry[0] <= captured;
    end else if (accept) begin
      entry[0] <= entry[1];
    end
    if (capture_valid && push_slot == 2'd1) begin
      entry[1] <= captured;
    end
  end

  assign word_valid = count != 2'd0;
  assign word = entry[0];

endmodule
