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

Its final ECO started on the routed database (``make top``, variant ``eco``). The change that
these figures call for in the order, not yet made: move chains 24 to 29's turning point away
from ``u_lane2``'s scan pins, or split it, so that the west column near the lane's west-edge
pins carries fewer scan wires.

The final ECO, to GDS
---------------------

The session that ran the final ECO ended during its second antenna round. The rounds were run
again from there with the Makefile's own commands, in the same order and at ``NUM_CORES=7``
(the first antenna round's database was kept). Slack is with sign-off's extraction, as each
round reports it after its reroute:

.. list-table::
   :header-rows: 1

   * - round
     - antenna nets before, after
     - reroute
     - setup, hold (ns)
   * - final ECO (``final_eco.tcl``)
     - \-
     - 0 violations
     - +0.022 (its own estimate)
   * - antenna 1
     - 276, 77 (205 diodes, 147 buffers at the largest size)
     - 23,495 violations at first, 0 at the 16th iteration
     - -0.63, +0.08
   * - antenna 2
     - 77, 16
     - 0 violations, 12 minutes
     - -0.58, +0.08
   * - timing 1
     - \-, 101
     - 34,119 violations at first, 18 left at the cap of 20 iterations (its 13th
       iteration stood about 20 minutes in one tile)
     - -0.23, +0.02
   * - antenna 3
     - 101, 15
     - 0 violations, 29 minutes
     - -0.20, +0.01
   * - timing 2
     - \-, 23
     - 0 violations, 7 minutes
     - +0.14, +0.06
   * - antenna 4
     - 23, 2
     - 0 violations, 5 minutes
     - +0.13, +0.06

The first timing round repaired 357 nets for slew and load with 309 buffers, and its estimate
after repair was +0.159 ns; after its reroute the worst path read -0.227 ns, from
``u_combiner.input_error[0][15]``, whose Q drove 0.419 pF (1.075 ns of slew), to
``u_combiner.min_error[0][26]``. The second timing round's repair closed it. The GDS
(variant ``eco``) was written after the fourth antenna round.

Sign-off of the eco variant
---------------------------

``signoff run signoff/occ_top.toml -j 6`` on the eco variant (the branch's configuration at
e32944a) failed three groups; equivalence, the gate-level bench, slack in every mode and corner,
routing, LVS and IR drop passed:

- crossings: in func, capture and mbist, the lockup latch on ``host_clk`` that the order puts
  before a scan output where a chain's last top cell is on ``host_clk``
  (``top_chain*_end_lockup``) reaches ``scan_out``, which the SDC times on ``core_clk``, with no
  ``[[crossing]]`` entry (5 chains); and ``u_host_reset.first_stage`` fed
  ``top_chain7_out_lockup1`` besides its second stage: chain 7's run of ``host_clk`` was that
  one cell, between two lockups, so the order's rule that a first stage never ends a run could
  not move it.
- antenna: two nets over the ratio on Metal4, ``net3347`` at ``_21011_/A`` (208.62) and
  ``net4126`` at ``spine_buffer_3039/A`` (216.73), the two that the last antenna round left.
- clocks: port-register skew on ``host_clk`` of 1.86 ns in func and mbist and 2.03 ns in shift
  and capture at the slow corner (1.32 and 1.43 ns at typical), against 1.2. At the slow corner
  in func, 61 of ``host_clk``'s 261 sinks arrive at 3.05 ns and the rest at 4.5 to 6.4 ns (mean
  5.08): the 61 are ``u_reg_file``'s staged, status, held-threshold, data-seen and handshake
  registers, which the order moved into the east column, and all of them, and no other sink,
  hang under ``clkbuf_2_3_0_host_clk``.

The final mend
--------------

``flow/occ_top/final_mend.tcl`` (variant ``eco2``, on the eco variant's ``6_final.odb``) makes the
three repairs in one session: a diode beside each gate that the flow's antenna check still
marks (four, on the two nets); the two stages of ``u_host_reset`` trade places in the chains,
so that the second stage ends chain 7's run and the first stage feeds its second stage and
``u_reg_file.status[15]`` in chain 6 (lengths unchanged; hops 156.1 and 199.3 um into the two
stages, 21.3 and 151.2 um out of them); and three ``dlygate4sd3_1`` ahead of
``clkbuf_2_3_0_host_clk`` (``flow/occ_top/clock_mend.txt``). Hold repair then put in 9 buffers
(the worst hold, -0.014 ns, was into ``u_reg_file.status[8]``, now clocked later), and 16 nets
were rerouted. The configuration lists the end lockups' crossing with scheme ``other`` and its
reason (``scan_out`` carries scan data alone, strobed only while the tester shifts). A first
version of the script read the flow's antenna check after starting incremental global routing;
it then found none of the changed nets' wires to remove, and was stopped.

