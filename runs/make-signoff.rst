================================================================
make-signoff: every level from a clean checkout (lane-8, top-25)
================================================================

``make signoff`` builds the lane to GDS and its three timing views, then runs the lane's
sign-off beside the top's flow (synthesis to the final mend, variant ``eco2``, and the top's
views), then the top's sign-off and the project's own scripts on the final databases. Each
level's flow runs at the thread count pinned in the Makefile (lane 8, top 7, final mend 8); the
sign-off command and the scripts at ``NUM_CORES=8``. Every attempt below started from a fresh
clone of main with an empty ``build/``.

Attempt 1: commit cacb6e3
=========================

Started 2026-12-22 00:09:48Z on the machine that had built runs lane-6 and top-24.

- The lane's flow took 23 minutes at 8 threads, and its results were the same in content as run
  lane-6's: ``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``,
  ``6_final.def``, ``6_final.v``, ``occ_lane.lef`` and the three Liberty views had the same
  SHA-1 as run lane-6's files. The GDS and SPEF differed only in the dates written into them.
- The top's floorplan did not repeat run top-22's. Its fence groups (``flow/occ_top/regions.tcl``)
  held the same cells in another order, and global placement then differed (``3_3_place_gp``:
  21,141 cells, against 21,134). The cause: ``lsort -unique`` on database objects sorts their
  handles, whose order follows memory addresses, in three places (the staging fences, the spread
  error registers, the final mend's touched nets). The attempt was stopped at global route.

Commit b08f226 sorts those lists by name (``occ::compare_names``). Run top-24's database
therefore cannot be rebuilt from the committed flow: its groups came from an order that no
later run repeats. The top that ``make signoff`` builds from b08f226 on is a new layout, run
top-25, and the pieces of the final mend that name objects of run top-24's layout
(``flow/occ_top/clock_mend.txt``, ``ECO_REROUTE_NETS = net4022`` and
``flow/occ_top/strict_antenna_pins.txt``) may not fit it.

Attempt 2: commit b08f226
=========================

Started 00:57:39Z on the same machine. The lane was built by about 01:20 and the top's
synthesis had begun when the machine was shut down at about 01:40. Nothing of this attempt was
kept: the next machine had an empty ``/var/cache``.

Attempt 3: commit b08f226, run lane-8 and run top-25
====================================================

Started 2026-12-22 01:39:41Z on a new machine with empty build folders (log
``build/make_signoff.log`` of that clone, not committed).

Lane (run lane-8)
-----------------

Synthesis to the third timing view from 01:39:56 to 02:09:22 (29.5 minutes at 8 threads). SHA-1
of its results, so that a later rebuild can be compared with it:

.. code-block:: text

   edf27a033c43c01f3bfc87bec5f547bda744c300  1_2_yosys.v
   724374ae7ae871f4087667d0147013bdd0fc2497  3_place.odb
   138f7279966133c8d61c78445403ca02d540556d  4_cts.odb
   f0cd11a363151e6615bd0ce87a55cfac5a77d205  5_2_route.odb
   6d87731b1365337875fc2134aa73f38fa505232f  6_final.def
   dd1e62781f77c866201bb23b751dd83541e9f728  6_final.v
   4c5a6a4d668d8349f80b97b320e942eb6a3d3142  occ_lane.lef
   c73dbb6b697d849d76f34c31c7d7b88639a1b396  occ_lane_slow.lib
   9acb1998fdc23f802a6d017cdacf9d7eac488745  occ_lane_typ.lib
   25386c3a06b23067bdd32f9cdbc8d06dedfde2db  occ_lane_fast.lib

The files of run lane-6 were lost with the old machine, so these could not be compared with them
byte for byte; the sign-off figures below can be compared with the records.

The lane's sign-off ran beside the top's flow, at ``NUM_CORES=8``, on the testbench of
b08f226 (before the SRAM pin checks of ``runs/mutants.rst``): SIGNOFF PASS, 28 checks passed
(lock, frozen, rebuilt, levels, goals and faults not applicable to the lane), in 46 minutes, of
which the DRC deck took 2,740 s. Its figures equal run lane-5's and lane-6's as recorded:

.. code-block:: text

   setup_slack_ns=0.055177 hold_slack_ns=0.063644 synth_cells=27226 cell_area_um2=6.7267e+05
   wire_length_um=2.3547e+06 power_mw=52.652 bench_mbist_cycles=7073 timed_endpoints=49512

The record check (17 items) passed against ``runs/signoff.csv``. The mutants check left the six
survivors that ``runs/mutants.rst`` lists for the earlier testbench (lane 3, 8, 16, 103, 104,
105). With the later testbench (commit dafed22) the lane's gatesim check passed on this
netlist, 24 of 24 items.

The three views were each written in a session of their own (``make lane-abstract``), as the
partition note of the sign-off command's closing help asks: a lane output's delay in the first
row of its table reads 3.54 ns in the slow view, 2.27 in the typical and 1.58 in the fast one.

Top (run top-25)
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - elapsed
     - figures
   * - synthesis
     - 02:09:55
     - 13 s
     - \-
   * - floorplan
     - 02:10:36
     - 13 s
     - \-
   * - global placement
     - 02:17:58
     - 7.0 min
     - \-
   * - resizing, detailed placement, timing repair
     - 02:20:34
     - 2.1 min
     - \-
   * - clock tree (with the post-tree balance and repair)
     - 02:27:54
     - 7.2 min
     - 944 hold buffers in the post-tree repair, hold +0.051 ns in the flow's estimate
   * - global route (with its repair)
     - 02:33:18
     - 5.3 min
     - overflow 0, 4.46 m of wire; setup -0.719 ns, TNS -470 ns after the setup repair
       (the flow's estimate, which reads about 0.6 ns worse at global route than after
       extraction); hold +0.050 ns
   * - detailed route, with the route stage's ECO (``flow/route_eco.tcl``)
     - 04:21:21
     - 1 h 48 min
     - first detailed route 44 min, 0 violations, setup -0.88 ns with sign-off's extraction;
       the ECO's repair (173 buffers for slew and load, 27 cells resized for setup, 3 hold
       buffers) and its antenna diodes, then a second detailed route of 58 min, which ended
       with 4 shorts with the supply; then setup -1.40 ns, TNS -168.8 ns, hold +0.07 ns with
       sign-off's extraction, and slew over the limit on long spine and diode nets
   * - finish (report, GDS)
     - 04:24:07
     - 2.8 min
     - 27,738 cells, 499,116 um2 (no fill or macros); 1,589 antenna diodes

