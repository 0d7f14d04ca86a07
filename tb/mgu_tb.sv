`timescale 1ns/1ps

module mgu_tb;

  // BENCH CONSTANTS
  localparam real PCLK_PERIOD_NS = 5.0;
  localparam real PCLK_START_NS = 2.713;       // odd phase against clk
  localparam real RESET_NS = 10.0;             // minimum length of either reset
  localparam int RECORD_LINES = 685;
  localparam int MAX_RECORDS = 64;
  localparam int CASE_WORDS = 1 + MAX_RECORDS * RECORD_LINES;
  localparam int REGION_BEATS = 512;
  localparam int RESULT_BEATS = 171;
  localparam int RESULT_OFFSET = 514;
  localparam int MAX_REGIONS = 1024;
  localparam int LATENCY_LIMIT = 44;
  localparam int APB_TIMEOUT = 200;            // pclk cycles in one access phase
  localparam int PROGRESS_TIMEOUT = 20000;     // clk cycles without any transfer
  localparam int SINK_HOLD_CLOCKS = 3000;
  localparam real RUN_LIMIT_NS = 1000000.0;
  localparam logic [63:0] UNLOADED = 64'hDEAD_BEEF_0BAD_F00D;

  // K of the relation t5 - t4 = L + K: the reads of one output
  localparam int KBOX = 2;
  localparam int KKAISER = 8;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] WEIGHTS01 = 12'h004;
  localparam logic [11:0] WEIGHTS23 = 12'h008;
  localparam logic [11:0] STATUS = 12'h00C;
  localparam logic [11:0] REGIONS = 12'h010;
  localparam logic [11:0] STALLS = 12'h014;

  // SOURCE LAST PATTERNS
  localparam int LAST_NORMAL = 0;
  localparam int LAST_EARLY_AND_FINAL = 1;
  localparam int LAST_EARLY_ONLY = 2;
  localparam int LAST_MISSING = 3;
  localparam int LAST_ON_FIRST = 4;

  // SINK MODES
  localparam int SINK_READY = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_DROP_AFTER = 2;
  localparam int SINK_BURSTS = 3;

  // CLOCKS AND RESETS
  real clk_period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  int unsigned cycle = 0;
  bit          reset_seen = 1'b0;              // outputs are judged only after the first reset

  // PORTS
  logic        src_valid = 1'b0;
  logic        src_ready;
  logic [63:0] src_data = 64'd0;
  logic        src_last = 1'b0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic [2:0]  res_level;
  logic        res_last;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [16:0] scan_out;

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
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out)
  );

  // ERRORS AND END OF RUN
  string test_name = "";
  string cases_dir = "tests/cases";
  int errors = 0;

  int printed = 0;
  int region_mismatches = 0;

  function automatic void error(string message);
    errors++;
    if (printed < 100) begin
      printed++;
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    end
  endfunction

  // A wrong region often fails on every beat, so only its first few are printed.
  function automatic void mismatch(string message);
    region_mismatches++;
    if (region_mismatches <= 4) begin
      error(message);
    end else begin
      errors++;
    end
  endfunction

  // The calling process stops here, because $finish only ends the run once
  // every process has yielded.
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish(0);
    forever #1000;
  endtask

  task automatic abort_run(string message);
    error(message);
    finish_run();
  endtask

  // RANDOM NUMBERS
  // A bench-owned generator keeps every run repeatable from its seed alone.
  int unsigned random_state = 32'h1234_5679;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 0.943;
    end
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(PCLK_START_NS);
    forever begin
      #(PCLK_PERIOD_NS / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // TEST CASES
  logic [63:0] cases [0:CASE_WORDS-1];
  int record_count = 0;

  function automatic int record_base(int record);
    return 1 + record * RECORD_LINES;
  endfunction

  function automatic logic [31:0] record_ctrl(int record);
    return cases[record_base(record)][31:0];
  endfunction

  function automatic logic [31:0] record_weights01(int record);
    return cases[record_base(record)][63:32];
  endfunction

  function automatic logic [31:0] record_weights23(int record);
    return cases[record_base(record) + 1][31:0];
  endfunction

  function automatic int record_kernel(int record);
    return int'(record_ctrl(record)[3]);
  endfunction

  function automatic bit same_settings(int first, int second);
    return cases[record_base(first)] == cases[record_base(second)]
        && cases[record_base(first) + 1][31:0] == cases[record_base(second) + 1][31:0];
  endfunction

  task automatic load_cases(string name);
    string path;
    string line;
    int handle;
    int base;
    int words;
    int line_number;
    int hex_digits;
    logic [63:0] word;

    path = {cases_dir, "/", name};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      abort_run({"cannot open ", path});
    end

    for (int i = 0; i < CASE_WORDS; i++) begin
      cases[i] = UNLOADED;
    end
    $readmemh(path, cases);

    // Read the file again line by line, because $readmemh passes over a
    // malformed line without a message.
    words = 0;
    line_number = 0;
    while ($fgets(line, handle) != 0) begin
      line_number++;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//")) begin
        continue;
      end
      hex_digits = 0;
      for (int i = 0; i < line.len(); i++) begin
        if ((line[i] >= "0" && line[i] <= "9") || (line[i] >= "a" && line[i] <= "f")
            || (line[i] >= "A" && line[i] <= "F")) begin
          hex_digits++;
        end
      end
      if (line.len() != 16 || hex_digits != 16 || $sscanf(line, "%h", word) != 1) begin
        abort_run($sformatf("%s line %0d is not a 64-bit hex word: '%s'", path, line_number, line));
      end
      if (words >= CASE_WORDS || cases[words] != word) begin
        abort_run($sformatf("%s line %0d was not loaded as written", path, line_number));
      end
      words++;
    end
    $fclose(handle);

    if (cases[0] == UNLOADED || cases[0] == 64'd0 || cases[0] > 64'(MAX_RECORDS)) begin
      abort_run($sformatf("%s: bad region count %h", path, cases[0]));
    end
    record_count = int'(cases[0]);
    if (cases[record_base(record_count) - 1] == UNLOADED) begin
      abort_run($sformatf("%s: shorter than %0d records", path, record_count));
    end
    if (words != record_base(record_count)) begin
      abort_run($sformatf("%s: %0d words for %0d records", path, words, record_count));
    end

    for (int record = 0; record < record_count; record++) begin
      base = record_base(record);
      if (cases[base][0] != 1'b1 || cases[base][31:4] != 28'd0) begin
        abort_run($sformatf("%s: record %0d has CTRL %h", path, record, cases[base][31:0]));
      end
      if (cases[base + RESULT_OFFSET + RESULT_BEATS - 1][63:32] != 32'd0) begin
        abort_run($sformatf("%s: record %0d has a level 5 beat with an upper texel", path, record));
      end
    end
    $display("loaded %s: %0d regions", path, record_count);
  endtask

  // Records of one kernel, or every record when the file has none of it.
  function automatic int pick_record(int kernel, int index);
    int candidates [$];
    for (int record = 0; record < record_count; record++) begin
      if (record_kernel(record) == kernel) begin
        candidates.push_back(record);
      end
    end
    if (candidates.size() == 0) begin
      return index % record_count;
    end
    return candidates[index % candidates.size()];
  endfunction

  // RESULT BEAT LAYOUT
  function automatic logic [2:0] beat_level(int beat);
    if (beat < 128) return 3'd1;
    if (beat < 160) return 3'd2;
    if (beat < 168) return 3'd3;
    if (beat < 170) return 3'd4;
    return 3'd5;
  endfunction

  function automatic logic beat_last(int beat);
    return beat == 127 || beat == 159 || beat == 167 || beat == 169 || beat == 170;
  endfunction

  // SOURCE DRIVER
  logic [63:0] source_data_queue [$];
  logic        source_last_queue [$];
  bit          source_hold = 1'b1;             // test keeps src_valid low
  int          source_valid_percent = 100;
  bit          source_random_modes = 1'b0;
  bit          source_must_wait = 1'b0;        // CTRL.ENABLE known to be 0
  bit          source_pause = 1'b0;            // hold the source after a region's first beat
  int          source_region_beat = 0;
  int          source_region_id = 0;
  int          source_regions_done = 0;
  int          source_started_id = -1;         // last region whose first beat was taken
  int unsigned last_progress_cycle = 0;

  int unsigned region_start_cycle [0:MAX_REGIONS-1];
  realtime     region_start_time [0:MAX_REGIONS-1];
  int unsigned region_level4_cycle [0:MAX_REGIONS-1];
  int unsigned region_level5_cycle [0:MAX_REGIONS-1];
  int unsigned region_end_cycle [0:MAX_REGIONS-1];
  int          region_record [0:MAX_REGIONS-1];
  bit          region_sink_steady [0:MAX_REGIONS-1];

  function automatic bit source_valid_choice();
    int beat;
    if (!source_random_modes) begin
      return random_percent(source_valid_percent);
    end

    // Around the region boundary alternate between a solid run and gaps.
    beat = source_region_beat;
    if (beat >= REGION_BEATS - 3 || beat < 3) begin
      case (source_region_id % 3)
        0: return 1'b1;
        1: return (cycle % 2) == 0;
        default: return random_percent(50);
      endcase
    end
    return random_percent(source_valid_percent);
  endfunction

  always @(posedge clk) begin
    if (src_valid && src_ready && reset_seen) begin
      last_progress_cycle = cycle;
      if (!rst_n) begin
        error("source beat accepted while rst_n is low");
      end else if (source_must_wait) begin
        error("source beat accepted while CTRL.ENABLE is 0");
      end
      if (source_data_queue.size() == 0) begin
        error("source beat accepted with nothing queued");
      end else begin
        void'(source_data_queue.pop_front());
        void'(source_last_queue.pop_front());
      end
      if (source_region_beat == 0) begin
        region_start_cycle[source_region_id % MAX_REGIONS] = cycle;
        region_start_time[source_region_id % MAX_REGIONS] = $realtime;
        source_started_id = source_region_id;
        if (source_pause) begin
          source_hold = 1'b1;
        end
      end
      source_region_beat++;
      if (source_region_beat == REGION_BEATS) begin
        source_region_beat = 0;
        source_region_id++;
        source_regions_done++;
      end
    end

    if (reset_seen && src_ready && (source_must_wait || !rst_n)) begin
      error($sformatf("src_ready high while %s", rst_n ? "CTRL.ENABLE is 0" : "rst_n is low"));
    end

    // A reset may have replaced the queue under an offered beat, so the held
    // beat is driven again from the queue.
    if (src_valid && !src_ready && source_data_queue.size() != 0) begin
      src_data <= source_data_queue[0];
      src_last <= source_last_queue[0];
    end else if (source_data_queue.size() != 0 && !source_hold && source_valid_choice()) begin
      src_valid <= 1'b1;
      src_data <= source_data_queue[0];
      src_last <= source_last_queue[0];
    end else begin
      src_valid <= 1'b0;
      src_data <= {next_random(), next_random()};
      src_last <= next_random() % 2 == 0;
    end
  end

  // RESULT SINK AND CHECKER
  int          expect_first [$];               // record of each queued region
  int          expect_second [$];              // other allowed record, or -1
  int          result_beat = 0;
  int          result_region_id = 0;
  int          result_regions_done = 0;
  int          finished_regions [$];
  bit          first_matches = 1'b1;
  bit          second_matches = 1'b0;
  int          race_first_count = 0;
  int          race_second_count = 0;
  int          sink_mode = SINK_READY;
  int          sink_percent = 50;
  bit          sink_random_modes = 1'b0;
  int          sink_burst_left = 0;
  int          sink_hold_region = -1;          // region whose beat is refused
  int          sink_hold_beat = 0;
  bit          sink_steady = 1'b1;             // res_ready high since level 4 began
  logic        held_valid = 1'b0;
  logic [67:0] held_beat = 68'd0;

  function automatic bit beat_matches(int record, int beat);
    return res_data == cases[record_base(record) + RESULT_OFFSET + beat]
        && res_level == beat_level(beat)
        && res_last == beat_last(beat);
  endfunction

  function automatic string beat_text(int record, int beat);
    return $sformatf("data %h level %0d last %0d",
                     cases[record_base(record) + RESULT_OFFSET + beat], beat_level(beat), beat_last(beat));
  endfunction

  task automatic take_result();
    int first;
    int second;
    int id;

    last_progress_cycle = cycle;
    if (expect_first.size() == 0) begin
      error($sformatf("unexpected result beat: data %h level %0d last %0d", res_data, res_level, res_last));
      return;
    end
    first = expect_first[0];
    second = expect_second[0];
    id = result_region_id % MAX_REGIONS;

    if (result_beat == 0) begin
      region_mismatches = 0;
      first_matches = 1'b1;
      second_matches = second >= 0;
    end
    if (first_matches && !beat_matches(first, result_beat)) begin
      first_matches = 1'b0;
      if (second < 0) begin
        mismatch($sformatf("region %0d (record %0d) beat %0d: expected %s, seen data %h level %0d last %0d",
                           result_region_id, first, result_beat, beat_text(first, result_beat),
                           res_data, res_level, res_last));
        first_matches = 1'b1;
      end
    end
    if (second_matches && !beat_matches(second, result_beat)) begin
      second_matches = 1'b0;
    end
    if (second >= 0 && !first_matches && !second_matches) begin
      mismatch({$sformatf("region %0d beat %0d matches neither record %0d (%s) ", result_region_id, result_beat,
                          first, beat_text(first, result_beat)),
                $sformatf("nor record %0d (%s): seen data %h level %0d last %0d", second,
                          beat_text(second, result_beat), res_data, res_level, res_last)});
      second = -1;
      expect_second[0] = -1;
      first_matches = 1'b1;
    end

    if (result_beat == RESULT_BEATS - 4) begin
      sink_steady = 1'b1;
    end
    if (result_beat == RESULT_BEATS - 2) begin
      region_level4_cycle[id] = cycle;
    end
    if (result_beat == RESULT_BEATS - 1) begin
      region_level5_cycle[id] = cycle;
      region_end_cycle[id] = cycle;
      region_record[id] = first;
      region_sink_steady[id] = sink_steady;
      if (second >= 0) begin
        if (second_matches && !first_matches) begin
          race_second_count++;
        end else begin
          race_first_count++;
        end
      end
      void'(expect_first.pop_front());
      void'(expect_second.pop_front());
      finished_regions.push_back(result_region_id);
      result_beat = 0;
      result_region_id++;
      result_regions_done++;
    end else begin
      result_beat++;
    end
  endtask

  function automatic logic next_ready();
    if (sink_hold_region == result_region_id && sink_hold_beat == result_beat) begin
      return 1'b0;
    end
    if (sink_random_modes && cycle % 97 == 0) begin
      sink_mode = random_range(SINK_READY, SINK_BURSTS);
      sink_percent = random_range(20, 90);
    end
    case (sink_mode)
      SINK_READY: return 1'b1;
      SINK_RANDOM: return random_percent(sink_percent);
      SINK_DROP_AFTER: return !(res_valid && res_ready);
      default: begin
        if (sink_burst_left > 0) begin
          sink_burst_left--;
          return 1'b0;
        end
        if (random_percent(3)) begin
          sink_burst_left = random_range(10, 120);
        end
        return 1'b1;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    // outputs during core reset
    if (reset_seen && !rst_n && res_valid) begin
      error("res_valid high while rst_n is low");
    end

    // idle result port is all zero
    if (reset_seen && !res_valid && (res_data != 64'd0 || res_level != 3'd0 || res_last != 1'b0)) begin
      error($sformatf("res_valid low with data %h level %0d last %0d", res_data, res_level, res_last));
    end

    // offered beat held until taken
    if (reset_seen && held_valid && rst_n) begin
      if (!res_valid || {res_last, res_level, res_data} != held_beat) begin
        error($sformatf("offered result beat changed before it was taken: was %h, now valid %0d %h",
                        held_beat, res_valid, {res_last, res_level, res_data}));
      end
    end
    held_valid <= res_valid && !res_ready && rst_n;
    held_beat <= {res_last, res_level, res_data};

    if (reset_seen && res_valid && res_ready && rst_n) begin
      take_result();
    end

    if (!res_ready) begin
      sink_steady = 1'b0;
    end
    res_ready <= next_ready();
  end

  // PROGRESS AND TIME WATCHDOGS
  always @(posedge clk) begin
    if (cycle - last_progress_cycle > PROGRESS_TIMEOUT) begin
      abort_run({$sformatf("watchdog: no transfer for %0d clocks, %0d regions expected, %0d source beats queued, ",
                           PROGRESS_TIMEOUT, expect_first.size(), source_data_queue.size()),
                 $sformatf("source beat %0d, result beat %0d, src_valid %b src_ready %b res_valid %b res_ready %b",
                           source_region_beat, result_beat, src_valid, src_ready, res_valid, res_ready)});
    end
  end

  initial begin
    #(RUN_LIMIT_NS);
    abort_run("watchdog: run time limit");
  end

  // APB MASTER
  int apb_last_cycles = 0;
  realtime apb_setup_time = 0.0;               // edge that starts the setup phase
  realtime apb_done_time = 0.0;                // edge that samples apb_pready high

  // The bridge resets synchronously, so the edge that meets a falling presetn
  // may still see the last cycle of a completing transfer.
  logic presetn_sampled = 1'b1;

  always @(posedge pclk) begin
    if (reset_seen && !presetn && !presetn_sampled && (apb_pready || apb_pslverr)) begin
      error("apb_pready or apb_pslverr high while presetn is low");
    end
    presetn_sampled <= presetn;
  end

  // apb_prdata may change only as apb_pready rises. Around presetn it is not
  // judged, because a transfer that completes as presetn falls loses its
  // apb_pready at once while the data register clears at the next edge.
  logic [31:0] prdata_sampled = 32'd0;
  int          presetn_low_cycles = 0;

  always @(posedge pclk) begin
    if (!presetn) begin
      presetn_low_cycles = 0;
    end else if (presetn_low_cycles < 8) begin
      presetn_low_cycles++;
    end
    if (reset_seen && apb_prdata !== prdata_sampled && !apb_pready && presetn_low_cycles >= 4) begin
      error($sformatf("apb_prdata changed from %h to %h without apb_pready", prdata_sampled, apb_prdata));
    end
    prdata_sampled <= apb_prdata;
  end

  // One transfer. With immediate set, the setup phase is driven at once
  // instead of at the next pclk edge, so that it can meet the first edge after
  // a reset. A presetn assertion ends the transfer as dropped.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output bit slave_error, output bit dropped,
                              input bit immediate = 1'b0);
    int wait_cycles;

    dropped = 1'b0;
    slave_error = 1'b0;
    read_data = 32'd0;
    if (immediate) begin
      apb_setup_time = $realtime;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = write_data;
    end else begin
      @(posedge pclk);
      apb_setup_time = $realtime;
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= write;
      apb_paddr <= address;
      apb_pwdata <= write_data;
    end

    // access phase
    @(posedge pclk or negedge presetn);
    if (!presetn) begin
      dropped = 1'b1;
    end else begin
      apb_penable <= 1'b1;
      wait_cycles = 0;
      forever begin
        @(posedge pclk or negedge presetn);
        wait_cycles++;
        if (!presetn) begin
          dropped = 1'b1;
          break;
        end
        if (apb_pready) begin
          apb_done_time = $realtime;
          break;
        end
        if (wait_cycles > APB_TIMEOUT) begin
          error($sformatf("APB %s of %h: no apb_pready in %0d pclk cycles", write ? "write" : "read",
                          address, APB_TIMEOUT));
          dropped = 1'b1;
          break;
        end
      end
      apb_last_cycles = wait_cycles + 1;
      read_data = apb_prdata;
      slave_error = apb_pslverr;
      last_progress_cycle = cycle;
      if (!dropped && !write && slave_error && read_data != 32'd0) begin
        error($sformatf("APB read of %h completed with apb_pslverr and data %h", address, read_data));
      end
    end

    if (dropped && !presetn) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end else begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_paddr <= 12'(next_random());
      apb_pwdata <= next_random();
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit slave_error;
    bit dropped;
    apb_transfer(1'b1, address, data, read_data, slave_error, dropped);
    if (dropped) begin
      error($sformatf("APB write of %h to %h dropped", data, address));
    end else if (slave_error != expect_error) begin
      error($sformatf("APB write of %h to %h: apb_pslverr %0d, expected %0d", data, address, slave_error,
                      expect_error));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    bit slave_error;
    bit dropped;
    apb_transfer(1'b0, address, 32'd0, data, slave_error, dropped);
    if (dropped) begin
      error($sformatf("APB read of %h dropped", address));
    end else if (slave_error != expect_error) begin
      error($sformatf("APB read of %h: apb_pslverr %0d, expected %0d", address, slave_error, expect_error));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) != (expected & mask)) begin
      error($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
    end
  endtask

  task automatic stage_weights(int record);
    apb_write(WEIGHTS01, record_weights01(record));
    apb_write(WEIGHTS23, record_weights23(record));
  endtask

  task automatic write_settings(int record);
    stage_weights(record);
    source_must_wait = 1'b0;
    apb_write(CTRL, record_ctrl(record));
  endtask

  task automatic expect_registers_cleared();
    apb_expect(CTRL, 32'd0);
    apb_expect(WEIGHTS01, 32'd0);
    apb_expect(WEIGHTS23, 32'd0);
    apb_expect(STATUS, 32'd0);
    apb_expect(REGIONS, 32'd0);
    apb_expect(STALLS, 32'd0);
  endtask

  // REGION QUEUEING
  task automatic queue_region(int record, int last_pattern = LAST_NORMAL, int second = -1);
    int base;
    logic last;
    base = record_base(record);
    for (int beat = 0; beat < REGION_BEATS; beat++) begin
      case (last_pattern)
        LAST_EARLY_AND_FINAL: last = beat == 299 || beat == REGION_BEATS - 1;
        LAST_EARLY_ONLY: last = beat == 299;
        LAST_MISSING: last = 1'b0;
        LAST_ON_FIRST: last = beat == 0 || beat == REGION_BEATS - 1;
        default: last = beat == REGION_BEATS - 1;
      endcase
      source_data_queue.push_back(cases[base + 2 + beat]);
      source_last_queue.push_back(last);
    end
    expect_first.push_back(record);
    expect_second.push_back(second);
  endtask

  task automatic wait_source_regions(int count);
    while (source_regions_done < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_results(int count);
    while (result_regions_done < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_idle();
    wait_results(result_regions_done + expect_first.size());
    repeat (20) @(posedge clk);
  endtask

  // Regions back to back. A settings change waits for the previous region's
  // last source beat, and the next region is offered only after the CTRL
  // write has completed, so the region's settings are never left to a race.
  task automatic run_regions(int records [$], bit settings_first = 1'b1);
    int previous;
    previous = -1;
    foreach (records[i]) begin
      if (previous < 0 ? settings_first : !same_settings(previous, records[i])) begin
        if (previous >= 0) begin
          wait_source_regions(source_regions_done + (source_data_queue.size() + REGION_BEATS - 1) / REGION_BEATS);
        end
        write_settings(records[i]);
      end
      queue_region(records[i]);
      source_hold = 1'b0;
      previous = records[i];
    end
    wait_idle();
  endtask

  // RESETS
  task automatic flush_streams();
    source_data_queue.delete();
    source_last_queue.delete();
    expect_first.delete();
    expect_second.delete();
    source_hold = 1'b1;
    if (source_region_beat != 0 || result_beat != 0 || source_region_id != result_region_id) begin
      source_region_id++;
    end
    result_region_id = source_region_id;
    source_region_beat = 0;
    result_beat = 0;
  endtask

  // Core reset at a random point inside a clock. The port outputs must fall
  // at once, not at the next edge.
  task automatic assert_core_reset();
    #(random_range(50, 850) * clk_period_ns / 1000.0);
    rst_n = 1'b0;
    reset_seen = 1'b1;
    source_must_wait = 1'b1;
    flush_streams();
    #0.05;
    if (src_ready !== 1'b0 || res_valid !== 1'b0) begin
      error($sformatf("src_ready %b res_valid %b just after rst_n fell", src_ready, res_valid));
    end
  endtask

  // Release rst_n just after a clk edge with the next beat already offered,
  // and start an APB read in the same instant, so that both meet the first
  // edge of their clock after the reset.
  task automatic release_core_reset(bit offer_source, bit probe_apb);
    logic [31:0] read_data;
    bit slave_error;
    bit dropped;

    @(negedge clk);
    source_hold = !offer_source;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    if (probe_apb) begin
      apb_transfer(1'b0, CTRL, 32'd0, read_data, slave_error, dropped, 1'b1);
      if (dropped) begin
        error("APB read in the first cycle after rst_n rose was dropped");
      end else if (!slave_error && read_data != 32'd0) begin
        error($sformatf("CTRL reads %h in the first cycle after rst_n rose", read_data));
      end
    end
  endtask

  task automatic core_reset_pulse(bit offer_source, bit probe_apb);
    assert_core_reset();
    #(RESET_NS);
    release_core_reset(offer_source, probe_apb);
  endtask

  task automatic both_resets_pulse(int record = -1);
    #(random_range(50, 4950) / 1000.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    reset_seen = 1'b1;
    source_must_wait = 1'b1;
    flush_streams();
    if (record >= 0) begin
      queue_region(record);
    end
    #0.05;
    if (src_ready !== 1'b0 || res_valid !== 1'b0) begin
      error($sformatf("src_ready %b res_valid %b just after both resets fell", src_ready, res_valid));
    end
    #(RESET_NS);
    presetn = 1'b1;
    release_core_reset(1'b1, 1'b1);
  endtask

  task automatic apb_reset_pulse();
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
  endtask

  // FIGURES
  task automatic report_workload();
    int box_worst;
    int kaiser_worst;
    int latency_worst;
    int span;
    int latency;
    int id;
    int region;

    box_worst = -1;
    kaiser_worst = -1;
    latency_worst = -1;
    foreach (finished_regions[i]) begin
      region = finished_regions[i];
      id = region % MAX_REGIONS;
      span = int'(region_end_cycle[id] - region_start_cycle[id]);
      if (record_kernel(region_record[id]) == 0) begin
        box_worst = span > box_worst ? span : box_worst;
        latency = int'(region_level5_cycle[id] - region_level4_cycle[id]) - KBOX;
      end else begin
        kaiser_worst = span > kaiser_worst ? span : kaiser_worst;
        latency = int'(region_level5_cycle[id] - region_level4_cycle[id]) - KKAISER;
      end
      $display("region %0d record %0d kernel %0d: %0d clocks, t5 - t4 = %0d", region, region_record[id],
               record_kernel(region_record[id]), span, region_level5_cycle[id] - region_level4_cycle[id]);
      if (!region_sink_steady[id]) begin
        error($sformatf("region %0d: res_ready was not held high through level 4", region));
      end
      latency_worst = latency > latency_worst ? latency : latency_worst;
    end

    if (box_worst < 0 || kaiser_worst < 0) begin
      error("the workload lacks a box or a Kaiser region");
    end
    $display("FIGURE box_region_cycles %0d", box_worst);
    $display("FIGURE kaiser_region_cycles %0d", kaiser_worst);
    $display("FIGURE latency %0d", latency_worst);
    if (latency_worst > LATENCY_LIMIT) begin
      error($sformatf("pipeline latency up to %0d clocks, limit %0d", latency_worst, LATENCY_LIMIT));
    end
  endtask

  // TESTS
  task automatic test_workload();
    int records [$];
    load_cases("workload.hex");
    both_resets_pulse();
    sink_mode = SINK_READY;

    // Each region starts on an idle engine so that its first accepted beat
    // marks its start. Back to back, the skid buffer takes two beats of the
    // next region early, which would charge it the previous region's tail.
    for (int record = 0; record < record_count; record++) begin
      records.delete();
      records.push_back(record);
      run_regions(records);
    end

    report_workload();
    apb_expect(STALLS, 32'd0);
    apb_expect(REGIONS, record_count);
  endtask

  task automatic test_handshake(int seed);
    int records [$];
    int first;
    int second;
    load_cases("random.hex");
    both_resets_pulse();
    source_random_modes = 1'b1;
    source_valid_percent = 60;
    sink_random_modes = 1'b1;
    sink_mode = SINK_DROP_AFTER;

    first = seed % record_count;
    second = (seed + 1) % record_count;
    records = '{first, first, second, second};
    run_regions(records);
    apb_expect(REGIONS, 4);
  endtask

  task automatic test_random();
    int records [$];
    load_cases("random.hex");
    both_resets_pulse();
    source_random_modes = 1'b1;
    source_valid_percent = 80;
    sink_random_modes = 1'b1;
    for (int record = 0; record < record_count; record++) begin
      records.push_back(record);
    end
    run_regions(records);
    apb_expect(REGIONS, record_count);
  endtask

  task automatic test_file(string name);
    int records [$];
    load_cases(name);
    both_resets_pulse();
    sink_mode = SINK_READY;
    for (int record = 0; record < record_count; record++) begin
      records.push_back(record);
    end
    run_regions(records);
    apb_expect(REGIONS, record_count);
    apb_expect(STALLS, 32'd0);
  endtask

  task automatic test_core_reset();
    int first;
    int second;
    int done;
    load_cases("random.hex");
    first = pick_record(0, 0);
    second = pick_record(0, 1);
    both_resets_pulse();
    sink_mode = SINK_READY;

    // source phase
    write_settings(first);
    queue_region(first);
    source_hold = 1'b0;
    while (source_region_beat < 200) @(posedge clk);
    assert_core_reset();
    queue_region(second);
    #(RESET_NS);
    release_core_reset(1'b1, 1'b1);
    repeat (60) @(posedge clk);
    expect_registers_cleared();
    write_settings(second);
    wait_idle();

    // filter phase
    write_settings(first);
    done = source_regions_done;
    queue_region(first);
    queue_region(first);
    while (source_regions_done == done || result_beat < 40) @(posedge clk);
    assert_core_reset();
    queue_region(second);
    #(RESET_NS);
    release_core_reset(1'b1, 1'b1);
    repeat (60) @(posedge clk);
    expect_registers_cleared();
    write_settings(second);
    wait_idle();
    apb_expect(REGIONS, 1);
  endtask

  task automatic test_apb_reset();
    int record;
    int transfer_cycles;
    logic [31:0] read_data;
    logic [31:0] value;
    bit slave_error;
    bit dropped;
    int start;

    load_cases("random.hex");
    record = pick_record(1, 0);
    both_resets_pulse();
    sink_mode = SINK_READY;
    write_settings(record);
    apb_read(WEIGHTS01, read_data);
    transfer_cycles = apb_last_cycles + 1;
    $display("APB read takes %0d pclk cycles", transfer_cycles);
    queue_region(record);
    queue_region(record);
    source_hold = 1'b0;
    start = result_regions_done;

    for (int write = 0; write < 2; write++) begin
      for (int step = 0; step <= transfer_cycles; step++) begin
        value = {4'd0, 12'(next_random()), 4'd0, 12'(next_random())};
        apb_write(WEIGHTS01, 32'h0123_0456);
        fork
          apb_transfer(write[0], WEIGHTS01, value, read_data, slave_error, dropped);
          begin
            @(posedge pclk);
            repeat (step) @(posedge pclk);
            #1.3;
            apb_reset_pulse();
          end
        join

        // first transfer after the reset
        apb_transfer(1'b0, WEIGHTS01, 32'd0, read_data, slave_error, dropped, 1'b1);
        if (dropped || slave_error) begin
          error($sformatf("first APB read after presetn (step %0d): dropped %0d pslverr %0d", step, dropped,
                          slave_error));
        end else if (read_data != 32'h0123_0456 && !(write == 1 && read_data == value)) begin
          error($sformatf("WEIGHTS01 reads %h after presetn in step %0d, expected 01230456%s", read_data, step,
                          write == 1 ? $sformatf(" or %h", value) : ""));
        end
        apb_write(WEIGHTS01, value);
        apb_expect(WEIGHTS01, value);
      end
    end

    if (result_regions_done - start > 1) begin
      error("both regions finished before the APB resets were done, so the resets did not meet traffic");
    end
    wait_idle();
    apb_expect(REGIONS, 2);
  endtask

  task automatic test_resets();
    int record;
    int transfer_cycles;
    logic [31:0] read_data;
    bit slave_error;
    bit dropped;
    int refused;
    int records [$];

    load_cases("random.hex");
    refused = 0;
    record = pick_record(0, 0);

    // random activity before any reset
    sink_mode = SINK_RANDOM;
    for (int beat = 0; beat < REGION_BEATS; beat++) begin
      source_data_queue.push_back({next_random(), next_random()});
      source_last_queue.push_back(next_random() % 2 == 0);
    end
    source_hold = 1'b0;
    source_valid_percent = 50;
    repeat (random_range(20, 200)) begin
      @(posedge pclk);
      apb_psel <= next_random() % 2 == 0;
      apb_penable <= next_random() % 2 == 0;
      apb_pwrite <= next_random() % 2 == 0;
      apb_paddr <= 12'(next_random());
      apb_pwdata <= next_random();
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    source_valid_percent = 100;
    sink_mode = SINK_READY;

    both_resets_pulse(record);
    repeat (60) @(posedge clk);
    expect_registers_cleared();
    write_settings(record);
    wait_idle();
    records = '{record};

    // rst_n in each cycle of an APB write
    apb_read(WEIGHTS01, read_data);
    transfer_cycles = apb_last_cycles + 1;
    for (int step = 0; step <= transfer_cycles + 1; step++) begin
      fork
        apb_transfer(1'b1, WEIGHTS01, 32'h0ABC_0DEF, read_data, slave_error, dropped);
        begin
          @(posedge pclk);
          repeat (step) @(posedge pclk);
          #2.1;
          rst_n = 1'b0;
          reset_seen = 1'b1;
          source_must_wait = 1'b1;
          flush_streams();
          #(RESET_NS);
          rst_n = 1'b1;
        end
      join
      if (dropped) begin
        error($sformatf("APB write met by rst_n in step %0d did not complete", step));
      end else if (slave_error) begin
        refused++;
      end
      repeat (4) @(posedge pclk);
      apb_expect(WEIGHTS01, 32'd0);
    end
    $display("rst_n during an APB write: %0d of %0d writes completed with apb_pslverr", refused,
             transfer_cycles + 2);

    // accesses while rst_n is held low
    // The read before the reset leaves other data on apb_prdata, which the
    // refused read must not return.
    apb_write(WEIGHTS01, 32'h0555_0AAA);
    apb_expect(WEIGHTS01, 32'h0555_0AAA);
    rst_n = 1'b0;
    source_must_wait = 1'b1;
    flush_streams();
    repeat (2) @(posedge pclk);
    apb_read(WEIGHTS01, read_data, 1'b1);
    apb_write(CTRL, 32'h0000_000F, 1'b1);
    apb_read(STATUS, read_data, 1'b1);
    repeat (2) @(posedge pclk);
    rst_n = 1'b1;
    repeat (10) @(posedge pclk);
    expect_registers_cleared();

    run_regions(records);
    apb_expect(REGIONS, 1);
  endtask

  task automatic test_apb();
    int record;
    logic [31:0] data;
    logic [31:0] status;
    bit busy_seen;
    logic [11:0] bad_addresses [$];

    load_cases("random.hex");
    record = pick_record(0, 0);
    both_resets_pulse();
    sink_mode = SINK_READY;

    // reset values
    expect_registers_cleared();

    // field widths
    apb_write(WEIGHTS01, 32'hFFFF_FFFF);
    apb_expect(WEIGHTS01, 32'h0FFF_0FFF);
    apb_write(WEIGHTS23, 32'hFFFF_FFFF);
    apb_expect(WEIGHTS23, 32'h0FFF_0FFF);
    apb_write(WEIGHTS01, 32'h0123_0456);
    apb_write(WEIGHTS23, 32'h0789_0ABC);
    apb_expect(WEIGHTS01, 32'h0123_0456);
    apb_expect(WEIGHTS23, 32'h0789_0ABC);
    apb_write(CTRL, 32'hFFFF_FFFE);
    apb_expect(CTRL, 32'h0000_000E);
    apb_write(CTRL, 32'd0);
    apb_expect(CTRL, 32'd0);
    apb_write(STATUS, 32'hFFFF_FFFF);
    apb_expect(STATUS, 32'd0);

    // read-only registers
    apb_write(REGIONS, 32'hFFFF_FFFF, 1'b1);
    apb_write(STALLS, 32'hFFFF_FFFF, 1'b1);
    apb_expect(REGIONS, 32'd0);
    apb_expect(STALLS, 32'd0);

    // unmapped and misaligned offsets
    bad_addresses = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h7FC, 12'h800, 12'hFFC,
                      12'h001, 12'h002, 12'h003, 12'h005, 12'h00A, 12'h00F, 12'h012};
    foreach (bad_addresses[i]) begin
      apb_write(bad_addresses[i], 32'hFFFF_FFFF, 1'b1);
      apb_read(bad_addresses[i], data, 1'b1);
    end
    apb_expect(CTRL, 32'd0);
    apb_expect(WEIGHTS01, 32'h0123_0456);
    apb_expect(WEIGHTS23, 32'h0789_0ABC);
    apb_expect(STATUS, 32'd0);

    // Commit the record's settings, then stage other weights. The region must
    // run on the committed set while reads return the staged one.
    write_settings(record);
    apb_write(WEIGHTS01, 32'h0800_07FF);
    apb_write(WEIGHTS23, 32'h0001_0FFF);
    apb_expect(CTRL, record_ctrl(record));
    apb_expect(WEIGHTS01, 32'h0800_07FF);
    apb_expect(WEIGHTS23, 32'h0001_0FFF);
    queue_region(record);
    source_hold = 1'b0;

    // status while the region runs
    busy_seen = 1'b0;
    while (source_regions_done == 0) @(posedge clk);
    while (result_regions_done == 0) begin
      apb_read(STATUS, status);
      if (result_regions_done == 0) begin
        busy_seen = 1'b1;
        if (status[0] != 1'b1 || status[3:1] > 3'd5 || status[31:4] != 28'd0) begin
          error($sformatf("STATUS reads %h while a region runs", status));
        end
      end
    end
    if (!busy_seen) begin
      error("no STATUS read met the running region");
    end
    wait_idle();
    apb_expect(STATUS, 32'd0);
    apb_expect(REGIONS, 32'd1);
    apb_expect(STALLS, 32'd0);
    apb_expect(CTRL, record_ctrl(record));
  endtask

  task automatic check_flags(logic [1:0] expected);
    logic [31:0] status;
    apb_read(STATUS, status);
    if (status[9:8] != expected || status[7:4] != 4'd0 || status[31:10] != 22'd0) begin
      error($sformatf("STATUS reads %h, expected flags %b", status, expected));
    end
  endtask

  task automatic test_framing();
    int good;
    load_cases("random.hex");
    good = pick_record(0, 0);
    both_resets_pulse();
    sink_mode = SINK_READY;
    write_settings(good);
    source_hold = 1'b0;

    // early, and again on beat 512
    queue_region(good, LAST_EARLY_AND_FINAL);
    queue_region(good);
    wait_idle();
    check_flags(2'b01);
    apb_write(STATUS, 32'h0000_0100);
    check_flags(2'b00);

    // early only
    queue_region(good, LAST_EARLY_ONLY);
    queue_region(good);
    wait_idle();
    check_flags(2'b11);
    apb_write(STATUS, 32'h0000_0100);
    check_flags(2'b10);
    apb_write(STATUS, 32'h0000_0200);
    check_flags(2'b00);

    // missing
    queue_region(good, LAST_MISSING);
    queue_region(good);
    wait_idle();
    check_flags(2'b10);
    apb_write(STATUS, 32'h0000_0300);
    check_flags(2'b00);

    // late: on the first beat of the next region
    queue_region(good, LAST_MISSING);
    queue_region(good, LAST_ON_FIRST);
    queue_region(good);
    wait_idle();
    check_flags(2'b11);
    apb_write(STATUS, 32'h0000_0300);
    check_flags(2'b00);
    apb_expect(REGIONS, 9);
  endtask

  task automatic test_race();
    int first;
    int second;
    int write_clocks;
    int id;
    int new_before;
    bit new_used;
    realtime accepted;
    realtime setup;
    realtime done;
    int new_required;
    int old_required;
    int free_old;
    int free_new;
    logic [31:0] read_data;
    bit slave_error;
    bit dropped;

    load_cases("race.hex");
    if (record_count % 2 != 0) begin
      abort_run("race.hex must hold pairs of records");
    end
    both_resets_pulse();
    sink_mode = SINK_READY;

    // length of one write, in clocks
    write_settings(0);
    write_clocks = int'($ceil(apb_last_cycles * PCLK_PERIOD_NS / clk_period_ns));

    new_required = 0;
    old_required = 0;
    free_old = 0;
    free_new = 0;
    for (int step = 0; step < write_clocks + 13; step++) begin
      first = 2 * (step % (record_count / 2));
      second = first + 1;
      source_hold = 1'b1;
      write_settings(first);
      stage_weights(second);
      id = source_region_id;
      queue_region(first, LAST_NORMAL, second);
      new_before = race_second_count;

      // The source is offered from about five clocks before the CTRL write's
      // setup phase to about eight after its completion, one clock later in
      // each step. The setup phase follows the reference pclk edge by one
      // pclk cycle.
      @(posedge pclk);
      fork
        begin
          apb_transfer(1'b1, CTRL, record_ctrl(second), read_data, slave_error, dropped);
          if (dropped || slave_error) begin
            error($sformatf("racing CTRL write in step %0d: dropped %0d pslverr %0d", step, dropped, slave_error));
          end
        end
        begin
          repeat (step) @(posedge clk);
          @(negedge clk);
          source_hold = 1'b0;
        end
      join
      setup = apb_setup_time;
      done = apb_done_time;
      wait_idle();
      source_hold = 1'b1;

      // What the ports showed decides which set the region must use.
      accepted = region_start_time[id % MAX_REGIONS];
      new_used = race_second_count != new_before;
      if (done < accepted) begin
        new_required++;
        if (!new_used) begin
          error($sformatf("race step %0d: CTRL write completed at %0.3f ns, first beat taken at %0.3f ns, %s",
                          step, done, accepted, "but the region ran on the old settings"));
        end
      end else if (setup > accepted) begin
        old_required++;
        if (new_used) begin
          error($sformatf("race step %0d: first beat taken at %0.3f ns, CTRL setup phase at %0.3f ns, %s",
                          step, accepted, setup, "but the region ran on the new settings"));
        end
      end else if (new_used) begin
        free_new++;
      end else begin
        free_old++;
      end
    end
    $display("race: new settings required %0d, old required %0d, either allowed %0d (%0d old, %0d new)",
             new_required, old_required, free_old + free_new, free_old, free_new);

    // A source waiting across a core reset must wait for CTRL.ENABLE.
    first = 0;
    apb_write(CTRL, record_ctrl(first) & ~32'd1);
    source_must_wait = 1'b1;
    queue_region(first);
    source_hold = 1'b0;
    repeat (50) @(posedge clk);
    assert_core_reset();
    queue_region(first);
    source_hold = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (200) @(posedge clk);
    write_settings(first);
    wait_idle();
    apb_expect(REGIONS, 1);
  endtask

  task automatic wait_region_start(int id);
    while (source_started_id < id) begin
      @(posedge clk);
    end
  endtask

  // Waits until the beat of the region is the next to be taken.
  task automatic wait_result_beat(int id, int beat);
    while (result_region_id < id || (result_region_id == id && result_beat < beat)) begin
      @(posedge clk);
    end
  endtask

  task automatic test_settings_window();
    int delays [$];
    int id;
    int record;
    int count;

    load_cases("settings.hex");
    if (record_count < 6) begin
      abort_run("settings.hex must hold at least six records");
    end
    both_resets_pulse();
    sink_mode = SINK_READY;
    delays = '{0, 20, 40};

    // IDLE ENGINE
    // A region on set A, the CTRL write of set B once its first beat is seen,
    // then a region on B offered after that write. Each must match its own
    // set exactly. In odd steps the source pauses after the first beat until
    // the write completes, so a set taken at a later beat is seen.
    foreach (delays[i]) begin
      record = 2 * i;
      write_settings(record);
      stage_weights(record + 1);
      id = source_region_id;
      source_pause = i % 2 == 1;
      queue_region(record);
      source_hold = 1'b0;
      wait_region_start(id);
      repeat (delays[i]) @(posedge clk);
      apb_write(CTRL, record_ctrl(record + 1));
      source_pause = 1'b0;
      source_hold = 1'b0;
      queue_region(record + 1);
      wait_idle();
    end
    count = 2 * delays.size();

    // BACK TO BACK
    // Each region's first beat is taken while the one before still runs, so
    // its first read comes hundreds of clocks later. The next region's set is
    // committed in that gap, after a delay or once the previous region's last
    // level 4 beat is taken, shortly before the first read. Every other region
    // has its source paused after the first beat until the write completes.
    write_settings(0);
    stage_weights(1);
    id = source_region_id;
    queue_region(0);
    for (int k = 0; k < record_count; k++) begin
      wait_region_start(id + k);
      if (k > 0 && result_region_id >= id + k) begin
        error($sformatf("region %0d had finished when the next region's first beat was taken", id + k - 1));
      end
      if (k == record_count - 1) begin
        source_hold = 1'b0;
        break;
      end
      if (k % 4 == 3) begin
        wait_result_beat(id + k - 1, RESULT_BEATS - 1);
      end else begin
        repeat (delays[k % 4]) @(posedge clk);
      end
      apb_write(CTRL, record_ctrl(k + 1));
      source_hold = 1'b0;
      if (k + 2 < record_count) begin
        stage_weights(k + 2);
      end
      source_pause = k % 2 == 0;
      queue_region(k + 1);
    end
    source_pause = 1'b0;
    wait_idle();
    apb_expect(REGIONS, count + record_count);
  endtask

  task automatic test_stalled_sink();
    int holds [$];
    int record;
    int id;
    int done;
    int start;
    int reads_after;
    bit counted;
    logic [31:0] status;
    logic [31:0] regions;
    logic [31:0] stalls;

    load_cases("random.hex");
    both_resets_pulse();
    sink_mode = SINK_READY;

    // refused beat: level 4's first, level 5, inside level 1
    holds = '{RESULT_BEATS - 3, RESULT_BEATS - 1, 60};
    foreach (holds[i]) begin
      record = i % record_count;
      write_settings(record);
      id = source_region_id;
      done = result_regions_done + 1;
      sink_hold_region = id;
      sink_hold_beat = holds[i];
      queue_region(record);
      source_hold = 1'b0;
      wait_result_beat(id, holds[i]);

      // Poll from the hold until the region is counted. REGIONS and BUSY must
      // not change before the bench has taken the level 5 beat, and both must
      // follow within a few reads after it.
      start = cycle;
      counted = 1'b0;
      reads_after = 0;
      forever begin
        apb_read(REGIONS, regions);
        if (regions == 32'd1) begin
          counted = 1'b1;
          if (result_regions_done < done) begin
            error($sformatf("REGIONS reads 1 before the level 5 beat of region %0d was taken (beat %0d next)", id,
                            result_beat));
          end
        end else if (regions != 32'd0) begin
          error($sformatf("REGIONS reads %0d, expected 0 or 1", regions));
        end
        apb_read(STATUS, status);
        if (status[0] == 1'b0 && result_regions_done < done) begin
          error($sformatf("STATUS reads %h before the level 5 beat of region %0d was taken (beat %0d next)", status,
                          id, result_beat));
        end else if (status[0] == 1'b1 && counted) begin
          error($sformatf("STATUS reads %h after REGIONS counted the region", status));
        end
        if (sink_hold_region == id && holds[i] >= RESULT_BEATS - 3 && cycle - start > 200) begin
          if (status[3:1] != 3'd0) begin
            error($sformatf("STATUS reads %h with every read of the region issued", status));
          end
        end
        if (counted && status[0] == 1'b0) begin
          break;
        end

        if (sink_hold_region == id && cycle - start >= SINK_HOLD_CLOCKS) begin
          apb_read(STALLS, stalls);
          if (holds[i] < 128 && stalls == 32'd0) begin
            error("STALLS reads 0 after the sink was held in level 1");
          end
          sink_hold_region = -1;
        end
        if (result_regions_done >= done) begin
          reads_after++;
        end
        if (reads_after > 3) begin
          error($sformatf("REGIONS %0d STATUS %h three reads after the level 5 beat was taken", regions, status));
          break;
        end
      end

      // core reset as soon as the region is counted
      assert_core_reset();
      #(RESET_NS);
      release_core_reset(1'b0, 1'b0);
      repeat (60) @(posedge clk);
      expect_registers_cleared();
    end
  endtask

  // MAIN
  // +test takes one name or several joined by commas, run in turn, so that
  // the bench stays within twelve runs.
  initial begin
    int seed;
    string tests;
    string names [$];
    int from;

    if (!$value$plusargs("test=%s", tests)) begin
      tests = "";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    end else begin
      seed = 1;
    end
    void'($value$plusargs("cases=%s", cases_dir));
    $display("test %s seed %0d clk %0.3f ns", tests, seed, clk_period_ns);

    from = 0;
    for (int i = 0; i <= tests.len(); i++) begin
      if (i == tests.len() || tests[i] == ",") begin
        names.push_back(tests.substr(from, i - 1));
        from = i + 1;
      end
    end

    foreach (names[i]) begin
      test_name = names[i];
      source_random_modes = 1'b0;
      source_valid_percent = 100;
      sink_random_modes = 1'b0;
      sink_mode = SINK_READY;
      sink_hold_region = -1;
      source_pause = 1'b0;
      finished_regions.delete();

      case (test_name)
        "workload": test_workload();
        "handshake": test_handshake(seed);
        "core_reset": test_core_reset();
        "apb_reset": test_apb_reset();
        "resets": test_resets();
        "apb": test_apb();
        "extremes": begin
          test_file("extremes.hex");
          test_file("sweep.hex");
        end
        "settings": test_file("settings.hex");
        "settings_window": test_settings_window();
        "race": test_race();
        "framing": test_framing();
        "stalled_sink": test_stalled_sink();
        "random": test_random();
        default: abort_run({"unknown test '", test_name, "'"});
      endcase

      if (source_data_queue.size() != 0 || expect_first.size() != 0) begin
        error($sformatf("%0d source beats and %0d regions of results left over", source_data_queue.size(),
                        expect_first.size()));
      end
    end
    repeat (10) @(posedge clk);
    finish_run();
  end

endmodule
