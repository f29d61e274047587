Runs r24 to r26: builds from empty before release 1.1
=====================================================

Each run was ``make signoff NUM_CORES=12`` in a clean clone of its commit with an empty build folder. Their
stages through the clock tree are byte-equal where they were compared (r24 and r25: ``3_4_chains.odb``, and the
reports of detailed placement, spares, chains and clock tree), since every input of those stages is the same.

r24: spare cells in a build from empty (a509077)
------------------------------------------------

a509077 takes padding buffers out of the clock path without deleting them, puts two tied scan flip-flops in each
spare cluster and sets the hold round's margin to 0.08 ns. Detailed placement placed 31 clusters, 496 spare
cells (1.26% of 39,495 logic cells) and 155 tie cells. The routing session ran through without a crash
(2,892 s): the skew step read 0.629 ns at the slow corner, took seven padding buffers out of the clock path and
delayed four memory clock pins; the ECO changed 172 cells and routed 345 nets again.

The hold round at 0.08 ns added 120 buffers. The resizer's closing line said "Inserted 10 hold buffers", which
counts only its last pass; the legalization moved 120 new cells and the round routed 239 nets again. The
extraction after it read +0.047 ns at the fast corner, at the address ``A_ADDR[2]`` of ``u_frame1``, though the
repair's closing line gave a worst slack of 0.080 ns (``reports/5_3_eco_hold_round.txt``; r25 below shows that
this line does not count endpoints that the repair leaves):

::

   after the eco, fast: setup worst slack 0.000 tns 0.000, hold worst slack -0.011 tns -0.011
   after the hold round (120 cells), fast: setup worst slack 0.000 tns 0.000, hold worst slack 0.047 tns 0.000

Its recorded whole sign-off run failed one check, ``electrical``, in every mode and corner:

::

   FAIL  electrical   25 of 37 items passed, 205 s
         fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_3_6__f_clk_tap_mbist_u_mbist_out_regs/X 10 (at most 8)

A padding buffer taken out of the clock path kept its input on the leaf net that it had hung from, and its sink
joined that net, so two of them on one leaf took it from 8 pins to 10. ``remove_buffers`` had kept the count,
since the buffer left as the sink joined. Structure, equiv, LVS (26 of 26), slack (78 of 78) and the other
checks passed, DRC with the kit's extra rules too (3 of 3 items, 4,895 s), so the spare cells, their tie cells
and the padding buffers left in place draw clean:

::

   SIGNOFF FAIL klang_tfp (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

r25: repeated hold rounds (adb5d7e)
-----------------------------------

adb5d7e repeats the hold round while any scene reads under 0.065 ns, at most three times, at a margin of
0.075 ns. Round 1 added 77 cells and the extraction after it read +0.047 ns again. Round 2 found five endpoints
under the margin and added one buffer; round 3 found four and added none. In both the resizer began at the scan
input ``SCD`` of ``u_frame_seq`` ``sweep_num_freq[0]`` at +0.047 ns and ended with a worst slack of 0.075 ns
that it did not reach at that endpoint. The run was stopped by hand in round 3, since it carried r24's fanout
fault as well.

r26: the fanout fixed (215f5ad)
-------------------------------

215f5ad moves a padding buffer's input from the clock net to a tie cell of its own when it takes the buffer out
of the clock path. It was stopped by hand 25 minutes in, during placement, once r25 had shown the endpoints
that the hold rounds leave.

What release 1.1 takes from them
--------------------------------

781bf31 makes each hold round put a delay cell (``sg13g2_dlygate4sd1_1``) at every hold endpoint that the repair
leaves under its margin where setup has a nanosecond to spare, as the first round did already. On r24's routed
database with the extraction after its hold round, that step put seven delay cells at such endpoints (the
``sweep_num_freq[0]`` and ``sym_listen`` scan inputs of ``u_frame_seq`` among them) and took the worst hold in
the session from +0.047 to +0.071 ns before routing. Release 1.1 is run r27, built from empty at 781bf31
(``runs/r27_release_1_1.rst``).
