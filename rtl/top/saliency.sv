module saliency (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,
  output logic        map_read,
  output logic [7:0]  map_addr,
  input  logic [63:0] map_rdata,
  output logic        saliency_write,
  output logic [7:0]  saliency_addr,
  output logic [63:0] saliency_wdata
);

  function automatic logic [15:0] excess(input logic [15:0] value, input logic [15:0] base);
    logic [16:0] difference;
    difference = {1'b0, value} - {1'b0, base};
    return difference[16] ? 16'd0 : difference[15:0];
  endfunction

  logic        active;
  logic [5:0]  block;
  logic [1:0]  row;
  logic        second;
  logic        gap;

  logic        access_valid;
  logic        access_second;
  logic [7:0]  access_addr;
  logic        word_valid;
  logic        word_second;
  logic [7:0]  word_addr;
  logic [63:0] word_data;
  logic        sum_valid;
  logic        sum_second;
  logic [7:0]  sum_addr;

  logic [15:0] fine [4];
  logic [1:0]  word_row;
  logic [1:0]  sum_row;
  logic [17:0] medium_sum [2];
  logic [15:0] medium_first [2];
  logic [15:0] medium_value [2];
  logic [19:0] coarse_sum;
  logic [15:0] coarse;
  logic [15:0] fine_excess [4];
  logic [15:0] medium_excess [2];
  logic [16:0] total [4];

  // block sequence: four reads for the scales, a gap, four reads for saliency
  assign map_read = active && !gap;
  assign map_addr = {block[5:3], row, block[2:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      block <= 6'd0;
      row <= 2'd0;
      second <= 1'b0;
      gap <= 1'b0;
    end else begin
      if (start) begin
        active <= 1'b1;
      end
      if (active) begin
        if (gap) begin
          gap <= 1'b0;
        end else begin
          row <= row + 2'd1;
          if (row == 2'd3) begin
            second <= !second;
            gap <= !second;
            if (second) begin
              block <= block + 6'd1;
              if (block == 6'd63) begin
                active <= 1'b0;
              end
            end
          end
        end
      end
    end
  end

  // read tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      word_valid <= 1'b0;
      sum_valid <= 1'b0;
      saliency_write <= 1'b0;
      done <= 1'b0;
    end else begin
      access_valid <= map_read;
      word_valid <= access_valid;
      sum_valid <= word_valid;
      saliency_write <= sum_valid && sum_second;
      done <= saliency_write && (saliency_addr == 8'hff);
    end
  end

  always_ff @(posedge clk) begin
    access_second <= second;
    access_addr <= map_addr;
    word_second <= access_second;
    word_addr <= access_addr;
    word_data <= map_rdata;
    sum_second <= word_second;
    sum_addr <= word_addr;
    saliency_addr <= sum_addr;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_fine
    assign fine[lane] = word_data[16*lane +: 16];
  end

  assign word_row = word_addr[4:3];
  assign sum_row = sum_addr[4:3];

  // medium sums over row pairs, coarse sum over the block
  always_ff @(posedge clk) begin
    if (word_valid && !word_second) begin
      for (int half = 0; half < 2; half++) begin
        medium_sum[half] <= (word_row[0] ? medium_sum[half] : 18'd0) + {2'b00, fine[2*half]} + {2'b00, fine[2*half+1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && !sum_second && sum_row[0]) begin
      coarse_sum <= (sum_row[1] ? coarse_sum : 20'd0) + {2'b00, medium_sum[0]} + {2'b00, medium_sum[1]};
      if (!sum_row[1]) begin
        for (int half = 0; half < 2; half++) begin
          medium_first[half] <= medium_sum[half][17:2];
        end
      end
    end
  end

  // the lower row pair still sits in medium_sum when its saliency reads arrive
  assign coarse = coarse_sum[19:4];
  for (genvar half = 0; half < 2; half++) begin : g_medium
    assign medium_value[half] = word_row[1] ? medium_sum[half][17:2] : medium_first[half];
  end

  // saliency
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      fine_excess[lane] <= excess(fine[lane], coarse);
    end
    for (int half = 0; half < 2; half++) begin
      medium_excess[half] <= excess(medium_value[half], coarse);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_total
    assign total[lane] = {1'b0, fine_excess[lane]} + {1'b0, medium_excess[lane/2]};
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      saliency_wdata[16*lane +: 16] <= total[lane][16] ? 16'hffff : total[lane][15:0];
    end
  end

endmodule
