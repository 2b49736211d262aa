===================================
lane-1: first placement of the lane
===================================

The first full-size placement of ``occ_lane`` (RTL of commit 808f645, outline 1980 x 792 um from
the plan, density 0.60) missed the clock by far and came out denser than planned.

::

  3_3 global placement: 32,620 cells, 565,612 um2 over 871,611 um2 of rows = 64.9%
  3_place (after repair_design): 37,569 cells, 69.2%; slow WNS -9.53 ns, TNS -740 ns
  fast hold -0.66 ns (ideal clocks); SRAM A_DIN hold 0.35 ns short

The worst path ran from the sequencer's binary column counter through its decode into the window
registers of all four fields: the position muxes of twelve line registers hung on one select with
a fanout of about 1,400, rebuffered by four buf_1 trees in series (17.4 ns). Flow repair cannot
close that, so the RTL was changed: each field now has its own registered one-hot column, slot and
buffer selects, and no logic net drives more than 40 loads (commit 617c7ae).

The first scan stitch also missed the hop limit (290 um) where the logic band between the SRAM
strips meets the regions east and west of them.
