diff -ruN a/tb/cpr_checker.sv b/tb/cpr_checker.sv
--- a/tb/cpr_checker.sv
+++ b/tb/cpr_checker.sv
@@ -16,10 +16,13 @@
   localparam int ADV_COUNT = 'h0B;
   localparam int RESTART_ADV = 'h0C;
   localparam int WIDTH = 'h0D;
+  localparam int SNAPSHOT = 'h0E;
   localparam int REVISION = 'h0F;
+  localparam int ESTIMATE11 = 'h10;
+  localparam int ESTIMATE_ADV = 'h14;
 
-  // value read at 0x0F, which is unused on the base and the outline change
-  localparam int REVISION_VALUE = 0;
+  // REVISION of the tapeout revision
+  localparam int REVISION_VALUE = 1;
 
   localparam int TYPE_WRITE = 0;
   localparam int TYPE_READ = 1;
@@ -46,6 +49,15 @@
     logic [31:0] got[$];
     int shadow[256];
 
+    // packets queued since reset, and the edge at which the block took each header
+    int packets;
+    longint header_edge[$];
+
+    // ESTIMATE11 to ESTIMATE_ADV, known while the block is quiet
+    bit snapshot_valid;
+    bit copy_known;
+    logic [31:0] copy_word[5];
+
     // Read-only values are known only while no advance has taken place since reset.
     bit quiet;
     bit restart_pending;
@@ -68,6 +80,12 @@
       quiet = 1'b1;
       restart_pending = 1'b0;
       restart_requested = 1'b0;
+      packets = 0;
+      header_edge.delete();
+      snapshot_valid = 1'b0;
+      copy_known = 1'b1;
+      for (int i = 0; i < 5; i++)
+        copy_word[i] = '0;
     endfunction
 
     static function int mask(int address);
@@ -85,7 +103,11 @@
       case (address)
         STATUS: begin
           known = quiet;
