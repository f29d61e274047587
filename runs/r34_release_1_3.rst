r34: release 1.3, antenna diodes at the memory inputs
=====================================================

Release 1.3 changes the layout only. The memories' abstracts give each input pin its gate area and the Metal2
inside the macro, but ``check_antennas`` and ``repair_antennas`` do not add that metal, and sign-off's antenna
check runs ``check_antennas``, so a net into a memory could break the kit's rule in the GDS with every check
passing. The global routing stage now puts an ``sg13g2_antennanp`` beside every input of every memory, its clock
pins too, before the first route (``flow/memory_diodes.tcl``), and ``make antenna``, one of the own checks,
checks the final GDS with a stricter copy of the kit's antenna deck (flow notes, Antennas). The RTL, the
constraints and every stage before global routing are those of release 1.2.

Runs
----

The build folder was empty at the start. Synthesis and the floorplan, pad, memory, grid and scan stages ran with
``make cts NUM_CORES=8`` at 588968b, whose stage inputs are release 1.2's. That make was stopped in global
placement, and ``make cts NUM_CORES=12`` ran global placement, detailed placement, the chains and the clock tree
on the same folder. The same stages through the scan stage, run again with twelve threads in a second folder,
wrote byte-equal databases and the same synthesized netlist, so the folder is what ``make`` at twelve threads
gives from empty.

The global routing stage then ran three times:

- at fcab201, under ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 OWN_CORES=3``: it stopped after 823 s in
  ``check_placement`` (DPL-0033), since the stage legalizes with a padding of one site each side and 1,126 of
  the abutting diodes failed the padding check. ``make signoff`` then started the own checks, whose make
  began the stage again at three threads, and both were stopped. eef7506 keeps two free sites between a diode
  and any other cell.
- at eef7506, with ``make final gds views NUM_CORES=12``: stopped in its first minutes when the diode list was
  seen to leave out the memories' clock pins, which the database marks CLOCK (24 pins). b08fab8 takes them in.
- at b08fab8, with ``make final gds views NUM_CORES=12``, 11:48 to 13:15 UTC: every stage from global routing
  to the views. ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 OWN_CORES=3`` followed at 13:16 on the same folder,
  with every stage up to date.

Both makes ran in the working checkout at b08fab8, whose uncommitted changes were to documents only (the README,
the flow notes, and during ``make signoff`` also the integration notes, the specification, ``runs/`` and the
spare-cell table that the own checks write).

.. list-table:: Stage times, r34 at twelve threads
   :header-rows: 1

   * - stage
     - time
   * - floorplan, pads, memories, grid, scan swap (eight threads)
     - 20 s
   * - global and detailed placement, chains
     - 200 s
   * - clock tree
     - 195 s
   * - global route, with the memory diodes
     - 984 s
   * - detailed route, ECO and hold rounds
     - 3,806 s
   * - final stage
     - 83 s
   * - seal ring and fill
     - 76 s (fill)

Memory diodes
-------------

``reports/5_1_memory_diodes.txt``: 2,128 diodes, 312 at each raw memory, 284 at each baseline memory and 156 at
each frame memory, on the four rows next to each pin edge, at most 3.15 um from their pins in x (448 more than
1 um). The halos now keep the rest of their depth (for example 1,906.700 to 1,924.020 um in y under
``u_base0``). The stage's antenna repair then found 128 violations on the routed estimate, 48 after 89 jumpers on 80
nets, inserted 85 diodes and then 2, and ended with none; after the detailed route ``check_antennas`` found 6,
which its diode rounds repaired, and the ECO rounds left none. The final
database holds 2,263 antenna diodes (12,318 um²), 2,128 of them the memories'.

Routing session
---------------

From ``reports/5_3_eco_summary.txt``:

