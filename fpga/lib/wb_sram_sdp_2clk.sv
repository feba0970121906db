// Simple dual-port SRAM with separate clocks, ECP5 version
// Inferred as in wb_sram_sdp. The EBR ports take independent clocks, so the
// asynchronous FIFOs keep their storage in one block.
module wb_sram_sdp_2clk #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 512,
  parameter int ADDR_W = $clog2(DEPTH)
) (
  input  logic              wr_clk,
  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [WIDTH-1:0]  wr_data,
  input  logic              rd_clk,
  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [WIDTH-1:0]  rd_data
);

  if (WIDTH * DEPTH >= 2048) begin : block
    (* ram_style = "block" *) logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_en)
        mem[wr_addr] <= wr_data;

    always_ff @(posedge rd_clk)
      if (rd_en)
        rd_data <= mem[rd_addr];
  end else begin : distributed
    (* ram_style = "distributed" *) logic [WIDTH-1:0] mem [DEPTH];

    always_ff @(posedge wr_clk)
      if (wr_en)
        mem[wr_addr] <= wr_data;

    always_ff @(posedge rd_clk)
      if (rd_en)
        rd_data <= mem[rd_addr];
  end

endmodule
