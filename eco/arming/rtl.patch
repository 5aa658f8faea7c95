# ============================================================================
# rtl.patch  RTL change of release 1.1, pre-trigger arming
# ============================================================================

--- a/rtl/pt_acq_ctrl.v
+++ b/rtl/pt_acq_ctrl.v
@@ -12,6 +12,7 @@
     input            stop_request,
     output           start_now,
     input      [8:0] post_count,
+    input      [8:0] pre_count,
 
     input            loading,
     input            loader_busy,
@@ -39,6 +40,7 @@
     output reg [8:0] ring_pointer,
     output reg [8:0] trigger_row,
     output reg [2:0] trigger_lane,
+    output           arm_decision,
 
     output           datapath_clock_enable,
     output           ring_clock_enable,
@@ -113,6 +115,12 @@
     assign trigger_event     = qualifier_event & (run | drain) & ~triggered;
     assign post_rows         = (post_count < 9'd3) ? 9'd3 : post_count;
 
+    // A block is armed when the rows written before its own row in this
+    // acquisition number at least PRE_COUNT, counting 512 once the ring has
+    // wrapped. The data path takes the decision at the edge that writes the
+    // block's row, from the pointer and WRAPPED before that write.
+    assign arm_decision      = wrapped | (ring_pointer >= pre_count);
+
     // freeze at the write of the last post-trigger row
     assign kill = ring_write_enable & triggered & (ring_pointer == freeze_row);
 
--- a/rtl/pt_compare.v
+++ b/rtl/pt_compare.v
@@ -7,6 +7,7 @@
     input             rst_n,
     input             start,
     input             live,
+    input             arm_decision,
     input      [79:0] restored,
     input      [39:0] pair_upper,
     input      [43:0] pair_upper_clear,
@@ -17,7 +18,8 @@
     output reg [7:0]  low,
     output reg        high_before,
     output reg        low_before,
-    output reg        compare_live
+    output reg        compare_live,
+    output reg        compare_armed
 );
 
     wire [7:0] high_set;
@@ -80,6 +82,16 @@
     assign high_next = (high_defined[3] & high_value[3]) | (~high_defined[3] & {8{high[7]}});
     assign low_next  = (low_defined[3] & low_value[3]) | (~low_defined[3] & {8{low[7]}});
 
+    // edge 5: arming decision of the block written at this edge, one more
+    // stage bit beside compare_live
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            compare_armed <= 1'b0;
+        end else begin
+            compare_armed <= arm_decision;
+        end
+    end
+
     // edge 5: comparator states
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
--- a/rtl/pt_core_regs.v
+++ b/rtl/pt_core_regs.v
@@ -27,6 +27,7 @@
     input      [8:0]  ring_pointer,
     input      [8:0]  trigger_row,
     input      [2:0]  trigger_lane,
+    input             armed,
 
     output            load_request,
     input             loading,
@@ -41,6 +42,7 @@
 
     output reg [8:0]  set_select,
     output reg [8:0]  post_count,
+    output reg [8:0]  pre_count,
     output reg [7:0]  hold_limit,
     output reg [1:0]  trigger_mode
 );
@@ -126,9 +128,9 @@
 
     always @(*) begin
         case (register_offset)
