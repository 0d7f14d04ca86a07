// CHECKERS

// A clock gate that loads a stage from the one before it must be closed in
// every clock in which that earlier stage holds no valid data. The checker
// keeps its own copy of the valid chain from the unit's input valid, so a
// wrong valid bit in the RTL cannot hide itself.
module mgu_gate_check #(
  parameter DEPTH = 0                   // clocks from the unit's input to the stage feeding the gate
) (
  input wire clk,
  input wire reset_n,
  input wire in_valid,
  input wire enable
);

  reg [DEPTH:0] line = '0;              // line[k]: the input valid k + 1 clocks ago
  reg           armed = 1'b0;
  wire          stage_valid = (DEPTH == 0) ? in_valid : line[(DEPTH == 0) ? 0 : DEPTH - 1];

  always @(posedge clk) begin
    if (armed && enable && !stage_valid)
      mgu_tb.error($sformatf("%m: clock gate enabled while the stage %0d clocks after the input holds no valid data", DEPTH));

    if (!reset_n)
      armed <= 1'b1;

    line <= reset_n ? (DEPTH + 1)'({line, in_valid}) : '0;
  end

endmodule

// In the first clock after the synchronized reset is released, every control
// register must still hold its reset value.
module mgu_reset_check #(
  parameter        WIDTH = 1,
  parameter string NAMES = ""
) (
  input wire             clk,
  input wire             reset_n,
  input wire [WIDTH-1:0] value,
  input wire [WIDTH-1:0] reset_value
);

  reg in_reset = 1'b0;
  int releases = 0;

  always @(posedge clk) begin
    if (in_reset && reset_n) begin
      releases++;
      if (value !== reset_value)
        mgu_tb.error($sformatf("%m: {%s} is %h in the first clock after reset, reset value %h", NAMES, value, reset_value));
    end
    in_reset <= !reset_n;
  end

  // Every run releases both resets, so a checker that saw no release was never exercised.
  final begin
    if (releases == 0)
      $display("BENCH FAIL %m: no reset release seen");
  end

endmodule

// CLOCK GATES OF PIPELINE STAGES

bind mgu_fadd mgu_gate_check #(.DEPTH(0)) u_s1_gate_check (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(u_s1_gate.enable));
bind mgu_fadd mgu_gate_check #(.DEPTH(1)) u_s2_gate_check (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(u_s2_gate.enable));

bind mgu_fmul mgu_gate_check #(.DEPTH(0)) u_s1_gate_check (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(u_s1_gate.enable));
bind mgu_fmul mgu_gate_check #(.DEPTH(1)) u_s2_gate_check (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(u_s2_gate.enable));

bind mgu_decode mgu_gate_check #(.DEPTH(0)) u_s1_gate_check (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(u_gate_s1.enable));
bind mgu_decode mgu_gate_check #(.DEPTH(1)) u_s2_gate_check (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(u_gate_s2.enable));

bind mgu_encode mgu_gate_check #(.DEPTH(0)) u_s1_gate_check (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(u_gate_s1.enable));
bind mgu_encode mgu_gate_check #(.DEPTH(1)) u_s2_gate_check (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(u_gate_s2.enable));

bind mgu_level_buffers mgu_gate_check #(.DEPTH(0)) u_access_tag_gate_check (.clk(clk), .reset_n(reset_n), .in_valid(read_valid), .enable(u_access_tag_gate.enable));
bind mgu_level_buffers mgu_gate_check #(.DEPTH(1)) u_sram_tag_gate_check (.clk(clk), .reset_n(reset_n), .in_valid(read_valid), .enable(u_sram_tag_gate.enable));
bind mgu_level_buffers mgu_gate_check #(.DEPTH(2)) u_read_tag_gate_check (.clk(clk), .reset_n(reset_n), .in_valid(read_valid), .enable(u_read_tag_gate.enable));
bind mgu_level_buffers mgu_gate_check #(.DEPTH(3)) u_decode_tag_gate_check (.clk(clk), .reset_n(reset_n), .in_valid(read_valid), .enable(u_decode_tag_gate.enable));
bind mgu_level_buffers mgu_gate_check #(.DEPTH(4)) u_lane_tag_gate_check (.clk(clk), .reset_n(reset_n), .in_valid(read_valid), .enable(u_lane_tag_gate.enable));
bind mgu_level_buffers mgu_gate_check #(.DEPTH(2)) u_read_gate_check0 (.clk(clk), .reset_n(reset_n), .in_valid(read_valid), .enable(g_position[0].u_read_gate.enable));
bind mgu_level_buffers mgu_gate_check #(.DEPTH(2)) u_read_gate_check1 (.clk(clk), .reset_n(reset_n), .in_valid(read_valid), .enable(g_position[1].u_read_gate.enable));
bind mgu_level_buffers mgu_gate_check #(.DEPTH(2)) u_read_gate_check2 (.clk(clk), .reset_n(reset_n), .in_valid(read_valid), .enable(g_position[2].u_read_gate.enable));
bind mgu_level_buffers mgu_gate_check #(.DEPTH(2)) u_read_gate_check3 (.clk(clk), .reset_n(reset_n), .in_valid(read_valid), .enable(g_position[3].u_read_gate.enable));

