===================================================================
top-22: the scan order with short register moves, routed and in ECO
===================================================================

This run builds the top again from synthesis with the scan order of run top-21, changed in one
respect (flow of commit e32944a on branch ``scan-order-22``, RTL of commit 011a026, the lane of
runs lane-5 to lane-7 unchanged), at ``NUM_CORES=7`` throughout.

The change
----------

In run top-21 the worst setup path after routing started at ``u_combiner.working_thresholds[10]``,
which the order had moved about 1.5 mm, through a 1.26 ns ``buf_1`` wire (slew 1.6 ns), to
-0.709 ns with sign-off's extraction. The order had treated every register whose name holds
``threshold``, ``status`` or a block counter as loading rarely and let it move up to 1,500 um, but
the combiner compares against its working thresholds in every core cycle, and the status snapshot
takes the live counters in one. Now only the register port's registers (``u_reg_file``, on
``host_clk`` with a 40 ns period) may move far; the combiner's registers stay, and every other
register moves 250 um at most (``flow/occ_top/scan_order.py``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - top-22
     - top-21
   * - placement, last pass: longest hop at stitching
     - 178.0 um
     - 174.0 um
   * - registers moved before the flows
     - 58 into the corner and the gap, 60 along the east column, 29 along the north band, 19 up
       the west column, 28 down to the scan ports
     - 58, 92, 38, 19, 36
   * - after the clock tree (``4_1_cts.odb``, ``scripts/check_floorplan.tcl``)
     - chains 791 to 804 flops (1.62%), longest hop 191.5 um
     - 789 to 805 (1.99%), 186.5 um
   * - setup after the repair at placement, the tree and global route (flow's estimate)
     - -0.658, -0.285, -0.522 ns
     - -0.628, -0.267, -0.460 ns
   * - global route
     - 0 overflow, 4.44 m of wire
     - 0 overflow, 4.58 m
   * - detailed route
     - 0 violations after about 50 minutes
     - 0 after 57 minutes
   * - setup and hold with sign-off's extraction, before the route stage's repair
     - -0.79 ns, -0.01 ns
     - -2.02 ns, -0.06 ns
   * - the route stage's repair (``flow/occ_top/route_eco.tcl``)
     - 192 buffers for slew and load, then setup -0.154 ns at its 0.1 ns margin
     - 162 buffers, then -0.057 ns

Worst path at global route (placement parasitics, ``report_checks`` on ``5_1_grt.odb``):
``u_load_input.route_index`` to ``u_load_router.block_field[0]``, -0.347 ns, through an
``o21ai_1`` driving 0.163 pF (1.84 ns) and a ``nor4_2`` driving 0.114 pF (1.38 ns): gates that the
final ECO upsizes, as on run top-20, where the same endpoint was the worst at this stage.

Where the router stalls
-----------------------

The route stage's reroute of the nets its repair touched started at 22,477 violations and was
still at 41 in its 15th iteration more than 1.5 hours later, with one worker busy (load average
2 on 15 cores): the last tiles took up to 35 minutes an iteration. It stopped at its cap of 20
iterations with 11 violations (10 Metal3 shorts, one Metal2 spacing), after which the stage ended
at setup -0.15 ns and hold +0.07 ns with sign-off's extraction (top-21: -0.71 and +0.04 ns,
top-19: -0.10 and +0.03 ns); the route stage took 3 hours 0 minutes in all. The violations at its 10th
iteration (``5_route_drc.rpt-10.rpt``, 57 of them) are all shorts in the west column at x 234 to
248 um, y 1,487 to 1,608 um: spine-buffer nets against signal nets on Metal2 and Metal5. That is
where chains 24 to 29 turn back (the turning point at x 100, y 1,600 um) and where the lockups
before ``u_lane2``'s scan inputs stand (x 290.7, y 1,445 to 1,570 um), beside the spine buffers
of the nets into the lane's west edge. Cell density there is no higher than in run top-20
(45 to 62% in 50 um bins, top-20 45 to 81%), so the crowding is in the wires. Run top-21's final
ECO stalled the same way in its first antenna round (65 violations in its 12th iteration, one
tile for more than 30 minutes).

Its final ECO started on the routed database (``make top``, variant ``eco``); it had not ended
when this record was written, and the run has no sign-off. Next change that the figures
call for: move chains 24 to 29's turning point away from ``u_lane2``'s scan pins, or split it,
so that the west column near the lane's west-edge pins carries fewer scan wires.
