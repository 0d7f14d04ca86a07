// Scales each normal-map vector to unit length, fourteen clocks.
module mgu_renorm (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire        snorm,
  input  wire [23:0] x,
  input  wire [23:0] y,
  input  wire [23:0] z,
  input  wire [23:0] a,
  output wire        out_valid,
  output wire [23:0] x_out,
  output wire [23:0] y_out,
  output wire [23:0] z_out,
  output wire [23:0] a_out
);

  localparam [23:0] FLOAT_ONE = {1'b0, 8'd127, 15'd0};

  // CARRIED OPERANDS

  // Every format goes through the Newton step and the final products. Outside
  // SNORM regions the seed stage loads A = 1.0 and B = 0, so r is exactly 1.0
  // and x, y and z come out unchanged.
  reg  [13:1] valid_q;
  wire [14:1] carry_enable = {valid_q, in_valid};

  always @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 13'd0;
    end else begin
      valid_q <= {valid_q[12:1], in_valid};
    end
  end

  wire [23:0] carried_x [0:12];
  wire [23:0] carried_y [0:12];
  wire [23:0] carried_z [0:12];
  wire [23:0] carried_a [0:14];
  wire        carried_snorm [0:7];

  assign carried_x[0] = x;
  assign carried_y[0] = y;
  assign carried_z[0] = z;
  assign carried_a[0] = a;
  assign carried_snorm[0] = snorm;

  genvar n;

  generate
    for (n = 1; n <= 14; n = n + 1) begin : g_carry
      wire       carry_clk;
      reg [23:0] a_q;

      mgu_clock_gate u_gate (
        .clk       (clk),
        .enable    (carry_enable[n]),
        .scan_en   (scan_en),
        .gated_clk (carry_clk)
      );

      always @(posedge carry_clk) begin
        a_q <= carried_a[n - 1];
      end

      assign carried_a[n] = a_q;

      if (n <= 12) begin : g_vector
        reg [23:0] x_q;
        reg [23:0] y_q;
        reg [23:0] z_q;

        always @(posedge carry_clk) begin
          x_q <= carried_x[n - 1];
          y_q <= carried_y[n - 1];
          z_q <= carried_z[n - 1];
        end

        assign carried_x[n] = x_q;
        assign carried_y[n] = y_q;
        assign carried_z[n] = z_q;
      end

      if (n <= 7) begin : g_snorm
        reg snorm_q;

        always @(posedge carry_clk) begin
          snorm_q <= carried_snorm[n - 1];
        end

        assign carried_snorm[n] = snorm_q;
      end
    end
  endgenerate

  // CLOCKS 1-6: SQUARED LENGTH

  wire        square_valid;
  wire [23:0] x_squared;
  wire [23:0] y_squared;
  wire [23:0] z_squared;
  wire        partial_valid;
  wire [23:0] partial_sum;
  wire        length_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  wire [23:0] length_squared;           // sign always 0
  /* verilator lint_on UNUSEDSIGNAL */

  mgu_fmul #(.WEIGHT_OPERAND(0), .SQUARE(1)) u_square_x (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid & snorm),
    .a         (x),
    .b         (x),
    .out_valid (square_valid),
    .product   (x_squared)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  mgu_fmul #(.WEIGHT_OPERAND(0), .SQUARE(1)) u_square_y (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid & snorm),
    .a         (y),
    .b         (y),
    .out_valid (),
    .product   (y_squared)
  );

  // z is squared two clocks late, from its carried copy, to meet x*x + y*y.
  mgu_fmul #(.WEIGHT_OPERAND(0), .SQUARE(1)) u_square_z (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (valid_q[2] & carried_snorm[2]),
    .a         (carried_z[2]),
    .b         (carried_z[2]),
    .out_valid (),
    .product   (z_squared)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  mgu_fadd u_sum_xy (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (square_valid),
    .a         (x_squared),
    .b         (y_squared),
    .subtract  (1'b0),
    .out_valid (partial_valid),
    .sum       (partial_sum)
  );

  mgu_fadd u_sum_xyz (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (partial_valid),
    .a         (partial_sum),
    .b         (z_squared),
    .subtract  (1'b0),
    .out_valid (length_valid),
    .sum       (length_squared)
  );

  // CLOCK 7: EXPONENT SPLIT

  // s = 2^(2k) * u with u in [1, 4). The parity of (exponent - 127) picks the
  // half of the table and the exponent of u.
  wire [8:0] unbiased_exponent = {1'b0, length_squared[22:15]} - 9'd127;
  wire       split_clk;

  mgu_clock_gate u_gate_split (
    .clk       (clk),
    .enable    (length_valid),
    .scan_en   (scan_en),
    .gated_clk (split_clk)
  );

  reg        split_zero;
  reg [7:0]  split_half_exponent;       // k
  reg        split_parity;
  reg [14:0] split_fraction;

  always @(posedge split_clk) begin
    split_zero <= (length_squared[22:15] == 8'd0);
    split_half_exponent <= unbiased_exponent[8:1];
    split_parity <= unbiased_exponent[0];
    split_fraction <= length_squared[14:0];
  end

  // CLOCK 8: SEED

  /* verilator lint_off UNUSEDSIGNAL */
  wire [23:0] table_a;                  // bits 23:16 are SEED_A_TOP
  /* verilator lint_on UNUSEDSIGNAL */
  wire [23:0] table_b;

  mgu_rsqrt_table u_rsqrt_table (
    .index   ({split_parity, split_fraction[14:9]}),
    .a_value (table_a),
    .b_value (table_b)
  );

  wire seed_clk;

  mgu_clock_gate u_gate_seed (
    .clk       (clk),
    .enable    (valid_q[7]),
    .scan_en   (scan_en),
    .gated_clk (seed_clk)
  );

  // Every A of the table, and the float one, lies in [0.5, 2): its sign is 0 and its exponent 126 or 127, so its
  // bits 23:16 are 8'h3F. Only bits 15:0 are held here and in the Newton step.
  localparam [7:0] SEED_A_TOP = FLOAT_ONE[23:16];

  reg        seed_zero;
  reg [7:0]  seed_half_exponent;
  reg [15:0] seed_a_low;
  reg [23:0] seed_b;
  reg [23:0] seed_u;
  wire [23:0] seed_a = {SEED_A_TOP, seed_a_low};

  always @(posedge seed_clk) begin
    seed_u <= {1'b0, split_parity ? 8'd128 : 8'd127, split_fraction};
    if (carried_snorm[7]) begin
      seed_zero <= split_zero;
      seed_half_exponent <= split_half_exponent;
      seed_a_low <= table_a[15:0];
      seed_b <= table_b;
    end else begin
      seed_zero <= 1'b0;
      seed_half_exponent <= 8'd0;
      seed_a_low <= FLOAT_ONE[15:0];
      seed_b <= 24'd0;
    end
  end

  // CLOCKS 9-12: NEWTON STEP

  // r1 = A - B*u. A waits beside the product for its two clocks, and k and the
  // zero flag for the product and the sum.
  wire        correction_valid;
  wire [23:0] correction;
  wire [23:0] newton_result;

  mgu_fmul #(.WEIGHT_OPERAND(0)) u_seed_product (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (valid_q[8]),
    .a         (seed_b),
    .b         (seed_u),
    .out_valid (correction_valid),
    .product   (correction)
  );

  wire        newton_zero [8:12];
  wire [7:0]  newton_half_exponent [8:12];
  wire [23:0] newton_a [8:10];

  assign newton_zero[8] = seed_zero;
  assign newton_half_exponent[8] = seed_half_exponent;
  assign newton_a[8] = seed_a;

  generate
    for (n = 9; n <= 12; n = n + 1) begin : g_newton
      wire      newton_clk;
      reg       zero_q;
      reg [7:0] half_exponent_q;

      mgu_clock_gate u_gate (
        .clk       (clk),
        .enable    (valid_q[n - 1]),
        .scan_en   (scan_en),
        .gated_clk (newton_clk)
      );

      always @(posedge newton_clk) begin
        zero_q <= newton_zero[n - 1];
        half_exponent_q <= newton_half_exponent[n - 1];
      end

      assign newton_zero[n] = zero_q;
      assign newton_half_exponent[n] = half_exponent_q;

      if (n <= 10) begin : g_hold_a
        reg [15:0] a_q;

        always @(posedge newton_clk) begin
          a_q <= newton_a[n - 1][15:0];
        end

        assign newton_a[n] = {SEED_A_TOP, a_q};
      end
    end
  endgenerate

  /* verilator lint_off PINCONNECTEMPTY */
  mgu_fadd #(.SUBTRACT_ONLY(1)) u_newton (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (correction_valid),
    .a         (newton_a[10]),
    .b         (correction),
    .subtract  (1'b1),
    .out_valid (),
    .sum       (newton_result)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // CLOCKS 13-14: SCALE

  // r = r1 * 2^-k is exact and stays in range, because r1 lies in [0.5, 1]
  // and k in [-63, 63]. A zero exponent makes r, and so the vector, +0.
  wire [7:0]  scaled_exponent = newton_zero[12] ? 8'd0 : newton_result[22:15] - newton_half_exponent[12];
  wire [23:0] scale = {newton_result[23], scaled_exponent, newton_result[14:0]};

  /* verilator lint_off PINCONNECTEMPTY */
  mgu_fmul #(.WEIGHT_OPERAND(0)) u_scale_x (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (valid_q[12]),
    .a         (carried_x[12]),
    .b         (scale),
    .out_valid (out_valid),
    .product   (x_out)
  );

  mgu_fmul #(.WEIGHT_OPERAND(0)) u_scale_y (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (valid_q[12]),
    .a         (carried_y[12]),
    .b         (scale),
    .out_valid (),
    .product   (y_out)
  );

  mgu_fmul #(.WEIGHT_OPERAND(0)) u_scale_z (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (valid_q[12]),
    .a         (carried_z[12]),
    .b         (scale),
    .out_valid (),
    .product   (z_out)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign a_out = carried_a[14];

endmodule
