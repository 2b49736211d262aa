=========================================================
lane-9: the lane signed off with scan_en timed in capture
=========================================================

Until commit 16eddd3 every sign-off mode held ``scan_en`` by case analysis, so no mode timed the
tree from the port to the scan-enable pins of the lane's 5,673 scan flops. The capture mode now
holds only ``test_mode`` (``constraints/occ_lane/capture.sdc``), and its 2 ns input budget, the
one that the top's staging flops leave the lane, is timed at every corner. The lane's RTL, flow
and flow SDC did not change, so the database is the one that the committed flow builds.

Build
-----

This machine started with no build. ``make lane lane-abstract`` at commit 9d9c4b9 took 33 min
22 s at 8 threads, beside nothing else. Commit 16eddd3 then narrowed the synthesis stage's inputs
to the flow SDC and the file it sources; the stage's stamp was written again by hand with the hash
of those two files, which the build had read unchanged, so that the change to ``capture.sdc`` does
not start the lane again. Every file whose SHA-1 run lane-8 recorded (``runs/make-signoff.rst``) came out the
same: ``1_2_yosys.v``, ``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb``, ``6_final.def``,
``6_final.v``, ``occ_lane.lef`` and the three Liberty views. The lane therefore repeats run lane-8
byte for byte.

Sign-off
--------

``signoff run signoff/occ_lane.toml -j 6`` at commit 03950aa (RTL of commit 1511c45, whose
changes are all at the top; the bench of commit c7e594c, which the lane's bench check runs with
the lane in place), beside the top's flow: **SIGNOFF PASS, 29 checks passed** in 36 min 52 s
(DRC 2,208 s, mutants 809 s). Excerpt: ``runs/excerpts/occ_lane_9_signoff.txt``.

The record check compared 17 figures with ``runs/signoff.csv`` after one of them was renewed:
timed endpoints rose from 49,512 to 55,185 with the scan-enable pins (``--only
constrained,exceptions,sdc,slack,record --record``, commit 4af7317). Setup and hold are as on run
lane-8, since no capture path from ``scan_en`` is the worst of its mode.

.. list-table::
   :header-rows: 1

   * - figure
     - lane-8
     - lane-9
   * - setup, worst of all modes (slow)
     - +0.055177 ns
     - +0.055177 ns
   * - hold, worst of all modes (fast)
     - +0.063644 ns
     - +0.063644 ns
   * - timed endpoints
     - 49,512
     - 55,185
   * - capture, from ``scan_en``, setup (slow, fast)
     - not timed
     - +32.44 ns, +35.82 ns
   * - capture, from ``scan_en``, hold (slow, fast)
     - not timed
     - +1.26 ns, +0.35 ns

The ``scan_en`` figures (``runs/excerpts/occ_lane_9_scan_en.txt``) are from ``report_checks
-from [get_ports scan_en]`` in OpenROAD on the sign-off command's final database and extraction
with ``constraints/occ_lane/capture.sdc``, a reading for this record and no check. At the slow corner the tree is an input buffer and seven
levels of ``buf_1`` fanout buffers, 4.5 ns from the port to the farthest ``SCE`` pin.

The project's own scripts for the lane pass on this database: the scan shift simulation
(``tests/scan_shift/run.sh occ_lane``, 8 chains, 810 cycles), the floorplan check on the final
database (chains 708 to 710 flops, 0.28% apart, longest hop 166.1 um) and the targets check (618
hold buffers, 1.50% of cell area).

Not run here: the lane's bench, gatesim, coverage and mutants with the bench of commit 544298d,
which adds four core-reset tries at the top (CI's test command runs the bench, coverage and
mutants at both levels on RTL).
