// Read issue against the read order of the specification, with a behavioural pipeline around it.
module read_issue_tb;

  localparam LATENCY = 34;
  localparam REGIONS = 4;
  localparam MAX_READS = 4096;

  logic       clk = 1'b0;
  logic       reset_n = 1'b0;
  logic       kernel = 1'b0;
  logic       region_started = 1'b0;
  logic       region_written = 1'b0;
  logic [5:0] source_rows = '0;
  logic       row_written = 1'b0;
  logic [2:0] row_level = '0;
  logic [1:0] credit_return = '0;
  logic       source_write = 1'b0;
  logic       source_parity = 1'b0;
  logic       writeback_write = 1'b0;
  logic       writeback_buffer = 1'b0;
  logic       writeback_parity = 1'b0;
  wire        settings_load;
  wire        buffer_free;
  wire        read_valid;
  wire        read_buffer;
  wire        read_parity;
  wire [7:0]  read_word_odd;
  wire [7:0]  read_word_even;
  wire [1:0]  read_row;
  wire        read_half;
  wire [2:0]  level;
  wire        stall;

  mgu_read_issue dut (
    .clk                (clk),
    .reset_n            (reset_n),
    .kernel             (kernel),
    .settings_load      (settings_load),
    .region_started     (region_started),
    .region_written     (region_written),
    .buffer_free        (buffer_free),
    .source_rows        (source_rows),
    .row_written        (row_written),
    .row_level          (row_level),
    .credit_return      (credit_return),
    .source_write       (source_write),
    .source_parity      (source_parity),
    .writeback_write    (writeback_write),
    .writeback_buffer   (writeback_buffer),
    .writeback_parity   (writeback_parity),
    .read_valid         (read_valid),
    .read_buffer        (read_buffer),
    .read_parity        (read_parity),
    .read_word_odd      (read_word_odd),
    .read_word_even     (read_word_even),
    .read_row           (read_row),
    .read_half          (read_half),
    .level              (level),
    .stall              (stall)
  );

  always #5 clk = ~clk;

  // EXPECTED ORDER
  logic [39:0] order [0:MAX_READS];
  int order_size;
  int box_reads;
  string order_file;

  initial begin
    if (!$value$plusargs("order=%s", order_file)) $fatal(1, "no +order= file");
    for (int i = 0; i <= MAX_READS; i++) order[i] = '1;
    $readmemh(order_file, order);
    order_size = int'(order[0]);
    if (order_size != 3410 || order[order_size] === '1 || order[order_size] === 'x) $fatal(1, "read order file %s not loaded", order_file);
    box_reads = 0;
    for (int i = 1; i <= order_size; i++) if (order[i][39:36] == 0) box_reads++;
  end

  // BEHAVIOURAL PIPELINE STATE
  int errors = 0;
  int cycle = 0;
  int region = 0;
  int index = 0;
  int beats = 0;
  int regions_loaded = 0;
  int regions_sourced = 0;
  int rows_seen [0:5];
  int out_x [1:5];
  int out_y [1:5];
  int outstanding = 0;
  int stalls = 0;
  int conflicts_held = 0;
  int region_start_cycle;
  int region_cycles [0:REGIONS-1];
  bit source_free = 1'b1;
  bit written_before_load = 1'b1;
  bit started_before_load = 1'b0;
  int writeback_due [$];
  int writeback_info [$];
  int credit_due [$];

  task automatic fail(input string text);
    errors++;
    if (errors < 10) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic int size_of(input int n);
    return 32 >> n;
  endfunction

  initial begin
    for (int n = 0; n <= 5; n++) rows_seen[n] = 0;
    for (int n = 1; n <= 5; n++) begin
      out_x[n] = 0;
      out_y[n] = 0;
    end
    repeat (3) @(posedge clk);
    #1 reset_n = 1'b1;

    while (region < REGIONS && cycle < 40000) begin
      // CHECKS BEFORE THE EDGE
      #3;
      if (settings_load) begin
        if (!written_before_load) fail("settings loaded before the previous region was written");
        if (!started_before_load) fail("settings loaded before the first beat");
        kernel = region[0];
        written_before_load = 1'b0;
        started_before_load = 1'b0;
        region_start_cycle = cycle;
        regions_loaded++;
      end
      if (read_valid) begin
        logic [39:0] expected;
        logic [39:0] seen;
        int n;
        int entry;
        entry = (kernel ? box_reads : 0) + 1 + index;
        expected = order[entry];
        seen = {3'd0, kernel, 1'b0, level, 3'd0, read_buffer, 3'd0, read_parity, read_word_odd, read_word_even, 2'd0, read_row, 3'd0, read_half};
        if (seen !== expected) fail($sformatf("read %0d of region %0d: %h, expected %h", index, region, seen, expected));
        if (source_write && read_buffer == 1'b0 && source_parity == read_parity) fail("read over a source write");
        if (writeback_write && writeback_buffer == read_buffer && writeback_parity == read_parity) fail("read over a write-back");
        n = int'(level);
        rows_seen[0] = int'(source_rows);
        if (read_row == 0 && read_half == 0) begin
          int needed;
          needed = kernel ? ((2 * out_y[n] + 2 < 2 * size_of(n)) ? 2 * out_y[n] + 3 : 2 * size_of(n)) : 2 * out_y[n] + 2;
          if (rows_seen[n - 1] < needed) fail($sformatf("level %0d output (%0d, %0d) read with %0d rows written", n, out_x[n], out_y[n], rows_seen[n - 1]));
          outstanding++;
          if (outstanding > 20) fail("more than 20 credits in use");
          credit_due.push_back(cycle + 36 + $urandom % (region[1] ? 60 : 4));
        end
        if ((kernel && read_row == 3 && read_half == 1) || (!kernel && read_row == 1)) begin
          writeback_due.push_back(cycle + LATENCY);
          writeback_info.push_back(n * 256 + out_y[n] * 16 + out_x[n]);
          if (out_x[n] == size_of(n) - 1) begin
            out_x[n] = 0;
            out_y[n] = (out_y[n] == size_of(n) - 1) ? 0 : out_y[n] + 1;
          end else begin
            out_x[n]++;
          end
        end
        index++;
      end else if (dut.active_q && (!dut.first_tap || (dut.rows_ready && dut.credit_ready))) begin
        conflicts_held++;
      end
      if (stall) stalls++;
      if (buffer_free) begin
        if (index != (kernel ? 2728 : 682)) fail("buffer A released before level 5 was read");
        source_free = 1'b1;
      end

      @(posedge clk);
      cycle++;
      #1;

      // SCOREBOARD EVENTS, VISIBLE FROM THIS CLOCK
      if (row_written) rows_seen[row_level]++;
      if (region_written) begin
        written_before_load = 1'b1;
        region_cycles[region] = cycle - region_start_cycle;
        region++;
        index = 0;
        for (int n = 1; n <= 5; n++) rows_seen[n] = 0;
      end
      if (region_started) started_before_load = 1'b1;
      if (settings_load) for (int n = 1; n <= 5; n++) rows_seen[n] = 0;

      // SOURCE WRITES
      // Beats come with random gaps, and the next region waits for buffer A.
      // The row count follows the write by one clock, as the writer's register does.
      if (source_write) source_rows = (beats == 0) ? 6'd32 : 6'(beats / 16);
      region_started = 1'b0;
      source_write = 1'b0;
      if (source_free && (regions_sourced < REGIONS || beats > 0) && ($urandom % 3) != 0) begin
        source_write = 1'b1;
        source_parity = beats[4];
        region_started = beats == 0;
        if (beats == 0) regions_sourced++;
        beats++;
        if (beats == 512) begin
          beats = 0;
          source_free = 1'b0;
        end
      end

      // WRITE-BACK EVENTS
      row_written = 1'b0;
      region_written = 1'b0;
      writeback_write = 1'b0;
      if (writeback_due.size() > 0 && writeback_due[0] <= cycle) begin
        int info;
        int n;
        void'(writeback_due.pop_front());
        info = writeback_info.pop_front();
        n = info / 256;
        writeback_write = 1'b1;
        writeback_buffer = n[0];
        writeback_parity = info[4];
        row_level = n[2:0];
        row_written = (info % 16) == size_of(n) - 1;
        region_written = n == 5;
      end

      // CREDIT RETURN
      credit_return = 2'd0;
      while (credit_due.size() > 0 && credit_due[0] <= cycle && credit_return < 2) begin
        void'(credit_due.pop_front());
        credit_return++;
        outstanding--;
      end
    end

    if (region < REGIONS) fail("time-out");
    for (int r = 0; r < REGIONS; r++) $display("region %0d (%s): %0d clocks from settings load to level 5 written", r, r[0] ? "Kaiser" : "box", region_cycles[r]);
    $display("read issue: %0d stall clocks, %0d clocks held by a write, %0d errors", stalls, conflicts_held, errors);
    if (stalls == 0) fail("no credit stall seen");
    if (errors == 0) $display("TEST PASS");
    else $fatal(1, "TEST FAIL");
    $finish;
  end

endmodule
