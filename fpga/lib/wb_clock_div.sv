// Even clock divider, ECP5 version
// CLKDIVF only divides edge clocks, so the divider is a fabric counter as in
// the behavioural version, and a DCCA puts its output on the primary network.
module wb_clock_div #(
  parameter int DIVIDE = 2
) (
  input  logic clk,
  input  logic rst_n,
  output logic divided_clk
);

  localparam int HALF = DIVIDE / 2;

  logic [$clog2(HALF+1)-1:0] count;
  logic                      toggle;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count  <= '0;
      toggle <= 1'b0;
    end else if (count == ($bits(count))'(HALF - 1)) begin
      count  <= '0;
      toggle <= ~toggle;
    end else begin
      count <= count + 1'b1;
    end

  DCCA buffer (.CLKI(toggle), .CE(1'b1), .CLKO(divided_clk));

endmodule
