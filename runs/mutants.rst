================
Mutant survivors
================

The sign-off command's mutants check passes at both levels (commits b511d83 and 011a026: lane 27 of 30 and
17 of 20 in control logic, top 27 of 30 and 19 of 20). The testbench gained SRAM fault models,
an exact MBIST run-length window, a core reset after MBIST done, a 509-entry list and a half-written
field-start beat to catch the earlier survivors. These survivors remain, each with the reason
that no test at the ports can see it:

.. list-table::
   :header-rows: 1

   * - place
     - change
     - why it is not seen
   * - occ_lane_sequencer.sv:155
     - ``drain_q != 0`` or ``stream_q`` stuck at 1 in the clock request
     - the read clock stays on while ``err_valid`` stays low: power only
   * - occ_lane_sequencer.sv:150
     - a constant bit of ``drain_q - 1`` inverted
     - the drain count never ends, so the clock stays on: power only
   * - occ_cand_store.sv:262
     - the MBIST clock enable stuck at 1 in a list SRAM's clock request
     - the list clocks stay on: power only
   * - occ_lane_field.sv:167
     - ``top_q`` never reset
     - it is cleared whenever the pixel valid is low, which holds through every block's priming
   * - occ_lane_sequencer.sv:158
     - ``!mem_hold`` stuck at 1 in the read buffer select
     - one extra line-register write in the first cycle of MBIST, rewritten before any pixel uses it
   * - occ_mbist.sv:193
     - ``address_last`` stuck at 0 in ``running``
     - after done the controller keeps reading word 511; done and the log do not change
   * - occ_load_input.sv:49
     - ``buffer_written`` never reset
     - each buffer's mask is cleared whenever a beat loads into it, before it is routed again
   * - occ_sram_list.sv:17
     - list 1's read enable stuck at 1
     - extra reads only while that list is being written, when it is never the list in use
   * - occ_mbist.sv:109
     - the clock-raise term inverted
     - the SRAM clocks open about four cycles earlier, together with BIST_EN; no port shows it
