=========================
Malad-OCC specification
=========================

Malad-OCC labels every pixel of a 1080i field as visible, covered, uncovered or
unmatched. A phase correlator supplies four candidate vectors for each 64x32 tile.
For each pixel of field n we take each candidate's 3x3 sum of absolute differences
along its vector for three field pairs, and the lowest error of each pair, compared
with a programmable threshold, decides the label. The block runs at 115 MHz in IHP
SG13G2. It is built as two levels: ``occ_lane``, hardened once and placed four
times, and ``occ_top``, which holds the lanes, the load distributor, the candidate
store, the combiner and classifier, the register port, the TAP and one MBIST
controller. Ports, registers, formats and the exact cycle timing are given in the
interface description.

Function
========

The three pairs are pair 0 (n-1, n), pair 1 (n, n+1) and pair 2 (n+1, n+2). For
each pair the combiner takes the lowest error over the lanes whose candidate is
valid, and the lowest lane index among equal errors wins. A pair is good when some
candidate is valid and its lowest error is at most the pair's threshold. A pixel
is visible when pairs 0 and 1 are good, covered when pair 0 is good and pair 1 is
not, and uncovered when pair 0 fails but pairs 1 and 2 are good. Anything else is
unmatched. The label carries the winning vector of pair 1 for visible and
uncovered pixels, that of pair 0 for covered ones, and zero for unmatched ones.
The exact rule and the label format are in the interface description.

For example, a pixel on the background that the foreground is about to hide
matches between n-1 and n but finds no match between n and n+1, so it is labelled
covered and carries the vector that matched it in pair 0.

Data flow
=========

A block is W x 16 pixels. W is the design's sizing parameter (``BLOCK_W`` in
``occ_pkg``) and is 32 in the delivered design. Every W from 16 to 40 builds and
works, but only 16 and 32 keep each block inside one 64x32 tile. At other widths a
block takes the tile of its top-left pixel, so part of it is scored with the
neighbouring tile's candidates.

The fetch engine sends, for every block and every lane, one window per field role
(n-1, n, n+1, n+2). A window is (W+2) x 18 pixels, already shifted along that
lane's vector, so the lane never needs the vector itself. Pixels are 10 bits and a
32-bit word holds three of them, so a window row is K = ceil((W+2)/3) words (12 at
W = 32) and a window is 18K words (216). Two windows fit in one 512-word SRAM,
which is why W stops at 40 (2 x 18 x 14 = 504 words).

1. The load distributor in the top takes one 256-bit beat of eight tagged words
   per cycle and writes each word into the fill half of its (lane, field) SRAM.
   It keeps a write index and a full flag per SRAM. A word for a full half, or a
   second word for one SRAM in the same beat, waits while the rest of the beat is
   written, and ``load_ready`` stays low until the beat is done.
2. A block starts when all sixteen fill halves are full, at least BLOCK_PERIOD
   cycles have passed since the previous start, and, for the first block of a
   field, that field's candidate list is complete. The top starts all four lanes
   in the same cycle and the halves swap.
3. Each lane reads its four windows through the SRAMs' second port. For each field
   it keeps the three rows of the 3x3 window in line registers of W+2 pixels and
   streams the bottom row from the SRAM. The first word of the next row is read
   early in an idle read slot and the window's first three columns load in one
   cycle, so every output row costs exactly W cycles. The line registers scale
   with W and are most of the lane's cells.
4. The lane forms the three 14-bit pair errors and registers them at its east edge
   with a valid bit and a block-first marker.
