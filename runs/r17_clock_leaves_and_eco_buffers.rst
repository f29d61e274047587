r17: far clock sinks on leaves of their own, the routing ECO's wire buffers sized up
====================================================================================

Run r17 was built from a clean clone of 495e689 with an empty build folder, by ``make signoff NUM_CORES=14
SIGNOFF_JOBS=10``. The make was stopped once while detailed routing had just begun and started again in the same
clone, so every stage up to global route ran once and detailed routing ran from its start again. When the signoff
command started, the own checks that ``make signoff`` starts beside it were stopped and run again with ``make -k
own_checks NUM_CORES=4`` in the same clone, so that they and the sign-off run's ten cores fit the machine's 15.

Cause
-----

Run r16 (``runs/r16_root_buffers_and_slew_eco.rst``) left sign-off open on three counts:

- 11 clock pins over 150 ps at the typical corner. They sat 280 to 390 um from the driver of their leaf net, on
  three leaves of ``baseline`` and ``raw_ctrl`` gated nets. Each of those leaves also held a dummy load of the
  tree builder (an ``sg13g2_inv_1`` with its output open), so the straggler step of the clock tree stage did not
  take the net for a leaf and passed its far sinks over. On r16's tree database 25 leaf nets had a sink more than
  150 um from their driver, the farthest 528 um.
- Two memory inputs over their slew limit (``u_frame1`` ``A_BIST_ADDR[8]`` and ``[4]``), each behind an
  ``sg13g2_buf_1`` that ``repair_design`` put on a long wire in the routing session's ECO, where the nets it
  makes have no extracted parasitics.
- Skew 0.623 ns at the slow corner. On r16's final database the six latest clock pins were ``raw_ctrl``'s raw
  address registers at 3.355 to 3.392 ns, against 3.216 ns for the next: four of them sat behind straggler
  buffers that hung on one ``raw_ctrl`` leaf net, which those buffers had grown to 0.229 pF (0.333 ns through
  its driver and 0.332 ns to and through each straggler buffer).

Changes
-------

- a035454: a dummy load no longer makes a clock net a branch, so such leaves go through the straggler step;
  stranded sinks of one leaf within 60 um share one ``sg13g2_buf_4`` at their centre. In the routing ECO every
  buffer that ``repair_design`` adds on a net spanning more than 100 um becomes an ``sg13g2_buf_8``; on r16's
  routed database this picks the buffer before ``A_BIST_ADDR``. The ECO summary gives the slew and load
  violations after the ECO.
- 495e689: a straggler buffer is driven from the net ahead of its leaf's driver, so it is a leaf of its own with
  as many stages as its former siblings, and the long wire lies ahead of it.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (14 threads)
     - result
   * - clock tree
     - 337 s
     - 17 taps without a tree, 3 gated tree roots moved beside their gate, 239 stragglers moved to a nearer
       leaf, 104 stranded behind 54 buffers (r16: 136 moved, 61 buffered one each), 52 fanout splits, 784
       padding buffers (r16: 1,013); slow setup -0.336 ns, hold met at both corners
   * - global route
     - 1,647 s
     - no overflow; before repair slow setup -1.499 ns (TNS -108.5) and hold -0.231 ns fast; after repair and
       antennas -0.069 ns (TNS -0.10) slow and hold +0.044 ns fast
   * - detailed route and ECO
     - 4,525 s
     - routed: 0 violations, setup met, hold +0.031 ns slow and -0.038 ns fast, 38 slew and 20 load misses with
       the pads; ECO: 20 buffers in 39 nets by ``repair_design``, 18 new buffers made ``sg13g2_buf_8``, 61 nets
       buffered at their driver, 33 hold buffers, 119 cells new, resized or moved, 235 nets routed again, 0
       routing and 0 antenna violations; after: setup met, hold +0.190 ns slow and +0.042 ns fast
   * - final
     - 203 s
     - setup met, hold +0.190 ns slow and +0.042 ns fast

