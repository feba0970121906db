// Reset synchronizer, ECP5 version; the first flop is named reset_meta
module wb_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  (* keep, async_reg *) logic reset_meta;
  (* keep, async_reg *) logic reset_hold;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) begin
      reset_meta <= 1'b0;
      reset_hold <= 1'b0;
    end else begin
      reset_meta <= 1'b1;
      reset_hold <= reset_meta;
    end

  assign rst_n = reset_hold;

endmodule
