=================================
top-1: first placement of the top
=================================

The top was synthesized against the lane's views (the lane as a macro), floorplanned at
2494.56 x 3802.68 um with the lanes stacked at x = 226.56 um and 15.12 um channels, and placed.

::

  synthesis: 17,838 cells with 4 lanes and 2 SRAMs; 2,525 flops, 2,423 scanned (the TAP is not)
  3_3 global placement: 18,932 cells, 296,985 um2 = 17.7% of the rows
  global route of 3_place: still removing overflow at extra iteration 28 of 50 after 15 minutes
  scan: 32 chains of 739 to 741 cells, hops up to 5,450 um

The columns and bands are oversized for 0.30 mm2 of cells, and the route overflows. The scan hops
come from the planned chain route: both legs of every chain run in the west column, which leaves
the 732 scan cells of the north band and the 253 of the east column with no chain passing them.
The early sign-off of the top's netlist passed lock, sdc, constrained and exceptions.
