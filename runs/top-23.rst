===================================================================
top-23: run top-20 with diodes at two SRAM address pins, signed off
===================================================================

This run takes the signed-off database of run top-20 (``eco/6_final.odb``, RTL of commit 011a026)
through one more scripted stage, a flow variant of its own (``eco2``) that ``make top`` now runs
after the final ECO: ``flow/occ_top/strict_antenna.tcl`` (commit 4928e4b, ``NUM_CORES=7``). No
earlier stage ran again: none of their inputs changed.

Why
---

The stricter copy of the kit's antenna deck (``tests/antenna_strict/run.sh``) marked two gates of
run top-20's GDS above a ratio of 220 (245.3 at x 1744.885 um, y 3642.67 and 3644.27 um). Reading
the database at that point: both lie inside the SRAM ``u_cand_store.u_list1`` (R0, lower edge at
y 3603.78 um), 40 um above its address pins ``A_ADDR[6]`` (x 1746.89 um) and ``A_BIST_ADDR[6]``
(x 1747.40 um). The flow's ``check_antennas`` reads the SRAM as an abstract with no gate behind its
pins, so it passes these nets; the deck reads the SRAM's own input gates in the merged GDS.

The stage
---------

For each SRAM pin listed in ``flow/occ_top/strict_antenna_pins.txt`` it puts an
``sg13g2_antennanp`` on the pin's net under the pin, 12 um below the macro (outside its 10 um
keep-out), legalizes only the new cells (the rest locked; 2 cells, 13.4 um at most), removes the
two nets' wires and routes them again (detailed route: 186 violations in its first pass, 0 after
its fourth), then fills, and writes ``eco2/6_1_fill.odb``; the flow's own ``do-6_report do-gds``
gives ``eco2/6_final.*`` and the GDS. ``check_antennas`` after the stage: 0 nets. With sign-off's
extraction at the end of the stage: setup +0.09 ns, hold +0.08 ns.

Figures
-------

- The stricter deck on ``eco2/6_final.gds``: ``antenna_strict: 14 marked gates, 14 between 200 and
  220, 0 above 220`` (run top-20: 16 marked, 2 above 220). Excerpt:
  ``runs/excerpts/occ_top_23_antenna_strict.txt``.
- ``scripts/check_targets.tcl`` (``make check-targets``): 26,918 cells as placed, 483,539 um2 of
  cell area; hold buffers 1,309 cells, 4.42% of cell area: PASS.
- Scan shift through all 32 chains of the final netlist, with the lane's final netlist in each
  lane: ``SCAN SHIFT PASS: 32 chains, 906 cycles``. Four-state check: ``XCHECK PASS``.
- ``scripts/check_floorplan.tcl`` on ``eco2/6_final.odb``: chains 792 to 806 flops (1.74%); longest
  hop 2,750.3 um against 200 um (MISS, as on top-20: the stitching is top-20's).
- Sign-off (``signoff run signoff/occ_top.toml -j 7``, whole run, 5,128 s of it DRC):
  ``SIGNOFF PASS occ_top: 31 passed; not applicable: frozen, rebuilt, faults``. Setup +0.092 ns,
  hold +0.072 ns (top-20: +0.093 and +0.072 ns); the record check passed against the figures of
  run top-20 in ``runs/signoff.csv``. Excerpt: ``runs/excerpts/occ_top_23_signoff.txt``.
- Flat timing across the hierarchy (``tests/flat_timing/run.sh``, on this sign-off's outputs and
  the lane's of run lane-7): all 8 mode and corner runs pass, setup +0.050 ns (func and mbist at
  slow), hold +0.139 ns at slow and +0.061 ns at fast. With every period halved (``--inject``)
  all 8 fail on slack (func at slow -4.393 ns), as they must, and the script exits 0 on that;
  with the top's outputs missing it exits 1 (8 runs without a result). Before commit e77f575 the
  ``--inject`` runs never reached the timer: the script passed the scale as
  an expanded word that the shell took for a command (status 127), and ``make signoff`` counted
  that failure as the one it wanted.

- ``make top-views`` wrote the top's LEF and its three Liberty views from this database, one
  corner a session (a clock-to-output arc reads 6.39, 4.02 and 2.73 ns at slow, typical and fast).

Layout picture of the two diodes under the SRAM's lower edge (KLayout, every layer, x 1,725 to
1,770 um, y 3,575 to 3,615 um; the SRAM is the upper part): ``runs/img/occ_top_top23_diodes.png``.

.. image:: img/occ_top_top23_diodes.png
