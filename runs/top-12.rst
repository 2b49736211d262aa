====================================================
top-12 to top-15: the flush copies and placed timing
====================================================

Commit b511d83 gave each region its own registered copy of the MBIST flush. The first synthesis
kept only one register: the keep attribute sat on the wires, so Yosys merged the seven equal
registers into ``flush_store_q`` and hung the other six names on unloaded buffers, and ABC had
already shared the flush logic among all sixteen channels. ``flow/occ_top/synth_keep.tcl`` now
marks the seven registers themselves and stops synthesis unless all seven are found.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - cells 3_3 / 3_place / repaired
     - slow WNS / TNS before repair (ns)
     - after repair at placement (ns)
     - fast hold (ns)
     - overflow
   * - top-12
     - top-7's arrangement, new RTL, seven copies kept
     - 17,117 / 20,812 / 21,066
     - -8.12 / -2,806
     - -0.35 / -0.84
     - 0.00 after repair
     - 14,646 (full route)
   * - top-13
     - top-12 with the fill tracking, sequencer and flush copies fenced in the west column
     - 17,108 / 20,861 / 21,040
     - -8.03 / -2,456
     - 0.00 / 0.00
     - 0.00
     - 24,033 (probe)
   * - top-14
     - the RTL before the flush copies, same flow, for comparison
     - \-
     - \-
     - \-
     - \-
     - 1,752 (probe)
   * - top-15
     - top-12 with the copies held beside their regions during placement
     - \-
     - \-
     - \-
     - \-
     - 12,014 (probe)

"After repair" is the flow's timing repair at placement (``make top-place-timing``). Utilization
is 14.6% at global placement and 16.9% after repair.

The flush paths are no longer critical: in top-12 the copies have +1.2 to +6.3 ns of slack before
repair, except the sequencer's (-4.2 ns), whose logic reaches 211 registers. After repair the worst
path runs from ``u_load_input.route_index`` through the beat decode to ``u_load_router.full[0]``,
whose last gate drives 0.29 pF. Repair left 48 links in strings of rebuffer cells; taking them out
and repairing again moved top-12 from -0.35 to -0.17 ns, and ``flow/occ_top/post_cts.tcl`` now does
that after the clock tree.

The placed timing of the top is therefore within the aimed 5% of the period (top-12), but in an
arrangement whose global route overflows. The overflow is vertical, in the west column between
y = 750 and 1,800 um, and spills over ``u_lane2``, where the top has no track; it comes from the
buffers that repair adds to the input stage's signals running north. Compared with top-14 the wire
length at global placement rose from 3.20 to 3.87 m, the input stage reaches further north, and
the core threshold shadows, the held thresholds and the sequencer's period count are pulled out of
the north band. The next step is to compare top-12 and top-14 net by net and fence the sequencer
and the register core in the north band if they are the cause.
