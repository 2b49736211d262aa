==================================
lane-3 and lane-4: the lane to GDS
==================================

With the one-hot selects of commit 617c7ae the lane was taken through clock tree, routing and
GDS (lane-3), then again with setup, slew and capacitance margins in the flow (lane-4).

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - slow WNS / TNS (ns)
     - fast hold (ns)
   * - global placement
     - 31,171
     - 52.6%
     - not buffered yet
     - -0.65
   * - placement
     - 35,354
     - 55.5%
     - -0.93 / -1.13
     - -0.66
   * - clock tree
     - 37,206
     - 61.4%
     - 0.00 / 0
     - +0.05
   * - global route
     - \-
     - \-
     - no violations
     - 38 hold buffers
   * - final, lane-4
     - 37,343
     - 61.5%
     - +0.35 / 0
     - +0.02

Every SRAM port has its own early clock branch: the SRAM clocks arrive at 2.36 ns against up to
4.49 ns at the registers (slow). The read clock gate (sg13g2_slgcp_1) alone takes 1.34 ns, since
it drives a heavy load. Global route had no overflow, antenna repair took 57 violations to 0, and
detailed routing ended with no marker. Scan: eight chains of 709 to 711 cells, longest hop
152.3 um. The scan shift simulation passes on the final netlist.

The whole sign-off of lane-3's database passed lock, design, size, structure, antenna, placement,
crossings, grid, lvs, routing, equiv, parasitics, corners, macros, power, bench, rtl, exceptions,
constrained, sdc, coverage and ir, and failed these:

::

  slack       setup/func/slow_1p08V_125C: -1.1325 ns, gen_field[3].u_field.column_q[2] to
              gen_field[3].u_field.window[20]; 15 of 11784 endpoints miss
  electrical  slew: 25 pins over, worst 3.73 ns (at most 2.507)
              capacitance: u_buffer3.u_macro/B_DOUT[6] 76.17 fF (at most 64)
  clocks      port_skew/func/slow_1p08V_125C/core_clk: 0.966 ns (at most 0.5),
              write_data_q[58] at 3.017 against a mean of 3.983
  gatesim     the testbench judged outputs at time 0, before its resets had an edge

The setup miss shows only on extracted parasitics: the flow's estimate was met at the clock tree
and at global route, so lane-4 added a setup margin of 0.3 ns and slew and capacitance margins of
20%. The port skew comes from the input registers on the free clock against the error registers
behind the read clock gate. The read registers must sit right at the SRAM pins to keep DOUT within
its 64 fF. The testbench now drops its resets at 1 ns so that every asynchronous reset sees an edge.
