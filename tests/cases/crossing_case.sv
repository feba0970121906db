// Two-clock design for the crossing check's own tests
module wb_crossing_case #(
  parameter int FAULT = 0    // 1: unsynchronized flop, 2: logic in front of a synchronizer
) (
  input  logic       fast_clk,
  input  logic       slow_clk,
  input  logic       arst_n,
  input  logic       push,
  input  logic [3:0] push_data,
  output logic [4:0] fast_result,
  output logic [5:0] slow_result
);

  logic fast_rst_n;
  logic slow_rst_n;

  wb_reset_sync fast_reset (.clk(fast_clk), .arst_n(arst_n), .rst_n(fast_rst_n));
  wb_reset_sync slow_reset (.clk(slow_clk), .arst_n(arst_n), .rst_n(slow_rst_n));

  // fast side
  logic [3:0] count;
  logic [3:0] setting;

  always_ff @(posedge fast_clk or negedge fast_rst_n)
    if (!fast_rst_n) begin
      count   <= '0;
      setting <= '0;
    end else begin
      count <= count + 1'b1;
      if (push)
        setting <= push_data;
    end

  // quasi-static setting through a two-flop synchronizer
  logic [3:0] setting_slow;
  logic [3:0] setting_sent;

  assign setting_sent = FAULT == 2 ? setting ^ count : setting;

  wb_sync2 #(.WIDTH(4)) setting_sync (.clk(slow_clk), .rst_n(slow_rst_n), .d(setting_sent), .q(setting_slow));

  // counter through a gray FIFO
  logic       fifo_full;
  logic       fifo_empty;
  logic [3:0] fifo_data;
  logic [3:0] write_level;
  logic [3:0] read_level;

  wb_async_fifo #(.WIDTH(4), .DEPTH(8)) count_fifo (
    .wr_clk(fast_clk), .wr_arst_n(arst_n), .wr_en(1'b1), .wr_data(count),
    .full(fifo_full), .wr_level(write_level),
    .rd_clk(slow_clk), .rd_arst_n(arst_n), .rd_en(1'b1), .rd_data(fifo_data),
    .empty(fifo_empty), .rd_level(read_level)
  );

  // slow side
  logic [3:0] sampled;

  if (FAULT == 1) begin : bad
    // deliberately unsynchronized, so the check must reject this build
    always_ff @(posedge slow_clk or negedge slow_rst_n)
      if (!slow_rst_n)
        sampled <= '0;
      else
        sampled <= count ^ setting_slow;
  end else begin : good
    always_ff @(posedge slow_clk or negedge slow_rst_n)
      if (!slow_rst_n)
        sampled <= '0;
      else
        sampled <= setting_slow;
  end

  always_ff @(posedge slow_clk or negedge slow_rst_n)
    if (!slow_rst_n)
      slow_result <= '0;
    else
      slow_result <= {sampled ^ fifo_data, fifo_empty, ^read_level};

  always_ff @(posedge fast_clk or negedge fast_rst_n)
    if (!fast_rst_n)
      fast_result <= '0;
    else
      fast_result <= {write_level[3:0] ^ count, fifo_full};

endmodule
