diff --git a/design.json b/design.json
index 73e7b41..ca4c227 100644
--- a/design.json
+++ b/design.json
@@ -70,7 +70,7 @@
       "+test=extremes",
       "+test=settings,settings_window",
       "+test=race",
-      "+test=framing",
+      "+test=framing,done",
       "+test=random +seed=3"
     ]
   },
diff --git a/tb/mgu_checks.sv b/tb/mgu_checks.sv
index 08f28cb..12e1421 100644
--- a/tb/mgu_checks.sv
+++ b/tb/mgu_checks.sv
@@ -61,6 +61,38 @@ module mgu_reset_check #(
 
 endmodule
 
+// DONE SET AND CLEAR IN ONE CLOCK
+// The done test finds from the ports the release offset at which its clearing
+// write reaches the core in the clock that counts the region. Exactly one of
+// its writes must meet that clock, and at that offset.
+module mgu_done_meeting_check (
+  input wire clk,
+  input wire reset_n,
+  input wire region_finished,
+  input wire clear
+);
+
+  int meetings = 0;
+  int offset = -1;
+
+  always @(posedge clk) begin
+    if (reset_n && region_finished && clear) begin
+      meetings++;
+      offset = mgu_tb.done_trial_offset;
+    end
+  end
+
+  final begin
+    if (mgu_tb.done_meeting_offset >= 0) begin
+      $display("- DONE set and clear met in %0d clock(s), last at offset %0d", meetings, offset);
+      if (meetings != 1 || offset != mgu_tb.done_meeting_offset)
+        $display("BENCH FAIL %m: set and clear met %0d times, last at offset %0d, expected once at offset %0d", meetings,
+                 offset, mgu_tb.done_meeting_offset);
+    end
+  end
+
+endmodule
+
 // CLOCK GATES OF PIPELINE STAGES
 
 bind mgu_fadd mgu_gate_check #(.DEPTH(0)) u_s1_gate_check (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(u_s1_gate.enable));
@@ -108,6 +140,11 @@ bind mgu_renorm mgu_gate_check #(.DEPTH(9)) u_newton_gate_check10 (.clk(clk), .r
 bind mgu_renorm mgu_gate_check #(.DEPTH(10)) u_newton_gate_check11 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_newton[11].u_gate.enable));
 bind mgu_renorm mgu_gate_check #(.DEPTH(11)) u_newton_gate_check12 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_newton[12].u_gate.enable));
 
+// STATUS WRITES
+
+bind mgu_registers mgu_done_meeting_check u_done_meeting_check (
+  .clk(clk), .reset_n(reset_n), .region_finished(region_finished), .clear(write_status & request_write_data[10]));
+
 // CONTROL REGISTERS AFTER RESET
 
 bind mgu mgu_reset_check #(.WIDTH(1), .NAMES("region_finished_q")) u_reset_check (