-            OFFSET_STATUS:           register_value = {25'd0, start_pending, wrapped, readable, triggered, loading, drain, run};
+            OFFSET_STATUS:           register_value = {24'd0, armed, start_pending, wrapped, readable, triggered, loading, drain, run};
             OFFSET_SET_SELECT:       register_value = {23'd0, set_select};
-            OFFSET_POST_COUNT:       register_value = {23'd0, post_count};
+            OFFSET_POST_COUNT:       register_value = {7'd0, pre_count, 7'd0, post_count};
             OFFSET_HOLD_LIMIT:       register_value = {24'd0, hold_limit};
             OFFSET_TRIGGER_MODE:     register_value = {30'd0, trigger_mode};
             OFFSET_TRIGGER_POSITION: register_value = {13'd0, trigger_lane, 7'd0, trigger_row};
@@ -259,12 +261,16 @@
         if (!rst_n) begin
             set_select   <= 9'd0;
             post_count   <= 9'd0;
+            pre_count    <= 9'd0;
             hold_limit   <= 8'd0;
             trigger_mode <= 2'b01;
         end else if (settings_write) begin
             case (register_offset)
                 OFFSET_SET_SELECT:   set_select   <= bus_wdata[8:0];
-                OFFSET_POST_COUNT:   post_count   <= bus_wdata[8:0];
+                OFFSET_POST_COUNT: begin
+                    post_count <= bus_wdata[8:0];
+                    pre_count  <= bus_wdata[24:16];
+                end
                 OFFSET_HOLD_LIMIT:   hold_limit   <= bus_wdata[7:0];
                 default:             trigger_mode <= bus_wdata[1:0];
             endcase
--- a/rtl/pt_datapath.v
+++ b/rtl/pt_datapath.v
@@ -22,10 +22,12 @@
     input  [7:0]  hold_limit,
     input         rise_enable,
     input         fall_enable,
+    input         arm_decision,
     output        ring_write,
     output [79:0] ring_data,
     output        qualifier_event,
     output [2:0]  qualifier_lane,
+    output        armed,
     output        trig_valid,
     output        trig_slope,
     output [2:0]  trig_lane,
@@ -53,6 +55,7 @@
     wire                  high_before;
     wire                  low_before;
     wire                  compare_live;
+    wire                  compare_armed;
 
     // loaded set
     pt_settings #(
@@ -139,6 +142,7 @@
         .rst_n            (rst_n),
         .start            (start),
         .live             (ring_write),
+        .arm_decision     (arm_decision),
         .restored         (ring_data),
         .pair_upper       (pair_upper),
         .pair_upper_clear (pair_upper_clear),
@@ -149,7 +153,8 @@
         .low              (low),
         .high_before      (high_before),
         .low_before       (low_before),
-        .compare_live     (compare_live)
+        .compare_live     (compare_live),
+        .compare_armed    (compare_armed)
     );
 
     // edge qualifier and trigger port
@@ -158,6 +163,7 @@
         .rst_n           (rst_n),
         .start           (start),
         .compare_live    (compare_live),
+        .compare_armed   (compare_armed),
         .high            (high),
         .low             (low),
         .high_before     (high_before),
@@ -166,6 +172,7 @@
         .fall_enable     (fall_enable_copy),
         .qualifier_event (qualifier_event),
         .qualifier_lane  (qualifier_lane),
+        .armed           (armed),
         .trig_valid      (trig_valid),
         .trig_slope      (trig_slope),
         .trig_lane       (trig_lane),
--- a/rtl/pt_edge_qual.v
+++ b/rtl/pt_edge_qual.v
@@ -7,6 +7,7 @@
     input             rst_n,
     input             start,
     input             compare_live,
+    input             compare_armed,
     input      [7:0]  high,
     input      [7:0]  low,
     input             high_before,
@@ -15,6 +16,7 @@
     input             fall_enable,
     output reg        qualifier_event,
     output reg [2:0]  qualifier_lane,
+    output reg        armed,
     output reg        trig_valid,
     output reg        trig_slope,
     output reg [2:0]  trig_lane,
@@ -22,6 +24,7 @@
 );
 
     reg        qualifier_live;
+    reg        qualifier_armed;
     reg        qualifier_slope;
     reg [15:0] qualifier_cmp;
     reg [2:0]  first_lane;
@@ -34,6 +37,10 @@
     wire [7:0] falling = low & ~{low[6:0], low_before};
     wire [7:0] enabled = (rising & {8{rise_enable}}) | (falling & {8{fall_enable}});
 
+    // live term of the event, its lane and its slope; trig_cmp keeps
+    // compare_live
+    wire       armed_live = compare_live & compare_armed;
+
     // lowest lane wins, rising ahead of falling
     always @(*) begin
         first_lane   = 3'd0;
@@ -50,25 +57,39 @@
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             qualifier_live  <= 1'b0;
+            qualifier_armed <= 1'b0;
             qualifier_event <= 1'b0;
             qualifier_lane  <= 3'd0;
             qualifier_slope <= 1'b0;
             qualifier_cmp   <= 16'd0;
         end else if (start) begin
             qualifier_live  <= 1'b0;
+            qualifier_armed <= 1'b0;
             qualifier_event <= 1'b0;
             qualifier_lane  <= 3'd0;
             qualifier_slope <= 1'b0;
             qualifier_cmp   <= 16'd0;
         end else begin
             qualifier_live  <= compare_live;
-            qualifier_event <= compare_live & (|enabled);
-            qualifier_lane  <= compare_live ? first_lane : 3'd0;
-            qualifier_slope <= compare_live & first_rising;
+            qualifier_armed <= armed_live;
+            qualifier_event <= armed_live & (|enabled);
+            qualifier_lane  <= armed_live ? first_lane : 3'd0;
+            qualifier_slope <= armed_live & first_rising;
             qualifier_cmp   <= {low, high};
         end
     end
 
+    // edge 7: STATUS.ARMED, set by the first armed block
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            armed <= 1'b0;
+        end else if (start) begin
+            armed <= 1'b0;
+        end else if (qualifier_armed) begin
+            armed <= 1'b1;
+        end
+    end
+
     // edge 7: trigger-event port
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
--- a/rtl/puppis_trig.v
+++ b/rtl/puppis_trig.v
@@ -93,6 +93,9 @@
     // settings and loaded set
     wire [8:0]  set_select;
     wire [8:0]  post_count;
+    wire [8:0]  pre_count;
+    wire        armed;
+    wire        arm_decision;
     wire [7:0]  hold_limit;
     wire [1:0]  trigger_mode;
     wire        load_request;
@@ -238,6 +241,7 @@
         .ring_pointer   (ring_pointer),
         .trigger_row    (trigger_row),
         .trigger_lane   (trigger_lane),
+        .armed          (armed),
         .load_request   (load_request),
         .loading        (loading),
         .window_request (window_request),
@@ -250,6 +254,7 @@
         .window_rdata   (window_rdata),
         .set_select     (set_select),
         .post_count     (post_count),
+        .pre_count      (pre_count),
         .hold_limit     (hold_limit),
         .trigger_mode   (trigger_mode)
     );
@@ -263,6 +268,7 @@
         .stop_request          (stop_request),
         .start_now             (start_now),
         .post_count            (post_count),
+        .pre_count             (pre_count),
         .loading               (loading),
         .loader_busy           (loader_busy),
         .load_request          (load_request),
@@ -287,6 +293,7 @@
         .ring_pointer          (ring_pointer),
         .trigger_row           (trigger_row),
         .trigger_lane          (trigger_lane),
+        .arm_decision          (arm_decision),
         .datapath_clock_enable (datapath_clock_enable),
         .ring_clock_enable     (ring_clock_enable),
         .loader_clock_enable   (loader_clock_enable)
@@ -340,10 +347,12 @@
         .hold_limit      (hold_limit),
         .rise_enable     (trigger_mode[0]),
         .fall_enable     (trigger_mode[1]),
+        .arm_decision    (arm_decision),
         .ring_write      (ring_write),
         .ring_data       (ring_data),
         .qualifier_event (qualifier_event),
         .qualifier_lane  (qualifier_lane),
+        .armed           (armed),
         .trig_valid      (trig_valid),
         .trig_slope      (trig_slope),
         .trig_lane       (trig_lane),
