=====================================================
top-2 to top-10: routing congestion and placed timing
=====================================================

Run top-1's global route overflowed heavily. We binned the congestion report of a short probe
route and looked at the placement picture. Of 26,000 overflowing edges, 17,000 lay over the
lanes, where the top has no horizontal track at all (the lanes block Metal1 to Metal5, and
TopMetal1 runs north and south only). The nets there were the scan hops, the combiner, which had
drifted into the north band, all 640 staging bits running north because the per-lane select
logic sat at the south end, and the TAP, placed in the east column with its pins in the south
west. Another 3,650 was vertical overflow in the west column between y = 500 and 2,000 um.

Fixes, each justified by that picture (commit c08e130):

- each lane's staging registers and the logic that serves only them are fenced in a 90 um strip
  beside the lane's west edge, so only the 312 beat bits run north;
- the combiner is fenced at mid-height in the east column, beside the label pins, and each
  lane's error input registers are lined up along its east edge after placement;
- the fences are taken off after global placement, since detailed placement failed its region
  check on 19 cells otherwise;
- one tie cell serves up to eight nearby loads (2,090 of 18,932 cells were ties), saving about
  1,550 cells;
- the west column grew from 226.56 to 302.16 um after the probe showed it short of vertical
  tracks; the east column was tried at 121 um, overflowed, and stays at 151.2 um;
- the top's global-route adjustment on Metal2 is 0.45 instead of the lane's 0.65, since its cells
  are sparse (a short probe went from 11,719 to 1,719 overflow);
- the lanes' TopMetal1 supply straps are joined from the south edge of the die to the north edge
  by the top's own straps, 34 a rail.

.. list-table::
   :header-rows: 1

   * - run
     - cells at global placement / after buffering
     - utilization
     - slow WNS / TNS (ns)
     - fast hold (ns)
     - overflow
   * - top-1
     - 18,932
     - 17.7%
     - \-
     - \-
     - 25,951 (5 iterations)
   * - top-4
     - 17,757 / 21,671
     - 15.9%
     - -13.04, -2.32 / -383 after repair
     - 0.00
     - 31,070 (3 iterations)
   * - top-7
     - 17,524 / 21,327
     - 14.8%
     - -14.31, -6.11 after repair
     - 0.00
     - 236 (full route, 50 iterations)
   * - top-9
     - 17,318 / 20,960
     - 14.6%
     - -10.31, -1.15 / -162 after repair
     - 0.00
     - 55,045 (3 iterations)
   * - top-10
     - 17,300 / 21,125
     - 14.6%
     - -14.54 / -3,488 before repair
     - -0.22
     - arrangement of top-7

"After repair" is the flow's optional timing repair at placement. Only top-7 had a full global
route; the other overflow figures come from three-iteration probes and only compare runs.

The worst path in every run was the MBIST flush, one net from the south band through about 13
gates to the fill tracking beside every lane, about 3,000 um long; timing repair strung 32 small
buffers on it. Packing the input stage and fill tracking at the south end (top-9) timed best and
routed worst; leaving them free (top-7) routed best and timed worst. Commit b511d83 gives every
region its own registered copy of the flush, which takes that net out of the clock period.

Scan (top-10): every one of the 2,423 top scan cells is on a chain, the lengths are 734 to 747
(1.7%), and every 200 um slice of the west column has a cell for each chain that passes it, but
hops reach 2,762 um (DR-20). The TRST* release to the falling-edge TAP registers is checked one
tck period late, because those registers load their reset values again while the TAP is in
Test-Logic-Reset; the testbench reads IDCODE in the first cycles after trst_n rises.
