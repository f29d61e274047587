r18: the routing ECO's clock skew step in a whole flow, and the release run
==========================================================================

Run r18 was built in a clean clone of 32d4e68. Its build folder started with run r17's files up to global route
(synthesis, floorplan, pads, memories, grid, scan, placement, chains, clock tree, global route), which r17 had
built from an empty build folder at 495e689: every stage input from synthesis to global route has the same
content at 32d4e68 as at 495e689, so the content hashes that decide a rerun (``build/klang_tfp/inputs``) matched
and make kept those files. ``make final gds views NUM_CORES=14`` found the inputs of detailed route changed (the
ECO's skew step of 426f671 and ``flow/clock_sinks.tcl``) and rebuilt detailed route with its ECO, the final
database, the GDS and the views. No stage of r18 before detailed route ran again, so r18 is not a build from an
empty folder; r17's record gives those stages.

The own checks ran in the clone with ``make -k own_checks NUM_CORES=4``. A first start of them ran twice at once
in the same build folder by mistake; both were stopped, their simulation, scan and four-state folders and the
clock report's parasitics were deleted, and ``make -k own_checks NUM_CORES=4`` ran again alone. Every own figure
below comes from that second run.

Cause
-----

Run r17 (``runs/r17_clock_leaves_and_eco_buffers.rst``) passed sign-off, but its own clock report read 0.674 ns
of skew at the slow corner against 0.6: the raw memories' clock pins came 0.24 to 0.32 ns ahead of their own
registers, and the two latest registers sat behind padding buffers of their own. 426f671 added a clock skew step
to the routing session's ECO; it had run only on r17's routed database in a session of its own.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (14 threads)
     - result
   * - detailed route and ECO
     - 4,616 s
     - routed as r17 before its ECO: 0 violations, setup met, hold +0.031 ns slow and -0.038 ns fast. ECO: 18
       new buffers made ``sg13g2_buf_8``, 61 nets buffered at their driver; skew step: 0.658 ns read in the
       session, 6 padding buffers removed (``raw_ctrl``'s latest registers), the 12 clock pins of ``u_raw0``,
       ``u_raw1`` and ``u_raw2`` delayed by an ``sg13g2_buf_2`` each, ``u_raw3`` left (lead 0.242 to 0.244 ns);
       hold repair from -0.079 ns (fast, ``u_raw0`` ``A_DIN[1]``) with 34 hold buffers; 132 cells new, resized
       or moved, 263 nets routed again, 0 routing and 0 antenna violations. After the ECO the session reads
       setup met, hold +0.044 ns slow and -0.009 ns fast (TNS -0.017 ns)
   * - final
     - 132 s
     - final database, netlist, SPEF and stream
   * - seal ring and fill
     - 115 s (fill)
     - fill densities as r17 within 0.01 points

The ECO session's hold figure at the fast corner after routing (-0.009 ns) is its own reading; sign-off, one
corner at a time on its own extraction, reads +0.015 ns there (below).

Sign-off
--------

``signoff run signoff/klang_tfp.toml --only slack,placement,power,routing,exceptions,bench,size --record`` wrote
r18's figures to ``runs/signoff.csv`` (b7263a6). Then two whole runs ran side by side on the same database, six
cores each: ``signoff run signoff/klang_tfp.toml -j 6 --record`` in the clone at b7263a6, and ``signoff run
signoff/klang_tfp.toml -j 6 --release`` in a second clone of b7263a6 with the same build folder and an output
folder of its own. The signoff command refuses ``--record`` and ``--release`` in one run.

The release run at b7263a6 (23:33 to 00:31, six cores):

::

   PASS  lock, design, size, structure, placement, equiv, crossings, antenna, grid, parasitics, electrical (28 of
         28), slack (57 of 57), corners, coverage, bench (16 of 16), routing, constrained, exceptions, clocks (27
         of 27), sdc, gatesim (22 of 22), power, macros, ir, mutants, rtl
   PASS  drc          3 of 3 items, 3090 s (note: the kit's extra rules were not run: this is a release of over
                      10,000 cells)
   PASS  lvs          26 of 26 items, 3448 s
   PASS  goals        2 of 2 items
   PASS  record       20 of 20 items
   N/A   frozen, rebuilt, levels, faults
   SIGNOFF PASS klang_tfp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The recorded run at b7263a6, which also runs the kit's extra DRC rules, had passed every check but DRC, mutants
and rtl, which were still running, when this was written (LVS 26 of 26 items in 2,966 s).

Worst slacks from sign-off's timing tables of the recorded run (setup outside the scan lockup latches, which
borrow time and read 0):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow
     - hold, typical
     - hold, fast
   * - ``func``, ``bist``
     - +0.485 ns (``u_baseline`` ``load_delta_odd[15]``)
     - +0.044 ns
     - +0.037 ns
     - +0.015 ns
   * - ``shift``
     - +1.057 ns (a link register's scan input; +0.311 ns at the fast corner)
     - +0.044 ns
     - +0.037 ns
     - +0.015 ns

The worst hold endpoints are now the raw memories' ``B_ADDR[8]`` (``u_raw0`` at the slow and typical corners,
``u_raw1`` at the fast corner), from ``u_decode_array``'s ``read_position[9]``: the memory clock pins that the skew
step delayed are the ones whose inputs lost hold margin. In r17 the worst was +0.025 ns on a synchronizer input of
the SPI target.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - report
     - r17
     - r18
   * - insertion / skew, slow (``flow/clock_report.tcl``)
     - 3.233 / 0.674 ns
     - 3.135 / 0.545 ns: pass
   * - insertion / skew, typical
     - 2.067 / 0.445 ns
     - 2.014 / 0.364 ns
   * - insertion / skew, fast
     - 1.413 / 0.316 ns
     - 1.387 / 0.264 ns
   * - clock pins, slow
     - registers 2.703 to 3.233, memories 2.560 to 2.763 ns
     - registers 2.702 to 3.135 ns (latest ``raw_ctrl`` ``raw_a_wmask_high``), memories 2.589 to 2.756 ns
       (earliest ``u_raw3`` ``B_BIST_CLK``)
   * - memory clock lead, slow
     - 0.172 to 0.323 ns
     - 0.136 to 0.269 ns, inside every memory's window
   * - least margin of a lead above its window's floor (hold), slow / typical / fast
     - 0.190 / 0.121 / 0.073 ns
     - 0.044 / 0.036 / 0.015 ns (``u_raw0``, ``u_raw0``, ``u_raw1``)
   * - hold at the link and memory inputs, fast
     - link +0.700, memories +0.073 ns
     - link +0.701, memories +0.015 ns, none negative of 2,104
   * - clock gating
     - 98.7%
     - 98.7% (9,613 of 9,743 flip-flops)
   * - utilization
     - 53.63%
     - 53.64%
   * - standard-cell power: full load, partial load, idle
     - 25.051, 9.238 (36.9%), 4.453 mW (17.8%)
     - 25.062, 9.241 (36.9%), 4.455 mW (17.8%)
   * - SRAM idle share
     - 5.2%
     - 5.2% (0.052 of 1.000 mW, an estimate from the kit's Liberty model)
   * - static drop at 1.25 times full load
     - VDD 0.177%, VSS 0.112%
     - VDD 0.177%, VSS 0.112%
   * - scan shift on the final netlist
     - 4 chains pass
     - 4 chains pass (2,435 to 2,436 flip-flops each)
   * - four-state run
     - pass
     - pass (17 control outputs known in cycles 257 to 512)
   * - BIST on the final netlist
     - 207,929 cycles, pass
     - 207,929 cycles, pass
   * - workload run lengths
     - 49,173 / 42,879 / 49,803
     - 49,173 / 42,879 / 49,803 cycles, pass

``make views-check NUM_CORES=4`` passed on r18's views, and ``make pin_table`` wrote a pin table equal to the
committed one.

Every own check passes. Skew fell from 0.674 to 0.545 ns at the slow corner and insertion from 3.233 to 3.135
ns. The price is hold margin at the delayed raw memories: their lead over their registers now lies 0.015 ns above
the floor that the memories' hold sets at the fast corner (0.073 ns in r17), which is the +0.015 ns that sign-off
reads at ``u_raw1`` ``B_ADDR[8]``. The skew step keeps each delayed lead at 0.15 ns or more at the slow corner
only; it does not read the hold window at the fast corner, and the ECO's hold repair that follows it is what
restored hold there.
