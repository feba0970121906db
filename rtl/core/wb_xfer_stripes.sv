// Transfer engine stripe buffers, stripe queue and completion window
//
// Eight 512-byte stripe buffers share one 1024 x 32 RAM. The engine fills a
// buffer for one transfer slot, queues it when the stripe is full or the
// transfer's data ends, and the queue sends the filled words of each buffer
// out in order, one a cycle. The crossbar pads a short stripe with zeros, so
// the lane is not held for the rest of it. The engine starts
// no new stripe while PARTIALS buffers are left part filled (partials_full),
// so the transfer being received keeps buffers to fill while its earlier
// stripes go out. Each stripe sent takes the next sequence number.
// Completions come back in any order and move a done mark past every stripe
// completed in sequence.
module wb_xfer_stripes
  import wb_pkg::*;
#(
  parameter int ID_W     = SLOT_W + 7,
  parameter int BUFFERS  = 8,
  parameter int PARTIALS = 4,
  parameter int BUFFER_W = $clog2(BUFFERS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  output logic                 ready,

  // fill side
  input  logic                 write_en,
  input  logic [BUFFER_W-1:0]  write_buffer,
  input  logic [6:0]           write_word,
  input  logic [31:0]          write_data,

  output logic                 free_any,
  output logic [BUFFER_W-1:0]  free_buffer,
  output logic                 partials_full,
  input  logic                 claim,
  input  logic [SLOT_W-1:0]    claim_slot,

  input  logic [SLOT_W-1:0]    lookup_slot,
  output logic                 partial_hit,
  output logic [BUFFER_W-1:0]  partial_buffer,

  input  logic                 push,
  input  logic [BUFFER_W-1:0]  push_buffer,
  input  logic [PAGE_W-1:0]    push_page,
  input  logic [2:0]           push_stripe,
  input  logic [7:0]           push_fill,

  // drop the partly filled buffers of one slot
  input  logic                 release_valid,
  input  logic [SLOT_W-1:0]    release_slot,

  // does any buffer still hold this slot
  input  logic [SLOT_W-1:0]    query_slot,
  output logic                 query_held,
  output logic                 query_queued,

  // stripe lane to the ingress crossbar
  output logic                 stripe_valid,
  input  logic                 stripe_ready,
  output logic [31:0]          stripe_data,
  output logic                 stripe_last,
  output logic [2:0]           stripe_channel,
  output logic [PAGE_W-1:0]    stripe_page,
  output logic [ID_W-1:0]      stripe_id,

  // completions
  input  logic                 done_valid,
  input  logic [6:0]           done_sequence,
  output logic [15:0]          next_sequence,
  output logic [15:0]          done_mark
);

  localparam logic [1:0] FREE = 2'd0, FILL = 2'd1, QUEUED = 2'd2;

  logic [1:0]        buffer_state [BUFFERS];
  logic [SLOT_W-1:0] buffer_slot  [BUFFERS];
  logic [PAGE_W-1:0] buffer_page  [BUFFERS];
  logic [2:0]        buffer_stripe[BUFFERS];
  logic [7:0]        buffer_fill  [BUFFERS];

  // queue of buffer numbers, oldest first
  logic [BUFFER_W-1:0] queue [BUFFERS];
  logic [BUFFER_W:0]   queue_head, queue_tail;
  logic [BUFFER_W-1:0] head_buffer;
  logic                queue_empty;

  assign head_buffer = queue[queue_head[BUFFER_W-1:0]];
  assign queue_empty = queue_head == queue_tail;

  // buffer search
  logic [BUFFER_W:0] partial_count;
  always_comb begin
    free_any       = 1'b0;
    free_buffer    = '0;
    partial_count  = '0;
    partial_hit    = 1'b0;
    partial_buffer = '0;
    query_held     = 1'b0;
    query_queued   = 1'b0;
    for (int b = BUFFERS - 1; b >= 0; b--) begin
      if (buffer_state[b] == FREE) begin
        free_any    = 1'b1;
        free_buffer = BUFFER_W'(b);
      end
      if (buffer_state[b] == FILL)
        partial_count = partial_count + 1'b1;
      if (buffer_state[b] == FILL && buffer_slot[b] == lookup_slot) begin
        partial_hit    = 1'b1;
        partial_buffer = BUFFER_W'(b);
      end
      if (buffer_state[b] != FREE && buffer_slot[b] == query_slot)
        query_held = 1'b1;
      if (buffer_state[b] == QUEUED && buffer_slot[b] == query_slot)
        query_queued = 1'b1;
    end
    partials_full = partial_count >= (BUFFER_W + 1)'(PARTIALS);
  end

  // lane read pipeline
  logic [7:0]  read_word;
  logic        sending;
  logic        issue, issued, issued_last;
  logic [31:0] ram_data;
  logic [31:0] out_data [2];
  logic        out_last [2];
  logic [1:0]  out_count;
  logic        out_head;
  logic        window_open;
  logic        finish;
  logic [15:0] sequence_number;
  logic [15:0] mark;

  assign window_open = 7'(sequence_number[6:0] - mark[6:0]) < 7'd64;
  assign issue = !queue_empty && read_word < buffer_fill[head_buffer] && (sending || window_open)
                 && 3'(out_count) + 3'(issued) < 3'd2 + 3'(stripe_valid && stripe_ready);

  wb_sram_sdp #(.WIDTH(32), .DEPTH(BUFFERS * 128)) buffers (
    .clk     (clk),
    .wr_en   (write_en),
    .wr_addr ({write_buffer, write_word}),
    .wr_data (write_data),
    .rd_en   (issue),
    .rd_addr ({head_buffer, read_word[6:0]}),
    .rd_data (ram_data)
  );

  assign stripe_valid   = out_count != 2'd0;
  assign stripe_data    = out_data[out_head];
  assign stripe_last    = out_last[out_head];
  assign stripe_channel = buffer_stripe[head_buffer] + buffer_page[head_buffer][2:0];
  assign stripe_page    = buffer_page[head_buffer];
  assign stripe_id      = {buffer_slot[head_buffer], sequence_number[6:0]};
  assign finish         = stripe_valid && stripe_ready && stripe_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_word   <= '0;
      sending     <= 1'b0;
      issued      <= 1'b0;
      issued_last <= 1'b0;
      out_count   <= '0;
      out_head    <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        out_data[i] <= '0;
        out_last[i] <= 1'b0;
      end
    end else begin
      issued      <= issue;
      issued_last <= read_word + 8'd1 == buffer_fill[head_buffer];
      if (issue) begin
        read_word <= read_word + 8'd1;
        sending   <= 1'b1;
      end
      if (finish) begin
        read_word <= '0;
        sending   <= 1'b0;
      end

      // two-word output buffer behind the RAM
      if (issued) begin
        out_data[out_head ^ out_count[0]] <= ram_data;
        out_last[out_head ^ out_count[0]] <= issued_last;
      end
      out_count <= out_count + 2'(issued) - 2'(stripe_valid && stripe_ready);
      if (stripe_valid && stripe_ready)
        out_head <= !out_head;
    end

  // buffer states and queue
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      for (int b = 0; b < BUFFERS; b++) begin
        buffer_state[b]  <= FREE;
        buffer_slot[b]   <= '0;
        buffer_page[b]   <= '0;
        buffer_stripe[b] <= '0;
        buffer_fill[b]   <= '0;
        queue[b]         <= '0;
      end
    end else begin
      // a release in the same cycle as a claim for that slot wins
      if (claim && !(release_valid && release_slot == claim_slot)) begin
        buffer_state[free_buffer] <= FILL;
        buffer_slot[free_buffer]  <= claim_slot;
      end

      if (push) begin
        buffer_state[push_buffer]  <= QUEUED;
        buffer_page[push_buffer]   <= push_page;
        buffer_stripe[push_buffer] <= push_stripe;
        buffer_fill[push_buffer]   <= push_fill;
        queue[queue_tail[BUFFER_W-1:0]] <= push_buffer;
        queue_tail                      <= queue_tail + 1'b1;
      end

      for (int b = 0; b < BUFFERS; b++)
        if (buffer_state[b] == FILL && !(push && push_buffer == BUFFER_W'(b))
            && release_valid && buffer_slot[b] == release_slot)
          buffer_state[b] <= FREE;

      if (finish) begin
        buffer_state[head_buffer] <= FREE;
        queue_head <= queue_head + 1'b1;
      end
    end

  // Completion window. Each entry holds bit 7 of the sequence number last
  // completed there, so the mark passes an entry when that bit matches its
  // own and nothing needs clearing. The entries are written with ones after
  // reset, which takes 128 cycles.
  logic       done_phase [128];
  logic       done_write, done_bit;
  logic [6:0] done_index;
  logic       filling;
  logic [7:0] fill_index;

  assign ready = !filling;

  always_comb begin
    done_write = 1'b1;
    done_index = fill_index[6:0];
    done_bit   = 1'b1;
    if (!filling) begin
      done_write = done_valid;
      done_index = done_sequence;
      done_bit   = mark[7] ^ (done_sequence < mark[6:0]);
    end
  end

  always_ff @(posedge clk)
    if (done_write)
      done_phase[done_index] <= done_bit;

  assign next_sequence = sequence_number;
  assign done_mark     = mark;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      filling         <= 1'b1;
      fill_index      <= '0;
      sequence_number <= '0;
      mark            <= '0;
    end else begin
      if (filling) begin
        fill_index <= fill_index + 8'd1;
        if (fill_index == 8'd127)
          filling <= 1'b0;
      end
      if (finish)
        sequence_number <= sequence_number + 16'd1;
      if (!filling && mark != sequence_number && done_phase[mark[6:0]] == mark[7])
        mark <= mark + 16'd1;
    end

endmodule
