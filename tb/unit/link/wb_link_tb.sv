// Unit bench for the drain scheduler and the link
//
// The drain and link run with stand-ins for the page map's drain queues and
// the channels' read ports, which serve stripes from a memory image. The
// lanes pass through the ECP5 cell models into the back-end board model, and
// its return lane comes back through IDDRX1F. Monitors check the drain queue
// handshake, the window bound and every release on release port 0 against
// the pages the back-end stored. The test is chosen with +test=NAME.

module wb_link_tb;
  import wb_pkg::*;

  import "DPI-C" function void exit(input int status);

  localparam int IMAGE_PAGES = 256;
  localparam int PAGE_WORDS  = 1024;
  localparam int RELEASE_LATENCY = 8;       // completion register to the first release

  // ---------------------------------------------------------------------
  // clocks

  logic core_clk    = 1'b0;
  logic eclk_l_free = 1'b0;
  logic eclk_r_free = 1'b0;

  realtime eclk_half   = 1.7857ns;
  realtime right_phase = 0.9ns;

  always #10ns core_clk = ~core_clk;

  initial forever #(eclk_half) eclk_l_free = ~eclk_l_free;

  initial begin
    #(right_phase);
    forever #(eclk_half) eclk_r_free = ~eclk_r_free;
  end

  // ---------------------------------------------------------------------
  // resets and gearing

  logic core_arst_n   = 1'b0;
  logic lvds_l_arst_n = 1'b0;
  logic lvds_r_arst_n = 1'b0;
  logic lrx_arst_n    = 1'b0;

  logic stop_l        = 1'b1;
  logic stop_r        = 1'b1;
  logic gearing_rst_l = 1'b1;
  logic gearing_rst_r = 1'b1;
  logic eclk_l;
  logic eclk_r;
  logic lvds_clk_l;
  logic lvds_clk_r;

  ECLKSYNCB u_eclk_l (.ECLKI(eclk_l_free), .STOP(stop_l), .ECLKO(eclk_l));
  ECLKSYNCB u_eclk_r (.ECLKI(eclk_r_free), .STOP(stop_r), .ECLKO(eclk_r));

  CLKDIVF #(.DIV("3.5")) u_divider_l (.CLKI(eclk_l), .RST(gearing_rst_l), .ALIGNWD(1'b0), .CDIVX(lvds_clk_l));
  CLKDIVF #(.DIV("3.5")) u_divider_r (.CLKI(eclk_r), .RST(gearing_rst_r), .ALIGNWD(1'b0), .CDIVX(lvds_clk_r));

  // ---------------------------------------------------------------------
  // drain and link

  logic                       drain_pop;
  logic [1:0]                 drain_port;
  logic [PORTS-1:0]           drain_nonempty = '0;
  logic                       drain_valid = 1'b0;
  logic [PAGE_W-1:0]          drain_page = '0;
  logic [TAG_W-1:0]           drain_tag = '0;
  logic [7:0]                 drain_host_tag = '0;
  logic [4:0]                 drain_page_index = '0;
  logic                       drain_last = 1'b0;
  logic [12:0]                drain_length = '0;

  logic [CHANNELS-1:0]        rd_cmd_valid;
  logic [CHANNELS-1:0]        rd_cmd_ready = '0;
  logic [CHANNELS*PAGE_W-1:0] rd_cmd_page;
  logic [CHANNELS-1:0]        rd_valid = '0;
  logic [CHANNELS-1:0]        rd_ready;
  logic [CHANNELS*32-1:0]     rd_data = '0;
  logic [CHANNELS-1:0]        rd_last = '0;
  logic [CHANNELS-1:0]        channel_down = '0;

  logic                       release_valid;
  logic [PAGE_W-1:0]          release_page;
  logic [TAG_W-1:0]           release_tag;
  logic                       release_ready = 1'b1;

  logic                       link_enable = 1'b1;
  logic                       force_retrain = 1'b0;
  logic                       link_up;
  logic                       link_training;
  logic                       link_epoch;
  logic [7:0]                 link_window;
  logic [SEQ_W-1:0]           link_next_sequence;
  logic [SEQ_W-1:0]           link_completion;
  logic [31:0]                link_replays;
  logic [31:0]                link_retrains;
  logic [31:0]                link_status_errors;
  logic                       link_crc_event;
  logic [15:0]                drain_restarts;
  logic                       window_ecc_corrected;
  logic                       window_ecc_fatal;

  logic [5*LANE_BITS-1:0]     link_left_data;
  logic [5*LANE_BITS-1:0]     link_right_data;
  logic [1:0]                 link_return_data;
  logic                       lrx_clk;

  wb_link_path u_dut (
    .core_clk, .core_arst_n, .lvds_clk_l, .lvds_l_arst_n, .lvds_clk_r, .lvds_r_arst_n,
    .lrx_clk, .lrx_arst_n,
    .drain_pop, .drain_port, .drain_nonempty, .drain_valid, .drain_page, .drain_tag,
    .drain_host_tag, .drain_page_index, .drain_last, .drain_length,
    .rd_cmd_valid, .rd_cmd_ready, .rd_cmd_page, .rd_valid, .rd_ready, .rd_data, .rd_last, .channel_down,
    .release_valid, .release_page, .release_tag, .release_ready,
    .link_enable, .force_retrain, .link_up, .link_training, .link_epoch, .link_window,
    .link_next_sequence, .link_completion, .link_replays, .link_retrains, .link_status_errors,
    .link_crc_event, .drain_restarts, .window_ecc_corrected, .window_ecc_fatal,
    .link_left_data, .link_right_data, .link_return_data
  );

  // ---------------------------------------------------------------------
  // lanes: 7:1 serializers as in the shell, bit 7l+6 of a half first

  localparam logic [6:0] FORWARDED_CLOCK = 7'b1100011;

  logic [4:0] left_lanes;
  logic [4:0] right_lanes;
  logic       left_forwarded;
  logic       right_forwarded;
  logic [4:0] left_pins;
  logic       wire_flip = 1'b0;       // planted line error on left lane 2

  for (genvar lane = 0; lane < 6; lane++) begin : serializer
    logic [6:0] left_word;
    logic [6:0] right_word;
    logic       left_q;
    logic       right_q;

    assign left_word  = lane < 5 ? link_left_data[7*(lane % 5) +: 7] : FORWARDED_CLOCK;
    assign right_word = lane < 5 ? link_right_data[7*(lane % 5) +: 7] : FORWARDED_CLOCK;

    ODDR71B u_left (
      .SCLK(lvds_clk_l), .ECLK(eclk_l), .RST(gearing_rst_l),
      .D0(left_word[6]), .D1(left_word[5]), .D2(left_word[4]), .D3(left_word[3]),
      .D4(left_word[2]), .D5(left_word[1]), .D6(left_word[0]), .Q(left_q)
    );
    ODDR71B u_right (
      .SCLK(lvds_clk_r), .ECLK(eclk_r), .RST(gearing_rst_r),
      .D0(right_word[6]), .D1(right_word[5]), .D2(right_word[4]), .D3(right_word[3]),
      .D4(right_word[2]), .D5(right_word[1]), .D6(right_word[0]), .Q(right_q)
    );

    if (lane < 5) begin : data_lane
      assign left_lanes[lane]  = left_q;
      assign right_lanes[lane] = right_q;
    end else begin : clock_lane
      assign left_forwarded  = left_q;
      assign right_forwarded = right_q;
    end
  end

  assign left_pins = left_lanes ^ {2'b00, wire_flip, 2'b00};

  // one bit time of line error inside the sixth frame
  initial
    if (plant == "wire") begin
      wait (u_backend.frames_seen == 5);
      wait (u_backend.in_frame);
      #3us;
      wire_flip = 1'b1;
      #1.7ns;
      wire_flip = 1'b0;
    end

  // Board skew: the right pins reach the back-end this much later. A skew
  // beyond the model's 16 columns of deskew is the planted fault.
  real        right_skew_ns = 0;
  logic [4:0] right_late;
  logic       right_forwarded_late;

  initial begin
    void'($value$plusargs("right_skew_ns=%f", right_skew_ns));
    if ($test$plusargs("plant=skew"))
      right_skew_ns = 250;
  end

  always @(right_lanes or right_forwarded) begin
    automatic logic [5:0] value = {right_forwarded, right_lanes};
    fork
      begin
        #(right_skew_ns * 1ns);
        {right_forwarded_late, right_late} = value;
      end
    join_none
  end

  logic return_data;

  wb_backend_model u_backend (
    .left_data(left_pins), .left_clk(left_forwarded),
    .right_data(right_late), .right_clk(right_forwarded_late),
    .return_data, .return_clk(lrx_clk)
  );

  IDDRX1F u_return (
    .D(return_data), .SCLK(lrx_clk), .RST(1'b0), .Q0(link_return_data[0]), .Q1(link_return_data[1])
  );

  // ---------------------------------------------------------------------
  // checks

  typedef enum int {
    CK_DRAIN,       // drain queue handshake and read commands
    CK_WINDOW,      // window bound and the drain stopping
    CK_RELEASE,     // release port 0: order, page and tags of stored pages
    CK_RATE,        // release port 0: one page a cycle after a completion
    CK_BACKEND,     // every check inside the back-end model
    CK_END,         // end of run: everything stored once, released, window empty
    CK_N
  } check_t;

  string check_name [CK_N] = '{
    "drain queue handshake and read commands",
    "replay window bound",
    "release order, page and tags",
    "release rate after a completion",
    "back-end model checks",
    "end of run accounting"
  };

  longint check_count [CK_N];
  longint check_errors [CK_N];
  int     named_passed;
  int     named_failed;
  int     messages;
  string  test_name;

  function automatic void error(check_t check, string message);
    check_errors[check]++;
    messages++;
    if (messages <= 40)
      $display("%t ERROR [%s] %s", $realtime, check_name[check], message);
  endfunction

  function automatic void checked(check_t check, bit condition, string message);
    check_count[check]++;
    if (!condition)
      error(check, message);
  endfunction

  function automatic void expect_true(bit condition, string name);
    if (condition) begin
      named_passed++;
      $display("ok     %s", name);
    end else begin
      named_failed++;
      $display("FAILED %s", name);
    end
  endfunction

  // A planted fault (+plant=NAME) shows that a check fails on a bad input.
  function automatic string plant_name();
    string name;
    name = "";
    void'($value$plusargs("plant=%s", name));
    return name;
  endfunction

  string plant = plant_name();

  // ---------------------------------------------------------------------
  // memory image and pages in flight

  logic [31:0] image [IMAGE_PAGES][PAGE_WORDS];
  int          free_slots [$];
  int          slot_of_key [logic [25:0]];
  int          page_fill [IMAGE_PAGES];
  int          pages_committed;

  function automatic logic [PAGE_W-1:0] page_number(input int slot);
    return PAGE_W'((slot * 67 + 3) % PAGES);
  endfunction

  int slot_of_page [int];

  initial
    for (int slot = 0; slot < IMAGE_PAGES; slot++) begin
      free_slots.push_back(slot);
      slot_of_page[int'(page_number(slot))] = slot;
    end

  typedef struct packed {
    logic [PAGE_W-1:0] page;
    logic [TAG_W-1:0]  tag;
    logic [7:0]        host_tag;
    logic [4:0]        index;
    logic              last;
    logic [12:0]       length;
  } drain_entry_t;

  drain_entry_t drain_queue [PORTS][$];
  int           host_tag_next [PORTS];
  int           slot_next [PORTS];

  // A transfer of a given length goes onto its port's drain queue whole, as
  // a commit splices it, and every page is announced to the back-end.
  task automatic commit_transfer(input int port, input int bytes);
    int               pages;
    logic [3:0]       initiator;
    logic [SLOT_W-1:0] xfer_slot;
    logic [7:0]       host_tag;
    logic [TAG_W-1:0] tag;
    initiator = 4'($urandom_range(0, 15));
    xfer_slot = SLOT_W'(slot_next[port]);
    host_tag  = 8'(host_tag_next[port]);
    slot_next[port]++;
    host_tag_next[port]++;
    tag   = make_tag(2'(port), initiator, 1'b0, xfer_slot);
    pages = (bytes + PAGE_BYTES - 1) / PAGE_BYTES;
    for (int index = 0; index < pages; index++) begin
      int           slot;
      int           length;
      drain_entry_t entry;
      logic [31:0]  words [PAGE_WORDS];
      while (free_slots.size() == 0)
        @(posedge core_clk);
      slot   = free_slots.pop_front();
      length = bytes - PAGE_BYTES * index > PAGE_BYTES ? PAGE_BYTES : bytes - PAGE_BYTES * index;
      for (int w = 0; w < PAGE_WORDS; w++) begin
        image[slot][w] = $urandom;
        words[w]       = image[slot][w];
      end
      page_fill[slot] = (length + STRIPE_BYTES - 1) / STRIPE_BYTES;
      if (plant == "fill" && pages_committed == 6 && page_fill[slot] > 1)
        page_fill[slot]--;
      entry.page      = page_number(slot);
      entry.tag       = tag;
      entry.host_tag  = host_tag;
      entry.index     = 5'(index);
      entry.last      = index == pages - 1;
      entry.length    = 13'(length);
      slot_of_key[{tag, host_tag, 5'(index)}] = slot;
      u_backend.expect_page(tag, host_tag, 5'(index), entry.last, 13'(length), words);
      drain_queue[port].push_back(entry);
      pages_committed++;

      if (plant == "data" && pages_committed == 5)
        image[slot][length / 8] ^= 32'h0000_0100;
      if (plant == "duplicate" && pages_committed == 7)
        drain_queue[port].push_back(entry);
    end
  endtask

  function automatic int drain_backlog();
    int total;
    total = 0;
    for (int port = 0; port < PORTS; port++)
      total += drain_queue[port].size();
    return total;
  endfunction

  // ---------------------------------------------------------------------
  // drain queue stand-in: drain_valid exactly five cycles after a pop, and no
  // queue shows pages while a lookup is in progress

  int           lookup_wait;
  drain_entry_t lookup_entry;
  int           drained_pages;
  bit           core_in_reset;

  always @(posedge core_clk) begin
    logic [PORTS-1:0] nonempty;
    bit               phantom_taken;
    drain_valid <= 1'b0;
    phantom_taken = plant == "phantom" && drain_pop && drain_port == 2'd3 && drain_queue[3].size() == 0;
    if (core_in_reset) begin
      lookup_wait = 0;
    end else begin
      if (drain_pop) begin
        checked(CK_DRAIN, lookup_wait == 0 && drain_nonempty[drain_port] && drain_queue[drain_port].size() > 0,
                $sformatf("drain_pop on port %0d with drain_nonempty %b and %0d pages queued", drain_port,
                          drain_nonempty, drain_queue[drain_port].size()));
        if (lookup_wait == 0 && drain_queue[drain_port].size() > 0) begin
          lookup_entry = drain_queue[drain_port].pop_front();
          lookup_wait  = 5;
        end
      end
      if (lookup_wait > 0) begin
        lookup_wait--;
        if (lookup_wait == 0) begin
          drain_valid      <= 1'b1;
          drain_page       <= lookup_entry.page;
          drain_tag        <= lookup_entry.tag;
          drain_host_tag   <= lookup_entry.host_tag;
          drain_page_index <= lookup_entry.index;
          drain_last       <= lookup_entry.last;
          drain_length     <= lookup_entry.length;
          drained_pages++;
        end
      end
    end
    for (int port = 0; port < PORTS; port++)
      nonempty[port] = !core_in_reset && lookup_wait == 0 && drain_queue[port].size() > 0;
    if (plant == "phantom" && drained_pages >= 20 && lookup_wait == 0)
      nonempty[3] = 1'b1;
    if (phantom_taken)
      plant = "";
    drain_nonempty <= nonempty;
  end

  // ---------------------------------------------------------------------
  // channel read ports: four commands queued, a stripe burst starts when the
  // read FIFO has room for it, then one word a cycle after a short latency

  localparam int READ_FIFO  = 512;
  localparam int BURST_WAIT = 12;

  int          read_stall_permille = 0;
  int          read_commands [CHANNELS][$];
  logic [32:0] read_fifo [CHANNELS][$];
  int          burst_slot [CHANNELS];
  int          burst_stripe [CHANNELS];
  int          burst_word [CHANNELS];
  int          burst_wait [CHANNELS];
  bit          burst_busy [CHANNELS];

  always @(posedge core_clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      // a channel that goes down cancels the reads it owes
      if (core_in_reset || channel_down[c]) begin
        read_commands[c].delete();
        read_fifo[c].delete();
        burst_busy[c] = 1'b0;
      end else begin
        // data taken
        if (rd_valid[c] && rd_ready[c])
          void'(read_fifo[c].pop_front());

        // command taken
        if (rd_cmd_valid[c] && rd_cmd_ready[c]) begin
          int page;
          int stripe;
          page   = int'(rd_cmd_page[c*PAGE_W +: PAGE_W]);
          stripe = (c - page) & 7;
          if (!slot_of_page.exists(page))
            error(CK_DRAIN, $sformatf("channel %0d read of page %0d, which the bench never used", c, page));
          else begin
            checked(CK_DRAIN, stripe < page_fill[slot_of_page[page]],
                    $sformatf("channel %0d read of stripe %0d of page %0d, which has %0d filled", c, stripe,
                              page, page_fill[slot_of_page[page]]));
            read_commands[c].push_back(slot_of_page[page] * 8 + stripe);
          end
        end

        // burst
        if (!burst_busy[c] && read_commands[c].size() > 0 && read_fifo[c].size() <= READ_FIFO - 128) begin
          int command;
          command         = read_commands[c].pop_front();
          burst_busy[c]   = 1'b1;
          burst_slot[c]   = command / 8;
          burst_stripe[c] = command % 8;
          burst_word[c]   = 0;
          burst_wait[c]   = BURST_WAIT;
        end
        if (burst_busy[c]) begin
          if (burst_wait[c] > 0)
            burst_wait[c]--;
          else if ($urandom_range(0, 999) >= read_stall_permille) begin
            read_fifo[c].push_back({burst_word[c] == 127,
                                    image[burst_slot[c]][128 * burst_stripe[c] + burst_word[c]]});
            burst_word[c]++;
            if (burst_word[c] == 128)
              burst_busy[c] = 1'b0;
          end
        end
      end

      rd_cmd_ready[c] <= !core_in_reset && !channel_down[c] && read_commands[c].size() < 4;
      rd_valid[c]     <= read_fifo[c].size() > 0;
      rd_data[c*32 +: 32] <= read_fifo[c].size() > 0 ? read_fifo[c][0][31:0] : 32'hX;
      rd_last[c]      <= read_fifo[c].size() > 0 ? read_fifo[c][0][32] : 1'b0;
    end
  end

  // ---------------------------------------------------------------------
  // release port 0 against the pages the back-end stored

  typedef struct packed {
    logic [PAGE_W-1:0] page;
    logic [TAG_W-1:0]  tag;
    int                slot;
  } release_t;

  release_t    release_expect [$];
  int          stored_followed;
  int          released_pages;
  longint      cycle;
  longint      release_due [$];
  longint      last_due;
  logic [15:0] completion_seen;
  int          release_latency_max;
  int          release_busy_permille;
  int          rate_plant_cycles;
  int          completion_burst_max;

  // The core takes release port 0 away from completions while a stopped
  // port's reclaim walk has both release ports.
  initial void'($value$plusargs("release_busy=%d", release_busy_permille));

  logic [15:0] plant_completion;

  always @(posedge core_clk) begin
    if (plant == "rate" && released_pages >= 10 && (link_completion != plant_completion || rate_plant_cycles > 0)
        && rate_plant_cycles < 100) begin
      release_ready <= 1'b0;
      rate_plant_cycles++;
    end else
      release_ready <= $urandom_range(0, 999) >= release_busy_permille;
    plant_completion = link_completion;
  end
  int          window_max;
  int          drain_ahead_max;

  always @(posedge core_clk) begin
    cycle++;

    // stored pages, in the order the back-end stored them
    while (stored_followed < u_backend.stored_total()) begin
      logic [25:0] key;
      release_t    entry;
      key = u_backend.stored_key(stored_followed);
      stored_followed++;
      if (slot_of_key.exists(key)) begin
        entry.slot = slot_of_key[key];
        entry.page = page_number(entry.slot);
        entry.tag  = key[25:13];
        release_expect.push_back(entry);
        slot_of_key.delete(key);
      end
    end

    if (core_in_reset) begin
      completion_seen = 16'hFFFF;
      release_due.delete();
    end else begin
      // completions: each page is due one cycle after the one before
      if (link_completion != completion_seen) begin
        int done;
        done = int'(16'(link_completion - completion_seen));
        if (done > completion_burst_max)
          completion_burst_max = done;
        for (int i = 0; i < done; i++) begin
          last_due = (last_due + 1 > cycle + RELEASE_LATENCY) ? last_due + 1 : cycle + RELEASE_LATENCY;
          release_due.push_back(last_due);
        end
        completion_seen = link_completion;
      end

      // release port 0 owes one page a cycle only while it is ready
      if (!release_ready && plant != "rate") begin
        foreach (release_due[i])
          release_due[i]++;
        last_due++;
      end

      if (release_valid && release_ready) begin
        released_pages++;
        if (release_due.size() == 0)
          error(CK_RATE, $sformatf("release of page %0d before any completion", release_page));
        else begin
          longint due;
          due = release_due.pop_front();
          if (int'(cycle - (due - RELEASE_LATENCY)) > release_latency_max)
            release_latency_max = int'(cycle - (due - RELEASE_LATENCY));
          checked(CK_RATE, cycle <= due,
                  $sformatf("release of page %0d %0d cycles late", release_page, cycle - due));
        end
        if (release_expect.size() == 0)
          error(CK_RELEASE, $sformatf("release of page %0d tag %h, which the back-end has not stored",
                                      release_page, release_tag));
        else begin
          release_t entry;
          entry = release_expect.pop_front();
          if (plant == "release" && released_pages == 4)
            entry.page++;
          checked(CK_RELEASE, entry.page == release_page && entry.tag == release_tag,
                  $sformatf("release of page %0d tag %h, expected page %0d tag %h", release_page,
                            release_tag, entry.page, entry.tag));
          free_slots.push_back(entry.slot);
        end
      end

      checked(CK_WINDOW, link_window <= 8'(plant == "window" ? REPLAY_DEPTH - 1 : REPLAY_DEPTH),
              $sformatf("window holds %0d pages", link_window));
      if (int'(link_window) > window_max)
        window_max = int'(link_window);
      if (drained_pages - released_pages > drain_ahead_max)
        drain_ahead_max = drained_pages - released_pages;
    end
  end

  // ---------------------------------------------------------------------
  // resets and start

  task automatic start_side(input bit right);
    if (right) begin
      gearing_rst_r = 1'b1;
      stop_r        = 1'b1;
      #40ns gearing_rst_r = 1'b0;
      #40ns stop_r = 1'b0;
    end else begin
      gearing_rst_l = 1'b1;
      stop_l        = 1'b1;
      #40ns gearing_rst_l = 1'b0;
      #40ns stop_l = 1'b0;
    end
  endtask

  // The right side's serializers start later than the left's by this much,
  // which adds to the right half's lag through its FIFO.
  real right_delay_ns = 53;

  task automatic power_up();
    void'($value$plusargs("right_delay_ns=%f", right_delay_ns));
    fork
      start_side(1'b0);
      begin
        #(right_delay_ns * 1ns);
        start_side(1'b1);
      end
    join
    #200ns;
    lvds_l_arst_n = 1'b1;
    lvds_r_arst_n = 1'b1;
    lrx_arst_n    = 1'b1;
    @(negedge core_clk);
    core_in_reset = 1'b0;
    core_arst_n   = 1'b1;
  endtask

  initial core_in_reset = 1'b1;

  // Pages in the window and on the drain queues are lost by a core reset,
  // as the specification states, so the back-end may miss them.
  task automatic core_reset_assert();
    @(negedge core_clk);
    core_arst_n   = 1'b0;
    core_in_reset = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      foreach (drain_queue[port][i])
        free_slots.push_back(slot_of_page[int'(drain_queue[port][i].page)]);
      drain_queue[port].delete();
    end
    foreach (release_expect[i])
      free_slots.push_back(release_expect[i].slot);
    release_expect.delete();
    foreach (slot_of_key[key])
      free_slots.push_back(slot_of_key[key]);
    slot_of_key.delete();
    u_backend.forgive_pending();
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_arst_n   = 1'b1;
    core_in_reset = 1'b0;
  endtask

  task automatic channel_outage(input int channel, input realtime length);
    @(negedge core_clk);
    channel_down[channel] = 1'b1;
    #(length);
    @(negedge core_clk);
    channel_down[channel] = 1'b0;
  endtask

  task automatic core_reset(input realtime length);
    core_reset_assert();
    #(length);
    core_reset_release();
  endtask

  // ---------------------------------------------------------------------
  // waits

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_link_up(input realtime timeout, input string name);
    realtime limit;
    limit = $realtime + timeout;
    while (!link_up && $realtime < limit)
      @(posedge core_clk);
    expect_true(link_up, name);
  endtask

  // everything committed is stored, completed and released
  // Gives up early when nothing has been stored or released for 500 us.
  task automatic wait_drained(input realtime timeout);
    realtime limit;
    realtime progress_time;
    int      progress;
    limit         = $realtime + timeout;
    progress_time = $realtime;
    progress      = 0;
    while ($realtime < limit && $realtime < progress_time + 500us
           && (drain_backlog() > 0 || u_backend.pending_total() > 0 || link_window != 0
               || release_expect.size() > 0)) begin
      @(posedge core_clk);
      if (u_backend.pages_stored + released_pages != progress) begin
        progress      = u_backend.pages_stored + released_pages;
        progress_time = $realtime;
      end
    end
    wait_cycles(20);
  endtask

  // random traffic over all ports, given lengths
  task automatic traffic(input int transfers, input int min_bytes, input int max_bytes);
    for (int i = 0; i < transfers; i++) begin
      int bytes;
      bytes = 4 * $urandom_range(min_bytes / 4, max_bytes / 4);
      commit_transfer($urandom_range(0, PORTS - 1), bytes);
    end
  endtask

  // traffic that keeps a few pages queued until the given number are committed
  task automatic feed(input int pages, input int min_bytes, input int max_bytes);
    int target;
    target = pages_committed + pages;
    while (pages_committed < target) begin
      if (drain_backlog() < 6)
        traffic(1, min_bytes, max_bytes);
      else
        @(posedge core_clk);
    end
  endtask

  // end of run: everything accounted for
  task automatic finish_checks(input realtime timeout);
    wait_drained(timeout);
    checked(CK_END, drain_backlog() == 0, $sformatf("%0d pages still on the drain queues", drain_backlog()));
    checked(CK_END, link_window == 0, $sformatf("window still holds %0d pages", link_window));
    checked(CK_END, release_expect.size() == 0,
            $sformatf("%0d stored pages never released", release_expect.size()));
    checked(CK_END, release_due.size() == 0,
            $sformatf("%0d completed pages never released", release_due.size()));
    checked(CK_END, !window_ecc_fatal, "window_ecc_fatal set without an injected error");
    if (plant == "missing") begin
      logic [31:0] words [PAGE_WORDS];
      u_backend.expect_page(make_tag(2'd3, 4'd15, 1'b0, 6'd63), 8'hFF, 5'd0, 1'b1, 13'd4, words);
    end
    check_count[CK_BACKEND]++;
    if (u_backend.final_check() != 0)
      error(CK_BACKEND, $sformatf("%0d back-end failures", u_backend.failures));
  endtask

  `include "wb_link_tests.svh"
  `include "wb_link_cases.svh"

  // ---------------------------------------------------------------------
  // main

  initial begin
    int seed;
    int total_passed;
    int total_failed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stripes";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("link bench: test %s", test_name);

    power_up();
    run_test(test_name);

    total_passed = named_passed;
    total_failed = named_failed;
    for (int check = 0; check < CK_N; check++) begin
      if (check_count[check] == 0 && check_errors[check] == 0)
        continue;
      if (check_errors[check] == 0) begin
        total_passed++;
        $display("ok     %s (%0d checks)", check_name[check], check_count[check]);
      end else begin
        total_failed++;
        $display("%s FAILED (%0d of %0d)", check_name[check], check_errors[check], check_count[check]);
      end
    end
    $display("%0d passed, %0d failed", total_passed, total_failed);
    exit(total_failed == 0 && total_passed > 0 ? 0 : 1);
  end

  // a bench that hangs fails
  initial begin
    real limit_us;
    limit_us = 20000;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1us);
    $display("link bench: time limit reached in test %s", test_name);
    $display("%0d passed, %0d failed", named_passed, named_failed + 1);
    exit(1);
  end

endmodule
