r33: release 1.2, link recovery and assertion repairs in a new layout
=====================================================================

Release 1.2 carries two RTL repairs. Link recovery counts the answers that the front end still owes, so an answer
to an old strobe is no longer taken as the next capture's symbol 0 (interface, Link errors). The assertions that
compare with ``$past`` on a unit's gated clock skip the history from before a reset. The second change is left
out of synthesis, and ``make synth`` gives a byte-equal netlist with and without it. The routing stage is that of
ef6863b (one extraction a session a corner, tie nets named apart), first signed off as trial r31.

Runs
----

Run r32 started ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 OWN_CORES=3`` in a clean clone of 1c01297 with an
empty build folder. It was stopped in the routing stage's hold round, because the new bench run ``link_recovery``
showed that the first repair counted an early ``fe_frame`` as an answer begun (fixed in 4f82588). On this
machine the stages through global route took 17 minutes.

Run r33 ran the same make in a clean clone of 4f82588 with an empty build folder, from 05:20 UTC. Every stage and
the GDS were written by 06:32. Its recorded sign-off run was stopped three minutes in, because the routing
session read -0.047 ns of setup at the fast corner in ``shift`` and ``capture``: ``scan_in[3]`` to
``u_link_rx`` ``frame_capture``, the falling-edge register at the head of chain 3.

