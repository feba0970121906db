// Page map and transfer table
//
// Keeps the next-page link and owner tag of every page under SECDED, links
// each transfer's pages as they fill, splices a committed transfer onto its
// port's drain queue and an aborted one onto a reclaim list with one write,
// and walks the reclaim lists back into the free list.
module wb_page_map
  import wb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // transfer table, written at admission: host tag, initiator, class, length
  input  logic [PORTS-1:0]              open_valid,
  input  logic [PORTS*SLOT_W-1:0]       open_slot,
  input  logic [PORTS*8-1:0]            open_host_tag,
  input  logic [PORTS*4-1:0]            open_initiator,
  input  logic [PORTS-1:0]              open_class,
  input  logic [PORTS*18-1:0]           open_length,

  // page linking: page joins the tail of its transfer's list
  input  logic [PORTS-1:0]              link_valid,
  input  logic [PORTS*SLOT_W-1:0]       link_slot,
  input  logic [PORTS*PAGE_W-1:0]       link_page,
  output logic [PORTS-1:0]              link_ready,

  // commit and abort splice the transfer's whole list
  input  logic [PORTS-1:0]              commit_valid,
  input  logic [PORTS*SLOT_W-1:0]       commit_slot,
  input  logic [PORTS-1:0]              abort_valid,
  input  logic [PORTS*SLOT_W-1:0]       abort_slot,
  output logic [PORTS-1:0]              splice_ready,

  // drain queues: the scheduler pops one page of port drain_port
  input  logic                          drain_pop,
  input  logic [1:0]                    drain_port,
  output logic [PORTS-1:0]              drain_nonempty,
  output logic                          drain_valid,
  output logic [PAGE_W-1:0]             drain_page,
  output logic [TAG_W-1:0]              drain_tag,
  output logic [7:0]                    drain_host_tag,
  output logic [4:0]                    drain_page_index,
  output logic                          drain_last,
  output logic [12:0]                   drain_length,

  // slot free once its last page has been sent
  output logic [PORTS-1:0]              slot_free_valid,
  output logic [PORTS*SLOT_W-1:0]       slot_free_slot,

  // reclaim walk into release port 1
  output logic                          reclaim_valid,
  output logic [PAGE_W-1:0]             reclaim_page,
  output logic [TAG_W-1:0]              reclaim_tag,
  input  logic                          reclaim_ready,

  // errors
  input  logic [1:0]                    inject_error,
  output logic                          ecc_corrected,
  output logic                          ecc_uncorrected
);
endmodule
