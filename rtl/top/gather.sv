module gather (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,
  output logic [3:0]  map_req,
  input  logic [3:0]  map_valid,
  input  logic [31:0] map_data [4],
  output logic        buffer_write,
  output logic [7:0]  buffer_addr,
  output logic [63:0] buffer_wdata
);

  logic        active;
  logic [1:0]  quadrant;
  logic [6:0]  word;
  logic [31:0] even_word;
  logic        word_valid;
  logic [31:0] word_data;
  logic        quadrant_end;

  assign word_valid = active && map_valid[quadrant];
  assign word_data = map_data[quadrant];
  assign quadrant_end = word_valid && (word == 7'd127);

  // an even and an odd export word make one buffer word of four cells
  assign buffer_write = word_valid && word[0];
  assign buffer_addr = {quadrant[1], word[6:3], quadrant[0], word[2:1]};
  assign buffer_wdata = {word_data, even_word};

  always_ff @(posedge clk) begin
    if (word_valid && !word[0]) begin
      even_word <= word_data;
    end
  end

  // quadrants in turn
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      quadrant <= 2'd0;
      word <= 7'd0;
      map_req <= 4'd0;
      done <= 1'b0;
    end else begin
      map_req <= 4'd0;
      done <= 1'b0;
      if (start) begin
        active <= 1'b1;
        map_req <= 4'b0001;
      end
      if (word_valid) begin
        word <= word + 7'd1;
      end
      if (quadrant_end) begin
        quadrant <= quadrant + 2'd1;
        if (quadrant == 2'd3) begin
          active <= 1'b0;
          done <= 1'b1;
        end else begin
          map_req <= 4'b0010 << quadrant;
        end
      end
    end
  end

endmodule
