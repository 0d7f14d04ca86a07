// Mipmap generation unit of one copy engine.
module mgu #(
  parameter TEXELS_PER_CLOCK = 2
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        pclk,
  input  wire        presetn,

  // Source stream
  input  wire        src_valid,
  output wire        src_ready,
  input  wire [63:0] src_data,
  input  wire        src_last,

  // Result stream
  output wire        res_valid,
  input  wire        res_ready,
  output wire [63:0] res_data,
  output wire [2:0]  res_level,
  output wire        res_last,

  // APB3
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output wire [31:0] apb_prdata,
  output wire        apb_pready,
  output wire        apb_pslverr,

  // Scan
  input  wire        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [16:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [16:0] scan_out
);

  // SIZING CHECK
  // Only two taps a clock are built. Any other value names a module that
  // does not exist, so elaboration stops.
  generate
    if (TEXELS_PER_CLOCK != 2) begin : g_bad_texels_per_clock
      mgu_texels_per_clock_must_be_2 u_stop ();
    end
  endgenerate

  // RESET SYNCHRONIZERS
  wire core_reset_n;
  wire apb_reset_n;
  wire core_reset_pclk_n;

  mgu_reset_sync u_clk_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_reset_n)
  );

  mgu_reset_sync u_pclk_reset_sync (
    .clk           (pclk),
    .async_reset_n (presetn),
    .sync_reset_n  (apb_reset_n)
  );

  mgu_reset_sync u_core_reset_pclk_sync (
    .clk           (pclk),
    .async_reset_n (rst_n),
    .sync_reset_n  (core_reset_pclk_n)
  );

  // APB BRIDGE AND REGISTERS
  wire        request;
  wire [11:0] request_address;
  wire [31:0] request_write_data;
  wire        request_write;
  wire        acknowledge;
  wire [31:0] response_read_data;
  wire        response_error;

  mgu_apb_bridge u_apb_bridge (
    .pclk               (pclk),
    .reset_n            (apb_reset_n),
    .core_reset_n       (core_reset_pclk_n),
    .scan_en            (scan_en),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .request            (request),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_write      (request_write),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error)
  );

  wire        settings_load;
  wire        enable;
  wire [1:0]  format;
  wire        kernel;
  wire [11:0] weight0;
  wire [11:0] weight1;
  wire [11:0] weight2;
  wire [11:0] weight3;
  wire [2:0]  status_level;
  wire        region_accepted;
  wire        region_started;
  wire        region_finished;
  wire        last_early;
  wire        last_missing;
  wire        stall;

  mgu_registers u_registers (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_write      (request_write),
    .acknowledge        (acknowledge),
    .response_read_data (response_read_data),
    .response_error     (response_error),
    .settings_load      (settings_load),
    .enable             (enable),
    .working_format     (format),
    .working_kernel     (kernel),
    .working_weight0    (weight0),
    .working_weight1    (weight1),
    .working_weight2    (weight2),
    .working_weight3    (weight3),
    .level              (status_level),
    .region_accepted    (region_accepted),
    .region_started     (region_started),
    .region_finished    (region_finished),
    .last_early         (last_early),
    .last_missing       (last_missing),
    .stall              (stall)
  );

  // SOURCE PORT
  wire        source_ready;
  wire        beat_valid;
  wire [64:0] beat;
  wire        beat_ready;

  mgu_skid_buffer #(
    .WIDTH (65)
  ) u_source_skid (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .in_enable (enable),
    .in_valid  (src_valid),
    .in_ready  (source_ready),
    .in_data   ({src_last, src_data}),
    .out_valid (beat_valid),
    .out_ready (beat_ready),
    .out_data  (beat)
  );

  assign src_ready = source_ready & core_reset_n;

  wire        buffer_free;
  wire        source_write;
  wire        source_parity;
  wire [7:0]  source_word;
  wire [31:0] source_data_even;
  wire [31:0] source_data_odd;
  wire [5:0]  source_rows;

  mgu_source_writer u_source_writer (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .port_accept     (src_valid & source_ready),
    .beat_valid      (beat_valid),
    .beat_data       (beat[63:0]),
    .beat_last       (beat[64]),
    .beat_ready      (beat_ready),
    .buffer_free     (buffer_free),
    .write_valid     (source_write),
    .write_parity    (source_parity),
    .write_word      (source_word),
    .write_data_even (source_data_even),
    .write_data_odd  (source_data_odd),
    .rows_written    (source_rows),
    .region_accepted (region_accepted),
    .region_started  (region_started),
    .last_early      (last_early),
    .last_missing    (last_missing)
  );

  // READ ISSUE
  wire        region_written;
  wire        row_written;
  wire [2:0]  row_level;
  wire [1:0]  credit_return;
  wire        writeback_write;
  wire        writeback_buffer;
  wire [1:0]  writeback_position;
  wire [7:0]  writeback_word;
  wire [31:0] writeback_data;
  wire        read_valid;
  wire        read_buffer;
  wire        read_parity;
  wire [7:0]  read_word_odd;
  wire [7:0]  read_word_even;
  wire [1:0]  read_row;
  wire        read_half;

  mgu_read_issue u_read_issue (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .kernel             (kernel),
    .settings_load      (settings_load),
    .region_started     (region_started),
    .region_written     (region_written),
    .buffer_free        (buffer_free),
    .source_rows        (source_rows),
    .row_written        (row_written),
    .row_level          (row_level),
    .credit_return      (credit_return),
    .source_write       (source_write),
    .source_parity      (source_parity),
    .writeback_write    (writeback_write),
    .writeback_buffer   (writeback_buffer),
    .writeback_parity   (writeback_position[1]),
    .read_valid         (read_valid),
    .read_buffer        (read_buffer),
    .read_parity        (read_parity),
    .read_word_odd      (read_word_odd),
    .read_word_even     (read_word_even),
    .read_row           (read_row),
    .read_half          (read_half),
    .level              (status_level),
    .stall              (stall)
  );

  // LEVEL BUFFERS
  wire        pair_valid;
  wire [31:0] pair_odd;
  wire [31:0] pair_even;
  wire [1:0]  tag_row;
  wire        tag_half;
  wire        tag_half_next;

  mgu_level_buffers u_level_buffers (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .read_valid         (read_valid),
    .read_buffer        (read_buffer),
    .read_parity        (read_parity),
    .read_word_odd      (read_word_odd),
    .read_word_even     (read_word_even),
    .read_row           (read_row),
    .read_half          (read_half),
    .source_write       (source_write),
    .source_parity      (source_parity),
    .source_word        (source_word),
    .source_data_even   (source_data_even),
    .source_data_odd    (source_data_odd),
    .writeback_write    (writeback_write),
    .writeback_buffer   (writeback_buffer),
    .writeback_position (writeback_position),
    .writeback_word     (writeback_word),
    .writeback_data     (writeback_data),
    .pair_valid         (pair_valid),
    .pair_odd           (pair_odd),
    .pair_even          (pair_even),
    .tag_row            (tag_row),
    .tag_half           (tag_half),
    .tag_half_next      (tag_half_next)
  );

  // DECODE
  wire        odd_valid;
  wire [23:0] odd_channel0;
  wire [23:0] odd_channel1;
  wire [23:0] odd_channel2;
  wire [23:0] odd_channel3;
  /* verilator lint_off UNUSEDSIGNAL */
  wire        even_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [23:0] even_channel0;
  wire [23:0] even_channel1;
  wire [23:0] even_channel2;
  wire [23:0] even_channel3;

  mgu_decode u_decode_odd (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (pair_valid),
    .format    (format),
    .texel     (pair_odd),
    .out_valid (odd_valid),
    .channel0  (odd_channel0),
    .channel1  (odd_channel1),
    .channel2  (odd_channel2),
    .channel3  (odd_channel3)
  );

  mgu_decode u_decode_even (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (pair_valid),
    .format    (format),
    .texel     (pair_even),
    .out_valid (even_valid),
    .channel0  (even_channel0),
    .channel1  (even_channel1),
    .channel2  (even_channel2),
    .channel3  (even_channel3)
  );

  // FILTER LANES
  wire        lane_r_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  wire        lane_g_valid;
  wire        lane_b_valid;
  wire        lane_a_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  wire [23:0] lane_r_result;
  wire [23:0] lane_g_result;
  wire [23:0] lane_b_result;
  wire [23:0] lane_a_result;

  mgu_filter_lane u_lane_r (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (odd_valid),
    .in_row    (tag_row),
    .in_half   (tag_half),
    .in_half_next (tag_half_next),
    .tap_odd   (odd_channel0),
    .tap_even  (even_channel0),
    .kernel    (kernel),
    .weight0   (weight0),
    .weight1   (weight1),
    .weight2   (weight2),
    .weight3   (weight3),
    .out_valid (lane_r_valid),
    .result    (lane_r_result)
  );

  mgu_filter_lane u_lane_g (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (odd_valid),
    .in_row    (tag_row),
    .in_half   (tag_half),
    .in_half_next (tag_half_next),
    .tap_odd   (odd_channel1),
    .tap_even  (even_channel1),
    .kernel    (kernel),
    .weight0   (weight0),
    .weight1   (weight1),
    .weight2   (weight2),
    .weight3   (weight3),
    .out_valid (lane_g_valid),
    .result    (lane_g_result)
  );

  mgu_filter_lane u_lane_b (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (odd_valid),
    .in_row    (tag_row),
    .in_half   (tag_half),
    .in_half_next (tag_half_next),
    .tap_odd   (odd_channel2),
    .tap_even  (even_channel2),
    .kernel    (kernel),
    .weight0   (weight0),
    .weight1   (weight1),
    .weight2   (weight2),
    .weight3   (weight3),
    .out_valid (lane_b_valid),
    .result    (lane_b_result)
  );

  mgu_filter_lane u_lane_a (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (odd_valid),
    .in_row    (tag_row),
    .in_half   (tag_half),
    .in_half_next (tag_half_next),
    .tap_odd   (odd_channel3),
    .tap_even  (even_channel3),
    .kernel    (kernel),
    .weight0   (weight0),
    .weight1   (weight1),
    .weight2   (weight2),
    .weight3   (weight3),
    .out_valid (lane_a_valid),
    .result    (lane_a_result)
  );

  // RENORMALIZATION AND ENCODE
  wire        renorm_valid;
  wire [23:0] renorm_x;
  wire [23:0] renorm_y;
  wire [23:0] renorm_z;
  wire [23:0] renorm_a;
  wire        encode_valid;
  wire [31:0] encode_texel;

  mgu_renorm u_renorm (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (lane_r_valid),
    .snorm     (format == 2'd3),
    .x         (lane_r_result),
    .y         (lane_g_result),
    .z         (lane_b_result),
    .a         (lane_a_result),
    .out_valid (renorm_valid),
    .x_out     (renorm_x),
    .y_out     (renorm_y),
    .z_out     (renorm_z),
    .a_out     (renorm_a)
  );

  mgu_encode u_encode (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .in_valid  (renorm_valid),
    .format    (format),
    .channel0  (renorm_x),
    .channel1  (renorm_y),
    .channel2  (renorm_z),
    .channel3  (renorm_a),
    .out_valid (encode_valid),
    .texel     (encode_texel)
  );

  // WRITE-BACK AND RESULT PORT
  wire        push_valid;
  wire [31:0] push_texel;
  wire [2:0]  push_level;
  wire        push_last;

  mgu_output_counter u_output_counter (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .in_valid           (encode_valid),
    .texel              (encode_texel),
    .writeback_write    (writeback_write),
    .writeback_buffer   (writeback_buffer),
    .writeback_position (writeback_position),
    .writeback_word     (writeback_word),
    .writeback_data     (writeback_data),
    .push_valid         (push_valid),
    .push_texel         (push_texel),
    .push_level         (push_level),
    .push_last          (push_last),
    .row_written        (row_written),
    .row_level          (row_level),
    .region_written     (region_written)
  );

  wire        fifo_valid;
  wire        fifo_ready;
  wire [63:0] fifo_data;
  wire [2:0]  fifo_level;
  wire        fifo_last;

  mgu_result_fifo u_result_fifo (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .push_valid    (push_valid),
    .push_texel    (push_texel),
    .push_level    (push_level),
    .push_last     (push_last),
    .beat_valid    (fifo_valid),
    .beat_ready    (fifo_ready),
    .beat_data     (fifo_data),
    .beat_level    (fifo_level),
    .beat_last     (fifo_last),
    .credit_return (credit_return)
  );

  wire        result_valid;
  wire [67:0] result;

  mgu_skid_buffer #(
    .WIDTH (68)
  ) u_result_skid (
    .clk       (clk),
    .reset_n   (core_reset_n),
    .scan_en   (scan_en),
    .in_enable (1'b1),
    .in_valid  (fifo_valid),
    .in_ready  (fifo_ready),
    .in_data   ({fifo_last, fifo_level, fifo_data}),
    .out_valid (result_valid),
    .out_ready (res_ready),
    .out_data  (result)
  );

  // RESULT PORT RESET
  // The port has a reset synchronizer of its own beside the pins, so that its
  // gating stays off the core reset tree. Both release on the same edge.
  wire result_reset_n;

  mgu_reset_sync u_result_reset_sync (
    .clk           (clk),
    .async_reset_n (rst_n),
    .sync_reset_n  (result_reset_n)
  );

  // The synchronized reset forces the port low at once on rst_n.
  assign res_valid = result_valid & result_reset_n;
  assign res_data = result[63:0] & {64{result_reset_n}};
  assign res_level = result[66:64] & {3{result_reset_n}};
  assign res_last = result[67] & result_reset_n;

  // LEVEL 5 BEAT TAKEN
  // Registered at the port, so res_ready does not cross the die to REGIONS.
  reg region_finished_q;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      region_finished_q <= 1'b0;
    end else begin
      region_finished_q <= res_valid & res_ready & (res_level == 3'd5);
    end
  end

  assign region_finished = region_finished_q;

  // SCAN
  // Chains are stitched after synthesis. scan_in is unused here.
  assign scan_out = 17'd0;

endmodule
