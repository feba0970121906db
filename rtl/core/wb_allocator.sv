// Banked free-list allocator
//
// Eight banks of free page numbers in SECDED-protected RAM take up to four
// allocates and two releases every cycle with no stall, and banks are chosen
// by the rotation rules of the allocator contract. Each bank keeps its head,
// second and fetched pages in registers in front of the RAM and its read word,
// and reads ahead so that the head is valid whenever the bank holds a page,
// even when the bank is popped every cycle.
module wb_allocator
  import wb_pkg::*;
#(
  parameter int NPAGES = PAGES     // power of two, at least 16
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

  localparam int DEPTH   = NPAGES / BANKS;
  localparam int ADDR_W  = $clog2(DEPTH);
  localparam int CHECK_W = 6;
  localparam int WORD_W  = PAGE_W + CHECK_W;
  localparam int COUNT_W = 12;

  // bank state
  logic [COUNT_W-1:0] count        [BANKS];
  logic [BANKS-1:0]   head_valid;
  logic [BANKS-1:0]   second_valid;
  logic [BANKS-1:0]   fetched_valid;
  logic [BANKS-1:0]   fetched_bad;
  logic [BANKS-1:0]   read_valid;
  logic [PAGE_W-1:0]  head         [BANKS];
  logic [PAGE_W-1:0]  second       [BANKS];
  logic [PAGE_W-1:0]  fetched      [BANKS];
  logic [ADDR_W:0]    write_ptr    [BANKS];
  logic [ADDR_W:0]    read_ptr     [BANKS];

  // initial fill
  logic              filling;
  logic [ADDR_W-1:0] fill_index;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      filling    <= 1'b1;
      fill_index <= '0;
      ready      <= 1'b0;
    end else if (filling) begin
      fill_index <= fill_index + 1'b1;
      if (fill_index == ADDR_W'(DEPTH - 1)) begin
        filling <= 1'b0;
        ready   <= 1'b1;
      end
    end

  // allocate selection
  logic [ALLOCS-1:0]  request;
  logic [2:0]         request_count;
  logic [BANKS-1:0]   eligible;
  logic [3:0]         eligible_count;
  logic [2:0]         granted_count;
  logic [2:0]         distance      [BANKS];
  logic [2:0]         rank          [BANKS];
  logic [BANKS-1:0]   pop;
  logic [BANKS-1:0]   last_pop;
  logic [2:0]         alloc_ptr_next;

  assign eligible = head_valid;

  always_comb begin
    request = alloc_req & {ALLOCS{ready}};
    request_count = '0;
    for (int p = 0; p < ALLOCS; p++)
      request_count += 3'(request[p]);

    eligible_count = '0;
    for (int b = 0; b < BANKS; b++)
      eligible_count += 4'(eligible[b]);
    granted_count = 4'(request_count) < eligible_count ? request_count : 3'(eligible_count);

    for (int b = 0; b < BANKS; b++) begin
      distance[b] = 3'(b) - alloc_ptr;
      rank[b] = '0;
      for (int k = 1; k < BANKS; k++)
        if (k <= int'(distance[b]))
          rank[b] += 3'(eligible[(b + BANKS - k) % BANKS]);
      pop[b] = eligible[b] && rank[b] < request_count;
      last_pop[b] = pop[b] && (4'(rank[b]) + 4'd1 == 4'(request_count) ||
                               4'(rank[b]) + 4'd1 == eligible_count);
    end

    alloc_ptr_next = alloc_ptr;
    for (int b = 0; b < BANKS; b++)
      if (last_pop[b])
        alloc_ptr_next = 3'(b + 1);
  end

  // grants by port order
  logic [2:0]         port_rank  [ALLOCS];
  logic [ALLOCS-1:0]  grant;
  logic [PAGE_W-1:0]  grant_page [ALLOCS];

  always_comb
    for (int p = 0; p < ALLOCS; p++) begin
      port_rank[p] = '0;
      for (int q = 0; q < ALLOCS; q++)
        if (q < p)
          port_rank[p] += 3'(request[q]);
      grant[p] = request[p] && 4'(port_rank[p]) < eligible_count;
      grant_page[p] = '0;
      for (int b = 0; b < BANKS; b++)
        if (eligible[b] && rank[b] == port_rank[p])
          grant_page[p] |= head[b];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      alloc_ok   <= '0;
      alloc_page <= '0;
      alloc_ptr  <= '0;
    end else begin
      alloc_ok  <= grant;
      for (int p = 0; p < ALLOCS; p++)
        alloc_page[p*PAGE_W +: PAGE_W] <= grant_page[p];
      alloc_ptr <= alloc_ptr_next;
    end

  // releases round the banks
  logic [RELEASES-1:0] release_taken;
  logic [2:0]          release_bank [RELEASES];
  logic [2:0]          release_ptr_next;
  logic [PAGE_W-1:0]   released     [RELEASES];

  for (genvar r = 0; r < RELEASES; r++) begin : g_release
    assign released[r] = release_page[r*PAGE_W +: PAGE_W];
  end

  always_comb begin
    release_taken = release_valid & {RELEASES{ready}};
    release_ptr_next = release_ptr;
    for (int r = 0; r < RELEASES; r++) begin
      release_bank[r] = release_ptr_next;
      release_ptr_next += 3'(release_taken[r]);
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      release_ptr <= '0;
    else
      release_ptr <= release_ptr_next;

  // pushes, one per bank at most
  logic [PAGE_W-1:0]   fill_page    [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_fill
    assign fill_page[b] = PAGE_W'({fill_index, 3'(b)});
  end

  logic [BANKS-1:0]    push;
  logic [PAGE_W-1:0]   push_page    [BANKS];
  logic [RELEASES-1:0] release_here [BANKS];

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < RELEASES; r++)
        release_here[b][r] = release_taken[r] && release_bank[r] == 3'(b);
      push[b] = filling || |release_here[b];
      if (filling)
        push_page[b] = fill_page[b];
      else if (release_here[b] == 2'b10)
        push_page[b] = released[1];
      else
        push_page[b] = released[0];
    end

  // error injection
  // A bank holding four or more pages at the start of the cycle keeps at
  // least one of them in RAM or its read word, so a release into it is
  // written to RAM whatever this cycle's pop does.
  logic                inject_armed;
  logic                inject_double;
  logic                inject_now;
  logic                inject_double_now;
  logic [BANKS-1:0]    deep;
  logic [RELEASES-1:0] inject_release;

  always_comb begin
    for (int b = 0; b < BANKS; b++)
      deep[b] = (count[b] >> 2) != '0;
    inject_now        = inject_armed || inject_error != 2'b00;
    inject_double_now = inject_error != 2'b00 ? inject_error >= 2'b10 : inject_double;
    inject_release    = '0;
    for (int r = 0; r < RELEASES; r++)
      if (inject_now && release_taken[r] && deep[release_bank[r]] && !(|inject_release))
        inject_release[r] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      inject_armed  <= 1'b0;
      inject_double <= 1'b0;
    end else begin
      inject_armed  <= inject_now && !(|inject_release);
      inject_double <= inject_double_now;
    end

  // RAM words
  // The release pages are encoded before they are steered to a bank, which
  // keeps the encoder in parallel with the bank choice on the way to the RAMs.
  logic [CHECK_W-1:0] release_check [RELEASES];
  logic [WORD_W-1:0]  release_word  [RELEASES];
  logic [CHECK_W-1:0] fill_check    [BANKS];
  logic [WORD_W-1:0]  write_word    [BANKS];

  for (genvar r = 0; r < RELEASES; r++) begin : g_release_code
    wb_secded_enc #(.DATA_W(PAGE_W)) u_encode (
      .data  (released[r]),
      .check (release_check[r])
    );

    assign release_word[r] = {release_check[r],
                              released[r] ^ (!inject_release[r] ? PAGE_W'(0) :
                                             inject_double_now ? PAGE_W'(3) : PAGE_W'(1))};
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_fill_code
    wb_secded_enc #(.DATA_W(PAGE_W)) u_encode (
      .data  (fill_page[b]),
      .check (fill_check[b])
    );
  end

  always_comb
    for (int b = 0; b < BANKS; b++)
      if (filling)
        write_word[b] = {fill_check[b], fill_page[b]};
      else if (release_here[b] == 2'b10)
        write_word[b] = release_word[1];
      else
        write_word[b] = release_word[0];

  // bank RAMs
  logic [WORD_W-1:0]  read_word    [BANKS];
  logic [PAGE_W-1:0]  read_page    [BANKS];
  logic [BANKS-1:0]   ram_write;
  logic [BANKS-1:0]   ram_read;
  logic [BANKS-1:0]   read_fixed;
  logic [BANKS-1:0]   read_bad;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    wb_sram_sdp #(.WIDTH(WORD_W), .DEPTH(DEPTH)) u_ram (
      .clk     (clk),
      .wr_en   (ram_write[b]),
      .wr_addr (write_ptr[b][ADDR_W-1:0]),
      .wr_data (write_word[b]),
      .rd_en   (ram_read[b]),
      .rd_addr (read_ptr[b][ADDR_W-1:0]),
      .rd_data (read_word[b])
    );

    wb_secded_dec #(.DATA_W(PAGE_W)) u_decode (
      .data          (read_word[b][PAGE_W-1:0]),
      .check         (read_word[b][WORD_W-1:PAGE_W]),
      .data_out      (read_page[b]),
      .corrected     (read_fixed[b]),
      .uncorrectable (read_bad[b])
    );
  end

  // bank queue movement
  // The RAM read word is decoded only into the fetched register, so RAM
  // output timing stays out of the head and count logic.
  logic [1:0]         remaining     [BANKS];
  logic [BANKS-1:0]   ram_empty;
  logic [BANKS-1:0]   ram_full;
  logic [BANKS-1:0]   fetched_ok;
  logic [BANKS-1:0]   fetched_moves;
  logic [BANKS-1:0]   fetched_free;
  logic [BANKS-1:0]   read_moves;
  logic [BANKS-1:0]   push_to_queue;
  logic [BANKS-1:0]   push_to_fetched;
  logic [BANKS-1:0]   push_to_ram;
  logic [BANKS-1:0]   push_lost;
  logic [BANKS-1:0]   drop;
  logic [PAGE_W-1:0]  head_next     [BANKS];
  logic [PAGE_W-1:0]  second_next   [BANKS];
  logic [BANKS-1:0]   head_valid_next;
  logic [BANKS-1:0]   second_valid_next;
  logic [COUNT_W-1:0] count_kept    [BANKS];
  logic [COUNT_W-1:0] count_popped  [BANKS];

  always_comb
    for (int b = 0; b < BANKS; b++) begin
      ram_empty[b] = write_ptr[b] == read_ptr[b];
      ram_full[b]  = write_ptr[b] == (read_ptr[b] ^ (ADDR_W+1)'(DEPTH));
      remaining[b] = pop[b] ? {1'b0, second_valid[b]} : 2'(head_valid[b]) + 2'(second_valid[b]);

      // fetched register to head and second, read word to fetched
      // A fetched word that failed its check is dropped. When that bank is
      // popped in the same cycle with no second page, it has pages but no
      // head for one cycle and is skipped, which only follows a lost page.
      fetched_ok[b]    = fetched_valid[b] && !fetched_bad[b];
      drop[b]          = fetched_valid[b] && fetched_bad[b];
      fetched_moves[b] = fetched_ok[b] && (pop[b] || !second_valid[b]);
      fetched_free[b]  = !fetched_ok[b] || fetched_moves[b];
      read_moves[b]    = read_valid[b] && fetched_free[b];
      ram_read[b]      = !ram_empty[b] && (!read_valid[b] || read_moves[b]);

      // A release joins the registers only when nothing of the bank is in
      // RAM or the read word. The RAM is written anyway, into the free slot
      // past the tail, which keeps pop out of the write enable.
      push_to_queue[b]   = push[b] && ram_empty[b] && !read_valid[b] &&
                           remaining[b] + 2'(fetched_moves[b]) < 2'd2;
      push_to_fetched[b] = push[b] && ram_empty[b] && !read_valid[b] &&
                           remaining[b] + 2'(fetched_moves[b]) == 2'd2 && fetched_free[b];
      push_to_ram[b]     = push[b] && !push_to_queue[b] && !push_to_fetched[b] && !ram_full[b];
      push_lost[b]       = push[b] && ram_full[b];
      ram_write[b]       = push[b] && !ram_full[b];

      if (remaining[b] != 2'd0)
        head_next[b] = pop[b] ? second[b] : head[b];
      else if (fetched_ok[b])
        head_next[b] = fetched[b];
      else
        head_next[b] = push_page[b];

      if (remaining[b] == 2'd2)
        second_next[b] = second[b];
      else if (remaining[b] == 2'd1 && fetched_ok[b])
        second_next[b] = fetched[b];
      else
        second_next[b] = push_page[b];

      head_valid_next[b]   = (head_valid[b] && !pop[b]) || second_valid[b] || fetched_ok[b] ||
                             (push[b] && ram_empty[b] && !read_valid[b]);
      second_valid_next[b] = remaining[b] == 2'd2 ||
                             (remaining[b] == 2'd1 && (fetched_ok[b] || push_to_queue[b])) ||
                             (fetched_ok[b] && push_to_queue[b]);

      count_kept[b]   = count[b] + COUNT_W'(push[b] && !push_lost[b]) - COUNT_W'(drop[b]);
      count_popped[b] = count_kept[b] - 1'b1;
    end

  always_ff @(posedge clk)
    for (int b = 0; b < BANKS; b++) begin
      head[b]   <= head_next[b];
      second[b] <= second_next[b];
      if (read_moves[b])
        fetched[b] <= read_page[b];
      else if (push_to_fetched[b])
        fetched[b] <= push_page[b];
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head_valid    <= '0;
      second_valid  <= '0;
      fetched_valid <= '0;
      fetched_bad   <= '0;
      read_valid    <= '0;
      for (int b = 0; b < BANKS; b++) begin
        count[b]     <= '0;
        write_ptr[b] <= '0;
        read_ptr[b]  <= '0;
      end
    end else begin
      head_valid    <= head_valid_next;
      second_valid  <= second_valid_next;
      fetched_valid <= read_moves | push_to_fetched | (fetched_ok & ~fetched_moves);
      fetched_bad   <= read_moves & read_bad;
      read_valid    <= ram_read | (read_valid & ~read_moves);
      for (int b = 0; b < BANKS; b++) begin
        count[b] <= pop[b] ? count_popped[b] : count_kept[b];
        if (push_to_ram[b])
          write_ptr[b] <= write_ptr[b] + 1'b1;
        if (ram_read[b])
          read_ptr[b] <= read_ptr[b] + 1'b1;
      end
    end

  for (genvar b = 0; b < BANKS; b++) begin : g_count
    assign bank_count[b*COUNT_W +: COUNT_W] = count[b];
  end

  // free count
  logic [3:0] added;
  logic [3:0] dropped;

  always_comb begin
    added   = '0;
    dropped = '0;
    for (int b = 0; b < BANKS; b++) begin
      added   += 4'(push[b] && !push_lost[b]);
      dropped += 4'(drop[b]);
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      free_count <= '0;
    else
      free_count <= free_count + (PAGE_W+1)'(added) - (PAGE_W+1)'(granted_count) - (PAGE_W+1)'(dropped);

  // error reporting
  // Several banks can correct or drop a word in one cycle, so the events are
  // queued and each flag pulses once per event, one pulse a cycle.
  logic [BANKS-1:0] corrected_read;
  logic [3:0]       corrected_new;
  logic [8:0]       corrected_total;
  logic [7:0]       corrected_pending;
  logic [8:0]       dropped_total;
  logic [7:0]       dropped_pending;

  always_comb begin
    corrected_new = '0;
    for (int b = 0; b < BANKS; b++)
      corrected_new += 4'(corrected_read[b]);
    corrected_total = 9'(corrected_pending) + 9'(corrected_new);
    dropped_total   = 9'(dropped_pending) + 9'(dropped);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      corrected_read    <= '0;
      corrected_pending <= '0;
      dropped_pending   <= '0;
      ecc_corrected     <= 1'b0;
      ecc_uncorrected   <= 1'b0;
      lost_pages        <= '0;
      ecc_fatal         <= 1'b0;
      overflow          <= 1'b0;
    end else begin
      corrected_read    <= read_moves & read_fixed;
      ecc_corrected     <= corrected_total != '0;
      corrected_pending <= corrected_total > 9'd256 ? 8'hff : 8'(corrected_total - 9'(corrected_total != '0));
      ecc_uncorrected   <= dropped_total != '0;
      dropped_pending   <= dropped_total > 9'd256 ? 8'hff : 8'(dropped_total - 9'(dropped_total != '0));
      if (17'(lost_pages) + 17'(dropped) > 17'hffff)
        lost_pages <= '1;
      else
        lost_pages <= lost_pages + 16'(dropped);
      ecc_fatal <= ecc_fatal || |drop;
      overflow  <= overflow || |push_lost;
    end

`ifndef SYNTHESIS
  // simulation checks
  logic             started;
  logic [BANKS-1:0] dropped_last;
  logic [PAGE_W:0]  count_sum;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      started      <= 1'b0;
      dropped_last <= '0;
    end else begin
      started      <= 1'b1;
      dropped_last <= drop;
    end

  // Until a page is lost the rotation keeps the pool striped over the banks
  // from alloc_ptr, which gives the exact count of every bank.
  logic [COUNT_W-1:0] striped_count [BANKS];
  logic [ADDR_W:0]    ram_used      [BANKS];

  always_comb begin
    count_sum = '0;
    for (int b = 0; b < BANKS; b++) begin
      ram_used[b] = write_ptr[b] - read_ptr[b];
      count_sum += (PAGE_W+1)'(count[b]);
      striped_count[b] = COUNT_W'(free_count / 8) + COUNT_W'(3'(3'(b) - alloc_ptr) < 3'(free_count));
    end
  end

  always @(posedge clk)
    if (started) begin
      assert (count_sum == free_count)
        else $error("free_count %0d differs from the bank sum %0d", free_count, count_sum);
      assert (!(|push_lost))
        else $error("push to a full bank, banks %b", push_lost);

      for (int b = 0; b < BANKS; b++) begin
        assert (count[b] == COUNT_W'(head_valid[b]) + COUNT_W'(second_valid[b]) +
                            COUNT_W'(fetched_valid[b]) + COUNT_W'(read_valid[b]) +
                            COUNT_W'(ram_used[b]))
          else $error("bank %0d count %0d does not match its queue", b, count[b]);
        assert (count[b] == '0 || head_valid[b] || dropped_last[b])
          else $error("bank %0d holds %0d pages with no head", b, count[b]);
        assert (!second_valid[b] || head_valid[b])
          else $error("bank %0d second page without head", b);
      end

      if (ready && !ecc_fatal) begin
        assert (eligible_count >= 4'd4 || free_count < 16)
          else $error("%0d eligible banks with %0d pages free", eligible_count, free_count);
        assert (release_ptr == alloc_ptr + 3'(free_count))
          else $error("release_ptr %0d not %0d past alloc_ptr %0d", release_ptr, free_count % 8, alloc_ptr);
        for (int b = 0; b < BANKS; b++) begin
          assert (int'(count[b]) <= int'(free_count) / 8 + 1)
            else $error("bank %0d holds %0d pages with %0d free", b, count[b], free_count);
          assert (count[b] == striped_count[b])
            else $error("bank %0d holds %0d pages, striped pool gives %0d", b, count[b], striped_count[b]);
        end
      end
    end
`endif

endmodule
