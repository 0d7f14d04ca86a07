// Level sequencer and read address generator for the level buffers.
module mgu_read_issue (
  input  wire       clk,
  input  wire       reset_n,

  // Settings
  input  wire       kernel,            // working set, 1 for Kaiser
  output wire       settings_load,

  // Region framing
  input  wire       region_started,    // first source beat written
  input  wire       region_written,    // level 5 result at write-back
  output wire       buffer_free,       // level 5 reads of buffer A issued

  // Row scoreboard
  input  wire [5:0] source_rows,
  input  wire       row_written,
  input  wire [2:0] row_level,

  // Result credits
  input  wire [1:0] credit_return,

  // Writes that load the access registers in this clock
  input  wire       source_write,
  input  wire       source_parity,
  input  wire       writeback_write,
  input  wire       writeback_buffer,
  input  wire       writeback_parity,

  // Read request
  output wire       read_valid,
  output wire       read_buffer,       // 0 for A, 1 for B
  output wire       read_parity,
  output wire [7:0] read_word_odd,
  output wire [7:0] read_word_even,
  output wire [1:0] read_row,
  output wire       read_half,

  // Status
  output wire [2:0] level,
  output wire       stall
);

  localparam CREDITS = 5'd20;

  reg       active_q;
  reg [2:0] level_q;              // level being produced, 1 to 5
  reg [3:0] x_q;
  reg [3:0] y_q;
  reg [2:0] tap_q;                // read of the current output
  reg       previous_written_q;   // previous region's level 5 written
  reg       source_pending_q;     // a region's first beat is written
  reg       buffer_free_q;
  reg [4:0] credits_q;
  reg [5:0] rows1_q;
  reg [5:0] rows2_q;
  reg [5:0] rows3_q;
  reg [5:0] rows4_q;

  // LEVEL GEOMETRY
  reg [3:0] last_index;
  reg [5:0] rows_available;

  always @(*) begin
    case (level_q)
      3'd1: last_index = 4'd15;
      3'd2: last_index = 4'd7;
      3'd3: last_index = 4'd3;
      3'd4: last_index = 4'd1;
      default: last_index = 4'd0;
    endcase
  end

  always @(*) begin
    case (level_q)
      3'd1: rows_available = source_rows;
      3'd2: rows_available = rows1_q;
      3'd3: rows_available = rows2_q;
      3'd4: rows_available = rows3_q;
      default: rows_available = rows4_q;
    endcase
  end

  // TAP ORDER
  // Box: rows 2y and 2y+1, one pair each. Kaiser: rows 2y-1 to 2y+2, first
  // the pair (2x-1, 2x) and then (2x+1, 2x+2) of each row.
  wire       last_tap = kernel ? (tap_q == 3'd7) : (tap_q == 3'd1);
  wire [1:0] tap_row = kernel ? tap_q[2:1] : {1'b0, tap_q[0]};
  wire       tap_half = kernel & tap_q[0];
  wire       last_x = x_q == last_index;
  wire       last_y = y_q == last_index;

  // MIRRORED ROW
  wire [5:0] row_base = {1'b0, y_q, 1'b0} + {4'd0, tap_row};
  wire [5:0] source_last_row = {1'b0, last_index, 1'b1};
  wire [5:0] row_before = row_base - 6'd1;
  wire [4:0] row_mirrored = source_last_row[4:0] - 5'd1;
  reg  [4:0] source_row;

  always @(*) begin
    if (!kernel) begin
      source_row = row_base[4:0];
    end else if (row_base == 6'd0) begin
      source_row = 5'd1;
    end else if (row_before > source_last_row) begin
      source_row = row_mirrored;
    end else begin
      source_row = row_before[4:0];
    end
  end

  // MIRRORED COLUMNS
  // Columns 2c and 2c+1 share word c, so only the column word is formed.
  wire [3:0] odd_column_word = (kernel && !tap_half && x_q != 4'd0) ? x_q - 4'd1 : x_q;
  wire [3:0] even_column_word = (tap_half && !last_x) ? x_q + 4'd1 : x_q;

  // WORD ADDRESS
  reg [7:0] word_odd;
  reg [7:0] word_even;

  always @(*) begin
    case (level_q)
      3'd1: begin
        word_odd = {source_row[4:1], odd_column_word};
        word_even = {source_row[4:1], even_column_word};
      end
      3'd2: begin
        word_odd = {2'd0, source_row[3:1], odd_column_word[2:0]};
        word_even = {2'd0, source_row[3:1], even_column_word[2:0]};
      end
      3'd3: begin
        word_odd = {4'd0, source_row[2:1], odd_column_word[1:0]};
        word_even = {4'd0, source_row[2:1], even_column_word[1:0]};
      end
      3'd4: begin
        word_odd = {6'd0, source_row[1], odd_column_word[0]};
        word_even = {6'd0, source_row[1], even_column_word[0]};
      end
      default: begin
        word_odd = 8'd0;
        word_even = 8'd0;
      end
    endcase
  end

  // ROW SCOREBOARD AND CREDITS
  // Credits returned in this clock may be spent at once, which keeps the
  // credit loop one clock inside the FIFO depth.
  wire [5:0] box_needed_rows = {1'b0, y_q, 1'b0} + 6'd2;
  wire [5:0] kaiser_needed_rows = last_y ? box_needed_rows : box_needed_rows + 6'd1;
  wire [5:0] needed_rows = kernel ? kaiser_needed_rows : box_needed_rows;
  wire       rows_ready = rows_available >= needed_rows;
  wire       credit_ready = (credits_q != 5'd0) | (credit_return != 2'd0);
  wire       first_tap = tap_q == 3'd0;

  // WRITE CONFLICT
  // A write that loads one of the two SRAMs of this pair in this clock wins,
  // and the pair waits one clock.
  wire buffer = ~level_q[0];
  wire parity = source_row[0];
  wire source_conflict = source_write & ~buffer & (source_parity == parity);
  wire writeback_conflict = writeback_write & (writeback_buffer == buffer) & (writeback_parity == parity);
  wire conflict = source_conflict | writeback_conflict;

  // ISSUE
  wire issue = active_q & ~conflict & (~first_tap | (rows_ready & credit_ready));
  wire take_credit = issue & first_tap;
  wire level_done = issue & last_tap & last_x & last_y;
  wire region_done = level_done & (level_q == 3'd5);
  wire start = ~active_q & previous_written_q & source_pending_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      active_q <= 1'b0;
      level_q <= 3'd1;
      x_q <= 4'd0;
      y_q <= 4'd0;
      tap_q <= 3'd0;
    end else if (start) begin
      active_q <= 1'b1;
      level_q <= 3'd1;
      x_q <= 4'd0;
      y_q <= 4'd0;
      tap_q <= 3'd0;
    end else if (issue) begin
      if (!last_tap) begin
        tap_q <= tap_q + 3'd1;
      end else begin
        tap_q <= 3'd0;
        if (!last_x) begin
          x_q <= x_q + 4'd1;
        end else begin
          x_q <= 4'd0;
          if (!last_y) begin
            y_q <= y_q + 4'd1;
          end else begin
            y_q <= 4'd0;
            if (level_q == 3'd5) begin
              active_q <= 1'b0;
              level_q <= 3'd1;
            end else begin
              level_q <= level_q + 3'd1;
            end
          end
        end
      end
    end
  end

  // REGION FRAMING
  always @(posedge clk) begin
    if (!reset_n) begin
      previous_written_q <= 1'b1;
      source_pending_q <= 1'b0;
      buffer_free_q <= 1'b0;
    end else begin
      if (start) begin
        previous_written_q <= 1'b0;
      end else if (region_written) begin
        previous_written_q <= 1'b1;
      end

      if (start) begin
        source_pending_q <= 1'b0;
      end else if (region_started) begin
        source_pending_q <= 1'b1;
      end

      // Registered on purpose: a release in the clock of the last read would
      // let a source write meet that read through the conflict check.
      buffer_free_q <= region_done;
    end
  end

  // SCOREBOARD
  always @(posedge clk) begin
    if (!reset_n) begin
      rows1_q <= 6'd0;
      rows2_q <= 6'd0;
      rows3_q <= 6'd0;
      rows4_q <= 6'd0;
    end else if (start) begin
      rows1_q <= 6'd0;
      rows2_q <= 6'd0;
      rows3_q <= 6'd0;
      rows4_q <= 6'd0;
    end else if (row_written) begin
      case (row_level)
        3'd1: rows1_q <= rows1_q + 6'd1;
        3'd2: rows2_q <= rows2_q + 6'd1;
        3'd3: rows3_q <= rows3_q + 6'd1;
        3'd4: rows4_q <= rows4_q + 6'd1;
        default: rows4_q <= rows4_q;
      endcase
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      credits_q <= CREDITS;
    end else begin
      credits_q <= credits_q + {3'd0, credit_return} - {4'd0, take_credit};
    end
  end

  assign settings_load = start;
  assign buffer_free = buffer_free_q;
  assign read_valid = issue;
  assign read_buffer = buffer;
  assign read_parity = parity;
  assign read_word_odd = word_odd;
  assign read_word_even = word_even;
  assign read_row = tap_row;
  assign read_half = tap_half;
  assign level = active_q ? level_q : 3'd0;
  assign stall = active_q & first_tap & rows_ready & ~credit_ready;

endmodule
