// Unit testbench of mgu_fadd against vectors from the reference model.
`timescale 1ns/1ps
module tb_fadd;

  localparam MAX_VECTORS = 70000;
  localparam LATENCY = 2;

  reg [79:0] vectors [0:MAX_VECTORS];
  reg        clk = 1'b0;
  reg        reset_n = 1'b0;
  reg        in_valid = 1'b0;
  reg [23:0] a = 24'd0;
  reg [23:0] b = 24'd0;
  reg        subtract = 1'b0;
  wire       out_valid;
  wire [23:0] sum;

  // lane configuration
  mgu_fadd #(
    .SUBTRACT_ONLY (0)
  ) dut (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .a         (a),
    .b         (b),
    .subtract  (subtract),
    .out_valid (out_valid),
    .sum       (sum)
  );

  always #0.5 clk = ~clk;

  // EXPECTED RESULTS IN ORDER
  reg [23:0]   expected_value [$];
  reg [79:0]   expected_vector [$];
  integer      expected_cycle [$];
  integer      cycle = 0;
  integer      errors = 0;
  integer      checked = 0;

  task automatic check_output;
    reg [23:0] want;
    reg [79:0] vector;
    integer    due;
    begin
      if (expected_cycle.size() > 0 && expected_cycle[0] == cycle) begin
        want = expected_value.pop_front();
        vector = expected_vector.pop_front();
        due = expected_cycle.pop_front();
        if (!out_valid) begin
          errors = errors + 1;
          $display("FAIL cycle %0d: no result for a=%06h b=%06h", cycle, vector[71:48], vector[47:24]);
        end else if (sum !== want) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("FAIL a=%06h b=%06h sum=%06h expected=%06h subtract=%0d", vector[71:48], vector[47:24], sum, want, vector[72]);
        end
        checked = checked + 1;
      end else if (out_valid !== 1'b0) begin
        errors = errors + 1;
        $display("FAIL cycle %0d: unexpected out_valid=%b", cycle, out_valid);
      end
    end
  endtask

  // STIMULUS
  string  path;
  integer count;
  integer index;
  integer burst;
  integer wait_cycles;

  initial begin
    for (index = 0; index <= MAX_VECTORS; index = index + 1)
      vectors[index] = {80{1'b1}};
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "FAIL no +vectors=FILE");
    $readmemh(path, vectors);
    count = vectors[0];
    if (vectors[0] === {80{1'b1}} || count < 1 || count >= MAX_VECTORS || vectors[count] === {80{1'b1}})
      $fatal(1, "FAIL vector file %s is missing or short", path);

    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    index = 1;
    burst = 0;
    while (index <= count) begin
      @(negedge clk);
      cycle = cycle + 1;
      check_output();

      // synchronous reset in mid-traffic
      if (index == count / 2 && expected_cycle.size() > 0) begin
        reset_n = 1'b0;
        in_valid = 1'b0;
        expected_value.delete();
        expected_vector.delete();
        expected_cycle.delete();
        repeat (2) begin
          @(negedge clk);
          cycle = cycle + 1;
          check_output();
        end
        reset_n = 1'b1;
      end else begin
        if (burst == 0)
          burst = $urandom_range(1, 200);
        burst = burst - 1;
        if (burst % 3 == 0 && ($urandom_range(0, 1) == 1)) begin
          in_valid = 1'b0;
        end else begin
          in_valid = 1'b1;
          a = vectors[index][71:48];
          b = vectors[index][47:24];
          subtract = vectors[index][72];
          expected_value.push_back(vectors[index][23:0]);
          expected_vector.push_back(vectors[index]);
          expected_cycle.push_back(cycle + LATENCY);
          index = index + 1;
        end
      end
    end

    @(negedge clk);
    cycle = cycle + 1;
    in_valid = 1'b0;
    check_output();
    wait_cycles = 0;
    while (expected_cycle.size() > 0 && wait_cycles < 10) begin
      @(negedge clk);
      cycle = cycle + 1;
      wait_cycles = wait_cycles + 1;
      check_output();
    end
    if (expected_cycle.size() > 0)
      $fatal(1, "FAIL %0d results never came", expected_cycle.size());
    if (errors > 0 || checked < count - 4)
      $fatal(1, "FAIL %0d errors in %0d checked results", errors, checked);
    $display("PASS mgu_fadd: %0d results checked", checked);
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000000;
    $fatal(1, "FAIL watchdog");
  end

endmodule