5. The combiner takes the four lanes' errors for the same pixel in the same cycle,
   picks the lowest per pair, compares with the thresholds and forms the 16-bit
   label (class, and the winner's x and y from the candidate list). Thresholds and
   the candidate entry are loaded into a pending set at block start and become the
   working set when the block-first marker reaches the combiner input, so the
   previous block's last pixels keep their own set.

The candidate list holds one 64-bit entry per tile, 30 x 17 = 510 entries for a
field, in one 512x64 SRAM. One list SRAM is read for the current field while the
other fills from the north stream for the next, and they swap at the next field's
first block. The first block of a field waits until its list is complete and
carries the same field number (a two-bit count that both streams carry). Blocks
are taken in raster order, 1920/W per row and 34 block rows per 540-line field.
The last block row has 12 real lines. All 16 rows are labelled, and the receiver
drops the four padding rows.

Block time and throughput
=========================

A block costs 16W cycles for its rows, 2K cycles to read window rows 0 and 1
before the first output row, and 3 cycles between the last read and the next
start:

    BLOCK_PERIOD = 16W + 2K + 3

Each lane scores one pixel per cycle while a block is running, so the block
delivers 16W pixels per BLOCK_PERIOD cycles. The load port must bring 4 x 4 x 18K
words in the same time, at eight words a beat.

.. list-table::
   :header-rows: 1

   * - W
     - K
     - Words per window
     - BLOCK_PERIOD (cycles)
     - Mpixel/s at 115 MHz
     - Load port busy
   * - 16
     - 6
     - 108
     - 271
     - 108.6
     - 80%
   * - 32
     - 12
     - 216
     - 539
     - 109.2
     - 80%
   * - 40
     - 14
     - 252
     - 671
     - 109.7
     - 75%

At W = 32 a lane scores 109 Mpixel/s against the 98 Mpixel/s required (601 cycles
per 512 pixels) and the 62 Mpixel/s of 1080i60 (1920 x 540 x 60). A field of 2,040
blocks takes 1,099,560 cycles, or 9.6 ms of the 16.7 ms field period, so the block
idles for the rest. The sustained-workload run measures the figure as
``mpixels_per_s``.

The load port reaches this rate only in the normal order, with at most one word
for each SRAM in a beat (fields n-1 and n of all four lanes in even beats, n+1 and
n+2 in odd beats). A fetch engine that sends a window's words together puts eight
words for one SRAM in a beat, which takes eight cycles to write, and gets about
17 Mpixel/s.

Latency
=======

The interpolator aligns the labels by a fixed delay, which we state per pixel
position. One read word completes up to three pixels. The table follows the first
of them from the read in cycle c. A register named in a row is loaded at the end of
that cycle and drives its output in the next.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Where
     - Step
   * - c
     - lane
     - read address and enable at the SRAM
   * - c+1
     - lane
     - read data into the register at the SRAM's pins
   * - c+2
     - lane
     - window columns updated
   * - c+3
     - lane
     - absolute differences
   * - c+4
     - lane
     - first adder level
   * - c+5
     - lane
     - three pair errors into the east-edge register
   * - c+6
     - top
     - combiner input register, one per lane
   * - c+7
     - top
     - lowest error of four, per pair, with its lane
   * - c+8
     - top
     - threshold compare and class
   * - c+9
     - top
     - label register at the east edge

Word 0 of a window row completes pixel 0, and word k (k >= 1) completes pixels
3k-2, 3k-1 and 3k. The second and third of these enter the window one and two
cycles later than the first.

.. list-table::
   :header-rows: 1

   * - Pixel x in the row
     - Completed by word
     - Label register loaded
   * - 0
     - 0
     - c+9
   * - x = 3k-2
     - k
     - c+9
   * - x = 3k-1
     - k
     - c+10
   * - x = 3k
     - k
     - c+11

The worst case is 11 cycles against the 12 allowed. Seen from the block start, the
label of pixel i of a block (i = yW + x) is at the port 2K + 11 + i cycles after
the start pulse (35 + i at W = 32), so the labels of a block come out in 16W
consecutive cycles. The lane's read and scoring clock gate stays open for a drain
count after the last read, so the last pixels leave on time even when no block
follows, and ``err_valid`` is low whenever the gate is closed.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``core_clk``
     - 8.695 ns (115 MHz)
     - lanes, distributor, candidate store, combiner, MBIST
   * - ``host_clk``
     - 40 ns (25 MHz)
     - register port and register file
   * - ``tck``
     - 100 ns (10 MHz)
     - TAP

Each clock may run at its rated period or slower, at any phase and drift against
the others, with ``core_clk`` no slower than ``host_clk``. Each domain has its own
active-low reset, asserted asynchronously. ``core_rst_n`` and ``host_rst_n`` are
released through reset synchronizers (``occ_reset_sync``), bypassed by
``test_mode``. ``trst_n`` is released asynchronously at the TAP, with its release
timed against ``tck``, because IEEE 1149.1 has the TAP follow TMS from the first
rising edge after TRST* rises.

Thresholds cross from ``host_clk`` to ``core_clk`` as held data with a four-phase
handshake, and the three thresholds travel as one set committed by one write.
Status crosses back the same way. A core reset alone makes the core ask for the
held set again, and a host reset alone sends the defaults once. After a core
reset the top discards loads until a field start and candidate entries until
``cand_first``, so it never labels a field from its middle.

The TAP's MBIST enable and start cross into ``core_clk`` through two-flop
synchronizers (``occ_mbist_link``), and the core sequences every change. On entry
the functional SRAM enables go low, then ``BIST_EN`` rises, then the BIST clock
gates open, and exit runs in reverse. Done and fail cross back through
synchronizers, and the failing-address log is held stable after done and read in
``tck`` under that qualifier, as the MBIST SDC constraints template describes
(sections 3 and 5).

Sign-off closes four modes at the slow and the fast corner, with 0.26 ns setup and
0.05 ns hold uncertainty and 5% OCV in each.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``host_clk``
     - ``tck``
     - Held
   * - ``func``
     - 8.695 ns
     - 40 ns
     - 100 ns
     - ``test_mode`` = 0, ``scan_en`` = 0, MBIST off
   * - ``shift``
     - 40 ns
     - 40 ns
     - 100 ns
     - ``test_mode`` = 1, ``scan_en`` = 1, MBIST off
   * - ``capture``
     - 40 ns
     - 40 ns
     - 100 ns
     - ``test_mode`` = 1, MBIST off. ``scan_en`` is left free, so that its tree is
       timed from the port against its input budget.
   * - ``mbist``
     - 8.695 ns
     - 40 ns
     - 100 ns
     - ``test_mode`` = 0, ``scan_en`` = 0, MBIST enabled by the TAP

In ``shift`` the tester runs ``core_clk`` and ``host_clk`` together at 25 MHz, and
lockup latches give the crossings between the two trees half a cycle. In
``capture`` it pulses only one of the two clocks in each capture cycle, because the
two clock inputs are not balanced against each other outside the block and a
common pulse would rely on them arriving within the 50 ps hold uncertainty.

Each lane gates its read and scoring clock between blocks and its write clock
while no write is pending. Every gate is an integrated clock gate
(``occ_clock_gate``) whose test enable is driven by ``test_mode``. The MBIST
controllers' clocks run only during MBIST.

SRAMs and MBIST
===============

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
   * - window buffers, one per field
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4 per lane, 16
     - 685.49 x 219.77
   * - current and next candidate list
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2 in the top
     - 784.48 x 191.34

Port A of each window SRAM writes and port B reads, and ``A_DLY`` and ``B_DLY``
are tied to 1. At the slow corner read data arrives 6.6 to 6.8 ns after the SRAM
clock, and address and data must be held about 1.0 ns after it. We clock every
SRAM from an early branch of its clock tree, about 0.5 ns ahead of the registers
at the slow corner, and capture read data in a register at the pins with no logic
in front of it, in MBIST as well. The MBIST compare happens a cycle later. Each
port's ``CLK`` and ``BIST_CLK`` pins share one gated clock net, because the Liberty
views time read data only from ``A_CLK`` and ``B_CLK``.

There are five MBIST controllers (``occ_mbist``): one per lane, which tests the
lane's four SRAMs in parallel, and one in the top for the two list SRAMs. Each runs
March C- through the macros' BIST ports, one operation per cycle, with all-zero and
all-one words:

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

That is 10 operations per word, 5,120 cycles at 512 words, and about 5,200 cycles
with entry and exit. Each controller records pass or fail and the first failing
address with its macro. The TAP starts all five at once. Selecting the control
register, setting enable and then start, and reading the 65-bit status take about
115 ``tck`` cycles, or about 1,300 ``core_clk`` cycles, so a full run with its TAP
accesses needs about 6,500 cycles against the 50,000 allowed (estimate until the
gate-level run).

Scan
====

There are 32 chains, eight through each lane. Chain i enters at ``scan_in[i]`` on
the south edge, passes up through top flops in the west column and enters lane i/8
at its ``scan_in[i mod 8]`` on the lane's west edge. It runs east and back inside
the lane, leaves at ``scan_out[i mod 8]``, also on the west edge, and returns
through more top flops to ``scan_out[i]``. The lane stitches its own eight chains,
balanced within the lane, and the top stitches the 32 top segments around them.
The way back takes one of three routes:

* chains 0 to 13 continue up the west column, run east along the north band under
  the list SRAMs and come down the east column,
* chains 14 to 18 go up the west column to beside ``u_lane0``, and chains 24 to 29
  to beside ``u_lane2``, and turn back down it,
* chains 19 to 23, 30 and 31 return straight down the west column.

``scan_out[0]`` to ``scan_out[13]`` sit close together on the south edge under the
east column. All of ``scan_in`` and ``scan_out[14]`` to ``scan_out[31]`` sit on the
south edge under the west column, with ``scan_en`` and ``test_mode`` just east of
them. The chain ordering may trade the places of two scan inputs, or of two scan
outputs under the same column, so that every leg ends within a hop of its own
port.

Each chain holds its lane chain and about a 32nd of the top's scan flops, and all
32 are within 2% of one another in length. The north band and the east column hold
more scan cells than the eight chains of ``u_lane0`` can take within that limit,
so six chains of ``u_lane1`` return that way too, and the turning chains take up
the cells of the west column above their own lanes.

Chains are ordered by placement with no hop over 200 um. A leg passing a lane
therefore needs a scan cell in every 200 um slice, about four per lane height, and
every slice of a column or band must hold a scan cell for each leg that passes it.
The west column carries all 32 ways in and every way back for at least part of its
length, and its staging registers line the west edge of every lane. The north band and the
east column carry the ways back of chains 0 to 13. Where a slice holds fewer cells
than the legs that pass it plus a margin, the ordering moves the nearest registers
into it, by at most 250 um (1.5 mm for the register file's registers on the 40 ns
``host_clk``). Synchronizers, the read registers at the list SRAM pins and the combiner's
registers are not moved. The order is taken on the legalized places at a hop
limit of 190 um or less, to leave room for later repair moves. The floorplan check
counts, for each 200 um slice of the west column, the chain legs that pass against
the scan cells there.

A lockup latch ends every segment whose next flop is on another clock tree: each
lane's chain outputs, each top segment that feeds a lane, and every change between
``core_clk`` and ``host_clk`` flops in the top. The TAP and its registers are not
scanned.

Floorplan
=========

The die is a rectangle with the lanes stacked north to south, ``u_lane0`` at the
north. The top's logic sits in four regions:

* a west column with the load input stage and the load spine, which has a staging
  register beside each lane,
* an east column with the error registers beside each lane, the combiner and
  classifier at mid-height, and the label output,
* a north band with the two list SRAMs, pins facing south, the candidate input and
  the register file,
* a south band with the TAP, the MBIST result collection and the scan and test
  ports.

The load pins and the input stage sit at the south end of the west edge, beside
lane 3. The staged words for lanes 0 to 2 pass the input stage, so the column
beside lane 3 holds flops for the chain legs that pass that lane. Channels between
lanes carry only a few test and control nets and are at most 25 um wide.

Inside a lane the four SRAMs form two strips. Fields n-1 and n lie along the north
edge in R0 with pins facing south, and fields n+2 and n+1 along the south edge in
MX with pins facing north, so each pair of fields that is compared sits side by
side or one above the other. The strips start about 60 um in from the west edge.
The logic band between the strips holds the read registers and line registers
under their SRAMs, and the region east of the strips holds the window, difference
and adder logic, the lane's MBIST controller and the east-edge registers. The
strips block Metal1 to Metal4, so every lane pin is on the west or east edge:
``wr_*``, ``scan_*``, ``scan_en``, ``test_mode``, ``core_clk`` and ``core_rst_n``
spread along the west edge, and ``err_*`` and ``bist_*`` on the east edge.

Power
=====

The supplies are VDD and VSS. Each lane has Metal1 rails, Metal5 straps, which also
cross the SRAMs' Metal4 supply pins, and TopMetal1 straps, which are its supply
pins. All north-south current of the die flows in TopMetal1, and over the lanes
those straps are the lanes' own. Each rail's TopMetal1 straps therefore cover at
least 8% of the lane's width (for example 6 um straps at a 75 um pitch), and the
top's TopMetal2 straps do the same. The lanes share one x origin so their TopMetal1
straps line up, and the top joins them across each channel, so every TopMetal1
strap runs from the north band to the south band. TopMetal2 straps run east and
west over the whole die and join every TopMetal1 strap. Each rail has six TopMetal2
taps, three on the north edge and three on the south, and sign-off feeds the grid
at those taps only.

Lanes route signals on Metal1 to Metal5. The top routes signals up to TopMetal1 and
uses TopMetal2 for power only.

Sizes and margins
=================

Figures marked as estimates rest on cell averages or on the macros' datasheet
values. The measured figures will be filled in from the run records in ``runs/``.

Lane outline
------------

A lane holds about 4,400 flops, counted as scan flops at 64 um2, and 12,600 other
cells at about 10 um2. Utilization means standard-cell area at placement (after
scan, before clock tree synthesis, without fill) over the core area that the macros
and their halos leave free.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - flops, 4,400 x 64
     - 281,600
   * - other cells, 12,600 x 10
     - 126,000
   * - standard cells
     - 407,600
   * - cell region at 52% utilization
     - 783,800
   * - four SRAMs with a 10 um halo, 4 x 705.49 x 239.77
     - 676,600
   * - lane core
     - 1,460,400

At 2.5:1 the lane core is about 1,910 x 765 um (estimate). The two SRAM strips
take about 1,450 um of the width and 480 um of the height with their halos, which
leaves a region about 450 um wide east of them and a logic band about 285 um high
between them. Every flop without a reset of its own needs a tie cell on its reset
pin, and cells are counted as placed, so the outline will be fixed from the first
placement and frozen at RTL freeze.

The first placement (run lane-1) measured 565,612 um2 of standard cells with scan,
ties and placement buffers, far above the estimate: 5,673 flops instead of 4,400,
a tie cell for each flop without a reset, and buffer trees for the fanout limit of 8.
At 52% the free rows must then hold 1,087,715 um2, the SRAMs with their halos take
654,700 um2 of the core, and at 2.5:1 the lane outline is 2116.8 x 846.72 um. Run
lane-3 placed the lane at 52.6% in that outline. The top's first floorplan (run
top-1) is 2494.56 x 3802.68 um, with 15.12 um channels between the lanes.

