`timescale 1ns / 1ps

module stream_tb;

  localparam int HIGH = 0;
  localparam int LOW = 1;
  localparam int TOGGLE = 2;
  localparam int RANDOM = 3;
  localparam int BEATS = 64;
  localparam int MAX_MESSAGES = 20;
  localparam int WAIT_LIMIT = 5000;
  localparam int RUN_LIMIT = 100000;
  localparam int STALL_CYCLES = 200;
  localparam logic [15:0] WIN_POS_RESET [4] = '{16'h0000, 16'hE000, 16'h00E0, 16'hE0E0};

  // the count changes at the edge one cycle after the accepting edge
  localparam int FRAME_COUNT_DELAY = 2;

  // clock
  real period_ns = 0.909;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // module ports
  logic         rst_n = 1'b0;
  logic [3:0]   window_ready = '0;
  logic [8:0]   window_origin = '0;
  logic [3:0]   slot_full;
  logic         buffer_write = 1'b0;
  logic         buffer_read;
  logic [7:0]   buffer_addr;
  logic [127:0] buffer_rdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic [31:0]  frame_count;
  logic [15:0]  win_pos [4];

  axis_stream dut (.*);

  // window buffer, one-cycle read, writes first
  logic [127:0] memory [256];
  logic [7:0]   write_addr = '0;
  logic [127:0] write_data = '0;

  always @(posedge clk) begin
    if (buffer_write) begin
      memory[write_addr] <= write_data;
    end else if (buffer_read === 1'b1) begin
      buffer_rdata <= memory[buffer_addr];
    end
  end

  // errors and random numbers
  string test = "ready_high";
  int seed = 1;
  int first_beat_cycles = -1;
  int random_state;
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_MESSAGES) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  function automatic bit chance(int percent);
    return $unsigned($random(random_state)) % 100 < percent;
  endfunction

  function automatic logic [127:0] random_word();
    return {$random(random_state), $random(random_state), $random(random_state), $random(random_state)};
  endfunction

  // receiver
  int ready_mode = HIGH;

  always @(posedge clk) begin
    case (ready_mode)
      HIGH: m_axis_tready <= 1'b1;
      LOW: m_axis_tready <= 1'b0;
      TOGGLE: m_axis_tready <= !m_axis_tready;
      default: m_axis_tready <= chance(25) ? !m_axis_tready : m_axis_tready;
    endcase
  end

  // reference state
  int           cycle = 0;
  int           reset_edges = 0;
  logic [127:0] expected [4][BEATS];
  int           windows [$];
  int           beat = 0;
  bit           offered = 0;
  bit           slot_busy [4] = '{0, 0, 0, 0};
  int           ready_cycle [4];
  int           beat_zero_cycle [4] = '{-1, -1, -1, -1};
  logic [15:0]  last_win_pos [4];
  bit           held = 0;
  logic [129:0] held_beat;
  int           frames = 0;
  int           frame_edge = -1;
  int           packets = 0;
  int           latency = -1;

  // full-slot burst
  bit burst_armed = 0;
  int burst_target = 0;
  bit burst_started = 0;
  int burst_beats = 0;
  int burst_total = 0;
  int burst_ready_cycles = 0;

  always @(posedge clk) begin
    bit accepted;
    bit wrong;
    int slot;

    cycle++;
    if (cycle == RUN_LIMIT) begin
      fail("run limit reached");
      finish_run();
    end

    // logic resets synchronously, so the outputs are judged from the second edge in reset
    if (rst_n !== 1'b1) begin
      reset_edges++;
      if (reset_edges > 1) begin
        if (m_axis_tvalid !== 1'b0) begin
          fail("m_axis_tvalid not low in reset");
        end
        wrong = slot_full !== 4'b0 || frame_count !== 32'b0;
        for (int k = 0; k < 4; k++) begin
          wrong |= win_pos[k] !== WIN_POS_RESET[k];
        end
        if (wrong) begin
          fail($sformatf("reset state: slot_full %b frame_count %0d win_pos %h %h %h %h", slot_full, frame_count,
                         win_pos[0], win_pos[1], win_pos[2], win_pos[3]));
        end
      end
      windows.delete();
      beat = 0;
      offered = 0;
      held = 0;
      frames = 0;
      frame_edge = -1;
      last_win_pos = WIN_POS_RESET;
      for (int s = 0; s < 4; s++) begin
        slot_busy[s] <= 0;
        beat_zero_cycle[s] = -1;
      end
    end else begin
      reset_edges = 0;

      // handshake rules
      if ($isunknown({m_axis_tvalid, buffer_read, slot_full})) begin
        fail($sformatf("unknown control: m_axis_tvalid %b buffer_read %b slot_full %b", m_axis_tvalid, buffer_read,
                       slot_full));
      end
      if (held && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tuser, m_axis_tdata} !== held_beat)) begin
        fail("beat withdrawn or changed before it was accepted");
      end
      accepted = m_axis_tvalid === 1'b1 && m_axis_tready;
      held = m_axis_tvalid === 1'b1 && !m_axis_tready;
      held_beat = {m_axis_tlast, m_axis_tuser, m_axis_tdata};

      // registers
      if (cycle == frame_edge) begin
        frames++;
      end
      if (frame_count !== frames) begin
        fail($sformatf("frame_count %0d, expected %0d", frame_count, frames));
      end
      for (int k = 0; k < 4; k++) begin
        if (win_pos[k] !== last_win_pos[k] && beat_zero_cycle[k] != cycle - 1) begin
          fail($sformatf("win_pos[%0d] changed from %h to %h with no beat 0 of window %0d accepted", k,
                         last_win_pos[k], win_pos[k], k));
        end
        last_win_pos[k] = win_pos[k];
      end

      // beats
      if (m_axis_tvalid === 1'b1 && windows.size() == 0) begin
        fail("m_axis_tvalid high with no full slot");
      end else if (m_axis_tvalid === 1'b1) begin
        slot = windows[0];
        if (!offered && beat == 0 && latency < 0) begin
          latency = cycle - ready_cycle[slot];
        end
        offered = 1;
        if (accepted) begin
          if (m_axis_tdata !== expected[slot][beat]) begin
            fail($sformatf("window %0d beat %0d: tdata %h, expected %h", slot, beat, m_axis_tdata,
                           expected[slot][beat]));
          end
          if (m_axis_tlast !== (beat == BEATS - 1)) begin
            fail($sformatf("window %0d beat %0d: tlast %b", slot, beat, m_axis_tlast));
          end
          if (m_axis_tuser !== (slot == 0 && beat == 0)) begin
            fail($sformatf("window %0d beat %0d: tuser %b", slot, beat, m_axis_tuser));
          end
          if (beat == 0) begin
            beat_zero_cycle[slot] = cycle;
          end
          beat++;
          if (beat == BEATS) begin
            beat = 0;
            offered = 0;
            packets++;
            slot_busy[slot] <= 0;
            void'(windows.pop_front());
            if (slot == 3) begin
              frame_edge = cycle + FRAME_COUNT_DELAY;
            end
          end
        end
      end

      // slots, after the beats, since a beat can't belong to a window announced at the same edge
      for (int s = 0; s < 4; s++) begin
        if (slot_busy[s] && slot_full[s] !== 1'b1) begin
          fail($sformatf("slot_full[%0d] low before window %0d was accepted", s, s));
        end
        if (window_ready[s]) begin
          windows.push_back(s);
          for (int i = 0; i < BEATS; i++) begin
            expected[s][i] = memory[BEATS * s + i];
          end
          ready_cycle[s] = cycle;
          slot_busy[s] <= 1;
        end
      end

      // a beat in every ready cycle while the slots are full
      if (!burst_armed) begin
        burst_started = 0;
        burst_beats = 0;
      end else if (burst_beats < burst_target) begin
        burst_started |= m_axis_tvalid === 1'b1;
        if (burst_started && m_axis_tready) begin
          burst_ready_cycles++;
          if (m_axis_tvalid !== 1'b1) begin
            fail($sformatf("no beat in a ready cycle of a full-slot burst, after %0d beats", burst_beats));
          end
        end
        if (burst_started && accepted) begin
          burst_beats++;
          burst_total++;
        end
      end
    end
  end

  // assembly side, driven on the falling edge
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic write_slot(int slot, int density);
    int i = 0;
    while (i < BEATS) begin
      if (chance(density)) begin
        buffer_write = 1'b1;
        write_addr = 8'(BEATS * slot + i);
        write_data = random_word();
        i++;
      end else begin
        buffer_write = 1'b0;
      end
      @(negedge clk);
    end
    buffer_write = 1'b0;
  endtask

  task automatic announce(int slot);
    window_ready[slot] = 1'b1;
    window_origin = 9'($random(random_state));
    @(negedge clk);
    window_ready = '0;
  endtask

  task automatic wait_slot_free(int slot);
    int waited = 0;
    while (slot_full[slot] !== 1'b0 || slot_busy[slot]) begin
      @(negedge clk);
      waited++;
      if (waited == WAIT_LIMIT) begin
        fail($sformatf("slot %0d not freed after %0d cycles", slot, WAIT_LIMIT));
        finish_run();
      end
    end
  endtask

  // windows in turn, each written with some write cycles left out
  task automatic stream_windows(int first, int count);
    for (int n = 0; n < count; n++) begin
      wait_slot_free((first + n) % 4);
      write_slot((first + n) % 4, 30 + $unsigned($random(random_state)) % 71);
      announce((first + n) % 4);
    end
  endtask

  task automatic arm_burst(int target);
    burst_target = target;
    burst_armed = 1;
  endtask

  task automatic wait_burst();
    int waited = 0;
    @(negedge clk);
    while (burst_beats < burst_target) begin
      @(negedge clk);
      waited++;
      if (waited == WAIT_LIMIT) begin
        fail($sformatf("burst of %0d beats not done after %0d cycles", burst_target, WAIT_LIMIT));
        finish_run();
      end
    end
    burst_armed = 0;
  endtask

  task automatic full_frame_burst();
    for (int s = 0; s < 4; s++) begin
      write_slot(s, 100);
    end
    wait_cycles(10);
    arm_burst(4 * BEATS);
    for (int s = 0; s < 4; s++) begin
      announce(s);
    end
    wait_burst();
  endtask

  task automatic drain();
    int waited = 0;
    while (windows.size() != 0 || frame_edge >= cycle) begin
      @(negedge clk);
      waited++;
      if (waited == WAIT_LIMIT) begin
        fail($sformatf("%0d windows not sent after %0d cycles", windows.size(), WAIT_LIMIT));
        finish_run();
      end
    end
    wait_cycles(20);
  endtask

  task automatic finish_run();
    $display("packets %0d frames %0d", packets, frames);
    if (burst_ready_cycles > 0) begin
      $display("FIGURE beats_per_kcycle %0d", burst_total * 1000 / burst_ready_cycles);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors", errors);
      $fatal(1, "stream_tb %s failed", test);
    end
  endtask

  // core reset with a beat held and a read in flight
  task automatic reset_in_window();
    int stalled = 0;
    bit read_seen = 0;
    ready_mode = TOGGLE;
    write_slot(0, 100);
    write_slot(1, 100);
    announce(0);
    announce(1);
    while (windows.size() == 0 || windows[0] != 0 || beat < 20) begin
      @(negedge clk);
    end
    ready_mode = LOW;
    for (int i = 0; i < 12; i++) begin
      @(negedge clk);
      stalled += m_axis_tvalid === 1'b1 && !m_axis_tready;
      read_seen = stalled >= 2 && buffer_read === 1'b1 && !buffer_write;
      if (read_seen) begin
        break;
      end
    end
    $display("reset after %0d stalled cycles, read %s", stalled, read_seen ? "in flight" : "not in flight");

    // the read issued at the next edge is still on its way to the stage when reset takes effect
    @(negedge clk);
    rst_n = 1'b0;
    ready_mode = TOGGLE;
    write_slot(0, 100);
    wait_cycles(3);
    rst_n = 1'b1;
    announce(0);
    stream_windows(1, 7);
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("first_beat_cycles=%d", first_beat_cycles));
    random_state = seed;
    wait_cycles(8);
    rst_n = 1'b1;
    wait_cycles(4);

    case (test)
      "ready_high": begin
        ready_mode = HIGH;
        full_frame_burst();
        stream_windows(0, 12);
      end
      "ready_low_first_beat": begin
        ready_mode = LOW;
        write_slot(0, 100);
        write_slot(1, 100);
        announce(0);
        announce(1);
        while (m_axis_tvalid !== 1'b1) begin
          @(negedge clk);
        end
        fork
          wait_cycles(STALL_CYCLES);
          begin
            write_slot(2, 100);
            announce(2);
            write_slot(3, 100);
            announce(3);
          end
        join
        ready_mode = HIGH;
        arm_burst(4 * BEATS);
        wait_burst();
        stream_windows(0, 8);
      end
      "ready_toggle": begin
        ready_mode = TOGGLE;
        full_frame_burst();
        stream_windows(0, 8);
      end
      "ready_random": begin
        ready_mode = RANDOM;
        full_frame_burst();
        stream_windows(0, 12);
      end
      "core_reset": begin
        reset_in_window();
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
    drain();

    if (test == "ready_high") begin
      $display("FIGURE first_beat_cycles %0d", latency);
      if (first_beat_cycles >= 0 && latency != first_beat_cycles) begin
        fail($sformatf("first beat after %0d cycles, expected %0d", latency, first_beat_cycles));
      end
    end
    finish_run();
  end

endmodule
