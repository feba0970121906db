// Write buffer chip core
//
// Everything between the FPGA shell's I/O cells and PLLs: four RGMII MACs and
// transfer engines, the page pool (allocator, page map, rebalancer), eight
// HyperRAM controllers, the drain scheduler and link, and the register bus
// with its USB bridge and trace. Every I/O arrives here already split into
// rising- and falling-edge halves by the shell's DDR and gearing cells.
module wb_core
  import wb_pkg::*;
(
  // clocks
  input  logic                     core_clk,
  input  logic                     tx_clk,
  input  logic [PORTS-1:0]         rx_clk,
  input  logic                     hr_clk,
  input  logic                     lvds_clk_l,
  input  logic                     lvds_clk_r,
  input  logic                     lrx_clk,
  input  logic                     usb_clk,

  // asynchronous domain resets, active low
  input  logic                     core_arst_n,
  input  logic                     tx_arst_n,
  input  logic [PORTS-1:0]         rx_arst_n,
  input  logic                     hr_arst_n,
  input  logic                     lvds_l_arst_n,
  input  logic                     lvds_r_arst_n,
  input  logic                     lrx_arst_n,
  input  logic                     usb_arst_n,

  // RGMII receive, rx_clk[p]: bits 3:0 rising edge, 7:4 falling edge
  input  logic [PORTS*8-1:0]       rgmii_rx_data,
  input  logic [PORTS*2-1:0]       rgmii_rx_ctl,

  // RGMII transmit, tx_clk: same split; tx_clk_pattern drives the TXC output cell
  output logic [PORTS*8-1:0]       rgmii_tx_data,
  output logic [PORTS*2-1:0]       rgmii_tx_ctl,
  output logic [PORTS*2-1:0]       rgmii_tx_clk_pattern,

  // PHY management
  output logic [PORTS-1:0]         phy_reset_n,
  output logic                     mdc,
  output logic                     mdio_out,
  output logic                     mdio_oe,
  input  logic                     mdio_in,

  // HyperRAM, hr_clk: bits 7:0 rising edge, 15:8 falling edge
  output logic [CHANNELS-1:0]      hr_cs_n,
  output logic [CHANNELS-1:0]      hr_ck_enable,
  output logic [CHANNELS*16-1:0]   hr_dq_out,
  output logic [CHANNELS-1:0]      hr_dq_oe,
  output logic [CHANNELS*2-1:0]    hr_rwds_out,
  output logic [CHANNELS-1:0]      hr_rwds_oe,
  input  logic [CHANNELS*16-1:0]   hr_dq_in,
  input  logic [CHANNELS*2-1:0]    hr_rwds_in,
  output logic [CHANNELS-1:0]      hr_delay_load_n,
  output logic [CHANNELS-1:0]      hr_delay_move,
  output logic [CHANNELS-1:0]      hr_delay_direction,
  input  logic [CHANNELS-1:0]      hr_delay_limit,
  output logic                     hr_reset_n,

  // link transmit, 7 bits a lane, bit 6 sent first; lanes 0-4 left, 5-9 right
  output logic [5*LANE_BITS-1:0]   link_left_data,
  output logic [5*LANE_BITS-1:0]   link_right_data,

  // link return, lrx_clk: bit 0 rising edge, bit 1 falling edge
  input  logic [1:0]               link_return_data,

  // link sideband
  output logic [1:0]               link_sideband_out,
  input  logic [1:0]               link_sideband_in,

  // USB FIFO bridge, usb_clk
  input  logic [7:0]               usb_data_in,
  output logic [7:0]               usb_data_out,
  output logic                     usb_data_oe,
  input  logic                     usb_rxf_n,
  input  logic                     usb_txe_n,
  output logic                     usb_rd_n,
  output logic                     usb_wr_n,
  output logic                     usb_oe_n,
  output logic                     usb_siwu_n,

  output logic [3:0]               led
);
endmodule
