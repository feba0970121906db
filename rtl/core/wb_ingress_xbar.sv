// Ingress crossbar: four engines' stripe lanes to eight channels' write inputs
//
// A channel is given to one port for a stripe, chosen round-robin among the
// ports whose next stripe goes there, so four stripes can move at once to
// different channels. A stripe that ends short is padded with zeros to 128
// words by the crossbar after the port's last word, which frees the port's
// lane for its next stripe. Each channel keeps its stripes in flight in order and
// matches them with its write completions. A channel that is down takes and
// drops whole stripes, and every stripe it has not completed is reported back
// to its port as failed.
module wb_ingress_xbar
  import wb_pkg::*;
#(
  parameter int ID_W = SLOT_W + 7,
  parameter int FLIGHT = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // stripe lanes from the engines
  input  logic [PORTS-1:0]          in_valid,
  output logic [PORTS-1:0]          in_ready,
  input  logic [PORTS*32-1:0]       in_data,
  input  logic [PORTS-1:0]          in_last,
  input  logic [PORTS*3-1:0]        in_channel,
  input  logic [PORTS*PAGE_W-1:0]   in_page,
  input  logic [PORTS*ID_W-1:0]     in_id,

  // completions to the engines
  output logic [PORTS-1:0]          done_valid,
  output logic [PORTS*ID_W-1:0]     done_id,
  output logic [PORTS-1:0]          done_fail,

  // channel write inputs
  output logic [CHANNELS-1:0]       wr_valid,
  input  logic [CHANNELS-1:0]       wr_ready,
  output logic [CHANNELS*32-1:0]    wr_data,
  output logic [CHANNELS-1:0]       wr_last,
  output logic [CHANNELS*PAGE_W-1:0] wr_page,
  input  logic [CHANNELS-1:0]       wr_done_valid,
  input  logic [CHANNELS-1:0]       channel_down
);

  localparam int FLIGHT_W = $clog2(FLIGHT);

  logic [CHANNELS-1:0] owned, tainted, padding;
  logic [1:0]          owner   [CHANNELS];
  logic [1:0]          pointer [CHANNELS];
  logic [6:0]          words   [CHANNELS];
  logic [CHANNELS-1:0] port_end, word_taken, stripe_end;

  // stripes in flight per channel
  logic [1:0]          flight_port [CHANNELS];
  logic [ID_W-1:0]     flight_id   [CHANNELS];
  logic [CHANNELS-1:0] flight_fail;
  logic [FLIGHT_W:0]   flight_head [CHANNELS];
  logic [FLIGHT_W:0]   flight_tail [CHANNELS];
  logic [FLIGHT_W:0]   flight_count[CHANNELS];
  logic [FLIGHT_W:0]   completed   [CHANNELS];
  logic [CHANNELS-1:0] head_ready, head_done, pop;

  function automatic logic [1:0] port_pick(input logic [PORTS-1:0] request, input logic [1:0] start);
    port_pick = start;
    for (int i = PORTS - 1; i >= 0; i--)
      if (request[2'(32'(start) + i)])
        port_pick = 2'(32'(start) + i);
  endfunction

  // channel side
  logic [PAGE_W-1:0] pad_page [CHANNELS];
  always_comb
    for (int c = 0; c < CHANNELS; c++) begin
      wr_valid[c]   = owned[c] && (padding[c] || in_valid[owner[c]]) && !channel_down[c];
      wr_data[32*c +: 32] = padding[c] ? 32'd0 : in_data[32*owner[c] +: 32];
      wr_last[c]    = words[c] == 7'd127;
      wr_page[PAGE_W*c +: PAGE_W] = padding[c] ? pad_page[c] : in_page[PAGE_W*owner[c] +: PAGE_W];
      word_taken[c] = owned[c] && (padding[c] || in_valid[owner[c]]) && (wr_ready[c] || channel_down[c]);
      port_end[c]   = word_taken[c] && !padding[c] && in_last[owner[c]];
      stripe_end[c] = word_taken[c] && words[c] == 7'd127;
    end

  // port side
  always_comb
    for (int p = 0; p < PORTS; p++) begin
      logic [2:0] c;
      c = in_channel[3*p +: 3];
      in_ready[p] = owned[c] && !padding[c] && owner[c] == 2'(p) && (wr_ready[c] || channel_down[c]);
    end

  // arbitration, one stripe at a time per channel
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      owned   <= '0;
      tainted <= '0;
      padding <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        owner[c]    <= '0;
        pointer[c]  <= '0;
        words[c]    <= '0;
        pad_page[c] <= '0;
      end
    end else
      for (int c = 0; c < CHANNELS; c++) begin
        logic [PORTS-1:0] request;
        for (int p = 0; p < PORTS; p++)
          request[p] = in_valid[p] && in_channel[3*p +: 3] == 3'(c);
        if (!owned[c]) begin
          if (|request && flight_count[c] < (FLIGHT_W + 1)'(FLIGHT)) begin
            owned[c]   <= 1'b1;
            owner[c]   <= port_pick(request, pointer[c]);
            pointer[c] <= port_pick(request, pointer[c]) + 2'd1;
            tainted[c] <= channel_down[c];
          end
        end else begin
          if (channel_down[c])
            tainted[c] <= 1'b1;
          if (word_taken[c])
            words[c] <= words[c] + 7'd1;
          if (port_end[c] && !stripe_end[c]) begin
            padding[c]  <= 1'b1;
            pad_page[c] <= in_page[PAGE_W*owner[c] +: PAGE_W];
          end
          if (stripe_end[c]) begin
            owned[c]   <= 1'b0;
            padding[c] <= 1'b0;
          end
        end
      end

  // completions: the oldest stripe in flight is done once the channel has
  // reported a write for it, and failed if it was dropped or the channel went
  // down before it was written
  always_comb
    for (int c = 0; c < CHANNELS; c++) begin
      head_done[c]  = completed[c] != '0 && !flight_fail[c];
      head_ready[c] = flight_count[c] != '0
                      && (head_done[c] || flight_fail[c] || channel_down[c]);
    end

  // Each channel moves its finished head into a report register, and each
  // port takes one report a cycle from there. The register keeps the FIFO
  // read out of the port pick.
  logic [CHANNELS-1:0] report_valid, report_fail, taken;
  logic [1:0]          report_port [CHANNELS];
  logic [ID_W-1:0]     report_id   [CHANNELS];
  logic [2:0]          deliver_pointer [PORTS];
  logic [2:0]          deliver_channel [PORTS];
  logic [PORTS-1:0]    deliver;

  assign pop = head_ready & ~report_valid;

  always_comb begin
    taken = '0;
    for (int p = 0; p < PORTS; p++) begin
      logic [CHANNELS-1:0] offer;
      logic [15:0] doubled;
      for (int c = 0; c < CHANNELS; c++)
        offer[c] = report_valid[c] && report_port[c] == 2'(p);
      doubled = {offer, offer} >> deliver_pointer[p];
      deliver[p] = |offer;
      deliver_channel[p] = deliver_pointer[p];
      for (int i = CHANNELS - 1; i >= 0; i--)
        if (doubled[i])
          deliver_channel[p] = 3'(deliver_pointer[p] + 3'(i));
      if (deliver[p])
        taken[deliver_channel[p]] = 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      report_valid <= '0;
      report_fail  <= '0;
      done_valid   <= '0;
      done_id      <= '0;
      done_fail    <= '0;
      for (int c = 0; c < CHANNELS; c++) begin
        report_port[c] <= '0;
        report_id[c]   <= '0;
      end
      for (int p = 0; p < PORTS; p++)
        deliver_pointer[p] <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++)
        if (pop[c]) begin
          report_valid[c] <= 1'b1;
          report_port[c]  <= flight_port[c];
          report_id[c]    <= flight_id[c];
          report_fail[c]  <= !head_done[c];
        end else if (taken[c])
          report_valid[c] <= 1'b0;

      for (int p = 0; p < PORTS; p++) begin
        done_valid[p] <= deliver[p];
        if (deliver[p]) begin
          done_id[ID_W*p +: ID_W] <= report_id[deliver_channel[p]];
          done_fail[p]            <= report_fail[deliver_channel[p]];
          deliver_pointer[p]      <= deliver_channel[p] + 3'd1;
        end
      end
    end

  // The in-flight records are register files with no reset, so they map to
  // distributed RAM rather than to 1,024 flops and their write and read
  // muxes. An entry is only used while the count covers it.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_flight
    wb_regfile #(.WIDTH(3 + ID_W), .DEPTH(FLIGHT)) records (
      .clk        (clk),
      .write      (port_end[c]),
      .write_addr (flight_tail[c][FLIGHT_W-1:0]),
      .write_data ({tainted[c] || channel_down[c], owner[c], in_id[ID_W*owner[c] +: ID_W]}),
      .read_addr  (flight_head[c][FLIGHT_W-1:0]),
      .read_data  ({flight_fail[c], flight_port[c], flight_id[c]})
    );
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        flight_head[c]  <= '0;
        flight_tail[c]  <= '0;
        flight_count[c] <= '0;
        completed[c]    <= '0;
      end
    end else
      for (int c = 0; c < CHANNELS; c++) begin
        if (port_end[c])
          flight_tail[c] <= flight_tail[c] + 1'b1;
        if (pop[c])
          flight_head[c] <= flight_head[c] + 1'b1;
        flight_count[c] <= flight_count[c] + (FLIGHT_W + 1)'(port_end[c]) - (FLIGHT_W + 1)'(pop[c]);
        completed[c]    <= completed[c] + (FLIGHT_W + 1)'(wr_done_valid[c])
                           - (FLIGHT_W + 1)'(pop[c] && head_done[c]);
      end

endmodule
