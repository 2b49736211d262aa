================
Mutant survivors
================

The sign-off command's mutants check passed at both levels with eleven survivors: six in the lane
(27 of 30 drawn over all modules, 17 of 20 in control logic) and five in the top (26 of 30 and
19 of 20, with two control mutants proved equivalent). Most of them only left a clock gate open or
made MBIST run on, which no port shows. The testbench now checks the SRAMs' pins against rules of
the specification, and a run with errors placed exactly at the thresholds was added. Eight of the
survivors are caught, and three remain.

Checks at the SRAM pins
=======================

The macro models in ``tb/models`` check the rules below while the testbench enables them through
the package in ``tb/occ_sram_check.svh``. The testbench turns them on at power-up and off while
``test_mode`` holds every clock gate open, counts the core resets for the list check, and adds the
models' errors to its own verdict. The checks use only the macros' own pins and nothing inside the
design, so they can also run on netlists.

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - from the specification
   * - a port's clock runs without an access, outside MBIST
     - at most 12 edges in a row
     - "Clocks, resets and modes": each lane gates its read and scoring clock between blocks and
       its write clock while no write is pending. "Latency": the read clock stays open for a drain
       count after the last read, and a read reaches its label within 12 cycles.
   * - MBIST operations on one macro in an unbroken run
     - at most 5,120
     - "SRAMs and MBIST": one operation per cycle, 10 per word, 5,120 cycles at 512 words
   * - spacing of two functional reads of a list SRAM, with no core reset or MBIST between
     - at least BLOCK_PERIOD (539 cycles)
     - "Data flow": the block's tile is read from the list in use at its start, and starts are at
       least BLOCK_PERIOD apart

The ``thresholds`` run now ends with a field of 16 blocks whose errors equal the thresholds
(360, 450 and 270). In each block one lane alone is valid, and each of its fields is the previous
field plus a constant, so every pixel has the same three errors. Half of the blocks are visible
with pairs 0 and 1 at their thresholds, the other half uncovered with pairs 1 and 2 at theirs, so
an error at its threshold that rises by one flips the label. A fault that lowers an error where the
fields rise raises it where they fall, and each lane gets both kinds in both directions.

Results
=======

Both levels were run with ``--only lock,design,bench,coverage,mutants -j 4``. Every check passed
(SIGNOFF PARTIAL, since the other checks were left out), and the twelve bench runs take 2.3 s
together at the lane and 1.9 s at the top. The figures before are from the last recorded mutants
check, on the same RTL and draw.

.. list-table::
   :header-rows: 1

   * - level
     - all modules, before
     - all modules, now
     - control, before
     - control, now
   * - ``occ_lane``
     - 27 of 30
     - 28 of 30
     - 17 of 20
     - 20 of 20
   * - ``occ_top``
     - 26 of 30
     - 29 of 30
     - 19 of 20
     - 20 of 20 (2 equivalent)

Coverage is unchanged: the lane at 100% of lines and branches, the top at 99.7% of lines
(922 of 925) and 98.8% of branches (401 of 406).

.. list-table::
   :header-rows: 1

   * - level and number
     - place and change
     - caught by
   * - lane 105
     - occ_lane_sequencer.sv:155, ``drain_q != 3'd0`` stuck at 1 in the clock request
     - idle read clock, ``registers``
   * - top 7
     - occ_lane_sequencer.sv:155, ``stream_q`` stuck at 1 in u_lane1's clock request
     - idle read clock, ``registers``
   * - lane 16
     - occ_lane_sequencer.sv:150, bit 0 of the constant in ``drain_q - 3'd1`` inverted
     - idle read clock, ``registers``
   * - top 99
     - occ_cand_store.sv:262, the MBIST clock enable stuck at 1 in a list SRAM's clock request
     - idle list clock, ``registers``
   * - lane 104
     - occ_mbist.sv:109, the clock-raise term inverted
     - idle write clock after MBIST exit, ``tap_reset``
   * - lane 103
     - occ_mbist.sv:193, ``address_last`` stuck at 0 in the logic of ``running``
     - MBIST run length, ``tap_reset``
   * - top 17
     - occ_sram_list.sv:17, list 1's read enable stuck at 1
     - list read spacing, ``lists``
   * - top 0
     - occ_lane_field.sv:231, u_lane3 field 3 ``window_q[52]`` stuck at 1
     - labels of the boundary blocks, ``thresholds``

