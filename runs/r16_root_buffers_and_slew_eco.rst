r16: gated tree roots beside their gates, a slew ECO tried after routing
=======================================================================

Run r16 is the first layout with the root-buffer move of the clock tree stage (e296f84) and the shift window
of 803ad5c, and its whole sign-off run started from an empty build folder. It was built from a clean
clone of 84c6f6a with ``make final NUM_CORES=12``. That commit also put a new slew ECO stage between detailed
routing and the final stage. The stage ran, but its result broke hold (below), so a74d1a5 took it out of the
chain again and the clone was moved to a74d1a5 before ``make signoff NUM_CORES=5 SIGNOFF_JOBS=10``. Between the
two commits only the Makefile's final stage input, the view checks and documents changed, and the final stage
was rebuilt from the routed database because its input is part of its hash. The database that sign-off judged
is therefore the routed database of the routing session, with its timing ECO, and no slew ECO.

Cause
-----

Run r14 missed insertion and skew at the slow corner (3.629 / 0.871 ns), because the tree builder had put the
root buffer of ``raw_ctrl``'s gated net 272 um from its bank gate. Its sign-off run also left one memory pin
over its slew limit and 11 clock pins over 150 ps at the typical corner, and missed shift setup at the link
inputs through the held inputs' test window.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (12 threads)
     - result
   * - clock tree
     - 358 s
     - 62 trunk buffers, 9 free and 18 gated taps, 17 taps without a tree, 3 gated tree roots moved beside their
       gate, 136 stragglers moved and 61 buffered, 40 fanout splits, 1,013 padding buffers; slow setup -0.286
       ns, hold met at both corners
   * - global route
     - 1,326 s
     - no overflow; before repair slow setup -1.414 ns (TNS -71.0) and hold -0.374 ns fast; after repair and
       antennas -0.118 ns (TNS -0.43) slow and hold -0.035 ns fast
   * - detailed route and ECO
     - 6,380 s
     - routed: 0 violations, setup met, hold +0.146 ns slow and -0.039 ns fast, 26 slew and 23 load misses with
       the pads; ECO: 60 nets buffered at their driver, 100 hold buffers, 181 cells new, resized or moved, 355
       nets routed again, 0 routing and 0 antenna violations; after: setup met, hold +0.063 ns slow and -0.013
       ns fast (TNS -0.019)
   * - final (5 threads)
     - 212 s
     - die 3,001.6 x 2,504.5 um, the frozen outline, utilization 53.69%

The slew ECO (``flow/slew_eco.tcl`` of 84c6f6a, 3,034 s at 12 threads) found 41 signal nets over 90% of a limit
and 20 clock sinks over 135 ps at the typical corner. It buffered the 41 nets at their drivers and put 12 clock
buffers at far sink groups, 8 of them an ``sg13g2_buf_4`` before a single sink. The detailed router takes every
net of a database read from disk again: its first pass had 6,670 markers, and it reached 0 in 7 iterations,
then three antenna rounds (12, 1, 0). Afterwards no clock sink was over 150 ps at the typical corner, but hold
fell to -0.258 ns at the slow corner and -0.181 ns at the fast corner (TNS -1.511):

::

   clkbuf_1_0__f_clk_tap_post_u_baseline_out/X (sg13g2_buf_8)    0.206    2.309
   u_core/u_baseline/clk_slew_525399/X (sg13g2_buf_4)           0.479    2.788
   u_core/u_baseline/_3480_/GCLK (sg13g2_slgcp_1)               0.185    2.973
   ...
   u_core/u_baseline/base_odd[0]$_DFFE_PP_/CLK                           3.713
   slack (VIOLATED)                                                     -0.258

The single sinks were bank gates, so each new buffer delayed the whole gated branch behind it, and the stage's
hold repair ran before the new nets had parasitics. Its own clock report read insertion 3.462 and skew 0.942 ns
at the slow corner. The stage stays as ``make slew`` (``FINAL_INPUT=5_4_slew`` puts it in the chain), and
a74d1a5 reads the routed database in the final stage again.

Sign-off
--------

``signoff run signoff/klang_tfp.toml -j 10 --record`` in the clone at a74d1a5, as its log stood when this record
was written:

::

   PASS  lock, design, size, structure, bench (16 of 16), antenna, placement, coverage, parasitics, slack (57 of
         57), corners, crossings, equiv, grid, exceptions, constrained, sdc, gatesim (22 of 22), macros,
         routing, power, mutants, ir, rtl
   OPEN  electrical   22 of 28: u_frame1 A_BIST_ADDR[8] 0.8988 ns and A_BIST_ADDR[4] 0.8281 ns (at most
                      0.5952) slow, 0.5272 and 0.489 (at most 0.476) typical, in every mode
   OPEN  clocks       24 of 27: slew at the typical corner, 11 of 9,747 pins over 150 ps, worst 217.11 ps at
                      u_raw_ctrl line_count[3]/CLK
   PASS  lvs          26 of 26 items, 3386 s
   drc                front, back, wells, density and the rule groups extra1 to extra5 finished with no
                      violation; the rule group extra0 was still running

