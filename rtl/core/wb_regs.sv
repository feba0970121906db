// Register block
//
// Decodes the register bus from the USB bridge, holds the control registers
// and error flags, and reads status from every unit. Port floors, weights,
// held counts and shares live in the rebalancer, which answers its own range
// in the same cycle. Every access is acknowledged in the following cycle.
// With READ_STAGE set, the read multiplexer is registered every cycle and a
// read returns what it held one cycle before, so the bus must hold its
// address for a cycle before each read strobe; the core's bus stages do.
module wb_regs
  import wb_pkg::*;
#(
  parameter bit READ_STAGE = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // register bus
  input  logic                     bus_write,
  input  logic                     bus_read,
  input  logic [15:0]              bus_addr,
  input  logic [31:0]              bus_write_data,
  output logic [31:0]              bus_read_data,
  output logic                     bus_ack,

  // rebalancer range
  output logic                     owner_write,
  output logic                     owner_read,
  output logic [15:0]              owner_addr,
  output logic [31:0]              owner_write_data,
  input  logic [31:0]              owner_read_data,
  input  logic                     owner_hit,

  // control
  output logic [PORTS-1:0]         port_enable,
  output logic                     link_enable,
  output logic                     force_retrain,
  output logic                     phy_link_gate,
  output logic [19:0]              phy_reset_hold,
  output logic [1:0]               inject_free_list,
  output logic [1:0]               inject_page_map,
  input  logic                     inject_free_list_used,
  input  logic                     inject_page_map_used,
  output logic [15:0]              window,
  output logic [31:0]              data_timeout,
  output logic [CHANNELS*32-1:0]   hr_retrain_interval,

  // pool status
  input  logic                     pool_ready,
  input  logic [PAGE_W:0]          free_count,
  input  logic [PAGE_W:0]          floor_reserve,
  input  logic [2:0]               alloc_ptr,
  input  logic [2:0]               release_ptr,
  input  logic [15:0]              lost_pages,
  input  logic [BANKS*12-1:0]      bank_count,
  input  logic [2:0]               ecc_corrected_event,
  input  logic                     free_list_fatal,
  input  logic                     free_list_overflow,
  input  logic                     page_map_fatal,

  // staged floor or weight write in the rebalancer
  input  logic                     staging,
  input  logic [15:2]              staging_address,
  input  logic [15:0]              staging_value,
  input  logic                     staging_refused,

  // link status
  input  logic                     link_up,
  input  logic                     link_training,
  input  logic                     link_epoch,
  input  logic [7:0]               link_window,
  input  logic [SEQ_W-1:0]         link_next_sequence,
  input  logic [SEQ_W-1:0]         link_completion,
  input  logic [31:0]              link_replays,
  input  logic [31:0]              link_retrains,
  input  logic [31:0]              link_status_errors,
  input  logic                     link_crc_event,

  // HyperRAM status
  input  logic [CHANNELS-1:0]      hr_trained,
  input  logic [CHANNELS*8-1:0]    hr_delay,
  input  logic [CHANNELS*16-1:0]   hr_collisions,
  input  logic                     hr_error_event,

  // clocks seen running
  input  logic [PORTS-1:0]         rx_clock_present,
  input  logic                     usb_clock_present,
  input  logic                     return_clock_present,

  // PHY status from the management bus
  input  logic [PORTS-1:0]         phy_link_up,
  input  logic [PORTS-1:0]         phy_answered,

  // port counters
  input  logic [PORTS*32-1:0]      port_frames,
  input  logic [PORTS*32-1:0]      port_fcs_errors,
  input  logic [PORTS*32-1:0]      port_overruns,
  input  logic [PORTS*32-1:0]      port_commits,
  input  logic [PORTS*32-1:0]      port_aborts,
  input  logic [PORTS*2-1:0]       port_speed,
  output logic                     errors_any,

  // trace
  output logic                     trace_arm,
  output logic [3:0]               trace_source,
  output logic [15:0]              trace_post_events,
  output logic [31:0]              trace_trigger_value,
  output logic                     trace_read_pop,
  input  logic [31:0]              trace_read_data,
  input  logic                     trace_armed,
  input  logic                     trace_triggered,
  input  logic                     trace_done,
  input  logic [14:0]              trace_entries
);

  localparam logic [31:0] ID = 32'h5742_0001;
  localparam logic [31:0] NO_REGISTER = 32'hDEAD_BEEF;

  // control registers
  logic [31:0] control;
  logic [5:0]  errors;
  logic [31:0] ecc_corrected;
  logic [31:0] trace_control;
  logic [31:0] window_value;
  logic        refused;

  assign port_enable      = control[3:0];
  assign link_enable      = control[8];
  assign force_retrain    = control[9];
  assign phy_link_gate    = control[10];
  assign trace_arm        = trace_control[0];
  assign trace_source     = trace_control[7:4];
  assign trace_post_events = trace_control[31:16];

  assign errors_any       = |errors;
  assign window           = |window_value[31:16] ? 16'hFFFF : window_value[15:0];

  assign owner_write      = bus_write && bus_addr[15:12] == 4'h1;
  assign owner_read       = bus_read && bus_addr[15:12] == 4'h1;
  assign owner_addr       = bus_addr;
  assign owner_write_data = bus_write_data;

  logic [2:0] corrected_this_cycle;
  logic [5:0] error_events;

  // an event in the cycle of a clearing write stays set
  assign error_events = {hr_error_event, link_crc_event, page_map_fatal, free_list_overflow,
                         free_list_fatal, |ecc_corrected_event};

  always_comb
    corrected_this_cycle = 3'(ecc_corrected_event[0]) + 3'(ecc_corrected_event[1]) +
                           3'(ecc_corrected_event[2]);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      control             <= '0;
      errors              <= '0;
      ecc_corrected       <= '0;
      inject_free_list    <= '0;
      inject_page_map     <= '0;
      window_value        <= 32'(WINDOW);
      data_timeout        <= 32'd500_000;
      hr_retrain_interval <= {CHANNELS{32'd10_000_000}};
      trace_control       <= '0;
      trace_trigger_value <= '0;
      phy_reset_hold      <= 20'd500_000;
      refused             <= 1'b0;
    end else begin
      errors        <= errors | error_events;
      refused       <= refused | staging_refused;
      ecc_corrected <= ecc_corrected + 32'(corrected_this_cycle);
      if (inject_free_list_used)
        inject_free_list <= '0;
      if (inject_page_map_used)
        inject_page_map <= '0;

      if (bus_write)
        casez (bus_addr)
          16'h0004: control <= bus_write_data;
          16'h000C: errors <= (errors & ~bus_write_data[5:0]) | error_events;
          16'h0024: begin
            inject_free_list <= bus_write_data[1:0];
            inject_page_map  <= bus_write_data[3:2];
          end
          16'h002C: refused <= (refused & ~bus_write_data[1]) | staging_refused;
          16'h0030: phy_reset_hold <= bus_write_data[19:0];
          16'h0080: window_value <= bus_write_data;
          16'h0084: data_timeout <= bus_write_data;
          16'h02?4: if (bus_addr[7:4] < 4'(CHANNELS))
                      hr_retrain_interval[bus_addr[6:4]*32 +: 32] <= bus_write_data;
          16'h2000: trace_control <= bus_write_data;
          16'h2008: trace_trigger_value <= bus_write_data;
          default: ;
        endcase
    end

  // read decode
  logic [31:0] read_value;
  logic [2:0]  channel;
  logic [1:0]  port;

  assign channel = bus_addr[6:4];
  assign port    = bus_addr[11:10];

  always_comb begin
    read_value = NO_REGISTER;
    casez (bus_addr)
      16'h0000: read_value = ID;
      16'h0004: read_value = control;
      16'h0008: read_value = {8'd0, hr_trained, 6'd0, return_clock_present, usb_clock_present,
                              rx_clock_present, 2'd0, link_up, pool_ready};
      16'h000C: read_value = 32'(errors);
      16'h0010: read_value = 32'(free_count);
      16'h0014: read_value = 32'(floor_reserve);
      16'h0018: read_value = {21'd0, release_ptr, 5'd0, alloc_ptr};
      16'h001C: read_value = 32'(lost_pages);
      16'h0020: read_value = ecc_corrected;
      16'h0024: read_value = {28'd0, inject_page_map, inject_free_list};
      16'h0028: read_value = {20'd0, phy_answered, 4'd0, phy_link_up};
      16'h002C: read_value = {staging_value, staging_address[15:2], refused, staging};
      16'h0030: read_value = 32'(phy_reset_hold);
      16'h004?, 16'h005?:
        read_value = bus_addr[5:2] < 4'(BANKS) ? 32'(bank_count[bus_addr[4:2]*12 +: 12]) : NO_REGISTER;
      16'h0080: read_value = window_value;
      16'h0084: read_value = data_timeout;
      16'h0100: read_value = {16'd0, link_window, 5'd0, link_epoch, link_training, link_up};
      16'h0104: read_value = {link_completion, link_next_sequence};
      16'h0108: read_value = link_replays;
      16'h010C: read_value = link_retrains;
      16'h0110: read_value = link_status_errors;
      16'h02?0: read_value = {16'd0, hr_delay[channel*8 +: 8], 7'd0, hr_trained[channel]};
      16'h02?4: read_value = hr_retrain_interval[channel*32 +: 32];
      16'h02?8: read_value = 32'(hr_collisions[channel*16 +: 16]);
      16'h1??0, 16'h1??4, 16'h1??8, 16'h1??C:
        if (bus_addr[9:0] >= 10'h010 && bus_addr[9:0] <= 10'h024)
          case (bus_addr[5:0])
            6'h10: read_value = port_frames[port*32 +: 32];
            6'h14: read_value = port_fcs_errors[port*32 +: 32];
            6'h18: read_value = port_commits[port*32 +: 32];
            6'h1C: read_value = port_aborts[port*32 +: 32];
            6'h20: read_value = 32'(port_speed[port*2 +: 2]);
            6'h24: read_value = port_overruns[port*32 +: 32];
            default: ;
          endcase
        else if (owner_hit)
          read_value = owner_read_data;
      16'h2000: read_value = trace_control;
      16'h2004: read_value = {1'b0, trace_entries, 13'd0, trace_done, trace_triggered, trace_armed};
      16'h2008: read_value = trace_trigger_value;
      16'h200C: read_value = trace_read_data;
      default: ;
    endcase
    if (bus_addr[15:8] == 8'h02 && bus_addr[7:4] >= 4'(CHANNELS))
      read_value = NO_REGISTER;
    if (bus_addr[1:0] != 2'b00)
      read_value = NO_REGISTER;
  end

  assign trace_read_pop = bus_read && bus_addr == 16'h200C;

  logic [31:0] read_answer;

  if (READ_STAGE) begin : g_read_stage
    logic [31:0] read_held;
    logic [15:0] address_before;

    always_ff @(posedge clk) begin
      read_held      <= read_value;
      address_before <= bus_addr;
    end

    assign read_answer = read_held;

    // the stage is only correct while the address stands still before a read
`ifndef SYNTHESIS
    always @(posedge clk)
      if (bus_read && bus_addr != address_before)
        $error("wb_regs: read of %h with the address changed in the cycle before", bus_addr);
`endif
  end else begin : g_read_direct
    assign read_answer = read_value;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      bus_ack       <= 1'b0;
      bus_read_data <= '0;
    end else begin
      bus_ack       <= bus_write || bus_read;
      bus_read_data <= bus_read ? read_answer : 32'd0;
    end

endmodule
