// Unit bench for the ingress crossbar
//
// Four port stand-ins offer numbered stripes to chosen channels, and eight
// channel write-port stand-ins take them under back-pressure and report
// completions. A test is chosen with +test=NAME.

module wb_ingress_xbar_tb;
  import wb_pkg::*;

  import "DPI-C" function void exit(input int status);

  localparam int ID_W = SLOT_W + 7;
  localparam int STRIPE_WORDS = 128;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10ns clk = ~clk;

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  logic [PORTS-1:0]           in_valid = '0, in_last = '0;
  logic [PORTS-1:0]           in_ready;
  logic [PORTS*32-1:0]        in_data = '0;
  logic [PORTS*3-1:0]         in_channel = '0;
  logic [PORTS*PAGE_W-1:0]    in_page = '0;
  logic [PORTS*ID_W-1:0]      in_id = '0;
  logic [PORTS-1:0]           done_valid, done_fail;
  logic [PORTS*ID_W-1:0]      done_id;
  logic [CHANNELS-1:0]        wr_valid, wr_last;
  logic [CHANNELS-1:0]        wr_ready = '0;
  logic [CHANNELS*32-1:0]     wr_data;
  logic [CHANNELS*PAGE_W-1:0] wr_page;
  logic [CHANNELS-1:0]        wr_done_valid = '0;
  logic [CHANNELS-1:0]        channel_down = '0;

  wb_ingress_xbar dut (.*);

  // ---------------------------------------------------------------------
  // random numbers and checks

  bit [31:0] seed = 32'h0BAD_5EED;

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

  int    check_uses [string];
  int    check_errors [string];
  string plant = "";

  function automatic void check(bit ok, string name, string detail = "");
    if (!check_uses.exists(name)) begin
      check_uses[name]   = 0;
      check_errors[name] = 0;
    end
    check_uses[name]++;
    if (!ok) begin
      if (check_errors[name] < 5)
        $display("FAILED %s at cycle %0d: %s", name, cycle, detail);
      check_errors[name]++;
    end
  endfunction

  // ---------------------------------------------------------------------
  // stripes: each has a number, a port, a channel, a page and an id

  typedef struct {
    int port, channel, page, id;
    bit taken;          // ended on its channel
    bit dropped;        // taken while the channel was down
    bit completed;      // wr_done before any channel down
    bit reported;
    bit failed;
    longint ended_at;
  } stripe_t;

  stripe_t stripes [$];
  int      port_queue [PORTS][$];      // stripe numbers still to send
  int      port_word [PORTS];
  int      gap_percent = 0;

  function automatic logic [31:0] word_of(int number, int w);
    return {2'(stripes[number].port), 14'(number), 8'h5A, 8'(w)};
  endfunction

  function automatic int add_stripe(int port, int channel, int page = -1);
    stripe_t s;
    s.port      = port;
    s.channel   = channel;
    s.page      = page < 0 ? pick(PAGES) : page;
    s.id        = (stripes.size() * 7 + port) % (1 << ID_W);
    s.taken     = 0;
    s.dropped   = 0;
    s.completed = 0;
    s.reported  = 0;
    s.failed    = 0;
    stripes.push_back(s);
    port_queue[port].push_back(stripes.size() - 1);
    return stripes.size() - 1;
  endfunction

  // port stand-ins, driven after the falling edge
  always @(negedge clk)
    for (int p = 0; p < PORTS; p++)
      if (port_queue[p].size() > 0 && !(port_word[p] > 0 ? 0 : chance(gap_percent))
          && !(port_word[p] > 0 && chance(gap_percent))) begin
        automatic int number = port_queue[p][0];
        in_valid[p]                 <= 1'b1;
        in_data[32*p +: 32]         <= word_of(number, port_word[p]);
        in_last[p]                  <= port_word[p] == STRIPE_WORDS - 1;
        in_channel[3*p +: 3]        <= 3'(stripes[number].channel);
        in_page[PAGE_W*p +: PAGE_W] <= PAGE_W'(stripes[number].page);
        in_id[ID_W*p +: ID_W]       <= ID_W'(stripes[number].id);
      end else
        in_valid[p] <= 1'b0;

  // A down channel takes stripes without wr_valid, so the port side shows
  // them go.
  always @(posedge clk)
    for (int p = 0; p < PORTS; p++)
      if (in_valid[p] && in_ready[p]) begin
        automatic int number = port_queue[p][0];
        if (in_last[p] && channel_down[in_channel[3*p +: 3]] && !stripes[number].taken)
          stripe_ended(stripes[number].channel, number, 1);
        port_word[p]++;
        if (port_word[p] == STRIPE_WORDS) begin
          port_word[p] = 0;
          void'(port_queue[p].pop_front());
        end
      end

  // ---------------------------------------------------------------------
  // channel stand-ins

  int     stall_percent [CHANNELS];
  bit     stalled [CHANNELS];
  bit     done_hold [CHANNELS];
  int     done_latency = 10;
  int     channel_word [CHANNELS];
  int     channel_stripe [CHANNELS];
  int     channel_order [CHANNELS][$];   // stripes in the order taken
  int     waiting [CHANNELS][$];         // taken, wr_done not yet given
  longint done_due [CHANNELS][$];
  int     max_waiting [CHANNELS];
  int     concurrent_max = 0;

  always @(negedge clk)
    for (int c = 0; c < CHANNELS; c++)
      wr_ready[c] <= !stalled[c] && !chance(stall_percent[c]);

  always @(posedge clk) begin
    automatic int moving = 0;
    wr_done_valid <= '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (wr_valid[c]) begin
        automatic logic [31:0] word = wr_data[32*c +: 32];
        automatic int number;
        if (plant == "word_flip" && channel_word[c] == 9)
          word[0] = !word[0];
        number = int'(word[29:16]);
        check(!channel_down[c], "no write to a channel that is down", $sformatf("channel %0d", c));
        if (wr_ready[c]) begin
          if (channel_word[c] == 0) begin
            channel_stripe[c] = number;
            check(waiting[c].size() < 8, "no new stripe while eight wait for their completion",
                  $sformatf("channel %0d has %0d waiting", c, waiting[c].size()));
          end
          if (number < stripes.size())
            check(number == channel_stripe[c] && word == word_of(number, channel_word[c])
                  && stripes[number].channel == c && int'(wr_page[PAGE_W*c +: PAGE_W]) == stripes[number].page
                  && wr_last[c] == (channel_word[c] == STRIPE_WORDS - 1),
                  "a stripe moves whole, in order, to its own channel and page",
                  $sformatf("channel %0d word %0d carries %h", c, channel_word[c], word));
          else
            check(0, "a stripe moves whole, in order, to its own channel and page", $sformatf("%h", word));
          channel_word[c]++;
          if (channel_word[c] == STRIPE_WORDS) begin
            channel_word[c] = 0;
            stripe_ended(c, channel_stripe[c], 0);
          end
        end
      end
      if (wr_valid[c] && wr_ready[c])
        moving++;

      if (channel_down[c]) begin
        foreach (waiting[c][i])
          stripes[waiting[c][i]].completed = 0;
        waiting[c].delete();
        done_due[c].delete();
      end else if (done_due[c].size() > 0 && done_due[c][0] <= cycle && !done_hold[c]) begin
        wr_done_valid[c] <= 1'b1;
        if (plant != "done_unrecorded")
          stripes[waiting[c][0]].completed = 1;
        if (plant != "done_kept")
          waiting[c].delete(0);
        done_due[c].delete(0);
      end
    end
    if (moving > concurrent_max)
      concurrent_max = moving;
  end

  function automatic void stripe_ended(int channel, int number, bit dropped);
    check(!stripes[number].taken, "each stripe is taken once", $sformatf("stripe %0d", number));
    stripes[number].taken    = 1;
    stripes[number].dropped  = dropped;
    stripes[number].ended_at = cycle;
    channel_order[channel].push_back(number);
    if (!dropped) begin
      waiting[channel].push_back(number);
      done_due[channel].push_back(cycle + longint'(done_latency));
    end
  endfunction

  // ---------------------------------------------------------------------
  // completion reports

  int reports_seen = 0;

  always @(posedge clk)
    for (int p = 0; p < PORTS; p++)
      if (done_valid[p]) begin
        automatic int id = int'(done_id[ID_W*p +: ID_W]);
        automatic int match = -1;
        // the report must be the oldest unreported stripe of some channel
        for (int c = 0; c < CHANNELS; c++)
          foreach (channel_order[c][i]) begin
            automatic int number = channel_order[c][i];
            if (!stripes[number].reported) begin
              if (match < 0 && stripes[number].port == p && stripes[number].id == id)
                match = number;
              break;
            end
          end
        check(match >= 0, "reports come for taken stripes of the port, in each channel's order",
              $sformatf("port %0d id %0d", p, id));
        if (match >= 0) begin
          automatic bit expect_fail = stripes[match].dropped || !stripes[match].completed;
          if (plant == "report_fail")
            expect_fail = !expect_fail;
          check(done_fail[p] == expect_fail, "failed exactly when dropped or not completed before the channel went down",
                $sformatf("stripe %0d to channel %0d: fail %0d, dropped %0d, completed %0d", match,
                          stripes[match].channel, done_fail[p], stripes[match].dropped, stripes[match].completed));
          stripes[match].reported = 1;
          stripes[match].failed   = done_fail[p];
          reports_seen++;
        end
      end

  // ---------------------------------------------------------------------
  // tests

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic drain(int cycles = 20000);
    longint start = cycle;
    bit busy = 1;
    while (busy && cycle - start < cycles) begin
      busy = 0;
      foreach (stripes[i])
        busy |= !stripes[i].reported;
      @(negedge clk);
    end
  endtask

  // random traffic on every port and channel
  task automatic test_random();
    gap_percent = 20;
    done_latency = 30;
    for (int c = 0; c < CHANNELS; c++)
      stall_percent[c] = pick(40);
    for (int n = 0; n < 400; n++)
      void'(add_stripe(pick(PORTS), pick(CHANNELS)));
    drain(200000);
  endtask

  // four ports to four channels move at once
  task automatic test_parallel();
    longint start;
    for (int p = 0; p < PORTS; p++)
      void'(add_stripe(p, 2 * p));
    start = cycle;
    drain();
    check(concurrent_max == 4, "four stripes move at once to different channels",
          $sformatf("at most %0d at once", concurrent_max));
    check(cycle - start < 2 * STRIPE_WORDS, "four parallel stripes take one stripe time",
          $sformatf("%0d cycles", cycle - start));
  endtask

  // two ports on one channel take turns
  task automatic test_round_robin();
    int order [$];
    for (int n = 0; n < 6; n++) begin
      void'(add_stripe(0, 3));
      void'(add_stripe(2, 3));
    end
    drain();
    foreach (channel_order[3][i])
      order.push_back(stripes[channel_order[3][i]].port);
    for (int i = 1; i < order.size(); i++)
      check(order[i] != order[i - 1], "ports waiting for one channel take turns",
            $sformatf("stripe %0d and %0d both from port %0d", i - 1, i, order[i]));
  endtask

  // a stalled channel holds only the port whose next stripe goes to it
  task automatic test_stall();
    int blocked, free_runner;
    stalled[0] = 1;
    blocked = add_stripe(0, 0);
    void'(add_stripe(0, 1));
    for (int n = 0; n < 4; n++)
      free_runner = add_stripe(1, 1 + n);
    wait_cycles(1500);
    check(stripes[free_runner].reported && !stripes[free_runner].failed,
          "a stalled channel does not hold ports bound elsewhere");
    check(!stripes[blocked].taken, "the stalled channel's stripe waits");
    stalled[0] = 0;
    drain();
  endtask

  // eight stripes waiting for completion stop the channel
  task automatic test_flight();
    int ninth;
    done_hold[4] = 1;
    for (int n = 0; n < 8; n++)
      void'(add_stripe(n % PORTS, 4));
    ninth = add_stripe(1, 4);
    wait_cycles(3000);
    check(waiting[4].size() == 8 && !stripes[ninth].taken, "a ninth stripe waits for a completion",
          $sformatf("%0d waiting", waiting[4].size()));
    done_hold[4] = 0;
    drain();
    check(stripes[ninth].reported && !stripes[ninth].failed, "the ninth stripe goes after a completion");
  endtask

  // a channel going down fails its stripes in flight and drops new ones
  task automatic test_down();
    int in_flight [$];
    int later;
    done_hold[5] = 1;
    for (int n = 0; n < 3; n++)
      in_flight.push_back(add_stripe(n, 5));
    void'(add_stripe(3, 6));
    wait_cycles(600);
    channel_down[5] = 1'b1;
    wait_cycles(5);
    later = add_stripe(2, 5);
    void'(add_stripe(0, 6));
    wait_cycles(600);
    foreach (in_flight[i])
      check(stripes[in_flight[i]].reported && stripes[in_flight[i]].failed,
            "stripes in flight fail when their channel goes down");
    check(stripes[later].reported && stripes[later].failed && stripes[later].dropped,
          "a down channel takes a stripe, drops it and reports it failed");
    channel_down[5] = 1'b0;
    done_hold[5] = 0;
    wait_cycles(10);
    later = add_stripe(1, 5);
    drain();
    check(stripes[later].reported && !stripes[later].failed, "the channel works again after coming back up");
  endtask

  // ---------------------------------------------------------------------
  // summary

  string test_name = "random";
  bit    finished = 0;

  task automatic summary();
    int passed = 0, failed = 0, unreported = 0;
    foreach (stripes[i])
      unreported += int'(!stripes[i].reported);
    check(unreported == 0, "every stripe is reported once", $sformatf("%0d unreported", unreported));
    foreach (check_uses[name])
      if (check_errors[name] == 0)
        passed++;
      else begin
        failed++;
        $display("FAILED %s (%0d of %0d uses)", name, check_errors[name], check_uses[name]);
      end
    $display("test %s: %0d cycles, %0d stripes, %0d reports", test_name, cycle, stripes.size(), reports_seen);
    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 ? 0 : 1);
  endtask

  initial begin
    int value;
    if ($value$plusargs("seed=%d", value))
      seed = 32'h0BAD_5EED ^ 32'(value) * 32'h9E37_79B9;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("plant=%s", plant));
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(5);
    case (test_name)
      "random":      test_random();
      "parallel":    test_parallel();
      "round_robin": test_round_robin();
      "stall":       test_stall();
      "flight":      test_flight();
      "down":        test_down();
      default:       check(0, "known test name", test_name);
    endcase
    wait_cycles(50);
    finished = 1;
    summary();
  end

  initial begin
    wait (cycle >= 500000);
    check(finished, "run finishes");
    summary();
  end

endmodule
