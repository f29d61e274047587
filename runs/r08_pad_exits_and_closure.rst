r08: floorplan at 53%, pad exits, balanced link clock and timing closure
=======================================================================

Run r08 rebuilt every stage after synthesis with the flow of 2509a57 (RTL of 6785c43, synthesized netlist of
r07) and was judged by a whole ``signoff run -j 8 --record`` in ``func``, ``shift`` and ``bist``. It is the
database behind the figures of the README. Runs r09 and r10 started from later commits and are described at
the end.

Changes from r07
----------------

- Floorplan: the tree and repairs were planned at 13.5% of growth, as measured at global route in r07, where
  18% had left the final utilization at 51.7%. The core is 2,277.12 x 1,780.38 um and the die 3,001.6 x
  2,504.5 um (aspect 1.198).
- Pads: each bond pad stands 7 um from its pad cell, and a strap on Metal2 to TopMetal2 bridges the gap. The
  pad cells' own exit from the bond pad is a 3 um strip ahead of their supply bus, which gave 765 markers of
  the recommended exit length (Pad.fR) in r05.
- Memories: the two memories of a pair stand 8 um apart (402 M1.b markers between abutted memories in r05).
- Clock tree: the ``fe_clk`` and ``spi_sck`` trees are balanced from their test clock muxes (114 buffers on
  ``fe_clk`` in r10, 28 here, see below).
- Global route: a second hold repair with the test clock muxes switched to ``clk`` and ``test_mode`` at 1.
  It found 131 endpoints between the functional domains at -0.665 ns and met them with 29 buffers.
- Routing: a failed in-session ECO leaves the routed database in place.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (8 threads)
     - result
   * - floorplan to scan
     - 45 s
     - 
   * - global and detailed placement
     - 260 s and 112 s
     - 
   * - chains
     - 52 s
     - four chains of 2,422 flip-flops, four lockup latches
   * - clock tree
     - 359 s
     - slow setup -0.606 ns at the decode unit's clock gate enable; hold met
   * - global route
     - 1,843 s
     - no overflow (routing 61 s); after repair slow setup -0.865 ns (TNS -1.90 ns, the same gate), fast
       hold +0.025 ns
   * - detailed route and ECO
     - 3,779 s
     - 0 markers after five passes (9,519, 3,960, 3,447, 98, 1, 1, 0), 18 antenna nets mended with 27 diodes;
       routed slow setup -0.433 ns (13 endpoints), fast hold -0.003 ns; the ECO resized 2 cells, moved 8 and
       routed 24 nets again, with no new buffer: slow setup 0.000, fast hold +0.005 ns
   * - final
     - 189 s
     - 170,765 fill cells, design area 2,151,491 um\ :sup:`2`
   * - ``make gds``
     - 74 s for the fill
     - 

Sign-off
--------

