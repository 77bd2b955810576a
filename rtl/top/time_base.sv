module time_base (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [19:0] tick_period,
  input  logic [15:0] half_life,
  output logic [6:0]  stamp,
  output logic [15:0] epoch
);

  logic [19:0] period;
  logic [19:0] cycle_count;
  logic [15:0] tick_count;
  logic        tick;
  logic        epoch_end;

  // tick prescaler
  // a period under 255 acts as 255; the count runs from 1 and tick is registered, so a tick
  // comes every period + 1 cycles, and a lowered period ends the current tick at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period <= 20'd255;
      cycle_count <= 20'd1;
      tick <= 1'b0;
    end else begin
      period <= (tick_period[19:8] == 12'd0) ? 20'd255 : tick_period;
      cycle_count <= tick ? 20'd1 : cycle_count + 20'd1;
      tick <= !tick && (cycle_count >= period);
    end
  end

  // timestamp and half-life epoch
  // epoch_end is registered: ticks are at least 256 cycles apart, so it has settled by the next one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_end <= 1'b0;
    end else begin
      epoch_end <= tick_count >= half_life;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 16'd0;
      stamp <= 7'd0;
      epoch <= 16'd0;
    end else if (tick) begin
      stamp <= stamp + 7'd1;
      if (epoch_end) begin
        tick_count <= 16'd0;
        epoch <= epoch + 16'd1;
      end else begin
        tick_count <= tick_count + 16'd1;
      end
    end
  end

endmodule
