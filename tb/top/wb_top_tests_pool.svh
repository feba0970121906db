// Top-level tests: floors, weights, lending and the pool accounting

task automatic run_pool_test(output bit found);
  found = 1'b1;
  case (test_name)
    default: found = 1'b0;
  endcase
endtask