// Renormalization carries the operands for 14 clocks. Its split stage is fed
// by the sum of squares, six clocks after the input.
bind mgu_renorm mgu_gate_check #(.DEPTH(0)) u_carry_gate_check1 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_carry[1].u_gate.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(1)) u_carry_gate_check2 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_carry[2].u_gate.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(2)) u_carry_gate_check3 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_carry[3].u_gate.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(3)) u_carry_gate_check4 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_carry[4].u_gate.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(4)) u_carry_gate_check5 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_carry[5].u_gate.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(5)) u_carry_gate_check6 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_carry[6].u_gate.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(6)) u_carry_gate_check7 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_carry[7].u_gate.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(7)) u_carry_gate_check8 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_carry[8].u_gate.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(8)) u_carry_gate_check9 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_carry[9].u_gate.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(9)) u_carry_gate_check10 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_carry[10].u_gate.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(10)) u_carry_gate_check11 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_carry[11].u_gate.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(11)) u_carry_gate_check12 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_carry[12].u_gate.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(12)) u_carry_gate_check13 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_carry[13].u_gate.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(13)) u_carry_gate_check14 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_carry[14].u_gate.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(6)) u_split_gate_check (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(u_gate_split.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(7)) u_seed_gate_check (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(u_gate_seed.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(8)) u_newton_gate_check9 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_newton[9].u_gate.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(9)) u_newton_gate_check10 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_newton[10].u_gate.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(10)) u_newton_gate_check11 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_newton[11].u_gate.enable));
bind mgu_renorm mgu_gate_check #(.DEPTH(11)) u_newton_gate_check12 (.clk(clk), .reset_n(reset_n), .in_valid(in_valid), .enable(g_newton[12].u_gate.enable));

// CONTROL REGISTERS AFTER RESET

