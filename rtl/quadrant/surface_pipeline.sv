module surface_pipeline (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [6:0]   now,
  input  logic [5:0]   filter_window,
  input  logic         issue,
  input  logic [26:0]  issue_event,
  input  logic [127:0] bank_data [4],
  output logic         fresh_valid,
  output logic [1:0]   fresh_bank,
  output logic [7:0]   fresh_addr,
  output logic [127:0] fresh_word,
  output logic         merged_valid,
  output logic [1:0]   merged_bank,
  output logic [7:0]   merged_addr,
  output logic [127:0] merged_word,
  output logic         post,
  output logic         update_valid,
  output logic [6:0]   update_addr,
  output logic         update_half,
  output logic [3:0]   update_count
);

  // event fields row [26:20], group [19:16], polarity pairs [15:0]
  logic         read_valid;
  logic [26:0]  read_event;
  logic [1:0]   read_bank;
  logic [7:0]   read_addr;
  logic [127:0] stored_word;

  logic         filter_valid;
  logic [26:0]  filter_event;
  logic [127:0] filter_word;
  logic [15:0]  filter_on;
  logic [15:0]  filter_off;

  logic [26:0]  merge_event;
  logic         merge_active;
  logic [15:0]  merge_on;
  logic [15:0]  merge_off;

  // event pixels by their place in the word
  function automatic logic [31:0] event_pixels(input logic [26:0] event_fields);
    logic [15:0] on;
    logic [15:0] off;
    for (int j = 0; j < 16; j++) begin
      logic [1:0] pair;
      logic       in_half;
      pair = event_fields[2 * (j % 8) +: 2];
      in_half = event_fields[16] == (j >= 8);
      on[j] = in_half && pair == 2'b01;
      off[j] = in_half && pair == 2'b10;
    end
    return {on, off};
  endfunction

  // the event waits for its word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_event <= issue_event;
  end

  assign read_bank = read_event[21:20];
  assign read_addr = {read_event[26:22], read_event[19:17]};

  // the event two cycles ahead on the same bank has not posted yet, so its merged word is taken here
  always_comb begin
    if (merged_valid && merged_bank == read_bank && merged_addr == read_addr) begin
      stored_word = merged_word;
    end else begin
      stored_word = bank_data[read_bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
    end else begin
      filter_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    filter_event <= read_event;
    filter_word <= stored_word;
  end

  // age compare and merged word
  assign {filter_on, filter_off} = event_pixels(filter_event);

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      if (filter_on[j] || filter_off[j]) begin
        fresh_word[8 * j +: 8] = {filter_on[j], now};
      end else begin
        fresh_word[8 * j +: 8] = filter_word[8 * j +: 8];
      end
    end
  end

  assign fresh_valid = filter_valid;
  assign fresh_bank = filter_event[21:20];
  assign fresh_addr = {filter_event[26:22], filter_event[19:17]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merged_valid <= 1'b0;
    end else begin
      merged_valid <= filter_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_event <= filter_event;
    merge_active <= |{filter_on, filter_off};
    merged_word <= fresh_word;
  end

  assign {merge_on, merge_off} = event_pixels(merge_event);

  coincidence_filter u_filter (
    .clk         (clk),
    .now         (now),
    .window      (filter_window),
    .stored_word (filter_word),
    .on_pixels   (merge_on),
    .off_pixels  (merge_off),
    .count       (update_count)
  );

  // post and pooled-map update
  assign merged_bank = merge_event[21:20];
  assign merged_addr = {merge_event[26:22], merge_event[19:17]};
  assign post = merged_valid && merge_active;

  assign update_valid = merged_valid;
  assign update_addr = {merge_event[26:23], merge_event[19:17]};
  assign update_half = merge_event[16];

endmodule
