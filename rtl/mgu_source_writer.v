// Writes source beats into level buffer A and frames regions by count.
module mgu_source_writer (
  input  wire        clk,
  input  wire        reset_n,

  // Source port and skid buffer
  input  wire        port_accept,     // beat taken at the source port
  input  wire        beat_valid,
  input  wire [63:0] beat_data,
  input  wire        beat_last,
  output wire        beat_ready,

  // Buffer A release from the read issue
  input  wire        buffer_free,

  // Write request, loaded into the access registers in this clock
  output wire        write_valid,
  output wire        write_parity,
  output wire [7:0]  write_word,
  output wire [31:0] write_data_even,
  output wire [31:0] write_data_odd,

  // Scoreboard and status
  output wire [5:0]  rows_written,
  output wire        region_accepted, // clock after a region's first beat at the port
  output wire        region_started,
  output wire        last_early,
  output wire        last_missing
);

  reg [8:0] port_beat_q;   // beat of the region at the port
  reg       region_accepted_q;
  reg [8:0] beat_q;        // beat of the region, 0 to 511
  reg [5:0] rows_q;        // complete rows of level 0
  reg       waiting_q;     // region written, buffer A still in use

  // Beat k holds texels 2k and 2k+1 of row k/16, columns 2(k mod 16) and
  // 2(k mod 16)+1, at word (row/2)*16 + k mod 16 of the row parity's banks.
  wire write = beat_valid & ~waiting_q;
  wire first_beat = beat_q == 9'd0;
  wire final_beat = beat_q == 9'd511;
  wire row_end = beat_q[3:0] == 4'd15;

  always @(posedge clk) begin
    if (!reset_n) begin
      port_beat_q <= 9'd0;
      region_accepted_q <= 1'b0;
      beat_q <= 9'd0;
      rows_q <= 6'd0;
      waiting_q <= 1'b0;
    end else begin
      if (port_accept) begin
        port_beat_q <= port_beat_q + 9'd1;
      end
      region_accepted_q <= port_accept & (port_beat_q == 9'd0);

      if (write) begin
        beat_q <= beat_q + 9'd1;
      end

      if (write && first_beat) begin
        rows_q <= 6'd0;
      end else if (write && row_end) begin
        rows_q <= rows_q + 6'd1;
      end

      if (write && final_beat) begin
        waiting_q <= 1'b1;
      end else if (buffer_free) begin
        waiting_q <= 1'b0;
      end
    end
  end

  assign beat_ready = write;
  assign write_valid = write;
  assign write_parity = beat_q[4];
  assign write_word = {beat_q[8:5], beat_q[3:0]};
  assign write_data_even = beat_data[31:0];
  assign write_data_odd = beat_data[63:32];
  assign rows_written = rows_q;
  assign region_accepted = region_accepted_q;
  assign region_started = write & first_beat;
  assign last_early = write & beat_last & ~final_beat;
  assign last_missing = write & ~beat_last & final_beat;

endmodule