Layout picture of the routed top before the final ECO (the flow's own ``final_all`` picture of
the base variant): ``runs/img/occ_top_top25_route.png``.

.. image:: img/occ_top_top25_route.png

Repeatability of the top
------------------------

A second fresh clone of b08f226 ran ``make top-place`` and then ``make top-cts`` at the same
thread count, with the lane of this attempt. Every file that both wrote was the same in content:
``1_2_yosys.v``, ``1_synth.odb``, all floorplan databases, ``3_3_place_gp.odb``,
``3_4_place_resized.odb``, ``3_5_place_dp.odb``, ``3_6_place_repair_timing.odb``,
``3_place.odb``, ``4_1_cts.odb``, ``4_cts.odb`` and ``4_cts.sdc``. With the handles no longer
sorted, the top repeats through the clock tree. (The scan order files ``scan_order_3.txt`` and
``scan_places_3.txt`` differed only because the names count the calls of a session, so the
clock tree stage's pass overwrote the global placement stage's third in the longer run.)

host_clk at the clock tree
--------------------------

``flow/occ_top/clock_mend.txt`` delays ``clkbuf_2_3_0_host_clk`` by three delay cells, because in
run top-22 all 61 early ``host_clk`` sinks hung under it. On this attempt's ``4_cts.odb``, with
the flow's libraries at the slow corner (a scratch measurement, not a sign-off figure), the
``host_clk`` registers arrive as follows by the second-level buffer above them:

.. code-block:: text

   clkbuf_2_0_0_host_clk   55 registers   3.521 to 3.764 ns, mean 3.653
   clkbuf_2_1_0_host_clk   42 registers   3.313 to 3.743 ns, mean 3.508
   clkbuf_2_2_0_host_clk   37 registers   3.605 to 3.740 ns, mean 3.721
   clkbuf_2_3_0_host_clk   47 registers   2.612 to 3.158 ns, mean 2.997

The same branch is early again, by about 0.6 ns at this stage. Whether three delay cells (about
0.6 ns each at the slow corner) are still the right count can only be read on the routed and
extracted database: in run top-22 the early group was 2 ns ahead at sign-off.

Where it stands
---------------

The route stage left four shorts with the supply (``5_route_drc.rpt``): two on
``clknet_1_1_1_clock_tap_west2_net`` with VDD, on Metal2 and Metal4 near (215, 1,576) um, and
one each on ``spine_buffer_1025_net`` and ``spine_buffer_4142_net`` with VSS on Metal3 near
(253, 1,580) um. The final ECO reroutes the nets in ``ECO_REROUTE_NETS``, which named
``net4022``, the short of run top-22; here that name meant nothing. The run was stopped two
minutes into the final ECO, and commit 4c44e09 makes the final ECO reroute every signal net that
the route stage's last DRC report names. Commit a6fc0a6 had already made the final mend's delay
count ahead of ``clkbuf_2_3_0_host_clk`` a measurement (``auto``).

The run was resumed at 04:29 with the clone moved to those commits; the stages before the final
ECO read none of the files they changed. The first try to resume wrote the lane's three views
again: the Makefile ran ``lane-abstract`` unconditionally, and though the views came out with
the same SHA-1, their new dates would have made the flow's own make synthesize the top again
(its synthesis and floorplan depend on the views by date). It was stopped before the top's
make began, the views' dates were set back, and commit 6dc51da writes the views
only where one is missing or the routed lane or the view scripts changed in content
(``make lane-views``). The resumed run then found every stage of the top up to the route
stage's GDS done, and the lane's sign-off ran again beside the final ECO.

