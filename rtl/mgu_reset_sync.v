// Reset synchronizer: asserts at once, releases after two clock edges.
module mgu_reset_sync (
  input  wire clk,
  input  wire async_reset_n,
  output wire sync_reset_n
);

  reg stage1_q;
  reg stage2_q;

  always @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign sync_reset_n = stage2_q;

endmodule
