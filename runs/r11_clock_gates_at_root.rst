r11: unit and memory clock gates at the root, learn without a row pass
=====================================================================

Run r11 rebuilt every stage from synthesis with the RTL and flow of 42da1aa. It is the first layout of the RTL
change after freeze that the idle power and the idle run's length asked for. Later commits changed the RTL again
(frame_seq's learn bookkeeping and assertion blocks), so r11 is one RTL revision behind the head of the branch.

Cause
-----

Idle standard-cell power was 24.3% of full load in run r08 against at most 18%. ``flow/clock_power_report.tcl``
on the r08 database, with the gate-level dumps of the three workloads at the typical corner, put 2.70 mW of the
idle window's 6.17 mW (every instance) on the clock network that runs whatever the load:

::

   part                                     cells  full_load  partial_load   idle (mW)
   clk tree buffers ahead of unit gates        76      0.811         0.811   0.811
   clk padding ahead of unit gates            158      0.530         0.530   0.530
   clk trunk repeaters                         17      0.518         0.518   0.518
   clk taps                                    24      0.290         0.290   0.290
   clk free registers                          36      0.167         0.161   0.162
   fe_clk free registers                       39      0.123         0.121   0.121
   fe_clk tree buffers                         20      0.093         0.093   0.093
   clk free bank gates                         26      0.074         0.058   0.053
   fe_clk padding                              27      0.037         0.037   0.037
   clk unit gates                               8      0.035         0.021   0.017
   spi_sck free registers                      74      0.033         0.017   0.010
   spi_sck tree buffers                        34      0.029         0.015   0.009
   clk root buffer                              1      0.028         0.028   0.028
   ahead of the unit gates                    560      2.798         2.724   2.702

The shared trunk ran to a tap per unit, and each unit gate stood at the centre of its unit, so the trunk, the
taps, the tree from a tap to its gate and the padding ahead of the gates ran in every cycle. The free bank gates
were the memory wrappers' gates and read registers, which hung on the free clock.

The idle run ended at cycle 53,553: the learn capture's row pass (86 cycles a row) set the baseline valid at
cycle 13,108, and the window of 40,000 cycles starts after it.

Changes
-------

- Clock structure (8256278, cadb7a2, 4170323): the eight unit gates and three new memory gates stand in a column
  beside the root buffer in the core's south-west corner. Each gate drives a trunk of its own (``sg13g2_buf_16``
  every 500 um, double width and spacing) to one tap per module that it clocks, and the ungated sinks hang on a
  small free trunk from the root. The memory gates clock the raw, frame and baseline memories whenever a unit
  that uses them has its clock or a read is pending at a wrapper. The design review of the change is recorded as
  G1 to G8 in the design review document.
- Decode clock request (cadb7a2): with its gate at the root, the decode array's request missed the gate's setup
  by 1.372 ns after the tree in a trial on the placement of r10, through the read position's compare. It now takes
  the start condition of an idle reader, proved equivalent for the whole module (yosys ``equiv_simple``).
- Learn capture (42da1aa): the baseline unit writes each learn frame word into the baseline memory as the
  decoder writes it, so a learn capture needs no row pass and the baseline is valid at cycle 9,650 of the idle
  run instead of 13,108. Its review (L1 to L9) led to ccbecea, which is not in this run.
- Leaf stragglers (4170323, 8c7e8d7): a sink over 120 um from its leaf driver joins the nearest leaf of its branch
  with room (117 moved); one beyond 200 um with none gets a buffer (75). A first trial buffered every straggler
  over 120 um and multiplied the padding of their siblings (3,035 padding buffers, against 696 in r10).
- ECO (4170323, b20df99): repair_design 10% inside the limits on the extracted parasitics, hold with 0.06 ns of
  margin, and a delay cell at any hold endpoint that the repair leaves under 0.03 ns.

Two attempts of this run stopped in the clock tree stage: one because ``flow/cts.tcl`` was edited while the
stage read it (the run now starts from a clone of its commit), and one on EST-0104 after sinks were moved round
the timer (fixed in 8c7e8d7).

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - time (8 threads)
     - result
   * - synthesis
     - 
     - 39,120 logic cells without buffers, 9,738 flip-flops, 749,814 um\ :sup:`2`
   * - floorplan to chains
     - 495 s
     - core 2,280.96 x 1,780.38 um sized from the synthesis (see below)
   * - clock tree
     - 392 s
     - 11 gates at the root, 59 trunk buffers, 26 taps, 951 padding buffers, ``fe_clk`` padding 113 to
       2.690 ns; slow setup -0.406 ns at the frame memory gate's enable (from ``baseline``'s learn request), hold met
   * - global route
     - 837 s
     - no overflow; before repair slow setup -1.885 ns (TNS -53.07), after repair -0.028 ns (TNS -0.052), fast
       hold -0.033 ns
   * - detailed route
     - about 60 min
     - 0 markers after five passes (17,136, 4,076, 3,620, 106, 2, 0), antenna repair rounds clean
   * - ECO
     - about 40 min
     - routed: setup met, hold -0.121 ns slow and -0.114 ns fast, 24 slew and 16 load misses (pads included);
       52 cells new, resized or moved, 103 nets routed again, no delay cell; after: setup met, hold +0.168 ns
       slow and -0.029 ns fast
   * - final
     - 
     - design area 1,101,277 um\ :sup:`2` of cells, utilization 53.39%

