`timescale 1ns / 1ps

module quadrant_tb;

  import quadrant_model::*;

  localparam int QUEUE_DEPTH = 4;
  localparam int CLEAR_CYCLES = 256;
  localparam int SHORTEST_TICK = 256;
  localparam int GUARD_BEFORE = 32;
  localparam int GUARD_AFTER = 16;
  localparam int UNCERTAIN_CYCLES = 160;
  localparam int EXPORT_LIMIT = 256 + 8 * MAP_WORDS + 32;
  localparam int SLOWEST_LANES = 8;
  localparam int PORT_CYCLES = 4;
  localparam int OFFER_DEPTH = 8;
  localparam int MAX_ERRORS = 20;
  localparam int UNKNOWN_EDGE = -1000;
  localparam int LOAD_CYCLES = 21000;
  localparam int LOAD_READOUT_GAP = 400;
  localparam int SHIFT_CYCLES = 2000;
  localparam int CHAIN_LIMIT = 1200;
  localparam int BIST_DONE_EDGE = 3076;

  typedef struct {
    int row;
    int group;
    bit [15:0] pairs;
    int intended;
    bit untimed;
  } group_event_t;

  typedef struct {
    longint accepted;
    longint freed;
    int row;
    int word;
    int address;
    surface_word_t surface_before;
    map_pair_t map_before;
  } history_t;

  typedef struct {
    int row;
    int rows;
    int word;
    int words;
  } readout_t;

  typedef enum int {
    ROTATING,
    LOCAL,
    RANDOM_BANKS,
    EDGES,
    TWO_BANKS,
    ONE_ROW,
    SATURATE,
    EMPTY
  } stream_kind_t;

  // clock
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // quadrant ports, driven from registers as the top does
  logic         rst_n = 1'b0;
  logic         evt_valid = 1'b0;
  logic [26:0]  evt_data = '0;
  logic         evt_credit;
  logic [6:0]   time_stamp = '0;
  logic [15:0]  time_epoch = '0;
  logic [5:0]   cfg_filter_window = 6'd8;
  logic [2:0]   cfg_decay_shift = 3'd3;
  logic         map_req = 1'b0;
  logic         map_valid;
  logic [31:0]  map_data;
  logic         win_req = 1'b0;
  logic [6:0]   win_row = '0;
  logic [5:0]   win_rows = 6'd1;
  logic [2:0]   win_word = '0;
  logic [1:0]   win_words = 2'd1;
  logic         win_valid;
  logic [127:0] win_data;
  logic         mbist_mode = 1'b0;
  logic         mbist_start = 1'b0;
  logic         mbist_done;
  logic         mbist_fail;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  quadrant dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .evt_valid         (evt_valid),
    .evt_data          (evt_data),
    .evt_credit        (evt_credit),
    .time_stamp        (time_stamp),
    .time_epoch        (time_epoch),
    .cfg_filter_window (cfg_filter_window),
    .cfg_decay_shift   (cfg_decay_shift),
    .map_req           (map_req),
    .map_valid         (map_valid),
    .map_data          (map_data),
    .win_req           (win_req),
    .win_row           (win_row),
    .win_rows          (win_rows),
    .win_word          (win_word),
    .win_words         (win_words),
    .win_valid         (win_valid),
    .win_data          (win_data),
    .mbist_mode        (mbist_mode),
    .mbist_start       (mbist_start),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // output registers of the top
  logic         credit_q = 1'b0;
  logic         map_valid_q = 1'b0;
  logic [31:0]  map_data_q = '0;
  logic         win_valid_q = 1'b0;
  logic [127:0] win_data_q = '0;
  logic         mbist_done_q = 1'b0;
  logic         mbist_fail_q = 1'b0;

  quadrant_reference model;
  string test_name = "workload";
  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  longint watchdog_cycles = 50000;
  bit [31:0] sequence_random = 32'h2545_f491;
  bit [31:0] driver_random = 32'h9e37_79b9;
  bit [31:0] field_random = 32'h7f4a_7c15;

  // requests of the sequence; every variable has one writer
  group_event_t offered[$];
  readout_t readouts[$];
  bit hold_reset = 1'b1;
  bit bist_mode = 1'b0;
  int export_requests = 0;
  int bist_requests = 0;
  int tick_requests = 0;
  int tick_period = 0;
  int credit_delay_max = 0;
  bit [15:0] epoch_target = '0;
  int filter_window = 8;
  int decay_shift = 3;

  // state of the driver
  int offered_taken = 0;
  int edge_state [3] = '{UNKNOWN_EDGE, UNKNOWN_EDGE, UNKNOWN_EDGE};
  int credit_count = 0;
  longint credit_release[$];
  int credits_seen = 0;
  int events_sent = 0;
  int events_total = 0;
  history_t history[$];
  int history_first = 0;
  bit [6:0] stamp = '0;
  bit [15:0] epoch_now = '0;
  int tick_count = 0;
  int ticks_total = 0;
  int since_tick = 1000;
  int ticks_served = 0;
  longint last_send = -1000;
  longint last_timed_send = -1000;
  int export_served = 0;
  bit export_active = 1'b0;
  int export_index = 0;
  longint export_requested = 0;
  bit export_timed = 1'b0;
  bit [15:0] export_epoch = '0;
  longint export_cycles = 0;
  int readout_served = 0;
  bit readout_active = 1'b0;
  readout_t readout_now;
  int readout_index = 0;
  longint readout_requested = 0;
  bit readout_timed = 1'b0;
  longint readout_cycles = 0;
  int bist_served = 0;
  int intended_mismatches = 0;
  int edges_after_shift = 1000;

  // reporting
  function automatic void note(string text);
    $display("[%0d] %s: %s", cycle, test_name, text);
  endfunction

  function automatic void finish_run();
    if (checks == 0) begin
      errors++;
      $error("%s: no check ran", test_name);
    end
    $display("[%0d] %s: %0d checks, %0d errors", cycle, test_name, checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic void fail(string text);
    errors++;
    $error("[%0d] %s: %s", cycle, test_name, text);
    if (errors >= MAX_ERRORS) begin
      $display("[%0d] %s: too many errors", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void abort(string text);
    fail(text);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void check_equal(string what, longint got, longint expected);
    checks++;
    if (got != expected) begin
      fail($sformatf("%s: expected %0d, got %0d", what, expected, got));
    end
  endfunction

  // random numbers of the sequence and of the credit delays, alike in every simulator
  function automatic int random_below(int limit);
    sequence_random ^= sequence_random << 13;
    sequence_random ^= sequence_random >> 17;
    sequence_random ^= sequence_random << 5;
    return int'(sequence_random % limit);
  endfunction

  function automatic int delay_below(int limit);
    driver_random ^= driver_random << 13;
    driver_random ^= driver_random >> 17;
    driver_random ^= driver_random << 5;
    return int'(driver_random % limit);
  endfunction

  // A word read while events run holds every event issued before its read and may hold later ones, so it is
  // compared with the word after each such prefix of events. An event was issued before the read when its
  // credit came back before the request, or UNCERTAIN_CYCLES before the word arrived.
  function automatic bit is_certain(history_t entry, longint requested);
    return entry.freed >= 0 && (entry.freed <= requested || entry.freed < cycle - UNCERTAIN_CYCLES);
  endfunction

  function automatic void check_readout_word(bit [127:0] got);
    int row;
    int word;
    surface_word_t state;
    bit [127:0] expected;
    bit [127:0] newest;
    int tried;
    bit found;
    row = readout_now.row + readout_index / readout_now.words;
    word = readout_now.word + readout_index % readout_now.words;
    state = model.get_word(row, word);
    tried = 0;
    found = 1'b0;
    newest = '0;
    for (int i = history.size() - 1; i >= -1; i--) begin
      if (i >= 0) begin
        if (history[i].row != row || history[i].word != word) begin
          continue;
        end
        if (history[i].accepted >= cycle) begin
          state = history[i].surface_before;
          continue;
        end
      end
      expected = model.patch_of(state);
      if (tried == 0) begin
        newest = expected;
      end
      tried++;
      if (expected == got) begin
        found = 1'b1;
        break;
      end
      if (i < 0 || is_certain(history[i], readout_requested)) begin
        break;
      end
      state = history[i].surface_before;
    end
    checks++;
    if (!found) begin
      fail($sformatf("readout word %0d (row %0d, word %0d): expected %032h, got %032h (%0d candidates)",
                     readout_index, row, word, newest, got, tried));
    end
  endfunction

  function automatic void check_export_word(bit [31:0] got);
    map_pair_t state;
    bit [31:0] expected;
    bit [31:0] newest;
    int tried;
    bit found;
    state = model.get_pair(export_index);
    tried = 0;
    found = 1'b0;
    newest = '0;
    for (int i = history.size() - 1; i >= -1; i--) begin
      if (i >= 0) begin
        if (history[i].address != export_index) begin
          continue;
        end
        if (history[i].accepted >= cycle) begin
          state = history[i].map_before;
          continue;
        end
      end
      expected = map_data_of(state, export_epoch);
      if (tried == 0) begin
        newest = expected;
      end
      tried++;
      if (expected == got) begin
        found = 1'b1;
        break;
      end
      if (i < 0 || is_certain(history[i], export_requested)) begin
        break;
      end
      state = history[i].map_before;
    end
    checks++;
    if (!found) begin
      fail($sformatf("export word %0d at epoch %0d: expected %08h, got %08h (%0d candidates)",
                     export_index, export_epoch, newest, got, tried));
    end
    void'(model.export_word(export_index, export_epoch));
  endfunction

  // Outputs seen at this edge were registered by the quadrant two edges earlier. edge_state is n at the n-th
  // edge after release and 1 - n at the n-th edge in reset. The quadrant registers rst_n like any other input,
  // so its outputs may still change at the first edge in reset.
  // Outputs registered at a shifting edge carry chain data, and those registered at the edge after it come from
  // the quadrant's own reset register, which the shift left at random. Neither is judged, so nothing is read up
  // to the third edge after scan_en falls.
  function automatic void take_outputs();
    int produced;
    int event_number;
    produced = edge_state[2];
    if (edges_after_shift <= 3) begin
      return;
    end

    if (credit_q) begin
      if (produced < 0 && produced != UNKNOWN_EDGE) begin
        fail("credit returned from reset");
      end else if (produced > 0 && produced < CLEAR_CYCLES) begin
        fail($sformatf("credit returned %0d cycles after reset, before the clear ended", produced));
      end else if (produced > 0 && !hold_reset) begin
        credits_seen++;
        if (credits_seen > events_sent + QUEUE_DEPTH) begin
          fail($sformatf("credit %0d returned for %0d events sent", credits_seen, events_sent));
        end else if (credits_seen > QUEUE_DEPTH) begin
          event_number = credits_seen - QUEUE_DEPTH - 1;
          if (event_number >= history_first && event_number - history_first < history.size()) begin
            history[event_number - history_first].freed = cycle;
          end
        end
        credit_release.push_back(cycle + (credit_delay_max > 0 ? delay_below(credit_delay_max + 1) : 0));
      end
    end

    if (map_valid_q) begin
      if ((produced < 0 && produced != UNKNOWN_EDGE) || (produced > 0 && produced < CLEAR_CYCLES)) begin
        fail("export word during reset or clear");
      end else if (produced > 0 && !hold_reset) begin
        if (!export_active) begin
          fail("export word without a request");
        end else begin
          check_export_word(map_data_q);
          export_index++;
          if (export_index == MAP_WORDS) begin
            export_active = 1'b0;
            export_cycles = cycle - export_requested;
            if (export_timed && export_cycles > EXPORT_LIMIT) begin
              fail($sformatf("export took %0d cycles, more than %0d", export_cycles, EXPORT_LIMIT));
            end
          end
        end
      end
    end

    if (win_valid_q) begin
      if ((produced < 0 && produced != UNKNOWN_EDGE) || (produced > 0 && produced < CLEAR_CYCLES)) begin
        fail("readout word during reset or clear");
      end else if (produced > 0 && !hold_reset) begin
        if (!readout_active) begin
          fail("readout word without a request");
        end else begin
          check_readout_word(win_data_q);
          readout_index++;
          if (readout_index == readout_now.rows * readout_now.words) begin
            int limit;
            readout_active = 1'b0;
            readout_cycles = cycle - readout_requested;
            limit = readout_index * 16 / SLOWEST_LANES + 16 + PORT_CYCLES;
            if (readout_timed && readout_cycles > limit) begin
              fail($sformatf("readout of %0d words took %0d cycles, more than %0d", readout_index, readout_cycles,
                             limit));
            end
          end
        end
      end
    end

    if (produced > 0 && !bist_mode && (mbist_done_q || mbist_fail_q)) begin
      fail("BIST done or fail outside BIST mode");
    end
  endfunction

  function automatic void reset_driver();
    offered_taken = offered.size();
    credit_count = 0;
    credit_release.delete();
    credits_seen = 0;
    events_sent = 0;
    history.delete();
    history_first = 0;
    stamp = '0;
    epoch_now = '0;
    tick_count = 0;
    ticks_total = 0;
    since_tick = 1000;
    export_active = 1'b0;
    readout_active = 1'b0;
    model.reset();
  endfunction

  function automatic void send_event(group_event_t item);
    history_t entry;
    int filtered;
    entry.accepted = cycle;
    entry.freed = -1;
    entry.row = item.row;
    entry.word = item.group >> 1;
    entry.address = map_address_of(item.row, item.group);
    entry.surface_before = model.get_word(item.row, item.group >> 1);
    entry.map_before = model.get_pair(entry.address);
    history.push_back(entry);
    filtered = model.apply_event(item.row, item.group, item.pairs, stamp, epoch_now);
    if (item.intended >= 0 && filtered != item.intended) begin
      intended_mismatches++;
      fail($sformatf("model gives %0d filtered pixels for row %0d group %0d pairs %04h, the case intends %0d",
                     filtered, item.row, item.group, item.pairs, item.intended));
    end
    events_sent++;
    events_total++;
    last_send = cycle;
    if (!item.untimed) begin
      last_timed_send = cycle;
    end
    while (history.size() > 0 && history[0].freed >= 0 && history[0].freed < cycle - UNCERTAIN_CYCLES) begin
      void'(history.pop_front());
      history_first++;
    end
  endfunction

  // the top's side of every port
  always @(posedge clk) begin
    bit guard;
    int usable;
    cycle++;
    edge_state[2] = edge_state[1];
    edge_state[1] = edge_state[0];
    if (!rst_n) begin
      edge_state[0] = edge_state[0] > 0 || edge_state[0] == UNKNOWN_EDGE ? 0 : edge_state[0] - 1;
    end else if (edge_state[0] != UNKNOWN_EDGE) begin
      edge_state[0] = edge_state[0] > 0 ? edge_state[0] + 1 : 1;
    end
    if (scan_en) begin
      edges_after_shift = 0;
    end else if (edges_after_shift < 1000) begin
      edges_after_shift++;
    end

    if (cycle > watchdog_cycles) begin
      abort($sformatf("watchdog: run not finished after %0d cycles", watchdog_cycles));
    end

    take_outputs();
    credit_q <= evt_credit;
    map_valid_q <= map_valid;
    map_data_q <= map_data;
    win_valid_q <= win_valid;
    win_data_q <= win_data;
    mbist_done_q <= mbist_done;
    mbist_fail_q <= mbist_fail;

    cfg_filter_window <= filter_window[5:0];
    cfg_decay_shift <= decay_shift[2:0];
    mbist_mode <= bist_mode;
    map_req <= 1'b0;
    win_req <= 1'b0;
    mbist_start <= 1'b0;
    evt_valid <= 1'b0;

    // The quadrant takes the window fields only with win_req, so they change in every cycle without one, in
    // reset and during the clear as well.
    field_random ^= field_random << 13;
    field_random ^= field_random >> 17;
    field_random ^= field_random << 5;
    win_row <= field_random[6:0];
    win_rows <= field_random[12:7];
    win_word <= field_random[15:13];
    win_words <= field_random[17:16];

    if (hold_reset) begin
      if (rst_n) begin
        reset_driver();
      end
      rst_n <= 1'b0;
      time_stamp <= '0;
      time_epoch <= '0;
      export_served = export_requests;
      readout_served = readouts.size();
      bist_served = bist_requests;
      ticks_served = tick_requests;
    end else begin
      rst_n <= 1'b1;

      // time base
      since_tick++;
      if (tick_period > 0) begin
        tick_count++;
      end
      if (ticks_served < tick_requests || (tick_period > 0 && tick_count >= tick_period && !readout_active)) begin
        if (ticks_served < tick_requests) begin
          ticks_served++;
        end
        if (cycle - last_timed_send < GUARD_BEFORE) begin
          fail("bench: timestamp advanced while events were in flight");
        end
        if (readout_active) begin
          fail("bench: timestamp advanced during a readout");
        end
        stamp++;
        ticks_total++;
        model.set_time(stamp);
        tick_count = 0;
        since_tick = 0;
      end
      if (epoch_target != epoch_now && export_active) begin
        fail("bench: epoch changed during an export");
      end
      epoch_now = epoch_target;
      time_stamp <= stamp;
      time_epoch <= epoch_now;

      // credits, each held back by its own delay
      usable = credit_count;
      for (int i = credit_release.size() - 1; i >= 0; i--) begin
        if (credit_release[i] <= cycle) begin
          usable++;
          credit_release.delete(i);
        end
      end
      // Which timestamp an event takes near a tick is not specified, so events are held back from GUARD_BEFORE
      // cycles before a tick to GUARD_AFTER cycles after it. An event marked untimed leaves no result that
      // depends on the timestamp it took, and is let through.
      guard = since_tick < GUARD_AFTER || (tick_period > 0 && tick_count >= tick_period - GUARD_BEFORE);
      if (usable > 0 && offered_taken < offered.size() && (!guard || offered[offered_taken].untimed)) begin
        send_event(offered[offered_taken]);
        evt_valid <= 1'b1;
        evt_data <= local_event(offered[offered_taken].row, offered[offered_taken].group,
                                offered[offered_taken].pairs);
        offered_taken++;
        usable--;
      end
      credit_count = usable;

      // requests
      if (export_served < export_requests && !export_active) begin
        export_served++;
        export_active = 1'b1;
        export_index = 0;
        export_requested = cycle;
        export_timed = credits_seen >= QUEUE_DEPTH;
        export_epoch = epoch_now;
        map_req <= 1'b1;
      end
      if (readout_served < readouts.size() && !readout_active && since_tick >= GUARD_AFTER) begin
        readout_now = readouts[readout_served];
        readout_served++;
        readout_active = 1'b1;
        readout_index = 0;
        readout_requested = cycle;
        readout_timed = credits_seen >= QUEUE_DEPTH;
        win_req <= 1'b1;
        win_row <= readout_now.row[6:0];
        win_rows <= readout_now.rows[5:0];
        win_word <= readout_now.word[2:0];
        win_words <= readout_now.words[1:0];
      end
      if (bist_served < bist_requests) begin
        bist_served++;
        mbist_start <= 1'b1;
      end
    end
  end

  // Sequence steps are taken at the falling edge. They are methods of a class because Verilator inlines a
  // module task at every call, which made one function of 225,000 lines and a build of five minutes.
  class bench_sequence;

    int stream_number = 0;

    task wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    function void offer(int row, int group, bit [15:0] pairs, int intended = -1, bit untimed = 1'b0);
      group_event_t item;
      item.row = row;
      item.group = group;
      item.pairs = pairs;
      item.intended = intended;
      item.untimed = untimed || pairs == '0;
      offered.push_back(item);
    endfunction

    function bit [15:0] single_pixel(int column, bit on);
      bit [15:0] pairs;
      pairs = '0;
      pairs[2 * (column % 8) +: 2] = on ? 2'b01 : 2'b10;
      return pairs;
    endfunction

    function void offer_pixel(int row, int column, bit on, int intended = -1);
      offer(row, column / 8, single_pixel(column, on), intended);
    endfunction

    function bit [15:0] random_pairs(int density);
      bit [15:0] pairs;
      for (int i = 0; i < 8; i++) begin
        if (random_below(8) < density) begin
          pairs[2 * i +: 2] = random_below(2) ? 2'b01 : 2'b10;
        end else begin
          pairs[2 * i +: 2] = random_below(2) ? 2'b00 : 2'b11;
        end
      end
      return pairs;
    endfunction

    function bit [15:0] solid_pairs(bit on);
      return on ? 16'h5555 : 16'haaaa;
    endfunction

    // each random value is drawn in its own statement, because simulators order the arguments of a call
    // differently
    function void offer_kind(stream_kind_t kind, int number);
      int row;
      int group;
      bit [15:0] pairs;
      case (kind)
        ROTATING: begin
          row = 4 * random_below(32) + number % 4;
          group = random_below(16);
          pairs = random_pairs(3 + random_below(5));
        end
        LOCAL: begin
          row = 4 * random_below(4) + number % 4;
          group = random_below(6);
          pairs = random_pairs(2 + random_below(6));
        end
        RANDOM_BANKS: begin
          row = random_below(128);
          group = random_below(16);
          pairs = random_pairs(random_below(9));
        end
        EDGES: begin
          row = random_below(8) == 0 ? 127 * random_below(2) : random_below(128);
          case (random_below(4))
            0: group = 0;
            1: group = 15;
            default: group = random_below(16);
          endcase
          pairs = random_pairs(4 + random_below(5));
        end
        TWO_BANKS: begin
          row = 4 * random_below(8) + number % 2;
          group = random_below(4);
          pairs = random_pairs(2 + random_below(7));
        end
        ONE_ROW: begin
          row = 5;
          group = random_below(4);
          pairs = random_pairs(2 + random_below(7));
        end
        SATURATE: begin
          if (number % 16 == 15) begin
            row = 32 + number / 16 % 8;
            group = 9;
            pairs = random_pairs(6);
          end else begin
            row = 16 + number % 8;
            group = 5;
            pairs = solid_pairs(number / 8 % 2 == 0);
          end
        end
        default: begin
          row = 4 * random_below(32) + number % 4;
          group = random_below(16);
          pairs = '0;
        end
      endcase
      offer(row, group, pairs);
    endfunction

    // keeps events offered every cycle
    task stream(stream_kind_t kind, int count);
      repeat (count) begin
        while (offered.size() - offered_taken < OFFER_DEPTH) begin
          offer_kind(kind, stream_number);
          stream_number++;
        end
        @(negedge clk);
      end
    endtask

    task quiesce();
      longint start;
      start = cycle;
      while (offered_taken < offered.size() || credits_seen < events_sent + QUEUE_DEPTH || export_active
             || readout_active || export_served < export_requests || readout_served < readouts.size()) begin
        @(negedge clk);
        if (cycle - start > 20000) begin
          abort($sformatf("not quiet after 20000 cycles: %0d credits for %0d events, export %0d, readout %0d",
                          credits_seen, events_sent, export_active, readout_active));
        end
      end
      wait_cycles(16);
      check_equal("credits returned for the events sent", credits_seen, events_sent + QUEUE_DEPTH);
    endtask

    task reset_quadrant(int cycles);
      epoch_target = '0;
      hold_reset = 1'b1;
      wait_cycles(cycles);
      hold_reset = 1'b0;
    endtask

    task wait_clear();
      longint start;
      start = cycle;
      while (credits_seen < QUEUE_DEPTH) begin
        @(negedge clk);
        if (cycle - start > CLEAR_CYCLES + 256) begin
          abort($sformatf("%0d credits %0d cycles after reset", credits_seen, cycle - start));
        end
      end
    endtask

    task start_export();
      export_requests++;
    endtask

    task wait_export();
      longint start;
      start = cycle;
      while (export_served < export_requests || export_active) begin
        @(negedge clk);
        if (cycle - start > 4 * EXPORT_LIMIT) begin
          abort($sformatf("export stopped at word %0d", export_index));
        end
      end
    endtask

    task export_map();
      start_export();
      wait_export();
    endtask

    task start_readout(int row, int rows, int word, int words);
      readout_t request;
      request.row = row;
      request.rows = rows;
      request.word = word;
      request.words = words;
      readouts.push_back(request);
    endtask

    task wait_readout();
      longint start;
      start = cycle;
      while (readout_served < readouts.size() || readout_active) begin
        @(negedge clk);
        if (cycle - start > 4000) begin
          abort($sformatf("readout stopped at word %0d", readout_index));
        end
      end
    endtask

    task read_window(int row, int rows, int word, int words);
      start_readout(row, rows, word, words);
      wait_readout();
    endtask

    task read_rows(int first, int count);
      for (int row = first; row < first + count; row += 32) begin
        for (int word = 0; word < WORDS_PER_ROW; word += 2) begin
          read_window(row, (first + count - row) < 32 ? first + count - row : 32, word, 2);
        end
      end
    endtask

    task check_all(string label);
      int checks_before;
      checks_before = checks;
      quiesce();
      export_map();
      read_rows(0, ROWS);
      note($sformatf("%s: export and full readout compared with the model (%0d checks)", label,
                     checks - checks_before));
    endtask

    task set_config(int window, int shift);
      filter_window = window;
      decay_shift = shift;
      model.filter_window = window;
      model.decay_shift = shift;
      wait_cycles(4);
    endtask

    task advance_ticks(int count);
      repeat (count) begin
        while (cycle - last_timed_send < GUARD_BEFORE) begin
          @(negedge clk);
        end
        tick_requests++;
        wait_cycles(SHORTEST_TICK);
      end
    endtask

    task start_run(longint limit);
      watchdog_cycles = limit;
      note($sformatf("watchdog at %0d cycles", limit));
      set_config(8, 3);
      reset_quadrant(8);
      wait_clear();
      note("quadrant out of reset, four credits returned");
    endtask

    // throughput of events rotating over the banks, then results against the model
    task run_workload();
      longint first_cycle;
      int first_events;
      longint window;
      int accepted;
      start_run(60000);

      stream(ROTATING, 200);
      first_cycle = cycle;
      first_events = events_sent;
      stream(ROTATING, 4000);
      window = cycle - first_cycle;
      accepted = events_sent - first_events;
      note($sformatf("%0d events accepted in %0d cycles", accepted, window));
      $display("FIGURE events_per_kcycle %0d", accepted * 1000 / window);
      check_equal("events accepted per 1000 cycles with rows rotating over the banks", accepted * 1000 / window, 1000);
      check_all("rotating stream");

      advance_ticks(2);
      stream(LOCAL, 1500);
      quiesce();
      advance_ticks(1);
      set_config(2, 1);
      stream(LOCAL, 1000);
      check_all("local stream over three ticks");

      set_config(8, 2);
      for (int round = 0; round < 4; round++) begin
        start_export();
        start_readout(32 * round, 32, 2 * round, 2);
        stream(ROTATING, 700);
        wait_export();
        wait_readout();
      end
      note("export and readouts during the stream compared with the model");
      check_all("after the stream with exports and readouts");
    endtask

    // bank collisions, then alternating and single-row streams during readouts
    task offer_pattern(int banks [], int variant, int base_row, int group);
      for (int i = 0; i < banks.size(); i++) begin
        int row;
        int this_group;
        row = base_row + banks[i];
        this_group = group;
        if (i == banks.size() - 1) begin
          case (variant)
            1: row = base_row + 4 + banks[i];
            2: this_group = group ^ 1;
            3: this_group = (group + 2) % 16;
            default: row = base_row + banks[i];
          endcase
        end
        offer(row, this_group, random_pairs(3 + random_below(6)));
      end
    endtask

    task run_banks();
      int pattern_a [] = '{0, 1, 0};
      int pattern_b [] = '{0, 1, 2, 0};
      int pattern_c [] = '{0, 1, 2, 3, 0};
      int accepted;
      longint first_cycle;
      start_run(60000);

      // time runs at the shortest tick, so forwarded words carry timestamps of every bit
      set_config(4, 2);
      tick_period = SHORTEST_TICK;
      for (int variant = 0; variant < 4; variant++) begin
        for (int repeat_count = 0; repeat_count < 6; repeat_count++) begin
          int base_row;
          int group;
          base_row = 8 * random_below(15);
          group = random_below(16);
          quiesce();
          offer_pattern(pattern_a, variant, base_row, group);
          quiesce();
          offer_pattern(pattern_b, variant, base_row, group);
          quiesce();
          offer_pattern(pattern_c, variant, base_row, group);
          for (int burst = 0; burst < 8; burst++) begin
            offer_pattern(pattern_c, variant, base_row, group);
            offer_pattern(pattern_a, variant, base_row, group);
            offer_pattern(pattern_b, variant, base_row, group);
          end
        end
      end
      check_all("bank sequences 0,1,0 / 0,1,2,0 / 0,1,2,3,0 on one word, one bank, one word's halves, one row");

      for (int round = 0; round < 3; round++) begin
        stream(TWO_BANKS, 20);
        start_readout(0, 32, 0, 2);
        stream(TWO_BANKS, 280);
        wait_readout();
        note($sformatf("readout of 64 words while banks 0 and 1 alternate: %0d cycles", readout_cycles));
      end
      quiesce();
      read_window(0, 32, 0, 2);
      export_map();

      tick_period = 0;
      stream(ONE_ROW, 100);
      first_cycle = cycle;
      accepted = events_sent;
      stream(ONE_ROW, 1000);
      note($sformatf("one row: %0d events accepted in %0d cycles", events_sent - accepted, cycle - first_cycle));
      tick_period = SHORTEST_TICK;
      for (int round = 0; round < 3; round++) begin
        stream(ONE_ROW, 20);
        start_readout(0, 32, 0, 2);
        stream(ONE_ROW, 280);
        wait_readout();
        note($sformatf("readout of 64 words while one row takes events: %0d cycles", readout_cycles));
      end
      tick_period = 0;
      check_all($sformatf("alternating banks and one row during readouts, at timestamp %0d", stamp));
    endtask

    // random banks, random gaps, credits held back by random delays
    task run_random();
      start_run(80000);
      credit_delay_max = 7;
      for (int round = 0; round < 6; round++) begin
        int window;
        window = random_below(64) < 48 ? random_below(12) : random_below(64);
        set_config(window, random_below(8));
        tick_period = SHORTEST_TICK + random_below(SHORTEST_TICK);
        for (int slot = 0; slot < 2400; slot++) begin
          if (random_below(4) != 0 && offered.size() - offered_taken < OFFER_DEPTH) begin
            offer_kind(RANDOM_BANKS, slot);
          end
          if (random_below(400) == 0 && export_served == export_requests && !export_active) begin
            start_export();
          end
          if (random_below(150) == 0 && readout_served == readouts.size() && !readout_active) begin
            int row;
            int rows;
            int word;
            row = random_below(97);
            rows = 1 + random_below(32);
            word = random_below(7);
            start_readout(row, rows, word, 1 + random_below(2));
          end
          @(negedge clk);
        end
        tick_period = 0;
        quiesce();
        export_map();
        read_rows(32 * random_below(4), 32);
        note($sformatf("round %0d with filter window %0d and decay shift %0d compared at timestamp %0d", round,
                       filter_window, decay_shift, stamp));
      end
      check_all("random banks with delayed credits");
    endtask

    // word and quadrant edges: pixels 0 and 15, columns 0 and 127, rows 0 and 127
    task run_edges();
      start_run(40000);

      offer_pixel(8, 15, 1'b1, 0);
      offer_pixel(8, 16, 1'b1, 0);
      offer_pixel(16, 48, 1'b1, 0);
      offer_pixel(16, 47, 1'b1, 0);
      offer_pixel(24, 30, 1'b1, 0);
      offer_pixel(24, 31, 1'b1, 1);
      offer_pixel(32, 33, 1'b0, 0);
      offer_pixel(32, 32, 1'b0, 1);
      offer_pixel(40, 7, 1'b1, 0);
      offer_pixel(40, 8, 1'b1, 1);
      offer_pixel(41, 8, 1'b0, 0);
      offer_pixel(41, 7, 1'b0, 1);
      offer(48, 0, 16'h0005, 2);
      offer(48, 15, 16'ha000, 2);
      offer_pixel(56, 126, 1'b1, 0);
      offer_pixel(56, 127, 1'b1, 1);
      offer_pixel(57, 1, 1'b0, 0);
      offer_pixel(57, 0, 1'b1, 0);
      offer(0, 8, 16'h0005, 2);
      offer_pixel(127, 101, 1'b1, 0);
      offer_pixel(127, 100, 1'b1, 1);
      offer_pixel(127, 111, 1'b1, 0);
      offer_pixel(127, 112, 1'b1, 0);
      offer(64, 8, 16'h0009, 0);
      offer_pixel(72, 81, 1'b1, 0);
      offer(72, 10, 16'h0009, 1);
      offer_pixel(80, 85, 1'b0, 0);
      offer_pixel(88, 15, 1'b1, 0);
      offer_pixel(88, 0, 1'b1, 0);
      offer_pixel(88, 16, 1'b1, 0);
      offer_pixel(88, 127, 1'b1, 0);
      quiesce();
      if (intended_mismatches == 0) begin
        note("directed edge cases: the model gives the intended counts");
      end
      export_map();
      read_rows(0, ROWS);

      set_config(2, 3);
      offer_pixel(96, 90, 1'b1, 0);
      offer_pixel(104, 90, 1'b1, 0);
      offer_pixel(112, 10, 1'b0, 0);
      offer_pixel(112, 11, 1'b0, 1);
      offer_pixel(120, 10, 1'b0, 0);
      quiesce();
      advance_ticks(1);
      offer_pixel(120, 11, 1'b0, 1);
      quiesce();
      advance_ticks(1);
      offer_pixel(96, 91, 1'b1, 1);
      quiesce();
      advance_ticks(1);
      offer_pixel(104, 91, 1'b1, 0);
      quiesce();
      set_config(0, 3);
      offer_pixel(112, 20, 1'b1, 0);
      offer_pixel(112, 21, 1'b1, 1);
      quiesce();
      advance_ticks(1);
      offer_pixel(112, 22, 1'b1, 0);
      quiesce();
      if (intended_mismatches == 0) begin
        note("filter window at 2 and 0 ticks: the model gives the intended counts");
      end
      export_map();
      read_rows(96, 32);

      set_config(8, 3);
      stream(EDGES, 2500);
      check_all("edge stream");
      if (intended_mismatches != 0) begin
        fail("the model missed some intended counts");
      end
    endtask

    // pooled map: saturation, export and an epoch change under a full stream, epoch jumps and a wrap
    task offer_full(int cell_row, int group, int count);
      for (int i = 0; i < count; i++) begin
        offer(8 * cell_row + i % 8, group, solid_pairs(i / 8 % 2 == 0));
      end
    endtask

    task run_map();
      int sent_before;
      int steps [] = '{1, 3, 7, 15, 16, 17, 31, 255, 40000, 65535, 12345};
      int wrap_steps [] = '{3, 4, 20, 30000, 65535, 65536, 65538};
      bit [15:0] wrap_epoch;
      start_run(80000);

      stream(SATURATE, 1500);
      sent_before = events_sent;
      start_export();
      while (export_served < export_requests || export_active) begin
        stream(SATURATE, 1);
      end
      note($sformatf("export under a full stream: %0d cycles, %0d events accepted meanwhile", export_cycles,
                     events_sent - sent_before));
      while (model.get_cell(cell_of(16, 5)).count != COUNT_MAX) begin
        stream(SATURATE, 100);
        if (cycle > 20000) begin
          abort("bench: cell of rows 16 to 23, group 5 not saturated");
        end
      end
      note("cell of rows 16 to 23, group 5 saturated at 65535 in the model");
      stream(SATURATE, 1000);

      // the epoch changes while only empty events are in flight, so either epoch gives the same result
      stream(EMPTY, 48);
      epoch_target = epoch_target + 1;
      stream(EMPTY, 48);
      stream(SATURATE, 1500);
      quiesce();
      export_map();
      note("saturation, export under load and epoch change compared with the model");

      foreach (steps[i]) begin
        offer_full(2 + i % 8, 3 + i % 5, 64);
        offer_full(2, 5, 8 * (i + 1));
        offer_full(12, 12, 512);
        quiesce();
        epoch_target = epoch_target + steps[i];
        wait_cycles(4);
        export_map();
        note($sformatf("epoch jump of %0d to %0d compared", steps[i], epoch_target));
      end

      offer_full(14, 14, 512);
      quiesce();
      wrap_epoch = epoch_target;
      foreach (wrap_steps[i]) begin
        epoch_target = wrap_epoch + 16'(wrap_steps[i]);
        wait_cycles(4);
        export_map();
        note($sformatf("export at epoch %0d, %0d after the cell's last event", epoch_target, wrap_steps[i]));
      end
      check_equal("model: cell left alone is 0 after the epoch wrap", model.get_cell(cell_of(112, 14)).count, 0);
      note("cell left alone decayed to 0 and stayed 0 through the epoch wrap");
      check_all("pooled map");
    endtask

    // a request in the first cycle after release falls into the clear and is expected to be answered after it
    task expect_answer(string what);
      longint start;
      start = cycle;
      while (export_served < export_requests || export_active || readout_served < readouts.size()
             || readout_active) begin
        @(negedge clk);
        if (cycle - start > 2 * EXPORT_LIMIT) begin
          fail($sformatf("%s in the first cycle after release not answered after %0d cycles", what, cycle - start));
          reset_quadrant(4);
          wait_clear();
          break;
        end
      end
    endtask

    task reset_in_traffic(int cycles);
      note($sformatf("reset for %0d cycles with events, an export and a readout in flight", cycles));
      stream(LOCAL, 200);
      start_export();
      start_readout(0, 16, 0, 2);
      stream(LOCAL, 40);
      epoch_target = '0;
      hold_reset = 1'b1;
      wait_cycles(cycles);
    endtask

    // reset in mid-traffic, an access in the first cycle after release, and the clear
    task run_reset();
      start_run(40000);

      offer_pixel(20, 0, 1'b1);
      offer_pixel(20, 2, 1'b1);
      offer_pixel(21, 1, 1'b0);
      offer_pixel(21, 3, 1'b0);
      reset_in_traffic(5);
      offer_pixel(20, 1, 1'b1, 0);
      offer_pixel(21, 2, 1'b0, 0);
      hold_reset = 1'b0;
      wait_clear();
      wait_cycles(64);
      check_equal("credits after the clear with two events sent", credits_seen, events_sent + QUEUE_DEPTH);
      quiesce();
      export_map();
      read_rows(0, 32);
      note("no credit before the clear ended, four after it, no old pixel or count left");

      stream(LOCAL, 200);
      note("reset for 2 cycles, then again for 1 cycle during the clear");
      reset_quadrant(2);
      wait_cycles(100);
      reset_quadrant(1);
      wait_clear();
      wait_cycles(64);
      check_equal("credits after a reset during the clear", credits_seen, QUEUE_DEPTH);
      check_all("after a reset during the clear");

      reset_in_traffic(3);
      note("export requested in the first cycle after release");
      start_export();
      hold_reset = 1'b0;
      wait_clear();
      expect_answer("export");
      offer_pixel(3, 64, 1'b1, 0);
      check_all("after an export request in the first cycle after release");

      reset_in_traffic(3);
      note("readout requested in the first cycle after release, its fields changing during the clear");
      start_readout(0, 32, 4, 2);
      hold_reset = 1'b0;
      wait_clear();
      expect_answer("readout");
      offer_pixel(3, 64, 1'b1, 0);
      check_all("after a readout request in the first cycle after release");
    endtask

    // a reset in BIST mode, then a start during the clear; a missed read does not move the done edge
    task bist_pass(string label, bit faulty);
      longint start;
      hold_reset = 1'b1;
      wait_cycles(8);
      hold_reset = 1'b0;
      wait_cycles(40);
      check_equal($sformatf("%s: mbist_done before start", label), mbist_done_q, 0);
      check_equal($sformatf("%s: mbist_fail before start", label), mbist_fail_q, 0);
      bist_requests++;
      start = cycle;
      while (!mbist_done_q) begin
        @(negedge clk);
        if (cycle - start > 2 * BIST_DONE_EDGE) begin
          abort($sformatf("%s: mbist_done not raised", label));
        end
      end
      note($sformatf("%s: mbist_done rose at edge %0d after release, mbist_fail %0d", label, edge_state[0] - 1,
                     mbist_fail_q));
      check_equal($sformatf("%s: edge after release at which mbist_done rises", label), edge_state[0] - 1,
                  BIST_DONE_EDGE);
      check_equal($sformatf("%s: mbist_fail as mbist_done rises", label), mbist_fail_q, faulty);
      wait_cycles(300);
      check_equal($sformatf("%s: mbist_done held", label), mbist_done_q, 1);
      check_equal($sformatf("%s: mbist_fail held", label), mbist_fail_q, faulty);
    endtask

    task faulty_pass(string target, int address, int position, bit value);
      sram_fault::targets = '{target};
      sram_fault::address = address;
      sram_fault::position = position;
      sram_fault::value = value;
      bist_pass($sformatf("%s word %0d bit %0d stuck at %0d", target, address, position, value), 1'b1);
      sram_fault::targets.delete();
    endtask

    // memory BIST clean and with a stuck cell in each SRAM alone, then a reset into functional mode
    task run_bist();
      watchdog_cycles = 40000;
      note("BIST mode set while in reset");
      set_config(8, 3);
      bist_mode = 1'b1;
      bist_pass("clean", 1'b0);

      faulty_pass("g_bank[0]", 200, 101, 1'b0);
      faulty_pass("g_bank[1]", 0, 0, 1'b1);
      faulty_pass("g_bank[2]", 255, 127, 1'b0);
      faulty_pass("g_bank[3]", 128, 64, 1'b1);
      faulty_pass("u_pool_map", 37, 29, 1'b1);

      hold_reset = 1'b1;
      wait_cycles(4);
      bist_mode = 1'b0;
      wait_cycles(4);
      hold_reset = 1'b0;
      wait_clear();
      check_equal("mbist_done after reset", mbist_done_q, 0);
      check_equal("mbist_fail after reset", mbist_fail_q, 0);
      note("functional reset after BIST: cleared state and traffic");
      check_all("cleared after BIST");

      stream(ROTATING, 500);
      bist_requests++;
      stream(ROTATING, 500);
      check_equal("mbist_done after a start in functional mode", mbist_done_q, 0);
      check_all("traffic after BIST, with a BIST start in functional mode");
    endtask

    // scrub: the shortest tick, pixels idle past the wrap, one word a bank hammered by events, each bank loaded
    function bit rows_live(int first);
      bit live;
      live = 1'b0;
      for (int row = first; row < first + 8; row++) begin
        for (int word = 0; word < WORDS_PER_ROW; word++) begin
          live |= model.patch_of(model.get_word(row, word)) != 0;
        end
      end
      return live;
    endfunction

    task hammer(int bank, ref int sweep_pixel [4], ref bit sweep_on [4]);
      offer_pixel(64 + bank, 48 + sweep_pixel[bank], sweep_on[bank]);
      sweep_pixel[bank]++;
      if (sweep_pixel[bank] == 8) begin
        sweep_pixel[bank] = 0;
        sweep_on[bank] = !sweep_on[bank];
      end
    endtask

    task run_scrub();
      int sweep_pixel [4] = '{0, 0, 0, 0};
      bit sweep_on [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
      int checkpoints [] = '{20, 63, 64, 66, 135, 141, 208, 210};
      int shifts [] = '{2, 7, 7, 7, 7, 7, 7, 7};
      int checkpoint;
      int slot;
      int busy_bank;
      bit timed_window;
      bit [3:0] written;
      longint busy_cycle;
      int busy_events;
      start_run(200000);
      set_config(63, 7);

      // every pixel written at tick 0 and most left idle
      for (int group = 0; group < 16; group++) begin
        for (int row = 0; row < ROWS; row++) begin
          offer(row, group, random_pairs(6));
        end
      end
      quiesce();

      tick_period = SHORTEST_TICK;
      checkpoint = 0;
      slot = 0;
      written = '0;
      busy_cycle = cycle;
      busy_events = events_sent;
      while (checkpoint < checkpoints.size()) begin
        timed_window = tick_count > GUARD_AFTER + 4 && tick_count < tick_period - GUARD_BEFORE - 16;
        if (timed_window && ticks_total == 2 && !written[0]) begin
          for (int row = 16; row < 24; row++) begin
            for (int group = 0; group < 16; group += 3) begin
              offer(row, group, random_pairs(5));
            end
          end
          written[0] = 1'b1;
        end
        if (timed_window && ticks_total == 5 && !written[1]) begin
          offer_pixel(24, 40, 1'b1, 0);
          offer_pixel(32, 40, 1'b1, 0);
          written[1] = 1'b1;
        end
        if (timed_window && ticks_total == 68 && !written[2]) begin
          offer_pixel(24, 41, 1'b1, 1);
          written[2] = 1'b1;
        end
        if (timed_window && ticks_total == 69 && !written[3]) begin
          offer_pixel(32, 41, 1'b1, 0);
          written[3] = 1'b1;
        end

        // Before tick 66 one word a bank is hammered while the scrub finds free slots. Pixel x of a sweep
        // counts through pixel x - 1 of the same sweep, which an event lost to a scrub rewrite would leave
        // at the previous sweep's polarity. From tick 66 on, events to rows 4 to 7 and hammer events keep
        // two banks busy in every slot, banks 1 and 2 up to tick 141 and banks 0 and 3 after it, so their
        // scrub only gets the slot that it takes after its bounded wait. Rows 4 to 7 are rewritten every few
        // dozen cycles, and with a filter window of 63 and a decay shift of 7 an age off by one tick changes
        // nothing, so these events need no guard.
        if (offered.size() - offered_taken < 2) begin
          if (ticks_total < 66) begin
            if (ticks_total >= 2 && timed_window && random_below(3) == 0) begin
              hammer(random_below(4), sweep_pixel, sweep_on);
            end
          end else begin
            busy_bank = ticks_total < 141 ? 1 + slot % 2 : 3 * (slot % 2);
            if (timed_window && random_below(4) == 0) begin
              hammer(busy_bank, sweep_pixel, sweep_on);
            end else begin
              int group;
              group = random_below(16);
              offer(4 + busy_bank, group, random_pairs(6), -1, 1'b1);
            end
            slot++;
          end
        end

        if (ticks_total == checkpoints[checkpoint] && tick_count > GUARD_AFTER) begin
          if (ticks_total == 135 || ticks_total == 208) begin
            note($sformatf("banks %s kept busy: %0d events accepted per 1000 cycles", ticks_total == 135 ? "1 and 2"
                           : "0 and 3", (events_sent - busy_events) * 1000 / (cycle - busy_cycle)));
          end
          tick_period = 0;
          quiesce();
          case (ticks_total)
            63: check_equal("model: pixels of tick 0 live at tick 63", rows_live(8), 1);
            64: check_equal("model: pixels of tick 0 aged out at tick 64", rows_live(8), 0);
            66: check_equal("model: pixels of tick 2 aged out at tick 66", rows_live(16), 0);
            default: ;
          endcase
          if (ticks_total == 64) begin
            check_equal("model: pixels of tick 2 live at tick 64", rows_live(16), 1);
          end
          set_config(63, shifts[checkpoint]);
          if (ticks_total < 128) begin
            read_rows(8, 32);
            read_rows(64, 4);
            export_map();
          end else begin
            check_all($sformatf("tick %0d, past the wrap of the timestamp", ticks_total));
          end
          note($sformatf("tick %0d: idle pixels, hammered words and map compared, %0d events so far", ticks_total,
                         events_total));
          set_config(63, 7);
          checkpoint++;
          tick_period = SHORTEST_TICK;
          busy_cycle = cycle;
          busy_events = events_sent;
        end
        @(negedge clk);
      end
      tick_period = 0;
      check_equal("model: pixels of tick 0 aged out at tick 210, past the wrap", rows_live(8), 0);
      if (intended_mismatches != 0) begin
        fail("the model missed some intended counts");
      end

      for (int bank = 0; bank < 4; bank++) begin
        load_bank(bank);
      end
    endtask

    // Each bank in turn takes an event in every second slot and the other banks the slots between, with a
    // readout now and then, so that the bank's scrub gets no free slot and moves on only through the slot that
    // it takes after its bounded wait. Should that slot be lost, the bank's idle words go unscrubbed for more
    // than 64 ticks and their timestamps wrap back into live ages. The events go to four rows a bank, which
    // stay live, and with a filter window of 63 and a decay shift of 7 they need no guard.
    task load_bank(int bank);
      int slot;
      longint start;
      int events_before;
      int ticks_before;
      slot = 0;
      start = cycle;
      events_before = events_sent;
      ticks_before = ticks_total;
      tick_period = SHORTEST_TICK;
      repeat (LOAD_CYCLES) begin
        if (offered.size() - offered_taken < 2) begin
          int row_bank;
          int row;
          int group;
          row_bank = slot % 2 == 0 ? bank : (bank + 1 + random_below(3)) % 4;
          row = 4 * random_below(4) + row_bank;
          group = random_below(16);
          offer(row, group, random_pairs(2 + random_below(7)), -1, 1'b1);
          slot++;
        end
        if (readout_served == readouts.size() && !readout_active && random_below(LOAD_READOUT_GAP) == 0) begin
          int row;
          int word;
          row = random_below(97);
          word = random_below(7);
          start_readout(row, 32, word, 2);
        end
        @(negedge clk);
      end
      tick_period = 0;
      note($sformatf("bank %0d loaded for %0d ticks: %0d events accepted per 1000 cycles", bank, ticks_total
                     - ticks_before, (events_sent - events_before) * 1000 / (cycle - start)));
      check_all($sformatf("bank %0d under load", bank));
    endtask

    // Scan shift in reset with new data every cycle, then a reset into functional mode. On the final netlist
    // the shift writes the SRAMs at random, which the clear after reset must remove. scan_out is tied to 0 in
    // RTL, so its check can only fail on a netlist in a four-state simulator.
    task run_shift();
      real start_ns;
      real end_ns;
      watchdog_cycles = 8000;
      hold_reset = 1'b1;
      set_config(8, 3);
      test_mode = 1'b1;
      scan_en = 1'b1;
      scan_in = 8'(random_below(256));
      @(posedge clk);
      start_ns = $realtime;
      for (int shifted = 1; shifted < SHIFT_CYCLES; shifted++) begin
        @(negedge clk);
        if (shifted >= CHAIN_LIMIT) begin
          checks++;
          if ($isunknown(scan_out)) begin
            fail($sformatf("scan_out unknown after %0d shifts: %b", shifted, scan_out));
          end
        end
        scan_in = 8'(random_below(256));
        @(posedge clk);
      end
      end_ns = $realtime;
      @(negedge clk);
      scan_en = 1'b0;
      test_mode = 1'b0;
      scan_in = '0;
      $display("FIGURE shift_start_ns %0.1f", start_ns);
      $display("FIGURE shift_end_ns %0.1f", end_ns);
      note($sformatf("%0d shift cycles with reset held", SHIFT_CYCLES));

      start_run(8000);
      stream(ROTATING, 300);
      check_all("after the shift and a reset");
    endtask

  endclass

  initial begin
    int seed;
    bench_sequence runs;
    model = new();
    runs = new();
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      sequence_random = sequence_random ^ (32'(seed) * 32'h9e37_79b9);
      driver_random = driver_random ^ (32'(seed) * 32'h85eb_ca6b);
    end
    case (test_name)
      "workload": runs.run_workload();
      "banks": runs.run_banks();
      "random": runs.run_random();
      "edges": runs.run_edges();
      "map": runs.run_map();
      "reset": runs.run_reset();
      "bist": runs.run_bist();
      "scrub": runs.run_scrub();
      "shift": runs.run_shift();
      default: abort($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