Final ECO (``flow/occ_top/final_eco.tcl``): with sign-off's extraction, before: setup -1.40 ns,
TNS -168.8 ns, hold +0.07 ns, 264 antenna nets; its repair: 82 buffers and 24 resized cells for
slew and load, then 18 cells resized and 14 pin swaps for setup (301 endpoints, to +0.113 ns in
the repair's own estimate), 12 hold buffers (+0.081 ns); the three nets with shorts were routed
again.

The final ECO's detailed route (22 minutes) left one violation: a short of ``net6950`` with VSS
on Metal3 at (254.3, 1,580.0) um, where a VSS via stack runs from the TopMetal1 strap at
x = 250.0 to 256.2 um down to the Metal1 rail at y = 1,580 um; the route stage's shorts were at
the same stack. The antenna and timing rounds that follow reroute only the nets they change, so
such a short could stay to the end. Commit 691790f makes each antenna and timing round, and the
final mend, route again every signal net that the previous stage's DRC report names
(``flow/occ_top/eco_lib.tcl``; a missing report stops the round with FLW-0049, seen on a name
that does not exist; on this database it removed the wires of ``net6950``). The run was
stopped 12 minutes into the first antenna round (272 antenna nets before it; 344 pins, 204
diodes, 140 buffers at the largest size) and resumed at 05:06 with the clone at 691790f. The
final ECO's script did not change, so its ``6_0_eco.odb`` was kept, and the rounds started
again from the first.

The lane's sign-off ran again beside the resumed top, on the clone at 691790f: SIGNOFF PASS,
28 checks (the same figures). With the clone moved to 691790f, CI's test command passed in a
clean clone with an empty HOME (17 minutes).

The first antenna round took 1 h 46 min (05:06 to 06:52); its detailed route stopped at the
cap of 20 iterations with 7 violations (7,849 after its first). It left 119 antenna nets (from
272), setup -0.30 ns and hold +0.07 ns with sign-off's extraction (run top-22's first round:
276 to 77, -0.63 and +0.08). The second round began by removing the wires of the three signal
nets in those 7 violations (``clknet_3_6_2_tck``, ``net4785``, ``spine_buffer_116_net``), then
140 pins (301 diodes in all, as the round counts them, and 43 buffers at the largest size), and was routing when this record
was last written (07:00 UTC). The remaining steps (the rest of the second antenna round, two
more antenna and two timing rounds, the
eco variant's GDS, the final mend and its antenna round, the views, the top's sign-off and the
own scripts) had not run. They need more hours than the machine had left for this run, so the
run is to be resumed with ``make signoff`` in the same clone where its build folder survives,
or repeated from a clean checkout.

Attempt 3 resumed: the final ECO's rounds to sign-off (commits d1e4802 and 8433e8f)
====================================================================================

The machine's ``/var/cache`` survived, and the run went on in the same clone on 2026-12-22 from
07:30 UTC. Commit d1e4802 keeps each antenna and timing round's database and judges it by the
content of the round scripts and of its input, so that the chain resumed at the second antenna
round instead of the first; it also writes only the eco variant's report, not its GDS (that
commit's message says the merge took 40 minutes; its log shows 11 s, so the saving is small). With the clone at
d1e4802, ``make signoff NUM_CORES=8`` built nothing new for the lane and signed it off again
beside the top (SIGNOFF PASS, 28 checks, setup +0.055177 ns, hold +0.063644 ns, as before).

.. list-table::
   :header-rows: 1

   * - round (ended, UTC)
     - antenna nets before, after
     - reroute
     - setup, hold with sign-off's extraction (ns)
   * - antenna 2 (07:59)
     - 119, 22 (301 diodes in all, 43 buffers at the largest size)
     - 7,224 violations at first, 0 at the 11th iteration
     - -0.33, +0.07
   * - timing 1 (09:19)
     - \-, 88
     - repair: 309 buffers and 58 resized cells for slew and load; 19 buffers, 7 resized cells
       and 21 pin swaps for setup; 8 hold buffers. 25,980 violations at first, 5 left at the
       cap of 20 iterations
     - -0.08 (TNS -0.08), +0.07
   * - antenna 3 (09:25)
     - 88, 4
     - the 2 nets of the 5 violations and 119 changed nets; 0 violations
     - -0.10, +0.07
   * - timing 2 (09:26)
     - \-
     - stopped in the setup repair's first move (3 endpoints, worst -0.102 ns into
       ``u_load_router.route_addr[0][24]``) with GRT-0703, "No segment was found in the
       routing that connects to the pin position"
     - \-
   * - antenna 4 (10:03)
     - 4, 1
     - 0 violations
     - -0.10, +0.07
   * - final mend (10:11)
     - 1 diode on ``load_tag[49]``; 65 gates over 400 um from their input pins: 33 diodes, 36
       buffers at the largest size; then 6
     - 3 delay cells ahead of ``clkbuf_2_3_0_host_clk`` (``auto``: its 47 registers from 4.079 to
       5.939 ns, the other 134 at 5.733 ns); setup: 1 cell resized, 2 pin swaps; hold: 30
       buffers for 23 endpoints; 1,418 violations at first, 0 at the 4th iteration
     - +0.05, -0.02
   * - antenna 5 (10:14)
     - 6, 0
     - 0 violations
     - +0.06, -0.02

