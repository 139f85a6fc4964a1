// Bench runs of resets, sync markers and dictionary cases

task automatic run_case(input string name, output bit found);
  found = 1;
  case (name)
    default: found = 0;
  endcase
endtask
