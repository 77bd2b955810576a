module decay_unit #(
  parameter int DECAY_LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [6:0]   now,
  input  logic [2:0]   decay_shift,
  input  logic         in_valid,
  input  logic [127:0] in_word,
  output logic         in_ready,
  output logic         out_valid,
  output logic [127:0] out_word
);

  // one beat converts DECAY_LANES pixels, so 8 lanes take two beats a word
  localparam int Beats = 16 / DECAY_LANES;
  localparam int BeatBits = 8 * DECAY_LANES;

  logic                beat_valid;
  logic [BeatBits-1:0] beat_pixels;
  logic [BeatBits-1:0] lane_patches;
  logic                lane_valid;
  logic                lane_beat;

  // beats of a word
  if (Beats == 1) begin : g_one_beat
    assign in_ready = 1'b1;
    assign beat_valid = in_valid;
    assign beat_pixels = in_word;
    assign lane_beat = 1'b0;
  end else begin : g_two_beats
    logic                    upper_beat;
    logic [127-BeatBits:0]   upper_pixels;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper_beat <= 1'b0;
      end else begin
        upper_beat <= in_valid && !upper_beat;
      end
    end

    always_ff @(posedge clk) begin
      if (in_valid && !upper_beat) begin
        upper_pixels <= in_word[127:BeatBits];
      end
      lane_beat <= upper_beat;
    end

    assign in_ready = !upper_beat;
    assign beat_valid = in_valid || upper_beat;
    assign beat_pixels = upper_beat ? upper_pixels : in_word[BeatBits-1:0];
  end

  // lanes
  for (genvar lane = 0; lane < DECAY_LANES; lane++) begin : g_lane
    decay_lane u_lane (
      .clk         (clk),
      .now         (now),
      .decay_shift (decay_shift),
      .pixel       (beat_pixels[8*lane +: 8]),
      .patch       (lane_patches[8*lane +: 8])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      lane_valid <= beat_valid;
      out_valid <= lane_valid && (lane_beat == 1'(Beats - 1));
    end
  end

  // patch word
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < Beats; slot++) begin
      if (lane_valid && (lane_beat == 1'(slot))) begin
        out_word[BeatBits*slot +: BeatBits] <= lane_patches;
      end
    end
  end

endmodule
