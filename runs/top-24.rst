=====================================================================
top-24: run top-22's database after the final mend (variant eco2)
=====================================================================

Run top-22's eco variant (``runs/top-22.rst``: the scan order with short register moves, routed,
final ECO to GDS) failed three groups of its sign-off: crossings, antenna and the port
registers' clock skew on ``host_clk``. This run is that database after one more scripted stage,
``flow/occ_top/final_mend.tcl`` and a fifth antenna round (``flow/occ_top/final_antenna.tcl``),
written as the variant ``eco2`` (Makefile target ``top``; branch ``scan-merge``, flow of commit
ca69759, RTL of commit 011a026, the lane of runs lane-5 to lane-7 unchanged). The two steps ran
at ``NUM_CORES=8``; every earlier step of runs top-22 and top-24 at 7.

The final mend
--------------

In one session, on the eco variant's ``6_final.odb``:

- a diode beside each gate that the flow's antenna check still marks: four, on ``net3347`` and
  ``net4126``;
- a diode beside every gate more than 400 um from the input pin that drives it, unless one
  stands within 20 um, and such buffers at the largest size: 58 gates, 16 diodes, 13 buffers.
  A first version of the script left this out, and its reroute lifted three port nets from the
  west edge's pins (``load_tag[17]``, ``[31]`` and ``[38]``, 1.3 to 1.7 mm to their input
  buffers) over the ratio (238 to 846), which the fifth antenna round did not mend; that
  version's sign-off passed crossings and clocks and failed only antenna on those three nets;
- ``u_host_reset``'s two stages trade places in the chains: the second stage now ends chain 7's
  run of ``host_clk``, between ``top_chain7_out_lockup0`` and ``top_chain7_out_lockup1``, and
  the first stage feeds its second stage and ``u_reg_file.status[15]`` in chain 6. Chain lengths
  stay. Moving the second stage into chain 7 instead would have left a hop of 307 um in chain 6;
- three ``dlygate4sd3_1`` ahead of ``clkbuf_2_3_0_host_clk`` (``flow/occ_top/clock_mend.txt``),
  under which all 61 early ``host_clk`` sinks, and no other, hang;
- hold repair at a margin of 0.08 ns: 12 endpoints, 11 delay cells (into the registers now
  clocked later); 47 cells legalized with every other cell locked, and the wires of 86 nets
  removed and routed again (0 violations).

After the mend, with sign-off's extraction: setup +0.14 ns, hold +0.02 ns, 5 antenna nets (two
hold cells that the repair put on port nets, a mux and a spine buffer); the fifth antenna round
(6 pins) left none, at setup +0.13 ns and hold +0.02 ns.

The project's own checks on the final database
----------------------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/check_floorplan.tcl`` on ``eco2/6_final.odb``
     - passed: 32 chains, each from its ``scan_in`` to its ``scan_out``; 791 to 804 flops
       (1.62% apart); longest hop 199.3 um (into ``u_host_reset.second_stage`` from chain 7's
       lockup); a scan cell for every passing chain in each west-column slice
   * - ``scripts/check_targets.tcl``
     - passed: 28,732 cells as placed, 518,200 um2; hold buffers 1,947 cells, 31,823 um2, 6.14%
       of cell area (limit 10%)
   * - ``tests/scan_shift/run.sh occ_top`` (final netlists of both levels)
     - SCAN SHIFT PASS: 32 chains, 904 cycles
   * - ``tests/xcheck/run.sh`` (final netlists)
     - XCHECK PASS

Sign-off
--------

``signoff run signoff/occ_top.toml --record -j 8`` on the eco2 variant (the configuration of
commit ca69759, which lists the end lockups' crossing with scheme ``other`` and its reason) gave
SIGNOFF PASS with 30 checks passed: setup +0.134 ns and hold +0.024 ns over every mode and
corner, clocks 44 of 44 (the port registers' skew on ``host_clk`` within 1.2 ns), crossings 14
of 14, antenna 1 of 1, LVS 11 of 11, the kit's DRC deck clean (3145 s), static IR drop 0.71% on
VSS and 0.62% on VDD. ``--record`` wrote this run's figures into ``runs/signoff.csv`` in place
of run top-20's, against which the record check compares later runs. Excerpt in
``runs/excerpts/occ_top_24_signoff.txt``.

The stricter antenna deck (``tests/antenna_strict/run.sh`` on the eco2 GDS) marks 6 gates between
200 and 220 and none above 220 (``runs/excerpts/occ_top_24_antenna_strict.txt``); on the eco
variant's GDS it had marked 3 above 220 (254.8, at ``spine_buffer_3040/A`` on ``net4126``, one of
the nets that the final mend gives a diode).

Flat timing across the hierarchy (``tests/flat_timing/run.sh``, each level with its own
sign-off extraction) passes in all 8 mode and corner runs: setup +0.055 ns at the slow corner in
func and mbist, hold +0.071 ns slow and +0.024 ns fast (shift and capture), none unannotated
(``runs/excerpts/occ_top_24_flat_timing.txt``). Its run on halved periods (``--inject``, commit
cacb6e3), which must fail, fails 8 of 8 on slack (setup -4.292 ns in func at slow) and exits 0 as
it must.

The same flat timing on the kit's own cell Liberty, revision 0.1.4 (``FLAT_CELL_LIB`` set to the
kit's ``sg13g2_stdcell/lib``), fails 6 of 8 runs. Setup reads -0.126 ns at slow in func and mbist,
on ``u_combiner.input_error[0][31]`` to ``u_combiner.min_lane[0][0]``, and hold -0.026 ns at fast
and -0.006 ns at slow in shift and capture, on ``u_reg_core.resend_request`` (``core_clk``) into
``u_reg_file.u_resend_sync.first_stage`` (``host_clk``). Excerpt in
``runs/excerpts/occ_top_24_flat_timing_lib014.txt``; the item stays open in ``signoff/pending``.
