// APB3 slave that passes each access to the core clock by a four-phase handshake.
module mgu_apb_bridge (
  input  wire        pclk,
  input  wire        reset_n,          // presetn, synchronized
  input  wire        core_reset_n,     // rst_n, synchronized to pclk
  input  wire        scan_en,

  // APB
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  // Core handshake
  output wire        request,
  output wire [11:0] request_address,
  output wire [31:0] request_write_data,
  output wire        request_write,
  input  wire        acknowledge,      // core clock
  input  wire [31:0] response_read_data,
  input  wire        response_error
);

  localparam STATE_SETTLE = 2'd0;
  localparam STATE_IDLE = 2'd1;
  localparam STATE_WAIT = 2'd2;
  localparam STATE_DONE = 2'd3;

  reg [1:0]  state_q;
  reg        settle_q;
  reg        request_q;
  reg        pready_q;
  reg        pslverr_q;
  reg [31:0] prdata_q;
  reg [11:0] address_q;
  reg [31:0] write_data_q;
  reg        write_q;

  wire acknowledge_sync;

  mgu_sync u_acknowledge_sync (
    .clk      (pclk),
    .reset_n  (reset_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // ACCESS PHASE
  // A new access starts only once the previous acknowledge is seen low.
  wire access = apb_psel & apb_penable;
  wire start = (state_q == STATE_IDLE) & access & ~acknowledge_sync;
  wire capture = start & core_reset_n;

  // HANDSHAKE STATE
  // After reset the synchronizer holds 0 for two clocks, so the bridge waits
  // those out before it trusts a low acknowledge.
  always @(posedge pclk) begin
    if (!reset_n) begin
      state_q <= STATE_SETTLE;
      settle_q <= 1'b0;
      request_q <= 1'b0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= 32'd0;
    end else begin
      case (state_q)
        STATE_SETTLE: begin
          settle_q <= 1'b1;
          if (settle_q) begin
            state_q <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          if (start) begin
            if (core_reset_n) begin
              request_q <= 1'b1;
              state_q <= STATE_WAIT;
            end else begin
              pready_q <= 1'b1;
              pslverr_q <= 1'b1;
              prdata_q <= 32'd0;
              state_q <= STATE_DONE;
            end
          end
        end
        STATE_WAIT: begin
          if (!core_reset_n) begin
            request_q <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= 1'b1;
            prdata_q <= 32'd0;
            state_q <= STATE_DONE;
          end else if (acknowledge_sync) begin
            request_q <= 1'b0;
            pready_q <= 1'b1;
            pslverr_q <= response_error;
            prdata_q <= response_read_data;
            state_q <= STATE_DONE;
          end
        end
        default: begin
          pready_q <= 1'b0;
          pslverr_q <= 1'b0;
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  // HELD ACCESS
  wire capture_clk;

  mgu_clock_gate u_capture_gate (
    .clk       (pclk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always @(posedge capture_clk) begin
    address_q <= apb_paddr;
    write_data_q <= apb_pwdata;
    write_q <= apb_pwrite;
  end

  // OUTPUTS
  // pready and pslverr are also gated by the synchronized reset, so that they
  // are low for the whole of presetn, including the clock before they clear.
  assign apb_pready = pready_q & reset_n;
  assign apb_pslverr = pslverr_q & reset_n;
  assign apb_prdata = prdata_q;
  assign request = request_q;
  assign request_address = address_q;
  assign request_write_data = write_data_q;
  assign request_write = write_q;

endmodule
