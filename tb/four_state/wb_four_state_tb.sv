// Reset run of the chip core, four-state on the RTL in Icarus and two-state on
// the synthesized netlist in Verilator
//
// Every clock runs from time zero with all domain resets asserted. The resets
// are released together, and from settle_cycles (100) cycles of its own clock after the
// release each output port of wb_core is sampled every nanosecond and must
// hold no X or Z bit to the end of the run. The ID register is then read
// through the USB bridge pins.
`timescale 1ps / 1ps

module wb_four_state_tb;
  import wb_pkg::*;

  localparam int DOMAINS = 6;
  localparam int CORE = 0, TX = 1, HR = 2, LEFT = 3, RIGHT = 4, USB = 5;
  localparam int OUTPUTS = 28;
  localparam logic [31:0] ID = 32'h5742_0001;

  // run settings
  int  settle_cycles = 100;
  int  run_us        = 40;
  bit  register_read = 1'b1;
  time release_time  = 1us;

  // clocks; the receive clocks are a few ppm apart so that no two share edges
  logic             core_clk = 1'b0;
  logic             tx_clk = 1'b0;
  logic [PORTS-1:0] rx_clk = '0;
  logic             hr_clk = 1'b0;
  logic             lvds_clk_l = 1'b0;
  logic             lvds_clk_r = 1'b0;
  logic             lrx_clk = 1'b0;
  logic             usb_clk;

  always #10000 core_clk = ~core_clk;
  always #4000 tx_clk = ~tx_clk;
  always #4001 rx_clk[0] = ~rx_clk[0];
  always #3999 rx_clk[1] = ~rx_clk[1];
  always #4002 rx_clk[2] = ~rx_clk[2];
  always #3998 rx_clk[3] = ~rx_clk[3];
  always #5000 hr_clk = ~hr_clk;
  initial forever #6250 lvds_clk_l = ~lvds_clk_l;
  initial begin
    #1700;
    forever #6250 lvds_clk_r = ~lvds_clk_r;
  end
  initial begin
    #3300;
    forever #6251 lrx_clk = ~lrx_clk;
  end

  // resets
  logic core_arst_n = 1'b0;
  logic tx_arst_n = 1'b0;
  logic [PORTS-1:0] rx_arst_n = '0;
  logic hr_arst_n = 1'b0;
  logic lvds_l_arst_n = 1'b0;
  logic lvds_r_arst_n = 1'b0;
  logic lrx_arst_n = 1'b0;
  logic usb_arst_n = 1'b0;

  // core ports
  logic [PORTS*8-1:0]     rgmii_rx_data = '0;
  logic [PORTS*2-1:0]     rgmii_rx_ctl = '0;
  logic [PORTS*8-1:0]     rgmii_tx_data;
  logic [PORTS*2-1:0]     rgmii_tx_ctl;
  logic [PORTS*2-1:0]     rgmii_tx_clk_pattern;
  logic [PORTS-1:0]       phy_reset_n;
  logic                   mdc;
  logic                   mdio_out;
  logic                   mdio_oe;
  logic                   mdio_in = 1'b1;
  logic [CHANNELS-1:0]    hr_cs_n;
  logic [CHANNELS-1:0]    hr_ck_enable;
  logic [CHANNELS*16-1:0] hr_dq_out;
  logic [CHANNELS-1:0]    hr_dq_oe;
  logic [CHANNELS*2-1:0]  hr_rwds_out;
  logic [CHANNELS-1:0]    hr_rwds_oe;
  logic [CHANNELS*16-1:0] hr_dq_in = '0;
  logic [CHANNELS*2-1:0]  hr_rwds_in = '0;
  logic [CHANNELS-1:0]    hr_delay_load_n;
  logic [CHANNELS-1:0]    hr_delay_move;
  logic [CHANNELS-1:0]    hr_delay_direction;
  logic [CHANNELS-1:0]    hr_delay_limit = '0;
  logic [CHANNELS-1:0]    hr_capture_phase;
  logic                   hr_reset_n;
  logic [5*LANE_BITS-1:0] link_left_data;
  logic [5*LANE_BITS-1:0] link_right_data;
  logic [1:0]             link_return_data = '0;
  logic [1:0]             link_sideband_out;
  logic [1:0]             link_sideband_in = '0;
  logic [7:0]             usb_data_in;
  logic [7:0]             usb_data_out;
  logic                   usb_data_oe;
  logic                   usb_rxf_n;
  logic                   usb_txe_n;
  logic                   usb_rd_n;
  logic                   usb_wr_n;
  logic                   usb_oe_n;
  logic                   usb_siwu_n;
  logic [3:0]             led;

  wb_core dut (.*);

  // USB FIFO pins, as the shell's BB cells join them
  wire [7:0] usb_data;

  assign usb_data    = usb_data_oe ? usb_data_out : 8'bz;
  assign usb_data_in = usb_data;

  wb_four_state_usb usb (
    .clkout (usb_clk),
    .data   (usb_data),
    .rxf_n  (usb_rxf_n),
    .txe_n  (usb_txe_n),
    .rd_n   (usb_rd_n),
    .wr_n   (usb_wr_n),
    .oe_n   (usb_oe_n),
    .siwu_n (usb_siwu_n)
  );

  // domains
  const real PERIOD_NS [DOMAINS] = '{20.0, 8.0, 10.0, 12.5, 12.5, 16.667};
  string     domain_name [DOMAINS] = '{"core_clk", "tx_clk", "hr_clk", "lvds_clk_l", "lvds_clk_r", "usb_clk"};
  bit        settled [DOMAINS];

  // unknown-value watch, one entry a port
  string  port_name [OUTPUTS];
  int     port_domain [OUTPUTS];
  longint port_samples [OUTPUTS];
  longint port_unknown [OUTPUTS];
  time    first_unknown [OUTPUTS];
  logic   strobe = 1'b0;

  always #500 strobe = ~strobe;

  `define WATCH(index, signal, domain) \
    initial begin port_name[index] = `"signal`"; port_domain[index] = domain; end \
    always @(posedge strobe) \
      if (settled[domain]) begin \
        port_samples[index]++; \
        if ($isunknown(signal)) begin \
          if (port_unknown[index] == 0) first_unknown[index] = $time; \
          port_unknown[index]++; \
        end \
      end

  `WATCH(0, rgmii_tx_data, TX)
  `WATCH(1, rgmii_tx_ctl, TX)
  `WATCH(2, rgmii_tx_clk_pattern, TX)
  `WATCH(3, phy_reset_n, CORE)
  `WATCH(4, mdc, CORE)
  `WATCH(5, mdio_out, CORE)
  `WATCH(6, mdio_oe, CORE)
  `WATCH(7, hr_cs_n, HR)
  `WATCH(8, hr_ck_enable, HR)
  `WATCH(9, hr_dq_out, HR)
  `WATCH(10, hr_dq_oe, HR)
  `WATCH(11, hr_rwds_out, HR)
  `WATCH(12, hr_rwds_oe, HR)
  `WATCH(13, hr_delay_load_n, HR)
  `WATCH(14, hr_delay_move, HR)
  `WATCH(15, hr_delay_direction, HR)
  `WATCH(16, hr_reset_n, CORE)
  `WATCH(17, link_left_data, LEFT)
  `WATCH(18, link_right_data, RIGHT)
  `WATCH(19, link_sideband_out, CORE)
  `WATCH(20, usb_data_out, USB)
  `WATCH(21, usb_data_oe, USB)
  `WATCH(22, usb_rd_n, USB)
  `WATCH(23, usb_wr_n, USB)
  `WATCH(24, usb_oe_n, USB)
  `WATCH(25, usb_siwu_n, USB)
  `WATCH(26, led, CORE)
  `WATCH(27, hr_capture_phase, HR)

  // clocks seen running after the release
  int edges [DOMAINS];

  always @(posedge core_clk) if (core_arst_n) edges[CORE]++;
  always @(posedge tx_clk) if (tx_arst_n) edges[TX]++;
  always @(posedge hr_clk) if (hr_arst_n) edges[HR]++;
  always @(posedge lvds_clk_l) if (lvds_l_arst_n) edges[LEFT]++;
  always @(posedge lvds_clk_r) if (lvds_r_arst_n) edges[RIGHT]++;
  always @(posedge usb_clk) if (usb_arst_n) edges[USB]++;

  // progress, so that a run which stops advancing can be told from a slow one
  initial forever begin
    #5us;
    $display("at %0d us", $time / 1us);
  end

  task automatic settle(int domain);
    #(settle_cycles * PERIOD_NS[domain] * 1ns);
    settled[domain] = 1'b1;
  endtask

  // run
  int passed = 0;
  int failed = 0;

  task automatic result(bit ok, string text);
    if (ok) begin
      passed++;
      $display("ok     %s", text);
    end else begin
      failed++;
      $display("FAILED %s", text);
    end
  endtask

  initial begin
    logic [31:0] id_value;
    bit          id_ok;
    string       skipped;

    void'($value$plusargs("settle_cycles=%d", settle_cycles));
    void'($value$plusargs("run_us=%d", run_us));
    void'($value$plusargs("register_read=%d", register_read));

    // a domain whose reset is never asserted, to show that the check fails
    if ($value$plusargs("skip_reset=%s", skipped)) begin
      if (skipped == "core")
        core_arst_n = 1'b1;
      else if (skipped == "tx")
        tx_arst_n = 1'b1;
      else if (skipped == "hr")
        hr_arst_n = 1'b1;
      else if (skipped == "usb")
        usb_arst_n = 1'b1;
      else
        result(1'b0, {"+skip_reset names a domain the bench does not know: ", skipped});
    end

    #(release_time);
    core_arst_n   = 1'b1;
    tx_arst_n     = 1'b1;
    rx_arst_n     = '1;
    hr_arst_n     = 1'b1;
    lvds_l_arst_n = 1'b1;
    lvds_r_arst_n = 1'b1;
    lrx_arst_n    = 1'b1;
    usb_arst_n    = 1'b1;

    fork
      settle(CORE);
      settle(TX);
      settle(HR);
      settle(LEFT);
      settle(RIGHT);
      settle(USB);
    join_none

    if (register_read) begin
      #(settle_cycles * 20ns);
      usb.read_register(16'h0000, id_value, id_ok, 3000);
      result(id_ok && id_value === ID,
             $sformatf("ID register read through the USB bridge pins: %08x, expected %08x", id_value, ID));
    end

    if ($time < release_time + run_us * 1us)
      #(release_time + run_us * 1us - $time);

    for (int port = 0; port < OUTPUTS; port++)
      if (port_unknown[port] == 0)
        result(port_samples[port] > 0, $sformatf("%s known from %0d %s cycles after reset (%0d samples)",
                                                 port_name[port], settle_cycles, domain_name[port_domain[port]],
                                                 port_samples[port]));
      else
        result(1'b0, $sformatf("%s unknown in %0d of %0d samples, first at %0t ps", port_name[port],
                               port_unknown[port], port_samples[port], first_unknown[port]));
    for (int domain = 0; domain < DOMAINS; domain++)
      result(edges[domain] >= settle_cycles,
             $sformatf("%s ran %0d cycles after its reset", domain_name[domain], edges[domain]));
    result(usb.rule_errors == 0, $sformatf("USB device rules, OE# before RD# and no write while OE# is low (%0d errors)",
                                           usb.rule_errors));

    // vvp -N turns $stop into an exit with status 1, and with level 0
    // neither call prints anything after the summary
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $stop(0);
    $finish(0);
  end

endmodule
