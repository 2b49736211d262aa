=====================================================
top-20: final ECO on the routed top, signed off whole
=====================================================

This run takes the routed database of run top-19 (RTL of commit 011a026, the RTL freeze) through
the top's final ECO, a flow variant of its own (``eco``) that ``make top`` now runs after the base
flow. It was built with ``make top`` on the files of commit 566f158: the first ECO session
(``6_0_eco.odb``) at ``NUM_CORES=12`` under commit d096095, whose ``final_eco.tcl`` is the same,
and the later sessions at ``NUM_CORES=8``. The base stages were not run again, since none of their
inputs had changed.

Why an ECO on the routed database
---------------------------------

Run top-19 missed at sign-off on four counts, all of them left by the route stage's own ECO:
setup -0.099 ns on seven endpoints into the load router, slew up to 3.69 ns and load up to 547 fF
on buf_1 fanout buffers that drove up to 1.6 mm of wire, 194 nets over the antenna ratio, and one
Metal3 short. The resizer in that ECO had no estimate for the nets it created (EST-0027, "Using
wire load models"), so it took them as bare wire loads. Its buffers went in as buf_1 and its
buffering moves failed. And any second detailed route in one session started all 249,217 guides
again, with about 20,000 violations in its first pass, so the stock antenna rounds never settled.

The final ECO is a chain of sessions, each reading the last one's database:

- ``flow/occ_top/final_eco.tcl``: sign-off's extraction, 28 lockups in front of the lanes' scan
  inputs moved beside the lane pin, design repair (67 buffers, 35 resized), setup repair with
  buffering, hold with 0.08 ns of margin (20 buffers). 158 cells were legalized with the rest
  locked, 250 nets rerouted, and the reroute ended with no violation in six minutes.
- ``flow/occ_top/final_antenna.tcl``, four rounds: every pin that ``check_antennas`` reports gets
  an ``sg13g2_antennanp`` beside it, or, on a buffer, the buffer becomes ``sg13g2_buf_16``, and only
  those nets are rerouted.
- ``flow/occ_top/final_timing.tcl``, two rounds between them: sign-off's extraction for the nets
  left alone and placement estimates for the ones the resizer changes, then design repair at 40%
  margin and setup repair at 0.15 ns.

.. list-table::
   :header-rows: 1

   * - session
     - changes
     - rerouted nets
     - antenna nets after
     - slow setup, fast hold (ns) after
   * - top-19 as routed
     - \-
     - \-
     - 194
     - -0.10, +0.03
   * - final_eco
     - 67 buffers, 35 resized, 20 hold buffers, 28 lockups moved
     - 250
     - 197
     - \-
   * - antenna round 1
     - 136 diodes, 110 buffers to buf_16
     - 306
     - 33
     - \-
   * - antenna round 2
     - 8 diodes, 28 buffers
     - \-
     - 8
     - -0.34, +0.08
   * - timing round 1
     - 199 buffers in 248 nets, 66 resized; setup 10 buffers
     - 402
     - 41
     - +0.16, +0.08
   * - antenna round 3
     - 31 diodes, 12 buffers
     - \-
     - 5
     - +0.05, +0.08
   * - timing round 2
     - 21 buffers, 2 hold buffers
     - 22
     - 9
     - +0.09, +0.08
   * - antenna round 4
     - 6 diodes, 3 buffers
     - \-
     - 0
     - +0.09, +0.08

Slack in the table is the flow's timer on sign-off's extraction. The ECO took about an hour (eleven
to fourteen minutes for the first two sessions, seven to ten for the rest), and the flow's report
and GDS steps five minutes more. The first try of the final ECO, with a 700 um wire-length limit in
its design repair, inserted 1,665 buffers, and its incremental global route had not ended after 35
minutes; it was stopped and the limit dropped. The first try of the timing round estimated the
changed nets from their global routes, which a routed database does not hold completely
(RSZ-0074), and stopped at once.

Sign-off
--------

The whole sign-off ran on this database in one run (``signoff run signoff/occ_top.toml -j 12
--record``, 4,686 s of it DRC) and gave **SIGNOFF PASS**: 30 checks passed, and frozen, rebuilt,
faults and record had nothing to judge (the record check wrote the top's 17 figures to
``runs/signoff.csv``). Excerpt in ``runs/excerpts/occ_top_signoff.txt``.

::

  slack setup/func/slow: +0.092632 ns, u_combiner.input_error[0][18]/Q to u_combiner.min_error[0][22]/D
  hold: +0.071733 ns (worst over modes and corners); recovery +2.59 ns, removal +1.24 ns
  electrical: 0 pins over slew, load or fanout in any mode and corner
  antenna: 0 nets break an antenna rule (the lanes' inputs not checked: no ANTENNAGATEAREA)
  clocks: port skew 0.151 ns on core_clk (at most 0.5), 0.402 on host_clk, 0.227 on tck
  ir: 0.655% on VSS, 0.602% on VDD (at most 1.3), at the six TopMetal2 taps per rail
  power: 271.4 mW (workload at typ, each lane at its own run's 52.89 mW)
  drc: 862 KLayout rules, clean; lvs: 11 of 11 items
  gatesim: 24 of 24, from three random starts and all ones, on the synthesized and final netlists

Compared with top-19's sign-off (in groups): setup from -0.099 to +0.093 ns, hold from +0.035 to
+0.072 ns, 215 slew and 38 load misses to none, 194 antenna nets to none, the router's short and
LVS's 10 of 11 items to 11 of 11. Cell area rose from 471,318 to 483,529 um2 (2.6%), cells as
placed from 26,408 to 26,916, hold buffers stay at 4.42% of cell area (1,309 cells).

The project's own checks on this run:

- Scan shift through all 32 chains of the final netlist, with the lane's final netlist in each
  lane: ``SCAN SHIFT PASS: 32 chains, 906 cycles``. Four-state check: ``XCHECK PASS``.
  ``scripts/check_targets.tcl``: PASS (hold buffers 4.42%).
- Floorplan check on the final database: chain lengths 748 to 761 (1.71%), longest hop 2,750.3 um
  against 200 um. The ECO keeps the stitching, so the hops stay open (DR-20).
- Flat timing across the hierarchy (``tests/flat_timing/run.sh``): 6 of 8 mode and corner runs
  pass. func and mbist at slow read -0.138 ns setup on the combiner path that the sign-off
  command reads at +0.093 ns, and -0.013 ns recovery of the core reset into a ``u_lane0`` field
  register. The script reads the kit's cell Liberty (revision 0.1.4, November 2025) where the
  flow and the sign-off command read the platform's copy (revision 0.1.3, June 2025), and its
  delays along this path are 2 to 3% higher. Hold passes everywhere (+0.058 ns slow, +0.017 ns
  fast). The half-cycle scan path from a lockup latch into ``u_lane3`` that failed on top-19
  (-0.626 ns) is gone with the lockups moved beside the lane pins.
  Run again with the script of commit 99e6ce5, which reads the cell Liberty that the flow and
  the sign-off command read (the platform's copy, revision 0.1.3), on the same sign-off outputs:
  all 8 mode and corner runs pass, setup +0.049 ns (func and mbist at slow), hold +0.139 ns at
  slow and +0.061 ns at fast. Excerpt: ``runs/excerpts/occ_top_20_flat_timing.txt``.
- The stricter antenna deck (``tests/antenna_strict/run.sh``): 16 gates marked, 14 between 200 and
  220, and 2 above 220 (245.3, side by side in the north band at x 1744.9 um), against 485 above
  220 on top-19.
- ``make top-views`` wrote the top's LEF and its three Liberty views from this database, one
  corner a session.

After the run, the testbench gained an assertion for the premise of the TRST* multicycle (commit
0e84382). Bench, coverage, mutants and the gate-level bench were run again on this database with
it (``signoff run --only lock,design,bench,coverage,mutants,gatesim``) and pass.

The layout picture ``runs/img/occ_top_final.png`` is the flow's own ``final_all`` picture of this
run (``make top``, final report), reduced to 256 colours.