::

   Startpoint: scan_in[3] (input port clocked by clk)
   Endpoint: u_core/u_link_rx/frame_capture$_DFF_NN0_ (rising edge-triggered flip-flop clocked by clk')
                            25.000   25.000 v input external delay
                            25.599   data arrival time
                            25.985   clock at frame_capture/CLK (0.985 ns of latency)
                            25.553   data required time (0.25 ns uncertainty, 0.183 ns setup)
                            -0.046   slack (VIOLATED)

The tester drove ``scan_in`` 20 to 25 ns after the rising edge of ``clk``, and that register takes the falling
edge at 25 ns. The path had only the clock latency to spare. In earlier layouts it passed by a few tens of
picoseconds, and in r33 its latency was shorter. c79e398 has the tester drive ``scan_in`` 15 to 20 ns after the
rising edge, as it drives the other inputs. The shift and capture constraints, sign-off's port entry and the
interface and integration notes were changed together. The mode constraints are inputs of the routing stage, so
``make signoff`` was started again at 06:36 in the same clone, brought to c79e398, on the same build folder.
It ran the routing stage and everything after it again. The stages before the routing stage have the same
inputs at 4f82588 and c79e398, so the build folder is what an empty one gives at c79e398. The second routing
stage wrote ``5_2_drt.odb``, ``6_1_final.odb``, ``final.def`` and ``final.v`` byte-equal to the first, and the
same routing-session summary except the two scan-input lines. The GDS differs from the first in its stream
date.

A sign-off run of the first routing stage's copy with c79e398's constraints, at three jobs, passed every item
up to ``sdc`` (slack 78 of 78) and was stopped in its DRC once the recorded run had reached the same point.

.. list-table:: Stage times, r33 at twelve threads (the routing stage shared the machine with other runs)
   :header-rows: 1

   * - stage
     - time
   * - synthesis
     - about 1 minute
   * - floorplan, pads, memories, grid, scan swap
     - 24 s
   * - global and detailed placement, chains
     - 224 s
   * - clock tree
     - 213 s
   * - global route
     - 403 s
   * - detailed route, ECO and hold round
     - 3,075 s (first), 3,148 s (again at c79e398)
   * - final stage
     - 92 s

Routing session
---------------

From ``reports/5_3_eco_summary.txt`` of the run at c79e398:

::

   routed, slow: setup worst slack -1.765 tns -1.765, hold worst slack 0.115 tns 0.000
   routed, fast: setup worst slack 0.000 tns 0.000, hold worst slack -0.076 tns -0.145
   routed, shift_fast: setup worst slack 0.000 tns 0.000, hold worst slack -0.076 tns -0.145
   clock skew before the eco, slow corner, extracted, without derates: 0.484 ns (3.178 to 3.662)
   clock skew step: 0 padding buffers taken out of the clock path (), 0 memory clock pins delayed ()
   after the eco, slow: setup worst slack 0.000 tns 0.000, hold worst slack 0.020 tns 0.000
   after the eco, fast: setup worst slack 0.000 tns 0.000, hold worst slack -0.059 tns -0.193
   after hold round 1 (45 cells), fast: setup worst slack 0.000 tns 0.000, hold worst slack 0.072 tns 0.000

The first round changed 124 cells and routed 251 nets again, six of them long nets given an ``sg13g2_buf_8``.
The routed database's one setup miss of -1.765 ns in ``func`` was gone after that round. Which endpoint it was
was not read. The hold round changed 45 cells, and the session's fast hold of +0.072 ns equals sign-off's. The
skew was under the step's 0.53 ns before the ECO, so the step changed nothing, and no clock net was seen to
be routed again.

Sign-off
--------

The recorded run by ``make signoff`` (``signoff run signoff/klang_tfp.toml -j 12 --record``, signoff 1.6d, at
c79e398, 07:32 to 08:53 UTC), with the kit's extra DRC rules:

::

   PASS  lock, design, size, structure, placement, equiv, bench (17 of 17, twelve runs), antenna, parasitics,
         electrical (37 of 37), corners (18 of 18), slack (78 of 78), grid, crossings, coverage, constrained,
         clocks (32 of 32), exceptions, sdc (40 of 40), macros, gatesim (24 of 24), power, mutants, routing,
         ir, rtl
   PASS  lvs          26 of 26 items passed, 1758 s
   PASS  drc          3 of 3 items passed, 4842 s (the main and the extra rules)
   PASS  goals        2 of 2 items
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS klang_tfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release run needs the record of its own layout, which the recorded run writes only at its end. So a run of
every check but DRC and LVS with ``--record`` (SIGNOFF PARTIAL, 27 passed) wrote ``runs/signoff.csv`` in a
second clone of c79e398 on r33's build folder, and ``signoff run signoff/klang_tfp.toml --release -j 8`` ran
there from 08:24 beside the recorded run: SIGNOFF PASS, 30 passed, DRC 3 of 3 without the extra rules (1,395
s), LVS 26 of 26 (1,774 s), record 20 of 20. The file that the partial run wrote is byte-equal to the one that
the recorded run wrote, which is ``runs/signoff.csv``. Against release 1.1's record it changes the cell area
(1.11859e+06 to 1.12482e+06 um2), hold (0.068374 to 0.072279 ns), power (26.5853 to 27.2533 mW), synthesized
cells (42,021 to 41,831), timed endpoints (103,294 to 103,323) and wire length (3.66497e+06 to 3.64837e+06 um).

The mutant run catches 26 of 30 in the whole draw and 18 of 20 in control logic (survivors 7, 16, 23, 30, 97 and
98, as in the README). Coverage is 99.50% of lines and 98.7% of branches.

Own checks
----------

``make -k own_checks`` (by ``make signoff``, three threads) passed every check:

::

   insertion 3.391 ns against 3.500: pass       skew 0.496 ns against 0.600: pass      (slow)
   insertion 2.181 ns against 3.500: pass       skew 0.355 ns against 0.600: pass      (typical)
   insertion 1.487 ns against 3.500: pass       skew 0.247 ns against 0.600: pass      (fast)
   memory input pins with negative hold slack: 0 of 2104 (fast, worst +0.079 ns)
   flip-flops 9745, behind a clock gate 9615, share 98.7% against at least 90.0%: pass
   utilization 54.06% against the planned 53% (band 53.00% to 54.80%): pass
   VDD: at 1.25 times the power 2.17 mV (0.181%) against 2.0%: pass
   VSS: at 1.25 times the power 1.49 mV (0.124%) against 2.0%: pass
   standard cells, idle: 4.518 of 25.723 mW, 17.6% against at most 18%: pass
   standard cells, partial load: 9.459 of 25.723 mW, 36.8% against at most 45%: pass
   memories, idle: 0.052 of 1.000 mW, 5.2% against at most 15%: pass
   SCAN PASS 4 chains (2,436, 2,436, 2,436 and 2,437 shifts)
   FOURSTATE PASS 17 control outputs known in cycles 257 to 512
   BIST on the final netlist: BENCH PASS, 207,929 cycles
   full_load 49,173, partial_load 42,879, idle 49,803 cycles (under 50,000)

The capture-mode hold report reads +0.078 ns between the functional clocks at the fast corner (``fe_clk`` to
``clk``). The spare-cell table was written again with the clusters' new centres (``doc/spare_cells.rst``).
After the make, ``make views-check`` passed on r33's views and ``make pin_table`` wrote the committed pin table
unchanged. ``make port_slack_report`` ran on the copy of r33's folder whose final database is byte-equal to r33's; the
integration notes give its table.

.. list-table:: Against release 1.1
   :header-rows: 1

   * - figure
     - r30 (release 1.1)
     - r33 (release 1.2)
   * - hold, slow / typical / fast, every mode (sign-off)
     - +0.2036 / +0.1299 / +0.0715 ns (``func``, ``bist``)
     - +0.1920 / +0.1235 / +0.0723 ns (``u_reg_file`` report buffer scan inputs)
   * - worst setup outside the lockup latches, slow, ``func`` (sign-off)
     - +0.692 ns
     - +0.355 ns (``u_base1`` read data to ``u_baseline`` ``post_wdata[9]``)
   * - insertion / skew, slow
     - 3.124 / 0.556 ns
     - 3.391 / 0.496 ns
   * - insertion / skew, typical
     - 1.997 / 0.368
     - 2.181 / 0.355
   * - insertion / skew, fast
     - 1.370 / 0.268
     - 1.487 / 0.247
   * - capture-mode hold between the functional clocks (fast)
     - +0.082 ns
     - +0.078 ns (``fe_clk`` to ``clk``, ``u_raw_ctrl`` ``entry_value[14]``)
   * - memory inputs, worst hold at the fast corner (own report)
     - +0.077 ns
     - +0.079 ns
   * - gating
     - 98.7%
     - 98.7% (9,615 of 9,745 flip-flops)
   * - utilization (without spares)
     - 53.92% (53.66%)
     - 54.06% (53.81%), band 53.00% to 54.80%
   * - logic cells that the spare clusters are counted against
     - 39,495
     - 39,326 (496 spare cells, 1.26%)
   * - detailed route and ECO
     - 7,556 s (2.0 GHz machine)
     - 3,148 s

The layout moved: ``segment`` (blue) now sits east between the memory pairs, the decode array (red) south of the
middle beside the raw memories, and ``row_noise`` (light green) north-west (``runs/routed.png``). The slow
corner's latest clock sink is ``u_frame0`` ``rdata[3]`` at 3.391 ns, 0.109 ns under the insertion limit.

What was not run or not checked
-------------------------------

- The first routing stage's GDS and the second's were not compared by content. Their databases, DEF and netlist
  are byte-equal.
- Which endpoint gave -1.765 ns in ``func`` on the routed database before the ECO was not read.
