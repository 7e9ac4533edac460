diff -ruN a/tb/cpr_checker.sv b/tb/cpr_checker.sv
--- a/tb/cpr_checker.sv
+++ b/tb/cpr_checker.sv
@@ -21,8 +21,8 @@
   localparam int ESTIMATE11 = 'h10;
   localparam int ESTIMATE_ADV = 'h14;
 
-  // REVISION of the tapeout revision
-  localparam int REVISION_VALUE = 1;
+  // REVISION of the metal fix
+  localparam int REVISION_VALUE = 2;
 
   localparam int TYPE_WRITE = 0;
   localparam int TYPE_READ = 1;
@@ -55,6 +55,7 @@
 
     // ESTIMATE11 to ESTIMATE_ADV, known while the block is quiet
     bit snapshot_valid;
+    bit copy_written;
     bit copy_known;
     logic [31:0] copy_word[5];
 
@@ -83,6 +84,7 @@
       packets = 0;
       header_edge.delete();
       snapshot_valid = 1'b0;
+      copy_written = 1'b0;
       copy_known = 1'b1;
       for (int i = 0; i < 5; i++)
         copy_word[i] = '0;
@@ -161,10 +163,15 @@
             pending_code = shadow[WINDOW] & 7;
             pending_level = shadow[SLICER] & 255;
             pending_step = shadow[GAIN_STEP] & 255;
+
+            // the restart's copy lands on an advance that the stream cannot see
+            if (!quiet)
+              copy_known = 1'b0;
           end
           // With no advance since reset, E is the seed and ADV_COUNT is 0.
           if (target == SNAPSHOT && data[i][0]) begin
             snapshot_valid = 1'b1;
+            copy_written = 1'b1;
             copy_known = quiet;
             copy_word[0] = 32'(SEED_COEFF);
             copy_word[1] = '0;
@@ -231,9 +238,13 @@
     logic [31:0] snapshot_active[$];
     logic [31:0] snapshot_gain[$];
 
-    // ESTIMATE11 to ESTIMATE22 as read, with the advance n from ESTIMATE_ADV
+    // ESTIMATE11 to ESTIMATE22 as read, with the advance n from ESTIMATE_ADV, ADV_COUNT when the read
+    // started, and the bounds on n from the SNAPSHOT writes (-1 for none since reset)
     logic [127:0] copy_estimate[$];
     int copy_advance[$];
+    int copy_read_advance[$];
+    int copy_low[$];
+    int copy_high[$];
 
     // copies compared in every checked epoch, kept across resets
     int copies_compared = 0;
@@ -241,6 +252,8 @@
     int copies_apart_after = 0;
     int copy_negative[COEFFS] = '{default: 0};
     int copy_positive[COEFFS] = '{default: 0};
+    int restart_copies = 0;
+    int restart_copies_live = 0;
 
     // saturated coefficient cuts of every checked epoch, kept across resets
     int saturated_low[COEFFS] = '{default: 0};
@@ -270,6 +283,9 @@
       snapshot_gain.delete();
       copy_estimate.delete();
       copy_advance.delete();
+      copy_read_advance.delete();
+      copy_low.delete();
+      copy_high.delete();
     endfunction
 
     // a new ENABLE segment starts with the next accepted word
@@ -339,9 +355,12 @@
       snapshot_gain.push_back(gain);
     endfunction
 
-    function void add_copy(logic [127:0] estimate, int advance);
+    function void add_copy(logic [127:0] estimate, int advance, int read_advance, int low, int high);
       copy_estimate.push_back(estimate);
       copy_advance.push_back(advance);
+      copy_read_advance.push_back(read_advance);
+      copy_low.push_back(low);
+      copy_high.push_back(high);
     endfunction
 
     function void run_model(int advances);
@@ -419,16 +438,36 @@
           failure_log::report($sformatf("status: ACTIVE reads %h at advance %0d, expected %h", snapshot_active[i], a, active));
       end
 
-      // each copy against E(n) of the reference
+      // each copy against the later of the last SNAPSHOT write and the last restart, then against E(n)
       foreach (copy_advance[i]) begin
         int n;
