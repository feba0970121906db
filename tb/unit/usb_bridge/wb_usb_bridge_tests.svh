// Tests of the USB bridge unit bench, included in wb_usb_bridge_tb

  // random batches of every command under device stalls and slow answers
  task automatic test_commands();
    int rxf_permille = 150;
    int txe_permille = 250;
    void'($value$plusargs("rxf_stall=%d", rxf_permille));
    void'($value$plusargs("txe_stall=%d", txe_permille));
    start_up();

    // the examples of the formats: id, then two queue reads
    command_read(ID_ADDRESS);
    command_repeat(QUEUE_ADDRESS, 2);
    settle("examples");

    usb.set_stalls(rxf_permille, txe_permille);
    latency_high = 12;
    for (int batch = 0; batch < 60; batch++) begin
      int commands = $urandom_range(1, 8);
      for (int i = 0; i < commands; i++)
        case ($urandom_range(9))
          0, 1, 2: command_write(random_address(), $urandom);
          3, 4, 5: command_read(random_address());
          6:       command_repeat($urandom_range(1) ? QUEUE_ADDRESS : random_address(), 16'($urandom_range(0, 6)));
          7:       command_repeat(QUEUE_ADDRESS, 16'($urandom_range(0, 40)));
          default: command_other(8'($urandom_range(4, 255)));
        endcase
      settle($sformatf("batch %0d", batch));
    end
  endtask

  // every byte that starts no command
  task automatic test_unknown();
    start_up();
    usb.set_stalls(100, 100);
    for (int value = 0; value < 256; value++) begin
      if (value >= 1 && value <= 3)
        continue;
      command_other(8'(value));
      if (value % 16 == 15) begin
        command_read(16'h0004);
        command_write(16'h0004, $urandom);
        settle($sformatf("bytes up to %02x", value));
      end
    end
    settle("last bytes");
  endtask

  // read repeat counts from 0 to the largest
  task automatic test_repeat();
    logic [15:0] counts [] = '{16'd0, 16'd1, 16'd2, 16'd3, 16'd255, 16'd256, 16'd1000};
    int largest = 65535;
    void'($value$plusargs("largest=%d", largest));
    if (!$test$plusargs("time_limit_us"))
      time_limit = 200ms;
    start_up();
    usb.set_stalls(50, 200);
    latency_low  = 1;
    latency_high = 3;
    command_write(16'h0040, 32'h1234_5678);
    command_repeat(16'h0040, 16'd7);
    command_repeat(16'h0043, 16'd3);
    settle("repeat of a plain register");
    foreach (counts[i]) begin
      command_repeat(QUEUE_ADDRESS, counts[i]);
      settle($sformatf("count %0d", counts[i]));
    end
    command_repeat(QUEUE_ADDRESS, 16'(largest));
    command_read(16'h0040);
    settle($sformatf("count %0d", largest), 100000);
  endtask

  // First reply byte of the next command, in usb_clk cycles after its
  // register request
  task automatic reply_delay(int byte_index, int access_index, output real cycles);
    while (usb.write_times.size() <= byte_index)
      @(posedge usb_clk);
    cycles = (usb.write_times[byte_index] - accesses[access_index].time_made) / (usb.PERIOD * 1ns);
  endtask

  // answers that come late, and a register block that never answers
  task automatic test_timeout();
    real cycles;
    int  first_byte;
    start_up();
    command_write(16'h0014, 32'h0BAD_CAFE);
    command_read(16'h0014);
    settle("before the time-outs");

    // a read answered after about 1,500 usb_clk cycles reads 0xDEAD_BEEF
    usb.write_times.delete();
    usb.bytes_written = 0;
    delay_next = fault == "timeout" ? 700 : 1250;
    usb.send('{8'h02, 8'h00, 8'h14});
    expect_reply('{8'h82, 8'hDE, 8'hAD, 8'hBE, 8'hEF});
    expect_access(1'b0, 16'h0014, 'x);
    command_read(16'h0018);
    while (accesses.size() == 0)
      @(posedge core_clk);
    reply_delay(1, 0, cycles);
    $display("%t time-out reply %0.1f usb_clk cycles after the request", $realtime, cycles);
    checks.check(CK_TIMEOUT, cycles >= 1014 && cycles <= 1060,
                 $sformatf("time-out reply %0.1f usb_clk cycles after the request", cycles));
    settle("late read answer", 40000);

    // a write answered late is given up, takes effect and holds the bus till then
    delay_next = 1250;
    command_write(16'h001C, 32'h5EED_0001);
    command_read(16'h001C);
    command_read(ID_ADDRESS);
    settle("late write answer", 40000);

    // one late word in a read repeat
    delay_index  = request_count + 2;
    delay_cycles = 1250;
    usb.send('{8'h03, 8'h20, 8'h0C, 8'h00, 8'h06});
    begin
      octets_t reply = '{8'h83};
      for (int i = 0; i < 6; i++) begin
        octets_t word = word_bytes(i == 2 ? 32'hDEAD_BEEF : queue_value(queue_expected));
        queue_expected++;
        foreach (word[j])
          reply.push_back(word[j]);
        expect_access(1'b0, QUEUE_ADDRESS, 'x);
      end
      expect_reply(reply);
    end
    settle("late word in a read repeat", 40000);

    // A block that never answers stops the bus: every read times out and
    // only the first request is made. A core reset clears it.
    never_answer = 1'b1;
    usb.send('{8'h02, 8'h00, 8'h04});
    usb.send('{8'h02, 8'h00, 8'h08});
    command_write(16'h000C, 32'h1);
    usb.send('{8'h03, 8'h00, 8'h04, 8'h00, 8'h02});
    expect_reply('{8'h82, 8'hDE, 8'hAD, 8'hBE, 8'hEF});
    expect_reply('{8'h82, 8'hDE, 8'hAD, 8'hBE, 8'hEF});
    expect_reply('{8'h83, 8'hDE, 8'hAD, 8'hBE, 8'hEF, 8'hDE, 8'hAD, 8'hBE, 8'hEF});
    access_expected.delete();
    expect_access(1'b0, 16'h0004, 'x);
    shadow.delete(16'h000C);
    check_replies(30000, "block that never answers");
    check_accesses("block that never answers");
    check_siwu("block that never answers");
    forget();

    #1.3us;
    core_arst_n  = 1'b0;
    never_answer = 1'b0;
    #2us;
    core_arst_n = 1'b1;
    usb_cycles_wait(2);
    command_read(16'h0014);
    command_write(16'h0020, 32'h2);
    command_read(16'h0020);
    settle_after_reset("after the core reset");
  endtask

  // core cycles since usb_arst_n fell, for the rule that no request comes
  // later than 3 core cycles after it
  realtime usb_reset_fell;

  always @(negedge usb_arst_n)
    usb_reset_fell = $realtime;

  always @(posedge core_clk)
    if (!usb_arst_n && core_arst_n && (reg_read || reg_write))
      checks.check(CK_RESET, $realtime - usb_reset_fell <= 3 * core_period + 1ns,
                   $sformatf("request %0.2f core cycles after usb_arst_n fell",
                             ($realtime - usb_reset_fell) / core_period));

  task automatic usb_reset_pulse(int cycles);
    @(posedge usb_clk);
    #($urandom_range(1, 15) * 1ns);
    usb_arst_n = 1'b0;
    usb_cycles_wait(cycles);
    #($urandom_range(1, 15) * 1ns);
    usb_arst_n = 1'b1;
  endtask

  // usb_arst_n alone, in the middle of commands
  task automatic test_usb_reset();
    start_up();
    usb.set_stalls(100, 100);
    command_read(ID_ADDRESS);
    command_write(16'h0020, 32'hAAAA_0001);
    settle("before the resets");

    for (int round = 0; round < 6; round++) begin
      // half a command read by the bridge
      usb.send('{8'h02, 8'h00});
      usb.wait_sent();
      usb_cycles_wait(3);
      fork
        usb_reset_pulse($urandom_range(2, 40));
        begin
          // the next command waits in the device for the release
          wait (!usb_arst_n);
          forget();
          command_read(16'h0020);
          command_write(16'h0024, 32'(round));
          command_read(16'h0024);
        end
      join
      settle_after_reset($sformatf("round %0d, half a command", round));

      // a write already on the bus takes effect
      delay_next = 60;
      command_write(16'h0028, 32'hBEEF_0000 + 32'(round));
      while (accesses.size() == 0)
        @(posedge core_clk);
      usb_reset_pulse($urandom_range(2, 40));
      repeat (4) @(posedge core_clk);
      while (busy)
        @(posedge core_clk);
      forget();
      command_read(16'h0028);
      settle($sformatf("round %0d, write on the bus", round));

      // a reply the host does not take is lost
      usb.hold_txe(1);
      command_read(16'h0028);
      while (accesses.size() == 0 || busy)
        @(posedge core_clk);
      usb_cycles_wait(10);
      usb_reset_pulse($urandom_range(2, 40));
      forget();
      usb.hold_txe(0);
      command_read(16'h0024);
      settle($sformatf("round %0d, reply held", round));

      // anywhere inside a long read repeat
      usb.send('{8'h03, 8'h20, 8'h0C, 8'h00, 8'd40});
      usb_cycles_wait($urandom_range(5, 500));
      usb_reset_pulse($urandom_range(2, 40));
      // a request may still be made up to 3 core cycles after the reset fell
      repeat (4) @(posedge core_clk);
      while (busy)
        @(posedge core_clk);
      forget();
      queue_expected = queue_next;
      command_read(16'h0020);
      command_repeat(QUEUE_ADDRESS, 16'd3);
      settle($sformatf("round %0d, read repeat", round));
    end
  endtask

  // core_arst_n alone, with accesses waiting and commands queued
  task automatic test_core_reset();
    start_up();
    usb.set_stalls(100, 100);
    command_write(16'h0030, 32'h3030_0001);
    command_write(16'h0034, 32'h3434_0001);
    command_read(16'h0030);
    settle("before the resets");

    for (int round = 0; round < 4; round++) begin
      // a read waiting for its answer reads 0xDEAD_BEEF, commands sent
      // meanwhile run after the reset
      delay_next = 500;
      usb.send('{8'h02, 8'h00, 8'h30});
      expect_reply('{8'h82, 8'hDE, 8'hAD, 8'hBE, 8'hEF});
      expect_access(1'b0, 16'h0030, 'x);
      while (accesses.size() == 0)
        @(posedge core_clk);
      #($urandom_range(1, 19) * 1ns);
      core_arst_n = 1'b0;
      usb_cycles_wait(4);
      command_read(16'h0034);
      command_write(16'h0034, 32'h3434_0100 + 32'(round));
      command_read(16'h0034);
      #($urandom_range(1, 3) * 1us + $urandom_range(1, 19) * 1ns);
      core_arst_n = 1'b1;
      settle_after_reset($sformatf("round %0d, read waiting", round), 30000);

      // a write waiting for its answer is lost
      delay_next = 500;
      command_write(16'h0030, 32'h7777_0000);
      shadow[16'h0030] = 32'h3030_0001;
      while (accesses.size() == 0)
        @(posedge core_clk);
      #($urandom_range(1, 19) * 1ns);
      core_arst_n = 1'b0;
      #($urandom_range(1, 3) * 1us);
      core_arst_n = 1'b1;
      command_read(16'h0030);
      settle($sformatf("round %0d, write waiting", round), 30000);
    end
  endtask

  function automatic void need(check_t list []);
    foreach (list[i])
      checks.need(list[i]);
  endfunction

  task automatic run_test(string name);
    case (name)
      "commands": begin
        need('{CK_REPLY, CK_BUS, CK_ONCE, CK_SIWU});
        test_commands();
      end
      "unknown": begin
        need('{CK_REPLY, CK_ONCE, CK_SIWU});
        test_unknown();
      end
      "repeat": begin
        need('{CK_REPLY, CK_BUS, CK_ONCE, CK_SIWU});
        test_repeat();
      end
      "timeout": begin
        need('{CK_REPLY, CK_BUS, CK_ONCE, CK_TIMEOUT, CK_AFTER});
        test_timeout();
      end
      "usb_reset": begin
        need('{CK_REPLY, CK_BUS, CK_ONCE, CK_RESET, CK_AFTER});
        test_usb_reset();
      end
      "core_reset": begin
        need('{CK_REPLY, CK_BUS, CK_ONCE, CK_RESET, CK_AFTER});
        test_core_reset();
      end
      default:
        checks.check(CK_DONE, 1'b0, $sformatf("no test named %s", name));
    endcase
  endtask
