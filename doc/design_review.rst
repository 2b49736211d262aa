=============
Design review
=============

Before design work the architecture was checked by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each row is a
fault shown with its failing case. The fixes are part of the specification and the
interface description, and the last column names the testbench run or flow check
that covers each one. DR-16 to DR-19 came from a second reading after the first
fixes, and DR-20 from the first placement of the top. A later change to the architecture gets the same review.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 32 22

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The bottom window row streamed through the line registers one pixel a
       cycle, so a 32-pixel row took 34 to 36 cycles and a block about 603
       (97.6 Mpixel/s at W = 32, 97.2 at W = 16), below the 98 required.
     - The next row's first word is read early in an idle slot and the first three
       window columns load in one cycle, so a row costs exactly W cycles. Block
       time 16W + 2K + 3, 539 cycles at W = 32.
     - workload (``mpixels_per_s`` at least 98)
   * - DR-2
     - serious
     - Running at full rate, the fetch engine finished block k+1's windows about
       100 cycles before block k ended and its next words overwrote them. Holding
       whole beats instead deadlocked on a beat that mixed two blocks, and a
       window-at-a-time order gave about 17 Mpixel/s.
     - A write index and full flag per SRAM, cleared at the swap. A word for a full
       half, or a second word for one SRAM, waits while the rest of its beat is
       written. The half bit travels with each word. The normal order is stated in
       the interface.
     - ahead, cases (beats spanning two blocks, repeated destinations)
   * - DR-3
     - serious
     - The next block started about 3 cycles after the last read, while the last
       pixels were still in the combiner, so they were labelled with the next
       block's thresholds and candidates wherever these changed.
     - A block-first marker travels with the errors. Thresholds and the candidate
       entry go into a pending set at start and become the working set when the
       marker reaches the combiner input.
     - thresholds, lists
   * - DR-4
     - serious
     - After a gap in the loads the scoring clock gate closed with the last pixels
       still in the lane pipeline, so the last label repeated or left late.
     - The gate stays open for a drain count equal to the lane's depth, and
       ``err_valid`` is low whenever it is closed.
     - gaps, and an assertion on ``err_valid`` in the lane
   * - DR-5
     - serious
     - The next field's list had 300 of 510 entries when its first block was
       loaded, the lists swapped, and tiles 300 to 509 used stale vectors for the
       whole field. A list two fields ahead could overwrite the next one.
     - Field start in the load tag, four states per list SRAM, ``cand_ready`` low
       while no SRAM can take entries, and a field's first block waits for its
       complete list.
     - lists (late, early, short and long lists)
   * - DR-6
     - serious
     - A core reset alone at block 1,000 with traffic running made the top count
       that block as block 0 and swap lists at the wrong block, and the core's
       register copies went to defaults while the host read back its own values.
     - After a core reset, loads are discarded until a field start and entries
       until ``cand_first``, and the core asks for the held thresholds again. A
       host reset alone sends the defaults once.
     - core_reset, host_reset
   * - DR-7
     - serious
     - A TAP reset during March C- dropped ``BIST_EN`` while the memory enable was
       high, which the macro forbids, and froze the controllers, so the next run
       resumed from the frozen address.
     - Enable and start are synchronized into ``core_clk`` and the core sequences
       memory enables, ``BIST_EN`` and the clock gates. A TAP reset returns the
       controllers to idle, every start begins at address 0, and MBIST is held
       off in ``shift`` and ``capture``.
     - tap_reset (reset in mid-run, then a full passing run), mbist
   * - DR-8
     - serious
     - Chains through lanes 0 to 2 returning through the east column need at least
       80 scan cells in the 785 um beside lane 3, where there are only 42
       error-register bits.
     - Each lane's ``scan_out`` is on its west edge, so both legs run in the west
       column along the staging registers.
     - floorplan check in CI (chains against scan cells per 200 um slice), hop and
       length measurement after stitching
   * - DR-9
     - serious
     - At W = 40 the block at x = 40 to 79 is scored with tile 0's candidates,
       though pixels 64 to 79 lie in tile 1. W = 20 and 24 fail the same way.
     - Every W from 16 to 40 builds and works, with a block taking the tile of its
       top-left pixel, and the delivered design uses W = 32.
     - the rule in the specification; the lane alone was simulated at W = 16, 17, 18,
       33 and 40 during design, but no committed run covers a width other than 32 yet
   * - DR-10
     - minor
     - One word completes three pixels, which leave 9, 10 and 11 cycles after the
       read, so no single latency held for all pixels.
     - The latency is stated per pixel position.
     - per-pixel latency check in every run, workload
   * - DR-11
     - minor
     - Thresholds changed one at a time and host data could change while the core
       sampled it, so a block could see a mixed or torn set.
     - The host side holds the data until the core acknowledges, the core keeps
       shadow copies, and one COMMIT sends all three.
     - thresholds
   * - DR-12
     - minor
     - A synchronized ``trst_n`` release kept the TAP in Test-Logic-Reset for two
       more ``tck`` edges, against IEEE 1149.1.
     - ``trst_n`` is released asynchronously, timed against ``tck``.
     - tap_reset (IDCODE read in the first cycles after the release)
   * - DR-13
     - minor
     - The IR split did not follow where the drop occurs. All north-south current
       flows in TopMetal1, over the lanes in their own straps, and the stock strap
       width gives the top about 2.3%.
     - Lane 0.3%, top 1.3%, with each rail's TopMetal1 and TopMetal2 straps
       covering at least 8%.
     - signoff IR drop at both levels, with the top fed only at its six taps per
       rail
   * - DR-14
     - minor
     - MBIST reads were timed from ``BIST_CLK``, but the macros' Liberty times
       ``DOUT`` only from ``A_CLK`` and ``B_CLK``, which left the BIST read path
       untimed.
     - Each port's ``CLK`` and ``BIST_CLK`` share one gated net, and read data is
       registered at the pins in MBIST too.
     - signoff timing, ``mbist`` mode at both corners
   * - DR-15
     - minor
     - The area estimate left out a tie cell for each flop without a reset and
       counted cells before placement, where the specification counts them as
       placed.
     - Cells are counted as placed, the larger outline is carried into the die and
       power estimates, and the outline is fixed from the first placement.
     - cell counts at first synthesis and first placement, in ``runs/``
   * - DR-16
     - serious
     - After a core reset alone during the transfer of the next field's list, the
       rest of that list was dropped and every later field was labelled with the
       following field's list, because neither stream carried a field identity.
     - A two-bit field number in the spare bits of the field-start load words
       (data bits 31:30) and of the first list entry (bits 31 and 15). A field's
       first block starts only with a list of the same number. A newer list drops
       the loaded field, and an older list is dropped.
     - core_reset
   * - DR-17
     - serious
     - A core reset after beat 0 of a field's first block resumed at beat 1, which
       also carried field start, so the n-1 and n windows were one word short and
       either misaligned or hung the load port.
     - Field start is set only on the first beat of a field, and after a reset
       loading resumes only at such a beat.
     - core_reset
   * - DR-18
     - minor
     - Pulsing ``core_clk`` and ``host_clk`` together in capture relied on two
       unbalanced clock inputs arriving within the 50 ps hold uncertainty on
       host-to-core paths.
     - The test procedure pulses one of the two clocks in each capture cycle, as
       the interface and the chain description state. Both run in shift, where
       lockup latches cover the skew.
     - scan shift simulation and chain description (written; capture is not simulated yet)
   * - DR-19
     - serious
     - With the load pins at mid-height of the west edge, the column beside lane 3
       had fewer staging flops than the 48 chain legs passing it need for the
       200 um hop limit.
     - The load pins and input stage sit at the south end of the west edge, so the
       staged words for lanes 0 to 2 pass lane 3. The scan cells are recounted
       per 200 um slice before the pins are fixed.
     - floorplan check at top placement (run top-1 fails it, see DR-20)
   * - DR-20
     - serious
     - With both legs of every chain in the west column, no chain passes the
       732 scan cells of the north band or the 253 of the east column, so the
       first top placement stitched them with hops of up to 5,450 um.
     - Open. Chains through ``u_lane0`` now return along the north band and down
       the east column to ``scan_out`` pins under it, and chains through
       ``u_lane1`` loop along the north band, so every scan cell is on a chain and
       the 32 lengths are within 1.9%, but hops reach 2,927 um (run top-16). A
       stitching that inserts each cell where it adds the least wire brings the
       longest hop to 358 um, at a length spread of 14%, so it was not taken. The
       placement itself stops both targets at once: the 64 scan ports on the
       south edge have only 46 scan cells within 200 um, the west column's cells
       end at x = 285 um and the north band's begin at x = 482 um, and the north
       band and east column hold 998 scan cells that are reached only through
       that corner. The fix is in the placement: scan cells spread along the
       south band and across the north-west corner. Lining up 52 registers
       under the south-west scan ports and across that corner, with a
       stitching that gives each cell to the leg where it adds least wire, still
       left hops of 572 um at a spread of 12%, since the 16 chains that reach
       the north band and east column cannot take its 1,004 cells within 2% of
       the others. Run top-19 stitches with 2,751 um and 1.71%.
     - floorplan check at top placement
