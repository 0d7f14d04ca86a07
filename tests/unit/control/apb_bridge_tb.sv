// APB bridge and register handshake across both clocks, with resets in every cycle of a transfer.
`timescale 1ps/1ps
module apb_bridge_tb;

  localparam CLK_HALF = 471;
  localparam PCLK_HALF = 2500;
  localparam RESET_LENGTH = 10000;
  localparam TIMEOUT = 60;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;

  // CORE AND BRIDGE AS IN THE TOP
  wire        core_reset_n;
  wire        apb_reset_n;
  wire        core_reset_pclk_n;
  wire        request;
  wire [11:0] request_address;
  wire [31:0] request_write_data;
  wire        request_write;
  wire        acknowledge;
  wire [31:0] response_read_data;
  wire        response_error;
  wire        enable;
  wire [1:0]  working_format;
  wire        working_kernel;
  wire [11:0] working_weight0;
  wire [11:0] working_weight1;
  wire [11:0] working_weight2;
  wire [11:0] working_weight3;

  mgu_reset_sync u_clk_reset_sync (.clk(clk), .async_reset_n(rst_n), .sync_reset_n(core_reset_n));
  mgu_reset_sync u_pclk_reset_sync (.clk(pclk), .async_reset_n(presetn), .sync_reset_n(apb_reset_n));
  mgu_reset_sync u_core_reset_pclk_sync (.clk(pclk), .async_reset_n(rst_n), .sync_reset_n(core_reset_pclk_n));

  mgu_apb_bridge u_apb_bridge (
    .pclk               (pclk),
    .reset_n            (apb_reset_n),
    .core_reset_n       (core_reset_pclk_n),
    .scan_en            (1'b0),
    .apb_psel           (psel),
    .apb_penable        (penable),
    .apb_pwrite         (pwrite),
    .apb_paddr          (paddr),
    .apb_pwdata         (pwdata),
    .apb_prdata         (prdata),
    .apb_pready         (pready),
    .apb_pslverr        (pslverr),
    .request            (request),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_write      (request_write),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error)
  );

  mgu_registers u_registers (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (1'b0),
    .request            (request),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_write      (request_write),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .settings_load      (1'b0),
    .enable             (enable),
    .working_format     (working_format),
    .working_kernel     (working_kernel),
    .working_weight0    (working_weight0),
    .working_weight1    (working_weight1),
    .working_weight2    (working_weight2),
    .working_weight3    (working_weight3),
    .level              (3'd0),
    .region_started     (1'b0),
    .region_finished    (1'b0),
    .last_early         (1'b0),
    .last_missing       (1'b0),
    .stall              (1'b0)
  );

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // REGISTER MODEL
  logic [31:0] model [0:2];     // CTRL, WEIGHTS01, WEIGHTS23 as read back
  int errors = 0;
  int transfers = 0;
  int normal = 0;
  int failed = 0;
  int dropped = 0;
  bit core_reset_seen = 1'b0;
  bit apb_reset_seen = 1'b0;

  task automatic fail(input string text);
    errors++;
    if (errors < 12) $display("ERROR %0t: %s", $time, text);
  endtask

  function automatic logic [31:0] mask(input int index);
    return index == 0 ? 32'h0000_000F : 32'h0FFF_0FFF;
  endfunction

  // pready and pslverr stay low while presetn is low.
  always @(clk) begin
    if ($time > 1 && !presetn && (pready !== 1'b0 || pslverr !== 1'b0)) fail("pready or pslverr high during presetn");
  end

  // One APB3 transfer. result: 0 normal, 1 pslverr, 2 dropped by presetn.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output int result);
    int waited;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited = 0;
    result = -1;
    while (result < 0) begin
      @(posedge pclk);
      if (!presetn || apb_reset_seen) begin
        result = 2;
      end else if (pready) begin
        read_data = prdata;
        result = pslverr ? 1 : 0;
      end else if (++waited > TIMEOUT) begin
        fail($sformatf("transfer to %h hangs", address));
        result = 2;
      end
    end
    #1;
    psel = 1'b0;
    penable = 1'b0;
    transfers++;
    if (result == 0) normal++;
    if (result == 1) failed++;
    if (result == 2) dropped++;
  endtask

  // Write then read back one register, both expected to complete normally.
  task automatic write_and_check(input int index, input logic [31:0] data);
    logic [31:0] value;
    int result;
    transfer(1'b1, 12'(4 * index), data, value, result);
    if (result != 0) fail($sformatf("write to %0d ended with %0d", index, result));
    else model[index] = data & mask(index);
    transfer(1'b0, 12'(4 * index), 32'd0, value, result);
    if (result != 0) fail($sformatf("read of %0d ended with %0d", index, result));
    else if (value !== model[index]) fail($sformatf("register %0d reads %h, expected %h", index, value, model[index]));
  endtask

  // Read every register back, accepting either value of an uncertain write.
  task automatic read_all(input logic [31:0] other [0:2]);
    logic [31:0] value;
    int result;
    for (int index = 0; index < 3; index++) begin
      transfer(1'b0, 12'(4 * index), 32'd0, value, result);
      if (result != 0) fail($sformatf("read of %0d after reset ended with %0d", index, result));
      else if (value !== model[index] && value !== other[index]) fail($sformatf("register %0d reads %h after reset, expected %h or %h", index, value, model[index], other[index]));
      else model[index] = value;
    end
  endtask

  // RESET PULSES
  task automatic pulse_core(input int length);
    rst_n = 1'b0;
    core_reset_seen = 1'b1;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb(input int length);
    presetn = 1'b0;
    apb_reset_seen = 1'b1;
    #(length);
    presetn = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    logic [31:0] other [0:2];
    int result;

    // Both resets fall just after time 0, so that the asynchronous clear acts
    // on a random start state.
    for (int index = 0; index < 3; index++) model[index] = 32'd0;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_LENGTH + 1234);
    rst_n = 1'b1;
    presetn = 1'b1;

    // Access in the first cycle after both resets end: normal or pslverr.
    transfer(1'b0, 12'h000, 32'd0, value, result);
    if (result == 0 && value !== 32'd0) fail("CTRL not 0 after reset");

    // Register map and errors
    write_and_check(1, 32'hFFFF_FFFF);
    write_and_check(2, 32'h1234_5678);
    transfer(1'b0, 12'h000, 32'd0, value, result);
    if (result != 0 || value !== 32'd0) fail("CTRL changed by a weight write");
    write_and_check(0, 32'h0000_000F);
    transfer(1'b1, 12'h00C, 32'hFFFF_FFFF, value, result);
    if (result != 0) fail("STATUS write refused");
    for (int offset = 12'h00C; offset <= 12'h014; offset += 4) begin
      transfer(1'b0, 12'(offset), 32'd0, value, result);
      if (result != 0 || value !== 32'd0) fail($sformatf("offset %h reads %h with result %0d", offset, value, result));
    end
    transfer(1'b1, 12'h010, 32'd5, value, result);
    if (result != 1) fail("write to REGIONS not refused");
    transfer(1'b1, 12'h014, 32'd5, value, result);
    if (result != 1) fail("write to STALLS not refused");
    transfer(1'b1, 12'h018, 32'd5, value, result);
    if (result != 1) fail("unmapped write not refused");
    transfer(1'b0, 12'h002, 32'd0, value, result);
    if (result != 1) fail("unaligned read not refused");
    transfer(1'b0, 12'hFFC, 32'd0, value, result);
    if (result != 1) fail("unmapped read not refused");

    // RESETS IN EVERY CYCLE OF A TRANSFER
    // kind 0: rst_n alone, 1: presetn alone, 2: both. The reset starts at a
    // step of a quarter pclk cycle from the setup phase, across eight cycles.
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 32; step++) begin
        logic [31:0] data;
        int length;
        data = $urandom;
        length = RESET_LENGTH + (step % 4 == 3 ? int'($urandom % 20000) : 0);
        for (int index = 0; index < 3; index++) other[index] = model[index];
        other[1] = data & mask(1);
        core_reset_seen = 1'b0;
        apb_reset_seen = 1'b0;
        fork
          transfer(1'b1, 12'h004, data, value, result);
          begin
            @(posedge pclk);
            #(step * PCLK_HALF / 2 + 1 + $urandom % 300);
            case (kind)
              0: pulse_core(length);
              1: pulse_apb(length);
              default: fork pulse_core(length); pulse_apb(length + $urandom % 3000); join
            endcase
          end
        join

        if (kind == 0 && result == 2) fail("transfer dropped by a core reset");

        // First cycle after the reset ends
        wait (rst_n && presetn);
        if (kind == 0) begin
          // Any completion before the reset is cleared by it.
          for (int index = 0; index < 3; index++) model[index] = 32'd0;
          transfer(1'b0, 12'h004, 32'd0, value, result);
          if (result == 0 && value !== 32'd0) fail($sformatf("WEIGHTS01 %h after core reset", value));
          repeat (3) @(posedge pclk);
        end else if (kind == 1) begin
          apb_reset_seen = 1'b0;
          read_all(other);
        end else begin
          apb_reset_seen = 1'b0;
          for (int index = 0; index < 3; index++) model[index] = 32'd0;
          transfer(1'b0, 12'h004, 32'd0, value, result);
          if (result == 0 && value !== 32'd0) fail($sformatf("WEIGHTS01 %h after both resets", value));
          repeat (3) @(posedge pclk);
        end
        apb_reset_seen = 1'b0;
        write_and_check(2, $urandom);
        write_and_check(0, $urandom);
      end
    end

    $display("apb bridge: %0d transfers, %0d normal, %0d pslverr, %0d dropped, %0d errors", transfers, normal, failed, dropped, errors);
    if (failed < 20 || dropped < 20) fail("resets did not reach enough transfers");
    if (errors == 0) $display("TEST PASS");
    else $fatal(1, "TEST FAIL");
    $finish;
  end

  initial begin
    #(100_000_000);
    $fatal(1, "TEST FAIL: watchdog");
  end

endmodule