Under lane 104 the SRAM clocks open together with BIST_EN, and on exit ``clock_enable`` is set
again in the step that lowers ``mem_hold``, after which the controller's own clock stops. The lane's
SRAM clocks then run for good with BIST_EN low. Under lane 103 the controller keeps reading word 511
after done, until start falls. Some lines from the mutants check's runs (the models stamp their
lines in ps, the testbench in core cycles):

.. code-block:: text

   lane 105  [448000] ERROR: occ_tb.dut.u_lane0.u_buffer0.u_macro: port B clock runs 13 cycles without an access outside MBIST
   lane 104  [26028000] ERROR: occ_tb.dut.u_lane0.u_buffer0.u_macro: port A clock runs 13 cycles without an access outside MBIST
   lane 103  [87580000] ERROR: occ_tb.dut.u_lane0.u_buffer0.u_macro: MBIST makes more than 5120 operations in one run
   top 99    [448000] ERROR: occ_tb.dut.u_cand_store.u_list1.u_macro: clock runs 13 cycles without an access outside MBIST
   top 17    [10247000] ERROR: occ_tb.dut.u_cand_store.u_list1.u_macro: read 8.7 ns after the previous read, less than a block period
   top 0     [12245] ERROR: block 19 pixel 1 (x 1, y 0): label c000, expected 89df

Each check was also seen to fail on a copy of the RTL outside the repository with one survivor's
change made by hand (in a renamed copy of the module where the mutant is in one instance), built
with Verilator as the bench check builds it, with the RTL assertions taken out as the mutants check
does. With the earlier testbench all twelve runs passed on each of these copies.

.. list-table::
   :header-rows: 1

   * - change
     - runs that fail
     - first line
   * - lane 105
     - all 12
     - ``[448000] ERROR: occ_tb.dut.u_lane0.u_buffer0.u_macro: port B clock runs 13 cycles without an access outside MBIST``
   * - top 7
     - all 12
     - ``[448000] ERROR: occ_tb.dut.u_lane1.u_buffer0.u_macro: port B clock runs 13 cycles ...``
   * - lane 16
     - all 12
     - ``[52400000] ERROR: occ_tb.dut.u_lane0.u_buffer0.u_macro: port B clock runs 13 cycles ...``
   * - top 99
     - all 12
     - ``[448000] ERROR: occ_tb.dut.u_cand_store.u_list0.u_macro: clock runs 13 cycles without an access outside MBIST``
   * - lane 104
     - ``mbist``, ``tap_reset``
     - ``[223431000] ERROR: occ_tb.dut.u_lane0.u_buffer0.u_macro: port A clock runs 13 cycles ...``
   * - lane 103
     - ``mbist``, ``tap_reset``
     - ``[78085000] ERROR: occ_tb.dut.u_lane0.u_buffer0.u_macro: MBIST makes more than 5120 operations in one run``
   * - top 17
     - ``thresholds``, ``lists``, ``core_reset``
     - ``[5787000] ERROR: occ_tb.dut.u_cand_store.u_list1.u_macro: read 8.7 ns after the previous read, less than a block period``
   * - top 0
     - ``thresholds``
     - ``[12245] ERROR: block 19 pixel 1 (x 1, y 0): label c000, expected 89df``

On the unchanged RTL all twelve runs pass, also with random initial values
(``+verilator+rand+reset+2``, seeds 1 to 3).

What remains
============

.. list-table::
   :header-rows: 1

   * - level and number
     - place and change
     - why no test sees it
   * - lane 3
     - occ_lane_sequencer.sv:158, ``!mem_hold`` stuck at 1 in the read buffer select
     - one extra line-register write in the first cycle of MBIST, which the priming of the next
       block overwrites before any pixel uses it
   * - lane 8
     - occ_lane_field.sv:167, ``top_q`` never reset
     - it is set whenever the pixel valid is low, which holds through every block's priming
   * - top 4
     - occ_load_input.sv:49, ``buffer_written`` never reset
     - each buffer's mask is cleared whenever a beat loads into it, before it is routed again

