`timescale 1ns/1ps
// Scan shift through every chain of the placed netlist, checked at scan_out.
module scan_shift_tb;

  localparam CHAINS = 17;
  localparam MAX_LENGTH = 2000;

  reg                clk = 1'b0;
  reg  [CHAINS-1:0]  scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0]  scan_out;

  integer            expected_length [0:CHAINS-1];
  integer            measured_length [0:CHAINS-1];
  reg  [CHAINS-1:0]  flushed;
  reg  [CHAINS-1:0]  pattern [0:3*MAX_LENGTH-1];
  integer            cycle;
  integer            chain;
  integer            errors;
  integer            seed;
  integer            length;
  integer            longest;
  reg  [8*16-1:0]    name;

  mgu dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .pclk        (clk),
    .presetn     (1'b1),
    .src_valid   (1'b0),
    .src_ready   (),
    .src_data    (64'd0),
    .src_last    (1'b0),
    .res_valid   (),
    .res_ready   (1'b0),
    .res_data    (),
    .res_level   (),
    .res_last    (),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Both clocks shift together at 10 ns, as in the shift mode.
  always #5 clk = ~clk;

  task shift;
    input [CHAINS-1:0] bits;
    begin
      scan_in = bits;
      @(posedge clk);
      #1;
    end
  endtask

  initial begin
    errors = 0;
    seed = 1;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, length)) begin
        $display("SCAN FAIL no expected length for chain %0d", chain);
        $finish;
      end
      expected_length[chain] = length;
      measured_length[chain] = -1;
    end
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    if (longest > MAX_LENGTH) begin
      $display("SCAN FAIL chain of %0d flops, longer than %0d", longest, MAX_LENGTH);
      $finish;
    end

    // FLUSH WITH ZEROS
    // Every stage inverts, so a flushed chain shows its length's parity.
    for (cycle = 0; cycle < longest + 4; cycle = cycle + 1) begin
      shift({CHAINS{1'b0}});
    end
    flushed = scan_out;

    // ONE FLIPPED BIT
    shift({CHAINS{1'b1}});
    for (cycle = 1; cycle <= longest + 4; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (measured_length[chain] < 0 && scan_out[chain] !== flushed[chain]) begin
          measured_length[chain] = cycle;
        end
      end
      shift({CHAINS{1'b0}});
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (measured_length[chain] != expected_length[chain]) begin
        errors = errors + 1;
        $display("SCAN chain %0d length %0d, expected %0d", chain, measured_length[chain], expected_length[chain]);
      end else if (flushed[chain] !== expected_length[chain] % 2) begin
        errors = errors + 1;
        $display("SCAN chain %0d flushed to %b, expected %0d", chain, flushed[chain], expected_length[chain] % 2);
      end
    end

    // RANDOM PATTERN
    for (cycle = 0; cycle < 2 * longest; cycle = cycle + 1) begin
      pattern[cycle] = $random(seed);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= expected_length[chain]) begin
          if (scan_out[chain] !== (pattern[cycle - expected_length[chain]][chain] ^ (expected_length[chain] % 2))) begin
            errors = errors + 1;
            if (errors < 20) begin
              $display("SCAN chain %0d bit %0d wrong at scan_out", chain, cycle - expected_length[chain]);
            end
          end
        end
      end
      shift(pattern[cycle]);
    end

    if (errors == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
