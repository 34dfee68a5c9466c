diff -ruN a/rtl/brm_csr_ahb.sv b/rtl/brm_csr_ahb.sv
--- a/rtl/brm_csr_ahb.sv	2026-12-23 09:15:23.951245192 +0000
+++ b/rtl/brm_csr_ahb.sv	2026-12-23 12:39:08.303343229 +0000
@@ -57,6 +57,8 @@
   logic         running;
   logic         reset_start;
   logic         address_hold;
+  logic [1:0]   select_history;
+  logic         reset_stale;
   logic         data_valid;
   logic         data_write;
   logic         data_map;
@@ -106,11 +108,20 @@
   assign reset_start = running & ~hrst_n;
   assign address_hold = ~ahb_hready;
 
+  // A master starts a transfer at most two edges before the synchronized reset ends. A data phase that waits in
+  // reset with no transfer selected at either of the last two edges is a power-up state, and is dropped, since it
+  // would hold hready low through the reset.
+  always_ff @(posedge hclk) begin
+    select_history <= {select_history[0], ahb_hsel & ahb_nonidle};
+  end
+
+  assign reset_stale = ~hrst_n & ~|select_history;
+
   // Hold only on a low hready, so that the first edge after power-up loads the idle bus even while hready, which
   // follows hreadyout, is still unknown.
   always_ff @(posedge hclk) begin
     if (address_hold) begin
-      data_valid <= data_valid & ~reset_start;
+      data_valid <= data_valid & ~reset_start & ~reset_stale;
     end else begin
       data_valid <= ahb_hsel & ahb_nonidle & ~reset_start;
       data_write <= ahb_hwrite;
diff -ruN a/rtl/brm_csr_core.sv b/rtl/brm_csr_core.sv
--- a/rtl/brm_csr_core.sv	2026-12-23 09:15:23.951374064 +0000
+++ b/rtl/brm_csr_core.sv	2026-12-23 12:39:08.303444279 +0000
@@ -54,6 +54,7 @@
   logic              trailer_seen;
   logic [5:0]        trailer_seen_flags;
   logic [6:0][15:0]  counts;
+  logic [5:0]        flag_seen;           // since the last snapshot
 
   logic              snapshot_ack_sync;
   logic              snapshot_pending;
@@ -93,7 +94,9 @@
     .q   (config_req_sync)
   );
 
-  assign config_capture = config_req_sync & ~config_ack;
+  // A request still high from before a core reset is acknowledged without effect, so that the core keeps its
+  // defaults until the session opens and the set is sent again.
+  assign config_capture = session_ack & config_req_sync & ~config_ack;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -214,8 +217,8 @@
     end
   end
 
-  // The held snapshot has no reset. After a core reset the first snapshot has nothing to compare with and sets
-  // no increase bit.
+  // The held snapshot has no reset. A flag is marked from the trailers themselves, so that it is still reported
+  // once its counter has saturated. After a core reset the first snapshot sets no increase bit.
   for (genvar count = 0; count < 7; count++) begin : g_snapshot
     always_ff @(posedge clk) begin
       if (snapshot_load) begin
@@ -226,8 +229,16 @@
 
   for (genvar flag = 0; flag < 6; flag++) begin : g_increase
     always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        flag_seen[flag] <= 1'b0;
+      end else begin
+        flag_seen[flag] <= (flag_seen[flag] & ~snapshot_load) | (trailer_seen & trailer_seen_flags[flag]);
+      end
+    end
+
+    always_ff @(posedge clk) begin
       if (snapshot_load) begin
-        snapshot_increase[flag] <= snapshot_held & (counts[flag] > snapshot_counts[16*flag +: 16]);
+        snapshot_increase[flag] <= snapshot_held & flag_seen[flag];
       end
     end
   end
diff -ruN a/tb/brm_slice_tb.sv b/tb/brm_slice_tb.sv
--- a/tb/brm_slice_tb.sv	2026-12-23 09:15:23.956804297 +0000
+++ b/tb/brm_slice_tb.sv	2026-12-23 12:39:08.307974776 +0000
@@ -147,9 +147,16 @@
     $finish;
   endfunction
 