All three are resets or enables that the design repeats in its normal operation, so neither the
ports nor the SRAM pins show them.

The three survivors at the ports
================================

We then looked for a legal sequence at the ports, SRAM pins included, that shows any of the three
survivors, and found none, so no bench run was added. The bench already has twelve runs, the most
that the sign-off command takes, so a new sequence would have had to extend one of them. Two of the
survivors are now proved to change nothing at the ports. For the third, the part of the argument
that rests on the sequencer's timing is proved, and the last step, from the field's structure, is
argued below. The mutants figures are unchanged.

Each proof in ``tests/mutant_proof`` builds a miter of the modules as written and a renamed copy
with the survivor's change, drives both with the same inputs and starts from zeros. For top 4 and
lane 8 every input is free, resets included, and SymbiYosys (``abc pdr``) proves that the assertions
hold in every cycle. The lane 3 proof uses k-induction and two assumptions, described below. With
``--inject`` the copy gets a change that the ports do show, and every proof must fail.

.. list-table::
   :header-rows: 1

   * - survivor
     - miter
     - assertion
     - proof
     - with the injected change
   * - top 4, ``buffer_written`` never reset
     - ``occ_load_input`` and ``occ_load_router``, with flushes, block start and field drop free
     - ``load_ready`` and every router output equal in every cycle
     - passes, 488 s
     - a loaded beat keeps the old mask: fails at step 17
   * - lane 8, ``top_q`` never reset
     - two ``occ_lane_field`` and their ``occ_lane_pair``
     - windows equal while they hold a valid pixel, and the error equal while it is valid
     - passes, 96 s
     - the top row restarts from line 1: fails at step 4
   * - lane 3, ``!mem_hold`` stuck at 1 in the read buffer select
     - two ``occ_lane_sequencer``, the read clock gate as an enable, and a fifth ``occ_lane_field``
       that marks the words written by one copy only
     - sequencer outputs equal, no marked pixel in a window while it holds a valid pixel, and
       ``err_valid`` only behind a valid mark on the read clock
     - passes, 4 s (k-induction, depth 8)
     - priming reads never reach the line registers: fails at step 3

Top 4 is harmless because the router reads a buffer's written mask only together with its valid
bit, and a buffer becomes valid only in the cycle that loads a beat into it, which also clears the
mask. A reset clears the valid bits, so a mask left over from before it is never read. The router's
outputs and ``load_ready`` are all that the rest of the top sees of the two modules, so the proof
covers the top's ports.

Under lane 8, ``top_q`` keeps its old value through a core reset until the next edge of the read
clock, which loads 001 because the pixel valid is low. That edge is the first of the next block's
priming, so the old value reaches one window load, 2K cycles before the block's first valid pixel,
and the error it gives leaves the lane with ``err_valid`` low. The combiner loads a label only
behind a valid error. In the proof the valid marks are counted on the field clock, while the lane
counts them on ``core_clk``. They agree because the read clock runs whenever a mark is in flight,
which the lane's assertion on ``err_valid`` checks in every bench run.

Under lane 3 the read buffer select is not cleared in the first cycle of ``mem_hold``. When MBIST
is entered while a lane is priming or streaming, the line register that the cut-off read was meant
for takes one extra word two read clock edges later, during the MBIST run. Every block writes its
line registers before it reads them: window rows 0 and 1 are primed into lines 0 and 1, row 2 is
streamed into line 2 during output row 0, and each later row replaces the line that it reuses. No
valid pixel therefore sees the extra word, and it shows only in the lane's errors while
``err_valid`` is low.

The earlier proofs of this survivor were miters of both copies' data paths, left to ``abc pdr``.
With the lane sequencer, the read clock gate and one field of each copy (starts at least
BLOCK_PERIOD apart, every other input free) it was undecided after 20 minutes (frame 100) and again
after 3 h 35 min (frame 413), and a copy with 1-bit pixels and 3-bit words after 4 h 05 min
(frame 134). PDR had to find for itself how the block's counters, the field's one-hot column select
and the line registers relate, and it did not.

