`timescale 1ns/1ps
// Four-state check: no output of the block is unknown once both resets have acted.
module fourstate_tb;

  reg         clk = 1'b0;
  reg         pclk = 1'b0;
  reg         rst_n = 1'b0;
  reg         presetn = 1'b0;
  reg         src_valid = 1'b0;
  reg  [63:0] src_data = 64'd0;
  reg         src_last = 1'b0;
  reg         res_ready = 1'b0;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [11:0] apb_paddr = 12'd0;
  reg  [31:0] apb_pwdata = 32'd0;
  reg         scan_en = 1'b0;
  reg  [16:0] scan_in = 17'd0;

  wire        src_ready;
  wire        res_valid;
  wire [63:0] res_data;
  wire [2:0]  res_level;
  wire        res_last;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [16:0] scan_out;

  integer     cycle;
  integer     errors;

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
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #0.4715 clk = ~clk;
  always #2.5 pclk = ~pclk;

  // OUTPUTS WHILE IDLE AFTER RESET
  // apb_prdata is judged only with apb_pready, as the protocol reads it.
  initial begin
    errors = 0;
    #12.0;
    rst_n = 1'b1;
    presetn = 1'b1;
    for (cycle = 0; cycle < 200; cycle = cycle + 1) begin
      @(posedge clk);
      #0.1;
      if (cycle >= 4) begin
        if (^{src_ready, res_valid, res_data, res_level, res_last, apb_pready, apb_pslverr, scan_out} === 1'bx) begin
          errors = errors + 1;
          $display("FOURSTATE unknown output at cycle %0d: src_ready=%b res_valid=%b res_level=%b res_last=%b apb_pready=%b apb_pslverr=%b",
                   cycle, src_ready, res_valid, res_level, res_last, apb_pready, apb_pslverr);
        end
      end
    end

    // ONE READ OF STATUS
    @(posedge pclk);
    apb_psel = 1'b1;
    apb_paddr = 12'h00c;
    @(posedge pclk);
    apb_penable = 1'b1;
    cycle = 0;
    #0.1;
    while (apb_pready !== 1'b1 && cycle < 100) begin
      @(posedge pclk);
      #0.1;
      cycle = cycle + 1;
    end
    if (apb_pready !== 1'b1 || ^{apb_prdata, apb_pslverr} === 1'bx) begin
      errors = errors + 1;
      $display("FOURSTATE status read: pready=%b pslverr=%b prdata=%h", apb_pready, apb_pslverr, apb_prdata);
    end
    @(posedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    if (errors == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL %0d", errors);
    end
    $finish;
  end

endmodule