+        int restart_n;
+        int low;
+        int high;
 
         n = copy_advance[i];
-        if (n > model.advances) begin
+        if (n > model.advances || copy_read_advance[i] > model.advances) begin
           if (complete)
             failure_log::report($sformatf("snapshot: ESTIMATE_ADV reads %0d, beyond the epoch's %0d advances", n, model.advances));
           continue;
         end
+        restart_n = model.restart_copy_at(copy_read_advance[i]);
+        low = copy_low[i] > restart_n ? copy_low[i] : restart_n;
+        high = copy_high[i] > restart_n ? copy_high[i] : restart_n;
+        if (low < 0)
+          failure_log::report($sformatf("snapshot: the copy reads ESTIMATE_ADV %0d with no SNAPSHOT write and no restart applied by advance %0d",
+                                        n, copy_read_advance[i]));
+        else if (n < low || n > high)
+          failure_log::report($sformatf("snapshot: ESTIMATE_ADV reads %0d at advance %0d; the reference expects %0d to %0d (SNAPSHOT writes %0d to %0d, last restart's copy %0d)",
+                                        n, copy_read_advance[i], low, high, copy_low[i], copy_high[i], restart_n));
+        if (restart_n >= 0 && n == restart_n) begin
+          restart_copies++;
+          for (int c = 0; c < COEFFS; c++)
+            if (model.coefficient(n, c) != ((c == 0 || c == 6) ? SEED_COEFF : 0)) begin
+              restart_copies_live++;
+              break;
+            end
+        end
         copies_compared++;
         for (int k = 0; k < 4; k++) begin
           logic [31:0] word;
diff -ruN a/tb/cpr_reference.sv b/tb/cpr_reference.sv
--- a/tb/cpr_reference.sv
+++ b/tb/cpr_reference.sv
@@ -95,6 +95,9 @@
     int level_in_use[];
     int step_in_use[];
     bit stage_valid[];
+
+    // advance n of the copy E(n) that the last restart took, after each advance; -1 before any restart
+    int restart_copy[];
     int missing_words;
 
     // advances at which the 6-bit cut of each coefficient saturates, below and above
@@ -131,6 +134,15 @@
       return {16'(coefficient(advance, 2 * index + 1)), 16'(coefficient(advance, 2 * index))};
     endfunction
 
+    // The advance r that applies a restart copies E(r-1) and r-1 into the snapshot.
+    function int restart_copy_at(int advance);
+      if (advance < 0)
+        return -1;
+      if (advance > advances)
+        advance = advances;
+      return restart_copy[advance];
+    endfunction
+
     function bit estimate_changed(int advance);
       for (int c = 0; c < COEFFS; c++)
         if (coefficient(advance, c) != coefficient(advance - 1, c))
@@ -221,6 +233,7 @@
       level_in_use = new[total + 1];
       step_in_use = new[total + 1];
       stage_valid = new[total + 1];
+      restart_copy = new[total + 1];
       products = new[(total + 1) * LANES * COEFFS];
       missing_words = 0;
       for (int c = 0; c < COEFFS; c++) begin
@@ -263,6 +276,7 @@
       level_in_use[0] = level;
       step_in_use[0] = step;
       stage_valid[0] = 0;
+      restart_copy[0] = -1;
 
       for (int a = 1; a <= total; a++) begin
         bit restart_now;
@@ -281,6 +295,7 @@
         end
         if (restart_now)
           last_restart = a;
+        restart_copy[a] = restart_now ? a - 1 : restart_copy[a - 1];
         half = window_symbols(code) / 2;
         code_in_use[a] = code;
         level_in_use[a] = level;
diff -ruN a/tb/sarnen_cpr_tb.sv b/tb/sarnen_cpr_tb.sv
--- a/tb/sarnen_cpr_tb.sv
+++ b/tb/sarnen_cpr_tb.sv
@@ -272,12 +272,14 @@
   bit in_claimed_write = 1'b0;
   longint header_accept_edge = -1;
   longint snapshot_edge = -1;
