// Write buffer chip core
//
// Everything between the FPGA shell's I/O cells and PLLs: four RGMII MACs and
// transfer engines, the page pool (allocator, page map, rebalancer), eight
// HyperRAM controllers, the drain scheduler and link, and the register bus
// with its USB bridge and trace. Every I/O arrives here already split into
// rising- and falling-edge halves by the shell's DDR and gearing cells.
module wb_core
  import wb_pkg::*;
#(
  parameter int ACTIVE_CLASSES = 1      // 2 turns on the journal class in the engines and the rebalancer
) (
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
  output logic [CHANNELS-1:0]      hr_capture_phase,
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

  // core reset, released in core_clk
  logic core_rst_n;

  wb_reset_sync #(.HIGH_FANOUT(1'b1)) core_reset (.clk(core_clk), .arst_n(core_arst_n), .rst_n(core_rst_n));

  // the device reset follows the core only, so buffered pages survive an
  // hr_clk reset
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      hr_reset_n <= 1'b0;
    else
      hr_reset_n <= 1'b1;

  // clock presence: receive clocks, usb_clk, lrx_clk
  logic [PORTS+1:0] clock_present;
  logic [PORTS-1:0] rx_present, port_present;

  wb_clock_monitor #(.CLOCKS(PORTS + 2)) clock_monitor (
    .core_clk    (core_clk),
    .core_arst_n (core_arst_n),
    .watched_clk ({lrx_clk, usb_clk, rx_clk}),
    .present     (clock_present)
  );

  // With the PHY link gate set, a port whose PHY reports no link is taken
  // down as if its receive clock had stopped. The gate is registered so that
  // the MAC's receive reset is driven from flops only.
  logic [PORTS-1:0] phy_link_up, phy_answered;
  logic             phy_link_gate;
  logic [PORTS-1:0] link_gated;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      link_gated <= '0;
    else
      link_gated <= {PORTS{phy_link_gate}} & ~phy_link_up;

  assign rx_present = clock_present[PORTS-1:0];
  assign port_present = rx_present & ~link_gated;

  // register bus
  logic        bus_write;
  logic        bus_read;
  logic [15:0] bus_addr;
  logic [31:0] bus_write_data;
  logic [31:0] bus_read_data;
  logic        bus_ack;
  logic        bridge_write, bridge_read, bridge_ack;
  logic [15:0] bridge_addr;
  logic [31:0] bridge_write_data, bridge_read_data;

  wb_usb_bridge usb_bridge (
    .usb_clk        (usb_clk),
    .usb_arst_n     (usb_arst_n),
    .core_clk       (core_clk),
    .core_arst_n    (core_arst_n),
    .usb_data_in    (usb_data_in),
    .usb_data_out   (usb_data_out),
    .usb_data_oe    (usb_data_oe),
    .usb_rxf_n      (usb_rxf_n),
    .usb_txe_n      (usb_txe_n),
    .usb_rd_n       (usb_rd_n),
    .usb_wr_n       (usb_wr_n),
    .usb_oe_n       (usb_oe_n),
    .usb_siwu_n     (usb_siwu_n),
    .reg_write      (bridge_write),
    .reg_read       (bridge_read),
    .reg_addr       (bridge_addr),
    .reg_write_data (bridge_write_data),
    .reg_read_data  (bridge_read_data),
    .reg_ack        (bridge_ack)
  );

  // The bridge sits at the USB pins and the registers' decode reaches every
  // unit, so the bus crosses register stages both ways. The bridge holds its
  // address and data until the ack. Address and data take one stage, the
  // rebalancer's owner tables one more each way, and the register file's
  // read multiplexer one, so the read and write strobes wait four cycles and
  // find every answer registered.
  logic [2:0] write_delay, read_delay;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      write_delay <= '0;
      read_delay  <= '0;
      bus_write   <= 1'b0;
      bus_read    <= 1'b0;
      bridge_ack  <= 1'b0;
    end else begin
      write_delay <= {write_delay[1:0], bridge_write};
      read_delay  <= {read_delay[1:0], bridge_read};
      bus_write   <= write_delay[2];
      bus_read    <= read_delay[2];
      bridge_ack  <= bus_ack;
    end

  always_ff @(posedge core_clk) begin
    bus_addr         <= bridge_addr;
    bus_write_data   <= bridge_write_data;
    bridge_read_data <= bus_read_data;
  end

  // control and status wiring
  logic [PORTS-1:0]       port_enable;
  logic                   link_enable;
  logic                   force_retrain;
  logic [1:0]             inject_free_list;
  logic [1:0]             inject_page_map;
  logic [15:0]            window;
  logic [31:0]            data_timeout;
  logic [CHANNELS*32-1:0] hr_retrain_interval;
  logic [19:0]            phy_reset_hold;

  // MACs
  logic [PORTS-1:0]    rx_valid, rx_ready, rx_first, rx_last;
  logic [PORTS*32-1:0] rx_data;
  logic [PORTS*2-1:0]  rx_bytes;
  logic [PORTS-1:0]    tx_valid, tx_ready, tx_first, tx_last;
  logic [PORTS*32-1:0] tx_data;
  logic [PORTS*2-1:0]  tx_bytes;
  logic [PORTS-1:0]    rx_down, tx_down;
  logic [PORTS*2-1:0]  port_speed;
  logic [PORTS*32-1:0] port_frames, port_fcs_errors, port_overruns;

  for (genvar port = 0; port < PORTS; port++) begin : g_mac
    wb_rgmii_mac mac (
      .core_clk             (core_clk),
      .core_arst_n          (core_arst_n),
      .rx_clk               (rx_clk[port]),
      .rx_arst_n            (rx_arst_n[port] & port_present[port]),
      .tx_clk               (tx_clk),
      .tx_arst_n            (tx_arst_n),
      .rgmii_rx_data        (rgmii_rx_data[port*8 +: 8]),
      .rgmii_rx_ctl         (rgmii_rx_ctl[port*2 +: 2]),
      .rgmii_tx_data        (rgmii_tx_data[port*8 +: 8]),
      .rgmii_tx_ctl         (rgmii_tx_ctl[port*2 +: 2]),
      .rgmii_tx_clk_pattern (rgmii_tx_clk_pattern[port*2 +: 2]),
      .rx_valid             (rx_valid[port]),
      .rx_ready             (rx_ready[port]),
      .rx_data              (rx_data[port*32 +: 32]),
      .rx_first             (rx_first[port]),
      .rx_last              (rx_last[port]),
      .rx_bytes             (rx_bytes[port*2 +: 2]),
      .tx_valid             (tx_valid[port]),
      .tx_ready             (tx_ready[port]),
      .tx_data              (tx_data[port*32 +: 32]),
      .tx_first             (tx_first[port]),
      .tx_last              (tx_last[port]),
      .tx_bytes             (tx_bytes[port*2 +: 2]),
      .rx_down              (rx_down[port]),
      .tx_down              (tx_down[port]),
      .speed                (port_speed[port*2 +: 2]),
      .frames_good          (port_frames[port*32 +: 32]),
      .frames_bad           (port_fcs_errors[port*32 +: 32]),
      .overruns             (port_overruns[port*32 +: 32])
    );
  end

  // allocator
  logic                       pool_ready;
  logic [ALLOCS-1:0]          alloc_req, alloc_ok;
  logic [ALLOCS*PAGE_W-1:0]   alloc_page;
  logic [RELEASES-1:0]        release_valid;
  logic [RELEASES*PAGE_W-1:0] release_page;
  logic [RELEASES*TAG_W-1:0]  release_tag;
  logic [PAGE_W:0]            free_count;
  logic [BANKS*12-1:0]        bank_count;
  logic [2:0]                 alloc_ptr, release_ptr;
  logic                       free_list_corrected, free_list_uncorrected;
  logic [15:0]                free_list_lost;
  logic                       free_list_fatal, free_list_overflow;

  wb_allocator allocator (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .ready           (pool_ready),
    .alloc_req       (alloc_req),
    .alloc_ok        (alloc_ok),
    .alloc_page      (alloc_page),
    .release_valid   (release_valid),
    .release_page    (release_page),
    .free_count      (free_count),
    .bank_count      (bank_count),
    .alloc_ptr       (alloc_ptr),
    .release_ptr     (release_ptr),
    .inject_error    (inject_free_list),
    .ecc_corrected   (free_list_corrected),
    .ecc_uncorrected (free_list_uncorrected),
    .lost_pages      (free_list_lost),
    .ecc_fatal       (free_list_fatal),
    .overflow        (free_list_overflow)
  );

  // rebalancer
  logic [PORTS-1:0]                   admit_req, admit_ok, admit_deny, admit_class;
  logic [PORTS*4-1:0]                 admit_initiator;
  logic [PORTS*6-1:0]                 admit_pages;
  logic [PORTS*INITIATORS*CLASSES-1:0] demand, engine_demand;
  logic [PORTS-1:0]                   cancel_valid, cancel_class;
  logic [PORTS*4-1:0]                 cancel_initiator;
  logic [PORTS*6-1:0]                 cancel_pages;
  logic [PORTS-1:0]                   port_up, port_active;
  logic [PORTS*INITIATORS*ACTIVE_CLASSES-1:0] owner_enable;
  logic [PAGE_W:0]                    floor_reserve;
  logic [PAGE_W+1:0]                  unreserved;
  logic                               owner_write, owner_read, owner_hit;
  logic [15:0]                        owner_addr;
  logic [31:0]                        owner_write_data, owner_read_data;
  logic                               table_write, table_read, table_hit;
  logic [15:0]                        table_addr;
  logic [31:0]                        table_write_data, table_read_data;
  logic                               staging, staging_refused;
  logic [15:2]                        staging_address;
  logic [15:0]                        staging_value;
  logic [PORTS-1:0]                   port_over_share;

  // owner tables, one register stage each way (see the register bus)
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      table_write <= 1'b0;
      table_read  <= 1'b0;
    end else begin
      table_write <= owner_write;
      table_read  <= owner_read;
    end

  always_ff @(posedge core_clk) begin
    table_addr       <= owner_addr;
    table_write_data <= owner_write_data;
    owner_read_data  <= table_read_data;
    owner_hit        <= table_hit;
  end

  wb_rebalancer #(.ACTIVE_CLASSES(ACTIVE_CLASSES)) rebalancer (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .admit_req        (admit_req),
    .admit_initiator  (admit_initiator),
    .admit_class      (admit_class),
    .admit_pages      (admit_pages),
    .admit_ok         (admit_ok),
    .admit_deny       (admit_deny),
    .demand           (demand),
    .cancel_valid     (cancel_valid),
    .cancel_initiator (cancel_initiator),
    .cancel_class     (cancel_class),
    .cancel_pages     (cancel_pages),
    .release_valid    (release_valid),
    .release_tag      (release_tag),
    .free_count       (free_count),
    .alloc_ok         (alloc_ok),
    .port_up          (port_up),
    .window           (window),
    .port_active      (port_active),
    .owner_enable     (owner_enable),
    .floor_reserve    (floor_reserve),
    .unreserved       (unreserved),
    .reg_write        (table_write),
    .reg_read         (table_read),
    .reg_addr         (table_addr),
    .reg_write_data   (table_write_data),
    .reg_read_data    (table_read_data),
    .reg_hit          (table_hit),
    .staging          (staging),
    .staging_address  (staging_address),
    .staging_value    (staging_value),
    .staging_refused  (staging_refused),
    .port_over_share  (port_over_share)
  );

  // page map
  logic [PORTS-1:0]        open_valid, open_class, link_valid, link_ready;
  logic [PORTS*SLOT_W-1:0] open_slot, link_slot, commit_slot, abort_slot, slot_free_slot;
  logic [PORTS*8-1:0]      open_host_tag;
  logic [PORTS*4-1:0]      open_initiator;
  logic [PORTS*18-1:0]     open_length;
  logic [PORTS*PAGE_W-1:0] link_page;
  logic [PORTS-1:0]        commit_valid, abort_valid, splice_ready, slot_free_valid;
  logic                    drain_pop, drain_valid, drain_last;
  logic [1:0]              drain_port;
  logic [PORTS-1:0]        drain_nonempty;
  logic [PAGE_W-1:0]       drain_page;
  logic [TAG_W-1:0]        drain_tag;
  logic [7:0]              drain_host_tag;
  logic [4:0]              drain_page_index;
  logic [12:0]             drain_length;
  logic                    reclaim_valid, reclaim0_valid, reclaim0_ready, reclaim_busy;
  logic [PAGE_W-1:0]       reclaim_page, reclaim0_page;
  logic [TAG_W-1:0]        reclaim_tag, reclaim0_tag;
  logic                    page_map_inject_used, page_map_corrected, page_map_uncorrected;
  logic                    page_map_fatal;
  logic [15:0]             page_map_lost;

  wb_page_map page_map (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .open_valid       (open_valid),
    .open_slot        (open_slot),
    .open_host_tag    (open_host_tag),
    .open_initiator   (open_initiator),
    .open_class       (open_class),
    .open_length      (open_length),
    .link_valid       (link_valid),
    .link_slot        (link_slot),
    .link_page        (link_page),
    .link_ready       (link_ready),
    .commit_valid     (commit_valid),
    .commit_slot      (commit_slot),
    .abort_valid      (abort_valid),
    .abort_slot       (abort_slot),
    .splice_ready     (splice_ready),
    .drain_pop        (drain_pop),
    .drain_port       (drain_port),
    .drain_nonempty   (drain_nonempty),
    .drain_valid      (drain_valid),
    .drain_page       (drain_page),
    .drain_tag        (drain_tag),
    .drain_host_tag   (drain_host_tag),
    .drain_page_index (drain_page_index),
    .drain_last       (drain_last),
    .drain_length     (drain_length),
    .slot_free_valid  (slot_free_valid),
    .slot_free_slot   (slot_free_slot),
    .reclaim_valid    (reclaim_valid),
    .reclaim_page     (reclaim_page),
    .reclaim_tag      (reclaim_tag),
    .reclaim_ready    (1'b1),
    .reclaim0_valid   (reclaim0_valid),
    .reclaim0_page    (reclaim0_page),
    .reclaim0_tag     (reclaim0_tag),
    .reclaim0_ready   (reclaim0_ready),
    .reclaim_busy     (reclaim_busy),
    .inject_error     (inject_page_map),
    .inject_used      (page_map_inject_used),
    .ecc_corrected    (page_map_corrected),
    .ecc_uncorrected  (page_map_uncorrected),
    .ecc_fatal        (page_map_fatal),
    .lost_pages       (page_map_lost)
  );

  // The engines and the rebalancer sit far apart, so admissions, cancels and
  // demand cross in a register stage each way; the engine waits for the
  // answer.
  logic [PORTS-1:0]   engine_admit_req, engine_admit_class, engine_admit_ok, engine_admit_deny;
  logic [PORTS*4-1:0] engine_admit_initiator, engine_cancel_initiator;
  logic [PORTS*6-1:0] engine_admit_pages, engine_cancel_pages;
  logic [PORTS-1:0]   engine_cancel_valid, engine_cancel_class;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      admit_req         <= '0;
      cancel_valid      <= '0;
      demand            <= '0;
      engine_admit_ok   <= '0;
      engine_admit_deny <= '0;
    end else begin
      admit_req         <= engine_admit_req;
      cancel_valid      <= engine_cancel_valid;
      demand            <= engine_demand;
      engine_admit_ok   <= admit_ok;
      engine_admit_deny <= admit_deny;
    end

  always_ff @(posedge core_clk) begin
    admit_initiator  <= engine_admit_initiator;
    admit_class      <= engine_admit_class;
    admit_pages      <= engine_admit_pages;
    cancel_initiator <= engine_cancel_initiator;
    cancel_class     <= engine_cancel_class;
    cancel_pages     <= engine_cancel_pages;
  end

  // transfer engines and ingress crossbar
  localparam int ID_W = SLOT_W + 7;

  logic                    link_up;
  logic [CHANNELS-1:0]     channel_down;
  logic [PORTS-1:0]        path_up;
  logic [PORTS-1:0]        stripe_valid, stripe_ready, stripe_last;
  logic [PORTS*32-1:0]     stripe_data;
  logic [PORTS*3-1:0]      stripe_channel;
  logic [PORTS*PAGE_W-1:0] stripe_page;
  logic [PORTS*ID_W-1:0]   stripe_id, done_id;
  logic [PORTS-1:0]        port_valid, port_ready, port_last;
  logic [PORTS*32-1:0]     port_data;
  logic [PORTS*3-1:0]      port_channel;
  logic [PORTS*PAGE_W-1:0] port_page;
  logic [PORTS*ID_W-1:0]   port_id;
  logic [PORTS-1:0]        done_valid, done_fail;
  logic [PORTS-1:0]        committed, aborted;

  // The channels' and MACs' state comes from their own corners of the
  // device, so the engines and the rebalancer see the port and the path one
  // cycle late, registered here.
  //
  // A port that went down comes back only after its engine has aborted its
  // transfers and the page map has walked every reclaim list, and then a
  // few quiet cycles more, because a splice reaches reclaim_busy a cycle or
  // two after the engine hands it over.
  logic [PORTS-1:0] port_clearing;
  logic [2:0]       reclaim_quiet [PORTS];
  logic             pool_fatal;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      port_up <= '0;
      path_up <= '0;
      for (int port = 0; port < PORTS; port++)
        reclaim_quiet[port] <= '0;
    end else begin
      for (int port = 0; port < PORTS; port++) begin
        if (port_clearing[port] || reclaim_busy)
          reclaim_quiet[port] <= '0;
        else if (reclaim_quiet[port] != 3'd7)
          reclaim_quiet[port] <= reclaim_quiet[port] + 1'b1;
        port_up[port] <= port_enable[port] && port_present[port] && !rx_down[port]
                         && (port_up[port] || reclaim_quiet[port] == 3'd7);
      end
      path_up <= ~tx_down & {PORTS{~|channel_down}};
    end

  // One epoch counter serves every engine, because they all take the same
  // data_timeout and leave reset together.
  logic [7:0] epoch;
  logic       timeout_on;
  wb_xfer_epoch epochs (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .data_timeout (data_timeout),
    .epoch        (epoch),
    .timeout_on   (timeout_on)
  );

  for (genvar port = 0; port < PORTS; port++) begin : g_engine

    wb_xfer_engine #(.PORT(port), .ACTIVE_CLASSES(ACTIVE_CLASSES)) engine (
      .clk              (core_clk),
      .rst_n            (core_rst_n),
      .port_up          (port_up[port]),
      .link_up          (link_up),
      .path_up          (path_up[port]),
      .pool_ready       (pool_ready && !pool_fatal),
      .owner_enable     (owner_enable[port*INITIATORS*ACTIVE_CLASSES +: INITIATORS*ACTIVE_CLASSES]),
      .epoch            (epoch),
      .timeout_on       (timeout_on),
      .rx_valid         (rx_valid[port]),
      .rx_ready         (rx_ready[port]),
      .rx_data          (rx_data[port*32 +: 32]),
      .rx_first         (rx_first[port]),
      .rx_last          (rx_last[port]),
      .rx_bytes         (rx_bytes[port*2 +: 2]),
      .tx_valid         (tx_valid[port]),
      .tx_ready         (tx_ready[port]),
      .tx_data          (tx_data[port*32 +: 32]),
      .tx_first         (tx_first[port]),
      .tx_last          (tx_last[port]),
      .tx_bytes         (tx_bytes[port*2 +: 2]),
      .alloc_req        (alloc_req[port]),
      .alloc_ok         (alloc_ok[port]),
      .alloc_page       (alloc_page[port*PAGE_W +: PAGE_W]),
      .admit_req        (engine_admit_req[port]),
      .admit_initiator  (engine_admit_initiator[port*4 +: 4]),
      .admit_class      (engine_admit_class[port]),
      .admit_pages      (engine_admit_pages[port*6 +: 6]),
      .admit_ok         (engine_admit_ok[port]),
      .admit_deny       (engine_admit_deny[port]),
      .demand           (engine_demand[port*INITIATORS*CLASSES +: INITIATORS*CLASSES]),
      .cancel_valid     (engine_cancel_valid[port]),
      .cancel_initiator (engine_cancel_initiator[port*4 +: 4]),
      .cancel_class     (engine_cancel_class[port]),
      .cancel_pages     (engine_cancel_pages[port*6 +: 6]),
      .open_valid       (open_valid[port]),
      .open_slot        (open_slot[port*SLOT_W +: SLOT_W]),
      .open_host_tag    (open_host_tag[port*8 +: 8]),
      .open_initiator   (open_initiator[port*4 +: 4]),
      .open_class       (open_class[port]),
      .open_length      (open_length[port*18 +: 18]),
      .link_valid       (link_valid[port]),
      .link_slot        (link_slot[port*SLOT_W +: SLOT_W]),
      .link_page        (link_page[port*PAGE_W +: PAGE_W]),
      .link_ready       (link_ready[port]),
      .commit_valid     (commit_valid[port]),
      .commit_slot      (commit_slot[port*SLOT_W +: SLOT_W]),
      .abort_valid      (abort_valid[port]),
      .abort_slot       (abort_slot[port*SLOT_W +: SLOT_W]),
      .splice_ready     (splice_ready[port]),
      .slot_free_valid  (slot_free_valid[port]),
      .slot_free_slot   (slot_free_slot[port*SLOT_W +: SLOT_W]),
      .stripe_valid     (stripe_valid[port]),
      .stripe_ready     (stripe_ready[port]),
      .stripe_data      (stripe_data[port*32 +: 32]),
      .stripe_last      (stripe_last[port]),
      .stripe_channel   (stripe_channel[port*3 +: 3]),
      .stripe_page      (stripe_page[port*PAGE_W +: PAGE_W]),
      .stripe_id        (stripe_id[port*ID_W +: ID_W]),
      .done_valid       (done_valid[port]),
      .done_id          (done_id[port*ID_W +: ID_W]),
      .done_fail        (done_fail[port]),
      .committed        (committed[port]),
      .aborted          (aborted[port]),
      .clearing         (port_clearing[port])
    );
  end

  logic [CHANNELS-1:0]        wr_valid, wr_ready, wr_last, wr_done_valid;
  logic [CHANNELS*32-1:0]     wr_data;
  logic [CHANNELS*PAGE_W-1:0] wr_page, wr_done_page;
  logic [CHANNELS-1:0]        slice_valid, slice_ready, slice_last;
  logic [CHANNELS*32-1:0]     slice_data;
  logic [CHANNELS*PAGE_W-1:0] slice_page;

  // The crossbar's ready for a port depends on the channel that the port's
  // stripe names, so without a slice an engine's stripe logic and the
  // crossbar form one path across the device, as the channels' did.
  for (genvar port = 0; port < PORTS; port++) begin : g_port_slice
    wb_skid #(.WIDTH(1 + 32 + 3 + PAGE_W + ID_W)) slice (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .flush     (1'b0),
      .in_valid  (stripe_valid[port]),
      .in_ready  (stripe_ready[port]),
      .in_data   ({stripe_last[port], stripe_data[port*32 +: 32], stripe_channel[port*3 +: 3],
                   stripe_page[port*PAGE_W +: PAGE_W], stripe_id[port*ID_W +: ID_W]}),
      .out_valid (port_valid[port]),
      .out_ready (port_ready[port]),
      .out_data  ({port_last[port], port_data[port*32 +: 32], port_channel[port*3 +: 3],
                   port_page[port*PAGE_W +: PAGE_W], port_id[port*ID_W +: ID_W]})
    );
  end

  wb_ingress_xbar #(.ID_W(ID_W)) ingress (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .in_valid      (port_valid),
    .in_ready      (port_ready),
    .in_data       (port_data),
    .in_last       (port_last),
    .in_channel    (port_channel),
    .in_page       (port_page),
    .in_id         (port_id),
    .done_valid    (done_valid),
    .done_id       (done_id),
    .done_fail     (done_fail),
    .wr_valid      (wr_valid),
    .wr_ready      (wr_ready),
    .wr_data       (wr_data),
    .wr_last       (wr_last),
    .wr_page       (wr_page),
    .wr_done_valid (wr_done_valid),
    .channel_down  (channel_down)
  );

  // The engines sit far from the channels, so a register slice on each
  // channel's write port keeps the crossbar's valid and the channel's ready
  // from forming one path across the device. A channel that goes down drops
  // what its slice holds, as it drops every stripe not yet reported done.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_slice
    wb_skid #(.WIDTH(1 + 32 + PAGE_W)) slice (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .flush     (channel_down[channel]),
      .in_valid  (wr_valid[channel]),
      .in_ready  (wr_ready[channel]),
      .in_data   ({wr_last[channel], wr_data[channel*32 +: 32], wr_page[channel*PAGE_W +: PAGE_W]}),
      .out_valid (slice_valid[channel]),
      .out_ready (slice_ready[channel]),
      .out_data  ({slice_last[channel], slice_data[channel*32 +: 32],
                   slice_page[channel*PAGE_W +: PAGE_W]})
    );
  end

  // HyperRAM channels
  logic [CHANNELS-1:0]        rd_cmd_valid, rd_cmd_ready, rd_valid, rd_ready, rd_last;
  logic [CHANNELS*PAGE_W-1:0] rd_cmd_page;
  logic [CHANNELS*32-1:0]     rd_data;
  logic [CHANNELS-1:0]        hr_cmd_valid, hr_cmd_ready, hr_rd_valid, hr_rd_ready, hr_rd_last;
  logic [CHANNELS*PAGE_W-1:0] hr_cmd_page;
  logic [CHANNELS*32-1:0]     hr_rd_data;
  logic [CHANNELS-1:0]        hr_trained;
  logic [CHANNELS*8-1:0]      hr_delay;
  logic [CHANNELS*16-1:0]     hr_collisions;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    wb_hr_channel #(.CHANNEL(channel)) hyperram (
      .core_clk         (core_clk),
      .core_rst_n       (core_arst_n),
      .hr_clk           (hr_clk),
      .hr_rst_n         (hr_arst_n),
      .wr_valid         (slice_valid[channel]),
      .wr_ready         (slice_ready[channel]),
      .wr_data          (slice_data[channel*32 +: 32]),
      .wr_last          (slice_last[channel]),
      .wr_page          (slice_page[channel*PAGE_W +: PAGE_W]),
      .wr_done_valid    (wr_done_valid[channel]),
      .wr_done_page     (wr_done_page[channel*PAGE_W +: PAGE_W]),
      .rd_cmd_valid     (hr_cmd_valid[channel]),
      .rd_cmd_ready     (hr_cmd_ready[channel]),
      .rd_cmd_page      (hr_cmd_page[channel*PAGE_W +: PAGE_W]),
      .rd_valid         (hr_rd_valid[channel]),
      .rd_ready         (hr_rd_ready[channel]),
      .rd_data          (hr_rd_data[channel*32 +: 32]),
      .rd_last          (hr_rd_last[channel]),
      .down             (channel_down[channel]),
      .trained          (hr_trained[channel]),
      .delay_setting    (hr_delay[channel*8 +: 8]),
      .collisions       (hr_collisions[channel*16 +: 16]),
      .retrain_interval (hr_retrain_interval[channel*32 +: 32]),
      .cs_n             (hr_cs_n[channel]),
      .ck_enable        (hr_ck_enable[channel]),
      .dq_out           (hr_dq_out[channel*16 +: 16]),
      .dq_oe            (hr_dq_oe[channel]),
      .rwds_out         (hr_rwds_out[channel*2 +: 2]),
      .rwds_oe          (hr_rwds_oe[channel]),
      .dq_in            (hr_dq_in[channel*16 +: 16]),
      .rwds_in          (hr_rwds_in[channel*2 +: 2]),
      .delay_load_n     (hr_delay_load_n[channel]),
      .delay_move       (hr_delay_move[channel]),
      .delay_direction  (hr_delay_direction[channel]),
      .delay_limit      (hr_delay_limit[channel]),
      .capture_phase    (hr_capture_phase[channel])
    );
  end

  // The drain gathers from all eight channels at once, so its read commands
  // and the channels' read data pass through register slices too, for the
  // same reason as the write port. The read data has two slices in a row:
  // the channels sit at the two lower corners, and with one slice the
  // drain's gather decision still ran from one corner to the other within a
  // cycle. The drain's count of stripes owed a channel bounds what the
  // slices can hold, and a channel that goes down drops all three, as it
  // drops its own read FIFOs.
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_read_slice
    logic        data_valid, data_ready, data_last;
    logic [31:0] data_word;

    wb_skid #(.WIDTH(PAGE_W)) command_slice (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .flush     (channel_down[channel]),
      .in_valid  (rd_cmd_valid[channel]),
      .in_ready  (rd_cmd_ready[channel]),
      .in_data   (rd_cmd_page[channel*PAGE_W +: PAGE_W]),
      .out_valid (hr_cmd_valid[channel]),
      .out_ready (hr_cmd_ready[channel]),
      .out_data  (hr_cmd_page[channel*PAGE_W +: PAGE_W])
    );

    wb_skid #(.WIDTH(1 + 32)) data_far (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .flush     (channel_down[channel]),
      .in_valid  (hr_rd_valid[channel]),
      .in_ready  (hr_rd_ready[channel]),
      .in_data   ({hr_rd_last[channel], hr_rd_data[channel*32 +: 32]}),
      .out_valid (data_valid),
      .out_ready (data_ready),
      .out_data  ({data_last, data_word})
    );

    wb_skid #(.WIDTH(1 + 32)) data_slice (
      .clk       (core_clk),
      .rst_n     (core_rst_n),
      .flush     (channel_down[channel]),
      .in_valid  (data_valid),
      .in_ready  (data_ready),
      .in_data   ({data_last, data_word}),
      .out_valid (rd_valid[channel]),
      .out_ready (rd_ready[channel]),
      .out_data  ({rd_last[channel], rd_data[channel*32 +: 32]})
    );
  end

  // drain and link
  logic              completion_valid;
  logic [PAGE_W-1:0] completion_page;
  logic [TAG_W-1:0]  completion_tag;
  logic              link_training, link_epoch, link_crc_event;
  logic [7:0]        link_window;
  logic [SEQ_W-1:0]  link_next_sequence, link_completion;
  logic [31:0]       link_replays, link_retrains, link_status_errors;
  logic [15:0]       drain_restarts;
  logic              window_corrected, window_fatal;

  // An uncorrectable error in the page map or the replay window leaves the
  // pool's accounting unknown, so every engine refuses new requests with
  // port_down until a core reset. Transfers already granted still finish.
  assign pool_fatal = page_map_fatal | window_fatal;

  // The fatal and overflow flags stay set until reset, but errors bits 1 to
  // 3 are W1C, so they take an event: a new uncorrectable word, or a flag
  // rising where its table has no pulse of its own.
  logic free_list_fatal_q, window_fatal_q, free_list_overflow_q;
  logic free_list_fatal_event, page_map_fatal_event, window_fatal_event;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      free_list_fatal_q    <= 1'b0;
      window_fatal_q       <= 1'b0;
      free_list_overflow_q <= 1'b0;
    end else begin
      free_list_fatal_q    <= free_list_fatal;
      window_fatal_q       <= window_fatal;
      free_list_overflow_q <= free_list_overflow;
    end

  assign window_fatal_event    = window_fatal && !window_fatal_q;
  assign free_list_fatal_event = free_list_uncorrected || (free_list_fatal && !free_list_fatal_q);
  assign page_map_fatal_event  = page_map_uncorrected || window_fatal_event;

  wb_link_path link (
    .core_clk             (core_clk),
    .core_arst_n          (core_arst_n),
    .lvds_clk_l           (lvds_clk_l),
    .lvds_l_arst_n        (lvds_l_arst_n),
    .lvds_clk_r           (lvds_clk_r),
    .lvds_r_arst_n        (lvds_r_arst_n),
    .lrx_clk              (lrx_clk),
    .lrx_arst_n           (lrx_arst_n & clock_present[PORTS+1]),
    .drain_pop            (drain_pop),
    .drain_port           (drain_port),
    .drain_nonempty       (drain_nonempty),
    .drain_valid          (drain_valid),
    .drain_page           (drain_page),
    .drain_tag            (drain_tag),
    .drain_host_tag       (drain_host_tag),
    .drain_page_index     (drain_page_index),
    .drain_last           (drain_last),
    .drain_length         (drain_length),
    .rd_cmd_valid         (rd_cmd_valid),
    .rd_cmd_ready         (rd_cmd_ready),
    .rd_cmd_page          (rd_cmd_page),
    .rd_valid             (rd_valid),
    .rd_ready             (rd_ready),
    .rd_data              (rd_data),
    .rd_last              (rd_last),
    .channel_down         (channel_down),
    .release_valid        (completion_valid),
    .release_page         (completion_page),
    .release_tag          (completion_tag),
    .release_ready        (1'b1),
    .link_enable          (link_enable),
    .force_retrain        (force_retrain),
    .link_up              (link_up),
    .link_training        (link_training),
    .link_epoch           (link_epoch),
    .link_window          (link_window),
    .link_next_sequence   (link_next_sequence),
    .link_completion      (link_completion),
    .link_replays         (link_replays),
    .link_retrains        (link_retrains),
    .link_status_errors   (link_status_errors),
    .link_crc_event       (link_crc_event),
    .drain_restarts       (drain_restarts),
    .window_ecc_corrected (window_corrected),
    .window_ecc_fatal     (window_fatal),
    .link_left_data       (link_left_data),
    .link_right_data      (link_right_data),
    .link_return_data     (link_return_data)
  );

  assign link_sideband_out = 2'b00;

  // release ports: completions first on port 0, the reclaim walk takes
  // port 0 whenever no completion is waiting and port 1 always
  assign reclaim0_ready = ~completion_valid;

  // The releases reach the allocator and the rebalancer a cycle later,
  // because the reclaim walk sits across the device from the free-list
  // banks. A page comes back to the pool a cycle later and nothing else.
  logic release_completion;
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      release_valid      <= '0;
      release_completion <= 1'b0;
    end else begin
      release_valid      <= {reclaim_valid, completion_valid | reclaim0_valid};
      release_completion <= completion_valid;
    end

  always_ff @(posedge core_clk) begin
    release_page[0 +: PAGE_W]      <= completion_valid ? completion_page : reclaim0_page;
    release_tag[0 +: TAG_W]        <= completion_valid ? completion_tag : reclaim0_tag;
    release_page[PAGE_W +: PAGE_W] <= reclaim_page;
    release_tag[TAG_W +: TAG_W]    <= reclaim_tag;
  end

  // registers and trace
  logic        trace_arm, trace_read_pop, trace_armed, trace_triggered, trace_done;
  logic [3:0]  trace_source;
  logic [15:0] trace_post_events;
  logic [31:0] trace_trigger_value, trace_read_data;
  logic [14:0] trace_entries;
  logic        errors_any;
  logic [PORTS*32-1:0] port_commits, port_aborts;

  for (genvar port = 0; port < PORTS; port++) begin : g_counter
    always_ff @(posedge core_clk or negedge core_rst_n)
      if (!core_rst_n) begin
        port_commits[port*32 +: 32] <= '0;
        port_aborts[port*32 +: 32]  <= '0;
      end else begin
        port_commits[port*32 +: 32] <= port_commits[port*32 +: 32] + 32'(committed[port]);
        port_aborts[port*32 +: 32]  <= port_aborts[port*32 +: 32] + 32'(aborted[port]);
      end
  end

  // The register file reads status from every corner of the device, so its
  // read multiplexer would span it. The status it sees is registered here
  // first and is one cycle old, which no register read can tell.
  logic                        seen_pool_ready;
  logic [PAGE_W:0]             seen_free_count;
  logic [PAGE_W:0]             seen_floor_reserve;
  logic [2:0]                  seen_alloc_ptr;
  logic [2:0]                  seen_release_ptr;
  logic [15:0]                 seen_lost_pages;
  logic [BANKS*12-1:0]         seen_bank_count;
  logic [2:0]                  seen_ecc_corrected;
  logic                        seen_free_list_fatal;
  logic                        seen_free_list_overflow;
  logic                        seen_page_map_fatal;
  logic                        seen_link_up;
  logic                        seen_link_training;
  logic                        seen_link_epoch;
  logic [7:0]                  seen_link_window;
  logic [SEQ_W-1:0]            seen_link_next_sequence;
  logic [SEQ_W-1:0]            seen_link_completion;
  logic [31:0]                 seen_link_replays;
  logic [31:0]                 seen_link_retrains;
  logic [31:0]                 seen_link_status_errors;
  logic                        seen_link_crc_event;
  logic [CHANNELS-1:0]         seen_hr_trained;
  logic [CHANNELS*8-1:0]       seen_hr_delay;
  logic [CHANNELS*16-1:0]      seen_hr_collisions;
  logic                        seen_hr_error_event;
  logic [PORTS-1:0]            seen_rx_present;
  logic                        seen_usb_present;
  logic                        seen_return_present;
  logic [PORTS*32-1:0]         seen_port_frames;
  logic [PORTS*32-1:0]         seen_port_fcs_errors;
  logic [PORTS*32-1:0]         seen_port_overruns;
  logic [PORTS*32-1:0]         seen_port_commits;
  logic [PORTS*32-1:0]         seen_port_aborts;
  logic [PORTS*2-1:0]          seen_port_speed;
  logic [31:0]                 seen_trace_read_data;
  logic                        seen_trace_armed;
  logic                        seen_trace_triggered;
  logic                        seen_trace_done;
  logic [14:0]                 seen_trace_entries;
  logic                        seen_staging;
  logic [15:2]                 seen_staging_address;
  logic [15:0]                 seen_staging_value;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      {seen_staging, seen_staging_address, seen_staging_value} <= '0;
    else
      {seen_staging, seen_staging_address, seen_staging_value} <= {staging, staging_address, staging_value};

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      {seen_pool_ready, seen_free_count, seen_floor_reserve, seen_alloc_ptr, seen_release_ptr,
      seen_lost_pages, seen_bank_count, seen_ecc_corrected, seen_free_list_fatal,
      seen_free_list_overflow, seen_page_map_fatal, seen_link_up, seen_link_training,
      seen_link_epoch, seen_link_window, seen_link_next_sequence, seen_link_completion,
      seen_link_replays, seen_link_retrains, seen_link_status_errors, seen_link_crc_event,
      seen_hr_trained, seen_hr_delay, seen_hr_collisions, seen_hr_error_event, seen_rx_present,
      seen_usb_present, seen_return_present, seen_port_frames, seen_port_fcs_errors,
      seen_port_overruns, seen_port_commits, seen_port_aborts, seen_port_speed,
      seen_trace_read_data, seen_trace_armed, seen_trace_triggered, seen_trace_done,
      seen_trace_entries} <= '0;
    else
      {seen_pool_ready, seen_free_count, seen_floor_reserve, seen_alloc_ptr, seen_release_ptr,
      seen_lost_pages, seen_bank_count, seen_ecc_corrected, seen_free_list_fatal,
      seen_free_list_overflow, seen_page_map_fatal, seen_link_up, seen_link_training,
      seen_link_epoch, seen_link_window, seen_link_next_sequence, seen_link_completion,
      seen_link_replays, seen_link_retrains, seen_link_status_errors, seen_link_crc_event,
      seen_hr_trained, seen_hr_delay, seen_hr_collisions, seen_hr_error_event, seen_rx_present,
      seen_usb_present, seen_return_present, seen_port_frames, seen_port_fcs_errors,
      seen_port_overruns, seen_port_commits, seen_port_aborts, seen_port_speed,
      seen_trace_read_data, seen_trace_armed, seen_trace_triggered, seen_trace_done,
      seen_trace_entries} <=
        {pool_ready, free_count, floor_reserve, alloc_ptr, release_ptr, (free_list_lost +
        page_map_lost), bank_count, {window_corrected, page_map_corrected, free_list_corrected},
        free_list_fatal_event, (free_list_overflow && !free_list_overflow_q), page_map_fatal_event,
        link_up, link_training, link_epoch, link_window,
        link_next_sequence, link_completion, link_replays, link_retrains, link_status_errors,
        link_crc_event, hr_trained, hr_delay, hr_collisions, (|channel_down & pool_ready),
        rx_present, clock_present[PORTS], (clock_present[PORTS+1]), port_frames, port_fcs_errors,
        port_overruns, port_commits, port_aborts, port_speed, trace_read_data, trace_armed,
        trace_triggered, trace_done, trace_entries};

  wb_regs #(.READ_STAGE(1'b1)) regs (
    .clk                   (core_clk),
    .rst_n                 (core_rst_n),
    .bus_write             (bus_write),
    .bus_read              (bus_read),
    .bus_addr              (bus_addr),
    .bus_write_data        (bus_write_data),
    .bus_read_data         (bus_read_data),
    .bus_ack               (bus_ack),
    .owner_write           (owner_write),
    .owner_read            (owner_read),
    .owner_addr            (owner_addr),
    .owner_write_data      (owner_write_data),
    .owner_read_data       (owner_read_data),
    .owner_hit             (owner_hit),
    .port_enable           (port_enable),
    .link_enable           (link_enable),
    .force_retrain         (force_retrain),
    .phy_link_gate         (phy_link_gate),
    .phy_reset_hold        (phy_reset_hold),
    .inject_free_list      (inject_free_list),
    .inject_page_map       (inject_page_map),
    .inject_free_list_used (|inject_free_list),
    .inject_page_map_used  (page_map_inject_used),
    .window                (window),
    .data_timeout          (data_timeout),
    .hr_retrain_interval   (hr_retrain_interval),
    .pool_ready            (seen_pool_ready),
    .free_count            (seen_free_count),
    .floor_reserve         (seen_floor_reserve),
    .alloc_ptr             (seen_alloc_ptr),
    .release_ptr           (seen_release_ptr),
    .lost_pages            (seen_lost_pages),
    .bank_count            (seen_bank_count),
    .ecc_corrected_event   (seen_ecc_corrected),
    .free_list_fatal       (seen_free_list_fatal),
    .free_list_overflow    (seen_free_list_overflow),
    .page_map_fatal        (seen_page_map_fatal),
    .staging               (seen_staging),
    .staging_address       (seen_staging_address),
    .staging_value         (seen_staging_value),
    .staging_refused       (staging_refused),
    .link_up               (seen_link_up),
    .link_training         (seen_link_training),
    .link_epoch            (seen_link_epoch),
    .link_window           (seen_link_window),
    .link_next_sequence    (seen_link_next_sequence),
    .link_completion       (seen_link_completion),
    .link_replays          (seen_link_replays),
    .link_retrains         (seen_link_retrains),
    .link_status_errors    (seen_link_status_errors),
    .link_crc_event        (seen_link_crc_event),
    .hr_trained            (seen_hr_trained),
    .hr_delay              (seen_hr_delay),
    .hr_collisions         (seen_hr_collisions),
    .hr_error_event        (seen_hr_error_event),
    .rx_clock_present      (seen_rx_present),
    .usb_clock_present     (seen_usb_present),
    .return_clock_present  (seen_return_present),
    .phy_link_up           (phy_link_up),
    .phy_answered          (phy_answered),
    .port_frames           (seen_port_frames),
    .port_fcs_errors       (seen_port_fcs_errors),
    .port_overruns         (seen_port_overruns),
    .port_commits          (seen_port_commits),
    .port_aborts           (seen_port_aborts),
    .port_speed            (seen_port_speed),
    .errors_any            (errors_any),
    .trace_arm             (trace_arm),
    .trace_source          (trace_source),
    .trace_post_events     (trace_post_events),
    .trace_trigger_value   (trace_trigger_value),
    .trace_read_pop        (trace_read_pop),
    .trace_read_data       (seen_trace_read_data),
    .trace_armed           (seen_trace_armed),
    .trace_triggered       (seen_trace_triggered),
    .trace_done            (seen_trace_done),
    .trace_entries         (seen_trace_entries)
  );

  // The pop reaches the trace a cycle after the read, so the bus decode does
  // not drive the trace RAMs' read address. The bridge spaces its reads by
  // far more than the four cycles this needs, which the check below holds.
  logic trace_pop;
  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      trace_pop <= 1'b0;
    else
      trace_pop <= trace_read_pop;