SRAM read path
--------------

The read register at the pins sees the data 6.6 to 6.8 ns after the SRAM clock,
which leads the register clock by about 0.5 ns, so the data arrives 6.1 to 6.3 ns
after the register's own edge.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 8.695
   * - setup uncertainty
     - -0.26
   * - read data after the register edge (6.8 - 0.5)
     - -6.3
   * - register setup and wire (estimate)
     - -0.2
   * - margin at slow
     - about 1.9

Without the early branch the margin would be about 1.4 ns, and any logic in front
of the register would eat into it. The write side and the read address have a
full cycle from registers at the pins, less the 0.5 ns lead.

Hold at the SRAM pins
---------------------

Address, enable and write data must be held about 1.0 ns after the SRAM clock,
plus 0.05 ns uncertainty. With the SRAM clock 0.5 ns early, a register at the pins
launching on the normal tree changes its output about 0.5 + 0.4 = 0.9 ns after the
SRAM clock (0.4 ns clock-to-output at slow, estimate). The shortfall is about
0.15 ns, one delay cell at most per pin. Without the early branch it would be about
0.65 ns on each of the roughly 1,000 functional address, enable and data pins of
the 18 macros, and on their BIST pins besides. This keeps hold buffers well under
10% of the cell area. The fast corner is closed by sign-off.

