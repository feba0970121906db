// Link speed into a MAC clock domain, taken only once two samples agree
//
// Only a core reset clears the held speed. The core keeps its speed through
// a reset of this domain alone, so we keep ours too, and the domain runs at
// the right speed from its first cycle out of reset.
module wb_mac_speed_sync (
  input  logic       clk,
  input  logic       core_arst_n,
  input  logic [1:0] speed,
  output logic [1:0] held
);

  logic       rst_n;
  logic [1:0] synced;
  logic [1:0] previous;

  wb_reset_sync speed_reset (
    .clk    (clk),
    .arst_n (core_arst_n),
    .rst_n  (rst_n)
  );

  wb_sync2 #(.WIDTH(2), .RESET_VALUE(2'd2)) speed_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (speed),
    .q     (synced)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      previous <= 2'd2;
      held     <= 2'd2;
    end else begin
      previous <= synced;
      if (synced == previous)
        held <= synced;
    end

endmodule
