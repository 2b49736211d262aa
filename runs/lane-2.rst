===========================================
lane-2: outline resized for 52% utilization
===========================================

From lane-1 the standard cells take 565,612 um2 at placement. At 52% the free rows must be
1,087,715 um2; the SRAMs and their halos take 654,700 um2, so the core is 1,742,415 um2 and, at
2.5:1, the die is 2116.8 x 846.72 um (220 rows).

::

  3_3 global placement: 32,806 cells, 566,537 um2 over 1,096,769 um2 of rows = 51.7%
  global route of 3_place: 0 overflow (Metal2 66%, Metal3 60%, Metal4 28%, Metal5 27%)
  WNS on global-route parasitics -7.39 ns (the column-select path of lane-1, RTL unchanged)

Scan: stitching on the skip-io placement alone was not enough, because the next global placement
starts again from the centre and hops grew to 718 um. The chains are now stitched after the
skip-io placement and reordered on the result of the full global placement, with the pins
following the end cells: eight chains of 662 to 663 cells, longest hop 162.7 um.

The early sign-off of this placement passed lock, sdc, constrained and exceptions.
