// Minimal USB FIFO device for the four-state run: one command in, one reply out
// The shared host model uses queues in classes, which Icarus 13 rejects, so
// this one keeps its bytes in small fixed arrays.
`timescale 1ps / 1ps

module wb_four_state_usb (
  output logic       clkout,
  inout  wire  [7:0] data,
  output logic       rxf_n,
  output logic       txe_n,
  input  logic       rd_n,
  input  logic       wr_n,
  input  logic       oe_n,
  input  logic       siwu_n
);

  localparam int BYTES = 16;

  logic [7:0] to_chip [BYTES];
  logic [7:0] from_chip [BYTES];
  int         to_count;
  int         to_index;
  int         from_count;
  int         rule_errors;
  logic       oe_before = 1'b1;

  initial begin
    clkout = 1'b0;
    forever #8333 clkout = ~clkout;
  end

  assign data = !oe_n ? to_chip[to_index % BYTES] : 8'bz;

  initial begin
    rxf_n = 1'b1;
    txe_n = 1'b1;
  end

  // bytes move on the rising edge, outputs change 1 ns later
  always @(posedge clkout) begin
    if (rd_n === 1'b0 && !rxf_n) begin
      if (oe_before !== 1'b0)
        rule_errors++;
      to_index++;
    end
    if (wr_n === 1'b0 && !txe_n) begin
      if ($isunknown(data) || oe_n !== 1'b1)
        rule_errors++;
      if (from_count < BYTES)
        from_chip[from_count] = data;
      from_count++;
    end
    oe_before = oe_n;
    #1000;
    rxf_n = to_index >= to_count;
    txe_n = 1'b0;
  end

  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output bit ok,
                               input int timeout_cycles);
    int start;
    start = from_count;
    to_chip[to_count % BYTES]       = 8'h02;
    to_chip[(to_count + 1) % BYTES] = address[15:8];
    to_chip[(to_count + 2) % BYTES] = address[7:0];
    to_count += 3;
    for (int cycle = 0; cycle < timeout_cycles && from_count < start + 5; cycle++)
      @(posedge clkout);
    ok    = from_count >= start + 5 && from_chip[start % BYTES] == 8'h82;
    value = {from_chip[(start + 1) % BYTES], from_chip[(start + 2) % BYTES],
             from_chip[(start + 3) % BYTES], from_chip[(start + 4) % BYTES]};
  endtask

endmodule