Sign-off
--------

``signoff run signoff/klang_tfp.toml --only slack,clocks,electrical,routing,grid,rtl,placement,antenna,power,
ir,macros,corners,parasitics -j 6`` on the database of r11, with the configuration of 42da1aa: SIGNOFF PARTIAL,
10 passed, open slack, clocks and electrical; lock, design, bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, drc, lvs, sdc, constrained, exceptions and goals were not run.

::

   PASS  placement, antenna, grid, parasitics, power, corners, macros, routing, ir, rtl (7 of 7 items)
   OPEN  slack        54 of 57: hold -0.0179 ns at the fast corner, u_decode_array frame_addr0[0]/Q to
                      u_row_noise select_value[3][3]/SCD; setup met in func, shift and bist at every corner
   OPEN  clocks       24 of 27: slew at the typical corner, 3 of 9,742 pins over 150 ps, worst 196.57 ps
   OPEN  electrical   22 of 28: 7 slew pins at the slow corner (worst 2.736 ns against 2.507), 2 load pins
                      (332.8 and 320 fF against 300); no memory input over its limit at any corner
   figures: die_area_um2=7.527e+06 power_mw=27.545 setup_slack_ns=0 hold_slack_ns=-0.017876

The die came out 7,527,000 um\ :sup:`2`, over the specification's limit of 7,520,000 that froze the outline of
r08: the floorplan stage still sized the core from the synthesized area, which the change had grown by 0.2%.
The stage now holds the frozen outline (e010327); the ``goals`` check was not part of this run.

Own reports
-----------

The power figures come from gate-level dumps of the final netlist under the bench and cases of 42da1aa (learn
phase 13,000 cycles), each over its run's window, at the typical corner with the extracted parasitics of the run.

.. list-table::
   :header-rows: 1

   * - report
     - r08
     - r11
   * - insertion / skew, slow (``flow/clock_report.tcl``)
     - 3.442 / 0.586 ns
     - 3.467 / 0.615 ns (skew over 0.6 with the memory pins 0.20 to 0.25 ns early)
   * - insertion / skew, typical
     - 2.141 / 0.362 ns
     - 2.233 / 0.429 ns
   * - insertion / skew, fast
     - 1.428 / 0.256 ns
     - 1.527 / 0.304 ns
   * - memory clock lead, slow
     - 0.194 to 0.279 ns
     - 0.203 to 0.253 ns
   * - flip-flops behind clock gates
     - 98.5%
     - 98.7% (9,608 of 9,738)
   * - utilization
     - 53.18%
     - 53.39%
   * - full-load power, standard cells / memories
     - 24.839 / 0.998 mW
     - 26.020 / 0.998 mW
   * - partial load, standard cells
     - 10.328 mW (41.6%)
     - 9.971 mW (38.3%)
   * - idle, standard cells
     - 6.040 mW (24.3%)
     - 5.042 mW (19.4%)
   * - static drop at full load, VDD / VSS
     - 0.141% / 0.091%
     - 0.148% / 0.093% (0.185% / 0.116% at 1.25 times)

Idle power
----------

The idle window's standard-cell power fell from 6.040 mW (r08) to 5.042 mW, but full load rose from 24.839 to
26.020 mW, so idle is 19.4% of full load against at most 18%. The clock network ahead of the unit gates
(``flow/clock_power_report.tcl``, idle window, typical corner) fell from 2.702 to 1.249 mW:

::

   part                                     cells  full_load    idle (mW)
   clk tree buffers (free trunk's taps)        24      0.249   0.249
   clk trunk repeaters (free trunk)             6      0.167   0.167
   fe_clk padding                             112      0.147   0.147
   fe_clk free registers                       39      0.123   0.121
   clk free registers                          20      0.097   0.099
   clk padding (ahead of gates, free trunk)    29      0.098   0.098
   fe_clk tree buffers                         21      0.093   0.093
   clk taps (free trunk)                        8      0.090   0.090
   clk unit and memory gates                   11      0.050   0.025
   ahead of the unit gates                    420      1.331   1.249

What still runs in every cycle is the free trunk (about 0.6 mW with its taps, the tree builder's buffers below
them and its padding), which reaches 20 synchronizer and counter registers and the two test clock muxes from the
south-west to the north-west corner, and the ``fe_clk`` tree (about 0.37 mW), whose padding grew from 27 to 112
buffers ahead of its gates. Full load rose by the gated trunks (one per gate) and the 75 straggler buffers. The
next changes follow from this: the free taps need no built tree below them for a few sinks, and the ``fe_clk``
padding is what the link port skew needs, which is to be measured against the 0.147 mW that it costs.

The static drop map of VDD at full-load power is ``runs/ir_full_load_vdd.png`` (``flow/ir_map.py``, 25 um bins):
the worst drop, 1.775 mV (0.148%), lies in the decode array between the memory pairs, farthest from the supply
pads.

Not run on r11
--------------

DRC, LVS, the whole sign-off with its record, the views, the scan shift simulation, the four-state run, BIST on
the final netlist, and the hold report of the memory and link inputs.
