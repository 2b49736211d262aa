==========================
Block width and cell count
==========================

The block width W is the design's sizing parameter. Only 16 and 32 keep every block inside one
64x32 tile, so we counted the lane at both, with Yosys (``synth -flatten``, ``abc -D 8695`` on the
slow library, SRAMs and the clock-gate cell as black boxes) on the RTL of commit 617c7ae.

.. list-table::
   :header-rows: 1

   * - W
     - cells
     - flops
     - cell area (um2)
   * - 16
     - 12,130
     - 3,586
     - 279,927
   * - 32
     - 17,586
     - 5,673
     - 433,098

W = 32 comes nearer the planned 17,000 cells a lane and 78,000 in all, so the design is built at
W = 32. These counts hold no tie cells and no buffers. As placed, the lane has 35,354 cells
(run lane-3): every flop without a reset of its own needs a tie cell for its reset pin (5,673 flops,
most of them line registers), the fanout limit of 8 adds buffer trees, and scan adds lockup
latches. The corrected planned size is therefore about 35,000 cells a lane as placed, and about
160,000 for the whole block; the function is unchanged.
