// Register file on the core clock, with the acknowledge side of the APB handshake.
module mgu_registers (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  // APB handshake
  input  wire        request,             // pclk domain
  input  wire [11:0] request_address,     // held under request
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] request_write_data,  // held under request
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire        request_write,       // held under request
  output wire        acknowledge,
  output wire [31:0] response_read_data,
  output wire        response_error,

  // Settings
  input  wire        settings_load,
  output wire        enable,
  output wire [1:0]  working_format,
  output wire        working_kernel,
  output wire [11:0] working_weight0,
  output wire [11:0] working_weight1,
  output wire [11:0] working_weight2,
  output wire [11:0] working_weight3,

  // Status events
  input  wire [2:0]  level,
  input  wire        region_accepted,
  input  wire        region_started,
  input  wire        region_finished,
  input  wire        last_early,
  input  wire        last_missing,
  input  wire        stall
);

  localparam OFFSET_CTRL = 12'h000;
  localparam OFFSET_WEIGHTS01 = 12'h004;
  localparam OFFSET_WEIGHTS23 = 12'h008;
  localparam OFFSET_STATUS = 12'h00C;
  localparam OFFSET_REGIONS = 12'h010;
  localparam OFFSET_STALLS = 12'h014;

  reg        settle_q;
  reg        handshake_ready_q;
  reg        acknowledge_q;
  reg [31:0] response_read_data_q;
  reg        response_error_q;

  reg        ctrl_enable_q;
  reg [1:0]  ctrl_format_q;
  reg        ctrl_kernel_q;
  reg [11:0] staged_weight0_q;
  reg [11:0] staged_weight1_q;
  reg [11:0] staged_weight2_q;
  reg [11:0] staged_weight3_q;
  reg [11:0] committed_weight0_q;
  reg [11:0] committed_weight1_q;
  reg [11:0] committed_weight2_q;
  reg [11:0] committed_weight3_q;
  reg [1:0]  pending_format_q;
  reg        pending_kernel_q;
  reg [11:0] pending_weight0_q;
  reg [11:0] pending_weight1_q;
  reg [11:0] pending_weight2_q;
  reg [11:0] pending_weight3_q;
  reg [1:0]  working_format_q;
  reg        working_kernel_q;
  reg [11:0] working_weight0_q;
  reg [11:0] working_weight1_q;
  reg [11:0] working_weight2_q;
  reg [11:0] working_weight3_q;
  reg [1:0]  regions_open_q;
  reg        last_early_q;
  reg        last_missing_q;
  reg [31:0] regions_q;
  reg [31:0] stalls_q;

  // REQUEST SYNCHRONIZER
  wire request_sync;

  mgu_sync u_request_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .async_in (request),
    .sync_out (request_sync)
  );

  // HANDSHAKE
  // After reset the synchronizer reads 0 for two clocks, so the request must
  // be seen low after that before an access is accepted. A request left over
  // from before the reset is then never served.
  wire access = handshake_ready_q & request_sync & ~acknowledge_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      settle_q <= 1'b0;
      handshake_ready_q <= 1'b0;
      acknowledge_q <= 1'b0;
    end else begin
      settle_q <= 1'b1;
      if (settle_q && !request_sync) begin
        handshake_ready_q <= 1'b1;
      end
      if (access) begin
        acknowledge_q <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_q <= 1'b0;
      end
    end
  end

  // ADDRESS DECODE
  wire select_ctrl = request_address == OFFSET_CTRL;
  wire select_weights01 = request_address == OFFSET_WEIGHTS01;
  wire select_weights23 = request_address == OFFSET_WEIGHTS23;
  wire select_status = request_address == OFFSET_STATUS;
  wire select_regions = request_address == OFFSET_REGIONS;
  wire select_stalls = request_address == OFFSET_STALLS;
  wire mapped = select_ctrl | select_weights01 | select_weights23 | select_status | select_regions | select_stalls;
  wire error = ~mapped | (request_write & (select_regions | select_stalls));

  wire write_ctrl = access & request_write & select_ctrl;
  wire write_weights01 = access & request_write & select_weights01;
  wire write_weights23 = access & request_write & select_weights23;
  wire write_status = access & request_write & select_status;

  // READ DATA
  wire busy = regions_open_q != 2'd0;
  wire [31:0] ctrl_value = {28'd0, ctrl_kernel_q, ctrl_format_q, ctrl_enable_q};
  wire [31:0] weights01_value = {4'd0, staged_weight1_q, 4'd0, staged_weight0_q};
  wire [31:0] weights23_value = {4'd0, staged_weight3_q, 4'd0, staged_weight2_q};
  wire [31:0] status_value = {22'd0, last_missing_q, last_early_q, 4'd0, level, busy};

  reg [31:0] read_value;

  always @(*) begin
    case (1'b1)
      select_ctrl: read_value = ctrl_value;
      select_weights01: read_value = weights01_value;
      select_weights23: read_value = weights23_value;
      select_status: read_value = status_value;
      select_regions: read_value = regions_q;
      select_stalls: read_value = stalls_q;
      default: read_value = 32'd0;
    endcase
  end

  // RESPONSE
  // Held under the acknowledge and read by the bridge on pclk.
  wire response_clk;

  mgu_clock_gate u_response_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (scan_en),
    .gated_clk (response_clk)
  );

  always @(posedge response_clk) begin
    response_read_data_q <= read_value;
    response_error_q <= error;
  end

  // CTRL, STAGING AND COMMIT
  always @(posedge clk) begin
    if (!reset_n) begin
      ctrl_enable_q <= 1'b0;
      ctrl_format_q <= 2'd0;
      ctrl_kernel_q <= 1'b0;
      staged_weight0_q <= 12'd0;
      staged_weight1_q <= 12'd0;
      staged_weight2_q <= 12'd0;
      staged_weight3_q <= 12'd0;
      committed_weight0_q <= 12'd0;
      committed_weight1_q <= 12'd0;
      committed_weight2_q <= 12'd0;
      committed_weight3_q <= 12'd0;
    end else begin
      if (write_weights01) begin
        staged_weight0_q <= request_write_data[11:0];
        staged_weight1_q <= request_write_data[27:16];
      end
      if (write_weights23) begin
        staged_weight2_q <= request_write_data[11:0];
        staged_weight3_q <= request_write_data[27:16];
      end
      if (write_ctrl) begin
        ctrl_enable_q <= request_write_data[0];
        ctrl_format_q <= request_write_data[2:1];
        ctrl_kernel_q <= request_write_data[3];
        committed_weight0_q <= staged_weight0_q;
        committed_weight1_q <= staged_weight1_q;
        committed_weight2_q <= staged_weight2_q;
        committed_weight3_q <= staged_weight3_q;
      end
    end
  end

  // PENDING SETTINGS
  // A region takes the set committed by the clock after its first beat is
  // taken at the port, which keeps src_valid off the 51 enables. Its first read
  // comes later, so a commit in between must not reach it.
  always @(posedge clk) begin
    if (!reset_n) begin
      pending_format_q <= 2'd0;
      pending_kernel_q <= 1'b0;
      pending_weight0_q <= 12'd0;
      pending_weight1_q <= 12'd0;
      pending_weight2_q <= 12'd0;
      pending_weight3_q <= 12'd0;
    end else if (region_accepted) begin
      pending_format_q <= ctrl_format_q;
      pending_kernel_q <= ctrl_kernel_q;
      pending_weight0_q <= committed_weight0_q;
      pending_weight1_q <= committed_weight1_q;
      pending_weight2_q <= committed_weight2_q;
      pending_weight3_q <= committed_weight3_q;
    end
  end

  // WORKING SETTINGS
  always @(posedge clk) begin
    if (!reset_n) begin
      working_format_q <= 2'd0;
      working_kernel_q <= 1'b0;
      working_weight0_q <= 12'd0;
      working_weight1_q <= 12'd0;
      working_weight2_q <= 12'd0;
      working_weight3_q <= 12'd0;
    end else if (settings_load) begin
      working_format_q <= pending_format_q;
      working_kernel_q <= pending_kernel_q;
      working_weight0_q <= pending_weight0_q;
      working_weight1_q <= pending_weight1_q;
      working_weight2_q <= pending_weight2_q;
      working_weight3_q <= pending_weight3_q;
    end
  end

  // STATUS AND COUNTERS
  // A flag raised in the clock of its write-1-to-clear stays set. Each count's
  // increment depends on its own register only, and is kept as a net of its
  // own so that synthesis builds it apart from the count enable: the stall
  // flag arrives late from the read issue, and folded into the increment it
  // led a chain of eight OR5 gates (run route-05, placement).
  (* keep *) wire [31:0] regions_next = regions_q + 32'd1;
  (* keep *) wire [31:0] stalls_next = stalls_q + 32'd1;

  always @(posedge clk) begin
    if (!reset_n) begin
      regions_open_q <= 2'd0;
      last_early_q <= 1'b0;
      last_missing_q <= 1'b0;
      regions_q <= 32'd0;
      stalls_q <= 32'd0;
    end else begin
      case ({region_started, region_finished})
        2'b10: regions_open_q <= regions_open_q + 2'd1;
        2'b01: regions_open_q <= regions_open_q - 2'd1;
        default: regions_open_q <= regions_open_q;
      endcase
      if (last_early) begin
        last_early_q <= 1'b1;
      end else if (write_status && request_write_data[8]) begin
        last_early_q <= 1'b0;
      end
      if (last_missing) begin
        last_missing_q <= 1'b1;
      end else if (write_status && request_write_data[9]) begin
        last_missing_q <= 1'b0;
      end
      if (region_finished) begin
        regions_q <= regions_next;
      end
      if (stall) begin
        stalls_q <= stalls_next;
      end
    end
  end

  assign acknowledge = acknowledge_q;
  assign response_read_data = response_read_data_q;
  assign response_error = response_error_q;
  assign enable = ctrl_enable_q;
  assign working_format = working_format_q;
  assign working_kernel = working_kernel_q;
  assign working_weight0 = working_weight0_q;
  assign working_weight1 = working_weight1_q;
  assign working_weight2 = working_weight2_q;
  assign working_weight3 = working_weight3_q;

endmodule
