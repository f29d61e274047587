r20 (trial): a hold round on the extraction after the routing ECO
==================================================================

Run r20 is a trial after release 1.0, not a release. It was built in a clone of f0e0eb4 with the hold round of
``flow/eco.tcl`` and the ``ECO_HOLD_ROUNDS`` setting of the Makefile added, from run r19's files up to global
route (copied with their content hashes, so no earlier stage ran again), by ``make route NUM_CORES=14
ECO_HOLD_ROUNDS=2``, ``make final NUM_CORES=14 ECO_HOLD_ROUNDS=2`` and ``make gds NUM_CORES=8
ECO_HOLD_ROUNDS=2``. Detailed routing and the first ECO round ran as in r19, at the same thread count.

Cause
-----

Release 1.0 (run r19, ``runs/r19_release_from_empty_build.rst``) signs off with +0.015 ns of hold at the fast
corner at ``u_raw1`` ``B_ADDR[8]``. The routing ECO's hold repair runs before the nets that the ECO makes are
routed: the skew step's delaying buffers ahead of the raw memories' clock pins and the isolating buffers at
drivers. It reads those nets as wires of no length. On the extraction after the ECO's routing, the session read
-0.009 ns on that path (capture clock 1.330 ns through ``clk_skew_1125068``, data 0.361 ns, memory hold time
0.292 ns).

Change
------

With ``ECO_HOLD_ROUNDS=2``, when the extraction after the ECO's routing reads hold under 0.06 ns at the fast
corner, the session repairs hold again on that extraction (``repair_timing -hold -hold_margin 0.06``), legalizes
the new cells with every other cell locked, routes the changed nets again and extracts once more. The default
stays 1, which builds release 1.0.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (14 threads)
     - result
   * - detailed route and ECO
     - 2,601 s
     - first round as r19 (132 cells, 263 nets, -0.009 ns hold at the fast corner in the session); hold round:
       15 endpoints under the margin, 10 hold buffers (from -0.009 ns at ``u_raw1`` ``B_ADDR[8]`` to +0.062 ns),
       10 cells new, 20 nets routed again, 0 routing and 0 antenna violations. On the third extraction the
       session reads setup met, hold +0.162 ns slow and +0.062 ns fast
   * - final
     - 97 s
     - 

Sign-off and own checks
-----------------------

``signoff run signoff/klang_tfp.toml --only slack,electrical,corners,clocks -j 8`` on r20's final database:
SIGNOFF PARTIAL with slack (57 of 57), electrical (28 of 28), corners and clocks (27 of 27) passing.

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (release 1.0)
     - r20 (trial)
   * - worst hold, ``func`` and ``bist``: slow / typical / fast (sign-off)
     - +0.044 / +0.037 / +0.015 ns, all at the raw memories' ``B_ADDR[8]``
     - +0.162 / +0.124 / +0.063 ns (fast: ``u_mbist`` ``mismatch_held[0]`` scan input)
   * - worst hold, ``shift``: slow / typical / fast (sign-off)
     - +0.044 / +0.037 / +0.015 ns
     - +0.072 / +0.046 / +0.026 ns (``u_reg_file`` ``ack_rdata[6]`` to the SPI target's synchronizer)
   * - worst setup outside the scan lockup latches (sign-off)
     - +0.485 ns slow ``func``; ``shift`` +1.057 slow, +0.311 fast
     - the same
   * - hold at the memory inputs, fast (``make hold_reports``)
     - +0.015 ns
     - +0.088 ns (``u_base1`` ``A_DIN[55]``), none negative of 2,104
   * - least margin of a memory clock lead above its window's floor, slow / typical / fast
     - 0.044 / 0.036 / 0.015 ns
     - 0.162 / 0.134 / 0.087 ns
   * - insertion / skew (``make clock_reports``), slow, typical, fast
     - 3.135 / 0.545, 2.014 / 0.364, 1.387 / 0.264 ns
     - 3.134 / 0.545, 2.013 / 0.363, 1.386 / 0.263 ns

A whole sign-off run of r20 in the trial clone, ``signoff run signoff/klang_tfp.toml -j 8`` with an output folder
of its own and without ``--record`` (04:23 to 05:52, the kit's extra DRC rules included): SIGNOFF PASS, 30
passed (DRC 3 of 3 items in 5,134 s, LVS 26 of 26, record 20 of 20 against r19's ``runs/signoff.csv``), with
hold 0.025893 ns, power 26.592 mW, cell area 1.1078e6 um² and wire length 3.6522e6 um against r19's 0.015225,
26.591, 1.1076e6 and 3.6514e6.

``make -k reports scan_shift bist_netlist NUM_CORES=4 ECO_HOLD_ROUNDS=2`` in the trial clone: gating 98.7%,
utilization 53.64%, standard-cell power 25.063 mW at full load, 9.242 (36.9%) partial, 4.455 (17.8%) idle, SRAM
idle 5.2%, static drop at 1.25 times full load 0.177% VDD and 0.112% VSS, scan shift through 4 chains and BIST
on the final netlist (207,929 cycles) pass. The four-state run and the workload run lengths read only the RTL
and were not run again. The views and the pin table were not built for r20.

Result
------

The hold round takes the fast corner's hold at the memories from +0.015 to +0.063 ns at sign-off, for 10 buffers
and 20 rerouted nets, with setup, insertion and skew unchanged. The ``shift`` mode's worst hold is now the path from
``u_reg_file`` ``ack_rdata[6]`` to the SPI target's synchronizer at +0.026 ns at the fast corner, which was
r19's second-worst in that mode with the same slack; the round runs with the functional constraints and leaves
it as it was. The
round is not in release 1.0. r20 passes the whole sign-off run and the own checks that read the layout, but it
was built from r19's stage files in a development clone, not from an empty build folder at a commit of main, so
its default stays off until such a run judges a build with it.
