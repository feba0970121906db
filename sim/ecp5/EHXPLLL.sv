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
  realtime counting_vco;
  int      edges;
  logic    running;
  int      feedback_div;
  int      feedback_index;
  int      reference_edges;
  longint  next_edge [4];
  longint  feedback_rise;

  initial begin
    case (FEEDBK_PATH)
      "CLKOS":  begin feedback_div = CLKOS_DIV;  feedback_index = 1; end
      "CLKOS2": begin feedback_div = CLKOS2_DIV; feedback_index = 2; end
      "CLKOS3": begin feedback_div = CLKOS3_DIV; feedback_index = 3; end
      default:  begin feedback_div = CLKOP_DIV;  feedback_index = 0; end
    endcase
    reference_edges = 0;
    feedback_rise   = -1;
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
      if (running)
        track_early_feedback();
    end

  // phase tracking
  // The phase detector compares every CLKI_DIV-th reference edge with the
  // feedback output's edge that should line up with it, and every output
  // moves by the difference, so the outputs follow a reference whose period
  // wanders or does not divide into whole ticks. A late feedback edge is
  // corrected when it comes, an early one at the next reference edge.
  longint detector_edge;

  function automatic longint quarter_feedback();
    return to_ticks(output_period(feedback_index) / 4.0);
  endfunction

  function automatic void track_early_feedback();
    longint error;
    reference_edges = reference_edges + 1;
    if (reference_edges % CLKI_DIV != 0)
      return;
    detector_edge = now_ticks();
    if (feedback_rise < 0)
      return;
    error = detector_edge - (feedback_rise - to_ticks(output_delay(feedback_index)));
    if (error > 0 && error < quarter_feedback())
      for (int i = 0; i < 4; i++)
        next_edge[i] = next_edge[i] + error;
  endfunction

  function automatic void track_late_feedback(input longint rise);
    longint error;
    feedback_rise = rise;
    error = rise - to_ticks(output_delay(feedback_index)) - detector_edge;
    if (error > 0 && error < quarter_feedback())
      for (int i = 0; i < 4; i++)
        next_edge[i] = next_edge[i] - error;
  endfunction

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

  function automatic realtime output_period(input int index);
    case (index)
      0:       return CLKOP_DIV * counting_vco;
      1:       return CLKOS_DIV * counting_vco;
      2:       return CLKOS2_DIV * counting_vco;
      default: return CLKOS3_DIV * counting_vco;
    endcase
  endfunction

  function automatic realtime output_delay(input int index);
    case (index)
      0:       return shift(counting_vco, CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE);
      1:       return shift(counting_vco, CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE);
      2:       return shift(counting_vco, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE);
      default: return shift(counting_vco, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE);
    endcase
  endfunction

  // Delays are counted in whole ticks of the time precision, the way the
  // simulator rounds each delay. The scale is kept after the first call,
  // because the power is a library call and the clocks ask for it at every
  // edge.
  real tick_scale;

  function automatic real ticks_per_unit();
    if (tick_scale == 0.0)
      tick_scale = 10.0 ** ($timeunit - $timeprecision);
    return tick_scale;
  endfunction

  function automatic longint to_ticks(realtime value);
    return longint'(value * ticks_per_unit());
  endfunction

  function automatic realtime from_ticks(longint ticks);
    return ticks / ticks_per_unit();
  endfunction

  function automatic longint now_ticks();
    return to_ticks($realtime);
  endfunction

  // One process drives every enabled output, counting each output's edges in
  // whole ticks. An output starts a fixed delay after lock, and when
  // the PLL drops out of lock it finishes its period and stays low. The
  // outputs are written one by one rather than as a vector, which would hide
  // from Verilator that the clocks of the cells they feed are the same net.
  localparam logic [3:0] ENABLED = {CLKOS3_ENABLE == "ENABLED", CLKOS2_ENABLE == "ENABLED",
                                    CLKOS_ENABLE == "ENABLED", CLKOP_ENABLE == "ENABLED"};

  always begin
    logic [3:0] level;
    logic [3:0] live;
    logic       feedback_rose;
    longint     now;
    longint     soonest;

    level  = '0;
    CLKOP  = 1'b0;
    CLKOS  = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    wait (running);
    counting_vco = vco_period;
    live = ENABLED;
    for (int i = 0; i < 4; i++)
      next_edge[i] = now_ticks() + (output_delay(i) > 0.0 ? to_ticks(output_delay(i)) : 0);

    while (live != '0) begin
      now     = now_ticks();
      soonest = -1;
      for (int i = 0; i < 4; i++)
        if (live[i] && (soonest < 0 || next_edge[i] < soonest))
          soonest = next_edge[i];
      if (soonest > now)
        #(from_ticks(soonest - now));

      // A low output checks lock before each rising edge.
      feedback_rose = 1'b0;
      for (int i = 0; i < 4; i++)
        if (live[i] && next_edge[i] == soonest) begin
          if (level[i])
            level[i] = 1'b0;
          else if (running) begin
            level[i] = 1'b1;
            feedback_rose = feedback_rose || i == feedback_index;
          end else
            live[i] = 1'b0;
          next_edge[i] = soonest + to_ticks(output_period(i) / 2.0);
        end
      if (feedback_rose)
        track_late_feedback(soonest);

      // The outputs count a VCO period held from lock, so that outputs of one
      // divider stay in step, and take a new one only when the reference
      // moves by more than 0.5%. The tracking absorbs smaller changes.
      if (feedback_rose && (vco_period > counting_vco * 1.005 || vco_period < counting_vco * 0.995))
        counting_vco = vco_period;
      if (ENABLED[0]) CLKOP = level[0];
      if (ENABLED[1]) CLKOS = level[1];
      if (ENABLED[2]) CLKOS2 = level[2];
      if (ENABLED[3]) CLKOS3 = level[3];
    end
  end

endmodule
