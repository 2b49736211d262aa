# Malad-OCC

Malad-OCC is the occlusion classifier of a broadcast standards converter. For every pixel of a
1080i field it scores four candidate motion vectors from a phase correlator by their 3x3 sum of
absolute differences over three field pairs, and labels the pixel visible, covered, uncovered or
unmatched, with the winning vector. It is built in IHP SG13G2 at 115 MHz with scan and MBIST, as
two levels: `occ_lane`, which scores one candidate at one pixel per cycle from four 512x32
window SRAMs and is hardened once and placed four times, and `occ_top`, which holds the four
lanes, the load distributor, the candidate store with two 512x64 SRAMs, the combiner and
classifier, the register port, the TAP and an MBIST controller.

![occ_lane, routed (run lane-5)](runs/img/occ_lane_final.png)

![occ_top, routed with the four lanes as abstracts (run top-19)](runs/img/occ_top_final.png)

The design is **not signed off**. `occ_lane` is: its whole sign-off gave SIGNOFF PASS on the database of run
lane-5 (flow of commit c08e130, verdict recorded in commit 33f3a66; record in `runs/lane-5.rst`,
excerpt in `runs/excerpts/occ_lane_signoff.txt`), again on a rebuild of the same flow
(run lane-6), and again on that database with the top's retimed RTL in place (run lane-7). The
top was routed to GDS and signed off in groups in run top-18. Run top-19 takes the retimed load path, with the load control fenced beside the input stage, through the same flow:
at sign-off it misses setup by 0.10 ns on seven endpoints, meets hold, recovery and removal in every
mode, and passes DRC, equivalence, the RTL comparison, crossings, clocks and the SDC check, which
failed or were not run on top-18. What stands open is listed under [Status](#status).

**RTL freeze: commit 011a026.** The RTL under `rtl/` has not changed since the retimed load
path, and every later change is to the flow, the constraints or the testbench. The gate-level
bench of run top-19 had failed from one random power-up state, and the RTL bench at 9 of 30. The
cause was in simulation, not in the design: Verilator applies an asynchronous reset on an edge, or
at a clock edge while the reset is low, so a synchronised reset that started at 0 gave no edge, and
flops behind a clock gate that started closed kept their random state into the first blocks. The
testbench now applies a second reset at power-up, from a state in which every synchronised reset
is high, and begins its output checks once that reset has acted (commit df33e96). All twelve runs
then pass at 30 random power-up seeds on RTL (360 runs), and the sign-off command's gate-level
bench passes on run top-19's netlists from every start.

## Targets and measured results

Each figure names the run that measured it (records in `runs/`) and the commit it was run on.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner | 8.695 ns (115 MHz) | lane: +0.055 ns setup, +0.064 ns hold at sign-off; top: -3.52 ns setup (-0.84 before the last antenna round), -1.71 ns hold in the scan modes at sign-off; flat across the hierarchy (each lane with its own extraction): -4.03 ns setup, -1.75 ns hold on top-18, -0.63 ns setup, -0.03 ns hold on top-19; top with the retimed load path at sign-off: -0.099 ns setup (7 endpoints, `route_index` to `block_field[0]`), +0.035 ns hold, no recovery or removal miss in any mode | lane-5, c08e130; lane-6, 20a08c1; top-18, 6f4e7b7; top-19, 36a13e7 |
| throughput | 98 Mpixel/s or more | 109.24 Mpixel/s (bench figure `mpixels_per_s`) | bench workload, b511d83 and 011a026 |
| latency, read to label | at most 12 cycles | 9 to 11 cycles by pixel position, checked on every label | bench, b511d83 |
| MBIST run | within 50,000 core cycles | 7,073 cycles through the TAP; passes on the lane's final netlist and on the top's final netlist with the lanes as RTL (gate-level bench) | lane-5, lane-6 and top-18 sign-off |
| cells, lane | about 17,000 planned | 27,226 synthesized, 37,268 as placed at the end (5,673 flops) | lane-5 |
| cells, top | about 10,000 planned | 17,246 synthesized; 26,408 as placed at the end (lanes and SRAMs as instances) | top-19 |
| lane utilization | 52% | 52.6% at global placement | lane-5 |
| lane shape | about 2.5:1 | 2116.8 x 846.72 um (2.50:1) | lane-2 |
| channels between lanes | at most 25 um | 15.1 um | top-10, top-18, top-19 |
| global-route overflow, top | none | 0 after the clock tree (was 14,646 in top-12) | top-18, top-19 |
| scan | 32 chains within 2%, hops at most 200 um | lane: 709 to 711, longest hop 174 um; top: 748 to 761 (1.71%), hops up to 2,751 um (open, DR-20); shift simulation passes through all 32 chains on the final netlists of both levels (top-18) | lane-5; top-18; top-19 (floorplan check at placement) |
| static IR drop | lane 0.3%, top 1.3% | lane passes at sign-off; top 0.65% (7.8 mV), fed at the six TopMetal2 taps per rail | lane-5; top-19 sign-off |
| hold buffers | under 10% of cell area | lane 1.50% (618 delay cells); top 4.43% (1,279 cells) | lane-5, top-19, `scripts/check_targets.tcl` |
| DRC, LVS, antennas | clean | lane clean; top: the kit's deck clean on the GDS of top-18 (4,505 s) and of top-19 (4,738 s), LVS clean on top-18 (11 of 11 items); top-19: one router short left (LVS 10 of 11), 194 nets over the antenna ratio (no antenna repair after routing); the stricter antenna deck (`tests/antenna_strict`) finds 16 gates above 220 on top-18's GDS and 485 on top-19's | lane-5; top-18; top-19 |
| mutants, coverage | bars of the sign-off command | pass at both levels (lane 27/30 and 17/20, top 27/30 and 19/20); top lines 99.7%, branches 98.8% | b511d83, 011a026 |

## Building and testing

The project needs the machine's `signoff` command (the sign-off; only its `SIGNOFF PASS` counts),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

    make test          # the landing checks that CI runs (.ci/run)
    make lane          # occ_lane to GDS, under build/occ_lane
    make lane-abstract # its LEF and one Liberty view per corner
    make top           # occ_top to GDS, with the lane's views
    make top-views     # its LEF and one Liberty view per corner
    make early         # signoff --early on each level
    signoff run signoff/occ_lane.toml   # whole sign-off of a level
    tests/flat_timing/run.sh            # flat timing of the top, after both levels' sign-off runs
    make signoff       # every level from a clean checkout, sign-off and the own scripts

`make test` runs the bench, coverage and mutants at both levels, the lane through global
placement with its early sign-off and the floorplan check, the top's early sign-off on its
netlist, and the project's own scripts, each of which is also run once on a bad input where it
must fail.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `occ_pkg` holds the sizes |
| `tb/`, `model/`, `tests/cases/` | self-checking testbench, Python reference model and the cases it generates |
| `constraints/` | SDC per level and mode (`func`, `shift`, `capture`, `mbist`) |
| `flow/` | Tcl flow per level on top of ORFS: floorplan, macros, pins, power grid, scan, clock tree |
| `signoff/` | sign-off configuration per level, the specification's locked limits, open items |
| `scripts/`, `tests/` | the project's own checks: floorplan, scan shift, four-state reset, MBIST fault log, flat timing |
| `doc/` | specification, interface, design review, test description |
| `runs/` | table of runs and a record of each run that decided something |

## Status

Closed: full-size RTL of both levels; the testbench's twelve runs on RTL and, for the lane, on its
synthesized and final netlists; coverage and mutants at both levels; `occ_lane` signed off
(SIGNOFF PASS, runs lane-5 and lane-6, figures in `runs/signoff.csv`); the top placed without
global-route overflow (placement-aware buffer trees, run top-16), its own clock trunk with balanced
taps (run top-17), the top routed to GDS (run top-18), and the retimed load path (commit 011a026,
run top-19).

Open, with figures in `runs/` and rows in `signoff/pending`:
- the top's sign-off, run in groups on run top-19 (`runs/top-19.rst`): setup -0.099 ns on seven
  endpoints, slew and load on buffers of the route ECO, 194 nets over the antenna ratio, one router
  short. The levels check passes after the lane's new whole run (lane-7). The
  gate-level bench fails from one random power-up state, as the RTL bench does at 9 of 30 (see RTL
  freeze above). The kit's DRC deck passes on top-19's GDS (4,738 s); LVS finds the router's
  short (10 of 11 items);
- the top's scan hops (DR-20);
- flat timing across the hierarchy (`tests/flat_timing/run.sh`, reading the netlists and parasitics
  that the sign-off command writes for both levels) on run top-19: -0.63 ns setup and -0.03 ns hold
  at slow (top-18: -4.03 and -1.75);
- antenna ratios with the lanes' edge counted (`tests/antenna_strict/run.sh`, a stricter copy of
  the kit's deck made at run time) fail: 16 gates above 220 on run top-18's GDS, 485 on run
  top-19's, which has no antenna repair after routing.
