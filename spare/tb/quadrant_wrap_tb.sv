`timescale 1ns/1ps

module quadrant_wrap_tb;

  localparam int CELLS = 256;
  localparam int MAP_WORDS = 128;
  localparam int QUEUE_DEPTH = 4;
  localparam int COUNT_MAX = 65535;
  localparam int HALVINGS_MAX = 16;
  localparam int EXPORT_LIMIT = 256 + 8 * MAP_WORDS + 32;
  localparam bit [15:0] ALL_ON = 16'h5555;
  localparam int FILL_EVENTS = 40;
  localparam int FILL_COUNT = 8 * FILL_EVENTS;

  // clock
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // quadrant ports, driven from registers as the top does
  logic         rst_n = 1'b0;
  logic         evt_valid = 1'b0;
  logic [26:0]  evt_data = '0;
  logic         evt_credit;
  logic [6:0]   time_stamp = 7'd10;
  logic [15:0]  time_epoch = '0;
  logic         map_req = 1'b0;
  logic         map_valid;
  logic [31:0]  map_data;
  logic         win_valid;
  logic [127:0] win_data;
  logic         mbist_done;
  logic         mbist_fail;
  logic [7:0]   scan_out;

  quadrant dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .evt_valid         (evt_valid),
    .evt_data          (evt_data),
    .evt_credit        (evt_credit),
    .time_stamp        (time_stamp),
    .time_epoch        (time_epoch),
    .cfg_filter_window (6'd8),
    .cfg_decay_shift   (3'd3),
    .map_req           (map_req),
    .map_valid         (map_valid),
    .map_data          (map_data),
    .win_req           (1'b0),
    .win_row           (7'd0),
    .win_rows          (6'd1),
    .win_word          (3'd0),
    .win_words         (2'd1),
    .win_valid         (win_valid),
    .win_data          (win_data),
    .mbist_mode        (1'b0),
    .mbist_start       (1'b0),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out)
  );

  string test_name = "wrap";
  int errors = 0;
  int checks = 0;
  longint cycle = 0;
  longint watchdog_cycles = 400000;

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

  // output registers of the top, and the credit count
  logic        credit_q = 1'b0;
  logic        map_valid_q = 1'b0;
  logic [31:0] map_data_q = '0;
  int credits = 0;
  bit exporting = 1'b0;
  bit [31:0] export_words [$];

  always @(posedge clk) begin
    cycle++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: not finished after %0d cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $fatal(1, "%s: watchdog", test_name);
    end
    if (credit_q) begin
      credits++;
    end
    if (map_valid_q) begin
      if (exporting) begin
        export_words.push_back(map_data_q);
      end else begin
        fail("export word without a request");
      end
    end
    credit_q <= evt_credit;
    map_valid_q <= map_valid;
    map_data_q <= map_data;
  end

  // cell counts as the requirements give them, with epochs kept unwrapped
  int cell_count [CELLS];
  longint cell_epoch [CELLS];
  longint epoch_now = 0;

  function automatic int decayed(int index);
    longint elapsed;
    elapsed = epoch_now - cell_epoch[index];
    return elapsed >= HALVINGS_MAX ? 0 : cell_count[index] >> elapsed;
  endfunction

  function automatic int cell_of(int row, int group);
    return ((row >> 3) << 4) | group;
  endfunction

  task automatic send_event(int row, int group, bit [15:0] pairs, int filtered);
    int index;
    int sum;
    while (credits == 0) begin
      @(posedge clk);
    end
    credits--;
    evt_valid <= 1'b1;
    evt_data <= {row[6:0], group[3:0], pairs};
    @(posedge clk);
    evt_valid <= 1'b0;
    index = cell_of(row, group);
    sum = decayed(index) + filtered;
    cell_count[index] = sum > COUNT_MAX ? COUNT_MAX : sum;
    cell_epoch[index] = epoch_now;
  endtask

  // every pixel of an all-ON group has a neighbour of the same event and polarity, so all eight count
  task automatic fill_cell(int cell_row, int group, int events);
    for (int n = 0; n < events; n++) begin
      send_event(8 * cell_row + n % 8, group, ALL_ON, 8);
    end
  endtask

  task automatic settle();
    while (credits != QUEUE_DEPTH) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
  endtask

  task automatic step_epochs(longint steps, int spacing);
    for (longint n = 0; n < steps; n++) begin
      repeat (spacing) @(posedge clk);
      time_epoch <= time_epoch + 16'd1;
      epoch_now++;
    end
    repeat (4) @(posedge clk);
  endtask

  function automatic bit [63:0] regfile_word(int address);
    return dut.u_pool_map.u_regfile.u_ram.memory[address];
  endfunction

  // one export, every cell compared with the model, which then takes the write-back
  task automatic export_map(string what, output int seen [CELLS]);
    longint start;
    export_words.delete();
    exporting = 1'b1;
    start = cycle;
    map_req <= 1'b1;
    @(posedge clk);
    map_req <= 1'b0;
    while (export_words.size() < MAP_WORDS && cycle - start < EXPORT_LIMIT) begin
      @(posedge clk);
    end
    check(export_words.size() == MAP_WORDS,
          $sformatf("%s: %0d export words within %0d cycles", what, export_words.size(), EXPORT_LIMIT));
    repeat (8) @(posedge clk);
    exporting = 1'b0;
    for (int index = 0; index < CELLS; index++) begin
      int expected;
      seen[index] = index / 2 < export_words.size() ? export_words[index / 2][16 * (index % 2) +: 16] : -1;
      expected = decayed(index);
      check(seen[index] == expected, $sformatf("%s: cell (%0d, %0d) reads %0d, expected %0d", what, index / 16,
                                              index % 16, seen[index], expected));
      cell_count[index] = expected;
      cell_epoch[index] = epoch_now;
    end
  endtask

  task automatic run_wrap();
    int spacing;
    longint wrap_epochs;
    int control_epochs;
    int seen [CELLS];
    int control_cell;
    int held_cell;
    int event_cell;
    bit [63:0] word;
    spacing = 4;
    wrap_epochs = 65536 + 4;
    control_epochs = 5;
    void'($value$plusargs("epoch_cycles=%d", spacing));
    void'($value$plusargs("wrap_epochs=%d", wrap_epochs));
    void'($value$plusargs("control_epochs=%d", control_epochs));
    watchdog_cycles = 20000 + wrap_epochs * (spacing + 1);
    for (int index = 0; index < CELLS; index++) begin
      cell_count[index] = 0;
      cell_epoch[index] = 0;
    end

    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    while (credits < QUEUE_DEPTH && cycle < 2000) begin
      @(posedge clk);
    end
    check(credits == QUEUE_DEPTH, $sformatf("%0d credits after the SRAM clear", credits));

    // control: fewer than 16 half-lives
    control_cell = cell_of(8, 2);
    fill_cell(1, 2, FILL_EVENTS);
    settle();
    step_epochs(control_epochs, spacing);
    export_map($sformatf("export after %0d epochs", control_epochs), seen);
    check(seen[control_cell] == (FILL_COUNT >> control_epochs),
          $sformatf("control cell reads %0d after %0d epochs", seen[control_cell], control_epochs));

    // wrap: two cells filled, more than 65,536 epochs with no export
    held_cell = cell_of(16, 5);
    event_cell = cell_of(24, 9);
    fill_cell(2, 5, FILL_EVENTS);
    fill_cell(3, 9, FILL_EVENTS);
    settle();
    word = regfile_word(held_cell / 2);
    check(word[32 * (held_cell % 2) +: 32] == {time_epoch, 16'(FILL_COUNT)},
          $sformatf("held cell holds 0x%08h before the wrap", word[32 * (held_cell % 2) +: 32]));
    word = regfile_word(event_cell / 2);
    check(word[32 * (event_cell % 2) +: 32] == {time_epoch, 16'(FILL_COUNT)},
          $sformatf("event cell holds 0x%08h before the wrap", word[32 * (event_cell % 2) +: 32]));
    $display("[%0d] %s: stepping %0d epochs, one every %0d cycles", cycle, test_name, wrap_epochs, spacing);
    step_epochs(wrap_epochs, spacing);

    // a new event on an old cell starts from 0, and an old cell exports 0
    send_event(24, 9, ALL_ON, 8);
    settle();
    export_map($sformatf("export after %0d epochs", wrap_epochs), seen);
    check(seen[held_cell] == 0, $sformatf("held cell reads %0d after %0d epochs", seen[held_cell], wrap_epochs));
    check(seen[event_cell] == 8, $sformatf("event cell reads %0d after one event %0d epochs on", seen[event_cell],
                                           wrap_epochs));

    // and an event on the held cell after that export
    send_event(16, 5, ALL_ON, 8);
    settle();
    export_map("export after a new event on the held cell", seen);
    check(seen[held_cell] == 8, $sformatf("held cell reads %0d after one new event", seen[held_cell]));
  endtask

  // map passes seen at the regfile's read port, which only the passes use while no event is sent
  bit watching = 1'b0;
  bit pass_open = 1'b0;
  bit pass_silent = 1'b0;
  int pass_next = 0;
  longint pass_epoch = 0;
  int writeback_wait = 0;
  longint writeback_epoch = 0;
  logic [15:0] epoch_last = '0;
  int epoch_age = 0;
  longint silent_starts [$];
  int cut_words [$];
  int exports_done = 0;
  int stray_words = 0;

  // the step task moves epoch_now at the clock edge, ahead of time_epoch, so go by time_epoch
  function automatic longint epoch_seen();
    bit [15:0] lag;
    lag = epoch_now[15:0] - time_epoch;
    return epoch_now - longint'(lag);
  endfunction

  function automatic void check_writeback(longint first);
    longint span;
    int bad;
    int bad_cell;
    bit [31:0] bad_value;
    span = epoch_seen() - first;
    bad = 0;
    for (int index = 0; index < CELLS; index++) begin
      bit [63:0] word;
      bit [31:0] value;
      bit [15:0] age;
      word = regfile_word(index / 2);
      value = word[32 * (index % 2) +: 32];
      age = value[31:16] - first[15:0];
      if (age > span || value[15:0] != decayed(index)) begin
        if (bad == 0) begin
          bad_cell = index;
          bad_value = value;
        end
        bad++;
      end
    end
    check(bad == 0, $sformatf("pass from epoch %0d left %0d cells unwritten, cell (%0d, %0d) holds 0x%08h", first,
                              bad, bad_cell / 16, bad_cell % 16, bad_value));
  endfunction

  always @(posedge clk) begin
    int address;
    epoch_age++;
    if (time_epoch != epoch_last) begin
      epoch_last = time_epoch;
      epoch_age = 0;
    end
    if (watching && map_valid_q && !exporting) begin
      stray_words++;
    end

    if (writeback_wait > 0) begin
      writeback_wait--;
      if (writeback_wait == 0) begin
        check_writeback(writeback_epoch);
      end
    end

    // a read of word 0 starts a pass, silent unless the bench has asked for an export
    if (watching && rst_n && dut.u_pool_map.u_regfile.read_enable && !dut.u_pool_map.u_regfile.bist_busy) begin
      address = dut.u_pool_map.u_regfile.read_addr;
      if (address == 0) begin
        if (pass_open && pass_silent && exporting) begin
          cut_words.push_back(pass_next);
          $display("[%0d] %s: export from word 0 after %0d words of the silent pass", cycle, test_name, pass_next);
        end else if (pass_open) begin
          fail($sformatf("pass from epoch %0d started again after %0d words", pass_epoch, pass_next));
        end
        pass_open = 1'b1;
        pass_silent = !exporting;
        pass_epoch = epoch_seen();
        if (pass_silent) begin
          silent_starts.push_back(pass_epoch);
          $display("[%0d] %s: silent pass from epoch %0d, %0d cycles after the epoch changed", cycle, test_name,
                   pass_epoch, epoch_age);
        end
      end else if (!pass_open || address != pass_next) begin
        fail($sformatf("read of word %0d, expected %0s", address,
                       pass_open ? $sformatf("word %0d", pass_next) : "none"));
      end
      pass_next = address + 1;
      if (address == MAP_WORDS - 1) begin
        pass_open = 1'b0;
        exports_done += pass_silent ? 0 : 1;
        writeback_wait = 8;
        writeback_epoch = pass_epoch;
      end
    end
  end

  function automatic string epoch_list(longint epochs [$]);
    string text;
    text = epochs.size() == 0 ? "none" : "";
    foreach (epochs[n]) begin
      text = {text, n == 0 ? "" : " ", $sformatf("%0d", epochs[n])};
    end
    return text;
  endfunction

  function automatic void check_schedule(string what, longint expected [$]);
    $display("[%0d] %s: %s: silent passes from epochs %s", cycle, test_name, what, epoch_list(silent_starts));
    check(epoch_list(silent_starts) == epoch_list(expected),
          $sformatf("%s: silent passes from epochs %s, expected %s", what, epoch_list(silent_starts),
                    epoch_list(expected)));
    check(stray_words == 0, $sformatf("%s: %0d map words sent outside exports", what, stray_words));
    check(!pass_open, $sformatf("%s: pass from epoch %0d still open at epoch %0d", what, pass_epoch, epoch_now));
  endfunction

  // the epoch restarts from 0 with the reset, as the top's does
  task automatic restart_quadrant();
    longint start;
    rst_n <= 1'b0;
    time_epoch <= '0;
    repeat (8) @(posedge clk);
    credits = 0;
    epoch_now = 0;
    for (int index = 0; index < CELLS; index++) begin
      cell_count[index] = 0;
      cell_epoch[index] = 0;
    end
    silent_starts.delete();
    cut_words.delete();
    exports_done = 0;
    stray_words = 0;
    pass_open = 1'b0;

    rst_n <= 1'b1;
    start = cycle;
    while (credits < QUEUE_DEPTH && cycle - start < 2000) begin
      @(posedge clk);
    end
    check(credits == QUEUE_DEPTH, $sformatf("%0d credits after the SRAM clear", credits));
  endtask

  task automatic step_to(longint epoch, int spacing);
    step_epochs(epoch - epoch_now, spacing);
  endtask

  task automatic run_schedule();
    int spacing;
    int seen [CELLS];
    longint expected [$];
    bit stepped;
    spacing = 4;
    void'($value$plusargs("epoch_cycles=%d", spacing));
    watchdog_cycles = 50000 + 240000 * (spacing + 1);
    watching = 1'b1;

    // bit 14 is 1 at the export, so it changes at 32,768 and 49,152, and again at 65,536 and 81,920
    restart_quadrant();
    step_to(20000, spacing);
    export_map("export at epoch 20000", seen);
    check(exports_done == 1, $sformatf("export at epoch 20000: %0d whole exports, expected 1", exports_done));
    step_to(90000, spacing);
    expected = {49152, 81920};
    check_schedule("export at epoch 20000", expected);

    // no export from reset, so passes fall due at 32,768, 65,536 and 98,304, and an export cuts the second
    restart_quadrant();
    stepped = 1'b0;
    fork
      begin
        step_to(100000, spacing);
        stepped = 1'b1;
      end
      begin
        while (!stepped && !(silent_starts.size() == 2 && pass_open && pass_silent && pass_next >= 40)) begin
          @(posedge clk);
        end
        if (!stepped) begin
          export_map("export 40 words into the silent pass", seen);
        end
      end
    join
    expected = {32768, 65536, 98304};
    check_schedule("no export from reset", expected);
    check(cut_words.size() == 1, $sformatf("no export from reset: %0d silent passes cut short, expected 1",
                                           cut_words.size()));
    check(exports_done == 1, $sformatf("no export from reset: %0d whole exports, expected 1", exports_done));

    // an export one epoch ahead of the silent pass takes bit 14 as 1, which puts the pass off to 49,152
    restart_quadrant();
    step_to(32767, spacing);
    export_map("export at epoch 32767", seen);
    step_to(50000, spacing);
    expected = {49152};
    check_schedule("export at epoch 32767", expected);
    watching = 1'b0;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "wrap": run_wrap();
      "schedule": run_schedule();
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
