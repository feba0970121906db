// Drain scheduler
//
// Pops committed pages round-robin from the four drain queues and hands them
// to the link sender, which gives each frame its sequence number, whether it
// is a new page or a replay. For every frame we issue the reads of its filled
// stripes to their channels, up to four frames ahead, and then gather the
// body in link order (word w of stripe s is body word w * fill + s), four
// words a cycle into the framer's FIFO, followed by the frame's descriptor.
// If a channel drops reads we still owe, or the framer's FIFOs are reset, we
// drop every frame in flight, throw away the read data still due, and start
// again from the sender's next frame.
module wb_drain
  import wb_pkg::*;
(
  input  logic                       clk,
  input  logic                       arst_n,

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

  // committed page for the sender: {length, last, index, host tag, owner tag, page}
  output logic                       fresh_valid,
  output logic [53:0]                fresh_record,
  input  logic                       fresh_take,

  // frames from the sender
  input  logic                       frame_valid,
  input  logic [SEQ_W-1:0]           frame_seq,
  input  logic [3:0]                 frame_pass,
  input  logic [53:0]                frame_record,
  output logic                       frame_take,
  input  logic [SEQ_W-1:0]           window_oldest,
  input  logic [6:0]                 window_held,
  input  logic                       epoch,

  // channel reads
  output logic [CHANNELS-1:0]        rd_cmd_valid,
  input  logic [CHANNELS-1:0]        rd_cmd_ready,
  output logic [CHANNELS*PAGE_W-1:0] rd_cmd_page,
  input  logic [CHANNELS-1:0]        rd_valid,
  output logic [CHANNELS-1:0]        rd_ready,
  input  logic [CHANNELS*32-1:0]     rd_data,
  input  logic [CHANNELS-1:0]        rd_last,
  input  logic [CHANNELS-1:0]        channel_down,

  // framer FIFOs
  input  logic                       tx_ready,
  output logic                       data_valid,
  output logic [127:0]               data,
  input  logic                       data_full,
  output logic                       desc_valid,
  output logic                       desc_discard,
  output logic [8:0]                 desc_entries,
  output logic [3:0]                 desc_pass,
  output logic [31:0]                desc_header0,
  output logic [31:0]                desc_header1,
  input  logic                       desc_full,

  output logic                       restarted,
  output logic [15:0]                restarts
);

  localparam int QUEUE = 3;
  localparam int WORDS = 4;

  typedef struct packed {
    logic [3:0]        pass;
    logic [PAGE_W-1:0] page;
    logic [3:0]        fill;
    logic [31:0]       header0;
    logic [31:0]       header1;
  } frame_t;

  // stripe of slot k in the first entry of a frame, and the next entry's
  function automatic logic [2:0] first_stripe(input logic [1:0] slot, input logic [3:0] fill);
    logic [3:0] stripe;
    stripe = {2'b00, slot};
    for (int i = 0; i < 4; i++)
      if (stripe >= fill)
        stripe = stripe - fill;
    return stripe[2:0];
  endfunction

  function automatic logic [2:0] next_stripe(input logic [2:0] stripe, input logic [3:0] fill);
    logic [3:0] sum;
    sum = {1'b0, stripe} + 4'd4;
    for (int i = 0; i < 4; i++)
      if (sum >= fill)
        sum = sum - fill;
    return sum[2:0];
  endfunction

  function automatic logic [CHANNELS-1:0] stripe_channels(input logic [3:0] fill, input logic [2:0] first);
    logic [2*CHANNELS-1:0] spread;
    spread = {{CHANNELS{1'b0}}, 8'(9'(1 << fill) - 9'd1)} << first;
    return spread[CHANNELS-1:0] | spread[2*CHANNELS-1:CHANNELS];
  endfunction

  logic rst_n;

  wb_reset_sync u_reset (.clk(clk), .arst_n(arst_n), .rst_n(rst_n));

  typedef enum logic [1:0] {RUN, FLUSH, DISCARD} mode_t;

  mode_t mode;
  logic  restart;

  //--------------------------------------------------------------------------
  // committed pages, round-robin over the ports

  logic [1:0] next_port;
  logic       pop_pending;
  logic [1:0] chosen;
  logic       any_ready;

  always_comb begin
    chosen    = next_port;
    any_ready = 1'b0;
    for (int i = PORTS - 1; i >= 0; i--)
      if (drain_nonempty[2'(next_port + 2'(i))]) begin
        chosen    = 2'(next_port + 2'(i));
        any_ready = 1'b1;
      end
  end

  // The page map leaves reset on its own synchronizer, so no pop goes out
  // until we are out of reset too, and only the answer to our pop is taken.
  logic live;

  assign drain_pop  = live && !fresh_valid && !pop_pending && any_ready;
  assign drain_port = chosen;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      live         <= 1'b0;
      next_port    <= '0;
      pop_pending  <= 1'b0;
      fresh_valid  <= 1'b0;
      fresh_record <= '0;
    end else begin
      live <= 1'b1;
      if (drain_pop) begin
        next_port   <= chosen + 1'b1;
        pop_pending <= 1'b1;
      end
      if (drain_valid && pop_pending) begin
        pop_pending  <= 1'b0;
        fresh_valid  <= 1'b1;
        fresh_record <= {drain_length, drain_last, drain_page_index, drain_host_tag, drain_tag, drain_page};
      end else if (fresh_take)
        fresh_valid <= 1'b0;
    end

  //--------------------------------------------------------------------------
  // read issue, one frame at a time

  logic [PAGE_W-1:0] frame_page;
  logic [TAG_W-1:0]  frame_tag;
  logic [7:0]        frame_host_tag;
  logic [4:0]        frame_index;
  logic              frame_last;
  logic [12:0]       frame_length;
  logic [3:0]        frame_fill;

  assign {frame_length, frame_last, frame_index, frame_host_tag, frame_tag, frame_page} = frame_record;
  assign frame_fill = 4'((frame_length + 13'd511) >> 9);

  logic                issue_valid;
  frame_t              issue;
  logic [CHANNELS-1:0] issue_mask;
  logic [CHANNELS-1:0] issue_left;
  logic                issue_done;
  frame_t              queue [QUEUE];
  logic [1:0]          queue_count;
  logic [1:0]          queue_write;
  logic [1:0]          queue_read;
  logic                queue_pop;
  logic [2:0]          outstanding [CHANNELS];

  assign frame_take   = mode == RUN && !restart && tx_ready && frame_valid && !issue_valid;
  assign rd_cmd_valid = (issue_valid && mode == RUN && !restart) ? issue_mask : '0;
  assign rd_cmd_page  = {CHANNELS{issue.page}};
  assign issue_left   = issue_mask & ~rd_cmd_ready;
  assign issue_done   = issue_valid && mode == RUN && !restart && issue_left == '0
                        && (queue_count < 2'(QUEUE) || queue_pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue       <= '0;
      issue_mask  <= '0;
    end else if (restart) begin
      issue_valid <= 1'b0;
      issue_mask  <= '0;
    end else if (frame_take) begin
      issue_valid    <= 1'b1;
      issue.pass     <= frame_pass;
      issue.page     <= frame_page;
      issue.fill     <= frame_fill;
      issue.header0  <= {2'b00, frame_tag, epoch, frame_seq};
      issue.header1  <= {5'd0, frame_length, frame_last, frame_index, frame_host_tag};
      issue_mask     <= stripe_channels(frame_fill, frame_page[2:0]);
    end else if (issue_valid) begin
      issue_mask <= issue_left;
      if (issue_done)
        issue_valid <= 1'b0;
    end

  // frames whose reads are all issued, oldest first, in a ring
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read  <= '0;
    end else if (restart) begin
      queue_count <= '0;
      queue_write <= '0;
      queue_read  <= '0;
    end else begin
      if (issue_done)
        queue_write <= queue_write == 2'(QUEUE - 1) ? 2'd0 : queue_write + 1'b1;
      if (queue_pop)
        queue_read <= queue_read == 2'(QUEUE - 1) ? 2'd0 : queue_read + 1'b1;
      queue_count <= queue_count + 2'(issue_done) - 2'(queue_pop);
    end

  always_ff @(posedge clk)
    if (issue_done)
      queue[queue_write] <= issue;

  //--------------------------------------------------------------------------
  // gather: four body words an entry, each slot from its stripe's channel

  logic                gather_loaded;
  logic [8:0]          entries_left;
  logic [8:0]          entries_pushed;
  logic [2:0]          slot_stripe  [WORDS];
  logic [2:0]          slot_channel [WORDS];
  logic [31:0]         slot_word    [WORDS];
  logic [WORDS-1:0]    filled;
  logic [WORDS-1:0]    take;
  logic [31:0]         take_word    [WORDS];
  logic                entry_complete;
  logic                gather_room;
  logic                out_valid;
  logic                out_last;
  logic                out_push;
  logic                desc_hold;
  logic                desc_push;
  logic [SEQ_W-1:0]    desc_seq;
  logic                gather_start;

  frame_t      head;
  logic [3:0]  gather_fill;
  logic [2:0]  gather_first;
  logic [1:0]  head_index;
  logic        gather_ending;

  // The next frame starts in the cycle that completes the last entry of the
  // current one, so frames of 1 to 3 stripes keep their channels busy.
  // Its header waits in the closing registers for the descriptor.
  assign gather_ending = entry_complete && entries_left == 9'd1;
  assign head_index    = !gather_loaded ? queue_read : queue_read == 2'(QUEUE - 1) ? 2'd0 : queue_read + 1'b1;
  assign head          = queue[head_index];
  assign gather_start  = mode == RUN && !restart && (!gather_loaded || gather_ending)
                         && queue_count > 2'(gather_loaded);

  // A held descriptor keeps the next frame's entries back, so a descriptor
  // is never overwritten and a restart finds only the current frame's
  // entries in the FIFO.
  assign out_push     = out_valid && !data_full && !restart && (!desc_hold || !desc_full);
  assign gather_room  = !out_valid || out_push;

  // A slot waits while an earlier slot of the same stripe is empty, that is
  // one a multiple of the fill before it, so a channel gives at most one
  // word a cycle. same_stripe[d] says whether slots d apart share a stripe.
  logic [WORDS-1:0] same_stripe;

  always_comb begin
    same_stripe    = '0;
    same_stripe[1] = gather_fill == 4'd1;
    same_stripe[2] = gather_fill == 4'd1 || gather_fill == 4'd2;
    same_stripe[3] = gather_fill == 4'd1 || gather_fill == 4'd3;
  end

  always_comb
    for (int k = 0; k < WORDS; k++) begin
      take[k] = mode == RUN && !restart && gather_loaded && gather_room && !filled[k]
                && rd_valid[slot_channel[k]];
      for (int j = 0; j < WORDS - 1; j++)
        if (j < k && !filled[j] && same_stripe[k - j])
          take[k] = 1'b0;
      take_word[k] = rd_data[slot_channel[k]*32 +: 32];
    end

  assign entry_complete = gather_loaded && (filled | take) == '1;

  always_comb begin
    rd_ready = '0;
    if (mode == DISCARD) begin
      for (int c = 0; c < CHANNELS; c++)
        rd_ready[c] = outstanding[c] != '0;
    end else
      for (int k = 0; k < WORDS; k++)
        if (take[k])
          rd_ready[slot_channel[k]] = 1'b1;
  end

  assign queue_pop = entry_complete && entries_left == 9'd1;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      gather_loaded  <= 1'b0;
      entries_left   <= '0;
      filled         <= '0;
      out_valid      <= 1'b0;
      out_last       <= 1'b0;
      data           <= '0;
      for (int k = 0; k < WORDS; k++) begin
        slot_stripe[k]  <= '0;
        slot_channel[k] <= '0;
        slot_word[k]    <= '0;
      end
    end else if (restart) begin
      gather_loaded <= 1'b0;
      filled        <= '0;
      out_valid     <= 1'b0;
    end else begin
      if (out_push)
        out_valid <= 1'b0;

      if (entry_complete) begin
        out_valid    <= 1'b1;
        out_last     <= entries_left == 9'd1;
        data         <= {take[3] ? take_word[3] : slot_word[3], take[2] ? take_word[2] : slot_word[2],
                         take[1] ? take_word[1] : slot_word[1], take[0] ? take_word[0] : slot_word[0]};
        filled       <= '0;
        entries_left <= entries_left - 1'b1;
        if (entries_left == 9'd1)
          gather_loaded <= 1'b0;
        for (int k = 0; k < WORDS; k++) begin
          slot_stripe[k]  <= next_stripe(slot_stripe[k], gather_fill);
          slot_channel[k] <= next_stripe(slot_stripe[k], gather_fill) + gather_first;
        end
      end else if (!gather_start) begin
        filled <= filled | take;
        for (int k = 0; k < WORDS; k++)
          if (take[k])
            slot_word[k] <= take_word[k];
      end

      if (gather_start) begin
        gather_loaded <= 1'b1;
        entries_left  <= {head.fill, 5'd0};
        filled        <= '0;
        for (int k = 0; k < WORDS; k++) begin
          slot_stripe[k]  <= first_stripe(2'(k), head.fill);
          slot_channel[k] <= first_stripe(2'(k), head.fill) + head.page[2:0];
        end
      end
    end

  assign data_valid = out_valid && !restart && (!desc_hold || !desc_full);

  //--------------------------------------------------------------------------
  // descriptors, once the last entry of a frame is in the FIFO

  logic [SEQ_W-1:0] gather_seq;
  logic [3:0]       gather_pass;
  logic [31:0]      gather_header0;
  logic [31:0]      gather_header1;
  logic [SEQ_W-1:0] closing_seq;
  logic [3:0]       closing_pass;
  logic [31:0]      closing_header0;
  logic [31:0]      closing_header1;

  always_ff @(posedge clk)
    if (gather_ending) begin
      closing_seq     <= gather_seq;
      closing_pass    <= gather_pass;
      closing_header0 <= gather_header0;
      closing_header1 <= gather_header1;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      gather_seq     <= '0;
      gather_pass    <= '0;
      gather_header0 <= '0;
      gather_header1 <= '0;
      gather_fill    <= 4'd1;
      gather_first   <= '0;
    end else if (gather_start) begin
      gather_fill    <= head.fill;
      gather_first   <= head.page[2:0];
      gather_seq     <= head.header0[15:0];
      gather_pass    <= head.pass;
      gather_header0 <= head.header0;
      gather_header1 <= head.header1;
    end

  // A frame whose page was completed while we read it is sent as a discard,
  // because its page may already hold new data.
  logic [SEQ_W-1:0] desc_distance;

  assign desc_distance = desc_seq - window_oldest;
  assign desc_valid    = desc_hold && !desc_full;
  assign desc_push     = desc_valid;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      desc_hold      <= 1'b0;
      desc_discard   <= 1'b0;
      desc_entries   <= '0;
      desc_pass      <= '0;
      desc_header0   <= '0;
      desc_header1   <= '0;
      desc_seq       <= '0;
      entries_pushed <= '0;
    end else if (!tx_ready) begin
      desc_hold      <= 1'b0;
      entries_pushed <= '0;
    end else begin
      if (desc_push)
        desc_hold <= 1'b0;

      if (restart) begin
        entries_pushed <= '0;
        if (entries_pushed != '0) begin
          desc_hold    <= 1'b1;
          desc_discard <= 1'b1;
          desc_entries <= entries_pushed;
        end
      end else if (out_push) begin
        entries_pushed <= out_last ? '0 : entries_pushed + 1'b1;
        if (out_last) begin
          desc_hold    <= 1'b1;
          desc_discard <= !(closing_seq - window_oldest < SEQ_W'(window_held));
          desc_entries <= entries_pushed + 1'b1;
          desc_pass    <= closing_pass;
          desc_header0 <= closing_header0;
          desc_header1 <= closing_header1;
          desc_seq     <= closing_seq;
        end
      end else if (desc_hold && !desc_push && !(desc_distance < SEQ_W'(window_held)))
        desc_discard <= 1'b1;
    end

  //--------------------------------------------------------------------------
  // restart after lost reads or a FIFO reset

  // A channel's down rises asynchronously, so we see it two cycles late. No
  // word or command moves on a channel while it is down, so its count is
  // still the one to judge when the synchronized copy rises, and it is
  // cleared only then.
  logic [CHANNELS-1:0] down;
  logic [CHANNELS-1:0] down_previous;
  logic [CHANNELS-1:0] lost;
  logic                settled;

  wb_sync2 #(.WIDTH(CHANNELS), .RESET_VALUE({CHANNELS{1'b1}})) u_down_sync (
    .clk(clk), .rst_n(rst_n), .d(channel_down), .q(down)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      down_previous <= '1;
    else
      down_previous <= down;

  always_comb begin
    settled = 1'b1;
    for (int c = 0; c < CHANNELS; c++) begin
      lost[c] = down[c] && !down_previous[c] && outstanding[c] != '0;
      if (outstanding[c] != '0 && !down[c])
        settled = 1'b0;
    end
  end

  assign restart   = mode == RUN && (lost != '0 || !tx_ready);
  assign restarted = restart;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      mode     <= DISCARD;
      restarts <= '0;
    end else
      case (mode)
        RUN:
          if (restart) begin
            mode     <= FLUSH;
            restarts <= restarts + 1'b1;
          end
        // one cycle for the discard descriptor to be queued
        FLUSH:
          mode <= DISCARD;
        DISCARD:
          if (settled && tx_ready && !desc_hold)
            mode <= RUN;
        default:
          mode <= RUN;
      endcase

  // stripes owed per channel
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++)
        outstanding[c] <= '0;
    end else
      for (int c = 0; c < CHANNELS; c++)
        outstanding[c] <= (down[c] && !down_previous[c] ? 3'd0 : outstanding[c]) + 3'(rd_cmd_valid[c] && rd_cmd_ready[c])
                          - 3'(rd_valid[c] && rd_ready[c] && rd_last[c]);

endmodule
