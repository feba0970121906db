// Clock gate with a latch-free enable taken on the falling edge
module wb_clock_gate (
  input  logic clk,
  input  logic enable,
  output logic gated_clk
);

  logic enable_low;

  always_ff @(negedge clk)
    enable_low <= enable;

  assign gated_clk = clk & enable_low;

endmodule