On the tree database the farthest sink of any leaf net lies 200 um from its driver (r16: 528 um, and 25 leaves
over 150 um), as an ad-hoc OpenROAD query of both tree databases read (it is not part of the flow); the straggler step's own limit is 200 um. The
flow's own clock report at placement parasitics read insertion 3.189 ns and skew 0.496 ns at the slow corner on
the tree database (r16's tree database: 3.312 / 0.428 ns).

The ECO summary's line after the ECO counts 51 slew and 51 load violations against 90% of the constraints'
limits, pads included; it is a count in the ECO's own session, not a sign-off figure.

Sign-off
--------

The first sign-off run, in the clone at 495e689, found electrical and clocks with nothing failing under their
pending rows, and so failed them on those rows (``nothing fails under the pending row ...: remove the row``).
It was stopped after 14 minutes, f8707fa removed both rows, the clone was moved to f8707fa (only the pending list
changed, and no stage was rebuilt), and ``signoff run signoff/klang_tfp.toml -j 10 --record`` was started again
by hand in the clone, as ``make signoff`` starts it (18:43 to 21:15). Its result:

::

   PASS  lock, design, size, structure, placement, bench (16 of 16), antenna, equiv, crossings, parasitics,
         electrical (28 of 28), grid, slack (57 of 57), coverage, corners, exceptions, constrained, clocks (27 of
         27), sdc, gatesim (22 of 22), macros, routing, power, mutants, ir, rtl
   PASS  lvs          26 of 26 items, 2810 s
   PASS  drc          3 of 3 items, 9054 s
   PASS  goals        2 of 2 items
   N/A   frozen, rebuilt, levels, faults, record (18 figures written to runs/signoff.csv)
   SIGNOFF PASS klang_tfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup and hold are met in every mode at every corner. Over all endpoints but the scan lockup latches (which
borrow time and read 0), the worst setup slack is +0.475 ns at the slow corner in ``func`` and ``bist``
(``u_baseline`` ``load_delta_odd[15]``) and +0.309 ns at the fast corner in ``shift`` (a link register's scan
input); the worst hold slack is +0.037 ns at the fast corner in ``func`` and ``bist`` (a scan input of
``u_mbist``) and +0.025 ns at the fast corner in ``shift`` (``u_spi_target`` ``u_ack_sync`` ``stage1[6]``), as
read from sign-off's timing tables.

Own checks
----------

``make -k own_checks NUM_CORES=4`` in the clone at 495e689 (the own checks do not read the pending list):

.. list-table::
   :header-rows: 1

   * - report
     - r16
     - r17
   * - insertion / skew, slow (``flow/clock_report.tcl``)
     - 3.392 / 0.623 ns
     - 3.233 / 0.674 ns: skew over by 0.074 ns
   * - insertion / skew, typical
     - 2.173 / 0.422 ns
     - 2.067 / 0.445 ns
   * - insertion / skew, fast
     - 1.490 / 0.306 ns
     - 1.413 / 0.316 ns
   * - memory clock lead, slow
     - 0.189 to 0.273 ns
     - 0.172 to 0.323 ns, inside every memory's window (from 0.099 ns)
   * - hold at the link and memory inputs, fast
     - link +0.718, memories +0.013 ns
     - link +0.700, memories +0.073 ns, none negative of 2,104
   * - clock gating
     - 98.7%
     - 98.7% (9,613 of 9,743 flip-flops)
   * - utilization
     - 53.69%
     - 53.63%
   * - standard-cell power: full load, partial load, idle
     - 25.209, 9.314 (36.9%), 4.509 mW (17.9%)
     - 25.051, 9.238 (36.9%), 4.453 mW (17.8%)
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

Every own check passes but the clock report, whose skew at the slow corner misses. Insertion fell by 0.159 ns, and
no clock pin is over 150 ps at the typical corner. Register clock pins span 2.703 to 3.233 ns and memory clock pins
2.560 to 2.763 ns. The latest are ``raw_ctrl``'s ``raw_a_addr[0]`` and ``[1]`` (3.233 and 3.229 ns), each behind a
padding buffer of its own, then ``u_mbist`` and ``raw_ctrl`` registers from 3.141 ns down; the earliest are the
raw memories' clock pins, which lead their own registers by 0.24 to 0.32 ns. The balance at the tree stage had
read 0.496 ns at placement parasitics (register clock pins 2.902 to 3.189 ns, memory clock pins 2.693 to 2.844
ns, ``u_raw2`` leading its registers by 0.349 ns already); once routed and extracted, register clock pins span
2.703 to 3.233 ns and memory clock pins 2.560 to 2.763 ns. Idle standard-cell power fell by 0.056 mW against
r16, with 784 padding buffers against 1,013; how much of that the padding gave was not measured.

Next
----

426f671 adds a clock skew step to the routing session's ECO, on the extraction, ahead of its timing repair: sinks
later than the earliest by more than 0.53 ns lose a padding buffer of their own, and memory clock pins earlier
than the latest remaining sink by more than 0.53 ns get an ``sg13g2_buf_2`` ahead of them while their lead stays
at 0.15 ns or more. Run in a session of its own on r17's routed database with its extraction, it removed 6
padding buffers and delayed 12 memory clock pins of ``u_raw0``, ``u_raw1`` and ``u_raw2``, and read 0.533 ns with
the changed nets at no wire; hold then read -0.079 ns at the fast corner on raw memory data inputs, which the
ECO's hold repair that follows it takes on. It has not run in a whole flow.

A routing session of 426f671 on r17's global-route database (a clone with r17's stage files copied up to global
route, ``make route NUM_CORES=4``) routed to the same violation counts and slacks as r17 before its ECO, and the
skew step there made the same changes (6 padding buffers removed, 12 memory clock pins delayed), followed by 34
hold buffers and 132 cells new, resized or moved. Its ECO routing had not finished when this record was
written, so no routed skew or sign-off figure comes from it.
