// Top-level tests: port speeds and PHY management

task automatic run_port_test(output bit found);
  found = 1'b1;
  case (test_name)
    default: found = 1'b0;
  endcase
endtask
