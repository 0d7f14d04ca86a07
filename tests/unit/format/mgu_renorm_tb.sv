// Renormalization unit against the reference model, with idle gaps and a reset in mid-traffic.
module mgu_renorm_tb;

  localparam LATENCY = 14;
  localparam MAX_VECTORS = 65536;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        snorm = 1'b0;
  logic [95:0] channels = 96'd0;
  wire         out_valid;
  wire  [23:0] x_out;
  wire  [23:0] y_out;
  wire  [23:0] z_out;
  wire  [23:0] a_out;

  mgu_renorm dut (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .snorm     (snorm),
    .x         (channels[23:0]),
    .y         (channels[47:24]),
    .z         (channels[71:48]),
    .a         (channels[95:72]),
    .out_valid (out_valid),
    .x_out     (x_out),
    .y_out     (y_out),
    .z_out     (z_out),
    .a_out     (a_out)
  );

  always #5 clk = ~clk;

  // VECTORS

  // Word 0 is the count. Each vector {snorm, a, z, y, x, a_out, z_out, y_out, x_out} takes one line, and a line of ones follows the last.
  logic [199:0] vectors [0:MAX_VECTORS];
  int           count;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "renorm: no +vectors file given");
    end
    for (int i = 0; i <= MAX_VECTORS; i++) begin
      vectors[i] = '0;
    end
    $readmemh(path, vectors);
    count = int'(vectors[0][31:0]);
    if (count < 1 || count >= MAX_VECTORS) begin
      $fatal(1, "renorm: %s holds no vectors", path);
    end
    if (vectors[count + 1] !== '1) begin
      $fatal(1, "renorm: %s ends before vector %0d", path, count);
    end
  end

  // STIMULUS AND CHECK

  int pending_index [$];
  int pending_due [$];
  int cycle = 0;
  int sent = 0;
  int passed = 0;
  int failed = 0;
  int dropped = 0;
  bit reset_done = 1'b0;

  task automatic check_outputs();
    if (pending_due.size() != 0 && pending_due[0] == cycle) begin
      int index = pending_index.pop_front();
      logic [95:0] expected = vectors[index + 1][95:0];
      void'(pending_due.pop_front());
      if (!out_valid) begin
        failed++;
        $display("renorm: vector %0d missing at cycle %0d", index, cycle);
      end else if ({a_out, z_out, y_out, x_out} !== expected) begin
        failed++;
        if (failed <= 10) begin
          $display("renorm: vector %0d snorm %0d in %06x %06x %06x %06x got %06x %06x %06x %06x expected %06x %06x %06x %06x",
                   index, vectors[index + 1][192], vectors[index + 1][119:96], vectors[index + 1][143:120],
                   vectors[index + 1][167:144], vectors[index + 1][191:168], x_out, y_out, z_out, a_out,
                   expected[23:0], expected[47:24], expected[71:48], expected[95:72]);
        end
      end else begin
        passed++;
      end
    end else if (out_valid !== 1'b0) begin
      failed++;
      $display("renorm: unexpected out_valid at cycle %0d", cycle);
    end
  endtask

  initial begin
    #1;
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    while (sent < count || pending_due.size() != 0) begin
      @(negedge clk);
      cycle++;
      check_outputs();

      // Reset with the pipeline busy, once, halfway through
      if (!reset_done && sent == count / 2) begin
        reset_done = 1'b1;
        reset_n = 1'b0;
        in_valid = 1'b1;
        dropped = pending_index.size();
        pending_index.delete();
        pending_due.delete();
        repeat (3) begin
          @(negedge clk);
          cycle++;
          if (out_valid !== 1'b0) begin
            failed++;
            $display("renorm: out_valid high in reset at cycle %0d", cycle);
          end
        end
        reset_n = 1'b1;
        in_valid = 1'b0;
        continue;
      end

      if (sent < count && $urandom_range(9) < 7) begin
        snorm = vectors[sent + 1][192];
        channels = vectors[sent + 1][191:96];
        in_valid = 1'b1;
        pending_index.push_back(sent);
        pending_due.push_back(cycle + LATENCY);
        sent++;
      end else begin
        in_valid = 1'b0;
        snorm = 1'($urandom);
        channels = {$urandom, $urandom, $urandom};
      end
    end
    if (passed + failed + dropped != count) begin
      failed++;
      $display("renorm: %0d of %0d vectors checked", passed + failed + dropped, count);
    end
    $display("renorm: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "renorm: FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "renorm: watchdog expired");
  end

endmodule
