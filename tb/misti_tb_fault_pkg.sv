// Read faults and access checks for the macro simulation models, set by the testbench
package misti_tb_fault_pkg;

  // Replay buffer macros 0..7: read data bit inverted while enabled
  bit replay_fault_enable = 1'b0;
  int replay_fault_macro = 0;
  int replay_fault_bit = 0;

  // Receive buffer macros 0..3: read data bit inverted while enabled
  bit rx_fault_enable = 1'b0;
  int rx_fault_macro = 0;
  int rx_fault_bit = 0;

  // Access checks run once the first reset has acted, and never during a BIST run, whose
  // March passes touch every word.
  bit access_checks = 1'b0;
  bit bist_running = 1'b0;
  int access_failures = 0;

  function automatic bit checking();
    return access_checks && !bist_running;
  endfunction

  function automatic void access_fail(string message);
    access_failures++;
    if (access_failures <= 20) $display("BENCH FAIL at %t: %s", $time, message);
  endfunction

  // A model takes its macro number from the last decimal number in its instance path
  // (g_macro[3].u_ram.u_macro is macro 3), which survives flattening into a netlist.
  function automatic int macro_number(input string path);
    int value;
    int scale;
    int found;
    value = 0;
    scale = 1;
    found = 0;
    for (int i = path.len() - 1; i >= 0; i--) begin
      if (path[i] >= "0" && path[i] <= "9") begin
        value = value + scale * (int'(path[i]) - 48);
        scale = scale * 10;
        found = 1;
      end else if (found != 0) begin
        break;
      end
    end
    return found != 0 ? value : -1;
  endfunction

endpackage
