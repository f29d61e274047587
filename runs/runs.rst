Runs
====

Figures are at the slow corner (1.08 V, 125 C) with 5% derates and 0.25 ns setup uncertainty. Before a clock
tree, clocks are ideal and parasitics are estimated from placement. Hold is at the fast corner. Area is the
standard-cell area of synthesis without buffers, or the placed design area with the memories where marked.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - r01
     - 27f7110
     - synthesis, 32 and 16 columns
     - 
     - 
     - 
     - 
     - 
     - 742,438 um² (32), 679,802 um² (16)
   * - r02
     - 4c56f1f
     - detailed placement
     - -3.00
     - -2,148.7
     - -0.625
     - 0.099
     - 
     - 2,040,477 um² placed, 50%
   * - r02, after the ``segment`` fix
     - c715049
     - detailed placement
     - -1.20
     - -3.59
     - 
     - 
     - 
     - 
   * - r03
     - 01cacd1
     - detailed placement
     - +0.10
     - 0
     - -0.609
     - below 0.1
     - 
     - 2,034,174 um² placed, 49.2%
   * - r04 (trial)
     - development tree
     - GDS, detailed route
     - -1.055
     - -4.076
     - -0.140
     - 0
     - 0 router, 0 antenna
     - 

   * - r05
     - 6785c43 (RTL), 9ec3521 (stages)
     - GDS with seal ring and fill; sign-off in every mode
     - -0.921 (sign-off)
     - -11.71
     - -0.093 fast, -3.040 shift
     - 0
     - 0 router; 19,363 markers in sign-off's routing check (database written after extraction)
     - 2,138,391 um² placed with memories, 51.7%
   * - r07, sign-off
     - configuration of d4d406a on the database of r05
     - whole sign-off run with ``--record``, not ended (DRC extra part 0)
     - -0.921
     - -11.71
     - -0.093 fast, -0.513 shift
     - 
     - LVS pass; DRC 57,630 markers in the parts that ended
     - 
   * - r07, flow
     - 6785c43 (RTL), stages of d26e151
     - detailed route, ECO not ended
     - 0 (flow's scaled extraction)
     - 0
     - -0.106 fast
     - 0
     - 0 router, 0 antenna
     - 
   * - r08
     - 6785c43 (RTL), 2509a57 (flow)
     - GDS with seal ring and fill; whole sign-off with ``--record``
     - met in every mode (sign-off)
     - 0
     - +0.014 (sign-off, every mode)
     - 0
     - 0 router, 0 antenna; routing rules clean; DRC clean in every part; LVS pass
     - 2,151,491 um² with memories, 53.18%
   * - r09
     - 6785c43 (RTL), 622d6b7 to cccfc01 (flow)
     - global route, stopped
     - -0.005 after the tree
     - -0.005
     - 
     - 0
     - 
     - 
   * - r10
     - 6785c43 (RTL), 4f8be81 (flow)
     - GDS; sign-off of slack, clocks, electrical, routing, grid and rtl
     - met (sign-off)
     - 0
     - -0.023 fast, one scan path (sign-off)
     - 0
     - 0 router, 0 antenna; routing rules and top layer clean
     - 
   * - r11
     - 42da1aa
     - final database; sign-off of slack, clocks, electrical, routing, grid, rtl, placement, antenna, power, IR,
       macros, corners and parasitics
     - met (sign-off)
     - 0
     - -0.018 fast, one scan input (sign-off)
     - 0
     - 0 router, 0 antenna; routing rules clean
     - 1,101,277 um² cells, 53.39%; die 7,527,000 um² over the frozen outline
   * - r12 (stopped)
     - ccbecea
     - detailed route; stopped to free the cores for the reports of r11
     - -0.103 at global route after repair
     - -0.528
     - -0.074 slow, +0.014 fast (global route)
     - 0
     - 
     - 
   * - r13 (stopped)
     - a3ced82
     - detailed route; stopped to give r14 its cores, and its placed database seeded r14
     - -0.308 after the tree
     - -0.392
     - +0.051 fast (clock tree)
     - 
     - 
     - 
   * - r14
     - 3d72d47 (flow), 1dc3311 (sign-off run)
     - final database, GDS and views; whole sign-off run started, DRC and LVS (see the record)
     - met in func and bist; shift -0.124 fast on the link inputs' window (sign-off), met with 803ad5c
     - 0 (func)
     - met (sign-off)
     - 0
     - 0 router, 0 antenna
     - 1,110,099 um² cells, 53.70%; die 7,517,507 um², the frozen outline
   * - r16
     - 84c6f6a (stages), a74d1a5 (final stage and sign-off run)
     - final database, GDS and views from an empty build folder; whole sign-off run (see the record)
     - met in every mode (sign-off)
     - 0
     - met (sign-off)
     - 0
     - 0 router, 0 antenna
     - 53.69%; die 7,517,507 um², the frozen outline
   * - r17
     - 495e689 (stages), f8707fa (sign-off run)
     - final database, GDS and views from an empty build folder; whole sign-off run (see the record)
     - met in every mode (sign-off)
     - 0
     - met (sign-off)
     - 0
     - 0 router, 0 antenna; sign-off DRC and LVS pass (SIGNOFF PASS)
     - 53.63%; die 7,517,507 um², the frozen outline
   * - r18
     - 32d4e68 (stages from detailed route, r17's before), b7263a6 (sign-off runs)
     - final database, GDS and views; whole sign-off runs with ``--record`` and ``--release`` (see the record)
     - met in every mode (sign-off)
     - 0
     - +0.015 (sign-off)
     - 0
     - 0 router, 0 antenna; sign-off DRC and LVS pass (SIGNOFF PASS, release bars too)
     - 53.64%; die 7,517,507 um², the frozen outline
   * - r19
     - f0e0eb4 (every stage from an empty build folder, the sign-off runs)
     - release 1.0: ``make signoff``, final database, GDS and views; whole sign-off runs with ``--record`` and ``--release`` (see the record)
     - met in every mode (sign-off)
     - 0
     - +0.015 (sign-off)
     - 0
     - 0 router, 0 antenna; sign-off DRC and LVS pass (SIGNOFF PASS from an empty build folder, release bars too)
     - 53.64%; die 7,517,507 um², the frozen outline
   * - r20 (trial)
     - f0e0eb4 with the hold round (r19's stages before detailed route)
     - final database and GDS with ``ECO_HOLD_ROUNDS=2``; whole sign-off run without ``--record`` (see the record)
     - met in every mode (sign-off)
     - 0
     - +0.026 (sign-off, ``shift``); +0.063 in ``func``
     - 0
     - 0 router, 0 antenna; sign-off DRC and LVS pass (SIGNOFF PASS)
     - 53.64%
   * - r21 (trial)
     - 50e4fa4 through global route; routing session, finish, GDS and sign-off with the flow of 8e3174b (``capture`` mode, every mode in the ECO, hold round)
     - final database and GDS; whole sign-off run without ``--record`` (see the record)
     - met in every mode (sign-off)
     - 0
     - +0.0617 (sign-off, every mode)
     - 0
     - 0 router, 0 antenna
     - 
   * - r22 (trial)
     - 50e4fa4 with the spare cells from detailed placement on
     - detailed route; the routing ECO crashed (SIGSEGV), twice
     - 
     - 
     - 
     - 0
     - 0 router before the ECO
     - 
   * - r23
     - 8e3174b, every stage from an empty build folder
     - first attempt at release 1.1; the routing ECO crashed (SIGSEGV) with the spare cells placed
     - 
     - 
     - -0.022 (ECO session, before repair)
     - 0
     - 0 router before the ECO
     - 31 spare clusters, 434 cells
   * - r23c (trial)
     - a509077's routing session before its hold and violator changes, on r23's global route
     - detailed route and the routing ECO with spares, padding buffers taken out of the clock path, no crash
     - 
     - 
     - +0.060 (ECO session after the hold round)
     - 0
     - 0 router, 0 antenna
     - 
   * - r24
     - a509077, every stage from an empty build folder
     - whole sign-off run: SIGNOFF FAIL, 28 passed; electrical fails (a clock leaf at 10 pins against 8)
     - 0.000 (scan lockup latches)
     - 0
     - +0.053 (sign-off), +0.047 (ECO session)
     - 0
     - 3 of 3 (extra rules), LVS 26 of 26
     - 31 spare clusters, 496 cells; cell area 1,119,570 um²
   * - r25
     - adb5d7e, every stage from an empty build folder
     - detailed route with repeated hold rounds, stopped by hand in round 3
     - 
     - 
     - +0.047 (ECO session, rounds 1 and 2)
     - 0
     - 0 router, 0 antenna
     - 
   * - r26
     - 215f5ad, from an empty build folder
     - stopped by hand during placement
     - 
     - 
     - 
     - 
     - 
     - 
   * - r27
     - 781bf31 from an empty build folder through the routing ECO, then 353bdc0 in the same folder
     - release 1.1: whole sign-off run SIGNOFF PASS (29 passed), release run SIGNOFF PASS (30 passed)
     - 0.000 (scan lockup latches)
     - 0
     - +0.0715 (sign-off, every mode)
     - 0
     - 3 of 3 (extra rules), LVS 26 of 26
     - 31 spare clusters, 496 cells; cell area 1,118,946 um², utilization 53.92%
   * - r28
     - 6e4ee16, every stage from an empty build folder
     - GDS and views, databases byte-equal to r27's; cut off in the recorded sign-off run's DRC (LVS 26 of 26
       had passed) when its machine stopped
     - 
     - 
     - 
     - 
     - 
     - 
   * - r30
     - 6e4ee16, every stage from an empty build folder
     - release 1.1: whole sign-off run SIGNOFF PASS (29 passed), release run SIGNOFF PASS (30 passed)
     - 0.000 (scan lockup latches)
     - 0
     - +0.0715 (sign-off, every mode)
     - 0
     - 3 of 3 (extra rules), LVS 26 of 26
     - 31 spare clusters, 496 cells; cell area 1,118,946 um², utilization 53.92%
   * - r31
     - ef6863b, from r30's stages through global route
     - trial: routing stage with one extraction a corner; recorded whole sign-off run SIGNOFF PASS (29 passed), no release run
     - 0.000 (scan lockup latches)
     - 0
     - +0.0684 (sign-off, every mode)
     - 0
     - 3 of 3 (extra rules), LVS 26 of 26
     - 31 spare clusters, 496 cells; utilization 53.91%
   * - r32
     - 1c01297, empty build folder
     - stopped in the routing stage's hold round when the early-frame count was found wrong (4f82588)
     - 
     - 
     - 
     - 0
     - 
     - 
   * - r33
     - 4f82588, every stage from an empty build folder; routing stage and after again at c79e398
     - release 1.2: whole sign-off run SIGNOFF PASS (29 passed), release run SIGNOFF PASS (30 passed)
     - 0.000 (scan lockup latches); +0.355 outside them
     - 0
     - +0.0723 (sign-off, every mode)
     - 0
     - 3 of 3 (extra rules), LVS 26 of 26
     - 31 spare clusters, 496 cells; cell area 1,124,820 um², utilization 54.06%
   * - r34
     - every stage from an empty build folder, global routing and after at b08fab8
     - release 1.3, diodes at every memory input: whole sign-off run SIGNOFF PASS (29 passed), release run SIGNOFF PASS (30 passed)
     - 0.000 (scan lockup latches); +0.499 outside them
     - 0
     - +0.0617 (sign-off, every mode)
     - 0
     - 3 of 3 (extra rules), LVS 26 of 26; strict antenna check 0 items
     - 2,128 memory diodes; utilization 54.39%
   * - r35
     - 099cd13 with a change to ``flow/cts.tcl`` not committed, from r34's stages through the chain stage
     - trial: clock trunk kept out of the memories, through the final stage; clock skew 0.700 ns at the slow corner (limit 0.6), not adopted; no sign-off run
     - 0.000 (routing ECO, slow)
     - 0
     - +0.062 (routing ECO, fast)
     - 0
     - 
     - 

Records (r04 is a trial in a development build): ``r01_first_synthesis.rst`` (cell counts and the choice of ``DECODE_COLUMNS``), ``r02_first_placement.rst``
(the ``segment`` read path), ``r03_post_processing_fix.rst`` (the delta path; placement meets the clock), ``r04_trial_route.rst`` (the
first pass through routing). ``r05_first_route_and_signoff.rst`` (the first full route and
the first sign-off pass), ``r06_rtl_freeze.rst`` (the RTL freeze), ``r07_whole_signoff.rst`` (the whole sign-off run
and the next flow run), ``r08_pad_exits_and_closure.rst`` (the floorplan at 53%, pad exits, timing closure and
the whole sign-off run of ``runs/signoff.csv``, with runs r09 and r10), ``r11_clock_gates_at_root.rst`` (unit and
memory gates at the clock root, the learn capture without a row pass, and the idle power that they left),
``r14_always_running_clock.rst`` (the clock that runs every cycle cut, driver buffers in the ECO, the sign-off
run of the head RTL), ``r16_root_buffers_and_slew_eco.rst`` (gated tree roots beside their gates, the slew ECO
tried after routing, the sign-off run from an empty build folder), ``r17_clock_leaves_and_eco_buffers.rst`` (far
clock sinks on leaves of their own, the routing ECO's wire buffers sized up, the sign-off run of the electrical
and clock slew fixes, the skew step that follows),
``r18_clock_skew_step.rst`` (the routing ECO's clock skew step in a whole flow, skew 0.545 ns, the sign-off runs
on r18), ``r19_release_from_empty_build.rst`` (release 1.0 from an empty build folder, its recorded whole
sign-off run and its release run), ``r20_trial_eco_hold_round.rst`` (trial after release 1.0: a hold round on
the extraction after the routing ECO), ``r21_trial_all_mode_eco.rst`` (the routing ECO with every mode loaded,
the capture mode in sign-off, ``r21_capture_hold_excerpt.txt``), ``r23_spare_cells_eco_crash.rst`` (runs r22
and r23: spare cells, and the crash in the routing ECO that stopped release 1.1; trial r23c, the ECO through
with the padding buffers left in place), ``r24_builds_before_release_1_1.rst`` (runs r24 to r26: the spare
flip-flops, the fanout of a clock leaf, and the hold endpoints that the repair leaves),
``r27_release_1_1.rst`` (release 1.1: its build, the recorded whole sign-off run and the release run, against
release 1.0), ``r27_capture_hold_excerpt.txt``, ``r30_release_1_1_from_empty.rst`` (runs r28 and r30: release
1.1 from an empty build folder at one commit, against r27; two findings on the flow's own timing),
``r31_trial_extraction_per_corner.rst`` (trial of the routing stage with one extraction a corner, against
release 1.1), ``r33_release_1_2.rst`` (runs r32 and r33: release 1.2 with the link recovery and assertion
repairs, the scan input timing found in it, its recorded whole sign-off run and its release run), ``r34_release_1_3.rst`` (release 1.3: antenna diodes at every memory
input, the strict antenna check, its recorded whole sign-off run and its release run), ``r34_trunk_detours.txt``
(the clock trunk's detours round the memories in r34), ``r35_trial_trunk_round_memories.rst`` (trial: the clock
trunk kept out of the memories, not adopted).