-          return {29'd0, 1'b0, restart_pending, 1'(shadow[CTRL])};
+          return {28'd0, snapshot_valid, 1'b0, restart_pending, 1'(shadow[CTRL])};
+        end
+        ESTIMATE11, ESTIMATE11 + 1, ESTIMATE11 + 2, ESTIMATE11 + 3, ESTIMATE_ADV: begin
+          known = copy_known;
+          return copy_word[address - ESTIMATE11];
         end
         ACTIVE: begin
           known = quiet;
@@ -118,6 +140,7 @@
 
       header = {4'(id), 2'(kind), 2'b00, 8'(count), 8'h00, 8'(address)};
       send.push_back(header);
+      packets++;
       if (kind != TYPE_READ)
         foreach (data[i])
           send.push_back(data[i]);
@@ -139,6 +162,16 @@
             pending_level = shadow[SLICER] & 255;
             pending_step = shadow[GAIN_STEP] & 255;
           end
+          // With no advance since reset, E is the seed and ADV_COUNT is 0.
+          if (target == SNAPSHOT && data[i][0]) begin
+            snapshot_valid = 1'b1;
+            copy_known = quiet;
+            copy_word[0] = 32'(SEED_COEFF);
+            copy_word[1] = '0;
+            copy_word[2] = '0;
+            copy_word[3] = 32'(SEED_COEFF);
+            copy_word[4] = '0;
+          end
         end
       end else if (id == block_id && kind == TYPE_READ) begin
         add_expected({4'(block_id), 2'(TYPE_REPLY), 2'b00, 8'(count), 8'h00, 8'(address)}, 1'b1, count > 0);
@@ -198,6 +231,17 @@
     logic [31:0] snapshot_active[$];
     logic [31:0] snapshot_gain[$];
 
+    // ESTIMATE11 to ESTIMATE22 as read, with the advance n from ESTIMATE_ADV
+    logic [127:0] copy_estimate[$];
+    int copy_advance[$];
+
+    // copies compared in every checked epoch, kept across resets
+    int copies_compared = 0;
+    int copies_apart_before = 0;
+    int copies_apart_after = 0;
+    int copy_negative[COEFFS] = '{default: 0};
+    int copy_positive[COEFFS] = '{default: 0};
+
     // saturated coefficient cuts of every checked epoch, kept across resets
     int saturated_low[COEFFS] = '{default: 0};
     int saturated_high[COEFFS] = '{default: 0};
@@ -224,6 +268,8 @@
       snapshot_status.delete();
       snapshot_active.delete();
       snapshot_gain.delete();
+      copy_estimate.delete();
+      copy_advance.delete();
     endfunction
 
     // a new ENABLE segment starts with the next accepted word
@@ -293,6 +339,11 @@
       snapshot_gain.push_back(gain);
     endfunction
 
+    function void add_copy(logic [127:0] estimate, int advance);
+      copy_estimate.push_back(estimate);
+      copy_advance.push_back(advance);
+    endfunction
+
     function void run_model(int advances);
       model.clear();
       for (int k = 0; k < LANES; k++) begin
@@ -367,6 +418,38 @@
         if (snapshot_active[i] !== active)
           failure_log::report($sformatf("status: ACTIVE reads %h at advance %0d, expected %h", snapshot_active[i], a, active));
       end
+
+      // each copy against E(n) of the reference
+      foreach (copy_advance[i]) begin
+        int n;
+
+        n = copy_advance[i];
+        if (n > model.advances) begin
+          if (complete)
+            failure_log::report($sformatf("snapshot: ESTIMATE_ADV reads %0d, beyond the epoch's %0d advances", n, model.advances));
+          continue;
+        end
+        copies_compared++;
+        for (int k = 0; k < 4; k++) begin
+          logic [31:0] word;
+
+          word = copy_estimate[i][32 * (3 - k) +: 32];
+          if (word !== model.estimate_word(n, k))
+            failure_log::report($sformatf("snapshot: ESTIMATE%0d%0d reads %h with ESTIMATE_ADV %0d, the reference has E(%0d) = %h",
+                                          k / 2 + 1, k % 2 + 1, word, n, n, model.estimate_word(n, k)));
+        end
+        for (int c = 0; c < COEFFS; c++) begin
+          if (model.coefficient(n, c) < 0)
+            copy_negative[c]++;
+          if (model.coefficient(n, c) > 0)
+            copy_positive[c]++;
+        end
+        if (n > 0 && model.estimate_changed(n))
+          copies_apart_before++;
+        if (n < model.advances && model.estimate_changed(n + 1))
+          copies_apart_after++;
+      end
+
       if (complete)
         $display("epoch: %0d advances, %0d restarts, %0d words per lane checked", advances, restart_at.size(), received[0].size());
       else
diff -ruN a/tb/cpr_reference.sv b/tb/cpr_reference.sv
--- a/tb/cpr_reference.sv
+++ b/tb/cpr_reference.sv
@@ -126,6 +126,18 @@
       return estimate[advance * COEFFS + c];
     endfunction
 
+    // ESTIMATEkl as read: the imaginary part in [31:16] and the real part in [15:0], each sign-extended
+    function logic [31:0] estimate_word(int advance, int index);
+      return {16'(coefficient(advance, 2 * index + 1)), 16'(coefficient(advance, 2 * index))};
+    endfunction
+
+    function bit estimate_changed(int advance);
+      for (int c = 0; c < COEFFS; c++)
+        if (coefficient(advance, c) != coefficient(advance - 1, c))
+          return 1'b1;
+      return 1'b0;
+    endfunction
+
     // products of both symbols of one word with its tentative decisions
     function void word_products(logic [WORD_WIDTH-1:0] word, int advance, int level, output longint products[COEFFS]);
       longint coeff6[COEFFS];
diff -ruN a/tb/sarnen_cpr_tb.sv b/tb/sarnen_cpr_tb.sv
--- a/tb/sarnen_cpr_tb.sv
+++ b/tb/sarnen_cpr_tb.sv
@@ -271,15 +271,18 @@
   int in_address = 0;
   bit in_claimed_write = 1'b0;
   longint header_accept_edge = -1;
+  longint snapshot_edge = -1;
 
   always @(posedge clk) begin
     if (!rst_n) begin
       in_remaining = 0;
       enable_accepted = 1'b0;
+      snapshot_edge = -1;
     end else if (cfg_in_valid && cfg_in_ready) begin
       if (in_remaining == 0) begin
         if (header_accept_edge < 0 && release_cycle >= 0)
           header_accept_edge = cycle - release_cycle + 1;
+        configuration.header_edge.push_back(cycle);
         in_claimed_write = cfg_in_data[31:28] == cfg_id && cfg_in_data[27:26] == 2'(TYPE_WRITE);
         in_remaining = cfg_in_data[27:26] == 2'(TYPE_READ) ? 0 : int'(cfg_in_data[23:16]);
         in_address = int'(cfg_in_data[7:0]);
@@ -289,6 +292,8 @@
           if (!cfg_in_data[0])
             enable_off_edges = 0;
         end
+        if (in_claimed_write && in_address == SNAPSHOT && cfg_in_data[0])
+          snapshot_edge = cycle;
         in_address = (in_address + 1) % 256;
         in_remaining--;
       end
@@ -531,6 +536,9 @@
     if (state[0][1] !== configuration.restart_requested)
       fail($sformatf("status: STATUS[1] reads %0d with a restart %s", state[0][1],
                      configuration.restart_requested ? "pending" : "not pending"));
+    if (state[0][3] !== configuration.snapshot_valid)
+      fail($sformatf("status: STATUS[3] reads %0d, expected %0d from the snapshots since reset", state[0][3],
+                     configuration.snapshot_valid));
   endtask
 
   task automatic wait_senders_idle(int limit);
@@ -660,13 +668,15 @@
     cfg_in_valid = 1'b0;
     next_cfg_in_valid = 1'b0;
     configuration.reset();
+    copy_exact = -1;
+    copy_lower = 0;
     reply_start = -1;
 
     // The controller presents a header once the block is in reset. Before the third
     // edge the configuration unit may still take it and lose it in the reset.
     wait_cycles(2);
     if (access)
-      reply_start = configuration.packet(int'(cfg_id), TYPE_READ, STATUS, REVISION - STATUS + 1, none);
+      reply_start = configuration.packet(int'(cfg_id), TYPE_READ, STATUS, ESTIMATE_ADV - STATUS + 1, none);
 
     // the last words before the level resets still count for the old epoch
     wait_cycles(1);
@@ -697,10 +707,131 @@
     if (header_accept_edge < 0 || header_accept_edge > 6)
       fail($sformatf("reset: the header waiting at the end of reset was accepted at edge %0d after rst_n rose, not in the first cycle after the release",
                      header_accept_edge));
-    if (configuration.got.size() < start + REVISION - STATUS + 2)
+    if (configuration.got.size() < start + ESTIMATE_ADV - STATUS + 2)
       fail("reset: no reply to the read issued at the end of reset");
   endtask
 
+  localparam string COEFFICIENT_NAME[COEFFS] = '{"E11 re", "E11 im", "E12 re", "E12 im", "E21 re", "E21 im", "E22 re", "E22 im"};
+
+  // estimate snapshots
+  // The advance n of the last snapshot is bounded by reads of ADV_COUNT around its write. A one-register
+  // read takes its value on the second edge after its header's transfer, and a written word is stored on
+  // the first edge after its own. When the two reads show an advance on every edge between them, n is
+  // therefore known exactly.
+  int copy_exact = -1;
+  int copy_lower = 0;
+  int copies_read = 0;
+  int copies_exact = 0;
+
+  function automatic void check_copy(logic [31:0] status, logic [31:0] words[$]);
+    int n;
+
+    copies_read++;
+    n = int'(words[9]);
+    if (status[3] !== configuration.snapshot_valid)
+      fail($sformatf("snapshot: STATUS[3] reads %0d, expected %0d from the snapshots since reset", status[3],
+                     configuration.snapshot_valid));
+    if (!configuration.snapshot_valid) begin
+      if ({words[5], words[6], words[7], words[8], words[9]} !== '0)
+        fail($sformatf("snapshot: 0x10 to 0x14 read %h %h %h %h %h with no snapshot since reset", words[5], words[6], words[7],
+                       words[8], words[9]));
+      return;
+    end
+    if (copy_exact >= 0) begin
+      copies_exact++;
+      if (n != copy_exact)
+        fail($sformatf("snapshot: ESTIMATE_ADV reads %0d, but in steady traffic the write was stored with ADV_COUNT at %0d", n,
+                       copy_exact));
+    end else if (n < copy_lower || n > int'(words[0])) begin
+      fail($sformatf("snapshot: ESTIMATE_ADV reads %0d, outside the ADV_COUNT reads %0d and %0d around the write", n, copy_lower,
+                     words[0]));
+    end
+    epoch.add_copy({words[5], words[6], words[7], words[8]}, n);
+  endfunction
+
+  task automatic begin_copy(output int reference, output int reference_start);
+    int none[$];
+
+    reference = configuration.packets;
+    reference_start = configuration.packet(int'(cfg_id), TYPE_READ, ADV_COUNT, 1, none);
+  endtask
+
+  // ADV_COUNT to ESTIMATE_ADV in one read, then STATUS
+  task automatic end_copy(int reference, int reference_start, bit taken);
+    int none[$];
+    int last;
+    int last_start;
+    int status_start;
+    longint edges;
+    logic [31:0] count_before;
+    logic [31:0] words[$];
+
+    last = configuration.packets;
+    last_start = configuration.packet(int'(cfg_id), TYPE_READ, ADV_COUNT, ESTIMATE_ADV - ADV_COUNT + 1, none);
+    status_start = configuration.packet(int'(cfg_id), TYPE_READ, STATUS, 1, none);
+    wait_cfg_idle();
+    if (configuration.got.size() < status_start + 2 || configuration.header_edge.size() <= last)
+      return;
+
+    count_before = configuration.got[reference_start + 1];
+    for (int i = 0; i <= ESTIMATE_ADV - ADV_COUNT; i++)
+      words.push_back(configuration.got[last_start + 1 + i]);
+    if (taken) begin
+      edges = configuration.header_edge[last] - configuration.header_edge[reference];
+      copy_lower = int'(count_before);
+      copy_exact = -1;
+      if (longint'(words[0] - count_before) == edges && snapshot_edge > configuration.header_edge[reference])
+        copy_exact = int'(count_before) + int'(snapshot_edge - configuration.header_edge[reference]) - 1;
+    end
+    check_copy(configuration.got[status_start + 1], words);
+  endtask
+
+  // writes of SNAPSHOT with bit 0 set, back to back, and one with bit 0 clear that must change nothing
+  task automatic take_copy(int writes, bit idle_write = 1'b0);
+    int reference;
+    int reference_start;
+
+    begin_copy(reference, reference_start);
+    for (int i = 0; i < writes; i++)
+      cfg_write_one(SNAPSHOT, 1);
+    if (idle_write)
+      cfg_write_one(SNAPSHOT, 32'hfffffffe);
+    end_copy(reference, reference_start, writes > 0);
+  endtask
+
+  // wait for the input to drain, with a snapshot every spacing cycles
+  task automatic drain_with_copies(int limit, int spacing);
+    longint start;
+
+    start = cycle;
+    while (!senders_idle() && cycle - start < limit) begin
+      take_copy(1);
+      wait_cycles(spacing);
+    end
+    wait_senders_idle(limit);
+  endtask
+
+  // The copies must tell E(n) from E(n-1) and E(n+1), and give each coefficient both signs where asked.
+  task automatic judge_copies(bit every_sign);
+    $display("FIGURE snapshot_copies %0d", epoch.copies_compared);
+    $display("FIGURE snapshot_exact %0d", copies_exact);
+    $display("snapshot: %0d copies read, %0d with n known exactly, %0d compared with E(n); E(n) differs from E(n-1) in %0d, from E(n+1) in %0d",
+             copies_read, copies_exact, epoch.copies_compared, epoch.copies_apart_before, epoch.copies_apart_after);
+    if (copies_exact == 0)
+      fail("snapshot: no copy was taken with an advance on every edge, so ESTIMATE_ADV was never checked exactly");
+    if (epoch.copies_apart_before == 0 || epoch.copies_apart_after == 0)
+      fail($sformatf("snapshot: no compared copy tells E(n) from E(n-1) (%0d) or E(n+1) (%0d)", epoch.copies_apart_before,
+                     epoch.copies_apart_after));
+    for (int c = 0; c < COEFFS; c++) begin
+      $display("snapshot: %s compared %0d times negative, %0d times positive", COEFFICIENT_NAME[c], epoch.copy_negative[c],
+               epoch.copy_positive[c]);
+      if (every_sign && (epoch.copy_negative[c] == 0 || epoch.copy_positive[c] == 0))
+        fail($sformatf("snapshot: %s was compared %0d times negative and %0d times positive; both signs must be read",
+                       COEFFICIENT_NAME[c], epoch.copy_negative[c], epoch.copy_positive[c]));
+    end
+  endtask
+
+
   // sustained traffic, every link open; gives the throughput and the activity for power
   task automatic test_workload(int words);
     int no_discards[SUBCARRIERS] = '{0, 0, 0, 0};
@@ -723,7 +854,14 @@
     window_start = cycle;
     window_start_ns = $realtime;
     delivered_start = epoch.received[0].size() + epoch.received[1].size() + epoch.received[2].size() + epoch.received[3].size();
-    wait_cycles(words / 2);
+
+    // snapshots in mid-traffic, two of them back to back and one followed by a write with bit 0 clear
+    for (int i = 0; i < 6; i++) begin
+      wait_cycles(words / 16);
+      take_copy(i == 2 ? 2 : 1, i == 4);
+    end
+    while (cycle - window_start < words / 2)
+      @(posedge clk);
     $display("FIGURE symbols_per_cycle %0.3f", 2.0 * real'(epoch.received[0].size() + epoch.received[1].size() +
              epoch.received[2].size() + epoch.received[3].size() - delivered_start) / real'(cycle - window_start));
     $display("FIGURE steady_start_ns %0.1f", window_start_ns);
@@ -733,6 +871,7 @@
     if (source.clipped > 0)
       fail($sformatf("stimulus: %0d input components clipped", source.clipped));
     epoch.judge_acquisition("workload", 400, words, 1'b0);
+    judge_copies(1'b0);
     $display("FIGURE cycles %0d", cycle);
   endtask
 
@@ -771,6 +910,8 @@
     start_traffic(2, 64, 4, no_discards);
     confirm_restart(1);
     phase = words / 12;
+    wait_cycles(phase);
+    take_copy(1);
 
     for (int lane = 0; lane < SUBCARRIERS; lane++) begin
       ready_percent[lane] = 40 + 15 * lane;
@@ -783,8 +924,12 @@
       wait_stalled(advances);
       check_stall_levels(lane, advances);
       take_snapshot(advances);
+
+      // while the core is stalled, the copy is E and ADV_COUNT as held
+      take_copy(1);
       ready_block[lane] = 1'b0;
       wait_cycles(phase / 4);
+      take_copy(1);
     end
 
     // equalizer side alone, then both sides
@@ -793,8 +938,11 @@
     wait_cycles(phase);
     for (int k = 0; k < SUBCARRIERS; k++)
       ready_percent[k] = 70 + 5 * k;
-    wait_cycles(phase);
+    wait_cycles(phase / 2);
+    take_copy(1);
+    wait_cycles(phase / 2);
     finish_epoch();
+    judge_copies(1'b0);
   endtask
 
   // 100 cycles of skew between the lanes and leading words dropped by DISCARDk
@@ -824,6 +972,9 @@
           fail($sformatf("deskew: eq%0d_ready fell after all lanes started, with a skew of at most 100 cycles", k));
     end
     confirm_restart(1);
+    take_copy(1);
+    wait_cycles(words / 32);
+    take_copy(1);
 
     // clear ENABLE in flight, then resynchronize with new discards and a skew beyond the buffer
     cfg_write_one(CTRL, 0);
@@ -835,6 +986,13 @@
       if (eq_ready[k])
         fail($sformatf("deskew: eq%0d_ready is 1 after CTRL.ENABLE was cleared", k));
     epoch.commit(advances);
+
+    // A snapshot between the clear and the set of ENABLE must leave the links closed.
+    take_copy(1);
+    wait_cycles(20);
+    for (int k = 0; k < SUBCARRIERS; k++)
+      if (eq_ready[k])
+        fail($sformatf("snapshot: eq%0d_ready is 1 after a snapshot with CTRL.ENABLE clear", k));
     for (int k = 0; k < SUBCARRIERS; k++) begin
       send_queue[k].delete();
       send_ideal[k].delete();
@@ -848,7 +1006,10 @@
     wait_links_open();
     release_lanes(later_offsets, 1'b0);
     confirm_restart(advances + 1);
+    wait_cycles(words / 8);
+    take_copy(1);
     finish_epoch();
+    judge_copies(1'b0);
   endtask
 
   // configuration traffic for this block and others
@@ -878,6 +1039,21 @@
     void'(configuration.packet(int'(cfg_id), TYPE_READ, WINDOW, 3, none));
     wait_cfg_idle();
 
+    // SNAPSHOT: bit 0 clear takes nothing, then back-to-back snapshots of the seed at advance 0
+    cfg_write_one(SNAPSHOT, 32'hfffffffe);
+    void'(configuration.packet(int'(cfg_id), TYPE_READ, STATUS, ESTIMATE_ADV - STATUS + 1, none));
+    cfg_write_one(SNAPSHOT, 1);
+    cfg_write_one(SNAPSHOT, 32'hffffffff);
+    void'(configuration.packet(int'(cfg_id), TYPE_READ, SNAPSHOT, ESTIMATE_ADV - SNAPSHOT + 1, none));
+
+    // writes to the read-only copy change nothing
+    data.delete();
+    for (int i = 0; i < 5; i++)
+      data.push_back($urandom);
+    void'(configuration.packet(int'(cfg_id), TYPE_WRITE, ESTIMATE11, 5, data));
+    void'(configuration.packet(int'(cfg_id), TYPE_READ, STATUS, ESTIMATE_ADV - STATUS + 1, none));
+    wait_cfg_idle();
+
     // writes, readback, unused addresses and the wrap at 255
     cfg_gap_percent = 25;
     cfg_out_ready_percent = 60;
@@ -943,6 +1119,56 @@
     $display("config: %0d words on cfg_out checked, block ID %0d", configuration.got.size(), cfg_id);
   endtask
 
+  // a restart request, a few empty packets, then a snapshot; one should land on the restart's advance
+  int restart_edge_copies = 0;
+
+  task automatic restart_with_copy(int fillers);
+    int reference;
+    int reference_start;
+    int none[$];
+
+    begin_copy(reference, reference_start);
+    request_restart();
+    for (int i = 0; i < fillers; i++)
+      void'(configuration.packet(int'(cfg_id), TYPE_WRITE, SNAPSHOT, 0, none));
+    cfg_write_one(SNAPSHOT, 1);
+    end_copy(reference, reference_start, 1'b1);
+    confirm_restart();
+    if (copy_exact >= 0 && copy_exact == epoch.restart_at[$] - 1)
+      restart_edge_copies++;
+    $display("snapshot: copy at advance %0d, restart applied at %0d", copy_exact, epoch.restart_at[$]);
+  endtask
+
+  // CTRL then SNAPSHOT in one packet, or SNAPSHOT then CTRL across the wrap at 255
+  task automatic restart_packet_copy(bit snapshot_first);
+    int reference;
+    int reference_start;
+    int data[$];
+
+    begin_copy(reference, reference_start);
+    if (snapshot_first) begin
+      data.push_back(1);
+      for (int address = SNAPSHOT + 1; address < 256; address++)
+        data.push_back(0);
+      data.push_back(3);
+      cfg_write(SNAPSHOT, data);
+    end else begin
+      data.push_back(3);
+      for (int address = WINDOW; address < STATUS; address++)
+        data.push_back(configuration.shadow[address]);
+      for (int address = STATUS; address < SNAPSHOT; address++)
+        data.push_back(0);
+      data.push_back(1);
+      cfg_write(CTRL, data);
+    end
+    end_copy(reference, reference_start, 1'b1);
+    confirm_restart();
+    if (snapshot_first && copy_exact >= 0 && copy_exact >= epoch.restart_at[$])
+      fail($sformatf("snapshot: the copy at advance %0d was stored before the restart request in its packet, applied at %0d",
+                     copy_exact, epoch.restart_at[$]));
+    take_copy(0);
+  endtask
+
   // restarts in mid-traffic and during stalls
   task automatic test_restart(int words);
     int no_discards[SUBCARRIERS] = '{0, 0, 0, 0};
@@ -952,6 +1178,9 @@
     queue_words(words);
     start_traffic(7, 64, 4, no_discards);
     confirm_restart(1);
+
+    // before the estimate is live, the copy is the seed
+    take_copy(1);
     wait_cycles(words / 5);
 
     // W = 128 to 16 in mid-traffic
@@ -959,12 +1188,29 @@
     request_restart();
     confirm_restart();
     wait_cycles(words / 8);
+    take_copy(2, 1'b1);
+
+    // snapshots stored 2 to 5 edges after a restart request, so that one lands on the restart's own advance
+    for (int fillers = 0; fillers < 4; fillers++) begin
+      wait_cycles(60);
+      restart_with_copy(fillers);
+    end
+    if (restart_edge_copies == 0)
+      fail("snapshot: no snapshot was stored on the edge of the advance that applied a restart");
+
+    // a restart and a snapshot in one packet, in either order
+    wait_cycles(60);
+    restart_packet_copy(1'b0);
+    wait_cycles(60);
+    restart_packet_copy(1'b1);
+    wait_cycles(60);
 
     // a restart requested while dm2_ready holds the core is applied at the next advance
     ready_block[2] = 1'b1;
     wait_cycles(60);
     wait_stalled(advances);
     take_snapshot(advances);
+    take_copy(1);
     set_settings(7, 72, 2);
     request_restart_stalled(advances);
     wait_cycles(50);
@@ -972,6 +1218,9 @@
     request_restart_stalled(advances);
     ready_block[2] = 1'b0;
     confirm_restart(advances + 1);
+
+    // the restart keeps the copy taken at the stall, and STATUS[3]
+    take_copy(0);
     wait_cycles(words / 8);
 
     // a restart at a stall of the input alone
@@ -1014,7 +1263,9 @@
     end
     queue_words(words / 4);
     restart_at_stall(7, 64, 4);
+    take_copy(1);
     finish_epoch();
+    judge_copies(1'b0);
   endtask
 
   // rst_n alone in mid-traffic and during backpressure
@@ -1028,10 +1279,11 @@
     confirm_restart(1);
     wait_cycles(words / 4);
 
-    // in mid-traffic, every link busy
+    // in mid-traffic, every link busy, in the middle of a write packet around SNAPSHOT
+    take_copy(1);
     for (int k = 0; k < SUBCARRIERS; k++)
       ready_percent[k] = 85;
-    reset_with_access(1'b1);
+    snapshot_packet_reset();
 
     // links stay closed until ENABLE, and no stale word leaves
     wait_cycles(80);
@@ -1047,6 +1299,7 @@
     wait_cycles(250);
     wait_stalled(advances);
     check_stall_levels(1, advances);
+    take_copy(1);
     reset_with_access(1'b1);
     ready_block[1] = 1'b0;
     wait_cycles(80);
@@ -1061,9 +1314,31 @@
     queue_words(words / 2);
     start_traffic(1, 64, 4, no_discards);
     confirm_restart(1);
+    take_copy(0);
     finish_epoch();
   endtask
 
+  // rst_n while a write packet from 0x0C stores its words; its third word takes a snapshot
+  task automatic snapshot_packet_reset();
+    int data[$];
+    int last;
+    int waited;
+
+    for (int i = 0; i < 24; i++)
+      data.push_back(i == 2 ? 1 : 0);
+    cfg_write(RESTART_ADV, data);
+    last = RESTART_ADV + $urandom_range(4, 0);
+    waited = 0;
+    while (!(in_claimed_write && in_remaining > 0 && in_address >= last) && waited < 1000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= 1000)
+      fail("snapshot: the write packet around SNAPSHOT did not start");
+    $display("snapshot: rst_n falls while the write packet stores 0x%02h", in_address);
+    reset_with_access(1'b1);
+  endtask
+
   // traffic on ENABLE alone after reset, so both levels run on their reset settings
   task automatic test_reset_settings(int words);
     int no_discards[SUBCARRIERS] = '{0, 0, 0, 0};
@@ -1095,8 +1370,6 @@
     finish_epoch();
   endtask
 
-  localparam string COEFFICIENT_NAME[COEFFS] = '{"E11 re", "E11 im", "E12 re", "E12 im", "E21 re", "E21 im", "E22 re", "E22 im"};
-
   // acquisition from reset and from a restart, with rotated Jones matrices, then tracking far out
   task automatic test_acquire(int words);
     int no_discards[SUBCARRIERS] = '{0, 0, 0, 0};
@@ -1116,7 +1389,7 @@
     confirm_restart(1);
 
     // another rotation, picked up again from the seed after a restart
-    wait_senders_idle(words * 4);
+    drain_with_copies(words * 4, 250);
     wait_stalled(advances);
     take_snapshot(advances);
     first_restart = advances + 1;
@@ -1132,7 +1405,7 @@
     // the phase turns on through 310 degrees, so both parts of E11 and E22 reach -127 and 127. The
     // polarization then turns to 87 degrees at the nominal level, and a second step and a turn of
     // 380 degrees do the same for E12 and E21.
-    wait_senders_idle(words * 4);
+    drain_with_copies(words * 4, 250);
     wait_stalled(advances);
     take_snapshot(advances);
     tracking_restart = advances + 1;
@@ -1155,8 +1428,10 @@
     queue_turn(words * 5 / 4, 380.0, 0.0);
     queue_words(words / 12);
     confirm_restart(tracking_restart);
+    drain_with_copies(words * 8, 120);
     finish_epoch();
     clipped += source.clipped;
+    judge_copies(1'b1);
 
     // The overshoot lifts the inner levels past the slicer thresholds, so decisions are judged
     // only before the step. The reference still checks every output word.
