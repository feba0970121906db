// Unit bench for the USB FIFO bridge and its register bus

module wb_usb_bridge_tb;
  import wb_model_pkg::*;

  import "DPI-C" function void exit(input int status);

  // ---------------------------------------------------------------------
  // clocks and resets

  logic    usb_clk;
  logic    core_clk = 1'b0;
  realtime core_period = 20ns;
  realtime core_offset;
  realtime core_wander = 0.01ns;

  // the core clock wanders so that the phase to usb_clk sweeps through every value
  always begin
    #(core_period / 2 + core_offset / 2);
    core_clk = 1'b1;
    #(core_period / 2 + core_offset / 2);
    core_clk = 1'b0;
  end

  always begin
    #1us;
    core_offset += core_wander;
    if (core_offset > 0.3ns || core_offset < -0.3ns)
      core_wander = -core_wander;
  end

  logic usb_arst_n  = 1'b0;
  logic core_arst_n = 1'b0;

  // ---------------------------------------------------------------------
  // device, bridge and register block

  wire  [7:0]  usb_data;
  logic [7:0]  usb_data_out;
  logic        usb_data_oe;
  logic        usb_rxf_n;
  logic        usb_txe_n;
  logic        usb_rd_n;
  logic        usb_wr_n;
  logic        usb_oe_n;
  logic        usb_siwu_n;
  logic        reg_write;
  logic        reg_read;
  logic [15:0] reg_addr;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_ack;

  assign usb_data = usb_data_oe ? usb_data_out : 8'bz;

  logic oe_fault = 1'b0;

  wb_usb_host usb (
    .clkout (usb_clk),
    .data   (usb_data),
    .rxf_n  (usb_rxf_n),
    .txe_n  (usb_txe_n),
    .rd_n   (usb_rd_n),
    .wr_n   (usb_wr_n),
    .oe_n   (usb_oe_n && !oe_fault),
    .siwu_n (usb_siwu_n)
  );

  // a planted fault: the device sees OE# low during one written byte
  initial begin
    string name;
    #1ps;
    if ($value$plusargs("fault=%s", name) && name == "device") begin
      wait (usb.bytes_written == 3);
      @(negedge usb_clk);
      oe_fault = 1'b1;
      @(negedge usb_clk);
      oe_fault = 1'b0;
    end
  end

  wb_usb_bridge dut (
    .usb_clk, .usb_arst_n, .core_clk, .core_arst_n,
    .usb_data_in (usb_data), .usb_data_out, .usb_data_oe,
    .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .reg_write, .reg_read, .reg_addr, .reg_write_data, .reg_read_data, .reg_ack
  );

  // ---------------------------------------------------------------------
  // checks

  typedef enum int {
    CK_REPLY, CK_BUS, CK_ONCE, CK_DEVICE, CK_SIWU, CK_TIMEOUT, CK_RESET, CK_AFTER, CK_DONE, CK_N
  } check_t;

  string check_names [CK_N] = '{
    "replies equal the register model",
    "register bus rules 1 to 5",
    "each access made once, in order",
    "device interface rules",
    "one SIWU# pulse after each reply",
    "time-out after 1,024 usb_clk cycles",
    "domain reset behaviour",
    "first command after a reset",
    "test ran to its end"
  };

  tally    checks = new();
  string   test_name;
  string   fault;                // +fault=NAME plants one bad input for a checker
  realtime time_limit = 20ms;
  int      seed;

  // ---------------------------------------------------------------------
  // register block: RW words at 0x0004 to 0x00FC and 0x1000 to 0x10FC, the
  // id at 0x0000 and a read-once queue at 0x200C

  localparam logic [15:0] ID_ADDRESS    = 16'h0000;
  localparam logic [15:0] QUEUE_ADDRESS = 16'h200C;
  localparam logic [31:0] ID_VALUE      = 32'h5742_0001;

  function automatic bit is_rw(logic [15:0] address);
    return address[1:0] == 2'b00 && ((address >= 16'h0004 && address <= 16'h00FC) ||
                                     (address >= 16'h1000 && address <= 16'h10FC));
  endfunction

  logic [31:0] registers [logic [15:0]];
  int          queue_next;          // value index of the next queue read
  int          latency_low  = 1;    // answer time in core cycles
  int          latency_high = 6;
  int          delay_next;          // answer time for the next request only, 0 for none
  int          delay_index = -1;    // request number that gets delay_cycles
  int          delay_cycles;
  int          request_count;
  bit          never_answer;
  bit          busy;
  int          countdown;
  bit          pending_write;
  logic [15:0] pending_address;
  logic [31:0] pending_data;

  function automatic logic [31:0] queue_value(int index);
    return 32'hC000_0000 + 32'(index) * 32'h0001_0003;
  endfunction

  function automatic logic [31:0] register_value(logic [15:0] address);
    if (address == ID_ADDRESS)
      return ID_VALUE;
    if (is_rw(address))
      return registers.exists(address) ? registers[address] : 32'h0;
    return 32'hDEAD_BEEF;
  endfunction

  always @(posedge core_clk or negedge core_arst_n)
    if (!core_arst_n) begin
      busy          <= 1'b0;
      reg_ack       <= 1'b0;
      reg_read_data <= '0;
    end else begin
      reg_ack <= 1'b0;
      if (busy) begin
        if (countdown > 1)
          countdown <= countdown - 1;
        else if (!never_answer) begin
          busy    <= 1'b0;
          reg_ack <= 1'b1;
          if (pending_write) begin
            if (is_rw(pending_address))
              registers[pending_address] = pending_data;
          end else if (pending_address == QUEUE_ADDRESS) begin
            reg_read_data <= queue_value(queue_next);
            queue_next++;
          end else
            reg_read_data <= register_value(pending_address);
        end
      end else if (reg_read || reg_write) begin
        busy            <= 1'b1;
        pending_write   <= reg_write;
        pending_address <= reg_addr;
        pending_data    <= reg_write_data;
        countdown       <= request_count == delay_index ? delay_cycles :
                           delay_next != 0 ? delay_next : $urandom_range(latency_low, latency_high);
        delay_next      <= 0;
        request_count++;
      end
    end

  // ---------------------------------------------------------------------
  // register bus monitor

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    realtime     time_made;
  } access_t;

  access_t     accesses [$];
  bit          waiting;
  int          idle_cycles = 100;
  bit          held_write;
  logic [15:0] held_address;
  logic [31:0] held_data;

  always @(posedge core_clk) begin
    if (!core_arst_n) begin
      checks.check(CK_RESET, !reg_read && !reg_write, "register request during the core reset");
      waiting     = 1'b0;
      idle_cycles = 100;
    end else begin
      if (waiting && fault == "bus" && accesses.size() == 5)
        held_address[2] = !held_address[2];
      if (waiting)
        checks.check(CK_BUS, reg_addr == held_address && (!held_write || reg_write_data == held_data),
                     $sformatf("reg_addr or reg_write_data changed while waiting: %04x %08x, held %04x %08x",
                               reg_addr, reg_write_data, held_address, held_data));
      if (reg_read || reg_write) begin
        access_t access;
        checks.check(CK_BUS, !(reg_read && reg_write), "reg_read and reg_write high together");
        checks.check(CK_BUS, !waiting, "request made while another waits for reg_ack");
        checks.check(CK_BUS, waiting || idle_cycles >= 4,
                     $sformatf("request %0d idle cycles after reg_ack", idle_cycles));
        access.write     = reg_write;
        access.address   = reg_addr;
        access.data      = reg_write_data;
        access.time_made = $realtime;
        accesses.push_back(access);
        waiting           = 1'b1;
        held_write        = reg_write;
        held_address      = reg_addr;
        held_data         = reg_write_data;
        idle_cycles       = 0;
      end else if (!waiting)
        idle_cycles++;
      if (reg_ack) begin
        waiting       = 1'b0;
        idle_cycles   = 0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // device side monitor

  longint usb_cycles;
  longint reset_usb_cycles;
  longint core_reset_usb_cycles;

  always @(posedge usb_clk) begin
    usb_cycles++;
    checks.check(CK_DEVICE, !(usb_data_oe && !usb_oe_n), "usb_data_oe high while OE# is low");
    reset_usb_cycles      = usb_arst_n && !(fault == "reset" && reset_usb_cycles > 0 && reset_usb_cycles < 200)
                            ? 0 : reset_usb_cycles + 1;
    core_reset_usb_cycles = core_arst_n ? 0 : core_reset_usb_cycles + 1;
    if (reset_usb_cycles >= 1)
      checks.check(CK_RESET, !(!usb_rd_n && !usb_rxf_n) && !(!usb_wr_n && !usb_txe_n),
                   "byte moved while usb_arst_n is low");
    if (core_reset_usb_cycles >= 4)
      checks.check(CK_RESET, !(!usb_rd_n && !usb_rxf_n), "byte read while the core is in reset");
  end

  // ---------------------------------------------------------------------
  // commands and their expected replies

  logic [31:0] shadow [logic [15:0]];
  int          queue_expected;      // next queue value the bench expects
  octets_t     reply_expected;
  longint      reply_ends [$];      // byte count at the end of each expected reply
  longint      reply_total;
  access_t     access_expected [$];
  int          commands_sent;

  function automatic logic [31:0] shadow_value(logic [15:0] address);
    if (address == ID_ADDRESS)
      return ID_VALUE;
    if (is_rw(address))
      return shadow.exists(address) ? shadow[address] : 32'h0;
    return 32'hDEAD_BEEF;
  endfunction

  function automatic void expect_reply(octets_t bytes);
    foreach (bytes[i])
      reply_expected.push_back(bytes[i]);
    reply_total += bytes.size();
    reply_ends.push_back(reply_total);
  endfunction

  function automatic void expect_access(bit write, logic [15:0] address, logic [31:0] data);
    access_t access;
    access.write   = write;
    access.address = address;
    access.data    = data;
    access_expected.push_back(access);
  endfunction

  function automatic octets_t word_bytes(logic [31:0] value);
    return '{value[31:24], value[23:16], value[15:8], value[7:0]};
  endfunction

  function automatic void command_write(logic [15:0] address, logic [31:0] value);
    usb.write_register(address, value);
    if (is_rw(address))
      shadow[address] = value;
    expect_access(1'b1, address, value);
    commands_sent++;
  endfunction

  function automatic logic [31:0] expected_read(logic [15:0] address);
    if (address == QUEUE_ADDRESS)
      return queue_value(queue_expected++);
    return shadow_value(address);
  endfunction

  function automatic void command_read(logic [15:0] address);
    octets_t reply;
    usb.send('{8'h02, address[15:8], address[7:0]});
    reply = word_bytes(expected_read(address));
    reply.push_front(8'h82);
    expect_reply(reply);
    expect_access(1'b0, address, 'x);
    commands_sent++;
  endfunction

  function automatic void command_repeat(logic [15:0] address, logic [15:0] count);
    octets_t reply;
    usb.send('{8'h03, address[15:8], address[7:0], count[15:8], count[7:0]});
    reply.push_back(8'h83);
    for (int i = 0; i < count; i++) begin
      octets_t word = word_bytes(expected_read(address));
      foreach (word[j])
        reply.push_back(word[j]);
      expect_access(1'b0, address, 'x);
    end
    expect_reply(reply);
    commands_sent++;
  endfunction

  function automatic void command_other(byte unsigned value);
    usb.send('{value});
    expect_reply('{8'hEE, value});
    commands_sent++;
  endfunction

  // Compares what the device collected with the expected replies
  task automatic check_replies(int timeout_cycles = 20000, string when = "");
    byte unsigned value;
    bit           ok;
    int           count = reply_expected.size();
    int           first_bad = -1;
    for (int i = 0; i < count; i++) begin
      usb.receive_byte(value, ok, timeout_cycles);
      if (fault == "reply" && i == 7)
        value ^= 8'h01;
      if (!ok || value != reply_expected[i]) begin
        first_bad = i;
        checks.check(CK_REPLY, 1'b0, $sformatf("%s reply byte %0d of %0d: %s %02x, expected %02x", when, i, count,
                                               ok ? "got" : "timed out,", value, reply_expected[i]));
        break;
      end
    end
    if (first_bad < 0)
      checks.check(CK_REPLY, 1'b1, "");
    reply_expected.delete();
    repeat (20) @(posedge usb_clk);
    checks.check(CK_REPLY, usb.from_chip.size() == 0,
                 $sformatf("%s %0d bytes more than expected, the first %02x", when, usb.from_chip.size(),
                           usb.from_chip.size() > 0 ? usb.from_chip[0] : 8'h00));
  endtask

  // Every expected access made once, in order, and nothing else
  task automatic check_accesses(string when = "");
    int count = access_expected.size();
    // a write at the end of a batch has no reply to wait for
    for (int i = 0; i < 4000 && accesses.size() < count; i++)
      @(posedge core_clk);
    repeat (100) @(posedge core_clk);
    if (fault == "access" && count > 2)
      access_expected[2].address ^= 16'h0004;
    checks.check(CK_ONCE, accesses.size() == count,
                 $sformatf("%s %0d register accesses, expected %0d", when, accesses.size(), count));
    for (int i = 0; i < count && i < accesses.size(); i++)
      if (accesses[i].write != access_expected[i].write || accesses[i].address != access_expected[i].address ||
          (accesses[i].write && accesses[i].data != access_expected[i].data)) begin
        checks.check(CK_ONCE, 1'b0,
                     $sformatf("%s access %0d: %s %04x %08x, expected %s %04x %08x", when, i,
                               accesses[i].write ? "write" : "read", accesses[i].address, accesses[i].data,
                               access_expected[i].write ? "write" : "read", access_expected[i].address,
                               access_expected[i].data));
        break;
      end
    accesses.delete();
    access_expected.delete();
  endtask

  // One SIWU# pulse per reply, after its last byte and before the next one ends
  task automatic check_siwu(string when = "");
    int count = reply_ends.size();
    if (fault == "siwu")
      count++;
    checks.check(CK_SIWU, usb.siwu_after.size() == count,
                 $sformatf("%s %0d SIWU# pulses for %0d replies", when, usb.siwu_after.size(), count));
    foreach (reply_ends[i])
      if (i < usb.siwu_after.size())
        checks.check(CK_SIWU, usb.siwu_after[i] >= reply_ends[i] &&
                              (i + 1 >= reply_ends.size() || usb.siwu_after[i] < reply_ends[i + 1]),
                     $sformatf("%s pulse %0d after byte %0d, the reply ends at byte %0d", when, i,
                               usb.siwu_after[i], reply_ends[i]));
  endtask

  // Forget what the bench expects, after a reset that loses it
  task automatic forget();
    reply_expected.delete();
    access_expected.delete();
    accesses.delete();
    usb.flush();
    usb.siwu_after.delete();
    reply_ends.delete();
    reply_total = 0;
    usb.bytes_written = 0;
  endtask

  // A settled point: replies, accesses and pulses all checked, counters reset
  task automatic settle(string when, int timeout_cycles = 20000);
    check_replies(timeout_cycles, when);
    repeat (40) @(posedge core_clk);
    check_accesses(when);
    check_siwu(when);
    usb.siwu_after.delete();
    usb.bytes_written = 0;
    reply_ends.delete();
    reply_total = 0;
  endtask

  // settle() for the first commands after a reset, which must be served normally
  task automatic settle_after_reset(string when, int timeout_cycles = 20000);
    longint failures_before = checks.failures[CK_REPLY] + checks.failures[CK_ONCE];
    if (fault == "after" && reply_expected.size() > 1)
      reply_expected[1] ^= 8'h01;
    settle(when, timeout_cycles);
    checks.check(CK_AFTER, checks.failures[CK_REPLY] + checks.failures[CK_ONCE] == failures_before,
                 $sformatf("%s: the commands after the reset were not served normally", when));
  endtask

  task automatic usb_cycles_wait(int count);
    repeat (count) @(posedge usb_clk);
  endtask

  task automatic start_up();
    #100ns;
    core_arst_n = 1'b1;
    #37ns;
    usb_arst_n = 1'b1;
    usb_cycles_wait(20);
  endtask

  function automatic logic [15:0] random_address();
    case ($urandom_range(9))
      0:       return ID_ADDRESS;
      1:       return 16'h0004 + 16'($urandom_range(0, 62) * 4);
      2, 3:    return 16'h0004 + 16'($urandom_range(0, 7) * 4);
      4:       return 16'h1000 + 16'($urandom_range(0, 63) * 4);
      5:       return 16'h0004 + 16'($urandom_range(0, 7) * 4) + 16'($urandom_range(1, 3));
      6:       return 16'($urandom);
      default: return 16'h0004 + 16'($urandom_range(0, 3) * 4);
    endcase
  endfunction

  `include "wb_usb_bridge_tests.svh"

  // ---------------------------------------------------------------------
  // run

  initial begin
    int value;
    foreach (check_names[i])
      void'(checks.add(check_names[i]));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "commands";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("fault=%s", fault));
    if ($value$plusargs("core_period_ps=%d", value))
      core_period = value * 1ps;
    if ($value$plusargs("time_limit_us=%d", value))
      time_limit = value * 1us;
    $display("test %s, core period %0t", test_name, core_period);
    checks.need(CK_DONE);
    checks.need(CK_DEVICE);
    run_test(test_name);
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
    checks.check(CK_DEVICE, usb.protocol_errors == 0,
                 $sformatf("%0d device interface errors seen by the host model", usb.protocol_errors));
    $display("commands %0d, bytes read by the bridge %0d, queue reads %0d", commands_sent, usb.bytes_read,
             queue_next);
    failed = checks.report();
    exit(failed == 0 ? 0 : 1);
  endfunction

endmodule
