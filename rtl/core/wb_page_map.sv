// Page map and transfer table
//
// Every page has one entry {next page, owner tag} under SECDED, written once
// per use, when the page gets a successor. Links, commit and abort splices
// and drain lookups share one central pipeline, so the page map sees at most
// one write a cycle. The drain queues and reclaim lists keep head, tail and
// count in registers, and two read lanes walk them so that the reclaim lists
// can feed both release ports.
module wb_page_map
  import wb_pkg::*;
#(
  parameter int NPAGES        = PAGES,
  parameter int RECLAIM_LISTS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // transfer table, written at request: host tag, initiator, class, length
  input  logic [PORTS-1:0]              open_valid,
  input  logic [PORTS*SLOT_W-1:0]       open_slot,
  input  logic [PORTS*8-1:0]            open_host_tag,
  input  logic [PORTS*4-1:0]            open_initiator,
  input  logic [PORTS-1:0]              open_class,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PORTS*18-1:0]           open_length,   // bits 1:0 are always 0
  /* verilator lint_on UNUSEDSIGNAL */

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

  // slot free once its last page has been popped
  output logic [PORTS-1:0]              slot_free_valid,
  output logic [PORTS*SLOT_W-1:0]       slot_free_slot,

  // reclaim walk: release port 1 always, release port 0 when offered
  output logic                          reclaim_valid,
  output logic [PAGE_W-1:0]             reclaim_page,
  output logic [TAG_W-1:0]              reclaim_tag,
  input  logic                          reclaim_ready,
  output logic                          reclaim0_valid,
  output logic [PAGE_W-1:0]             reclaim0_page,
  output logic [TAG_W-1:0]              reclaim0_tag,
  input  logic                          reclaim0_ready,
  output logic                          reclaim_busy,

  // errors
  input  logic [1:0]                    inject_error,
  output logic                          inject_used,
  output logic                          ecc_corrected,
  output logic                          ecc_uncorrected,
  output logic                          ecc_fatal,
  output logic [15:0]                   lost_pages
);

  localparam int BANK_DEPTH = NPAGES / BANKS;
  localparam int ROW_W      = $clog2(BANK_DEPTH);
  localparam int LISTS      = PORTS + RECLAIM_LISTS;
  localparam int LIST_W     = $clog2(LISTS);
  localparam int HALF       = RECLAIM_LISTS / 2;
  localparam int COUNT_W    = PAGE_W + 1;

  localparam int ENTRY_W     = PAGE_W + TAG_W;
  localparam int ENTRY_CHECK = $clog2(ENTRY_W + $clog2(ENTRY_W + 1) + 1) + 1;
  localparam int STATIC_W     = 8 + 4 + 1 + 16;
  localparam int STATIC_CHECK = $clog2(STATIC_W + $clog2(STATIC_W + 1) + 1) + 1;
  localparam int CHAIN_W     = 2 * PAGE_W + 6;
  localparam int CHAIN_CHECK = $clog2(CHAIN_W + $clog2(CHAIN_W + 1) + 1) + 1;

  localparam int FIFO_DEPTH = 8;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] bank_of(input logic [PAGE_W-1:0] page);
    return page[2:0];
  endfunction

  function automatic logic [ROW_W-1:0] row_of(input logic [PAGE_W-1:0] page);
    return page[ROW_W+2:3];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  //--------------------------------------------------------------------------
  // page map banks

  logic [BANKS-1:0]                          bank_write;
  logic [ROW_W-1:0]                          write_row;
  logic [ENTRY_W+ENTRY_CHECK-1:0]            write_word;
  logic [BANKS-1:0]                          bank_read;
  logic [ROW_W-1:0]                          read_row  [BANKS];
  logic [ENTRY_W+ENTRY_CHECK-1:0]            read_word [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    wb_sram_sdp #(.WIDTH(ENTRY_W + ENTRY_CHECK), .DEPTH(BANK_DEPTH)) ram (
      .clk     (clk),
      .wr_en   (bank_write[b]),
      .wr_addr (write_row),
      .wr_data (write_word),
      .rd_en   (bank_read[b]),
      .rd_addr (read_row[b]),
      .rd_data (read_word[b])
    );
  end

  //--------------------------------------------------------------------------
  // transfer table: static fields per port, chain fields shared

  logic [PORTS-1:0]                  static_read;
  logic [SLOT_W-1:0]                 static_read_slot;
  logic [STATIC_W+STATIC_CHECK-1:0]  static_word [PORTS];

  for (genvar p = 0; p < PORTS; p++) begin : g_static
    logic [STATIC_W-1:0]     fields;
    logic [STATIC_CHECK-1:0] check;

    assign fields = {open_host_tag[p*8 +: 8], open_initiator[p*4 +: 4], open_class[p],
                     open_length[p*18 + 2 +: 16]};

    wb_secded_enc #(.DATA_W(STATIC_W)) enc (.data(fields), .check(check));

    wb_sram_sdp #(.WIDTH(STATIC_W + STATIC_CHECK), .DEPTH(SLOTS)) ram (
      .clk     (clk),
      .wr_en   (open_valid[p]),
      .wr_addr (open_slot[p*SLOT_W +: SLOT_W]),
      .wr_data ({check, fields}),
      .rd_en   (static_read[p]),
      .rd_addr (static_read_slot),
      .rd_data (static_word[p])
    );
  end

  logic                              chain_write;
  logic [SLOT_W+1:0]                 chain_write_index;
  logic [CHAIN_W-1:0]                chain_write_fields;
  logic [CHAIN_CHECK-1:0]            chain_write_check;
  logic                              chain_read;
  logic [SLOT_W+1:0]                 chain_read_index;
  logic [CHAIN_W+CHAIN_CHECK-1:0]    chain_word;

  wb_secded_enc #(.DATA_W(CHAIN_W)) chain_enc (.data(chain_write_fields), .check(chain_write_check));

  wb_sram_sdp #(.WIDTH(CHAIN_W + CHAIN_CHECK), .DEPTH(PORTS * SLOTS)) chain_ram (
    .clk     (clk),
    .wr_en   (chain_write),
    .wr_addr (chain_write_index),
    .wr_data ({chain_write_check, chain_write_fields}),
    .rd_en   (chain_read),
    .rd_addr (chain_read_index),
    .rd_data (chain_word)
  );

  // A slot's chain word is valid only after its first link; an open clears
  // the flag instead of writing the shared RAM, so opens never wait.
  logic [PORTS*SLOTS-1:0] has_pages;

  //--------------------------------------------------------------------------
  // central pipeline: select, read, decode, act

  typedef enum logic [1:0] {OP_LINK, OP_SPLICE, OP_DRAIN} op_kind_t;

  typedef struct packed {
    logic              valid;
    op_kind_t          kind;
    logic [1:0]        port;
    logic [SLOT_W-1:0] slot;
    logic [PAGE_W-1:0] page;
    logic              commit;
    logic [TAG_W-1:0]  tag;
  } op_t;

  op_t op0, op1, op2;
  /* verilator lint_off UNUSEDSIGNAL */
  op_t op3;                                  // the splice target is taken from op2
  /* verilator lint_on UNUSEDSIGNAL */

  // drain pop waits here for its table lookup
  logic              drain_wait;
  logic [1:0]        drain_wait_port;
  logic [PAGE_W-1:0] drain_wait_page;
  logic [TAG_W-1:0]  drain_wait_tag;
  logic              drain_active;

  logic [PORTS-1:0] port_request, port_busy;
  logic [1:0]       port_pointer, port_pick;
  logic             port_any;

  always_comb
    for (int p = 0; p < PORTS; p++)
      port_request[p] = (link_valid[p] || commit_valid[p] || abort_valid[p]) && !port_busy[p];

  always_comb begin
    port_pick = port_pointer;
    port_any  = 1'b0;
    for (int i = PORTS - 1; i >= 0; i--)
      if (port_request[2'(port_pointer + 2'(i))]) begin
        port_pick = 2'(port_pointer + 2'(i));
        port_any  = 1'b1;
      end
  end

  always_comb begin
    op0 = '0;
    if (drain_wait) begin
      op0.valid = 1'b1;
      op0.kind  = OP_DRAIN;
      op0.port  = drain_wait_port;
      op0.slot  = tag_slot(drain_wait_tag);
      op0.page  = drain_wait_page;
      op0.tag   = drain_wait_tag;
    end else if (port_any) begin
      op0.valid  = 1'b1;
      op0.port   = port_pick;
      if (link_valid[port_pick])
        op0.kind = OP_LINK;
      else
        op0.kind = OP_SPLICE;
      op0.commit = commit_valid[port_pick];
      for (int p = 0; p < PORTS; p++)
        if (port_pick == 2'(p)) begin
          op0.page = link_page[p*PAGE_W +: PAGE_W];
          op0.slot = link_valid[p]   ? link_slot[p*SLOT_W +: SLOT_W]
                   : commit_valid[p] ? commit_slot[p*SLOT_W +: SLOT_W]
                   :                   abort_slot[p*SLOT_W +: SLOT_W];
        end
    end
  end

  always_comb begin
    static_read      = '0;
    static_read[op0.port] = op0.valid;
    static_read_slot = op0.slot;
    chain_read       = op0.valid && op0.kind != OP_DRAIN;
    chain_read_index = {op0.port, op0.slot};
  end

  // stage 1: raw words
  logic [STATIC_W+STATIC_CHECK-1:0] static_raw;
  logic [CHAIN_W+CHAIN_CHECK-1:0]   chain_raw;

  // stage 2: decoded words
  logic [STATIC_W-1:0] static_fields, static_fixed;
  logic [CHAIN_W-1:0]  chain_fields, chain_fixed;
  logic                static_bad, chain_bad, static_corrected, chain_corrected;
  logic                static_fixed_bad, chain_fixed_bad;

  wb_secded_dec #(.DATA_W(STATIC_W)) static_dec (
    .data          (static_raw[STATIC_W-1:0]),
    .check         (static_raw[STATIC_W +: STATIC_CHECK]),
    .data_out      (static_fields),
    .corrected     (static_corrected),
    .uncorrectable (static_bad)
  );

  wb_secded_dec #(.DATA_W(CHAIN_W)) chain_dec (
    .data          (chain_raw[CHAIN_W-1:0]),
    .check         (chain_raw[CHAIN_W +: CHAIN_CHECK]),
    .data_out      (chain_fields),
    .corrected     (chain_corrected),
    .uncorrectable (chain_bad)
  );

  logic table_corrected;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      op1 <= '0;
      op2 <= '0;
      op3 <= '0;
      static_raw       <= '0;
      chain_raw        <= '0;
      static_fixed     <= '0;
      chain_fixed      <= '0;
      static_fixed_bad <= 1'b0;
      chain_fixed_bad  <= 1'b0;
      table_corrected  <= 1'b0;
    end else begin
      op1 <= op0;
      op2 <= op1;
      op3 <= op2;
      static_raw <= static_word[op1.port];
      chain_raw  <= chain_word;
      static_fixed     <= static_fields;
      chain_fixed      <= chain_fields;
      static_fixed_bad <= op2.valid && static_bad;
      chain_fixed_bad  <= op2.valid && op2.kind != OP_DRAIN && chain_bad;
      table_corrected  <= op2.valid && (static_corrected || (op2.kind != OP_DRAIN && chain_corrected));
    end

  // stage 3 fields
  logic [7:0]        t_host_tag;
  logic [3:0]        t_initiator;
  logic              t_class;
  logic [15:0]       t_length_words;
  logic [PAGE_W-1:0] t_head, t_tail;
  logic [5:0]        t_count;
  logic [TAG_W-1:0]  t_tag;
  logic              t_has;
  logic              t_bad;

  assign {t_host_tag, t_initiator, t_class, t_length_words} = static_fixed;
  assign {t_head, t_tail, t_count} = chain_fixed;
  assign t_tag = make_tag(op3.port, t_initiator, t_class, op3.slot);
  logic              op3_has;
  logic [LIST_W-1:0] op3_list;

  assign t_has = op3_has;
  assign t_bad = static_fixed_bad || chain_fixed_bad;

  // reclaim list for the next abort, the one with the fewest pages, one
  // cycle old (two aborts in a row can pick the same list)
  logic [LIST_W-1:0]  reclaim_choice;
  logic [COUNT_W-1:0] count [LISTS];

  // pairwise tournament, three levels for eight lists
  function automatic logic [LIST_W+COUNT_W-1:0] fewer(input logic [LIST_W+COUNT_W-1:0] a,
                                                      input logic [LIST_W+COUNT_W-1:0] b);
    return b[COUNT_W-1:0] < a[COUNT_W-1:0] ? b : a;
  endfunction

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      reclaim_choice <= LIST_W'(PORTS);
    else begin
      logic [LIST_W+COUNT_W-1:0] round [RECLAIM_LISTS];
      for (int i = 0; i < RECLAIM_LISTS; i++)
        round[i] = {LIST_W'(PORTS + i), count[PORTS + i]};
      for (int level = 0; level < $clog2(RECLAIM_LISTS); level++)
        for (int i = 0; i < RECLAIM_LISTS / 2; i++)
          if (i < (RECLAIM_LISTS >> (level + 1)))
            round[i] = fewer(round[2 * i], round[2 * i + 1]);
      reclaim_choice <= round[0][LIST_W+COUNT_W-1:COUNT_W];
    end

  // splice request to the list registers
  logic               splice_now;
  logic [LIST_W-1:0]  splice_list;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      op3_has  <= 1'b0;
      op3_list <= '0;
    end else begin
      op3_has  <= has_pages[{op2.port, op2.slot}];
      op3_list <= op2.commit ? LIST_W'(op2.port) : reclaim_choice;
    end

  // splice_intent is known a cycle ahead and keeps the list walks' masks
  // short; splice_now also needs the decoded chain word
  logic splice_intent;

  always_comb begin
    splice_intent = op3.valid && op3.kind == OP_SPLICE;
    splice_now    = splice_intent && !t_bad && t_has && t_count != '0;
    splice_list   = op3_list;
  end

  // handshakes
  always_comb
    for (int p = 0; p < PORTS; p++) begin
      link_ready[p]   = op3.valid && op3.kind == OP_LINK && op3.port == 2'(p);
      splice_ready[p] = op3.valid && op3.kind == OP_SPLICE && op3.port == 2'(p);
    end

  always_comb begin
    port_busy = '0;
    if (op1.valid && op1.kind != OP_DRAIN) port_busy[op1.port] = 1'b1;
    if (op2.valid && op2.kind != OP_DRAIN) port_busy[op2.port] = 1'b1;
    if (op3.valid && op3.kind != OP_DRAIN) port_busy[op3.port] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      port_pointer <= '0;
    else if (!drain_wait && port_any)
      port_pointer <= port_pick + 2'd1;

  // chain word and link write
  logic              link_write;
  logic [PAGE_W-1:0] link_write_page;
  logic [ENTRY_W-1:0] link_write_entry;

  always_comb begin
    chain_write        = 1'b0;
    chain_write_index  = {op3.port, op3.slot};
    chain_write_fields = {t_head, op3.page, t_count + 6'd1};
    link_write         = 1'b0;
    link_write_page    = t_tail;
    link_write_entry   = {op3.page, t_tag};
    if (op3.valid && op3.kind == OP_LINK && !t_bad) begin
      chain_write = 1'b1;
      if (t_has)
        link_write = 1'b1;
      else
        chain_write_fields = {op3.page, op3.page, 6'd1};
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      has_pages <= '0;
    else begin
      for (int p = 0; p < PORTS; p++)
        if (open_valid[p])
          has_pages[{2'(p), open_slot[p*SLOT_W +: SLOT_W]}] <= 1'b0;
      if (chain_write)
        has_pages[{op3.port, op3.slot}] <= 1'b1;
    end

  //--------------------------------------------------------------------------
  // list registers

  logic [PAGE_W-1:0]  head      [LISTS];
  logic [PAGE_W-1:0]  tail      [LISTS];
  logic [TAG_W-1:0]   tail_tag  [LISTS];
  logic [LISTS-1:0]   busy;
  logic [LISTS-1:0]   fetched;          // drain lists: head entry read
  logic [TAG_W-1:0]   head_tag  [PORTS];
  logic [PAGE_W-1:0]  head_next [PORTS];

  // splice write behind the list's old tail; an empty list takes the head
  logic               splice_write;
  logic [PAGE_W-1:0]  splice_write_page;
  logic [ENTRY_W-1:0] splice_write_entry;

  always_comb begin
    splice_write       = splice_now && count[splice_list] != '0;
    splice_write_page  = tail[splice_list];
    splice_write_entry = {t_head, tail_tag[splice_list]};
  end

  // single page map write port, link and splice never in one cycle
  logic [ENTRY_W-1:0]     write_entry;
  logic [PAGE_W-1:0]      write_page;
  logic [ENTRY_CHECK-1:0] write_check;
  logic                   write_any;
  logic [1:0]             inject_pending;

  assign write_any   = link_write || splice_write;
  assign write_page  = link_write ? link_write_page : splice_write_page;
  assign write_entry = link_write ? link_write_entry : splice_write_entry;

  wb_secded_enc #(.DATA_W(ENTRY_W)) entry_enc (.data(write_entry), .check(write_check));

  always_comb begin
    logic [ENTRY_W+ENTRY_CHECK-1:0] word;
    word = {write_check, write_entry};
    if (inject_pending == 2'b01)
      word[0] = !word[0];
    else if (inject_pending == 2'b10)
      word[1:0] = ~word[1:0];
    write_word = word;
    write_row  = row_of(write_page);
    bank_write = '0;
    bank_write[bank_of(write_page)] = write_any;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      inject_pending <= '0;
      inject_used    <= 1'b0;
    end else begin
      inject_used <= write_any && inject_pending != '0;
      if (write_any && inject_pending != '0)
        inject_pending <= '0;
      else if (inject_pending == '0)
        inject_pending <= inject_error;
    end

  //--------------------------------------------------------------------------
  // read lanes
  // Lane 0 serves drain lists 0 and 1 and the first half of the reclaim
  // lists, lane 1 the rest.

  logic [LISTS-1:0] want_read, want_take;
  logic             splice_hold_valid;
  logic [LIST_W-1:0] splice_hold_list;
  logic             room;

  logic [LISTS-1:0] several, single;

  always_comb
    for (int i = 0; i < LISTS; i++) begin
      if (i < PORTS) begin
        want_read[i] = several[i] && !fetched[i] && !busy[i];
        want_take[i] = 1'b0;
      end else begin
        want_read[i] = several[i] && !busy[i] && room;
        // a tail taken in the cycle of a splice onto the same list would
        // race with the splice, so that list waits a cycle
        want_take[i] = single[i] && !busy[i] && room
                       && !(splice_hold_valid && splice_hold_list == LIST_W'(i));
      end
    end

  assign splice_hold_valid = splice_intent;
  assign splice_hold_list  = splice_list;

  localparam int POINTER_W = $clog2(HALF);

  logic [POINTER_W-1:0] reclaim_pointer [2];
  logic [1:0]        lane_go;
  logic [LIST_W-1:0] lane_list [2];
  logic [1:0]        lane_read;

  for (genvar l = 0; l < 2; l++) begin : g_pick
    logic [HALF-1:0]     ready_half, read_half;
    logic [2*HALF-1:0]   ready_turned, read_turned;

    always_comb begin
      for (int k = 0; k < HALF; k++) begin
        ready_half[k] = want_read[PORTS + l * HALF + k] || want_take[PORTS + l * HALF + k];
        read_half[k]  = want_read[PORTS + l * HALF + k];
      end
      ready_turned = {ready_half, ready_half} >> reclaim_pointer[l];
      read_turned  = {read_half, read_half} >> reclaim_pointer[l];
    end

    always_comb begin
      logic [POINTER_W-1:0] position;
      logic                 found, read;
      position = '0;
      found    = 1'b0;
      read     = 1'b0;
      for (int k = HALF - 1; k >= 0; k--)
        if (ready_turned[k]) begin
          position = reclaim_pointer[l] + POINTER_W'(k);
          found    = 1'b1;
          read     = read_turned[k];
        end
      lane_list[l] = LIST_W'(PORTS + l * HALF) + LIST_W'(position);
      lane_read[l] = read;
      for (int d = PORTS / 2 - 1; d >= 0; d--)
        if (want_read[l * PORTS / 2 + d]) begin
          lane_list[l] = LIST_W'(l * PORTS / 2 + d);
          found        = 1'b1;
          lane_read[l] = 1'b1;
        end
      lane_go[l] = found;
    end
  end

  logic lane_clash;
  assign lane_clash = lane_go[0] && lane_go[1] && lane_read[0] && lane_read[1]
                      && bank_of(head[lane_list[0]]) == bank_of(head[lane_list[1]]);

  // Both lanes always issue, and every bank reads every cycle, to keep the
  // clash test out of the RAM address path. A lane 1 read that met lane 0
  // on its bank is thrown away two cycles later and its list tries again.
  logic [1:0] issue;
  assign issue = lane_go;

  always_comb begin
    bank_read = '1;
    for (int b = 0; b < BANKS; b++)
      read_row[b] = lane_go[0] && lane_read[0] && bank_of(head[lane_list[0]]) == 3'(b)
                    ? row_of(head[lane_list[0]]) : row_of(head[lane_list[1]]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reclaim_pointer[0] <= '0;
      reclaim_pointer[1] <= '0;
    end else
      for (int l = 0; l < 2; l++)
        if (issue[l] && lane_list[l] >= LIST_W'(PORTS))
          reclaim_pointer[l] <= POINTER_W'(lane_list[l]) + POINTER_W'(1);

  // lane pipeline: W1 raw word, W2 decode and list update
  logic [1:0]        lane1_valid, lane1_read, lane1_clash;
  logic [1:0]        lane2_valid, lane2_read, lane2_clash;
  logic [LIST_W-1:0] lane1_list [2];
  logic [LIST_W-1:0] lane2_list [2];
  logic [PAGE_W-1:0] lane1_page [2];
  logic [PAGE_W-1:0] lane2_page [2];
  logic [TAG_W-1:0]  lane1_tag  [2];
  logic [TAG_W-1:0]  lane2_tag  [2];
  logic [ENTRY_W+ENTRY_CHECK-1:0] lane_raw [2];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lane1_valid <= '0;
      lane1_read  <= '0;
      lane1_clash <= '0;
      lane2_valid <= '0;
      lane2_read  <= '0;
      lane2_clash <= '0;
      for (int l = 0; l < 2; l++) begin
        lane1_list[l] <= '0;
        lane2_list[l] <= '0;
        lane1_page[l] <= '0;
        lane2_page[l] <= '0;
        lane1_tag[l]  <= '0;
        lane2_tag[l]  <= '0;
        lane_raw[l]   <= '0;
      end
    end else begin
      lane1_valid <= issue;
      lane1_read  <= lane_read;
      lane1_clash <= {lane_clash, 1'b0};
      lane2_valid <= lane1_valid;
      lane2_read  <= lane1_read;
      lane2_clash <= lane1_clash;
      for (int l = 0; l < 2; l++) begin
        lane1_list[l] <= lane_list[l];
        lane1_page[l] <= head[lane_list[l]];
        lane1_tag[l]  <= tail_tag[lane_list[l]];
        lane2_list[l] <= lane1_list[l];
        lane2_page[l] <= lane1_page[l];
        lane2_tag[l]  <= lane1_tag[l];
        lane_raw[l]   <= read_word[bank_of(lane1_page[l])];
      end
    end

  logic [ENTRY_W-1:0] lane_entry [2];
  logic [1:0]         lane_corrected, lane_bad;

  for (genvar l = 0; l < 2; l++) begin : g_lane_dec
    wb_secded_dec #(.DATA_W(ENTRY_W)) dec (
      .data          (lane_raw[l][ENTRY_W-1:0]),
      .check         (lane_raw[l][ENTRY_W +: ENTRY_CHECK]),
      .data_out      (lane_entry[l]),
      .corrected     (lane_corrected[l]),
      .uncorrectable (lane_bad[l])
    );
  end

  logic [1:0] lane_ok, lane_drop;
  always_comb
    for (int l = 0; l < 2; l++) begin
      lane_ok[l]   = lane2_valid[l] && !lane2_clash[l] && (!lane2_read[l] || !lane_bad[l]);
      lane_drop[l] = lane2_valid[l] && !lane2_clash[l] && lane2_read[l] && lane_bad[l];
    end

  // drain pop
  logic [PORTS-1:0] pop;
  always_comb begin
    pop = '0;
    pop[drain_port] = drain_pop;
  end

  // list updates: at most one page leaves a list in a cycle (a take, a
  // walked entry or a pop), an uncorrectable entry empties it, and a splice
  // adds a transfer
  logic [15:0] lost_now;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < LISTS; i++) begin
        count[i]    <= '0;
        head[i]     <= '0;
        tail[i]     <= '0;
        tail_tag[i] <= '0;
      end
      for (int p = 0; p < PORTS; p++) begin
        head_tag[p]  <= '0;
        head_next[p] <= '0;
      end
      busy    <= '0;
      fetched <= '0;
      several <= '0;
      single  <= '0;
    end else
      for (int i = 0; i < LISTS; i++) begin
        logic               leave, drop, empty;
        logic [COUNT_W-1:0] left, added;
        leave = 1'b0;
        drop  = 1'b0;

        for (int l = 0; l < 2; l++) begin
          if (issue[l] && lane_list[l] == LIST_W'(i)) begin
            if (lane_read[l])
              busy[i] <= 1'b1;
            else
              leave = 1'b1;
          end
          if (lane2_valid[l] && lane2_read[l] && lane2_list[l] == LIST_W'(i)) begin
            busy[i] <= 1'b0;
            if (lane2_clash[l])
              ;
            else if (lane_drop[l])
              drop = 1'b1;
            else if (i < PORTS) begin
              fetched[i]   <= 1'b1;
              head_tag[i % PORTS]  <= lane_entry[l][TAG_W-1:0];
              head_next[i % PORTS] <= lane_entry[l][ENTRY_W-1 -: PAGE_W];
            end else begin
              head[i] <= lane_entry[l][ENTRY_W-1 -: PAGE_W];
              leave   = 1'b1;
            end
          end
        end

        if (i < PORTS && pop[i % PORTS]) begin
          head[i]    <= head_next[i % PORTS];
          fetched[i] <= 1'b0;
          leave      = 1'b1;
        end

        // both sums are formed before the late leave signal picks one
        added = splice_now && splice_list == LIST_W'(i) ? COUNT_W'(t_count) : '0;
        empty = drop || (leave && single[i]) || count[i] == '0;
        left  = count[i] + added;
        if (leave)
          left = count[i] + added - COUNT_W'(1);
        if (drop)
          left = added;

        if (splice_now && splice_list == LIST_W'(i)) begin
          if (empty) begin
            head[i]    <= t_head;
            fetched[i] <= 1'b0;
          end
          tail[i]     <= t_tail;
          tail_tag[i] <= t_tag;
        end

        count[i]   <= left;
        several[i] <= empty ? added > COUNT_W'(1) : leave ? count[i] > COUNT_W'(2) || added != '0
                                                          : several[i] || added != '0;
        single[i]  <= empty ? added == COUNT_W'(1) : leave ? count[i] == COUNT_W'(2) && added == '0
                                                           : single[i] && added == '0;
        if (drop && i < PORTS)
          fetched[i] <= 1'b0;
      end

  // pages lost to uncorrectable entries: the entry's page and every page
  // behind it on the list, counted a cycle later
  logic [COUNT_W-1:0] lost_lane [2];
  logic [6:0]         lost_table;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lost_lane[0] <= '0;
      lost_lane[1] <= '0;
      lost_table   <= '0;
    end else begin
      for (int l = 0; l < 2; l++)
        lost_lane[l] <= lane_drop[l] ? count[lane2_list[l]] : '0;
      lost_table <= '0;
      if (op3.valid && t_bad) begin
        if (op3.kind == OP_LINK)
          lost_table <= 7'd1 + (!chain_fixed_bad && t_has ? 7'(t_count) : 7'd0);
        else if (op3.kind == OP_SPLICE && !chain_fixed_bad && t_has)
          lost_table <= 7'(t_count);
      end
    end

  assign lost_now = 16'(lost_lane[0]) + 16'(lost_lane[1]) + 16'(lost_table);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lost_pages      <= '0;
      ecc_fatal       <= 1'b0;
      ecc_corrected   <= 1'b0;
      ecc_uncorrected <= 1'b0;
    end else begin
      if (17'(lost_pages) + 17'(lost_now) > 17'hffff)
        lost_pages <= '1;
      else
        lost_pages <= lost_pages + lost_now;
      ecc_uncorrected <= |lane_drop || (op3.valid && t_bad);
      ecc_fatal       <= ecc_fatal || |lane_drop || (op3.valid && t_bad);
      ecc_corrected   <= |(lane_corrected & {lane2_valid[1] && lane2_read[1] && !lane2_clash[1],
                                         lane2_valid[0] && lane2_read[0]})
                         || table_corrected;
    end

  //--------------------------------------------------------------------------
  // release queue, two in and two out a cycle

  logic [PAGE_W-1:0] fifo_page [FIFO_DEPTH];
  logic [TAG_W-1:0]  fifo_tag  [FIFO_DEPTH];
  logic [2:0]        fifo_read_ptr, fifo_write_ptr;
  logic [3:0]        fifo_count;
  logic [2:0]        in_flight;
  logic [3:0]        occupancy;          // queue plus reclaim entries in the lanes
  logic [1:0]        push, take;

  // reclaim lane results enter the queue; drain lane results do not
  always_comb
    for (int l = 0; l < 2; l++)
      push[l] = lane_ok[l] && lane2_list[l] >= LIST_W'(PORTS);

  always_comb begin
    in_flight = '0;
    for (int l = 0; l < 2; l++)
      in_flight = in_flight + 3'(lane1_valid[l] && lane1_list[l] >= LIST_W'(PORTS))
                            + 3'(lane2_valid[l] && lane2_list[l] >= LIST_W'(PORTS));
  end

  // room for this cycle's two issues on top of everything in flight
  assign room = occupancy <= 4'(FIFO_DEPTH - 2);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      occupancy <= '0;
    else
      occupancy <= occupancy + 4'(issue[0] && lane_list[0] >= LIST_W'(PORTS))
                             + 4'(issue[1] && lane_list[1] >= LIST_W'(PORTS))
                             - 4'(take[0]) - 4'(take[1])
                             - 4'(lane2_valid[1] && lane2_clash[1] && lane2_list[1] >= LIST_W'(PORTS));

  assign reclaim_valid  = fifo_count != '0;
  assign reclaim_page   = fifo_page[fifo_read_ptr];
  assign reclaim_tag    = fifo_tag[fifo_read_ptr];
  assign reclaim0_valid = fifo_count >= 4'd2 && reclaim_ready;
  assign reclaim0_page  = fifo_page[3'(fifo_read_ptr + 3'd1)];
  assign reclaim0_tag   = fifo_tag[3'(fifo_read_ptr + 3'd1)];

  assign take[0] = reclaim_valid && reclaim_ready;
  assign take[1] = reclaim0_valid && reclaim0_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fifo_read_ptr  <= '0;
      fifo_write_ptr <= '0;
      fifo_count     <= '0;
      for (int e = 0; e < FIFO_DEPTH; e++) begin
        fifo_page[e] <= '0;
        fifo_tag[e]  <= '0;
      end
    end else begin
      logic [2:0] slot;
      slot = fifo_write_ptr;
      for (int l = 0; l < 2; l++)
        if (push[l]) begin
          fifo_page[slot] <= lane2_page[l];
          fifo_tag[slot]  <= lane2_read[l] ? lane_entry[l][TAG_W-1:0] : lane2_tag[l];
          slot = slot + 3'd1;
        end
      fifo_write_ptr <= slot;
      fifo_read_ptr  <= fifo_read_ptr + 3'(take[0]) + 3'(take[1]);
      fifo_count     <= fifo_count + 4'(push[0]) + 4'(push[1]) - 4'(take[0]) - 4'(take[1]);
    end

  always_comb begin
    reclaim_busy = fifo_count != '0 || in_flight != '0;
    for (int i = PORTS; i < LISTS; i++)
      if (count[i] != '0)
        reclaim_busy = 1'b1;
  end

  //--------------------------------------------------------------------------
  // drain side

  always_comb
    for (int p = 0; p < PORTS; p++)
      drain_nonempty[p] = !drain_active && count[p] != '0 && (count[p] == COUNT_W'(1) || fetched[p])
                          && !(splice_intent && splice_list == LIST_W'(p));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      drain_wait      <= 1'b0;
      drain_wait_port <= '0;
      drain_wait_page <= '0;
      drain_wait_tag  <= '0;
      drain_active    <= 1'b0;
    end else begin
      if (drain_pop) begin
        drain_wait      <= 1'b1;
        drain_active    <= 1'b1;
        drain_wait_port <= drain_port;
        drain_wait_page <= head[LIST_W'(drain_port)];
        drain_wait_tag  <= count[LIST_W'(drain_port)] == COUNT_W'(1) ? tail_tag[LIST_W'(drain_port)]
                                                                       : head_tag[drain_port];
      end else if (drain_wait)
        drain_wait <= 1'b0;
      if (op3.valid && op3.kind == OP_DRAIN)
        drain_active <= 1'b0;
    end

  // page index and length from the transfer length
  logic [4:0]  drain_index [PORTS];
  logic [17:0] remaining;
  logic        last_page;

  always_comb begin
    remaining = {t_length_words, 2'b00} - {1'b0, drain_index[op3.port], 12'd0};
    last_page = remaining <= 18'd4096 || static_fixed_bad;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      drain_valid      <= 1'b0;
      drain_page       <= '0;
      drain_tag        <= '0;
      drain_host_tag   <= '0;
      drain_page_index <= '0;
      drain_last       <= 1'b0;
      drain_length     <= '0;
      slot_free_valid  <= '0;
      slot_free_slot   <= '0;
      for (int p = 0; p < PORTS; p++)
        drain_index[p] <= '0;
    end else begin
      drain_valid     <= 1'b0;
      slot_free_valid <= '0;
      if (op3.valid && op3.kind == OP_DRAIN) begin
        drain_valid      <= 1'b1;
        drain_page       <= op3.page;
        drain_tag        <= op3.tag;
        drain_host_tag   <= static_fixed_bad ? 8'd0 : t_host_tag;
        drain_page_index <= drain_index[op3.port];
        drain_last       <= last_page;
        drain_length     <= static_fixed_bad ? 13'd4096 : last_page ? remaining[12:0] : 13'd4096;
        drain_index[op3.port] <= last_page ? 5'd0 : drain_index[op3.port] + 5'd1;
        for (int p = 0; p < PORTS; p++)
          if (last_page && op3.port == 2'(p)) begin
            slot_free_valid[p] <= 1'b1;
            slot_free_slot[p*SLOT_W +: SLOT_W] <= op3.slot;
          end
      end
    end

`ifndef SYNTHESIS
  logic started;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      started <= 1'b0;
    else
      started <= 1'b1;

  always @(posedge clk)
    if (started) begin
      assert (!(link_write && splice_write))
        else $error("link and splice write in one cycle");
      assert (!drain_pop || drain_nonempty[drain_port])
        else $error("drain pop of port %0d with nothing ready", drain_port);
      assert (fifo_count <= 4'(FIFO_DEPTH))
        else $error("release queue overflow");
    end
`endif

endmodule
