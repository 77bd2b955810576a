diff -u a/tb/lamprey_model.sv b/tb/lamprey_model.sv
--- a/tb/lamprey_model.sv
+++ b/tb/lamprey_model.sv
@@ -21,6 +21,14 @@
   localparam int WINDOW_BEATS = 64;
   localparam int CLEAR_CYCLES = 256;
 
+  // drop count clear, in ns at the bench's clocks: a word dropped within the window after the
+  // clear's access may be cleared or counted, and a read sees every drop made the lag before it
+  localparam int DROP_COUNT_MAX = 'hFFFF;
+  localparam real CLEAR_WINDOW_NS = 16.0;
+  localparam real READ_LAG_NS = 4.0;
+  // least clk_core cycles from a clear's access to the next access of the same count
+  localparam int CLEAR_GAP_CYCLES = 24;
+
   // rising edges after a reset pin rises, as the specification's section Resets gives them
   localparam int BIST_DONE_EDGE = 3081;
   localparam int REG_ACK_EDGE = 6;
@@ -29,6 +37,10 @@
     return address >= REG_TICK_PERIOD && address <= REG_GAIN;
   endfunction
 
+  function automatic bit register_clears(int address);
+    return address >= REG_DROP_COUNT && address < REG_DROP_COUNT + 4;
+  endfunction
+
   function automatic bit register_mapped(int address);
     return address <= REG_GAIN || (address >= REG_DROP_COUNT && address <= REG_BIST_STATUS)
       || (address >= REG_WIN_POS && address < REG_WIN_POS + 4);
@@ -462,5 +474,70 @@
     endfunction
 
   endclass
+
+  // drop counts of the four lanes; each clear and each read comes with the earliest and latest
+  // time of its access, so the model gives the range of counts that the specification allows
+  class drop_reference;
+
+    real drops [4][$];
+    bit maybe [4][$];
+    real clear_early [4] = '{default: 0.0};
+    real clear_late [4] = '{default: 0.0};
+
+    // a word dropped on the lane, counted at the given sensor edge; an uncertain one may have been taken
+    function void drop(int lane, real at, bit uncertain = 1'b0);
+      drops[lane].push_back(at);
+      maybe[lane].push_back(uncertain);
+    endfunction
+
+    // the write's access lies between early and late
+    function void clear(int lane, real early, real late);
+      clear_early[lane] = early;
+      clear_late[lane] = late + CLEAR_WINDOW_NS;
+      forget(lane, early);
+    endfunction
+
+    // a sensor reset clears every lane at once and takes no word while it lasts
+    function void sensor_reset(real at);
+      for (int lane = 0; lane < 4; lane++) begin
+        clear_early[lane] = at;
+        clear_late[lane] = at;
+        forget(lane, at);
+      end
+    endfunction
+
+    // drops before a sure clear no longer matter
+    protected function void forget(int lane, real limit);
+      while (drops[lane].size() > 0 && drops[lane][0] < limit) begin
+        void'(drops[lane].pop_front());
+        void'(maybe[lane].pop_front());
+      end
+    endfunction
+
+    function void range_at(int lane, real early, real late, output int low, output int high);
+      low = 0;
+      high = 0;
+      foreach (drops[lane][i]) begin
+        if (!maybe[lane][i] && drops[lane][i] >= clear_late[lane] && drops[lane][i] <= early - READ_LAG_NS) begin
+          low++;
+        end
+        if (drops[lane][i] >= clear_early[lane] && drops[lane][i] <= late) begin
+          high++;
+        end
+      end
+      low = low > DROP_COUNT_MAX ? DROP_COUNT_MAX : low;
+      high = high > DROP_COUNT_MAX ? DROP_COUNT_MAX : high;
+    endfunction
+
+    // a read whose access lies between early and late
+    function bit read_allowed(int lane, int value, real early, real late, output string report);
+      int low;
+      int high;
+      range_at(lane, early, late, low, high);
+      report = $sformatf("DROP_COUNT_%0d reads %0d, the specification allows %0d to %0d", lane, value, low, high);
+      return value >= low && value <= high;
+    endfunction
+
+  endclass
 
 endpackage
diff -u a/tb/lamprey_tb.sv b/tb/lamprey_tb.sv
--- a/tb/lamprey_tb.sv
+++ b/tb/lamprey_tb.sv
@@ -75,16 +75,20 @@
   );
 
   lamprey_reference model;
+  drop_reference drop_model = new();
   string test_name;
   int errors = 0;
   bit monitors_armed = 1'b0;
 
+  // the core clock can stop low while a run fills a counter on the sensor side alone
+  bit hold_core_clock = 1'b0;
+
   // odd phase offsets keep the three clocks' edges apart
   initial begin
     void'($value$plusargs("period_ns=%f", core_period));
     #0.137;
     forever begin
-      clk_core = 1'b1;
+      clk_core = !hold_core_clock;
       #(core_period / 2.0);
       clk_core = 1'b0;
       #(core_period / 2.0);
@@ -94,13 +98,16 @@
   // a tester holds the sensor and register clock pins in test mode, where phase 0 replaces them
   bit hold_port_clocks = 1'b0;
 
+  localparam real SENSOR_PERIOD_NS = 4.0;
+  localparam real REG_PERIOD_NS = 10.0;
+
   initial begin
     #0.713;
     forever begin
       clk_sensor = 1'b1;
