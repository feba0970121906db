// Clock presence monitor
//
// Each watched clock drives a beacon flop that changes every second cycle of
// its own clock. The beacons are synchronized into core_clk, and a clock is
// declared stopped once its beacon has not changed for STOP_CYCLES core cycles.
// It is declared present again after it has run for CLEAN_CYCLES core cycles
// with no such gap.
module wb_clock_monitor #(
  parameter int CLOCKS       = 6,
  parameter int STOP_CYCLES  = 64,
  parameter int CLEAN_CYCLES = 65536
) (
  input  logic              core_clk,
  input  logic              core_arst_n,
  input  logic [CLOCKS-1:0] watched_clk,
  output logic [CLOCKS-1:0] present
);

  localparam int GAP_W   = $clog2(STOP_CYCLES + 1);
  localparam int CLEAN_W = $clog2(CLEAN_CYCLES + 1);

  logic              core_rst_n;
  logic [CLOCKS-1:0] beacon;
  logic [CLOCKS-1:0] beacon_core;
  logic [CLOCKS-1:0] beacon_before;

  wb_reset_sync core_reset (
    .clk    (core_clk),
    .arst_n (core_arst_n),
    .rst_n  (core_rst_n)
  );

  // The beacons are reset by the core reset, released without regard to the
  // watched clock, because a watched domain may be held in reset precisely
  // when its clock is missing. A late release only shifts the beacon phase.
  for (genvar c = 0; c < CLOCKS; c++) begin : g_beacon
    logic divide;
    logic toggle;

    always_ff @(posedge watched_clk[c] or negedge core_arst_n)
      if (!core_arst_n) begin
        divide <= 1'b0;
        toggle <= 1'b0;
      end else begin
        divide <= !divide;
        if (divide)
          toggle <= !toggle;
      end

    assign beacon[c] = toggle;
  end

  wb_sync2 #(.WIDTH(CLOCKS)) beacon_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (beacon),
    .q     (beacon_core)
  );

  // gap and clean-run counters
  logic [CLOCKS-1:0][GAP_W-1:0]   gap;
  logic [CLOCKS-1:0][CLEAN_W-1:0] clean;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      beacon_before <= '0;
      present       <= '0;
      gap           <= {CLOCKS{GAP_W'(STOP_CYCLES)}};
      clean         <= '0;
    end else begin
      beacon_before <= beacon_core;
      for (int c = 0; c < CLOCKS; c++) begin
        if (beacon_core[c] != beacon_before[c])
          gap[c] <= '0;
        else if (gap[c] != GAP_W'(STOP_CYCLES))
          gap[c] <= gap[c] + 1'b1;

        if (gap[c] == GAP_W'(STOP_CYCLES)) begin
          present[c] <= 1'b0;
          clean[c]   <= '0;
        end else if (clean[c] == CLEAN_W'(CLEAN_CYCLES))
          present[c] <= 1'b1;
        else
          clean[c] <= clean[c] + 1'b1;
      end
    end

endmodule
