// Position of each encoded result, and the write-back stage that stores and queues it.
module mgu_output_counter (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  // Encoder output
  input  wire        in_valid,
  input  wire [31:0] texel,

  // Write-back to the level buffers
  output wire        writeback_write,
  output wire        writeback_buffer,
  output wire [1:0]  writeback_position,
  output wire [7:0]  writeback_word,
  output wire [31:0] writeback_data,

  // Result FIFO push
  output wire        push_valid,
  output wire [31:0] push_texel,
  output wire [2:0]  push_level,
  output wire        push_last,

  // Scoreboard events
  output wire        row_written,
  output wire [2:0]  row_level,
  output wire        region_written
);

  reg [2:0]  level_q;       // level of the next result, 1 to 5
  reg [3:0]  x_q;
  reg [3:0]  y_q;
  reg        valid_q;
  reg        row_end_q;
  reg        last_q;
  reg [2:0]  result_level_q;
  reg [1:0]  position_q;
  reg [7:0]  word_q;
  reg [31:0] data_q;

  // LEVEL GEOMETRY
  reg [3:0] last_index;
  reg [7:0] word;

  always @(*) begin
    case (level_q)
      3'd1: last_index = 4'd15;
      3'd2: last_index = 4'd7;
      3'd3: last_index = 4'd3;
      3'd4: last_index = 4'd1;
      default: last_index = 4'd0;
    endcase
  end

  // Word (y/2)*(W/2) + x/2 of the bank at position 2*(y mod 2) + (x mod 2).
  always @(*) begin
    case (level_q)
      3'd1: word = {2'd0, y_q[3:1], x_q[3:1]};
      3'd2: word = {4'd0, y_q[2:1], x_q[2:1]};
      3'd3: word = {6'd0, y_q[1], x_q[1]};
      default: word = 8'd0;
    endcase
  end

  wire last_x = x_q == last_index;
  wire last_y = y_q == last_index;

  // POSITION COUNTERS
  always @(posedge clk) begin
    if (!reset_n) begin
      level_q <= 3'd1;
      x_q <= 4'd0;
      y_q <= 4'd0;
    end else if (in_valid) begin
      if (!last_x) begin
        x_q <= x_q + 4'd1;
      end else begin
        x_q <= 4'd0;
        if (!last_y) begin
          y_q <= y_q + 4'd1;
        end else begin
          y_q <= 4'd0;
          level_q <= (level_q == 3'd5) ? 3'd1 : level_q + 3'd1;
        end
      end
    end
  end

  // WRITE-BACK STAGE
  always @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      row_end_q <= 1'b0;
      last_q <= 1'b0;
    end else begin
      valid_q <= in_valid;
      row_end_q <= in_valid & last_x;
      last_q <= in_valid & last_x & last_y;
    end
  end

  wire writeback_clk;

  mgu_clock_gate u_writeback_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (writeback_clk)
  );

  always @(posedge writeback_clk) begin
    result_level_q <= level_q;
    position_q <= {y_q[0], x_q[0]};
    word_q <= word;
    data_q <= texel;
  end

  assign writeback_write = valid_q;
  assign writeback_buffer = result_level_q[0];
  assign writeback_position = position_q;
  assign writeback_word = word_q;
  assign writeback_data = data_q;
  assign push_valid = valid_q;
  assign push_texel = data_q;
  assign push_level = result_level_q;
  assign push_last = last_q;
  assign row_written = row_end_q;
  assign row_level = result_level_q;
  assign region_written = last_q & (result_level_q == 3'd5);

endmodule
