==================================================================
top-21: the top's scan chains ordered by flows, hops under 200 um
==================================================================

This run builds the top again from global placement with a new scan order (flow of commit
f870ced on branch ``scan-order``, RTL of commit 011a026, the lane of runs lane-5 to lane-7 unchanged), at
``NUM_CORES=8`` throughout. Its aim is the specification's scan rule that the sign-off command
does not measure: no hop over 200 um between the scan elements of a chain, with the 32 chains
within 2% of one another (DR-20). Run top-20, which is signed off, has hops up to 2,750 um.

Why the old stitching could not meet the rule
---------------------------------------------

The old stitching walked each chain along a path of waypoints and took the nearest free cell at
each step. Counting cells showed that the geometry, not the walk, decided. Every chain that takes
a cell of the east column must cross the north band, since the lanes block Metal1 to Metal5 and the
scan ports lie on the south edge. The north band and the east column hold 974 of the top's 2,874
scan cells, so 14 chains must go that way, and every stretch of a hop's length along their way
needs 14 cells. The corner north-east of ``u_lane0`` held 5, the strip under the gap between the
list SRAMs 8, and the east column beside ``u_lane2`` and ``u_lane3`` about 10 (the error
registers alone). The same count at the scan ports under the west column found 46 cells within a
hop of 51 ports.

The new order
-------------

``flow/occ_top/scan_order.py`` (called from ``flow/occ_top/scan_chains.tcl``) finds the chains as
flows through the cells:

- chains 0 to 13 return along the north band and down the east column to scan outputs close
  together under it; chains 14 to 18 and 24 to 29 turn back in the west column; the rest return
  straight down it;
- the east legs are one minimum-cost flow (each cell used once, each hop within the limit), the
  turning legs one flow per turning point, and every other leg one flow to the scan ports under
  the west column, which trade places among themselves;
- where a flow falls short, its minimum cut names the narrowest place, and unused cells from
  nearby move beside it;
- before the flows, registers move where the counts above call for them: from above the strip
  east of the list SRAMs into that corner, into the strip under the gap, beside the scan ports,
  and along the columns and the band until every stretch of a hop's length holds a cell for each
  chain and a margin. A register moves at most 250 um, or 1,500 um where it loads rarely
  (thresholds, status, the register port on ``host_clk``); synchronizers, the read registers at
  the SRAM pins and the combiner's other registers stay;
- the remaining cells go in where they add the least wire, and a synchronizer's two stages travel
  as one, so that a first stage never ends a run of its clock.

At global placement it runs three times, with legalization after each pass that moves registers;
the order itself comes from the last pass on the legal places. It runs once more before the clock
tree (``flow/occ_top/pre_cts.tcl``) on the places that repair at placement left.

Two more changes came from this run's global route. The spine buffer trees of long nets grouped a
load west of the lanes with one east of them, and the router put that branch over ``u_lane1``,
where the top has no horizontal track: a group now never spans the lanes
(``flow/occ_top/spine_buffers.tcl``). And the registers moved beside ``u_lane2`` and ``u_lane3``
crowded the east column at the combiner's south end (y 1500 to 1700 um) on the vertical layers:
the global route's adjustments went from 0.3 to 0.15 on Metal2 and 0.4 to 0.3 on Metal3
(``flow/occ_top/global_route_layers.tcl``), after which it had no overflow.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - longest hop (um)
     - chain lengths (flops)
     - other
   * - placement, first pass (limit 172 um)
     - \-
     - \-
     - 353 registers moved
   * - placement, last pass (limit 174 um)
     - 174.0
     - \-
     - 62 scan ports trade places
   * - before the clock tree (limit 174 um)
     - 174.0
     - \-
     - \-
   * - after the clock tree (``4_1_cts.odb``, ``scripts/check_floorplan.tcl``)
     - 186.5
     - 789 to 805 (1.99%)
     - \-
   * - global route
     - \-
     - \-
     - 0 overflow, 4.58 m of wire (top-19: 4.15 m); setup -0.460 ns after the stage's repair
       (top-19: -0.207 ns), hold met
   * - detailed route
     - \-
     - \-
     - 0 violations after 16 iterations in 57 minutes (top-19: 11 iterations); with sign-off's
       extraction, setup -2.02 ns and hold -0.06 ns before the route stage's own repair
   * - route stage's repair (``flow/occ_top/route_eco.tcl``)
     - \-
     - \-
     - 162 buffers and 24 resized for slew, then setup -0.057 ns at its 0.1 ns margin
       (top-19: +0.065), 57 hold buffers; its reroute ended with 0 violations after 17
       iterations, one of them about 20 minutes on a single worker
   * - routed (``6_1_fill.odb``, ``scripts/check_floorplan.tcl``)
     - 186.5
     - 789 to 805 (1.99%)
     - with the route stage's extraction, setup -0.71 ns and hold +0.04 ns (top-19 at the same
       point: -0.10 ns and +0.03 ns)

