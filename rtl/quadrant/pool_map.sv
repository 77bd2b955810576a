module pool_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] epoch_now,
  input  logic        upd_valid,
  input  logic [6:0]  upd_addr,
  input  logic        upd_half,
  input  logic [3:0]  upd_count,
  input  logic        export_start,
  output logic        hold_issue,
  output logic        export_valid,
  output logic [31:0] export_data,
  input  logic        bist_busy,
  input  logic [7:0]  bist_addr,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic        bist_pattern,
  input  logic        bist_clearing,
  output logic        bist_fail
);

  // cell h of a word lies in [32h+31:32h], epoch over count

  logic        export_active;
  logic [6:0]  export_addr;
  logic [8:0]  export_wait;
  logic [2:0]  export_phase;
  logic        export_read;
  logic        export_last;

  logic        read_enable;
  logic [6:0]  read_addr;
  logic [63:0] read_data;

  logic        fetch_valid;
  logic [6:0]  fetch_addr;
  logic [1:0]  fetch_touch;
  logic [3:0]  fetch_increment;
  logic        fetch_export;
  logic [1:0]  fetch_hit_write;
  logic [1:0]  fetch_hit_written;
  logic [63:0] fetch_word;

  logic        age_valid;
  logic [6:0]  age_addr;
  logic [1:0]  age_touch;
  logic [3:0]  age_increment;
  logic        age_export;
  logic [1:0]  age_hit_write;
  logic [63:0] age_word;
  logic [63:0] age_cell;
  logic [31:0] age_elapsed;
  logic [9:0]  age_amount;

  logic        shift_valid;
  logic [6:0]  shift_addr;
  logic [1:0]  shift_touch;
  logic [3:0]  shift_increment;
  logic        shift_export;
  logic [1:0]  shift_hit_write;
  logic        shift_step;
  logic [15:0] shift_epoch;
  logic [31:0] shift_count;
  logic [31:0] shift_cell_epoch;
  logic [9:0]  shift_amount;
  logic [31:0] shift_source;
  logic [9:0]  shift_source_amount;
  logic [31:0] shift_source_epoch;
  logic [31:0] shift_halved;

  logic        add_valid;
  logic [6:0]  add_addr;
  logic [1:0]  add_touch;
  logic [3:0]  add_increment;
  logic        add_export;
  logic [1:0]  add_hit_write;
  logic        add_step;
  logic [15:0] add_epoch;
  logic [31:0] add_count;
  logic [31:0] add_cell_epoch;
  logic [31:0] add_base;
  logic [33:0] add_sum;
  logic [63:0] add_word;

  logic        write_valid;
  logic [6:0]  write_addr;
  logic [1:0]  write_touch;
  logic [63:0] write_word;

  logic [63:0] written_word;

  // export requests
  assign export_read = export_active && !upd_valid && !bist_busy;
  assign export_last = export_read && (export_addr == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      export_active <= 1'b0;
      export_addr <= 7'd0;
      export_wait <= 9'd0;
      export_phase <= 3'd0;
      hold_issue <= 1'b0;
    end else begin
      if (!export_active) begin
        export_active <= export_start;
        export_addr <= 7'd0;
        export_wait <= 9'd0;
        export_phase <= 3'd0;
      end else begin
        if (export_last) begin
          export_active <= 1'b0;
        end
        if (export_read) begin
          export_addr <= export_addr + 7'd1;
        end
        if (!export_wait[8]) begin
          export_wait <= export_wait + 9'd1;
        end else begin
          export_phase <= export_phase + 3'd1;
        end
      end
      hold_issue <= export_active && !export_last && export_wait[8] && (export_phase == 3'd0);
    end
  end

  // read port, events first
  assign read_enable = upd_valid || export_read;
  assign read_addr = upd_valid ? upd_addr : export_addr;

  regfile_128x64 u_regfile (
    .clk           (clk),
    .rst_n         (rst_n),
    .read_enable   (read_enable),
    .read_addr     (read_addr),
    .read_data     (read_data),
    .write_enable  (write_valid),
    .write_addr    (write_addr),
    .write_data    (write_word),
    .bist_busy     (bist_busy),
    .bist_addr     (bist_addr),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_pattern  (bist_pattern),
    .bist_clearing (bist_clearing),
    .clear_value   (64'd0),
    .bist_fail     (bist_fail)
  );

  // each stage takes over a cell that the write stage modifies on its word, so the
  // newest value wins. the fetch also takes the written stage, because a read in the
  // cycle of the write to its word returns the old word.

  // fetch stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    fetch_addr <= read_addr;
    fetch_touch <= upd_valid ? {upd_half, !upd_half} : 2'b11;
    fetch_increment <= upd_valid ? upd_count : 4'd0;
    fetch_export <= !upd_valid;
    for (int h = 0; h < 2; h++) begin
      fetch_hit_write[h] <= add_valid && add_touch[h] && (add_addr == read_addr);
      fetch_hit_written[h] <= write_valid && write_touch[h] && (write_addr == read_addr);
    end
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (fetch_hit_write[h]) begin
        fetch_word[32*h +: 32] = write_word[32*h +: 32];
      end else if (fetch_hit_written[h]) begin
        fetch_word[32*h +: 32] = written_word[32*h +: 32];
      end else begin
        fetch_word[32*h +: 32] = read_data[32*h +: 32];
      end
    end
  end

  // age stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_valid <= 1'b0;
    end else begin
      age_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    age_addr <= fetch_addr;
    age_touch <= fetch_touch;
    age_increment <= fetch_increment;
    age_export <= fetch_export;
    age_word <= fetch_word;
    for (int h = 0; h < 2; h++) begin
      age_hit_write[h] <= add_valid && add_touch[h] && (add_addr == fetch_addr);
    end
  end

  // elapsed epochs, at most 16 halvings
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      age_cell[32*h +: 32] = age_hit_write[h] ? write_word[32*h +: 32] : age_word[32*h +: 32];
      age_elapsed[16*h +: 16] = epoch_now - age_cell[32*h+16 +: 16];
      if (!age_touch[h]) begin
        age_amount[5*h +: 5] = 5'd0;
      end else if (age_elapsed[16*h+4 +: 12] != 12'd0) begin
        age_amount[5*h +: 5] = 5'd16;
      end else begin
        age_amount[5*h +: 5] = {1'b0, age_elapsed[16*h +: 4]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= age_valid;
    end
  end

  always_ff @(posedge clk) begin
    shift_addr <= age_addr;
    shift_touch <= age_touch;
    shift_increment <= age_increment;
    shift_export <= age_export;
    shift_epoch <= epoch_now;
    shift_step <= (epoch_now != add_epoch);
    shift_amount <= age_amount;
    for (int h = 0; h < 2; h++) begin
      shift_count[16*h +: 16] <= age_cell[32*h +: 16];
      shift_cell_epoch[16*h +: 16] <= age_touch[h] ? epoch_now : age_cell[32*h+16 +: 16];
      shift_hit_write[h] <= add_valid && add_touch[h] && (add_addr == age_addr);
    end
  end

  // an epoch lasts at least 256 cycles, so a cell modified by the write stage is at most
  // one epoch older than this update and needs at most one halving when taken over.

  // halving
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (shift_hit_write[h]) begin
        shift_source[16*h +: 16] = write_word[32*h +: 16];
        shift_source_amount[5*h +: 5] = {4'd0, shift_touch[h] && shift_step};
        shift_source_epoch[16*h +: 16] = shift_touch[h] ? shift_epoch : write_word[32*h+16 +: 16];
      end else begin
        shift_source[16*h +: 16] = shift_count[16*h +: 16];
        shift_source_amount[5*h +: 5] = shift_amount[5*h +: 5];
        shift_source_epoch[16*h +: 16] = shift_cell_epoch[16*h +: 16];
      end
      if (shift_source_amount[5*h+4]) begin
        shift_halved[16*h +: 16] = 16'd0;
      end else begin
        shift_halved[16*h +: 16] = shift_source[16*h +: 16] >> shift_source_amount[5*h +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
    end else begin
      add_valid <= shift_valid;
    end
  end

  always_ff @(posedge clk) begin
    add_addr <= shift_addr;
    add_touch <= shift_touch;
    add_increment <= shift_increment;
    add_export <= shift_export;
    add_epoch <= shift_epoch;
    add_step <= (shift_epoch != add_epoch);
    add_count <= shift_halved;
    add_cell_epoch <= shift_source_epoch;
    for (int h = 0; h < 2; h++) begin
      add_hit_write[h] <= add_valid && add_touch[h] && (add_addr == shift_addr);
    end
  end

  // saturating increment
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      if (!add_hit_write[h]) begin
        add_base[16*h +: 16] = add_count[16*h +: 16];
        add_word[32*h+16 +: 16] = add_cell_epoch[16*h +: 16];
      end else if (!add_touch[h]) begin
        add_base[16*h +: 16] = write_word[32*h +: 16];
        add_word[32*h+16 +: 16] = write_word[32*h+16 +: 16];
      end else begin
        add_base[16*h +: 16] = add_step ? {1'b0, write_word[32*h+1 +: 15]} : write_word[32*h +: 16];
        add_word[32*h+16 +: 16] = add_epoch;
      end
      add_sum[17*h +: 17] = {1'b0, add_base[16*h +: 16]} + {13'd0, add_touch[h] ? add_increment : 4'd0};
      add_word[32*h +: 16] = add_sum[17*h+16] ? 16'hffff : add_sum[17*h +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      export_valid <= 1'b0;
    end else begin
      write_valid <= add_valid;
      export_valid <= add_valid && add_export;
    end
  end

  always_ff @(posedge clk) begin
    write_addr <= add_addr;
    write_touch <= add_touch;
    write_word <= add_word;
    written_word <= write_word;
  end

  assign export_data = {write_word[47:32], write_word[15:0]};

endmodule