bind mgu mgu_reset_check #(.WIDTH(1), .NAMES("region_finished_q")) u_reset_check (
  .clk(clk), .reset_n(core_reset_n), .value(region_finished_q), .reset_value(1'b0));

bind mgu_sync mgu_reset_check #(.WIDTH(2), .NAMES("stage1_q, stage2_q")) u_reset_check (
  .clk(clk), .reset_n(reset_n), .value({stage1_q, stage2_q}), .reset_value(2'b00));

bind mgu_skid_buffer mgu_reset_check #(.WIDTH(3), .NAMES("in_ready_q, main_valid_q, spare_valid_q")) u_reset_check (
  .clk(clk), .reset_n(reset_n), .value({in_ready_q, main_valid_q, spare_valid_q}), .reset_value(3'b000));

bind mgu_apb_bridge mgu_reset_check #(.WIDTH(38), .NAMES("state_q, settle_q, request_q, pready_q, pslverr_q, prdata_q")) u_reset_check (
  .clk(pclk), .reset_n(reset_n), .value({state_q, settle_q, request_q, pready_q, pslverr_q, prdata_q}), .reset_value({STATE_SETTLE, 36'd0}));

bind mgu_registers mgu_reset_check #(.WIDTH(3), .NAMES("settle_q, handshake_ready_q, acknowledge_q")) u_handshake_reset_check (
  .clk(clk), .reset_n(reset_n), .value({settle_q, handshake_ready_q, acknowledge_q}), .reset_value(3'b000));
bind mgu_registers mgu_reset_check #(.WIDTH(100), .NAMES("ctrl_enable_q, ctrl_format_q, ctrl_kernel_q, staged and committed weights")) u_ctrl_reset_check (
  .clk(clk), .reset_n(reset_n),
  .value({ctrl_enable_q, ctrl_format_q, ctrl_kernel_q, staged_weight0_q, staged_weight1_q, staged_weight2_q, staged_weight3_q,
          committed_weight0_q, committed_weight1_q, committed_weight2_q, committed_weight3_q}),
  .reset_value(100'd0));
bind mgu_registers mgu_reset_check #(.WIDTH(102), .NAMES("pending and working format, kernel and weights")) u_settings_reset_check (
  .clk(clk), .reset_n(reset_n),
  .value({pending_format_q, pending_kernel_q, pending_weight0_q, pending_weight1_q, pending_weight2_q, pending_weight3_q,
          working_format_q, working_kernel_q, working_weight0_q, working_weight1_q, working_weight2_q, working_weight3_q}),
  .reset_value(102'd0));
bind mgu_registers mgu_reset_check #(.WIDTH(68), .NAMES("regions_open_q, last_early_q, last_missing_q, regions_q, stalls_q")) u_status_reset_check (
  .clk(clk), .reset_n(reset_n), .value({regions_open_q, last_early_q, last_missing_q, regions_q, stalls_q}), .reset_value(68'd0));

bind mgu_source_writer mgu_reset_check #(.WIDTH(26), .NAMES("port_beat_q, region_accepted_q, beat_q, rows_q, waiting_q")) u_reset_check (
  .clk(clk), .reset_n(reset_n), .value({port_beat_q, region_accepted_q, beat_q, rows_q, waiting_q}), .reset_value(26'd0));

bind mgu_read_issue mgu_reset_check #(.WIDTH(47), .NAMES("active_q, level_q, x_q, y_q, tap_q, previous_written_q, source_pending_q, buffer_free_q, rows1_q to rows4_q, credits_q")) u_reset_check (
  .clk(clk), .reset_n(reset_n),
  .value({active_q, level_q, x_q, y_q, tap_q, previous_written_q, source_pending_q, buffer_free_q, rows1_q, rows2_q, rows3_q, rows4_q, credits_q}),
  .reset_value({1'b0, 3'd1, 4'd0, 4'd0, 3'd0, 1'b1, 1'b0, 1'b0, 24'd0, CREDITS}));

bind mgu_level_buffers mgu_reset_check #(.WIDTH(20), .NAMES("access, SRAM, read and decode valids, enable and write of each SRAM")) u_reset_check (
  .clk(clk), .reset_n(reset_n),
  .value({access_valid_q, sram_valid_q, read_valid_q, decode_valid_q,
          g_position[0].a_enable_q, g_position[0].a_write_q, g_position[0].b_enable_q, g_position[0].b_write_q,
          g_position[1].a_enable_q, g_position[1].a_write_q, g_position[1].b_enable_q, g_position[1].b_write_q,
          g_position[2].a_enable_q, g_position[2].a_write_q, g_position[2].b_enable_q, g_position[2].b_write_q,
          g_position[3].a_enable_q, g_position[3].a_write_q, g_position[3].b_enable_q, g_position[3].b_write_q}),
  .reset_value(20'd0));

bind mgu_decode mgu_reset_check #(.WIDTH(2), .NAMES("s1_valid, out_valid")) u_reset_check (
  .clk(clk), .reset_n(reset_n), .value({s1_valid, out_valid}), .reset_value(2'b00));

bind mgu_fmul mgu_reset_check #(.WIDTH(2), .NAMES("s1_valid, s2_valid")) u_reset_check (
  .clk(clk), .reset_n(reset_n), .value({s1_valid, s2_valid}), .reset_value(2'b00));

bind mgu_fadd mgu_reset_check #(.WIDTH(2), .NAMES("s1_valid, s2_valid")) u_reset_check (
  .clk(clk), .reset_n(reset_n), .value({s1_valid, s2_valid}), .reset_value(2'b00));

bind mgu_filter_lane mgu_reset_check #(.WIDTH(25), .NAMES("row_q[1:10], half_q[1:4], hrow_busy_q")) u_reset_check (
  .clk(clk), .reset_n(reset_n),
  .value({row_q[1], row_q[2], row_q[3], row_q[4], row_q[5], row_q[6], row_q[7], row_q[8], row_q[9], row_q[10],
          half_q[1], half_q[2], half_q[3], half_q[4], hrow_busy_q}),
  .reset_value(25'd0));

bind mgu_renorm mgu_reset_check #(.WIDTH(13), .NAMES("valid_q")) u_reset_check (
  .clk(clk), .reset_n(reset_n), .value(valid_q), .reset_value(13'd0));

bind mgu_encode mgu_reset_check #(.WIDTH(2), .NAMES("s1_valid, out_valid")) u_reset_check (
  .clk(clk), .reset_n(reset_n), .value({s1_valid, out_valid}), .reset_value(2'b00));

bind mgu_output_counter mgu_reset_check #(.WIDTH(14), .NAMES("level_q, x_q, y_q, valid_q, row_end_q, last_q")) u_reset_check (
  .clk(clk), .reset_n(reset_n), .value({level_q, x_q, y_q, valid_q, row_end_q, last_q}), .reset_value({3'd1, 11'd0}));

bind mgu_result_fifo mgu_reset_check #(.WIDTH(17), .NAMES("head_q, tail_q, count_q, credit_return_q")) u_reset_check (
  .clk(clk), .reset_n(reset_n), .value({head_q, tail_q, count_q, credit_return_q}), .reset_value(17'd0));