::

   routed, slow: setup worst slack -1.805 tns -1.805, hold worst slack -0.025 tns -0.025
   routed, fast: setup worst slack 0.000 tns 0.000, hold worst slack -0.069 tns -0.079
   clock skew before the eco, slow corner, extracted, without derates: 0.530 ns (3.179 to 3.709)
   clock skew step: 0 padding buffers taken out of the clock path (), 0 memory clock pins delayed ()
   after the eco, slow: setup worst slack 0.000 tns 0.000, hold worst slack -0.043 tns -0.043
   after the eco, fast: setup worst slack 0.000 tns 0.000, hold worst slack -0.099 tns -0.225
   after hold round 1 (49 cells), fast: setup worst slack 0.000 tns 0.000, hold worst slack 0.062 tns 0.000
   after hold round 2 (3 cells), fast: setup worst slack 0.000 tns 0.000, hold worst slack 0.062 tns 0.000
   after hold round 3 (0 cells), fast: setup worst slack 0.000 tns 0.000, hold worst slack 0.062 tns 0.000

The modes' lines equal the functional mode's at each corner. The session's fast hold of +0.062 ns after the
rounds is sign-off's +0.0617 ns. As in r33, the routed database had one setup miss in ``func`` before the ECO
(-1.805 ns); which endpoint it was was not read.

Strict antenna check
--------------------

``python3 flow/antenna_strict.py build/klang_tfp/final.gds klang_tfp ... --threads 2``, run by hand beside the
sign-off run, 13:16 to 13:47 UTC (1,820 s, 3.2 GB):

::

   31 rules, 0 items
   antenna: PASS

``make antenna``, among the own checks of ``make signoff`` (four threads), gave the same: 31 rules, 0 items,
in 1,890 s. CI on a clean clone of b08fab8 then failed the check on its drawn layouts, which it was given by
relative paths: KLayout takes a relative report path from the layout's folder, so no report was written (the
bad-input steps failed too, since their rule test saw no failing rule). 622359e makes the paths absolute;
``make antenna`` gives absolute paths and was not affected. At 622359e ``make antenna`` ran again on r34's
GDS (four threads, 1,967 s): 31 rules, 0 items. CI on a clean clone of 622359e (``bash .ci/run`` without
``HOME``, eight threads) passed 15 steps, the check on its four drawn layouts among them.

Sign-off
--------

The recorded run by ``make signoff`` (``signoff run signoff/klang_tfp.toml -j 12 --record``, signoff 1.6d, at
b08fab8, 13:16 to 14:48 UTC), with the kit's extra DRC rules:

::

   PASS  lock, design, size, structure, placement, antenna, bench (17 of 17, twelve runs), crossings, equiv,
         parasitics, electrical (37 of 37), slack (78 of 78), corners (18 of 18), coverage, constrained (33 of
         33), clocks (32 of 32), exceptions, sdc (40 of 40), grid, macros, gatesim (24 of 24), routing, power,
         mutants, ir, rtl
   PASS  lvs          26 of 26 items passed, 1480 s
   PASS  drc          3 of 3 items passed, 5579 s (the main and the extra rules)
   PASS  goals        2 of 2 items
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS klang_tfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A run of every check but DRC and LVS with ``--record`` (SIGNOFF PARTIAL, 27 passed) wrote ``runs/signoff.csv``
in a second clone of b08fab8 on r34's build folder, from 13:56, with ``--out`` of its own; that file is
byte-equal to the one that the recorded run wrote, which is ``runs/signoff.csv``. Against release 1.2's record it
changes the cell area (1.12482e+06 to 1.1383e+06 um2), hold (0.072279 to 0.061695 ns), power (27.2533 to
27.2913 mW) and wire length (3.64837e+06 to 3.65744e+06 um).

