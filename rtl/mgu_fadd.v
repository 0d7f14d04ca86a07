// Rounded sum or difference of two floats, two clocks.
module mgu_fadd (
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
  wire [22:0] a_magnitude = a_zero ? 23'd0 : a[22:0];
  wire [22:0] b_magnitude = b_zero ? 23'd0 : b[22:0];
  wire        b_sign = b[23] ^ subtract;

  // COMPARE AND SWAP
  wire [32:0] compare = fast_add({9'd0, a_magnitude}, {9'h1FF, ~b_magnitude}, 1'b1);
  wire        swap = ~compare[32];
  wire [32:0] difference_ab = fast_add({24'd0, a_magnitude[22:15]}, {24'hFFFFFF, ~b_magnitude[22:15]}, 1'b1);
  wire [32:0] difference_ba = fast_add({24'd0, b_magnitude[22:15]}, {24'hFFFFFF, ~a_magnitude[22:15]}, 1'b1);
  wire [7:0]  distance = swap ? difference_ba[7:0] : difference_ab[7:0];
  wire [22:0] larger = swap ? b_magnitude : a_magnitude;
  wire [22:0] smaller = swap ? a_magnitude : b_magnitude;
  wire        larger_sign = swap ? b_sign : a[23];
  wire [15:0] larger_significand = {(larger[22:15] != 8'd0), larger[14:0]};
  wire [15:0] smaller_significand = {(smaller[22:15] != 8'd0), smaller[14:0]};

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

  // STAGE 1: ALIGNED OPERANDS
  reg        s1_valid;
  reg        s1_sign;
  reg        s1_subtract;
  reg [7:0]  s1_exponent;
  reg [15:0] s1_larger;
  reg [17:0] s1_smaller;
  reg        s1_sticky;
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

  always @(posedge s1_clk) begin
    s1_sign <= larger_sign;
    s1_subtract <= a[23] ^ b_sign;
    s1_exponent <= larger[22:15];
    s1_larger <= larger_significand;
    s1_smaller <= aligned;
    s1_sticky <= aligned_sticky;
  end

  // ADD OR SUBTRACT
  // The larger operand is never below the smaller one, so the difference
  // is never negative.
  wire [19:0] larger_field = {1'b0, s1_larger, 3'b000};
  wire [19:0] smaller_field = {1'b0, s1_smaller, s1_sticky} ^ {20{s1_subtract}};
  wire [32:0] total_sum = fast_add({12'd0, larger_field}, {12'd0, smaller_field}, s1_subtract);
  wire [19:0] total = total_sum[19:0];

  // FAR PATH: TOP BIT AT 19, 18 OR 17, ROUNDED
  // With an alignment distance of 2 or more the total is above half the
  // larger operand, so its top bit is at 17 or higher.
  wire [1:0]  top_position = total[19] ? 2'd2 : (total[18] ? 2'd1 : 2'd0);
  wire        far = total[19] | total[18] | total[17];
  reg  [15:0] kept;
  reg         guard;
  reg         sticky;

  always @* begin
    case (top_position)
      2'd2: begin
        kept = total[19:4];
        guard = total[3];
        sticky = |total[2:0];
      end
      2'd1: begin
        kept = total[18:3];
        guard = total[2];
        sticky = |total[1:0];
      end
      default: begin
        kept = total[17:2];
        guard = total[1];
        sticky = total[0];
      end
    endcase
  end

  wire        round_up = guard & (sticky | kept[0]);
  wire [32:0] rounded = fast_add({16'd0, kept}, 32'd0, round_up);
  wire        round_carry = rounded[16];

  // The larger exponent is at least 1 here, so the far result flushes only
  // from exponent 1 with the top bit at 17 and no rounding carry.
  wire [32:0] exponent_up = fast_add({24'd0, s1_exponent}, 32'd0, 1'b1);
  wire [32:0] exponent_up_two = fast_add({24'd0, s1_exponent}, 32'd1, 1'b1);
  wire [32:0] exponent_down = fast_add({24'd0, s1_exponent}, 32'hFFFFFFFF, 1'b0);
  reg  [7:0]  far_exponent;

  always @* begin
    case ({top_position, round_carry})
      3'b101: far_exponent = exponent_up_two[7:0];
      3'b100: far_exponent = exponent_up[7:0];
      3'b011: far_exponent = exponent_up[7:0];
      3'b010: far_exponent = s1_exponent;
      3'b001: far_exponent = s1_exponent;
      default: far_exponent = exponent_down[7:0];
    endcase
  end

  wire        far_flush = (far_exponent == 8'd0);
  wire [23:0] far_result = far_flush ? 24'd0 : {s1_sign, far_exponent, round_carry ? 15'd0 : rounded[14:0]};

  // NEAR PATH: CANCELLATION, EXACT
  // A top bit below 17 needs an alignment distance of 0 or 1, so the total
  // holds at most 15 significant bits and needs no rounding.
  wire [15:0] near_field = {total[16:2], 1'b1};
  wire [7:0]  pair_zero;
  wire [3:0]  nibble_zero;
  wire [1:0]  byte_zero;
  wire [3:0]  near_shift;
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
  assign near_shift[3] = byte_zero[1];
  assign near_shift[2] = near_shift[3] ? nibble_zero[1] : nibble_zero[3];
  assign near_shift[1] = pair_zero[{~near_shift[3], ~near_shift[2], 1'b1}];
  assign near_shift[0] = ~near_field[{~near_shift[3], ~near_shift[2], ~near_shift[1], 1'b1}];

  // The near result flushes when the shift reaches the larger exponent less 2.
  wire [16:0] near_normal = total[16:0] << near_shift;
  wire [32:0] exponent_down_two = fast_add({24'd0, s1_exponent}, 32'hFFFFFFFD, 1'b1);
  wire [32:0] near_exponent = fast_add({24'd0, exponent_down_two[7:0]}, {28'hFFFFFFF, ~near_shift}, 1'b1);
  wire        near_zero = (total[16:2] == 15'd0);
  wire        shift_reaches = (exponent_down_two[9:4] == 6'd0) & (near_shift >= exponent_down_two[3:0]);
  wire        near_flush = near_zero | exponent_down_two[9] | shift_reaches;
  wire [23:0] near_result = near_flush ? 24'd0 : {s1_sign, near_exponent[7:0], near_normal[15:1]};

  wire [23:0] rounded_sum = far ? far_result : near_result;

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
