Surviving mutants and bench gaps
================================

The whole run signoff_1 left three mutants alive above both bars (28 of 30 and 19 of 20
caught). Each got a directed case written from the specification, and the bench gained the
checks that the base's record listed as missing. The draw is the same from run to run, since
each mutant comes from the text of its expression, so the new cases were judged against the
same three.

.. list-table::
   :header-rows: 1
   :widths: 8 44 30 18

   * - Mutant
     - Change
     - Case
     - Now
   * - 21
     - stream table write clock inverted (rtl/tpf_regfile_128x64.sv:12)
     - none can see it, see below
     - survives
   * - 25
     - lap flip at word 7 missed in context 7 (rtl/tpf_replay_context.sv:310)
     - lap_wrap_last_context: seven triggers fill contexts 0 to 6, the eighth replays a
       wrapped stream in context 7
     - caught, test=vectors
   * - 100
     - history writer insert beside a padded word (rtl/tpf_history_writer.sv:167)
     - flush_beside_full_word: one stream's padded word is flushed while another completes a
       word, at offsets of -4 to +4 cycles
     - caught, test=vectors

With mutant 25 the last context sends 61 of its 64 requests, and with mutant 100 the trial at
offset 0 loses its replay (8 of 9 requests). Mutant 21 writes the stream table half a cycle
early. The table is read only for a stream that is in no slot, no quiet-list entry and not in
the write-back register, and the write address and data are register outputs that hold for the
whole cycle, so a read and a write of one row never meet in one cycle and no port sees the
difference. A scratch copy with the mutant passed every run. The argument is in the interface
description, section Timing inside a cycle that no port shows, and the mutant stays listed.

The bench now also checks that ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY from the third
``fabric_clk`` edge of a fabric reset through the first cycle after it, scoreboards the cycle in
which a core reset falls in mid-traffic and the two after it, and holds the dropped-work
counters to exact counts where the specification defines the drop (a miss burst on an idle
index drops 16 lookups, a burst of 9 learning requests drops 3) and to stated bounds otherwise.
The AHB check failed once on a scratch RTL whose ``hreadyout`` resets low, and the core
reset check on one with a one-stage reset synchronizer. The exact drop counts were not tried on
a planted fault.

Run build/signoff/tb_1 (``--only lock,design,bench,coverage,mutants -j 4``)::

    bench         13 of 13 items passed
    lines_percent=99.61 branches_percent=99.30 mutants_percent=96.67 control_mutants_percent=100.0
    21,all,survived,,rtl/tpf_regfile_128x64.sv:12: ... clk inverted at pin wclk of u_frontend.u_table_low.u_macro

Left open: history and insert drops stay at zero in every run, and the model does not predict
lookup drops, so the generated vectors avoid cases that have them.
