Runs r22 and r23: spare cells, and a crash in the routing ECO
=============================================================

Run r22 put the spare-cell clusters of ``flow/spares.tcl`` into the flow of release 1.0: stages up to global
placement of a build made from empty at 50e4fa4, then detailed placement with the spares through detailed route
at 4 threads. Run r23 was the first attempt at release 1.1: ``make signoff NUM_CORES=12 SIGNOFF_JOBS=10
OWN_CORES=4`` in a clean clone of 8e3174b with an empty build folder, the spare cells on. Neither reached a
final database, and release 1.1 was not made.

Spare cells
-----------

The detailed placement stage of r23 placed 31 clusters (20 on the 5 by 4 grid of tiles, 11 in the units of 200
logic cells or more): 434 spare cells, 1.10% of 39,495 logic cells, and 124 tie cells
(``reports/spares_placed.txt``). Every cell stands within 32.1 um of its cluster's centre after legalization.
The clock tree and global route stages kept every spare. ``runs/r23_spare_clusters.png`` shows the clusters as
black squares on r23's globally routed database, and ``runs/r23_spare_table.rst`` is the spare table that
``flow/spare_table.tcl`` wrote from that database; no final database exists to write it from.

No flip-flop is kept spare. On a placed database a scan flip-flop with its clock, data, scan data and scan
enable pins on an ``sg13g2_tielo`` and its reset on an ``sg13g2_tiehi`` made ``check_setup -verbose`` print:

::

   Warning: There is 1 unclocked register/latch pin.
     spare_test_flop/CLK

Every stage of the flow stops on that (``open.tcl``), and sign-off's constrained check requires a clean
``check_setup``. A clocked spare flip-flop would draw clock power in every cycle. A multiplexer fed back from its
output to an input, as a latch, made ``check_setup`` report "There is 1 combinational loop in the design", so the
clusters hold no way to build a register either; a plain ``sg13g2_dfrbpq_1`` also fails the placed check that
every flip-flop is a scan flop.

The crash
---------

Both runs stopped in the routing session, in the first ECO round, when incremental global routing closed and
the detailed router updated its pin access for the moved and new cells:

::

   eco: 163 cells new, resized or moved, 321 nets routed again
   Signal 11 received
    3# drt::FlexGCWorker::Impl::initDesign(drt::frDesign const*, bool)
    4# drt::FlexGCWorker::Impl::initPA0(drt::frDesign const*)
    5# drt::FlexPA::genPatternsGC(...)
    8# drt::FlexPA::genInstRowPattern(...)
   11# drt::FlexPA::updateDirtyInsts()
   13# grt::GlobalRouter::updateDirtyRoutes(bool)
   14# grt::GlobalRouter::endIncremental(bool)

r22 crashed twice at the same point with 171 cells changed (release 1.0's ECO with one mode), r23 with 163
(release 1.1's ECO with four modes). The same ECO without spare cells ran through in r16 to r21, so the spares
are taken as the trigger, though the cause inside the router is not found. Two candidates were ruled out by the attempts that follow (the dont_touch marks,
and new cells abutting spares); the spares' open outputs and their tied inputs are not yet tried. A third attempt (r23a) ran r23's routing session again from r23's ``5_1_grt.odb`` at 6 threads, with the
dont_touch marks of every spare cell and tie net cleared at the start of the session. It crashed at the same
point with the same 163 changed cells, so the marks are not the trigger. A fourth attempt (r23b), alike but with a
placement blockage two sites wider than each spare cell on either side during the ECO's legalization, so that no
new cell could abut a spare, crashed at the same point too, so abutment is not the trigger either. A reproduction of r22's session that takes about four minutes crashed as well with every spare deleted in the
session, and ran past ``global_route -end_incremental`` when the clock skew step's ``remove_buffers`` (two
``clk_pad_*`` padding buffers in r22) was skipped. Giving each spare output a net of its own did not help. The
fault is therefore taken to lie in deleting instances in the live routing session, which the placement with
spares exposes: r23 removed seven padding buffers, r21 (no spares) six without a crash. Taking padding buffers
out of the clock path without deleting them is the next change to try. Another reproduction, from r23's
routed database read from disk (pin access by
``detailed_route -droute_end_iter 0``, then the ECO) stopped earlier with GRT-0703 in incremental global
routing, so it could not stand in for the routing session.

The spare cells are off by default since then (``SPARE_CELLS ?= 0`` in the Makefile; ``SPARE_CELLS=1`` places
them), so that ``make signoff`` builds the rest of release 1.1's flow.

r23 also stopped the rest of ``make signoff``: its routing stage failed after 2,921 s at 12 threads, and the
sign-off run and the own checks were ended by hand.

Trial r23c: the crash gone
--------------------------

The clock skew step now takes a padding buffer out of the clock path without deleting it: the sink that it
drove moves to the buffer's input net, and the buffer stays in place with its output net unloaded (a509077).
The four-minute reproduction above, with every spare in place and the changed step, ran past
``global_route -end_incremental`` (two padding buffers taken out, 168 cells changed, 327 nets routed again).

Trial r23c then ran the whole routing session of that change (the scripts of a509077 before its hold round margin
and violator procedure changes, at 6 threads) on r23's ``5_1_grt.odb``, which holds the 31 clusters without
flip-flops. The skew step read 0.564 ns at the slow corner, took out seven padding buffers and delayed twelve
memory clock pins, and the ECO changed 163 cells and routed 328 nets again without a crash; its routing and
the hold round's (10 cells) ended with no routing or antenna violation. In the session the fast corner read
-0.023 ns of hold after the first round and +0.060 ns after the hold round in every mode, the slow corner
+0.166 ns. The session took 4,505 s at 6 threads. Its database went no further: release 1.1 (r24) was built
from empty with the same change.

On trial r21's final database, ``signoff run --only`` passed constrained and clocks with one spare scan
flip-flop added (every input, the clock pin included, on an ``sg13g2_tielo``), structure, equiv, electrical
and constrained with a whole cluster added (one cell of each kind and its tie cells), and structure, equiv and
electrical with that cluster and two padding buffers taken out of the clock path as above. Those runs read
netlists whose new nets carry no wires, so they judged the spare kinds and the unloaded buffers, not routing.
