=====================================================================
top-28: the top from the RTL with the held set kept through resets
=====================================================================

This run builds the top from synthesis on the RTL of commit 64a7178, with the constraints of
commit 16eddd3, the flow of commit 67aa457 (the held thresholds spread along the east column, the
core reset synchronizer halfway up the west column) and the lane of run lane-9 (unchanged). The
Makefile pins the top's flow at 12 threads from this run on (``TOP_CORES`` and ``MEND_CORES``):
detailed routing and the final ECO's rounds were most of run top-27's time at 7 and 8 threads.

The RTL of commit 64a7178 gates the held set's load of the defaults with the synchronized host
reset (``send_defaults`` in ``rtl/occ_reg_file.sv``), so that the held set changes only in the
cycle in which a request is raised and never while the host side is in reset. On the RTL of
commit 1511c45 (run top-27) ``send_defaults`` was true throughout a host reset, and every edge of
``host_clk`` in the reset loaded the defaults into the held set while the core could still be
loading it. The bench's ``host_reset`` run now ends with a sweep at ``core_clk`` = 40 ns
(commits 2d1c636 and 418032c): 11 of its 13 tries fail on the RTL of commit 1511c45 and all pass
on that of commit 64a7178. Run top-27 is left unfinished: its layout is of the earlier RTL.

In the path from the ``host_rst_n`` port, the synchronizer's output is a register, so the new
input of ``send_defaults`` is timed on ``host_clk`` (40 ns); in mode func, OpenROAD on the global
route database with ``constraints/occ_top/func.sdc`` finds the port's paths ending at the two
synchronizer stages (recovery, 3.92 ns of slack against the 8.695 ns bound) and at the test mux,
as before.

Synthesis to global route
-------------------------

``make top top-views`` from a build folder without the top (05:46 UTC).

