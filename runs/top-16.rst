=========================================================
top-16 and top-17: the overflow at placement, the top's tree
=========================================================

Both runs start from the lane of this session (the lane flow of commit 20a08c1 rebuilt, with the
same -0.53 ns before its ECO and +0.06 after, and SIGNOFF PASS again on it).

top-16: global-route overflow
-----------------------------

Top-12 had placed at -0.35 ns but overflowed by 14,646. A probe of the global route at each step of
placement found the cause in the resizer's fanout repair, not in the timing repair:

.. list-table::
   :header-rows: 1

   * - database
     - wire length (m)
     - demand
     - overflow
   * - global placement (3_3)
     - 3.97
     - 485,798
     - 1,025
   * - after the resizer and timing repair (3_6)
     - 5.84
     - 665,915
     - 15,662
   * - with the new buffer trees (3_6), commit 22ae4ff
     - 4.75
     - 568,589
     - 256

The resizer split each high-fanout net into branches of eight loads taken without regard to place.
Each bit of the routed beat drives about 40 gates in all four staging fences, so it became five nets
that each ran the height of the west column (``fanout4053`` spans 2,951 um), and ``scan_en`` was split
into branches that crossed the lanes, where the top has no horizontal track (6,125 of the overflow lay
over ``u_lane1``). ``flow/occ_top/spine_buffers.tcl`` now builds these trees after global placement by
halving the loads along their longer side until each group is within 200 um and eight loads, a
buffer in each group's middle, and then the groups again. It adds 4,023 buffers on 363 nets, where the
resizer had added 3,579.

top-17: the top's clock tree
----------------------------

With the stock tree the top's registers saw core_clk 4.3 to 10.9 ns after the port (probe on the
placed top). The registers stand in a ring around the lanes, and the H-tree's long branches,
buffered every 100 um and detoured round the lanes, gave paths of 21 to 22 buffers. Larger buffer
distances and ``-no_obstruction_aware`` gave 4.5 to 10 ns.

``flow/occ_top/clock_trunk.tcl`` now builds a trunk of buf_16 repeaters every 350 um from the port,
up and down the west column, across the channel between ``u_lane1`` and ``u_lane2`` and up and down
the east column, and along the north band from both sides. One tap per region (each lane's part of
each column and the two halves of the north band) drives that region's registers, the tree builder
builds below the taps only, and ``flow/occ_top/clock_balance.tcl`` puts delay cells in front of every
tap and lane pin that is early. A lane's registers count its pin arrival plus its Liberty view's
``max_clock_tree_path`` (3.07 ns at the slow corner).

::

  clock_balance: latest 4.798 ns
  clock_balance: west3       1.412 to 4.720 ns, 8 cells
  clock_balance: north_east  4.593 to 4.770 ns, 2 cells
  clock_balance: u_lane0     4.798 to 4.798 ns, 0 cells
  latency u_combiner.*       n= 381 min 4.979 max 5.156

Before the timing repair after the tree, the worst slack moved from -12.9 ns (stock tree) to -7.0,
which was the placement before the flow's own timing repair: the tree had started from the
unrepaired placement. ``make top-cts`` now starts from the repaired one, and the flow's constraints
give ``test_mode``, which is static in every mode, the 34 ns of the shift cycle. After the tree and
its repair the worst slack was -0.58 ns with the stock layer values, and -1.42 ns with the
corner-scaled values of ``flow/layer_rc.tcl``, which the top now shares with the lane.

What the repair left is the router's one-cycle paths from the input stage to the fill flags,
write indices and staging registers of the northern lanes (``u_load_router.full``, ``write_index``,
``stage_data``), and the sequencer's block count, each crossing up to 2.5 mm of the west column. The
repair also strung up to 30 buf_1 rebuffer cells on side branches of these paths (2.5 ns on one),
which the route stage now takes out before it repairs with sizing, swapping and cloning only.

Global route after the tree overflowed by 509 in the west column beside the input stage, at
adjustments of 0.45 on Metal2 and 0.15 above. At 0.3 on Metal2, 0.4 on Metal3 and 0.05 above, with
955 diodes on the lanes' nets, it fell to 9 (probe) and to 0 in the flow.