+  longint restart_edges[$];
 
   always @(posedge clk) begin
     if (!rst_n) begin
       in_remaining = 0;
       enable_accepted = 1'b0;
       snapshot_edge = -1;
+      restart_edges.delete();
     end else if (cfg_in_valid && cfg_in_ready) begin
       if (in_remaining == 0) begin
         if (header_accept_edge < 0 && release_cycle >= 0)
@@ -294,6 +296,8 @@
         end
         if (in_claimed_write && in_address == SNAPSHOT && cfg_in_data[0])
           snapshot_edge = cycle;
+        if (in_claimed_write && in_address == CTRL && cfg_in_data[1])
+          restart_edges.push_back(cycle);
         in_address = (in_address + 1) % 256;
         in_remaining--;
       end
@@ -438,6 +442,7 @@
     epoch.start_segment(discards);
     cfg_write_one(CTRL, 3);
     configuration.quiet = 1'b0;
+    configuration.copy_known = 1'b0;
   endtask
 
   task automatic request_restart();
@@ -498,6 +503,7 @@
       fail($sformatf("restart: GAIN reads %0d at advance %0d, after the restart at %0d, expected G0 = %0d",
                      state[2], state[3], state[4], initial_gain(code)));
     epoch.add_restart(state[4], code, configuration.pending_level, configuration.pending_step);
+    configuration.snapshot_valid = 1'b1;
     $display("restart: applied at advance %0d, window %0d, slicer %0d, step %0d, GAIN %0d at advance %0d", state[4],
              window_symbols(code), configuration.pending_level, configuration.pending_step, state[2], state[3]);
   endtask
@@ -670,6 +676,8 @@
     configuration.reset();
     copy_exact = -1;
     copy_lower = 0;
+    copy_read_n = -1;
+    copy_read_valid = 1'b0;
     reply_start = -1;
 
     // The controller presents a header once the block is in reset. Before the third
@@ -723,11 +731,19 @@
   int copies_read = 0;
   int copies_exact = 0;
 
+  // ESTIMATE_ADV and STATUS[3] of the last copy read
+  int copy_read_n = -1;
+  bit copy_read_valid = 1'b0;
+
   function automatic void check_copy(logic [31:0] status, logic [31:0] words[$]);
     int n;
+    int low;
+    int high;
 
     copies_read++;
     n = int'(words[9]);
+    copy_read_n = n;
+    copy_read_valid = status[3];
     if (status[3] !== configuration.snapshot_valid)
       fail($sformatf("snapshot: STATUS[3] reads %0d, expected %0d from the snapshots since reset", status[3],
                      configuration.snapshot_valid));
@@ -737,16 +753,28 @@
                        words[8], words[9]));
       return;
     end
-    if (copy_exact >= 0) begin
+
+    // bounds on n from the SNAPSHOT writes alone; the epoch's check adds the restarts from the reference
+    low = -1;
+    high = -1;
+    if (configuration.copy_written && copy_exact >= 0) begin
       copies_exact++;
