module clock_gen (
  input  logic       clk_core,
  input  logic       clk_sensor,
  input  logic       clk_reg,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       clk_top,
  output logic [3:0] clk_quadrant,
  output logic       clk_lane,
  output logic       clk_port,
  output logic       scan_clk
);

  logic [1:0] phase;
  logic [1:0] phase_next;
  logic [3:0] quadrant_enable;
  logic       top_enable;

  // phase counter and gate enables
  // these registers stay out of the scan chains, so that shift can neither stop nor reorder the phases.
  // Every gate is open during reset, so that the quadrants take their reset in test mode too.
  assign phase_next = phase + 2'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      phase <= 2'd0;
      top_enable <= 1'b1;
      quadrant_enable <= 4'hf;
    end else begin
      phase <= phase_next;
      top_enable <= !test_mode || (phase_next == 2'd0);
      for (int q = 0; q < 4; q++) begin
        quadrant_enable[q] <= !test_mode || (phase_next == 2'(q));
      end
    end
  end

  // gates
  clock_gate u_gate_top (
    .clk       (clk_core),
    .enable    (top_enable),
    .gated_clk (clk_top)
  );

  clock_gate u_gate_quadrant0 (
    .clk       (clk_core),
    .enable    (quadrant_enable[0]),
    .gated_clk (clk_quadrant[0])
  );

  clock_gate u_gate_quadrant1 (
    .clk       (clk_core),
    .enable    (quadrant_enable[1]),
    .gated_clk (clk_quadrant[1])
  );

  clock_gate u_gate_quadrant2 (
    .clk       (clk_core),
    .enable    (quadrant_enable[2]),
    .gated_clk (clk_quadrant[2])
  );

  clock_gate u_gate_quadrant3 (
    .clk       (clk_core),
    .enable    (quadrant_enable[3]),
    .gated_clk (clk_quadrant[3])
  );

  // slow domains on phase 0 in test
  clock_mux u_mux_sensor (
    .clk_a   (clk_sensor),
    .clk_b   (clk_top),
    .select  (test_mode),
    .clk_out (clk_lane)
  );

  clock_mux u_mux_reg (
    .clk_a   (clk_reg),
    .clk_b   (clk_top),
    .select  (test_mode),
    .clk_out (clk_port)
  );

  clock_mux u_mux_scan (
    .clk_a   (1'b0),
    .clk_b   (clk_top),
    .select  (test_mode),
    .clk_out (scan_clk)
  );

endmodule
