// Even clock divider
module wb_clock_div #(
  parameter int DIVIDE = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk
);

  localparam int HALF = DIVIDE / 2;

  logic [$clog2(HALF+1)-1:0] count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count       <= '0;
      divided_clk <= 1'b0;
    end else if (count == ($bits(count))'(HALF - 1)) begin
      count       <= '0;
      divided_clk <= ~divided_clk;
    end else begin
      count <= count + 1'b1;
    end

endmodule