The proof in ``tests/mutant_proof/lane_miter.sv`` splits the argument. The two copies differ only in
``read_buffer``, which reaches nothing but the line register write enables, so their errors can
differ only through a word that one copy wrote and the other did not. A fifth field, as written,
takes the writes of both copies and stores all ones for a write made by one copy only and zeros
for a write made by both. The proof shows that the two sequencers' outputs are equal, that no
window holding a valid pixel contains a marked pixel, and that ``err_valid`` is high only when the
valid mark on the read clock has reached the error register. The read clock gate becomes an enable
(``gate_enable.v`` and a techmap), so the fields step only in cycles with the gate open. Two inputs
are constrained: the core reset is low in the first cycle, and a start comes only while the
sequencer is not reading, which is the start rule of "Data flow" (a block starts when every lane
has issued the last read of the previous block). ``mem_hold``, the MBIST clock enable and
``test_mode`` are free, and so is the core reset after the first cycle. Invariants that place the
marked words by the sequencer's position (the priming index, or the phase in output row 0) and tie
its counters to one another and to the field's selects let k-induction close at depth 8 in
4 s.

The last step is argued in the miter's comments and not proved: a word of the fifth field that
holds zeros is equal in the two copies, and so is a window pixel taken from such words or from the
read word, because every field of the lane takes the same selects. A version of the miter that
also carried both copies' data paths (two fields and a pair each) and asserted this word by word
passed its base case, but its induction step was still in the solver after 30 minutes and was
stopped. Before that, ``abc pdr`` on the control part alone was run three ways for 7 to 12 minutes
each (with ``clk2fflogic``, with the gate as an enable, and with all assertions joined in one), and
was stopped at frames 34 to 170.

A cover run on a copy of the miter reached a window holding a valid pixel in output row 0 while
line 2 held a marked word (step 56), and a priming read past index 5 with a marked word in line 1
(step 21), so the extra word does occur in the proof and the assertions are not met vacuously.

We first tried two sequences on a scratch copy of the testbench: MBIST entered at random points of
a block and left again without a core reset, and a core reset at random points of a block, each
followed by a new field, three seeds of ten rounds each. MBIST came during a read in 12 rounds, and
the reset found ``top_q`` away from line 0 in 23, yet the hand-made copies of lane 3 and lane 8 gave
the same labels as the unchanged RTL in every round. The copies of all three survivors also pass
all twelve bench runs. Both sequences are now at the end of the ``mbist`` and ``core_reset`` runs,
at points that the testbench places on purpose (see "Interrupted blocks" below).

Both levels were run again with ``--only lock,design,bench,coverage,mutants -j 4``, with the same
RTL and testbench as above. Every check passed (SIGNOFF PARTIAL): the lane caught 28 of 30 and 20 of
20, with survivors 3 and 8, and the top caught 29 of 30 and 20 of 20 (2 equivalent), with survivor
4. The proofs above come from ``tests/mutant_proof/run.sh`` and its ``--inject`` run through
``tests/expect_fail.sh``, both of which ``make test`` runs. The lines below are from the run that
added the lane 3 proof (772 s for all three, and 91 s for the injected run, with other jobs on the
machine, so load took 670 s against 488 s before). With the injected change the lane proof fails in
its base case, on the invariant that a one-copy write is pending only in the cycle that starts a
block.

.. code-block:: text

   PASS load in 670 s
   PASS field in 95 s
   PASS lane in 4 s
   MUTANT PROOF PASS

   FAIL load in 73 s
     failed assertion load_miter._witness_.check_2199 at load_miter.sv:124.5-124.34 step 12
   FAIL field in 11 s
     failed assertion field_miter._witness_.check_2844 at field_miter.sv:72.7-72.50 step 4
   FAIL lane in 4 s
     failed assertion lane_miter._witness_.check_1227 at lane_miter.sv:268.11-268.39 step 3
   MUTANT PROOF FAIL
   expect_fail: 'tests/mutant_proof/run.sh --inject' failed with the verdict expected (exit 1)

Interrupted blocks
==================

The ``mbist`` and ``core_reset`` runs now end with three interruptions of a running field, each
followed by a new field whose labels are checked against the model as usual. MBIST is left again
without a core reset. The sequences come after everything that the two runs did before, so the
earlier parts and the bench figures are unchanged.

