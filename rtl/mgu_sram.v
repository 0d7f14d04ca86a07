// One level-buffer bank: 256 words of one texel.
module mgu_sram (
  input  wire        clk,
  input  wire        chip_enable,
  input  wire        write_enable,
  input  wire [7:0]  address,
  input  wire [31:0] write_data,
  output wire [31:0] read_data
);

  fakeram7_256x32 u_ram (
    .clk     (clk),
    .ce_in   (chip_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
