// Top-level tests: trace, error correction, link and HyperRAM faults

task automatic run_fault_test(output bit found);
  found = 1'b1;
  case (test_name)
    default: found = 1'b0;
  endcase
endtask