The first release run, ``env -u HOME signoff run signoff/klang_tfp.toml --release -j 6`` in that clone from
14:19, beside the recorded run's DRC, the own checks' strict antenna check and CI, gave SIGNOFF FAIL: every
check passed (DRC 3 of 3 without the extra rules, 1,897 s; record 20 of 20) but LVS, where Magic stopped with a
segmentation fault (exit -11) right after reading its start-up file (``lvs/extract.log`` ends after "Switching
to BOX tool"; the kernel log shows a null-pointer read in libc). A second release run the same way from 14:56
gave the same. The runs had been started without ``HOME``, as CI is; Magic started with a one-line script and
the kit's start-up file crashes the same way without ``HOME`` and runs with it, and the recorded run, started
by ``make signoff`` with ``HOME`` set, had passed LVS on the same layout.

The third release run, ``signoff run signoff/klang_tfp.toml --release -j 10`` in the same clone with ``HOME``
set, 15:24 to 15:54 UTC, against the same record:

::

   PASS  lvs          26 of 26 items passed, 1739 s
   PASS  drc          3 of 3 items passed, 1795 s (without the extra rules)
   PASS  record       20 of 20 items passed
   SIGNOFF PASS klang_tfp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each release run wrote to an ``--out`` folder of its own, so the recorded run's reports stayed in
``build/signoff/klang_tfp``.

The mutant run catches 26 of 30 in the whole draw and 18 of 20 in control logic (survivors 7, 16, 23, 30, 97 and
98, as in r33). Coverage is 99.50% of lines and 98.7% of branches.

Own checks
----------

``make -k own_checks`` (by ``make signoff``, three threads) passed every check:

::

   insertion 3.438 ns against 3.500: pass       skew 0.541 ns against 0.600: pass      (slow)
   insertion 2.215 ns against 3.500: pass       skew 0.387 ns against 0.600: pass      (typical)
   insertion 1.509 ns against 3.500: pass       skew 0.268 ns against 0.600: pass      (fast)
   memory input pins with negative hold slack: 0 of 2104 (fast, worst +0.065 ns)
   flip-flops 9745, behind a clock gate 9615, share 98.7% against at least 90.0%: pass
   utilization 54.39% against the planned 53% (band 53.00% to 54.80%): pass
   VDD: at 1.25 times the power 2.23 mV (0.185%) against 2.0%: pass
   VSS: at 1.25 times the power 1.54 mV (0.128%) against 2.0%: pass
   standard cells, idle: 4.524 of 25.761 mW, 17.6% against at most 18%: pass
   standard cells, partial load: 9.473 of 25.761 mW, 36.8% against at most 45%: pass
   memories, idle: 0.052 of 1.000 mW, 5.2% against at most 15%: pass
   SCAN PASS 4 chains (2,436, 2,436, 2,436 and 2,437 shifts)
   FOURSTATE PASS 17 control outputs known in cycles 257 to 512
   BIST on the final netlist: BENCH PASS, 207,929 cycles
   full_load 49,173, partial_load 42,879, idle 49,803 cycles (under 50,000)
   antenna: PASS (31 rules, 0 items)

The memory input count of the hold report (2,104) is of the data and control pins; the 24 clock pins are left out
there. The capture-mode hold report reads +0.076 ns between the functional clocks at the fast corner (``fe_clk``
to ``clk``). The spare-cell table was written again with the clusters' new centres (``doc/spare_cells.rst``;
the centres of five clusters moved by at most 1.1 um in x or y). After the make, ``make views-check`` passed on r34's views (the netlist
with supplies holds 62,655 linked and 176,340 physical cells; worst hold of the final netlist with the views
+0.062 ns), ``make pin_table`` wrote the committed pin table unchanged, and ``make port_slack_report`` wrote the
table of the integration notes, whose every figure equals the worst of sign-off's own slack records over the
slow and fast corners.

