// Self-test of the HyperRAM model, driving its pins directly
module wb_hyperram_model_tb;

  import "DPI-C" function void exit(input int status);

  logic ck      = 1'b0;
  logic cs_n    = 1'b1;
  logic reset_n = 1'b0;
  logic [7:0] host_dq   = '0;
  logic       host_rwds = 1'b0;
  logic       host_dq_enable   = 1'b0;
  logic       host_rwds_enable = 1'b0;
  wire  [7:0] dq;
  wire        rwds;

  assign dq   = host_dq_enable ? host_dq : 8'bz;
  assign rwds = host_rwds_enable ? host_rwds : 1'bz;

  wb_hyperram_model #(.NAME("device"), .CLOCK_TO_DATA(4ns), .OUTPUT_SKEW(2ns)) device (.*);

  int passed;
  int failed;

  function automatic void expect_true(bit condition, string name);
    if (condition) begin
      passed++;
      $display("ok     %s", name);
    end else begin
      failed++;
      $display("FAILED %s", name);
    end
  endfunction

  // One transaction at 100 MHz with the data centred on the CK edges. Reads
  // sample 5.5 ns after each edge, inside the model's data eye.
  logic [7:0] data [64];
  logic       mask [64];
  bit         flag;
  int         first_data_edge;

  task automatic transaction(logic [47:0] command, int data_cycle, int bytes, realtime high_time = 60ns);
    logic read;
    int   taken;
    int   last_cycle;
    int   last_half;
    read = command[47];
    taken = 0;
    last_cycle = -1;
    last_half = 0;
    first_data_edge = -1;
    cs_n = 1'b0;
    #10ns;
    for (int cycle = 0; taken < bytes && cycle < 1000; cycle++) begin
      for (int half = 0; half < 2; half++) begin
        host_dq_enable   = cycle < 3 || (!read && cycle < data_cycle + bytes / 2);
        host_rwds_enable = !read && cycle >= 4;
        if (cycle < 3)
          host_dq = command[47 - 8 * (2 * cycle + half) -: 8];
        else if (!read && cycle >= data_cycle) begin
          host_dq   = data[2 * (cycle - data_cycle) + half];
          host_rwds = mask[2 * (cycle - data_cycle) + half];
        end else begin
          host_dq   = '0;
          host_rwds = 1'b0;
        end
        #2.5ns;
        ck = !half;
        #0.5ns;
        if (cycle == 1 && half == 0)
          flag = rwds;

        // the byte of the previous edge, 5.5 ns after it
        if (read && last_cycle >= 3) begin
          if (first_data_edge < 0 && last_half == 0 && rwds)
            first_data_edge = last_cycle;
          if (first_data_edge >= 0 && taken < bytes) begin
            if (taken < 64)
              data[taken] = dq;
            taken++;
          end
        end
        last_cycle = cycle;
        last_half  = half;
        #2ns;
      end
      if (!read && cycle >= data_cycle + bytes / 2 - 1)
        taken = bytes;
    end
    #7.5ns;
    host_dq_enable   = 1'b0;
    host_rwds_enable = 1'b0;
    cs_n = 1'b1;
    #(high_time);
  endtask

  function automatic logic [47:0] command_word(bit read, bit register_space, int byte_address);
    logic [31:0] word_address;
    word_address = byte_address >> 1;
    return {read, register_space, 1'b1, word_address[31:3], 13'd0, word_address[2:0]};
  endfunction

  int errors_before;
  logic [7:0] written [8];

  initial begin
    #300ns;
    reset_n = 1'b1;

    // power-up
    errors_before = device.errors;
    transaction(command_word(1, 1, 32'h1000), 14, 2);
    expect_true(device.errors == errors_before + 1, "access during power-up is flagged");
    #150us;

    // configuration register
    data[0] = 8'h8F;
    data[1] = 8'h17;
    errors_before = device.errors;
    transaction(48'h6000_0100_0000, 3, 2);
    expect_true(device.cr0 == 16'h8F17, "CR0 written, first byte high");
    transaction(command_word(1, 1, 32'h1000), 8, 2);
    expect_true(!flag && first_data_edge == 8 && {data[0], data[1]} == 16'h8F17, "CR0 read back with 6-clock latency");

    // masked write and read back
    for (int index = 0; index < 8; index++) begin
      written[index] = 8'(8'h30 + index);
      data[index] = written[index];
      mask[index] = 1'b0;
    end
    transaction(command_word(0, 0, 32'h2000), 8, 8);
    for (int index = 0; index < 8; index++) begin
      data[index] = 8'hC0 | 8'(index);
      mask[index] = index == 2 || index == 5;
    end
    transaction(command_word(0, 0, 32'h2000), 8, 8);
    transaction(command_word(1, 0, 32'h2000), 8, 8);
    begin
      bit right = 1'b1;
      for (int index = 0; index < 8; index++)
        right &= data[index] == ((index == 2 || index == 5) ? written[index] : (8'hC0 | 8'(index)));
      expect_true(right, "bytes with RWDS high are not written");
    end
    expect_true(device.errors == errors_before, "no errors from correct accesses");

    // refresh collision
    device.collision_percent = 100;
    transaction(command_word(1, 0, 32'h2000), 14, 4);
    expect_true(flag && first_data_edge == 14 && data[0] == 8'hC0, "collision flagged on RWDS and latency doubled");
    device.collision_percent = 0;

    // datasheet limits
    errors_before = device.errors;
    transaction(command_word(1, 0, 32'h2000), 8, 2, 20ns);
    transaction(command_word(1, 0, 32'h2000), 8, 2);
    expect_true(device.errors == errors_before + 1, "CS# high under tRWR is flagged");
    errors_before = device.errors;
    transaction(command_word(1, 0, 32'h2000), 8, 2 * 410);
    expect_true(device.errors == errors_before + 1, "CS# low over tCSM is flagged");
    errors_before = device.errors;
    transaction({3'b100, 45'(command_word(1, 0, 32'h2000))}, 8, 2);
    expect_true(device.errors == errors_before + 1, "wrapped burst is flagged");

    // reset
    reset_n = 1'b0;
    #300ns;
    reset_n = 1'b1;
    #1ns;
    expect_true(device.cr0 == 16'h8F1F, "reset restores CR0");
    errors_before = device.errors;
    transaction(command_word(1, 0, 32'h2000), 14, 2);
    expect_true(device.errors == errors_before + 1, "access within the reset recovery time is flagged");
    #1us;
    transaction(command_word(1, 0, 32'h2000), 14, 2);
    expect_true(data[0] != 8'hC0 || data[1] != 8'hC1, "contents are lost over a reset");

    $display("%0d passed, %0d failed", passed, failed);
    exit(failed == 0 ? 0 : 1);
  end

endmodule
