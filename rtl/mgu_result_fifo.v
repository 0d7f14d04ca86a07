// Result FIFO of 20 texels that pairs them into result beats and returns credits.
module mgu_result_fifo (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  // Push from the write-back stage
  input  wire        push_valid,
  input  wire [31:0] push_texel,
  input  wire [2:0]  push_level,
  input  wire        push_last,

  // Beats to the result skid buffer
  output wire        beat_valid,
  input  wire        beat_ready,
  output wire [63:0] beat_data,
  output wire [2:0]  beat_level,
  output wire        beat_last,

  // One credit for each texel popped
  output wire [1:0]  credit_return
);

  localparam DEPTH = 20;

  reg [4:0] head_q;
  reg [4:0] tail_q;
  reg [4:0] count_q;
  reg [1:0] credit_return_q;

  // STORAGE
  // Each entry is {last, level, texel} behind its own clock gate.
  wire [36*DEPTH-1:0] entries;

  genvar index;
  generate
    for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
      wire       entry_load = push_valid & (tail_q == index);
      wire       entry_clk;
      reg [35:0] entry_q;

      mgu_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (entry_load),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_q <= {push_last, push_level, push_texel};
      end

      assign entries[36*index +: 36] = entry_q;
    end
  endgenerate

  // BEAT PAIRING
  // A level 5 texel leaves alone in bits 31:0. Every other level has an even
  // number of texels, so the head and the next entry always form one beat.
  wire [4:0]  second_index = (head_q == DEPTH - 1) ? 5'd0 : head_q + 5'd1;
  wire [31:0] head_texel = entries[36*head_q +: 32];
  wire [2:0]  head_level = entries[36*head_q + 32 +: 3];
  wire [31:0] second_texel = entries[36*second_index +: 32];
  wire        second_last = entries[36*second_index + 35];
  wire        single = head_level == 3'd5;
  wire        available = single ? (count_q != 5'd0) : (count_q >= 5'd2);
  wire        pop = available & beat_ready;
  wire [1:0]  pop_count = pop ? (single ? 2'd1 : 2'd2) : 2'd0;

  // POINTERS
  wire [4:0] head_plus_count = head_q + {3'd0, pop_count};
  wire [4:0] head_next = (head_plus_count >= DEPTH) ? head_plus_count - DEPTH : head_plus_count;
  wire [4:0] tail_next = (tail_q == DEPTH - 1) ? 5'd0 : tail_q + 5'd1;

  always @(posedge clk) begin
    if (!reset_n) begin
      head_q <= 5'd0;
      tail_q <= 5'd0;
      count_q <= 5'd0;
      credit_return_q <= 2'd0;
    end else begin
      head_q <= head_next;
      if (push_valid) begin
        tail_q <= tail_next;
      end
      count_q <= count_q + {4'd0, push_valid} - {3'd0, pop_count};
      credit_return_q <= pop_count;
    end
  end

  assign beat_valid = available;
  assign beat_data = single ? {32'd0, head_texel} : {second_texel, head_texel};
  assign beat_level = head_level;
  assign beat_last = single | second_last;
  assign credit_return = credit_return_q;

endmodule
