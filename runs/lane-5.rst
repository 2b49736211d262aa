==============================================
lane-5: the lane closed on sign-off parasitics
==============================================

Run lane-4 met timing in the flow (+0.35 ns) but missed at sign-off. Three causes were found and
fixed in the flow (commits c08e130 and later); the lane RTL did not change.

Parasitics. Sign-off extracts with 20 ohm per cut on Via1 to Via4 and scales the kit's nominal
capacitance by 1.12 at the slow corner and 0.88 at the fast one, while the flow estimated with
stock RC and read a nominal SPEF. On run lane-4 the flow saw +0.35 ns where sign-off saw -0.33.
``flow/occ_lane/layer_rc.tcl`` (now ``flow/layer_rc.tcl``, shared with the top) gives the flow's estimates the same corner scaling, and
``flow/occ_lane/route_eco.tcl`` (now ``flow/route_eco.tcl``) is a scripted ECO inside the detailed-routing stage: it extracts
as sign-off does, in a session of its own, repairs design rules, setup and hold, legalizes only
the changed cells and reroutes their nets.

Port skew. After the tree, the early branches to the SRAM clocks hung straight on the read clock
gate, with wires over both SRAM strips, and 191 tree buffers to the SRAM pins were left driving
nothing. The sg13g2_slgcp_1 gate then drove 263 fF and took 1.37 ns, so every gated register
came about 1.1 ns after the free ones. The clock step now removes the unloaded buffers, puts the
early branches behind their own buf_16, and balances the 741 port registers with one buffer at
the gated root and one on a leaf net.

SRAM read data. The read registers were up to 320 um from their B_DOUT pins (76 fF against
64). They are now moved next to their pins after the final global placement, before the chains
are reordered.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - slow setup (ns)
     - fast hold (ns)
     - note
   * - global placement
     - 31,171
     - 52.6%
     - \-
     - \-
     - chains 708 to 710, longest hop 174 um
   * - placement
     - 35,462
     - 55.7%
     - \-
     - \-
     -
   * - clock tree
     - 37,083
     - 61.1%
     - -1.08, +0.07 after repair
     - 482 hold buffers
     - port registers -0.10 to +0.25 ns from the mean
   * - global route
     - 37,239
     - 61.3%
     - none under the 0.3 margin
     - 125 endpoints repaired
     - 0 overflow
   * - routed, before the ECO
     - \-
     - \-
     - -0.535 (one endpoint)
     - +0.013
     - 0 router markers
   * - after the ECO
     - 37,268
     - 61.3%
     - +0.06
     - +0.06
     - 618 delay cells, about 1.5% of cell area

The whole sign-off of this database (``signoff run signoff/occ_lane.toml``) passed every check
that judges the design, DRC included:

::

  setup_slack_ns=0.055177 hold_slack_ns=0.063644 period_ns=8.695
  port_skew slow 0.355 ns (typ 0.252, fast 0.156), at most 0.5
  worst slew 0.50 ns against 0.595, worst load 254 fF against 300
  power_mw=52.894, ir passes (lane share 0.3%)
  drc: 0 markers (the SRAMs are the kit's black boxes; density was not checked)

It still printed SIGNOFF FAIL, only because rows of ``signoff/pending`` that no longer covered a
miss were still there, and record was open with no row in ``runs/signoff.csv``. With those rows
gone, ``signoff run signoff/occ_lane.toml --record`` on the same database gave SIGNOFF PASS
(28 checks passed, nothing open; excerpt in ``runs/excerpts/occ_lane_signoff.txt``).

Left with thin margins: setup +0.055 ns on the window column select of field 3, and the latest
port register (a scan lockup latch) 0.355 ns from the mean against the 0.5 bar. The write ports'
SRAM clocks are not on an early branch, which is why about 480 hold buffers sit on A_DIN; that is
within the hold-buffer limit.
