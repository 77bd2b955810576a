module scrub (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [6:0]   now,
  input  logic         event_read,
  input  logic [7:0]   event_addr,
  input  logic         buffer_hit,
  input  logic         grant,
  input  logic [127:0] ram_data,
  output logic [7:0]   address,
  output logic         read_request,
  output logic         write_request,
  output logic         forced,
  output logic         event_hit,
  output logic [127:0] write_data
);

  typedef enum logic [1:0] {
    StepRead,
    StepCapture,
    StepWrite
  } step_t;

  step_t        step;
  logic [3:0]   recent_hits;
  logic         buffered;
  logic [5:0]   waited;
  logic         dirty;
  logic [15:0]  aged;
  logic [127:0] saturated;
  logic         cancel;
  logic         advance;

  // an event on the scrubbed word, issued this cycle
  assign event_hit = (event_addr == address);
  assign cancel = event_read && event_hit;

  // an event issued in the last four cycles may still post a write to the word, and the
  // registered buffer probe covers the posts that arrived before that
  assign read_request = enable && step == StepRead && recent_hits == 4'b0000 && !buffered;
  assign write_request = enable && step == StepWrite && dirty;
  assign forced = waited[5];

  // aged-out pixels move to an age of exactly 64
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      logic [6:0] age;
      age = now - ram_data[8 * j +: 7];
      aged[j] = age[6];
      saturated[8 * j +: 8] = aged[j] ? {ram_data[8 * j + 7], now ^ 7'h40} : ram_data[8 * j +: 8];
    end
  end

  always_ff @(posedge clk) begin
    buffered <= buffer_hit;
  end

  always_ff @(posedge clk) begin
    if (step == StepCapture) begin
      write_data <= saturated;
      dirty <= |aged;
    end
  end

  assign advance = step == StepWrite && !cancel && (grant || !dirty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= StepRead;
      address <= 8'd0;
      recent_hits <= 4'b1111;
      waited <= 6'd0;
    end else if (!enable) begin
      step <= StepRead;
      recent_hits <= 4'b1111;
      waited <= 6'd0;
    end else begin
      recent_hits <= {recent_hits[2:0], cancel};
      if (!forced) begin
        waited <= waited + 6'd1;
      end

      case (step)
        StepRead: begin
          if (grant) begin
            step <= StepCapture;
          end
        end
        StepCapture: begin
          step <= cancel ? StepRead : StepWrite;
        end
        default: begin
          if (cancel) begin
            step <= StepRead;
          end else if (advance) begin
            step <= StepRead;
            address <= address + 8'd1;
            recent_hits <= 4'b1111;
            waited <= 6'd0;
          end
        end
      endcase
    end
  end

endmodule
