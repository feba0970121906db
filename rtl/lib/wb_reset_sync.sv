// Reset synchronizer: asserts at once, releases two edges after the clock runs
module wb_reset_sync #(
  /* verilator lint_off UNUSEDPARAM */
  parameter bit HIGH_FANOUT = 1'b0   // the FPGA version puts the output on a global network
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic meta;

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) begin
      meta  <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      meta  <= 1'b1;
      rst_n <= meta;
    end

endmodule
