// Register file, ECP5 version: one write port, several unregistered read
// ports, kept in distributed RAM (one copy of the array a read port)
module wb_regfile #(
  parameter int WIDTH  = 16,
  parameter int DEPTH  = 16,
  parameter int READS  = 1,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    write,
  input  logic [ADDR_W-1:0]       write_addr,
  input  logic [WIDTH-1:0]        write_data,
  input  logic [READS*ADDR_W-1:0] read_addr,
  output logic [READS*WIDTH-1:0]  read_data
);

  (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];

  // A read in the cycle of a write to the same entry returns the old contents.
  always_ff @(posedge clk)
    if (write)
      mem[write_addr] <= write_data;

  always_comb
    for (int r = 0; r < READS; r++)
      read_data[r*WIDTH +: WIDTH] = mem[read_addr[r*ADDR_W +: ADDR_W]];

endmodule