.. list-table:: Against release 1.2
   :header-rows: 1

   * - figure
     - r33 (release 1.2)
     - r34 (release 1.3)
   * - strict antenna check of the final GDS
     - not run (the GDS of release 1.2's layout breaks Ant.b at one memory input, see the README)
     - 0 items
   * - antenna diodes
     - not counted
     - 2,263 (2,128 at the memory inputs)
   * - hold, slow / typical / fast, every mode (sign-off)
     - +0.1920 / +0.1235 / +0.0723 ns
     - +0.1800 / +0.1111 / +0.0617 ns (fast: ``u_reg_file`` ``report_buffer0[6][14]`` scan input)
   * - worst setup outside the lockup latches, slow, ``func`` (sign-off)
     - +0.355 ns
     - +0.499 ns (``u_segment`` ``buffer[0][18]`` to ``row_cells[106]``)
   * - insertion / skew, slow
     - 3.391 / 0.496 ns
     - 3.438 / 0.541 ns (latest sink ``u_frame0`` ``rdata[9]``)
   * - insertion / skew, typical
     - 2.181 / 0.355
     - 2.215 / 0.387
   * - insertion / skew, fast
     - 1.487 / 0.247
     - 1.509 / 0.268
   * - capture-mode hold between the functional clocks (fast)
     - +0.078 ns
     - +0.076 ns (``fe_clk`` to ``clk``, ``u_raw_ctrl`` ``entry_value[14]``)
   * - memory inputs, worst hold at the fast corner (own report)
     - +0.079 ns
     - +0.065 ns (``u_base0`` ``A_DIN[13]``)
   * - idle / partial load against full-load standard-cell power
     - 17.6% / 36.8% of 25.723 mW
     - 17.6% / 36.8% of 25.761 mW
   * - static drop at 1.25 times full load, VDD / VSS
     - 0.181% / 0.124%
     - 0.185% / 0.128%
   * - gating
     - 98.7%
     - 98.7% (9,615 of 9,745 flip-flops)
   * - utilization (without spares)
     - 54.06% (53.81%)
     - 54.39% (54.14%), band 53.00% to 54.80%
   * - global route; detailed route and ECO
     - 403 s; 3,148 s
     - 984 s; 3,806 s

What was not run or not checked
-------------------------------

- The layout of release 1.2 was not built again, so the strict check was not run on its GDS; its fault at
  ``u_frame0`` ``A_BIST_ADDR[0]`` (238 at Metal3 against 200) was measured outside the project with the same
  changes to the kit's deck. The check is shown to fail only on the drawn layouts of CI.
- Why the global route and the routing stage took longer than in r33 (984 against 403 s, 3,806 against 3,148 s)
  was not looked into.
- Which endpoint gave -1.805 ns in ``func`` on the routed database before the ECO was not read.

Clock trunk detours, read after the release
-------------------------------------------

``make trunk_detours`` on this run's build folder, after the release (excerpt in ``runs/r34_trunk_detours.txt``):
175 trunk and tap nets, 28,592 um of pin half perimeter and 33,768 um of routed wire. Seven nets are routed 390
to 850 um beyond their half perimeters, round the raw and frame memories, and four of them (``clk_trunk_17_out``,
``clk_trunk_19_out``, ``clk_trunk_20_out``, ``clk_tap_frame_memory_u_frame0_out``) lie on the way to
``u_frame0``'s registers, the latest sinks. With those seven nets' resistance and capacitance scaled to their
half perimeters in the slow SPEF, a what-if and no extraction, the registers read 2.956 to 3.364 ns
(``u_frame0`` 3.074 ns) and the memory clock pins 2.760 to 2.978 ns, so the skew over every sink reads 0.605 ns.

Diode joins, read after the release
-----------------------------------

``make diode_joins`` on this run's final database (excerpt in ``runs/r34_diode_joins.txt``): of the 2,128 memory
inputs, 2,105 keep a diode on their net, and the router joins them to it through Metal2 at most (1,496), Metal3
(460), Metal4 (148) or Metal5 (one, ``u_raw3`` ``A_BIST_WEN``). The other 23 are behind a buffer that a repair put
ahead of them after the diodes stood (names ``hold*``, ``wire*``, ``load_slew*`` and one ``fanout*``), and their
diode stays on the net before it. The strict antenna check above found no item on this run's GDS.
