// Write buffer FPGA top level for the LFE5U-85F in CABGA554
//
// The shell around wb_core. Three PLLs make the fabric, memory and link
// clocks from the 25 MHz reference, and a fourth copies the USB bridge's
// CLKOUT at two phases. The DDR and 7:1 gearing cells split every I/O into
// the edge halves that the core expects, and a small sequencer in the
// reference clock holds each domain's asynchronous reset until its PLL has
// locked. Each reset is released in its own clock inside the core.
module wb_top
  import wb_pkg::*;
#(
  parameter int ACTIVE_CLASSES = 1      // 2 builds the journal class trial image
) (
  input  logic                  ref_clk,

  // RGMII
  input  logic [PORTS-1:0]      rgmii_rxc,
  input  logic [PORTS-1:0]      rgmii_rx_ctl,
  input  logic [PORTS*4-1:0]    rgmii_rxd,
  output logic [PORTS-1:0]      rgmii_txc,
  output logic [PORTS-1:0]      rgmii_tx_ctl,
  output logic [PORTS*4-1:0]    rgmii_txd,

  // PHY management
  output logic                  mdc,
  inout  wire                   mdio,
  output logic [PORTS-1:0]      phy_reset_n,

  // USB FIFO bridge
  input  logic                  usb_clkout,
  inout  wire  [7:0]            usb_data,
  input  logic                  usb_rxf_n,
  input  logic                  usb_txe_n,
  output logic                  usb_rd_n,
  output logic                  usb_wr_n,
  output logic                  usb_oe_n,
  output logic                  usb_siwu_n,

  // link; each differential port names its true pin only
  output logic [4:0]            link_left_data_p,
  output logic                  link_left_clk_p,
  output logic [4:0]            link_right_data_p,
  output logic                  link_right_clk_p,
  input  logic                  link_return_data_p,
  input  logic                  link_return_clk_p,
  input  logic [1:0]            link_sideband_in,
  output logic [1:0]            link_sideband_out,

  output logic [3:0]            led,

  // HyperRAM
  output logic [CHANNELS-1:0]   hr_ck_p,
  output logic [CHANNELS-1:0]   hr_cs_n,
  inout  wire  [CHANNELS-1:0]   hr_rwds,
  inout  wire  [CHANNELS*8-1:0] hr_dq,
  output logic                  hr_reset_n
);

  localparam int LEFT_LANES = 5;

  // A2 feeds PLL_UL directly. It is not a PCLK pin, so the copy for the other
  // two PLLs and the sequencers reaches the primary network through a DCCA.
  logic ref_clk_global;

  DCCA ref_buffer (.CLKI(ref_clk), .CE(1'b1), .CLKO(ref_clk_global));

  // main PLL: VCO 500 MHz
  logic tx_clk;
  logic core_clk;
  logic hr_clk;
  logic hr_clk90;
  logic main_lock;
  logic [2:0] unused_main;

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
    // one and a quarter VCO periods after CLKOS2, which is 90 degrees at 100 MHz
    .CLKOS3_ENABLE ("ENABLED"),
    .CLKOS3_DIV    (5),
    .CLKOS3_CPHASE (5),
    .CLKOS3_FPHASE (2)
  ) main_pll (
    .CLKI (ref_clk_global), .CLKFB (tx_clk), .RST (1'b0), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .PLLWAKESYNC (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (tx_clk), .CLKOS (core_clk), .CLKOS2 (hr_clk), .CLKOS3 (hr_clk90),
    .LOCK (main_lock), .INTLOCK (unused_main[0]), .REFCLK (unused_main[1]), .CLKINTFB (unused_main[2])
  );

  // link PLLs: VCO 560 MHz, 280 MHz edge clocks
  logic left_pll_clk;
  logic right_pll_clk;
  logic left_lock;
  logic right_lock;
  logic [5:0] unused_left;
  logic [5:0] unused_right;

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (56),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0)
  ) left_pll (
    .CLKI (ref_clk), .CLKFB (left_pll_clk), .RST (1'b0), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .PLLWAKESYNC (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (left_pll_clk), .CLKOS (unused_left[0]), .CLKOS2 (unused_left[1]), .CLKOS3 (unused_left[2]),
    .LOCK (left_lock), .INTLOCK (unused_left[3]), .REFCLK (unused_left[4]), .CLKINTFB (unused_left[5])
  );

  // The right link PLL sits at PLL_LR, which reaches the bank 2 edge clock
  // over a dedicated route. Its own inputs are all in the 1.8 V bank 3, so
  // PLL_UR and its 3.3 V input A24 are left for the USB clock.
  (* BEL = "X124/Y94/EHXPLL_LR" *)
  EHXPLLL #(
    .CLKI_DIV     (5),
    .CLKFB_DIV    (56),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (2),
    .CLKOP_CPHASE (1),
    .CLKOP_FPHASE (0)
  ) right_pll (
    .CLKI (ref_clk_global), .CLKFB (right_pll_clk), .RST (1'b0), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .PLLWAKESYNC (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (right_pll_clk), .CLKOS (unused_right[0]), .CLKOS2 (unused_right[1]), .CLKOS3 (unused_right[2]),
    .LOCK (right_lock), .INTLOCK (unused_right[3]), .REFCLK (unused_right[4]), .CLKINTFB (unused_right[5])
  );

  // edge clocks and 3.5 dividers
  logic eclk_l;
  logic eclk_r;
  logic lvds_clk_l;
  logic lvds_clk_r;
  logic left_stop;
  logic right_stop;
  logic left_gearing_reset;
  logic right_gearing_reset;
  logic left_gearing_ready;
  logic right_gearing_ready;

  ECLKSYNCB left_eclk_sync (.ECLKI(left_pll_clk), .STOP(left_stop), .ECLKO(eclk_l));
  ECLKSYNCB right_eclk_sync (.ECLKI(right_pll_clk), .STOP(right_stop), .ECLKO(eclk_r));

  CLKDIVF #(.DIV("3.5")) left_divider (
    .CLKI(eclk_l), .RST(left_gearing_reset), .ALIGNWD(1'b0), .CDIVX(lvds_clk_l)
  );
  CLKDIVF #(.DIV("3.5")) right_divider (
    .CLKI(eclk_r), .RST(right_gearing_reset), .ALIGNWD(1'b0), .CDIVX(lvds_clk_r)
  );

`ifndef SYNTHESIS
  // The gearing reset reaches CLKDIVF and the ODDR71B cells over fabric
  // routing that may take longer than an eclk period (3.59 ns against 3.57 ns
  // on a routed run). That is safe only because the reset is released while
  // the edge clock is stopped, so simulation checks that no eclk edge comes
  // near the release.
  wb_gearing_check #(.SIDE("left")) left_check (.edge_clock(eclk_l), .gearing_reset(left_gearing_reset));
  wb_gearing_check #(.SIDE("right")) right_check (.edge_clock(eclk_r), .gearing_reset(right_gearing_reset));
`endif

  // pin clocks
  // The RGMII captures below are placed against the primary network's delay,
  // so simulation adds it here, at the middle of its assumed range.
  logic [PORTS-1:0] rx_clk;
  logic             lrx_clk;

  for (genvar port = 0; port < PORTS; port++) begin : rx_clock
    wb_pin_clock #(.DELAY_PS(2250)) network (.pin(rgmii_rxc[port]), .clk(rx_clk[port]));
  end

  assign lrx_clk = link_return_clk_p;

  // USB PLL: VCO 600 MHz, locked to CLKOUT on the dedicated input of PLL_UR
  // The feedback comes back through the primary network, so every output
  // reaches its flops about when CLKOUT reaches the PLL, instead of the 2 to
  // 4 ns that a pin clock spends in the network. usb_clk runs 0.42 ns after
  // the feedback and usb_capture_clk 10.42 ns after it. The capture edge then
  // falls inside the bridge device's data window, and the bridge keeps
  // 6.67 ns from the capture to its own next edge.
  logic       usb_clkout_pll;
  logic       usb_feedback_raw;
  logic       usb_feedback;
  logic       usb_clk_raw;
  logic       usb_clk;
  logic       usb_capture_raw;
  logic       usb_capture_clk;
  logic       usb_lock;
  logic [3:0] unused_usb;

  wb_pin_clock #(.DELAY_PS(250)) usb_pll_input (.pin(usb_clkout), .clk(usb_clkout_pll));

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV      (1),
    .CLKFB_DIV     (1),
    .FEEDBK_PATH   ("CLKOP"),
    .CLKOP_ENABLE  ("ENABLED"),
    .CLKOP_DIV     (10),
    .CLKOP_CPHASE  (9),
    .CLKOP_FPHASE  (0),
    .CLKOS_ENABLE  ("ENABLED"),
    .CLKOS_DIV     (10),
    .CLKOS_CPHASE  (9),
    .CLKOS_FPHASE  (2),
    .CLKOS2_ENABLE ("ENABLED"),
    .CLKOS2_DIV    (10),
    .CLKOS2_CPHASE (15),
    .CLKOS2_FPHASE (2)
  ) usb_pll (
    .CLKI (usb_clkout_pll), .CLKFB (usb_feedback), .RST (1'b0), .STDBY (1'b0),
    .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0), .PHASESTEP (1'b0), .PHASELOADREG (1'b0),
    .PLLWAKESYNC (1'b0), .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
    .CLKOP (usb_feedback_raw), .CLKOS (usb_clk_raw), .CLKOS2 (usb_capture_raw), .CLKOS3 (unused_usb[0]),
    .LOCK (usb_lock), .INTLOCK (unused_usb[1]), .REFCLK (unused_usb[2]), .CLKINTFB (unused_usb[3])
  );

  // The feedback has no load but CLKFB, so nextpnr would leave it on fabric
  // routing. The DCCAs put it and both copies on the primary network.
  DCCA usb_feedback_buffer (.CLKI(usb_feedback_raw), .CE(1'b1), .CLKO(usb_feedback));
  DCCA usb_clk_buffer (.CLKI(usb_clk_raw), .CE(1'b1), .CLKO(usb_clk));
  DCCA usb_capture_buffer (.CLKI(usb_capture_raw), .CE(1'b1), .CLKO(usb_capture_clk));

  // reset sequencing
  logic main_ready;
  logic usb_pll_ready;
  logic left_ready;
  logic right_ready;
  logic usb_ready;

  wb_lock_wait main_wait (.clk(ref_clk_global), .lock(main_lock), .ready(main_ready));
  wb_lock_wait usb_wait (.clk(ref_clk_global), .lock(usb_lock), .ready(usb_pll_ready));

  wb_gearing_start left_start (
    .clk(ref_clk_global), .lock(left_lock),
    .stop(left_stop), .gearing_reset(left_gearing_reset), .ready(left_gearing_ready)
  );
  wb_gearing_start right_start (
    .clk(ref_clk_global), .lock(right_lock),
    .stop(right_stop), .gearing_reset(right_gearing_reset), .ready(right_gearing_ready)
  );

  // A side's ready falls between ref_clk edges when its PLL loses lock, so it
  // asserts the side's reset directly rather than through a D input. The
  // release comes one reference cycle after ready.
  logic left_release_n;
  logic right_release_n;
  logic usb_release_n;

  assign left_release_n  = main_ready & left_gearing_ready;
  assign right_release_n = main_ready & right_gearing_ready;
  assign usb_release_n   = main_ready & usb_pll_ready;

  always_ff @(posedge ref_clk_global or negedge left_release_n)
    if (!left_release_n)
      left_ready <= 1'b0;
    else
      left_ready <= 1'b1;

  always_ff @(posedge ref_clk_global or negedge right_release_n)
    if (!right_release_n)
      right_ready <= 1'b0;
    else
      right_ready <= 1'b1;

  always_ff @(posedge ref_clk_global or negedge usb_release_n)
    if (!usb_release_n)
      usb_ready <= 1'b0;
    else
      usb_ready <= 1'b1;

  // chip core
  logic [PORTS*8-1:0]      rgmii_rx_data;
  logic [PORTS*2-1:0]      rgmii_rx_ctl_edges;
  logic [PORTS*8-1:0]      rgmii_tx_data;
  logic [PORTS*2-1:0]      rgmii_tx_ctl_edges;
  logic [PORTS*2-1:0]      rgmii_tx_clk_pattern;
  logic                    mdio_out;
  logic                    mdio_oe;
  logic                    mdio_in;
  logic [CHANNELS-1:0]     hr_cs_n_core;
  logic [CHANNELS-1:0]     hr_ck_enable;
  logic [CHANNELS*16-1:0]  hr_dq_out;
  logic [CHANNELS-1:0]     hr_dq_oe;
  logic [CHANNELS*2-1:0]   hr_rwds_out;
  logic [CHANNELS-1:0]     hr_rwds_oe;
  logic [CHANNELS*16-1:0]  hr_dq_in;
  logic [CHANNELS*2-1:0]   hr_rwds_in;
  logic [CHANNELS-1:0]     hr_delay_load_n;
  logic [CHANNELS-1:0]     hr_delay_move;
  logic [CHANNELS-1:0]     hr_delay_direction;
  logic [CHANNELS-1:0]     hr_delay_limit;
  logic [CHANNELS-1:0]     hr_capture_phase;
  logic [5*LANE_BITS-1:0]  link_left_data;
  logic [5*LANE_BITS-1:0]  link_right_data;
  logic [1:0]              link_return_data;
  logic [7:0]              usb_data_in;
  logic [7:0]              usb_data_out;
  logic                    usb_data_oe;
  (* syn_useioff *) logic  usb_rxf_captured;
  (* syn_useioff *) logic  usb_txe_captured;

  wb_core #(.ACTIVE_CLASSES(ACTIVE_CLASSES)) core (
    .core_clk, .tx_clk, .rx_clk, .hr_clk, .lvds_clk_l, .lvds_clk_r, .lrx_clk, .usb_clk,

    .core_arst_n   (main_ready),
    .tx_arst_n     (main_ready),
    .rx_arst_n     ({PORTS{main_ready}}),
    .hr_arst_n     (main_ready),
    .lvds_l_arst_n (left_ready),
    .lvds_r_arst_n (right_ready),
    .lrx_arst_n    (main_ready),
    .usb_arst_n    (usb_ready),

    .rgmii_rx_data, .rgmii_rx_ctl (rgmii_rx_ctl_edges),
    .rgmii_tx_data, .rgmii_tx_ctl (rgmii_tx_ctl_edges), .rgmii_tx_clk_pattern,

    .phy_reset_n, .mdc, .mdio_out, .mdio_oe, .mdio_in,

    .hr_cs_n (hr_cs_n_core), .hr_ck_enable, .hr_dq_out, .hr_dq_oe, .hr_rwds_out, .hr_rwds_oe,
    .hr_dq_in, .hr_rwds_in, .hr_delay_load_n, .hr_delay_move, .hr_delay_direction,
    .hr_delay_limit, .hr_capture_phase, .hr_reset_n,

    .link_left_data, .link_right_data, .link_return_data,
    .link_sideband_out, .link_sideband_in,

    .usb_data_in, .usb_data_out, .usb_data_oe, .usb_rxf_n (usb_rxf_captured), .usb_txe_n (usb_txe_captured),
    .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,

    .led
  );

  // bidirectional pins
  BB mdio_pad (.I(mdio_out), .T(~mdio_oe), .O(mdio_in), .B(mdio));

  // USB inputs, in the I/O cells on usb_capture_clk
  always_ff @(posedge usb_capture_clk) begin
    usb_rxf_captured <= usb_rxf_n;
    usb_txe_captured <= usb_txe_n;
  end

  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : usb_pad
    logic from_pad;
    (* syn_useioff *) logic captured;

    BB pad (.I(usb_data_out[bit_index]), .T(~usb_data_oe), .O(from_pad), .B(usb_data[bit_index]));

    always_ff @(posedge usb_capture_clk)
      captured <= from_pad;

    assign usb_data_in[bit_index] = captured;
  end

  // RGMII DDR cells
  // The PHYs send RXD and RX_CTL edge-aligned, with their own receive clock
  // delay off, because the primary network already delays rx_clk by 1.5 to
  // 3.0 ns. 15 taps of an assumed 25 ps (0.375 ns) on the data centre the
  // IDDRX1F's set-up and hold in what is left of the window. Keep DEL_MODE at
  // USER_DEFINED, because nextpnr takes the DEL_VALUE that every instance
  // carries over a named mode.
  localparam int RX_DELAY_TAPS = 15;

  for (genvar port = 0; port < PORTS; port++) begin : rgmii
    logic rx_ctl_delayed;

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) rx_ctl_delay (
      .A(rgmii_rx_ctl[port]), .Z(rx_ctl_delayed)
    );
    IDDRX1F rx_ctl_in (
      .D(rx_ctl_delayed), .SCLK(rx_clk[port]), .RST(1'b0),
      .Q0(rgmii_rx_ctl_edges[2*port]), .Q1(rgmii_rx_ctl_edges[2*port+1])
    );
    ODDRX1F tx_ctl_out (
      .SCLK(tx_clk), .RST(1'b0),
      .D0(rgmii_tx_ctl_edges[2*port]), .D1(rgmii_tx_ctl_edges[2*port+1]), .Q(rgmii_tx_ctl[port])
    );
    ODDRX1F txc_out (
      .SCLK(tx_clk), .RST(1'b0),
      .D0(rgmii_tx_clk_pattern[2*port]), .D1(rgmii_tx_clk_pattern[2*port+1]), .Q(rgmii_txc[port])
    );

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : nibble
      logic rxd_delayed;

      DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(RX_DELAY_TAPS)) rxd_delay (
        .A(rgmii_rxd[4*port+bit_index]), .Z(rxd_delayed)
      );
      IDDRX1F rxd_in (
        .D(rxd_delayed), .SCLK(rx_clk[port]), .RST(1'b0),
        .Q0(rgmii_rx_data[8*port+bit_index]), .Q1(rgmii_rx_data[8*port+4+bit_index])
      );
      ODDRX1F txd_out (
        .SCLK(tx_clk), .RST(1'b0),
        .D0(rgmii_tx_data[8*port+bit_index]), .D1(rgmii_tx_data[8*port+4+bit_index]),
        .Q(rgmii_txd[4*port+bit_index])
      );
    end
  end

  // HyperRAM channels
  // CK comes from hr_clk90 so that its edges sit in the middle of the data
  // eye. hr_ck_enable is retimed on the falling edge of hr_clk first, which
  // leaves 7.5 ns to the next hr_clk90 rising edge and 2.5 ns of hold.
  logic [CHANNELS-1:0] ck_enable_fall;

  always_ff @(negedge hr_clk)
    ck_enable_fall <= hr_ck_enable;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : hyperram
    logic [8:0] delay_limit;
    logic [8:0] delayed_pin;
    logic [8:0] rise_pin;
    logic [8:0] fall_pin;

    assign hr_delay_limit[channel] = |delay_limit;

    // read capture in fabric flops on both clock phases (wb_hr_capture)
    wb_hr_capture capture (
      .hr_clk, .hr_clk90, .phase(hr_capture_phase[channel]), .pin(delayed_pin),
      .rise(rise_pin), .fall(fall_pin)
    );

    ODDRX1F ck_out (
      .SCLK(hr_clk90), .RST(1'b0), .D0(ck_enable_fall[channel]), .D1(1'b0), .Q(hr_ck_p[channel])
    );
    ODDRX1F cs_out (
      .SCLK(hr_clk), .RST(1'b0), .D0(hr_cs_n_core[channel]), .D1(hr_cs_n_core[channel]),
      .Q(hr_cs_n[channel])
    );

    // DQ[7:0] and then RWDS, all with the same output, tristate and capture cells
    for (genvar lane = 0; lane < 9; lane++) begin : pin
      logic to_pad;
      logic from_pad;
      logic delayed;
      logic rise_out;
      logic fall_out;
      logic oe;
      logic rise_in;
      logic fall_in;
      (* syn_useioff *) logic tristate;

      if (lane < 8) begin : dq
        assign rise_out = hr_dq_out[16*channel+lane];
        assign fall_out = hr_dq_out[16*channel+8+lane];
        assign oe       = hr_dq_oe[channel];
        BB pad (.I(to_pad), .T(tristate), .O(from_pad), .B(hr_dq[8*channel+lane]));
        assign hr_dq_in[16*channel+lane]    = rise_in;
        assign hr_dq_in[16*channel+8+lane]  = fall_in;
      end else begin : rwds
        assign rise_out = hr_rwds_out[2*channel];
        assign fall_out = hr_rwds_out[2*channel+1];
        assign oe       = hr_rwds_oe[channel];
        BB pad (.I(to_pad), .T(tristate), .O(from_pad), .B(hr_rwds[channel]));
        assign hr_rwds_in[2*channel]        = rise_in;
        assign hr_rwds_in[2*channel+1]      = fall_in;
      end

      // Registered in the I/O cell on the same edge as the ODDRX1F data. The
      // keep stops Yosys merging the nine identical flops of a channel, and
      // the BB is explicit because an inferred tristate puts an inverter
      // between this flop and the pad, which keeps the flop in the fabric.
      (* keep *) always_ff @(posedge hr_clk)
        tristate <= ~oe;

      ODDRX1F data_out (.SCLK(hr_clk), .RST(1'b0), .D0(rise_out), .D1(fall_out), .Q(to_pad));

      DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) capture_delay (
        .A(from_pad),
        .LOADN(hr_delay_load_n[channel]), .MOVE(hr_delay_move[channel]),
        .DIRECTION(hr_delay_direction[channel]), .Z(delayed), .CFLAG(delay_limit[lane])
      );

      assign delayed_pin[lane] = delayed;
      assign rise_in           = rise_pin[lane];
      assign fall_in           = fall_pin[lane];
    end
  end

  // link transmit, 7:1 gearing
  // ODDR71B sends D0 first and the core sends bit 6 first, so the word is
  // reversed onto D0..D6. The forwarded clock is 1100011, high for four bit
  // times and low for three.
  localparam logic [6:0] FORWARDED_CLOCK = 7'b1100011;

  for (genvar lane = 0; lane < 2*LEFT_LANES + 2; lane++) begin : link_lane
    logic [6:0] word;
    logic       sclk;
    logic       eclk;
    logic       gearing_reset;
    logic       q;

    if (lane < LEFT_LANES) begin : left_data
      assign word = link_left_data[LANE_BITS*lane +: LANE_BITS];
      assign link_left_data_p[lane] = q;
    end else if (lane < 2*LEFT_LANES) begin : right_data
      assign word = link_right_data[LANE_BITS*(lane-LEFT_LANES) +: LANE_BITS];
      assign link_right_data_p[lane-LEFT_LANES] = q;
    end else if (lane == 2*LEFT_LANES) begin : left_clock
      assign word = FORWARDED_CLOCK;
      assign link_left_clk_p = q;
    end else begin : right_clock
      assign word = FORWARDED_CLOCK;
      assign link_right_clk_p = q;
    end

    if (lane < LEFT_LANES || lane == 2*LEFT_LANES) begin : left_side
      assign sclk          = lvds_clk_l;
      assign eclk          = eclk_l;
      assign gearing_reset = left_gearing_reset;
    end else begin : right_side
      assign sclk          = lvds_clk_r;
      assign eclk          = eclk_r;
      assign gearing_reset = right_gearing_reset;
    end

    ODDR71B serializer (
      .SCLK(sclk), .ECLK(eclk), .RST(gearing_reset),
      .D0(word[6]), .D1(word[5]), .D2(word[4]), .D3(word[3]), .D4(word[2]), .D5(word[1]), .D6(word[0]),
      .Q(q)
    );
  end

  // link return lane
  IDDRX1F return_in (
    .D(link_return_data_p), .SCLK(lrx_clk), .RST(1'b0),
    .Q0(link_return_data[0]), .Q1(link_return_data[1])
  );

endmodule

// Edge clock start for one 7:1 side
//
// The divider and the ODDR71B cells must leave reset while the edge clock is
// stopped, so that every serializer on the side starts on the same edge. After
// lock the sequencer holds STOP and the gearing reset, drops the reset, then
// drops STOP, and reports ready a little later.
module wb_gearing_start (
  input  logic clk,
  input  logic lock,
  output logic stop,
  output logic gearing_reset,
  output logic ready
);

  logic       locked;
  logic [5:0] count;

  wb_reset_sync lock_sync (.clk, .arst_n(lock), .rst_n(locked));

  always_ff @(posedge clk or negedge locked)
    if (!locked) begin
      count         <= '0;
      stop          <= 1'b1;
      gearing_reset <= 1'b1;
      ready         <= 1'b0;
    end else if (!ready) begin
      count <= count + 6'd1;
      if (count == 6'd15)
        gearing_reset <= 1'b0;
      if (count == 6'd31)
        stop <= 1'b0;
      if (count == 6'd47)
        ready <= 1'b1;
    end

endmodule

// Start-sequence check for one 7:1 side, simulation only
//
// Every release of the gearing reset must come at least HOLD_CYCLES eclk
// periods after the last edge clock edge and before the next one. The
// sequence gives 16 reference cycles (640 ns, 179 periods) after the release,
// and the edge clock has been stopped since lock before it.
`ifndef SYNTHESIS
/* verilator lint_off BLKSEQ */
module wb_gearing_check #(
  parameter string SIDE        = "",
  parameter int    HOLD_CYCLES = 160
) (
  input logic edge_clock,
  input logic gearing_reset
);

  localparam realtime ECLK_PERIOD = 12.5ns / 3.5;

  realtime last_edge;
  realtime released;
  bit      seen_edge;
  bit      waiting;

  always @(edge_clock) begin
    if (waiting) begin
      if ($realtime - released < HOLD_CYCLES * ECLK_PERIOD)
        $error("wb_top: %s gearing reset released %0.1f eclk periods before the next edge clock edge, %0d needed",
               SIDE, ($realtime - released) / ECLK_PERIOD, HOLD_CYCLES);
      waiting = 1'b0;
    end
    seen_edge = 1'b1;
    last_edge = $realtime;
  end

  always @(negedge gearing_reset) begin
    if (seen_edge && $realtime - last_edge < HOLD_CYCLES * ECLK_PERIOD)
      $error("wb_top: %s gearing reset released %0.1f eclk periods after the last edge clock edge, %0d needed",
             SIDE, ($realtime - last_edge) / ECLK_PERIOD, HOLD_CYCLES);
    released = $realtime;
    waiting  = 1'b1;
  end

endmodule
/* verilator lint_on BLKSEQ */
`endif

// Ready once a PLL has held lock for 256 reference cycles (10 us)
//
// Lock can chatter while a PLL settles, and a loss of lock clears the count
// at once through the synchronizer's asynchronous reset.
module wb_lock_wait (
  input  logic clk,
  input  logic lock,
  output logic ready
);

  logic       locked;
  logic [7:0] hold;

  wb_reset_sync lock_sync (.clk, .arst_n(lock), .rst_n(locked));

  always_ff @(posedge clk or negedge locked)
    if (!locked) begin
      hold  <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      hold  <= hold + 8'd1;
      ready <= &hold;
    end

endmodule

// Pin clock delay for simulation
//
// A clock taken from a pin reaches its registers later than the pin by a
// path that nextpnr does not time: the primary network for the receive
// clocks, and the PLL input route and feedback mismatch for the USB PLL.
// Simulation adds DELAY_PS, the middle of the range that the interface
// budgets assume. Synthesis leaves a plain wire.
module wb_pin_clock #(
  parameter int DELAY_PS = 0
) (
  input  logic pin,
  output logic clk
);

`ifdef SYNTHESIS
  assign clk = pin;
`else
  assign #(DELAY_PS * 1ps) clk = pin;
`endif

endmodule
