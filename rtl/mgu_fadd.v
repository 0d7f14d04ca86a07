// Rounded sum or difference of two floats, two clocks.
module mgu_fadd #(
  // 1 where neither operand is ever negative and subtract is tied to 1:
  // every operation is then a subtraction, and that is not held.
  parameter SUBTRACT_ONLY = 0
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [23:0] a,
  input  wire [23:0] b,
  input  wire        subtract,
  output wire        out_valid,
  output wire [23:0] sum
);

  // Every adder is one shared 32-bit function, so the upper sum bits of the
  // narrow ones are left open.
  /* verilator lint_off UNUSEDSIGNAL */

  // PARALLEL-PREFIX ADDER
  // Yosys maps a plain + to a ripple carry chain, so every adder on a
  // stage path is written as a Kogge-Stone prefix of generate and propagate.
  function [32:0] fast_add;
    input [31:0] x;
    input [31:0] y;
    input        carry_in;
    reg   [32:0] generate_bits;
    reg   [32:0] propagate_bits;
    integer      span;
    begin
      generate_bits = {x & y, carry_in};
      propagate_bits = {x ^ y, 1'b0};
      for (span = 1; span < 33; span = span * 2) begin
        generate_bits = generate_bits | (propagate_bits & (generate_bits << span));
        propagate_bits = propagate_bits & (propagate_bits << span);
      end
      fast_add = {generate_bits[32], x ^ y ^ generate_bits[31:0]};
    end
  endfunction

  // OPERANDS
  wire        a_zero = (a[22:15] == 8'd0);
  wire        b_zero = (b[22:15] == 8'd0);
  wire [15:0] a_significand = a_zero ? 16'd0 : {1'b1, a[14:0]};
  wire [15:0] b_significand = b_zero ? 16'd0 : {1'b1, b[14:0]};
  wire        b_sign = b[23] ^ subtract;
  wire        effective_subtract = a[23] ^ b_sign;

  // EXPONENT DIFFERENCE AND SWAP
  // Only the exponents decide the swap, so with equal exponents the far
  // path can see a negative difference. The near path covers that case.
  wire [32:0] difference_ab = fast_add({24'd0, a[22:15]}, {24'hFFFFFF, ~b[22:15]}, 1'b1);
  wire [32:0] difference_ba = fast_add({24'd0, b[22:15]}, {24'hFFFFFF, ~a[22:15]}, 1'b1);
  wire        swap = difference_ab[8];
  wire [7:0]  distance = swap ? difference_ba[7:0] : difference_ab[7:0];
  wire [7:0]  larger_exponent = swap ? b[22:15] : a[22:15];
  wire [15:0] larger_significand = swap ? b_significand : a_significand;
  wire [15:0] smaller_significand = swap ? a_significand : b_significand;
  wire        larger_sign = swap ? b_sign : a[23];
  wire [32:0] exponent_down = fast_add({24'd0, larger_exponent}, 32'hFFFFFFFF, 1'b0);

  // ALIGN
  // The smaller significand keeps a guard and a round bit, and every bit
  // shifted past them is ORed into the sticky bit.
  wire [17:0] aligned = {smaller_significand, 2'b00} >> distance;
  reg  [15:0] lost_mask;
  integer     bit_index;

  always @* begin
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1)
      lost_mask[bit_index] = ({24'd0, distance} > bit_index + 2);
  end

  wire aligned_sticky = |(smaller_significand & lost_mask);

  // NEAR PATH DIFFERENCE
  // Every candidate difference is formed from the unswapped operands in
  // half units of the larger operand, and the exponents pick one.
  wire [32:0] near_ab = fast_add({15'd0, a_significand, 1'b0}, {15'h7FFF, ~b_significand, 1'b1}, 1'b1);
  wire [32:0] near_ba = fast_add({15'd0, b_significand, 1'b0}, {15'h7FFF, ~a_significand, 1'b1}, 1'b1);
  wire [32:0] near_a_over = fast_add({15'd0, a_significand, 1'b0}, {16'hFFFF, ~b_significand}, 1'b1);
  wire [32:0] near_b_over = fast_add({15'd0, b_significand, 1'b0}, {16'hFFFF, ~a_significand}, 1'b1);
  wire        exponent_equal = (a[22:15] == b[22:15]);
  wire        near_b_larger = exponent_equal ? near_ab[17] : swap;
  reg  [16:0] near_difference;

  always @* begin
    case ({exponent_equal, near_b_larger})
      2'b11: near_difference = near_ba[16:0];
      2'b10: near_difference = near_ab[16:0];
      2'b01: near_difference = near_b_over[16:0];
      default: near_difference = near_a_over[16:0];
    endcase
  end

  // A near difference with its top bit at 16 has not cancelled and goes
  // to the far path, which rounds it.
  wire exponents_close = (difference_ab[8:0] == 9'h000) | (difference_ab[8:0] == 9'h001) | (difference_ab[8:0] == 9'h1FF);
  wire near = effective_subtract & exponents_close & ~near_difference[16];

  // STAGE 1: ALIGNED OPERANDS
  reg        s1_valid;
  reg        s1_sign;
  /* verilator lint_off UNDRIVEN */
  reg        s1_subtract;            // not held where SUBTRACT_ONLY
  /* verilator lint_on UNDRIVEN */
  reg        s1_near;
  reg [7:0]  s1_exponent;
  reg [15:0] s1_larger;
  reg [17:0] s1_smaller;
  reg        s1_sticky;
  reg [15:0] s1_near_difference;
  wire       s1_clk;

  mgu_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  // The exponent is registered one lower for a subtraction, where the
  // top bit of the difference sits one place lower.
  always @(posedge s1_clk) begin
    s1_sign <= near ? (near_b_larger ? b_sign : a[23]) : larger_sign;
    s1_near <= near;
    s1_exponent <= effective_subtract ? exponent_down[7:0] : larger_exponent;
    s1_larger <= larger_significand;
    s1_smaller <= aligned;
    s1_sticky <= aligned_sticky;
    s1_near_difference <= near_difference[15:0];
  end

  generate
    if (!SUBTRACT_ONLY) begin : g_subtract
      always @(posedge s1_clk) begin
        s1_subtract <= effective_subtract;
      end
    end
  endgenerate

  wire held_subtract = SUBTRACT_ONLY ? 1'b1 : s1_subtract;

  // FAR PATH ADD AND ROUND
  // The top bit lands on one of two places (19 or 18 for a sum, 18 or 17
  // for a difference). Both sums carry a half unit at their own place, and
  // the lower one tells which place holds, so the round needs no increment
  // after the add.
  wire [20:0] larger_field = {2'b00, s1_larger, 3'b000};
  wire [20:0] smaller_field = {2'b00, s1_smaller, s1_sticky} ^ {21{held_subtract}};
  wire [20:0] inject_low = held_subtract ? 21'd2 : 21'd4;
  wire [20:0] inject_high = held_subtract ? 21'd4 : 21'd8;
  wire [20:0] low_save = larger_field ^ smaller_field ^ inject_low;
  wire [20:0] low_carry = (larger_field & smaller_field) | (larger_field & inject_low) | (smaller_field & inject_low);
  wire [20:0] high_save = larger_field ^ smaller_field ^ inject_high;
  wire [20:0] high_carry = (larger_field & smaller_field) | (larger_field & inject_high) | (smaller_field & inject_high);
  wire [32:0] low_sum = fast_add({11'd0, low_save}, {10'd0, low_carry, 1'b0}, held_subtract);
  wire [32:0] high_sum = fast_add({11'd0, high_save}, {10'd0, high_carry, 1'b0}, held_subtract);

  wire        high = held_subtract ? (low_sum[19] | low_sum[18]) : (low_sum[20] | low_sum[19]);
  wire        round_carry = held_subtract ? high_sum[19] : high_sum[20];
  reg  [14:0] far_fraction;
  reg         far_tie;

  // A tie leaves the guard bit clear and nothing below it, and then the
  // kept value is made even.
  always @* begin
    case ({held_subtract, high})
      2'b01: begin
        far_fraction = high_sum[18:4];
        far_tie = (high_sum[3:0] == 4'd0);
      end
      2'b00: begin
        far_fraction = low_sum[17:3];
        far_tie = (low_sum[2:0] == 3'd0);
      end
      2'b11: begin
        far_fraction = high_sum[17:3];
        far_tie = (high_sum[2:0] == 3'd0);
      end
      default: begin
        far_fraction = low_sum[16:2];
        far_tie = (low_sum[1:0] == 2'd0);
      end
    endcase
  end

  // Only the lower place can fall to exponent 0, which flushes.
  wire [32:0] exponent_up = fast_add({24'd0, s1_exponent}, 32'd0, 1'b1);
  wire [32:0] exponent_up_two = fast_add({24'd0, s1_exponent}, 32'd1, 1'b1);
  wire [7:0]  far_exponent = high ? (round_carry ? exponent_up_two[7:0] : exponent_up[7:0]) : s1_exponent;
  wire        far_flush = ~high & (s1_exponent == 8'd0);
  wire [23:0] far_result = far_flush ? 24'd0 : {s1_sign, far_exponent, far_fraction[14:1], far_fraction[0] & ~far_tie};

  // NEAR PATH NORMALIZE
  wire [15:0] near_field = {s1_near_difference[15:1], 1'b1};
  wire [7:0]  pair_zero;
  wire [3:0]  nibble_zero;
  wire [1:0]  byte_zero;
  wire        shift_eight;
  wire        shift_four;
  wire        shift_two;
  wire        shift_one;
  genvar      group;

  // leading zeros from group flags
  for (group = 0; group < 8; group = group + 1) begin : g_pair
    assign pair_zero[group] = ~(near_field[2 * group + 1] | near_field[2 * group]);
  end
  for (group = 0; group < 4; group = group + 1) begin : g_nibble
    assign nibble_zero[group] = pair_zero[2 * group + 1] & pair_zero[2 * group];
  end
  assign byte_zero[1] = nibble_zero[3] & nibble_zero[2];
  assign byte_zero[0] = nibble_zero[1] & nibble_zero[0];
  assign shift_eight = byte_zero[1];
  assign shift_four = shift_eight ? nibble_zero[1] : nibble_zero[3];
  assign shift_two = pair_zero[{~shift_eight, ~shift_four, 1'b1}];
  assign shift_one = ~near_field[{~shift_eight, ~shift_four, ~shift_two, 1'b1}];

  wire [3:0]  near_shift = {shift_eight, shift_four, shift_two, shift_one};

  // The registered exponent is already one below the larger one.
  wire [15:0] near_normal = s1_near_difference << near_shift;
  wire [32:0] near_exponent = fast_add({24'd0, s1_exponent}, {28'hFFFFFFF, ~near_shift}, 1'b1);
  wire        near_zero = (s1_near_difference == 16'd0);
  wire        near_flush = near_zero | near_exponent[9] | (near_exponent[9:0] == 10'd0);
  wire [23:0] near_result = near_flush ? 24'd0 : {s1_sign, near_exponent[7:0], near_normal[14:0]};

  wire [23:0] rounded_sum = s1_near ? near_result : far_result;

  // STAGE 2: ROUNDED SUM
  reg        s2_valid;
  reg [23:0] s2_sum;
  wire       s2_clk;

  mgu_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always @(posedge s2_clk) begin
    s2_sum <= rounded_sum;
  end

  assign out_valid = s2_valid;
  assign sum = s2_sum;

  /* verilator lint_on UNUSEDSIGNAL */

endmodule
