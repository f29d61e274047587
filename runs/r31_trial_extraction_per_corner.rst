r31: trial of the routing stage with one extraction a corner
=============================================================

Run r31 built the routing stage of ef6863b and everything after it on release 1.1's stages. In release 1.1 the
flow's extraction took every corner in one session, and the corner extracted second came out scaled again, so
the routing ECO and the final stage's summary read the fast corner with about 10% less wire capacitance than
sign-off (``r30_release_1_1_from_empty.rst``). Since ef6863b ``flow/extract.tcl`` runs itself once a corner, and
the routing ECO names the padding buffers' tie nets ``NAME_tie_net``.

The run used a clean clone of ef6863b whose build folder held copies of run r30's stage databases through
global route and their input hashes; ef6863b changed none of those stages' inputs, so the hashes reran the
routing stage and everything after it: ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12 OWN_CORES=3`` from 13:26 UTC
on 2026-12-23, then ``make views-check``, ``make pin_table`` and ``make port_slack_report`` at four threads. It
is not a build from an empty folder, and no release run was made on it.

Routing session
---------------

.. list-table::
   :header-rows: 1

   * - ``reports/5_3_eco_summary.txt`` and the stage log
     - r30 (release 1.1)
     - r31
   * - routed database, fast corner hold
     - -0.040 ns (tns -0.132)
     - -0.014 ns (tns -0.024)
   * - clock skew step
     - 0.629 ns before, 7 padding buffers out of the clock path, 4 memory clock pins delayed
     - the same
   * - first round
     - 179 cells, 352 nets
     - 169 cells, 332 nets
   * - hold rounds (cells)
     - 71, 3, 0
     - 62, then none, since the session read +0.068 ns at the fast corner after it
   * - session's fast hold at the end, and the final stage's
     - +0.049 ns
     - +0.068 ns
   * - sign-off's fast hold
     - +0.0715 ns
     - +0.0684 ns
   * - STA-1652 warnings
     - 928
     - 0
   * - detailed route and ECO, 12 threads
     - 7,556 s
     - 5,388 s

The session now reads the fast corner as sign-off does: the final stage's summary and sign-off both give
+0.068 ns, where release 1.1 read +0.049 ns against sign-off's +0.0715 ns. The hold rounds stop after the first
because their test (hold under 0.065 ns in any scene) now reads the right parasitics.

Sign-off and own checks
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r30 (release 1.1)
     - r31
   * - hold, slow / typical / fast, ``func`` and ``bist``
     - +0.2036 / +0.1299 / +0.0715 ns
     - +0.2034 / +0.1297 / +0.0684 ns
   * - hold, slow / typical / fast, ``shift``
     - +0.1928 / +0.1258 / +0.0715
     - +0.1999 / +0.1296 / +0.0684
   * - hold, slow / typical / fast, ``capture``
     - +0.1926 / +0.1258 / +0.0715
     - +0.1997 / +0.1296 / +0.0684
   * - worst fast hold endpoint
     - ``u_frame_seq`` ``learn_pending[1]``
     - ``u_frame_seq`` ``hop_count[7]``
   * - worst setup outside the lockup latches (slow, ``func``)
     - +0.692 ns
     - +0.688 ns
   * - insertion / skew, slow
     - 3.124 / 0.556 ns
     - 3.159 / 0.591 ns
   * - insertion / skew, typical
     - 1.997 / 0.368
     - 2.024 / 0.395
   * - insertion / skew, fast
     - 1.370 / 0.268
     - 1.395 / 0.294
   * - capture-mode hold between the functional clocks (fast)
     - +0.082 ns
     - +0.082 ns
   * - standard-cell power, full / partial / idle
     - 25.069 / 9.244 / 4.457 mW (36.9%, 17.8%)
     - 25.056 / 9.239 / 4.455 mW (36.9%, 17.8%)
   * - IR drop at 1.25 times full load, VDD / VSS
     - 0.177% / 0.111%
     - 0.177% / 0.111%
   * - utilization (without spares)
     - 53.92% (53.66%)
     - 53.91% (53.65%)
   * - antenna diodes
     - 392
     - 393

Gating (98.7%), SRAM idle power (5.2%), scan shift (4 chains), the four-state run, BIST on the final netlist
(207,929 cycles) and the workload lengths (49,173, 42,879 and 49,803 cycles) are as r30's, and the spare-cell
table was written unchanged.

The skew rose by 35 ps at the slow corner, to 9 ps under its limit. The latest sink is now ``u_frame_seq``
``hop_count[7]``, 80 ps later than in r30, and the whole delay is on one net: the trunk net
``clk_trunk_60_out`` (about 1 mm from ``clk_trunk_60`` to ``clk_tap_seq_u_frame_seq``) was routed again in the
ECO's first round and took two antenna diodes there ("Inserted 2 diodes" after that round's routing), and its
wire delay at the slow corner went from 0.073 to 0.120 ns with the input slew of the tap from 0.158 to 0.239 ns.
No cell on that net changed; whether the router took it up as one of the rewired clock nets of the skew step
or while repairing beside a changed cell was not established. The ECO does not keep clock nets out of its
rerouting, so the skew of a routed database is the own clock report's, read after the ECO.

The views pass their checks and ``make pin_table`` wrote the pin table unchanged. ``make port_slack_report``
reads the outputs from ``u_frame_seq`` 78 ps later than on r30 (``fe_sym`` and the other front-end outputs
+1.838 ns of setup slack at the slow corner in ``func``, against +1.916 ns), with the later clock at that
branch, and ``spi_miso`` +2.650 ns against +2.685 ns; the integration notes keep release 1.1's table.

Sign-off
--------

The recorded run by ``make signoff`` (``signoff run signoff/klang_tfp.toml -j 12 --record``, signoff 1.6d,
from 15:02 UTC, twelve cores), with the kit's extra DRC rules:

::

   PASS  lock, design, size, structure, bench (16 of 16), placement, antenna, equiv, crossings, parasitics
         (3 of 3), electrical (37 of 37), corners (18 of 18), slack (78 of 78), grid, coverage, constrained,
         exceptions, clocks (32 of 32), sdc (40 of 40), gatesim (22 of 22), macros, routing, power, mutants,
         ir, rtl
   PASS  lvs          26 of 26 items, 2706 s
   PASS  drc          3 of 3 items, 9304 s (the main and the extra rules)
   PASS  goals        2 of 2 items
   N/A   record       18 figures written to runs/signoff.csv, not compared
   N/A   rebuilt, frozen, levels, faults
   SIGNOFF PASS klang_tfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It ran to 17:59 UTC. Against release 1.1's file, ``runs/signoff.csv`` changed in four figures: hold 0.068374 ns
(0.071495), power 26.585 mW (26.598), cell area 1.11859e6 um² (1.11895e6) and wire length 3.66497e6 um
(3.66555e6); the file that r31 wrote is the committed one from then on.

Not run on r31: a build from an empty folder, the release run (``--release``), and the layout picture, which
stays release 1.1's.