Setup and hold pass in every mode at every corner that sign-off times, shift included: the window of 803ad5c clears r14's link input
miss. Sign-off reads hold as met at the fast corner where the flow's own extraction after the ECO read -0.013
ns.

Both memory pins are driven by an ``sg13g2_buf_1`` (``wire25178``, ``wire25179``) that ``repair_design`` in the
routing session's ECO put on nets of about 450 um. Neither exists in the global-route database. A net made in
that session has no extracted parasitics there, so the ECO's check after ``repair_design`` read it as a wire of
no length, which is the cause found on r14's pin as well.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - report
     - r14
     - r16
   * - insertion / skew, slow (``flow/clock_report.tcl``)
     - 3.629 / 0.871 ns
     - 3.392 / 0.623 ns: skew over by 0.023 ns
   * - insertion / skew, typical
     - 2.287 / 0.544 ns
     - 2.173 / 0.422 ns
   * - insertion / skew, fast
     - 1.529 / 0.351 ns
     - 1.490 / 0.306 ns
   * - memory clock lead, slow
     - 0.186 to 0.282 ns
     - 0.189 to 0.273 ns, inside every memory's window (from 0.154 ns)
   * - hold at the link and memory inputs, fast
     - link +0.708, memories +0.063 ns
     - link +0.718, memories +0.013 ns, none negative of 2,104
   * - utilization
     - 53.70%
     - 53.69%

The latest sink at the slow corner is still ``raw_ctrl``'s raw memory address register (``raw_a_addr[8]``, 3.392
ns), now 0.237 ns earlier than in r14. The earliest is ``u_raw2``'s clock pin ``B_CLK`` at 2.769 ns, whose lead of
0.223 ns lies 0.092 ns above the least that its setup and hold need (window from 0.131 ns). Register clock pins
span 0.540 ns (2.852 to 3.392), so the skew over all sinks misses by what the memory clock lead adds below them.

Second form of the slew ECO
---------------------------

The stage was rewritten after that result and run on r16's routed database in a build folder of its own
(``make slew NUM_CORES=8``, 5,844 s while the sign-off run shared the machine). It gives each clock net with a sink over 135 ps at the typical corner an
``sg13g2_buf_16`` driver and the trunk's double-width rule instead of new buffers, and repairs again on a second
extraction in the same session. Its summary:

::

   pass 1: 41 signal nets over 90% of a slew or load limit, 20 clock sinks over 0.135 ns at the typical
     corner, worst hold -0.013 ns
   pass 1: 41 signal nets buffered at their driver, 6 clock nets widened, 6 clock drivers resized to
     sg13g2_buf_16; 98 cells new, resized or moved, 196 nets routed again; 0 routing, 0 antenna violations
   pass 2: 33 signal nets over 90%, 8 clock sinks over 0.135 ns, worst hold -0.062 ns
   pass 2: 33 signal nets buffered at their driver, 3 clock nets widened; 37 cells, 77 nets routed again;
     0 routing, 0 antenna violations
   after the slew eco, slow: setup met, hold +0.121 ns; fast: setup met, hold +0.024 ns
   after the slew eco: 6 clock sinks over 0.150 ns at the typical corner
   after the slew eco: 27 signal nets over 90% of a slew or load limit

The second pass repaired the hold that the first pass's edits had left (-0.062 ns) on a real extraction. Four of
the six clock sinks left are ``raw_ctrl``'s ``line_count`` registers at 210 ps, and two are bank gates of
``baseline`` at 252 and 264 ps, worse than before although their net was widened and its driver resized. The
own clock report on the stage's database read insertion 3.247 ns and skew 0.727 ns at the slow corner. The
earliest sink became ``u_base1``'s memory clock pin at 2.519 ns (2.769 ns for the earliest without the stage), as
it did with the first form, and why the stage moves that pin 0.25 ns earlier has not been read. A signal net
buffered twice at its driver gains nothing the second time, so the 27 nets still over 90% need a buffer near
their far loads. The stage stays out of the chain. Sign-off did not judge its database.

Open after r16
--------------

- Skew 0.623 ns at the slow corner against 0.6.
- 11 clock pins over 150 ps at the typical corner, and two memory pins over their slew limit, both of known
  cause.
