Run r21: the routing ECO with every mode loaded (trial)
======================================================

Run r21 tried the routing session of release 1.1 on a design built by the release 1.0 flow. A build folder was
made from empty at 50e4fa4 through global route (``make final NUM_CORES=8``, stopped after ``5_1_grt.odb``), and
``flow/detail_route.tcl`` of the release 1.1 flow then ran on that database at 8 threads in a folder of its own:
detailed route, the ECO with the four modes loaded, and the hold round. ``flow/finish.tcl`` followed, and
``signoff run signoff/klang_tfp.toml --only slack,clocks,electrical,constrained,crossings,sdc,exceptions,corners,parasitics``
with the ``capture`` mode in the configuration. The database has no spare cells. DRC, LVS, power and the own
checks were not run on it.

Modes in one session
--------------------

OpenSTA in OpenROAD 26Q2 keeps several modes of constraints side by side, and a scene for each mode and
corner. Three things came up before the session worked:

- ``read_sdc -mode`` into a session that ``define_corners`` had set up made the old ``slow`` and ``fast``
  scenes a second time beside the new ones, and ``set_layer_rc`` on such a session aborted in
  ``est::EstimateParasitics::setLayerRC`` (an assertion in a vector index). ``open.tcl`` therefore reads the
  libraries without corners when a session sets ``::flow_modes``, and defines every scene itself.
- ``set_mode`` does not move later commands into a mode that exists already: after ``set_mode func`` the
  command mode was still the last one created (``bist``), so ``set_propagated_clock`` went four times into
  that mode, and the other modes timed the routed tree as ideal. Each mode is now read from a file of its own
  that sources the mode's constraints and propagates its clocks.
- ``check_setup`` on every mode at once reported 302 register pins with several clocks: the registers behind
  the test clock muxes take ``fe_clk`` or ``spi_sck`` in ``func`` and ``clk`` in ``shift`` and ``capture``. That
  one check is left out in such a session.

Results
-------

The ECO session's summary (``reports/5_3_eco_summary.txt``), worst hold in any mode:

.. list-table::
   :header-rows: 1

   * - point in the session
     - slow (ns)
     - fast (ns)
   * - routed, before the ECO
     - +0.031
     - -0.038
   * - after the ECO's routing (46 hold buffers, 138 cells changed, 275 nets routed again)
     - +0.075
     - +0.012
   * - after the hold round (9 hold buffers, 18 nets routed again)
     - +0.199
     - +0.063

Sign-off on the finished database passed slack (78 of 78 items), clocks, electrical, constrained, crossings,
sdc, exceptions, corners and parasitics, with the ``capture`` mode timed at every corner. Its worst hold is
+0.0617 ns at the fast corner in ``func``, ``shift``, ``capture`` and ``bist`` alike, on a scan input
(``u_decode_array`` ``raw_b_en[0]`` to ``u_mbist`` ``mismatch_held[0]``/SCD), where the repair's 0.06 ns margin
stops it. ``capture`` reads recovery +5.09 ns and removal +12.24 ns or more, from ``rst_n`` through the
synchronizer bypass.

``flow/capture_hold_report.tcl`` reads hold in ``capture`` between the registers of each functional clock
(taken from the functional constraints) at the fast corner:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - routed, before the ECO (ns)
     - final (ns)
   * - ``fe_clk``
     - ``clk``
     - +0.181
     - +0.177
   * - ``clk``
     - ``fe_clk``
     - +0.270
     - +0.269
   * - ``spi_sck``
     - ``clk``
     - +0.227
     - +0.220
   * - ``clk``
     - ``spi_sck``
     - +0.026 (``ack_rdata[6]`` to ``u_ack_sync`` ``stage1[6]``)
     - +0.072 (``ack_rdata[9]`` to ``stage1[9]``)

The path from ``reg_file``'s acknowledge data to the SPI target's synchronizer is the one that trial r20 left at
+0.026 ns in ``shift``: r20's hold round loaded only the functional constraints, in which that crossing has no
hold check. With every mode loaded the first round repaired it.

The report failed, as it must, with the capture constraints changed to 0.15 ns of hold uncertainty: -0.028 ns
from ``clk`` to ``spi_sck``, "1 domain pairs miss hold in the capture mode". Removing the 14 hold buffers ahead
of the synchronizer's first stage from the final database did not make it fail (+0.020 ns), so that database
was no bad input.

The session took 3,672 s at 8 threads for detailed route, the ECO and the hold round (r19: 1,925 s at 14
threads without the hold round and with one mode).

Whole sign-off run and own checks
---------------------------------

The finished database then got the seal ring and fill (``make gds``), a whole sign-off run without ``--record``
(``signoff run signoff/klang_tfp.toml -j 7``, the kit's extra DRC rules included) and ``make -k own_checks`` with
2 threads, in the same build folder. The hand-off views were not built. The stage files before global route
came from release 1.0's flow, so the build folder's content hashes were brought to the later flow's before these
steps, which kept every stage from running again.

Every own check passed: clock reports (insertion and skew 3.132 / 0.542 ns slow, 2.015 / 0.365 typical, 1.389 /
0.266 fast; every memory lead inside its window), hold reports (memory inputs +0.085 ns at the fast corner, link
inputs +0.700 ns), the capture hold reports, gating 98.7% (9,613 of 9,743), utilization 53.64%, power (standard
cells 25.041 mW full load, 9.233 partial, 36.9%, 4.451 idle, 17.8%; SRAM idle 5.2%; drop 0.142% VDD at full load),
the scan shift through four chains, the four-state run, BIST on the final netlist (207,929 cycles) and the
workload run lengths (49,173, 42,879 and 49,803 cycles).

The whole sign-off run gave SIGNOFF FAIL with 29 passed: DRC 3 of 3 items with the kit's extra rules (5,086 s),
LVS 26 of 26, and every other check but one passed. The ``record`` item failed on two figures that the fourth
mode changes, against ``runs/signoff.csv`` as release 1.0 recorded it:

::

   FAIL  record       18 of 20 items passed, 0 s
           fail exceptions: 27, recorded as 23 (within 0.02)
           fail timed_endpoints: 1.0329e+05, recorded as 69235 (within 1.38e+03)

The four added exceptions are the capture mode's case analysis and disabled arcs, and the added endpoints are
the capture mode's. A recorded run of release 1.1 will write the file again; this trial was run without
``--record`` because its stages before global route are release 1.0's.