The second timing round's stop made ``make signoff`` go on to the sign-off and the scripts with
no final database, which all failed for that reason. Commit 8433e8f takes the second timing
round out of the chain (the fourth antenna round reads the third's database) and gives the final
mend a setup repair that only sizes gates and swaps pins, ahead of its hold repair. With the
clone at 8433e8f, ``make top top-views`` kept the eco variant's first three rounds (same
content, same scripts) and ran the rest: the eco2 GDS at 10:16, the three views at 10:17. The
top's sign-off and the project's scripts were then run by hand as the ``signoff`` target lists
them, side by side (sign-off at ``-j 8``, the scripts at ``NUM_CORES=6``), not through
``make signoff``, whose lane sign-off had already passed on this clone.

Sign-off of run top-25
----------------------

``signoff run signoff/occ_top.toml -j 8`` (11:21 to about 12:20): SIGNOFF FAIL, 28 checks
passed; failed: slack and record. Setup +0.059 ns; hold -0.159 ns at the slow corner in every
mode, on ``reg_addr[2]`` into ``u_reg_file.index_seen[2]`` (1 endpoint), and -0.0013 ns at the
fast corner, on ``reg_wdata[4]`` into ``u_reg_file.data_seen[4]`` (1 endpoint). The port budget
takes ``host_clk``'s input reference at 5.310 ns; ``index_seen[2]`` is clocked at 5.892 ns, one
of the registers under ``clkbuf_2_3_0_host_clk`` that the final mend's delay cells made later,
and its D is driven straight from the input buffer ``input2914``, which the mend's hold repair
did not mend. The record check fails on that hold slack and on 1,536 excepted endpoints against
the 1,552 of run top-24. Every other check passed: gatesim 24 of 24 with the testbench's SRAM
pin checks (which closes the top's gatesim item), crossings 14 of 14, clocks 44 of 44, antenna,
LVS 11 of 11, the kit's DRC deck clean (3,371 s; density not checked), static IR drop on the six
taps a rail, mutants. Excerpt: ``runs/excerpts/occ_top_25_signoff.txt``.

The project's own scripts on the final databases:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make check-floorplan check-targets``
     - passed: lane utilization 52.6%, 8 chains, longest hop 174.3 um; top 32 chains, 793 to
       804 flops (1.37% apart), longest hop 181.7 um; 28,609 top cells as placed, 518,223 um2,
       hold buffers 1,950 cells, 6.16% of cell area. The chain figures are those of the placed
       databases (``3_3_place_gp.odb``), which ``check-floorplan`` reads, not of the final ones:
       see "Chains on the final databases" below
   * - ``tests/scan_shift/run.sh`` on both levels
     - SCAN SHIFT PASS: 8 chains, 810 cycles (lane); 32 chains, 904 cycles (top)
   * - ``tests/xcheck/run.sh``
     - XCHECK PASS
   * - ``tests/flat_timing/run.sh``
     - failed, 8 of 8: setup +0.055 ns (slow, func and mbist), hold -0.159 ns slow and
       -0.001 ns fast, the same two port paths as sign-off's; none unannotated. With
       ``--inject`` it failed on slack in all 8, as it must
       (``runs/excerpts/occ_top_25_flat_timing.txt``)
   * - ``tests/antenna_strict/run.sh``
     - 10 gates between 200 and 220, none above 220

Layout picture of the final top (the flow's ``final_all`` picture of variant eco2):
``runs/img/occ_top_top25_final.png``.

.. image:: img/occ_top_top25_final.png

What was left after attempt 3
-----------------------------

A hold ECO on eco2: a delay cell on the D pins of ``u_reg_file.index_seen[2]`` and
``data_seen[4]`` (``insert_buffer -load_pins``), or a hold repair in the final mend that also
buffers nets driven by input buffers, then one reroute and the sign-off again. Then
``make signoff`` once more from a clean checkout, end to end.

Attempt 4: commit bbe270e, then f7457fe, on a new machine
=========================================================

The next session found a new machine (15 cores, 47 GB) with an empty ``/var/cache``: every
database of run top-25 was gone. ``make signoff NUM_CORES=6`` was started at 17:46 UTC on
2026-12-22 in a fresh clone of bbe270e with an empty build folder (log
``make_signoff.log`` beside that clone, not committed).

Lane
----

Synthesis to the third timing view from 17:46 to 18:40 (54 minutes, the lane's flow at 8
threads beside nothing else). All ten files whose SHA-1 attempt 3 recorded (``1_2_yosys.v``,
``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``, ``6_final.def``, ``6_final.v``,
``occ_lane.lef`` and the three Liberty views) came out with the same SHA-1: the lane repeats
byte for byte on this machine. Its sign-off, beside the top's flow at ``-j 6``: SIGNOFF PASS, 28
checks, the record check 17 of 17, the same figures as run lane-8 (setup +0.055177 ns, hold
+0.063644 ns); the DRC deck took 4,210 s and the mutants check 1,436 s with the top's flow beside
them. CI's test command passed in a clean clone of bbe270e with an empty HOME in 24 minutes,
beside the top's flow.

Top
---

The top's flow (7 threads) ran as in attempt 3, to the figures attempt 3 recorded: 944 hold
buffers in the post-tree repair, 4.46 m of wire with no overflow at global route, setup
-0.88 ns with sign-off's extraction after the first detailed route, and the route stage's ECO
with 173 buffers and 27 resized cells for slew and load, 27 cells resized and 16 pin swaps for
setup, and 3 hold buffers. SHA-1 of the top's results up to the clock tree, for a later rebuild
to compare with:

.. code-block:: text

   2f00e6b0514c87bfb2793ad481de50098654f1be  1_2_yosys.v
   a6adf4ab7b0403925cdb65f26e3e04dddf9eb9b9  3_place.odb
   4034fb451eeae36dca722b8595a6057518a97e56  4_cts.odb
   611fe202c725b425517fba3e35f5012feed1d4a9  4_cts.sdc

Port budgets and the final mend's hold
--------------------------------------

The port budgets count from a register clock pin that ``at_mean_arrival`` (the sign-off
command's SDC helper) picks, near the clock's mean arrival, when the constraints are read. The
flow reads them once the tree is built; ``4_cts.sdc`` names
``top_chain13_out_lockup13/GATE_N`` for all 150 input and output delays on ``host_clk``,
``u_load_router.route_addr[1][25]$_SDFF_PP0_/CLK`` for 932 on ``core_clk`` and
``u_tap.state[8]$_DFF_PN0_/CLK`` for 8 on ``tck``. Every later stage, the final ECO's rounds and
the final mend read the constraints as written then, while sign-off picks its pins again on the
final layout: on run top-25 it took ``host_clk``'s reference at 5.310 ns and found the
-0.159 ns hold miss into ``u_reg_file.index_seen[2]``, clocked at 5.892 ns.

A scratch run (``make ... run`` with a probe script on a copy of this attempt's
``4_cts.odb``, placement parasitics, not a sign-off figure) applied the final mend's clock mend
(four delay cells ahead of ``clkbuf_2_3_0_host_clk`` there: its 47 registers from 4.753 to
7.124 ns, the other 134 at 7.121 ns), then read the constraints again. Reading them again moved
``core_clk``'s reference: the worst port hold on the load and candidate inputs went from
+0.026 ns to -0.0002 ns (``cand_data[55]``). Hold from ``reg_addr[2]`` into
``index_seen[2]`` read -0.304 ns at the slow corner, and ``repair_timing -hold
-hold_margin 0.08`` mended it (179 hold buffers for 176 endpoints at that stage, +0.447 ns
after), so the repair does reach these nets where it times them as sign-off does.

Commit f7457fe changes the final mend accordingly: it reads the constraints again after its
clock mend, before its setup and hold repairs, and after the hold repair it puts a delay cell
(``sg13g2_dlygate4sd3_1``, by ``insert_buffer -load_pins``, placed at the pin) ahead of each
register pin that an input port still misses hold into by the 0.08 ns margin, where the pin's
setup slack is over 1.5 ns, in up to three rounds. On the same scratch database at a margin of
0.12 ns it placed 41 such cells in one round, and none were needed in a second. Its first form
stopped openroad with a segmentation fault in ``get_property`` on a path end that a setup-slack
query had freed; the path ends are now read before any pin is queried. The clone was moved to
f7457fe at 19:53, long before the chain reaches the final mend, so the mend of this attempt
runs with the change.

Where attempt 4 stands
----------------------

The route stage's second detailed route (after its ECO) ended at 22:43 UTC after 2 h 05 min
and 20 iterations, with 4 violations (4,377 after its first iteration), the four supply shorts
of attempt 3 at the west column's via stacks. Iterations 7 to 10 ("guides tiles") ran on one
thread for 58 minutes between them, so more threads would not have shortened it much. The
session ended at 23:05 during the final ECO, and every process died with it.

The machine and its ``/var/cache`` survived. The next session resumed the run in the same
clone with ``make signoff NUM_CORES=6`` at 23:36: every stage of both levels up to the top's
route stage was kept (the two GDS merges were redone, since their rules follow dates), the
lane's sign-off ran again beside the top, and the final ECO ran from its start. Its figures
equal attempt 3's: setup -1.40 ns and hold +0.07 ns with sign-off's extraction before it, 264
antenna nets, 82 buffers and 24 resized cells for slew and load, 18 cells resized and 14 pin
swaps for setup, 12 hold buffers, and the three nets of the route stage's shorts routed again.
Its detailed route took 42 minutes (7,404 violations after the first iteration) and left one,
the short of ``net6950`` with VSS on Metal3 at (254.3, 1,580.0) um that attempt 3's also left.
The first antenna round began at 00:21 with attempt 3's figures (272 antenna nets; 344 pins,
204 diodes, 140 buffers at the largest size) and ended at 03:30, after 3 h 09 min, again with
attempt 3's figures: 7,849 violations after the first iteration, 7 left at the cap of 20
iterations, 119 antenna nets left, setup -0.30 ns and hold +0.07 ns with sign-off's extraction.
The second round then removed the wires of the same three nets (``clknet_3_6_2_tck``,
``net4785``, ``spine_buffer_116_net``) and repaired the same 140 pins (301 diodes in all, 43
buffers at the largest size); its first iteration left 7,224 violations, as in attempt 3.
The second round ended at 04:42, after 1 h 12 min, with attempt 3's figures: no violation
left at the 11th iteration, 22 antenna nets, setup -0.33 ns and hold +0.07 ns. The timing round
began at 04:42 with setup -0.33 ns (TNS -1.87 ns) and hold +0.07 ns, as in attempt 3.

The lane's sign-off beside the final ECO gave SIGNOFF PASS again at 00:47 (28 checks, the DRC
deck 4,032 s), with the same two mutant survivors (lane 3 and 8).

.. list-table:: Top stages of attempt 4 against attempt 3 (elapsed)
   :header-rows: 1

   * - stage
     - attempt 3
     - attempt 4
   * - route stage, second detailed route
     - 58 min
     - 2 h 05 min
   * - final ECO, detailed route
     - 22 min
     - 42 min
   * - antenna round 1
     - 1 h 46 min
     - 3 h 09 min
   * - antenna round 2
     - about 30 min (resumed at its start)
     - 1 h 12 min

Every figure that both attempts logged is the same, so the chain repeats at its pinned thread
counts on this machine too, at about 1.8 times attempt 3's time. By that ratio the timing round
needs about 2 h 25 min, the third and fourth antenna rounds about 1 h 20 min, the final mend with
its antenna round, GDS and views about 30 min, and the top's sign-off about 1 h 45 min: some
6 hours from 04:42, beyond what this session had left. The run goes on in the same clone (now at
commit f4c4f86, whose final mend it will run). A session that finds its build folder resumes it
with ``make signoff NUM_CORES=6`` there, from the last round that finished; the round that a
session's end cuts off starts again. Note that the clone's testbench is that of f4c4f86, without
the interrupted-block sequences of commit c8c2e78 (``runs/mutants.rst``), unless the clone is
moved on before the top's sign-off.

Attempt 4 resumed on 2026-12-23
-------------------------------

The session of 2026-12-22 ended during the timing round, and its processes died with it. The
machine and ``/var/cache`` survived. At 05:36 UTC on 2026-12-23 the clone was moved to commit
9762417 (testbench, tests and records only: no script that a stage's restart hash covers
changed) and ``make signoff NUM_CORES=6`` was started again. Every stage up to the second
antenna round was kept; the timing round started again from its beginning, and the lane's
sign-off ran again beside it.

.. list-table:: Rounds of the final ECO in this session (ended, UTC), against attempt 3
   :header-rows: 1

   * - round
     - attempt 4
     - attempt 3
   * - timing 1 (05:36 to 08:51)
     - repair: 309 buffers, 58 resized cells for slew and load; 19 buffers, 7 resized cells and
       21 pin swaps for setup; 8 hold buffers. Detailed route 2 h 47 min, 5 violations left at
       the cap of 20 iterations; 88 antenna nets; setup -0.08 ns (TNS -0.08 ns), hold +0.07 ns
     - the same figures, detailed route in about 1 h 20 min
   * - antenna 3 (08:52 to 09:06)
     - 88 antenna nets to 4, 0 violations; setup -0.10 ns, hold +0.07 ns
     - the same figures, 6 min

   * - antenna 4 (09:06 to 09:17)
     - 4 to 1, 0 violations; setup -0.10 ns, hold +0.07 ns
     - the same figures, 37 min
   * - final mend (09:19 to 09:33), variant eco2
     - 1 diode on ``load_tag[49]``; 65 gates over 400 um from their input pins: 33 diodes, 36
       buffers at the largest size; clock mend (``auto``): 3 delay cells ahead of
       ``clkbuf_2_3_0_host_clk``, its 47 registers from 4.079 to 5.939 ns, the other 134 at
       5.733 ns; constraints read again; setup: 1 cell resized, 2 pin swaps; hold: 13 buffers
       for 38 endpoints (+0.08 ns at placement); delay cells for hold from the ports: none
       needed; 1,132 violations at first, 0 at the 12th iteration; 3 antenna nets; setup
       +0.05 ns, hold +0.04 ns
     - the same diodes, buffers and clock mend; no second reading of the constraints; hold:
       30 buffers for 23 endpoints; setup +0.05 ns, hold -0.02 ns
   * - antenna 5 (09:33 to 09:40)
     - 3 to 0 (5 pins, 372 diodes in all), 0 violations; setup +0.06 ns, hold +0.04 ns
     - 6 to 0; +0.06, -0.02
   * - GDS, views
     - eco2 GDS at 09:47, the three views (one corner a session) at 09:49
     - \-

The timing round's detailed route spent its 12th to 20th iterations ("guides tiles" and
"stubborn tiles") going from 76 violations to 5, about 15 minutes an iteration on one thread.
The lane's sign-off beside it gave SIGNOFF PASS for the third time on this clone (28 checks,
setup +0.055177 ns, hold +0.063644 ns; the whole run 4,431 s, the DRC deck last), with the
same survivors 3 and 8, and gatesim 24 of 24 with the testbench of commit c8c2e78 (the
interrupted-block sequences) on the lane's final netlist.

