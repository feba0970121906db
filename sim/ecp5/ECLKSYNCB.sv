// Behavioural model of the ECP5 ECLKSYNCB: STOP takes effect on a falling
// edge, so the edge clock stops low without a runt pulse
module ECLKSYNCB (
  input  logic ECLKI,
  input  logic STOP,
  output logic ECLKO
);

  logic stopped;

  initial stopped = 1'b1;

  always @(negedge ECLKI)
    stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
