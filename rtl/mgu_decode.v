// Converts one texel of any region format into four internal floats, two clocks.
module mgu_decode (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        in_valid,
  input  wire [1:0]  format,
  input  wire [31:0] texel,
  output reg         out_valid,
  output wire [23:0] channel0,
  output wire [23:0] channel1,
  output wire [23:0] channel2,
  output wire [23:0] channel3
);

  localparam [1:0] FORMAT_RGB9E5 = 2'd0;
  localparam [1:0] FORMAT_R11G11B10F = 2'd1;
  localparam [1:0] FORMAT_SRGB = 2'd2;
  localparam [1:0] FORMAT_SNORM = 2'd3;

  // FUNCTIONS

  // The functions below drop the leading one and the bits past the round bit.
  /* verilator lint_off UNUSEDSIGNAL */

  // Position of the leading one of a non-zero 9-bit value.
  function [3:0] leading_one9;
    input [8:0] value;
    integer i;
    begin
      leading_one9 = 4'd0;
      for (i = 1; i < 9; i = i + 1) begin
        if (value[i]) begin
          leading_one9 = i[3:0];
        end
      end
    end
  endfunction

  // Exact conversion of a 9-bit mantissa with the shared exponent.
  function [23:0] rgb9e5_channel;
    input [8:0] mantissa;
    input [4:0] shared_exponent;
    reg   [3:0] lead;
    reg   [23:0] aligned;
    begin
      lead = leading_one9(mantissa);
      aligned = {15'd0, mantissa} << (5'd15 - {1'b0, lead});
      if (mantissa == 9'd0) begin
        rgb9e5_channel = 24'd0;
      end else begin
        rgb9e5_channel = {1'b0, 8'd103 + {3'd0, shared_exponent} + {4'd0, lead}, aligned[14:0]};
      end
    end
  endfunction

  // Exact conversion of one packed-float channel (5 or 6 mantissa bits).
  function [23:0] packed_channel;
    input [4:0] exponent;
    input [5:0] mantissa;
    input       wide;                   // 6 mantissa bits
    reg   [5:0] field;
    reg   [3:0] lead;
    reg   [23:0] aligned;
    reg   [7:0] denormal_exponent;
    begin
      field = wide ? mantissa : {1'b0, mantissa[4:0]};
      lead = leading_one9({3'd0, field});
      aligned = {18'd0, field} << (5'd15 - {1'b0, lead});
      denormal_exponent = (wide ? 8'd107 : 8'd108) + {4'd0, lead};
      if (exponent == 5'd0) begin
        if (field == 6'd0) begin
          packed_channel = 24'd0;
        end else begin
          packed_channel = {1'b0, denormal_exponent, aligned[14:0]};
        end
      end else if (exponent == 5'd31) begin
        // Infinity becomes the largest finite value and NaN becomes zero.
        if (field == 6'd0) begin
          packed_channel = wide ? {1'b0, 8'd142, 6'h3F, 9'd0} : {1'b0, 8'd142, 5'h1F, 10'd0};
        end else begin
          packed_channel = 24'd0;
        end
      end else begin
        packed_channel = wide ? {1'b0, 8'd112 + {3'd0, exponent}, field, 9'd0} : {1'b0, 8'd112 + {3'd0, exponent}, field[4:0], 10'd0};
      end
    end
  endfunction

  // Truncated c/255 with its round bit. The bits of c/255 are c repeated, so
  // the bits beyond the round bit are never all zero and no tie can occur.
  function [24:0] unorm8_channel;
    input [7:0] code;
    reg   [3:0] lead;
    reg   [23:0] repeated;
    begin
      lead = leading_one9({1'b0, code});
      repeated = {code, code, code} << (4'd7 - lead);
      if (code == 8'd0) begin
        unorm8_channel = 25'd0;
      end else begin
        unorm8_channel = {1'b0, 8'd119 + {4'd0, lead}, repeated[22:8], repeated[7]};
      end
    end
  endfunction

  // Truncated max(c, -127)/127 with its round bit, from the 7-bit magnitude repeated.
  function [24:0] snorm8_channel;
    input [7:0] code;
    reg   [6:0] magnitude;
    reg   [3:0] lead;
    reg   [27:0] repeated;
    begin
      magnitude = code[7] ? ((code == 8'h80) ? 7'd127 : 7'd0 - code[6:0]) : code[6:0];
      lead = leading_one9({2'd0, magnitude});
      repeated = {magnitude, magnitude, magnitude, magnitude} << (4'd6 - lead);
      if (magnitude == 7'd0) begin
        snorm8_channel = 25'd0;
      end else begin
        snorm8_channel = {code[7], 8'd120 + {4'd0, lead}, repeated[26:12], repeated[11]};
      end
    end
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // STAGE 1: CONVERT

  wire [23:0] srgb_value0;
  wire [23:0] srgb_value1;
  wire [23:0] srgb_value2;

  mgu_srgb_decode_table u_srgb_table0 (
    .code  (texel[7:0]),
    .value (srgb_value0)
  );

  mgu_srgb_decode_table u_srgb_table1 (
    .code  (texel[15:8]),
    .value (srgb_value1)
  );

  mgu_srgb_decode_table u_srgb_table2 (
    .code  (texel[23:16]),
    .value (srgb_value2)
  );

  reg [24:0] converted0;                // value and round bit
  reg [24:0] converted1;
  reg [24:0] converted2;
  reg [24:0] converted3;

  always @(*) begin
    case (format)
      FORMAT_RGB9E5: begin
        converted0 = {rgb9e5_channel(texel[8:0], texel[31:27]), 1'b0};
        converted1 = {rgb9e5_channel(texel[17:9], texel[31:27]), 1'b0};
        converted2 = {rgb9e5_channel(texel[26:18], texel[31:27]), 1'b0};
        converted3 = 25'd0;
      end
      FORMAT_R11G11B10F: begin
        converted0 = {packed_channel(texel[10:6], texel[5:0], 1'b1), 1'b0};
        converted1 = {packed_channel(texel[21:17], texel[16:11], 1'b1), 1'b0};
        converted2 = {packed_channel(texel[31:27], {1'b0, texel[26:22]}, 1'b0), 1'b0};
        converted3 = 25'd0;
      end
      FORMAT_SRGB: begin
        converted0 = {srgb_value0, 1'b0};
        converted1 = {srgb_value1, 1'b0};
        converted2 = {srgb_value2, 1'b0};
        converted3 = unorm8_channel(texel[31:24]);
      end
      FORMAT_SNORM: begin
        converted0 = snorm8_channel(texel[7:0]);
        converted1 = snorm8_channel(texel[15:8]);
        converted2 = snorm8_channel(texel[23:16]);
        converted3 = snorm8_channel(texel[31:24]);
      end
    endcase
  end

  wire stage1_clk;

  mgu_clock_gate u_gate_s1 (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  reg        s1_valid;
  reg [24:0] s1_channel0;
  reg [24:0] s1_channel1;
  reg [24:0] s1_channel2;
  reg [24:0] s1_channel3;

  always @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always @(posedge stage1_clk) begin
    s1_channel0 <= converted0;
    s1_channel1 <= converted1;
    s1_channel2 <= converted2;
    s1_channel3 <= converted3;
  end

  // STAGE 2: ROUND

  // A carry out of the fraction moves into the exponent, which gives 1.0 for
  // the codes 255 and 127.
  wire stage2_clk;

  mgu_clock_gate u_gate_s2 (
    .clk       (clk),
    .enable    (s1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  reg [23:0] s2_channel0;
  reg [23:0] s2_channel1;
  reg [23:0] s2_channel2;
  reg [23:0] s2_channel3;

  always @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s1_valid;
    end
  end

  always @(posedge stage2_clk) begin
    s2_channel0 <= {s1_channel0[24], s1_channel0[23:1] + {22'd0, s1_channel0[0]}};
    s2_channel1 <= {s1_channel1[24], s1_channel1[23:1] + {22'd0, s1_channel1[0]}};
    s2_channel2 <= {s1_channel2[24], s1_channel2[23:1] + {22'd0, s1_channel2[0]}};
    s2_channel3 <= {s1_channel3[24], s1_channel3[23:1] + {22'd0, s1_channel3[0]}};
  end

  assign channel0 = s2_channel0;
  assign channel1 = s2_channel1;
  assign channel2 = s2_channel2;
  assign channel3 = s2_channel3;

endmodule
