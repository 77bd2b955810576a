`timescale 1ns/1ps

module lane_reopen_tb;

  localparam int REG_ID = 'h00;
  localparam int REG_DROP_COUNT = 'h08;
  localparam bit [31:0] ID_VALUE = 32'h4c53_0001;
  localparam int CLEAR_END_EDGE = 260;
  localparam int BURST_EDGE = 300;
  localparam int BURST_WORDS = 8;
  localparam int BURST_SPACING = 4;
  localparam int SETTLE_CYCLES = 200;
  localparam int PROBE_WRITES = 2;
  localparam int PROBE_LIMIT_EDGE = 220;
  localparam int ACK_LIMIT_CYCLES = 3000;
  localparam int FIRST_SAMPLE_EARLIEST = 6;
  localparam int FIRST_SAMPLE_LATEST = 9;
  localparam int SHORTEST_LENGTH = 30;
  localparam int LONGEST_LENGTH = 60;
  localparam real REG_PERIOD_NS = 10.0;
  localparam real CORE_ORIGIN_NS = 0.29;
  localparam real SENSOR_ORIGIN_NS = 0.91;
  localparam real REG_ORIGIN_NS = 2.57;
  localparam real EDGE_MARGIN_NS = 0.06;

  // clocks
  real core_period = 0.909;
  real sensor_period = 6.0;
  logic clk_core = 1'b0;
  logic clk_sensor = 1'b0;
  logic clk_reg = 1'b0;

  // edges are scheduled on absolute times, so that a period such as 0.909 ns is not rounded to 1 ps
  // on every half cycle
  initial begin
    longint n;
    void'($value$plusargs("period_ns=%f", core_period));
    n = 0;
    #(CORE_ORIGIN_NS);
    forever begin
      clk_core = 1'b1;
      #(CORE_ORIGIN_NS + (n + 0.5) * core_period - $realtime);
      clk_core = 1'b0;
      n++;
      #(CORE_ORIGIN_NS + n * core_period - $realtime);
    end
  end

  initial begin
    longint n;
    void'($value$plusargs("sensor_ns=%f", sensor_period));
    n = 0;
    #(SENSOR_ORIGIN_NS);
    forever begin
      clk_sensor = 1'b1;
      #(SENSOR_ORIGIN_NS + (n + 0.5) * sensor_period - $realtime);
      clk_sensor = 1'b0;
      n++;
      #(SENSOR_ORIGIN_NS + n * sensor_period - $realtime);
    end
  end

  initial begin
    #(REG_ORIGIN_NS);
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
    .m_axis_tready (1'b1),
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

  string test_name = "pulse";
  string round_name = "power-up";
  int errors = 0;
  int checks = 0;
  int resets_done = 0;
  int resets_failed = 0;
  real watchdog_ns = 10000.0;

  // reporting
  function automatic void fail(string text);
    errors++;
    $display("MISMATCH %s %s: %s, at %0.3f ns", test_name, round_name, text, $realtime);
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

  // edge counts
  longint core_edges = 0;
  longint sensor_edges = 0;

  always @(posedge clk_core) begin
    core_edges++;
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_core_edge(longint edge_number);
    while (core_edges < edge_number) begin
      @(posedge clk_core);
    end
  endtask

  // register port
  task automatic register_access(bit write, int address, bit [31:0] data, output bit [31:0] result);
    longint limit;
    bit acked;
    @(negedge clk_reg);
    while (reg_ack === 1'b1) begin
      @(negedge clk_reg);
    end
    reg_write = write;
    reg_addr = address[7:0];
    reg_wdata = data;
    reg_req = 1'b1;

    limit = core_edges + ACK_LIMIT_CYCLES;
    acked = 1'b0;
    while (core_edges < limit) begin
      @(posedge clk_reg);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        break;
      end
    end
    check(acked, $sformatf("no reg_ack for address 0x%02h within %0d core cycles", address, ACK_LIMIT_CYCLES));
    result = reg_rdata;

    @(negedge clk_reg);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
    end
  endtask

  task automatic read_drop_counts(output int counts [4]);
    bit [31:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      register_access(1'b0, REG_DROP_COUNT + lane, '0, value);
      counts[lane] = value[15:0];
    end
  endtask

  // lane words
  // a word carries its lane, kind and serial number in its polarity pairs, so that a word seen at a
  // quadrant's event port tells which lane sent it
  typedef struct {
    bit [28:0] data;
    bit probe;
  } sent_t;

  sent_t sent [4][$];
  bit [28:0] arrived [4][$];
  int serial [4] = '{default: 0};

  function automatic bit [28:0] lane_word(int lane, bit probe, int number);
    bit [1:0] quadrant;
    bit [6:0] row;
    bit [3:0] group;
    bit [15:0] pairs;
    quadrant = 2'(lane + number);
    row = 7'(number * 5 + lane * 32);
    group = 4'(number / 3 + lane);
    pairs = {2'(lane), probe, 13'(number)};
    return {quadrant[1], row, quadrant[0], group, pairs};
  endfunction

  // lane driver
  bit released = 1'b0;
  bit [3:0] probe_on = '0;
  bit burst_on = 1'b0;
  int burst_tick = 0;
  int burst_sent = 0;
  longint rise_core_edge = 0;
  int writes_after_rise [4] = '{default: 0};

  always @(negedge clk_sensor) begin
    bit burst_due;
    if (released) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (writes_after_rise[lane] >= PROBE_WRITES || core_edges >= rise_core_edge + PROBE_LIMIT_EDGE) begin
          probe_on[lane] = 1'b0;
        end
      end
    end
    burst_due = burst_on && burst_tick % BURST_SPACING == 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (probe_on[lane] || burst_due) begin
        bit [28:0] word;
        word = lane_word(lane, probe_on[lane], serial[lane]);
        serial[lane]++;
        sent[lane].push_back('{word, probe_on[lane]});
        lane_valid[lane] <= 1'b1;
        lane_data[lane] <= {3'b000, word};
      end else begin
        lane_valid[lane] <= 1'b0;
        lane_data[lane] <= '0;
      end
    end
    if (burst_due) begin
      burst_sent++;
    end
    if (burst_on) begin
      burst_tick++;
      if (burst_sent == BURST_WORDS) begin
        burst_on = 1'b0;
      end
    end
  end

  task automatic send_burst();
    @(negedge clk_sensor);
    burst_tick = 0;
    burst_sent = 0;
    burst_on = 1'b1;
    while (burst_on) begin
      @(negedge clk_sensor);
    end
    @(negedge clk_sensor);
  endtask

  // words taken, seen at the quadrants' event ports
  logic [3:0] event_valid;
  logic [26:0] event_data [4];

  assign event_valid = {dut.u_quadrant3.evt_valid, dut.u_quadrant2.evt_valid, dut.u_quadrant1.evt_valid,
                        dut.u_quadrant0.evt_valid};
  assign event_data[0] = dut.u_quadrant0.evt_data;
  assign event_data[1] = dut.u_quadrant1.evt_data;
  assign event_data[2] = dut.u_quadrant2.evt_data;
  assign event_data[3] = dut.u_quadrant3.evt_data;

  always @(negedge clk_core) begin
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      if (event_valid[quadrant] === 1'b1) begin
        bit [1:0] q;
        bit [26:0] local_event;
        q = 2'(quadrant);
        local_event = event_data[quadrant];
        arrived[local_event[15:14]].push_back({q[1], local_event[26:20], q[0], local_event[19:16],
                                               local_event[15:0]});
      end
    end
  end

  // first words written into the lane FIFOs after a release
  // the write strobe is sampled half a sensor cycle ahead of the edge that uses it, so that the edge
  // counted is the one that writes the word
  logic [3:0] fifo_write;
  logic [3:0] write_pending = '0;
  real rise_ns = 0.0;
  longint rise_sensor_edge = 0;
  longint edge7_sensor_edge = -1;
  real first_write_ns [4];
  longint first_write_edge [4];

  assign fifo_write = {dut.u_lane_fifo3.write, dut.u_lane_fifo2.write, dut.u_lane_fifo1.write,
                       dut.u_lane_fifo0.write};

  always @(negedge clk_sensor) begin
    write_pending <= fifo_write;
  end

  always @(posedge clk_sensor) begin
    sensor_edges++;
    for (int lane = 0; lane < 4; lane++) begin
      if (released && write_pending[lane] === 1'b1) begin
        writes_after_rise[lane]++;
        if (first_write_edge[lane] < 0) begin
          first_write_ns[lane] = $realtime;
          first_write_edge[lane] = sensor_edges;
        end
      end
    end
  end

  always @(posedge clk_core) begin
    if (released && core_edges == rise_core_edge + 7) begin
      edge7_sensor_edge = sensor_edges;
    end
  end

  // release figures over the probed resets
  int release_count = 0;
  int release_cycles_min = 0;
  int release_cycles_max = 0;
  real release_ns_min = 0.0;
  real release_ns_max = 0.0;
  int after_edge7_min = 0;
  int after_edge7_max = 0;
  int outside_window = 0;
  int release_bounds = 0;

  function automatic void note_release(int cycles, real delay_ns, int after_edge7);
    if (release_count == 0 || cycles < release_cycles_min) release_cycles_min = cycles;
    if (release_count == 0 || cycles > release_cycles_max) release_cycles_max = cycles;
    if (release_count == 0 || delay_ns < release_ns_min) release_ns_min = delay_ns;
    if (release_count == 0 || delay_ns > release_ns_max) release_ns_max = delay_ns;
    if (release_count == 0 || after_edge7 < after_edge7_min) after_edge7_min = after_edge7;
    if (release_count == 0 || after_edge7 > after_edge7_max) after_edge7_max = after_edge7;
    if (cycles - 1 < FIRST_SAMPLE_EARLIEST || cycles - 1 > FIRST_SAMPLE_LATEST) outside_window++;
    release_count++;
  endfunction

  // checks of one round
  // words missing ahead of the first word taken were sampled before the lanes saw the release and must
  // be counted, every later word must reach its quadrant in order, and the count must rise by no more
  task automatic check_round(inout int counts [4], input bit probed);
    int counts_after [4];
    int cycles [4];
    int after_edge7 [4];
    int dropped [4];
    int failures;
    failures = errors;
    cycles = '{default: -1};
    after_edge7 = '{default: -1};
    dropped = '{default: 0};
    read_drop_counts(counts_after);

    for (int lane = 0; lane < 4; lane++) begin
      int position;
      int leading;
      int lost_probe;
      int lost_burst;
      int stray;
      int rise;
      bit taken;
      position = 0;
      leading = 0;
      lost_probe = 0;
      lost_burst = 0;
      stray = 0;
      taken = 1'b0;

      for (int i = 0; i < arrived[lane].size(); i++) begin
        int found;
        found = -1;
        for (int j = position; j < sent[lane].size(); j++) begin
          if (sent[lane][j].data == arrived[lane][i]) begin
            found = j;
            break;
          end
        end
        if (found < 0) begin
          stray++;
        end else begin
          for (int j = position; j < found; j++) begin
            if (!taken && sent[lane][j].probe) begin
              leading++;
            end else if (sent[lane][j].probe) begin
              lost_probe++;
            end else begin
              lost_burst++;
            end
          end
          taken = 1'b1;
          position = found + 1;
        end
      end
      for (int j = position; j < sent[lane].size(); j++) begin
        if (!taken && sent[lane][j].probe) begin
          leading++;
        end else if (sent[lane][j].probe) begin
          lost_probe++;
        end else begin
          lost_burst++;
        end
      end

      rise = (counts_after[lane] - counts[lane]) & 'hffff;
      check(lost_burst == 0, $sformatf("lane %0d: %0d of %0d words sent after the SRAM clear not taken", lane,
                                       lost_burst, BURST_WORDS));
      check(rise == leading, $sformatf("lane %0d: DROP_COUNT_%0d rose by %0d, %s", lane, lane, rise,
                                       $sformatf("expected %0d (words missing ahead of the first word taken)", leading)));
      check(lost_probe == 0, $sformatf("lane %0d: %0d words lost after the first word taken", lane, lost_probe));
      check(stray == 0, $sformatf("lane %0d: %0d words at the quadrants out of order, repeated or never sent",
                                  lane, stray));
      if (probed) begin
        check(first_write_edge[lane] >= 0 && first_write_ns[lane] - rise_ns < CLEAR_END_EDGE * core_period,
              $sformatf("lane %0d: no word written into the FIFO before the SRAM clear ended", lane));
        if (first_write_edge[lane] >= 0) begin
          cycles[lane] = int'(first_write_edge[lane] - rise_sensor_edge);
          after_edge7[lane] = int'(first_write_edge[lane] - 1 - edge7_sensor_edge);
          dropped[lane] = leading;
          if (leading > 0) begin
            note_release(cycles[lane], first_write_ns[lane] - rise_ns, after_edge7[lane]);
            check(cycles[lane] - 1 >= FIRST_SAMPLE_EARLIEST && cycles[lane] - 1 <= FIRST_SAMPLE_LATEST,
                  $sformatf("lane %0d: first word taken sampled at clk_sensor edge %0d after the rise, %s", lane,
                            cycles[lane] - 1, $sformatf("outside %0d to %0d", FIRST_SAMPLE_EARLIEST,
                                                        FIRST_SAMPLE_LATEST)));
          end else begin
            release_bounds++;
          end
        end
      end
    end

    if (probed) begin
      $display("[%0.3f ns] %s %s: first write %0d %0d %0d %0d clk_sensor edges after the rise (%s), %s", $realtime,
               test_name, round_name, cycles[0], cycles[1], cycles[2], cycles[3],
               $sformatf("%0.3f %0.3f %0.3f %0.3f ns", first_write_ns[0] - rise_ns, first_write_ns[1] - rise_ns,
                         first_write_ns[2] - rise_ns, first_write_ns[3] - rise_ns),
               $sformatf("word sampled at edge %0d %0d %0d %0d after clk_core edge 7, %0d %0d %0d %0d dropped ahead",
                         after_edge7[0], after_edge7[1], after_edge7[2], after_edge7[3], dropped[0], dropped[1],
                         dropped[2], dropped[3]));
    end

    counts = counts_after;
    if (errors != failures) begin
      resets_failed++;
    end
  endtask

  task automatic clear_round();
    for (int lane = 0; lane < 4; lane++) begin
      sent[lane].delete();
      arrived[lane].delete();
      first_write_edge[lane] = -1;
      first_write_ns[lane] = 0.0;
      writes_after_rise[lane] = 0;
    end
  endtask

  // clock phases
  function automatic real core_offset(real time_ns);
    real cycles;
    cycles = (time_ns - CORE_ORIGIN_NS) / core_period;
    return (cycles - $floor(cycles)) * core_period;
  endfunction

  function automatic real sensor_offset(real time_ns);
    real cycles;
    cycles = (time_ns - SENSOR_ORIGIN_NS) / sensor_period;
    return (cycles - $floor(cycles)) * sensor_period;
  endfunction

  // the core phase at a sensor edge moves from cycle to cycle, so the time returned lies phase_ns after
  // the one of the next 64 sensor edges that brings it nearest to offset_ns after a core edge
  function automatic real place(real earliest_ns, real phase_ns, real offset_ns, real tolerance_ns);
    real first;
    real best_ns;
    real best_error;
    first = $ceil((earliest_ns - SENSOR_ORIGIN_NS) / sensor_period);
    best_ns = 0.0;
    best_error = 2.0 * core_period;
    for (int j = 0; j < 64; j++) begin
      real candidate;
      real error;
      candidate = SENSOR_ORIGIN_NS + (first + j) * sensor_period + phase_ns;
      error = core_offset(candidate) - offset_ns;
      error = error < 0.0 ? -error : error;
      if (error < best_error) begin
        best_ns = candidate;
        best_error = error;
      end
      if (error <= tolerance_ns) begin
        break;
      end
    end

    // never within the margin of a core edge
    if (core_offset(best_ns) < EDGE_MARGIN_NS) begin
      best_ns += EDGE_MARGIN_NS - core_offset(best_ns);
    end else if (core_offset(best_ns) > core_period - EDGE_MARGIN_NS) begin
      best_ns += core_period - core_offset(best_ns) + EDGE_MARGIN_NS;
    end
    return best_ns;
  endfunction

  // one core reset, then the SRAM clear and a burst on every lane
  // a pulse is placed by its fall and a long reset by its rise, on a grid of sensor phases and core
  // offsets, and the length of a long reset is varied as well
  task automatic reset_round(int index, int phases, int offsets, bit probed, inout int counts [4]);
    int length;
    real phase_ns;
    real offset_ns;
    real tolerance_ns;
    real fall_ns;
    real width_ns;
    real fraction;
    string shape;

    // the counts saturate at 0xffff, so they are cleared long before
    for (int lane = 0; lane < 4; lane++) begin
      if (counts[lane] >= 'h8000) begin
        bit [31:0] unused;
        register_access(1'b1, REG_DROP_COUNT + lane, '0, unused);
        register_access(1'b0, REG_DROP_COUNT + lane, '0, unused);
        counts[lane] = unused[15:0];
      end
    end

    phase_ns = (index % phases + 0.5) * sensor_period / phases;
    tolerance_ns = (core_period - 2.0 * EDGE_MARGIN_NS) / (2.0 * offsets);
    offset_ns = EDGE_MARGIN_NS + (2 * ((index / phases) % offsets) + 1) * tolerance_ns;
    clear_round();

    if (test_name == "pulse") begin
      length = 0;
      fall_ns = place($realtime + sensor_period, phase_ns, offset_ns, tolerance_ns);
      fraction = 0.2 + 0.75 * ((index * 3) % 7) / 6.0;
      width_ns = fraction * (core_period - EDGE_MARGIN_NS - core_offset(fall_ns));
      if (width_ns < 0.02) begin
        width_ns = 0.02;
      end
      shape = $sformatf("width %0.3f ns", width_ns);
    end else begin
      length = SHORTEST_LENGTH + (index * 13) % (LONGEST_LENGTH - SHORTEST_LENGTH + 1);
      width_ns = length * core_period;
      fall_ns = place($realtime + sensor_period + width_ns, phase_ns, offset_ns, tolerance_ns) - width_ns;
      shape = $sformatf("%0d core cycles", length);
    end
    round_name = $sformatf("reset %0d (%s, fall %0.3f and rise %0.3f ns after a clk_sensor edge, %s)%s", index,
                           shape, sensor_offset(fall_ns), sensor_offset(fall_ns + width_ns),
                           $sformatf("%0.3f ns after a clk_core edge", core_offset(fall_ns)),
                           probed ? " probed" : "");

    #(fall_ns - $realtime);
    rst_core_n = 1'b0;

    // a long reset gets probe words from the second sensor edge after the fall, which must all be counted
    if (probed && length > 0) begin
      @(posedge clk_sensor);
      if ($realtime < fall_ns + width_ns) begin
        probe_on = '1;
      end
    end

    #(fall_ns + width_ns - $realtime);
    rst_core_n = 1'b1;
    rise_ns = $realtime;
    rise_core_edge = core_edges;
    rise_sensor_edge = sensor_edges;
    edge7_sensor_edge = -1;
    released = 1'b1;
    if (probed) begin
      probe_on = '1;
    end

    wait_core_edge(rise_core_edge + BURST_EDGE);
    if (probe_on != '0) begin
      fail($sformatf("probe words still sent at core edge %0d of the release", BURST_EDGE));
      probe_on = '0;
    end
    send_burst();
    core_cycles(SETTLE_CYCLES);
    released = 1'b0;

    check_round(counts, probed);
    resets_done++;
  endtask

  // power-up, then one burst, so that the checks are seen to pass before any core reset
  task automatic power_up(output int counts [4]);
    bit [31:0] value;
    rst_core_n = 1'b0;
    rst_sensor_n = 1'b0;
    rst_reg_n = 1'b0;
    #53.0;
    rst_core_n = 1'b1;
    #5.9;
    rst_reg_n = 1'b1;
    register_access(1'b0, REG_ID, '0, value);
    check(value == ID_VALUE, $sformatf("ID reads 0x%08h", value));
    #4.7;
    rst_sensor_n = 1'b1;
    repeat (6) @(posedge clk_sensor);

    clear_round();
    counts = '{default: 0};
    send_burst();
    core_cycles(SETTLE_CYCLES);
    check_round(counts, 1'b0);
  endtask

  initial begin
    int phases;
    int offsets;
    int sweeps;
    int counts [4];
    real round_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("sensor_ns=%f", sensor_period));
    phases = 48;
    offsets = 4;
    sweeps = 2;
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("offsets=%d", offsets));
    void'($value$plusargs("sweeps=%d", sweeps));
    round_ns = (BURST_EDGE + SETTLE_CYCLES + LONGEST_LENGTH) * core_period +
               (BURST_WORDS * BURST_SPACING + 70) * sensor_period + 8.0 * 12.0 * REG_PERIOD_NS;
    watchdog_ns = 5000.0 + 2.0 * (phases * offsets * sweeps + 1) * round_ns;
    $display("%s: clk_core %0.3f ns, clk_sensor %0.3f ns, clk_reg %0.1f ns, %0d sensor phases, %0d core offsets, %s",
             test_name, core_period, sensor_period, REG_PERIOD_NS, phases, offsets,
             $sformatf("%0d sweeps", sweeps));

    if (test_name != "pulse" && test_name != "long") begin
      fail($sformatf("unknown test %s", test_name));
    end else begin
      power_up(counts);

      // even sweeps keep the lanes quiet up to the burst, odd sweeps probe the release
      for (int index = 0; index < phases * offsets * sweeps; index++) begin
        reset_round(index, phases, offsets, (index / (phases * offsets)) % 2 == 1, counts);
      end
    end

    round_name = "end";
    if (checks == 0) begin
      fail("no check ran");
    end
    if (resets_done == 0) begin
      fail("no core reset completed");
    end
    if (release_count > 0) begin
      $display("RELEASE %s: clk_sensor %0.3f ns, clk_core %0.3f ns, %0d first writes: %0d to %0d clk_sensor %s",
               test_name, sensor_period, core_period, release_count, release_cycles_min, release_cycles_max,
               $sformatf("cycles, %0.3f to %0.3f ns after rst_core_n rises; word sampled at clk_sensor edge %0d to %0d %s",
                         release_ns_min, release_ns_max, after_edge7_min, after_edge7_max,
                         $sformatf("after clk_core edge 7, %0d sampled outside edges %0d to %0d after the rise, %s",
                                   outside_window, FIRST_SAMPLE_EARLIEST, FIRST_SAMPLE_LATEST,
                                   $sformatf("%0d with no word dropped ahead", release_bounds))));
    end else begin
      $display("RELEASE %s: clk_sensor %0.3f ns, clk_core %0.3f ns, no first write measured", test_name,
               sensor_period, core_period);
    end
    $display("SUMMARY %s: %0d core resets, %0d failed, %0d checks, %0d errors", test_name, resets_done,
             resets_failed, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%s: %0d errors", test_name, errors);
    end
  end

endmodule
