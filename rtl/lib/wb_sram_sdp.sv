// Simple dual-port SRAM, one clock, registered read
//
// KEEP_OLD set: a read of the word being written in the same cycle returns
// its old contents. KEEP_OLD clear: the caller never does that, which lets
// the FPGA version drop the collision logic; simulation flags any such read.
module wb_sram_sdp #(
  parameter int WIDTH    = 32,
  parameter int DEPTH    = 512,
  parameter int ADDR_W   = $clog2(DEPTH),
  parameter bit KEEP_OLD = 1'b0
) (
  input  logic              clk,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [WIDTH-1:0]  wr_data,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data
);

  logic [WIDTH-1:0] mem [DEPTH];

  // read data holds while rd_en is low
  always_ff @(posedge clk) begin
    if (wr_en)
      mem[wr_addr] <= wr_data;
    if (rd_en)
      rd_data <= mem[rd_addr];
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!KEEP_OLD && wr_en && rd_en && wr_addr == rd_addr)
      $error("%m: read of the word being written, which needs KEEP_OLD");
`endif

endmodule
