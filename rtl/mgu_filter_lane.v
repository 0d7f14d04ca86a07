// One channel of the box and Kaiser filters, twelve clocks from an output's last tap.
module mgu_filter_lane (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [1:0]  in_row,
  input  wire        in_half,
  input  wire        in_half_next,  // half of the tap in the next clock
  input  wire [23:0] tap_odd,
  input  wire [23:0] tap_even,
  input  wire        kernel,
  input  wire [11:0] weight0,
  input  wire [11:0] weight1,
  input  wire [11:0] weight2,
  input  wire [11:0] weight3,
  output wire        out_valid,
  output wire [23:0] result
);

  localparam [11:0] BOX_WEIGHT = 12'd1024;

  // LANE COPY OF THE SETTINGS
  // The settings change only between regions, while no tap enters, so the
  // copy loads in every clock without a tap. The box weight 0.5 is folded in.
  (* keep *) reg        kernel_q;
  (* keep *) reg [11:0] weight0_q;
  (* keep *) reg [11:0] weight1_q;
  (* keep *) reg [11:0] weight2_q;
  (* keep *) reg [11:0] weight3_q;
  wire                  settings_clk;

  mgu_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (~in_valid),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always @(posedge settings_clk) begin
    kernel_q <= kernel;
    weight0_q <= kernel ? weight0 : BOX_WEIGHT;
    weight1_q <= kernel ? weight1 : BOX_WEIGHT;
    weight2_q <= kernel ? weight2 : BOX_WEIGHT;
    weight3_q <= kernel ? weight3 : BOX_WEIGHT;
  end

  // HORIZONTAL WEIGHT PAIR
  // The pair for a tap is picked one clock ahead from the half tag of the
  // next tap, so the multipliers see a registered weight. The pair reloads
  // in every clock without a tap, which picks up new settings as early as
  // the lane copy does.
  reg  [11:0] hmul_odd_weight_q;
  reg  [11:0] hmul_even_weight_q;
  reg         hmul_half_q;
  wire        pair_load = ~in_valid | (in_half_next ^ hmul_half_q);
  wire        pair_clk;

  mgu_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (pair_load),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always @(posedge pair_clk) begin
    hmul_half_q <= in_half_next;
    hmul_odd_weight_q <= kernel ? (in_half_next ? weight2 : weight0) : BOX_WEIGHT;
    hmul_even_weight_q <= kernel ? (in_half_next ? weight3 : weight1) : BOX_WEIGHT;
  end

  // HORIZONTAL PRODUCTS
  // The odd tap takes w0 or w2 and the even tap w1 or w3. Both products
  // leave in the same clock, so the odd multiplier's valid serves both.
  wire        hmul_valid;
  wire [23:0] hmul_odd_product;
  wire [23:0] hmul_even_product;

  mgu_fmul #(
    .WEIGHT_OPERAND (1)
  ) u_hmul_odd (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .a         (tap_odd),
    .b         ({12'd0, hmul_odd_weight_q}),
    .out_valid (hmul_valid),
    .product   (hmul_odd_product)
  );

  mgu_fmul #(
    .WEIGHT_OPERAND (1)
  ) u_hmul_even (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .a         (tap_even),
    .b         ({12'd0, hmul_even_weight_q}),
    /* verilator lint_off PINCONNECTEMPTY */
    .out_valid (),
    /* verilator lint_on PINCONNECTEMPTY */
    .product   (hmul_even_product)
  );

  // TAGS
  // Row and half travel beside the data, so gaps between taps need no count.
  reg [1:0] row_q [1:10];
  reg       half_q [1:4];
  integer   stage;

  always @(posedge clk) begin
    if (!reset_n) begin
      for (stage = 1; stage <= 10; stage = stage + 1)
        row_q[stage] <= 2'd0;
      for (stage = 1; stage <= 4; stage = stage + 1)
        half_q[stage] <= 1'b0;
    end else begin
      row_q[1] <= in_row;
      half_q[1] <= in_half;
      for (stage = 2; stage <= 10; stage = stage + 1)
        row_q[stage] <= row_q[stage - 1];
      for (stage = 2; stage <= 4; stage = stage + 1)
        half_q[stage] <= half_q[stage - 1];
    end
  end

  // HORIZONTAL PAIR SUM
  wire        hsum_valid;
  wire [23:0] hsum_sum;

  mgu_fadd u_hsum (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (hmul_valid),
    .a         (hmul_odd_product),
    .b         (hmul_even_product),
    .subtract  (1'b0),
    .out_valid (hsum_valid),
    .sum       (hsum_sum)
  );

  // HORIZONTAL ROW SUM
  // Kaiser holds the first pair and adds it to the second. The box row is
  // its only pair plus zero, which keeps the path length of both kernels.
  // For the box the hold register is cleared in clocks without a tap, so
  // no kernel mask sits on the adder's input.
  wire        pair_hold = hsum_valid & kernel_q & ~half_q[4];
  wire        hrow_start = hsum_valid & (~kernel_q | half_q[4]);
  wire        pair_clear = ~in_valid & ~kernel;
  reg  [23:0] hold_pair_q;
  wire        hold_pair_clk;

  mgu_clock_gate u_hold_pair_gate (
    .clk       (clk),
    .enable    (pair_hold | pair_clear),
    .scan_en   (scan_en),
    .gated_clk (hold_pair_clk)
  );

  always @(posedge hold_pair_clk) begin
    hold_pair_q <= pair_hold ? hsum_sum : 24'd0;
  end

  wire        hrow_valid;
  wire [23:0] hrow_sum;

  mgu_fadd u_hrow (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (hrow_start),
    .a         (hsum_sum),
    .b         (hold_pair_q),
    .subtract  (1'b0),
    .out_valid (hrow_valid),
    .sum       (hrow_sum)
  );

  // VERTICAL WEIGHT
  // The row weight is picked while the row is in the first stage of the
  // row sum, so the multiplier sees a registered weight.
  reg         hrow_busy_q;
  reg  [11:0] row_weight;
  reg  [11:0] vmul_weight_q;
  wire        vmul_weight_clk;

  always @(posedge clk) begin
    if (!reset_n) begin
      hrow_busy_q <= 1'b0;
    end else begin
      hrow_busy_q <= hrow_start;
    end
  end

  always @* begin
    case (row_q[5])
      2'd0: row_weight = weight0_q;
      2'd1: row_weight = weight1_q;
      2'd2: row_weight = weight2_q;
      default: row_weight = weight3_q;
    endcase
  end

  mgu_clock_gate u_vmul_weight_gate (
    .clk       (clk),
    .enable    (hrow_busy_q),
    .scan_en   (scan_en),
    .gated_clk (vmul_weight_clk)
  );

  always @(posedge vmul_weight_clk) begin
    vmul_weight_q <= row_weight;
  end

  // VERTICAL PRODUCT
  wire        vmul_valid;
  wire [23:0] vmul_product;

  mgu_fmul #(
    .WEIGHT_OPERAND (1)
  ) u_vmul (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (hrow_valid),
    .a         (hrow_sum),
    .b         ({12'd0, vmul_weight_q}),
    .out_valid (vmul_valid),
    .product   (vmul_product)
  );

  // VERTICAL PAIR SUMS
  // Rows 0 and 2 wait in the hold register for rows 1 and 3.
  wire        row_hold = vmul_valid & ~row_q[8][0];
  wire        vsum_start = vmul_valid & row_q[8][0];
  reg  [23:0] hold_row_q;
  wire        hold_row_clk;

  mgu_clock_gate u_hold_row_gate (
    .clk       (clk),
    .enable    (row_hold),
    .scan_en   (scan_en),
    .gated_clk (hold_row_clk)
  );

  always @(posedge hold_row_clk) begin
    hold_row_q <= vmul_product;
  end

  wire        vsum_valid;
  wire [23:0] vsum_sum;

  mgu_fadd u_vsum (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (vsum_start),
    .a         (vmul_product),
    .b         (hold_row_q),
    .subtract  (1'b0),
    .out_valid (vsum_valid),
    .sum       (vsum_sum)
  );

  // FINAL SUM
  // Kaiser holds rows 0 and 1 and adds rows 2 and 3. The box adds zero,
  // from a hold register cleared like the pair hold.
  wire        upper_hold = vsum_valid & kernel_q & ~row_q[10][1];
  wire        final_start = vsum_valid & (~kernel_q | row_q[10][1]);
  reg  [23:0] hold_upper_q;
  wire        hold_upper_clk;

  mgu_clock_gate u_hold_upper_gate (
    .clk       (clk),
    .enable    (upper_hold | pair_clear),
    .scan_en   (scan_en),
    .gated_clk (hold_upper_clk)
  );

  always @(posedge hold_upper_clk) begin
    hold_upper_q <= upper_hold ? vsum_sum : 24'd0;
  end

  mgu_fadd u_final (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .in_valid  (final_start),
    .a         (vsum_sum),
    .b         (hold_upper_q),
    .subtract  (1'b0),
    .out_valid (out_valid),
    .sum       (result)
  );

endmodule
