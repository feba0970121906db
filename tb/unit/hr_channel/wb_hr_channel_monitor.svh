// Device-side monitor of the HyperRAM channel bench, included in the bench module

  localparam int MAX_CYCLES = 512;

  // training tracker states
  typedef enum int {
    T_STARTUP, T_PATTERN, T_SWEEP, T_CENTRE, T_CONFIG, T_SERVICE
  } train_state_t;

  typedef struct {
    bit          pass;
    bit          complete;
    bit          undecided;
    string       reason;
    int          first;
    int          pipe;
    bit          aligned;
    bit          collision;
    int          last_cycle;
  } capture_t;

  train_state_t train_state = T_STARTUP;
  bit      retraining;
  int      sweep_tap;
  bit      sweep_phase;
  bit      sweep_pass [2][128];
  longint  sweep_read_cycle;
  int      expected_centre;
  bit      expected_centre_phase;
  int      expected_delay;
  bit      expected_phase;
  int      trained_pipe;
  bit      trained_aligned;
  longint  trained_cycle;
  int      trainings;
  int      retrainings;
  int      failed_trainings;
  int      sweep_low_tap;
  int      sweep_high_tap;
  int      measured_positions [$];

  // bus monitor state
  longint  hr_cycle;
  bit      bus_active;
  int      bus_index;
  longint  bus_start_cycle;
  longint  cs_rise_cycle = -1;
  bit      previous_stripe;
  int      bus_restarts;
  int      restart_marker;
  longint  restart_cycle;
  longint  last_move_cycle = -100;
  longint  last_load_cycle = -100;
  int      bus_tap;
  bit      bus_phase;
  bit      bus_phase_moved;
  logic [47:0] bus_command;
  realtime bus_start_time;

  logic [15:0] sample_dq     [MAX_CYCLES];
  logic [1:0]  sample_rwds   [MAX_CYCLES];
  logic        sample_ck     [MAX_CYCLES];
  logic        sample_oe     [MAX_CYCLES];
  logic        sample_rwds_oe[MAX_CYCLES];
  logic [15:0] sample_out    [MAX_CYCLES];
  logic        setup_ck;
  logic        setup_oe;

  // dispatch tracking, since the channel last started
  int      write_bursts;
  int      read_bursts;
  int      accepted_pages [$];
  int      collisions_expected;
  int      collision_mismatches;
  bit      fault_expected;
  longint  fault_expected_cycle;
  int      stripe_reads_seen;
  int      stripe_writes_seen;
  int      shortest_gap = 1000;
  int      shortest_stripe_gap = 1000;
  int      longest_stripe_gap;
  longint  last_write_start;
  int      stripe_gaps;

  // wait of a dispatchable stripe for the next stripe burst
  localparam int HOLD_LIMIT = 2040;
  longint  hold_start = -1;
  int      longest_hold;
  int      holds_checked;
  bit      stripe_busy;
  int      stripe_bursts_in_retraining;
  realtime retrain_started;

  // channel restarts: a reset input falls or down rises
  always @(negedge hr_rst_n or negedge core_rst_n or posedge down) begin
    bus_restarts++;
    restart_cycle = hr_cycle;
    if (down && !reset_driven && hr_rst_n && core_rst_n) begin
      check_count[CK_CAPTURE]++;
      if (!fault_expected)
        error(CK_CAPTURE, "channel restarted with no failing read or retraining");
    end
    fault_expected      = 1'b0;
    train_state         = T_STARTUP;
    retraining          = 1'b0;
    write_bursts        = 0;
    read_bursts         = 0;
    accepted_pages.delete();
    collisions_expected = 0;
    hold_start          = -1;
    stripe_busy         = 1'b0;
  end

  function automatic bit stripe_waiting();
    int index;
    if (accepted_pages.size() > 0)
      return 1'b1;
    index = read_bursts - reads_done;
    return index >= 0 && index < read_expected.size()
        && longint'(read_bursts) * STRIPE_WORDS - words_taken <= 2 * STRIPE_WORDS;
  endfunction

  // pages of accepted write stripes, in order
  always @(posedge core_clk)
    if (wr_valid && wr_ready && write_index == STRIPE_WORDS - 1)
      accepted_pages.push_back(write_queue[0].page);

  // ---------------------------------------------------------------------
  // capture rules of the specification, applied to dq_in and rwds_in

  function automatic capture_t reference_capture(int last, bit stripe);
    capture_t result;
    int  needed;
    int  halfwords;
    int  last_strobe;
    int  expected_first;
    bit  pending;
    logic [7:0] high_byte;
    logic [15:0] halfword;

    result.pass       = 1'b0;
    result.complete   = 1'b0;
    result.undecided  = 1'b0;
    result.reason     = "";
    result.first      = -1;
    result.pipe       = 0;
    result.aligned    = 1'b1;
    result.collision  = 1'b0;
    result.last_cycle = -1;
    needed    = stripe ? 256 : 32;
    halfwords = 0;
    pending   = 1'b0;
    high_byte = '0;
    last_strobe = 0;
    expected_first = 0;

    if (stripe) begin
      if (1 + trained_pipe > last)
        begin result.reason = "read ended before the collision flag"; return result; end
      result.collision = trained_aligned ? sample_rwds[1 + trained_pipe][0] : sample_rwds[1 + trained_pipe][1];
      expected_first = (result.collision ? 14 : 8) + trained_pipe;
    end

    for (int cycle = 8; cycle <= last && cycle < MAX_CYCLES; cycle++) begin
      logic [1:0]  strobe;
      logic [15:0] data;
      strobe = sample_rwds[cycle];
      data   = sample_dq[cycle];

      if (cycle >= 390) begin
        result.reason = "read reached cycle 390";
        return result;
      end

      if (result.first < 0) begin
        if (strobe == 2'b00) begin
          if (cycle >= 24) begin
            result.reason = "no first byte by cycle 24";
            return result;
          end
          continue;
        end
        if (strobe == 2'b11) begin
          result.reason = $sformatf("first sample 11 in cycle %0d", cycle);
          return result;
        end
        result.first   = cycle;
        result.aligned = strobe[0];
        if (cycle >= 9 && cycle <= 12)
          result.pipe = cycle - 8;
        else if (cycle >= 15 && cycle <= 18)
          result.pipe = cycle - 14;
        else begin
          result.reason = $sformatf("first byte in cycle %0d", cycle);
          return result;
        end
        if (stripe && (cycle != expected_first || result.aligned != trained_aligned)) begin
          result.reason = $sformatf("first byte in cycle %0d %s, expected %0d %s", cycle,
                                    result.aligned ? "aligned" : "shifted", expected_first,
                                    trained_aligned ? "aligned" : "shifted");
          return result;
        end
        last_strobe = cycle;
        if (result.aligned) begin
          halfword = data;
          if (!stripe && halfword != {pattern_byte(2 * halfwords + 1), pattern_byte(2 * halfwords)}) begin
            result.reason = $sformatf("pattern halfword %0d is %h", halfwords, halfword);
            return result;
          end
          halfwords++;
          result.last_cycle = cycle;
        end else begin
          pending   = 1'b1;
          high_byte = data[15:8];
        end
      end else begin
        if (cycle - last_strobe > 17) begin
          result.reason = $sformatf("more than 16 cycles without a halfword before cycle %0d", cycle);
          return result;
        end
        if (result.aligned) begin
          if (strobe[1]) begin
            result.reason = $sformatf("RWDS high in the falling slot in cycle %0d", cycle);
            return result;
          end
          if (strobe[0]) begin
            last_strobe = cycle;
            halfword = data;
            if (!stripe && halfword != {pattern_byte(2 * halfwords + 1), pattern_byte(2 * halfwords)}) begin
              result.reason = $sformatf("pattern halfword %0d is %h", halfwords, halfword);
              return result;
            end
            halfwords++;
            result.last_cycle = cycle;
          end
        end else begin
          if (pending) begin
            halfword = {data[7:0], high_byte};
            pending  = 1'b0;
            if (!stripe && halfword != {pattern_byte(2 * halfwords + 1), pattern_byte(2 * halfwords)}) begin
              result.reason = $sformatf("pattern halfword %0d is %h", halfwords, halfword);
              return result;
            end
            halfwords++;
            result.last_cycle = cycle;
          end
          if (halfwords == needed)
            break;
          if (strobe[0]) begin
            result.reason = $sformatf("RWDS high in the rising slot in cycle %0d", cycle);
            return result;
          end
          if (strobe[1]) begin
            last_strobe = cycle;
            pending     = 1'b1;
            high_byte   = data[15:8];
          end
        end
      end
      if (halfwords == needed)
        break;
    end

    result.complete  = halfwords == needed;
    result.pass      = result.complete;
    result.undecided = !result.complete;
    if (!result.complete)
      result.reason = $sformatf("read ended after %0d of %0d halfwords", halfwords, needed);
    return result;
  endfunction

  // ---------------------------------------------------------------------
  // training tracker

  function automatic void clear_sweep();
    for (int phase = 0; phase < 2; phase++)
      for (int t = 0; t < 128; t++)
        sweep_pass[phase][t] = 1'b0;
  endfunction

  // Longest run within one phase, the first found on a tie, so phase 0
  // before phase 1 and the lower tap first.
  function automatic void sweep_finished();
    int best_start = 0;
    int best_length = 0;
    bit best_phase = 1'b0;
    for (int phase = 0; phase < 2; phase++) begin
      int run_start = 0;
      int run_length = 0;
      for (int t = 0; t < 128; t++) begin
        if (sweep_pass[phase][t]) begin
          if (run_length == 0)
            run_start = t;
          run_length++;
          if (run_length > best_length) begin
            best_length = run_length;
            best_start  = run_start;
            best_phase  = 1'(phase);
          end
        end else
          run_length = 0;
      end
    end
    sweep_low_tap  = best_start;
    sweep_high_tap = best_start + best_length - 1;
    if (best_length < 4) begin
      expected_centre = -1;
      failed_trainings++;
      if (retraining) begin
        fault_expected       = 1'b1;
        fault_expected_cycle = hr_cycle;
      end else
        train_state = T_STARTUP;
      if (verbose_bench)
        $display("%t sweep found no window of 4 taps", $realtime);
    end else begin
      expected_centre       = best_start + (best_length - 1) / 2;
      expected_centre_phase = best_phase;
      train_state           = T_CENTRE;
      if (verbose_bench)
        $display("%t sweep window %0d to %0d in phase %0d, centre %0d", $realtime, best_start,
                 best_start + best_length - 1, best_phase, expected_centre);
    end
  endfunction

  // Phase 1 samples a quarter period (100 taps) later, so its tap t sees the
  // pin as phase 0 would at tap t - 100.
  function automatic int sampling_position(int tap_value, bit phase);
    return tap_value - (phase ? 100 : 0);
  endfunction

  function automatic void training_read(capture_t result);
    case (train_state)
      T_SERVICE: begin
        check_count[CK_TRAINING]++;
        if (bus_tap != 0 || bus_phase != 1'b0)
          error(CK_TRAINING, $sformatf("retraining starts at tap %0d of phase %0d", bus_tap, bus_phase));
        if (retrain_interval == 0 || hr_cycle - trained_cycle < longint'(retrain_interval))
          error(CK_TRAINING, $sformatf("retraining %0d cycles after the last training, interval %0d",
                                       hr_cycle - trained_cycle, retrain_interval));
        retraining  = 1'b1;
        retrain_started = $realtime;
        if (verbose_bench)
          $display("%t retraining starts, %0d cycles after the last training", $realtime, hr_cycle - trained_cycle);
        train_state = T_SWEEP;
        sweep_tap   = -1;
        sweep_phase = 1'b0;
        clear_sweep();
        training_read(result);
        return;
      end
      // phase 0 from tap 0 up, then a load of tap 0 and phase 1 from tap 0 up
      T_SWEEP: begin
        check_count[CK_TRAINING]++;
        if (sweep_phase == 1'b0 && sweep_tap >= 127) begin
          sweep_phase = 1'b1;
          sweep_tap   = -1;
          if (last_load_cycle <= sweep_read_cycle)
            error(CK_TRAINING, "phase 1 of the sweep starts without a load of tap 0");
        end
        if (bus_tap != sweep_tap + 1 || bus_phase != sweep_phase)
          error(CK_TRAINING, $sformatf("sweep read at tap %0d of phase %0d after tap %0d of phase %0d", bus_tap,
                                       bus_phase, sweep_tap, sweep_phase));
        sweep_tap        = bus_tap;
        sweep_read_cycle = bus_start_cycle;
        if (sweep_tap >= 0 && sweep_tap < 128)
          sweep_pass[sweep_phase][sweep_tap] = result.pass;
        if (sweep_phase && sweep_tap >= 127)
          sweep_finished();
      end
      T_CENTRE: begin
        check_count[CK_TRAINING]++;
        if (bus_tap != expected_centre || bus_phase != expected_centre_phase)
          error(CK_TRAINING, $sformatf("centre read at tap %0d of phase %0d, expected tap %0d of phase %0d (window %0d to %0d)",
                                       bus_tap, bus_phase, expected_centre, expected_centre_phase, sweep_low_tap,
                                       sweep_high_tap));
        if (!result.pass) begin
          failed_trainings++;
          if (retraining) begin
            fault_expected       = 1'b1;
            fault_expected_cycle = hr_cycle;
          end else
            train_state = T_STARTUP;
        end else begin
          expected_delay  = expected_centre;
          expected_phase  = expected_centre_phase;
          trained_pipe    = result.pipe;
          trained_aligned = result.aligned;
          trained_cycle   = hr_cycle;
          measured_positions.push_back(sampling_position(expected_centre, expected_centre_phase));
          if (retraining) begin
            if (verbose_bench)
              $display("%t retraining done in %0.1f us, tap %0d of phase %0d", $realtime,
                       ($realtime - retrain_started) / 1us, expected_centre, expected_centre_phase);
            retrainings++;
            retraining  = 1'b0;
            train_state = T_SERVICE;
          end else begin
            trainings++;
            train_state = T_CONFIG;
          end
        end
      end
      default:
        error(CK_TRAINING, $sformatf("pattern read in training state %s", train_state.name()));
    endcase
  endfunction

  // ---------------------------------------------------------------------
  // bus monitor

  always @(posedge hr_clk) begin
    hr_cycle++;

    if (stripe_waiting() && !stripe_busy && !down) begin
      if (hold_start < 0)
        hold_start = hr_cycle;
    end else
      hold_start = -1;

    // delay control
    check_count[CK_BUS]++;
    if (delay_move) begin
      if (hr_cycle - last_move_cycle < 5)
        error(CK_BUS, $sformatf("MOVE pulses %0d cycles apart", hr_cycle - last_move_cycle));
      if (!delay_load_n)
        error(CK_BUS, "MOVE and LOADN together");
      last_move_cycle = hr_cycle;
    end
    if (!delay_load_n)
      last_load_cycle = hr_cycle;
    if (delay_direction != 1'b0)
      error(CK_BUS, "delay_direction high");
    if (rwds_out != 2'b00)
      error(CK_BUS, $sformatf("rwds_out %b", rwds_out));
    if (|(pin_driven & device_driving()))
      error(CK_DEVICE, "channel and device both drive the bus");

    if (train_state == T_STARTUP && !bus_active && delay_load_n && hr_cycle - restart_cycle < STARTUP_CYCLES)
      error(CK_TRAINING, "LOADN released during the start-up wait");

    if (fault_expected && hr_cycle - fault_expected_cycle > 40) begin
      error(CK_CAPTURE, "no capture fault after a failing read");
      fault_expected = 1'b0;
    end

    if (!bus_active) begin
      if (!cs_n) begin
        bus_active      = 1'b1;
        bus_index       = -1;
        bus_start_cycle = hr_cycle;
        bus_start_time  = $realtime;
        bus_tap         = tap;
        bus_phase       = capture_phase;
        bus_phase_moved = 1'b0;
        restart_marker  = bus_restarts;
        setup_ck        = ck_enable;
        setup_oe        = dq_oe;
      end
    end else begin
      bus_index++;
      if (capture_phase != bus_phase)
        bus_phase_moved = 1'b1;
      if (bus_index < MAX_CYCLES) begin
        sample_dq[bus_index]      = dq_in;
        sample_rwds[bus_index]    = rwds_in;
        sample_ck[bus_index]      = ck_enable;
        sample_oe[bus_index]      = dq_oe;
        sample_rwds_oe[bus_index] = rwds_oe;
        sample_out[bus_index]     = dq_out;
      end
      if (bus_index == 2)
        command_seen();
      if (cs_n) begin
        bus_active  = 1'b0;
        stripe_busy = 1'b0;
        if (restart_marker == bus_restarts && bus_index >= 3)
          transaction_end();
        cs_rise_cycle = restart_marker == bus_restarts ? hr_cycle : -1;
      end
    end
  end

  function automatic logic [8:0] device_driving();
    return {device.rwds_enable && !device.cs_n && device.reset_n,
            {8{device.dq_enable && !device.cs_n && device.reset_n}}};
  endfunction

  function automatic logic [47:0] command_word();
    return {sample_out[0][7:0], sample_out[0][15:8], sample_out[1][7:0], sample_out[1][15:8],
            sample_out[2][7:0], sample_out[2][15:8]};
  endfunction

  function automatic bit stripe_command(logic [47:0] value);
    return value[46:45] == 2'b01 && value[44:35] == '0 && value[20:0] == '0;
  endfunction

  // start of a transaction, once its command is known
  function automatic void command_seen();
    int page;
    int waiting_reads;
    bus_command = command_word();
    page = int'(bus_command[34:21]);
    check_count[CK_COMMAND]++;

    if (restart_marker != bus_restarts)
      return;

    // CS# high time before this transaction
    if (cs_rise_cycle >= 0) begin
      longint high;
      high = bus_start_cycle - cs_rise_cycle;
      checked(CK_BUS, high >= 4, $sformatf("CS# high for %0d cycles", high));
      if (high < shortest_gap)
        shortest_gap = int'(high);
      if (previous_stripe && stripe_command(bus_command)) begin
        checked(CK_BUS, high >= 6, $sformatf("CS# high for %0d cycles between stripes", high));
        if (high < shortest_stripe_gap)
          shortest_stripe_gap = int'(high);
        if (high > longest_stripe_gap)
          longest_stripe_gap = int'(high);
        stripe_gaps++;
      end
    end
    checked(CK_BUS, !setup_ck && !setup_oe, "ck_enable or dq_oe high in the cycle before the command");
    checked(CK_BUS, sample_ck[0] && sample_ck[1] && sample_ck[2] && sample_oe[0] && sample_oe[1] && sample_oe[2],
            "ck_enable or dq_oe low during the command");

    if (bus_command == PATTERN_READ || (stripe_command(bus_command) && bus_command[47]))
      checked(CK_BUS, bus_start_cycle - last_move_cycle > 4 && bus_start_cycle - last_load_cycle > 4,
              $sformatf("read starts %0d cycles after MOVE and %0d after LOADN",
                        bus_start_cycle - last_move_cycle, bus_start_cycle - last_load_cycle));

    if (stripe_command(bus_command)) begin
      check_count[CK_ORDER]++;
      stripe_busy = 1'b1;
      if (train_state != T_SERVICE && !retraining)
        error(CK_ORDER, $sformatf("stripe burst %h in training state %s", bus_command, train_state.name()));
      if (retraining)
        stripe_bursts_in_retraining++;
      checked(CK_TRAINING, bus_tap == expected_delay && bus_phase == expected_phase,
              $sformatf("stripe burst at tap %0d of phase %0d, working tap %0d of phase %0d", bus_tap, bus_phase,
                        expected_delay, expected_phase));
      if (hold_start >= 0) begin
        longint hold;
        hold = bus_start_cycle - hold_start;
        holds_checked++;
        if (hold > longest_hold)
          longest_hold = int'(hold);
        checked(CK_ORDER, hold <= HOLD_LIMIT, $sformatf("stripe waited %0d cycles for the channel%s", hold,
                                                        retraining ? " (retraining)" : ""));
      end
      if (bus_command[47]) begin
        // read: the next accepted command, with room for the whole stripe
        int index;
        index = read_bursts - reads_done;
        if (index < 0 || index >= read_expected.size())
          error(CK_ORDER, $sformatf("read burst of page %0d with no command waiting", page));
        else if (read_expected[index].page != page)
          error(CK_ORDER, $sformatf("read burst of page %0d, next command is page %0d", page,
                                    read_expected[index].page));
        if (longint'(read_bursts) * STRIPE_WORDS - words_taken > 4 * STRIPE_WORDS - STRIPE_WORDS + 2)
          error(CK_ORDER, $sformatf("read burst with %0d words not yet taken", longint'(read_bursts) * STRIPE_WORDS - words_taken));
        read_bursts++;
        stripe_reads_seen++;
      end else begin
        // write: the oldest whole stripe, and no read able to go first
        if (accepted_pages.size() == 0)
          error(CK_ORDER, $sformatf("write burst of page %0d before its stripe was accepted", page));
        else begin
          int front;
          front = accepted_pages.pop_front();
          if (front != page)
            error(CK_ORDER, $sformatf("write burst of page %0d, oldest stripe is page %0d", page, front));
        end
        waiting_reads = 0;
        for (int index = read_bursts - reads_done; index >= 0 && index < read_expected.size(); index++)
          if (read_accept_time[index] < longint'((bus_start_time - 200ns) / 1ps))
            waiting_reads++;
        if (waiting_reads > 0 && longint'(read_bursts) * STRIPE_WORDS - words_taken <= 2 * STRIPE_WORDS)
          error(CK_ORDER, $sformatf("write burst of page %0d while %0d read commands wait", page, waiting_reads));
        write_bursts++;
        stripe_writes_seen++;
        last_write_start = bus_start_cycle;
      end
    end
  endfunction

  // end of a transaction that no restart cut short
  function automatic void transaction_end();
    int low_cycles;
    capture_t result;
    low_cycles = bus_index + 1;

    if (bus_command == CR0_WRITE) begin
      logic [15:0] value;
      value = {sample_out[3][7:0], sample_out[3][15:8]};
      checked(CK_BUS, low_cycles == 5, $sformatf("CR0 write holds CS# low %0d cycles", low_cycles));
      check_count[CK_TRAINING]++;
      if (train_state == T_STARTUP) begin
        checked(CK_COMMAND, value == CR0_FIXED, $sformatf("first CR0 write of %h", value));
        if (bus_start_cycle - restart_cycle < STARTUP_CYCLES)
          error(CK_TRAINING, $sformatf("CR0 written %0d cycles after the restart", bus_start_cycle - restart_cycle));
        train_state = T_PATTERN;
      end else if (train_state == T_CONFIG) begin
        checked(CK_COMMAND, value == CR0_VARIABLE, $sformatf("second CR0 write of %h", value));
        train_state = T_SERVICE;
      end else
        error(CK_TRAINING, $sformatf("CR0 write of %h in training state %s", value, train_state.name()));
      previous_stripe = 1'b0;

    end else if (bus_command == PATTERN_WRITE) begin
      int wrong;
      checked(CK_BUS, low_cycles == 14 + 33, $sformatf("pattern write holds CS# low %0d cycles", low_cycles));
      check_count[CK_TRAINING]++;
      if (train_state != T_PATTERN)
        error(CK_TRAINING, $sformatf("pattern write in training state %s", train_state.name()));
      wrong = 0;
      for (int index = 0; index < PATTERN_BYTES; index++)
        if (device.memory[PATTERN_BASE + index] != pattern_byte(index))
          wrong++;
      checked(CK_TRAINING, wrong == 0, $sformatf("%0d pattern bytes wrong in the device", wrong));
      train_state = T_SWEEP;
      retraining  = 1'b0;
      sweep_tap   = -1;
      sweep_phase = 1'b0;
      clear_sweep();
      previous_stripe = 1'b0;

    end else if (bus_command == PATTERN_READ) begin
      result = reference_capture(bus_index, 1'b0);
      check_read_shape(result, low_cycles);
      checked(CK_TRAINING, !bus_phase_moved, $sformatf("capture phase changed during the pattern read at tap %0d",
                                                       bus_tap));
      if (verbose_bench > 1)
        $display("%t pattern read tap %0d phase %0d %s F %0d P %0d %s %s", $realtime, bus_tap, bus_phase,
                 result.pass ? "pass" : "fail", result.first, result.pipe, result.aligned ? "aligned" : "shifted",
                 result.reason);
      training_read(result);
      previous_stripe = 1'b0;

    end else if (stripe_command(bus_command)) begin
      previous_stripe = 1'b1;
      if (bus_command[47]) begin
        result = reference_capture(bus_index, 1'b1);
        check_read_shape(result, low_cycles);
        checked(CK_TRAINING, !bus_phase_moved, $sformatf("capture phase changed during the stripe read of page %0d",
                                                         bus_command[34:21]));
        check_count[CK_CAPTURE]++;
        if (!result.pass) begin
          if (verbose_bench)
            $display("%t stripe read of page %0d fails its capture: %s", $realtime, bus_command[34:21], result.reason);
          fault_expected       = 1'b1;
          fault_expected_cycle = hr_cycle;
        end
        note_collision(result.collision);
      end else begin
        int data_cycle;
        bit collision;
        collision  = trained_aligned ? sample_rwds[1 + trained_pipe][0] : sample_rwds[1 + trained_pipe][1];
        data_cycle = collision ? 14 : 8;
        checked(CK_BUS, low_cycles == data_cycle + 257,
                $sformatf("stripe write holds CS# low %0d cycles, collision %0b", low_cycles, collision));
        check_write_shape(data_cycle);
        note_collision(collision);
      end

    end else begin
      error(CK_COMMAND, $sformatf("unexpected command %h", bus_command));
      previous_stripe = 1'b0;
    end
  endfunction

  function automatic void note_collision(bit collision);
    if (collision)
      collisions_expected++;
    if (collision != device.command_collision)
      collision_mismatches++;
  endfunction

  // A read holds CS# low until the cycle after its last halfword was captured.
  function automatic void check_read_shape(capture_t result, int low_cycles);
    for (int cycle = 3; cycle <= bus_index - 1 && cycle < MAX_CYCLES; cycle++)
      if (sample_oe[cycle] || sample_rwds_oe[cycle] || !sample_ck[cycle]) begin
        error(CK_BUS, $sformatf("read cycle %0d has dq_oe %0b rwds_oe %0b ck_enable %0b", cycle, sample_oe[cycle],
                                sample_rwds_oe[cycle], sample_ck[cycle]));
        break;
      end
    if (result.complete)
      checked(CK_BUS, low_cycles == result.last_cycle + 3,
              $sformatf("read holds CS# low %0d cycles, last halfword in cycle %0d", low_cycles, result.last_cycle));
    else if (result.undecided)
      error(CK_CAPTURE, $sformatf("channel ended a read with no capture error (%s)", result.reason));
  endfunction

  // the write burst table, cycle by cycle
  function automatic void check_write_shape(int data_cycle);
    int page;
    int bad = -1;
    page = int'(bus_command[34:21]);
    for (int cycle = 0; cycle < data_cycle + 256 && bad < 0; cycle++) begin
      if (!sample_ck[cycle] || !sample_oe[cycle] || sample_rwds_oe[cycle] != (cycle >= 4))
        bad = cycle;
      if (cycle >= 3 && cycle < data_cycle && sample_out[cycle] != 16'h0000)
        bad = cycle;
    end
    checked(CK_BUS, bad < 0, $sformatf("write of page %0d breaks the burst table in cycle %0d", page, bad));
    checked(CK_BUS, !sample_ck[data_cycle + 256] && !sample_oe[data_cycle + 256] && !sample_rwds_oe[data_cycle + 256],
            $sformatf("write of page %0d leaves ck_enable, dq_oe or rwds_oe high in its last cycle", page));
  endfunction

  // ---------------------------------------------------------------------
  // every write the device stores

  bit decode_service;
  bit decode_pattern;
  bit decode_page_accepted;

  always @(device.command_decoded) begin
    int page;
    page = int'(device.command_address >> 9);
    decode_service = train_state == T_SERVICE || retraining;
    decode_pattern = train_state == T_PATTERN;
    decode_page_accepted = 1'b0;
    foreach (done_expected[i])
      if (done_expected[i].page == page)
        decode_page_accepted = 1'b1;
  end

  always @(device.transaction_done) begin
    if (!device.command_read && !device.command_register && device.done_bytes > 0) begin
      int low;
      int high;
      int page;
      low  = int'(device.done_low_address);
      high = int'(device.done_high_address);
      page = int'(device.command_address >> 9);
      check_count[CK_REGION]++;
      if (low >= PATTERN_BASE) begin
        if (high >= PATTERN_BASE + PATTERN_BYTES || device.command_address != PATTERN_BASE)
          error(CK_REGION, $sformatf("write of %h to %h outside the pattern", low, high));
        else if (!decode_pattern)
          error(CK_REGION, "pattern written outside the first training steps");
      end else begin
        if (high >= STRIPE_REGION)
          error(CK_REGION, $sformatf("write from %h to %h crosses 8 MB", low, high));
        else if (device.command_address[8:0] != 0 || low < 512 * page || high > 512 * page + 511)
          error(CK_REGION, $sformatf("write from %h to %h is not inside the stripe of page %0d", low, high, page));
        else if (!decode_service)
          error(CK_REGION, $sformatf("write below 8 MB (page %0d) outside service", page));
        else if (!decode_page_accepted)
          error(CK_REGION, $sformatf("write of page %0d, which has no stripe in flight", page));
      end
    end
  end