.. list-table::
   :header-rows: 1

   * - run
     - interruption
     - where
   * - ``mbist``
     - MBIST enabled, a full March C- run, then start and enable low
     - 13 cycles into the priming of the third block of a four-block field, with the fourth block
       loading and the next field's list cut after about 410 of its 510 entries
   * - ``mbist``
     - MBIST enabled and disabled again, with no run
     - output row 6 of the second block of a three-block field, with the next field's list complete
   * - ``core_reset``
     - ``core_rst_n`` low for four cycles
     - 12 cycles into the priming of the third block of a four-block field, with the fourth block
       loading and the next field's list cut after about 410 entries

The ports show a block's start only with its first label, 35 cycles later, so the testbench places
each point from the previous block's start plus BLOCK_PERIOD and then checks at the ports that it
was hit. The interrupted block's loads must be complete by its start, and the fifth beat of the
block after it must have been taken, which the input stage allows only once the halves have
swapped. An MBIST entry is dated by the fall of ``load_ready``. It comes 80 to 90 core cycles after
the rising ``tck`` edge from which the MBIST_CTRL scan begins, so the testbench waits for the edge
that puts it where it is wanted. A point outside the priming fails the run, and so does an entry
in the rows after which ``label_valid`` does not fall within 16 cycles.

After each interruption the rest of the old field's loads and list is offered again and must be
discarded, without a STATUS flag. The new field begins with a new list and a field-start beat.
Every label and every block start of the new field is checked against the model, with the
thresholds committed before the interruption, which MBIST keeps and which the core asks for again
after its reset. STATUS must then show no flag. Its counts must run on through MBIST, with the block
cut in its priming counted as started, and start again from zero at the core reset. While MBIST is
on no label may leave, and the block cut in its rows must have labelled every pixel up to the cut
correctly.

All twelve runs pass on the unchanged RTL, also with random initial values
(``+verilator+rand+reset+2``, seeds 1 to 3). The ``mbist`` run now simulates 402 us instead of
264 us and the ``core_reset`` run 127 us instead of 89 us. The bench check's simulation time for the
twelve runs went from 5.5 s to 5.8 s at the lane (5.9 s at the top).

Each new sequence was seen to fail on a copy of the RTL outside the repository with a state that
MBIST or the core reset fails to restore, built with Verilator as the bench check builds it. The
errors come only from the appended sequences, and the other eleven runs pass.

.. list-table::
   :header-rows: 1

   * - change
     - run that fails
     - first line
   * - occ_lane_sequencer.sv, ``mem_hold`` no longer clears the read index ``index_q``
     - ``mbist``
     - ``[40282] ERROR: block 10: first label in cycle 40282, expected 40293 (beat; last beat 40255, previous start 31577)``
   * - occ_cand_store.sv, the MBIST flush no longer returns both lists to EMPTY
     - ``mbist``
     - ``[42169] ERROR: STATUS list_short 1, expected 0``
   * - occ_lane_sequencer.sv, ``prime_q`` never reset
     - ``core_reset``
     - ``[11887] ERROR: block 18 labelled from cycle 11887 before its last beat was accepted``

With the read index kept, the first block after MBIST primes from the index where the cut block
stopped, so its labels start 11 cycles early and are wrong. With the list states kept, the first
round shows only in the flag, because the new list's ``cand_first`` restarts the list that was
still filling. The second round then labels the new field with the old complete list
(``[44557] ERROR: block 15 (first of field 1) started in cycle 44522 without its complete list``).
With ``prime_q`` kept through the reset, the lanes go on priming after it, from word 0, and stream a
block that never started, whose labels arrive ahead of the new field's.

Both levels were then run with ``--only lock,design,bench,coverage,mutants -j 4``, and every check
passed (SIGNOFF PARTIAL). Coverage and the mutants check are as they were before the change. Lane 3
and lane 8 also survive the new sequences, which are the cases that their arguments cover, as those
arguments predict.

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines
     - branches
     - all modules
     - control
     - survivors
   * - ``occ_lane``
     - 15 of 15
     - 100% (346 of 346)
     - 100% (125 of 125)
     - 28 of 30
     - 20 of 20
     - 3, 8
   * - ``occ_top``
     - 17 of 17
     - 99.7% (922 of 925)
     - 98.8% (401 of 406)
     - 29 of 30
     - 20 of 20 (2 equivalent)
     - 4

