module decay_lane (
  input  logic       clk,
  input  logic [6:0] now,
  input  logic [2:0] decay_shift,
  input  logic [7:0] pixel,
  output logic [7:0] patch
);

  logic [6:0] age;
  logic       polarity;
  logic [5:0] scaled;
  logic [2:0] level;

  // age stage
  always_ff @(posedge clk) begin
    age <= now - pixel[6:0];
    polarity <= pixel[7];
  end

  // magnitude halves every 2**decay_shift ticks, level 7 is zero
  assign scaled = age[5:0] >> decay_shift;
  assign level = (scaled[5:3] != 3'd0) ? 3'd7 : scaled[2:0];
  assign patch = (age[6] || level == 3'd7) ? 8'd0 : {polarity, 7'h7f >> level};

endmodule
