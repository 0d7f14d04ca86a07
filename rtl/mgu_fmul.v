// Rounded product of two floats, or of a float and a 12-bit weight, two clocks.
module mgu_fmul #(
  parameter WEIGHT_OPERAND = 0,
  // 1 where a and b carry the same float. The exponent base, twice the
  // exponent less 127, is then always odd, and its low bit is not held.
  parameter SQUARE = 0
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [23:0] a,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [23:0] b,            // a weight uses b[11:0] only
  /* verilator lint_on UNUSEDSIGNAL */
  output wire        out_valid,
  output wire [23:0] product
);

  // A weight multiplies a 16-bit significand by an 11-bit row pattern plus one
  // extra row (below), so the exact product has 27 bits. Two significands give 32.
  localparam PRODUCT_WIDTH = WEIGHT_OPERAND ? 27 : 32;
  localparam ROWS = WEIGHT_OPERAND ? 12 : 16;
  localparam NORMAL_WIDTH = WEIGHT_OPERAND ? 28 : 32;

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

  // CARRY-SAVE TREE SIZES
  function integer rows_after;
    input integer first_rows;
    input integer levels;
    integer level;
    begin
      rows_after = first_rows;
      for (level = 0; level < levels; level = level + 1)
        rows_after = 2 * (rows_after / 3) + rows_after % 3;
    end
  endfunction

  function integer level_offset;
    input integer first_rows;
    input integer levels;
    integer level;
    begin
      level_offset = 0;
      for (level = 0; level < levels; level = level + 1)
        level_offset = level_offset + rows_after(first_rows, level);
    end
  endfunction

  function integer tree_levels;
    input integer first_rows;
    begin
      tree_levels = 0;
      while (rows_after(first_rows, tree_levels) > 2)
        tree_levels = tree_levels + 1;
    end
  endfunction

  localparam LEVELS = tree_levels(ROWS);
  localparam TREE_ROWS = level_offset(ROWS, LEVELS) + 2;
  localparam LAST = level_offset(ROWS, LEVELS);

  // OPERANDS
  wire        a_zero = (a[22:15] == 8'd0);
  wire [15:0] a_significand = {1'b1, a[14:0]};

  wire [PRODUCT_WIDTH-1:0] tree [0:TREE_ROWS-1];
  wire                     operand_zero;
  wire                     product_sign;
  wire [9:0]               exponent_base;
  wire [3:0]               normalize_shift;

  genvar row;
  genvar level;
  genvar group;

  generate
    if (WEIGHT_OPERAND) begin : g_weight
      wire        weight_sign = b[11];
      reg  [3:0]  weight_top;
      integer     bit_index;
      wire [10:0] weight_pattern = b[10:0] ^ {11{weight_sign}};
      wire [32:0] weight_negated = fast_add({20'd0, ~b[11:0]}, 32'd0, 1'b1);
      wire [11:0] weight_magnitude = weight_sign ? weight_negated[11:0] : b[11:0];
      wire [9:0]  exponent_bias = 10'h3F5;
      wire [9:0]  exponent_top = {6'd0, weight_top};
      wire [9:0]  exponent_save = {2'b00, a[22:15]} ^ exponent_top ^ exponent_bias;
      wire [9:0]  exponent_majority = ({2'b00, a[22:15]} & exponent_top) | ({2'b00, a[22:15]} & exponent_bias) | (exponent_top & exponent_bias);
      wire [32:0] exponent_sum = fast_add({22'd0, exponent_save}, {21'd0, exponent_majority, 1'b0}, 1'b0);
      wire [32:0] shift_difference = fast_add(32'd11, {28'hFFFFFFF, ~weight_top}, 1'b1);

      // A negative weight uses |w| = ~w + 1: the inverted bits give eleven
      // rows and the +1 adds the significand once more as a twelfth row.
      for (row = 0; row < 11; row = row + 1) begin : g_row
        assign tree[row] = weight_pattern[row] ? ({{(PRODUCT_WIDTH-16){1'b0}}, a_significand} << row) : {PRODUCT_WIDTH{1'b0}};
      end
      assign tree[11] = weight_sign ? {{(PRODUCT_WIDTH-16){1'b0}}, a_significand} : {PRODUCT_WIDTH{1'b0}};

      // leading one of the weight
      always @* begin
        weight_top = 4'd0;
        for (bit_index = 0; bit_index < 12; bit_index = bit_index + 1)
          if (weight_magnitude[bit_index])
            weight_top = bit_index[3:0];
      end

      assign operand_zero = a_zero | (b[11:0] == 12'd0);
      assign product_sign = a[23] ^ weight_sign;
      assign exponent_base = exponent_sum[9:0];
      assign normalize_shift = shift_difference[3:0];
    end else begin : g_float
      wire [15:0] b_significand = {1'b1, b[14:0]};
      wire [9:0]  exponent_bias = 10'h381;
      wire [9:0]  exponent_b = {2'b00, b[22:15]};
      wire [9:0]  exponent_save = {2'b00, a[22:15]} ^ exponent_b ^ exponent_bias;
      wire [9:0]  exponent_majority = ({2'b00, a[22:15]} & exponent_b) | ({2'b00, a[22:15]} & exponent_bias) | (exponent_b & exponent_bias);
      wire [32:0] exponent_sum = fast_add({22'd0, exponent_save}, {21'd0, exponent_majority, 1'b0}, 1'b0);

      for (row = 0; row < 16; row = row + 1) begin : g_row
        assign tree[row] = b_significand[row] ? ({16'd0, a_significand} << row) : 32'd0;
      end

      assign operand_zero = a_zero | (b[22:15] == 8'd0);
      assign product_sign = a[23] ^ b[23];
      assign exponent_base = exponent_sum[9:0];
      assign normalize_shift = 4'd0;
    end

    // CARRY-SAVE REDUCTION
    for (level = 0; level < LEVELS; level = level + 1) begin : g_level
      localparam IN_ROWS = rows_after(ROWS, level);
      localparam IN_BASE = level_offset(ROWS, level);
      localparam OUT_BASE = level_offset(ROWS, level + 1);
      localparam GROUPS = IN_ROWS / 3;

      for (group = 0; group < GROUPS; group = group + 1) begin : g_group
        wire [PRODUCT_WIDTH-1:0] x = tree[IN_BASE + 3 * group];
        wire [PRODUCT_WIDTH-1:0] y = tree[IN_BASE + 3 * group + 1];
        wire [PRODUCT_WIDTH-1:0] z = tree[IN_BASE + 3 * group + 2];
        wire [PRODUCT_WIDTH-1:0] majority = (x & y) | (x & z) | (y & z);

        assign tree[OUT_BASE + 2 * group] = x ^ y ^ z;
        assign tree[OUT_BASE + 2 * group + 1] = {majority[PRODUCT_WIDTH-2:0], 1'b0};
      end

      for (row = 3 * GROUPS; row < IN_ROWS; row = row + 1) begin : g_pass
        assign tree[OUT_BASE + 2 * GROUPS + row - 3 * GROUPS] = tree[IN_BASE + row];
      end
    end
  endgenerate

  // NORMALIZE BOTH ROWS
  // Every row of the tree is below the exact product, so the two rows can
  // be shifted before they are added and nothing is lost off the top. The
  // shift comes from the weight alone and is ready before the tree ends.
  wire [NORMAL_WIDTH-1:0] sum_row = {{(NORMAL_WIDTH-PRODUCT_WIDTH){1'b0}}, tree[LAST]} << normalize_shift;
  wire [NORMAL_WIDTH-1:0] carry_row = {{(NORMAL_WIDTH-PRODUCT_WIDTH){1'b0}}, tree[LAST + 1]} << normalize_shift;

  // STAGE 1: CARRY-SAVE PRODUCT
  reg                    s1_valid;
  reg [NORMAL_WIDTH-1:0] s1_sum_row;
  reg [NORMAL_WIDTH-1:0] s1_carry_row;
  reg                    s1_zero;
  reg                    s1_sign;
  /* verilator lint_off UNDRIVEN */
  reg [9:0]              s1_exponent_base;   // bit 0 is not held in a square
  /* verilator lint_on UNDRIVEN */
  wire                   s1_clk;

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
    s1_sum_row <= sum_row;
    s1_carry_row <= carry_row;
    s1_zero <= operand_zero;
    s1_sign <= product_sign;
    s1_exponent_base[9:1] <= exponent_base[9:1];
  end

  generate
    if (!SQUARE) begin : g_exponent_low
      always @(posedge s1_clk) begin
        s1_exponent_base[0] <= exponent_base[0];
      end
    end
  endgenerate

  wire [9:0] held_exponent_base = {s1_exponent_base[9:1], SQUARE ? 1'b1 : s1_exponent_base[0]};

  // ADD WITH ROUNDING INJECTED
  // The top bit lands on NORMAL_WIDTH-1 or the place below. Each sum carries
  // a half unit at its own place, and the lower one tells which place
  // holds, so the round needs no increment after the add.
  localparam [NORMAL_WIDTH-1:0] INJECT_LOW = {{(NORMAL_WIDTH-1){1'b0}}, 1'b1} << (NORMAL_WIDTH - 18);
  localparam [NORMAL_WIDTH-1:0] INJECT_HIGH = {{(NORMAL_WIDTH-1){1'b0}}, 1'b1} << (NORMAL_WIDTH - 17);

  wire [NORMAL_WIDTH-1:0] low_save = s1_sum_row ^ s1_carry_row ^ INJECT_LOW;
  wire [NORMAL_WIDTH-1:0] low_carry = (s1_sum_row & s1_carry_row) | ((s1_sum_row | s1_carry_row) & INJECT_LOW);
  wire [NORMAL_WIDTH-1:0] high_save = s1_sum_row ^ s1_carry_row ^ INJECT_HIGH;
  wire [NORMAL_WIDTH-1:0] high_carry = (s1_sum_row & s1_carry_row) | ((s1_sum_row | s1_carry_row) & INJECT_HIGH);
  wire [32:0]             low_sum = fast_add({{(32-NORMAL_WIDTH){1'b0}}, low_save}, {{(32-NORMAL_WIDTH){1'b0}}, low_carry[NORMAL_WIDTH-2:0], 1'b0}, 1'b0);
  wire [32:0]             high_sum = fast_add({{(32-NORMAL_WIDTH){1'b0}}, high_save}, {{(32-NORMAL_WIDTH){1'b0}}, high_carry[NORMAL_WIDTH-2:0], 1'b0}, 1'b0);

  // A tie leaves the guard bit clear and nothing below it, and then the
  // kept value is made even.
  wire        high = low_sum[NORMAL_WIDTH] | low_sum[NORMAL_WIDTH-1];
  wire        round_carry = high_sum[NORMAL_WIDTH];
  wire [14:0] high_fraction = high_sum[NORMAL_WIDTH-2:NORMAL_WIDTH-16];
  wire [14:0] low_fraction = low_sum[NORMAL_WIDTH-3:NORMAL_WIDTH-17];
  wire        high_tie = ~|high_sum[NORMAL_WIDTH-17:0];
  wire        low_tie = ~|low_sum[NORMAL_WIDTH-18:0];
  wire [14:0] fraction = high ? {high_fraction[14:1], high_fraction[0] & ~high_tie} : {low_fraction[14:1], low_fraction[0] & ~low_tie};

  // EXPONENT AND FLUSH
  wire [32:0] exponent_one = fast_add({22'd0, held_exponent_base}, 32'd0, 1'b1);
  wire [32:0] exponent_two = fast_add({22'd0, held_exponent_base}, 32'd1, 1'b1);
  wire [9:0]  exponent_high = round_carry ? exponent_two[9:0] : exponent_one[9:0];
  wire        flush_low = held_exponent_base[9] | (held_exponent_base == 10'd0);
  wire        flush_high = round_carry ? (exponent_two[9] | (exponent_two[9:0] == 10'd0)) : (exponent_one[9] | (exponent_one[9:0] == 10'd0));
  wire        flush = s1_zero | (high ? flush_high : flush_low);
  wire [7:0]  exponent = high ? exponent_high[7:0] : held_exponent_base[7:0];
  wire [23:0] rounded_product = flush ? 24'd0 : {s1_sign, exponent, fraction};

  // STAGE 2: ROUNDED PRODUCT
  reg        s2_valid;
  reg [23:0] s2_product;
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
    s2_product <= rounded_product;
  end

  assign out_valid = s2_valid;
  assign product = s2_product;

  /* verilator lint_on UNUSEDSIGNAL */

endmodule
