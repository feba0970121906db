// HyperRAM channel controller
//
// Takes 512-byte write and read stripes from the core through paired-reset
// asynchronous FIFOs, runs them as single HyperRAM bursts in hr_clk with
// latency and refresh-collision handling, and trains its read-capture delay
// after reset and again in idle time.
module wb_hr_channel
  import wb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 hr_clk,
  input  logic                 hr_rst_n,

  // write stripes, core_clk: 128 words, wr_page held for the whole stripe
  input  logic                 wr_valid,
  output logic                 wr_ready,
  input  logic [31:0]          wr_data,
  input  logic                 wr_last,
  input  logic [PAGE_W-1:0]    wr_page,
  output logic                 wr_done_valid,
  output logic [PAGE_W-1:0]    wr_done_page,

  // read stripes, core_clk: data returns in command order, 128 words each
  input  logic                 rd_cmd_valid,
  output logic                 rd_cmd_ready,
  input  logic [PAGE_W-1:0]    rd_cmd_page,
  output logic                 rd_valid,
  input  logic                 rd_ready,
  output logic [31:0]          rd_data,
  output logic                 rd_last,

  // core_clk status; down is high while the hr side is in reset or untrained
  output logic                 down,
  output logic                 trained,
  output logic [6:0]           delay_setting,
  output logic [15:0]          collisions,
  input  logic [31:0]          retrain_interval,

  // device, hr_clk
  output logic                 cs_n,
  output logic                 ck_enable,
  output logic [15:0]          dq_out,
  output logic                 dq_oe,
  output logic [1:0]           rwds_out,
  output logic                 rwds_oe,
  input  logic [15:0]          dq_in,
  input  logic [1:0]           rwds_in,
  output logic                 delay_load_n,
  output logic                 delay_move,
  output logic                 delay_direction,
  input  logic                 delay_limit
);
endmodule
