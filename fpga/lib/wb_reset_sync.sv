// Reset synchronizer, ECP5 version; the first flop is named reset_meta
module wb_reset_sync #(
  parameter bit HIGH_FANOUT = 1'b0
) (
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

  // A reset with tens of thousands of loads goes out on a primary clock
  // network, which reaches every slice's LSR. Routed in the fabric, the core
  // reset alone kept router1 ripping up its own arcs without end on some
  // seeds. It travels active high, so that Yosys folds the inversion below
  // into the flops and no LUT sits between the DCCA and the loads.
  // nextpnr does not time a net on a clock network, so the release leaves on
  // the falling edge and has half a period to reach every LSR, whatever the
  // skew between the two networks. scripts/check_reset_global.py checks the
  // routed delay against that half period.
  if (HIGH_FANOUT) begin : g_global
    (* keep *) logic reset_on;
    logic            reset_global;

    always_ff @(negedge clk or negedge arst_n)
      if (!arst_n)
        reset_on <= 1'b1;
      else
        reset_on <= !reset_hold;

    DCCA reset_buffer (.CLKI(reset_on), .CE(1'b1), .CLKO(reset_global));
    assign rst_n = !reset_global;
  end else begin : g_local
    assign rst_n = reset_hold;
  end

endmodule
