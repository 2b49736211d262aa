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

![occ_top, routed with the four lanes as abstracts (run top-24: run top-22 after the final mend, signed off before run top-26)](runs/img/occ_top_top24_final.png)

![occ_top as the committed flow builds it (run top-26, variant eco2, signed off)](runs/img/occ_top_top26_final.png)

Sign-off stands as follows. `occ_lane` gave SIGNOFF PASS on the database of run lane-5 (flow of
commit c08e130; record in `runs/lane-5.rst`, excerpt in `runs/excerpts/occ_lane_signoff.txt`),
again on a rebuild of the same flow (run lane-6), and again on that database with the top's RTL
at its freeze (run lane-7). `occ_top` went through its whole sign-off on run top-20, the routed
database of run top-19 after the final ECO (`flow/occ_top/final_eco.tcl`, `final_antenna.tcl`,
`final_timing.tcl`), and gave SIGNOFF PASS with 30 checks passed (flow of commit 566f158, RTL
of commit 011a026; record in `runs/top-20.rst`, figures in `runs/signoff.csv`). Run top-23, run top-20's
database after a strict antenna round (`flow/occ_top/strict_antenna.tcl`, commit 4928e4b), gave
SIGNOFF PASS with 31 checks passed (`runs/top-23.rst`), but its scan chains hop up to 2,750 um.
Before it, run top-24 was signed off (`runs/top-24.rst`): the scan order that moves
registers into the narrow places the chains pass (run top-22, `runs/top-22.rst`), routed and
through the final ECO, then the final mend (`flow/occ_top/final_mend.tcl`, variant `eco2`, flow
of commit ca69759), which answers the three groups that the eco variant's sign-off failed. It
gave SIGNOFF PASS with 30 checks passed; setup is met by 0.134 ns and hold by 0.024 ns
(excerpt in `runs/excerpts/occ_top_24_signoff.txt`, figures recorded in `runs/signoff.csv`). Its
chains are 791 to 804 flops (1.62% apart) with hops up to 199.3 um, and the project's own checks
that the sign-off command does not make pass on it (see [Status](#status)).

Run top-24 cannot be rebuilt from the committed flow (its fence groups were filled in an order
that followed memory addresses; commit b08f226 sorts them by name, and from then on the top
repeats byte for byte at its pinned thread counts). **The database signed off now is run top-26,
the top that the committed flow builds** (`runs/make-signoff.rst`, attempt 4): `make signoff`
from a clean checkout of commit bbe270e on this machine, resumed across sessions in the same
clone (at commits f7457fe, f4c4f86 and 9762417; no stage script changed after f4c4f86), repeated
run top-25's layout figure for figure through the final ECO's rounds, and then ran the final mend
of commit f4c4f86, which reads the constraints again after its clock mend. Its first sign-off
(run by hand at `-j 12` when `make signoff` reached it, since the DRC deck takes 93 minutes here)
passed 29 checks and failed the record check alone, on one figure: 1,536 excepted endpoints
against the 1,552 that `runs/signoff.csv` held from run top-24. The file was renewed with run
top-26's figures (`--only exceptions,slack,routing,size --record`), and the whole sign-off, run
again on the same database, gave **SIGNOFF PASS with 30 checks passed** (94 min 36 s): setup
+0.057 ns and hold +0.058 ns over every mode and corner, DRC (5,662 s), LVS 11 of 11, antenna,
IR drop, gatesim 24 of 24 with the interrupted-block bench, mutants, coverage, record 19 of 19
(excerpt `runs/excerpts/occ_top_26_signoff_2.txt`, picture `runs/img/occ_top_top26_final.png`);
a third whole run with `--record` passed too and wrote all of run top-26's figures to `runs/signoff.csv`.
The project's own scripts pass on it: flat timing in all 8 mode and corner runs (setup
+0.055 ns, hold +0.210 ns slow and +0.061 ns fast), the scan shift of both levels (32 chains,
904 cycles), the four-state check, the floorplan and targets checks on the final database (chains 788 to 804 flops,
1.99% apart, longest hop 180.2 um; hold buffers 6.19% of cell area), and the stricter antenna
deck (10 gates between 200 and 220, none above).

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
| core clock, slow corner | 8.695 ns (115 MHz) | lane: +0.055 ns setup, +0.064 ns hold at sign-off; top, run top-26 (the top that the committed flow builds, final mend of f4c4f86): +0.057 ns setup, +0.058 ns hold at sign-off (whole run, SIGNOFF PASS), with no recovery or removal miss in any mode; flat across the hierarchy (each lane with its own extraction, the cell Liberty that sign-off reads): all 8 mode and corner runs pass, setup +0.055 ns, hold +0.210 ns slow and +0.061 ns fast; earlier runs at sign-off: top-24 +0.134 / +0.024 ns (flat +0.055, +0.071, +0.024), top-23 +0.092 / +0.072, top-25 missed hold by 0.159 ns at two port registers; on the kit's later Liberty revision 0.1.4, run top-24 reads -0.126 ns setup and -0.026 ns hold in flat timing (open, see Status) | lane-5, c08e130; lane-6, 20a08c1; lane-8, b08f226 (the same lane figures); top-26, 9762417, sign-off again at b9e8bb6 (`runs/make-signoff.rst`); top-23, 4928e4b; top-24, ca69759; top-25, 8433e8f |
| throughput | 98 Mpixel/s or more | 109.24 Mpixel/s (bench figure `mpixels_per_s`) | bench workload, b511d83 and 011a026 |
| latency, read to label | at most 12 cycles | 9 to 11 cycles by pixel position, checked on every label | bench, b511d83 |
| MBIST run | within 50,000 core cycles | 7,073 cycles through the TAP; passes on the lane's final netlist and on the top's final netlist with the lanes as RTL (gate-level bench) | lane-5, lane-6; top-24 and top-26 sign-off |
| cells, lane | about 17,000 planned | 27,226 synthesized, 37,268 as placed at the end (5,673 flops) | lane-5 |
| cells, top | about 10,000 planned | 17,246 synthesized; 28,615 as placed at the end (lanes and SRAMs as instances; top-24: 28,732) | top-26 |
| lane utilization | 52% | 52.6% at global placement | lane-5 |
| lane shape | about 2.5:1 | 2116.8 x 846.72 um (2.50:1) | lane-2 |
| channels between lanes | at most 25 um | 15.1 um | top-10, top-18, top-19; top-24 and top-26 (`scripts/check_floorplan.tcl` on the final database) |
| global-route overflow, top | none | 0 after the clock tree (was 14,646 in top-12); top-22: 0, 4.44 m of wire; top-26: 0, 4.08 m of wire at sign-off | top-18, top-19, top-22, top-26 |
| scan | 32 chains within 2%, hops at most 200 um | lane: 708 to 710 flops, longest hop 166.1 um on the final database (174.3 um at global placement); top: 788 to 804 flops (1.99%), longest hop 180.2 um on the final database (`make check-floorplan-final`; at global placement, before the top stitches its chains again: 793 to 804, 181.7 um; top-24: 791 to 804, 1.62%, 199.3 um; the signed-off runs top-20 and top-23 hopped up to 2,750 um); shift simulation passes through all 32 chains on the final netlists of both levels (top: 904 cycles) | lane-5, and lane-8's database; top-26, 9762417; top-24, ca69759 |
| static IR drop | lane 0.3%, top 1.3% | lane passes at sign-off; top 0.75% on VSS, 0.59% on VDD (8.96 and 7.13 mV), fed at the six TopMetal2 taps per rail (top-24: 0.71%, 0.62%) | lane-5; top-26 sign-off |
| hold buffers | under 10% of cell area | lane 1.50% (618 delay cells); top 6.19% (1,959 cells; top-24: 6.14%) | lane-5, top-26, `scripts/check_targets.tcl` |
| DRC, LVS, antennas | clean | lane clean; top: the kit's deck clean (5,662 s), LVS 11 of 11, no net over the antenna ratio at sign-off; the stricter antenna deck (`tests/antenna_strict`, the lanes' edge and the SRAMs' own gates counted) marks 10 gates between 200 and 220 and none above 220 (top-24: 6) | lane-5; top-26 |
| mutants, coverage | bars of the sign-off command | pass at both levels: lane 28/30 and 20/20, top 29/30 and 20/20, with the SRAM pin checks and the threshold blocks of the bench (before them: lane 27/30 and 17/20, top 26/30 and 19/20); lane 100% of lines and branches, top 99.7% of lines and 98.8% of branches; of the three survivors, top 4 and lane 8 are proved to change no output at the ports (`tests/mutant_proof`), and lane 3 is proved in part: k-induction (4 s) shows that the two sequencers' outputs are equal and that no window holding a valid pixel reads a word that only one copy wrote, while the step from such words to equal errors is argued in the miter, not proved (earlier data-path miters were undecided after hours) | `runs/mutants.rst`: bench of commit dafed22, RTL 011a026; proofs of commit 3344956, lane 3's of commit 375b504; the same figures with the interrupted-block sequences of commit c8c2e78 (`--only` run, gate level on the lane only) |

## Building and testing

The project needs the machine's `signoff` command (the sign-off; only its `SIGNOFF PASS` counts),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

    make test          # the landing checks that CI runs (.ci/run)
    make lane          # occ_lane to GDS, under build/occ_lane
    make lane-abstract # its LEF and one Liberty view per corner
    make top           # occ_top to GDS, with the lane's views, then its final ECO (variant eco) and final mend (eco2)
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
command's threads). `.ci/run` took 16 min 33 s so in a clean clone of commit 0dce7ae with an
empty HOME (15 cores, nothing else running; 19 min 33 s at commit f051995 beside the top's flow at 7 threads), against 40 to 49 minutes with the
parts one after another; its longest parts were the top's mutant proof (864 s) and the lane's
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

Closed: full-size RTL of both levels, frozen at commit 011a026; the testbench's twelve runs on RTL
and on the synthesized and final netlists of both levels; coverage and mutants at both levels;
`occ_lane` signed off (SIGNOFF PASS, runs lane-5 to lane-8; lane-8 built by `make signoff` from a
clean checkout of commit b08f226, and signed off again with the testbench of commit a6fc0a6);
`occ_top` signed off (SIGNOFF PASS, run top-26, built by the committed flow from a clean checkout
of commit bbe270e, resumed at f7457fe, f4c4f86 and 9762417: the scan order within 200 um and 2%,
the final ECO and the final mend; earlier run top-24 of commit ca69759, which the committed flow
does not rebuild, and runs top-20 and top-23 with the old order); on run top-26 the scan shift
simulation, the four-state check, the floorplan and scan check on the final database, the targets
check and the stricter antenna deck pass, and so does flat timing across the hierarchy in all 8
mode and corner runs; the top's hand-off views (`make top-views`: LEF and a Liberty view per
corner, one corner a session) written from run top-26's database by `make signoff`, and the test
description of both levels (`doc/test_description.rst`, `doc/test_description_top.rst`, from
`make test-description` on run top-26's netlists and the lane of attempt 4, which repeats run
lane-8).

Open, with figures in `runs/` and rows in `signoff/pending` (the project's own checks, which the
sign-off command does not make):
- the cell Liberty's revision: the flow, the sign-off command and flat timing read the ORFS
  platform's copy (revision 0.1.3); the kit's own copy is a later revision (0.1.4), on which flat
  timing of run top-24 (`FLAT_CELL_LIB`, commit cacb6e3's script) reads -0.126 ns setup at slow in
  func and mbist (`u_combiner.input_error` to `min_lane`) and -0.026 ns hold at fast in shift and
  capture (`u_reg_core.resend_request` into the first stage of `u_reg_file.u_resend_sync`),
  against +0.055 ns and +0.024 ns on 0.1.3. Neither the flow nor the sign-off command has been run
  on the later revision;
- `make signoff` has not run end to end in one go: attempt 4 was resumed across sessions in one
  clone, and its top's sign-off and scripts were run by hand as the target lists them;
- of the three mutant survivors, lane 3 is proved only in part: its control part by k-induction,
  and the last step (an unmarked word is equal in both copies, so are the errors) argued in
  `tests/mutant_proof/lane_miter.sv`; a miter that carries both data paths was stopped after
  30 minutes in its induction step (`runs/mutants.rst`).
