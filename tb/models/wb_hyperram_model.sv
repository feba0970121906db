// Behavioural 128 Mb HyperRAM (8M x 16, 1.8 V, x8 DDR) with datasheet checks
module wb_hyperram_model #(
  parameter string   NAME          = "hyperram",
  parameter realtime CLOCK_TO_DATA = 4ns,
  parameter realtime OUTPUT_SKEW   = 2ns,
  parameter int      SEED          = 1
) (
  input  logic      ck,
  input  logic      cs_n,
  input  logic      reset_n,
  inout  wire [7:0] dq,
  inout  wire       rwds
);

  // Assumed datasheet figures for a 1.8 V single-die part. The reset pulse
  // and reset recovery times are assumptions of the model.
  localparam realtime T_CSM       = 4us;
  localparam realtime T_RWR       = 40ns;
  localparam realtime T_CSS       = 3ns;
  localparam realtime T_VCS       = 150us;
  localparam realtime T_RP        = 200ns;
  localparam realtime T_RPH       = 400ns;
  localparam int      WORDS       = 1 << 23;
  localparam int      BYTES       = 2 * WORDS;
  localparam logic [15:0] CR0_DEFAULT = 16'h8F1F;
  localparam logic [15:0] CR1_DEFAULT = 16'hFFC1;
  localparam int      STRIPE_LIMIT = 1 << 23;      // byte address of the first non-stripe byte

  // settings, also written by the testbench at run time
  // Each byte is preceded by output_skew of noise on DQ and RWDS, so the
  // data eye is half a CK period less output_skew wide.
  realtime clock_to_data     = CLOCK_TO_DATA;
  realtime output_skew       = OUTPUT_SKEW;
  realtime drift_per_us      = 0ns;
  realtime clock_to_data_min = 1ns;
  realtime clock_to_data_max = 14ns;
  int      collision_percent = 0;
  int      stall_percent     = 0;
  int      corrupt_read      = 0;
  int      corrupt_write     = 0;
  realtime upset_time        = 0ns;
  int      verbose           = 0;

  // state visible to the testbench
  logic [7:0]  memory [BYTES];
  logic [15:0] cr0;
  logic [15:0] cr1;
  int          errors;
  int          transactions;
  int          collisions;
  int          stripe_reads;
  int          stripe_writes;

  // last command, valid at command_decoded
  event        command_decoded;
  logic [47:0] command;
  logic        command_read;
  logic        command_register;
  logic [23:0] command_address;     // byte address
  logic        command_collision;
  int          command_latency;

  // last transaction, valid at transaction_done
  event        transaction_done;
  int          done_bytes;          // bytes stored by a write, bytes driven by a read
  logic [23:0] done_low_address;    // lowest byte address stored
  logic [23:0] done_high_address;   // highest byte address stored
  realtime     done_cs_low_time;
  int          done_stalls;

  bit [31:0] random_state = SEED;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void error(string message);
    errors++;
    if (errors <= 20)
      $display("%t %s ERROR: %s", $realtime, NAME, message);
  endfunction

  function automatic int latency_clocks(logic [15:0] config0);
    case (config0[7:4])
      4'b0000: return 5;
      4'b0001: return 6;
      4'b0010: return 7;
      4'b1110: return 3;
      4'b1111: return 4;
      default: return 6;
    endcase
  endfunction

  initial begin
    int value;
    if ($value$plusargs("hr_tckd_ps=%d", value))            clock_to_data = value * 1ps;
    if ($value$plusargs("hr_skew_ps=%d", value))            output_skew = value * 1ps;
    if ($value$plusargs("hr_drift_ps_per_us=%d", value))    drift_per_us = value * 1ps;
    if ($value$plusargs("hr_collision_percent=%d", value))  collision_percent = value;
    if ($value$plusargs("hr_stall_percent=%d", value))      stall_percent = value;
    if ($value$plusargs("hr_corrupt_read=%d", value))       corrupt_read = value;
    if ($value$plusargs("hr_corrupt_write=%d", value))      corrupt_write = value;
    if ($value$plusargs("hr_upset_us=%d", value))           upset_time = value * 1us;
    if ($value$plusargs("hr_seed=%d", value))               random_state = 32'(value) ^ 32'(SEED);
    if (random_state == 0)
      random_state = 32'h2545_f491;
    cr0 = CR0_DEFAULT;
    cr1 = CR1_DEFAULT;
  end

  // clock-to-data drift, bouncing between its limits
  always begin
    #1us;
    clock_to_data += drift_per_us;
    if (clock_to_data > clock_to_data_max || clock_to_data < clock_to_data_min) begin
      drift_per_us  = -drift_per_us;
      clock_to_data += 2 * drift_per_us;
    end
  end

  // one bit flips in the last stripe written, long after it was stored
  logic [23:0] last_stripe_address;

  function automatic void upset();
    memory[last_stripe_address + 24'd100] ^= 8'h10;
    $display("%t %s upset at byte %h", $realtime, NAME, last_stripe_address + 24'd100);
  endfunction

  initial begin
    #1ps;
    if (upset_time > 0ns) begin
      #(upset_time);
      upset();
    end
  end

  // pins
  logic [7:0] dq_value;
  logic       dq_enable;
  logic       rwds_value;
  logic       rwds_enable;

  initial begin
    dq_value    = '0;
    dq_enable   = 1'b0;
    rwds_value  = 1'b0;
    rwds_enable = 1'b0;
  end

  // Outputs switch off the moment CS# rises, so drive events still in
  // flight from the last edges of a read cannot reach the bus.
  assign dq   = (dq_enable && !cs_n && reset_n) ? dq_value : 8'bz;
  assign rwds = (rwds_enable && !cs_n && reset_n) ? rwds_value : 1'bz;

  logic [31:0] serial;

  task automatic drive_after(realtime delay, logic [7:0] value, logic strobe, logic [31:0] owner);
    fork
      begin
        #(delay);
        if (owner == serial) begin
          dq_value    = value;
          dq_enable   = 1'b1;
          rwds_value  = strobe;
          rwds_enable = 1'b1;
        end
      end
    join_none
  endtask

  task automatic strobe_after(realtime delay, logic strobe, logic [31:0] owner);
    fork
      begin
        #(delay);
        if (owner == serial) begin
          rwds_value  = strobe;
          rwds_enable = 1'b1;
        end
      end
    join_none
  endtask

  task automatic send(logic [7:0] value, logic strobe);
    realtime settle;
    settle = clock_to_data - output_skew;
    if (settle < 0ns)
      settle = 0ns;
    drive_after(settle, 8'(random32()), 1'(random32()), serial);
    drive_after(clock_to_data, value, strobe, serial);
  endtask

  // reset and power-up
  realtime power_good_time = T_VCS;
  realtime reset_fall_time = -1us;

  always @(negedge reset_n)
    reset_fall_time = $realtime;

  always @(posedge reset_n) begin
    if (reset_fall_time >= 0ns && $realtime - reset_fall_time < T_RP)
      error($sformatf("RESET# pulse of %0t shorter than tRP", $realtime - reset_fall_time));
    cr0 = CR0_DEFAULT;
    cr1 = CR1_DEFAULT;
    if ($realtime + T_RPH > power_good_time)
      power_good_time = $realtime + T_RPH;
    // the array is not kept over a reset
    for (int address = 0; address < BYTES; address++)
      memory[address] = memory[address] ^ 8'hA5;
  end

  // transaction state
  logic        active;
  int          rise_count;
  realtime     cs_fall_time;
  realtime     cs_rise_time = -1us;
  logic        collision;
  int          data_cycle;          // cycle of the first data edge
  logic        decoded;
  logic [23:0] next_address;
  logic        stalled;
  int          read_bytes;
  logic        corrupting;
  int          corrupt_index;

  // The device ignores its inputs while RESET# is low.
  always @(negedge cs_n)
    if (reset_n)
      begin_transaction();

  task automatic begin_transaction();
    serial++;
    transactions++;
    active       = 1'b1;
    rise_count   = 0;
    decoded      = 1'b0;
    done_bytes   = 0;
    done_stalls  = 0;
    read_bytes   = 0;
    corrupting   = 1'b0;
    cs_fall_time = $realtime;
    done_low_address  = '1;
    done_high_address = '0;
    dq_enable    = 1'b0;

    if ($realtime < power_good_time)
      error($sformatf("access %0t before the end of power-up or reset recovery", power_good_time - $realtime));
    if ($realtime - cs_rise_time < T_RWR)
      error($sformatf("CS# high for %0t, under tRWR", $realtime - cs_rise_time));

    // refresh collision, flagged on RWDS for the whole command
    if (cr0[3])
      collision = 1'b1;
    else
      collision = (random32() % 100) < collision_percent;
    rwds_value  = collision;
    rwds_enable = 1'b1;
  endtask

  always @(posedge cs_n) begin
    if (active) begin
      done_cs_low_time = $realtime - cs_fall_time;
      if (done_cs_low_time > T_CSM)
        error($sformatf("CS# low for %0t, over tCSM", done_cs_low_time));
      if (decoded && !command_register && command_read && command_address < STRIPE_LIMIT)
        stripe_reads++;
      if (decoded && !command_register && !command_read && command_address < STRIPE_LIMIT) begin
        stripe_writes++;
        last_stripe_address = command_address;
      end
      if (decoded && command_read)
        done_bytes = read_bytes;
      ->transaction_done;
    end
    active       = 1'b0;
    cs_rise_time = $realtime;
    dq_enable    = 1'b0;
    rwds_enable  = 1'b0;
  end

  task automatic decode();
    logic [31:0] word_address;
    command_read     = command[47];
    command_register = command[46];
    word_address     = {command[44:16], command[2:0]};
    command_address  = {word_address[22:0], 1'b0};
    command_collision = collision;
    command_latency  = cr0[3] || collision ? 2 * latency_clocks(cr0) : latency_clocks(cr0);
    data_cycle       = command_register && !command_read ? 3 : command_latency + 2;
    next_address     = command_address;
    decoded          = 1'b1;
    if (collision && !command_register)
      collisions++;

    if (!command[45])
      error($sformatf("command %h asks for a wrapped burst, which the model does not support", command));
    if (command[15:3] != 0)
      error($sformatf("command %h has reserved bits 15:3 set", command));
    if (!command_register && word_address >= WORDS)
      error($sformatf("command %h addresses word %h beyond the device", command, word_address));
    if (command_register && !(word_address inside {32'h0, 32'h1, 32'h800, 32'h801}))
      error($sformatf("command %h addresses no register", command));

    if (!command_register && command_read && command_address < STRIPE_LIMIT && corrupt_read != 0
        && stripe_reads + 1 == corrupt_read) begin
      corrupting    = 1'b1;
      corrupt_index = 301;
    end
    if (!command_register && !command_read && command_address < STRIPE_LIMIT && corrupt_write != 0
        && stripe_writes + 1 == corrupt_write) begin
      corrupting    = 1'b1;
      corrupt_index = 77;
    end

    if (verbose > 0)
      $display("%t %s command %h collision %0d", $realtime, NAME, command, collision);
    ->command_decoded;
  endtask

  function automatic logic [15:0] register_value(logic [23:0] byte_address);
    case (byte_address[12:1])
      12'h000, 12'h001: return 16'h0000;  // identification is not modelled
      12'h800: return cr0;
      default: return cr1;
    endcase
  endfunction

  task automatic store(logic first_half, logic [7:0] value);
    logic [23:0] address;
    address = next_address + 24'(!first_half);
    if (rwds)
      return;
    if (corrupting && done_bytes == corrupt_index)
      value = ~value;
    memory[address] = value;
    done_bytes++;
    if (address < done_low_address)
      done_low_address = address;
    if (address > done_high_address)
      done_high_address = address;
  endtask

  logic [7:0] register_high;

  task automatic store_register(logic first_half, logic [7:0] value);
    if (first_half)
      register_high = value;
    else begin
      case (next_address[12:1])
        12'h800: cr0 = {register_high, value};
        12'h801: cr1 = {register_high, value};
        default: error($sformatf("write of %h to read-only register %h", {register_high, value}, next_address[12:1]));
      endcase
      if (verbose > 0)
        $display("%t %s register %h = %h", $realtime, NAME, next_address[12:1], {register_high, value});
    end
  endtask

  function automatic logic [7:0] fetch(logic first_half);
    logic [7:0] value;
    if (command_register) begin
      logic [15:0] register;
      register = register_value(next_address);
      return first_half ? register[15:8] : register[7:0];
    end
    value = memory[next_address + 24'(!first_half)];
    if (corrupting && read_bytes == corrupt_index)
      value = ~value;
    return value;
  endfunction

  // rising edges
  always @(posedge ck) begin
    if (!cs_n && active && reset_n) begin
      int cycle;
      cycle = rise_count;
      rise_count++;
      if (cycle == 0 && $realtime - cs_fall_time < T_CSS)
        error($sformatf("first CK edge %0t after CS#, under tCSS", $realtime - cs_fall_time));

      if (cycle < 3)
        command[47 - 16 * cycle -: 8] = dq;
      else if (decoded && cycle >= data_cycle) begin
        if (!command_read) begin
          if (command_register) begin
            if (cycle == data_cycle)
              store_register(1'b1, dq);
          end else
            store(1'b1, dq);
        end else begin
          stalled = !command_register && (random32() % 100) < stall_percent && read_bytes > 0;
          if (stalled) begin
            done_stalls++;
            strobe_after(clock_to_data, 1'b0, serial);
          end else begin
            send(fetch(1'b1), 1'b1);
            read_bytes++;
          end
        end
      end
    end
  end

  // falling edges
  always @(negedge ck) begin
    if (!cs_n && active && reset_n && rise_count > 0) begin
      int cycle;
      cycle = rise_count - 1;

      if (cycle < 3) begin
        command[39 - 16 * cycle -: 8] = dq;
        if (cycle == 2) begin
          decode();
          // the collision flag stops with the command, and a read then
          // holds RWDS low until its data
          if (command_read)
            strobe_after(clock_to_data, 1'b0, serial);
          else
            fork
              begin
                logic [31:0] owner;
                owner = serial;
                #(clock_to_data);
                if (owner == serial)
                  rwds_enable = 1'b0;
              end
            join_none
        end
      end else if (decoded && cycle >= data_cycle) begin
        if (!command_read) begin
          if (command_register) begin
            if (cycle == data_cycle)
              store_register(1'b0, dq);
          end else begin
            store(1'b0, dq);
            next_address += 2;
          end
        end else if (!stalled) begin
          send(fetch(1'b0), 1'b0);
          read_bytes++;
          next_address += 2;
        end
      end
    end
  end

endmodule
