module reg_file (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             access,
  input  logic             access_write,
  input  logic [7:0]       access_addr,
  input  logic [31:0]      access_wdata,
  output logic [31:0]      access_rdata,
  output logic [19:0]      tick_period,
  output logic [15:0]      half_life,
  output logic [5:0]       filter_window,
  output logic [2:0]       decay_shift,
  output logic [15:0]      sal_threshold,
  output logic [4:0]       gain,
  input  logic [3:0][15:0] drop_count,
  input  logic [31:0]      frame_count,
  input  logic [6:0]       bist_status,
  input  logic [3:0][15:0] win_pos
);

  localparam logic [31:0] Identification = 32'h4c53_0001;

  logic [31:0] read_value;

  // read
  always_comb begin
    read_value = 32'd0;
    case (access_addr)
      8'h00: read_value = Identification;
      8'h01: read_value[19:0] = tick_period;
      8'h02: read_value[15:0] = half_life;
      8'h03: read_value[5:0] = filter_window;
      8'h04: read_value[2:0] = decay_shift;
      8'h05: read_value[15:0] = sal_threshold;
      8'h06: read_value[4:0] = gain;
      8'h08: read_value[15:0] = drop_count[0];
      8'h09: read_value[15:0] = drop_count[1];
      8'h0a: read_value[15:0] = drop_count[2];
      8'h0b: read_value[15:0] = drop_count[3];
      8'h0c: read_value = frame_count;
      8'h0d: read_value[6:0] = bist_status;
      8'h10: read_value[15:0] = win_pos[0];
      8'h11: read_value[15:0] = win_pos[1];
      8'h12: read_value[15:0] = win_pos[2];
      8'h13: read_value[15:0] = win_pos[3];
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_rdata <= 32'd0;
    end else if (access && !access_write) begin
      access_rdata <= read_value;
    end
  end

  // write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_period <= 20'd99999;
      half_life <= 16'd99;
      filter_window <= 6'd8;
      decay_shift <= 3'd3;
      sal_threshold <= 16'd16;
      gain <= 5'd8;
    end else if (access && access_write) begin
      case (access_addr)
        8'h01: tick_period <= access_wdata[19:0];
        8'h02: half_life <= access_wdata[15:0];
        8'h03: filter_window <= access_wdata[5:0];
        8'h04: decay_shift <= access_wdata[2:0];
        8'h05: sal_threshold <= access_wdata[15:0];
        8'h06: gain <= access_wdata[4:0];
        default: ;
      endcase
    end
  end

endmodule
