// Two-flop synchronizer, ECP5 version
// The first flop of every synchronizer is named sync_meta, so the crossing
// check can find it in the netlist and measure the routed delay into it.
module wb_sync2 #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* keep, async_reg *) logic [WIDTH-1:0] sync_meta;
  (* keep, async_reg *) logic [WIDTH-1:0] sync_hold;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sync_meta <= RESET_VALUE;
      sync_hold <= RESET_VALUE;
    end else begin
      sync_meta <= d;
      sync_hold <= sync_meta;
    end

  assign q = sync_hold;

endmodule
