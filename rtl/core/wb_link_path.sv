// Drain scheduler and link, all four clock domains
module wb_link_path
  import wb_pkg::*;
(
  input  logic                       core_clk,
  input  logic                       core_arst_n,
  input  logic                       lvds_clk_l,
  input  logic                       lvds_l_arst_n,
  input  logic                       lvds_clk_r,
  input  logic                       lvds_r_arst_n,
  input  logic                       lrx_clk,
  input  logic                       lrx_arst_n,

  // drain queues in the page map
  output logic                       drain_pop,
  output logic [1:0]                 drain_port,
  input  logic [PORTS-1:0]           drain_nonempty,
  input  logic                       drain_valid,
  input  logic [PAGE_W-1:0]          drain_page,
  input  logic [TAG_W-1:0]           drain_tag,
  input  logic [7:0]                 drain_host_tag,
  input  logic [4:0]                 drain_page_index,
  input  logic                       drain_last,
  input  logic [12:0]                drain_length,

  // channel reads
  output logic [CHANNELS-1:0]        rd_cmd_valid,
  input  logic [CHANNELS-1:0]        rd_cmd_ready,
  output logic [CHANNELS*PAGE_W-1:0] rd_cmd_page,
  input  logic [CHANNELS-1:0]        rd_valid,
  output logic [CHANNELS-1:0]        rd_ready,
  input  logic [CHANNELS*32-1:0]     rd_data,
  input  logic [CHANNELS-1:0]        rd_last,
  input  logic [CHANNELS-1:0]        channel_down,

  // release port 0
  output logic                       release_valid,
  output logic [PAGE_W-1:0]          release_page,
  output logic [TAG_W-1:0]           release_tag,
  input  logic                       release_ready,

  // registers
  input  logic                       link_enable,
  input  logic                       force_retrain,
  output logic                       link_up,
  output logic                       link_training,
  output logic                       link_epoch,
  output logic [7:0]                 link_window,
  output logic [SEQ_W-1:0]           link_next_sequence,
  output logic [SEQ_W-1:0]           link_completion,
  output logic [31:0]                link_replays,
  output logic [31:0]                link_retrains,
  output logic [31:0]                link_status_errors,
  output logic                       link_crc_event,
  output logic [15:0]                drain_restarts,
  output logic                       window_ecc_corrected,
  output logic                       window_ecc_fatal,

  // pins
  output logic [5*LANE_BITS-1:0]     link_left_data,
  output logic [5*LANE_BITS-1:0]     link_right_data,
  input  logic [1:0]                 link_return_data
);

  // drain and sender
  logic              fresh_valid;
  logic [53:0]       fresh_record;
  logic              fresh_take;
  logic              frame_valid;
  logic [SEQ_W-1:0]  frame_seq;
  logic [3:0]        frame_pass;
  logic [53:0]       frame_record;
  logic              frame_take;
  logic [SEQ_W-1:0]  window_oldest;
  logic [6:0]        window_held;
  logic              drain_restart;

  // framer
  logic              tx_ready;
  logic              data_valid;
  logic [127:0]      data;
  logic              data_full;
  logic              desc_valid;
  logic              desc_discard;
  logic [8:0]        desc_entries;
  logic [3:0]        desc_pass;
  logic [31:0]       desc_header0;
  logic [31:0]       desc_header1;
  logic              desc_full;
  logic              train_training;
  logic              train_restart;
  logic              train_epoch;
  logic [SEQ_W-1:0]  train_sequence;
  logic              lanes_up;
  logic              sent_valid;
  logic [3:0]        sent_pass;
  logic [SEQ_W-1:0]  sent_seq;

  // status receiver
  logic              status_valid;
  logic              status_lock;
  logic              status_epoch;
  logic [SEQ_W-1:0]  status_completion;
  logic [SEQ_W-1:0]  status_expected;
  logic              status_bad;
  logic              framing_lost;
  logic              return_up;

  wb_drain u_drain (
    .clk(core_clk), .arst_n(core_arst_n),
    .drain_pop, .drain_port, .drain_nonempty, .drain_valid, .drain_page, .drain_tag,
    .drain_host_tag, .drain_page_index, .drain_last, .drain_length,
    .fresh_valid, .fresh_record, .fresh_take,
    .frame_valid, .frame_seq, .frame_pass, .frame_record, .frame_take,
    .window_oldest, .window_held, .epoch(link_epoch),
    .rd_cmd_valid, .rd_cmd_ready, .rd_cmd_page, .rd_valid, .rd_ready, .rd_data, .rd_last,
    .channel_down,
    .tx_ready, .data_valid, .data, .data_full,
    .desc_valid, .desc_discard, .desc_entries, .desc_pass, .desc_header0, .desc_header1, .desc_full,
    .restarted(drain_restart), .restarts(drain_restarts)
  );

  wb_link u_link (
    .clk(core_clk), .arst_n(core_arst_n),
    .link_enable, .force_retrain, .lanes_up, .return_up, .drain_restart,
    .status_valid, .status_lock, .status_epoch, .status_completion, .status_expected,
    .status_bad, .framing_lost,
    .sent_valid, .sent_pass, .sent_seq,
    .fresh_valid, .fresh_record, .fresh_take,
    .frame_valid, .frame_seq, .frame_pass, .frame_record, .frame_take,
    .window_oldest, .window_held,
    .train_training, .train_restart, .train_epoch, .train_sequence,
    .release_valid, .release_page, .release_tag, .release_ready,
    .link_up, .link_training, .link_epoch, .link_window, .link_next_sequence, .link_completion,
    .link_replays, .link_retrains, .link_status_errors, .link_crc_event,
    .ecc_corrected(window_ecc_corrected), .ecc_fatal(window_ecc_fatal)
  );

  wb_link_tx u_tx (
    .core_clk, .core_arst_n, .lvds_clk_l, .lvds_l_arst_n, .lvds_clk_r, .lvds_r_arst_n,
    .tx_ready, .data_valid, .data, .data_full,
    .desc_valid, .desc_discard, .desc_entries, .desc_pass, .desc_header0, .desc_header1, .desc_full,
    .train_training, .train_restart, .train_epoch, .train_sequence,
    .lanes_up, .sent_valid, .sent_pass, .sent_seq,
    .link_left_data, .link_right_data
  );

  wb_link_rx u_rx (
    .lrx_clk, .lrx_arst_n, .link_return_data,
    .core_clk, .core_arst_n,
    .status_valid, .status_lock, .status_epoch, .status_completion, .status_expected,
    .status_bad, .framing_lost, .return_up
  );

endmodule
