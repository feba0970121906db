// Unit bench for the register block

module wb_regs_tb;
  import wb_pkg::*;

  import "DPI-C" function void exit(input int status);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  // register bus
  logic        bus_write = 1'b0;
  logic        bus_read = 1'b0;
  logic [15:0] bus_addr = '0;
  logic [31:0] bus_write_data = '0;
  logic [31:0] bus_read_data;
  logic        bus_ack;

  // rebalancer range
  logic        owner_write;
  logic        owner_read;
  logic [15:0] owner_addr;
  logic [31:0] owner_write_data;
  logic [31:0] owner_read_data;
  logic        owner_hit;

  // control outputs
  logic [PORTS-1:0]       port_enable;
  logic                   link_enable;
  logic                   force_retrain;
  logic                   phy_link_gate;
  logic [19:0]            phy_reset_hold;
  logic [1:0]             inject_free_list;
  logic [1:0]             inject_page_map;
  logic                   inject_free_list_used = 1'b0;
  logic                   inject_page_map_used = 1'b0;
  logic [15:0]            window;
  logic [31:0]            data_timeout;
  logic [CHANNELS*32-1:0] hr_retrain_interval;

  // status inputs
  logic                 pool_ready = '0;
  logic [PAGE_W:0]      free_count = '0;
  logic [PAGE_W:0]      floor_reserve = '0;
  logic [2:0]           alloc_ptr = '0;
  logic [2:0]           release_ptr = '0;
  logic [15:0]          lost_pages = '0;
  logic [BANKS*12-1:0]  bank_count = '0;
  logic [2:0]           ecc_corrected_event = '0;
  logic                 free_list_fatal = '0;
  logic                 free_list_overflow = '0;
  logic                 page_map_fatal = '0;
  logic                 link_up = '0;
  logic                 link_training = '0;
  logic                 link_epoch = '0;
  logic [7:0]           link_window = '0;
  logic [SEQ_W-1:0]     link_next_sequence = '0;
  logic [SEQ_W-1:0]     link_completion = '0;
  logic [31:0]          link_replays = '0;
  logic [31:0]          link_retrains = '0;
  logic [31:0]          link_status_errors = '0;
  logic                 link_crc_event = '0;
  logic [CHANNELS-1:0]  hr_trained = '0;
  logic [CHANNELS*8-1:0] hr_delay = '0;     // phase in bit 7 and tap in bits 6:0 a channel
  logic [CHANNELS*16-1:0] hr_collisions = '0;
  logic                 hr_error_event = '0;
  logic [PORTS-1:0]     rx_clock_present = '0;
  logic                 usb_clock_present = '0;
  logic                 return_clock_present = '0;
  logic [PORTS-1:0]     phy_link_up = '0;
  logic [PORTS-1:0]     phy_answered = '0;
  logic                 staging = '0;
  logic [15:2]          staging_address = '0;
  logic [15:0]          staging_value = '0;
  logic                 staging_refused = '0;
  logic [PORTS*32-1:0]  port_frames = '0;
  logic [PORTS*32-1:0]  port_fcs_errors = '0;
  logic [PORTS*32-1:0]  port_overruns = '0;
  logic [PORTS*32-1:0]  port_commits = '0;
  logic [PORTS*32-1:0]  port_aborts = '0;
  logic [PORTS*2-1:0]   port_speed = '0;
  logic                 errors_any;

  // trace
  logic        trace_arm;
  logic [3:0]  trace_source;
  logic [15:0] trace_post_events;
  logic [31:0] trace_trigger_value;
  logic        trace_read_pop;
  logic [31:0] trace_read_data;
  logic        trace_armed = '0;
  logic        trace_triggered = '0;
  logic        trace_done = '0;
  logic [14:0] trace_entries = '0;

  // The bench writes these from a class, and Verilator does not wake the
  // logic that reads a variable written from a class, so the block sees
  // copies made here, two time units after the falling edge.
  logic rst_n_in = '0;
  logic bus_write_in = '0;
  logic bus_read_in = '0;
  logic [15:0] bus_addr_in = '0;
  logic [31:0] bus_write_data_in = '0;
  logic inject_free_list_used_in = '0;
  logic inject_page_map_used_in = '0;
  logic pool_ready_in = '0;
  logic [PAGE_W:0] free_count_in = '0;
  logic [PAGE_W:0] floor_reserve_in = '0;
  logic [2:0] alloc_ptr_in = '0;
  logic [2:0] release_ptr_in = '0;
  logic [15:0] lost_pages_in = '0;
  logic [BANKS*12-1:0] bank_count_in = '0;
  logic [2:0] ecc_corrected_event_in = '0;
  logic free_list_fatal_in = '0;
  logic free_list_overflow_in = '0;
  logic page_map_fatal_in = '0;
  logic link_up_in = '0;
  logic link_training_in = '0;
  logic link_epoch_in = '0;
  logic [7:0] link_window_in = '0;
  logic [SEQ_W-1:0] link_next_sequence_in = '0;
  logic [SEQ_W-1:0] link_completion_in = '0;
  logic [31:0] link_replays_in = '0;
  logic [31:0] link_retrains_in = '0;
  logic [31:0] link_status_errors_in = '0;
  logic link_crc_event_in = '0;
  logic [CHANNELS-1:0] hr_trained_in = '0;
  logic [CHANNELS*8-1:0] hr_delay_in = '0;
  logic [CHANNELS*16-1:0] hr_collisions_in = '0;
  logic hr_error_event_in = '0;
  logic [PORTS-1:0] rx_clock_present_in = '0;
  logic usb_clock_present_in = '0;
  logic return_clock_present_in = '0;
  logic [PORTS-1:0] phy_link_up_in = '0;
  logic [PORTS-1:0] phy_answered_in = '0;
  logic [PORTS*32-1:0] port_frames_in = '0;
  logic [PORTS*32-1:0] port_fcs_errors_in = '0;
  logic [PORTS*32-1:0] port_overruns_in = '0;
  logic [PORTS*32-1:0] port_commits_in = '0;
  logic [PORTS*32-1:0] port_aborts_in = '0;
  logic [PORTS*2-1:0] port_speed_in = '0;
  logic trace_armed_in = '0;
  logic trace_triggered_in = '0;
  logic trace_done_in = '0;
  logic [14:0] trace_entries_in = '0;

  always @(negedge clk) begin
    #2;
    rst_n_in = rst_n;
    bus_write_in = bus_write;
    bus_read_in = bus_read;
    bus_addr_in = bus_addr;
    bus_write_data_in = bus_write_data;
    inject_free_list_used_in = inject_free_list_used;
    inject_page_map_used_in = inject_page_map_used;
    pool_ready_in = pool_ready;
    free_count_in = free_count;
    floor_reserve_in = floor_reserve;
    alloc_ptr_in = alloc_ptr;
    release_ptr_in = release_ptr;
    lost_pages_in = lost_pages;
    bank_count_in = bank_count;
    ecc_corrected_event_in = ecc_corrected_event;
    free_list_fatal_in = free_list_fatal;
    free_list_overflow_in = free_list_overflow;
    page_map_fatal_in = page_map_fatal;
    link_up_in = link_up;
    link_training_in = link_training;
    link_epoch_in = link_epoch;
    link_window_in = link_window;
    link_next_sequence_in = link_next_sequence;
    link_completion_in = link_completion;
    link_replays_in = link_replays;
    link_retrains_in = link_retrains;
    link_status_errors_in = link_status_errors;
    link_crc_event_in = link_crc_event;
    hr_trained_in = hr_trained;
    hr_delay_in = hr_delay;
    hr_collisions_in = hr_collisions;
    hr_error_event_in = hr_error_event;
    rx_clock_present_in = rx_clock_present;
    usb_clock_present_in = usb_clock_present;
    return_clock_present_in = return_clock_present;
    phy_link_up_in = phy_link_up;
    phy_answered_in = phy_answered;
    port_frames_in = port_frames;
    port_fcs_errors_in = port_fcs_errors;
    port_overruns_in = port_overruns;
    port_commits_in = port_commits;
    port_aborts_in = port_aborts;
    port_speed_in = port_speed;
    trace_armed_in = trace_armed;
    trace_triggered_in = trace_triggered;
    trace_done_in = trace_done;
    trace_entries_in = trace_entries;
  end

  wb_regs dut (
    .rst_n                 (rst_n_in),
    .bus_write             (bus_write_in),
    .bus_read              (bus_read_in),
    .bus_addr              (bus_addr_in),
    .bus_write_data        (bus_write_data_in),
    .inject_free_list_used (inject_free_list_used_in),
    .inject_page_map_used  (inject_page_map_used_in),
    .pool_ready            (pool_ready_in),
    .free_count            (free_count_in),
    .floor_reserve         (floor_reserve_in),
    .alloc_ptr             (alloc_ptr_in),
    .release_ptr           (release_ptr_in),
    .lost_pages            (lost_pages_in),
    .bank_count            (bank_count_in),
    .ecc_corrected_event   (ecc_corrected_event_in),
    .free_list_fatal       (free_list_fatal_in),
    .free_list_overflow    (free_list_overflow_in),
    .page_map_fatal        (page_map_fatal_in),
    .link_up               (link_up_in),
    .link_training         (link_training_in),
    .link_epoch            (link_epoch_in),
    .link_window           (link_window_in),
    .link_next_sequence    (link_next_sequence_in),
    .link_completion       (link_completion_in),
    .link_replays          (link_replays_in),
    .link_retrains         (link_retrains_in),
    .link_status_errors    (link_status_errors_in),
    .link_crc_event        (link_crc_event_in),
    .hr_trained            (hr_trained_in),
    .hr_delay              (hr_delay_in),
    .hr_collisions         (hr_collisions_in),
    .hr_error_event        (hr_error_event_in),
    .rx_clock_present      (rx_clock_present_in),
    .usb_clock_present     (usb_clock_present_in),
    .return_clock_present  (return_clock_present_in),
    .phy_link_up           (phy_link_up_in),
    .phy_answered          (phy_answered_in),
    .port_frames           (port_frames_in),
    .port_fcs_errors       (port_fcs_errors_in),
    .port_overruns         (port_overruns_in),
    .port_commits          (port_commits_in),
    .port_aborts           (port_aborts_in),
    .port_speed            (port_speed_in),
    .trace_armed           (trace_armed_in),
    .trace_triggered       (trace_triggered_in),
    .trace_done            (trace_done_in),
    .trace_entries         (trace_entries_in),
    .*
  );

  // ---------------------------------------------------------------------
  // rebalancer stand-in

  // Answers only the addresses the rebalancer owns, and shows a marker on
  // its read data for every other address so a decode that forgets reg_hit
  // reads a wrong value.
  localparam logic [31:0] NOT_HIT_DATA = 32'h0BAD_0BAD;

  logic [31:0] rebalancer_mem [1024];
  int          rebalancer_writes;

  function automatic bit rebalancer_owns(logic [15:0] address);
    int offset = int'(address[9:0]);
    if (address[15:12] != 4'h1 || address[1:0] != 2'b00)
      return 1'b0;
    return offset <= 'h00C || (offset >= 'h100 && offset < 'h300);
  endfunction

  // floor and weight at offsets 0 and 4 of each 16-byte group
  function automatic bit rebalancer_writable(logic [15:0] address);
    return rebalancer_owns(address) && address[3] == 1'b0;
  endfunction

  function automatic logic [31:0] rebalancer_initial(logic [15:0] address);
    return {address ^ 16'hC3A5, address};
  endfunction

  initial
    for (int k = 0; k < 1024; k++)
      rebalancer_mem[k] = rebalancer_initial(16'h1000 + 16'(4 * k));

  always_comb begin
    owner_hit       = rebalancer_owns(owner_addr);
    owner_read_data = owner_hit ? rebalancer_mem[owner_addr[11:2]] : NOT_HIT_DATA;
  end

  always @(posedge clk)
    if (owner_write && rebalancer_writable(owner_addr)) begin
      rebalancer_mem[owner_addr[11:2]] <= owner_write_data;
      rebalancer_writes++;
    end

  // ---------------------------------------------------------------------
  // trace stand-in: each pop moves to the next word

  int trace_pops;

  assign trace_read_data = 32'h7100_0000 + 32'(trace_pops);

  always @(posedge clk)
    if (trace_read_pop)
      trace_pops++;

  // ---------------------------------------------------------------------
  // The bench lives in a class because Verilator copies a module task into
  // every place that calls it, which makes a build of this bench take many
  // minutes.
  class regs_bench;

  // checks

  localparam int CK_RESET     = 0;
  localparam int CK_READ      = 1;
  localparam int CK_READBACK  = 2;
  localparam int CK_READ_ONLY = 3;
  localparam int CK_W1C       = 4;
  localparam int CK_UNMAPPED  = 5;
  localparam int CK_FORWARD   = 6;
  localparam int CK_INJECT    = 7;
  localparam int CK_DECODE    = 8;
  localparam int CK_ACK       = 9;
  localparam int CK_TIMING    = 10;
  localparam int CK_POP       = 11;
  localparam int CK_END       = 12;
  localparam int CK_N         = 13;

  string check_name [CK_N] = '{
    "reset values",
    "every register reads its value at its address",
    "RW registers read back and drive their outputs",
    "RO registers ignore writes",
    "error bits sticky until written with 1",
    "unmapped and unaligned addresses read 0xDEADBEEF and write nothing",
    "rebalancer range forwarded and answered",
    "ecc_inject cleared when used",
    "per-channel and per-port decoding",
    "reg_ack exactly one cycle after each request",
    "read value and write effect in the documented cycles",
    "trace_data popped once per read",
    "test ran to its end"
  };
  string plant_name [CK_N] = '{"reset", "read", "readback", "read_only", "w1c", "unmapped", "forward",
                               "inject", "decode", "ack", "timing", "pop", "end"};

  int    check_count [CK_N];
  int    check_errors [CK_N];
  string fault = "";
  bit    fault_done;
  int    messages;
  longint cycle;

  function automatic void error(int check, string message);
    check_errors[check]++;
    messages++;
    if (messages <= 40)
      $display("ERROR cycle %0d [%s]: %s", cycle, check_name[check], message);
  endfunction

  // One comparison of a check. A planted fault flips bit 0 of the first
  // observed value of the named check.
  function automatic bit compare(int check, logic [31:0] observed, logic [31:0] expected, string what);
    check_count[check]++;
    if (!fault_done && fault == plant_name[check]) begin
      fault_done = 1'b1;
      observed[0] = ~observed[0];
    end
    if (observed !== expected) begin
      error(check, $sformatf("%s: 0x%08h, expected 0x%08h", what, observed, expected));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void summary();
    int passed = 0;
    int failed = 0;
    for (int check = 0; check < CK_N; check++) begin
      if (check_count[check] == 0 && check != CK_END)
        continue;
      if (check_count[check] > 0 && check_errors[check] == 0) begin
        passed++;
        $display("ok     %s (%0d comparisons)", check_name[check], check_count[check]);
      end else begin
        failed++;
        $display("FAILED %s (%0d comparisons, %0d errors)", check_name[check], check_count[check],
                 check_errors[check]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 ? 0 : 1);
  endfunction

  // ---------------------------------------------------------------------
  // register model

  localparam logic [31:0] NO_REGISTER = 32'hDEAD_BEEF;

  typedef enum {RO, RW, W1C} access_t;

  typedef struct {
    logic [15:0] address;
    string       name;
    access_t     access;
    logic [31:0] mask;
  } register_t;

  register_t map[$];

  function automatic void add(logic [15:0] address, string name, access_t access, logic [31:0] mask = '1);
    register_t entry;
    entry.address = address;
    entry.name    = name;
    entry.access  = access;
    entry.mask    = mask;
    map.push_back(entry);
  endfunction

  // Only the fields the register map names are compared on read-back.
  localparam logic [31:0] CONTROL_FIELDS = 32'h0000_070F;
  localparam logic [31:0] INJECT_FIELDS  = 32'h0000_000F;
  localparam logic [31:0] TRACE_FIELDS   = 32'hFFFF_00F1;

  // Values of the block's own RW registers as last written. The window is a
  // whole word and its output to the rebalancer saturates at 65,535.
  logic [31:0] model_control;
  logic [31:0] model_inject;
  logic [31:0] model_window;
  logic [31:0] model_timeout;
  logic [31:0] model_phy_hold;
  logic [31:0] model_interval [CHANNELS];
  logic [31:0] model_trace_control;
  logic [31:0] model_trigger_value;
  logic [5:0]  model_errors;
  logic [31:0] model_corrected;
  bit          window_whole_word;

  function automatic void build_map();
    map.delete();
    add(16'h0000, "id", RO);
    add(16'h0004, "control", RW, CONTROL_FIELDS);
    add(16'h0008, "status", RO);
    add(16'h000C, "errors", W1C);
    add(16'h0010, "free_count", RO);
    add(16'h0014, "floor_reserve", RO);
    add(16'h0018, "pointers", RO);
    add(16'h001C, "lost_pages", RO);
    add(16'h0020, "ecc_corrected", RO);
    add(16'h0024, "ecc_inject", RW, INJECT_FIELDS);
    add(16'h0028, "phy_link", RO);
    add(16'h002C, "staging", RO);
    add(16'h0030, "phy_reset_hold", RW, 32'h000F_FFFF);
    for (int b = 0; b < BANKS; b++)
      add(16'h0040 + 16'(4 * b), $sformatf("bank_count[%0d]", b), RO);
    add(16'h0080, "window", RW, 32'hFFFF_FFFF);
    add(16'h0084, "data_timeout", RW);
    add(16'h0100, "link_status", RO);
    add(16'h0104, "link_sequence", RO);
    add(16'h0108, "link_replays", RO);
    add(16'h010C, "link_retrains", RO);
    add(16'h0110, "link_status_errors", RO);
    for (int c = 0; c < CHANNELS; c++) begin
      add(16'h0200 + 16'(16 * c), $sformatf("hr_status[%0d]", c), RO);
      add(16'h0204 + 16'(16 * c), $sformatf("hr_retrain_interval[%0d]", c), RW);
      add(16'h0208 + 16'(16 * c), $sformatf("hr_collisions[%0d]", c), RO);
    end
    for (int p = 0; p < PORTS; p++) begin
      logic [15:0] base = 16'h1000 + 16'(p * 'h400);
      add(base + 16'h00, $sformatf("port_floor[%0d]", p), RW);
      add(base + 16'h04, $sformatf("port_weight[%0d]", p), RW);
      add(base + 16'h08, $sformatf("port_held[%0d]", p), RO);
      add(base + 16'h0C, $sformatf("port_share[%0d]", p), RO);
      add(base + 16'h10, $sformatf("port_frames[%0d]", p), RO);
      add(base + 16'h14, $sformatf("port_fcs_errors[%0d]", p), RO);
      add(base + 16'h18, $sformatf("port_commits[%0d]", p), RO);
      add(base + 16'h1C, $sformatf("port_aborts[%0d]", p), RO);
      add(base + 16'h20, $sformatf("port_speed[%0d]", p), RO);
      add(base + 16'h24, $sformatf("port_overruns[%0d]", p), RO);
      for (int i = 0; i < INITIATORS; i++)
        for (int k = 0; k < CLASSES; k++) begin
          logic [15:0] owner = base + 16'h100 + 16'(32 * i + 16 * k);
          add(owner + 16'h0, $sformatf("owner_floor[%0d][%0d][%0d]", p, i, k), RW);
          add(owner + 16'h4, $sformatf("owner_weight[%0d][%0d][%0d]", p, i, k), RW);
          add(owner + 16'h8, $sformatf("owner_held[%0d][%0d][%0d]", p, i, k), RO);
          add(owner + 16'hC, $sformatf("owner_share[%0d][%0d][%0d]", p, i, k), RO);
        end
    end
    add(16'h2000, "trace_control", RW, TRACE_FIELDS);
    add(16'h2004, "trace_status", RO);
    add(16'h2008, "trace_trigger_value", RW);
    add(16'h200C, "trace_data", RO);
  endfunction

  function automatic int find(logic [15:0] address);
    foreach (map[k])
      if (map[k].address == address)
        return k;
    return -1;
  endfunction

  function automatic void model_reset();
    model_control       = '0;
    model_inject        = '0;
    model_window        = 32'd1024;
    model_timeout       = 32'd500_000;
    model_phy_hold      = 32'd500_000;
    foreach (model_interval[c]) model_interval[c] = 32'd10_000_000;
    model_trace_control = '0;
    model_trigger_value = '0;
    model_errors        = '0;
    model_corrected     = '0;
  endfunction

  // expected read of a mapped address from the model and the inputs
  function automatic logic [31:0] expected_value(logic [15:0] address);
    int offset;
    int port;
    int channel;
    case (address)
      16'h0000: return 32'h5742_0001;
      16'h0004: return model_control;
      16'h0008: return {8'd0, hr_trained, 6'd0, return_clock_present, usb_clock_present, rx_clock_present,
                        2'd0, link_up, pool_ready};
      16'h000C: return 32'(model_errors);
      16'h0010: return 32'(free_count);
      16'h0014: return 32'(floor_reserve);
      16'h0018: return 32'(release_ptr) << 8 | 32'(alloc_ptr);
      16'h001C: return 32'(lost_pages);
      16'h0020: return model_corrected;
      16'h0024: return model_inject;
      16'h0028: return 32'(phy_answered) << 8 | 32'(phy_link_up);
      16'h002C: return {staging_value, staging_address, 1'b0, staging};
      16'h0030: return model_phy_hold;
      16'h0080: return model_window;
      16'h0084: return model_timeout;
      16'h0100: return {16'd0, link_window, 5'd0, link_epoch, link_training, link_up};
      16'h0104: return {link_completion, link_next_sequence};
      16'h0108: return link_replays;
      16'h010C: return link_retrains;
      16'h0110: return link_status_errors;
      16'h2000: return model_trace_control;
      16'h2004: return {1'b0, trace_entries, 13'd0, trace_done, trace_triggered, trace_armed};
      16'h2008: return model_trigger_value;
      16'h200C: return trace_read_data;
      default: ;
    endcase
    if (address >= 16'h0040 && address < 16'h0060)
      return 32'(bank_count[(address - 16'h0040) / 4 * 12 +: 12]);
    if (address >= 16'h0200 && address < 16'h0280) begin
      channel = int'(address[6:4]);
      case (address[3:0])
        4'h0: return 32'(hr_trained[channel]) | 32'(hr_delay[channel * 8 +: 7]) << 8
                   | 32'(hr_delay[channel * 8 + 7]) << 15;
        4'h4: return model_interval[channel];
        4'h8: return 32'(hr_collisions[channel * 16 +: 16]);
        default: ;
      endcase
    end
    if (rebalancer_owns(address))
      return rebalancer_mem[address[11:2]];
    port   = int'(address[11:10]);
    offset = int'(address[9:0]);
    case (offset)
      'h10: return port_frames[port * 32 +: 32];
      'h14: return port_fcs_errors[port * 32 +: 32];
      'h18: return port_commits[port * 32 +: 32];
      'h1C: return port_aborts[port * 32 +: 32];
      'h20: return 32'(port_speed[port * 2 +: 2]);
      'h24: return port_overruns[port * 32 +: 32];
      default: ;
    endcase
    return NO_REGISTER;
  endfunction

  // effect of a write on the model
  function automatic void model_write(logic [15:0] address, logic [31:0] data);
    case (address)
      16'h0004: model_control = data & CONTROL_FIELDS;
      16'h000C: model_errors = model_errors & ~data[5:0];
      16'h0024: model_inject = data & INJECT_FIELDS;
      16'h0080: model_window = data;
      16'h0084: model_timeout = data;
      16'h0030: model_phy_hold = data & 32'h000F_FFFF;
      16'h2000: model_trace_control = data & TRACE_FIELDS;
      16'h2008: model_trigger_value = data;
      default:
        if (address >= 16'h0200 && address < 16'h0280 && address[3:0] == 4'h4)
          model_interval[address[6:4]] = data;
    endcase
  endfunction

  // control outputs as the model expects them
  function automatic void check_outputs(int check, string when);
    void'(compare(check, 32'({phy_link_gate, force_retrain, link_enable, port_enable}),
                  32'({model_control[10:8], model_control[3:0]}), {"control outputs ", when}));
    void'(compare(check, 32'(phy_reset_hold), model_phy_hold, {"phy_reset_hold output ", when}));
    void'(compare(check, 32'({inject_page_map, inject_free_list}), model_inject[3:0],
                  {"inject outputs ", when}));
    void'(compare(check, 32'(window), model_window > 32'h0000_FFFF ? 32'h0000_FFFF : model_window,
                  {"window output ", when}));
    void'(compare(check, data_timeout, model_timeout, {"data_timeout output ", when}));
    for (int c = 0; c < CHANNELS; c++)
      void'(compare(check, hr_retrain_interval[c * 32 +: 32], model_interval[c],
                    $sformatf("hr_retrain_interval output %0d %s", c, when)));
    void'(compare(check, 32'({trace_post_events, 8'd0, trace_source, 3'd0, trace_arm}),
                  model_trace_control & TRACE_FIELDS, {"trace control outputs ", when}));
    void'(compare(check, trace_trigger_value, model_trigger_value, {"trace_trigger_value output ", when}));
    void'(compare(check, 32'(errors_any), 32'(model_errors != 0), {"errors_any ", when}));
  endfunction

  // ---------------------------------------------------------------------
  // clock, monitor and bus

  longint max_cycles = 400_000;

  // Called at each falling edge, where the bus strobes still show the
  // request of the cycle that has just been clocked.
  task automatic tick();
    @(negedge clk);
    cycle++;
    if (rst_n) begin
      void'(compare(CK_ACK, 32'(bus_ack), 32'(bus_write_in || bus_read_in), "reg_ack after the cycle before"));
    end
    if (cycle > max_cycles) begin
      error(CK_END, "cycle limit reached");
      summary();
    end
  endtask

  task automatic idle(int cycles);
    repeat (cycles) tick();
  endtask

  // One access with the spacing of the register bus rules, checking the
  // rebalancer strobes in the request cycle and the acknowledge after it.
  task automatic access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] read_data);
    bit forwarded = rebalancer_owns(address);

    bus_write      = write;
    bus_read       = !write;
    bus_addr       = address;
    bus_write_data = write ? data : 32'($urandom);
    #3;
    if (forwarded) begin
      void'(compare(CK_FORWARD, {8'd0, 7'd0, owner_write, 7'd0, owner_read, owner_addr == address,
                                 owner_write_data == bus_write_data, 6'd0},
                    {8'd0, 7'd0, write, 7'd0, !write, 1'b1, 1'b1, 6'd0},
                    $sformatf("strobes of a %s of 0x%04h", write ? "write" : "read", address)));
    end else if (owner_write || owner_read) begin
      // a strobe outside the rebalancer's range reaches nothing it owns
      check_count[CK_FORWARD]++;
      if (owner_addr != address)
        error(CK_FORWARD, $sformatf("strobe with address 0x%04h for a request to 0x%04h", owner_addr, address));
    end
    tick();
    bus_write = 1'b0;
    bus_read  = 1'b0;
    read_data = bus_read_data;
    tick();
    bus_addr       = 16'($urandom);
    bus_write_data = 32'($urandom);
    idle(3);
  endtask

  task automatic read(logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, '0, data);
  endtask

  task automatic write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
    model_write(address, data);
  endtask

  task automatic check_read(int check, logic [15:0] address, string what = "");
    logic [31:0] data;
    logic [31:0] expected = expected_value(address);
    read(address, data);
    void'(compare(check, data, expected, $sformatf("read of 0x%04h %s", address, what)));
  endtask

  // ---------------------------------------------------------------------
  // stimulus helpers

  function automatic void randomize_inputs();
    pool_ready           = 1'($urandom);
    free_count           = (PAGE_W+1)'($urandom_range(0, PAGES));
    floor_reserve        = (PAGE_W+1)'($urandom_range(0, PAGES));
    alloc_ptr            = 3'($urandom);
    release_ptr          = 3'($urandom);
    lost_pages           = 16'($urandom);
    for (int b = 0; b < BANKS; b++)
      bank_count[b * 12 +: 12] = 12'($urandom_range(0, 2051));
    link_up              = 1'($urandom);
    link_training        = 1'($urandom);
    link_epoch           = 1'($urandom);
    link_window          = 8'($urandom_range(0, 64));
    link_next_sequence   = 16'($urandom);
    link_completion      = 16'($urandom);
    link_replays         = $urandom;
    link_retrains        = $urandom;
    link_status_errors   = $urandom;
    hr_trained           = 8'($urandom);
    for (int c = 0; c < CHANNELS; c++) begin
      hr_delay[c * 8 +: 8]       = 8'($urandom);
      hr_collisions[c * 16 +: 16] = 16'($urandom);
    end
    rx_clock_present     = 4'($urandom);
    usb_clock_present    = 1'($urandom);
    return_clock_present = 1'($urandom);
    phy_link_up          = 4'($urandom);
    phy_answered         = 4'($urandom);
    for (int p = 0; p < PORTS; p++) begin
      port_frames[p * 32 +: 32]     = $urandom;
      port_fcs_errors[p * 32 +: 32] = $urandom;
      port_overruns[p * 32 +: 32]   = $urandom;
      port_commits[p * 32 +: 32]    = $urandom;
      port_aborts[p * 32 +: 32]     = $urandom;
      port_speed[p * 2 +: 2]        = 2'($urandom_range(0, 2));
    end
    trace_armed     = 1'($urandom);
    trace_triggered = 1'($urandom);
    trace_done      = 1'($urandom);
    trace_entries   = 15'($urandom_range(0, 16385));
  endfunction

  // every field set in each input, so that a field in the wrong bits shows
  function automatic void inputs_all_ones();
    pool_ready = 1'b1; free_count = '1; floor_reserve = '1; alloc_ptr = '1; release_ptr = '1;
    lost_pages = '1; bank_count = '1; link_up = 1'b1; link_training = 1'b1; link_epoch = 1'b1;
    link_window = '1; link_next_sequence = '1; link_completion = '1; hr_trained = '1; hr_delay = '1;
    hr_collisions = '1; rx_clock_present = '1; usb_clock_present = 1'b1; return_clock_present = 1'b1;
    phy_link_up = '1; phy_answered = '1; port_speed = '1; trace_armed = 1'b1; trace_triggered = 1'b1; trace_done = 1'b1; trace_entries = '1;
  endfunction

  task automatic reset_block();
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    model_reset();
    idle(2);
  endtask

  function automatic logic [31:0] random_data();
    case ($urandom_range(0, 3))
      0: return 32'hFFFF_FFFF;
      1: return 32'h0000_0000;
      default: return $urandom;
    endcase
  endfunction

  // A write must change nothing but its own register: every RW register,
  // the rebalancer's stored values and the trace pop count are compared.
  task automatic check_nothing_changed(int check, string what);
    logic [31:0] data;
    check_outputs(check, what);
    foreach (map[k])
      if (map[k].access != RO || rebalancer_owns(map[k].address))
        if (map[k].address != 16'h200C) begin
          read(map[k].address, data);
          void'(compare(check, data, expected_value(map[k].address), {map[k].name, " ", what}));
        end
  endtask

  // ---------------------------------------------------------------------

  `include "wb_regs_tests.svh"

  endclass

  regs_bench bench = new();

  initial begin
    string test = "";
    int    seed = 1;
    int    limit;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("fault=%s", bench.fault));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    else
      void'($urandom(1));
    if ($value$plusargs("max_cycles=%d", limit))
      bench.max_cycles = limit;
    bench.window_whole_word = test == "rw_width";
    bench.build_map();
    bench.model_reset();
    bench.reset_block();

    case (test)
      "reset":     bench.test_reset();
      "map":       bench.test_map();
      "unmapped":  bench.test_unmapped();
      "errors":    bench.test_errors();
      "inject":    bench.test_inject();
      "decode":    bench.test_decode();
      "timing":    bench.test_timing();
      "trace_pop": bench.test_trace_pop();
      "rw_width":  bench.test_rw_width();
      default: begin
        $display("unknown test '%s'", test);
        bench.error(bench.CK_END, "no test ran");
      end
    endcase

    bench.check_count[bench.CK_END]++;
    bench.summary();
  end

endmodule
