# ============================================================================
# tb.patch  Testbench change of release 1.1, pre-trigger arming
# ============================================================================
--- a/tb/tb_puppis_trig.sv
+++ b/tb/tb_puppis_trig.sv
@@ -35,9 +35,10 @@
   localparam logic [31:0] STATUS_READABLE      = 32'h0000_0010;
   localparam logic [31:0] STATUS_WRAPPED       = 32'h0000_0020;
   localparam logic [31:0] STATUS_START_PENDING = 32'h0000_0040;
+  localparam logic [31:0] STATUS_ARMED         = 32'h0000_0080;
 
   localparam logic [31:0] MASK_SET_SELECT   = 32'h0000_01FF;
-  localparam logic [31:0] MASK_POST_COUNT   = 32'h0000_01FF;
+  localparam logic [31:0] MASK_POST_COUNT   = 32'h01FF_01FF;
   localparam logic [31:0] MASK_HOLD_LIMIT   = 32'h0000_00FF;
   localparam logic [31:0] MASK_TRIGGER_MODE = 32'h0000_0003;
 
@@ -45,7 +46,9 @@
   // Bench limits and timing rules
   // --------------------------------------------------------------------------
 
-  localparam logic [31:0] CASE_FORMAT_TAG = 32'h5054_0001;
+  localparam logic [31:0] CASE_FORMAT_TAG   = 32'h5054_0001;
+  localparam logic [31:0] ARMING_FORMAT_TAG = 32'h5054_0002;
+  localparam logic [31:0] NO_EDGE           = 32'hFFFF_FFFF;
   localparam int          STREAM_DEPTH    = 32768;
   localparam int          TRIG_TAIL       = 16;
   localparam int          SEEN_DEPTH      = STREAM_DEPTH + 4096;
@@ -60,6 +63,7 @@
   localparam int          APB_WAIT_LIMIT  = 4000;
   localparam real         APB_PERIOD      = 20.0;
   localparam real         APB_PHASE       = 3.7;
+  localparam int          WRAP_POST_COUNTS [0:2] = '{0, 2, 3};
 
   // --------------------------------------------------------------------------
   // Clocks, resets and ports
@@ -902,6 +906,8 @@
   int unsigned apb_start_edge;
   int unsigned apb_end_edge;
   int          apb_wait_cycles;
+  bit          apb_abandon = 1'b0;
+  bit          apb_abandoned = 1'b0;
 
   // One process drives the bus and checks every access, and the tasks below only
   // post an access. The simulators expand a task at each call, so this keeps the
@@ -990,7 +996,13 @@
         @(negedge clk_apb);
         apb_penable = 1'b1;
         waited = 0;
