================================
top-18: the top routed to GDS
================================

Flow of commit 6f4e7b7 (``make top``, then the route and finish stages run again by hand after the
route stage's scripts changed), on the lane views of this session's lane build. The top's RTL is
that of commit b511d83.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup (ns)
     - fast hold (ns)
     - note
   * - placement, after the flow's repair
     - -0.82
     - \-
     - corner-scaled layer values from ``flow/layer_rc.tcl``
   * - clock tree, after repair
     - -1.42, 168 endpoints
     - +0.05
     - 63 balancing cells, 31 trunk repeaters
   * - global route, after 204 rebuffer links were taken out and repair by sizing and cloning
     - -1.04, 21 endpoints
     - +0.05
     - 0 overflow, 955 lane-edge diodes
   * - detailed route
     - -1.30 (sign-off extraction)
     - -0.15
     - 0 router markers, three antenna rounds (552, 155 and 52 diodes)
   * - after the routed-database ECO
     - -0.84 before rerouting, 43 endpoints
     - +0.06
     - 225 buffers, 244 resized cells, 723 nets rerouted

The paths that stay are the ones of run top-17: the router's decision in one cycle from the input
stage at the south end of the west column to the fill flags and staging registers beside
``u_lane0`` and ``u_lane1``, and the sequencer's block count. The flow cannot close them, since
each crosses up to 2.5 mm. A retimed load path (the routed words and each channel's choice
registered beside the input stage, the staging registers loading a cycle later, the start rule
reading only registers beside the fill flags) passes the bench at 109.24 Mpixel/s, coverage and
mutants, and leaves one path (``block_ready`` to ``cand_ready``) across the column. It stands on
the branch ``router-retiming`` and has not been through the flow.
