module coincidence_filter (
  input  logic         clk,
  input  logic [6:0]   now,
  input  logic [5:0]   window,
  input  logic [127:0] stored_word,
  input  logic [15:0]  on_pixels,
  input  logic [15:0]  off_pixels,
  output logic [3:0]   count
);

  logic [15:0] stored_on;
  logic [15:0] stored_off;
  logic [15:0] recent_on;
  logic [15:0] recent_off;
  logic [15:0] counted;
  logic [7:0]  counted_half;

  // age compare, where a window of at most 63 ticks also excludes aged-out pixels
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [6:0] age;
      logic       live;
      age = now - stored_word[8 * k +: 7];
      live = age <= {1'b0, window};
      recent_on[k] = live && stored_word[8 * k + 7];
      recent_off[k] = live && !stored_word[8 * k + 7];
    end
  end

  always_ff @(posedge clk) begin
    stored_on <= recent_on;
    stored_off <= recent_off;
  end

  // neighbours inside the word, one stage later
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic left_on;
      logic left_off;
      logic right_on;
      logic right_off;
      left_on = (j > 0) ? (on_pixels[(j + 15) % 16] || stored_on[(j + 15) % 16]) : 1'b0;
      left_off = (j > 0) ? (off_pixels[(j + 15) % 16] || stored_off[(j + 15) % 16]) : 1'b0;
      right_on = (j < 15) ? (on_pixels[(j + 1) % 16] || stored_on[(j + 1) % 16]) : 1'b0;
      right_off = (j < 15) ? (off_pixels[(j + 1) % 16] || stored_off[(j + 1) % 16]) : 1'b0;
      counted[j] = (on_pixels[j] && (left_on || right_on)) || (off_pixels[j] && (left_off || right_off));
    end
  end

  // event pixels lie in one half of the word
  assign counted_half = counted[15:8] | counted[7:0];

  always_comb begin
    count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      count = count + {3'b000, counted_half[i]};
    end
  end

endmodule