@@ -134,8 +171,8 @@ bind mgu_registers mgu_reset_check #(.WIDTH(102), .NAMES("pending and working fo
   .value({pending_format_q, pending_kernel_q, pending_weight0_q, pending_weight1_q, pending_weight2_q, pending_weight3_q,
           working_format_q, working_kernel_q, working_weight0_q, working_weight1_q, working_weight2_q, working_weight3_q}),
   .reset_value(102'd0));
-bind mgu_registers mgu_reset_check #(.WIDTH(68), .NAMES("regions_open_q, last_early_q, last_missing_q, regions_q, stalls_q")) u_status_reset_check (
-  .clk(clk), .reset_n(reset_n), .value({regions_open_q, last_early_q, last_missing_q, regions_q, stalls_q}), .reset_value(68'd0));
+bind mgu_registers mgu_reset_check #(.WIDTH(69), .NAMES("regions_open_q, last_early_q, last_missing_q, done_q, regions_q, stalls_q")) u_status_reset_check (
+  .clk(clk), .reset_n(reset_n), .value({regions_open_q, last_early_q, last_missing_q, done_q, regions_q, stalls_q}), .reset_value(69'd0));
 
 bind mgu_source_writer mgu_reset_check #(.WIDTH(26), .NAMES("port_beat_q, region_accepted_q, beat_q, rows_q, waiting_q")) u_reset_check (
   .clk(clk), .reset_n(reset_n), .value({port_beat_q, region_accepted_q, beat_q, rows_q, waiting_q}), .reset_value(26'd0));
diff --git a/tb/mgu_tb.sv b/tb/mgu_tb.sv
index 7d8ec3f..f2b838c 100644
--- a/tb/mgu_tb.sv
+++ b/tb/mgu_tb.sv
@@ -17,6 +17,9 @@ module mgu_tb;
   localparam int APB_TIMEOUT = 200;            // pclk cycles in one access phase
   localparam int PROGRESS_TIMEOUT = 20000;     // clk cycles without any transfer
   localparam int SINK_HOLD_CLOCKS = 3000;
+  localparam int PHASE_SEARCH = 1000;          // pclk cycles to find a given phase against clk
+  localparam int DONE_OFFSETS = 64;            // release offsets tried to find the meeting clock
+  localparam int DONE_WINDOW = 3;              // offsets swept on each side of the meeting clock
   localparam real RUN_LIMIT_NS = 1000000.0;
   localparam logic [63:0] UNLOADED = 64'hDEAD_BEEF_0BAD_F00D;
 
@@ -186,6 +189,12 @@ module mgu_tb;
     cycle <= cycle + 1;
   end
 
+  realtime clk_rise_time = 0.0;
+
+  always @(posedge clk) begin
+    clk_rise_time = $realtime;
+  end
+
   // TEST CASES
   logic [63:0] cases [0:CASE_WORDS-1];
   int record_count = 0;
@@ -333,6 +342,7 @@ module mgu_tb;
   realtime     region_start_time [0:MAX_REGIONS-1];
   int unsigned region_level4_cycle [0:MAX_REGIONS-1];
   int unsigned region_level5_cycle [0:MAX_REGIONS-1];
+  realtime     region_level5_time [0:MAX_REGIONS-1];
   int unsigned region_end_cycle [0:MAX_REGIONS-1];
   int          region_record [0:MAX_REGIONS-1];
   bit          region_sink_steady [0:MAX_REGIONS-1];
@@ -486,6 +496,7 @@ module mgu_tb;
     end
     if (result_beat == RESULT_BEATS - 1) begin
       region_level5_cycle[id] = cycle;
+      region_level5_time[id] = $realtime;
       region_end_cycle[id] = cycle;
       region_record[id] = first;
       region_sink_steady[id] = sink_steady;
@@ -1251,17 +1262,19 @@ module mgu_tb;
       error("no STATUS read met the running region");
     end
     wait_idle();
-    apb_expect(STATUS, 32'd0);
+    apb_expect(STATUS, 32'h0000_0400);
     apb_expect(REGIONS, 32'd1);
     apb_expect(STALLS, 32'd0);
     apb_expect(CTRL, record_ctrl(record));
+    apb_write(STATUS, 32'h0000_0400);
+    apb_expect(STATUS, 32'd0);
   endtask
 
-  task automatic check_flags(logic [1:0] expected);
+  task automatic check_flags(logic [1:0] expected, logic done);
     logic [31:0] status;
     apb_read(STATUS, status);
-    if (status[9:8] != expected || status[7:4] != 4'd0 || status[31:10] != 22'd0) begin
-      error($sformatf("STATUS reads %h, expected flags %b", status, expected));
+    if (status[9:8] != expected || status[10] != done || status[7:4] != 4'd0 || status[31:11] != 21'd0) begin
+      error($sformatf("STATUS reads %h, expected flags %b and DONE %b", status, expected, done));
     end
   endtask
 
@@ -1278,36 +1291,36 @@ module mgu_tb;
     queue_region(good, LAST_EARLY_AND_FINAL);
     queue_region(good);
     wait_idle();
-    check_flags(2'b01);
+    check_flags(2'b01, 1'b1);
     apb_write(STATUS, 32'h0000_0100);
-    check_flags(2'b00);
+    check_flags(2'b00, 1'b1);
 
     // early only
     queue_region(good, LAST_EARLY_ONLY);
     queue_region(good);
     wait_idle();
-    check_flags(2'b11);
+    check_flags(2'b11, 1'b1);
     apb_write(STATUS, 32'h0000_0100);
-    check_flags(2'b10);
+    check_flags(2'b10, 1'b1);
     apb_write(STATUS, 32'h0000_0200);
-    check_flags(2'b00);
+    check_flags(2'b00, 1'b1);
 
     // missing
     queue_region(good, LAST_MISSING);
     queue_region(good);
     wait_idle();
-    check_flags(2'b10);
+    check_flags(2'b10, 1'b1);
     apb_write(STATUS, 32'h0000_0300);
-    check_flags(2'b00);
+    check_flags(2'b00, 1'b1);
 
     // late: on the first beat of the next region
     queue_region(good, LAST_MISSING);
     queue_region(good, LAST_ON_FIRST);
     queue_region(good);
     wait_idle();
-    check_flags(2'b11);
+    check_flags(2'b11, 1'b1);
     apb_write(STATUS, 32'h0000_0300);
-    check_flags(2'b00);
+    check_flags(2'b00, 1'b1);
     apb_expect(REGIONS, 9);
   endtask
 
@@ -1514,6 +1527,7 @@ module mgu_tb;
     int start;
     int reads_after;
     bit counted;
+    bit done_seen;
     logic [31:0] status;
     logic [31:0] regions;
     logic [31:0] stalls;
@@ -1535,11 +1549,13 @@ module mgu_tb;
       source_hold = 1'b0;
       wait_result_beat(id, holds[i]);
 
-      // Poll from the hold until the region is counted. REGIONS and BUSY must
-      // not change before the bench has taken the level 5 beat, and both must
-      // follow within a few reads after it.
+      // Poll from the hold until the region is counted. REGIONS, BUSY and DONE
+      // must not change before the bench has taken the level 5 beat, and all
+      // must follow within a few reads after it. DONE and REGIONS change in
+      // the same clock, so neither read may lead the other.
       start = cycle;
       counted = 1'b0;
+      done_seen = 1'b0;
       reads_after = 0;
       forever begin
         apb_read(REGIONS, regions);
@@ -1551,8 +1567,17 @@ module mgu_tb;
           end
         end else if (regions != 32'd0) begin
           error($sformatf("REGIONS reads %0d, expected 0 or 1", regions));
+        end else if (done_seen) begin
+          error("REGIONS reads 0 after STATUS showed DONE");
         end
         apb_read(STATUS, status);
+        if (status[10] == 1'b1 && result_regions_done < done) begin
+          error($sformatf("STATUS reads %h before the level 5 beat of region %0d was taken (beat %0d next)", status,
+                          id, result_beat));
+        end else if (status[10] == 1'b0 && counted) begin
+          error($sformatf("STATUS reads %h without DONE after REGIONS counted the region", status));
+        end
+        done_seen |= status[10];
         if (status[0] == 1'b0 && result_regions_done < done) begin
           error($sformatf("STATUS reads %h before the level 5 beat of region %0d was taken (beat %0d next)", status,
                           id, result_beat));
@@ -1593,6 +1618,341 @@ module mgu_tb;
     end
   endtask
 
+  // DONE TRIALS
+  localparam int TRIAL_REGIONS = 0;            // the access reads REGIONS
+  localparam int TRIAL_STATUS = 1;             // the access reads STATUS
+  localparam int TRIAL_CLEAR = 2;              // the access writes 1 to DONE
+
+  int done_transfer_cycles = 0;                // pclk cycles of every trial's access
+  int done_trial_offset = -1;                  // offset of the clearing write in flight
+  int done_meeting_offset = -1;                // offset at which the access meets the count
+
+  // Waits for a pclk edge that follows a clk edge by the given time. Both
+  // clocks are periodic, so accesses started at such edges meet the clk edges
+  // in the same order and reach the core the same number of clocks later.
+  task automatic wait_pclk_phase(realtime phase);
+    realtime difference;
+    for (int edges = 0; edges < PHASE_SEARCH; edges++) begin
+      @(posedge pclk);
+      difference = $realtime - clk_rise_time - phase;
+      if (difference < 0.0005 && difference > -0.0005) begin
+        return;
+      end
+    end
+    abort_run($sformatf("no pclk edge %0.3f ns after a clk edge within %0d pclk cycles", phase, PHASE_SEARCH));
+  endtask
+
+  // One region whose level 5 beat is held at the port. One access starts at a
+  // pclk edge of the given phase, and the beat is released offset clk edges
+  // after that edge, so a larger offset counts the region later against the
+  // access. The result is the access's read data, or STATUS after the region
+  // for the clearing write. DONE is cleared before the region.
+  task automatic done_trial(int record, int kind, int offset, realtime phase, output logic [31:0] result);
+    int id;
+    int target;
+    logic [31:0] read_data;
+    bit slave_error;
+    bit dropped;
+
+    apb_write(STATUS, 32'h0000_0400);
+    id = source_region_id;
+    target = result_regions_done + 1;
+    sink_hold_region = id;
+    sink_hold_beat = RESULT_BEATS - 1;
+    queue_region(record);
+    source_hold = 1'b0;
+    wait_result_beat(id, RESULT_BEATS - 1);
+    while (!res_valid) @(posedge clk);
+
+    wait_pclk_phase(phase);
+    done_trial_offset = kind == TRIAL_CLEAR ? offset : -1;
+    fork
+      apb_transfer(kind == TRIAL_CLEAR, kind == TRIAL_REGIONS ? REGIONS : STATUS, 32'h0000_0400, read_data,
+                   slave_error, dropped);
+      begin
+        repeat (offset) @(posedge clk);
+        @(negedge clk);
+        if (!res_valid || result_regions_done >= target) begin
+          error($sformatf("offset %0d: the level 5 beat was not held until its release", offset));
+        end
+        sink_hold_region = -1;
+      end
+    join
+    if (dropped || slave_error) begin
+      error($sformatf("offset %0d: access dropped %0d pslverr %0d", offset, dropped, slave_error));
+    end
+
+    // Accesses that are started alike must also complete alike.
+    if (done_transfer_cycles == 0) begin
+      done_transfer_cycles = apb_last_cycles;
+    end else if (apb_last_cycles != done_transfer_cycles) begin
+      error($sformatf("offset %0d: the access took %0d pclk cycles, the first one %0d", offset, apb_last_cycles,
+                      done_transfer_cycles));
+    end
+
+    wait_results(target);
+    repeat (4) @(posedge clk);
+    done_trial_offset = -1;
+    if (kind == TRIAL_CLEAR) begin
+      apb_read(STATUS, result);
+    end else begin
+      result = read_data;
+    end
+  endtask
+
+  // Value held over a whole access, from events seen at the ports, or -1 when
+  // an event falls inside the access. A level 5 beat's event is placed half a
+  // clock after the edge that takes it. An access whose setup edge comes later
+  // reaches the core after the next edge, which is the one that counts the
+  // region, and an access that completes earlier was served before it.
+  function automatic int held_over(realtime setup, realtime done, realtime times [$], int values [$]);
+    int value;
+    value = 0;
+    foreach (times[i]) begin
+      if (times[i] <= setup) begin
+        value = values[i];
+      end else if (times[i] < done) begin
+        return -1;
+      end
+    end
+    return value;
+  endfunction
+
+  // Events of the back-to-back regions: the first region counted, the clear
+  // completed, the second region counted. The clear falls between the other
+  // two by construction.
+  function automatic void done_events(int id, int taken, bit cleared, realtime clear_time, ref realtime times [$],
+                                      ref int done_values [$], ref int count_values [$]);
+    times.delete();
+    done_values.delete();
+    count_values.delete();
+    if (taken > 0) begin
+      times.push_back(region_level5_time[id % MAX_REGIONS] + clk_period_ns / 2.0);
+      done_values.push_back(1);
+      count_values.push_back(1);
+    end
+    if (cleared) begin
+      times.push_back(clear_time);
+      done_values.push_back(0);
+      count_values.push_back(1);
+    end
+    if (taken > 1) begin
+      times.push_back(region_level5_time[(id + 1) % MAX_REGIONS] + clk_period_ns / 2.0);
+      done_values.push_back(1);
+      count_values.push_back(2);
+    end
+  endfunction
+
+  task automatic test_done();
+    int record;
+    int base;
+    int id;
+    int taken;
+    int expected;
+    int evidence;                              // regions shown counted by any read so far
+    int reads;
+    int boundary_reads;
+    int meeting;
+    int count;
+    bit cleared;
+    realtime clear_time;
+    realtime phase;
+    realtime times [$];
+    int done_values [$];
+    int count_values [$];
+    logic [31:0] status;
+    logic [31:0] regions;
+    logic [31:0] result;
+    logic [31:0] status_result;
+    logic [31:0] clear_result;
+    string mark;
+
+    load_cases("random.hex");
+    record = pick_record(0, 0);
+    both_resets_pulse();
+    sink_mode = SINK_READY;
+    base = result_regions_done;
+    write_settings(record);
+    apb_expect(STATUS, 32'd0);
+
+    // BACK TO BACK
+    // Two box regions streamed without a gap, so BUSY stays 1 from the first
+    // into the second. STATUS and REGIONS are read in turn throughout, and
+    // DONE is cleared once the first region has been seen counted. DONE and
+    // REGIONS change in one clock, so no read may show one ahead of the other.
+    id = source_region_id;
+    queue_region(record);
+    queue_region(record);
+    source_hold = 1'b0;
+    cleared = 1'b0;
+    clear_time = 0.0;
+    evidence = 0;
+    reads = 0;
+    boundary_reads = 0;
+    regions = 32'd0;
+    for (int poll = 0; poll < 500 && regions != 32'd2; poll++) begin
+      apb_read(STATUS, status);
+      taken = result_regions_done - base;
+      done_events(id, taken, cleared, clear_time, times, done_values, count_values);
+
+      if (status[31:11] != 21'd0 || status[9:4] != 6'd0) begin
+        error($sformatf("STATUS reads %h between back-to-back regions", status));
+      end
+      expected = held_over(apb_setup_time, apb_done_time, times, done_values);
+      if (expected >= 0 && status[10] != expected[0]) begin
+        error($sformatf("STATUS reads %h with %0d of 2 regions taken, expected DONE %0d", status, taken, expected));
+      end
+      if (status[10] == 1'b0 && evidence > (cleared ? 1 : 0)) begin
+        error($sformatf("STATUS reads %h after REGIONS read %0d", status, evidence));
+      end else if (status[10] == 1'b1 && evidence < (cleared ? 2 : 1)) begin
+        evidence = cleared ? 2 : 1;
+      end
+
+      // From the second region's first beat to its level 5 beat, one region
+      // or the other is always between its first written beat and its end.
+      if (source_started_id > id && region_start_time[(id + 1) % MAX_REGIONS] <= apb_setup_time && taken < 2) begin
+        reads++;
+        if (status[0] != 1'b1) begin
+          error($sformatf("STATUS reads %h while back-to-back regions run", status));
+        end
+        if (status[0] == 1'b1 && status[10] == 1'b1 && !cleared) begin
+          boundary_reads++;
+        end
+      end
+
+      apb_read(REGIONS, regions);
+      taken = result_regions_done - base;
+      done_events(id, taken, cleared, clear_time, times, done_values, count_values);
+      expected = held_over(apb_setup_time, apb_done_time, times, count_values);
+      if (regions > 32'd2 || (expected >= 0 && regions != expected)) begin
+        error($sformatf("REGIONS reads %0d with %0d of 2 regions taken, expected %0d", regions, taken, expected));
+      end
+      if (regions < evidence) begin
+        error($sformatf("REGIONS reads %0d after STATUS showed region %0d counted", regions, evidence));
+      end else begin
+        evidence = int'(regions);
+      end
+
+      if (!cleared && status[10] == 1'b1 && regions == 32'd1) begin
+        apb_write(STATUS, 32'h0000_0400);
+        clear_time = apb_done_time;
+        cleared = 1'b1;
+        if (result_regions_done - base > 1) begin
+          abort_run("the second region was counted before DONE of the first was cleared");
+        end
+      end
+    end
+    if (regions != 32'd2) begin
+      error($sformatf("REGIONS reads %0d after polling both regions", regions));
+    end
+    if (!cleared) begin
+      error("DONE was never read as 1 with the first region counted");
+    end
+    if (boundary_reads == 0) begin
+      error("no read showed BUSY and DONE both set between the regions");
+    end
+    $display("done: %0d STATUS reads while back-to-back regions ran, %0d with BUSY and the first region's DONE",
+             reads, boundary_reads);
+    wait_idle();
+    apb_expect(STATUS, 32'h0000_0400);
+    apb_expect(REGIONS, 32'd2);
+
+    // WRITES THAT LEAVE DONE
+    apb_write(STATUS, 32'd0);
+    apb_expect(STATUS, 32'h0000_0400);
+    apb_write(STATUS, 32'h0000_0300);
+    apb_expect(STATUS, 32'h0000_0400);
+    apb_write(STATUS, 32'hFFFF_FBFF);
+    apb_expect(STATUS, 32'h0000_0400);
+
+    // WRITE 1 TO CLEAR
+    apb_write(STATUS, 32'h0000_0400);
+    apb_expect(STATUS, 32'd0);
+    apb_write(STATUS, 32'h0000_0400);
+    apb_expect(STATUS, 32'd0);
+
+    // ONE FLAG CLEARED BESIDE ANOTHER
+    queue_region(record, LAST_MISSING);
+    wait_idle();
+    apb_expect(STATUS, 32'h0000_0600);
+    apb_write(STATUS, 32'h0000_0200);
+    apb_expect(STATUS, 32'h0000_0400);
+    queue_region(record, LAST_MISSING);
+    wait_idle();
+    apb_expect(STATUS, 32'h0000_0600);
+    apb_write(STATUS, 32'h0000_0400);
+    apb_expect(STATUS, 32'h0000_0200);
+    apb_write(STATUS, 32'h0000_0200);
+    apb_expect(STATUS, 32'd0);
+    apb_expect(REGIONS, 32'd4);
+
+    // MEETING CLOCK
+    // Every trial starts its access at a pclk edge of one phase, so the access
+    // reaches the core in the same clock of each. REGIONS reads at growing
+    // offsets find the first offset at which the read misses the count. A read
+    // in the clock that counts returns the count from before it, so at that
+    // offset the access falls in the counting clock.
+    phase = 0.0;
+    for (int edges = 0; edges < PHASE_SEARCH && phase == 0.0; edges++) begin
+      @(posedge pclk);
+      if ($realtime - clk_rise_time > 0.3 * clk_period_ns && $realtime - clk_rise_time < 0.6 * clk_period_ns) begin
+        phase = $realtime - clk_rise_time;
+      end
+    end
+    if (phase == 0.0) begin
+      abort_run("no pclk edge away from the clk edges");
+    end
+    meeting = -1;
+    for (int offset = 0; offset < DONE_OFFSETS && meeting < 0; offset++) begin
+      count = result_regions_done - base;
+      done_trial(record, TRIAL_REGIONS, offset, phase, result);
+      if (result == count) begin
+        meeting = offset;
+      end else if (result != count + 1) begin
+        error($sformatf("offset %0d: REGIONS reads %0d, expected %0d or %0d", offset, result, count, count + 1));
+      end
+    end
+    if (meeting < DONE_WINDOW) begin
+      abort_run($sformatf("the REGIONS reads missed the count first at offset %0d", meeting));
+    end
+    done_meeting_offset = meeting;
+    $display("done: accesses from pclk edges %0.3f ns after clk meet the count at offset %0d", phase, meeting);
+
+    // SET AND CLEAR IN ONE CLOCK
+    // Around the meeting offset each offset is run three times: a REGIONS
+    // read, a STATUS read and a write of 1 to DONE. DONE must read as set
+    // exactly where REGIONS has counted, and the write must leave DONE set at
+    // the meeting offset and after it, and cleared before it.
+    for (int offset = meeting - DONE_WINDOW; offset <= meeting + DONE_WINDOW; offset++) begin
+      count = result_regions_done - base;
+      done_trial(record, TRIAL_REGIONS, offset, phase, result);
+      if (result != (offset < meeting ? count + 1 : count)) begin
+        error($sformatf("offset %0d: REGIONS reads %0d, expected %0d", offset, result,
+                        offset < meeting ? count + 1 : count));
+      end
+      done_trial(record, TRIAL_STATUS, offset, phase, status_result);
+      if ((status_result & ~32'h0000_0001) != (offset < meeting ? 32'h0000_0400 : 32'd0)) begin
+        error($sformatf("offset %0d: STATUS reads %h, expected DONE %0d", offset, status_result, offset < meeting));
+      end
+      done_trial(record, TRIAL_CLEAR, offset, phase, clear_result);
+      if (clear_result != (offset >= meeting ? 32'h0000_0400 : 32'd0)) begin
+        error($sformatf("offset %0d: STATUS reads %h after the write, expected DONE %0d", offset, clear_result,
+                        offset >= meeting));
+      end
+      mark = offset == meeting ? "meeting" : "";
+      $display("done: offset %0d  REGIONS %0d  STATUS %h  after the write %h  %s", offset, result, status_result,
+               clear_result, mark);
+    end
+
+    // RESETS
+    apb_expect(STATUS, 32'h0000_0400);
+    apb_reset_pulse();
+    apb_expect(STATUS, 32'h0000_0400);
+    core_reset_pulse(1'b0, 1'b0);
+    repeat (60) @(posedge clk);
+    expect_registers_cleared();
+  endtask
+
   // MAIN
   // +test takes one name or several joined by commas, run in turn, so that
   // the bench stays within twelve runs.
@@ -1648,6 +2008,7 @@ module mgu_tb;
         "framing": test_framing();
         "stalled_sink": test_stalled_sink();
         "random": test_random();
+        "done": test_done();
         default: abort_run({"unknown test '", test_name, "'"});
       endcase
 
diff --git a/tests/unit/control/top_smoke_tb.sv b/tests/unit/control/top_smoke_tb.sv
index 76ec024..7e77218 100644
--- a/tests/unit/control/top_smoke_tb.sv
+++ b/tests/unit/control/top_smoke_tb.sv
@@ -236,7 +236,7 @@ module top_smoke_tb;
     if (run > 0 && regions_received != run) fail($sformatf("%0d regions received, %0d run", regions_received, run));
 
     apb(1'b0, 12'h00C, 32'd0, value);
-    if (value !== 32'd0) fail($sformatf("STATUS %h at the end", value));
+    if (value !== 32'h0000_0400) fail($sformatf("STATUS %h at the end, expected DONE alone", value));
     apb(1'b0, 12'h010, 32'd0, value);
     if (value !== run) fail($sformatf("REGIONS %0d, expected %0d", value, run));
     apb(1'b0, 12'h014, 32'd0, value);
