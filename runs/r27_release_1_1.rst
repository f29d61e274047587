r27: release 1.1, the whole sign-off run and the release run
============================================================

Run r27 built release 1.1. ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 OWN_CORES=3`` ran in a clean clone of
781bf31 with an empty build folder from 23:58 UTC on 2026-12-22 through synthesis, every placement stage, the
clock tree, global route and the routing session with its ECO and hold rounds (5_2_drt.odb at 01:11). That make
was stopped as its final stage began, because the routing ECO of 781bf31 names the tie nets of the padding
buffers that it takes out of the clock path as their tie cells, and sign-off's parasitics check fails on a net
that bears an instance's name (an ``--only`` run on trial r21's database with one such net failed it, and passed
once the net was renamed). 353bdc0 renames such nets in the final stage and changes nothing else that a stage
reads. ``make signoff`` with the same settings in a clean clone of 353bdc0, whose build folder was a link to
r27's, printed "inputs of 6_1_final changed" and no other stage's, and ran from 01:28 the final stage, the GDS,
the views, ``signoff run signoff/klang_tfp.toml -j 12 --record`` and the own checks (``make -k own_checks
NUM_CORES=3``). ``make views-check NUM_CORES=3`` and ``make pin_table NUM_CORES=3`` followed in that clone, then
``signoff run signoff/klang_tfp.toml --release`` in its own output folder.

No build of 353bdc0 from an empty folder was run. Runs r24 and r25, from empty folders at other commits with the
same inputs up to the clock tree, gave byte-equal databases through the scan chains.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - r19, release 1.0 (14 threads)
     - r27, release 1.1 (12 threads)
   * - global placement, detailed placement with spares, chains
     - 113 s, 67 s, 27 s
     - 107 s, 69 s, 24 s; 31 spare clusters, 496 spare cells, 155 tie cells
   * - clock tree
     - 182 s
     - 179 s
   * - global route
     - 772 s
     - 590 s, no overflow
   * - detailed route and ECO
     - 1,925 s (one mode, no hold round)
     - 3,470 s (four modes, three hold rounds)
   * - final
     - 88 s
     - 77 s (7 tie nets renamed)
   * - seal ring and fill
     - 55 s (fill)
     - 49 s (fill)

The routing session, from ``reports/5_3_eco_summary.txt`` (fast corner, worst hold in any mode):

::

   routed, fast: setup worst slack 0.000 tns 0.000, hold worst slack -0.040 tns -0.132
   clock skew before the eco, slow corner, extracted, without derates: 0.629 ns (2.841 to 3.470)
   clock skew step: 7 padding buffers taken out of the clock path, 4 memory clock pins delayed
   after the eco, fast: setup worst slack 0.000 tns 0.000, hold worst slack 0.017 tns 0.000
   after hold round 1 (71 cells), fast: setup worst slack 0.000 tns 0.000, hold worst slack 0.043 tns 0.000
   after hold round 2 (3 cells), fast: setup worst slack 0.000 tns 0.000, hold worst slack 0.049 tns 0.000
   after hold round 3 (0 cells), fast: setup worst slack 0.000 tns 0.000, hold worst slack 0.049 tns 0.000

The first round changed 179 cells (among them the seven tie cells of the padding buffers) and routed 352 nets
again; the delay-cell step put no cell in any round. In the session the last two rounds stopped at the address
``A_ADDR[2]`` of ``u_frame1`` (+0.049 ns): the resizer began there and left it, and the delay-cell step, which
takes only endpoints with a nanosecond of setup to spare, added nothing. Why the resizer left that pin was not
read. Sign-off's own extraction reads every path of ``u_frame1`` at +0.0715 ns or more (it is not among the five
worst of its path group), so the session's extraction reads that pin lower than sign-off does.

Sign-off
--------

The recorded run by ``make signoff`` at 353bdc0 (01:45 to 03:05 UTC, twelve cores), with the kit's extra DRC
rules:

