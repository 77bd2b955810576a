module mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       mbist_mode,
  input  logic       start,
  output logic       busy,
  output logic [7:0] addr,
  output logic       write,
  output logic       read,
  output logic       pattern,
  output logic       clearing,
  input  logic       fail_any,
  output logic       clear_done,
  output logic       done,
  output logic       fail
);

  // march elements in order, element 5 is the closing up(r0), then the clear
  localparam logic [2:0] ElementWrite0 = 3'd0;
  localparam logic [2:0] ElementUpRead0 = 3'd1;
  localparam logic [2:0] ElementUpRead1 = 3'd2;
  localparam logic [2:0] ElementDownRead0 = 3'd3;
  localparam logic [2:0] ElementDownRead1 = 3'd4;
  localparam logic [2:0] ElementClear = 3'd6;

  logic       active;
  logic       testing;
  logic       start_pending;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;

  logic       two_access;
  logic       descending;
  logic       last_address;
  logic       element_end;
  logic       access_write;
  logic       access_pattern;

  assign two_access = (element == ElementUpRead0) || (element == ElementUpRead1)
                   || (element == ElementDownRead0) || (element == ElementDownRead1);
  assign descending = (element == ElementDownRead0) || (element == ElementDownRead1);
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);
  assign element_end = last_address && (second || !two_access);

  // access of the current step
  always_comb begin
    access_write = second || (element == ElementWrite0) || (element == ElementClear);
    case (element)
      ElementUpRead0:   access_pattern = second;
      ElementUpRead1:   access_pattern = !second;
      ElementDownRead0: access_pattern = second;
      ElementDownRead1: access_pattern = !second;
      default:          access_pattern = 1'b0;
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b1;
      testing <= 1'b0;
      start_pending <= 1'b0;
      element <= ElementClear;
      second <= 1'b0;
      address <= 8'd0;
    end else begin
      if (start && mbist_mode && !testing) begin
        start_pending <= 1'b1;
      end

      if (active) begin
        if (two_access && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (element_end) begin
            if (element == ElementClear) begin
              active <= 1'b0;
            end else begin
              element <= element + 3'd1;
              address <= (element == ElementUpRead1 || element == ElementDownRead0) ? 8'd255 : 8'd0;
            end
          end else if (descending) begin
            address <= address - 8'd1;
          end else begin
            address <= address + 8'd1;
          end
        end
      end else if (start_pending) begin
        start_pending <= 1'b0;
        active <= 1'b1;
        testing <= 1'b1;
        element <= ElementWrite0;
        address <= 8'd0;
      end
    end
  end

  // ports to the wrappers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
      addr <= 8'd0;
      write <= 1'b0;
      read <= 1'b0;
      pattern <= 1'b0;
      clearing <= 1'b0;
    end else begin
      busy <= active || mbist_mode;
      addr <= address;
      write <= active && access_write;
      read <= active && !access_write;
      pattern <= access_pattern;
      clearing <= active && (element == ElementClear);
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_done <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      if (clearing && addr == 8'd255) begin
        clear_done <= 1'b1;
        done <= testing;
      end else if (!active && start_pending) begin
        clear_done <= 1'b0;
      end
      if (fail_any) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
