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

![occ_top as delivered: run top-28, variant eco3, on the RTL of commit 64a7178 (the flow's final picture, the four lanes as abstracts)](runs/img/occ_top_top28_final.png)

**RTL: commit 64a7178.** It is the freeze of commit 011a026 with five repairs across resets:
a COMMIT during a core reset is acked in the reset (the core's resend request is raised only
after the release), a STATUS read just after a host reset returns the core's values (the
status copy has no reset), the held thresholds change only in the cycle in which a request is
raised and never while the host side is in reset (commits 1511c45 and 64a7178), and a core reset clears at once the MBIST
done that the TAP captures. All are in the top's modules. The bench checks each of them and
fails on the RTL before the repair. The capture mode of both levels leaves `scan_en` free, so
that its tree is timed against its budget at both corners.

**Both levels are signed off on this RTL.** `occ_lane` is run lane-9 (`runs/lane-9.rst`): SIGNOFF
PASS with 29 checks (setup +0.055 ns, hold +0.064 ns; excerpt
`runs/excerpts/occ_lane_28_signoff.txt`). `occ_top` is run top-28, variant eco3
(`runs/top-28.rst`): the committed flow from synthesis to the final touch, then SIGNOFF PASS with
31 checks (setup +0.043 ns, hold +0.003 ns, DRC clean, LVS 11 of 11; excerpt
`runs/excerpts/occ_top_28_signoff.txt`), and the project's own scripts pass on it. Its
figures in `runs/signoff.csv` are from a second whole sign-off of the same database with
`--record` (SIGNOFF PASS, 30 checks and the record written; `runs/excerpts/occ_top_28_signoff_record.txt`). Earlier runs,
among them the signed-off tops top-20, top-23, top-24 and top-26 of earlier RTL, are recorded in
`runs/`.

## Targets and measured results

Each figure names the run that measured it (records in `runs/`) and the commit it was run on.
Run top-28, variant eco3, is the committed flow of commit 3e7b8b4 on the RTL of commit 64a7178;
run lane-9 is the flow of commit 9d9c4b9, signed off at commit 03950aa and again on the RTL of
commit 64a7178.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, slow corner | 8.695 ns (115 MHz) | lane: +0.055 ns setup, +0.064 ns hold at sign-off (`scan_en` in capture: +32.4 ns setup, +0.35 ns hold at the fast corner); top: +0.043 ns setup, +0.003 ns hold at sign-off; flat across the hierarchy (each lane with its own extraction) all 8 mode and corner runs pass: setup +0.043 ns, hold +0.003 ns at fast in shift and capture, +0.050 ns at fast in func and mbist, +0.132 ns at slow | lane-9, 03950aa (signed off again on the RTL of 64a7178); top-28 eco3, 3e7b8b4 |
| throughput | 98 Mpixel/s or more | 109.24 Mpixel/s (bench figure `mpixels_per_s`) | bench workload, b511d83; sign-off of top-28 |
| latency, read to label | at most 12 cycles | 9 to 11 cycles by pixel position, checked on every label | bench, b511d83 |
| MBIST run | within 50,000 core cycles | 7,073 cycles through the TAP; passes on each level's final netlist (the sign-off's gate-level bench, the top's with the lanes as RTL) | lane-9 and top-28 sign-off |
| cells, lane | about 17,000 planned | 27,226 synthesized, 37,268 as placed at the end (5,673 flops) | lane-5; the same on lane-9's database |
| cells, top | about 10,000 planned | 17,290 synthesized, 28,254 as placed at the end (lanes and SRAMs as instances), 513,423 um2 | top-28 eco3 (`make check-floorplan-final`, sign-off) |
| lane utilization | 52% | 52.6% at global placement | lane-5 |
| lane shape | about 2.5:1 | 2116.8 x 846.72 um (2.50:1) | lane-2 |
| channels between lanes | at most 25 um | 15.1 um | top-28 eco3 (`make check-floorplan-final`) |
| global-route overflow, top | none | 0, 4.46 m of wire at global route; 4.10 m at sign-off | top-28 |
| scan | 32 chains within 2%, hops at most 200 um | lane: 8 chains of 708 to 710 flops, longest hop 166.1 um; top: 791 to 804 flops (1.62%), longest hop 196.9 um, on the final databases; shift simulation passes through all chains on the final netlists (lane 810 cycles, top 904) | lane-9's database; top-28 eco3 |
| static IR drop | lane 0.3%, top 1.3% | lane passes at sign-off; top 0.72% on VSS, 0.60% on VDD (8.61 and 7.20 mV), fed at the six TopMetal2 taps per rail | lane-9; top-28 eco3 sign-off |
| hold buffers | under 10% of cell area | lane 1.50% (618 delay cells); top 5.53% (1,745 cells) | lane-9's database, top-28 eco3 (`make check-targets`) |
| DRC, LVS, antennas | clean | lane clean; top: the kit's deck clean (3,608 s), LVS 11 of 11, no net over the antenna ratio at sign-off; the stricter antenna deck (`tests/antenna_strict`, the lanes' edge and the SRAMs' own gates counted) marks 6 gates between 200 and 220 and none above 220 | lane-9; top-28 eco3 |
| mutants, coverage | bars of the sign-off command | pass at both levels: lane 28/30 and 20/20, top 28/30 and 20/20; lane 100% of lines and branches, top 99.7% of lines (931 of 934) and 98.8% of branches. Survivors: top 4 and lane 8 are proved to change no output at the ports (`tests/mutant_proof`), lane 3 in part; top 12 is open (Status) | `--only` run at 418032c (RTL 64a7178), sign-off of top-28; `runs/mutants.rst`; proofs of commit 3344956, lane 3's of 375b504 |

## Building and testing

The project needs the machine's `signoff` command (the sign-off; only its `SIGNOFF PASS` counts),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

    make test          # the landing checks that CI runs (.ci/run)
    make lane          # occ_lane to GDS, under build/occ_lane
    make lane-abstract # its LEF and one Liberty view per corner
    make top           # occ_top to GDS, with the lane's views, then its final ECO (eco), final mend (eco2) and final touch (eco3)
    make top-views     # its LEF and one Liberty view per corner
    make test-description  # chain and MBIST description of each level, after the scan shift runs
    make early         # signoff --early on each level
    signoff run signoff/occ_lane.toml   # whole sign-off of a level
    tests/flat_timing/run.sh            # flat timing of the top, after both levels' sign-off runs
    tests/tap_trst/run.sh               # the bench's TRST* assertion, seen to fail on a TAP that breaks its premise
    tests/mutant_proof/run.sh           # proofs that the three surviving mutants change no output at the ports (lane 3's last step argued)
    make signoff       # every level from a clean checkout, sign-off and the own scripts

`make test` runs the bench, coverage and mutants at both levels, the lane through global
placement with its early sign-off and the floorplan check, the top's early sign-off on its
netlist, and the project's own scripts, each of which is also run once on a bad input where it
must fail. It runs these as five parts side by side (`make -j5`, each part's output printed
together when the part ends; `TEST_JOBS` and `TEST_SIGNOFF_JOBS` set the parts and the sign-off
command's threads). `.ci/run` took 8 min 24 s so in a clean clone of commit 2ba0af3 with an
empty HOME (15 cores, nothing else running), against 40 to 49 minutes with the parts one after
another; its longest parts were the top's mutant proof (864 s) and the lane's
placement followed by the top's synthesis. Those runs go through `tests/expect_fail.sh`, which passes only when the script exits
non-zero and prints its own verdict on that input (for example `SCAN SHIFT FAIL: 1 mismatches`
after a `MISMATCH` on the chain whose expected bit was flipped): a compile error, a missing tool
or a crash prints no verdict and fails the run, where a bare negation would have counted it as
the wanted failure. `expect_fail.sh` itself is run once on a command that fails without the
verdict, where it must fail.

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

Closed: full-size RTL of both levels (commit 64a7178); the testbench's twelve runs on RTL at
both levels; coverage and mutants at both levels; `occ_lane` signed off (run lane-9) and
`occ_top` signed off (run top-28, variant eco3), both on this RTL, with the project's own
scripts passing on them (scan shift, four-state check, floorplan and targets checks, stricter
antenna deck, flat timing in all 8 mode and corner runs); hand-off views of both levels; the test
descriptions (`doc/test_description.rst`, `doc/test_description_top.rst`), generated from the
delivered netlists; the documents' register-port, reset and MBIST rules and the scan routes as
built (`doc/interface.rst`, `doc/specification.rst`).

Open, with figures in `runs/` and rows in `signoff/pending` (the project's own checks, which the
sign-off command does not make):
- the cell Liberty's revision: the flow, the sign-off command and flat timing read the ORFS
  platform's copy (revision 0.1.3); the kit's own copy is a later revision (0.1.4), on which flat
  timing of run top-24 (`FLAT_CELL_LIB`, commit cacb6e3's script) reads -0.126 ns setup at slow in
  func and mbist (`u_combiner.input_error` to `min_lane`) and -0.026 ns hold at fast in shift and
  capture (`u_reg_core.resend_request` into the first stage of `u_reg_file.u_resend_sync`),
  against +0.055 ns and +0.024 ns on 0.1.3. Neither the flow nor the sign-off command has been run
  on the later revision;
- `make signoff` has not run end to end in one go: its last attempt (attempt 4, run top-26) was
  resumed across sessions in one clone, and run top-28 was built by `make top top-views` and
  signed off by hand as the target lists it (`runs/make-signoff.rst`, `runs/top-28.rst`);
- mutant survivors: top 12 (`u_reg_core.commit_ack` without its reset, which still falls at the
  first clock edge of a core reset) shifts a waiting COMMIT's ack by at most a host cycle, which
  the interface leaves open, and no test from the specification catches it; lane 3 is proved only
  in part: its control part by k-induction, and the last step (an unmarked word is equal in both
  copies, so are the errors) argued in `tests/mutant_proof/lane_miter.sv`; a miter that carries
  both data paths was stopped after 30 minutes in its induction step (`runs/mutants.rst`).
