// Two-entry skid buffer with a registered ready and registered outputs.
module mgu_skid_buffer #(
  parameter WIDTH = 64
) (
  input  wire             clk,
  input  wire             reset_n,
  input  wire             scan_en,
  input  wire             in_enable,   // low closes in_ready from the next clock
  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,
  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  reg             in_ready_q;
  reg             main_valid_q;
  reg             spare_valid_q;
  reg [WIDTH-1:0] main_data_q;
  reg [WIDTH-1:0] spare_data_q;

  // OCCUPANCY
  // in_ready_q is high only while the spare entry is empty, so an accepted
  // beat always has a place even when out_ready falls in the same clock.
  wire accept = in_valid & in_ready_q;
  wire main_open = ~main_valid_q | out_ready;
  wire main_valid_next = main_open ? (spare_valid_q | accept) : 1'b1;
  wire spare_valid_next = main_open ? 1'b0 : (spare_valid_q | accept);

  always @(posedge clk) begin
    if (!reset_n) begin
      in_ready_q <= 1'b0;
      main_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else begin
      in_ready_q <= in_enable & ~spare_valid_next;
      main_valid_q <= main_valid_next;
      spare_valid_q <= spare_valid_next;
    end
  end

  // MAIN ENTRY
  // The main entry is loaded with zero when it empties, so out_data reads 0
  // while out_valid is low. The gate also opens during reset to clear it.
  wire main_load = main_open & (main_valid_q | in_valid | ~reset_n);
  wire main_clk;
  wire [WIDTH-1:0] main_data_next = spare_valid_q ? spare_data_q : (accept ? in_data : {WIDTH{1'b0}});

  mgu_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .scan_en   (scan_en),
    .gated_clk (main_clk)
  );

  always @(posedge main_clk) begin
    main_data_q <= main_data_next;
  end

  // SPARE ENTRY
  wire spare_load = accept & ~main_open;
  wire spare_clk;

  mgu_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always @(posedge spare_clk) begin
    spare_data_q <= in_data;
  end

  assign in_ready = in_ready_q;
  assign out_valid = main_valid_q;
  assign out_data = main_data_q;

endmodule
