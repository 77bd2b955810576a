module window_assembly (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         done,
  input  logic [4:0]   origin_row [4],
  input  logic [3:0]   origin_word [4],
  input  logic [3:0]   slot_full,
  output logic [3:0]   window_ready,
  output logic [8:0]   window_origin,
  output logic [3:0]   win_req,
  output logic [6:0]   win_row,
  output logic [5:0]   win_rows,
  output logic [2:0]   win_word,
  output logic [1:0]   win_words,
  input  logic [3:0]   win_valid,
  input  logic [127:0] win_data [4],
  output logic         buffer_write,
  output logic [7:0]   buffer_addr,
  output logic [127:0] buffer_wdata
);

  localparam logic [1:0] StateIdle = 2'd0;
  localparam logic [1:0] StateSlot = 2'd1;
  localparam logic [1:0] StatePart = 2'd2;
  localparam logic [1:0] StateReceive = 2'd3;

  logic [1:0] state;
  logic [1:0] window;
  logic [1:0] quadrant;
  logic [4:0] row_cell;
  logic [3:0] word;
  logic [6:0] remaining;
  logic [5:0] offset;
  logic       single;

  logic       row_cross;
  logic       column_cross;
  logic [4:0] top_rows;
  logic       covers;
  logic [5:0] part_rows;
  logic       word_in;
  logic       part_end;

  assign window_origin = {row_cell, word};

  // part of the window in the current quadrant, in its local coordinates
  assign row_cross = (row_cell[4:2] == 3'b011) && (row_cell[1:0] != 2'b00);
  assign column_cross = (word == 4'd7);
  assign top_rows = {2'd0 - row_cell[1:0], 3'b000};
  assign covers = (quadrant[1] ? (row_cell >= 5'd13) : !row_cell[4]) && (quadrant[0] ? (word >= 4'd7) : !word[3]);

  always_comb begin
    if (!row_cross) begin
      part_rows = 6'd32;
    end else if (quadrant[1]) begin
      part_rows = 6'd32 - {1'b0, top_rows};
    end else begin
      part_rows = {1'b0, top_rows};
    end
  end

  // returned words, row by row
  assign word_in = (state == StateReceive) && win_valid[quadrant];
  assign part_end = word_in && (remaining == 7'd1);
  assign buffer_write = word_in;
  assign buffer_addr = {window, offset};
  assign buffer_wdata = win_data[quadrant];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= StateIdle;
      window <= 2'd0;
      quadrant <= 2'd0;
      done <= 1'b0;
      window_ready <= 4'd0;
      win_req <= 4'd0;
      win_row <= 7'd0;
      win_rows <= 6'd0;
      win_word <= 3'd0;
      win_words <= 2'd0;
    end else begin
      done <= 1'b0;
      window_ready <= 4'd0;
      win_req <= 4'd0;
      case (state)
        StateIdle: begin
          if (start) begin
            state <= StateSlot;
            window <= 2'd0;
          end
        end
        StateSlot: begin
          if (!slot_full[window]) begin
            state <= StatePart;
            quadrant <= 2'd0;
          end
        end
        StatePart: begin
          if (covers) begin
            state <= StateReceive;
            win_req <= 4'b0001 << quadrant;
            win_row <= (row_cell[4] == quadrant[1]) ? {row_cell[3:0], 3'b000} : 7'd0;
            win_rows <= part_rows;
            win_word <= (word[3] == quadrant[0]) ? word[2:0] : 3'd0;
            win_words <= column_cross ? 2'd1 : 2'd2;
          end else if (quadrant == 2'd3) begin
            window_ready <= 4'b0001 << window;
            window <= window + 2'd1;
            state <= (window == 2'd3) ? StateIdle : StateSlot;
            done <= (window == 2'd3);
          end else begin
            quadrant <= quadrant + 2'd1;
          end
        end
        default: begin
          if (part_end) begin
            if (quadrant == 2'd3) begin
              window_ready <= 4'b0001 << window;
              window <= window + 2'd1;
              state <= (window == 2'd3) ? StateIdle : StateSlot;
              done <= (window == 2'd3);
            end else begin
              state <= StatePart;
              quadrant <= quadrant + 2'd1;
            end
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == StateSlot) begin
      row_cell <= origin_row[window];
      word <= origin_word[window];
    end
    if (state == StatePart) begin
      remaining <= column_cross ? {1'b0, part_rows} : {part_rows, 1'b0};
      offset <= {(quadrant[1] && row_cross) ? top_rows : 5'd0, quadrant[0] && column_cross};
      single <= column_cross;
    end else if (word_in) begin
      remaining <= remaining - 7'd1;
      offset <= offset + (single ? 6'd2 : 6'd1);
    end
  end

endmodule
