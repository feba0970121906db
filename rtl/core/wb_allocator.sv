// Banked free-list allocator
//
// Eight banks of free page numbers in SECDED-protected RAM, each with a head
// register. Up to four allocates and two releases are taken every cycle with
// no stall; bank choice follows the rotation rules of the allocator contract.
module wb_allocator
  import wb_pkg::*;
#(
  parameter int NPAGES = PAGES
) (
  input  logic                      clk,
  input  logic                      rst_n,

  output logic                      ready,

  input  logic [ALLOCS-1:0]         alloc_req,
  output logic [ALLOCS-1:0]         alloc_ok,
  output logic [ALLOCS*PAGE_W-1:0]  alloc_page,

  input  logic [RELEASES-1:0]       release_valid,
  input  logic [RELEASES*PAGE_W-1:0] release_page,

  output logic [PAGE_W:0]           free_count,
  output logic [BANKS*12-1:0]       bank_count,
  output logic [2:0]                alloc_ptr,
  output logic [2:0]                release_ptr,

  input  logic [1:0]                inject_error,
  output logic                      ecc_corrected,
  output logic                      ecc_uncorrected,
  output logic [15:0]               lost_pages,
  output logic                      ecc_fatal,
  output logic                      overflow
);
endmodule