::

   PASS  lock, design, size, structure, bench (16 of 16), placement, antenna, equiv, grid, crossings,
         parasitics (3 of 3), electrical (37 of 37), corners (18 of 18), slack (78 of 78), constrained (33 of
         33), clocks (32 of 32), exceptions, sdc (40 of 40), coverage, macros, gatesim (22 of 22), power,
         mutants, ir, routing, rtl
   PASS  lvs          26 of 26 items, 1575 s
   PASS  drc          3 of 3 items, 4324 s (the main and the extra rules)
   PASS  goals        2 of 2 items
   N/A   record       figures written to runs/signoff.csv, not compared
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS klang_tfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` anew: hold 0.071495 ns (release 1.0: 0.015225), 27 exceptions and 103,294 timed
endpoints (23 and 69,235, the fourth mode's), power 26.598 mW (26.591), wire length 3.6656e6 um (3.6514e6),
cell area 1.1189e6 um² (1.1076e6); the other figures are release 1.0's. Coverage is 99.50% of lines and 98.68%
of branches, the mutant score 86.7% in the whole draw and 90.0% in control logic, as in release 1.0.

The release run ``signoff run signoff/klang_tfp.toml -j 12 --release`` in the clone of 353bdc0, its own output
folder, after the recorded run had written ``runs/signoff.csv`` (03:05 to 03:34 UTC):

::

   PASS  lock, design, size, structure, antenna, bench (16 of 16), placement, equiv, crossings, parasitics,
         electrical (37 of 37), corners, slack (78 of 78), grid, constrained, clocks (32 of 32), exceptions,
         sdc, coverage, gatesim (22 of 22), macros, power, mutants, ir, routing, rtl
   PASS  drc          3 of 3 items, 1387 s (note: the kit's extra rules were not run: this is a release of
                      over 10,000 cells)
   PASS  lvs          26 of 26 items, 1704 s
   PASS  goals        2 of 2 items
   PASS  record       20 of 20 items
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS klang_tfp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Hold by mode and corner, sign-off, worst path (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - slow
     - typical
     - fast
     - r19 fast
   * - ``func``, ``bist``
     - +0.2036
     - +0.1299
     - +0.0715
     - +0.015
   * - ``shift``
     - +0.1928
     - +0.1258
     - +0.0715
     - +0.015
   * - ``capture``
     - +0.1926
     - +0.1258
     - +0.0715
     - not timed

The lowest path at the fast corner is the same in every mode: ``u_reg_file`` ``link_causes[2]`` to ``u_frame_seq``
``learn_pending[1]``, a path between two registers of ``clk``. It stops there because the hold rounds repair to
a margin of 0.075 ns in the session's extraction, not in sign-off's, and
the rounds end once the resizer changes nothing (round 3, held at ``u_frame1`` as above). In ``shift`` the lowest path at the slow corner ends at the acknowledge synchronizer of the SPI target
(``u_ack_sync`` ``stage1[16]``, +0.1928 ns), in ``func`` and ``bist`` at ``u_segment`` ``buffer[0][17]``
(+0.2036 ns). Release 1.0's fast-corner figure in every mode was +0.015 ns at ``u_raw1`` ``B_ADDR[8]``; trial
r20 reached +0.063 ns in ``func`` and ``bist`` and +0.026 in ``shift``.

Setup is met in every mode at every corner. The worst setup slack, 0.000 ns, is that of the scan lockup latch
``scan_lockup_0_3``, which borrows time. The worst path outside the lockup latches among the report's five a
path group is +0.692 ns at the slow corner in ``func`` and ``bist`` (``u_baseline`` ``load_delta_odd[15]``; r19:
+0.485 ns) and +1.043 ns in ``shift`` and ``capture`` (``u_link_rx`` ``low_capture[2]``). In ``capture``,
recovery is met by +5.108 ns or more and removal by +12.20 ns or more (``rst_n`` through the synchronizer
bypass).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - report
     - r19, release 1.0
     - r27, release 1.1
   * - insertion / skew (``flow/clock_report.tcl``)
     - slow 3.135 / 0.545 ns, typical 2.014 / 0.364, fast 1.387 / 0.264
     - slow 3.124 / 0.556 ns, typical 1.997 / 0.368, fast 1.370 / 0.268: pass
   * - memory clock lead
     - slow 0.136 to 0.269 ns
     - slow 0.174 to 0.296 ns, typical 0.109 to 0.183, fast 0.069 to 0.120; every lead inside its memory's
       window, at least 0.077 ns above its lower edge (fast, ``u_base1``; r19: 0.015 at ``u_raw1``)
   * - hold at the memory inputs, fast (own report, extraction scaled by 0.88)
     - +0.015 ns
     - +0.077 ns (``u_base1`` ``A_DIN[4]``), none of 2,104 pins negative
   * - capture hold between the functional clock domains, fast
     - not timed
     - +0.082 ns (``clk`` to ``spi_sck``, ``ack_rdata[3]`` to the acknowledge synchronizer), +0.171 or more
       elsewhere; slow +0.193 or more (``runs/r27_capture_hold_excerpt.txt``)
   * - standard-cell power, full / partial / idle
     - 25.062 / 9.241 (36.9%) / 4.455 mW (17.8%)
     - 25.069 / 9.244 (36.9%) / 4.457 mW (17.8%): pass
   * - SRAM idle power
     - 5.2%
     - 5.2% (0.052 of 1.000 mW): pass
   * - static drop at 1.25 times full load
     - VDD 0.177%, VSS 0.112%
     - VDD 0.177%, VSS 0.111%: pass
   * - clock gating
     - 98.7% (9,613 of 9,743)
     - 98.7% (9,613 of 9,743); 19 unit gates, 250 bank gates, 31 spare clock gates: pass
   * - utilization
     - 53.64%
     - 53.92% with the spare cells, 53.66% without (spares and ties 0.25%): pass
   * - cells
     - 42,021 synthesized, 39,495 logic
     - the same; 496 spare cells and 155 tie cells; 7,198 repair and hold buffers and delay cells (7,166 in
       r21), 392 antenna diodes
   * - scan shift on the final netlist
     - 4 chains pass
     - 4 chains pass (2,435 and 3 x 2,436 flip-flops, 4 lockup latches)
   * - four-state run, BIST on the final netlist, workload lengths
     - pass; 207,929 cycles; 49,173 / 42,879 / 49,803
     - pass; 207,929 cycles; 49,173 / 42,879 / 49,803
   * - spare table (``make spare_table``)
     - no spares
     - 31 clusters, 496 cells, each kind in every cluster, every input tied, every output open:
       ``doc/spare_cells.rst``
   * - views and pin table
     - pass; pin table unchanged
     - ``make views`` wrote every view; ``make views-check`` passed (the final netlist with the SPEF and
       SDC views meets setup and hold in every mode and corner pair that it reads, worst hold +0.071 ns at the
       fast corner; 60,288 linked and 170,334 physical cells in the netlist with supplies); ``make pin_table``
       wrote the committed pin table unchanged