+        apb_abandoned = 1'b0;
         while (apb_pready !== 1'b1) begin
+          // A master that is reset with the bus drops its access.
+          if (apb_abandon && rst_apb_n === 1'b0) begin
+            apb_abandoned = 1'b1;
+            break;
+          end
           if (rst_apb_n === 1'b1 && apb_pready !== 1'b0 && checking) begin
             report_error($sformatf("apb_pready unknown during access to %h", apb_command_address));
           end
@@ -1000,6 +1012,13 @@
           waited = waited + 1;
           @(negedge clk_apb);
         end
+        if (apb_abandoned) begin
+          apb_psel = 1'b0;
+          apb_penable = 1'b0;
+          apb_result_data = 32'd0;
+          apb_result_error = 1'bx;
+          break;
+        end
         apb_wait_cycles = waited;
         apb_result_data = apb_prdata;
         apb_result_error = apb_pslverr;
@@ -1022,6 +1041,10 @@
       end
 
       // outcome
+      if (apb_abandoned) begin
+        apb_pending = 1'b0;
+        continue;
+      end
       if ($isunknown(apb_result_error)) begin
         report_error($sformatf("apb_pslverr unknown at the end of access to %h", apb_command_address));
       end else if (!apb_command_write && apb_result_error === 1'b0 && $isunknown(apb_result_data)) begin
@@ -1103,14 +1126,32 @@
     wait_status(STATUS_LOADING, 32'd0, 50, status);
   endtask
 
+  // From Idle no block is in flight, so trig_valid stays low through the start,
+  // which clears the whole trigger bus.
+  bit start_watch = 1'b0;
+  bit start_valid_seen = 1'b0;
+
+  always @(negedge clk_core) begin
+    if (start_watch && rst_core_n === 1'b1 && trig_valid !== 1'b0) begin
+      start_valid_seen = 1'b1;
+    end
+  end
+
   task automatic perform_start;
     logic [31:0] status;
+    start_valid_seen = 1'b0;
+    start_watch = 1'b1;
     apb_write(ADDRESS_CONTROL, COMMAND_START);
     expect_not_readable = 1'b1;
     wait_status(STATUS_RUN, STATUS_RUN, 20, status);
+    start_watch = 1'b0;
     if (status !== STATUS_RUN) begin
       report_error($sformatf("STATUS is %h at the start of an acquisition, expected %h", status, STATUS_RUN));
     end
+    if (start_valid_seen || trig_now() !== 21'd0) begin
+      report_error($sformatf("trigger bus through a start from Idle: trig_valid %s, then %s",
+                             start_valid_seen ? "high" : "low", trig_text(trig_now())));
+    end
   endtask
 
   task automatic perform_stop(output logic [31:0] status);
@@ -1160,9 +1201,10 @@
     for (int index = 0; index < 16; index++) begin
       case_config[index] = 32'hx;
     end
-    $readmemh(case_path(name, "cfg"), case_config, 0, 13);
-    if (case_config[0] !== CASE_FORMAT_TAG) begin
-      report_fatal($sformatf("case %s: format tag %h", name, case_config[0]));
+    $readmemh(case_path(name, "cfg"), case_config);
+    if (case_config[0] !== CASE_FORMAT_TAG && case_config[0] !== ARMING_FORMAT_TAG
+        || case_config[0] === ARMING_FORMAT_TAG && $isunknown(case_config[14])) begin
+      report_fatal($sformatf("case %s: format tag %h or configuration too short", name, case_config[0]));
       return;
     end
     if (case_config[1] == 32'd0 || case_config[1] > STREAM_DEPTH || case_config[2] >= RING_ROWS) begin
@@ -1194,6 +1236,30 @@
     return case_config[12][0];
   endfunction
 
+  function automatic bit case_arming();
+    return case_config[0] === ARMING_FORMAT_TAG;
+  endfunction
+
+  // Release 1.0 cases run at PRE_COUNT 0, where the first written row arms the
+  // acquisition.
+  function automatic logic [31:0] case_status_expected();
+    if (case_arming()) begin
+      return case_config[9];
+    end
+    return case_config[9] | (case_config[11] != 0 || (case_config[9] & STATUS_WRAPPED) != 0 ? STATUS_ARMED : 32'd0);
+  endfunction
+
+  function automatic int case_pre_count();
+    return case_arming() ? int'(case_config[6][24:16]) : 0;
+  endfunction
+
+  function automatic int case_armed_line();
+    if (case_arming()) begin
+      return case_config[14] == NO_EDGE ? -1 : int'(case_config[14]);
+    end
+    return line_of_block(NON_LIVE_BLOCKS) < 0 ? -1 : line_of_block(NON_LIVE_BLOCKS) + TRIGGER_LATENCY - 1;
+  endfunction
+
   function automatic int case_freeze_line();
     return case_config[12][0] ? int'(case_config[13]) : -1;
   endfunction
@@ -1553,7 +1619,11 @@
   task automatic perform_case_stream(input int extra_lines);
     int total;
     total = case_length + TRIG_TAIL + extra_lines;
-    stream_case(total);
+    if (case_arming()) begin
+      stream_with_status_reads(total);
+    end else begin
+      stream_case(total);
+    end
     compare_trig(0, total - 1);
   endtask
 
@@ -1596,7 +1666,7 @@
       wait_status(STATUS_READABLE, STATUS_READABLE, 50, status);
     end
     expect_not_readable = 1'b0;
-    perform_final_registers(case_config[9], case_position_expected(), case_config[11]);
+    perform_final_registers(case_status_expected(), case_position_expected(), case_config[11]);
   endtask
 
   task automatic perform_case_readback;
@@ -1608,6 +1678,125 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // STATUS reads during a stream
+  // --------------------------------------------------------------------------
+
+  // A read returns a register as it stood after its sample edge, which the
+  // crossing measurement gives from the edges of both clocks at its setup. A
+  // read whose edge is left open is judged against the span of its access.
+  bit status_aim_on = 1'b0;
+  int status_aim = 0;
+  int reads_exact = 0;
+  int reads_spanned = 0;
+  int armed_last_low;
+  int armed_first_high;
+
+  // A STATUS bit that rises at stream line rise_line and stays set, or never for -1
+  task automatic judge_rise(input bit seen, input int rise_line, input string what);
+    int sample;
+    int rise_edge;
+    access_edge(ACCESS_READ, apb_setup_ps, sample);
+    rise_edge = rise_line < 0 ? 32'h7FFF_FFFF : int'(line0_edge) + rise_line;
+    if (sample >= 0) begin
+      reads_exact = reads_exact + 1;
+      if (seen != (sample >= rise_edge)) begin
+        report_error($sformatf("case %s: %s %b at edge %0d, expected from edge %0d", case_name, what, seen, sample,
+                               rise_edge));
+      end
+    end else begin
+      reads_spanned = reads_spanned + 1;
+      if (seen && rise_edge > int'(apb_end_edge) || !seen && rise_edge <= int'(apb_start_edge) + 1) begin
+        report_error($sformatf("case %s: %s %b in a read from edge %0d to %0d, expected from edge %0d", case_name,
+                               what, seen, apb_start_edge, apb_end_edge, rise_edge));
+      end
+    end
+  endtask
+
+  task automatic judge_status_read(input logic [31:0] value);
+    int sample;
+    judge_rise((value & STATUS_ARMED) != 0, case_armed_line(), "ARMED");
+    judge_rise((value & STATUS_TRIGGERED) != 0, first_event_line(), "TRIGGERED");
+    judge_rise((value & STATUS_RUN) == 0, case_freeze_line(), "RUN clear");
+    access_edge(ACCESS_READ, apb_setup_ps, sample);
+    if (sample >= 0 && case_armed_line() >= 0) begin
+      sample = sample - int'(line0_edge) - case_armed_line();
+      if (sample < 0 && sample > armed_last_low) begin
+        armed_last_low = sample;
+      end
+      if (sample >= 0 && sample < armed_first_high) begin
+        armed_first_high = sample;
+      end
+    end
+  endtask
+
+  // With status_aim_on, the stream starts so that one read samples at the
+  // ARMED edge plus status_aim (-1 or 0).
+  task automatic stream_with_status_reads(input int total);
+    logic [31:0] value;
+    int          armed_line;
+    int          fall;
+    int          sample;
+    int          start_edge;
+    bit          reading;
+    bit          aimed;
+    bit          on_plan;
+    string       plan_text;
+
+    armed_line = case_armed_line();
+    armed_last_low = -32'h7FFF_FFFF;
+    armed_first_high = 32'h7FFF_FFFF;
+    fall = -1;
+    sample = -1;
+    start_edge = -1;
+    on_plan = 1'b0;
+    plan_text = "no falling edge of clk_apb gives the edge";
+    if (status_aim_on && armed_line >= 0) begin
+      plan_access(ACCESS_READ, int'(apb_fall_count) + 1, int'(core_edge) + 4 + armed_line + status_aim, GATE_NEVER,
+                  fall, sample);
+      start_edge = sample - armed_line - status_aim;
+    end
+
+    reading = 1'b1;
+    fork
+      begin
+        if (fall >= 0) begin
+          stream_case_at(start_edge, total);
+        end else begin
+          stream_case(total);
+        end
+        reading = 1'b0;
+      end
+      begin
+        // reads before the aimed one stop while it can still be set up in time
+        wait (stream_line >= 1 || fall >= 0 && int'(apb_fall_count) + 10 >= fall);
+        while (reading) begin
+          aimed = fall >= 0 && int'(apb_fall_count) + 10 >= fall;
+          if (aimed) begin
+            wait_for_fall(fall);
+          end
+          apb_read(ADDRESS_STATUS, value);
+          if (aimed) begin
+            check_plan(ACCESS_READ, fall, sample, on_plan, plan_text);
+            fall = -1;
+          end
+          judge_status_read(value);
+        end
+      end
+    join
+    if (status_aim_on && armed_line >= 0) begin
+      report_aim({case_name, ".armed"}, sample, on_plan && int'(line0_edge) == start_edge,
+                 $sformatf("%s, line 0 at edge %0d for %0d", plan_text, line0_edge, start_edge));
+    end
+    if (armed_line >= 0) begin
+      $display("%0.1f ns case %s: ARMED from edge %0d, read 0 at %0d and 1 at %0d edges from it", $realtime,
+               case_name, int'(line0_edge) + armed_line, armed_last_low, armed_first_high);
+      if (status_aim_on && (status_aim < 0 ? armed_last_low : armed_first_high) != status_aim) begin
+        report_error($sformatf("case %s: no read sampled %0d edges from the ARMED edge", case_name, status_aim));
+      end
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // Procedure runner
   // --------------------------------------------------------------------------
 
@@ -1897,7 +2086,7 @@
       tail_valid = 1'b0;
       wait_status(STATUS_READABLE, STATUS_READABLE, 50, status);
       apb_read(ADDRESS_RING_POINTER, pointer);
-      if (status !== STATUS_READABLE || pointer == 0 || int'(pointer) >= lines - NON_LIVE_BLOCKS) begin
+      if (status !== (STATUS_READABLE | STATUS_ARMED) || pointer == 0 || int'(pointer) >= lines - NON_LIVE_BLOCKS) begin
         report_error($sformatf("crossing measurement: STATUS %h, RING_POINTER %0d after a STOP in %0d lines", status,
                                pointer, lines));
       end else begin
@@ -1961,7 +2150,7 @@
     stop_and_wait_idle(status);
     apb_read(ADDRESS_RING_POINTER, pointer);
     rows = rows + int'((pointer - pointer_last) & 32'h1FF);
-    if (status !== (STATUS_READABLE | STATUS_WRAPPED)) begin
+    if (status !== (STATUS_READABLE | STATUS_WRAPPED | STATUS_ARMED)) begin
       report_error($sformatf("throughput acquisition: STATUS %h", status));
     end
     if (rows != LINES - NON_LIVE_BLOCKS) begin
@@ -2007,7 +2196,7 @@
 
     // Block 24 is row 20 and the freeze writes row 23, where b is already 15.
     case_name = "latency";
-    check_final_registers(STATUS_READABLE | STATUS_TRIGGERED, 32'h0003_0014, 32'd24);
+    check_final_registers(STATUS_READABLE | STATUS_TRIGGERED | STATUS_ARMED, 32'h0003_0014, 32'd24);
     capture_clear_list();
     for (int index = 0; index < 24; index++) begin
       row = 128'd0;
@@ -2161,7 +2350,8 @@
     compare_trig_truncated(last_block_line + TRIGGER_LATENCY - 1, stream_recorded - 1);
 
     event_line = first_event_line();
-    status_expected = STATUS_READABLE | (rows >= RING_ROWS ? STATUS_WRAPPED : 32'd0);
+    status_expected = STATUS_READABLE | (rows >= RING_ROWS ? STATUS_WRAPPED : 32'd0)
+                    | (rows > case_pre_count() ? STATUS_ARMED : 32'd0);
     if (event_line >= 0 && event_line <= last_block_line + TRIGGER_LATENCY - 1) begin
       status_expected = status_expected | STATUS_TRIGGERED;
       if (position !== case_config[10]) begin
@@ -2557,9 +2747,10 @@
       begin
         wait (stream_line >= 8);
         apb_read(ADDRESS_STATUS, value);
-        if ((value & ~STATUS_TRIGGERED) !== STATUS_RUN) begin
+        if ((value & ~(STATUS_TRIGGERED | STATUS_ARMED)) !== STATUS_RUN) begin
           report_error($sformatf("STATUS %h during the stream", value));
         end
+        judge_rise((value & STATUS_ARMED) != 0, case_armed_line(), "ARMED during the stream");
         apb_check(ADDRESS_SET_SELECT, model_set_select, "SET_SELECT during the stream");
         apb_check(ADDRESS_TRIGGER_MODE, model_trigger_mode, "TRIGGER_MODE during the stream");
         apb_read(ADDRESS_RING_POINTER, value);
@@ -2587,7 +2778,7 @@
     apb_write(ADDRESS_CONTROL, COMMAND_START);
     apb_write(ADDRESS_CONTROL, 32'd0);
     check_settings("settings after refused writes in Run");
-    status = STATUS_RUN | (case_config[9] & (STATUS_TRIGGERED | STATUS_WRAPPED));
+    status = STATUS_RUN | (case_status_expected() & (STATUS_TRIGGERED | STATUS_WRAPPED | STATUS_ARMED));
     apb_check(ADDRESS_STATUS, status, "STATUS in Run after the stream");
     apb_check(ADDRESS_RING_POINTER, case_config[11], "RING_POINTER in Run after the stream");
     case_finish();
@@ -2595,7 +2786,7 @@
 
     // after the acquisition
     apb_write(ADDRESS_CONTROL, COMMAND_STOP);
-    apb_check(ADDRESS_STATUS, case_config[9], "STATUS after STOP in Idle");
+    apb_check(ADDRESS_STATUS, case_status_expected(), "STATUS after STOP in Idle");
     apb_check(coef_address(case_set), case_config[3], "COEF low after the acquisition");
     apb_check(coef_address(case_set) + 14'd4, case_config[4], "COEF high after the acquisition");
     apb_check(offset_address(case_set), case_config[5], "OFFSET after the acquisition");
@@ -2761,7 +2952,7 @@
 
     // every written row holds zeros
     stop_and_wait_idle(status);
-    check_final_registers(STATUS_READABLE, 32'd0, 32'(LINES - NON_LIVE_BLOCKS));
+    check_final_registers(STATUS_READABLE | STATUS_ARMED, 32'd0, 32'(LINES - NON_LIVE_BLOCKS));
     capture_clear_list();
     for (int row = 0; row < LINES - NON_LIVE_BLOCKS; row++) begin
       for (int pair = 0; pair < 4; pair++) begin
@@ -2987,7 +3178,7 @@
                $sformatf("STOP ended at edge %0d, reset from edge %0d to %0d", apb_end_edge, apb_reset_edge,
                          release_edge));
     wait_status(STATUS_READABLE, STATUS_READABLE, 50, status);
-    check_final_registers(case_config[9], case_position_expected(), case_config[11]);
+    check_final_registers(case_status_expected(), case_position_expected(), case_config[11]);
     check_settings("settings after the APB resets");
     case_readback();
   endtask
@@ -3029,7 +3220,7 @@
     tail_valid = 1'b0;
     wait_status(STATUS_READABLE, STATUS_READABLE, 50, status);
     apb_read(ADDRESS_RING_POINTER, pointer);
-    if (status !== (STATUS_READABLE | STATUS_WRAPPED)) begin
+    if (status !== (STATUS_READABLE | STATUS_WRAPPED | STATUS_ARMED)) begin
       report_error($sformatf("STATUS %h after a stop past the wrap", status));
     end
     for (int line = 0; line < STOP_LINE + 60; line++) begin
@@ -3154,6 +3345,359 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Test arming and arming_wrap
+  // --------------------------------------------------------------------------
+
+  // The cases alternate between a read one edge before the ARMED edge and one at it
+  task automatic test_arming;
+    string names [0:6];
+    names = '{"arm_count100", "arm_one", "arm_max", "arm_gaps", "arm_stop", "arm_hold", "arm_second_set"};
+    measure_crossing();
+    status_aim_on = 1'b1;
+    foreach (names[index]) begin
+      status_aim = index % 2 == 0 ? -1 : 0;
+      run_case(names[index]);
+      if (!case_arming()) begin
+        report_error($sformatf("case %s is not an arming case", case_name));
+      end
+    end
+    status_aim_on = 1'b0;
+    stop_near_arming(2);
+    stop_near_arming(-2);
+    $display("%0.1f ns STATUS reads judged at their edge: %0d, against their span: %0d", $realtime, reads_exact,
+             reads_spanned);
+  endtask
+
+  // STOP placed so that RUN falls `lead` edges after the first armed block is
+  // taken. A block taken before the stop sets ARMED in Drain.
+  task automatic stop_near_arming(input int lead);
+    int rows;
+    int fall;
+    int stop_edge;
+    int first_edge;
+    int block_line;
+    int refused_line;
+
+    load_case("arm_hold");
+    block_line = case_armed_line() - TRIGGER_LATENCY + 1;
+    if (case_freezes() || !early_blocks_continuous(block_line + 40)) begin
+      report_fatal($sformatf("case %s does not suit the stop test", case_name));
+    end
+    case_setup();
+    start_acquisition();
+    plan_access(ACCESS_WRITE, int'(apb_fall_count) + 1, int'(core_edge) + 4 + block_line + lead, GATE_NEVER, fall,
+                stop_edge);
+    first_edge = stop_edge - block_line - lead;
+    stream_with_stop(fall, first_edge, block_line + 40);
+    check_stopped_case(rows);
+    refused_line = line_of_block(rows + NON_LIVE_BLOCKS);
+    $display("%0.1f ns case %s stopped with %0d rows, first refused block at line %0d, ARMED edge at line %0d",
+             $realtime, case_name, rows, refused_line, case_armed_line());
+    if (lead > 0 && (rows <= case_pre_count() || refused_line > case_armed_line())
+        || lead <= 0 && rows > case_pre_count()) begin
+      report_error($sformatf("case %s: the stop did not fall %s the first armed block", case_name,
+                             lead > 0 ? "just after" : "before"));
+    end
+    report_aim(lead > 0 ? "arming.stop_after" : "arming.stop_before", stop_edge,
+               fall >= 0 && int'(line0_edge) == first_edge && refused_line == block_line + lead + 1,
+               $sformatf("line 0 at edge %0d for %0d, first refused block at line %0d", line0_edge, first_edge,
+                         refused_line));
+  endtask
+
+  // The frozen ring keeps 511 - max(POST_COUNT, 3) rows before the trigger row
+  task automatic test_arming_wrap;
+    logic [31:0] position;
+    logic [31:0] pointer;
+    int          index;
+    int          post_rows;
+
+    measure_crossing();
+    status_aim_on = 1'b1;
+    index = 0;
+    foreach (WRAP_POST_COUNTS[post]) begin
+      for (int pre_count = 508; pre_count <= 511; pre_count++) begin
+        status_aim = index % 2 == 0 ? -1 : 0;
+        run_case($sformatf("wrap_post%0d_pre%0d", WRAP_POST_COUNTS[post], pre_count));
+        if (case_config[6] !== (32'(pre_count) << 16 | 32'(WRAP_POST_COUNTS[post]))) begin
+          report_error($sformatf("case %s sets 0x00C to %h", case_name, case_config[6]));
+        end
+        apb_read(ADDRESS_TRIGGER_POSITION, position);
+        apb_read(ADDRESS_RING_POINTER, pointer);
+        post_rows = WRAP_POST_COUNTS[post] < 3 ? 3 : WRAP_POST_COUNTS[post];
+        if (position[8:0] != 9'(pre_count) || ((position - pointer) & 32'h1FF) != 32'(511 - post_rows)) begin
+          report_error($sformatf("case %s: trigger row %0d and RING_POINTER %0d keep %0d rows before the trigger",
+                                 case_name, position[8:0], pointer, (position - pointer) & 32'h1FF));
+        end
+        index = index + 1;
+      end
+    end
+    status_aim_on = 1'b0;
+    $display("%0.1f ns STATUS reads judged at their edge: %0d, against their span: %0d", $realtime, reads_exact,
+             reads_spanned);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test arming_access
+  // --------------------------------------------------------------------------
+
+  // Writes of 0x00C in Idle, each read back at once, with no start or load after them
+  task automatic arming_idle_writes;
+    logic [31:0] words [0:6];
+    words = '{32'h01FF_0000, 32'h0064_0028, 32'hFFFF_FFFF, 32'hFE00_FE00, 32'h0001_0002, $urandom, 32'h0123_0045};
+    case_name = "0x00C in Idle";
+    foreach (words[index]) begin
+      apb_write(ADDRESS_POST_COUNT, words[index]);
+      model_post_count = words[index] & MASK_POST_COUNT;
+      apb_check(ADDRESS_POST_COUNT, model_post_count, $sformatf("0x00C after writing %h in Idle", words[index]));
+    end
+    core_cycles(100);
+    perform_check_settings("settings 100 cycles after the 0x00C writes");
+    apb_check(ADDRESS_STATUS, STATUS_READABLE | STATUS_ARMED, "STATUS after the 0x00C writes in Idle");
+  endtask
+
+  // Refused writes in Run before and after the ARMED edge and in the drain after
+  // the freeze. Each of the last three is placed to act in its span as early as
+  // the bus allows, which at a clk_core period of 5 ns leaves no access to spare
+  // before the drain. The one in Drain acts 2 to 4 edges after the freeze. The
+  // act edges of writes set up at successive falling edges of clk_apb can lie
+  // four core edges apart, so the stream starts where a write can act 2 edges
+  // after the freeze.
+  task automatic arming_run_writes;
+    int    fall;
+    int    command_edge;
+    int    armed_edge;
+    int    freeze_edge;
+    bit    on_plan;
+    string plan_text;
+
+    load_case("arm_count100");
+    case_setup();
+    start_acquisition();
+    plan_access(ACCESS_WRITE, int'(apb_fall_count) + 1, int'(core_edge) + 4 + case_freeze_line() + 2, GATE_NEVER,
+                fall, command_edge);
+    fork
+      stream_case_at(command_edge - case_freeze_line() - 2, case_length + TRIG_TAIL);
+      begin
+        wait (stream_line >= 1);
+        armed_edge = int'(line0_edge) + case_armed_line();
+        freeze_edge = int'(line0_edge) + case_freeze_line();
+        apb_expect_error(1'b1, ADDRESS_POST_COUNT, 32'h0000_0028, "0x00C write with PRE_COUNT 0 in Run");
+        apb_check(ADDRESS_POST_COUNT, model_post_count, "0x00C after a refused write in Run");
+
+        plan_access(ACCESS_WRITE, int'(apb_fall_count) + 1, int'(core_edge), armed_edge - 2, fall, command_edge);
+        wait_for_fall(fall);
+        apb_expect_error(1'b1, ADDRESS_POST_COUNT, 32'h01FF_0028, "0x00C write with PRE_COUNT 511 in Run");
+        check_plan(ACCESS_WRITE, fall, command_edge, on_plan, plan_text);
+        report_aim("arming_access.run_write", command_edge, on_plan,
+                   $sformatf("%s, ARMED edge %0d", plan_text, armed_edge));
+
+        plan_access(ACCESS_WRITE, int'(apb_fall_count) + 1, armed_edge + 1, freeze_edge - 2, fall, command_edge);
+        wait_for_fall(fall);
+        apb_expect_error(1'b1, ADDRESS_POST_COUNT, 32'h01FF_0028, "0x00C write in Run after the ARMED edge");
+        check_plan(ACCESS_WRITE, fall, command_edge, on_plan, plan_text);
+        report_aim("arming_access.armed_write", command_edge, on_plan,
+                   $sformatf("%s, ARMED edge %0d", plan_text, armed_edge));
+
+        plan_access(ACCESS_WRITE, int'(apb_fall_count) + 1, freeze_edge + 2, freeze_edge + 4, fall, command_edge);
+        wait_for_fall(fall);
+        apb_expect_error(1'b1, ADDRESS_POST_COUNT, 32'h0000_0003, "0x00C write in Drain");
+        $display("%0.1f ns 0x00C write in Drain acts at edge %0d, freeze at edge %0d", $realtime, command_edge,
+                 freeze_edge);
+        check_plan(ACCESS_WRITE, fall, command_edge, on_plan, plan_text);
+        report_aim("arming_access.drain_write", command_edge, on_plan, plan_text);
+      end
+    join
+    compare_trig(0, case_length + TRIG_TAIL - 1);
+    case_finish();
+    check_settings("settings after refused 0x00C writes in Run and Drain");
+  endtask
+
+  // A START in the drain of a freeze waits for its end. An APB reset right after
+  // the edge at which it acts drops it from the bus, and the write to 0x00C that
+  // follows meets the pending start. The core serves one access at a time, so
+  // the write is decided once the start has acted.
+  task automatic arming_pending_write;
+    localparam int COMMAND_EDGE = 3;
+    logic [31:0] status;
+    int          freeze_line;
+    int          freeze_edge;
+    int          fall;
+    int          command_edge;
+    bit          on_plan;
+    bit          dropped;
+    string       plan_text;
+
+    load_case("arm_one");
+    case_setup();
+    start_acquisition();
+    freeze_line = case_freeze_line();
+    plan_access(ACCESS_WRITE, int'(apb_fall_count) + 1, int'(core_edge) + 4 + freeze_line + COMMAND_EDGE, GATE_NEVER,
+                fall, command_edge);
+    freeze_edge = command_edge - COMMAND_EDGE;
+    cut_line = freeze_line + 1;
+    fork
+      stream_case_at(freeze_edge - freeze_line, freeze_line + DRAIN_CYCLES);
+      begin
+        apb_abandon = 1'b1;
+        gate_start_aimed = 1'b1;
+        fork
+          begin
+            wait_for_fall(fall);
+            apb_write(ADDRESS_CONTROL, COMMAND_START);
+          end
+          begin
+            wait_for_fall(fall);
+            wait (int'(core_edge) >= command_edge);
+            apb_reset_episode(2);
+          end
+        join
+        apb_abandon = 1'b0;
+        gate_start_aimed = 1'b0;
+        dropped = apb_abandoned;
+        check_plan(ACCESS_WRITE, fall, command_edge, on_plan, plan_text);
+        $display("%0.1f ns START acts at edge %0d in the drain after edge %0d, dropped by an APB reset at edge %0d",
+                 $realtime, command_edge, freeze_edge, apb_reset_edge);
+        expect_not_readable = 1'b1;
+        apb_expect_error(1'b1, ADDRESS_POST_COUNT, 32'h0000_0003, "0x00C write with a start pending");
+        gate_note_end(1'b1, ADDRESS_CONTROL, COMMAND_START, 1'b0, int'(apb_end_edge));
+      end
+    join
+    cut_line = STREAM_DEPTH;
+    report_aim("arming_access.start_in_drain", command_edge,
+               on_plan && int'(line0_edge) + freeze_line == freeze_edge,
+               $sformatf("%s, freeze at edge %0d", plan_text, int'(line0_edge) + freeze_line));
+    report_aim("arming_access.start_dropped", int'(apb_reset_edge),
+               dropped && int'(apb_reset_edge) >= command_edge,
+               dropped ? "APB reset before the edge at which the START acts"
+                       : "START completed before the APB reset, so no start was pending");
+    compare_trig(0, freeze_line + DRAIN_CYCLES - 1);
+    wait_status(STATUS_RUN, STATUS_RUN, 20, status);
+    if (status !== STATUS_RUN) begin
+      report_error($sformatf("STATUS %h after the dropped START, expected %h", status, STATUS_RUN));
+    end
+    check_settings("settings after a 0x00C write with a start pending");
+    case_stream_and_compare(0);
+    case_finish();
+    case_readback();
+  endtask
+
+  // APB reset alone during an acquisition, with an access in the first cycle after it
+  task automatic arming_apb_reset;
+    logic [31:0] value;
+    logic        error;
+
+    load_case("arm_count100");
+    case_setup();
+    start_acquisition();
+    fork
+      stream_case(case_length + TRIG_TAIL);
+      begin
+        wait (stream_line >= 40);
+        apb_reset_episode(10);
+        apb_transfer(1'b0, ADDRESS_POST_COUNT, 32'd0, value, error);
+        if (error !== 1'b0 || value !== model_post_count) begin
+          report_error($sformatf("first read of 0x00C after the APB reset: pslverr %b data %h, expected %h", error,
+                                 value, model_post_count));
+        end
+        apb_read(ADDRESS_STATUS, value);
+        judge_status_read(value);
+      end
+    join
+    compare_trig(0, case_length + TRIG_TAIL - 1);
+    case_finish();
+    case_readback();
+  endtask
+
+  // Core reset alone in an armed acquisition, accesses in the first cycle after
+  // core resets, then an acquisition on the cleared register
+  task automatic arming_core_reset;
+    localparam int RESET_LINE = 150;
+    logic [31:0] value;
+    logic        error;
+
+    load_case("arm_hold");
+    if (case_freezes() || case_armed_line() < 0 || case_armed_line() + 40 > RESET_LINE
+        || case_length < RESET_LINE + 60) begin
+      report_fatal($sformatf("case %s does not suit the core reset test", case_name));
+    end
+    case_setup();
+    start_acquisition();
+    fork
+      stream_case(RESET_LINE + 60);
+      begin
+        wait (stream_line >= case_armed_line() + 20);
+        apb_read(ADDRESS_STATUS, value);
+        judge_status_read(value);
+        if ((value & ~STATUS_ARMED) !== STATUS_RUN) begin
+          report_error($sformatf("STATUS %h before the core reset", value));
+        end
+        wait (stream_line >= RESET_LINE);
+        @(negedge clk_core);
+        #1;
+        rst_core_n = 1'b0;
+        expect_not_readable = 1'b0;
+        core_cycles(20);
+        rst_core_n = 1'b1;
+        reset_register_model();
+      end
+    join
+    compare_trig(0, RESET_LINE - 1);
+    for (int line = RESET_LINE + 1; line < RESET_LINE + 60; line++) begin
+      if (seen_trig[line] !== 21'd0) begin
+        report_error($sformatf("trig line %0d after the core reset: %s", line, trig_text(seen_trig[line])));
+      end
+    end
+    read_after_core_reset(ADDRESS_STATUS, value);
+    if (value !== STATUS_READABLE) begin
+      report_error($sformatf("STATUS %h after a core reset of an armed acquisition", value));
+    end
+    apb_check(ADDRESS_POST_COUNT, 32'd0, "0x00C after a core reset");
+
+    // first cycle after a core reset: error with no effect, or served
+    pulse_core_reset(12);
+    apb_transfer(1'b1, ADDRESS_POST_COUNT, 32'h0007_0000, value, error);
+    read_after_core_reset(ADDRESS_POST_COUNT, value);
+    if ($isunknown(error) || error === 1'b0 && value !== 32'h0007_0000 || error === 1'b1 && value !== 32'd0) begin
+      report_error($sformatf("0x00C write right after a core reset: pslverr %b, then %h", error, value));
+    end
+    pulse_core_reset(12);
+    apb_transfer(1'b0, ADDRESS_POST_COUNT, 32'd0, value, error);
+    if ($isunknown(error) || error === 1'b0 && value !== 32'd0) begin
+      report_error($sformatf("0x00C read right after a core reset: pslverr %b, data %h", error, value));
+    end
+    read_after_core_reset(ADDRESS_STATUS, value);
+    check_reset_values("after the first-cycle accesses to 0x00C");
+
+    // the same stream on the reset value of 0x00C, which is not written
+    load_case("arm_hold_zero");
+    if (case_config[6] !== 32'd0) begin
+      report_fatal($sformatf("case %s needs 0x00C at its reset value", case_name));
+    end
+    write_set(case_set, case_config[3], case_config[4], case_config[5]);
+    apb_write(ADDRESS_SET_SELECT, 32'(case_set));
+    apb_write(ADDRESS_HOLD_LIMIT, case_config[7]);
+    apb_write(ADDRESS_TRIGGER_MODE, case_config[8]);
+    model_set_select = 32'(case_set);
+    model_hold_limit = case_config[7] & MASK_HOLD_LIMIT;
+    model_trigger_mode = case_config[8] & MASK_TRIGGER_MODE;
+    check_settings("settings without a write of 0x00C");
+    load_selected_set();
+    start_acquisition();
+    case_stream_and_compare(0);
+    case_finish();
+    case_readback();
+  endtask
+
+  task automatic test_arming_access;
+    measure_crossing();
+    arming_idle_writes();
+    arming_run_writes();
+    arming_apb_reset();
+    arming_pending_write();
+    arming_core_reset();
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run
   // --------------------------------------------------------------------------
 
@@ -3168,17 +3712,18 @@
       seed = 1;
     end
     if ($value$plusargs("cases=%s", case_directory) == 0) begin
-      case_directory = "tests/cases";
+      case_directory = test_name.substr(0, 5) == "arming" ? "tests/cases_arming" : "tests/cases";
     end
     seed_process(0);
     if ($value$plusargs("period_ns=%f", core_period) == 0) begin
       core_period = 8.0;
     end
-    watchdog_cycles = test_name == "datapath" ? 150000 : 40000;
+    watchdog_cycles = test_name == "datapath" || test_name == "arming_wrap" ? 150000 : 40000;
     $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, core_period);
     if (test_name != "workload" && test_name != "datapath" && test_name != "restart" && test_name != "capture"
         && test_name != "apb" && test_name != "core_reset" && test_name != "apb_reset" && test_name != "drain"
-        && test_name != "seed") begin
+        && test_name != "seed" && test_name != "arming" && test_name != "arming_wrap"
+        && test_name != "arming_access") begin
       report_fatal($sformatf("unknown test %s", test_name));
     end
     reset_both();
@@ -3272,5 +3817,32 @@
       end_test();
     end
   end
+
+  initial begin : run_arming
+    wait (bench_ready);
+    if (test_name == "arming") begin
+      seed_process(4);
+      test_arming();
+      end_test();
+    end
+  end
+
+  initial begin : run_arming_wrap
+    wait (bench_ready);
+    if (test_name == "arming_wrap") begin
+      seed_process(4);
+      test_arming_wrap();
+      end_test();
+    end
+  end
+
+  initial begin : run_arming_access
+    wait (bench_ready);
+    if (test_name == "arming_access") begin
+      seed_process(4);
+      test_arming_access();
+      end_test();
+    end
+  end
 
 endmodule