.. code-block:: text

   FAIL  grid         9 of 11 items passed
           fail fed/IOVSS: has no block pin (define_pdn_grid -pins) and no power.sources
   OPEN  electrical   4 of 28 items passed
           fail slew/func/slow_1p08V_125C: 43 pins over; worst u_core/u_baseline/load_delta_even[11]$_DFFE_PP_/D 2.927 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 9 pins over; worst u_core/place19848/X 360.4 fF (at most 300)
           fail fanout/func/slow_1p08V_125C: 7 pins over; worst clkbuf_0_u_core/u_noise_hop/_2127_/X 32 (at most 8)
           fail slew/func/typ_1p20V_25C: 8 pins over; worst u_core/u_raw0/u_macro/B_BIST_MEN 0.6106 ns (at most 0.476)
   FAIL  slack        57 of 60 items passed
           fail pending/setup/*: nothing fails under the pending row klang_tfp:slack:setup/*: remove the row
   OPEN  clocks       22 of 27 items passed
           fail port_skew/func/slow_1p08V_125C/fe_clk: 0.63375 ns (at most 0.6), u_core/u_link_rx/frame_capture$_DFF_NN0_/CLK at 2.176, mean 1.543
           fail slew/func/typ_1p20V_25C: 239.84 ps (at most 150), u_core/u_baseline/frame_even[14]$_DFFE_PP_/CLK; 14 of 9692 pins over
   FAIL  routing      5 of 7 items passed
           fail top_layer: 38 nets above Metal5: clk on TopMetal2 at 377.000 105.000 um, ...
   OPEN  rtl          5 of 6 items passed
   PASS  lvs          26 of 26 items passed

Setup, hold, recovery and removal meet in every mode at every corner, so the three slack rows of the pending
list had nothing under them. Bench, coverage, mutants, gatesim, size, structure, equiv, crossings, placement,
macros, antenna, parasitics, power, ir, corners, sdc, constrained, exceptions and LVS pass.

Causes of what failed:

- Grid: the exit straps give IOVDD and IOVSS wires, and sign-off asks how such a net is fed. The I/O supply has
  no block pin; its bond pads are now named as feed points in the configuration (58ceea5).
- Electrical: the routed extraction reads up to 17% more slew and 20% more load than the global-route
  estimate that ``repair_design`` worked on; global route now repairs 20% inside the limits (a5e7ef0). Seven
  branch roots kept 32 loads because ``get_pins`` matched none of a list of pin names that hold an escaped
  slash; the split now finds each pin by its exact name and the stage stops on any clock net over eight loads.
- Clocks: the balance took an inverted register's fall arrival, which comes through the source's rising edge
  and read 0.73 ns before its real insertion at the slow corner, so the falling-edge link registers stayed
  late (2e7ab7a). Fourteen clock pins over 150 ps at the typical corner sit on leaf nets of scattered registers
  spread over up to 140 x 360 um; ``repair_clock_nets`` would also cut the trunk, so these stay open.
- Routing: the check counts the ports' pins, which the pad stage placed on the bond pads' TopMetal2, as nets
  above Metal5 (``port clk TopMetal2 ...`` in its shapes table). The pins now lie on the bond pads' Metal5
  (5c13bc9). This was listed as a matter of the tool before; it was the layout's.
- rtl: the array registers named by wide row, as in r05; synthesis now maps arrays word by word (622d6b7).

DRC
---

The kit's deck ran in parts on the sealed and filled GDS, recommended rules included. Density, front end, back
end, wells and all six extra parts found nothing: the Pad.fR, M1.b, M2.b and NW.b1 markers of r05 are gone. The
last part (181 front-end rules on one thread over the flat die) ended 9,851 s after the run's start, and the
run's only DRC item that failed was the pending row with nothing left under it.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 9851 s
           fail pending/*: nothing fails under the pending row klang_tfp:drc:*: remove the row
   SIGNOFF FAIL klang_tfp (not signed off): 22 passed; failed: grid, routing, drc, slack; open: rtl, clocks, electrical
   figures: ... power_mw=26.364 period_ns=8.333 setup_slack_ns=0 hold_slack_ns=0.014066 timed_endpoints=68497

Own checks on the r08 database
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clock insertion and skew (``make clock_reports``)
     - slow 3.442 / 0.586 ns, typical 2.141 / 0.362, fast 1.428 / 0.256: pass. Macro clock lead at the slow
       corner 0.194 to 0.279 ns, four pins of ``u_raw1`` under 0.2 ns; the leads shrink with the corner (0.077
       to 0.17 ns at the fast one), so the check fails at every corner
   * - hold on link and memory inputs (``make hold_reports``)
     - link inputs +0.087 ns slow, +0.565 ns fast; memory inputs +0.413 ns slow, +0.076 ns fast, none of
       2,104 negative
   * - gating
     - 9,546 of 9,688 flip-flops (98.5%) behind a clock gate
   * - utilization
     - 53.18% (cells 1,089,246 um\ :sup:`2` without fill, memories 1,062,245 um\ :sup:`2`, core 4,045,531
       um\ :sup:`2`)
   * - power, gate-level dumps of the three bench runs
     - full load 24.839 mW cells, 0.998 mW memories; partial load 10.328 mW (41.6%: pass); idle 6.040 mW
       (24.3% against 18%: fail); memories in idle 0.052 mW (5.2% against 15%: pass)
   * - power by unit (``flow/unit_power_report.tcl``)
     - top-level clock tree 7.713, 4.082 and 3.025 mW at full load, partial load and idle; decode array
       7.982, 2.776 and 1.160 mW; ``row_noise`` 3.375, 1.173 and 0.488 mW. A line through the clock tree's
       three figures against the captures per window leaves about 2.2 mW that runs whatever the load
   * - static drop (own script, pads as sources)
     - full load 0.141% VDD, 0.091% VSS; 0.176% at 1.25 times the power
   * - scan shift on the final netlist
     - pass, four chains
   * - four-state run, BIST on the final netlist
     - pass; 17 control outputs known from cycle 257

Runs r09 and r10
----------------

Run r09 took the flow of 622d6b7 to cccfc01 in a separate build: synthesis with register arrays mapped word
by word, and a buffer beside the driver of every clock gate enable more than 100 um from its gate. The decode
unit's gate took its enable from an ``sg13g2_nand4_1`` 500 um away, which lost 1.3 ns on the wire at the slow
corner in r08 (-0.606 ns after the tree, -0.865 ns at global route); with 167 such buffers the tree stage of
r09 met setup (-0.005 ns, within the repair's margin). Its global route stopped: with 0.25 ns of hold
uncertainty on the memory clock pins, the hold repair ran on without progress at one address pin of
``u_base0`` (-0.087 ns against that uncertainty) whose buffer would break its setup. Neither
``-max_iterations`` nor ``-max_passes`` bounded it (iterations 300 and 310 passed in two attempts), so the
extra uncertainty was taken out (4f8be81) and the run was stopped.

Run r10 started from 4f8be81 with every fix named above (6 threads). Its tree stage met setup (-0.005 ns)
with the 18 branch-root splits complete (no clock net over eight loads) and padded the ``fe_clk`` rising-edge
branch by 114 buffers to 2.789 ns. Global route ended at -0.352 ns slow setup and -0.060 ns fast hold; the
router reached 0 markers in six passes; on the flow's extraction the routed database read -0.196 ns slow setup
(22 endpoints) and -0.114 ns fast hold (61 endpoints, without the memory pins' extra uncertainty). The ECO
changed 47 cells, routed 98 nets again with no connectivity error and left slow setup met and fast hold at
-0.037 ns (two endpoints).

A sign-off run of ``--only slack,clocks,electrical,routing,grid,rtl`` on r10 (``-j 10``):

.. code-block:: text

   PASS  grid         11 of 11 items passed
   FAIL  electrical   13 of 29 items passed
           fail pending/fanout/*: nothing fails under the pending row klang_tfp:electrical:fanout/*: remove the row
           fail slew/func/slow_1p08V_125C: 27 pins over; worst u_core/u_frame1/_18_/C 3.347 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_core/u_baseline/_1651_/Y 351 fF (at most 300)
           fail slew/func/fast_1p32V_m40C: 27 pins over; worst u_core/u_base1/u_macro/A_BM[31] 0.4157 ns (at most 0.38)
   FAIL  slack        54 of 59 items passed
           fail hold/func/fast_1p32V_m40C: -0.022762 ns (at least 0), u_core/u_segment/buffer[0][16]$_DFFE_PP_/Q to u_core/u_clk_reset/stage1$_DFF_PN0_/SCD; 1 of 20744 endpoints miss
   FAIL  clocks       24 of 28 items passed
           fail pending/port_skew/*: nothing fails under the pending row klang_tfp:clocks:port_skew/*: remove the row
           fail slew/func/typ_1p20V_25C: 220.38 ps (at most 150), u_core/u_baseline/base_last_learn$_DFFE_PP_/CLK; 17 of 9692 pins over
   FAIL  rtl          7 of 8 items passed
           fail pending/registers: nothing fails under the pending row klang_tfp:rtl:registers: remove the row
           note: not a full proof: 1 of 31028 compare points rest on 20000 random cycles (u_core.u_row_noise.rank[4])
   FAIL  routing      6 of 7 items passed
           fail pending/rules/*: nothing fails under the pending row klang_tfp:routing:rules/*: remove the row

The failures marked ``pending/`` are rows of the pending list of 4f8be81 that r10 no longer needs: the rtl
registers, the port skew, the clock fanout, the routing rules and the top layer are mended. What is left is in
the pending list: slew and load misses inside the 20% margin's reach, memory input slew at the fast corner, 17
clock pins over 150 ps at the typical corner, and one scan path 0.023 ns short of hold at the fast corner, which
the flow's own extraction saw at -0.037 ns after the ECO.
