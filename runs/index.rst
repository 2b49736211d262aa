====
Runs
====

Every run that decided something, in order. Slack is at the slow corner (setup) and the fast
corner (hold), from the flow's own estimate unless the row says sign-off. Cells are counted as
placed: no fill, tap or decap. Area is standard-cell area over the rows that the macros leave free.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells / area
     - record
   * - synth-w
     - 617c7ae
     - lane
     - synthesis (Yosys)
     - \-
     - \-
     - \-
     - \-
     - \-
     - W = 32: 17,586; W = 16: 12,130 (no ties, no buffers)
     - `synth-width <synth-width.rst>`__
   * - lane-1
     - 808f645
     - lane
     - placement
     - -9.53
     - -740
     - -0.66
     - not routed
     - \-
     - 37,569 / 69.2%
     - `lane-1 <lane-1.rst>`__
   * - lane-2
     - 808f645
     - lane
     - global route
     - -7.39
     - -412
     - -0.65
     - 0
     - \-
     - 37,737 / 55.1%
     - `lane-2 <lane-2.rst>`__
   * - lane-3
     - 617c7ae
     - lane
     - routed, GDS, sign-off
     - -1.13 (sign-off)
     - \-
     - +0.02
     - 0
     - 0 router markers
     - 37,206 / 61.4% after CTS
     - `lane-3 <lane-3.rst>`__
   * - lane-4
     - 5540588
     - lane
     - routed, GDS
     - +0.35
     - 0
     - +0.02
     - 0
     - 0 router markers
     - 37,343 / 61.5%
     - `lane-3 <lane-3.rst>`__
   * - lane-5
     - c08e130
     - lane
     - routed, GDS, whole sign-off
     - +0.055 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 (KLayout deck)
     - 37,268 / 61.3%
     - `lane-5 <lane-5.rst>`__
   * - top-1
     - 5540588
     - top
     - global placement
     - not judged
     - \-
     - \-
     - heavy (stopped)
     - \-
     - 18,932 / 17.7%
     - `top-1 <top-1.rst>`__
   * - top-2 to top-10
     - c08e130
     - top
     - global placement, global-route probes
     - -1.15 after repair (top-9)
     - -162 (top-9)
     - 0.00
     - 236 (top-7, full route)
     - \-
     - 17,300 / 14.6% (top-10)
     - `top-2 <top-2.rst>`__
   * - top-12 to top-15
     - 4df6ab3
     - top
     - placement with repair, global route
     - -0.35 after repair (top-12)
     - -0.84 (top-12)
     - 0.00
     - 14,646 (top-12, full route)
     - \-
     - 21,066 / 16.9% (top-12)
     - `top-12 <top-12.rst>`__
   * - lane-6
     - 20a08c1
     - lane
     - rebuilt to GDS, whole sign-off
     - +0.055 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 (sign-off)
     - 37,268 / 61.3%
     - `lane-5 <lane-5.rst>`__ (same figures: SIGNOFF PASS, 29 checks)
   * - top-16
     - 22ae4ff
     - top
     - placement with repair, global-route probes
     - -0.43 after repair
     - \-
     - \-
     - 256 (was 15,662 without the new buffer trees)
     - \-
     - \-
     - `top-16 <top-16.rst>`__
   * - top-17
     - 05c3337
     - top
     - clock tree probes and run
     - -0.58 after repair (stock RC); -12.9 with the stock tree
     - -357
     - 0.00
     - 509, then 9 (probe)
     - \-
     - \-
     - `top-16 <top-16.rst>`__
   * - top-18
     - 6f4e7b7
     - top
     - routed, GDS
     - -0.84 after the ECO (sign-off extraction, flow's timer)
     - -4.5 (flow, before rerouting)
     - +0.06
     - 0
     - 0 router markers; kit deck clean (run afterwards, 4,505 s)
     - \-
     - `top-18 <top-18.rst>`__
   * - top-19
     - 36a13e7 (RTL 011a026)
     - top
     - routed, GDS; sign-off in groups
     - -0.099 at sign-off (7 endpoints)
     - -0.34 (sign-off)
     - +0.035 (sign-off)
     - 0
     - 1 router short; 194 antenna nets; kit deck clean (4,738 s)
     - 26,408 / 471,318 um2
     - `top-19 <top-19.rst>`__
   * - lane-7
     - a2eba36
     - lane
     - whole sign-off of the lane-6 database on the current RTL
     - +0.055 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 (sign-off)
     - 37,268 / 61.3%
     - described in `top-19 <top-19.rst>`__, last section (SIGNOFF PASS, 29 checks; record check within 2% of runs/signoff.csv)
   * - top-20
     - 566f158 (RTL 011a026)
     - top
     - final ECO on top-19's routed database; whole sign-off
     - +0.093 (sign-off)
     - 0 (sign-off)
     - +0.072 (sign-off)
     - 0
     - 0 router markers, 0 antenna nets; kit deck clean (4,686 s), LVS 11 of 11
     - 26,916 / 483,529 um2
     - `top-20 <top-20.rst>`__ (SIGNOFF PASS, 30 checks; figures written to runs/signoff.csv)
   * - top-21
     - f870ced, branch ``scan-order`` (RTL 011a026)
     - top
     - new scan order from global placement; routed; final ECO stopped in its third antenna round
     - +0.01 (first timing round of the final ECO, sign-off's extraction; route stage -0.71)
     - \-
     - +0.02 (same)
     - 0
     - 0 after the route stage's reroute
     - 27,440 / 498,174 um2
     - `top-21 <top-21.rst>`__ (hops up to 186.5 um, chains 1.99% apart on the routed database)
   * - top-22
     - e32944a, branch ``scan-order-22`` (RTL 011a026)
     - top
     - scan order with short register moves; routed, final ECO to GDS (variant ``eco``); its
       sign-off failed crossings, antenna and ``host_clk`` port skew
     - +0.13 (after the final ECO, sign-off's extraction; route stage -0.15)
     - \-
     - +0.06 (same)
     - 0
     - 0 after the final ECO's last reroute (11 after the route stage's)
     - \-
     - `top-22 <top-22.rst>`__ (hops up to 191.5 um, chains 1.62% apart after the tree)
   * - top-23
     - 4928e4b (RTL 011a026)
     - top
     - top-20's database with two diodes at SRAM address pins (variant ``eco2``); GDS, sign-off
     - +0.092 (sign-off)
     - 0
     - +0.072 (sign-off)
     - 0
     - 0 (sign-off)
     - 26,918 / 483,539 um2
     - `top-23 <top-23.rst>`__ (SIGNOFF PASS, 31 checks; stricter antenna deck: none above 220)
   * - top-24
     - ca69759, branch ``scan-merge`` (RTL 011a026)
     - top
     - top-22's eco variant after the final mend (variant ``eco2``); GDS, sign-off
     - +0.134 (sign-off)
     - 0
     - +0.024 (sign-off)
     - 0
     - 0 (sign-off)
     - 28,732 / 518,200 um2
     - `top-24 <top-24.rst>`__ (SIGNOFF PASS, 30 checks; chains 791 to 804, hops up to 199.3 um;
       stricter antenna deck: none above 220)
   * - lane-8
     - b08f226
     - lane
     - ``make signoff`` from a clean checkout: lane to GDS and views; whole sign-off, again
       with the testbench of a6fc0a6
     - +0.055 (sign-off)
     - 0 (sign-off)
     - +0.064 (sign-off)
     - 0
     - 0 (sign-off)
     - 27,226 synthesized / 672,671 um2
     - `make-signoff <make-signoff.rst>`__ (SIGNOFF PASS, 28 checks in the clean clone, 29 with
       the lock; the same figures as lane-5 and lane-6)
   * - top-25
     - b08f226; final ECO from 4c44e09, its rounds from 691790f, chain and final mend 8433e8f
     - top
     - ``make signoff`` from a clean checkout, resumed: routed, final ECO, four antenna rounds and
       one timing round, final mend and its antenna round (variant ``eco2``), GDS, views; sign-off
       SIGNOFF FAIL (28 passed; slack: hold at two port registers of ``host_clk``; record)
     - +0.059 at sign-off
     - \-
     - -0.159 at sign-off (``reg_addr[2]`` into ``u_reg_file.index_seen[2]``, slow corner)
     - 0
     - clean (the kit's deck, 3,371 s); antenna 1 of 1
     - 28,609 / 518,223 um2 as placed; hold buffers 6.16% of cell area
     - `make-signoff <make-signoff.rst>`__ (repeats byte for byte through the clock tree in a
       second clean clone); ``runs/excerpts/occ_top_25_signoff.txt``
   * - top-26
     - bbe270e; resumed at f7457fe, f4c4f86 (final mend) and 9762417
     - top
     - ``make signoff`` from a clean checkout, attempt 4, resumed: final ECO, four antenna rounds,
       one timing round, final mend (constraints read again) and its antenna round, GDS, views;
       sign-off by hand: SIGNOFF FAIL (29 passed; record: excepted endpoints 1,536 against
       1,552 recorded); figures renewed with ``--record``, then the whole sign-off again on the
       same database (clone at b9e8bb6): SIGNOFF PASS, 30 passed
     - +0.057 at sign-off
     - \-
     - +0.058 at sign-off
     - 0
     - clean (the kit's deck, 5,662 s); antenna 1 of 1
     - 28,615 / 518,354 um2 as placed; hold buffers 6.19% of cell area
     - `make-signoff <make-signoff.rst>`__; ``runs/excerpts/occ_top_26_signoff.txt``,
       ``runs/excerpts/occ_top_26_signoff_2.txt``
   * - lane-9
     - 9d9c4b9 (flow), sign-off at 03950aa
     - lane
     - rebuilt to GDS and views (byte for byte run lane-8); whole sign-off with ``scan_en`` timed
       in capture: SIGNOFF PASS, 29 checks
     - +0.055 (sign-off)
     - 0 (sign-off)
     - +0.064 (sign-off)
     - 0
     - 0 (sign-off)
     - 27,226 synthesized / 672,671 um2
     - `lane-9 <lane-9.rst>`__; ``runs/excerpts/occ_lane_9_signoff.txt``,
       ``runs/excerpts/occ_lane_9_scan_en.txt``
   * - top-27
     - RTL 1511c45, constraints 16eddd3, flow 67aa457
     - top
     - global placement (scan order refitted), clock tree, global route with no overflow, detailed route with the route stage's ECO (2 shorts left), finish of the base variant, final ECO (setup -0.081, hold met, 0 violations); first antenna round (109 antenna nets left, setup -0.53); then in the second antenna round at the last record
     - -0.58 (after the route stage's ECO, sign-off's extraction); -0.466 at global route (flow)
     - \-
     - -0.02 (after the route stage's ECO)
     - 0
     - 2 shorts after the route stage
     - 27,226 / 493,007 um2 at global route
     - `top-27 <top-27.rst>`__; ``runs/img/occ_top_top27_route.png``
   * - top-28
     - RTL 64a7178, constraints 16eddd3, flow 67aa457, threads 64a7178; final touch 3e7b8b4
     - top
     - routed, final ECO and its rounds, final mend (eco2; its sign-off FAIL on 1.5 ps setup, 9 and 11 ps hold, an unmatched crossing entry and the lane's stale report), final touch (eco3), GDS and views; whole sign-off of eco3: SIGNOFF PASS, 31 checks; own scripts and flat timing pass
     - +0.043 (sign-off)
     - 0 (sign-off)
     - +0.003 (sign-off)
     - 0
     - clean (the kit's deck, 3,608 s); antenna 1 of 1; stricter deck: none above 220
     - 17,290 synthesized; 28,254 / 513,423 um2 as placed at the end; hold cells 5.53% of cell area
     - `top-28 <top-28.rst>`__; ``runs/excerpts/occ_top_28_signoff.txt``,
       ``runs/excerpts/occ_top_28_signoff_record.txt`` (the figures of ``runs/signoff.csv``),
       ``runs/img/occ_top_top28_route.png``, ``runs/img/occ_top_top28_final.png`` (delivered)
