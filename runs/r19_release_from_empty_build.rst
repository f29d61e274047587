r19: release 1.0 from an empty build folder, the whole sign-off run and the release run
=========================================================================================

Run r19 was built in a clean clone of f0e0eb4 with an empty build folder, by ``make signoff NUM_CORES=14
SIGNOFF_JOBS=10 OWN_CORES=4``: synthesis, every stage to the sealed and filled GDS, the hand-off views, then
``signoff run signoff/klang_tfp.toml -j 10 --record`` beside the own checks (``make -k own_checks NUM_CORES=4``).
The make ran once, from 01:24 to 03:47 UTC on 2026-12-22, without a stop. Beside it, once the views were
written, ``signoff run signoff/klang_tfp.toml -j 5 --release --out <own folder>`` ran in a second clone of
f0e0eb4 whose build folder was a link to r19's. After the own checks, ``make views-check NUM_CORES=4`` and
``make pin_table NUM_CORES=4`` ran in the clone.

Cause
-----

Run r18 (``runs/r18_clock_skew_step.rst``) passed sign-off, but its stages up to global route were run r17's
files, so release 1.0 had no build from an empty folder at its own commit. f0e0eb4 holds the stage inputs of r18
(flow scripts, constraints, RTL and settings have the same content) and adds only ``OWN_CORES`` to ``make
signoff``, so that the own checks beside the signoff command take four threads without a stop by hand.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (14 threads)
     - result
   * - synthesis
     - 52 s
     - 42,021 cells (sign-off's count)
   * - floorplan, pads, memories, grid, scan
     - 20 s
     - 
   * - global placement, detailed placement, chains
     - 113 s, 67 s, 27 s
     - 
   * - clock tree
     - 182 s
     - 17 taps without a tree, 3 gated tree roots moved beside their gate, 239 stragglers moved to a nearer leaf,
       104 stranded behind 54 buffers, 52 fanout splits, 784 padding buffers, ``fe_clk`` padding 10 buffers:
       each as in r17
   * - global route
     - 772 s
     - no overflow; 295 and 7 hold buffers, as in r17
   * - detailed route and ECO
     - 1,925 s
     - routed: 38 slew and 20 capacitance misses before the ECO; ECO: 20 buffers in 39 nets, 18 made
       ``sg13g2_buf_8``, 61 nets buffered at their driver; skew step 0.658 ns read in the session, 6 padding
       buffers removed, 12 memory clock pins delayed, ``u_raw3`` left (lead 0.242 to 0.244 ns); 34 hold buffers;
       132 cells new, resized or moved, 263 nets routed again: each as in r18
   * - final
     - 88 s
     - final database, netlist, SPEF and stream
   * - seal ring and fill
     - 55 s (fill)
     - fill densities equal to r18's to the reported 0.01 point

The stage times are shorter than r17's and r18's (clock tree 182 s against 337 s, detailed route and ECO 1,925 s
against 4,616 s) at the same thread count: this machine is faster, and every count and figure that the logs give
is the same.

Sign-off
--------

The release run at f0e0eb4 (02:36 to 03:10, five cores):

::

   PASS  lock, design, size, structure, placement, crossings, antenna, equiv, grid, bench (16 of 16),
         parasitics, electrical (28 of 28), corners, slack (57 of 57), macros, routing, coverage, power,
         constrained, clocks (27 of 27), exceptions, sdc, ir, gatesim (22 of 22), rtl, mutants
   PASS  drc          3 of 3 items, 1569 s (note: the kit's extra rules were not run: this is a release of
                      over 10,000 cells)
   PASS  lvs          26 of 26 items, 1987 s
   PASS  goals        2 of 2 items
   PASS  record       20 of 20 items
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS klang_tfp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The recorded run by ``make signoff`` at f0e0eb4 (02:22 to 03:47, ten cores), with the kit's extra DRC rules:

::

   PASS  lock, design, size, structure, antenna, placement, bench (16 of 16), equiv, crossings, grid,
         parasitics, electrical (28 of 28), corners, slack (57 of 57), coverage, constrained, clocks (27 of
         27), sdc, exceptions, macros, gatesim (22 of 22), power, routing, mutants, ir, rtl
   PASS  lvs          26 of 26 items, 1894 s
   PASS  drc          3 of 3 items, 5099 s (the main and the extra rules; no note that any were left out)
   PASS  goals        2 of 2 items
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS klang_tfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The recorded run wrote ``runs/signoff.csv`` equal to the committed file, so the clone's checkout stayed clean.

After the release commit was tagged ``v1.0`` (4647c51), ``signoff run signoff/klang_tfp.toml -j 6 --release`` ran
in a clone of the tag with r19's build folder (04:18 to 04:52): SIGNOFF PASS, 30 passed, with the same items as
the release run at f0e0eb4.

Every figure that both runs give equals r18's: ``runs/signoff.csv`` (hold 0.015225 ns, power 26.591 mW, wire
length 3.6514e6 um, cell area 1.1076e6 um²), the worst hold slacks (+0.044 ns slow, +0.037 typical, +0.015
fast, at the raw memories' ``B_ADDR[8]``), coverage (99.50% of lines, 98.68% of branches) and the mutant
survivors (7, 16, 23, 30 in the whole draw, 97 and 98 in control logic).

Own checks
----------

Each figure equals r18's (``runs/r18_clock_skew_step.rst``):

.. list-table::
   :header-rows: 1

   * - report
     - r19
   * - insertion / skew (``flow/clock_report.tcl``)
     - slow 3.135 / 0.545 ns, typical 2.014 / 0.364, fast 1.387 / 0.264: pass
   * - memory clock lead, slow
     - 0.136 to 0.269 ns, inside every memory's window at every corner
   * - hold at the link and memory inputs, fast
     - link +0.701 ns, memories +0.015 ns (``u_raw1`` ``B_ADDR[8]``), none negative of 2,104
   * - clock gating
     - 98.7% (9,613 of 9,743 flip-flops): pass
   * - utilization
     - 53.64%: pass
   * - standard-cell power: full load, partial load, idle
     - 25.062, 9.241 (36.9%), 4.455 mW (17.8%): pass
   * - SRAM idle share
     - 5.2% (0.052 of 1.000 mW, an estimate from the kit's Liberty model): pass
   * - static drop at 1.25 times full load
     - VDD 0.177%, VSS 0.112%: pass
   * - scan shift on the final netlist
     - 4 chains pass
   * - four-state run
     - pass (17 control outputs known in cycles 257 to 512)
   * - BIST on the final netlist
     - 207,929 cycles, pass
   * - workload run lengths
     - 49,173 / 42,879 / 49,803 cycles, pass

``make views-check`` passed (worst hold of the timing models +0.044, +0.037 and +0.015 ns; the netlist with
supplies holds the 59,498 cells of the linked netlist and 170,581 physical cells), and ``make pin_table`` wrote a
pin table equal to the committed one.

Result
------

From an empty build folder at f0e0eb4, the flow made the same database as r18 and every own check and sign-off
check passes. Release 1.0 is this database. The hold margin at the raw memories stays +0.015 ns at the fast
corner, which the README lists as open. The ECO's own reading on the extraction after its routing shows why
(``reports/5_3_eco_hold.txt``): at ``u_raw1`` ``B_ADDR[8]`` the capture clock reaches the memory at 1.330 ns
through the skew step's ``clk_skew_1125068``, the data leaves ``u_decode_array`` ``read_position[9]`` at 1.262 ns
and takes 0.361 ns through an isolating ``sg13g2_buf_8`` and an ``sg13g2_buf_2``, and the memory's hold time is
0.292 ns: -0.009 ns in the session. The ECO's hold repair ran before those buffers' nets were routed and read
them as wires of no length, so it saw a margin that the routed nets do not keep.
