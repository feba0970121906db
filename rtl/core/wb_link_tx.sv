// Link framer and its two halves
//
// The drain writes each page's body into a 128-bit asynchronous FIFO and then
// its descriptor into a second one, so a descriptor seen in lvds_clk_l always
// has its whole body behind it and a frame never runs dry. The framer sends
// one 70-bit column a cycle: training while the core asks for it, otherwise
// frames back to back and idle columns between them. The right half column
// crosses into lvds_clk_r through a small FIFO that is read at a fixed level.
module wb_link_tx
  import wb_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_arst_n,
  input  logic                     lvds_clk_l,
  input  logic                     lvds_l_arst_n,
  input  logic                     lvds_clk_r,
  input  logic                     lvds_r_arst_n,

  // core_clk: page bodies and descriptors
  output logic                     tx_ready,
  input  logic                     data_valid,
  input  logic [127:0]             data,
  output logic                     data_full,
  input  logic                     desc_valid,
  input  logic                     desc_discard,
  input  logic [8:0]               desc_entries,
  input  logic [3:0]               desc_pass,
  input  logic [31:0]              desc_header0,
  input  logic [31:0]              desc_header1,
  output logic                     desc_full,

  // core_clk: training column contents, held steady while training
  input  logic                     train_training,
  input  logic                     train_restart,
  input  logic                     train_epoch,
  input  logic [SEQ_W-1:0]         train_sequence,

  // core_clk: lane state and frames sent whole
  output logic                     lanes_up,
  output logic                     sent_valid,
  output logic [3:0]               sent_pass,
  output logic [SEQ_W-1:0]         sent_seq,

  output logic [5*LANE_BITS-1:0]   link_left_data,
  output logic [5*LANE_BITS-1:0]   link_right_data
);

  localparam logic [2:0]  CTRL_IDLE  = 3'd0;
  localparam logic [2:0]  CTRL_START = 3'd1;
  localparam logic [2:0]  CTRL_BODY  = 3'd2;
  localparam logic [2:0]  CTRL_END   = 3'd3;
  localparam logic [2:0]  CTRL_TRAIN = 3'd4;
  localparam logic [31:0] TRAIN_RIGHT = 32'hA5C3_3C5A;
  localparam logic [7:0]  TRAIN_MARK  = 8'h5A;

  localparam int DESC_W  = 1 + 9 + 4 + 64;
  localparam int TRAIN_W = 3 + SEQ_W;
  localparam int SENT_W  = 4 + SEQ_W;
  localparam int HALF_W  = 5 * LANE_BITS;
  localparam int RIGHT_START = 4;

  //--------------------------------------------------------------------------
  // resets

  logic core_rst_n;
  logic left_rst_n;
  logic right_rst_n;
  logic pair_arst_n;
  logic core_pair_rst_n;
  logic left_pair_rst_n;

  assign pair_arst_n = core_arst_n & lvds_l_arst_n;

  wb_reset_sync u_core_reset      (.clk(core_clk),   .arst_n(core_arst_n),   .rst_n(core_rst_n));
  wb_reset_sync u_left_reset      (.clk(lvds_clk_l), .arst_n(lvds_l_arst_n), .rst_n(left_rst_n));
  wb_reset_sync u_right_reset     (.clk(lvds_clk_r), .arst_n(lvds_r_arst_n), .rst_n(right_rst_n));
  wb_reset_sync u_core_pair_reset (.clk(core_clk),   .arst_n(pair_arst_n),   .rst_n(core_pair_rst_n));
  wb_reset_sync u_left_pair_reset (.clk(lvds_clk_l), .arst_n(pair_arst_n),   .rst_n(left_pair_rst_n));

  // The pair reset of the FIFOs is asserted asynchronously, so both sides see
  // it again through a synchronizer before their state machines act on it.
  logic left_fifo_live;

  wb_sync2 u_tx_ready_sync  (.clk(core_clk),   .rst_n(core_rst_n), .d(core_pair_rst_n), .q(tx_ready));
  wb_sync2 u_fifo_live_sync (.clk(lvds_clk_l), .rst_n(left_rst_n), .d(left_pair_rst_n), .q(left_fifo_live));

  //--------------------------------------------------------------------------
  // crossings from core_clk

  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]        data_wr_level;
  logic [9:0]        data_rd_level;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              data_empty;
  logic              data_pop;
  logic [127:0]      data_head;

  wb_async_fifo #(.WIDTH(128), .DEPTH(512)) u_data_fifo (
    .wr_clk(core_clk), .wr_arst_n(core_arst_n), .wr_en(data_valid), .wr_data(data),
    .full(data_full), .wr_level(data_wr_level),
    .rd_clk(lvds_clk_l), .rd_arst_n(lvds_l_arst_n), .rd_en(data_pop), .rd_data(data_head),
    .empty(data_empty), .rd_level(data_rd_level)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0]        desc_wr_level;
  logic [4:0]        desc_rd_level;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              desc_empty;
  logic              desc_pop;
  logic [DESC_W-1:0] desc_head;

  wb_async_fifo #(.WIDTH(DESC_W), .DEPTH(16)) u_desc_fifo (
    .wr_clk(core_clk), .wr_arst_n(core_arst_n), .wr_en(desc_valid),
    .wr_data({desc_discard, desc_entries, desc_pass, desc_header1, desc_header0}),
    .full(desc_full), .wr_level(desc_wr_level),
    .rd_clk(lvds_clk_l), .rd_arst_n(lvds_l_arst_n), .rd_en(desc_pop), .rd_data(desc_head),
    .empty(desc_empty), .rd_level(desc_rd_level)
  );

  // Training contents are quasi-static. A value is used only after two equal
  // samples, so a column never carries a word torn by a change in flight.
  // Until the synchronizer has filled after a reset we send idle columns,
  // because a training column built from its reset value would make the
  // back-end adopt a wrong sequence number.
  logic [TRAIN_W-1:0] train_core;
  logic [TRAIN_W-1:0] train_synced;
  logic [TRAIN_W-1:0] train_previous;
  logic [TRAIN_W-1:0] train_stable;
  logic [1:0]         train_settle;
  logic               train_known;
  logic               training;

  assign train_core = {train_training, train_restart, train_epoch, train_sequence};

  wb_sync2 #(.WIDTH(TRAIN_W)) u_train_sync (
    .clk(lvds_clk_l), .rst_n(left_rst_n), .d(train_core), .q(train_synced)
  );

  always_ff @(posedge lvds_clk_l or negedge left_rst_n)
    if (!left_rst_n) begin
      train_previous <= '0;
      train_stable   <= '0;
      train_settle   <= '0;
      train_known    <= 1'b0;
    end else begin
      train_previous <= train_synced;
      if (train_settle != 2'd3)
        train_settle <= train_settle + 1'b1;
      else if (train_previous == train_synced) begin
        train_stable <= train_synced;
        train_known  <= 1'b1;
      end
    end

  assign training = train_stable[TRAIN_W-1];

  //--------------------------------------------------------------------------
  // body prefetch, two entries ahead of the framer

  logic         flush;
  logic [127:0] queue [2];
  logic [1:0]   queue_count;
  logic         fetch_pending;
  logic         dequeue;

  assign flush    = !left_fifo_live;
  assign data_pop = !data_empty && !flush && ({1'b0, queue_count} + {2'b0, fetch_pending} < 3'd2);

  always_ff @(posedge lvds_clk_l or negedge left_rst_n)
    if (!left_rst_n) begin
      queue_count   <= '0;
      fetch_pending <= 1'b0;
      queue[0]      <= '0;
      queue[1]      <= '0;
    end else if (flush) begin
      queue_count   <= '0;
      fetch_pending <= 1'b0;
    end else begin
      fetch_pending <= data_pop;
      case ({fetch_pending, dequeue})
        2'b10: begin
          if (queue_count == 2'd0)
            queue[0] <= data_head;
          else
            queue[1] <= data_head;
          queue_count <= queue_count + 1'b1;
        end
        2'b01: begin
          queue[0]    <= queue[1];
          queue_count <= queue_count - 1'b1;
        end
        2'b11: begin
          if (queue_count == 2'd1)
            queue[0] <= data_head;
          else begin
            queue[0] <= queue[1];
            queue[1] <= data_head;
          end
        end
        default: ;
      endcase
    end

  // descriptor prefetch
  logic              desc_pending;
  logic              desc_held;
  logic [DESC_W-1:0] desc_next;
  logic              desc_take;

  assign desc_pop = !desc_empty && !flush && !desc_held && !desc_pending;

  always_ff @(posedge lvds_clk_l or negedge left_rst_n)
    if (!left_rst_n) begin
      desc_pending <= 1'b0;
      desc_held    <= 1'b0;
      desc_next    <= '0;
    end else if (flush) begin
      desc_pending <= 1'b0;
      desc_held    <= 1'b0;
    end else begin
      desc_pending <= desc_pop;
      if (desc_pending) begin
        desc_held <= 1'b1;
        desc_next <= desc_head;
      end else if (desc_take)
        desc_held <= 1'b0;
    end

  logic        next_discard;
  logic [8:0]  next_entries;
  logic [3:0]  next_pass;
  logic [31:0] next_header1;
  logic [31:0] next_header0;

  assign {next_discard, next_entries, next_pass, next_header1, next_header0} = desc_next;

  //--------------------------------------------------------------------------
  // column sequence

  typedef enum logic [1:0] {IDLE, BODY, FINISH, DROP} frame_state_t;

  frame_state_t state;
  logic [8:0]   entries_left;
  logic         half;
  logic [3:0]   frame_pass;
  logic [15:0]  frame_seq;
  logic [2:0]   column_ctrl;
  logic [31:0]  column_left;
  logic [31:0]  column_right;
  logic         column_bad;

  logic [31:0]  train_left;
  logic [2:0]   rest_ctrl;
  logic [31:0]  rest_left;
  logic [31:0]  rest_right;

  assign train_left = {TRAIN_MARK, 6'd0, train_stable[TRAIN_W-2], train_stable[TRAIN_W-3], train_stable[SEQ_W-1:0]};
  assign rest_ctrl  = training ? CTRL_TRAIN : CTRL_IDLE;
  assign rest_left  = training ? train_left : 32'd0;
  assign rest_right = training ? TRAIN_RIGHT : 32'd0;

  always_comb begin
    desc_take = 1'b0;
    dequeue   = 1'b0;
    case (state)
      IDLE:
        desc_take = desc_held && !flush && (next_discard || (train_known && !training && queue_count != 2'd0));
      BODY:
        dequeue = !flush && queue_count != 2'd0 && half;
      DROP:
        dequeue = !flush && queue_count != 2'd0;
      default: ;
    endcase
  end

  always_ff @(posedge lvds_clk_l or negedge left_rst_n)
    if (!left_rst_n) begin
      state        <= IDLE;
      entries_left <= '0;
      half         <= 1'b0;
      frame_pass   <= '0;
      frame_seq    <= '0;
      column_ctrl  <= CTRL_IDLE;
      column_left  <= '0;
      column_right <= '0;
      column_bad   <= 1'b0;
    end else begin
      column_ctrl  <= rest_ctrl;
      column_left  <= rest_left;
      column_right <= rest_right;
      column_bad   <= 1'b0;

      case (state)
        IDLE:
          if (desc_take) begin
            entries_left <= next_entries;
            frame_pass   <= next_pass;
            frame_seq    <= next_header0[15:0];
            half         <= 1'b0;
            if (next_discard) begin
              if (next_entries != '0)
                state <= DROP;
            end else begin
              state        <= BODY;
              column_ctrl  <= CTRL_START;
              column_left  <= next_header0;
              column_right <= next_header1;
            end
          end

        BODY:
          // An empty queue here means the FIFOs were reset under the frame,
          // so it is closed at once with a bad CRC.
          if (flush || queue_count == 2'd0) begin
            column_ctrl  <= CTRL_END;
            column_right <= {16'd0, frame_seq};
            column_bad   <= 1'b1;
            if (flush)
              state <= IDLE;
            else
              state <= DROP;
          end else begin
            column_ctrl  <= CTRL_BODY;
            column_left  <= half ? queue[0][95:64] : queue[0][31:0];
            column_right <= half ? queue[0][127:96] : queue[0][63:32];
            half         <= !half;
            if (half) begin
              entries_left <= entries_left - 1'b1;
              if (entries_left == 9'd1)
                state <= FINISH;
            end
          end

        FINISH: begin
          column_ctrl  <= CTRL_END;
          column_right <= {16'd0, frame_seq};
          state        <= IDLE;
        end

        DROP:
          if (flush)
            state <= IDLE;
          else if (dequeue) begin
            entries_left <= entries_left - 1'b1;
            if (entries_left == 9'd1)
              state <= IDLE;
          end
      endcase
    end

  //--------------------------------------------------------------------------
  // CRC and output columns

  // The CRC step over a column is linear, so each next bit is the XOR of a
  // fixed set of state and data bits. Writing it as that matrix, and
  // restarting the state in the column before a frame instead of muxing a
  // seed into it, keeps the step to a plain XOR tree.
  function automatic logic [31:0] crc_step(input logic [31:0] seed, input logic [63:0] words);
    logic [31:0] value;
    value = seed;
    for (int i = 0; i < 64; i++)
      value = (value >> 1) ^ ((value[0] ^ words[i]) ? 32'hEDB8_8320 : 32'h0);
    return value;
  endfunction

  function automatic logic [95:0] crc_inputs(input logic [4:0] bit_index);
    logic [95:0] inputs;
    logic [31:0] column;
    for (int b = 0; b < 96; b++) begin
      column    = b < 32 ? crc_step(32'(1) << b, 64'd0) : crc_step(32'd0, 64'(1) << (b - 32));
      inputs[b] = column[bit_index];
    end
    return inputs;
  endfunction

  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [HALF_W-1:0] left_out;
  logic [HALF_W-1:0] right_out;
  logic        sent_push;
  logic [SENT_W-1:0] sent_entry;

  for (genvar j = 0; j < 32; j++) begin : g_crc
    localparam logic [95:0] INPUTS = crc_inputs(5'(j));
    assign crc_next[j] = ^({column_right, column_left, crc} & INPUTS);
  end

  always_ff @(posedge lvds_clk_l or negedge left_rst_n)
    if (!left_rst_n) begin
      crc        <= 32'hFFFF_FFFF;
      left_out   <= '0;
      right_out  <= '0;
      sent_push  <= 1'b0;
      sent_entry <= '0;
    end else begin
      if (column_ctrl == CTRL_START || column_ctrl == CTRL_BODY)
        crc <= crc_next;
      else
        crc <= 32'hFFFF_FFFF;

      // a bad frame ends with the CRC left uncomplemented
      if (column_ctrl == CTRL_END)
        left_out <= {column_ctrl, column_bad ? crc : ~crc};
      else
        left_out <= {column_ctrl, column_left};
      right_out <= {column_ctrl, column_right};

      sent_push  <= column_ctrl == CTRL_END && !column_bad;
      sent_entry <= {frame_pass, frame_seq};
    end

  assign link_left_data = left_out;

  //--------------------------------------------------------------------------
  // frames sent, back to core_clk

  /* verilator lint_off UNUSEDSIGNAL */
  logic              sent_full;
  logic [2:0]        sent_wr_level;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              sent_empty;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]        sent_rd_level;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              sent_pop;
  logic              sent_popped;
  logic [SENT_W-1:0] sent_head;

  wb_async_fifo #(.WIDTH(SENT_W), .DEPTH(4)) u_sent_fifo (
    .wr_clk(lvds_clk_l), .wr_arst_n(lvds_l_arst_n), .wr_en(sent_push), .wr_data(sent_entry),
    .full(sent_full), .wr_level(sent_wr_level),
    .rd_clk(core_clk), .rd_arst_n(core_arst_n), .rd_en(sent_pop), .rd_data(sent_head),
    .empty(sent_empty), .rd_level(sent_rd_level)
  );

  assign sent_pop = !sent_empty;

  always_ff @(posedge core_clk or negedge core_rst_n)
    if (!core_rst_n) begin
      sent_popped <= 1'b0;
      sent_valid  <= 1'b0;
      sent_pass   <= '0;
      sent_seq    <= '0;
    end else begin
      sent_popped <= sent_pop;
      sent_valid  <= sent_popped;
      if (sent_popped)
        {sent_pass, sent_seq} <= sent_head;
    end

  //--------------------------------------------------------------------------
  // right half

  /* verilator lint_off UNUSEDSIGNAL */
  logic              right_full;
  logic [3:0]        right_wr_level;
  /* verilator lint_on UNUSEDSIGNAL */
  logic              right_empty;
  logic [3:0]        right_rd_level;
  logic              right_running;
  logic              right_pop;
  logic              right_popped;
  logic [HALF_W-1:0] right_head;
  logic [HALF_W-1:0] right_lanes;

  wb_async_fifo #(.WIDTH(HALF_W), .DEPTH(8)) u_right_fifo (
    .wr_clk(lvds_clk_l), .wr_arst_n(lvds_l_arst_n), .wr_en(1'b1), .wr_data(right_out),
    .full(right_full), .wr_level(right_wr_level),
    .rd_clk(lvds_clk_r), .rd_arst_n(lvds_r_arst_n), .rd_en(right_pop), .rd_data(right_head),
    .empty(right_empty), .rd_level(right_rd_level)
  );

  // Both halves run at the same frequency, so once the FIFO holds half its
  // depth it is read every cycle. Running dry means a reset on either side,
  // and the read waits for the level again.
  assign right_pop = right_running && !right_empty;

  always_ff @(posedge lvds_clk_r or negedge right_rst_n)
    if (!right_rst_n) begin
      right_running <= 1'b0;
      right_popped  <= 1'b0;
      right_lanes   <= '0;
    end else begin
      if (!right_running)
        right_running <= right_rd_level >= 4'(RIGHT_START);
      else if (right_empty)
        right_running <= 1'b0;
      right_popped <= right_pop;
      right_lanes  <= right_popped ? right_head : '0;
    end

  assign link_right_data = right_lanes;

  //--------------------------------------------------------------------------
  // lane state for the core

  logic left_live;
  logic left_up;
  logic right_up;

  always_ff @(posedge lvds_clk_l or negedge left_rst_n)
    if (!left_rst_n)
      left_live <= 1'b0;
    else
      left_live <= 1'b1;

  wb_sync2 u_left_up_sync  (.clk(core_clk), .rst_n(core_rst_n), .d(left_live),     .q(left_up));
  wb_sync2 u_right_up_sync (.clk(core_clk), .rst_n(core_rst_n), .d(right_running), .q(right_up));

  assign lanes_up = left_up && right_up;

endmodule
