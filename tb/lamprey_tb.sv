`timescale 1ns/1ps

module lamprey_tb;

  import quadrant_model::*;
  import lamprey_model::*;

  // clocks and resets
  real core_period = 1.0;
  logic clk_core = 1'b0;
  logic clk_sensor = 1'b0;
  logic clk_reg = 1'b0;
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
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;
  logic scan_clk;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  lamprey dut (
    .clk_core(clk_core),
    .clk_sensor(clk_sensor),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_sensor_n(rst_sensor_n),
    .rst_reg_n(rst_reg_n),
    .lane0_valid(lane_valid[0]),
    .lane0_data(lane_data[0]),
    .lane1_valid(lane_valid[1]),
    .lane1_data(lane_data[1]),
    .lane2_valid(lane_valid[2]),
    .lane2_data(lane_data[2]),
    .lane3_valid(lane_valid[3]),
    .lane3_data(lane_data[3]),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_clk(scan_clk),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail)
  );

  lamprey_reference model;
  string test_name;
  int errors = 0;
  bit monitors_armed = 1'b0;

  // odd phase offsets keep the three clocks' edges apart
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.137;
    forever begin
      clk_core = 1'b1;
      #(core_period / 2.0);
      clk_core = 1'b0;
      #(core_period / 2.0);
    end
  end

  // a tester holds the sensor and register clock pins in test mode, where phase 0 replaces them
  bit hold_port_clocks = 1'b0;

  initial begin
    #0.713;
    forever begin
      clk_sensor = 1'b1;
      #2.0;
      clk_sensor = hold_port_clocks;
      #2.0;
    end
  end

  initial begin
    #2.331;
    forever begin
      clk_reg = 1'b1;
      #5.0;
      clk_reg = hold_port_clocks;
      #5.0;
    end
  end

  function automatic longint cycle_now();
    return longint'($realtime / core_period);
  endfunction

  task automatic fail(string message);
    errors++;
    $display("[%0t] MISMATCH %s: %s", $realtime, test_name, message);
    if (errors == 1) begin
      $display("BENCH FAIL");
    end
    $error("%s", message);
  endtask

  task automatic expect_equal(string what, longint seen, longint expected);
    if (seen != expected) begin
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, expected));
    end
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // watchdog
  real watchdog_ns = 100000.0;

  initial begin
    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s did not end within %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // ticks are estimated from the write of TICK_PERIOD; events and readouts share the estimate,
  // so an offset common to both cancels in every age
  bit tick_known = 1'b0;
  longint tick_reference = 0;
  int tick_length = 100000;

  function automatic int tick_at(longint cycle);
    if (!tick_known || cycle < tick_reference) begin
      return 0;
    end
    return int'((cycle - tick_reference) / tick_length);
  endfunction

  // register port
  bit register_busy = 1'b0;
  bit register_aborted;
  longint register_ack_cycle;

  // register port driver: one process makes every handshake, so that the many requests of the
  // runs stay small after the simulator inlines them
  bit request_pending = 1'b0;
  bit request_write;
  int request_address;
  bit [31:0] request_data;
  bit [31:0] request_result;

  initial begin
    forever begin
      int waited;
      wait (request_pending);
      register_aborted = 1'b0;
      @(negedge clk_reg);
      while (reg_ack === 1'b1) begin
        @(negedge clk_reg);
      end
      reg_write = request_write;
      reg_addr = request_address[7:0];
      reg_wdata = request_data;
      reg_req = 1'b1;
      waited = 0;
      request_result = '0;
      forever begin
        @(posedge clk_reg);
        if (reg_ack === 1'b1) begin
          request_result = reg_rdata;
          register_ack_cycle = cycle_now();
          if (request_write) begin
            apply_setting(request_address, request_data);
          end
          break;
        end
        if (!rst_reg_n) begin
          register_aborted = 1'b1;
          break;
        end
        waited++;
        if (waited > 4000) begin
          fail($sformatf("no reg_ack for the request to 0x%02h", request_address));
          break;
        end
      end
      @(negedge clk_reg);
      reg_req = 1'b0;
      request_pending = 1'b0;
    end
  end

  task automatic register_access(bit write, int address, bit [31:0] data, output bit [31:0] result);
    wait (!register_busy);
    register_busy = 1'b1;
    request_write = write;
    request_address = address;
    request_data = data;
    request_pending = 1'b1;
    wait (!request_pending);
    result = request_result;
    register_busy = 1'b0;
  endtask

  task automatic register_write(int address, bit [31:0] data);
    bit [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic register_read(int address, output bit [31:0] data);
    register_access(1'b0, address, '0, data);
  endtask

  task automatic register_check(int address, bit [31:0] expected);
    bit [31:0] data;
    register_read(address, data);
    expect_equal($sformatf("register 0x%02h", address), data, expected);
  endtask

  // settings take effect in the model once the write is acknowledged
  function automatic void apply_setting(int address, bit [31:0] data);
    case (address)
      REG_TICK_PERIOD: begin
        tick_length = tick_cycles(data[19:0]);
        tick_reference = register_ack_cycle - 4;
        tick_known = 1'b1;
      end
      REG_FILTER_WINDOW: model.set_filter_window(data[5:0]);
      REG_DECAY_SHIFT: model.set_decay_shift(data[2:0]);
      REG_SAL_THRESHOLD: model.sal_threshold = data[15:0];
      REG_GAIN: model.gain = data[4:0];
      default: ;
    endcase
  endfunction

  // register handshake rules
  int ack_low_cycles = 0;
  bit [31:0] ack_rdata;
  logic last_ack = 1'b0;
  logic last_req = 1'b0;

  always @(posedge clk_reg) begin
    if (monitors_armed && !test_mode && rst_reg_n) begin
      if (reg_ack === 1'b1 && reg_req === 1'b0) begin
        ack_low_cycles++;
        if (ack_low_cycles > 4) begin
          fail("reg_ack stays high more than 4 clk_reg cycles after reg_req fell");
        end
      end else begin
        ack_low_cycles = 0;
      end
      if (reg_ack === 1'b1 && last_ack === 1'b1 && reg_req === 1'b1 && !reg_write && reg_rdata !== ack_rdata) begin
        fail("reg_rdata changes while reg_ack is high");
      end
      if (reg_ack === 1'b1 && last_ack !== 1'b1 && last_req !== 1'b1) begin
        fail("reg_ack rises without a request");
      end
      if (reg_ack !== 1'b1 && last_ack === 1'b1 && reg_req === 1'b1 && last_req === 1'b1) begin
        fail("reg_ack falls while reg_req is still high");
      end
    end
    last_ack = reg_ack;
    last_req = reg_req;
    ack_rdata = reg_rdata;
  end

  // no acknowledge while the register port is in reset
  int reg_reset_cycles = 0;

  always @(posedge clk_reg) begin
    reg_reset_cycles = rst_reg_n ? 0 : reg_reset_cycles + 1;
    if (monitors_armed && !test_mode && reg_reset_cycles >= 2 && reg_ack !== 1'b0) begin
      fail("reg_ack is not low while the register port is in reset");
    end
  end

  // sensor lanes: one word a clk_sensor cycle from each lane's queue
  typedef struct {
    bit valid;
    bit [31:0] word;
    bit tracked;
  } lane_entry_t;

  // the queues are filled through methods of a class, which the simulator compiles once
  // instead of inlining them at every call
  class lane_source;
    lane_entry_t queue [4][$];

    function void send(int lane, bit [31:0] word, bit tracked = 1'b1);
      lane_entry_t entry;
      entry.valid = 1'b1;
      entry.word = word;
      entry.tracked = tracked;
      queue[lane].push_back(entry);
    endfunction

    function void send_idle(int lane, int cycles);
      lane_entry_t entry;
      entry.valid = 1'b0;
      entry.word = '0;
      entry.tracked = 1'b0;
      repeat (cycles) queue[lane].push_back(entry);
    endfunction

    // group events of a pattern over a block of rows and groups; one lane a row, so that the
    // events of each time-surface word keep their order, and every other lane cycle, so that four
    // lanes on one quadrant stay within what it takes while a readout and an export run
    function void send_block(int row_first, int row_last, int group_first, int group_last, bit [7:0] on,
                             bit [7:0] off, bit tracked = 1'b1);
      for (int row = row_first; row <= row_last; row++) begin
        for (int group = group_first; group <= group_last; group++) begin
          send(row & 3, event_word(row, group, pairs_of(on, off)), tracked);
          send_idle(row & 3, 1);
        end
      end
    endfunction

  endclass

  lane_source source = new();
  longint lane_offered [4] = '{default: 0};
  bit background = 1'b0;
  bit burst = 1'b0;
  int burst_index = 0;
  int stamp_latency = 12;

  function automatic bit [31:0] background_word(int lane);
    int row;
    int group;
    row = 48 + $urandom_range(0, 159);
    group = $urandom_range(0, 31);
    return event_word(row, group, pairs_of(8'($urandom), 8'($urandom)));
  endfunction

  // full-rate burst: word n of lane L goes to quadrant (L + n) mod 4 and bank n mod 4; each
  // time-surface word is then written by one lane only, so its events keep their order
  function automatic bit [31:0] burst_word(int lane, int n);
    int q;
    int row;
    int group;
    bit [31:0] hash;
    q = (lane + n) % 4;
    row = 128 * (q >> 1) + 4 * ((n >> 2) % 32) + n % 4;
    group = 16 * (q & 1) + (n >> 7) % 16;
    hash = (n * 32'h9E37_79B1) ^ (q * 32'h85EB_CA6B);
    hash = hash ^ (hash >> 15);
    return event_word(row, group, pairs_of(hash[7:0], hash[15:8] & ~hash[7:0]));
  endfunction

  always @(negedge clk_sensor) begin
    longint offer_cycle;
    offer_cycle = cycle_now() + longint'(2.0 / core_period);
    for (int lane = 0; lane < 4; lane++) begin
      if (burst) begin
        lane_valid[lane] <= 1'b1;
        lane_data[lane] <= burst_word(lane, burst_index);
        void'(model.offer(burst_word(lane, burst_index), tick_at(offer_cycle + stamp_latency), offer_cycle));
        lane_offered[lane]++;
      end else if (source.queue[lane].size() > 0) begin
        lane_entry_t entry;
        entry = source.queue[lane].pop_front();
        lane_valid[lane] <= entry.valid;
        lane_data[lane] <= entry.word;
        if (entry.valid) begin
          lane_offered[lane]++;
        end
        if (entry.valid && entry.tracked) begin
          void'(model.offer(entry.word, tick_at(offer_cycle + stamp_latency), offer_cycle));
        end
      end else if (background && $urandom_range(0, 1) == 1) begin
        lane_valid[lane] <= 1'b1;
        lane_data[lane] <= background_word(lane);
        lane_offered[lane]++;
      end else begin
        lane_valid[lane] <= 1'b0;
        lane_data[lane] <= '0;
      end
    end
    if (burst) begin
      burst_index++;
    end
  end

  task automatic lanes_drain();
    while (source.queue[0].size() + source.queue[1].size() + source.queue[2].size() + source.queue[3].size() > 0) begin
      @(negedge clk_sensor);
    end
    @(negedge clk_sensor);
    @(negedge clk_sensor);
  endtask

  task automatic wait_until_cycle(longint cycle);
    while (cycle_now() < cycle) begin
      @(posedge clk_core);
    end
  endtask

  // stream monitor
  class packet;
    int window;
    int frame;
    bit [127:0] beats [64];
    longint start;
    longint finish;
    longint previous_finish;
  endclass

  packet packets [$];
  int packets_pending = 0;
  packet assembling;
  int beat = 0;
  int window_index = 0;
  int frame_index = 0;
  int frames_sent = 0;
  int packets_seen = 0;
  longint window_finish [4];
  longint window_start [4];
  bit last_valid = 1'b0;
  bit last_ready = 1'b0;
  bit [127:0] last_data;
  bit last_last;
  bit last_user;
  int core_reset_cycles = 0;
  longint core_edges = 0;
  longint stream_beats = 0;

  always @(posedge clk_core) begin
    core_edges++;
    core_reset_cycles = rst_core_n ? 0 : core_reset_cycles + 1;
    if (!rst_core_n) begin
      beat = 0;
      window_index = 0;
      assembling = null;
      if (monitors_armed && !test_mode && core_reset_cycles >= 2 && m_axis_tvalid !== 1'b0) begin
        fail("m_axis_tvalid is not low during the core reset");
      end
    end else if (monitors_armed && !test_mode) begin
      if ($isunknown(m_axis_tvalid) || (m_axis_tvalid && $isunknown({m_axis_tlast, m_axis_tuser}))) begin
        fail("stream control is unknown");
      end
      if (last_valid && !last_ready && core_reset_cycles == 0) begin
        if (m_axis_tvalid !== 1'b1) begin
          fail("m_axis_tvalid fell before its beat was accepted");
        end else if (m_axis_tdata !== last_data || m_axis_tlast !== last_last || m_axis_tuser !== last_user) begin
          fail("stream beat changed before it was accepted");
        end
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        stream_beats++;
        if (beat == 0) begin
          assembling = new();
          assembling.window = window_index;
          assembling.frame = frame_index;
          assembling.start = cycle_now();
          assembling.previous_finish = window_finish[window_index];
          window_start[window_index] = assembling.start;
        end
        assembling.beats[beat] = m_axis_tdata;
        if (m_axis_tlast !== (beat == 63)) begin
          fail($sformatf("m_axis_tlast is %b on beat %0d of window %0d", m_axis_tlast, beat, window_index));
        end
        if (m_axis_tuser !== (beat == 0 && window_index == 0)) begin
          fail($sformatf("m_axis_tuser is %b on beat %0d of window %0d", m_axis_tuser, beat, window_index));
        end
        if (beat == 63) begin
          assembling.finish = cycle_now();
          window_finish[window_index] = assembling.finish;
          packets.push_back(assembling);
          packets_pending++;
          packets_seen++;
          assembling = null;
          beat = 0;
          if (window_index == 3) begin
            frames_sent++;
            frame_index++;
          end
          window_index = (window_index + 1) % 4;
        end else begin
          beat++;
        end
      end
    end
    last_valid = m_axis_tvalid === 1'b1 && rst_core_n;
    last_ready = m_axis_tready;
    last_data = m_axis_tdata;
    last_last = m_axis_tlast;
    last_user = m_axis_tuser;
  end

  // scan_clk is low outside test mode
  always @(negedge clk_core or posedge clk_core) begin
    #(core_period / 4.0);
    if (monitors_armed && !test_mode && scan_clk !== 1'b0) begin
      fail("scan_clk is not low outside test mode");
    end
  end

  // BIST outputs stay low until a BIST has been started
  bit bist_started = 1'b0;

  always @(posedge clk_core) begin
    if (monitors_armed && !test_mode && core_reset_cycles == 0 && !bist_started && (mbist_done !== 1'b0 || mbist_fail !== 1'b0)) begin
      fail("mbist_done or mbist_fail is set although no BIST was started");
    end
  end

  // packet checker
  bit check_content = 1'b0;
  bit read_positions = 1'b0;
  bit positions_from_model = 1'b0;
  int model_frame_from = 0;
  bit settled_window [4] = '{default: 1'b1};
  int shift_low = 3;
  int shift_high = 3;
  bit checker_busy = 1'b0;
  int packets_checked = 0;
  int positions_checked = 0;
  int content_mismatches = 0;
  bit defer_content_errors = 1'b0;
  string deferred_report;

  initial begin
    forever begin
      packet p;
      wait (packets_pending > 0);
      checker_busy = 1'b1;
      p = packets.pop_front();
      packets_pending--;
      check_stream_packet(p);
      checker_busy = 1'b0;
    end
  end

  task automatic check_stream_packet(packet p);
    int row0;
    int column0;
    bit known;
    bit [31:0] position;
    string report;
    known = 1'b0;
    if (positions_from_model && p.frame >= model_frame_from && settled_window[p.window]) begin
      row0 = model.origin_row(p.window);
      column0 = model.origin_column(p.window);
      known = 1'b1;
    end
    if (read_positions) begin
      register_read(REG_WIN_POS + p.window, position);
      // a later packet of the window has taken the register over in the meantime
      if (register_aborted || window_start[p.window] != p.start) begin
        if (!known) begin
          return;
        end
      end else begin
        if (position[7:0] % 8 != 0 || position[15:8] % 16 != 0 || position[31:16] != 0
            || position[7:0] > 224 || position[15:8] > 224) begin
          fail($sformatf("WIN_POS_%0d 0x%08h is no window origin", p.window, position));
        end
        if (known) begin
          positions_checked++;
          expect_equal($sformatf("WIN_POS_%0d", p.window), position, model.win_pos(p.window));
        end else begin
          row0 = position[7:0];
          column0 = position[15:8];
          known = 1'b1;
        end
      end
    end
    if (!check_content || !known) begin
      return;
    end
    packets_checked++;
    // until TICK_PERIOD is written after a core reset the time base is exactly 0, so no tolerance
    model.readout_ticks = tick_known ? 1 : 0;
    model.stamp_error = tick_known ? 1 : 0;
    if (!model.check_packet(row0, column0, p.beats, p.previous_finish, p.start,
                            tick_known ? tick_at(p.previous_finish) - 1 : 0, tick_known ? tick_at(p.start) + 1 : 0,
                            shift_low, shift_high, report)) begin
      content_mismatches++;
      if (defer_content_errors) begin
        if (deferred_report == "") begin
          deferred_report = $sformatf("packet of window %0d, frame %0d: %s", p.window, p.frame, report);
        end
      end else begin
        fail($sformatf("packet of window %0d, frame %0d: %s", p.window, p.frame, report));
      end
    end
  endtask

  task automatic checker_drain();
    wait (packets_pending == 0 && !checker_busy);
  endtask

  task automatic wait_frames(int count);
    int target;
    target = frames_sent + count;
    wait (frames_sent >= target);
  endtask

  task automatic wait_packets(int count);
    int target;
    target = packets_seen + count;
    wait (packets_seen >= target);
  endtask

  // resets
  longint core_release_cycle = 0;

  // the register file and the time base start again with a core reset
  task automatic model_core_reset(longint cycle);
    model.reset(cycle);
    model.set_filter_window(register_reset(REG_FILTER_WINDOW));
    model.set_decay_shift(register_reset(REG_DECAY_SHIFT));
    model.sal_threshold = register_reset(REG_SAL_THRESHOLD);
    model.gain = register_reset(REG_GAIN);
    shift_low = register_reset(REG_DECAY_SHIFT);
    shift_high = shift_low;
    window_finish = '{default: cycle};
    frames_sent = 0;
    tick_known = 1'b0;
  endtask

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_sensor_n = 1'b0;
    rst_reg_n = 1'b0;
    #53.3;
    rst_core_n = 1'b1;
    core_release_cycle = cycle_now();
    #3.8;
    rst_sensor_n = 1'b1;
    #4.6;
    rst_reg_n = 1'b1;
    model_core_reset(core_release_cycle);
    monitors_armed = 1'b1;
  endtask

  // settings with short ticks, so that ages and decay show within a run
  task automatic configure(int half_life, int sal_threshold, int gain, int decay_shift);
    register_write(REG_TICK_PERIOD, 255);
    register_write(REG_HALF_LIFE, half_life);
    register_write(REG_SAL_THRESHOLD, sal_threshold);
    register_write(REG_GAIN, gain);
    register_write(REG_DECAY_SHIFT, decay_shift);
    shift_low = decay_shift;
    shift_high = decay_shift;
  endtask

  task automatic check_frame_count();
    int earlier;
    bit [31:0] value;
    earlier = frames_sent;
    register_read(REG_FRAME_COUNT, value);
    if (value < earlier || value > frames_sent) begin
      fail($sformatf("FRAME_COUNT is %0d, the stream has sent %0d to %0d frames", value, earlier, frames_sent));
    end
  endtask

  task automatic read_drops(output int drops [4]);
    for (int lane = 0; lane < 4; lane++) begin
      bit [31:0] value;
      register_read(REG_DROP_COUNT + lane, value);
      if (value[31:16] != 0) begin
        fail($sformatf("DROP_COUNT_%0d 0x%08h has upper bits set", lane, value));
      end
      drops[lane] = value[15:0];
    end
  endtask

  // tracked traffic stays within what the quadrants take, so nothing may be dropped
  task automatic expect_no_drops();
    int drops [4];
    read_drops(drops);
    for (int lane = 0; lane < 4; lane++) begin
      expect_equal($sformatf("DROP_COUNT_%0d", lane), drops[lane], 0);
    end
  endtask

  // runs
  initial begin
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "scene";
    end
    case (test_name)
      "workload": run_workload();
      "scene": run_scene();
      "reset_sensor": run_reset_sensor();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "registers": run_registers();
      "stall": run_stall();
      "bist": run_bist();
      "shift": run_shift();
      "drops": run_drops();
      "saturation": run_saturation();
      "hazards": run_hazards();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    checker_drain();
    $display("%s: %0d packets, %0d checked against the model, %0d window positions checked, %0d errors",
             test_name, packets_seen, packets_checked, positions_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // full-rate burst while all four windows read out; the figure counts the words that were not dropped
  task automatic run_workload();
    int burst_cycles;
    int drops [4];
    longint offered;
    longint dropped;
    real start_ns;
    real end_ns;
    real rate;
    int burst_packets;
    burst_cycles = 2500;
    void'($value$plusargs("burst_cycles=%d", burst_cycles));
    watchdog_ns = 40000.0 + burst_cycles * 4.0 * 2.0;
    reset_all();
    configure(3, 16, 8, 3);
    check_content = 1'b1;
    read_positions = 1'b1;
    defer_content_errors = 1'b1;
    wait_packets(1);
    @(negedge clk_sensor);
    #0.1;
    start_ns = $realtime;
    lane_offered = '{default: 0};
    burst_packets = packets_seen;
    burst = 1'b1;
    repeat (burst_cycles) @(posedge clk_sensor);
    #0.1;
    burst = 1'b0;
    end_ns = $realtime;
    burst_packets = packets_seen - burst_packets;
    if (burst_packets < 8) begin
      fail($sformatf("only %0d windows were streamed during the burst", burst_packets));
    end
    core_cycles(2000);
    read_drops(drops);
    offered = 0;
    dropped = 0;
    for (int lane = 0; lane < 4; lane++) begin
      offered += lane_offered[lane];
      dropped += drops[lane];
      $display("lane %0d: %0d words offered, %0d dropped", lane, lane_offered[lane], drops[lane]);
    end
    // the burst fills every lane cycle, 4 ns each
    rate = real'(offered - dropped) / (real'(lane_offered[0]) * 0.004);
    $display("FIGURE events_per_us %0.1f", rate);
    $display("FIGURE burst_start_ns %0.0f", start_ns);
    $display("FIGURE burst_end_ns %0.0f", end_ns);
    wait_frames(1);
    checker_drain();
    check_frame_count();
    // a dropped word leaves the model ahead of the design, so packets are judged only without drops
    if (content_mismatches > 0) begin
      if (dropped == 0) begin
        fail(deferred_report);
      end else begin
        $display("%0d packets not judged, because %0d words were dropped", content_mismatches, dropped);
      end
    end
  endtask

  // quiet scene: three blobs and filter cases that count nothing, so window 3 stays where the
  // reset put it unless some case counts wrongly; every window and packet is predicted
  task automatic scene_events(int phase);
    int edge_words [4] = '{1, 2, 3, 7};
    case (phase)
      0: begin
        // first half of neighbours that are stale when the second half comes
        source.send_block(64, 79, 26, 27, 8'hAA, 8'h00);
        // back-to-back events alternating between the halves of one word
        for (int row = 80; row <= 95; row++) begin
          for (int i = 0; i < 4; i++) begin
            source.send(row & 3, event_word(row, 12, pairs_of(8'h80 >> i, 8'h00)));
            source.send(row & 3, event_word(row, 13, pairs_of(8'h01 << i, 8'h00)));
            source.send_idle(row & 3, 2);
          end
        end
        // blob across the four quadrants
        source.send_block(120, 135, 16, 17, 8'h07, 8'h00);
        for (int round = 0; round < 4; round++) begin
          // pairs across word edges and the quadrant seam, which the filter does not see
          for (int row = 208; row <= 223; row++) begin
            foreach (edge_words[w]) begin
              source.send(row & 3, event_word(row, 2 * edge_words[w] + 1, pairs_of(8'h80, 8'h00)));
              source.send(row & 3, event_word(row, 2 * edge_words[w] + 2, pairs_of(8'h01, 8'h00)));
              source.send_idle(row & 3, 2);
            end
          end
          // isolated pixels, opposite polarities, and off pixels beside cleared pixels
          source.send_block(160, 175, 2, 3, 8'h55, 8'h00);
          source.send_block(96, 111, 20, 21, 8'h55, 8'h00);
          source.send_block(160, 175, 10, 11, 8'h55, 8'hAA);
          source.send_block(232, 247, 28, 29, 8'hAA, 8'h55);
          source.send_block(64, 79, 2, 3, 8'h00, 8'h55);
          source.send_block(32, 47, 20, 21, 8'h00, 8'hAA);
        end
        // first half of neighbours that count within the filter window
        source.send_block(192, 207, 24, 25, 8'hAA, 8'h00);
      end
      1: source.send_block(192, 207, 24, 25, 8'h55, 8'h00);
      2: source.send_block(64, 79, 26, 27, 8'h55, 8'h00);
      3: source.send_block(224, 239, 8, 9, 8'hFF, 8'h00);
      default: ;
    endcase
  endtask

  // frames settle on the model's prediction; the gather runs up to a few frames ahead of the
  // stream, so frames that follow the last event closely are not predicted
  task automatic settle_and_predict(int expected_winners);
    settled_window = '{default: 1'b0};
    lanes_drain();
    core_cycles(int'(model.settle_cycles));
    wait_frames(2);
    model.frame();
    $display("%s: %0d winners at (%0d,%0d) (%0d,%0d) (%0d,%0d) (%0d,%0d)", test_name, model.winners,
             model.winner_y[0], model.winner_x[0], model.winner_y[1], model.winner_x[1],
             model.winner_y[2], model.winner_x[2], model.winner_y[3], model.winner_x[3]);
    if (model.winners != expected_winners) begin
      fail($sformatf("the model picks %0d winners, the stimulus was made for %0d", model.winners, expected_winners));
    end
    model_frame_from = frame_index + 3;
    positions_from_model = 1'b1;
    settled_window = '{default: 1'b1};
    wait_frames(5);
  endtask

  task automatic check_positions_now();
    for (int k = 0; k < 4; k++) begin
      register_check(REG_WIN_POS + k, model.win_pos(k));
      positions_checked++;
    end
  endtask

  task automatic run_scene();
    longint phase_cycle;
    watchdog_ns = 90000.0;
    reset_all();
    // windows hold still while the scene is built
    configure(65535, 16, 0, 4);
    check_content = 1'b1;
    read_positions = 1'b1;
    positions_from_model = 1'b0;

    // events in three phases: second halves 5 ticks after the first (counted) and 13 ticks after (stale)
    phase_cycle = cycle_now();
    scene_events(0);
    lanes_drain();
    wait_until_cycle(phase_cycle + 5 * tick_length + tick_length / 2);
    scene_events(1);
    wait_until_cycle(phase_cycle + 13 * tick_length + tick_length / 2);
    scene_events(2);
    lanes_drain();
    core_cycles(int'(model.settle_cycles));
    settled_window = '{default: 1'b0};
    register_write(REG_GAIN, 31);

    settle_and_predict(3);
    check_positions_now();
    check_frame_count();

    // the old blobs decay away while the windows hold still
    register_write(REG_GAIN, 0);
    register_write(REG_HALF_LIFE, 0);
    wait_until_cycle(register_ack_cycle + 24 * tick_length);
    register_write(REG_HALF_LIFE, 65535);
    model.epoch += 32;
    model.frame();
    wait_frames(1);

    // one new blob takes window 0 alone
    checker_drain();
    scene_events(3);
    lanes_drain();
    core_cycles(int'(model.settle_cycles));
    settled_window[0] = 1'b0;
    register_write(REG_GAIN, 16);
    settle_and_predict(1);
    check_positions_now();
    expect_no_drops();
  endtask

  // sensor reset alone in mid-traffic; lane words within and just after it are ignored
  task automatic run_reset_sensor();
    int drops [4];
    watchdog_ns = 60000.0;
    reset_all();
    configure(65535, 65535, 8, 3);
    check_content = 1'b1;
    read_positions = 1'b1;
    positions_from_model = 1'b1;

    // some drops first: every lane on one bank of one quadrant
    for (int i = 0; i < 48; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        source.send(lane, event_word(64 + 4 * (i % 8), 20 + lane, pairs_of(8'h0F, 8'h00)), 1'b0);
      end
    end
    lanes_drain();
    core_cycles(200);
    read_drops(drops);
    if (drops[0] + drops[1] + drops[2] + drops[3] == 0) begin
      fail("one bank offered four words a lane cycle dropped none");
    end

    // tracked words in windows 0 and 3, then background traffic
    source.send_block(0, 7, 0, 3, 8'h3C, 8'h00);
    source.send_block(248, 255, 28, 31, 8'h00, 8'hC3);
    lanes_drain();
    core_cycles(300);
    background = 1'b1;
    wait_packets(6);

    // reset in mid-traffic, asserted between edges
    @(posedge clk_sensor);
    #1.3;
    rst_sensor_n = 1'b0;
    // words in the reset's first cycles must not be taken
    for (int lane = 0; lane < 4; lane++) begin
      source.send(lane, event_word(8 + lane, 0, pairs_of(8'hFF, 8'h00)), 1'b0);
      source.send(lane, event_word(12 + lane, 28, pairs_of(8'hFF, 8'h00)), 1'b0);
    end
    repeat (6) @(posedge clk_sensor);
    background = 1'b0;
    #0.9;
    rst_sensor_n = 1'b1;
    // first three lane cycles after release are ignored, the fourth is taken
    for (int lane = 0; lane < 4; lane++) begin
      for (int cycle = 1; cycle <= 6; cycle++) begin
        source.send(lane, event_word(16 + 2 * lane + (cycle - 1) / 4, (cycle - 1) % 4, pairs_of(8'hFF, 8'h00)), cycle >= 4);
      end
    end
    lanes_drain();
    core_cycles(300);
    read_drops(drops);
    for (int lane = 0; lane < 4; lane++) begin
      expect_equal($sformatf("DROP_COUNT_%0d after the sensor reset", lane), drops[lane], 0);
    end

    // the core kept streaming, and every window shows exactly the taken words
    background = 1'b1;
    wait_frames(2);
    background = 1'b0;
    wait_frames(1);
    check_positions_now();
  endtask

  // core reset alone in mid-traffic
  task automatic run_reset_core();
    int drops [4];
    int earlier [4];
    longint reset_cycle;
    longint release_cycle;
    bit [31:0] value;
    watchdog_ns = 60000.0;
    reset_all();
    configure(65535, 65535, 8, 3);
    check_content = 1'b1;
    read_positions = 1'b1;
    positions_from_model = 1'b1;

    source.send_block(0, 15, 0, 3, 8'hF0, 8'h00);
    source.send_block(240, 255, 0, 1, 8'h00, 8'h0F);
    lanes_drain();
    background = 1'b1;
    wait_frames(1);
    read_drops(earlier);
    background = 1'b0;
    lanes_drain();
    checker_drain();

    // every lane keeps sending into the reset; the stream is taken throughout
    fork
      begin
        @(posedge clk_core);
        #(core_period * 0.37);
        rst_core_n = 1'b0;
        reset_cycle = cycle_now();
        core_cycles(40);
        #(core_period * 0.21);
        rst_core_n = 1'b1;
        release_cycle = cycle_now();
      end
      begin
        wait (!rst_core_n);
        while (!rst_core_n) begin
          @(negedge clk_sensor);
          if (!rst_core_n) begin
            for (int lane = 0; lane < 4; lane++) begin
              source.send(lane, event_word(100, 8 * lane, pairs_of(8'hFF, 8'h00)), 1'b0);
            end
          end
        end
      end
      begin
        // a register request waiting in the reset is served after the SRAM clear
        wait (!rst_core_n);
        @(negedge clk_reg);
        register_write(REG_SAL_THRESHOLD, 65535);
        if (register_ack_cycle < release_cycle + CLEAR_CYCLES) begin
          fail($sformatf("a request made in the core reset was acknowledged %0d cycles after release, before the SRAM clear",
                         register_ack_cycle - release_cycle));
        end
      end
    join
    model_core_reset(release_cycle);
    model.sal_threshold = 65535;

    // a lane word in the first cycle after release is held until the clear ends, then taken
    for (int lane = 0; lane < 4; lane++) begin
      source.send(lane, event_word(2 * lane, 1, pairs_of(8'h81, 8'h00)));
      source.send(lane, event_word(249 + lane, 30, pairs_of(8'h00, 8'h18)));
    end
    register_read(REG_TICK_PERIOD, value);
    expect_equal("TICK_PERIOD after the core reset", value, register_reset(REG_TICK_PERIOD));
    check_frame_count();
    for (int k = 0; k < 4; k++) begin
      register_check(REG_WIN_POS + k, register_reset(REG_WIN_POS + k));
    end
    register_write(REG_TICK_PERIOD, 255);
    register_write(REG_HALF_LIFE, 65535);
    read_drops(drops);
    for (int lane = 0; lane < 4; lane++) begin
      int in_reset;
      in_reset = drops[lane] - earlier[lane];
      // words of the reset's lane cycles, less the first and last few that the synchronizers may move
      if (in_reset < 40 / 4 - 3 || in_reset > 40 / 4 + 3) begin
        fail($sformatf("lane %0d dropped %0d words in a 40-cycle core reset", lane, in_reset));
      end
    end
    wait_frames(2);
    check_positions_now();
    check_frame_count();
  endtask

  // register reset alone in mid-traffic, twice: while a request waits, and while it is acknowledged
  task automatic run_reset_reg();
    bit [31:0] value;
    int drops [4];
    int edges;
    watchdog_ns = 40000.0;
    reset_all();
    configure(65535, 65535, 8, 3);
    check_content = 1'b1;
    read_positions = 1'b0;
    positions_from_model = 1'b1;
    source.send_block(0, 7, 224, 227, 8'hAA, 8'h00);
    source.send_block(224, 231, 0, 3, 8'h33, 8'hCC);
    lanes_drain();
    background = 1'b1;
    wait_packets(2);

    // request in flight
    wait (!register_busy);
    register_busy = 1'b1;
    @(negedge clk_reg);
    reg_write = 1'b1;
    reg_addr = REG_FILTER_WINDOW;
    reg_wdata = 32'd5;
    reg_req = 1'b1;
    @(posedge clk_reg);
    #1.7;
    rst_reg_n = 1'b0;
    @(negedge clk_reg);
    reg_req = 1'b0;
    repeat (5) @(posedge clk_reg);
    #3.1;
    rst_reg_n = 1'b1;
    // a request in the first clk_reg cycle after release is served
    @(negedge clk_reg);
    register_busy = 1'b0;
    register_check(REG_ID, ID_VALUE);
    register_read(REG_FILTER_WINDOW, value);
    if (value != 8 && value != 5) begin
      fail($sformatf("FILTER_WINDOW is %0d after a write cut by the register reset", value));
    end
    register_write(REG_FILTER_WINDOW, 8);

    // reset while reg_ack is high
    wait (!register_busy);
    register_busy = 1'b1;
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = REG_ID;
    reg_req = 1'b1;
    wait (reg_ack === 1'b1);
    @(posedge clk_reg);
    #2.9;
    rst_reg_n = 1'b0;
    @(negedge clk_reg);
    reg_req = 1'b0;
    repeat (3) @(posedge clk_reg);
    #6.1;
    rst_reg_n = 1'b1;
    @(negedge clk_reg);
    register_busy = 1'b0;
    register_check(REG_GAIN, 8);

    // a request raised within the reset and held over the release is acknowledged at a fixed
    // rising edge of clk_reg after rst_reg_n rises
    wait (!register_busy);
    register_busy = 1'b1;
    @(posedge clk_reg);
    #2.3;
    rst_reg_n = 1'b0;
    @(negedge clk_reg);
    reg_write = 1'b0;
    reg_addr = REG_ID;
    reg_req = 1'b1;
    repeat (3) @(posedge clk_reg);
    #4.4;
    rst_reg_n = 1'b1;
    edges = 0;
    while (reg_ack !== 1'b1 && edges < 40) begin
      @(posedge clk_reg);
      #1.0;
      edges++;
    end
    expect_equal("edge of clk_reg after the register reset at which reg_ack rises", edges, REG_ACK_EDGE);
    expect_equal("reg_rdata of the request held over the register reset", reg_rdata, ID_VALUE);
    @(negedge clk_reg);
    reg_req = 1'b0;
    wait (reg_ack === 1'b0);
    register_busy = 1'b0;

    // the core and the lanes went on
    background = 1'b0;
    lanes_drain();
    read_drops(drops);
    for (int lane = 0; lane < 4; lane++) begin
      expect_equal($sformatf("DROP_COUNT_%0d", lane), drops[lane], 0);
    end
    wait_frames(2);
    check_positions_now();
  endtask

  // register map, and writes while traffic runs
  task automatic run_registers();
    bit [31:0] value;
    int writable [6] = '{REG_TICK_PERIOD, REG_HALF_LIFE, REG_FILTER_WINDOW, REG_DECAY_SHIFT, REG_SAL_THRESHOLD, REG_GAIN};
    int read_only [9] = '{REG_ID, REG_DROP_COUNT, REG_DROP_COUNT + 3, REG_FRAME_COUNT, REG_BIST_STATUS,
                          REG_WIN_POS, REG_WIN_POS + 1, REG_WIN_POS + 2, REG_WIN_POS + 3};
    int unmapped [6] = '{'h07, 'h0E, 'h0F, 'h14, 'h80, 'hFF};
    watchdog_ns = 40000.0;
    reset_all();

    // reset values
    for (int address = 0; address < 'h14; address++) begin
      if (address == REG_FRAME_COUNT) begin
        check_frame_count();
      end else begin
        register_check(address, register_reset(address));
      end
    end

    // stored bits only
    foreach (writable[i]) begin
      register_write(writable[i], 32'hFFFF_FFFF);
      register_check(writable[i], register_mask(writable[i]));
      register_write(writable[i], 32'h5A5A_A5A5);
      register_check(writable[i], 32'h5A5A_A5A5 & register_mask(writable[i]));
    end
    foreach (writable[i]) begin
      register_write(writable[i], register_reset(writable[i]));
    end
    foreach (read_only[i]) begin
      bit [31:0] earlier;
      register_read(read_only[i], earlier);
      register_access(1'b1, read_only[i], 32'h1234_5678, value);
      if (read_only[i] != REG_FRAME_COUNT) begin
        register_check(read_only[i], earlier);
      end
    end
    foreach (unmapped[i]) begin
      register_access(1'b1, unmapped[i], 32'hFFFF_FFFF, value);
      register_check(unmapped[i], 0);
    end
    foreach (writable[i]) begin
      register_check(writable[i], register_reset(writable[i]));
    end

    // a decay shift written while traffic runs shows in the packets read after it
    configure(65535, 65535, 8, 3);
    check_content = 1'b1;
    positions_from_model = 1'b1;
    source.send_block(0, 31, 0, 1, 8'h0F, 8'hF0);
    source.send_block(224, 255, 28, 31, 8'hF0, 8'h0F);
    lanes_drain();
    background = 1'b1;
    wait_frames(1);
    shift_low = 1;
    shift_high = 3;
    register_write(REG_DECAY_SHIFT, 1);
    register_write(REG_FILTER_WINDOW, 2);
    register_check(REG_DECAY_SHIFT, 1);
    wait_frames(2);
    checker_drain();
    shift_low = 1;
    shift_high = 1;
    wait_frames(2);
    background = 1'b0;
    check_frame_count();
    expect_no_drops();
  endtask

  // a long stall of the stream across the next frame's assembly: the stalled packet keeps the old pixels
  task automatic run_stall();
    int stall_cycles;
    stall_cycles = 9000;
    watchdog_ns = 60000.0;
    reset_all();
    configure(65535, 65535, 8, 3);
    check_content = 1'b1;
    positions_from_model = 1'b1;

    // random stalls on the stream while the windows fill
    fork
      begin
        repeat (4000) begin
          @(negedge clk_core);
          m_axis_tready = $urandom_range(0, 2) != 0;
        end
        @(negedge clk_core);
        m_axis_tready = 1'b1;
      end
      begin
        source.send_block(0, 31, 0, 3, 8'hFF, 8'h00);
        source.send_block(224, 255, 28, 31, 8'h55, 8'hAA);
      end
    join
    lanes_drain();
    core_cycles(int'(model.settle_cycles));
    wait_frames(2);

    // stall inside a packet of window 0, then rewrite every pixel of the window; with one epoch a
    // tick, the map cells wait more than 16 epochs for their next export
    register_write(REG_HALF_LIFE, 0);
    wait (window_index == 0 && beat == 20);
    @(negedge clk_core);
    m_axis_tready = 1'b0;
    source.send_block(0, 31, 0, 3, 8'h00, 8'hFF);
    repeat (stall_cycles) @(negedge clk_core);
    m_axis_tready = 1'b1;
    wait_frames(3);
    expect_no_drops();
  endtask

  // memory BIST, then normal traffic after a reset without BIST mode
  task automatic run_bist();
    bit [31:0] value;
    longint start_cycle;
    watchdog_ns = 50000.0;
    mbist_mode = 1'b1;

    // a start pulse within the core reset starts nothing, before or after the release
    core_cycles(8);
    #(core_period * 0.29);
    mbist_start = 1'b1;
    core_cycles(12);
    mbist_start = 1'b0;
    reset_all();
    core_cycles(4000);
    if (mbist_done !== 1'b0) begin
      fail("a start pulse within the core reset started the BIST");
    end
    register_check(REG_BIST_STATUS, 0);

    @(posedge clk_core);
    #(core_period * 0.43);
    mbist_start = 1'b1;
    bist_started = 1'b1;
    start_cycle = cycle_now();
    core_cycles(12);
    mbist_start = 1'b0;
    fork
      begin
        wait (mbist_done === 1'b1);
      end
      begin
        core_cycles(20000);
      end
    join_any
    disable fork;
    if (mbist_done !== 1'b1) begin
      fail("mbist_done did not rise within 20000 cycles");
    end
    $display("BIST took %0d cycles", cycle_now() - start_cycle);
    if (mbist_fail !== 1'b0) begin
      fail("mbist_fail is set after the BIST");
    end
    register_check(REG_BIST_STATUS, 1);
    core_cycles(500);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
      fail("mbist_done and mbist_fail do not hold after the BIST");
    end
    register_check(REG_BIST_STATUS, 1);

    // stuck cells in every kind of memory, each kind of the top in a test of its own, so that
    // every controller's fail bit stands for one planted cell
    sram_fault::address = 37;
    sram_fault::position = 29;
    sram_fault::value = 1'b1;
    sram_fault::targets = '{"u_window_buffer", "u_quadrant0.u_pool_map", "u_quadrant1.u_pool_map",
                            "u_quadrant2.u_pool_map", "u_quadrant3.u_pool_map"};
    bist_after_core_reset(32'h7F);
    sram_fault::value = 1'b0;
    sram_fault::targets = '{"u_map_buffer1", "u_quadrant0.g_bank[0]", "u_quadrant1.g_bank[1]",
                            "u_quadrant2.g_bank[2]", "u_quadrant3.g_bank[3]"};
    bist_after_core_reset(32'h7F);
    sram_fault::targets.delete();

    // reset out of BIST mode: status cleared, SRAMs cleared, normal traffic
    rst_core_n = 1'b0;
    core_cycles(10);
    mbist_mode = 1'b0;
    core_cycles(10);
    bist_started = 1'b0;
    reset_all();
    if (mbist_done !== 1'b0) begin
      fail("mbist_done is not cleared by the core reset");
    end
    register_check(REG_BIST_STATUS, 0);
    // before the first tick a cleared pixel is exactly 64 ticks old; at the slowest decay a wrong
    // clear value would show at full magnitude
    check_content = 1'b1;
    positions_from_model = 1'b1;
    register_write(REG_DECAY_SHIFT, 7);
    shift_low = 7;
    shift_high = 7;
    wait_frames(2);
    checker_drain();
    configure(65535, 65535, 8, 3);
    check_content = 1'b1;
    read_positions = 1'b1;
    positions_from_model = 1'b1;
    source.send_block(0, 31, 0, 3, 8'h18, 8'h24);
    source.send_block(0, 31, 28, 31, 8'hC0, 8'h03);
    source.send_block(224, 255, 0, 3, 8'h01, 8'h80);
    source.send_block(224, 255, 28, 31, 8'hFF, 8'h00);

    // the start input does nothing outside BIST mode
    @(posedge clk_core);
    #(core_period * 0.61);
    mbist_start = 1'b1;
    core_cycles(12);
    mbist_start = 1'b0;
    wait_frames(3);
    if (mbist_done !== 1'b0) begin
      fail("mbist_start started a BIST outside BIST mode");
    end
    expect_no_drops();
  endtask

  // a core reset in BIST mode with the start in the clear that follows it, so that mbist_done
  // rises at a fixed rising edge of clk_core after rst_core_n rises
  task automatic bist_after_core_reset(bit [31:0] expected_status);
    longint release_edge;
    @(posedge clk_core);
    #(core_period * 0.37);
    rst_core_n = 1'b0;
    core_cycles(10);
    #(core_period * 0.21);
    rst_core_n = 1'b1;
    release_edge = core_edges;
    core_cycles(40);
    #(core_period * 0.43);
    mbist_start = 1'b1;
    core_cycles(12);
    mbist_start = 1'b0;
    fork
      begin
        wait (mbist_done === 1'b1);
      end
      begin
        core_cycles(20000);
      end
    join_any
    disable fork;
    $display("mbist_done rose at edge %0d after the core reset", core_edges - release_edge);
    expect_equal("edge of clk_core after the core reset at which mbist_done rises", core_edges - release_edge,
                 BIST_DONE_EDGE);
    expect_equal("mbist_fail as mbist_done rises", mbist_fail, expected_status[1]);
    register_check(REG_BIST_STATUS, expected_status);
  endtask

  // shift: the forwarded phase-0 clock pulses once every 4 core cycles for half a cycle
  task automatic run_shift();
    real rise;
    real previous_rise;
    real width;
    int pulses;
    real start_ns;
    real end_ns;
    watchdog_ns = 30000.0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    reset_all();
    core_cycles(20);
    start_ns = $realtime;
    pulses = 0;
    previous_rise = 0.0;
    fork
      begin
        repeat (1500) begin
          @(posedge scan_clk);
          rise = $realtime;
          @(negedge scan_clk);
          width = $realtime - rise;
          if (width < core_period * 0.45 || width > core_period * 0.55) begin
            fail($sformatf("scan_clk pulse is %0.3f ns wide", width));
          end
          if (pulses > 0 && (rise - previous_rise < core_period * 3.95 || rise - previous_rise > core_period * 4.05)) begin
            fail($sformatf("scan_clk pulses are %0.3f ns apart", rise - previous_rise));
          end
          previous_rise = rise;
          pulses++;
          // shift data changes away from the phase-0 edge
          #(core_period);
          scan_in = {$urandom, $urandom};
          if (pulses == 700) begin
            scan_en = 1'b0;
          end
          if (pulses == 720) begin
            scan_en = 1'b1;
          end
          if (pulses > 8 && $isunknown(scan_out)) begin
            fail($sformatf("scan_out is unknown: %b", scan_out));
          end
        end
      end
      begin
        core_cycles(1500 * 4 + 400);
        fail("scan_clk stopped pulsing in test mode");
      end
    join_any
    disable fork;
    end_ns = $realtime;
    $display("FIGURE shift_start_ns %0.0f", start_ns);
    $display("FIGURE shift_end_ns %0.0f", end_ns);
    run_capture();

    // back to functional mode
    hold_port_clocks = 1'b0;
    monitors_armed = 1'b0;
    rst_core_n = 1'b0;
    rst_sensor_n = 1'b0;
    rst_reg_n = 1'b0;
    core_cycles(4);
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    core_cycles(4);
    reset_all();
    core_cycles(40);
    register_check(REG_ID, ID_VALUE);
    configure(65535, 65535, 8, 3);
    check_content = 1'b1;
    positions_from_model = 1'b1;
    source.send_block(0, 31, 28, 31, 8'h3C, 8'hC3);
    wait_frames(2);
  endtask

  // register access as a tester makes it in test mode, on the edges of scan_clk
  task automatic tester_register_access(bit write, int address, bit [31:0] data, output bit [31:0] result);
    int waited;
    result = '0;
    @(posedge scan_clk);
    #1.5;
    reg_write = write;
    reg_addr = address[7:0];
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    forever begin
      @(posedge scan_clk);
      if (reg_ack === 1'b1) begin
        result = reg_rdata;
        break;
      end
      waited++;
      if (waited > 1000) begin
        fail($sformatf("no reg_ack in capture mode for the request to 0x%02h", address));
        break;
      end
    end
    #1.5;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited <= 1000) begin
      @(posedge scan_clk);
      waited++;
    end
    if (waited > 1000) begin
      fail("reg_ack does not fall in capture mode");
    end
  endtask

  // capture: the staggered phases run the logic with scan_en low, and the sensor and register
  // domains take phase 0, so both work while the tester holds their clock pins high
  task automatic run_capture();
    bit [31:0] value;
    int drops [4];
    int total;
    int words;
    words = 60;
    scan_en = 1'b0;
    hold_port_clocks = 1'b1;
    rst_core_n = 1'b0;
    rst_sensor_n = 1'b0;
    rst_reg_n = 1'b0;
    core_cycles(40);
    #0.3;
    rst_core_n = 1'b1;
    rst_sensor_n = 1'b1;
    rst_reg_n = 1'b1;
    tester_register_access(1'b0, REG_ID, '0, value);
    expect_equal("ID in capture mode", value, ID_VALUE);
    tester_register_access(1'b1, REG_FILTER_WINDOW, 5, value);
    tester_register_access(1'b0, REG_FILTER_WINDOW, '0, value);
    expect_equal("FILTER_WINDOW written in capture mode", value, 5);

    // four lanes on one bank of one quadrant, one word a phase: every lane drops
    for (int i = 0; i < words; i++) begin
      @(posedge scan_clk);
      #1.5;
      for (int lane = 0; lane < 4; lane++) begin
        lane_valid[lane] = 1'b1;
        lane_data[lane] = event_word(64 + 4 * (i % 8), lane, pairs_of(8'h0F, 8'h00));
      end
    end
    @(posedge scan_clk);
    #1.5;
    lane_valid = '0;
    repeat (100) @(posedge scan_clk);
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      tester_register_access(1'b0, REG_DROP_COUNT + lane, '0, value);
      drops[lane] = value;
      total += drops[lane];
      if (drops[lane] < 1 || drops[lane] > words - LANE_WORDS_HELD) begin
        fail($sformatf("lane %0d dropped %0d of %0d words in capture mode", lane, drops[lane], words));
      end
    end
    // the quadrant takes at most one event a phase
    if (total < 4 * words - 4 * LANE_WORDS_HELD - words) begin
      fail($sformatf("%0d of %0d words dropped in capture mode", total, 4 * words));
    end
    $display("capture: %0d of %0d words dropped", total, 4 * words);
  endtask

  // each burst puts all four lanes on one quadrant for longer than a frame: lanes 0 and 1 keep
  // one bank at its limit and lanes 2 and 3 fill the cycles between, so the window readout
  // leaves writes waiting in a full write buffer for later reads of their words; within a burst
  // every word has one lane, and every event unique pixels, so a lost or stale merge leaves a
  // word that never legally existed
  task automatic run_hazards();
    int bursts;
    bursts = 16;
    void'($value$plusargs("hazard_bursts=%d", bursts));
    watchdog_ns = 60000.0 + bursts * 1200.0;
    reset_all();
    configure(65535, 65535, 16, 3);
    model.history_depth = 400;
    check_content = 1'b1;
    positions_from_model = 1'b1;
    for (int burst_number = 0; burst_number < bursts; burst_number++) begin
      int q;
      q = burst_number % 4;
      for (int round = 0; round < 6; round++) begin
        for (int step = 0; step < 32; step++) begin
          for (int lane = 0; lane < 4; lane++) begin
            int bank;
            int row;
            int group;
            bit [7:0] on;
            bank = ((burst_number / 4) + (lane < 2 ? 0 : lane - 1)) % 4;
            row = 8 * ((round + burst_number) % 4);

            // two words and their halves, one word's halves, one half, four rows
            case (round % 4)
              0: group = 2 * (step & 1) + ((step >> 1) & 1);
              1: group = step & 1;
              2: group = (step >> 2) & 1;
              default: begin
                row = 8 * ((step >> 1) & 3);
                group = 2 * ((step >> 3) & 1) + (step & 1);
              end
            endcase
            row += 224 * (q >> 1) + 4 * (lane & 1) + bank;
            group += 28 * (q & 1);
            on = 8'(step * 37 + lane * 11 + burst_number * 101 + round * 53);
            if (lane < 2 || step % 2 == lane % 2) begin
              source.send(lane, event_word(row, group, pairs_of(on, ~on & 8'(step * 91 + round + 5))));
            end else begin
              source.send_idle(lane, 1);
            end
          end
        end
        for (int lane = 0; lane < 4; lane++) begin
          source.send_idle(lane, 8);
        end
      end

      // quiet, so that a word that another lane writes in a later burst keeps its order
      for (int lane = 0; lane < 4; lane++) begin
        source.send_idle(lane, 32);
      end
    end
    lanes_drain();
    wait_frames(2);
    shared_hazards();
    pooled_hazards();
    expect_no_drops();
    checker_drain();
    decaying_pooled_hazards();
    expect_no_drops();
  endtask

  // all four lanes on the same words of one bank near its limit, so that events on one word
  // meet at every spacing; each lane owns two pixels of each half, so the final words do not
  // depend on how the lanes interleave, and only they are compared
  task automatic shared_hazards();
    check_content = 1'b0;
    for (int burst_number = 0; burst_number < 16; burst_number++) begin
      int q;
      int bank;
      q = burst_number % 4;
      bank = (burst_number / 4 + q) % 4;
      for (int round = 0; round < 6; round++) begin
        for (int step = 0; step < 32; step++) begin
          for (int lane = 0; lane < 4; lane++) begin
            bit [31:0] hash;
            int row;
            int group;
            bit [7:0] mask;
            bit [7:0] on;
            hash = (((burst_number * 6 + round) * 32 + step) * 4 + lane) * 32'h9E37_79B1;
            hash = hash ^ (hash >> 13);
            hash = hash * 32'h85EB_CA6B;
            hash = hash ^ (hash >> 16);
            row = 4 * hash[2:0] + (hash[5:4] == 0 ? hash[7:6] : bank);
            group = hash[9:8];
            mask = 8'h11 << lane;
            on = hash[23:16] & mask;
            if (hash[14:12] < 5) begin
              source.send(lane, event_word(224 * (q >> 1) + row, 28 * (q & 1) + group,
                                           pairs_of(on, ~hash[23:16] & mask)));
            end else begin
              source.send_idle(lane, 1);
            end
          end
        end
        for (int lane = 0; lane < 4; lane++) begin
          source.send_idle(lane, 8);
        end
      end
    end
    lanes_drain();
    core_cycles(int'(model.settle_cycles));
    wait_frames(2);
    check_content = 1'b1;
    wait_frames(2);
  endtask

  // the cell pairs again with one epoch a tick and bursts early in each tick, so that the first
  // update of a tick decays the word and the updates behind it must take the decayed word; the
  // epoch is then frozen, and every quadrant saw the same sequence
  task automatic decaying_pooled_hazards();
    int first;
    int ticks;
    int top;
    first = 2;
    ticks = 16;
    reset_all();
    watchdog_ns = $realtime + ticks * 256.0 + 30000.0;
    configure(0, 65535, 16, 3);
    check_content = 1'b1;
    positions_from_model = 1'b1;
    for (int tick = first; tick < first + ticks; tick++) begin
      wait_until_cycle(tick_reference + longint'(tick) * tick_length + tick_length / 16);
      model.epoch = tick;
      for (int n = 0; n < 24; n++) begin
        for (int lane = 0; lane < 4; lane++) begin
          int q;
          int step;
          int row;
          if (tick % 2 == 0) begin
            q = (lane + n) % 4;
            step = n;
            row = 72 + n % 4;
          end else begin
            q = n / 6;
            step = n % 6;
            row = 72 + lane;
          end
          source.send(lane, event_word(128 * (q >> 1) + row, 16 * (q & 1) + 8 + (step % 3 == 2 ? 1 : 0),
                                       step % 5 == 4 ? 16'h0000 : pairs_of(8'hFF, 8'h00)));
        end
      end

      // events without pixels on the even cell of one quadrant, back to back across the end of
      // the tick, one lane cycle later on each visit to the quadrant: an update right behind the
      // epoch step must halve the word that the one ahead of it wrote, and without increments
      // the counts do not depend on the side of the step an event falls on
      wait_until_cycle(tick_reference + longint'(tick + 1) * tick_length - 112);
      for (int lane = 0; lane < 4; lane++) begin
        source.send_idle(lane, (tick - first) / 4);
      end
      for (int n = 0; n < 24; n++) begin
        for (int lane = 0; lane < 4; lane++) begin
          int q;
          q = (tick - first) % 4;
          source.send(lane, event_word(128 * (q >> 1) + 72 + lane, 16 * (q & 1) + 8, 16'h0000));
        end
      end
    end

    wait_until_cycle(tick_reference + longint'(first + ticks) * tick_length + tick_length / 4);
    register_write(REG_HALF_LIFE, 65535);
    model.epoch = first + ticks;
    lanes_drain();
    core_cycles(int'(model.settle_cycles));
    // frames gathered before the last decay must pass before the threshold comes down
    wait_frames(3);
    model.gather();
    model.compute_saliency();
    top = model.saliency[9][8];
    for (int q = 1; q < 4; q++) begin
      if (model.saliency[16 * (q >> 1) + 9][16 * (q & 1) + 8] != top) begin
        fail($sformatf("the model's saliency of the pair in quadrant %0d is %0d, the stimulus was made for %0d", q,
                       model.saliency[16 * (q >> 1) + 9][16 * (q & 1) + 8], top));
      end
    end
    $display("decaying pairs: counts %0d and %0d, saliency %0d", model.map[9][8], model.map[9][9], top);
    probe_threshold(top + 1, 0);
    probe_threshold(top, 4);
  endtask

  // four lanes on one cell pair for longer than a frame, quadrant after quadrant, so that one
  // regfile word is updated nearly every cycle and its export meets the updates; every event
  // counts 8, so the four even cells tie and win at their saliency and not one above it
  task automatic pooled_hazards();
    int blocks;
    int even_count;
    int odd_count;
    int top;
    blocks = 32;
    even_count = 8 * 4 * 4 * blocks;
    odd_count = 8 * 4 * 2 * blocks;
    for (int q = 0; q < 4; q++) begin
      for (int n = 0; n < 8 * blocks; n++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (n % 8 < 6) begin
            source.send(lane, event_word(128 * (q >> 1) + 72 + lane, 16 * (q & 1) + 8 + (n % 3 == 2 ? 1 : 0),
                                         pairs_of(8'hFF, 8'h00)));
          end else begin
            source.send_idle(lane, 1);
          end
        end
      end
    end
    lanes_drain();
    core_cycles(int'(model.settle_cycles));
    model.gather();
    model.compute_saliency();
    top = model.saliency[9][8];
    for (int q = 0; q < 4; q++) begin
      int y;
      int x;
      y = 16 * (q >> 1) + 9;
      x = 16 * (q & 1) + 8;
      if (model.map[y][x] != even_count || model.map[y][x + 1] != odd_count || model.saliency[y][x] != top) begin
        fail($sformatf("the model holds %0d and %0d in cells (%0d,%0d) and (%0d,%0d), saliency %0d; the stimulus was made for %0d and %0d, saliency %0d",
                       model.map[y][x], model.map[y][x + 1], y, x, y, x + 1, model.saliency[y][x],
                       even_count, odd_count, top));
      end
    end
    probe_threshold(top + 1, 0);
    probe_threshold(top, 4);
    for (int k = 0; k < 4; k++) begin
      if (model.winner_y[k] != 16 * (k >> 1) + 9 || model.winner_x[k] != 16 * (k & 1) + 8) begin
        fail($sformatf("the model's winner %0d is (%0d,%0d), the stimulus was made for the cell pairs", k,
                       model.winner_y[k], model.winner_x[k]));
      end
    end
  endtask

  // a new threshold, then the frames settle on the model's winners
  task automatic probe_threshold(int threshold, int expected_winners);
    settled_window = '{default: 1'b0};
    register_write(REG_SAL_THRESHOLD, threshold);
    wait_frames(3);
    model.frame();
    if (model.winners != expected_winners) begin
      fail($sformatf("the model picks %0d winners at threshold %0d, the stimulus was made for %0d", model.winners,
                     threshold, expected_winners));
    end
    model_frame_from = frame_index + 2;
    settled_window = '{default: 1'b1};
    wait_frames(3);
    check_positions_now();
  endtask

  // one cell past the 16-bit count: it wins at the highest threshold only if both its count and
  // its saliency saturate; four lanes at full rate on one quadrant also make its export wait
  task automatic run_saturation();
    watchdog_ns = 60000.0;
    reset_all();
    configure(65535, 65535, 16, 3);
    check_content = 1'b1;
    read_positions = 1'b1;
    positions_from_model = 1'b1;
    for (int i = 0; i < 2600; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        source.send(lane, event_word(64 + lane + 4 * (i % 2), 10, pairs_of(8'hFF, 8'h00)));
      end
    end
    settled_window[0] = 1'b0;
    settle_and_predict(1);
    check_positions_now();
    checker_drain();
    epoch_carry();
  endtask

  // the epoch passes 1024 with live cells and is then frozen: a decay across the carry must keep
  // the four cells and their windows, so that a weak cell made after the carry never wins
  task automatic epoch_carry();
    int carry;
    int targets [4];
    bit [31:0] position;
    carry = 1024;
    reset_all();
    watchdog_ns = $realtime + (carry + 40) * 256.0 + 20000.0;
    configure(0, 2, 16, 3);
    check_content = 1'b1;
    read_positions = 1'b0;
    positions_from_model = 1'b1;

    // quiet ticks; the model's time must not fall a wrap behind
    for (int tick = 64; tick < carry - 12; tick += 64) begin
      wait_until_cycle(tick_reference + longint'(tick) * tick_length);
      model.advance(tick);
    end
    wait_until_cycle(tick_reference + longint'(carry - 12) * tick_length);
    model.advance(carry - 12);

    // nine ticks of events on one cell of each quadrant, one lane a row, ending three ticks
    // before the carry
    settled_window = '{default: 1'b0};
    positions_from_model = 1'b0;
    read_positions = 1'b1;
    for (int n = 0; n < 9 * tick_length / 4; n++) begin
      for (int lane = 0; lane < 4; lane++) begin
        int q;
        q = (lane + n) % 4;
        source.send(lane, event_word(128 * (q >> 1) + 40 + lane, 16 * (q & 1) + 6, pairs_of(8'hFF, 8'h00)));
      end
    end
    lanes_drain();

    // the epoch stops a tick or two after the carry
    wait_until_cycle(tick_reference + longint'(carry + 1) * tick_length);
    register_write(REG_HALF_LIFE, 65535);
    source.send(0, event_word(100, 12, pairs_of(8'h03, 8'h00)));
    lanes_drain();
    wait_frames(4);
    checker_drain();
    for (int q = 0; q < 4; q++) begin
      targets[q] = {8'(16 * ((16 * (q & 1) + 6 - 2) >> 1)), 8'(8 * (16 * (q >> 1) + 5 - 2))};
    end
    for (int k = 0; k < 4; k++) begin
      bit found;
      register_read(REG_WIN_POS + k, position);
      found = 1'b0;
      foreach (targets[q]) begin
        if (position == targets[q]) begin
          found = 1'b1;
          targets[q] = -1;
        end
      end
      if (!found) begin
        fail($sformatf("WIN_POS_%0d is 0x%08h after the epoch carry, not the window of one of the four cells", k, position));
      end
    end
  endtask

  // drop counters: exact counts with the dispatcher held by BIST mode, then an overloaded quadrant
  task automatic run_drops();
    int drops [4];
    int earlier [4];
    int words [4] = '{20, 23, 31, 52};
    watchdog_ns = 50000.0;
    mbist_mode = 1'b1;
    reset_all();
    register_check(REG_ID, ID_VALUE);
    core_cycles(50);
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < words[lane]; i++) begin
        source.send(lane, event_word(64 + i, 8 * lane, pairs_of(8'hFF, 8'h00)), 1'b0);
      end
    end
    lanes_drain();
    core_cycles(100);
    read_drops(drops);
    for (int lane = 0; lane < 4; lane++) begin
      expect_equal($sformatf("DROP_COUNT_%0d with the dispatcher held", lane), drops[lane],
                   words[lane] - LANE_WORDS_HELD);
    end

    // the held words go with a core reset; the counters stay
    rst_core_n = 1'b0;
    core_cycles(10);
    mbist_mode = 1'b0;
    core_cycles(10);
    rst_core_n = 1'b1;
    core_release_cycle = cycle_now();
    model_core_reset(core_release_cycle);
    configure(65535, 65535, 8, 3);
    read_drops(earlier);
    for (int lane = 0; lane < 4; lane++) begin
      expect_equal($sformatf("DROP_COUNT_%0d after the core reset", lane), earlier[lane], words[lane] - LANE_WORDS_HELD);
    end

    // four lanes on one bank of one quadrant: more than it takes, so every lane drops
    check_content = 1'b1;
    positions_from_model = 1'b1;
    source.send_block(0, 7, 0, 3, 8'hE7, 8'h00);
    lanes_drain();
    for (int i = 0; i < 300; i++) begin
      for (int lane = 0; lane < 4; lane++) begin
        source.send(lane, event_word(40 + 4 * (i % 16), 4 * lane + i % 4, pairs_of(8'($urandom), 8'h00)), 1'b0);
      end
    end
    lanes_drain();
    core_cycles(400);
    read_drops(drops);
    begin
      int total;
      total = 0;
      for (int lane = 0; lane < 4; lane++) begin
        drops[lane] -= earlier[lane];
        total += drops[lane];
        if (drops[lane] <= 0) begin
          fail($sformatf("lane %0d dropped nothing while its quadrant was overloaded", lane));
        end
      end
      // the quadrant takes at least one event every four cycles of the 1200
      if (total > 1200 - 300) begin
        fail($sformatf("%0d of 1200 words dropped", total));
      end
      $display("overload: %0d of 1200 words dropped", total);
    end
    source.send_block(0, 7, 28, 31, 8'h7E, 8'h00);
    wait_frames(2);

    // a sensor reset clears the counters
    checker_drain();
    @(posedge clk_sensor);
    #1.1;
    rst_sensor_n = 1'b0;
    repeat (4) @(posedge clk_sensor);
    #2.3;
    rst_sensor_n = 1'b1;
    repeat (20) @(posedge clk_sensor);
    core_cycles(100);
    read_drops(drops);
    for (int lane = 0; lane < 4; lane++) begin
      expect_equal($sformatf("DROP_COUNT_%0d after the sensor reset", lane), drops[lane], 0);
    end
  endtask

endmodule
