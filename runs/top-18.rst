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

Sign-off checks
---------------

The sign-off command ran on this database in groups (``--only``), not as one whole run, and DRC was
not run: at the lane's pace (47 minutes for one lane) the top's deck would have outlasted the
session. The excerpt is in ``runs/excerpts/occ_top_signoff.txt``.

Passed: size, placement, macros, grid, routing, power (267 mW at the workload), IR drop (0.78%
against 1.3%, fed only at the six TopMetal2 taps per rail), corners, parasitics, constrained,
exceptions, levels, LVS (11 of 11 items, in a run of its own), and gatesim (every bench run, MBIST through the TAP included, on the
synthesized and final netlists, with the lanes as RTL). structure passes once the ignored
write-data bits 31:14 are listed.

Failed, each listed in ``signoff/pending``:

::

  setup/func/slow: -3.522 ns, u_core_reset.second_stage/Q to u_lane0/core_rst_n; 215 of 6026 endpoints
  hold/shift/slow: -1.7067 ns, u_reg_file.status_request/Q to u_reg_core.u_status_request_sync.first_stage/D
  slew/func/slow: 392 pins over; worst spine_buffer_2984/A 3.601 ns (at most 2.507)
  capacitance/func/slow: 73 pins over; worst fanout8038/X 563.8 fF (at most 300)
  port_skew/func/slow/core_clk: 0.87426 ns (at most 0.5), u_cand_store.entry_data[60]/CLK at 3.447, mean 4.321
  antenna: 10 nets, up to a ratio of 434 against 200

The setup figure is not the router's -0.84 ns: the last antenna round of the ECO put 195 diodes on
long nets after the repair, and the reset tree into the lanes and several spine branches went
over the slew limit. The ECO should repair slew and timing once more after its antenna round. The
hold misses in the scan modes are on the register port's request synchronizer, where host_clk and
core_clk are timed together in phase. The equivalence and RTL checks fail on the lanes' scan_in
pins, which the top's stitched chains drive, and on 32 combiner registers that synthesis merged or
renamed. Two top chains put a lockup latch behind a synchronizer's first stage.

The scan shift simulation (``tests/scan_shift/run.sh``) passes through all 32 chains of the
top's final netlist with the lane's final netlist in each lane (lengths 779 to 784, 891 cycles).
The four-state check (``tests/xcheck/run.sh``) passes on the final netlists of both levels: no
control output of the top is unknown after reset (2,292 core, 499 host and 200 tck cycles).

Flat timing (``tests/flat_timing/run.sh``, each lane copy read from the lane's own sign-off
netlist and extraction) ran on this database:

::

  FLAT func slow_1p08V_125C setup -4.034 hold -0.141 unannotated 0
  FLAT func fast_1p32V_m40C setup 2.128 hold -0.106 unannotated 0
  FLAT shift slow_1p08V_125C setup 11.417 hold -1.752 unannotated 0
  FLAT shift fast_1p32V_m40C setup 17.389 hold -0.966 unannotated 0
  FLAT capture slow_1p08V_125C setup 11.417 hold -1.752 unannotated 0
  FLAT capture fast_1p32V_m40C setup 17.389 hold -0.966 unannotated 0
  FLAT mbist slow_1p08V_125C setup -4.034 hold -0.141 unannotated 0
  FLAT mbist fast_1p32V_m40C setup 2.128 hold -0.106 unannotated 0
  flat timing: 8 of 8 mode and corner runs failed

In func mode the flat run finds a hold miss of 0.14 ns that the top's own run does not: the
output ``scan_out[0]``, whose budget counts from the mean clock arrival of all registers, and in
the flat run the lanes' registers (later, about 4.5 ns) are among them. The other flat misses were
not read one by one. Run on a lane sign-off folder that does not exist, the script fails as it
must (``FLAT FAIL: missing .../layout/final.v``).

``make top-views`` wrote the top's LEF and its slow, typical and fast Liberty views from this
database, each corner in a session of its own.
