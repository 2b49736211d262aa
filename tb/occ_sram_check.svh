// State shared by the testbench and the checks in the SRAM models. The models include this file by its
// path from the project's root and the testbench by its name in tb/, so the guard keeps one copy.
`ifndef OCC_SRAM_CHECK_SVH
`define OCC_SRAM_CHECK_SVH

package occ_sram_check;

  // Set by the testbench: checks on, the block period and the number of core resets so far
  bit enabled = 1'b0;
  real block_period_ns = 0.0;
  int core_resets = 0;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("[%0t] ERROR: %s", $time, message);
  endfunction

endpackage

`endif