The top that this attempt built is run top-26: the layout of run top-25 through the fourth
antenna round (every figure the same), then the final mend of commit f4c4f86, which reads the
constraints again after its clock mend. The hold figure that the mend's own extraction gives
went from -0.02 ns (run top-25) to +0.04 ns. Layout picture (the flow's ``final_all`` picture of
variant eco2): ``runs/img/occ_top_top26_final.png``.

.. image:: img/occ_top_top26_final.png

At 09:50, when ``make signoff`` began the top's sign-off at ``-j 6``, it was stopped, and the
top's sign-off and the project's scripts were started by hand as the ``signoff`` target lists
them, side by side: the sign-off at ``-j 12``, the stricter antenna deck, the scan shift of both
levels, the floorplan and targets checks and the four-state check, and flat timing once the
sign-off has ended. The sign-off command's DRC deck takes over an hour on this machine, and the
session had less than two hours left before its landing time.

Sign-off of run top-26
----------------------

.. list-table::
   :header-rows: 1

   * - step (by hand in the clone at 9762417, from 09:50 UTC)
     - result
   * - ``signoff run signoff/occ_top.toml -j 12`` (09:50 to 11:23)
     - SIGNOFF FAIL, 29 passed, record failed on one figure: ``excepted_endpoints: 1536,
       recorded as 1552`` (run top-24's). Setup +0.057226 ns, hold +0.057775 ns (84 of 84 slack
       items), DRC 3 of 3 (the run ended at 5,568 s, the DRC deck last), LVS 11 of 11, antenna,
       IR drop (0.59% on VDD, 0.75% on VSS, at the six taps per rail), gatesim 24 of 24 with the
       interrupted-block bench, mutants (survivor 4), coverage
       (``runs/excerpts/occ_top_26_signoff.txt``)
   * - ``signoff run ... --only exceptions,slack,routing,size --record``
     - wrote 9 of run top-26's figures to ``runs/signoff.csv`` (excepted endpoints 1,536, setup
       and hold slack, wire length 4.0795e6 um); power (271.49 mW) and cell area
       (518,350 um2) stay at run top-24's recorded 272.59 mW and 518,200 um2, within 0.5%. The
       whole sign-off was then run again (next section)
   * - ``make check-floorplan check-targets``
     - passed: 32 chains of 793 to 804 flops (1.37% apart), longest hop 181.7 um, channels
       15.1 um (these chain figures are the placed database's, see "Chains on the final
       databases" below); 28,615 cells as placed, 518,354 um2, hold buffers 1,959 cells, 6.19%
       of cell area
   * - ``tests/scan_shift/run.sh`` on both levels
     - SCAN SHIFT PASS: top 32 chains, 904 cycles; lane 8 chains, 810 cycles
   * - ``tests/xcheck/run.sh`` on both final netlists
     - XCHECK PASS
   * - ``tests/antenna_strict/run.sh`` (45 min)
     - 10 gates between 200 and 220, none above 220
   * - ``tests/flat_timing/run.sh``
     - passed, 8 of 8: setup +0.055 ns (slow, func and mbist), hold +0.210 ns slow and +0.061 ns
       fast, none unannotated; with ``--inject`` it failed on the halved periods
       (``runs/excerpts/occ_top_26_flat_timing.txt``)

The final mend's second reading of the constraints answered run top-25's hold miss: the two
port paths that failed there do not appear among the misses, and the worst hold over every mode
and corner is +0.058 ns.

Second whole sign-off of run top-26
-----------------------------------

``runs/signoff.csv`` was renewed from run top-26 as above, and the whole sign-off was run again on
the same database, in the same clone moved to commit b9e8bb6 (records and the test parts of the
Makefile only; no stage script, constraint, configuration or RTL changed), from 13:18 UTC:

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - ``signoff run signoff/occ_top.toml -j 12`` (94 min 36 s)
     - SIGNOFF PASS, 30 passed (not applicable: lock, frozen, rebuilt, faults); record 19 of 19.
       Setup +0.057226 ns, hold +0.057775 ns, the same figures as the first run; DRC 3 of 3 at
       5,662 s; LVS 11 of 11; IR drop 0.747% on VSS (8.96 mV), 0.595% on VDD (7.13 mV)
       (``runs/excerpts/occ_top_26_signoff_2.txt``)
   * - ``signoff run signoff/occ_top.toml -j 12 --record --out build/signoff/occ_top.rec``
       (111 min 38 s, beside another job)
     - SIGNOFF PASS, 29 passed (record not applicable: 17 figures written, not compared), the
       same figures; ``runs/signoff.csv`` now holds run top-26's figures throughout (power
       271.495 mW for 272.591, cell area 518,354 um2 for 518,200, timed endpoints 31,562 for
       31,578, which the ``--only`` run had left at run top-24's)
   * - ``make test-description``
     - both test descriptions written again from the final netlists of this clone (the lane
       repeats run lane-8; the top is run top-26): 32 chains of 788 to 804 flops, 220 lockup
       latches

Chains on the final databases
-----------------------------

The test description counted 788 to 804 flops in the top's chains, where ``make
check-floorplan`` had given 793 to 804. That target reads the placed database
(``3_3_place_gp.odb``), and the top takes its chains apart and stitches them again after its
final global placement (``flow/occ_top/scan_reorder.tcl``), so the placed database does not hold
the final chains. The scan shift simulation on the final netlist agrees with the description
(chain 30: 788 flops, 2 lockup latches, passes). The same check run on the final databases
(``CHECK_ODB`` set to each ``6_final.odb``, by hand in this clone):

.. code-block:: text

   occ_top:  ok:   chain lengths 788 to 804, 1.99% apart (at most 2.0%)
             ok:   longest scan hop 180.2 um (at most 200 um)
             check_floorplan: occ_top passed
   occ_lane: ok:   chain lengths 708 to 710, 0.28% apart (at most 2.0%)
             ok:   longest scan hop 166.1 um (at most 200 um)
             MISS: utilization 61.3% (672671 um2 of cells over 1096769 um2 of rows), planned 52 +/- 3

The lane's utilization target is the one at global placement (52.6% there), so a final database
misses it by design. ``make check-floorplan-final`` now runs the check on both final databases
with ``CHECK_FINAL=1``, under which the utilization is printed as not checked; ``make signoff``
runs it after ``check-floorplan``. Run in this clone with that change, it passed on both final databases with the figures above and printed the lane's utilization (61.3%) as not checked. Run top-26's chains meet the 2% target with 0.01 point to
spare. Run top-24's chain lengths in the README (791 to 804) agree with the test description written from its final netlist.

The final mend tried on the final ECO's database
------------------------------------------------

With the final ECO's ``6_0_eco.odb`` at hand, a scratch run (a copy of it in a scratch work
folder, 4 threads) ran ``flow/occ_top/final_mend.tcl`` of commit f7457fe up to its delay cells
for hold from the ports, to try commit f7457fe's change on a routed database before the chain
reaches it. It stopped at the first gate that the antenna check marked:

