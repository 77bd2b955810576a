module wta_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        done,
  input  logic [15:0] sal_threshold,
  input  logic [4:0]  gain,
  output logic        saliency_read,
  output logic [7:0]  saliency_addr,
  input  logic [63:0] saliency_rdata,
  output logic [4:0]  origin_row [4],
  output logic [3:0]  origin_word [4]
);

  localparam logic [1:0] StateIdle = 2'd0;
  localparam logic [1:0] StateScan = 2'd1;
  localparam logic [1:0] StateDrain = 2'd2;
  localparam logic [1:0] StateUpdate = 2'd3;

  logic [1:0]  state;
  logic [1:0]  scan;
  logic [1:0]  step;
  logic        scan_start;

  logic [3:0]  inhibit;
  logic        access_valid;
  logic [3:0]  access_inhibit;
  logic        word_valid;
  logic [3:0]  word_inhibit;
  logic [63:0] word_data;
  logic [15:0] cell_value [4];
  logic [3:0]  candidate;
  logic        pair_valid_tag;
  logic [1:0]  pair_valid;
  logic [15:0] pair_value [2];
  logic [1:0]  pair_lane;
  logic        pick_valid_tag;
  logic        pick_valid;
  logic [15:0] pick_value;
  logic [1:0]  pick_lane;
  logic [7:0]  pick_index;
  logic        scan_done;
  logic        best_valid;
  logic [15:0] best_value;
  logic [9:0]  best_index;
  logic [4:0]  winner_y [3];
  logic [4:0]  winner_x [3];

  logic [4:0]        winner_cell;
  logic [4:0]        target;
  logic [8:0]        position_now;
  logic signed [9:0] difference;
  logic signed [12:0] scaled;
  logic [8:0]        movement;
  logic [8:0]        position_next;
  logic [8:0]        position_y [4];
  logic [8:0]        position_x [4];

  // scans, then the update of the window of the same number
  assign saliency_read = (state == StateScan);
  assign scan_start = (state == StateIdle && start) || (state == StateUpdate && step == 2'd3 && scan != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= StateIdle;
      scan <= 2'd0;
      step <= 2'd0;
      saliency_addr <= 8'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        StateIdle: begin
          if (start) begin
            state <= StateScan;
            scan <= 2'd0;
          end
        end
        StateScan: begin
          saliency_addr <= saliency_addr + 8'd1;
          if (saliency_addr == 8'hff) begin
            state <= StateDrain;
          end
        end
        StateDrain: begin
          if (scan_done) begin
            step <= 2'd0;
            if (best_valid) begin
              state <= StateUpdate;
            end else begin
              state <= StateIdle;
              done <= 1'b1;
            end
          end
        end
        default: begin
          step <= step + 2'd1;
          if (step == 2'd3) begin
            if (scan == 2'd3) begin
              state <= StateIdle;
              done <= 1'b1;
            end else begin
              state <= StateScan;
              scan <= scan + 2'd1;
            end
          end
        end
      endcase
    end
  end

  // inhibition of return by the earlier winners of the frame
  always_comb begin
    logic [5:0] row_offset;
    logic [5:0] column_offset;
    inhibit = 4'd0;
    for (int winner = 0; winner < 3; winner++) begin
      row_offset = {1'b0, saliency_addr[7:3]} - {1'b0, winner_y[winner]} + 6'd2;
      for (int lane = 0; lane < 4; lane++) begin
        column_offset = {1'b0, saliency_addr[2:0], 2'(lane)} - {1'b0, winner_x[winner]} + 6'd2;
        if (winner < scan && row_offset <= 6'd4 && column_offset <= 6'd4) begin
          inhibit[lane] = 1'b1;
        end
      end
    end
  end

  // read tags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      word_valid <= 1'b0;
      pair_valid_tag <= 1'b0;
      pick_valid_tag <= 1'b0;
      scan_done <= 1'b0;
    end else begin
      access_valid <= saliency_read;
      word_valid <= access_valid;
      pair_valid_tag <= word_valid;
      pick_valid_tag <= pair_valid_tag;
      scan_done <= pick_valid_tag && (pick_index == 8'hff);
    end
  end

  always_ff @(posedge clk) begin
    access_inhibit <= inhibit;
    word_inhibit <= access_inhibit;
    word_data <= saliency_rdata;
  end

  // candidates and the best of each pair of lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_candidate
    assign cell_value[lane] = word_data[16*lane +: 16];
    assign candidate[lane] = !word_inhibit[lane] && (cell_value[lane] >= sal_threshold);
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      if (candidate[2*pair+1] && (!candidate[2*pair] || cell_value[2*pair+1] > cell_value[2*pair])) begin
        pair_value[pair] <= cell_value[2*pair+1];
        pair_lane[pair] <= 1'b1;
      end else begin
        pair_value[pair] <= cell_value[2*pair];
        pair_lane[pair] <= 1'b0;
      end
      pair_valid[pair] <= candidate[2*pair] || candidate[2*pair+1];
    end
  end

  // best of the word; ties keep the lower lane
  always_ff @(posedge clk) begin
    pick_valid <= pair_valid[0] || pair_valid[1];
    if (pair_valid[1] && (!pair_valid[0] || pair_value[1] > pair_value[0])) begin
      pick_value <= pair_value[1];
      pick_lane <= {1'b1, pair_lane[1]};
    end else begin
      pick_value <= pair_value[0];
      pick_lane <= {1'b0, pair_lane[0]};
    end
  end

  // best of the scan; ties keep the lower index, which was seen first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_index <= 8'd0;
      best_valid <= 1'b0;
    end else if (scan_start) begin
      pick_index <= 8'd0;
      best_valid <= 1'b0;
    end else if (pick_valid_tag) begin
      pick_index <= pick_index + 8'd1;
      if (pick_valid && (!best_valid || pick_value > best_value)) begin
        best_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid_tag && pick_valid && (!best_valid || pick_value > best_value)) begin
      best_value <= pick_value;
      best_index <= {pick_index, pick_lane};
    end
  end

  always_ff @(posedge clk) begin
    if (state == StateDrain && scan_done && best_valid && scan != 2'd3) begin
      winner_y[scan] <= best_index[9:5];
      winner_x[scan] <= best_index[4:0];
    end
  end

  // tracker: steps 0 and 1 form the differences of y and x, steps 2 and 3 write them back
  assign winner_cell = step[0] ? best_index[4:0] : best_index[9:5];
  assign target = (winner_cell < 5'd2) ? 5'd0 : (winner_cell > 5'd30) ? 5'd28 : winner_cell - 5'd2;
  assign position_now = step[0] ? position_x[scan] : position_y[scan];
  assign scaled = difference * $signed({1'b0, gain[3:0]});
  assign position_next = position_now + movement;

  always_ff @(posedge clk) begin
    difference <= $signed({1'b0, target, 4'b0000}) - $signed({1'b0, position_now});
    movement <= gain[4] ? difference[8:0] : scaled[12:4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position_y[0] <= 9'd0;
      position_x[0] <= 9'd0;
      position_y[1] <= 9'd0;
      position_x[1] <= 9'd448;
      position_y[2] <= 9'd448;
      position_x[2] <= 9'd0;
      position_y[3] <= 9'd448;
      position_x[3] <= 9'd448;
    end else if (state == StateUpdate && step[1]) begin
      if (step[0]) begin
        position_x[scan] <= position_next;
      end else begin
        position_y[scan] <= position_next;
      end
    end
  end

  for (genvar window = 0; window < 4; window++) begin : g_origin
    assign origin_row[window] = position_y[window][8:4];
    assign origin_word[window] = position_x[window][8:5];
  end

endmodule