.. code-block:: text

   occ_lane  figures: bench_mpixels_per_s=109.24 bench_cycles=6724 bench_mbist_cycles=7073
   occ_lane  SIGNOFF PARTIAL occ_lane (not signed off): 4 passed; not applicable: lock; not run: gatesim, ...
   occ_top   figures: bench_mpixels_per_s=109.24 bench_cycles=6724 bench_mbist_cycles=7073
   occ_top   SIGNOFF PARTIAL occ_top (not signed off): 4 passed; not applicable: lock; not run: gatesim, ...

The figures come from the ``workload`` run (cycles and throughput) and the ``tap_reset`` run (MBIST
cycles), and neither the ``mbist`` nor the ``core_reset`` run prints a FIGURE line. The lane's
``bench_cycles`` of 6692 in ``runs/signoff.csv`` is from run lane-5, before the testbench got its
second power-up reset. Since then the testbench has given 6724 at both levels, before this change
as well. On the lane's final netlist (run lane-8, attempt 4 of ``runs/make-signoff.rst``) the
sign-off command's gatesim check passed with the extended testbench, 24 of 24 items in 280 s
(``--only gatesim -j 4``, commit c8c2e78). The top's gatesim has not been run with it.

Gate-level runs
===============

The sign-off command's gatesim check was run with this testbench on the lane's final netlist
(run lane-8, the lane of the make signoff run in ``runs/make-signoff.rst``, which is the same
flow as run lane-6): ``signoff run signoff/occ_lane.toml --only gatesim -j 4`` passed, 24 of 24
items in 188 s, so the SRAM checks stay quiet on the lane's final netlist. The top's gatesim has
not been run with this testbench: no final netlist of the top stood on the machine when it was
added (the make signoff run had not reached it).

Mended RTL of commit 1511c45
============================

The repairs across resets changed the text of ``occ_reg_core``, and the draw now takes a new
mutant there. With the bench of commit e54cd5a (CI's test command, clean clone), the top caught
28 of 30 drawn over all modules and 20 of 20 in control logic (2 proved equivalent), with
coverage at 99.7% of lines (931 of 934) and 98.8% of branches (408 of 413). The survivors are
top 4, the proved ``buffer_written`` above, and a new one:

.. code-block:: text

   survivor 12 (all): rtl/occ_reg_core.sv:42: u_reg_core.commit_ack is never reset

The mutant drops the flip-flop's asynchronous reset, but the flip-flop keeps its clock and its
next-state logic. During a core reset the request synchronizer before it is held at 0, so
``commit_ack`` falls at the first ``core_clk`` edge of the reset instead of at its assertion. The
host then sees the handshake close up to one core cycle later, and a COMMIT that waits on it may
be acked one host cycle later. The interface fixes no ack cycle for such a COMMIT, only a bound of
10 host cycles after the core has taken the set, so no test drawn from it can tell the two apart.
It stays a survivor, listed in the README.

Commit 544298d added four tries to the ``core_reset`` run for this register: a core reset while
the core still acknowledges a set it has taken, with a COMMIT in the reset that must be acked in
the reset. Its message says that they catch the command's survivor. They catch a different change,
made by hand in the RTL, that leaves ``commit_ack`` out of the reset branch so that it holds its
value through the whole reset (the tries at 0, 3 and 5 core cycles failed on it). The command's
mutant, rerun with ``+signoff_mutant=12`` on the ``core_reset`` run, passes them. The tries stay in
the bench, since they check a rule of the interface that no other run reached.

The bench of commit 544298d, run on the RTL before commit 1511c45 (``--only bench`` on a scratch
worktree), fails three runs: ``core_reset`` (the three COMMITs early in a core reset acked 7 host
cycles after the release, and all four of these tries acked only after the release),
``host_reset`` (STATUS read 00000000 after a host reset, expected 00060102) and ``mbist``
(MBIST_STATUS captured during a core reset reads done with no failure for every controller). On
the RTL of commit 1511c45 all twelve runs pass.
