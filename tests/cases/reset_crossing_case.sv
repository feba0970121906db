// Two-clock design for the reset crossing check's own tests
module wb_reset_crossing_case #(
  // 1: far reset straight into the near pair reset, 2: far reset flop into a
  // near D input, 3: far reset into a near synchronous reset, 4: a flop held
  // in the near pair reset into a delay line's data input sampled on far_clk
  parameter int FAULT = 0
) (
  input  logic       near_clk,
  input  logic       near_arst_n,
  input  logic       far_clk,
  input  logic       far_arst_n,
  input  logic       start,
  input  logic       pad,
  output logic       far_sample,
  output logic [3:0] near_count,
  output logic [3:0] far_count,
  output logic       near_held
);

  logic near_rst_n;
  logic far_rst_n;

  wb_reset_sync near_reset (.clk(near_clk), .arst_n(near_arst_n), .rst_n(near_rst_n));
  wb_reset_sync far_reset  (.clk(far_clk), .arst_n(far_arst_n), .rst_n(far_rst_n));

  // near side of the pair
  logic far_seen_n;
  logic pair_rst_n;

  if (FAULT == 1) begin : g_direct
    assign far_seen_n = far_arst_n;
  end else begin : g_synced
    wb_sync2 far_sync (.clk(near_clk), .rst_n(near_arst_n), .d(far_rst_n), .q(far_seen_n));
  end

  wb_reset_sync pair_reset (.clk(near_clk), .arst_n(near_arst_n & far_seen_n), .rst_n(pair_rst_n));

  // running near logic, reset by the near reset only
  logic enable;

  assign enable = FAULT == 2 ? far_rst_n & start : pair_rst_n & start;

  always_ff @(posedge near_clk or negedge near_rst_n)
    if (!near_rst_n)
      near_count <= '0;
    else if (enable)
      near_count <= near_count + 1'b1;

  // near logic held in the pair reset may read it
  always_ff @(posedge near_clk or negedge pair_rst_n)
    if (!pair_rst_n)
      near_held <= 1'b0;
    else
      near_held <= pair_rst_n & start;

  // far logic with a synchronous clear
  logic clear;

  assign clear = FAULT == 3 ? !pair_rst_n : 1'b0;

  always_ff @(posedge far_clk)
    if (clear || !far_rst_n)
      far_count <= '0;
    else
      far_count <= far_count + 1'b1;

  // delay line loaded from the near pair reset, sampled on far_clk
  logic delay_load_n;
  logic delayed;

  always_ff @(posedge near_clk or negedge pair_rst_n)
    if (!pair_rst_n)
      delay_load_n <= 1'b0;
    else
      delay_load_n <= 1'b1;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) line (
    .A(FAULT == 4 ? near_held : pad), .LOADN(delay_load_n), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed), .CFLAG()
  );

  always_ff @(posedge far_clk)
    far_sample <= delayed;

endmodule
