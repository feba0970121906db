// One HyperRAM channel's read capture on the pins of channel 0, clocked as in wb_top
module wb_read_skew_case #(
  parameter int FAULT = 0    // 1: RWDS taken by an IDDRX1F in its I/O cell, 2: DQ0 also sampled on core_clk
) (
  input  logic       ref_clk,
  inout  wire  [7:0] hr_dq,
  inout  wire  [0:0] hr_rwds,
  output logic       result
);

  // main PLL as in wb_top, hr_clk90 2.5 ns after hr_clk
  logic ref_clk_global;
  logic tx_clk;
  logic core_clk;
  logic hr_clk;
  logic hr_clk90;
  logic lock;
  logic [2:0] unused;

  DCCA ref_buffer (.CLKI(ref_clk), .CE(1'b1), .CLKO(ref_clk_global));

  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (5),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (4),
    .CLKOP_CPHASE  (3),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (10),
    .CLKOS_CPHASE  (9),
    .CLKOS_FPHASE  (0),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (5),
    .CLKOS2_CPHASE (4),
    .CLKOS2_FPHASE (0),
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (5),
    .CLKOS3_CPHASE (5),
    .CLKOS3_FPHASE (2)
  ) main_pll (
    .CLKI (ref_clk_global), .CLKFB (tx_clk), .RST (1'b0), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .PLLWAKESYNC (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (tx_clk), .CLKOS (core_clk), .CLKOS2 (hr_clk), .CLKOS3 (hr_clk90),
    .LOCK (lock), .INTLOCK (unused[0]), .REFCLK (unused[1]), .CLKINTFB (unused[2])
  );

  // stand-in for the channel controller
  logic [15:0] count;
  logic [17:0] captured;

  always_ff @(posedge hr_clk)
    count <= count + 1'b1;

  logic [8:0] delayed_pin;
  logic [8:0] rise_pin;
  logic [8:0] fall_pin;

  wb_hr_capture #(.PINS(9)) capture (
    .hr_clk, .hr_clk90, .phase(count[15]), .pin(delayed_pin), .rise(rise_pin), .fall(fall_pin)
  );

  // pins as in wb_top, DQ[7:0] and then RWDS
  for (genvar lane = 0; lane < 9; lane++) begin : pin
    logic to_pad;
    logic from_pad;
    logic delayed;
    logic unused_limit;
    (* syn_useioff *) logic tristate;

    if (lane < 8) begin : dq
      BB pad (.I(to_pad), .T(tristate), .O(from_pad), .B(hr_dq[lane]));
    end else begin : rwds
      BB pad (.I(to_pad), .T(tristate), .O(from_pad), .B(hr_rwds[0]));
    end

    (* keep *) always_ff @(posedge hr_clk)
      tristate <= ~count[14];

    ODDRX1F data_out (.SCLK(hr_clk), .RST(1'b0), .D0(count[lane]), .D1(count[lane+1]), .Q(to_pad));

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) capture_delay (
      .A(from_pad), .LOADN(count[13]), .MOVE(count[12]), .DIRECTION(count[11]), .Z(delayed),
      .CFLAG(unused_limit)
    );

    if (FAULT == 1 && lane == 8) begin : iddr
      assign delayed_pin[lane] = 1'b0;
      IDDRX1F data_in (.D(delayed), .SCLK(hr_clk), .RST(1'b0), .Q0(captured[lane]), .Q1(captured[9+lane]));
    end else begin : fabric
      assign delayed_pin[lane] = delayed;
      assign captured[lane]    = rise_pin[lane];
      assign captured[9+lane]  = fall_pin[lane];
    end
  end

  // left unloaded, so that the other cases keep their netlist and placement
  if (FAULT == 2) begin : core_clk_sample
    (* keep *) logic spare;

    (* keep *) always_ff @(posedge core_clk)
      spare <= delayed_pin[0];
  end

  always_ff @(posedge hr_clk)
    result <= ^captured;

endmodule
