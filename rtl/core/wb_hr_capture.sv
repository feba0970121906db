// HyperRAM read capture of one channel's nine input pins (DQ[7:0], RWDS)
//
// Each pin, after its DELAYF, is sampled on both edges of hr_clk (phase 0)
// and on both edges of hr_clk90 (phase 1), a quarter period later. The
// channel's capture_phase picks one pair, and the pair reaches rise and fall
// on the next hr_clk rising edge: rise holds the sample of the earlier rising
// edge and fall the sample of the falling edge after it. Phase 0 therefore
// gives what an IDDRX1F on hr_clk gives, with the same latency, and phase 1
// the same 2.5 ns later, so the delay line's 3.18 ns and the two phases
// together reach over a whole bit time and an eye (Interface timing budgets,
// HyperRAM read).
//
// The phase 1 falling-edge sample has 2.5 ns from the hr_clk90 falling edge
// to the next hr_clk rising edge, a fixed-phase transfer that the crossing
// check bounds (Clocks and resets, HyperRAM read capture). The floorplan
// keeps these cells beside their pins, and the read-capture skew check
// measures the routed spread between the nine pins of a channel.
module wb_hr_capture #(
  parameter int PINS = 9
) (
  input  logic            hr_clk,
  input  logic            hr_clk90,
  input  logic            phase,
  input  logic [PINS-1:0] pin,
  output logic [PINS-1:0] rise,
  output logic [PINS-1:0] fall
);

  logic [PINS-1:0] rise_0;
  logic [PINS-1:0] fall_0;
  logic [PINS-1:0] rise_1;
  logic [PINS-1:0] fall_1;

  always_ff @(posedge hr_clk)
    rise_0 <= pin;

  always_ff @(negedge hr_clk)
    fall_0 <= pin;

  always_ff @(posedge hr_clk90)
    rise_1 <= pin;

  always_ff @(negedge hr_clk90)
    fall_1 <= pin;

  always_ff @(posedge hr_clk) begin
    rise <= phase ? rise_1 : rise_0;
    fall <= phase ? fall_1 : fall_0;
  end

endmodule
