// Unit bench for the clock presence monitor

module wb_clock_monitor_tb;
  import wb_model_pkg::*;

  import "DPI-C" function void exit(input int status);

  localparam int CLOCKS      = 6;
  localparam int STOP_CYCLES = 64;
  localparam int SHORT_CLEAN = 2048;
  localparam int FULL_CLEAN  = 65536;

  // ---------------------------------------------------------------------
  // clocks

  logic    core_clk = 1'b0;
  realtime core_period = 20ns;

  always begin
    #(core_period / 2);
    core_clk = ~core_clk;
  end

  real     nominal [CLOCKS] = '{8.0, 40.0, 400.0, 8.0, 16.667, 12.5};
  real     ppm [CLOCKS]     = '{0.0, 100.0, -100.0, -300.0, 50.0, 0.0};
  string   clock_name [CLOCKS] = '{"rx_clk 125 MHz", "rx_clk 25 MHz", "rx_clk 2.5 MHz", "rx_clk 125 MHz, -300 ppm",
                                   "usb_clk 60 MHz", "lrx_clk 80 MHz"};

  logic [CLOCKS-1:0] watched = '0;
  bit                run [CLOCKS];
  bit                stop_high [CLOCKS];
  realtime           pause [CLOCKS];        // one longer low phase, then back to normal
  realtime           last_edge [CLOCKS];
  realtime           run_start [CLOCKS];    // first edge after the latest long gap
  longint            edges [CLOCKS];
  bit                stopped [CLOCKS];

  function automatic realtime period(int c);
    return nominal[c] * (1.0 + ppm[c] * 1.0e-6) * 1ns;
  endfunction

  for (genvar c = 0; c < CLOCKS; c++) begin : g_clock
    initial begin
      #($urandom_range(1, 997) * 0.01ns);
      forever begin
        if (!run[c] && !stop_high[c]) begin
          stopped[c] = 1'b1;
          while (!run[c])
            #(1ns);
          stopped[c] = 1'b0;
        end
        if ($realtime - last_edge[c] > 60 * core_period || edges[c] == 0)
          run_start[c] = $realtime;
        watched[c]   = 1'b1;
        last_edge[c] = $realtime;
        edges[c]++;
        if (!run[c] && stop_high[c]) begin
          stopped[c] = 1'b1;
          while (!run[c])
            #(1ns);
          stopped[c] = 1'b0;
        end
        #(period(c) / 2);
        watched[c] = 1'b0;
        #(period(c) / 2);
        if (pause[c] > 0) begin
          #(pause[c]);
          pause[c] = 0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // monitors under test

  logic              core_arst_n = 1'b0;
  logic [CLOCKS-1:0] present_short;
  logic [CLOCKS-1:0] present_full;

  wb_clock_monitor #(.CLOCKS(CLOCKS), .STOP_CYCLES(STOP_CYCLES), .CLEAN_CYCLES(SHORT_CLEAN)) short_monitor (
    .core_clk    (core_clk),
    .core_arst_n (core_arst_n),
    .watched_clk (watched),
    .present     (present_short)
  );

  wb_clock_monitor #(.CLOCKS(CLOCKS), .STOP_CYCLES(STOP_CYCLES), .CLEAN_CYCLES(FULL_CLEAN)) full_monitor (
    .core_clk    (core_clk),
    .core_arst_n (core_arst_n),
    .watched_clk (watched),
    .present     (present_full)
  );

  // ---------------------------------------------------------------------
  // checks

  typedef enum int {CK_RISE, CK_RISE_EARLY, CK_FALL, CK_EARLY, CK_STEADY, CK_RESET, CK_DONE, CK_N} check_t;

  string check_names [CK_N] = '{
    "present rises by clean time plus 45 cycles after the start",
    "present rises no earlier than clean time plus 4 cycles",
    "present falls within 68 cycles of the last edge",
    "no stop before the beacon is quiet for 64 cycles",
    "present follows a running or stopped clock",
    "present low after core_arst_n",
    "test ran to its end"
  };

  tally    checks = new();
  string   test_name;
  string   fault;           // +fault=NAME plants one bad input for a checker
  realtime time_limit = 20ms;
  realtime reset_released;
  bit      steady_on;

  // Continuous check of the short monitor: a clock stopped for more than 68
  // core cycles is absent, one running cleanly for the clean time and 45
  // cycles more is present. The core reset counts as a clock start.
  always @(posedge core_clk) begin
    if (steady_on && core_arst_n)
      for (int c = 0; c < CLOCKS; c++) begin
        realtime quiet;
        realtime since;
        bit      seen;
        quiet = $realtime - last_edge[c];
        since = $realtime - (run_start[c] > reset_released ? run_start[c] : reset_released);
        seen  = present_short[c] ^ (fault == "steady" && c == 1 && $realtime > 200us && $realtime < 201us);
        if (quiet > 69 * core_period)
          checks.check(CK_STEADY, !seen, $sformatf("%s absent for %0.1f cycles and still present", clock_name[c],
                                                   quiet / core_period));
        else if (quiet < 2.2 * period(c) && since > (SHORT_CLEAN + 46) * core_period)
          checks.check(CK_STEADY, seen, $sformatf("%s running for %0.1f cycles and not present", clock_name[c],
                                                  since / core_period));
      end
  end

  // times of the latest change of each present bit, at the edge that made it
  realtime short_rose [CLOCKS];
  realtime short_fell [CLOCKS];
  realtime full_rose [CLOCKS];
  logic [CLOCKS-1:0] short_before;
  logic [CLOCKS-1:0] full_before;

  always @(posedge core_clk) begin
    #1ps;
    for (int c = 0; c < CLOCKS; c++) begin
      if (present_short[c] && !short_before[c])
        short_rose[c] = $realtime - 1ps;
      if (!present_short[c] && short_before[c])
        short_fell[c] = $realtime - 1ps;
      if (present_full[c] && !full_before[c])
        full_rose[c] = $realtime - 1ps;
    end
    short_before = present_short;
    full_before  = present_full;
  end

  // ---------------------------------------------------------------------
  // helpers

  // "N core cycles after" an event: the change comes at the N-th core_clk
  // edge after it, which for an event between edges is less than N periods
  function automatic int edges_after(realtime from, realtime to);
    return int'($ceil((to - from) / core_period - 0.001));
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic start_all();
    for (int c = 0; c < CLOCKS; c++)
      run[c] = 1'b1;
  endtask

  task automatic release_reset();
    #($urandom_range(1, 19) * 1ns + 0.3ns);
    core_arst_n    = 1'b1;
    reset_released = $realtime;
  endtask

  // Times the rise of present[c] against the clock's start
  task automatic time_rise(int c, realtime started, bit full, string when);
    int      clean = full ? FULL_CLEAN : SHORT_CLEAN;
    realtime limit = started + (clean + 200) * core_period;
    int      cycles;
    while (!(full ? present_full[c] : present_short[c]) && $realtime < limit)
      @(posedge core_clk);
    #2ps;
    cycles = edges_after(started, (full ? present_full[c] : present_short[c]) ? (full ? full_rose[c] : short_rose[c])
                                                                              : $realtime)
             + (fault == "rise" ? 50 : 0) - (fault == "rise_early" ? 50 : 0);
    checks.check(CK_RISE_EARLY, cycles >= clean + 4,
                 $sformatf("%s: %s present at the core edge %0d after %s, clean time %0d", when, clock_name[c],
                           cycles, when, clean));
    checks.check(CK_RISE, cycles <= clean + 45,
                 $sformatf("%s: %s present at the core edge %0d after %s, clean time %0d", when, clock_name[c], cycles,
                           when, clean));
  endtask

  // Stops clock c and times the fall of present[c]
  task automatic stop_and_time(int c, bit high);
    realtime stop_edge;
    realtime fall;
    int      after_edge;
    int      after_beacon;
    stop_high[c] = high;
    run[c]       = 1'b0;
    while (!stopped[c])
      #(1ns);
    stop_edge = last_edge[c];
    while (present_short[c] && $realtime - stop_edge < 200 * core_period)
      @(posedge core_clk);
    #2ps;
    fall = present_short[c] ? $realtime : short_fell[c];
    after_edge   = edges_after(stop_edge, fall) + (fault == "fall" ? 10 : 0);
    after_beacon = edges_after(stop_edge - period(c), fall) - (fault == "early" ? 10 : 0);
    checks.check(CK_FALL, !present_short[c] && after_edge <= 68,
                 $sformatf("%s stopped %s: present fell at the core edge %0d after the last edge", clock_name[c],
                           high ? "high" : "low", after_edge));
    checks.check(CK_EARLY, after_beacon >= STOP_CYCLES,
                 $sformatf("%s: present fell at the core edge %0d after the last possible beacon change", clock_name[c],
                           after_beacon));
    $display("%t %s stopped %s: present fell at the core edge %0d after its last edge", $realtime, clock_name[c],
             high ? "high" : "low", after_edge);
  endtask

  task automatic restart_and_time(int c);
    realtime started;
    longint  count = edges[c];
    run[c]       = 1'b1;
    stop_high[c] = 1'b0;
    while (edges[c] == count)
      #(1ns);
    started = last_edge[c];
    time_rise(c, started, 1'b0, "restart");
  endtask

  // ---------------------------------------------------------------------
  // tests

  // Full clean time: clocks running through the reset, then clocks that
  // start one by one after it
  task automatic test_startup();
    realtime starts [CLOCKS];
    if (!$test$plusargs("time_limit_us"))
      time_limit = 10ms;
    start_all();
    #(2us);
    release_reset();
    core_cycles(10);
    checks.check(CK_RESET, present_full == '0 && present_short == '0 && fault != "reset",
                 "present high straight after the reset");
    for (int c = 0; c < CLOCKS; c++) begin
      automatic int k = c;
      fork
        time_rise(k, reset_released, 1'b1, "core reset");
      join_none
    end
    wait fork;
    core_cycles(100);

    core_arst_n = 1'b0;
    for (int c = 0; c < CLOCKS; c++)
      run[c] = 1'b0;
    #(2us);
    checks.check(CK_RESET, present_full == '0 && present_short == '0, "present high during the core reset");
    release_reset();
    for (int c = 0; c < CLOCKS; c++) begin
      automatic int k = c;
      #($urandom_range(1, 30) * 1us);
      run[k] = 1'b1;
      while (edges[k] == 0 || stopped[k])
        #(1ns);
      starts[k] = last_edge[k];
      fork
        time_rise(k, starts[k], 1'b1, "clock start");
      join_none
    end
    wait fork;
  endtask

  // each clock stopped at both levels and restarted, the others running on
  task automatic test_stop();
    steady_on = 1'b1;
    start_all();
    #(1us);
    release_reset();
    wait (present_short == '1);
    core_cycles(100);
    for (int round = 0; round < 2; round++)
      for (int c = 0; c < CLOCKS; c++) begin
        #($urandom_range(0, 3000) * 1ns);
        stop_and_time(c, round == 1);
        #($urandom_range(1, 20) * 1us);
        restart_and_time(c);
        core_cycles(200);
      end
    core_cycles(1000);
  endtask

  // Pauses that must not count as a stop, and a few that must
  task automatic test_gaps();
    steady_on = 1'b1;
    start_all();
    #(1us);
    release_reset();
    wait (present_short == '1);
    core_cycles(100);
    for (int round = 0; round < 40; round++) begin
      int      c = $urandom_range(0, CLOCKS - 1);
      realtime quiet;
      // the beacon is quiet for two periods and the pause, at most 60 cycles
      quiet = $urandom_range(40, 60) * core_period;
      if (quiet > 2 * period(c))
        pause[c] = quiet - 2 * period(c);
      core_cycles(200);
      checks.check(CK_STEADY, present_short[c], $sformatf("%s declared stopped after a pause of %0.1f cycles",
                                                         clock_name[c], quiet / core_period));
    end
    for (int c = 0; c < CLOCKS; c++) begin
      pause[c] = 75 * core_period;
      core_cycles(200);
      checks.check(CK_FALL, !present_short[c], $sformatf("%s still present after a pause of 75 cycles",
                                                         clock_name[c]));
      core_cycles(SHORT_CLEAN + 100);
    end
  endtask

  function automatic void need(check_t list []);
    foreach (list[i])
      checks.need(list[i]);
  endfunction

  initial begin
    int value;
    foreach (check_names[i])
      void'(checks.add(check_names[i]));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stop";
    if ($value$plusargs("seed=%d", value))
      void'($urandom(value));
    void'($value$plusargs("fault=%s", fault));
    if ($value$plusargs("core_period_ps=%d", value))
      core_period = value * 1ps;
    if ($value$plusargs("time_limit_us=%d", value))
      time_limit = value * 1us;
    $display("test %s, core period %0t", test_name, core_period);
    checks.need(CK_DONE);
    case (test_name)
      "startup": begin
        need('{CK_RISE, CK_RESET});
        test_startup();
      end
      "stop": begin
        need('{CK_RISE, CK_FALL, CK_EARLY, CK_STEADY});
        test_stop();
      end
      "gaps": begin
        need('{CK_FALL, CK_STEADY});
        test_gaps();
      end
      default:
        checks.check(CK_DONE, 1'b0, $sformatf("no test named %s", test_name));
    endcase
    checks.check(CK_DONE, 1'b1, "");
    finish();
  end

  initial begin
    #1ps;
    wait ($realtime >= time_limit);
    checks.check(CK_DONE, 1'b0, $sformatf("time limit of %0t reached", time_limit));
    finish();
  end

  function automatic void finish();
    int failed;
    failed = checks.report();
    exit(failed == 0 ? 0 : 1);
  endfunction

endmodule
