// Unit testbench of mgu_filter_lane against whole outputs of the reference model.
`timescale 1ns/1ps
module tb_filter_lane;

  localparam MAX_RECORDS = 4000;
  localparam RECORD_LINES = 10;
  localparam LATENCY = 12;

  reg [63:0] lines [0:MAX_RECORDS * RECORD_LINES];
  reg        clk = 1'b0;
  reg        reset_n = 1'b0;
  reg        in_valid = 1'b0;
  reg [1:0]  in_row = 2'd0;
  reg        in_half = 1'b0;
  reg        in_half_next = 1'b0;
  reg [23:0] tap_odd = 24'd0;
  reg [23:0] tap_even = 24'd0;
  reg        kernel = 1'b0;
  reg [11:0] weight0 = 12'd0;
  reg [11:0] weight1 = 12'd0;
  reg [11:0] weight2 = 12'd0;
  reg [11:0] weight3 = 12'd0;
  wire       out_valid;
  wire [23:0] result;

  mgu_filter_lane dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_row       (in_row),
    .in_half      (in_half),
    .in_half_next (in_half_next),
    .tap_odd      (tap_odd),
    .tap_even     (tap_even),
    .kernel       (kernel),
    .weight0      (weight0),
    .weight1      (weight1),
    .weight2      (weight2),
    .weight3      (weight3),
    .out_valid    (out_valid),
    .result       (result)
  );

  always #0.5 clk = ~clk;

  // EXPECTED RESULTS IN ORDER
  reg [23:0] expected_value [$];
  integer    expected_record [$];
  integer    expected_cycle [$];
  integer    cycle = 0;
  integer    errors = 0;
  integer    checked = 0;
  integer    box_checked = 0;
  integer    kaiser_checked = 0;
  integer    gap_outputs = 0;

  task automatic next_cycle;
    integer record;
    integer due;
    reg [23:0] want;
    begin
      @(negedge clk);
      cycle = cycle + 1;
      if (expected_cycle.size() > 0 && expected_cycle[0] == cycle) begin
        want = expected_value.pop_front();
        record = expected_record.pop_front();
        due = expected_cycle.pop_front();
        if (!out_valid) begin
          errors = errors + 1;
          $display("FAIL cycle %0d: no result for record %0d", cycle, record);
        end else if (result !== want) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("FAIL record %0d kernel %0d: result=%06h expected=%06h", record, kernel, result, want);
        end
        checked = checked + 1;
        if (kernel)
          kaiser_checked = kaiser_checked + 1;
        else
          box_checked = box_checked + 1;
      end else if (out_valid !== 1'b0) begin
        errors = errors + 1;
        $display("FAIL cycle %0d: unexpected out_valid=%b", cycle, out_valid);
      end
    end
  endtask

  task automatic drain;
    integer limit;
    begin
      in_valid = 1'b0;
      limit = 0;
      while (expected_cycle.size() > 0 && limit < 2 * LATENCY) begin
        next_cycle();
        limit = limit + 1;
      end
      if (expected_cycle.size() > 0)
        $fatal(1, "FAIL %0d results never came", expected_cycle.size());
    end
  endtask

  // STIMULUS
  string     path;
  integer    count;
  integer    record;
  integer    tap;
  integer    taps;
  integer    gap;
  integer    gap_style;
  integer    had_gap;
  reg [63:0] settings;
  reg [63:0] current_settings;
  reg [63:0] line;

  initial begin
    for (record = 0; record <= MAX_RECORDS * RECORD_LINES; record = record + 1)
      lines[record] = {64{1'b1}};
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "FAIL no +vectors=FILE");
    $readmemh(path, lines);
    count = lines[0];
    if (lines[0] === {64{1'b1}} || count < 1 || count >= MAX_RECORDS || lines[count * RECORD_LINES] === {64{1'b1}})
      $fatal(1, "FAIL vector file %s is missing or short", path);

    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    current_settings = {64{1'b1}};
    gap_style = 0;

    for (record = 0; record < count; record = record + 1) begin
      settings = lines[1 + record * RECORD_LINES];

      // new settings only while the lane is empty
      if (settings !== current_settings) begin
        drain();
        kernel = settings[48];
        weight0 = settings[47:36];
        weight1 = settings[35:24];
        weight2 = settings[23:12];
        weight3 = settings[11:0];
        current_settings = settings;
        gap_style = $urandom_range(0, 2);
        repeat ($urandom_range(1, 4)) next_cycle();
      end

      taps = kernel ? 8 : 2;
      had_gap = 0;
      for (tap = 0; tap < taps; tap = tap + 1) begin
        gap = (gap_style == 0) ? 0 : $urandom_range(0, gap_style == 1 ? 1 : 4);
        if (gap > 0 && tap > 0)
          had_gap = 1;
        line = lines[3 + record * RECORD_LINES + tap];
        in_valid = 1'b0;

        // the next half is a don't care until the clock before the tap
        if (gap > 0) begin
          in_half_next = $urandom_range(0, 1);
          repeat (gap - 1) next_cycle();
          in_half_next = line[48];
          next_cycle();
        end

        in_valid = 1'b1;
        in_row = line[50:49];
        in_half = line[48];
        tap_odd = line[47:24];
        tap_even = line[23:0];
        if (tap + 1 < taps)
          in_half_next = lines[4 + record * RECORD_LINES + tap][48];
        else if (record + 1 < count)
          in_half_next = lines[3 + (record + 1) * RECORD_LINES][48];
        next_cycle();
      end
      in_valid = 1'b0;
      expected_value.push_back(lines[2 + record * RECORD_LINES][23:0]);
      expected_record.push_back(record);
      expected_cycle.push_back(cycle - 1 + LATENCY);
      gap_outputs = gap_outputs + had_gap;

      // synchronous reset in mid-traffic, then the same settings again
      if (record == count / 2) begin
        reset_n = 1'b0;
        expected_value.delete();
        expected_record.delete();
        expected_cycle.delete();
        repeat (2) next_cycle();
        reset_n = 1'b1;
        repeat (LATENCY + 2) next_cycle();
      end
    end
    drain();

    if (errors > 0 || checked < count - 1)
      $fatal(1, "FAIL %0d errors in %0d checked outputs", errors, checked);
    $display("PASS mgu_filter_lane: %0d outputs checked (%0d box, %0d Kaiser, %0d with gaps between taps)",
             checked, box_checked, kaiser_checked, gap_outputs);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    $fatal(1, "FAIL watchdog");
  end

endmodule