-      if (n != copy_exact)
-        fail($sformatf("snapshot: ESTIMATE_ADV reads %0d, but in steady traffic the write was stored with ADV_COUNT at %0d", n,
-                       copy_exact));
-    end else if (n < copy_lower || n > int'(words[0])) begin
-      fail($sformatf("snapshot: ESTIMATE_ADV reads %0d, outside the ADV_COUNT reads %0d and %0d around the write", n, copy_lower,
-                     words[0]));
+      low = copy_exact;
+      high = copy_exact;
+    end else if (configuration.copy_written) begin
+      low = copy_lower;
+      high = int'(words[0]);
     end
-    epoch.add_copy({words[5], words[6], words[7], words[8]}, n);
+    epoch.add_copy({words[5], words[6], words[7], words[8]}, n, int'(words[0]), low, high);
+  endfunction
+
+  function automatic void expect_restart_copy(string label);
+    int restart;
+
+    restart = epoch.restart_at.size() > 0 ? epoch.restart_at[$] : 0;
+    if (copy_read_n != restart - 1 || !copy_read_valid)
+      fail($sformatf("restart: after %s, applied at advance %0d, ESTIMATE_ADV reads %0d and STATUS[3] %0d; the restart's copy holds RESTART_ADV - 1 and sets STATUS[3]",
+                     label, restart, copy_read_n, copy_read_valid));
   endfunction
 
   task automatic begin_copy(output int reference, output int reference_start);
@@ -770,6 +798,8 @@
     last_start = configuration.packet(int'(cfg_id), TYPE_READ, ADV_COUNT, ESTIMATE_ADV - ADV_COUNT + 1, none);
     status_start = configuration.packet(int'(cfg_id), TYPE_READ, STATUS, 1, none);
     wait_cfg_idle();
+    copy_read_n = -1;
+    copy_read_valid = 1'b0;
     if (configuration.got.size() < status_start + 2 || configuration.header_edge.size() <= last)
       return;
 
@@ -1119,12 +1149,16 @@
     $display("config: %0d words on cfg_out checked, block ID %0d", configuration.got.size(), cfg_id);
   endtask
 
-  // a restart request, a few empty packets, then a snapshot; one should land on the restart's advance
+  // A restart request, a few empty packets, then a snapshot stored before, on or after the restart's advance.
+  // The restart is confirmed before the copy is read, so that none can be applied between the words of the read.
   int restart_edge_copies = 0;
+  int restart_copies_before = 0;
+  int restart_copies_after = 0;
 
   task automatic restart_with_copy(int fillers);
     int reference;
     int reference_start;
+    int restart;
     int none[$];
 
     begin_copy(reference, reference_start);
@@ -1132,11 +1166,17 @@
     for (int i = 0; i < fillers; i++)
       void'(configuration.packet(int'(cfg_id), TYPE_WRITE, SNAPSHOT, 0, none));
     cfg_write_one(SNAPSHOT, 1);
-    end_copy(reference, reference_start, 1'b1);
     confirm_restart();
-    if (copy_exact >= 0 && copy_exact == epoch.restart_at[$] - 1)
+    end_copy(reference, reference_start, 1'b1);
+    restart = epoch.restart_at[$];
+    if (copy_exact >= 0 && copy_exact < restart - 1)
+      restart_copies_before++;
+    if (copy_exact >= 0 && copy_exact == restart - 1)
       restart_edge_copies++;
-    $display("snapshot: copy at advance %0d, restart applied at %0d", copy_exact, epoch.restart_at[$]);
+    if (copy_exact >= restart)
+      restart_copies_after++;
+    $display("snapshot: SNAPSHOT write stored at advance %0d, restart applied at %0d, ESTIMATE_ADV reads %0d", copy_exact, restart,
+             copy_read_n);
   endtask
 
   // CTRL then SNAPSHOT in one packet, or SNAPSHOT then CTRL across the wrap at 255
@@ -1161,14 +1201,287 @@
       data.push_back(1);
       cfg_write(CTRL, data);
     end
-    end_copy(reference, reference_start, 1'b1);
     confirm_restart();
+    end_copy(reference, reference_start, 1'b1);
     if (snapshot_first && copy_exact >= 0 && copy_exact >= epoch.restart_at[$])
       fail($sformatf("snapshot: the copy at advance %0d was stored before the restart request in its packet, applied at %0d",
                      copy_exact, epoch.restart_at[$]));
     take_copy(0);
   endtask
 
+  // Two restart requests in consecutive packets. The second is stored after the first one's launch edge, so
+  // each is a restart of its own, and RESTART_ADV shows only the second. In steady traffic a request stored
+  // at edge e is applied at e+3, which places the first for the reference.
+  task automatic restart_twice();
+    int reference;
+    int reference_start;
+    int requests;
+    int last;
+    int last_start;
+    int first_request;
+    int first;
+    longint edges;
+    logic [31:0] count_before;
+    int none[$];
+
+    begin_copy(reference, reference_start);
+    requests = restart_edges.size();
+    request_restart();
+    request_restart();
+    last = configuration.packets;
+    last_start = configuration.packet(int'(cfg_id), TYPE_READ, ADV_COUNT, 1, none);
+    wait_cfg_idle();
+    if (restart_edges.size() != requests + 2 || configuration.got.size() < last_start + 2) begin
+      fail("restart: two restart requests back to back were not both accepted");
+      return;
+    end
+    count_before = configuration.got[reference_start + 1];
+    edges = configuration.header_edge[last] - configuration.header_edge[reference];
+    if (longint'(configuration.got[last_start + 1] - count_before) != edges) begin
+      fail("restart: the core stalled around two restart requests back to back, so the first one's advance is unknown");
+      return;
+    end
+    first_request = int'(count_before) + int'(restart_edges[requests] - configuration.header_edge[reference]) - 1;
+    first = first_request + 4;
+    epoch.add_restart(first, configuration.pending_code, configuration.pending_level, configuration.pending_step);
+    confirm_restart();
+    $display("restart: two requests stored %0d edges apart, applied at advances %0d and %0d", restart_edges[requests + 1] -
+             restart_edges[requests], first, epoch.restart_at[$]);
+    if (epoch.restart_at[$] < first + 2)
+      fail($sformatf("restart: the second of two restarts was applied at advance %0d, less than two advances after the first at %0d",
+                     epoch.restart_at[$], first));
+    take_copy(0);
+    expect_restart_copy("the second of two restarts");
+  endtask
+
+  // the restart's copy of E(r-1) and r-1, against SNAPSHOT writes, stalls, merged requests and CTRL writes
+  task automatic test_restart_copy(int words);
+    int no_discards[SUBCARRIERS] = '{0, 0, 0, 0};
+    int advances;
+    int copy_before;
+    logic [31:0] control[$];
+    logic [31:0] state_before[$];
+    logic [31:0] state_after[$];
+
+    new_source(0.08, 0.0008, 4.0, 6.0, 0.5);
+    queue_words(words);
+    start_traffic(3, 64, 4, no_discards);
+    confirm_restart(1);
+
+    // the restart that starts traffic copies the seed at advance 0
+    take_copy(0);
+    expect_restart_copy("the restart that starts traffic");
+
+    // restarts in mid-traffic with a live estimate, each replacing a snapshot taken before it
+    for (int i = 0; i < 3; i++) begin
+      wait_cycles(words / 12);
+      take_copy(1);
+      if (i == 1)
+        set_settings(1, 60, 8);
+      request_restart();
+      confirm_restart();
+      take_copy(0);
+      expect_restart_copy("a restart in mid-traffic");
+    end
+
+    // SNAPSHOT writes stored 2 to 6 edges after a restart request, before, on and after the edge that applies it
+    for (int fillers = 0; fillers < 5; fillers++) begin
+      wait_cycles(40);
+      restart_with_copy(fillers);
+    end
+    if (restart_copies_before == 0 || restart_edge_copies == 0 || restart_copies_after == 0)
+      fail($sformatf("snapshot: SNAPSHOT writes landed %0d times before, %0d times on and %0d times after the edge that applied a restart; each must occur",
+                     restart_copies_before, restart_edge_copies, restart_copies_after));
+
+    // CTRL writes without RESTART leave the copy, STATUS[1] and RESTART_ADV
+    wait_cycles(40);
+    take_copy(1);
+    copy_before = copy_read_n;
+    read_state(state_before);
+    cfg_write_one(CTRL, 1);
+    cfg_write_one(CTRL, 32'hfffffffd);
+    cfg_read(CTRL, 1, control);
+    wait_cycles(20);
+    take_copy(0);
+    read_state(state_after);
+    if (copy_read_n != copy_before || state_after[4] != state_before[4] || state_after[0][1])
+      fail($sformatf("restart: CTRL writes without RESTART moved ESTIMATE_ADV from %0d to %0d, RESTART_ADV from %0d to %0d, STATUS[1] to %0d",
+                     copy_before, copy_read_n, state_before[4], state_after[4], state_after[0][1]));
+
+    // a restart and a snapshot in one packet, in either order
+    wait_cycles(40);
+    restart_packet_copy(1'b0);
+    wait_cycles(40);
+    restart_packet_copy(1'b1);
+    expect_restart_copy("a SNAPSHOT write and then a restart request in one packet");
+
+    // two requests back to back, the second stored after the first one's launch edge
+    wait_cycles(40);
+    restart_twice();
+
+    // A restart requested while dm1_ready holds the core copies nothing until the advance that applies it,
+    // and a second request merges with it.
+    wait_cycles(40);
+    take_copy(1);
+    copy_before = copy_read_n;
+    ready_block[1] = 1'b1;
+    wait_cycles(60);
+    wait_stalled(advances);
+    take_snapshot(advances);
+    set_settings(2, 64, 4);
+    for (int i = 0; i < 2; i++) begin
+      request_restart_stalled(advances);
+      take_copy(0);
+      if (copy_read_n != copy_before)
+        fail($sformatf("restart: ESTIMATE_ADV moved from %0d to %0d on restart request %0d at a stall of advance %0d, before any advance",
+                       copy_before, copy_read_n, i + 1, advances));
+    end
+    ready_block[1] = 1'b0;
+    confirm_restart(advances + 1);
+    take_copy(0);
+    expect_restart_copy("two restart requests at a stall");
+    wait_cycles(60);
+    take_copy(0);
+    expect_restart_copy("two merged restart requests, 60 cycles on");
+    read_state(state_after);
+    if (state_after[4] != advances + 1 || state_after[0][1])
+      fail($sformatf("restart: two requests at a stall gave RESTART_ADV %0d and STATUS[1] %0d, expected one restart at %0d",
+                     state_after[4], state_after[0][1], advances + 1));
+
+    // a restart at a stall of the input alone copies the held estimate
+    wait_cycles(40);
+    restart_at_stall(3, 64, 4);
+    take_copy(0);
+    expect_restart_copy("a restart at a stall of the input");
+    finish_epoch();
+    judge_restart_copies();
+  endtask
+
+  // resets around the restart's copy, each followed by an access in its first cycle
+  task automatic test_restart_copy_reset(int words);
+    int no_discards[SUBCARRIERS] = '{0, 0, 0, 0};
+    int advances;
+    int requests;
+    int data[$];
+    int waited;
+    logic [31:0] state[$];
+
+    // the first access after reset requests the restart, which the first advance applies
+    new_source(0.05, 0.0005, 3.0, 5.0, 0.5);
+    queue_words(words / 4);
+    epoch.start_segment(no_discards);
+    cfg_write_one(CTRL, 3);
+    configuration.quiet = 1'b0;
+    configuration.copy_known = 1'b0;
+    confirm_restart(1);
+    take_copy(0);
+    expect_restart_copy("the restart requested by the first access after reset");
+
+    // reset just after a restart's copy
+    wait_cycles(words / 10);
+    request_restart();
+    confirm_restart();
+    take_copy(0);
+    expect_restart_copy("a restart in mid-traffic");
+    reset_with_access(1'b1);
+
+    // reset while a restart waits at a stall, with a second request merged into it
+    restart_traffic(words / 4, 3);
+    ready_block[2] = 1'b1;
+    wait_cycles(60);
+    wait_stalled(advances);
+    take_snapshot(advances);
+    request_restart_stalled(advances);
+    request_restart_stalled(advances);
+    reset_with_access(1'b1);
+    ready_block[2] = 1'b0;
+
+    // ENABLE alone afterwards: the request ended with the reset, so nothing is applied or copied
+    new_queue(words / 3);
+    epoch.start_segment(no_discards);
+    cfg_write_one(CTRL, 1);
+    configuration.quiet = 1'b0;
+    wait_cycles(words / 10);
+    hold_input(advances);
+    take_snapshot(advances);
+    take_copy(0);
+    read_state(state);
+    if (state[4] !== 32'd0)
+      fail($sformatf("restart: RESTART_ADV reads %0d after a reset cleared the pending restart", state[4]));
+    release_input();
+
+    // Reset between a restart request and the advance that applies it. The restart may still be applied
+    // before the reset reaches the core, so the epoch is checked just before the request.
+    wait_cycles(words / 12);
+    epoch.check(1'b0, 0);
+    requests = restart_edges.size();
+    request_restart();
+    waited = 0;
+    while (restart_edges.size() == requests && waited < 1000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= 1000)
+      fail("restart: the restart request before the reset was not accepted");
+    reset_with_access(1'b0);
+
+    // reset in mid-packet between its SNAPSHOT word and its CTRL word (0x0E around the wrap to 0x00)
+    restart_traffic(words / 4, 3);
+    data.push_back(1);
+    for (int address = SNAPSHOT + 1; address < 256; address++)
+      data.push_back(0);
+    data.push_back(3);
+    cfg_write(SNAPSHOT, data);
+    waited = 0;
+    while (!(in_claimed_write && in_remaining > 0 && in_address >= 'h40) && waited < 2000) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= 2000)
+      fail("snapshot: the write packet from SNAPSHOT to CTRL did not start");
+    reset_with_access(1'b1);
+
+    // traffic again, with a restart's copy to close the epoch
+    restart_traffic(words / 3, 1);
+    request_restart();
+    confirm_restart();
+    take_copy(0);
+    expect_restart_copy("a restart after the last reset");
+    finish_epoch();
+    judge_restart_copies();
+  endtask
+
+  // fresh words in place of whatever was queued
+  function automatic void new_queue(int count);
+    new_source(0.05, 0.0005, 3.0, 5.0, 0.5);
+    for (int k = 0; k < SUBCARRIERS; k++) begin
+      send_queue[k].delete();
+      send_ideal[k].delete();
+    end
+    queue_words(count);
+  endfunction
+
+  // traffic after a reset, started as software does, with some advances behind it
+  task automatic restart_traffic(int count, int code);
+    int no_discards[SUBCARRIERS] = '{0, 0, 0, 0};
+
+    new_queue(count);
+    start_traffic(code, 64, 4, no_discards);
+    confirm_restart(1);
+    take_copy(0);
+    expect_restart_copy("the restart that starts traffic after a reset");
+    wait_cycles(count / 3);
+  endtask
+
+  function automatic void judge_restart_copies();
+    $display("FIGURE restart_copies %0d", epoch.restart_copies);
+    $display("snapshot: %0d copies compared, %0d of them a restart's copy, %0d holding a live estimate; SNAPSHOT writes before, on and after a restart's edge: %0d, %0d, %0d",
+             epoch.copies_compared, epoch.restart_copies, epoch.restart_copies_live, restart_copies_before, restart_edge_copies,
+             restart_copies_after);
+    if (epoch.restart_copies_live == 0)
+      fail("snapshot: no restart's copy held a live estimate, so E(r-1) was never told from the seed");
+  endfunction
+
   // restarts in mid-traffic and during stalls
   task automatic test_restart(int words);
     int no_discards[SUBCARRIERS] = '{0, 0, 0, 0};
@@ -1219,8 +1532,9 @@
     ready_block[2] = 1'b0;
     confirm_restart(advances + 1);
 
-    // the restart keeps the copy taken at the stall, and STATUS[3]
+    // with E and ADV_COUNT held, the restart's copy equals the one taken at the stall
     take_copy(0);
+    expect_restart_copy("a restart requested at a stall");
     wait_cycles(words / 8);
 
     // a restart at a stall of the input alone
@@ -1628,6 +1942,8 @@
       "acquire": test_acquire(words > 0 ? words : 2400);
       "vectors": test_vectors();
       "reset_settings": test_reset_settings(words > 0 ? words : 2000);
+      "restart_copy": test_restart_copy(words > 0 ? words : 3600);
+      "restart_copy_reset": test_restart_copy_reset(words > 0 ? words : 1600);
       default: fail($sformatf("bench: unknown test %s", test_name));
     endcase
 
