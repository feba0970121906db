// Simple dual-port SRAM, ECP5 version
// Yosys infers the memory. Anything of 2 Kbit or more is forced into EBR
// (DP16KD or PDPW16KD) so that the block RAM budget is what the plan counts,
// and smaller arrays go to distributed RAM. With KEEP_OLD clear the caller
// never reads the word being written, so Yosys is told to leave out the logic
// that would otherwise return the old word.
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

  if (WIDTH * DEPTH >= 2048 && !KEEP_OLD) begin : block
    (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge clk) begin
      if (wr_en)
        mem[wr_addr] <= wr_data;
      if (rd_en)
        rd_data <= mem[rd_addr];
    end
  end else if (WIDTH * DEPTH >= 2048) begin : block_old
    (* ram_style = "block" *) logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge clk) begin
      if (wr_en)
        mem[wr_addr] <= wr_data;
      if (rd_en)
        rd_data <= mem[rd_addr];
    end
  end else if (!KEEP_OLD) begin : distributed
    (* ram_style = "distributed", no_rw_check *) logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge clk) begin
      if (wr_en)
        mem[wr_addr] <= wr_data;
      if (rd_en)
        rd_data <= mem[rd_addr];
    end
  end else begin : distributed_old
    (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge clk) begin
      if (wr_en)
        mem[wr_addr] <= wr_data;
      if (rd_en)
        rd_data <= mem[rd_addr];
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!KEEP_OLD && wr_en && rd_en && wr_addr == rd_addr)
      $error("%m: read of the word being written, which needs KEEP_OLD");
`endif

endmodule
