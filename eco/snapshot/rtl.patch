--- a/rtl/cpr_config.sv
+++ b/rtl/cpr_config.sv
@@ -35,7 +35,14 @@
   output logic [2:0]            window_code,
   output logic [7:0]            slicer_level,
   output logic [7:0]            gain_step,
-  output logic [3:0][6:0]       discard
+  output logic [3:0][6:0]       discard,
+
+  // snapshot
+  output logic                  snapshot_take,
+  output logic [7:0]            read_address,
+  output logic [31:0]           advance_count,
+  input  logic                  snapshot_valid,
+  input  logic [31:0]           snapshot_data
 );
 
   localparam logic [7:0] ADDR_CTRL        = 8'h00;
@@ -52,6 +59,7 @@
   localparam logic [7:0] ADDR_ADV_COUNT   = 8'h0B;
   localparam logic [7:0] ADDR_RESTART_ADV = 8'h0C;
   localparam logic [7:0] ADDR_WIDTH       = 8'h0D;
+  localparam logic [7:0] ADDR_SNAPSHOT    = 8'h0E;
 
   localparam logic [1:0] TYPE_WRITE    = 2'd0;
   localparam logic [1:0] TYPE_READ     = 2'd1;
@@ -229,6 +237,7 @@
   // register writes
   assign write_strobe = (state == WRITE) & head_valid;
   assign restart_write = write_strobe & (address == ADDR_CTRL) & head_data[1];
+  assign snapshot_take = write_strobe & (address == ADDR_SNAPSHOT) & head_data[0];
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -271,6 +280,7 @@
 
   // advance numbers
   assign adv_number = adv_count + 32'd1;
+  assign advance_count = adv_count;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -287,6 +297,8 @@
   end
 
   // register reads
+  assign read_address = address;
+
   always_comb begin
     read_value = '0;
     case (address)
@@ -315,7 +327,7 @@
         read_value[6:0] = discard[3];
       end
       ADDR_STATUS: begin
-        read_value[2:0] = {estimate_live, restart_pending, enable};
+        read_value[3:0] = {snapshot_valid, estimate_live, restart_pending, enable};
       end
       ADDR_ACTIVE: begin
         read_value[23:16] = active_step;
@@ -335,6 +347,7 @@
         read_value[3:0] = 4'(JONES_WIDTH);
       end
       default: begin
+        read_value = snapshot_data;
       end
     endcase
   end
--- a/rtl/sarnen_cpr.sv
+++ b/rtl/sarnen_cpr.sv
@@ -76,6 +76,12 @@
   logic [7:0]                                      active_slicer;
   logic [7:0]                                      active_step;
 
+  logic                                            snapshot_take;
+  logic [7:0]                                      read_address;
+  logic [31:0]                                     advance_count;
+  logic                                            snapshot_valid;
+  logic [31:0]                                     snapshot_data;
+
   logic [SUBCARRIERS-1:0]                          lane_has_three;
   logic [SUBCARRIERS-1:0]                          word_valid;
   logic [SUBCARRIERS-1:0][WORD_WIDTH-1:0]          word_data;
@@ -135,7 +141,24 @@
     .window_code     (window_code),
     .slicer_level    (slicer_level),
     .gain_step       (gain_step),
-    .discard         (discard)
+    .discard         (discard),
+    .snapshot_take   (snapshot_take),
+    .read_address    (read_address),
+    .advance_count   (advance_count),
+    .snapshot_valid  (snapshot_valid),
+    .snapshot_data   (snapshot_data)
+  );
+
+  // estimate snapshot
+  cpr_snapshot u_snapshot (
+    .clk       (core_clock),
+    .reset     (rst_local),
+    .take      (snapshot_take),
+    .estimate  (estimate),
+    .adv_count (advance_count),
+    .address   (read_address),
+    .valid     (snapshot_valid),
+    .read_data (snapshot_data)
   );
 
   // deskew lanes