+  // The saturation test runs for about a millisecond, so it gets a limit of its own.
   initial begin
+    real limit_us;
+    limit_us = 200.0;
     #200000.0;
-    error("watchdog: the run did not end within 200 us");
+    if (test_name == "irq_saturation") begin
+      limit_us = 2000.0;
+      #1800000.0;
+    end
+    error($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
     finish_run();
   end
 
@@ -182,6 +189,8 @@
   int          reset_edges  = 0;
   int          run_edges    = 0;
   bit          link_judged  = 1'b0;
+  bit          ready_guard  = 1'b0;  // counts edges with rast_ready high
+  int          ready_high   = 0;
 
   // LINK RECEIVER
   typedef struct {
@@ -550,6 +559,37 @@
   endfunction
 `endif
 
+  // REPLAYED SHOTS
+  // The saturation test sends one cut shot 65,537 times. The model evaluates it once, and each copy expects its
+  // words with the capture edges of its own beats. Evaluating every copy would nearly double the run.
+  expected_word_t replay_words [$];
+  logic [5:0]     replay_flags;
+  longint         replay_edges [$];
+  bit             replay_synced = 1'b1;
+
+  function void replay_beat(bit last);
+    if (!replay_synced) begin
+      replay_synced = last;
+      return;
+    end
+    replay_edges.push_back(core_edge);
+    if (!last) return;
+    foreach (replay_words[i]) begin
+      expected_word_t item;
+      item      = replay_words[i];
+      item.shot = model.shots;
+      if (item.kind == WORD_BEAT) item.taken_edge = replay_edges[item.beat];
+      model.expected.push_back(item);
+    end
+    for (int f = 0; f < 6; f++) begin
+      if (replay_flags[f] && model.flag_count[f] < 65535) model.flag_count[f]++;
+    end
+    model.shot_count = (model.shot_count + 1) % 65536;
+    model.shots++;
+    replay_edges.delete();
+    replay_synced = 1'b0;
+  endfunction
+
   // RASTERIZER
   function void drive_rasterizer();
     bit taken;
@@ -557,7 +597,8 @@
     if (taken) begin
       beats_taken++;
       if (core_rst_n) begin
-        model.take_beat(rast_dose, rast_tag, rast_last, core_edge);
+        if (replay_words.size() > 0) replay_beat(rast_last);
+        else model.take_beat(rast_dose, rast_tag, rast_last, core_edge);
         check_words();
       end
       void'(beat_queue.pop_front());
@@ -565,6 +606,7 @@
     end
     if (!core_rst_n && reset_edges >= 3 && rast_ready === 1'b1) error("rast_ready high during core reset");
     if (core_rst_n && run_edges == 1 && rast_ready === 1'b1) error("rast_ready high at the first edge after core reset");
+    if (ready_guard && rast_ready === 1'b1) ready_high++;
     ready_seen = (rast_ready === 1'b1);
     if (!rast_valid && beat_queue.size() > 0) begin
       if (beat_queue[0].gap > 0) begin
@@ -625,12 +667,12 @@
     end
   endfunction
 
-  function void push_junk(int beats);
+  function void push_junk(int beats, bit closed = 1'b1);
     for (int beat = 0; beat < beats; beat++) begin
       beat_entry_t entry;
       entry.dose = {next_random(), next_random()};
       entry.tag  = 8'hEE;
-      entry.last = (beat == beats - 1);
+      entry.last = closed && beat == beats - 1;
       entry.gap  = 0;
       beat_queue.push_back(entry);
     end
@@ -1519,6 +1561,61 @@
     check_counters();
   endtask
 
+  // Core reset soon after CTRL.enable is written with the core disabled, in steps of half an hclk cycle from the
+  // end of the write's data phase, and CTRL.enable cleared during the reset. The core must leave the reset with
+  // its default set and keep rast_ready low once the registers have sent the set again. From the first reset on,
+  // the rasterizer offers beats without rast_last, so a beat taken before a reset is only dropped.
+  task automatic core_reset_sweep(config_t set);
+    localparam int OFFSETS = 36;
+    longint words_before;
+    ahb_write(REG_CTRL, 32'h0);
+    wait_status(1, 1'b0);
+    words_before = words_received;
+    for (int offset = 0; offset < OFFSETS; offset++) begin
+      longint beats_before;
+      fork
+        ahb_write(REG_CTRL, 32'h1);
+        begin
+          // the data phase ends 6 ns after the falling hclk edge at which the write starts
+          @(negedge hclk);
+          #(6.0 + 2.0 * offset);
+          @(negedge core_clk);
+          core_rst_n = 1'b0;
+        end
+      join
+
+      // rast_ready is low from the third edge of the reset
+      while (reset_edges < 4) @(negedge core_clk);
+      if (beat_queue.size() < 64) push_junk(64, 1'b0);
+      beats_before = beats_taken;
+      ready_high   = 0;
+      ready_guard  = 1'b1;
+      ahb_write(REG_CTRL, 32'h0);
+      wait_core_cycles(3 + offset % 4);
+      core_rst_n = 1'b1;
+      model.next_config = set;
+      wait_status(0, 1'b1);
+      wait_status(1, 1'b0);
+      wait_core_cycles(40);
+      ready_guard = 1'b0;
+      if (ready_high != 0 || beats_taken != beats_before)
+        error($sformatf("core reset %0d half hclk cycles after CTRL.enable was set, then cleared: rast_ready high at %0d edges and %0d beats taken after the reset",
+                        offset, ready_high, beats_taken - beats_before));
+    end
+    if (words_received != words_before)
+      error($sformatf("%0d words reached the link in the reset sweep", words_received - words_before));
+
+    // traffic again from the next rast_last, beside the beat on offer
+    while (beat_queue.size() > 1) void'(beat_queue.pop_back());
+    push_junk(1);
+    plan_random(0, 255);
+    push_shot(8'h6B);
+    ahb_write(REG_CTRL, 32'h1);
+    drain_traffic();
+    if (model.shots != 1) error($sformatf("%0d shots after the reset sweep, expected 1", model.shots));
+    check_counters();
+  endtask
+
   task automatic test_core_reset();
     config_t     set;
     longint      start;
@@ -1620,6 +1717,7 @@
     drain_traffic();
     if (model.shots != 2) error($sformatf("%0d shots after the reset in shot 8, expected 2", model.shots));
     check_counters();
+    core_reset_sweep(set);
   endtask
 
   task automatic test_ahb_reset();
@@ -1849,6 +1947,92 @@
     if (whole_shots_checked != shots) error($sformatf("%0d whole shots checked, expected %0d", whole_shots_checked, shots));
   endtask
 
+  // Shots cut by rast_last at beat 7, each with every flag: beam 1 is late, beam 2 moves its dose to the dead
+  // beam 16, beams 16 and 24 are dead with dose, beam 32 fails parity and beam 63 spreads past column 63. Beat 7
+  // is the first that reaches the grid's edge, so no shorter shot carries the edge flag. After 65,536 shots every
+  // flag counter has saturated and COUNT_SHOTS has wrapped, and a shot must still set IRQ_STATUS.
+  task automatic test_irq_saturation();
+    localparam int SHOTS = 65536;
+    localparam int BATCH = 512;
+    config_t      set;
+    brm_ref_model shadow;
+    int           pushed;
+    set = default_config();
+    map_clear();
+    map_set(1, STATE_REPAIRED, 0, 0);
+    map_set(2, STATE_REPAIRED, 16, 0);
+    map_set(16, STATE_DEAD);
+    map_set(24, STATE_DEAD);
+    model.map[32] = 32'h8000_0000;
+    beam_used[32] = 1'b1;
+    expect_rule(1);
+    plan_fill(100);
+    plan[63] = 8'd255;
+    start_run(set);
+    load_map();
+    ahb_write(REG_IRQ_ENABLE, 32'h3F);
+    enable_traffic();
+
+    // first shot, checked by the model
+    push_shot(8'hC5, 8, 7);
+    push_junk(1);
+    drain_traffic();
+    if (model.last_flags != 6'h3F) error($sformatf("bench: the short shot raises flags %02h", model.last_flags));
+    check_counters();
+    ahb_expect(REG_IRQ_STATUS, 32'h3F, 32'h3F);
+    @(negedge hclk);
+    if (ahb_irq !== 1'b1) error("ahb_irq low after the first shot with every flag");
+    ahb_write(REG_IRQ_STATUS, 32'h3F);
+    ahb_expect(REG_IRQ_STATUS, 32'h0, 32'h3F);
+    @(negedge hclk);
+    if (ahb_irq !== 1'b0) error("ahb_irq high after IRQ_STATUS was cleared");
+
+    // words of one copy, from a model of its own
+    shadow = new(NEIGHBOR_TAPS);
+    shadow.map         = model.map;
+    shadow.next_config = set;
+    shadow.take_beat('0, 8'hEE, 1'b1, 0);
+    for (int beat = 0; beat < 8; beat++) begin
+      logic [63:0] dose;
+      for (int lane = 0; lane < 8; lane++) dose[8 * lane +: 8] = plan[8 * beat + lane];
+      shadow.take_beat(dose, 8'hC5, beat == 7, 0);
+    end
+    replay_words  = shadow.expected;
+    replay_flags  = shadow.last_flags;
+    replay_synced = 1'b1;
+
+    // up to saturation and the wrap of COUNT_SHOTS
+    pushed = 1;
+    while (pushed < SHOTS && errors == 0) begin
+      for (int shot = 0; shot < BATCH && pushed < SHOTS; shot++) begin
+        push_shot(8'hC5, 8, 7);
+        push_junk(1);
+        pushed++;
+      end
+      drain_traffic();
+    end
+    for (int f = 0; f < 6; f++) ahb_expect(REG_COUNT_LATE + 16'(4 * f), 32'hFFFF, 32'hFFFF);
+    ahb_expect(REG_COUNT_SHOTS, 32'h0, 32'hFFFF);
+
+    // one more shot after a clear
+    ahb_write(REG_IRQ_STATUS, 32'h3F);
+    ahb_expect(REG_IRQ_STATUS, 32'h0, 32'h3F);
+    push_shot(8'hC5, 8, 7);
+    push_junk(1);
+    drain_traffic();
+    repeat (24) @(negedge hclk);
+    ahb_expect(REG_IRQ_STATUS, 32'h3F, 32'h3F);
+    @(negedge hclk);
+    if (ahb_irq !== 1'b1) error("ahb_irq low after a shot with every flag once the flag counters had saturated");
+    for (int f = 0; f < 6; f++) ahb_expect(REG_COUNT_LATE + 16'(4 * f), 32'hFFFF, 32'hFFFF);
+    ahb_expect(REG_COUNT_SHOTS, 32'h1, 32'hFFFF);
+    ahb_write(REG_IRQ_STATUS, 32'h3F);
+    ahb_expect(REG_IRQ_STATUS, 32'h0, 32'h3F);
+    @(negedge hclk);
+    if (ahb_irq !== 1'b0) error("ahb_irq high after IRQ_STATUS was cleared");
+    $display("irq_saturation: %0d shots", model.shots);
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -1869,6 +2053,7 @@
       "ahb_reset":  test_ahb_reset();
       "stress":     test_stress();
       "random":     test_random(seed);
+      "irq_saturation": test_irq_saturation();
       default:      error($sformatf("unknown test %s", test_name));
     endcase
     $display("%0d words checked in %0d shots (%0d whole), %0d conflict stalls expected, longest latency %0d (%0d after a whole shot)",
