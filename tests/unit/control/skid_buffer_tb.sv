// Skid buffer under random valid and ready against a reference queue.
module skid_buffer_tb;

  localparam WIDTH = 16;
  localparam BEATS = 20000;

  logic             clk = 1'b0;
  logic             reset_n = 1'b0;
  logic             in_enable = 1'b1;
  logic             in_valid = 1'b0;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_ready = 1'b0;
  wire              in_ready;
  wire              out_valid;
  wire  [WIDTH-1:0] out_data;

  mgu_skid_buffer #(.WIDTH(WIDTH)) dut (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (1'b0),
    .in_enable (in_enable),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  always #5 clk = ~clk;

  logic [WIDTH-1:0] expected [$];
  int errors = 0;
  int sent = 0;
  int received = 0;
  int cycles = 0;
  int full_rate = 0;
  logic [WIDTH-1:0] next_data = 1;
  logic ready_before;
  logic enable_before;
  logic taken;

  task automatic fail(input string text);
    errors++;
    if (errors < 10) $display("ERROR cycle %0d: %s", cycles, text);
  endtask

  // STIMULUS AND CHECKS
  // Inputs change just after the edge; checks run just before the next edge.
  initial begin
    repeat (4) @(posedge clk);
    #1 reset_n = 1'b1;
    ready_before = in_ready;
    enable_before = in_enable;
    while (received < BEATS && cycles < 20 * BEATS) begin
      #3;
      if (in_ready !== ready_before) fail("in_ready changed between edges");
      if (!out_valid && out_data !== '0) fail("out_data not zero while idle");
      if (out_valid && out_ready) begin
        if (expected.size() == 0) fail("beat out of nothing");
        else if (out_data !== expected[0]) fail($sformatf("data %h, expected %h", out_data, expected[0]));
        if (expected.size() > 0) void'(expected.pop_front());
        received++;
      end
      taken = in_valid && in_ready;
      if (taken) begin
        if (!enable_before) fail("beat accepted one clock after the input was closed");
        expected.push_back(in_data);
        sent++;
        next_data = next_data + 1;
      end
      if (in_valid && in_ready && out_valid && out_ready) full_rate++;
      @(posedge clk);
      cycles++;
      #1;
      ready_before = in_ready;
      enable_before = in_enable;

      // A beat that was not taken stays offered.
      if (!in_valid || taken) begin
        in_valid = ($urandom % 4) != 0;
        in_data = next_data;
      end
      case ((cycles / 500) % 3)
        0: out_ready = ($urandom % 4) != 0;
        1: out_ready = ($urandom % 2) != 0;
        default: out_ready = 1'b1;
      endcase
      in_enable = ($urandom % 50) != 0;
      #1;
      if (in_ready !== ready_before) fail("in_ready follows the inputs");
    end
    if (received < BEATS) fail("time-out");
    if (expected.size() > 2) fail("more than two beats held");
    if (full_rate < BEATS / 10) fail("no full-rate transfers");
    $display("skid buffer: %0d beats sent, %0d received, %0d full-rate clocks, %0d errors", sent, received, full_rate, errors);
    if (errors == 0) $display("TEST PASS");
    else $fatal(1, "TEST FAIL");
    $finish;
  end

endmodule
