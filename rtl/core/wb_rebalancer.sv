// Reservation rebalancer
//
// Holds the held count, floor, weight and share of the four ports and of
// every initiator and class within them, admits whole transfers centrally
// against the floor reserve, and recomputes the shares every rebalancing
// window (or at once when a port goes down).
module wb_rebalancer
  import wb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // admission, one request a port a cycle; answer registered in the next cycle
  input  logic [PORTS-1:0]              admit_req,
  input  logic [PORTS*4-1:0]            admit_initiator,
  input  logic [PORTS-1:0]              admit_class,
  input  logic [PORTS*6-1:0]            admit_pages,
  output logic [PORTS-1:0]              admit_ok,
  output logic [PORTS-1:0]              admit_deny,

  // owners with a request that is not yet admitted
  input  logic [PORTS*INITIATORS*CLASSES-1:0] demand,

  // reservation handed back unused by an abort
  input  logic [PORTS-1:0]              cancel_valid,
  input  logic [PORTS*4-1:0]            cancel_initiator,
  input  logic [PORTS-1:0]              cancel_class,
  input  logic [PORTS*6-1:0]            cancel_pages,

  // pages returned to the free list, with their owner tags
  input  logic [RELEASES-1:0]           release_valid,
  input  logic [RELEASES*TAG_W-1:0]     release_tag,

  input  logic [PAGE_W:0]               free_count,
  input  logic [PORTS-1:0]              port_up,

  output logic [PAGE_W:0]               floor_reserve,

  // register bus
  input  logic                          reg_write,
  input  logic                          reg_read,
  input  logic [15:0]                   reg_addr,
  input  logic [31:0]                   reg_write_data,
  output logic [31:0]                   reg_read_data,
  output logic                          reg_hit
);
endmodule