IR drop
-------

The limit is 2% static drop per rail at 1.25 times the sustained-workload power.
Static drop scales with current, so at the workload's own power, where sign-off
measures it, the two levels together may drop 2% / 1.25 = 1.6%. A lane fed over its
own TopMetal1 pins drops about 0.1%, while the taps and the long TopMetal1 runs are
in the top, so we give 0.3% to the lane and 1.3% to the top. A sheet model of the
die at about 170 mW gives the top 0.8% with 8% strap coverage and 2.3% with the
kit's stock straps (estimate).

Scan chain length
-----------------

A chain holds a 32nd of the scanned flops: 550 lane flops (4,400 / 8) plus a 32nd
of the top's scanned flops. All 32 chains are within 2% of one another. For example,
with about 2,600 scanned top flops (estimate until synthesis) a chain holds about
630 flops and the lengths may differ by 12 flops at most.

Budgets
=======

The measured figures, each with the run that made it, are in the README's table of targets.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - cells as placed
     - lane 17,000, top 10,000, 78,000 in all
   * - throughput
     - 98 Mpixel/s or more on the sustained workload
   * - latency
     - fixed per pixel position, at most 12 cycles from read to label
   * - core clock
     - 8.695 ns at slow, 1.08 V, 125 C, in ``func`` and ``mbist``
   * - IR drop
     - lane 0.3%, top 1.3%, at workload power
   * - hold buffers
     - under 10% of cell area
   * - scan
     - 32 chains within 2%, no hop over 200 um, lockups
   * - lane outline
     - 2.5:1 at 52% utilization
   * - channels
     - at most 25 um between lanes
   * - MBIST
     - full run within 50,000 cycles on the final netlists