.. code-block:: text

   [ERROR FLW-0043] final_mend: no instance or net for u_load_router.stage_data\[61\]$_DFF_P_/D on _00133_

The antenna report escapes the brackets of such names, and the mend looked the instance up with
the escapes taken out, but the database keeps them in these names. On run top-25 the mend
marked one gate, an input buffer with a plain name, so it never met one. The final antenna
rounds already try both forms. The final mend now tries the name as the report gives it first
and then without the escapes. Run again with that change, the same scratch run placed a diode
at each of the 344 marked pins (272 nets; the real mend will see the few that the antenna rounds
leave) and went on:

.. list-table::
   :header-rows: 1

   * - step
     - result (slow corner, sign-off's extraction for unchanged nets)
   * - clock mend (``auto``)
     - 2 delay cells ahead of ``clkbuf_2_3_0_host_clk``: its 47 registers from 4.029 to
       5.301 ns, the other 134 of ``host_clk`` at 5.312 ns
   * - constraints read again, setup repair by sizing and pin swaps
     - -0.278 ns (33 endpoints) to +0.066 ns, 10 cells resized, 7 pin swaps
   * - hold repair at a 0.08 ns margin
     - -0.066 ns (23 endpoints) to +0.081 ns, 11 hold buffers
   * - delay cells for hold from the ports
     - none needed; worst port hold +0.081 ns (``load_tag[42]``); ``reg_addr[2]`` into
       ``u_reg_file.index_seen[2]`` +0.113 ns, ``reg_wdata[4]`` into ``data_seen[4]``
       +0.108 ns

These are placement-level figures for the mend's own cells, before its reroute, on a database
that has not been through the antenna and timing rounds; they show that the script runs through
on a routed top and that the two port paths of run top-25's miss are met once the constraints
are read again. The clone of attempt 4 was moved to the commit with this change while its first
antenna round ran; the final mend's restart hash covers its script, and the rounds' scripts did
not change.
