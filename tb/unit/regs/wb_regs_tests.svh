// Register block tests, included in the unit bench

  // reset

  task automatic test_reset();
    check_outputs(CK_RESET, "after reset");
    foreach (map[k])
      if (map[k].address inside {16'h0000, 16'h000C, 16'h0020, 16'h0024, 16'h0080, 16'h0084} ||
          (map[k].address >= 16'h0200 && map[k].address < 16'h0280 && map[k].address[3:0] == 4'h4))
        check_read(CK_RESET, map[k].address, map[k].name);
  endtask

  // map

  task automatic read_all(int check, string what);
    logic [31:0] data;
    foreach (map[k]) begin
      logic [31:0] expected = expected_value(map[k].address);
      read(map[k].address, data);
      void'(compare(check, data & map[k].mask, expected & map[k].mask, {map[k].name, " ", what}));
    end
  endtask

  task automatic test_map();
    logic [31:0] data;

    for (int round = 0; round < 3; round++) begin
      if (round == 1)
        inputs_all_ones();
      else
        randomize_inputs();
      read_all(CK_READ, $sformatf("round %0d", round));

      // RO registers, one write each, then everything again
      foreach (map[k])
        if (map[k].access == RO && map[k].address != 16'h200C) begin
          logic [31:0] expected = expected_value(map[k].address);
          write(map[k].address, random_data());
          read(map[k].address, data);
          void'(compare(CK_READ_ONLY, data, expected, {map[k].name, " after a write"}));
          check_outputs(CK_READ_ONLY, {"after a write to ", map[k].name});
        end
      read_all(CK_READ_ONLY, "after writes to every RO register");

      // RW registers
      foreach (map[k])
        if (map[k].access == RW) begin
          logic [31:0] value = random_data();
          write(map[k].address, value);
          if (rebalancer_writable(map[k].address))
            void'(compare(CK_FORWARD, rebalancer_mem[map[k].address[11:2]], value,
                          {map[k].name, " stored by the rebalancer"}));
          read(map[k].address, data);
          void'(compare(CK_READBACK, data & map[k].mask, value & map[k].mask, {map[k].name, " read back"}));
          check_outputs(CK_READBACK, {"after a write to ", map[k].name});
        end
      read_all(CK_READBACK, "after writes to every RW register");
    end
  endtask

  // unmapped and unaligned

  function automatic void add_unmapped(ref logic [15:0] list[$], input logic [15:0] address);
    if (find(address) < 0)
      list.push_back(address);
  endfunction

  task automatic test_unmapped();
    logic [15:0] list[$];
    logic [31:0] data;
    int          writes_before = rebalancer_writes;
    int          pops_before = trace_pops;
    int          global_gaps[] = '{'h0088, 'h008C, 'h00C0, 'h00FC, 'h0114, 'h0180, 'h01FC, 'h0300, 'h0400, 'h0FFC};
    int          port_gaps[] = '{'h028, 'h02C, 'h040, 'h080, 'h0FC, 'h300, 'h304, 'h308, 'h30C, 'h3E0, 'h3FC};
    int          upper_gaps[] = '{'h2010, 'h2014, 'h2018, 'h201C, 'h2020, 'h2024, 'h2100, 'h2104, 'h2108,
                                  'h210C, 'h2200, 'h3000, 'h4000, 'h8000, 'hF004, 'hFFFC};

    for (int address = 'h0028; address < 'h0040; address += 4) add_unmapped(list, 16'(address));
    for (int address = 'h0060; address < 'h0080; address += 4) add_unmapped(list, 16'(address));
    foreach (global_gaps[k])
      add_unmapped(list, 16'(global_gaps[k]));
    for (int c = 0; c < 16; c++)
      for (int offset = 0; offset < 16; offset += 4)
        add_unmapped(list, 16'('h0200 + 16 * c + offset));
    for (int p = 0; p < PORTS; p++) begin
      int base = 'h1000 + 'h400 * p;
      foreach (port_gaps[k])
        add_unmapped(list, 16'(base + port_gaps[k]));
    end
    foreach (upper_gaps[k])
      add_unmapped(list, 16'(upper_gaps[k]));
    foreach (map[k])
      for (int low = 1; low < 4; low++)
        list.push_back(map[k].address + 16'(low));

    randomize_inputs();
    foreach (list[k]) begin
      read(list[k], data);
      void'(compare(CK_UNMAPPED, data, NO_REGISTER, $sformatf("read of 0x%04h", list[k])));
      write(list[k], random_data());
      check_outputs(CK_UNMAPPED, $sformatf("after a write to 0x%04h", list[k]));
    end
    void'(compare(CK_UNMAPPED, 32'(rebalancer_writes), 32'(writes_before), "rebalancer registers written"));
    void'(compare(CK_UNMAPPED, 32'(trace_pops), 32'(pops_before), "trace_data pops"));
    read_all(CK_UNMAPPED, "after writes to unmapped addresses");
  endtask

  // error flags

  task automatic pulse_events(logic [7:0] events);
    {hr_error_event, link_crc_event, page_map_fatal, free_list_overflow, free_list_fatal,
     ecc_corrected_event} = events;
    tick();
    {hr_error_event, link_crc_event, page_map_fatal, free_list_overflow, free_list_fatal,
     ecc_corrected_event} = '0;
    model_errors    |= {events[7:3], |events[2:0]};
    model_corrected += 32'($countones(events[2:0]));
    tick();
  endtask

  // event input bit for each errors bit
  function automatic logic [7:0] event_for(int bit_index, int source);
    case (bit_index)
      0: return 8'(1 << source);
      default: return 8'(1 << (bit_index + 2));
    endcase
  endfunction

  task automatic test_errors();
    logic [31:0] data;

    randomize_inputs();
    for (int bit_index = 0; bit_index < 6; bit_index++)
      for (int source = 0; source < (bit_index == 0 ? 3 : 1); source++) begin
        string what = $sformatf("errors bit %0d from input %0d", bit_index, source);
        pulse_events(event_for(bit_index, source));
        check_read(CK_W1C, 16'h000C, {what, " set"});
        check_outputs(CK_W1C, {what, " set"});
        idle(20);
        check_read(CK_W1C, 16'h000C, {what, " still set"});
        write(16'h000C, 32'h0);
        check_read(CK_W1C, 16'h000C, {what, " after writing 0"});
        write(16'h000C, ~(32'(1) << bit_index));
        check_read(CK_W1C, 16'h000C, {what, " after writing 1 to the other bits"});
        check_outputs(CK_W1C, what);
        write(16'h000C, 32'(1) << bit_index);
        check_read(CK_W1C, 16'h000C, {what, " after writing 1 to it"});
        check_outputs(CK_W1C, {what, " cleared"});
        check_read(CK_READ, 16'h0020, {what, " ecc_corrected count"});
      end

    // several flags, cleared one at a time
    pulse_events(8'b1010_1101);
    pulse_events(8'b0101_0010);
    check_read(CK_W1C, 16'h000C, "every flag set");
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      write(16'h000C, 32'(1) << bit_index);
      check_read(CK_W1C, 16'h000C, $sformatf("flags after clearing bit %0d", bit_index));
      check_outputs(CK_W1C, $sformatf("after clearing bit %0d", bit_index));
    end

    // corrected events from one, two and three tables in one cycle
    for (int pattern = 1; pattern < 8; pattern++) begin
      pulse_events(8'(pattern));
      check_read(CK_READ, 16'h0020, $sformatf("ecc_corrected after events %b", 3'(pattern)));
    end
    repeat (50) begin
      logic [7:0] events = 8'($urandom_range(0, 7));
      pulse_events(events);
    end
    check_read(CK_READ, 16'h0020, "ecc_corrected after a burst of events");
    write(16'h0020, 32'hFFFF_FFFF);
    check_read(CK_READ_ONLY, 16'h0020, "ecc_corrected after a write");
  endtask

  // error injection

  task automatic pulse_used(bit free_list, bit page_map);
    inject_free_list_used = free_list;
    inject_page_map_used  = page_map;
    tick();
    inject_free_list_used = 1'b0;
    inject_page_map_used  = 1'b0;
    if (free_list) model_inject[1:0] = 2'b00;
    if (page_map) model_inject[3:2] = 2'b00;
    tick();
  endtask

  task automatic test_inject();
    logic [31:0] data;

    write(16'h0024, 32'h9);
    check_read(CK_INJECT, 16'h0024, "free list 01, page map 10");
    check_outputs(CK_INJECT, "armed");
    idle(100);
    check_read(CK_INJECT, 16'h0024, "still armed 100 cycles later");
    pulse_used(1'b1, 1'b0);
    check_read(CK_INJECT, 16'h0024, "free list used");
    check_outputs(CK_INJECT, "free list used");
    pulse_used(1'b0, 1'b1);
    check_read(CK_INJECT, 16'h0024, "page map used");
    check_outputs(CK_INJECT, "page map used");

    write(16'h0024, 32'hF);
    pulse_used(1'b0, 1'b1);
    check_read(CK_INJECT, 16'h0024, "page map used first");
    pulse_used(1'b1, 1'b1);
    check_read(CK_INJECT, 16'h0024, "both used");
    pulse_used(1'b1, 1'b1);
    check_read(CK_INJECT, 16'h0024, "use while clear");

    // A use in the cycle of a new write belongs to the earlier injection,
    // because the new one applies from the cycle after the write.
    write(16'h0024, 32'h5);
    bus_write      = 1'b1;
    bus_addr       = 16'h0024;
    bus_write_data = 32'hA;
    inject_free_list_used = 1'b1;
    inject_page_map_used  = 1'b1;
    tick();
    bus_write = 1'b0;
    inject_free_list_used = 1'b0;
    inject_page_map_used  = 1'b0;
    model_inject = 32'hA;
    idle(4);
    check_read(CK_INJECT, 16'h0024, "written in the cycle of a use");
    check_outputs(CK_INJECT, "written in the cycle of a use");
  endtask

  // decoding of channels, ports and owners

  task automatic test_decode();
    logic [31:0] data;
    logic [31:0] stored [1024];
    int          port_four[] = '{'h2010, 'h2018, 'h2024, 'h2100, 'h2104, 'h2108, 'h210C, 'h2110};

    // each channel its own values
    for (int c = 0; c < CHANNELS; c++)
      write(16'h0204 + 16'(16 * c), 32'h1000_0000 + 32'(c * 'h0111_0111));
    for (int c = 0; c < CHANNELS; c++) begin
      void'(compare(CK_DECODE, hr_retrain_interval[c * 32 +: 32], model_interval[c],
                    $sformatf("hr_retrain_interval output of channel %0d", c)));
      check_read(CK_DECODE, 16'h0204 + 16'(16 * c), $sformatf("channel %0d interval", c));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      hr_trained = 8'(1 << c);
      for (int other = 0; other < CHANNELS; other++) begin
        hr_delay[other * 8 +: 8]        = 8'(other * 45 + 5);
        hr_collisions[other * 16 +: 16] = 16'(other * 'h1111 + 1);
      end
      for (int other = 0; other < CHANNELS; other++) begin
        check_read(CK_DECODE, 16'h0200 + 16'(16 * other), $sformatf("hr_status %0d with channel %0d trained", other, c));
        check_read(CK_DECODE, 16'h0208 + 16'(16 * other), $sformatf("hr_collisions %0d", other));
      end
    end

    // channels 8 to 15 do not exist
    for (int c = CHANNELS; c < 16; c++)
      for (int offset = 0; offset < 16; offset += 4) begin
        read(16'h0200 + 16'(16 * c + offset), data);
        void'(compare(CK_DECODE, data, NO_REGISTER, $sformatf("channel %0d offset %0d", c, offset)));
        write(16'h0200 + 16'(16 * c + offset), 32'hFFFF_FFFF);
        check_outputs(CK_DECODE, $sformatf("after a write to channel %0d", c));
      end

    // each port its own counters
    for (int p = 0; p < PORTS; p++) begin
      port_frames[p * 32 +: 32]     = 32'h1000_0000 * (p + 1) + 32'h10;
      port_fcs_errors[p * 32 +: 32] = 32'h1000_0000 * (p + 1) + 32'h14;
      port_commits[p * 32 +: 32]    = 32'h1000_0000 * (p + 1) + 32'h18;
      port_aborts[p * 32 +: 32]     = 32'h1000_0000 * (p + 1) + 32'h1C;
      port_speed[p * 2 +: 2]        = 2'(p % 3);
      port_overruns[p * 32 +: 32]   = 32'h1000_0000 * (p + 1) + 32'h24;
    end
    for (int p = 0; p < PORTS; p++)
      for (int offset = 'h10; offset <= 'h24; offset += 4)
        check_read(CK_DECODE, 16'h1000 + 16'(p * 'h400 + offset), $sformatf("port %0d counter", p));

    // every rebalancer register of every port and owner
    foreach (stored[k]) stored[k] = rebalancer_mem[k];
    foreach (map[k])
      if (rebalancer_writable(map[k].address)) begin
        logic [31:0] value = {~map[k].address, map[k].address};
        write(map[k].address, value);
        stored[map[k].address[11:2]] = value;
      end
    foreach (stored[k])
      void'(compare(CK_DECODE, rebalancer_mem[k], stored[k], $sformatf("rebalancer word at 0x%04h", 16'h1000 + 16'(4 * k))));
    foreach (map[k])
      if (rebalancer_owns(map[k].address))
        check_read(CK_FORWARD, map[k].address, map[k].name);

    // ports 4 and above and initiators 16 and above do not exist
    foreach (port_four[k]) begin
      logic [15:0] address = 16'(port_four[k]);
      read(address, data);
      void'(compare(CK_DECODE, data, NO_REGISTER, $sformatf("port 4 register 0x%04h", address)));
    end
    for (int p = 0; p < PORTS; p++)
      for (int offset = 'h300; offset < 'h400; offset += 'h40) begin
        logic [15:0] address = 16'h1000 + 16'(p * 'h400 + offset);
        read(address, data);
        void'(compare(CK_DECODE, data, NO_REGISTER, $sformatf("initiator %0d of port %0d", (offset - 'h100) / 32, p)));
      end
  endtask

  // read and write timing

  task automatic test_timing();
    logic [31:0] data;
    int          kinds[] = '{'h0000, 'h0004, 'h1000, 'h1008, 'h1010, 'h1100, 'h0060, 'h0001, 'h1300, 'h200C};

    // a read returns the value of its request cycle
    for (int gap = 0; gap < 3; gap++) begin
      free_count = 15'd100;
      idle(gap);
      free_count     = 15'd200;
      bus_read       = 1'b1;
      bus_addr       = 16'h0010;
      tick();
      bus_read  = 1'b0;
      free_count = 15'd300;
      data = bus_read_data;
      void'(compare(CK_TIMING, data, 32'd200, "free_count read shows the request cycle"));
      idle(4);
    end

    // the same for a value from the rebalancer
    begin
      logic [31:0] old_value = rebalancer_mem['h008 >> 2];
      bus_read = 1'b1;
      bus_addr = 16'h1008;
      tick();
      bus_read = 1'b0;
      void'(compare(CK_TIMING, bus_read_data, old_value, "rebalancer read shows the request cycle"));
      idle(4);
    end

    // a written value reaches the outputs in the acknowledge cycle, not before
    foreach (map[k])
      if (map[k].access == RW && !rebalancer_owns(map[k].address)) begin
        logic [31:0] value = ~expected_value(map[k].address);
        bus_write      = 1'b1;
        bus_addr       = map[k].address;
        bus_write_data = value;
        #3;
        check_outputs(CK_TIMING, {"in the request cycle of a write to ", map[k].name});
        tick();
        bus_write = 1'b0;
        model_write(map[k].address, value);
        #1;
        check_outputs(CK_TIMING, {"in the acknowledge cycle of a write to ", map[k].name});
        idle(4);
      end

    // acknowledge of each kind of access, checked by the monitor
    foreach (kinds[k]) begin
      logic [15:0] address = 16'(kinds[k]);
      read(address, data);
      write(address, expected_value(address));
    end
    idle(50);
  endtask

  // trace_data pops

  task automatic test_trace_pop();
    logic [31:0] data;
    int          pops;
    int          others[] = '{'h200D, 'h200E, 'h200F, 'h2004, 'h2008, 'h2000, 'h200C};

    for (int k = 0; k < 20; k++) begin
      read(16'h200C, data);
      void'(compare(CK_POP, data, 32'h7100_0000 + 32'(k), $sformatf("trace_data read %0d", k)));
      void'(compare(CK_POP, 32'(trace_pops), 32'(k + 1), $sformatf("pops after read %0d", k)));
    end
    pops = trace_pops;
    write(16'h200C, 32'hFFFF_FFFF);
    foreach (others[k]) begin
      logic [15:0] address = 16'(others[k]);
      if (address == 16'h200C)
        write(address, 32'h0);
      else
        read(address, data);
    end
    void'(compare(CK_POP, 32'(trace_pops), 32'(pops), "pops after writes and reads of other addresses"));
  endtask

  // whole-word window

  task automatic test_rw_width();
    logic [31:0] values[] = '{32'h0001_0400, 32'hFFFF_FFFF, 32'h8000_0000, 32'h0000_0400};
    foreach (values[k]) begin
      write(16'h0080, values[k]);
      check_read(CK_READBACK, 16'h0080, "window read back in full");
    end
  endtask
