// Behavioural model of the ECP5 EHXPLLL
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off SYNCASYNCNET */
/* verilator lint_off ZERODLY */
/* verilator lint_off UNUSEDPARAM */
module EHXPLLL #(
  parameter int    CLKI_DIV      = 1,
  parameter int    CLKFB_DIV     = 1,
  parameter int    CLKOP_DIV     = 8,
  parameter int    CLKOS_DIV     = 8,
  parameter int    CLKOS2_DIV    = 8,
  parameter int    CLKOS3_DIV    = 8,
  parameter string CLKOP_ENABLE  = "ENABLED",
  parameter string CLKOS_ENABLE  = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE  = 0,
  parameter int    CLKOS_CPHASE  = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE  = 0,
  parameter int    CLKOS_FPHASE  = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH   = "CLKOP",
  // reference edges from the end of RST to LOCK
  parameter int    LOCK_EDGES    = 32
) (
  input  logic CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);

  realtime last_edge;
  realtime reference_period;
  realtime vco_period;
  int      edges;
  logic    running;
  int      feedback_div;
  logic    [3:0] enabled;

  initial begin
    case (FEEDBK_PATH)
      "CLKOS":  feedback_div = CLKOS_DIV;
      "CLKOS2": feedback_div = CLKOS2_DIV;
      "CLKOS3": feedback_div = CLKOS3_DIV;
      default:  feedback_div = CLKOP_DIV;
    endcase
    enabled = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
               CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};
    last_edge        = 0.0;
    reference_period = 0.0;
    vco_period       = 0.0;
    edges            = 0;
    running          = 1'b0;
  end

  always @(posedge CLKI or posedge RST or posedge STDBY)
    if (RST || STDBY) begin
      edges   = 0;
      running = 1'b0;
    end else begin
      if (edges > 0) begin
        reference_period = $realtime - last_edge;
        vco_period       = reference_period * CLKI_DIV / (CLKFB_DIV * feedback_div);
      end
      last_edge = $realtime;
      if (edges < LOCK_EDGES)
        edges = edges + 1;
      else
        running = 1'b1;
    end

  assign LOCK     = running;
  assign INTLOCK  = running;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // The output dividers count VCO cycles. An output whose CPHASE is DIV - 1
  // and FPHASE 0 rises with the feedback; every further CPHASE step delays it
  // by one VCO period and every FPHASE step by an eighth of one.
  function automatic realtime shift(input realtime vco, input int divider, input int cphase, input int fphase);
    return (cphase - (divider - 1) + fphase / 8.0) * vco;
  endfunction

  wb_ecp5_pll_output op_output (
    .running (running & enabled[0]), .period (CLKOP_DIV * vco_period),
    .delay (shift(vco_period, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE)), .clk (CLKOP)
  );
  wb_ecp5_pll_output os_output (
    .running (running & enabled[1]), .period (CLKOS_DIV * vco_period),
    .delay (shift(vco_period, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE)), .clk (CLKOS)
  );
  wb_ecp5_pll_output os2_output (
    .running (running & enabled[2]), .period (CLKOS2_DIV * vco_period),
    .delay (shift(vco_period, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE)), .clk (CLKOS2)
  );
  wb_ecp5_pll_output os3_output (
    .running (running & enabled[3]), .period (CLKOS3_DIV * vco_period),
    .delay (shift(vco_period, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE)), .clk (CLKOS3)
  );

endmodule

// One PLL output: starts a fixed delay after lock and stops at once when the
// PLL drops out of lock
module wb_ecp5_pll_output (
  input  logic    running,
  input  realtime period,
  input  realtime delay,
  output logic    clk
);

  initial clk = 1'b0;

  always begin
    clk = 1'b0;
    wait (running);
    if (delay > 0.0)
      #(delay);
    while (running) begin
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
      #(period / 2.0);
    end
  end

endmodule
