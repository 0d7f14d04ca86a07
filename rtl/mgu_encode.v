// Rounds four internal floats to one texel of the region format, two clocks.
module mgu_encode (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [1:0]  format,
  input  wire [23:0] channel0,
  input  wire [23:0] channel1,
  input  wire [23:0] channel2,
  input  wire [23:0] channel3,
  output reg         out_valid,
  output wire [31:0] texel
);

  localparam [1:0] FORMAT_RGB9E5 = 2'd0;
  localparam [1:0] FORMAT_R11G11B10F = 2'd1;
  localparam [1:0] FORMAT_SRGB = 2'd2;
  localparam [1:0] FORMAT_SNORM = 2'd3;

  wire [23:0] channel [0:3];

  assign channel[0] = channel0;
  assign channel[1] = channel1;
  assign channel[2] = channel2;
  assign channel[3] = channel3;

  // STAGE 1: SHARED EXPONENT

  // Channels above 65408 are clamped first, so the shared exponent never exceeds 31.
  reg  [7:0]  clamped_exponent [0:2];
  reg  [14:0] clamped_fraction [0:2];

  always @(*) begin : b_clamp
    integer i;

    for (i = 0; i < 3; i = i + 1) begin
      if (channel[i][23] || channel[i][22:15] == 8'd0) begin
        clamped_exponent[i] = 8'd0;
        clamped_fraction[i] = 15'd0;
      end else begin
        clamped_exponent[i] = (channel[i][22:15] > 8'd142) ? 8'd142 : channel[i][22:15];
        if (channel[i][22:15] > 8'd142 || (channel[i][22:15] == 8'd142 && channel[i][14:0] > 15'h7F80)) begin
          clamped_fraction[i] = 15'h7F80;
        end else begin
          clamped_fraction[i] = channel[i][14:0];
        end
      end
    end
  end

  // The three pairwise orders and differences are formed side by side, and the
  // largest channel then selects among them, to keep the exponent path short.
  reg        at_least [0:2][0:2];
  reg        is_largest [0:2];
  reg        pick [0:2];
  reg [7:0]  difference [0:2][0:2];
  reg [4:0]  largest_low;                // low bits of the largest exponent
  reg        shared_normal;
  reg [7:0]  shared_gap [0:2];
  reg [4:0]  shared_shift [0:2];
  reg        round_to_512;

  always @(*) begin : b_shared
    integer i;
    integer j;

    for (i = 0; i < 3; i = i + 1) begin
      for (j = 0; j < 3; j = j + 1) begin
        at_least[i][j] = (clamped_exponent[i] >= clamped_exponent[j]);
        difference[i][j] = clamped_exponent[j] - clamped_exponent[i];
      end
    end

    for (i = 0; i < 3; i = i + 1) begin
      is_largest[i] = at_least[i][0] & at_least[i][1] & at_least[i][2];
    end
    pick[0] = is_largest[0];
    pick[1] = is_largest[1] & !is_largest[0];
    pick[2] = !is_largest[0] & !is_largest[1];

    largest_low = 5'd0;
    shared_normal = 1'b0;
    for (i = 0; i < 3; i = i + 1) begin
      if (pick[i]) begin
        largest_low = clamped_exponent[i][4:0];
      end
      if (clamped_exponent[i] >= 8'd111) begin
        shared_normal = 1'b1;
      end
    end

    // The largest channel rounds up to 512 exactly when its top nine bits
    // and the bit below them are ones.
    round_to_512 = 1'b0;
    for (i = 0; i < 3; i = i + 1) begin
      if (shared_normal && is_largest[i] && clamped_fraction[i][14:6] == 9'h1FF) begin
        round_to_512 = 1'b1;
      end
    end

    // Right shift of each mantissa: 7 + (E - E') + (base - exponent), with
    // base = max(largest exponent, 111)
    for (i = 0; i < 3; i = i + 1) begin
      shared_gap[i] = 8'd111 - clamped_exponent[i];
      for (j = 0; j < 3; j = j + 1) begin
        if (shared_normal && pick[j]) begin
          shared_gap[i] = difference[i][j];
        end
      end
      if (shared_gap[i] > 8'd15) begin
        shared_shift[i] = 5'd31;
      end else if (round_to_512) begin
        shared_shift[i] = 5'd8 + shared_gap[i][4:0];
      end else begin
        shared_shift[i] = 5'd7 + shared_gap[i][4:0];
      end
    end
  end

  wire [4:0] shared_unrounded = shared_normal ? largest_low - 5'd15 : 5'd0;
  wire [4:0] shared_exponent = shared_unrounded + {4'd0, round_to_512};

  // STAGE 1: OPERANDS

  // Every channel becomes an operand and a right shift, so that the second
  // stage only shifts, rounds and saturates. The sticky bit is found there from
  // the operand's trailing zeros, which 127 and 255 (both odd) do not change.
  reg  [23:0] operand [0:3];
  reg  [4:0]  shift [0:3];
  reg  [3:0]  trailing_zeros [0:3];
  reg         saturate [0:3];
  reg         negate [0:3];
  reg  [7:0]  exponent_gap [0:3];
  reg  [15:0] lowest_one [0:3];
  wire [7:0]  srgb_code [0:2];
  wire [15:0] significand [0:3];

  genvar c;

  generate
    for (c = 0; c < 4; c = c + 1) begin : g_significand
      assign significand[c] = {1'b1, channel[c][14:0]};
    end
    for (c = 0; c < 3; c = c + 1) begin : g_srgb
      mgu_srgb_encode_table u_srgb_table (
        .magnitude (channel[c][22:0]),
        .code      (srgb_code[c])
      );
    end
  endgenerate

  always @(*) begin : b_operand
    integer i;
    integer bit_index;

    for (i = 0; i < 4; i = i + 1) begin
      operand[i] = 24'd0;
      shift[i] = 5'd7;
      saturate[i] = 1'b0;
      negate[i] = 1'b0;
      exponent_gap[i] = 8'd0;
      lowest_one[i] = significand[i];

      case (format)
        FORMAT_RGB9E5: begin
          if (i < 3 && clamped_exponent[i] != 8'd0) begin
            operand[i] = {8'd0, 1'b1, clamped_fraction[i]};
            lowest_one[i] = {1'b1, clamped_fraction[i]};
            shift[i] = shared_shift[i];
          end
        end

        FORMAT_R11G11B10F: begin
          if (i < 3 && !channel[i][23] && channel[i][22:15] != 8'd0) begin
            if (channel[i][22:15] >= 8'd143) begin
              saturate[i] = 1'b1;
            end else if (channel[i][22:15] >= 8'd113) begin
              // Normal result: the exponent sits above the fraction, so a carry
              // of the rounding moves into it. Rebiasing by 112 inverts bit 4.
              operand[i] = {4'd0, ~channel[i][19], channel[i][18:15], channel[i][14:0]};
              shift[i] = (i < 2) ? 5'd9 : 5'd10;
            end else begin
              // Denormal result on the grid of 2^-20 (2^-19 for blue)
              operand[i] = {8'd0, significand[i]};
              exponent_gap[i] = 8'd112 - channel[i][22:15];
              shift[i] = (exponent_gap[i] > 8'd15) ? 5'd31 : ((i < 2) ? 5'd10 : 5'd11) + exponent_gap[i][4:0];
            end
          end
        end

        FORMAT_SRGB: begin
          if (!channel[i][23] && channel[i][22:15] != 8'd0) begin
            if (i == 3 && channel[i][22:15] >= 8'd128) begin
              saturate[i] = 1'b1;
            end else if (i == 3) begin
              // 255 times the alpha, scaled by 2^(exponent - 142)
              operand[i] = {significand[i], 8'd0} - {8'd0, significand[i]};
              exponent_gap[i] = 8'd127 - channel[i][22:15];
              shift[i] = (exponent_gap[i] > 8'd15) ? 5'd31 : 5'd15 + exponent_gap[i][4:0];
            end
          end
        end

        FORMAT_SNORM: begin
          if (channel[i][22:15] != 8'd0) begin
            negate[i] = channel[i][23];
            if (channel[i][22:15] >= 8'd128) begin
              saturate[i] = 1'b1;
            end else begin
              // 127 times the value, scaled by 2^(exponent - 142)
              operand[i] = {1'b0, significand[i], 7'd0} - {8'd0, significand[i]};
              exponent_gap[i] = 8'd127 - channel[i][22:15];
              shift[i] = (exponent_gap[i] > 8'd15) ? 5'd31 : 5'd15 + exponent_gap[i][4:0];
            end
          end
        end
      endcase

      trailing_zeros[i] = 4'd15;
      for (bit_index = 14; bit_index >= 0; bit_index = bit_index - 1) begin
        if (lowest_one[i][bit_index]) begin
          trailing_zeros[i] = bit_index[3:0];
        end
      end
    end
  end

  wire stage1_clk;

  mgu_clock_gate u_gate_s1 (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  // The sRGB codes are registered apart from the operands, because the
  // threshold table already fills most of this stage.
  reg        s1_valid;
  reg [1:0]  s1_format;
  reg [7:0]  s1_srgb_code [0:2];
  reg [4:0]  s1_shared_exponent;
  reg [23:0] s1_operand [0:3];
  reg [4:0]  s1_shift [0:3];
  reg [3:0]  s1_trailing_zeros [0:3];
  reg        s1_saturate [0:3];
  reg        s1_negate [0:3];

  always @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always @(posedge stage1_clk) begin : b_stage1
    integer i;

    s1_format <= format;
    s1_shared_exponent <= shared_exponent;
    for (i = 0; i < 3; i = i + 1) begin
      s1_srgb_code[i] <= (channel[i][23] || channel[i][22:15] == 8'd0) ? 8'd0 : srgb_code[i];
    end
    for (i = 0; i < 4; i = i + 1) begin
      s1_operand[i] <= operand[i];
      s1_shift[i] <= shift[i];
      s1_trailing_zeros[i] <= trailing_zeros[i];
      s1_saturate[i] <= saturate[i];
      s1_negate[i] <= negate[i];
    end
  end

  // STAGE 2: SHIFT, ROUND AND SATURATE

  // Every shift is at least 7 and leaves at most 11 integer bits. Shifts of 25
  // or more leave a zero integer part and round bit.
  reg [47:0] aligned [0:3];
  reg [10:0] integer_part [0:3];
  reg        round_bit [0:3];
  reg        sticky_bit [0:3];
  reg        round_up [0:3];
  reg [10:0] largest [0:3];
  reg        overflow [0:3];
  reg [10:0] code [0:3];
  reg [7:0]  signed_code [0:3];

  always @(*) begin : b_stage2
    integer i;

    for (i = 0; i < 4; i = i + 1) begin
      aligned[i] = {s1_operand[i], 24'd0} >> s1_shift[i];
      integer_part[i] = aligned[i][34:24];
      round_bit[i] = aligned[i][23];
      sticky_bit[i] = ({1'b0, s1_trailing_zeros[i]} + 5'd1) < s1_shift[i];
      round_up[i] = round_bit[i] & (sticky_bit[i] | integer_part[i][0]);

      case (s1_format)
        FORMAT_RGB9E5: largest[i] = 11'd511;
        FORMAT_R11G11B10F: largest[i] = (i < 2) ? 11'd1983 : 11'd991;
        FORMAT_SRGB: largest[i] = 11'd255;
        FORMAT_SNORM: largest[i] = 11'd127;
      endcase

      overflow[i] = s1_saturate[i] || integer_part[i] > largest[i] || (integer_part[i] == largest[i] && round_up[i]);
      if (overflow[i]) begin
        code[i] = largest[i];
      end else begin
        code[i] = integer_part[i] + {10'd0, round_up[i]};
      end

      if (s1_format == FORMAT_SRGB && i < 3) begin
        signed_code[i] = s1_srgb_code[i];
      end else if (s1_negate[i]) begin
        signed_code[i] = 8'd0 - code[i][7:0];
      end else begin
        signed_code[i] = code[i][7:0];
      end
    end
  end

  reg [31:0] packed_texel;

  always @(*) begin
    case (s1_format)
      FORMAT_RGB9E5: packed_texel = {s1_shared_exponent, code[2][8:0], code[1][8:0], code[0][8:0]};
      FORMAT_R11G11B10F: packed_texel = {code[2][9:0], code[1], code[0]};
      default: packed_texel = {signed_code[3], signed_code[2], signed_code[1], signed_code[0]};
    endcase
  end

  wire stage2_clk;

  mgu_clock_gate u_gate_s2 (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  reg [31:0] s2_texel;

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s1_valid;
    end
  end

  always @(posedge stage2_clk) begin
    s2_texel <= packed_texel;
  end

  assign texel = s2_texel;

endmodule