-      #2.0;
+      #(SENSOR_PERIOD_NS / 2.0);
       clk_sensor = hold_port_clocks;
-      #2.0;
+      #(SENSOR_PERIOD_NS / 2.0);
     end
   end
 
@@ -108,9 +115,9 @@
     #2.331;
     forever begin
       clk_reg = 1'b1;
-      #5.0;
+      #(REG_PERIOD_NS / 2.0);
       clk_reg = hold_port_clocks;
-      #5.0;
+      #(REG_PERIOD_NS / 2.0);
     end
   end
 
@@ -169,6 +176,9 @@
   bit register_busy = 1'b0;
   bit register_aborted;
   longint register_ack_cycle;
+  real request_edge_ns;
+  real register_ack_ns;
+  bit request_quiet;
 
   // register port driver: one process makes every handshake, so that the many requests of the
   // runs stay small after the simulator inlines them
@@ -195,12 +205,19 @@
       request_result = '0;
       forever begin
         @(posedge clk_reg);
+        if (waited == 0) begin
+          request_edge_ns = $realtime;
+          request_quiet = port_quiet();
+        end
         if (reg_ack === 1'b1) begin
           request_result = reg_rdata;
           register_ack_cycle = cycle_now();
+          register_ack_ns = $realtime;
           if (request_write) begin
             apply_setting(request_address, request_data);
           end
+          note_access(request_write, request_address, request_result, access_early(request_edge_ns, register_ack_ns),
+                      access_late(request_edge_ns, register_ack_ns, request_quiet && !core_reset_since(request_edge_ns)));
           break;
         end
         if (!rst_reg_n) begin
@@ -262,6 +279,91 @@
     endcase
   endfunction
 
+  // a request's access in the core, from its first clk_reg edge and the edge at which reg_ack is
+  // first sampled high: the done level passes two flops and the acknowledge flop on clk_reg, and the
+  // sample comes one edge after the acknowledge flop
+  function automatic real access_early(real request_edge, real ack);
+    real early;
+    early = ack - 4.0 * REG_PERIOD_NS - 2.0 * core_period;
+    return early > request_edge + 2.0 * core_period ? early : request_edge + 2.0 * core_period;
+  endfunction
+
+  // a request that finds the port idle and the core open starts at its first edge, and its access
+  // then follows within three clk_core cycles
+  real port_ack_ns = -1.0e9;
+  real core_reset_ns = -1.0e9;
+  real core_open_ns = -1.0e9;
+  real reg_release_ns = -1.0e9;
+
+  always @(posedge clk_reg) begin
+    if (reg_ack === 1'b1) begin
+      port_ack_ns = $realtime;
+    end
+  end
+
+  always @(negedge rst_core_n) begin
+    core_reset_ns = $realtime;
+  end
+
+  always @(posedge rst_core_n) begin
+    core_open_ns = $realtime + (CLEAR_CYCLES + 40) * core_period;
+  end
+
+  always @(posedge rst_reg_n) begin
+    reg_release_ns = $realtime;
+  end
+
+  function automatic bit port_quiet();
+    return $realtime - port_ack_ns >= 3.0 * REG_PERIOD_NS && $realtime >= core_open_ns && core_reset_ns < core_open_ns
+      && rst_core_n && rst_reg_n && $realtime - reg_release_ns >= 4.0 * REG_PERIOD_NS;
+  endfunction
+
+  function automatic bit core_reset_since(real time_ns);
+    return core_reset_ns >= time_ns;
+  endfunction
+
+  function automatic real access_late(real request_edge, real ack, bit quiet);
+    real late;
+    late = ack - 3.0 * REG_PERIOD_NS;
+    if (quiet && request_edge + 4.0 * core_period < late) begin
+      late = request_edge + 4.0 * core_period;
+    end
+    return late;
+  endfunction
+
+  // drop counts: the gap after every clear, and every read against the model while drop_check is set
+  bit drop_check = 1'b0;
+  real clear_late_ns [4] = '{default: -1.0e9};
+  int clear_gaps_checked = 0;
+  int drop_reads_checked = 0;
+
+  task automatic note_access(bit write, int address, bit [31:0] value, real early, real late);
+    int lane;
+    string report;
+    if (!register_clears(address)) begin
+      return;
+    end
+    lane = address - REG_DROP_COUNT;
+    if (clear_late_ns[lane] > -1.0e8) begin
+      clear_gaps_checked++;
+      if (early - clear_late_ns[lane] < CLEAR_GAP_CYCLES * core_period) begin
+        fail($sformatf("an access to DROP_COUNT_%0d came %0.1f ns after a clear of it, less than %0d clk_core cycles",
+                       lane, early - clear_late_ns[lane], CLEAR_GAP_CYCLES));
+      end
+    end
+    if (write) begin
+      clear_late_ns[lane] = late;
+      if (drop_check) begin
+        drop_model.clear(lane, early, late);
+      end
+    end else if (drop_check) begin
+      drop_reads_checked++;
+      if (!drop_model.read_allowed(lane, value, early, late, report)) begin
+        fail(report);
+      end
+    end
+  endtask
+
   // register handshake rules
   int ack_low_cycles = 0;
   bit [31:0] ack_rdata;
@@ -308,6 +410,8 @@
     bit valid;
     bit [31:0] word;
     bit tracked;
+    bit dropped;
+    bit uncertain;
   } lane_entry_t;
 
   // the queues are filled through methods of a class, which the simulator compiles once
@@ -315,11 +419,13 @@
   class lane_source;
     lane_entry_t queue [4][$];
 
-    function void send(int lane, bit [31:0] word, bit tracked = 1'b1);
+    function void send(int lane, bit [31:0] word, bit tracked = 1'b1, bit dropped = 1'b0, bit uncertain = 1'b0);
       lane_entry_t entry;
       entry.valid = 1'b1;
       entry.word = word;
       entry.tracked = tracked;
+      entry.dropped = dropped;
+      entry.uncertain = uncertain;
       queue[lane].push_back(entry);
     endfunction
 
@@ -328,6 +434,8 @@
       entry.valid = 1'b0;
       entry.word = '0;
       entry.tracked = 1'b0;
+      entry.dropped = 1'b0;
+      entry.uncertain = 1'b0;
       repeat (cycles) queue[lane].push_back(entry);
     endfunction
 
@@ -348,6 +456,11 @@
 
   lane_source source = new();
   longint lane_offered [4] = '{default: 0};
+
+  // with the dispatcher held and the fifo full, every word is dropped, and counted at the second
+  // rising edge of clk_sensor after the falling edge that drives it
+  localparam real DROP_DELAY_NS = 6.0;
+  bit dropping [4] = '{default: 1'b0};
   bit background = 1'b0;
   bit burst = 1'b0;
   int burst_index = 0;
@@ -396,6 +509,14 @@
         if (entry.valid && entry.tracked) begin
           void'(model.offer(entry.word, tick_at(offer_cycle + stamp_latency), offer_cycle));
         end
+        if (entry.valid && entry.dropped) begin
+          drop_model.drop(lane, $realtime + DROP_DELAY_NS, entry.uncertain);
+        end
+      end else if (dropping[lane]) begin
+        lane_valid[lane] <= 1'b1;
+        lane_data[lane] <= event_word(200 + lane, 8 * lane, pairs_of(8'h18, 8'h00));
+        lane_offered[lane]++;
+        drop_model.drop(lane, $realtime + DROP_DELAY_NS);
       end else if (background && $urandom_range(0, 1) == 1) begin
         lane_valid[lane] <= 1'b1;
         lane_data[lane] <= background_word(lane);
@@ -705,12 +826,8 @@
   endtask
 
   // runs
-  initial begin
-    model = new();
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "scene";
-    end
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload": run_workload();
       "scene": run_scene();
       "reset_sensor": run_reset_sensor();
@@ -723,11 +840,54 @@
       "drops": run_drops();
       "saturation": run_saturation();
       "hazards": run_hazards();
-      default: fail($sformatf("unknown test %s", test_name));
+      "clear_traffic": run_clear_traffic();
+      "clear_saturation": run_clear_saturation();
+      "clear_drop": run_clear_drop();
+      "clear_read": run_clear_read();
+      "clear_reset_sensor": run_clear_reset_sensor();
+      "clear_reset_core": run_clear_reset_core();
+      "clear_reset_reg": run_clear_reset_reg();
+      "clear_after_reset": run_clear_after_reset();
+      "clear": run_clear_all();
+      default: fail($sformatf("unknown test %s", name));
     endcase
+  endtask
+
+  // +then=NAME runs a clear test after the test of +test=, in the same simulation; the clear
+  // tests apply every reset themselves, so they need no fresh simulation
+  string then_name = "";
+  string run_name;
+  int first_errors;
+
+  initial begin
+    model = new();
+    if (!$value$plusargs("test=%s", test_name)) begin
+      test_name = "scene";
+    end
+    void'($value$plusargs("then=%s", then_name));
+    run_name = test_name;
+    run_test(test_name);
     checker_drain();
+    if (then_name != "") begin
+      first_errors = errors;
+      $display("%s: %0d errors", test_name, first_errors);
+      run_name = $sformatf("%s then %s", test_name, then_name);
+      test_name = then_name;
+      drop_reads_checked = 0;
+      clear_gaps_checked = 0;
+      if (test_name.substr(0, 4) == "clear") begin
+        run_test(test_name);
+        checker_drain();
+      end else begin
+        fail($sformatf("+then takes a clear test, not %s", test_name));
+      end
+      $display("%s: %0d errors", test_name, errors - first_errors);
+    end
+    if (test_name.substr(0, 4) == "clear") begin
+      report_clear_checks();
+    end
     $display("%s: %0d packets, %0d checked against the model, %0d window positions checked, %0d errors",
-             test_name, packets_seen, packets_checked, positions_checked, errors);
+             run_name, packets_seen, packets_checked, positions_checked, errors);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -2005,4 +2165,634 @@
     end
   endtask
 
+  // drop count clear: the dispatcher is held by BIST mode, so that every word past the 17 that a
+  // lane holds is dropped at a known edge and the model bounds every count that is read
+  task automatic drop_setup();
+    bench_defaults();
+
+    // BIST mode changes only within a core reset
+    rst_core_n = 1'b0;
+    core_cycles(4);
+    mbist_mode = 1'b1;
+    reset_all();
+    drop_model = new();
+    clear_late_ns = '{default: -1.0e9};
+    dropping = '{default: 1'b0};
+    drop_check = 1'b1;
+    core_cycles(50);
+    fill_lanes();
+  endtask
+
+  // a test that ran before in the same simulation may have left the packet checker, the lanes
+  // or the stream in another state
+  task automatic bench_defaults();
+    check_content = 1'b0;
+    read_positions = 1'b0;
+    positions_from_model = 1'b0;
+    defer_content_errors = 1'b0;
+    settled_window = '{default: 1'b1};
+    model_frame_from = 0;
+    background = 1'b0;
+    burst = 1'b0;
+    hold_core_clock = 1'b0;
+    m_axis_tready = 1'b1;
+    while (source.queue[0].size() + source.queue[1].size() + source.queue[2].size() + source.queue[3].size() > 0) begin
+      @(negedge clk_sensor);
+    end
+    checker_drain();
+    model = new();
+  endtask
+
+  task automatic fill_lanes();
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int i = 0; i < LANE_WORDS_HELD; i++) begin
+        source.send(lane, event_word(64 + i, 8 * lane, pairs_of(8'hFF, 8'h00)), 1'b0);
+      end
+    end
+    lanes_drain();
+  endtask
+
+  task automatic drop_words(int lane, int count, bit uncertain = 1'b0);
+    for (int i = 0; i < count; i++) begin
+      source.send(lane, event_word(96 + i % 32, 8 * lane + 1, pairs_of(8'h81, 8'h00)), 1'b0, 1'b1, uncertain);
+    end
+  endtask
+
+  // a clear from an idle port, so that its access is known to within a cycle
+  task automatic clear_count(int lane);
+    wait (!register_busy);
+    while ($realtime - port_ack_ns < 3.0 * REG_PERIOD_NS) begin
+      @(negedge clk_reg);
+    end
+    register_write(REG_DROP_COUNT + lane, $urandom);
+  endtask
+
+  task automatic read_count(int lane, output int value);
+    bit [31:0] data;
+    register_read(REG_DROP_COUNT + lane, data);
+    value = data;
+  endtask
+
+  task automatic read_counts();
+    int value;
+    for (int lane = 0; lane < 4; lane++) begin
+      read_count(lane, value);
+    end
+  endtask
+
+  task automatic expect_count(int lane, int expected);
+    int value;
+    read_count(lane, value);
+    expect_equal($sformatf("DROP_COUNT_%0d", lane), value, expected);
+  endtask
+
+  task automatic report_clear_checks();
+    $display("%s: %0d drop count reads judged by the model, %0d gaps after a clear checked", test_name,
+             drop_reads_checked, clear_gaps_checked);
+    if (drop_reads_checked == 0 || clear_gaps_checked == 0) begin
+      fail("the run judged no drop count read or no gap after a clear");
+    end
+  endtask
+
+  // register request driven by hand, as the port sees it; returns its first clk_reg edge
+  task automatic raise_request(bit write, int address, bit [31:0] data, output real edge_ns);
+    reg_write = write;
+    reg_addr = address[7:0];
+    reg_wdata = data;
+    reg_req = 1'b1;
+    @(posedge clk_reg);
+    edge_ns = $realtime;
+    request_quiet = port_quiet();
+  endtask
+
+  task automatic wait_ack(string what, int limit);
+    int edges;
+    edges = 0;
+    while (reg_ack !== 1'b1 && edges < limit) begin
+      @(posedge clk_reg);
+      edges++;
+    end
+    if (reg_ack !== 1'b1) begin
+      fail($sformatf("no reg_ack for %s", what));
+    end
+    register_ack_ns = $realtime;
+    register_ack_cycle = cycle_now();
+  endtask
+
+  task automatic lower_request();
+    @(negedge clk_reg);
+    reg_req = 1'b0;
+    while (reg_ack !== 1'b0) begin
+      @(negedge clk_reg);
+    end
+  endtask
+
+  // every clear run in turn, for a bench that has room for one more run only
+  task automatic run_clear_all();
+    run_clear_traffic();
+    run_clear_saturation();
+    run_clear_drop();
+    run_clear_read();
+    run_clear_reset_sensor();
+    run_clear_reset_core();
+    run_clear_reset_reg();
+    run_clear_after_reset();
+  endtask
+
+  // a clear on each lane while every lane drops, with the counts read before and after; then the
+  // same under real traffic, where a lane cannot count more words than it was offered
+  task automatic run_clear_traffic();
+    int counted [4];
+    int cleared [4];
+    int latest [4];
+    longint offered_at_clear [4];
+    watchdog_ns = $realtime + 40000.0;
+    drop_setup();
+    dropping = '{default: 1'b1};
+    core_cycles(300);
+    for (int lane = 0; lane < 4; lane++) begin
+      read_count(lane, counted[lane]);
+      clear_count(lane);
+      read_count(lane, cleared[lane]);
+      if (cleared[lane] >= counted[lane]) begin
+        fail($sformatf("DROP_COUNT_%0d went from %0d to %0d over a clear", lane, counted[lane], cleared[lane]));
+      end
+      read_counts();
+    end
+    dropping = '{default: 1'b0};
+    core_cycles(100);
+    read_counts();
+    for (int lane = 0; lane < 4; lane++) begin
+      clear_count(lane);
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      expect_count(lane, 0);
+    end
+
+    // real traffic after a core reset out of BIST mode: four lanes on one bank of one quadrant
+    drop_check = 1'b0;
+    rst_core_n = 1'b0;
+    core_cycles(10);
+    mbist_mode = 1'b0;
+    core_cycles(10);
+    rst_core_n = 1'b1;
+    core_release_cycle = cycle_now();
+    model_core_reset(core_release_cycle);
+    configure(65535, 65535, 8, 3);
+    check_content = 1'b1;
+    positions_from_model = 1'b1;
+    source.send_block(0, 7, 0, 3, 8'hE7, 8'h00);
+    lanes_drain();
+    latest = '{default: 0};
+    fork
+      for (int i = 0; i < 800; i++) begin
+        for (int lane = 0; lane < 4; lane++) begin
+          source.send(lane, event_word(40 + 4 * (i % 16), 4 * lane + i % 4, pairs_of(8'($urandom), 8'h00)), 1'b0);
+        end
+      end
+      begin
+        core_cycles(700);
+        for (int lane = 0; lane < 4; lane++) begin
+          for (int other = 0; other < 4; other++) begin
+            int value;
+            read_count(other, value);
+            if (value < latest[other]) begin
+              fail($sformatf("DROP_COUNT_%0d fell from %0d to %0d without a clear of it", other, latest[other], value));
+            end
+            latest[other] = value;
+          end
+          offered_at_clear[lane] = lane_offered[lane];
+          clear_count(lane);
+          read_count(lane, cleared[lane]);
+          if (latest[lane] <= lane_offered[lane] - offered_at_clear[lane]) begin
+            fail($sformatf("lane %0d had dropped only %0d words before its clear, too few to show it", lane,
+                           latest[lane]));
+          end
+          if (cleared[lane] > lane_offered[lane] - offered_at_clear[lane]) begin
+            fail($sformatf("DROP_COUNT_%0d is %0d after a clear, with %0d words offered since", lane, cleared[lane],
+                           lane_offered[lane] - offered_at_clear[lane]));
+          end
+          latest[lane] = cleared[lane];
+        end
+      end
+    join
+    lanes_drain();
+    core_cycles(200);
+    for (int lane = 0; lane < 4; lane++) begin
+      int value;
+      read_count(lane, value);
+      if (value < latest[lane] || value > lane_offered[lane] - offered_at_clear[lane]) begin
+        fail($sformatf("DROP_COUNT_%0d is %0d after the traffic, %0d words offered since its clear, %0d read before",
+                       lane, value, lane_offered[lane] - offered_at_clear[lane], latest[lane]));
+      end
+    end
+    source.send_block(0, 7, 28, 31, 8'h7E, 8'h00);
+    wait_frames(2);
+    drop_check = 1'b1;
+  endtask
+
+  // saturated counts: one cleared while it drops in every cycle, one cleared idle and filled
+  // again to 0xFFFF, two left to hold; the core clock stops while the counts fill
+  task automatic run_clear_saturation();
+    int fill;
+    watchdog_ns = $realtime + 700000.0;
+    drop_setup();
+    fill = DROP_COUNT_MAX + 40;
+    hold_core_clock = 1'b1;
+    dropping = '{default: 1'b1};
+    repeat (fill) @(posedge clk_sensor);
+    dropping[1] = 1'b0;
+    repeat (4) @(posedge clk_sensor);
+    hold_core_clock = 1'b0;
+    core_cycles(20);
+    for (int lane = 0; lane < 4; lane++) begin
+      expect_count(lane, DROP_COUNT_MAX);
+    end
+    clear_count(0);
+    read_count(0, fill);
+    clear_count(1);
+    expect_count(1, 0);
+    core_cycles(100);
+    read_counts();
+    dropping = '{default: 1'b0};
+    core_cycles(100);
+    read_counts();
+    expect_count(2, DROP_COUNT_MAX);
+    expect_count(3, DROP_COUNT_MAX);
+
+    // lane 1 counts from the clear up to 0xFFFF again and holds there
+    hold_core_clock = 1'b1;
+    dropping[1] = 1'b1;
+    repeat (DROP_COUNT_MAX - 2) @(posedge clk_sensor);
+    dropping[1] = 1'b0;
+    repeat (4) @(posedge clk_sensor);
+    hold_core_clock = 1'b0;
+    core_cycles(20);
+    read_count(1, fill);
+    if (fill < DROP_COUNT_MAX - 4 || fill == DROP_COUNT_MAX) begin
+      fail($sformatf("DROP_COUNT_1 is %0d after about %0d drops from a clear", fill, DROP_COUNT_MAX - 2));
+    end
+    drop_words(1, 5);
+    lanes_drain();
+    core_cycles(20);
+    expect_count(1, DROP_COUNT_MAX);
+    clear_count(1);
+    drop_words(1, 3);
+    lanes_drain();
+    core_cycles(20);
+    expect_count(1, 3);
+  endtask
+
+  // clears that meet drops: in every cycle of a steady drop, then one drop at each lane cycle
+  // from before the access to after the window
+  task automatic run_clear_drop();
+    int value;
+    watchdog_ns = $realtime + 40000.0;
+    drop_setup();
+    dropping = '{default: 1'b1};
+    core_cycles(200);
+    for (int lane = 0; lane < 4; lane++) begin
+      clear_count(lane);
+      core_cycles(lane * 7);
+    end
+    read_counts();
+    dropping = '{default: 1'b0};
+    core_cycles(100);
+    read_counts();
+    for (int trial = 0; trial < 16; trial++) begin
+      int lane;
+      lane = trial % 4;
+      drop_words(lane, 2);
+      lanes_drain();
+      core_cycles(40);
+      fork
+        clear_count(lane);
+        begin
+          wait (reg_req === 1'b1);
+          repeat (trial) @(negedge clk_sensor);
+          drop_words(lane, 1);
+        end
+      join
+      lanes_drain();
+      core_cycles(20);
+      read_count(lane, value);
+    end
+  endtask
+
+  // a clear and a read in successive requests, of one lane and of two, and two clears in a row
+  task automatic run_clear_read();
+    watchdog_ns = $realtime + 40000.0;
+    drop_setup();
+    dropping = '{default: 1'b1};
+    core_cycles(200);
+    for (int lane = 0; lane < 4; lane++) begin
+      int value;
+      clear_count(lane);
+      read_count(lane, value);
+      read_count((lane + 1) % 4, value);
+      clear_count((lane + 2) % 4);
+      register_write(REG_DROP_COUNT + (lane + 2) % 4, $urandom);
+      read_count((lane + 2) % 4, value);
+      read_count(lane, value);
+    end
+    dropping = '{default: 1'b0};
+    for (int lane = 0; lane < 4; lane++) begin
+      clear_count(lane);
+      expect_count(lane, 0);
+    end
+  endtask
+
+  // a sensor reset at four points of a clear, then one that lasts over a whole clear
+  task automatic run_clear_reset_sensor();
+    real offsets [5] = '{2.0, 11.0, 23.0, 41.0, -30.0};
+    watchdog_ns = $realtime + 40000.0;
+    drop_setup();
+    for (int trial = 0; trial < 5; trial++) begin
+      int lane;
+      lane = trial % 4;
+      drop_words(lane, 9);
+      drop_words((lane + 1) % 4, 4);
+      lanes_drain();
+      core_cycles(40);
+      fork
+        begin
+          if (offsets[trial] < 0.0) begin
+            #(-offsets[trial]);
+          end
+          clear_count(lane);
+        end
+        begin
+          if (offsets[trial] >= 0.0) begin
+            wait (reg_req === 1'b1);
+            #(offsets[trial]);
+          end
+          rst_sensor_n = 1'b0;
+          drop_model.sensor_reset($realtime);
+          if (offsets[trial] < 0.0) begin
+            wait (reg_ack === 1'b1);
+            read_counts();
+          end else begin
+            repeat (5) @(posedge clk_sensor);
+          end
+          #1.3;
+          rst_sensor_n = 1'b1;
+        end
+      join
+      read_counts();
+      repeat (8) @(posedge clk_sensor);
+      fill_lanes();
+      drop_words(lane, 3);
+      drop_words((lane + 3) % 4, 2);
+      lanes_drain();
+      core_cycles(20);
+      read_counts();
+    end
+
+    // the handshake is whole again: clears while every lane drops
+    dropping = '{default: 1'b1};
+    core_cycles(100);
+    for (int lane = 0; lane < 4; lane++) begin
+      int value;
+      clear_count(lane);
+      read_count(lane, value);
+    end
+    dropping = '{default: 1'b0};
+    core_cycles(50);
+    read_counts();
+  endtask
+
+  // a core reset at points from before the request to after its acknowledge; the lanes drop the
+  // words of the core reset, and a replayed clear removes them. At the reset's edges a word can
+  // still be written, because the fifo's read pointer clears before the writer closes
+  task automatic run_clear_reset_core();
+    real offsets [9] = '{-15.0, 1.0, 4.0, 7.0, 10.0, 14.0, 16.0, 30.0, 45.0};
+    int replays;
+    replays = 0;
+    watchdog_ns = $realtime + 60000.0;
+    drop_setup();
+    for (int trial = 0; trial < 9; trial++) begin
+      int lane;
+      longint reset_cycle;
+      longint release_cycle;
+      real reset_ns;
+      lane = trial % 4;
+      drop_words(lane, 7);
+      drop_words((lane + 2) % 4, 3);
+      lanes_drain();
+      core_cycles(40);
+      fork
+        begin
+          if (offsets[trial] < 0.0) begin
+            #(-offsets[trial]);
+          end
+          clear_count(lane);
+        end
+        begin
+          if (offsets[trial] >= 0.0) begin
+            wait (reg_req === 1'b1);
+            #(offsets[trial]);
+          end
+          rst_core_n = 1'b0;
+          reset_ns = $realtime;
+          reset_cycle = cycle_now();
+          core_cycles(40);
+          #(core_period * 0.21);
+          rst_core_n = 1'b1;
+          release_cycle = cycle_now();
+        end
+        begin
+          #0.1;
+          wait (!rst_core_n);
+          while (!rst_core_n) begin
+            @(negedge clk_sensor);
+            if (!rst_core_n) begin
+              for (int other = 0; other < 4; other++) begin
+                drop_words(other, 1, $realtime - reset_ns < 3.0 * SENSOR_PERIOD_NS
+                                     || $realtime - reset_ns > 40.0 * core_period - 2.0 * SENSOR_PERIOD_NS);
+              end
+            end
+          end
+        end
+      join
+      model_core_reset(release_cycle);
+      if (register_ack_ns > reset_ns) begin
+        if (register_ack_cycle >= release_cycle) begin
+          replays++;
+          if (register_ack_cycle < release_cycle + CLEAR_CYCLES) begin
+            fail($sformatf("a clear cut by a core reset was acknowledged %0d cycles after release, before the SRAM clear",
+                           register_ack_cycle - release_cycle));
+          end
+        end
+      end
+      read_counts();
+      fill_lanes();
+      drop_words(lane, 2);
+      lanes_drain();
+      core_cycles(20);
+      read_counts();
+    end
+    $display("%s: %0d of 9 clears served again after the core reset", test_name, replays);
+    if (replays == 0 || replays == 9) begin
+      fail($sformatf("%0d of 9 clears were served again, the offsets were made for some of each", replays));
+    end
+  endtask
+
+  // a register reset at four points of a clear, with the request held over it, so the clear is
+  // done again after the release while the lane drops in every cycle
+  task automatic run_clear_reset_reg();
+    real offsets [4] = '{-3.0, 1.0, 19.0, -1.0};
+    watchdog_ns = $realtime + 40000.0;
+    drop_setup();
+    for (int trial = 0; trial < 4; trial++) begin
+      int lane;
+      int value;
+      int edges;
+      real edge_ns;
+      real reset_ns;
+      real first_late;
+      real early;
+      lane = trial;
+      dropping[lane] = 1'b1;
+      core_cycles(80);
+      wait (!register_busy);
+      register_busy = 1'b1;
+      @(negedge clk_reg);
+      if (trial == 0) begin
+        // the reset comes before the request's first edge, so only the release serves it
+        reg_write = 1'b1;
+        reg_addr = REG_DROP_COUNT + lane;
+        reg_wdata = $urandom;
+        reg_req = 1'b1;
+        #2.0;
+        edge_ns = $realtime + 3.0;
+      end else begin
+        raise_request(1'b1, REG_DROP_COUNT + lane, $urandom, edge_ns);
+        if (offsets[trial] < 0.0) begin
+          wait_ack("a clear before the register reset", 100);
+          first_late = access_late(edge_ns, register_ack_ns, request_quiet);
+          @(posedge clk_reg);
+          #2.9;
+        end else begin
+          #(offsets[trial]);
+        end
+      end
+      rst_reg_n = 1'b0;
+      reset_ns = $realtime;
+      if (offsets[trial] >= 0.0 || trial == 0) begin
+        first_late = reset_ns + 3.0 * core_period;
+      end
+      // the first clear may have been done, so its window reaches back to the request
+      clear_late_ns[lane] = first_late;
+      drop_model.clear(lane, edge_ns + 2.0 * core_period, first_late);
+      repeat (4) @(posedge clk_reg);
+      #3.1;
+      rst_reg_n = 1'b1;
+      edges = 0;
+      while (reg_ack !== 1'b1 && edges < 40) begin
+        @(posedge clk_reg);
+        #1.0;
+        edges++;
+      end
+      expect_equal("edge of clk_reg after the register reset at which reg_ack rises", edges, REG_ACK_EDGE);
+      register_ack_ns = $realtime - 1.0 + REG_PERIOD_NS;
+      early = access_early(reset_ns, register_ack_ns);
+      note_access(1'b1, REG_DROP_COUNT + lane, '0, early, access_late(reset_ns, register_ack_ns, 1'b0));
+      lower_request();
+      register_busy = 1'b0;
+      read_count(lane, value);
+      dropping[lane] = 1'b0;
+      core_cycles(30);
+      read_count(lane, value);
+    end
+  endtask
+
+  // a clear in the first cycle after each reset ends
+  task automatic run_clear_after_reset();
+    watchdog_ns = $realtime + 40000.0;
+    drop_setup();
+    for (int lane = 0; lane < 4; lane++) begin
+      drop_words(lane, 5 + lane);
+    end
+    lanes_drain();
+    core_cycles(40);
+    read_counts();
+
+    // sensor: the clear reaches the lane in the reset's last cycles or the first after it
+    for (int lane = 0; lane < 4; lane++) begin
+      real edge_ns;
+      @(posedge clk_sensor);
+      #1.1;
+      rst_sensor_n = 1'b0;
+      drop_model.sensor_reset($realtime);
+      repeat (6) @(posedge clk_sensor);
+      fork
+        begin
+          #(2.0 + 3.0 * lane);
+          rst_sensor_n = 1'b1;
+        end
+        clear_count(lane);
+      join
+      read_counts();
+      repeat (8) @(posedge clk_sensor);
+      fill_lanes();
+      drop_words(lane, 4);
+      lanes_drain();
+      core_cycles(20);
+      read_counts();
+    end
+
+    // core: the request rises in the first clk_core cycle after release and waits for the SRAM clear
+    for (int lane = 0; lane < 4; lane += 2) begin
+      longint release_cycle;
+      real edge_ns;
+      drop_words(lane, 6);
+      drop_words(lane + 1, 6);
+      lanes_drain();
+      core_cycles(20);
+      wait (!register_busy);
+      register_busy = 1'b1;
+      @(posedge clk_core);
+      #(core_period * 0.37);
+      rst_core_n = 1'b0;
+      core_cycles(20);
+      #(core_period * 0.21);
+      rst_core_n = 1'b1;
+      release_cycle = cycle_now();
+      @(posedge clk_core);
+      #(core_period * 0.3);
+      raise_request(1'b1, REG_DROP_COUNT + lane, $urandom, edge_ns);
+      wait_ack("a clear in the first cycle after a core reset", 400);
+      if (register_ack_cycle < release_cycle + CLEAR_CYCLES) begin
+        fail($sformatf("a clear made after a core reset was acknowledged %0d cycles after release, before the SRAM clear",
+                       register_ack_cycle - release_cycle));
+      end
+      note_access(1'b1, REG_DROP_COUNT + lane, '0, access_early(edge_ns, register_ack_ns),
+                  access_late(edge_ns, register_ack_ns, 1'b0));
+      lower_request();
+      register_busy = 1'b0;
+      model_core_reset(release_cycle);
+      read_counts();
+      fill_lanes();
+    end
+
+    // register: the request rises in the first clk_reg cycle after release
+    for (int lane = 0; lane < 4; lane++) begin
+      drop_words(lane, 3);
+      lanes_drain();
+      core_cycles(20);
+      wait (!register_busy);
+      register_busy = 1'b1;
+      @(posedge clk_reg);
+      #1.7;
+      rst_reg_n = 1'b0;
+      repeat (3) @(posedge clk_reg);
+      #3.1;
+      rst_reg_n = 1'b1;
+      @(negedge clk_reg);
+      register_busy = 1'b0;
+      clear_count(lane);
+      read_counts();
+    end
+  endtask
+
 endmodule
diff -u a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -9,6 +9,9 @@
   logic rst_sensor_n = 1'b0;
   logic rst_reg_n = 1'b0;
 
+  logic reg_req = 1'b0;
+  logic reg_write = 1'b0;
+  logic [7:0] reg_addr = 8'h0;
   logic m_axis_tvalid;
   logic [127:0] m_axis_tdata;
   logic m_axis_tlast;
@@ -20,7 +23,7 @@
   logic mbist_done;
   logic mbist_fail;
 
-  // idle inputs
+  // idle inputs but for register reads
   lamprey dut (
     .clk_core(clk_core),
     .clk_sensor(clk_sensor),
@@ -41,9 +44,9 @@
     .m_axis_tdata(m_axis_tdata),
     .m_axis_tlast(m_axis_tlast),
     .m_axis_tuser(m_axis_tuser),
-    .reg_req(1'b0),
-    .reg_write(1'b0),
-    .reg_addr(8'h0),
+    .reg_req(reg_req),
+    .reg_write(reg_write),
+    .reg_addr(reg_addr),
     .reg_wdata(32'h0),
     .reg_ack(reg_ack),
     .reg_rdata(reg_rdata),
@@ -136,6 +139,51 @@
     end
   end
 
+  // drop counts read after each reset, and after a clear of every lane
+  int drop_reads = 0;
+
+  task automatic register_access(bit write, int address, output logic [31:0] data);
+    int waited;
+    @(negedge clk_reg);
+    reg_write = write;
+    reg_addr = address[7:0];
+    reg_req = 1'b1;
+    waited = 0;
+    while (reg_ack !== 1'b1 && waited < 1000) begin
+      @(posedge clk_reg);
+      waited++;
+    end
+    data = reg_rdata;
+    if (reg_ack !== 1'b1) begin
+      fail($sformatf("no reg_ack for the request to 0x%02h", address));
+    end
+    @(negedge clk_reg);
+    reg_req = 1'b0;
+    waited = 0;
+    while (reg_ack !== 1'b0 && waited < 10) begin
+      @(posedge clk_reg);
+      waited++;
+    end
+  endtask
+
+  task automatic check_drop_counts(string when);
+    logic [31:0] data;
+    for (int lane = 0; lane < 4; lane++) begin
+      register_access(1'b0, 'h08 + lane, data);
+      drop_reads++;
+      if ($isunknown(data)) begin
+        fail($sformatf("DROP_COUNT_%0d is unknown %s: %b", lane, when, data));
+      end
+    end
+  endtask
+
+  task automatic clear_drop_counts();
+    logic [31:0] data;
+    for (int lane = 0; lane < 4; lane++) begin
+      register_access(1'b1, 'h08 + lane, data);
+    end
+  endtask
+
   // each reset alone after the first frames, then idle again
   task automatic pulse(ref logic reset, input real low_ns);
     reset = 1'b0;
@@ -153,16 +201,25 @@
     #4.6;
     rst_reg_n = 1'b1;
     #6000.0;
+    check_drop_counts("after the first reset");
+    clear_drop_counts();
+    check_drop_counts("after a clear");
     pulse(rst_sensor_n, 17.1);
     #500.0;
+    check_drop_counts("after the sensor reset");
     pulse(rst_reg_n, 33.7);
     #500.0;
+    check_drop_counts("after the register reset");
     pulse(rst_core_n, 41.9);
     #6000.0;
+    check_drop_counts("after the core reset");
     $display("%0d core cycles checked, %0d stream beats seen", checked, beats);
     if (beats == 0) begin
       fail("no stream beat in 12 us, so the frames never ran");
     end
+    if (drop_reads != 20) begin
+      fail($sformatf("%0d of 20 drop count reads were made", drop_reads));
+    end
     if (errors == 0) begin
       $display("XCHECK PASS");
     end else begin
