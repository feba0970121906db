// HyperRAM channel controller
//
// Takes 512-byte write and read stripes from the core through paired-reset
// asynchronous FIFOs, runs them as single HyperRAM bursts in hr_clk with
// latency and refresh-collision handling, and trains its read-capture delay
// after reset. In service it retrains in short steps between bursts, going
// back to the working tap after each. Any reset of either domain, and any
// read that fails its capture checks, restarts the whole channel, which
// flushes both sides and trains again while down is high.
module wb_hr_channel
  import wb_pkg::*;
#(
  parameter int CHANNEL = 0,
  parameter int STARTUP_CYCLES = 15_000
) (
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 hr_clk,
  input  logic                 hr_rst_n,

  // write stripes, core_clk: 128 words, wr_page held for the whole stripe
  input  logic                 wr_valid,
  output logic                 wr_ready,
  input  logic [31:0]          wr_data,
  input  logic                 wr_last,
  input  logic [PAGE_W-1:0]    wr_page,
  output logic                 wr_done_valid,
  output logic [PAGE_W-1:0]    wr_done_page,

  // read stripes, core_clk: data returns in command order, 128 words each
  input  logic                 rd_cmd_valid,
  output logic                 rd_cmd_ready,
  input  logic [PAGE_W-1:0]    rd_cmd_page,
  output logic                 rd_valid,
  input  logic                 rd_ready,
  output logic [31:0]          rd_data,
  output logic                 rd_last,

  // core_clk status; down is high while the hr side is in reset or untrained
  output logic                 down,
  output logic                 trained,
  output logic [7:0]           delay_setting,
  output logic [15:0]          collisions,
  input  logic [31:0]          retrain_interval,

  // device, hr_clk
  output logic                 cs_n,
  output logic                 ck_enable,
  output logic [15:0]          dq_out,
  output logic                 dq_oe,
  output logic [1:0]           rwds_out,
  output logic                 rwds_oe,
  input  logic [15:0]          dq_in,
  input  logic [1:0]           rwds_in,
  output logic                 delay_load_n,
  output logic                 delay_move,
  output logic                 delay_direction,
  input  logic                 delay_limit,
  output logic                 capture_phase
);

  localparam int STRIPE_WORDS  = STRIPE_BYTES / 4;
  localparam int BUFFER_WORDS  = 4 * STRIPE_WORDS;
  localparam int BUFFER_W      = $clog2(BUFFER_WORDS) + 1;
  localparam int STRIPE_BEATS  = STRIPE_BYTES / 2;
  localparam int PATTERN_BEATS = 32;

  // device
  localparam int          LATENCY         = 6;
  localparam logic [15:0] CONFIG_FIXED    = 16'h8F1F;
  localparam logic [15:0] CONFIG_VARIABLE = 16'h8F17;
  localparam logic [22:0] CONFIG_ADDRESS  = 23'h00_0800;
  localparam logic [22:0] PATTERN_ADDRESS = 23'h40_0000;
  localparam logic [7:0]  PATTERN_SEED    = 8'h01;
  localparam int          RECOVERY        = 4;

  // capture limits, in hr_clk cycles from the first command word
  localparam int FIRST_WATCH  = 8;
  localparam int FIRST_LIMIT  = 24;
  localparam int GAP_LIMIT    = 16;
  localparam int CYCLE_LIMIT  = 390;
  localparam int PIPE_MIN     = 1;
  localparam int PIPE_MAX     = 4;

  // delay line
  localparam int TAPS         = 128;
  localparam int MIN_WINDOW   = 4;
  localparam int MOVE_SPACING = 4;

  function automatic logic [7:0] pattern_step(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1D : 8'h00);
  endfunction

  function automatic logic [15:0] pattern_pair(input logic [7:0] value);
    return {~pattern_step(value), value};
  endfunction

  function automatic logic [47:0] make_command(input logic read, input logic register_space,
                                               input logic [22:0] word_address);
    return {read, register_space, 1'b1, 9'd0, word_address[22:3], 13'd0, word_address[2:0]};
  endfunction

  function automatic logic [15:0] to_gray16(input logic [15:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [15:0] from_gray16(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  // ---------------------------------------------------------------------
  // resets

  logic self_rst_n;
  logic hr_side_arst_n;
  logic hr_local_rst_n;
  logic core_own_rst_n;
  logic hr_own_rst_n;
  logic core_pair_rst_n;
  logic hr_pair_rst_n;

  assign hr_side_arst_n = hr_rst_n & self_rst_n;

  wb_reset_pair u_core_pair_reset (
    .clk(core_clk), .arst_n(core_rst_n), .own_rst_n(core_own_rst_n), .remote_own_rst_n(hr_own_rst_n),
    .rst_n(core_pair_rst_n), .remote_rst_n(hr_pair_rst_n)
  );

  wb_reset_pair u_hr_pair_reset (
    .clk(hr_clk), .arst_n(hr_side_arst_n), .own_rst_n(hr_own_rst_n), .remote_own_rst_n(core_own_rst_n),
    .rst_n(hr_pair_rst_n), .remote_rst_n(core_pair_rst_n)
  );

  wb_reset_sync u_hr_local_reset (.clk(hr_clk), .arst_n(hr_rst_n), .rst_n(hr_local_rst_n));

  // A capture fault pulls the channel through the same paired reset as an
  // hr_clk reset, so the core sees one recovery path. The pulse generator
  // sits outside the reset it drives.
  logic       fault;
  logic [2:0] self_reset_count;

  always_ff @(posedge hr_clk or negedge hr_local_rst_n)
    if (!hr_local_rst_n) begin
      self_reset_count <= '0;
      self_rst_n       <= 1'b1;
    end else begin
      if (fault)
        self_reset_count <= '1;
      else if (self_reset_count != 0)
        self_reset_count <= self_reset_count - 1'b1;
      self_rst_n <= ~(fault | (self_reset_count != 0));
    end

  // ---------------------------------------------------------------------
  // crossing FIFOs

  logic                write_push;
  logic                write_page_push;
  logic                write_data_full;
  logic                write_page_full;
  logic                write_data_pop;
  logic [31:0]         write_word;
  logic [BUFFER_W-1:0] write_data_level;
  logic                write_data_empty;
  logic                write_page_pop;
  logic [PAGE_W-1:0]   write_page_head;
  logic                write_page_empty;

  logic                done_push;
  logic [PAGE_W-1:0]   done_page;
  logic                done_full;
  logic                done_pop;
  logic                done_empty;

  logic                command_push;
  logic                command_full;
  logic                command_pop;
  logic [PAGE_W-1:0]   command_page;
  logic                command_empty;

  logic                read_push;
  logic [31:0]         read_push_word;
  logic [BUFFER_W-1:0] read_data_count;
  logic [BUFFER_W-1:0] read_data_level;
  logic                read_fetch;
  logic [31:0]         read_word;
  logic                read_data_empty;

  // levels and flags that the channel does not use
  logic [BUFFER_W-1:0] write_data_fill;
  logic [2:0]          write_page_fill;
  logic [2:0]          write_page_level;
  logic [2:0]          done_fill;
  logic [2:0]          done_level;
  logic [2:0]          command_fill;
  logic [2:0]          command_level;
  logic                read_data_full;
  logic [BUFFER_W-1:0] read_data_fill;

  wb_async_fifo #(.WIDTH(32), .DEPTH(BUFFER_WORDS)) u_write_data (
    .wr_clk(core_clk), .wr_arst_n(core_rst_n), .wr_en(write_push), .wr_data(wr_data),
    .full(write_data_full), .wr_level(write_data_fill),
    .rd_clk(hr_clk), .rd_arst_n(hr_side_arst_n), .rd_en(write_data_pop), .rd_data(write_word),
    .empty(write_data_empty), .rd_level(write_data_level)
  );

  wb_async_fifo #(.WIDTH(PAGE_W), .DEPTH(4)) u_write_page (
    .wr_clk(core_clk), .wr_arst_n(core_rst_n), .wr_en(write_page_push), .wr_data(wr_page),
    .full(write_page_full), .wr_level(write_page_fill),
    .rd_clk(hr_clk), .rd_arst_n(hr_side_arst_n), .rd_en(write_page_pop), .rd_data(write_page_head),
    .empty(write_page_empty), .rd_level(write_page_level)
  );

  wb_async_fifo #(.WIDTH(PAGE_W), .DEPTH(4)) u_write_done (
    .wr_clk(hr_clk), .wr_arst_n(hr_side_arst_n), .wr_en(done_push), .wr_data(done_page),
    .full(done_full), .wr_level(done_fill),
    .rd_clk(core_clk), .rd_arst_n(core_rst_n), .rd_en(done_pop), .rd_data(wr_done_page),
    .empty(done_empty), .rd_level(done_level)
  );

  wb_async_fifo #(.WIDTH(PAGE_W), .DEPTH(4)) u_read_command (
    .wr_clk(core_clk), .wr_arst_n(core_rst_n), .wr_en(command_push), .wr_data(rd_cmd_page),
    .full(command_full), .wr_level(command_fill),
    .rd_clk(hr_clk), .rd_arst_n(hr_side_arst_n), .rd_en(command_pop), .rd_data(command_page),
    .empty(command_empty), .rd_level(command_level)
  );

  wb_async_fifo #(.WIDTH(32), .DEPTH(BUFFER_WORDS)) u_read_data (
    .wr_clk(hr_clk), .wr_arst_n(hr_side_arst_n), .wr_en(read_push), .wr_data(read_push_word),
    .full(read_data_full), .wr_level(read_data_count),
    .rd_clk(core_clk), .rd_arst_n(core_rst_n), .rd_en(read_fetch), .rd_data(read_word),
    .empty(read_data_empty), .rd_level(read_data_fill)
  );

  // ---------------------------------------------------------------------
  // core side

  logic trained_hr;
  logic trained_core;

  wb_sync2 u_trained_sync (.clk(core_clk), .rst_n(core_pair_rst_n), .d(trained_hr), .q(trained_core));

  assign trained = trained_core;
  assign down    = ~trained_core;

  // write stripes
  logic [6:0] write_count;

  assign wr_ready        = trained_core & ~write_data_full & ~write_page_full;
  assign write_push      = wr_valid & wr_ready;
  assign write_page_push = write_push & (write_count == 7'(STRIPE_WORDS - 1));

  always_ff @(posedge core_clk or negedge core_pair_rst_n)
    if (!core_pair_rst_n)
      write_count <= '0;
    else if (write_push)
      write_count <= write_count + 1'b1;

  // write completions, taken one a cycle as they arrive
  assign done_pop = ~done_empty;

  always_ff @(posedge core_clk or negedge core_pair_rst_n)
    if (!core_pair_rst_n)
      wr_done_valid <= 1'b0;
    else
      wr_done_valid <= done_pop;

  // read commands
  assign rd_cmd_ready = trained_core & ~command_full;
  assign command_push = rd_cmd_valid & rd_cmd_ready;

  // read data: two output registers cover the RAM read cycle at full rate
  logic [31:0] out_head;
  logic [31:0] out_next;
  logic [1:0]  out_count;
  logic        fetch_pending;
  logic        out_pop;
  logic [6:0]  read_count;

  assign rd_valid   = out_count != 0;
  assign rd_data    = out_head;
  assign rd_last    = rd_valid & (read_count == 7'(STRIPE_WORDS - 1));
  assign out_pop    = rd_valid & rd_ready;
  assign read_fetch = ~read_data_empty
                    & ({1'b0, out_count} + {2'b0, fetch_pending} - {2'b0, out_pop} < 3'd2);

  always_ff @(posedge core_clk or negedge core_pair_rst_n)
    if (!core_pair_rst_n) begin
      out_count     <= '0;
      fetch_pending <= 1'b0;
      read_count    <= '0;
      out_head      <= '0;
      out_next      <= '0;
    end else begin
      fetch_pending <= read_fetch;
      if (out_pop)
        read_count <= read_count + 1'b1;

      case ({fetch_pending, out_pop})
        2'b10: begin
          if (out_count == 0)
            out_head <= read_word;
          else
            out_next <= read_word;
          out_count <= out_count + 1'b1;
        end
        2'b01: begin
          out_head  <= out_next;
          out_count <= out_count - 1'b1;
        end
        2'b11: begin
          if (out_count == 1)
            out_head <= read_word;
          else begin
            out_head <= out_next;
            out_next <= read_word;
          end
        end
        default: ;
      endcase
    end

  // status
  logic [6:0]  delay_hr;
  logic        phase_hr;
  logic [7:0]  delay_synced;
  logic [7:0]  delay_previous;
  logic [15:0] collision_gray;
  logic [15:0] collision_gray_core;

  wb_sync2 #(.WIDTH(8)) u_delay_sync (
    .clk(core_clk), .rst_n(core_pair_rst_n), .d({phase_hr, delay_hr}), .q(delay_synced)
  );

  wb_sync2 #(.WIDTH(16)) u_collision_sync (
    .clk(core_clk), .rst_n(core_pair_rst_n), .d(collision_gray), .q(collision_gray_core)
  );

  // The delay setting changes only at the end of a training, so a value is
  // taken once it has held for two cycles.
  always_ff @(posedge core_clk or negedge core_pair_rst_n)
    if (!core_pair_rst_n) begin
      delay_previous <= '0;
      delay_setting  <= '0;
      collisions     <= '0;
    end else begin
      delay_previous <= delay_synced;
      if (delay_synced == delay_previous)
        delay_setting <= delay_synced;
      collisions <= from_gray16(collision_gray_core);
    end

  // ---------------------------------------------------------------------
  // hr side: interval and input registers

  logic [31:0] interval_synced;
  logic [31:0] interval_previous;
  logic [31:0] interval;
  logic        interval_set;

  wb_sync2 #(.WIDTH(32)) u_interval_sync (
    .clk(hr_clk), .rst_n(hr_pair_rst_n), .d(retrain_interval), .q(interval_synced)
  );

  always_ff @(posedge hr_clk or negedge hr_pair_rst_n)
    if (!hr_pair_rst_n) begin
      interval_previous <= '0;
      interval          <= '0;
      interval_set      <= 1'b0;
    end else begin
      interval_previous <= interval_synced;
      if (interval_synced == interval_previous) begin
        interval     <= interval_synced;
        interval_set <= interval_synced != 0;
      end
    end

  logic [15:0] dq_sample;
  logic [1:0]  rwds_sample;
  logic        limit_sample;

  always_ff @(posedge hr_clk or negedge hr_pair_rst_n)
    if (!hr_pair_rst_n) begin
      dq_sample    <= '0;
      rwds_sample  <= '0;
      limit_sample <= 1'b0;
    end else begin
      dq_sample    <= dq_in;
      rwds_sample  <= rwds_in;
      limit_sample <= delay_limit;
    end

  // ---------------------------------------------------------------------
  // bus engine
  //
  // cycle counts hr_clk cycles from the one that carries the first command
  // word on dq_out. Outputs are registered, so each edge loads the values
  // for cycle + 1. The samples in dq_sample lag dq_in by one cycle.
  //
  // The compares on cycle that feed the capture checks and the data phase
  // are made a cycle ahead and registered, so those paths start at flags.

  typedef enum logic [2:0] {
    KIND_REGISTER, KIND_WRITE, KIND_READ, KIND_PATTERN_WRITE, KIND_PATTERN_READ
  } kind_t;

  typedef enum logic [1:0] {BUS_IDLE, BUS_SETUP, BUS_ACTIVE, BUS_RECOVERY} bus_state_t;

  logic        bus_start;
  kind_t       bus_kind;
  logic [47:0] bus_command;
  logic [15:0] bus_value;
  logic        bus_done;
  logic        bus_pass;
  logic [2:0]  bus_pipe;
  logic        bus_aligned;
  logic        bus_fault;

  logic        variable_mode;
  logic [2:0]  pipe_trained;
  logic        aligned_trained;
  logic [PAGE_W-1:0] active_page;

  bus_state_t  bus_state;
  logic [8:0]  cycle;
  logic [8:0]  next_cycle;
  logic [1:0]  recovery_count;
  logic        double_latency;
  logic [15:0] collision_count;
  logic [7:0]  pattern_byte;
  logic [15:0] pattern_expected;
  logic [8:0]  beats;

  always_comb
    case (bus_kind)
      KIND_REGISTER:                         beats = 9'd1;
      KIND_PATTERN_WRITE, KIND_PATTERN_READ: beats = 9'(PATTERN_BEATS);
      default:                               beats = 9'(STRIPE_BEATS);
    endcase

  // The kind flags lag bus_kind by a cycle. The engine spends that cycle in
  // BUS_IDLE with bus_start, so they are settled by BUS_SETUP.
  logic is_read;
  logic is_write;
  logic stripe_read;
  logic stripe_write;
  logic pattern_read;
  logic pattern_write;
  logic register_write;

  always_ff @(posedge hr_clk or negedge hr_pair_rst_n)
    if (!hr_pair_rst_n) begin
      is_read        <= 1'b0;
      is_write       <= 1'b0;
      stripe_read    <= 1'b0;
      stripe_write   <= 1'b0;
      pattern_read   <= 1'b0;
      pattern_write  <= 1'b0;
      register_write <= 1'b1;
    end else begin
      is_read        <= bus_kind == KIND_READ || bus_kind == KIND_PATTERN_READ;
      is_write       <= bus_kind == KIND_WRITE || bus_kind == KIND_PATTERN_WRITE;
      stripe_read    <= bus_kind == KIND_READ;
      stripe_write   <= bus_kind == KIND_WRITE;
      pattern_read   <= bus_kind == KIND_PATTERN_READ;
      pattern_write  <= bus_kind == KIND_PATTERN_WRITE;
      register_write <= bus_kind == KIND_REGISTER;
    end

  // cycle flags
  logic [3:0]  early_cycle;
  logic        at_single_prep;
  logic        at_double_prep;
  logic        data_window;
  logic        final_cycle;
  logic        watch_window;
  logic        first_late;
  logic        cycle_limit;
  logic        flag_cycle;
  logic        first_bad;
  logic [2:0]  pipe_measured;
  logic        pipe_in_range;
  logic [2:0]  pipe_at_cycle;

  // first-byte window, for the sample that the next cycle sees
  always_comb begin
    pipe_in_range = 1'b0;
    pipe_at_cycle = '0;
    for (int pipe = PIPE_MIN; pipe <= PIPE_MAX; pipe++)
      if (cycle == 9'(LATENCY + 2 + pipe) || cycle == 9'(2 * LATENCY + 2 + pipe)) begin
        pipe_in_range = 1'b1;
        pipe_at_cycle = 3'(pipe);
      end
  end

  // With P = 4 the collision flag is sampled in cycle 6, the cycle that
  // decides whether data starts in cycle 7, so that decision takes the
  // latency straight from the sample.
  logic refresh_flag;
  logic double_next;
  logic prep_next;

  assign refresh_flag = aligned_trained ? rwds_sample[0] : rwds_sample[1];
  assign double_next  = flag_cycle ? refresh_flag : double_latency;
  assign prep_next    = register_write ? early_cycle[1] : double_next ? at_double_prep : at_single_prep;

  // read capture
  logic        started;
  logic        capture_aligned;
  logic        pending_high;
  logic [7:0]  held_high;
  logic [4:0]  gap;
  logic        gap_over;
  logic [8:0]  halfwords_left;
  logic        one_left;
  logic [8:0]  expected_first;
  logic        low_filled;
  logic [15:0] low_half;

  logic        watching;
  logic        start_now;
  logic        halfword_valid;
  logic [15:0] halfword;
  logic        capture_error;
  logic        capture_done;
  logic        read_end;

  assign watching = bus_state == BUS_ACTIVE && watch_window;

  // The pattern compares are made a cycle ahead, on dq_in, against both the
  // expected halfword and the one after it. pattern_stepped then picks the
  // pair that matches what pattern_expected holds when the sample is used.
  logic [15:0] pattern_following;
  logic        pattern_stepped;
  logic [1:0]  aligned_misses;
  logic [1:0]  shifted_misses;
  logic        pattern_miss_aligned;
  logic        pattern_miss_shifted;

  assign pattern_following    = pattern_pair(pattern_step(pattern_step(pattern_byte)));
  assign pattern_miss_aligned = pattern_stepped ? aligned_misses[1] : aligned_misses[0];
  assign pattern_miss_shifted = pattern_stepped ? shifted_misses[1] : shifted_misses[0];

  always_ff @(posedge hr_clk or negedge hr_pair_rst_n)
    if (!hr_pair_rst_n) begin
      aligned_misses <= '0;
      shifted_misses <= '0;
    end else begin
      aligned_misses <= {dq_in != pattern_following, dq_in != pattern_expected};
      shifted_misses <= {{dq_in[7:0], dq_sample[15:8]} != pattern_following,
                         {dq_in[7:0], dq_sample[15:8]} != pattern_expected};
    end

  always_comb begin
    start_now      = 1'b0;
    halfword_valid = 1'b0;
    halfword       = dq_sample;
    capture_error  = 1'b0;

    if (watching) begin
      if (!started) begin
        if (rwds_sample == 2'b11)
          capture_error = 1'b1;
        else if (rwds_sample != 2'b00) begin
          start_now      = 1'b1;
          halfword_valid = rwds_sample[0];
          if (first_bad || (stripe_read && rwds_sample[0] != aligned_trained))
            capture_error = 1'b1;
        end else if (first_late)
          capture_error = 1'b1;
      end else if (capture_aligned) begin
        halfword_valid = rwds_sample[0];
        if (rwds_sample[1] || gap_over)
          capture_error = 1'b1;
      end else begin
        halfword_valid = pending_high;
        halfword       = {dq_sample[7:0], held_high};
        if (rwds_sample[0] || gap_over)
          capture_error = 1'b1;
      end

      if (pattern_read && halfword_valid
          && (started && !capture_aligned ? pattern_miss_shifted : pattern_miss_aligned))
        capture_error = 1'b1;
    end

    if (bus_state == BUS_ACTIVE && cycle_limit)
      capture_error = 1'b1;
  end

  assign capture_done = halfword_valid && one_left;
  assign read_end     = capture_error || capture_done;

  // Write data passes through write_hold, because the block RAM output is
  // too slow to feed the output registers directly at 133 MHz. Word 0 is
  // fetched during the latency and word i (i > 0) three cycles before its
  // lower half goes out.
  logic [31:0] write_hold;
  logic [6:0]  fetch_left;
  logic        fetch_more;

  always_ff @(posedge hr_clk)
    write_hold <= write_word;

  assign write_data_pop = bus_state == BUS_ACTIVE && stripe_write
                        && (early_cycle[3] || cycle[0] && fetch_more && data_window);

  // captured words go through one register on their way to the read FIFO
  always_ff @(posedge hr_clk or negedge hr_pair_rst_n)
    if (!hr_pair_rst_n) begin
      read_push      <= 1'b0;
      read_push_word <= '0;
    end else begin
      read_push      <= bus_state == BUS_ACTIVE && stripe_read
                      && halfword_valid && low_filled && !capture_error;
      read_push_word <= {halfword, low_half};
    end

  logic write_end;
  logic bus_end;

  assign write_end  = bus_state == BUS_ACTIVE && !is_read && final_cycle;
  assign bus_end    = bus_state == BUS_ACTIVE && (is_read ? read_end : final_cycle);
  assign next_cycle = bus_state == BUS_SETUP ? 9'd0 : cycle + 1'b1;
  assign done_push  = stripe_write && write_end;
  assign done_page  = active_page;

  assign rwds_out        = 2'b00;
  assign delay_direction = 1'b0;

  logic [15:0] write_half;

  always_comb
    if (register_write)
      write_half = {bus_value[7:0], bus_value[15:8]};
    else if (stripe_write)
      write_half = cycle[0] ? write_hold[15:0] : write_hold[31:16];
    else if (pattern_write)
      write_half = pattern_pair(pattern_byte);
    else
      write_half = '0;

  always_ff @(posedge hr_clk or negedge hr_pair_rst_n)
    if (!hr_pair_rst_n) begin
      bus_state       <= BUS_IDLE;
      cycle           <= '0;
      recovery_count  <= '0;
      double_latency  <= 1'b1;
      collision_count <= '0;
      collision_gray  <= '0;
      pattern_byte    <= PATTERN_SEED;
      pattern_expected <= pattern_pair(PATTERN_SEED);
      cs_n            <= 1'b1;
      ck_enable       <= 1'b0;
      dq_out          <= '0;
      dq_oe           <= 1'b0;
      rwds_oe         <= 1'b0;
      bus_done        <= 1'b0;
      bus_pass        <= 1'b0;
      bus_pipe        <= '0;
      bus_aligned     <= 1'b1;
      bus_fault       <= 1'b0;
      early_cycle     <= '0;
      at_single_prep  <= 1'b0;
      at_double_prep  <= 1'b0;
      data_window     <= 1'b0;
      final_cycle     <= 1'b0;
      watch_window    <= 1'b0;
      first_late      <= 1'b0;
      cycle_limit     <= 1'b0;
      flag_cycle      <= 1'b0;
      pattern_stepped <= 1'b0;
      first_bad       <= 1'b1;
      pipe_measured   <= '0;
      started         <= 1'b0;
      capture_aligned <= 1'b1;
      pending_high    <= 1'b0;
      held_high       <= '0;
      gap             <= '0;
      gap_over        <= 1'b0;
      halfwords_left  <= '0;
      one_left        <= 1'b0;
      fetch_left      <= '0;
      fetch_more      <= 1'b0;
      expected_first  <= '0;
      low_filled      <= 1'b0;
      low_half        <= '0;
    end else begin
      bus_done     <= 1'b0;
      bus_fault    <= 1'b0;
      early_cycle  <= {early_cycle[2:0], bus_state == BUS_SETUP};
      at_single_prep <= bus_state == BUS_ACTIVE && cycle == 9'(LATENCY - 1);
      at_double_prep <= bus_state == BUS_ACTIVE && cycle == 9'(2 * LATENCY - 1);
      final_cycle  <= 1'b0;
      flag_cycle   <= 1'b0;
      pattern_stepped <= 1'b0;

      // first-byte checks for the next sample
      pipe_measured <= pipe_at_cycle;
      first_bad     <= !pipe_in_range || (stripe_read && cycle != expected_first);

      case (bus_state)
        BUS_IDLE:
          if (bus_start) begin
            cs_n           <= 1'b0;
            bus_state      <= BUS_SETUP;
            double_latency <= ~variable_mode;
            pattern_byte   <= PATTERN_SEED;
            pattern_expected <= pattern_pair(PATTERN_SEED);
            bus_pass       <= 1'b0;
            started        <= 1'b0;
            pending_high   <= 1'b0;
            gap            <= '0;
            gap_over       <= 1'b0;
            halfwords_left <= beats;
            one_left       <= bus_kind == KIND_REGISTER;
            fetch_left     <= 7'(STRIPE_WORDS - 1);
            fetch_more     <= 1'b1;
            data_window    <= 1'b0;
            watch_window   <= 1'b0;
            first_late     <= 1'b0;
            cycle_limit    <= 1'b0;
            low_filled     <= 1'b0;
          end

        BUS_SETUP, BUS_ACTIVE: begin
          cycle     <= next_cycle;
          bus_state <= BUS_ACTIVE;

          // flags for the next cycle
          if (bus_state == BUS_ACTIVE) begin
            if (prep_next)
              data_window <= 1'b1;
            if (is_read && cycle == 9'(FIRST_WATCH))
              watch_window <= 1'b1;
            if (cycle == 9'(FIRST_LIMIT + 1))
              first_late <= 1'b1;
            if (is_read && cycle == 9'(CYCLE_LIMIT - 1))
              cycle_limit <= 1'b1;
            final_cycle <= !is_read && data_window && one_left;
            flag_cycle  <= variable_mode && (stripe_read || stripe_write) && cycle == 9'(pipe_trained) + 9'd1;
          end

          // refresh collision flag
          if (flag_cycle) begin
            double_latency <= refresh_flag;
            expected_first <= (refresh_flag ? 9'(2 * LATENCY + 2) : 9'(LATENCY + 2)) + 9'(pipe_trained);
            if (refresh_flag) begin
              collision_count <= collision_count + 1'b1;
              collision_gray  <= to_gray16(collision_count + 1'b1);
            end
          end

          // capture state
          if (watching) begin
            pending_high <= rwds_sample[1];
            held_high    <= dq_sample[15:8];
            if (start_now) begin
              started         <= 1'b1;
              capture_aligned <= rwds_sample[0];
              bus_pipe        <= pipe_measured;
              bus_aligned     <= rwds_sample[0];
            end
            if (start_now || (started && (capture_aligned ? rwds_sample[0] : rwds_sample[1]))) begin
              gap      <= '0;
              gap_over <= 1'b0;
            end else if (started && gap != '1) begin
              gap      <= gap + 1'b1;
              gap_over <= gap >= 5'(GAP_LIMIT);
            end
            if (halfword_valid) begin
              low_filled <= ~low_filled;
              low_half   <= halfword;
              if (pattern_read) begin
                pattern_byte     <= pattern_step(pattern_step(pattern_byte));
                pattern_expected <= pattern_following;
                pattern_stepped  <= 1'b1;
              end
            end
          end

          // halfwords still to capture, or still to send
          if (watching && halfword_valid || bus_state == BUS_ACTIVE && !is_read && data_window) begin
            halfwords_left <= halfwords_left - 1'b1;
            one_left       <= halfwords_left == 9'd2;
          end

          if (write_data_pop && !early_cycle[3]) begin
            fetch_left <= fetch_left - 1'b1;
            fetch_more <= fetch_left != 7'd1;
          end

          if (pattern_write && bus_state == BUS_ACTIVE && data_window)
            pattern_byte <= pattern_step(pattern_step(pattern_byte));

          // end of the transaction
          if (bus_end) begin
            cs_n           <= 1'b1;
            ck_enable      <= 1'b0;
            bus_state      <= BUS_RECOVERY;
            // three more cycles pass before the sequencer can start the
            // next transaction, so CS# stays high for RECOVERY + 1 or more
            recovery_count <= 2'(RECOVERY - 3);
            bus_pass       <= is_read && capture_done && !capture_error;
            bus_fault      <= bus_kind == KIND_READ && capture_error;
          end else begin
            cs_n      <= 1'b0;
            ck_enable <= 1'b1;
          end

          // A read ends after cycle 8 at the earliest, when DQ and RWDS are
          // already released, so the data outputs follow the write end only.
          if (write_end) begin
            dq_oe   <= 1'b0;
            rwds_oe <= 1'b0;
            dq_out  <= '0;
          end else begin
            dq_oe     <= !is_read || bus_state == BUS_SETUP || cycle < 9'd2;
            rwds_oe   <= is_write && bus_state == BUS_ACTIVE && cycle >= 9'd3;
            if (bus_state == BUS_SETUP)
              dq_out <= {bus_command[39:32], bus_command[47:40]};
            else if (early_cycle[0])
              dq_out <= {bus_command[23:16], bus_command[31:24]};
            else if (early_cycle[1])
              dq_out <= {bus_command[7:0], bus_command[15:8]};
            else
              dq_out <= (!is_read && data_window) ? write_half : 16'h0000;
          end
        end

        BUS_RECOVERY:
          if (recovery_count == 0) begin
            bus_state <= BUS_IDLE;
            bus_done  <= 1'b1;
          end else
            recovery_count <= recovery_count - 1'b1;

        default: bus_state <= BUS_IDLE;
      endcase
    end

  // ---------------------------------------------------------------------
  // sequencer: start-up, training, dispatch and retraining

  typedef enum logic [3:0] {
    SEQ_STARTUP, SEQ_CONFIG_FIXED, SEQ_PATTERN, SEQ_SWEEP_LOAD, SEQ_SWEEP_READ,
    SEQ_SWEEP_STEP, SEQ_CENTRE, SEQ_SEEK, SEQ_MEASURE, SEQ_CONFIG_VARIABLE,
    SEQ_READY, SEQ_READ_ISSUE, SEQ_WRITE_ISSUE, SEQ_BUSY
  } seq_state_t;

  // The state after a seek is kept as its own small code rather than as a
  // state value, so that seq is only loaded with constants and Yosys can
  // recode it one-hot.
  typedef enum logic [1:0] {AFTER_READY, AFTER_SWEEP_READ, AFTER_MEASURE} seek_end_t;

  // Retraining holds the channel in steps of at most STEP_LIMIT cycles. Before
  // each further tap a step must still have room for the slowest pattern read
  // (up to the capture limit) and for the way back to the working tap, which
  // we bound by a load and delay_hr moves.
  localparam int STEP_LIMIT   = 2000;
  localparam int STEP_TAPS    = 16;
  localparam int TAP_CYCLES   = CYCLE_LIMIT + 20;
  localparam int SEEK_CYCLES  = (TAPS + 1) * (MOVE_SPACING + 1);
  localparam int TAP_LIMIT    = STEP_LIMIT - TAP_CYCLES - 16;
  localparam int CENTRE_LIMIT = STEP_LIMIT - SEEK_CYCLES - TAP_CYCLES - 16;
  localparam int DEFER_W      = 13;

  seq_state_t  seq;
  seek_end_t   seek_next;
  logic        issued;
  logic [23:0] startup_count;
  logic        startup_busy;
  logic [2:0]  wait_count;
  logic [6:0]  tap;
  logic        phase;
  logic [6:0]  seek_target;
  logic        seek_phase;
  logic [6:0]  sweep_next;
  logic        sweep_next_phase;
  logic        best_phase;
  logic [6:0]  run_start;
  logic [7:0]  run_length;
  logic [6:0]  best_start;
  logic [7:0]  best_length;
  logic [6:0]  centre;
  logic [31:0] retrain_count;
  logic        retrain_due;
  logic        training_failed;
  logic        read_possible;
  logic        write_possible;
  logic        waiting;

  logic        retraining;
  logic        sweep_done;
  logic        in_step;
  logic        step_due;
  logic        start_step;
  logic [4:0]  step_taps;
  logic [11:0] step_cycles;
  logic [9:0]  return_cycles;
  logic [11:0] step_room;
  logic        step_full;
  logic        centre_late;
  logic [DEFER_W:0] defer_count;

  assign centre = best_start + 7'((best_length - 1'b1) >> 1);

  // Sweep compares, registered. Their inputs change only when a pattern
  // read ends, at least a cycle before the sweep and centre states use them.
  logic       tap_top;
  logic       run_empty;
  logic       run_better;
  logic       window_short;
  logic [6:0] centre_tap;

  always_ff @(posedge hr_clk or negedge hr_pair_rst_n)
    if (!hr_pair_rst_n) begin
      tap_top      <= 1'b0;
      run_empty    <= 1'b1;
      run_better   <= 1'b1;
      window_short <= 1'b1;
      centre_tap   <= '0;
    end else begin
      tap_top      <= tap == 7'(TAPS - 1);
      run_empty    <= run_length == 0;
      run_better   <= run_length >= best_length;
      window_short <= best_length < 8'(MIN_WINDOW);
      centre_tap   <= centre;
    end

  // The dispatch conditions are registered to keep the FIFO arithmetic out
  // of the pop paths, and the read FIFO level is registered once more ahead
  // of its compare. The level rises only through our own pushes, which end
  // in the recovery of a read burst, so a stale level can only hold a read
  // back by a cycle after the core has taken data.
  //
  // A page is pushed with the last word of its stripe, so a waiting page
  // means that all 128 words are in the write FIFO, and the write side needs
  // no level compare. The FIFO is still checked for a first word in case its
  // pointer crosses a cycle after the page pointer. Word 0 is popped three
  // cycles into the burst and the others from the data phase on.
  always_ff @(posedge hr_clk or negedge hr_pair_rst_n)
    if (!hr_pair_rst_n) begin
      read_data_level <= '0;
      read_possible   <= 1'b0;
      write_possible  <= 1'b0;
    end else begin
      read_data_level <= read_data_count;
      read_possible   <= !command_empty && read_data_level <= BUFFER_W'(BUFFER_WORDS - STRIPE_WORDS);
      write_possible  <= !write_page_empty && !write_data_empty && !done_full;
    end

  // A due step waits for idle time, but traffic can put it off by at most
  // 2^DEFER_W cycles and one burst, so retraining also finishes at full load.
  assign waiting    = read_possible | write_possible;
  assign step_due   = retrain_due | retraining;
  assign start_step = step_due & (defer_count[DEFER_W] | ~waiting);

  assign command_pop    = seq == SEQ_READY && !start_step && read_possible;
  assign write_page_pop = seq == SEQ_READY && !start_step && !read_possible && write_possible;

  assign fault = bus_fault | (training_failed & variable_mode);

  // step budget
  always_ff @(posedge hr_clk or negedge hr_pair_rst_n)
    if (!hr_pair_rst_n) begin
      return_cycles <= '0;
      step_room     <= '0;
      step_full     <= 1'b0;
      centre_late   <= 1'b0;
      defer_count   <= '0;
    end else begin
      // a load and delay_hr moves at five cycles each, and two to reach dispatch
      return_cycles <= 10'({delay_hr, 2'b00}) + 10'(delay_hr) + 10'd7;
      step_room     <= 12'(TAP_LIMIT) - 12'(return_cycles);
      step_full     <= step_cycles > step_room || step_taps == 5'(STEP_TAPS);
      centre_late   <= step_cycles > 12'(CENTRE_LIMIT);

      if (!step_due || in_step)
        defer_count <= '0;
      else if (!defer_count[DEFER_W])
        defer_count <= defer_count + 1'b1;
    end

  always_ff @(posedge hr_clk or negedge hr_pair_rst_n)
    if (!hr_pair_rst_n) begin
      seq             <= SEQ_STARTUP;
      seek_next       <= AFTER_READY;
      step_cycles     <= '0;
      issued          <= 1'b0;
      startup_count   <= '0;
      startup_busy    <= 1'b0;
      wait_count      <= '0;
      tap             <= '0;
      phase           <= 1'b0;
      seek_target     <= '0;
      seek_phase      <= 1'b0;
      sweep_next      <= '0;
      sweep_next_phase <= 1'b0;
      best_phase      <= 1'b0;
      run_start       <= '0;
      run_length      <= '0;
      best_start      <= '0;
      best_length     <= '0;
      retrain_count   <= '0;
      retrain_due     <= 1'b0;
      retraining      <= 1'b0;
      sweep_done      <= 1'b0;
      in_step         <= 1'b0;
      step_taps       <= '0;
      training_failed <= 1'b0;
      variable_mode   <= 1'b0;
      trained_hr      <= 1'b0;
      pipe_trained    <= 3'(PIPE_MIN);
      aligned_trained <= 1'b1;
      delay_hr        <= '0;
      phase_hr        <= 1'b0;
      active_page     <= '0;
      bus_start       <= 1'b0;
      bus_kind        <= KIND_REGISTER;
      bus_command     <= '0;
      bus_value       <= '0;
      delay_load_n    <= 1'b0;
      delay_move      <= 1'b0;
    end else begin
      bus_start       <= 1'b0;
      delay_load_n    <= 1'b1;
      delay_move      <= 1'b0;
      training_failed <= 1'b0;

      if (trained_hr && retrain_count != '1)
        retrain_count <= retrain_count + 1'b1;
      retrain_due <= interval_set && retrain_count >= interval;

      if (startup_busy) begin
        startup_count <= startup_count - 1'b1;
        startup_busy  <= startup_count > 24'd1;
      end
      if (wait_count != 0)
        wait_count <= wait_count - 1'b1;

      if (!in_step)
        step_cycles <= '0;
      else if (step_cycles != '1)
        step_cycles <= step_cycles + 1'b1;

      case (seq)
        SEQ_STARTUP: begin
          delay_load_n <= 1'b0;
          if (!startup_busy && wait_count == 0) begin
            if (issued)
              seq <= SEQ_CONFIG_FIXED;
            else begin
              startup_count <= 24'(STARTUP_CYCLES);
              startup_busy  <= STARTUP_CYCLES != 0;
            end
            issued <= ~issued;
          end
        end

        SEQ_CONFIG_FIXED:
          if (!issued) begin
            bus_start   <= 1'b1;
            bus_kind    <= KIND_REGISTER;
            bus_command <= make_command(1'b0, 1'b1, CONFIG_ADDRESS);
            bus_value   <= CONFIG_FIXED;
            issued      <= 1'b1;
          end else if (bus_done) begin
            issued <= 1'b0;
            seq    <= SEQ_PATTERN;
          end

        // the pattern is written with the latency fixed at twice the count,
        // since the refresh flag cannot be read before training
        SEQ_PATTERN:
          if (!issued) begin
            bus_start   <= 1'b1;
            bus_kind    <= KIND_PATTERN_WRITE;
            bus_command <= make_command(1'b0, 1'b0, PATTERN_ADDRESS);
            issued      <= 1'b1;
          end else if (bus_done) begin
            issued <= 1'b0;
            seq    <= SEQ_SWEEP_LOAD;
          end

        // sweep
        SEQ_SWEEP_LOAD:
          if (!issued) begin
            delay_load_n <= 1'b0;
            tap          <= '0;
            phase        <= 1'b0;
            run_length   <= '0;
            best_length  <= '0;
            sweep_done   <= 1'b0;
            wait_count   <= 3'(MOVE_SPACING);
            issued       <= 1'b1;
          end else if (wait_count == 0) begin
            issued <= 1'b0;
            seq    <= SEQ_SWEEP_READ;
          end

        SEQ_SWEEP_READ:
          if (!issued) begin
            bus_start   <= 1'b1;
            bus_kind    <= KIND_PATTERN_READ;
            bus_command <= make_command(1'b1, 1'b0, PATTERN_ADDRESS);
            issued      <= 1'b1;
            step_taps   <= step_taps + 1'b1;
          end else if (bus_done) begin
            issued <= 1'b0;
            seq    <= SEQ_SWEEP_STEP;
            if (bus_pass) begin
              if (run_empty)
                run_start <= tap;
              run_length <= run_length + 1'b1;
              if (run_better) begin
                best_length <= run_length + 1'b1;
                best_start  <= run_empty ? tap : run_start;
                best_phase  <= phase;
              end
            end else
              run_length <= '0;
          end

        // In service a full step goes back to the working tap when stripes
        // wait, and otherwise carries straight on as a new step.
        SEQ_SWEEP_STEP:
          if ((tap_top || limit_sample) && phase) begin
            sweep_done <= 1'b1;
            if (variable_mode && centre_late && waiting) begin
              seek_target <= delay_hr;
              seek_phase  <= phase_hr;
              seek_next   <= AFTER_READY;
              seq         <= SEQ_SEEK;
            end else begin
              if (centre_late)
                step_cycles <= '0;
              seq <= SEQ_CENTRE;
            end
          end else if (variable_mode && step_full && waiting) begin
            // the end of phase 0 goes on at tap 0 of phase 1, in a new run
            if (tap_top || limit_sample) begin
              sweep_next       <= '0;
              sweep_next_phase <= 1'b1;
              run_length       <= '0;
            end else begin
              sweep_next       <= tap + 1'b1;
              sweep_next_phase <= phase;
            end
            seek_target <= delay_hr;
            seek_phase  <= phase_hr;
            seek_next   <= AFTER_READY;
            seq         <= SEQ_SEEK;
          end else begin
            if (step_full) begin
              step_cycles <= '0;
              step_taps   <= '0;
            end
            if (tap_top || limit_sample) begin
              run_length  <= '0;
              seek_target <= '0;
              seek_phase  <= 1'b1;
            end else begin
              delay_move  <= 1'b1;
              tap         <= tap + 1'b1;
              wait_count  <= 3'(MOVE_SPACING);
              seek_target <= tap + 1'b1;
              seek_phase  <= phase;
            end
            seek_next   <= AFTER_SWEEP_READ;
            seq         <= SEQ_SEEK;
          end

        // centre of the widest passing window
        SEQ_CENTRE:
          if (window_short) begin
            training_failed <= 1'b1;
            if (variable_mode)
              seq <= SEQ_STARTUP;
            else
              seq <= SEQ_CONFIG_FIXED;
          end else begin
            seek_target <= centre_tap;
            seek_phase  <= best_phase;
            seek_next   <= AFTER_MEASURE;
            seq         <= SEQ_SEEK;
          end

        // The delay line only counts up, so a lower tap is reached through a
        // load of tap 0.
        SEQ_SEEK: begin
          phase <= seek_phase;
          if (wait_count == 0) begin
            if (tap == seek_target)
              case (seek_next)
                AFTER_SWEEP_READ: seq <= SEQ_SWEEP_READ;
                AFTER_MEASURE:    seq <= SEQ_MEASURE;
                default:          seq <= SEQ_READY;
              endcase
            else if (tap < seek_target) begin
              delay_move <= 1'b1;
              tap        <= tap + 1'b1;
              wait_count <= 3'(MOVE_SPACING);
            end else begin
              delay_load_n <= 1'b0;
              tap          <= '0;
              wait_count   <= 3'(MOVE_SPACING);
            end
          end
        end

        SEQ_MEASURE:
          if (!issued) begin
            bus_start   <= 1'b1;
            bus_kind    <= KIND_PATTERN_READ;
            bus_command <= make_command(1'b1, 1'b0, PATTERN_ADDRESS);
            issued      <= 1'b1;
          end else if (bus_done) begin
            issued <= 1'b0;
            if (bus_pass) begin
              pipe_trained    <= bus_pipe;
              aligned_trained <= bus_aligned;
              delay_hr        <= tap;
              phase_hr        <= phase;
              retrain_count   <= '0;
              retrain_due     <= 1'b0;
              retraining      <= 1'b0;
              sweep_done      <= 1'b0;
              if (variable_mode)
                seq <= SEQ_READY;
              else
                seq <= SEQ_CONFIG_VARIABLE;
            end else begin
              training_failed <= 1'b1;
              if (variable_mode)
                seq <= SEQ_STARTUP;
              else
                seq <= SEQ_CONFIG_FIXED;
            end
          end

        SEQ_CONFIG_VARIABLE:
          if (!issued) begin
            bus_start   <= 1'b1;
            bus_kind    <= KIND_REGISTER;
            bus_command <= make_command(1'b0, 1'b1, CONFIG_ADDRESS);
            bus_value   <= CONFIG_VARIABLE;
            issued      <= 1'b1;
          end else if (bus_done) begin
            issued        <= 1'b0;
            variable_mode <= 1'b1;
            trained_hr    <= 1'b1;
            retrain_count <= '0;
            retrain_due   <= 1'b0;
            seq           <= SEQ_READY;
          end

        // dispatch, reads first, and retraining steps
        SEQ_READY:
          if (start_step) begin
            step_taps  <= '0;
            retraining <= 1'b1;
            if (!retraining)
              seq <= SEQ_SWEEP_LOAD;
            else if (sweep_done)
              seq <= SEQ_CENTRE;
            else begin
              seek_target <= sweep_next;
              seek_phase  <= sweep_next_phase;
              seek_next   <= AFTER_SWEEP_READ;
              seq         <= SEQ_SEEK;
            end
          end else if (read_possible)
            seq <= SEQ_READ_ISSUE;
          else if (write_possible)
            seq <= SEQ_WRITE_ISSUE;

        SEQ_READ_ISSUE: begin
          bus_start   <= 1'b1;
          bus_kind    <= KIND_READ;
          bus_command <= make_command(1'b1, 1'b0, {1'b0, command_page, 8'h00});
          seq         <= SEQ_BUSY;
        end

        SEQ_WRITE_ISSUE: begin
          bus_start   <= 1'b1;
          bus_kind    <= KIND_WRITE;
          bus_command <= make_command(1'b0, 1'b0, {1'b0, write_page_head, 8'h00});
          active_page <= write_page_head;
          seq         <= SEQ_BUSY;
        end

        SEQ_BUSY:
          if (bus_done)
            seq <= SEQ_READY;

        default: seq <= SEQ_STARTUP;
      endcase

      in_step <= seq == SEQ_READY ? start_step : in_step;
    end

  assign capture_phase = phase;

  // The channel counts 128 words a stripe and leaves wr_last to the testbench.
  logic unused;
  assign unused = ^{wr_last, CHANNEL != 0, write_data_fill, write_data_level, write_page_fill,
                    write_page_level, done_fill, done_level, command_fill, command_level,
                    read_data_full, read_data_fill};

endmodule