.. list-table::
   :header-rows: 1

   * - stage
     - run top-28
     - run top-27 (third try)
   * - synthesis
     - 17,296 cells (13 s)
     - 17,239 cells
   * - scan order
     - first pass, at 172 um, after 11 attempts; chains 791 to 804 (1.62%) as ordered
     - third pass, at 178 um
   * - placed database (``make check-floorplan-top``)
     - chains 793 to 804 (1.37%), longest hop 174.0 um, every west column slice with a scan cell
       for each passing chain; 21,131 cells, 378,497 um2
     - chains 793 to 804 (1.37%), longest hop 180.6 um
   * - early sign-off on ``3_place.odb`` (``--early``)
     - constrained, exceptions, sdc pass; 34,023 timed endpoints, 7 exceptions, 1,468 excepted
       endpoints
     - 34,095 timed endpoints
   * - clock tree step (6 min 18 s)
     - setup -0.554 ns after its repair (``u_load_router.full[13]``, flow's estimate); 874 hold
       buffers, hold met with the 0.05 ns margin
     - -0.422 ns; 1,002 hold buffers
   * - global route (3 min 23 s)
     - 0 overflow, 4.46 m of wire; setup -0.887 ns after its repair (``u_load_router.full[13]``,
       flow's estimate); 68 hold buffers
     - 0 overflow, 4.56 m; -0.466 ns

The clock tree step's hold repair worked longest on the scan inputs of
``u_reg_file.held_thresholds[9]`` and ``staged[32]`` (-0.389 ns before it), where the chains
enter the register file in the east column, and ended with hold met.

Detailed routing started at 06:12 UTC.

Detailed routing
----------------

The route stage took 1 h 12 min (06:12 to 07:24 UTC), as on run top-27 at 7 threads: the router's
first pass reached 0 violations in 28 minutes (its iterations ran at about 10 cores), and the
stage's ECO's reroute, which works on few regions at a time, used about 2. The stage's ECO
(``flow/occ_top/route_eco.tcl``), with sign-off's extraction, read setup -0.65 ns and hold
-0.06 ns, inserted 131 buffers for slew, capacitance and fanout, took setup to -0.166 ns
(3 endpoints, ``u_load_router.full[13]``) by sizing 101 cells and swapping pins on 27, and hold to
+0.062 ns with 44 buffers, and rerouted the 477 nets it had touched. That reroute ended at its
20th iteration with 2 shorts (Metal2, Metal3), and timing on the rerouted wires read::

   worst slack max -0.47
   worst slack min 0.03

4.02 m of wire, 239,331 vias. The base variant then finished (07:27 UTC), and the final ECO
(variant ``eco``) followed in the same ``make top``.

Layout of the routed top before the final ECO (the flow's own ``final_all`` picture of the base
variant): ``runs/img/occ_top_top28_route.png``.

.. image:: img/occ_top_top28_route.png

Final ECO and its rounds
------------------------

Slack is with sign-off's extraction, as each round reports it after its reroute.

.. list-table::
   :header-rows: 1

   * - round (UTC)
     - edits
     - reroute
     - antenna nets before, after
     - setup, hold (ns)
   * - final ECO (07:27 to 07:33)
     - 32 lockups moved beside the lanes' scan inputs; the nets of the 2 shorts rerouted; 78
       buffers for slew, capacitance and fanout; 110 cells resized and 35 pin swaps for setup
       (-0.233 ns at its own estimate, 4 endpoints, ``u_load_router.full[13]``); 21 hold buffers
       (+0.081 ns at its estimate)
     - 8,072 violations at first, 0 at the 8th iteration (4 min 55 s)
     - 254 before
     - before: -0.47, +0.03
   * - antenna 1 (07:33 to 07:46)
     - 318 pins: 184 diodes, 134 buffers at the largest size
     - 14,977 violations at first, 0 at the 5th iteration
     - 266, 74
     - -0.52, +0.08
   * - antenna 2 (07:46 to 07:56)
     - 96 pins: 37 more diodes (221 in all), 59 buffers at the largest size
     - 4,557 violations at first, 0 at the 7th iteration
     - 74, 25
     - -0.39, +0.07

   * - timing 1 (07:56 to 08:09)
     - 307 buffers and 72 resized cells for slew, capacitance and fanout; 32 cells sized up and
       45 pin swaps for setup (-0.208 ns at its estimate); 6 hold buffers
     - 19,560 violations at first, 0 at the 7th iteration (9 min 42 s)
     - \-, 87
     - before: -0.39, +0.07; after: +0.06, +0.05
   * - antenna 3 (08:09 to 08:14)
     - 98 pins: 65 more diodes (286 in all), 33 buffers at the largest size
     - 3,888 violations at first, 0 after
     - 87, 9
     - +0.04, +0.04
   * - antenna 4 (08:14 to 08:17)
     - 11 pins: 6 more diodes (292 in all), 5 buffers at the largest size
     - 0 violations
     - 9, 1
     - +0.04, +0.04
   * - final mend, variant eco2 (08:19 to 08:23)
     - 2 diodes on ``_09701_``; 70 gates over 400 um from their input pins: 17 diodes, 17 buffers
       at the largest size; no first stage to mend; clock mend (``auto``): 2 delay cells ahead of
       ``clkbuf_2_3_0_host_clk``, its 35 registers from 4.045 to 5.314 ns, the other 146 of
       ``host_clk`` at 5.600 ns; constraints read again; setup: 4 pin swaps (+0.054 ns at its
       estimate); hold: 15 endpoints mended (+0.080 ns at its estimate); no delay cell for hold
       from the ports
     - 1,509 violations at first, 0 at the 9th iteration
     - 1, 2
     - -0.00, -0.02
   * - antenna 5, variant eco2 (08:23 to 08:25)
     - 4 pins: 3 more diodes (295 in all), 1 buffer at the largest size
     - 168 violations at first, 0 after
     - 2, 0
     - -0.00, -0.14

At 12 threads every round took 2 to 13 minutes, against 19 and 50 minutes for the final ECO and
first antenna round of run top-27 at 7 threads: the whole chain from the routed base variant to
the eco2 variant's GDS and views took an hour (07:27 to 08:28 UTC). The slack in the table is the
flow's, with both corners loaded in one session; the sign-off reads one corner at a time.

Sign-off of the eco2 variant
----------------------------

The whole sign-off (``signoff run signoff/occ_top.toml -j 12 --record``, 08:50 to 09:53 UTC)
gave SIGNOFF FAIL with 27 checks passed. DRC (the kit's deck, 3,764 s), LVS (11 of 11), antenna,
IR, electrical, clocks, equivalence, bench, coverage, mutants and the rest passed; ``--record``
wrote the run's 17 figures to ``runs/signoff.csv``. It failed:

- slack: setup -0.0015 ns at the slow corner in func and mbist, one endpoint,
  ``u_load_input.route_index`` to ``u_load_router.route_addr[0][13]`` (``route_addr[0][9]``
  +0.0114 ns on the same path); hold -0.0087 ns from ``reg_addr[0]`` into
  ``u_reg_file.index_seen[0]`` in every mode at both corners; hold -0.011 ns at the fast corner
  in shift and capture from ``u_reg_core.status_ack`` into the first stage of
  ``u_reg_file.u_status_ack_sync`` (``core_clk`` and ``host_clk`` in phase there);
- crossings: the configuration's entry for end lockups before ``scan_out`` matched no crossing,
  since no chain of this layout ends on ``host_clk``;
- levels: the lane's report predates the RTL change of commit 64a7178 (``rtl/occ_reg_file.sv``
  is among the lane sign-off's inputs), so the lane is signed off again.

The project's own scripts on the eco2 variant: floorplan checks of both levels' final databases
pass (top: chains 791 to 804, 1.62%, longest hop 196.9 um), the targets check passes at both
levels, the scan shift passes through all 32 chains of the top (904 cycles) and all 8 of the
lane (810 cycles), the four-state check passes; the stricter antenna deck marks 8 gates, 6 between
200 and 220 and 2 at 233.8, inside ``u_cand_store.u_list0`` behind ``A_ADDR[6]`` and
``A_BIST_ADDR[6]`` at (941.9, 3644) um, which fails it.

Final touch (variant eco3)
--------------------------

``flow/occ_top/final_touch.tcl`` (commit 3e7b8b4) applies the edits of
``flow/occ_top/final_touch.txt`` on the eco2 database: a ``sg13g2_buf_4`` beside ``_20617_``
(an ``o21ai_1`` that drove 65 fF of wire with a 1.0 ns slew on the setup path), ``_20972_``
sized from ``and2_1`` to ``and2_2`` on the same path, a ``sg13g2_dlygate4sd1_1`` ahead of each
of the two hold endpoints (their setup slack, in the flow's reading: 19.9 ns and 6.35 ns after
the edit), and a diode on each of the two SRAM pins' nets, below the pins. The reroute of the
touched nets ended with 0 violations and no antenna net, and the antenna round after it found
none. The flow's reading after the edits: hold +0.185 ns and +0.067 ns at the two hold
endpoints, worst setup +0.04 ns. GDS and views followed (10:26 UTC).

Sign-off of the eco3 variant
----------------------------

The lane was signed off again first (``signoff run signoff/occ_lane.toml -j 10``, 10:02 to
10:39 UTC): SIGNOFF PASS, 29 checks, setup +0.055177 ns, hold +0.063644 ns, 55,185 timed
endpoints, the figures of run lane-9.

The project's own scripts on the eco3 variant: ``make check-floorplan-final`` passes (top: chains
791 to 804, 1.62% apart, longest hop 196.9 um; 28,254 cells, 513,423 um2), ``make
check-targets`` passes (top: 1,745 hold cells, 5.53% of cell area; lane 1.50%), the scan shift
passes through all 32 chains of the top (904 cycles), the four-state check passes, and the
stricter antenna deck marks 6 gates between 200 and 220 and none above (``tests/antenna_strict``
passes).

The whole sign-off (``signoff run signoff/occ_top.toml -j 12``, 10:52 to 11:52 UTC, without
``--record``, so that the record check compared with the eco2 variant's figures) gave **SIGNOFF
PASS** with 31 checks passed (frozen, rebuilt and faults not applicable): setup +0.042598 ns,
hold +0.002914 ns, DRC clean with the kit's deck (3,608 s), LVS 11 of 11, crossings 13 of 13,
levels 1 of 1 (the lane's new report), record 19 of 19; 34,081 timed endpoints, 1,528 excepted,
271.89 mW. Excerpts: ``runs/excerpts/occ_top_28_signoff.txt`` and
``runs/excerpts/occ_lane_28_signoff.txt``.

Flat timing across the hierarchy (``tests/flat_timing/run.sh``, on the parasitics of both
sign-off runs) passes in all 8 mode and corner runs: setup +0.043 ns at slow in func and mbist,
hold +0.003 ns at fast in shift and capture, +0.050 ns at fast in func and mbist, +0.132 ns at
slow (``runs/excerpts/occ_top_28_flat_timing.txt``); its run with the periods halved fails, as it
must.

The whole sign-off was run once more on the same eco3 database, with ``--record``
(``signoff run signoff/occ_top.toml -j 12 --record`` at commit d50329e, 15:20 to 16:30 UTC):
SIGNOFF PASS, 30 checks passed and the record written rather than compared; the same slack
(setup +0.042598 ns, hold +0.002914 ns), DRC clean (4,197 s), IR drop 0.72% on VSS and 0.60% on
VDD (8.61 and 7.20 mV). ``runs/signoff.csv`` holds this run's figures for ``occ_top``; excerpt
``runs/excerpts/occ_top_28_signoff_record.txt``.

Layout of the delivered top (the flow's ``final_all`` picture of variant eco3):
``runs/img/occ_top_top28_final.png``.

.. image:: img/occ_top_top28_final.png
