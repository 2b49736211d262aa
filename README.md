# Malad-OCC

Malad-OCC is the occlusion classifier of a broadcast standards converter. For every pixel of a
1080i field it scores four candidate motion vectors from a phase correlator by their 3x3 sum of
absolute differences over three field pairs, and labels the pixel visible, covered, uncovered or
unmatched, with the winning vector. It is built in IHP SG13G2 at 115 MHz with scan and MBIST, as
two levels: `occ_lane`, which scores one candidate at one pixel per cycle from four 512x32
window SRAMs and is hardened once and placed four times, and `occ_top`, which holds the four
lanes, the load distributor, the candidate store with two 512x64 SRAMs, the combiner and
classifier, the register port, the TAP and an MBIST controller.

![occ_lane, routed (run lane-4)](runs/img/occ_lane_final.png)

The design is **not signed off**. The lane is routed to GDS; the top is placed. What stands
open is listed under [Status](#status) and in `signoff/pending`.

## Targets and measured results

Each figure names the run that measured it (records in `runs/`) and the commit it was run on.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner | 8.695 ns (115 MHz) | lane: flow +0.35 ns at the final route; sign-off -1.13 ns (run lane-3) | lane-4, lane-3 sign-off; 5540588 |
| throughput | 98 Mpixel/s or more | 109.24 Mpixel/s (bench figure `mpixels_per_s`) | bench workload, 6d766af |
| latency, read to label | at most 12 cycles | 9 to 11 cycles by pixel position, checked on every label | bench, 6d766af |
| MBIST run | within 50,000 core cycles | 6,383 cycles on RTL through the TAP; final netlists not run yet | bench mbist, 6d766af |
| cells, lane | about 17,000 | 27,230 synthesized, 35,354 placed (5,673 flops) | lane-3, 617c7ae |
| cells, top | about 10,000 | 17,838 synthesized with lanes and SRAMs as instances | top-1, 5540588 |
| lane utilization | 52% | 52.6% at global placement | lane-3 |
| lane shape | about 2.5:1 | 2116.8 x 846.72 um (2.50:1) | lane-2 |
| channels between lanes | at most 25 um | 15.12 um | top-1 |
| scan | 32 chains within 2%, hops at most 200 um | lane: 8 chains of 709 to 711, longest hop 152.3 um; top: 739 to 741, hops up to 5,450 um (open) | lane-4, top-1 |
| static IR drop | lane 0.3%, top 1.3% | lane: sign-off passed (run lane-3); top: not run | lane-3 sign-off |
| hold buffers | under 10% of cell area | not measured yet | |
| mutants, coverage | bars of the sign-off command | top passes; lane 25/30 and 13/20 (open) | 6d766af |

## Building and testing

The project needs the machine's `signoff` command (the sign-off; only its `SIGNOFF PASS` counts),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

    make test          # the landing checks that CI runs (.ci/run)
    make lane          # occ_lane to GDS, under build/occ_lane
    make lane-abstract # its LEF and one Liberty view per corner
    make top           # occ_top to GDS, with the lane's views
    make early         # signoff --early on each level
    signoff run signoff/occ_lane.toml   # whole sign-off of a level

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
| `scripts/`, `tests/` | the project's own checks: floorplan, scan shift, four-state reset, MBIST fault log |
| `doc/` | specification, interface, design review, test description |
| `runs/` | table of runs and a record of each run that decided something |

## Status

Closed so far: full-size RTL of both levels; the testbench's twelve runs on RTL; the lane
through routing with clean routing, LVS, antennas and grid; early sign-off of both levels.

Open, with figures in `signoff/pending` and `runs/`:
- lane sign-off: setup on extracted parasitics, slew and capacitance, skew of the port registers;
- lane mutants below their bars;
- the top's scan hops, routing congestion, clock tree and routing;
- the final-netlist MBIST and scan simulations, and flat timing across the hierarchy.
