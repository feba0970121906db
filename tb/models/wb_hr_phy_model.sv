// HyperRAM pin cells of one channel, arranged as in the FPGA shell
module wb_hr_phy_model (
  input  logic        hr_clk,
  input  logic        hr_clk90,

  // channel side
  input  logic        cs_n,
  input  logic        ck_enable,
  input  logic [15:0] dq_out,
  input  logic        dq_oe,
  input  logic [1:0]  rwds_out,
  input  logic        rwds_oe,
  output logic [15:0] dq_in,
  output logic [1:0]  rwds_in,
  input  logic        delay_load_n,
  input  logic        delay_move,
  input  logic        delay_direction,
  output logic        delay_limit,
  input  logic        capture_phase,

  // device pins
  output logic        hr_ck,
  output logic        hr_cs_n,
  inout  wire  [7:0]  hr_dq,
  inout  wire         hr_rwds,

  // monitors
  output logic [8:0]  pin_driven,
  output int          tap
);

  logic ck_enable_fall;
  logic [8:0] limit;
  logic [8:0] delayed_pin;
  logic [8:0] rise_pin;
  logic [8:0] fall_pin;

  // read capture on both clock phases, as in the shell
  wb_hr_capture capture (
    .hr_clk, .hr_clk90, .phase(capture_phase), .pin(delayed_pin), .rise(rise_pin), .fall(fall_pin)
  );

  // CK from the 90 degree clock, enable retimed on the falling edge first
  always_ff @(negedge hr_clk)
    ck_enable_fall <= ck_enable;

  wb_hr_phy_oddr ck_out (.clk(hr_clk90), .rise(ck_enable_fall), .fall(1'b0), .pad(hr_ck));
  wb_hr_phy_oddr cs_out (.clk(hr_clk), .rise(cs_n), .fall(cs_n), .pad(hr_cs_n));

  assign delay_limit = |limit;

  // DQ[7:0] then RWDS
  for (genvar lane = 0; lane < 9; lane++) begin : pin
    logic to_pad;
    logic from_pad;
    logic delayed;
    logic rise_out;
    logic fall_out;
    logic oe;
    logic rise_in;
    logic fall_in;
    logic tristate = 1'b1;

    if (lane < 8) begin : dq
      assign rise_out = dq_out[lane];
      assign fall_out = dq_out[8+lane];
      assign oe       = dq_oe;
      BB pad (.I(to_pad), .T(tristate), .O(from_pad), .B(hr_dq[lane]));
      assign dq_in[lane]   = rise_in;
      assign dq_in[8+lane] = fall_in;
    end else begin : strobe
      assign rise_out = rwds_out[0];
      assign fall_out = rwds_out[1];
      assign oe       = rwds_oe;
      BB pad (.I(to_pad), .T(tristate), .O(from_pad), .B(hr_rwds));
      assign rwds_in[0] = rise_in;
      assign rwds_in[1] = fall_in;
    end

    always_ff @(posedge hr_clk)
      tristate <= ~oe;

    assign pin_driven[lane] = ~tristate;

    wb_hr_phy_oddr data_out (.clk(hr_clk), .rise(rise_out), .fall(fall_out), .pad(to_pad));

    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) capture_delay (
      .A(from_pad), .LOADN(delay_load_n), .MOVE(delay_move), .DIRECTION(delay_direction),
      .Z(delayed), .CFLAG(limit[lane])
    );

    assign delayed_pin[lane] = delayed;
    assign rise_in           = rise_pin[lane];
    assign fall_in           = fall_pin[lane];
  end

  assign tap = pin[0].capture_delay.taps;

endmodule

// Output DDR cell: both bits are taken on the rising edge, the first drives
// the pad while the clock is high and the second while it is low. The pad is
// written in one step on each edge, so it never shows a zero-width pulse.
module wb_hr_phy_oddr (
  input  logic clk,
  input  logic rise,
  input  logic fall,
  output logic pad
);

  logic fall_held;

  initial begin
    pad       = 1'b1;
    fall_held = 1'b1;
  end

  always @(posedge clk) begin
    pad       = rise;
    fall_held = fall;
  end

  always @(negedge clk)
    pad = fall_held;

endmodule