The routed database holds 27,440 cells as placed and 498,174 um2 of cell area (top-20: 26,916
and 483,529 um2). Layout picture: ``runs/img/occ_top_top21_routed.png`` (the flow's own picture of
the routed base variant); excerpt of the checks: ``runs/excerpts/occ_top_21_scan.txt``.

.. image:: img/occ_top_top21_routed.png

What it shows
-------------

The order meets the hop rule on the routed database (186.5 um, against 200), with the chains
1.99% apart, just inside the 2% rule: the fill that balances them still leaves a few chains short
where only full chains pass. The registers that moved cost timing. Before repair the worst paths
were the long wires into registers moved up to 1.5 mm (``u_reg_core.status_snapshot``,
``u_sequencer.blocks_started``), driven by small gates (slew up to 3.6 ns against 2.51). After the
route stage the top is at -0.71 ns, 0.61 ns behind top-19 at the same point; the final ECO took
top-19 from -0.10 ns to +0.093 ns at sign-off, and is not expected to recover this much.

The run did not reach the final ECO or sign-off in this session, and the scan shift, flat timing
and stricter antenna deck were not run on it. The signed-off database stays run top-20's, and the
flow on ``main`` stays the one that built it. Next changes that the figures call for: keep every
register that the order moves within about 250 um unless it loads once per block or per register
write (the status snapshots and block counters load every cycle, so they are not such registers,
though the order treated them so), and balance the chains to well within 2%.

The final ECO, run later
------------------------

The final ECO (``make top`` on the branch, variant ``eco``, ``NUM_CORES=7``) ran later on the
routed database. With sign-off's extraction it started at -0.515 ns setup (worst endpoint
``u_combiner.min_lane[0][2]``); buffering and sizing on the long nets (95 buffers in 117 nets for
slew and load) and setup repair with buffering allowed reached +0.006 ns at its 0.1 ns margin,
with 24 hold buffers (hold +0.080 ns), and its reroute ended with 0 violations. The first antenna
round found 318 nets over the ratio (run top-20: 197) and put 267 diodes and 133 buffers at the
largest size; its reroute fell from 33,277 violations to 65 by the 11th iteration and then stayed
more than 30 minutes in one tile of the 12th with a single worker busy. The run was left there;
it has no sign-off. Its worst path with sign-off's extraction before the ECO (``report_checks``
on the route stage's database): ``u_combiner.working_thresholds[10]``, moved about 1.5 mm by the
order, through a 1.26 ns ``buf_1`` wire to a combiner register, -0.709 ns. Run top-22 keeps those
registers in place.

The rounds were run again later from the second antenna round's database (36 antenna nets
left), with the Makefile's own commands at ``NUM_CORES=7``. The first timing round started at
-0.26 ns, buffered 350 nets for slew and load (316 buffers; legalization moved one cell 703 um),
and its reroute fell from 33,101 violations to 71 at its cap of 20 iterations, several of them
standing 20 minutes in one tile; it ended at +0.01 ns setup and +0.02 ns hold with 133 antenna
nets. The third antenna round (152 pins, 514 diodes in all) was stopped in its reroute at about
1,200 violations, since run top-22 had by then reached its GDS. Run top-21 has no sign-off.
