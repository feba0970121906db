// Frame FIFO between two clocks
//
// A gray-coded asynchronous FIFO whose write side publishes words a frame at a
// time. Words written since the last commit stay invisible to the read side
// until wr_commit, and wr_discard drops them again, so the reader only ever sees
// whole accepted frames. Because a commit moves the write pointer by a whole
// frame, it cannot cross as a gray code; it crosses by a toggle handshake that
// carries the latest commit point. The read side is first-word-fall-through
// with a three-word output buffer behind the RAM. Both resets come from
// wb_mac_reset_pair, so each side is held while the other is in reset.
module wb_mac_fifo #(
  parameter int WIDTH     = 35,
  parameter int DEPTH     = 1024,   // power of two
  parameter bit FULL_RATE = 1'b1    // one word a cycle on the read side, else one in two
) (
  // write side, wr_clk
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  input  logic             wr_commit,
  input  logic             wr_discard,
  output logic             wr_full,

  // read side, rd_clk
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR_W = $clog2(DEPTH);

  function automatic logic [ADDR_W:0] to_gray(input logic [ADDR_W:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_W:0] from_gray(input logic [ADDR_W:0] gray);
    logic [ADDR_W:0] value;
    value[ADDR_W] = gray[ADDR_W];
    for (int bit_index = ADDR_W - 1; bit_index >= 0; bit_index--)
      value[bit_index] = value[bit_index+1] ^ gray[bit_index];
    return value;
  endfunction

  // write side
  logic [ADDR_W:0] wr_ptr;
  logic [ADDR_W:0] wr_ptr_next;
  logic [ADDR_W:0] commit_ptr;
  logic [ADDR_W:0] rd_gray;
  logic [ADDR_W:0] rd_gray_wr;
  logic [ADDR_W:0] rd_ptr_wr;
  logic [ADDR_W:0] write_at;
  logic            write;

  wb_sync2 #(.WIDTH(ADDR_W + 1)) rd_ptr_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_wr)
  );

  // A discard in the same cycle as a write starts the new frame at the commit
  // point. Full is registered and raised one word early, which keeps the
  // pointer compare out of the write path and costs one word of depth.
  logic [ADDR_W:0] used;

  assign write_at    = wr_discard ? commit_ptr : wr_ptr;
  assign write       = wr_en && !wr_full;
  assign wr_ptr_next = write ? write_at + 1'b1 : write_at;
  assign used        = wr_ptr - rd_ptr_wr;

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      wr_ptr     <= '0;
      commit_ptr <= '0;
      rd_ptr_wr  <= '0;
      wr_full    <= 1'b1;
    end else begin
      rd_ptr_wr <= from_gray(rd_gray_wr);
      wr_full   <= used[ADDR_W] || &used[ADDR_W-1:0];
      wr_ptr    <= wr_ptr_next;
      if (wr_commit)
        commit_ptr <= wr_ptr_next;
    end

  // commit point handshake: the value is set one cycle before the toggle and
  // then holds until the read side has answered
  logic [ADDR_W:0] publish_value;
  logic            publish_due;
  logic            publish_pending;
  logic            publish_toggle;
  logic            publish_answer;
  logic            publish_seen;

  wb_sync2 publish_answer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (publish_seen),
    .q     (publish_answer)
  );

  always_ff @(posedge wr_clk or negedge wr_rst_n)
    if (!wr_rst_n) begin
      publish_value   <= '0;
      publish_due     <= 1'b0;
      publish_pending <= 1'b0;
      publish_toggle  <= 1'b0;
    end else begin
      if (wr_commit)
        publish_due <= 1'b1;
      if (publish_pending) begin
        publish_toggle  <= !publish_toggle;
        publish_pending <= 1'b0;
      end else if (publish_answer == publish_toggle && publish_due) begin
        publish_value   <= commit_ptr;
        publish_pending <= 1'b1;
        publish_due     <= wr_commit;
      end
    end

  // storage
  logic             fetch;
  logic [ADDR_W:0]  rd_ptr;
  logic [WIDTH-1:0] ram_data;

  wb_sram_sdp_2clk #(.WIDTH(WIDTH), .DEPTH(DEPTH)) ram (
    .wr_clk  (wr_clk),
    .wr_en   (write),
    .wr_addr (write_at[ADDR_W-1:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (fetch),
    .rd_addr (rd_ptr[ADDR_W-1:0]),
    .rd_data (ram_data)
  );

  // Read side. RAM data is registered once before any logic, because a block
  // RAM's own output delay leaves almost nothing of a 167 MHz cycle.
  logic [ADDR_W:0]  publish_value_rd;
  logic             publish_toggle_rd;
  logic             publish_toggle_late;
  logic [ADDR_W:0]  commit_ptr_rd;
  logic             empty;
  logic [1:0]       in_flight;
  logic [WIDTH-1:0] landing;
  logic [1:0]       held;
  logic [WIDTH-1:0] buffer [3];
  logic             pop;
  logic [1:0]       kept;

  wb_sync2 publish_toggle_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (publish_toggle),
    .q     (publish_toggle_rd)
  );

  wb_sync2 #(.WIDTH(ADDR_W + 1)) publish_value_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (publish_value),
    .q     (publish_value_rd)
  );

  assign empty    = rd_ptr == commit_ptr_rd;
  assign rd_valid = held != 2'd0;
  assign rd_data  = buffer[0];
  assign pop      = rd_valid && rd_ready;
  assign kept     = held - 2'(pop);

  if (FULL_RATE) begin : g_full_rate
    assign fetch = !empty && 3'(kept) + 3'(in_flight[0]) + 3'(in_flight[1]) <= 3'd2;
  end else begin : g_part_rate
    assign fetch = !empty && 3'(held) + 3'(in_flight[0]) + 3'(in_flight[1]) <= 3'd1;
  end

  // The toggle is taken one stage after its synchronizer, so that when the
  // write side drops into reset the read side's own reset always gets here
  // first (see wb_mac_reset_pair).
  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      publish_toggle_late <= 1'b0;
      publish_seen        <= 1'b0;
      commit_ptr_rd       <= '0;
    end else begin
      publish_toggle_late <= publish_toggle_rd;
      if (publish_toggle_late != publish_seen) begin
        publish_seen  <= publish_toggle_late;
        commit_ptr_rd <= publish_value_rd;
      end
    end

  always_ff @(posedge rd_clk or negedge rd_rst_n)
    if (!rd_rst_n) begin
      rd_ptr        <= '0;
      rd_gray       <= '0;
      in_flight     <= '0;
      landing       <= '0;
      held          <= 2'd0;
      buffer[0]     <= '0;
      buffer[1]     <= '0;
      buffer[2]     <= '0;
    end else begin
      if (fetch) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= to_gray(rd_ptr + 1'b1);
      end
      in_flight <= {in_flight[0], fetch};
      landing   <= ram_data;
      held      <= kept + 2'(in_flight[1]);

      // output buffer, head in entry 0
      if (pop) begin
        buffer[0] <= buffer[1];
        buffer[1] <= buffer[2];
      end
      if (in_flight[1])
        buffer[kept] <= landing;
    end

endmodule
