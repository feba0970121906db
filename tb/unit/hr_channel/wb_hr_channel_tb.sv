// Unit bench for the HyperRAM channel
//
// The channel drives a behavioural HyperRAM through the shell's pin cells.
// Core-side agents write and read stripes under random stalls, a bus monitor
// follows every transaction on the device side and repeats the capture rules
// of the specification on the channel's own inputs, and a training tracker
// predicts the capture phase and tap that each training must settle on. The test is chosen
// with +test=NAME.

module wb_hr_channel_tb;
  import wb_pkg::*;

  parameter int STARTUP_CYCLES = 15_000;

  import "DPI-C" function void exit(input int status);

  localparam int STRIPE_WORDS    = 128;
  localparam int PATTERN_BYTES   = 64;
  localparam int STRIPE_REGION   = 32'h80_0000;
  localparam int PATTERN_BASE    = 32'h80_0000;
  localparam logic [47:0] CR0_WRITE     = 48'h6000_0100_0000;
  localparam logic [47:0] PATTERN_WRITE = 48'h2008_0000_0000;
  localparam logic [47:0] PATTERN_READ  = 48'hA008_0000_0000;
  localparam logic [15:0] CR0_FIXED     = 16'h8F1F;
  localparam logic [15:0] CR0_VARIABLE  = 16'h8F17;

  // ---------------------------------------------------------------------
  // clocks and resets

  logic hr_clk   = 1'b0;
  logic hr_clk90 = 1'b0;
  logic core_clk = 1'b0;

  realtime core_period    = 20ns;
  realtime core_wander    = 0.004ns;   // period change a step, both ways
  realtime core_deviation = 0.004ns;   // largest period change from nominal
  realtime core_offset    = 0ns;

  always #5ns hr_clk = ~hr_clk;

  always @(hr_clk)
    hr_clk90 <= #2.5ns hr_clk;

  // The core clock period wanders around its nominal value, so the phase
  // between the domains sweeps through every position over a run.
  always begin
    #(core_period / 2 + core_offset / 2);
    core_clk = 1'b1;
    #(core_period / 2 + core_offset / 2);
    core_clk = 1'b0;
  end

  always begin
    #1us;
    core_offset += core_wander;
    if (core_offset > core_deviation || core_offset < -core_deviation)
      core_wander = -core_wander;
  end

  logic core_rst_n   = 1'b0;
  logic hr_rst_n     = 1'b0;
  logic device_rst_n = 1'b0;

  // ---------------------------------------------------------------------
  // channel, pin cells and device

  logic                wr_valid = 1'b0;
  logic                wr_ready;
  logic [31:0]         wr_data = '0;
  logic                wr_last = 1'b0;
  logic [PAGE_W-1:0]   wr_page = '0;
  logic                wr_done_valid;
  logic [PAGE_W-1:0]   wr_done_page;
  logic                rd_cmd_valid = 1'b0;
  logic                rd_cmd_ready;
  logic [PAGE_W-1:0]   rd_cmd_page = '0;
  logic                rd_valid;
  logic                rd_ready = 1'b0;
  logic [31:0]         rd_data;
  logic                rd_last;
  logic                down;
  logic                trained;
  logic [7:0]          delay_setting;
  logic [15:0]         collisions;
  logic [31:0]         retrain_interval = '0;

  logic                cs_n;
  logic                ck_enable;
  logic [15:0]         dq_out;
  logic                dq_oe;
  logic [1:0]          rwds_out;
  logic                rwds_oe;
  logic [15:0]         dq_in;
  logic [1:0]          rwds_in;
  logic                delay_load_n;
  logic                delay_move;
  logic                delay_direction;
  logic                delay_limit;
  logic                capture_phase;

  logic                hr_ck;
  logic                hr_cs_n;
  wire  [7:0]          hr_dq;
  wire                 hr_rwds;
  logic [8:0]          pin_driven;
  int                  tap;

  wb_hr_channel #(.CHANNEL(0), .STARTUP_CYCLES(STARTUP_CYCLES)) dut (.*);

  wb_hr_phy_model phy (
    .hr_clk, .hr_clk90, .cs_n, .ck_enable, .dq_out, .dq_oe, .rwds_out, .rwds_oe, .dq_in, .rwds_in,
    .delay_load_n, .delay_move, .delay_direction, .delay_limit, .capture_phase,
    .hr_ck, .hr_cs_n, .hr_dq, .hr_rwds, .pin_driven, .tap
  );

  wb_hyperram_model #(.NAME("device")) device (
    .ck(hr_ck), .cs_n(hr_cs_n), .reset_n(device_rst_n), .dq(hr_dq), .rwds(hr_rwds)
  );

  // ---------------------------------------------------------------------
  // random numbers, the same sequence in every simulator

  bit [31:0] seed = 32'h5eed_1234;

  function automatic int unsigned random32();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int pick(int range);
    return (range <= 1) ? 0 : int'(random32() % range);
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  function automatic bit chance_permille(int permille);
    return pick(1000) < permille;
  endfunction

  // stripe contents, different for every write of a page
  function automatic logic [31:0] word_value(int page, int version, int index);
    logic [31:0] value;
    value = 32'(page) * 32'h9E37_79B1 ^ 32'(version) * 32'h85EB_CA77 ^ 32'(index) * 32'hC2B2_AE3D;
    value ^= value >> 15;
    value *= 32'h2C1B_3C6D;
    value ^= value >> 13;
    return value;
  endfunction

  function automatic logic [7:0] pattern_byte(int index);
    logic [7:0] value = 8'h01;
    for (int step = 0; step < index; step++)
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
    return index % 2 ? ~value : value;
  endfunction

  // ---------------------------------------------------------------------
  // checks

  typedef enum int {
    CK_WRITE, CK_DONE, CK_READ, CK_REGION, CK_COMMAND, CK_BUS, CK_ORDER, CK_DOWN,
    CK_TRAINING, CK_CAPTURE, CK_COLLISIONS, CK_DEVICE, CK_END, CK_N
  } check_t;

  string check_name [CK_N] = '{
    "stripe in the device at its wr_done",
    "wr_done once a stripe, in order",
    "read data, order and rd_last",
    "every device write inside its region",
    "command words and register values",
    "bus cycle timing and delay control",
    "read priority and dispatch conditions",
    "down, trained and handshakes across resets",
    "training steps and chosen tap",
    "capture faults exactly on failing reads",
    "collision count",
    "device datasheet checks and bus contention",
    "end of run read-back and device contents"
  };

  longint check_count [CK_N];
  longint check_errors [CK_N];
  bit     check_needed [CK_N];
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

  // ---------------------------------------------------------------------
  // core-side agents

  // traffic settings
  bit   traffic_on;
  int   write_permille = 8;      // chance a cycle of queueing a write stripe
  int   read_permille  = 3;
  int   write_stall   = 10;      // chance of holding wr_valid low for a cycle
  int   read_stall    = 10;      // chance of holding rd_ready low
  int   command_stall = 20;
  int   page_set [$];

  // page state
  int   known_version [int];     // version guaranteed in the device
  int   last_version [int];
  bit   write_busy [int];
  int   read_busy [int];

  typedef struct {
    int page;
    int version;
  } stripe_t;

  stripe_t write_queue [$];      // stripes not yet fully accepted
  stripe_t done_expected [$];    // accepted, wr_done not yet seen
  stripe_t read_queue [$];       // read commands not yet accepted
  stripe_t read_expected [$];    // accepted read commands
  longint  read_accept_time [$];

  int      write_index;          // next word of write_queue[0]
  int      read_index;           // next word of read_expected[0]
  int      stripes_accepted;     // since the channel last started
  int      stripes_done;
  int      reads_accepted;
  longint  words_taken;          // read words taken since the channel last started
  int      reads_done;
  int      total_done;
  int      total_reads;

  // down tracking
  bit      down_seen;
  bit      reset_driven;
  int      restarts;
  int      faults_seen;
  int      first_cycle_checks;
  int      cycle_after_down;
  longint  core_cycle;

  function automatic void queue_write(int page);
    stripe_t stripe;
    last_version[page] = last_version.exists(page) ? last_version[page] + 1 : 1;
    stripe.page = page;
    stripe.version = last_version[page];
    write_busy[page] = 1'b1;
    write_queue.push_back(stripe);
  endfunction

  function automatic void queue_read(int page);
    stripe_t stripe;
    stripe.page = page;
    stripe.version = known_version[page];
    read_busy[page] = read_busy.exists(page) ? read_busy[page] + 1 : 1;
    read_queue.push_back(stripe);
  endfunction

  function automatic bit page_free(int page);
    return !(write_busy.exists(page) && write_busy[page]) && !(read_busy.exists(page) && read_busy[page] > 0);
  endfunction

  function automatic bit page_readable(int page);
    return known_version.exists(page) && !(write_busy.exists(page) && write_busy[page]);
  endfunction

  function automatic void generate_traffic();
    int page;
    if (!traffic_on || page_set.size() == 0)
      return;
    if (write_queue.size() < 3 && chance_permille(write_permille)) begin
      page = page_set[pick(page_set.size())];
      if (page_free(page))
        queue_write(page);
    end
    if (read_queue.size() < 3 && chance_permille(read_permille)) begin
      page = page_set[pick(page_set.size())];
      if (page_readable(page))
        queue_read(page);
    end
  endfunction

  // The channel restarted: stripes without wr_done are lost and accepted
  // reads are cancelled. Unaccepted work stays queued, and a partly sent
  // stripe starts again from word 0.
  function automatic void channel_restarted();
    foreach (done_expected[i]) begin
      known_version.delete(done_expected[i].page);
      write_busy[done_expected[i].page] = 1'b0;
    end
    done_expected.delete();
    foreach (read_expected[i])
      read_busy[read_expected[i].page]--;
    read_expected.delete();
    read_accept_time.delete();
    write_index      = 0;
    read_index       = 0;
    stripes_accepted = 0;
    stripes_done     = 0;
    reads_accepted   = 0;
    reads_done       = 0;
    words_taken      = 0;
    restarts++;
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;

    // down and handshakes
    checked(CK_DOWN, trained == !down, "trained is not the inverse of down");
    if (down)
      checked(CK_DOWN, !wr_ready && !rd_cmd_ready && !rd_valid && !wr_done_valid,
              $sformatf("handshake high while down (wr_ready %0b rd_cmd_ready %0b rd_valid %0b wr_done_valid %0b)",
                        wr_ready, rd_cmd_ready, rd_valid, wr_done_valid));
    if (down && !down_seen) begin
      down_seen = 1'b1;
      if (!reset_driven)
        faults_seen++;
      channel_restarted();
    end
    if (!down && down_seen) begin
      down_seen = 1'b0;
      cycle_after_down = 0;
      checked(CK_DOWN, wr_ready && rd_cmd_ready,
              $sformatf("first cycle with down low has wr_ready %0b rd_cmd_ready %0b", wr_ready, rd_cmd_ready));
      if (wr_valid && rd_cmd_valid)
        first_cycle_checks++;
    end else
      cycle_after_down++;

    // write stripes
    if (wr_valid && wr_ready) begin
      checked(CK_DONE, wr_last == (write_index == STRIPE_WORDS - 1), "wr_last not on word 127 of the agent");
      write_index++;
      if (write_index == STRIPE_WORDS) begin
        done_expected.push_back(write_queue.pop_front());
        write_index = 0;
        stripes_accepted++;
      end
    end

    // write completions
    if (wr_done_valid) begin
      check_count[CK_DONE]++;
      if (done_expected.size() == 0)
        error(CK_DONE, $sformatf("wr_done for page %0d with no stripe outstanding", wr_done_page));
      else begin
        stripe_t stripe;
        stripe = done_expected.pop_front();
        if (wr_done_page != PAGE_W'(stripe.page))
          error(CK_DONE, $sformatf("wr_done for page %0d, expected %0d", wr_done_page, stripe.page));
        check_stripe_in_device(stripe);
        known_version[stripe.page] = stripe.version;
        write_busy[stripe.page] = 1'b0;
        stripes_done++;
        total_done++;
      end
    end

    // read commands
    if (rd_cmd_valid && rd_cmd_ready) begin
      read_expected.push_back(read_queue.pop_front());
      read_accept_time.push_back(longint'($realtime / 1ps));
      reads_accepted++;
    end

    // read data
    if (rd_valid && rd_ready) begin
      check_count[CK_READ]++;
      words_taken++;
      if (read_expected.size() == 0)
        error(CK_READ, "read word with no read command outstanding");
      else begin
        stripe_t stripe;
        logic [31:0] expected;
        stripe = read_expected[0];
        expected = word_value(stripe.page, stripe.version, read_index);
        if (rd_data != expected)
          error(CK_READ, $sformatf("page %0d word %0d read %h, expected %h", stripe.page, read_index, rd_data, expected));
        if (rd_last != (read_index == STRIPE_WORDS - 1))
          error(CK_READ, $sformatf("rd_last %0b on word %0d", rd_last, read_index));
        read_index++;
        if (read_index == STRIPE_WORDS) begin
          void'(read_expected.pop_front());
          void'(read_accept_time.pop_front());
          read_busy[stripe.page]--;
          read_index = 0;
          reads_done++;
          total_reads++;
        end
      end
    end

    generate_traffic();

    // drive the next cycle
    if (write_queue.size() > 0 && (wr_valid && !(wr_ready) || !chance(write_stall))) begin
      wr_valid <= 1'b1;
      wr_page  <= PAGE_W'(write_queue[0].page);
      wr_data  <= word_value(write_queue[0].page, write_queue[0].version, write_index);
      wr_last  <= write_index == STRIPE_WORDS - 1;
    end else begin
      wr_valid <= 1'b0;
      wr_data  <= 32'hDEAD_BEEF;
      wr_last  <= 1'b0;
    end

    if (read_queue.size() > 0 && (rd_cmd_valid && !rd_cmd_ready || !chance(command_stall))) begin
      rd_cmd_valid <= 1'b1;
      rd_cmd_page  <= PAGE_W'(read_queue[0].page);
    end else
      rd_cmd_valid <= 1'b0;

    rd_ready <= !chance(read_stall);
  end

  // A stripe reported done must be whole in the device at that moment.
  function automatic void check_stripe_in_device(stripe_t stripe, check_t check = CK_WRITE);
    int wrong = 0;
    int first_wrong = -1;
    for (int word = 0; word < STRIPE_WORDS; word++) begin
      logic [31:0] expected;
      logic [31:0] stored;
      expected = word_value(stripe.page, stripe.version, word);
      for (int lane = 0; lane < 4; lane++)
        stored[8*lane +: 8] = device.memory[512 * stripe.page + 4 * word + lane];
      if (stored != expected) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = word;
      end
    end
    checked(check, wrong == 0,
            $sformatf("page %0d in the device: %0d words differ, first word %0d", stripe.page, wrong, first_wrong));
  endfunction

  // A side's own reset acts without waiting for a clock edge, the other
  // side's reset within four cycles of the side's own clock.
  task automatic drive_reset(bit core_side, realtime length);
    reset_driven = 1'b1;
    if (core_side)
      core_rst_n = 1'b0;
    else
      hr_rst_n = 1'b0;
    #100ps;
    if (core_side)
      checked(CK_DOWN, down, "down not high 100 ps after the core reset was asserted");
    else
      checked(CK_BUS, cs_n, "cs_n not high 100 ps after the hr reset was asserted");
    fork
      if (core_side) begin
        repeat (4) @(posedge hr_clk);
        #100ps;
        checked(CK_BUS, cs_n, "cs_n not high four hr_clk cycles after the core reset was asserted");
      end else begin
        repeat (4) @(posedge core_clk);
        #100ps;
        checked(CK_DOWN, down, "down not high four core_clk cycles after the hr reset was asserted");
      end
    join_none
    #(length - 100ps);
    if (core_side)
      core_rst_n = 1'b1;
    else
      hr_rst_n = 1'b1;
  endtask

  // Outside its own reset the core side's outputs change on core_clk edges
  // only, whatever the hr side does.
  realtime core_edge_time;

  always @(posedge core_clk)
    core_edge_time = $realtime;

  always @(down or wr_ready or rd_cmd_ready or rd_valid or wr_done_valid)
    if (core_rst_n && $realtime != core_edge_time)
      checked(CK_DOWN, 1'b0, $sformatf("core-side output changed %0.3f ns after a core_clk edge (down %0b wr_ready %0b)",
                                       ($realtime - core_edge_time) / 1ns, down, wr_ready));

  // reset_driven lasts until the channel is up again
  always @(negedge down)
    reset_driven = 1'b0;

  `include "wb_hr_channel_monitor.svh"
  `include "wb_hr_channel_tests.svh"

endmodule
