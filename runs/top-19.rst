=====================================================
top-19: retimed load path, load control fenced, routed
=====================================================

This run takes the retimed load path (RTL of commit 011a026) through the top's flow with the fixes
that run top-18's sign-off called for. It was built in a second work tree from the files of commit
fa7ad41 (``make top``; floorplan to global route at ``NUM_CORES=4``, the route and finish at 12),
on the lane views of run lane-6.

What changed since top-18
-------------------------

- The load router's routed words, each channel's choice, and the staging one cycle later (commit
  011a026). Bench, coverage and mutants pass as before (109.24 Mpixel/s, 7,073 MBIST cycles).
- The fill flags, write indexes, block marker and the sequencer's start rule are fenced beside the
  north end of the input stage (``flow/occ_top/regions.tcl``). Without the fence the placer pulled
  them along the west column toward their loads, so the retimed RTL still crossed 2.3 mm in one
  cycle.
- Clock: repeaters on clock wires over 400 um before the balance (the tck leaves had spanned
  1.5 mm); host_clk delayed to the core registers' mean arrival, since the scan modes pulse both
  clocks together; the core taps balanced again on the routed top with extracted parasitics.
- The flow SDC times hold across the register port and removal at the reset synchronizers as the
  scan modes do.
- The top's own route ECO (``flow/occ_top/route_eco.tcl``) repairs slew, load, setup and hold in
  rounds, each followed by its antenna repair, in place of the stock antenna rounds.
- Scan stitching keeps a synchronizer's first stage off the cell before a lockup latch, and
  buffers every scan output.

Trials on the way
-----------------

.. list-table::
   :header-rows: 1

   * - trial
     - after the tree, slow setup (ns)
     - global route
     - outcome
   * - no fence, commit 2bea2ba
     - -1.23, worst ``u_load_router.block_field[0]``
     - -0.71 ns, 13 endpoints, 0 overflow
     - stopped in the stock antenna round, whose reroute sat at 27 shorts
   * - fence holding the routed words too, north of the input stage
     - -0.11, one endpoint (``u_lane0/core_rst_n``)
     - 13,337 overflow markers after 25 rounds
     - stopped: every load word passed the fence twice
   * - fence of the control registers only, beside the input stage (this run)
     - -0.08, two endpoints
     - -0.21 ns, 3 endpoints, 0 overflow
     - routed

The first detailed route of this run ended with no router marker and 164 nets over the antenna
ratio. The stock antenna round then put 364 diodes into the crowded staging fences and left 76
shorts, on which the router's guide iterations took 15 minutes each; the run was stopped there and
the route stage run again with the stock rounds off (``SKIP_ANTENNA_REPAIR_POST_DRT``).

Routed-database ECO
-------------------

The first ECO round read sign-off's extraction of the routed top: setup -1.03 ns and hold -0.02 ns
(flow's timer), 22 slew and 64 load misses. The taps were within 0.4 ns of each other after routing
this time, and 24 delay cells balanced them again, with two more on host_clk. The resizer's design
repair (130 buffers) took setup to -0.31 ns, and sizing to +0.07 ns with one endpoint inside the
0.1 ns margin; 19 hold buffers followed. 199 cells were legalized and 242 nets rerouted. The
reroute stops at ten iterations and left 13 router markers; 194 nets were then over the antenna
ratio, and the round's antenna repair and reroute followed.
