// Smoke test of the whole MGU: one region of each format and kernel, results compared beat by beat.
`timescale 1ps/1ps
module top_smoke_tb;

  localparam RECORD = 685;
  localparam MAX_LINES = 1 + 64 * RECORD;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        src_valid = 1'b0;
  logic [63:0] src_data = '0;
  logic        src_last = 1'b0;
  logic        res_ready = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire         src_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire  [2:0]  res_level;
  wire         res_last;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  wire  [16:0] scan_out;

  mgu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .src_data    (src_data),
    .src_last    (src_last),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_level   (res_level),
    .res_last    (res_last),
    .apb_psel    (psel),
    .apb_penable (penable),
    .apb_pwrite  (pwrite),
    .apb_paddr   (paddr),
    .apb_pwdata  (pwdata),
    .apb_prdata  (prdata),
    .apb_pready  (pready),
    .apb_pslverr (pslverr),
    .scan_en     (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out)
  );

  always #471 clk = ~clk;
  always #2500 pclk = ~pclk;

  logic [63:0] lines [0:MAX_LINES];
  string cases_file;
  int errors = 0;
  int cycle = 0;
  bit random_ready = 1'b0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors < 12) $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data);
    int waited = 0;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    do begin
      @(posedge pclk);
      if (++waited > 100) $fatal(1, "TEST FAIL: APB hangs");
    end while (!pready);
    read_data = prdata;
    if (pslverr) fail($sformatf("pslverr at %h", address));
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // RESULT MONITOR
  int expected_base;
  int expected_bases [$];
  int received;
  int regions_received = 0;
  int last_level4_cycle;
  int level5_cycle;
  int first_source_cycle;
  int last_result_cycle;

  always @(posedge clk) begin
    if (rst_n && !res_valid && (res_data !== '0 || res_level !== '0 || res_last !== 1'b0)) fail("result port not 0 while idle");
    if (res_valid && res_ready) begin
      logic [63:0] expected;
      int index;
      index = received;
      expected = lines[expected_base + 514 + index];
      if (res_data !== expected) fail($sformatf("beat %0d: %h, expected %h", index, res_data, expected));
      if (res_level !== (index < 128 ? 1 : index < 160 ? 2 : index < 168 ? 3 : index < 170 ? 4 : 5)) fail($sformatf("beat %0d: level %0d", index, res_level));
      if (res_last !== (index == 127 || index == 159 || index == 167 || index == 169 || index == 170)) fail($sformatf("beat %0d: last %b", index, res_last));
      if (index == 169) last_level4_cycle = cycle;
      if (index == 170) level5_cycle = cycle;
      last_result_cycle = cycle;
      if (index == 170 && expected_bases.size() > 0) begin
        expected_base <= expected_bases.pop_front();
        received <= 0;
      end else begin
        received <= received + 1;
      end
      if (index == 170) regions_received <= regions_received + 1;
    end
    if (random_ready) res_ready <= ($urandom % 3) != 0;
  end

  // REGIONS
  initial begin
    int regions;
    int done [0:7];
    logic [31:0] value;
    int run = 0;

    if (!$value$plusargs("cases=%s", cases_file)) $fatal(1, "TEST FAIL: no +cases= file");
    random_ready = $test$plusargs("random_ready");
    for (int i = 0; i <= MAX_LINES; i++) lines[i] = 'x;
    $readmemh(cases_file, lines);
    regions = int'(lines[0]);
    if (regions < 1 || regions > 64 || $isunknown(lines[regions * RECORD])) $fatal(1, "TEST FAIL: %s not loaded", cases_file);
    for (int i = 0; i < 8; i++) done[i] = 0;

    #20000;
    rst_n = 1'b1;
    presetn = 1'b1;
    res_ready = 1'b1;

    // Back to back: every record, the next CTRL written once the previous
    // region's 512th beat is taken, so that it applies to the next region.
    if ($test$plusargs("back_to_back")) begin
      received = 0;
      for (int r = 0; r < regions; r++) begin
        int base;
        int sent;
        base = 1 + r * RECORD;
        apb(1'b1, 12'h004, lines[base][63:32], value);
        apb(1'b1, 12'h008, lines[base + 1][31:0], value);
        apb(1'b1, 12'h000, lines[base][31:0], value);
        if (r == 0) expected_base = base;
        else expected_bases.push_back(base);
        sent = 0;
        @(posedge clk);
        #1;
        while (sent < 512) begin
          src_valid = 1'b1;
          src_data = lines[base + 2 + sent];
          src_last = sent == 511;
          @(posedge clk);
          if (src_ready) sent++;
          #1;
        end
        src_valid = 1'b0;
        src_last = 1'b0;
      end
      fork
        wait (regions_received == regions);
        begin
          repeat (200000) @(posedge clk);
          fail("results time-out");
        end
      join_any
      disable fork;
      run = regions;
      $display("back to back: %0d regions", regions);
    end

    for (int r = 0; r < regions && !$test$plusargs("back_to_back"); r++) begin
      int base;
      int combination;
      int sent;
      base = 1 + r * RECORD;
      combination = int'(lines[base][3:1]);
      if (done[combination] != 0) continue;
      done[combination] = 1;

      apb(1'b1, 12'h004, lines[base][63:32], value);
      apb(1'b1, 12'h008, lines[base + 1][31:0], value);
      apb(1'b1, 12'h000, lines[base][31:0], value);
      expected_base = base;
      received = 0;

      // Source beats, valid held high
      sent = 0;
      @(posedge clk);
      #1;
      while (sent < 512) begin
        src_valid = 1'b1;
        src_data = lines[base + 2 + sent];
        src_last = sent == 511;
        @(posedge clk);
        if (src_ready) begin
          if (sent == 0) first_source_cycle = cycle;
          sent++;
        end
        #1;
      end
      src_valid = 1'b0;
      src_data = '0;
      src_last = 1'b0;

      fork
        wait (received == 171);
        begin
          repeat (20000) @(posedge clk);
          fail("results time-out");
        end
      join_any
      disable fork;
      $display("format %0d kernel %0d: %0d clocks, level 4 last beat to level 5 beat %0d clocks",
               combination % 4, combination / 4, last_result_cycle - first_source_cycle + 1, level5_cycle - last_level4_cycle);
      run++;
      if (errors != 0) break;
    end
    if (run > 0 && regions_received != run) fail($sformatf("%0d regions received, %0d run", regions_received, run));

    apb(1'b0, 12'h00C, 32'd0, value);
    if (value !== 32'd0) fail($sformatf("STATUS %h at the end", value));
    apb(1'b0, 12'h010, 32'd0, value);
    if (value !== run) fail($sformatf("REGIONS %0d, expected %0d", value, run));
    apb(1'b0, 12'h014, 32'd0, value);
    if (!random_ready && value !== 0) fail($sformatf("STALLS %0d with res_ready high", value));
    $display("smoke: %0d regions, %0d errors", run, errors);
    if (run == 0) fail("no region run");
    if (errors == 0) $display("TEST PASS");
    else $fatal(1, "TEST FAIL");
    $finish;
  end

endmodule
