`timescale 1ns/1ps

module lamprey_defects_tb;

  localparam int REG_ID = 'h00;
  localparam int REG_TICK_PERIOD = 'h01;
  localparam int REG_DROP_COUNT = 'h08;
  localparam bit [31:0] ID_VALUE = 32'h4c53_0001;
  localparam bit [31:0] TICK_PERIOD_RESET = 32'd99999;
  localparam int CLEAR_CYCLES = 256;
  localparam int ACK_LIMIT_CYCLES = 3000;
  localparam real SENSOR_PERIOD_NS = 4.0;
  localparam real REG_PERIOD_NS = 10.0;

  // clocks
  real core_period = 1.0;
  logic clk_core = 1'b0;
  logic clk_sensor = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.29;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #0.91;
    forever begin
      clk_sensor = 1'b1;
      #(SENSOR_PERIOD_NS / 2.0);
      clk_sensor = 1'b0;
      #(SENSOR_PERIOD_NS / 2.0);
    end
  end

  initial begin
    #2.57;
    forever begin
      clk_reg = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      clk_reg = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  // ports
  logic rst_core_n = 1'b0;
  logic rst_sensor_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic [3:0] lane_valid = '0;
  logic [31:0] lane_data [4] = '{default: '0};
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic [127:0] m_axis_tdata;
  logic m_axis_tlast;
  logic m_axis_tuser;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [35:0] scan_out;
  logic scan_clk;
  logic mbist_done;
  logic mbist_fail;

  lamprey dut (
    .clk_core      (clk_core),
    .clk_sensor    (clk_sensor),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_sensor_n  (rst_sensor_n),
    .rst_reg_n     (rst_reg_n),
    .lane0_valid   (lane_valid[0]),
    .lane0_data    (lane_data[0]),
    .lane1_valid   (lane_valid[1]),
    .lane1_data    (lane_data[1]),
    .lane2_valid   (lane_valid[2]),
    .lane2_data    (lane_data[2]),
    .lane3_valid   (lane_valid[3]),
    .lane3_data    (lane_data[3]),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out),
    .scan_clk      (scan_clk),
    .mbist_mode    (1'b0),
    .mbist_start   (1'b0),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  string test_name = "rate";
  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  longint release_cycle = 0;
  real watchdog_ns = 200000.0;

  always @(posedge clk_core) begin
    cycle++;
  end

  // reporting
  function automatic void fail(string text);
    errors++;
    $display("[%0d] MISMATCH %s: %s", cycle, test_name, text);
  endfunction

  function automatic void check(bit good, string text);
    checks++;
    if (!good) begin
      fail(text);
    end
  endfunction

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: not finished within %0.0f ns", watchdog_ns));
        $display("BENCH FAIL");
        $fatal(1, "%s: watchdog", test_name);
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_sensor_n = 1'b0;
    rst_reg_n = 1'b0;
    #61.3;
    rst_core_n = 1'b1;
    release_cycle = cycle;
    #4.7;
    rst_sensor_n = 1'b1;
    #5.9;
    rst_reg_n = 1'b1;
  endtask

  // register port
  task automatic raise_request(bit write, int address, bit [31:0] data);
    @(negedge clk_reg);
    while (reg_ack === 1'b1) begin
      @(negedge clk_reg);
    end
    reg_write = write;
    reg_addr = address[7:0];
    reg_wdata = data;
    reg_req = 1'b1;
  endtask

  task automatic wait_ack(string what, output bit acked);
    longint limit;
    limit = cycle + ACK_LIMIT_CYCLES;
    acked = 1'b0;
    while (cycle < limit) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        break;
      end
    end
    if (!acked) begin
      fail($sformatf("no reg_ack for %s within %0d core cycles", what, ACK_LIMIT_CYCLES));
    end
  endtask

  task automatic lower_request();
    @(negedge clk_reg);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
    end
  endtask

  task automatic register_access(bit write, int address, bit [31:0] data, output bit [31:0] result);
    bit acked;
    raise_request(write, address, data);
    wait_ack($sformatf("address 0x%02h", address), acked);
    result = reg_rdata;
    lower_request();
  endtask

  task automatic register_read(int address, output bit [31:0] result);
    register_access(1'b0, address, '0, result);
  endtask

  // lanes
  function automatic bit [31:0] event_word(int row, int group, bit [15:0] pairs);
    return {3'b000, row[7:0], group[4:0], pairs};
  endfunction

  // a pair of 01 is an ON event
  function automatic bit [15:0] one_pixel(int pixel);
    bit [15:0] pairs;
    pairs = '0;
    pairs[2 * pixel] = 1'b1;
    return pairs;
  endfunction

  // time surface of quadrant 0, read from the bank models
  function automatic bit [127:0] surface_word(int bank, int address);
    case (bank)
      0: return dut.u_quadrant0.g_bank[0].u_bank.u_sram.u_ram.memory[address];
      1: return dut.u_quadrant0.g_bank[1].u_bank.u_sram.u_ram.memory[address];
      2: return dut.u_quadrant0.g_bank[2].u_bank.u_sram.u_ram.memory[address];
      default: return dut.u_quadrant0.g_bank[3].u_bank.u_sram.u_ram.memory[address];
    endcase
  endfunction

  function automatic bit [7:0] surface_pixel(int row, int column);
    bit [127:0] word;
    int group;
    group = column >> 3;
    word = surface_word(row % 4, ((row >> 2) << 3) | (group >> 1));
    return word[8 * (column % 16) +: 8];
  endfunction

  // partition activity, seen at the quadrant pins
  longint last_partition_request = -1;
  longint partition_requests = 0;

  always @(negedge clk_core) begin
    if ({dut.u_quadrant0.map_req, dut.u_quadrant1.map_req, dut.u_quadrant2.map_req, dut.u_quadrant3.map_req,
         dut.u_quadrant0.win_req, dut.u_quadrant1.win_req, dut.u_quadrant2.win_req, dut.u_quadrant3.win_req,
         dut.u_quadrant0.map_valid, dut.u_quadrant0.win_valid} != 10'd0) begin
      last_partition_request = cycle;
      partition_requests++;
    end
  end

  // events taken by quadrant 0
  bit counting = 1'b0;
  longint events_taken = 0;
  longint first_event = -1;
  longint last_event = -1;

  always @(negedge clk_core) begin
    if (counting && dut.u_quadrant0.evt_valid === 1'b1) begin
      events_taken++;
      if (first_event < 0) begin
        first_event = cycle;
      end
      last_event = cycle;
    end
  end

  // rate: four lanes into quadrant 0, lane L's rows in bank L, so the round-robin rotates the banks
  task automatic run_rate();
    int words;
    int hold_cycles;
    int quiet_cycles;
    longint burst_start;
    longint drops;
    real per_kcycle;
    bit [31:0] value;
    words = 1000;
    hold_cycles = 40000;
    quiet_cycles = 2000;
    void'($value$plusargs("words=%d", words));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    watchdog_ns = (hold_cycles + words * 8 + 20000) * core_period;

    m_axis_tready = 1'b0;
    reset_all();
    register_read(REG_ID, value);
    check(value == ID_VALUE, $sformatf("ID reads 0x%08h", value));
    while (cycle < release_cycle + hold_cycles) begin
      @(posedge clk_core);
    end
    $display("[%0d] %s: %0d partition requests and words after the reset, the last at cycle %0d",
             cycle, test_name, partition_requests, last_partition_request);
    check(cycle - last_partition_request > quiet_cycles,
          $sformatf("a partition request or word came %0d cycles before the burst", cycle - last_partition_request));

    counting = 1'b1;
    burst_start = cycle;
    @(negedge clk_sensor);
    for (int n = 0; n < words; n++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_valid[lane] <= 1'b1;
        lane_data[lane] <= event_word(4 * (n % 32) + lane, (n / 32) % 16, 16'h9a65 ^ 16'(n * 37));
      end
      @(negedge clk_sensor);
    end
    lane_valid <= '0;
    core_cycles(400);
    counting = 1'b0;
    check(last_partition_request < burst_start,
          $sformatf("a partition request or word at cycle %0d competed with the burst", last_partition_request));

    drops = 0;
    for (int lane = 0; lane < 4; lane++) begin
      register_read(REG_DROP_COUNT + lane, value);
      $display("[%0d] %s: DROP_COUNT_%0d %0d", cycle, test_name, lane, value);
      drops += value;
    end

    per_kcycle = first_event < 0 ? 0.0 : 1000.0 * events_taken / real'(last_event - first_event + 1);
    $display("RATE events=%0d cycles=%0d per_kcycle=%0.1f drops=%0d", events_taken,
             first_event < 0 ? 0 : last_event - first_event + 1, per_kcycle, drops);
    if (core_period < SENSOR_PERIOD_NS / 4.0) begin
      $display("[%0d] %s: at %0.3f ns the lanes bring only %0.3f words a core cycle", cycle, test_name, core_period,
               4.0 * core_period / SENSOR_PERIOD_NS);
    end
    check(events_taken + drops == 4 * words,
          $sformatf("%0d words sent, %0d taken and %0d dropped", 4 * words, events_taken, drops));
    check(drops == 0, $sformatf("%0d words dropped", drops));
    check(per_kcycle >= 1000.0, $sformatf("quadrant 0 took %0.1f events a kcycle, not 1000", per_kcycle));
  endtask

  // read_reset: a core reset that falls a swept number of core cycles after reg_req rises
  int acks_before_reset = 0;
  int acks_in_reset = 0;
  int acks_after_reset = 0;
  bit watching = 1'b0;
  bit [31:0] watched_value;
  int watched_misses;

  always @(posedge clk_reg) begin
    if (watching && reg_ack === 1'b1 && reg_rdata !== watched_value) begin
      watched_misses++;
    end
  end

  task automatic read_over_reset(int address, bit [31:0] expected, int delay, int hold);
    bit acked;
    bit [31:0] value;
    real fall_ns;
    real rise_ns;
    real ack_ns;
    fall_ns = -1.0;
    rise_ns = -1.0;
    watched_value = expected;
    watched_misses = 0;
    watching = 1'b1;
    raise_request(1'b0, address, '0);
    fork
      begin
        if (delay > 0) begin
          core_cycles(delay);
        end
        #(core_period * 0.4);
        rst_core_n = 1'b0;
        fall_ns = $realtime;
        core_cycles(hold);
        #(core_period * 0.3);
        rst_core_n = 1'b1;
        rise_ns = $realtime;
        release_cycle = cycle;
      end
      begin
        wait_ack($sformatf("read of 0x%02h, reset %0d cycles after the request", address, delay), acked);
        value = reg_rdata;
        ack_ns = $realtime;
      end
    join
    if (acked) begin
      if (ack_ns < fall_ns) begin
        acks_before_reset++;
      end else if (ack_ns < rise_ns) begin
        acks_in_reset++;
      end else begin
        acks_after_reset++;
      end
      check(value == expected,
            $sformatf("read of 0x%02h with the reset %0d cycles after reg_req: 0x%08h, expected 0x%08h, acknowledged %s",
                      address, delay, value, expected,
                      ack_ns < fall_ns ? "before the reset" : ack_ns < rise_ns ? "in the reset" : "after the reset"));
    end
    lower_request();
    watching = 1'b0;
    if (acked && value == expected) begin
      check(watched_misses == 0,
            $sformatf("read of 0x%02h with the reset %0d cycles after reg_req: reg_rdata changed while reg_ack was high",
                      address, delay));
    end
    while (cycle < release_cycle + CLEAR_CYCLES + 60) begin
      @(posedge clk_core);
    end
  endtask

  task automatic run_read_reset();
    int first_delay;
    int last_delay;
    bit [31:0] value;
    first_delay = 0;
    last_delay = 50;
    void'($value$plusargs("first_delay=%d", first_delay));
    void'($value$plusargs("last_delay=%d", last_delay));
    watchdog_ns = 2.0 * (last_delay - first_delay + 1) * (CLEAR_CYCLES * core_period + 400.0) + 5000.0;

    reset_all();
    register_read(REG_ID, value);
    check(value == ID_VALUE, $sformatf("ID reads 0x%08h before the sweep", value));
    for (int delay = first_delay; delay <= last_delay; delay++) begin
      read_over_reset(REG_ID, ID_VALUE, delay, 40);
    end
    for (int delay = first_delay; delay <= last_delay; delay++) begin
      read_over_reset(REG_TICK_PERIOD, TICK_PERIOD_RESET, delay, 40);
    end
    $display("[%0d] %s: %0d acknowledged before the reset, %0d in it, %0d after it", cycle, test_name,
             acks_before_reset, acks_in_reset, acks_after_reset);
  endtask

  // lane_reset: one lane sends a word for a pixel of its own under window 0 in every sensor cycle
  typedef struct {
    int pixel;
    real sampled_ns;
  } sent_t;

  int lane_used = 1;
  bit lane_driven = 1'b0;
  bit lane_on = 1'b0;
  int lane_idle_edge = -1;
  int lane_next_pixel = 0;
  int sensor_edges = 0;
  sent_t sent [$];

  always @(posedge clk_sensor) begin
    sensor_edges++;
  end

  always @(negedge clk_sensor) begin
    int pixel;
    if (lane_driven && lane_on && sensor_edges + 1 != lane_idle_edge) begin
      pixel = lane_next_pixel % 1024;
      lane_next_pixel++;
      lane_valid[lane_used] <= 1'b1;
      lane_data[lane_used] <= event_word(pixel / 32, (pixel % 32) / 8, one_pixel(pixel % 8));
      sent.push_back('{pixel, $realtime + SENSOR_PERIOD_NS / 2.0});
    end else if (lane_driven) begin
      lane_valid[lane_used] <= 1'b0;
      lane_data[lane_used] <= '0;
    end
  end

  task automatic read_drop_count(output int count);
    bit [31:0] value;
    register_read(REG_DROP_COUNT + lane_used, value);
    count = value[15:0];
  endtask

  task automatic run_lane_reset();
    int resets;
    int hold;
    int missing_total;
    resets = 12;
    hold = 60;
    void'($value$plusargs("lane=%d", lane_used));
    void'($value$plusargs("resets=%d", resets));
    watchdog_ns = resets * 1500.0 * core_period + 5000.0;
    missing_total = 0;
    lane_driven = 1'b1;

    reset_all();
    core_cycles(CLEAR_CYCLES + 40);

    for (int round = 0; round < resets; round++) begin
      int count_before;
      int count_after;
      int counted;
      int after_fall;
      int missing;
      int stale;
      int fall_edge;
      int allowance;
      real offset_ns;
      real fall_ns;

      read_drop_count(count_before);
      sent.delete();
      lane_next_pixel = 128 * round;

      // every other reset follows an idle lane cycle, so that no word sent before the fall is still in the
      // capture register and the count must match exactly
      fall_edge = sensor_edges + 12 + round;
      lane_idle_edge = round % 2 == 1 ? fall_edge : -1;
      offset_ns = 0.23 + real'((310 * round) % 3600) / 1000.0;
      lane_on = 1'b1;
      wait (sensor_edges == fall_edge);
      #(offset_ns);
      rst_core_n = 1'b0;
      fall_ns = $realtime;
      core_cycles(hold);
      #(core_period * 0.45);
      rst_core_n = 1'b1;
      release_cycle = cycle;
      core_cycles(CLEAR_CYCLES + 160);
      lane_on = 1'b0;
      core_cycles(400);

      read_drop_count(count_after);
      counted = (count_after - count_before) & 16'hffff;
      after_fall = 0;
      missing = 0;
      stale = 0;
      foreach (sent[i]) begin
        bit [7:0] pixel;
        pixel = surface_pixel(sent[i].pixel / 32, sent[i].pixel % 32);
        if (sent[i].sampled_ns > fall_ns) begin
          after_fall++;
          if (!pixel[7]) begin
            missing++;
          end
        end else if (pixel[7]) begin
          stale++;
        end
      end
      // words sent before the fall are flushed, but the one still in the capture register may be counted instead
      allowance = lane_idle_edge == fall_edge ? 0 : 1;
      missing_total += missing;
      $display("[%0d] %s: reset %0d at %0.2f ns past a sensor edge, %0d words from the fall, %0d %s, %0d counted",
               cycle, test_name, round, offset_ns, after_fall, missing, "not on the surface", counted);
      check(missing <= counted,
            $sformatf("reset %0d: %0d words sent from the fall are neither on the surface nor counted", round,
                      missing - counted));
      check(counted <= missing + allowance, $sformatf("reset %0d: %0d words counted, but only %0d words are missing",
                                                      round, counted, missing));
      check(stale == 0, $sformatf("reset %0d: %0d words sent before the fall are on the surface after the clear",
                                  round, stale));
      check(after_fall > 0, $sformatf("reset %0d: no word sent after the fall", round));
    end
    $display("[%0d] %s: %0d words not on the surface in %0d resets", cycle, test_name, missing_total, resets);
  endtask

  // lane_reset_short: a core reset of about 60 cycles, then a short one whose fall is swept over the first
  // core cycles after the release
  task automatic run_lane_reset_short();
    real widths [7] = '{0.3, 0.6, 0.9, 1.3, 1.8, 2.7, 4.1};
    int last_delay;
    int steps;
    int rounds;
    int missing_total;
    int losing_rounds;
    last_delay = 40;
    void'($value$plusargs("lane=%d", lane_used));
    void'($value$plusargs("last_delay=%d", last_delay));
    steps = int'($floor(10.0 * last_delay * core_period));
    rounds = 4 * steps;
    watchdog_ns = rounds * 1500.0 * core_period + 5000.0;
    missing_total = 0;
    losing_rounds = 0;
    lane_driven = 1'b1;

    reset_all();
    core_cycles(CLEAR_CYCLES + 40);

    for (int round = 0; round < rounds; round++) begin
      int start_edge;
      int alignment;
      int count_before;
      int count_after;
      int counted;
      int before_fall;
      int after_fall;
      int missing;
      int stale;
      real delay_ns;
      real width_ns;
      real offset_ns;
      real fall_ns;

      // the release moves by whole nanoseconds against clk_sensor and the fall by 0.1 ns steps after it,
      // so the fall never meets a clk_sensor edge
      alignment = round % 4;
      delay_ns = 0.1 * (round / 4 + 1);
      width_ns = widths[round % 7] * core_period;
      offset_ns = 0.25 + alignment + delay_ns;
      offset_ns -= SENSOR_PERIOD_NS * $floor(offset_ns / SENSOR_PERIOD_NS);

      // the count saturates at 0xffff after about a thousand rounds, so it is cleared well before
      read_drop_count(count_before);
      if (count_before >= 'h8000) begin
        bit [31:0] unused;
        register_access(1'b1, REG_DROP_COUNT + lane_used, '0, unused);
        read_drop_count(count_before);
      end
      sent.delete();
      lane_next_pixel = 128 * round;

      // first reset
      start_edge = sensor_edges + 2;
      wait (sensor_edges == start_edge);
      #0.3;
      lane_on = 1'b1;
      #(SENSOR_PERIOD_NS / 2.0);
      rst_core_n = 1'b0;
      wait (sensor_edges == start_edge + 15);
      #(0.25 + alignment);
      rst_core_n = 1'b1;

      // the lane is idle from the release up to the second fall, so that no word is taken and then flushed
      // and every word of the round must be counted or on the surface. It turns on half a sensor cycle ahead
      // of the fall, so that the first edge after the fall takes a word.
      if (delay_ns > SENSOR_PERIOD_NS / 2.0) begin
        lane_on = 1'b0;
        #(delay_ns - SENSOR_PERIOD_NS / 2.0);
        lane_on = 1'b1;
        #(SENSOR_PERIOD_NS / 2.0);
      end else begin
        #(delay_ns);
      end

      // second reset
      rst_core_n = 1'b0;
      fall_ns = $realtime;
      #(width_ns);
      rst_core_n = 1'b1;
      release_cycle = cycle;
      core_cycles(CLEAR_CYCLES + 160);
      lane_on = 1'b0;
      core_cycles(400);

      read_drop_count(count_after);
      counted = (count_after - count_before) & 16'hffff;
      before_fall = 0;
      after_fall = 0;
      missing = 0;
      stale = 0;
      foreach (sent[i]) begin
        bit [7:0] pixel;
        pixel = surface_pixel(sent[i].pixel / 32, sent[i].pixel % 32);
        if (sent[i].sampled_ns > fall_ns) begin
          after_fall++;
          if (!pixel[7]) begin
            missing++;
          end
        end else begin
          before_fall++;
          if (pixel[7]) begin
            stale++;
          end
        end
      end
      missing_total += missing;
      if (counted < before_fall + missing) begin
        losing_rounds++;
      end
      $display("[%0d] %s: round %0d, second reset %0.1f ns after the release, %0.2f ns past a sensor edge, %s",
               cycle, test_name, round, delay_ns, offset_ns,
               $sformatf("%0.2f ns long, %0d words before its fall, %0d from it, %0d not on the surface, %0d counted",
                         width_ns, before_fall, after_fall, missing, counted));
      check(counted >= before_fall + missing,
            $sformatf("round %0d: %0d words sent from the first fall are neither on the surface nor counted, %s",
                      round, before_fall + missing - counted,
                      $sformatf("second reset %0.1f ns after the release, %0.2f ns past a sensor edge, %0.2f ns long",
                                delay_ns, offset_ns, width_ns)));
      check(counted <= before_fall + missing,
            $sformatf("round %0d: %0d words counted, but only %0d are missing", round, counted, before_fall + missing));
      check(stale == 0, $sformatf("round %0d: %0d words sent before the second fall are on the surface after the clear",
                                  round, stale));
      check(after_fall > 0, $sformatf("round %0d: no word sent after the second fall", round));
    end
    $display("[%0d] %s: %0d words not on the surface in %0d rounds, %0d rounds with words lost", cycle, test_name,
             missing_total, rounds, losing_rounds);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "rate": run_rate();
      "read_reset": run_read_reset();
      "lane_reset": run_lane_reset();
      "lane_reset_short": run_lane_reset_short();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (checks == 0) begin
      fail("no check ran");
    end
    $display("[%0d] %s: %0d checks, %0d errors", cycle, test_name, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%s: %0d errors", test_name, errors);
    end
  end

endmodule
