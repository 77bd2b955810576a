module lane_fifo (
  input  logic        clk_sensor,
  input  logic        rst_sensor_n,
  input  logic        lane_valid,
  input  logic [28:0] lane_data,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        head_valid,
  output logic [28:0] head_data,
  input  logic        pop,
  output logic [15:0] drop_count
);

  // LANE_FIFO_DEPTH is 16, so the pointers carry one wrap bit above a four-bit index
  logic [28:0] entry [16];

  logic        sensor_up;
  logic        core_ready_sync;
  logic        live;
  logic        capture_valid;
  logic [28:0] capture_data;
  logic [4:0]  write_bin;
  logic [4:0]  write_bin_next;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_sync;
  logic        full;
  logic        write;
  logic        drop;
  logic [15:0] drop_bin;
  logic [15:0] drop_bin_next;
  logic [15:0] drop_gray;

  logic        core_ready;
  logic [1:0]  settle_count;
  logic        live_sync;
  logic        sensor_up_sync;
  logic [4:0]  write_gray_sync;
  logic [15:0] drop_gray_sync;
  logic [4:0]  read_bin;
  logic [4:0]  read_bin_next;
  logic [4:0]  read_gray;
  logic        readable;
  logic        empty;
  logic        load;

  // lane capture
  // sensor_up holds words off for one more cycle after reset, so the word of the fourth cycle
  // after release is the first one taken
  always_ff @(posedge clk_sensor) begin
    if (!rst_sensor_n) begin
      sensor_up <= 1'b0;
      live <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      sensor_up <= 1'b1;
      live <= core_ready_sync;
      capture_valid <= sensor_up && lane_valid;
    end
  end

  always_ff @(posedge clk_sensor) begin
    capture_data <= lane_data;
  end

  // write side
  assign full = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign write = capture_valid && live && !full;
  assign drop = capture_valid && !write;
  assign write_bin_next = write_bin + 5'd1;

  // the pointer clears one cycle after live falls, so that the reader sees live fall before
  // the pointer jumps by more than one Gray step
  always_ff @(posedge clk_sensor) begin
    if (!live) begin
      write_bin <= 5'd0;
      write_gray <= 5'd0;
    end else if (write) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge clk_sensor) begin
    if (write) begin
      entry[write_bin[3:0]] <= capture_data;
    end
  end

  // drop counter
  // cleared one cycle into a sensor reset, after sensor_up has fallen, for the same reason
  assign drop_bin_next = drop_bin + 16'd1;

  always_ff @(posedge clk_sensor) begin
    if (!sensor_up) begin
      drop_bin <= 16'd0;
      drop_gray <= 16'd0;
    end else if (drop && drop_bin != 16'hffff) begin
      drop_bin <= drop_bin_next;
      drop_gray <= drop_bin_next ^ (drop_bin_next >> 1);
    end
  end

  // into the sensor domain
  // the ready flag's synchronizer has no reset, so that a writer leaving reset sees the core at once
  sync_bit u_sync_core_ready (
    .clk      (clk_sensor),
    .rst_n    (1'b1),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  for (genvar i = 0; i < 5; i++) begin : g_read_gray
    sync_bit u_sync (
      .clk      (clk_sensor),
      .rst_n    (rst_sensor_n),
      .data_in  (read_gray[i]),
      .data_out (read_gray_sync[i])
    );
  end

  // into the core domain
  sync_bit u_sync_live (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (live),
    .data_out (live_sync)
  );

  sync_bit u_sync_sensor_up (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .data_in  (sensor_up),
    .data_out (sensor_up_sync)
  );

  for (genvar i = 0; i < 5; i++) begin : g_write_gray
    sync_bit u_sync (
      .clk      (clk_core),
      .rst_n    (rst_core_n),
      .data_in  (write_gray[i]),
      .data_out (write_gray_sync[i])
    );
  end

  for (genvar i = 0; i < 16; i++) begin : g_drop_gray
    sync_bit u_sync (
      .clk      (clk_core),
      .rst_n    (rst_core_n),
      .data_in  (drop_gray[i]),
      .data_out (drop_gray_sync[i])
    );
  end

  // core handshake
  // after a core reset the core waits until the writer has closed and cleared its pointer
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_ready <= 1'b0;
      settle_count <= 2'd0;
    end else if (!core_ready) begin
      if (live_sync) begin
        settle_count <= 2'd0;
      end else begin
        settle_count <= settle_count + 2'd1;
      end
      core_ready <= (settle_count == 2'd3) && !live_sync;
    end
  end

  // read side
  // the reader is held empty while the writer is closed, which flushes it after a sensor reset
  assign readable = core_ready && live_sync;
  assign empty = read_gray == write_gray_sync;
  assign load = readable && !empty && (!head_valid || pop);
  assign read_bin_next = read_bin + 5'd1;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !readable) begin
      read_bin <= 5'd0;
      read_gray <= 5'd0;
      head_valid <= 1'b0;
    end else begin
      if (load) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
      end
      head_valid <= load || (head_valid && !pop);
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      head_data <= entry[read_bin[3:0]];
    end
  end

  // drop count in the core domain, zero while the sensor side is in reset
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      drop_count[i] = sensor_up_sync && (^(drop_gray_sync >> i));
    end
  end

endmodule