`ifndef SYNTHESIS
  logic [2:0] pop_spacing;
  always @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n)
      pop_spacing <= '1;
    else begin
      pop_spacing <= trace_read_pop ? 3'd0 : pop_spacing == '1 ? pop_spacing : pop_spacing + 3'd1;
      if (trace_read_pop && pop_spacing < 3'd3)
        $error("wb_core: trace read too soon after the one before (%0d cycles, 4 needed)", pop_spacing + 3'd1);
    end
`endif

  wb_trace trace (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .alloc_req       (alloc_req),
    .alloc_ok        (alloc_ok),
    .alloc_page      (alloc_page),
    .release_valid   (release_valid),
    .release_page    (release_page),
    .release_tag     (release_tag),
    .admit_req       (admit_req),
    .admit_initiator (admit_initiator),
    .admit_class     (admit_class),
    .admit_pages     (admit_pages),
    .admit_ok        (admit_ok),
    .free_count      (free_count),
    .floor_reserve   (floor_reserve),
    .ecc_event       (free_list_corrected | free_list_uncorrected | page_map_corrected |
                      page_map_uncorrected | window_corrected | window_fatal_event),
    .port_up         (port_up),
    .port_over_share (port_over_share),
    .arm             (trace_arm),
    .trigger_source  (trace_source),
    .trigger_value   (trace_trigger_value),
    .post_events     (trace_post_events),
    .read_pop        (trace_pop),
    .read_data       (trace_read_data),
    .armed           (trace_armed),
    .triggered       (trace_triggered),
    .done            (trace_done),
    .entries_held    (trace_entries)
  );

  // PHY resets, held for phy_reset_hold cycles after the core reset
  logic [19:0] phy_reset_count;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      phy_reset_count <= '0;
      phy_reset_n     <= '0;
    end else if (phy_reset_count >= phy_reset_hold) begin
      phy_reset_n <= '1;
    end else begin
      phy_reset_count <= phy_reset_count + 1'b1;
    end

  // PHY link state, for the registers and the link gate
  wb_mdio #(.PHYS(PORTS)) mdio (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .enable   (&phy_reset_n),
    .mdc      (mdc),
    .mdio_out (mdio_out),
    .mdio_oe  (mdio_oe),
    .mdio_in  (mdio_in),
    .link_up  (phy_link_up),
    .answered (phy_answered)
  );

  // inputs and status that no register shows yet
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = &{1'b0, release_completion, link_sideband_in, unreserved, port_active,
                    wr_done_page, drain_restarts};
  /* verilator lint_on UNUSEDSIGNAL */

  assign led = {errors_any, &(port_up | ~port_enable), link_up, pool_ready};

endmodule
