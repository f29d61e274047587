r35: trial, the clock trunk kept out of the memories
====================================================

Release 1.3's latest ``clk`` sinks are ``u_frame0``'s registers, and the trunk to them crosses memories that
block Metal2 to Metal4, so the router takes those nets round them (``runs/r34_trunk_detours.txt``). This trial
kept the trunk out of the memories. It is not adopted: the flow is unchanged, and release 1.3 stands.

Change tried
------------

In a clone of 099cd13, ``flow/cts.tcl`` was changed (not committed):

- every memory was kept out with a margin of 45 um, beyond its 40 um pin-edge halo;
- a trunk node (tap or junction) inside that margin moved to the side of the memory nearest its loads or
  children;
- each trunk edge followed the shortest rectilinear path round the memories, found on the grid of the edges'
  end points and the memories' sides, with a repeater wherever the path turned back on itself since the last
  one (none was needed);
- the trunk's repeaters and taps were put back after ``clock_tree_synthesis``, which had moved 11 of them
  towards their sinks. In a first run of the stage without this step, the tree builder had moved
  ``u_frame0``'s tap from its trunk onto the memory, and the legalizer had put it on the far side, at the
  place where it stands in r34 (1,358.4, 1,591.4 um).

Run
---

The build folder held r34's databases through the chain stage. ``make cts`` ran at eight threads (137 s), then
global routing (471 s), the routing stage (2,920 s) and the final stage (65 s) at twelve threads, with
``make clock_reports`` and ``make trunk_detours`` on the result. Sign-off and the other own checks were not
run.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r34 (release 1.3)
     - r35 (trial)
   * - trunk and tap nets: pins' half perimeter, routed wire
     - 28,592 um, 33,768 um
     - 28,626 um, 30,374 um
   * - global route overflow
     - 0
     - 0
   * - clock skew before the routing ECO (its own measure, slow)
     - 0.530 ns
     - 0.679 ns; the ECO's skew step took out 4 padding buffers and delayed 4 memory clock pins
   * - hold rounds of the routing ECO
     - 49, 3, 0 cells
     - 61, 6, 1 cells
   * - clock report, slow: insertion, skew
     - 3.438 ns, 0.541 ns
     - 3.466 ns (``u_baseline`` ``learn_addr[0]``), **0.700 ns, FAIL**
   * - clock report, typical / fast
     - 2.215 / 0.387 ns, 1.509 / 0.268 ns
     - 2.211 / 0.451 ns, 1.500 / 0.305 ns
   * - slow: latest register of ``u_frame0``, ``u_base1``, ``u_baseline``
     - 3.438, 3.246, 3.364 ns
     - 3.256, 3.070, 3.466 ns
   * - slow: earliest memory clock pin
     - 2.897 ns (``u_raw3``)
     - 2.766 ns (``u_base1`` ``A_BIST_CLK``)

Only one trunk or tap net is still routed far beyond its pins' half perimeter: ``u_frame0``'s tap net (612 um),
since one of its loads, the first of a chain of padding buffers, stands on the far side of the memory.

Why it failed
-------------

The cause below is read from the reports and the SPEF; no run tested it. The tree is balanced on Metal4's resistance and capacitance for every clock wire (0.63 ohm and 0.166 fF a
micron). The trunk nets are routed at double width and spacing, and extract with much less capacitance:
``clk_trunk_6_out``, 508 um of wire, reads 45.8 fF and 344 ohm in the slow SPEF (its total capacitance and
the sum of its resistors), where the model gives 84 fF and 320 ohm. A branch with more trunk wire therefore comes
out earlier once routed than balanced. In r34 the detours added delay on the frame and baseline memory branches
and so hid this; with them gone, the base memories' branch is the earliest (``u_base1``), while ``u_baseline``,
whose trunk hardly changed, is the latest. ``u_baseline`` also has a crossing of its own below the trunk, in both
runs: ``clk_split_1423539``, above ``u_frame1``, drives registers below it.

A trunk kept out of the memories therefore needs the balance to read the trunk nets with their own resistance
and capacitance. That was not tried.
