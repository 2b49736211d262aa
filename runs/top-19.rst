=====================================================
top-19: retimed load path, load control fenced, routed
=====================================================

This run takes the retimed load path (RTL of commit 011a026) through the top's flow with the fixes
that run top-18's sign-off called for. It was built in a second work tree from the files of commit
36a13e7 (``make top``; floorplan to the clock tree at ``NUM_CORES=4``, global route to finish at 12),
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
- The top's own route ECO (``flow/occ_top/route_eco.tcl``) balances the taps again and repairs
  slew, load, setup and hold once on sign-off's extraction; the stock antenna rounds after routing
  are off (below).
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
ratio, and the round's antenna repair and reroute followed. That reroute stood at 10,162 markers
after two iterations and 2,227 after five, at five to seven minutes an iteration, and the run was
stopped. The ECO now makes one round of balance and repair without antenna repair after routing
(commit 36a13e7), and the route stage was run again from global route.

The route stage was then run again from global route with the single-round ECO (commit 36a13e7).
The first detailed route again ended with no marker. The ECO read setup -1.03 ns and hold -0.02 ns,
balanced the taps (24 cells on core_clk, 2 on host_clk), repaired 130 nets for slew and load and
reached +0.07 ns by sizing, with 19 hold buffers. Its reroute came down from 12,856 markers to one
in 20 iterations (32 minutes), and 194 nets stayed over the antenna ratio. After it the flow's
timer on sign-off extraction read -0.10 ns setup and +0.03 ns hold. The run to GDS took 4,507 s of
stage time from global route on.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup (ns)
     - fast hold (ns)
     - note
   * - placement, after the flow's repair
     - -0.49 (rebuffer strings still in)
     - \-
     - load control fence, 978 cells
   * - clock tree, after repair
     - -0.08, 2 endpoints
     - +0.05
     - 89 balancing cells, 92 repeaters on long clock wires, host_clk 1.81 to 4.71 ns
   * - global route, after repair
     - -0.21, 3 endpoints
     - +0.05
     - 0 overflow, 955 lane-edge diodes, 739 jumpers and 640 diodes before routing
   * - after the routed-database ECO
     - -0.10
     - +0.03
     - 1 router marker, 194 antenna nets
   * - sign-off
     - -0.099, 7 endpoints
     - +0.035
     - 26,408 cells as placed, 471,318 um2, hold buffers 4.43%

Sign-off checks
---------------

The sign-off command ran on this database in groups (excerpt in
``runs/excerpts/occ_top_signoff.txt``). Passed: size, structure, placement, power (270.7 mW), IR
drop (0.65% at the six taps per rail), parasitics, corners, grid, macros, constrained, exceptions.
Equivalence (with the lanes' scan_in held at 0), the RTL comparison, crossings, clocks (port skew
0.51 ns against the 0.5 ns or 3% that macros allow, clock slew 71 ps) and the SDC check pass too:
they fail in the excerpt only because their pending rows from run top-18 were still in place.
Hold, recovery and removal pass in every mode and corner, so the host_clk balance and the flow's
hold constraints closed the scan modes' misses of top-18.

Failed, each listed in ``signoff/pending``:

::

  setup/func/slow: -0.099342 ns, u_load_input.route_index/Q to u_load_router.block_field[0]/D; 7 of 6914 endpoints
  slew/func/slow: 215 pins over; worst spine_buffer_740/A 3.687 ns (at most 2.507)
  capacitance/func/slow: 38 pins over; worst fanout6049/X 546.8 fF (at most 300)
  antenna: 194 nets, up to a ratio of 412 against 200
  routing: one Metal3 short, VSS and net4022 at (254.4, 1512.0) um
  gatesim: 2 of 24 items pass; every test but core_reset fails from seed3 on both netlists

The remaining setup path is the decode from the input stage to the block marker inside the load
control fence. The slew and load misses sit on buffers that the ECO's design repair added and
sized on estimated wires. The gate-level bench failure is not a netlist fault: the RTL bench, built
with the same random power-up states, fails at 9 of 30 seeds of the ``registers`` test, and the RTL
of run top-18 fails at the same seeds, so a power-up state reaches the labels of the first blocks.

LVS (in a run of its own, 814 s) passes 10 of 11 items and finds the same short, of VSS with
net4022. The scan shift simulation passes through all 32 chains of the final netlist with the
lane's final netlist in each lane (906 cycles), and the four-state check passes on the final
netlists of both levels.

The stricter antenna deck (``tests/antenna_strict/run.sh``) marks 597 gates on this GDS, 485 of
them above a ratio of 220 and up to 3,710, since no antenna repair follows detailed routing here.
``make top-views`` wrote the top's LEF and its three Liberty views, one corner a session.

Flat timing across the hierarchy (``tests/flat_timing/run.sh``, each lane copy from the lane's own
sign-off netlist and extraction) ran on this database:

::

  FLAT func slow_1p08V_125C setup -0.626 hold -0.032 unannotated 0
  FLAT func fast_1p32V_m40C setup 2.372 hold 0.017 unannotated 0
  FLAT shift slow_1p08V_125C setup 14.616 hold -0.032 unannotated 0
  FLAT shift fast_1p32V_m40C setup 18.024 hold 0.017 unannotated 0
  FLAT capture slow_1p08V_125C setup 14.616 hold -0.032 unannotated 0
  FLAT capture fast_1p32V_m40C setup 18.024 hold 0.017 unannotated 0
  FLAT mbist slow_1p08V_125C setup -0.626 hold -0.032 unannotated 0
  FLAT mbist fast_1p32V_m40C setup 2.372 hold 0.017 unannotated 0
  flat timing: 4 of 8 mode and corner runs failed

The worst flat setup path in func runs from the lockup latch at the end of top chain 28 into a
pixel register of ``u_lane3`` (half a cycle from the latch's falling edge), through the lane's scan
data pin, which the lane's timing view does not show. The only other setup miss is the reset from
``u_core_reset`` into a field register inside ``u_lane0`` (-0.090 ns). The hold miss at slow is a
candidate store register into the data pins of the list SRAM ``u_list0`` (-0.032 ns). On top-18
the same script read -4.03 ns setup and -1.75 ns hold.

The levels check failed in the group run because the lane's last whole run (lane-6) listed the top's
RTL files among its inputs, and they had changed. A whole sign-off of the lane on the same database
with the current RTL (run lane-7, 3,180 s of it DRC) gave SIGNOFF PASS again, and the levels check
then passes (``--only levels``).

The kit's DRC deck passes on this GDS (3 of 3 rule items, 4,738 s, density not checked, the lanes
and list SRAMs as black boxes that passed at their own level or are the kit's).
