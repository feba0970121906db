// Tests of the HyperRAM channel bench, included in the bench module

  int      verbose_bench;
  int      held_off_checks;
  int      held_off_failures;
  realtime time_limit = 4ms;
  int      read_set [$];
  int      write_set [$];

  // ---------------------------------------------------------------------
  // delay setting as seen from the core

  // bit 7 the capture phase, bits 6:0 the tap
  bit         delay_was_down = 1'b1;
  logic [7:0] delay_previous;

  function automatic logic [7:0] expected_setting();
    return {expected_phase, 7'(expected_delay)};
  endfunction

  always @(posedge core_clk) begin
    if (down && !delay_was_down)
      checked(CK_TRAINING, delay_setting == 0, $sformatf("delay_setting %h after the channel restarted", delay_setting));
    if (!down && delay_was_down)
      checked(CK_TRAINING, delay_setting == expected_setting(),
              $sformatf("delay_setting %h when down fell, training chose %h", delay_setting, expected_setting()));
    else if (!down && delay_setting != delay_previous)
      checked(CK_TRAINING, delay_setting == expected_setting(),
              $sformatf("delay_setting moved to %h, training chose %h", delay_setting, expected_setting()));
    delay_was_down = down;
    delay_previous = delay_setting;
  end

  // ---------------------------------------------------------------------
  // helpers

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_up(realtime limit, string what);
    realtime start;
    start = $realtime;
    while (down && $realtime - start < limit)
      @(posedge core_clk);
    expect_true(!down, what);
  endtask

  // An hr_clk reset reaches down two or three core_clk cycles later, so the
  // wait for the channel to come up starts only once down is high.
  task automatic reset_hr_side(realtime length);
    realtime start;
    drive_reset(1'b0, length);
    start = $realtime;
    while (!down && $realtime - start < 1us)
      @(posedge core_clk);
    checked(CK_DOWN, down, "down not high 1 us after the hr reset");
  endtask

  function automatic bit idle();
    return write_queue.size() == 0 && done_expected.size() == 0 && read_queue.size() == 0
        && read_expected.size() == 0;
  endfunction

  task automatic wait_idle(realtime limit);
    realtime start;
    start = $realtime;
    while (!idle() && $realtime - start < limit)
      @(posedge core_clk);
    if (!idle())
      error(CK_END, $sformatf("traffic still outstanding after %0t: %0d to write, %0d without wr_done, %0d to read, %0d reading",
                              limit, write_queue.size(), done_expected.size(), read_queue.size(), read_expected.size()));
  endtask

  task automatic run_until(int done_target, int read_target, realtime limit);
    realtime start;
    int done_start;
    int read_start;
    start = $realtime;
    done_start = total_done;
    read_start = total_reads;
    traffic_on = 1'b1;
    while ((total_done - done_start < done_target || total_reads - read_start < read_target)
           && $realtime - start < limit)
      @(posedge core_clk);
    traffic_on = 1'b0;
    checked(CK_END, total_done - done_start >= done_target && total_reads - read_start >= read_target,
            $sformatf("only %0d stripes written and %0d read in %0t", total_done - done_start,
                      total_reads - read_start, limit));
  endtask

  // The channel must be idle here, so the collision counter has settled.
  task automatic check_collisions();
    wait_core(20);
    checked(CK_COLLISIONS, collisions == 16'(collisions_expected),
            $sformatf("collisions reads %0d, stripe bursts with the flag %0d", collisions, collisions_expected));
  endtask

  task automatic final_readback();
    wait_idle(200us);
    if ($test$plusargs("upset_at_end"))
      device.upset();
    foreach (known_version[page]) begin
      stripe_t stripe;
      stripe.page = page;
      stripe.version = known_version[page];
      check_stripe_in_device(stripe, CK_END);
    end
    foreach (known_version[page])
      if (page_readable(page))
        queue_read(page);
    wait_idle(2ms);
    check_collisions();
  endtask

  function automatic void make_page_set(int count);
    page_set.delete();
    page_set.push_back(0);
    page_set.push_back(PAGES - 1);
    page_set.push_back(1);
    page_set.push_back(PAGES / 2);
    while (page_set.size() < count)
      page_set.push_back(pick(PAGES));
  endfunction

  task automatic power_up();
    reset_driven = 1'b1;
    device_rst_n = 1'b0;
    core_rst_n   = 1'b0;
    hr_rst_n     = 1'b0;
    #300ns;
    device_rst_n = 1'b1;
    #(200ns + pick(10000) * 1ps);
    core_rst_n = 1'b1;
    #(pick(30000) * 1ps);
    hr_rst_n = 1'b1;
  endtask

  // write word and read command for the first cycle up
  task automatic offer_first_access();
    write_stall   = 0;
    command_stall = 0;
    if (write_queue.size() == 0)
      queue_write(write_set.size() > 0 ? write_set[pick(write_set.size())] : page_set[pick(page_set.size())]);
    foreach (known_version[page])
      if (read_queue.size() == 0 && page_readable(page) && !(write_queue.size() > 0 && write_queue[0].page == page))
        queue_read(page);
  endtask

  // A reset in the middle of a stripe burst, at an arbitrary picosecond. The
  // agents keep a write word and a read command offered throughout, so both
  // meet the first cycle after the channel comes back.
  task automatic reset_in_burst(bit core_side);
    int wait_cycles;
    wait_cycles = 20 + pick(250);
    while (!(bus_active && bus_index > 3 && stripe_command(bus_command)))
      @(posedge hr_clk);
    repeat (wait_cycles)
      @(posedge hr_clk);
    #(pick(9999) * 1ps);
    if (verbose_bench)
      $display("%t %s reset in burst %h, %0d stripes without wr_done, %0d reads outstanding",
               $realtime, core_side ? "core_clk" : "hr_clk", bus_command, done_expected.size(), read_expected.size());
    // The core side sees an hr_clk reset only through its synchronizer, so
    // the access waits for down there.
    if (core_side) begin
      offer_first_access();
      drive_reset(core_side, 5ns + pick(200000) * 1ps);
    end else begin
      drive_reset(core_side, 5ns + pick(200000) * 1ps);
      while (!down)
        @(posedge core_clk);
      offer_first_access();
    end

    // the channel is still training, so an access just after the reset is held off
    @(posedge core_clk);
    #1ns;
    held_off_checks++;
    if (!(wr_valid && rd_cmd_valid && !wr_ready && !rd_cmd_ready && down))
      held_off_failures++;
    wait_up(1ms, $sformatf("channel up again after the %s reset", core_side ? "core_clk" : "hr_clk"));
    wait_core(2);
    write_stall   = 10;
    command_stall = 20;
  endtask

  // ---------------------------------------------------------------------
  // tests

  task automatic test_stripes();
    for (int check = 0; check < CK_N; check++)
      check_needed[check] = 1'b1;
    device.collision_percent = 5;
    device.stall_percent     = 1;
    run_until(250, 200, 3ms);
    final_readback();
  endtask

  task automatic test_priority();
    int writes_before;
    int reads_before;
    int done_before;
    check_needed[CK_ORDER] = 1'b1;
    check_needed[CK_READ]  = 1'b1;

    // pages to read, and separate pages to write
    for (int page = 0; page < 8; page++)
      queue_write(64 * page + 3);
    wait_idle(200us);
    for (int page = 0; page < 16; page++)
      write_set.push_back(4096 + 32 * page);

    // reads kept queued: writes wait
    read_stall    = 0;
    command_stall = 0;
    page_set.delete();
    for (int page = 0; page < 8; page++)
      page_set.push_back(64 * page + 3);
    write_permille = 0;
    read_permille  = 1000;
    traffic_on    = 1'b1;
    wait_core(200);
    for (int page = 0; page < 3; page++)
      queue_write(write_set[page]);
    wait_core(500);
    writes_before = stripe_writes_seen;
    reads_before  = stripe_reads_seen;
    wait_core(7500);
    expect_true(stripe_writes_seen == writes_before, $sformatf("no write burst in 150 us of queued reads (%0d)",
                                                                stripe_writes_seen - writes_before));
    expect_true(stripe_reads_seen - reads_before >= 50, $sformatf("reads kept running (%0d bursts)",
                                                                   stripe_reads_seen - reads_before));

    // the core stops taking read data: reads stall, writes go on
    read_stall = 100;
    wait_core(3000);
    reads_before = stripe_reads_seen;
    done_before  = total_done;
    for (int page = 3; page < 12; page++)
      if (page_free(write_set[page]))
        queue_write(write_set[page]);
    wait_core(7500);
    expect_true(stripe_reads_seen == reads_before, $sformatf("no read burst while the read FIFO is full (%0d)",
                                                              stripe_reads_seen - reads_before));
    expect_true(total_done - done_before >= 8, $sformatf("writes complete while reads stall (%0d)",
                                                          total_done - done_before));
    traffic_on = 1'b0;
    read_stall = 10;
    command_stall = 20;
    final_readback();
  endtask

  task automatic test_collisions();
    check_needed[CK_COLLISIONS] = 1'b1;
    check_needed[CK_WRITE] = 1'b1;
    check_needed[CK_READ]  = 1'b1;
    device.collision_percent = 40;
    run_until(120, 100, 2ms);
    final_readback();
    expect_true(collisions_expected > 50, $sformatf("collisions seen on stripe bursts (%0d)", collisions_expected));
    expect_true(collision_mismatches == 0, $sformatf("collision flag read as the device sent it (%0d differ)",
                                                     collision_mismatches));
  endtask

  task automatic test_training();
    realtime delays [4] = '{2.5ns, 5.6ns, 8.0ns, 11.2ns};
    int      failed_before;
    check_needed[CK_TRAINING] = 1'b1;
    check_needed[CK_REGION]   = 1'b1;
    expect_true(trainings == 1, "first training found its window");

    // train again at other clock-to-data times
    foreach (delays[index]) begin
      device.clock_to_data = delays[index];
      reset_hr_side(40ns);
      wait_up(1ms, $sformatf("trained with clock-to-data %0t", delays[index]));
      if (verbose_bench)
        $display("%t trained at tap %0d of phase %0d, P %0d %s", $realtime, delay_setting[6:0], delay_setting[7],
                 trained_pipe, trained_aligned ? "aligned" : "shifted");
      run_until(12, 8, 400us);
    end

    // an eye narrower than four taps fails until it opens again
    failed_before = failed_trainings;
    device.output_skew = 4.96ns;
    drive_reset(1'b0, 40ns);
    while (failed_trainings - failed_before < 2 && $realtime < time_limit - 500us)
      @(posedge core_clk);
    expect_true(down, "down stays high while training fails");
    expect_true(failed_trainings - failed_before >= 2, "training retried after a failed sweep");
    device.output_skew = 2ns;
    wait_up(1ms, "trained once the eye opened");
    run_until(12, 8, 400us);
    final_readback();
    expect_true(trainings == 6, $sformatf("six trainings completed (%0d)", trainings));
  endtask

  task automatic test_retrain();
    int value;
    int run_ms = 3;
    int taps_low = 127;
    int taps_high = -100;
    check_needed[CK_TRAINING] = 1'b1;
    retrain_interval = 10_000;
    write_permille = 3;
    read_permille  = 2;
    device.drift_per_us      = 0.002ns;
    if ($value$plusargs("drift_fs_per_us=%d", value))
      device.drift_per_us = value * 1fs;
    device.clock_to_data_min = 3ns;
    device.clock_to_data_max = 8ns;
    if ($value$plusargs("retrain_run_ms=%d", value))
      run_ms = value;
    if (run_ms > 3)
      time_limit = (run_ms + 2) * 1ms;
    run_until(100 * run_ms, 200 * run_ms / 3, run_ms * 1ms);
    final_readback();
    foreach (measured_positions[index]) begin
      taps_low  = measured_positions[index] < taps_low ? measured_positions[index] : taps_low;
      taps_high = measured_positions[index] > taps_high ? measured_positions[index] : taps_high;
    end
    expect_true(retrainings >= 6, $sformatf("retrained at the interval (%0d)", retrainings));
    expect_true(taps_high - taps_low >= 15, $sformatf("tap followed the drift (position %0d to %0d)", taps_low, taps_high));
    expect_true(faults_seen == 0, $sformatf("no capture fault (%0d)", faults_seen));
    expect_true(longest_hold <= HOLD_LIMIT, $sformatf("no stripe waited more than %0d cycles (%0d)", HOLD_LIMIT,
                                                      longest_hold));
  endtask

  // Stripes offered faster than the channel runs them, so retraining never
  // finds idle time and must take its steps between bursts.
  task automatic test_retrain_load();
    int  value;
    real drift_ps = 2.0;
    if ($value$plusargs("drift_fs_per_us=%d", value))
      drift_ps = value / 1000.0;
    check_needed[CK_TRAINING] = 1'b1;
    time_limit       = 6ms;
    retrain_interval = 10_000;
    write_permille = 1000;
    read_permille  = 3;
    write_stall    = 0;
    read_stall     = 0;
    command_stall  = 0;
    device.drift_per_us      = drift_ps * 1ps;
    device.clock_to_data_min = 3ns;
    device.clock_to_data_max = 8ns;
    run_until(500, 200, 3.2ms);
    final_readback();
    $display("retrain_load: drift %0.3f ps/us, %0d retrainings, %0d stripe bursts during retraining, longest wait %0d cycles over %0d",
             drift_ps, retrainings, stripe_bursts_in_retraining, longest_hold, holds_checked);
    expect_true(retrainings >= 3, $sformatf("retrained under full load (%0d)", retrainings));
    expect_true(stripe_bursts_in_retraining > 0, "stripes ran between retraining steps");
    expect_true(faults_seen == 0, $sformatf("no capture fault (%0d)", faults_seen));
    expect_true(longest_hold <= HOLD_LIMIT, $sformatf("no stripe waited more than %0d cycles (%0d)", HOLD_LIMIT,
                                                      longest_hold));
  endtask

  // Full write load for several retrainings at a multiple of the drift that
  // the board can produce (HyperRAM channel, Drift between retrainings). The
  // bench retrains every 100 us where the service interval is 100 ms, so the
  // tap lags the device by far more than it would on the board.
  task automatic test_retrain_board();
    int  value;
    int  taps_low = 127;
    int  taps_high = -100;
    int  wanted = 6;
    real drift_ps = 0.25;
    if ($value$plusargs("drift_fs_per_us=%d", value))
      drift_ps = value / 1000.0;
    if ($value$plusargs("retrainings=%d", value))
      wanted = value;
    check_needed[CK_TRAINING] = 1'b1;
    time_limit       = 14ms;
    retrain_interval = 10_000;
    write_permille = 1000;
    read_permille  = 3;
    write_stall    = 0;
    read_stall     = 0;
    command_stall  = 0;
    device.drift_per_us      = drift_ps * 1ps;
    device.clock_to_data_min = 3ns;
    device.clock_to_data_max = 8ns;
    traffic_on = 1'b1;
    while (retrainings < wanted && faults_seen == 0 && $realtime < time_limit - 2ms)
      @(posedge core_clk);
    traffic_on = 1'b0;
    final_readback();
    foreach (measured_positions[index]) begin
      taps_low  = measured_positions[index] < taps_low ? measured_positions[index] : taps_low;
      taps_high = measured_positions[index] > taps_high ? measured_positions[index] : taps_high;
    end
    $display("retrain_board: drift %0.3f ps/us, %0d retrainings in %0.2f ms, position %0d to %0d, %0d stripes written, longest wait %0d cycles",
             drift_ps, retrainings, $realtime / 1ms, taps_low, taps_high, total_done, longest_hold);
    expect_true(retrainings >= wanted, $sformatf("retrained %0d times under full load (%0d)", wanted, retrainings));
    expect_true(taps_high - taps_low >= 8, $sformatf("tap followed the drift (position %0d to %0d)", taps_low, taps_high));
    expect_true(faults_seen == 0, $sformatf("no capture fault (%0d)", faults_seen));
    expect_true(longest_hold <= HOLD_LIMIT, $sformatf("no stripe waited more than %0d cycles (%0d)", HOLD_LIMIT,
                                                      longest_hold));
  endtask

  task automatic test_drift_fault();
    check_needed[CK_CAPTURE] = 1'b1;
    write_permille = 3;
    read_permille  = 2;
    device.drift_per_us      = 0.002ns;
    device.clock_to_data_min = 3ns;
    device.clock_to_data_max = 8ns;
    traffic_on = 1'b1;
    while (faults_seen == 0 && $realtime < time_limit - 800us)
      @(posedge core_clk);
    expect_true(faults_seen > 0, "capture fault taken as the device drifted without retraining");
    wait_up(1ms, "channel up after the capture fault");
    device.drift_per_us = 0ns;
    run_until(60, 40, 1ms);
    final_readback();
  endtask

  task automatic test_capture_fault();
    check_needed[CK_CAPTURE] = 1'b1;
    run_until(20, 10, 500us);
    traffic_on = 1'b1;
    device.clock_to_data += 5ns;
    while (faults_seen == 0 && $realtime < time_limit - 800us)
      @(posedge core_clk);
    expect_true(faults_seen == 1, "one capture fault after the clock-to-data step");
    wait_up(1ms, "channel up after the capture fault");
    run_until(40, 30, 1ms);
    final_readback();
  endtask

  task automatic test_reset(bit core_side);
    check_needed[CK_DOWN]  = 1'b1;
    check_needed[CK_WRITE] = 1'b1;
    check_needed[CK_READ]  = 1'b1;
    device.collision_percent = 10;
    traffic_on = 1'b1;
    for (int round = 0; round < 3; round++) begin
      wait_core(500 + pick(3000));
      reset_in_burst(core_side);
      run_until(10, 10, 500us);
      traffic_on = 1'b1;
    end
    traffic_on = 1'b0;
    final_readback();
    expect_true(restarts == 3, $sformatf("three restarts seen by the core (%0d)", restarts));
    expect_true(first_cycle_checks == 3, $sformatf("write word and read command offered in the first cycle up (%0d)",
                                                   first_cycle_checks));
    expect_true(faults_seen == 0, "no capture fault");
    expect_true(held_off_checks == 3 && held_off_failures == 0,
                $sformatf("access in the first cycle after the reset ends is held off (%0d of %0d)",
                          held_off_checks - held_off_failures, held_off_checks));
  endtask

  // Writes offered faster than the bus takes them, so every write burst
  // follows the last one as soon as the channel allows.
  task automatic test_spacing();
    longint first_start;
    int     first_count;
    real    cycles_per_stripe;
    int     shortest;
    int     longest;
    int     gaps;
    check_needed[CK_WRITE] = 1'b1;
    write_permille = 1000;
    read_permille  = 0;
    write_stall    = 0;
    traffic_on     = 1'b1;
    wait_core(2000);
    shortest_stripe_gap = 1000;
    longest_stripe_gap  = 0;
    stripe_gaps         = 0;
    first_start = last_write_start;
    first_count = stripe_writes_seen;
    wait_core(10_000);
    cycles_per_stripe = real'(last_write_start - first_start) / (stripe_writes_seen - first_count);
    shortest = shortest_stripe_gap;
    longest  = longest_stripe_gap;
    gaps     = stripe_gaps;
    traffic_on = 1'b0;
    final_readback();
    expect_true(gaps >= 50 && shortest == 6 && longest == 6,
                $sformatf("CS# high for 6 cycles between back-to-back stripes (%0d to %0d over %0d gaps)",
                          shortest, longest, gaps));
    expect_true(cycles_per_stripe <= 271.0, $sformatf("a stripe write costs 271 cycles (%.1f)", cycles_per_stripe));
  endtask

  // The read budget's eye of 1.31 ns at the capture flops, with the device's
  // clock-to-data time stepped over a whole bit time. At every step the
  // channel must train within READ_REACH_LIMIT of its reset and carry stripes
  // with the device 0.22 ns later and 0.22 ns earlier than at training, the
  // budget's rounding, drift and supply noise on each side (Interface timing
  // budgets, HyperRAM read).
  //
  // The device model starts a byte's noise at the CK edge at the earliest, so
  // its eye is 5 ns less output_skew only while clock_to_data is at least
  // output_skew. The steps therefore start at 4 ns, so that the earlier
  // margin run stays above the skew of 3.69 ns.
  localparam realtime READ_REACH_LIMIT = 500us;

  task automatic settle_for_timing_change();
    traffic_on = 1'b0;
    wait_idle(300us);
    while (bus_active || !cs_n)
      @(posedge hr_clk);
  endtask

  task automatic stripes_at(realtime clock_to_data, string what, input int faults_before, input int restarts_before,
                            output bit ok);
    int done_before;
    int reads_before;
    settle_for_timing_change();
    device.clock_to_data = clock_to_data;
    done_before  = total_done;
    reads_before = total_reads;
    run_until(6, 6, 300us);
    settle_for_timing_change();
    ok = faults_seen == faults_before && restarts == restarts_before && !down
      && total_done - done_before >= 6 && total_reads - reads_before >= 6;
    expect_true(ok, $sformatf("%s: %0d stripes written and %0d read at clock-to-data %0.2f ns, %0d capture faults",
                              what, total_done - done_before, total_reads - reads_before, clock_to_data / 1ns,
                              faults_seen - faults_before));
  endtask

  task automatic test_read_reach();
    int      value;
    int      from_ps = 4000;
    int      to_ps   = 9000;
    int      step_ps = 250;
    int      margin_ps = 220;
    int      failed_steps;
    string   summary [$];
    check_needed[CK_TRAINING] = 1'b1;
    check_needed[CK_CAPTURE]  = 1'b1;
    check_needed[CK_READ]     = 1'b1;
    check_needed[CK_WRITE]    = 1'b1;
    if ($value$plusargs("reach_from_ps=%d", value))
      from_ps = value;
    if ($value$plusargs("reach_to_ps=%d", value))
      to_ps = value;
    if ($value$plusargs("reach_step_ps=%d", value))
      step_ps = value;
    if ($value$plusargs("reach_margin_ps=%d", value))
      margin_ps = value;
    time_limit     = 30ms;
    write_permille = 10;
    read_permille  = 4;
    device.collision_percent = 5;
    device.output_skew = 5ns - 1.31ns;
    expect_true(from_ps * 1ps - margin_ps * 1ps >= device.output_skew,
                $sformatf("every clock-to-data step at least the output skew of %0.2f ns, so the eye is 1.31 ns",
                          device.output_skew / 1ns));

    for (int step_at = from_ps; step_at <= to_ps; step_at += step_ps) begin
      realtime nominal;
      realtime released;
      int      faults_before;
      int      restarts_before;
      int      trainings_before;
      int      failed_before;
      bit      up;
      bit      later_ok;
      bit      earlier_ok;
      logic [7:0] chosen;
      nominal = step_at * 1ps;
      settle_for_timing_change();
      device.clock_to_data = nominal;
      trainings_before = trainings;
      failed_before    = failed_trainings;
      released = $realtime;
      reset_hr_side(40ns);
      while (down && $realtime - released < READ_REACH_LIMIT)
        @(posedge core_clk);
      up = !down && trainings == trainings_before + 1;
      expect_true(up, $sformatf("clock-to-data %0.2f ns: trained within %0.0f us of the reset (%0.1f us, %0d failed sweeps)",
                                nominal / 1ns, READ_REACH_LIMIT / 1us, ($realtime - released) / 1us,
                                failed_trainings - failed_before));
      if (!up) begin
        $display("reach step %0.2f ns: not trained, down %0b", nominal / 1ns, down);
        summary.push_back($sformatf("%5.2f ns  not trained", nominal / 1ns));
        failed_steps++;
        continue;
      end
      chosen = delay_setting;
      $display("reach step %0.2f ns: phase %0d tap %0d, P %0d %s, window %0d to %0d, trained in %0.1f us",
               nominal / 1ns, chosen[7], chosen[6:0], trained_pipe,
               trained_aligned ? "aligned" : "shifted", sweep_low_tap, sweep_high_tap, ($realtime - released) / 1us);
      wait_core(2);
      restarts_before = restarts;
      faults_before   = faults_seen;
      stripes_at(nominal, "at training", faults_before, restarts_before, up);
      stripes_at(nominal + margin_ps * 1ps, "later by the margin", faults_before, restarts_before, later_ok);
      stripes_at(nominal - margin_ps * 1ps, "earlier by the margin", faults_before, restarts_before, earlier_ok);
      summary.push_back($sformatf("%5.2f ns  phase %0d tap %3d  %s", nominal / 1ns, chosen[7], chosen[6:0],
                                  up && later_ok && earlier_ok ? "clean" : "capture faults"));
      if (!(up && later_ok && earlier_ok))
        failed_steps++;
      if (down)
        wait_up(READ_REACH_LIMIT, "channel up again after the capture fault");
    end

    $display("");
    $display("clock-to-data  chosen setting  stripes at +-%0d ps", margin_ps);
    foreach (summary[index])
      $display("%s", summary[index]);
    expect_true(failed_steps == 0, $sformatf("every clock-to-data step trained and kept its margin (%0d steps failed)",
                                             failed_steps));
    settle_for_timing_change();
    device.clock_to_data = from_ps * 1ps;
    final_readback();
  endtask

  // ---------------------------------------------------------------------
  // main

  realtime core_period_setting;

  initial begin
    int value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stripes";
    if ($value$plusargs("seed=%d", value))
      seed = 32'(value) ^ 32'h5eed_1234;
    if ($value$plusargs("verbose=%d", value))
      verbose_bench = value;
    if ($value$plusargs("core_period_ps=%d", value))
      core_period = value * 1ps;
    if ($value$plusargs("core_deviation_ps=%d", value))
      core_deviation = value * 1ps;
    if ($value$plusargs("core_wander_ps=%d", value))
      core_wander = value * 1ps;
    if ($value$plusargs("time_limit_us=%d", value))
      time_limit = value * 1us;
    if (verbose_bench > 2)
      device.verbose = 1;
    $display("test %s, core period %0t, hr period 10 ns", test_name, core_period);

    make_page_set(48);
    power_up();
    wait_up(1ms, "channel up after power-up");
    restarts = 0;

    case (test_name)
      "stripes":       test_stripes();
      "priority":      test_priority();
      "collisions":    test_collisions();
      "training":      test_training();
      "retrain":       test_retrain();
      "retrain_load":  test_retrain_load();
      "retrain_board": test_retrain_board();
      "drift_fault":   test_drift_fault();
      "capture_fault": test_capture_fault();
      "hr_reset":      test_reset(1'b0);
      "core_reset":    test_reset(1'b1);
      "spacing":       test_spacing();
      "read_reach":    test_read_reach();
      default: begin
        $display("unknown test %s", test_name);
        named_failed++;
      end
    endcase

    finish();
  end

  initial begin
    #1ps;
    wait ($realtime >= time_limit);
    $display("time limit of %0t reached", time_limit);
    named_failed++;
    finish();
  end

  function automatic void finish();
    int passed;
    int failed;
    checked(CK_DEVICE, device.errors == 0, $sformatf("%0d device errors", device.errors));
    passed = named_passed;
    failed = named_failed;
    $display("");
    $display("%-48s %10s %8s", "check", "evaluated", "errors");
    for (int check = 0; check < CK_N; check++) begin
      string verdict;
      if (check_errors[check] > 0) begin
        failed++;
        verdict = "FAILED";
      end else if (check_count[check] == 0 && check_needed[check]) begin
        failed++;
        verdict = "NOT RUN";
      end else begin
        passed++;
        verdict = check_count[check] == 0 ? "unused" : "ok";
      end
      $display("%-48s %10d %8d  %s", check_name[check], check_count[check], check_errors[check], verdict);
    end
    $display("stripes written %0d, read %0d, trainings %0d, retrainings %0d, restarts %0d, collisions %0d",
             total_done, total_reads, trainings, retrainings, restarts, collisions_expected);
    $display("shortest CS# high time %0d cycles, %0d between stripes", shortest_gap, shortest_stripe_gap);
    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 ? 0 : 1);
  endfunction
