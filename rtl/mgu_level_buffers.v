// Level buffers A and B: eight SRAMs with access registers and the read paths.
module mgu_level_buffers (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  // Read request
  input  wire        read_valid,
  input  wire        read_buffer,
  input  wire        read_parity,
  input  wire [7:0]  read_word_odd,
  input  wire [7:0]  read_word_even,
  input  wire [1:0]  read_row,
  input  wire        read_half,

  // Source write into buffer A
  input  wire        source_write,
  input  wire        source_parity,
  input  wire [7:0]  source_word,
  input  wire [31:0] source_data_even,
  input  wire [31:0] source_data_odd,

  // Result write-back
  input  wire        writeback_write,
  input  wire        writeback_buffer,
  input  wire [1:0]  writeback_position,
  input  wire [7:0]  writeback_word,
  input  wire [31:0] writeback_data,

  // Pair to the decoders
  output wire        pair_valid,
  output wire [31:0] pair_odd,
  output wire [31:0] pair_even,

  // Tag delayed to meet the decoder outputs
  output wire [1:0]  tag_row,
  output wire        tag_half,
  output wire        tag_half_next      // half of the tap that reaches the lanes one clock later
);

  // ACCESS PIPELINE TAGS
  reg       access_valid_q;
  reg       access_buffer_q;
  reg       access_parity_q;
  reg [1:0] access_row_q;
  reg       access_half_q;
  reg       sram_valid_q;
  reg       sram_buffer_q;
  reg       sram_parity_q;
  reg [1:0] sram_row_q;
  reg       sram_half_q;
  reg       read_valid_q;
  reg       read_parity_q;
  reg [1:0] read_row_q;
  reg       read_half_q;
  reg       decode_valid_q;
  reg [1:0] decode_row_q;
  reg       decode_half_q;
  reg [1:0] lane_row_q;
  reg       lane_half_q;

  wire [3:0]   a_enable;
  wire [3:0]   a_write;
  wire [31:0]  a_address;
  wire [127:0] a_write_data;
  wire [127:0] a_read_data;
  wire [3:0]   b_enable;
  wire [3:0]   b_write;
  wire [31:0]  b_address;
  wire [127:0] b_write_data;
  wire [127:0] b_read_data;
  wire [127:0] read_data;

  // BANKS
  // Bank position p is 2*(y mod 2) + (x mod 2). Each bank's access register
  // takes a write ahead of a read, and a source write ahead of a write-back.
  genvar position;
  generate
    for (position = 0; position < 4; position = position + 1) begin : g_position
      wire        odd_column = position % 2 == 1;
      wire        row_parity = position / 2 == 1;
      wire [7:0]  read_word = odd_column ? read_word_odd : read_word_even;
      wire [31:0] source_data = odd_column ? source_data_odd : source_data_even;
      wire        read_hit = read_valid & (read_parity == row_parity);
      wire        source_hit = source_write & (source_parity == row_parity);
      wire        writeback_hit = writeback_write & (writeback_position == position);

      // Buffer A
      wire        a_read = read_hit & ~read_buffer;
      wire        a_source = source_hit;
      wire        a_writeback = writeback_hit & ~writeback_buffer;
      wire        a_write_next = a_source | a_writeback;
      wire        a_access = a_write_next | a_read;
      wire [7:0]  a_address_next = a_source ? source_word : (a_writeback ? writeback_word : read_word);
      wire [31:0] a_write_data_next = a_source ? source_data : writeback_data;
      reg         a_enable_q;
      reg         a_write_q;
      reg  [7:0]  a_address_q;
      reg  [31:0] a_write_data_q;
      wire        a_access_clk;

      always @(posedge clk) begin
        if (!reset_n) begin
          a_enable_q <= 1'b0;
          a_write_q <= 1'b0;
        end else begin
          a_enable_q <= a_access;
          a_write_q <= a_write_next;
        end
      end

      mgu_clock_gate u_a_access_gate (
        .clk       (clk),
        .enable    (a_access),
        .scan_en   (scan_en),
        .gated_clk (a_access_clk)
      );

      always @(posedge a_access_clk) begin
        a_address_q <= a_address_next;
        a_write_data_q <= a_write_data_next;
      end

      assign a_enable[position] = a_enable_q;
      assign a_write[position] = a_write_q;
      assign a_address[8*position +: 8] = a_address_q;
      assign a_write_data[32*position +: 32] = a_write_data_q;

      // Buffer B
      wire        b_read = read_hit & read_buffer;
      wire        b_write_next = writeback_hit & writeback_buffer;
      wire        b_access = b_write_next | b_read;
      wire [7:0]  b_address_next = b_write_next ? writeback_word : read_word;
      reg         b_enable_q;
      reg         b_write_q;
      reg  [7:0]  b_address_q;
      reg  [31:0] b_write_data_q;
      wire        b_access_clk;

      always @(posedge clk) begin
        if (!reset_n) begin
          b_enable_q <= 1'b0;
          b_write_q <= 1'b0;
        end else begin
          b_enable_q <= b_access;
          b_write_q <= b_write_next;
        end
      end

      mgu_clock_gate u_b_access_gate (
        .clk       (clk),
        .enable    (b_access),
        .scan_en   (scan_en),
        .gated_clk (b_access_clk)
      );

      always @(posedge b_access_clk) begin
        b_address_q <= b_address_next;
        b_write_data_q <= writeback_data;
      end

      assign b_enable[position] = b_enable_q;
      assign b_write[position] = b_write_q;
      assign b_address[8*position +: 8] = b_address_q;
      assign b_write_data[32*position +: 32] = b_write_data_q;

      // Read register behind the buffer select
      wire read_load = sram_valid_q & (sram_parity_q == row_parity);
      wire read_clk;

      mgu_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (read_load),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
      );

      reg [31:0] read_data_q;

      always @(posedge read_clk) begin
        read_data_q <= sram_buffer_q ? b_read_data[32*position +: 32] : a_read_data[32*position +: 32];
      end

      assign read_data[32*position +: 32] = read_data_q;
    end
  endgenerate

  // SRAM INSTANCES
  mgu_sram u_bank_a0 (
    .clk          (clk),
    .chip_enable  (a_enable[0]),
    .write_enable (a_write[0]),
    .address      (a_address[7:0]),
    .write_data   (a_write_data[31:0]),
    .read_data    (a_read_data[31:0])
  );

  mgu_sram u_bank_a1 (
    .clk          (clk),
    .chip_enable  (a_enable[1]),
    .write_enable (a_write[1]),
    .address      (a_address[15:8]),
    .write_data   (a_write_data[63:32]),
    .read_data    (a_read_data[63:32])
  );

  mgu_sram u_bank_a2 (
    .clk          (clk),
    .chip_enable  (a_enable[2]),
    .write_enable (a_write[2]),
    .address      (a_address[23:16]),
    .write_data   (a_write_data[95:64]),
    .read_data    (a_read_data[95:64])
  );

  mgu_sram u_bank_a3 (
    .clk          (clk),
    .chip_enable  (a_enable[3]),
    .write_enable (a_write[3]),
    .address      (a_address[31:24]),
    .write_data   (a_write_data[127:96]),
    .read_data    (a_read_data[127:96])
  );

  mgu_sram u_bank_b0 (
    .clk          (clk),
    .chip_enable  (b_enable[0]),
    .write_enable (b_write[0]),
    .address      (b_address[7:0]),
    .write_data   (b_write_data[31:0]),
    .read_data    (b_read_data[31:0])
  );

  mgu_sram u_bank_b1 (
    .clk          (clk),
    .chip_enable  (b_enable[1]),
    .write_enable (b_write[1]),
    .address      (b_address[15:8]),
    .write_data   (b_write_data[63:32]),
    .read_data    (b_read_data[63:32])
  );

  mgu_sram u_bank_b2 (
    .clk          (clk),
    .chip_enable  (b_enable[2]),
    .write_enable (b_write[2]),
    .address      (b_address[23:16]),
    .write_data   (b_write_data[95:64]),
    .read_data    (b_read_data[95:64])
  );

  mgu_sram u_bank_b3 (
    .clk          (clk),
    .chip_enable  (b_enable[3]),
    .write_enable (b_write[3]),
    .address      (b_address[31:24]),
    .write_data   (b_write_data[127:96]),
    .read_data    (b_read_data[127:96])
  );

  // TAG PIPELINE
  // E0 loads the access registers, E1 reads the SRAM, E2 loads the read
  // registers, and the decoders take two more clocks.
  always @(posedge clk) begin
    if (!reset_n) begin
      access_valid_q <= 1'b0;
      sram_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
      decode_valid_q <= 1'b0;
    end else begin
      access_valid_q <= read_valid;
      sram_valid_q <= access_valid_q;
      read_valid_q <= sram_valid_q;
      decode_valid_q <= read_valid_q;
    end
  end

  wire access_tag_clk;
  wire sram_tag_clk;
  wire read_tag_clk;
  wire decode_tag_clk;
  wire lane_tag_clk;

  mgu_clock_gate u_access_tag_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (access_tag_clk)
  );

  mgu_clock_gate u_sram_tag_gate (
    .clk       (clk),
    .enable    (access_valid_q),
    .scan_en   (scan_en),
    .gated_clk (sram_tag_clk)
  );

  mgu_clock_gate u_read_tag_gate (
    .clk       (clk),
    .enable    (sram_valid_q),
    .scan_en   (scan_en),
    .gated_clk (read_tag_clk)
  );

  mgu_clock_gate u_decode_tag_gate (
    .clk       (clk),
    .enable    (read_valid_q),
    .scan_en   (scan_en),
    .gated_clk (decode_tag_clk)
  );

  mgu_clock_gate u_lane_tag_gate (
    .clk       (clk),
    .enable    (decode_valid_q),
    .scan_en   (scan_en),
    .gated_clk (lane_tag_clk)
  );

  always @(posedge access_tag_clk) begin
    access_buffer_q <= read_buffer;
    access_parity_q <= read_parity;
    access_row_q <= read_row;
    access_half_q <= read_half;
  end

  always @(posedge sram_tag_clk) begin
    sram_buffer_q <= access_buffer_q;
    sram_parity_q <= access_parity_q;
    sram_row_q <= access_row_q;
    sram_half_q <= access_half_q;
  end

  always @(posedge read_tag_clk) begin
    read_parity_q <= sram_parity_q;
    read_row_q <= sram_row_q;
    read_half_q <= sram_half_q;
  end

  always @(posedge decode_tag_clk) begin
    decode_row_q <= read_row_q;
    decode_half_q <= read_half_q;
  end

  always @(posedge lane_tag_clk) begin
    lane_row_q <= decode_row_q;
    lane_half_q <= decode_half_q;
  end

  // ROW PARITY SELECT
  assign pair_valid = read_valid_q;
  assign pair_odd = read_parity_q ? read_data[127:96] : read_data[63:32];
  assign pair_even = read_parity_q ? read_data[95:64] : read_data[31:0];
  assign tag_row = lane_row_q;
  assign tag_half = lane_half_q;
  assign tag_half_next = decode_half_q;

endmodule
