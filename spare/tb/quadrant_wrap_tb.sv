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

  initial begin
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "wrap": run_wrap();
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
