# Klang-TFP

Klang-TFP is a code-division touch frame processor for in-cell touch displays of up to 64 drive by 32 sense
lines, in IHP SG13G2. It takes the integrated sense values of each Hadamard-coded drive symbol over a DDR link
from the sense front end, decodes them into a mutual-capacitance image, removes display noise, tracks a per-node
baseline, finds up to ten touches and reports them over SPI. It also sequences the front end's symbols and picks
the drive frequency from listen captures. The die is one flat level, `klang_tfp`: a 58-pad ring, a 120 MHz core
clock, eight SRAM macros and about 39,000 logic cells, on a die of 3,001.6 x 2,504.5 um.

![routed design, cells coloured by unit](runs/routed.png)

The picture is the routed database of run r19, release 1.0: raw memories at the south edge, baseline and frame
memories at the north edge, `segment` (blue) west, the decode array (red) east between the memory pairs,
`row_noise` (light green) and `reg_file` (purple) in the middle, the clock root with its unit and memory gates in
the south-west corner.

## Status

Release 1.0 is signed off and is the release to use. Run r19 (runs/r19_release_from_empty_build.rst) built it
from an empty build folder with `make signoff` in a clean clone of f0e0eb4: every stage, the sealed and filled
GDS, the views, the recorded whole sign-off run and the own checks. The recorded run `signoff run
signoff/klang_tfp.toml --record`, with the kit's extra DRC rules, gives SIGNOFF PASS (29 passed; its record item
writes `runs/signoff.csv` and so is not applicable), and the release run `signoff run signoff/klang_tfp.toml
--release` at f0e0eb4 gives SIGNOFF PASS (30 passed). The figures below are r19's.

Release 1.1 is not made. Main carries its flow (a scan capture mode, a routing ECO that times every mode with the
hold round in the default flow, spare-cell clusters), but its first build from an empty folder, run r23 at
8e3174b, crashed in the routing ECO with the spare cells placed (runs/r23_spare_cells_eco_crash.rst). The spare
cells are off by default since then. The section "After release 1.0" gives what main adds and trial r21's
figures, and the locked limits now hold a `capture` clock entry, which release 1.0's limits file predates.

| target (Klang-TFP requirements) | measured | run |
|---|---|---|
| one capture every 8,192 cycles (`bench_capture_cycles` at most 8,192) | 5,872 cycles over four intervals of normal captures | bench `+test=full_load` in sign-off, r19 |
| each workload under 50,000 cycles | full load 49,173, partial load 42,879, idle 49,803 | `make workload_cycles`, r19 |
| setup at the slow corner | met in `func`, `shift` and `bist` at every corner; worst +0.485 ns (slow, `func`) outside the scan lockup latches | sign-off, r19 |
| hold at the slow and fast corners | met in every mode and corner; worst +0.015 ns (fast, `u_raw1` `B_ADDR[8]`) | sign-off, r19 |
| clock insertion at most 3.5 ns, skew at most 0.6 ns | 3.135 / 0.545 ns slow, 2.014 / 0.364 typical, 1.387 / 0.264 fast | `flow/clock_report.tcl`, r19 |
| idle standard-cell power at most 18% of full load | 17.8% (4.455 of 25.062 mW) | `flow/power_report.tcl` on gate-level dumps, r19 |
| partial-load standard-cell power at most 45% of full load | 36.9% (9.241 of 25.062 mW) | as above, r19 |
| at least 90% of flip-flops behind clock gates | 98.7% (9,613 of 9,743) | `flow/gating_report.tcl`, r19 |
| SRAM idle power at most 15% of full load | 5.2% (0.052 of 1.000 mW, an estimate from the kit's Liberty model) | `flow/power_report.tcl`, r19 |
| static IR drop at most 2% at 1.25 x full-load power | VDD 0.177%, VSS 0.112% at 1.25 times; sign-off ir passes | r19 |
| core utilization 53%, die 1.2:1, the frozen outline | 53.64%; die 3,001.6 x 2,504.5 um, 7,517,507 um² against at most 7,520,000 | `flow/utilization_report.tcl`, r19 |
| DRC and LVS without waivers | DRC passes (3 of 3 items) and LVS passes (26 of 26 items), no waivers | sign-off, r19 |

## Releases

| release | layout made by | documents | run | state |
|---|---|---|---|---|
| 1.0 | f0e0eb4 | 4647c51 | r19 | signed off: recorded whole sign-off run and release run SIGNOFF PASS |
| 1.1 | not made | | r23 | the build from an empty folder at 8e3174b crashed in the routing ECO |

The repository carries no tags. Release 1.0's layout comes from the design and flow of f0e0eb4, and 4647c51
differs from it only in the README, `doc/` and `runs/`, which carry r19's figures; every stage's inputs are the
same, so `make signoff` at either commit builds the same database (r19: 56 minutes to the filled GDS on 14
threads, 2 hours 23 minutes with the sign-off run and the own checks).

| run on r19's build folder | result |
|---|---|
| `signoff run signoff/klang_tfp.toml --release` at f0e0eb4 | SIGNOFF PASS, 30 passed: DRC 3 of 3 items without the kit's extra rules, which the release bars leave out at over 10,000 cells; LVS 26 of 26; record 20 of 20 |
| `signoff run signoff/klang_tfp.toml --record` at f0e0eb4 (by `make signoff`) | SIGNOFF PASS, 29 passed: DRC 3 of 3 items with the kit's extra rules (5,099 s); LVS 26 of 26; record not applicable (it wrote `runs/signoff.csv`, equal to the committed file) |
| `signoff run signoff/klang_tfp.toml --release` in a clone of 4647c51 | SIGNOFF PASS, 30 passed, as at f0e0eb4 (before the locked limits took the `capture` entry) |
| `make -k own_checks`, `make views-check`, `make pin_table` | every own check passes; the views pass their checks; the pin table is unchanged |

To rebuild release 1.0, clone the repository, check out 4647c51 (or f0e0eb4), make `build/` empty and run
`make signoff NUM_CORES=14 SIGNOFF_JOBS=10 OWN_CORES=4`. Its sign-off configuration and limits are those of
release 1.0, whose limits file predates the locked `capture` clock entry. Against the current locked limits
`signoff run` therefore fails its `lock` check at that commit ("1 of 1 locked files are missing or changed:
signoff/klang_tfp.limits.toml", checked on a clone of 4647c51); every other check reads the project's own copy
and is unaffected, so the figures of r19 stand. Its flow has one mode in the routing ECO and no hold round.

## After release 1.0

Main adds the parts of release 1.1 below. None of them is in a signed-off database yet.

- Scan capture is timed in a fourth mode, `capture` (`flow/sdc/capture.sdc`): `test_mode` at 1, `clk` at 50 ns
  on every register through the test clock muxes, `spi_csn` held low. `scan_en` carries no case analysis and is
  timed from its port, falling 5 to 10 ns after the last shift edge, so the tester gives it one `clk` cycle to
  settle before the capture edge; `rst_n` is timed for recovery and removal through the synchronizer bypass. The
  integration notes give the protocol.
- The routing ECO and the slew ECO time `func`, `shift`, `capture` and `bist`, each at the slow and fast
  corners, in one session (`open.tcl` with `::flow_modes`), so a hold buffer for one mode is checked in the
  others. The hold round on the extraction after the ECO's routing is in the default flow. The first round, the
  hold round and the slew ECO share the procedures of `flow/eco_common.tcl`, and the repeated legalize, unroute
  and route lines are gone.
- Spare cells (`SPARE_CELLS=1`): 31 clusters of 14 cells (434 in all, 1.10% of the logic cells, 124 tie cells)
  after global placement, on a grid of tiles and in every unit of 200 logic cells or more, tied low and held
  dont_touch, with `make spare_table` and the spares drawn in the layout picture (runs/r23_spare_clusters.png).
  No flip-flop is kept spare, because a tied clock pin fails `check_setup`, and a multiplexer fed back as a
  latch is a combinational loop that `check_setup` rejects too, so a metal change that needs a register has
  none in the clusters.
- `make capture_hold_reports` reads hold in `capture` between the registers of the three functional clocks
  (seen to fail with 0.15 ns of hold uncertainty in the capture constraints).

Trial r21 (runs/r21_trial_all_mode_eco.rst) ran the new routing session on stages that release 1.0's flow had
built from empty at 50e4fa4 through global route, without spare cells, then finish, the seal ring and fill, a
whole sign-off run without `--record` and the own checks in its build folder. Its figures:

| item | r19 (release 1.0) | r21 |
|---|---|---|
| worst hold, fast corner, sign-off | +0.015 ns (`u_raw1` `B_ADDR[8]`) | +0.0617 ns in `func`, `shift`, `capture` and `bist` (scan input of `u_mbist` `mismatch_held[0]`) |
| worst hold, slow and typical corners | +0.044 / +0.037 ns | +0.199 / +0.1245 ns |
| memory inputs, worst hold at the fast corner (own report) | +0.015 ns | +0.085 ns |
| capture, hold between the functional clock domains, fast corner | not timed | +0.072 ns (`clk` to `spi_sck`, `ack_rdata[9]` to the acknowledge synchronizer), +0.177 ns or more elsewhere |
| capture, recovery and removal | not timed | +5.09 ns and +12.24 ns or more |
| insertion / skew, slow and typical | 3.135 / 0.545, 2.014 / 0.364 ns | 3.132 / 0.542, 2.015 / 0.365 ns |
| whole sign-off run | SIGNOFF PASS (29 passed, record not applicable) | SIGNOFF FAIL: 29 passed, DRC 3 of 3 (extra rules included) and LVS 26 of 26; `record` fails, since the fourth mode adds 4 exceptions (27 against 23) and 34,055 timed endpoints (103,290 against 69,235) to `runs/signoff.csv`, which release 1.0 recorded |

## Repository

| folder | content |
|---|---|
| `doc/` | the specification, the interface (pins, SPI, registers, reports), the pin table, the integration notes and the design review |
| `rtl/` | SystemVerilog, one module per file; `klang_tfp` holds the pads and `tfp_core` |
| `model/` | the bit-exact reference model and the generator of the testbench cases |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated cases, the model's tests, the CI steps, the four-state run, the scan shift simulation, the gate-level bench runs and the mutant replays and proofs |
| `flow/` | constraints by mode (`flow/sdc`), synthesis settings, the own stages after synthesis, own reports and the hand-off views |
| `signoff/` | the sign-off configuration, the specification's limits, and the pending list `signoff/pending` when anything is open |
| `runs/` | the table of runs, a record of each run that decided something and `signoff.csv` |

## Tools

The project needs the machine's `signoff` command, which is the project's sign-off, and OpenROAD,
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with read_slang, Verilator 5, Icarus Verilog 13, KLayout with its
Python module (`$PYTHON_EXE`), the IHP SG13G2 kit under `$PDK_ROOT`, Python 3 and pytest. `.ci/run` checks for
the tools and installs pytest.

## Use

The test command is `bash .ci/run`, which runs `make ci`: the model's tests, the check that the committed cases
equal the model's output, the three workload runs of the bench with `tests/bench/workload_cycles.py` (and once on
a log pushed to 50,000 cycles, where it must fail), `signoff run signoff/klang_tfp.toml --only lock,design,bench,coverage,mutants`, the
flow through detailed placement, `flow/check_floorplan.tcl` on the placed database (and once on a database with
a turned memory, where it must fail), and `signoff run --early` on the placed database.

| command | result |
|---|---|
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan with pads, memories and grid, scan swap and placement |
| `make cts`, `make route`, `make slew`, `make final` | chains and clock tree, routing with the timing ECO, the slew ECO on the routed database, fill and the final database, netlist, SPEF and stream |
| `make gds` | seal ring and fill: `build/klang_tfp/final.gds` |
| `make pin_table` | `doc/pin_table.rst` from the final database, with a check of the pad sides |
| `make views` | GDS, LEF, Liberty per corner, netlists, SPEF per corner and SDC per mode in `build/klang_tfp/views` |
| `make own_checks` | clock reports, hold reports, capture-mode hold between the clock domains, `make reports` (gating, utilization, power and IR, and the spare table when `SPARE_CELLS=1`), scan shift, four-state run, BIST on the final netlist, workload run lengths; `make reports` also draws the drop maps |
| `make signoff` | all of the above from the sources, with `signoff run ... --record` beside the own checks (`SIGNOFF_JOBS` cores for the signoff command, `OWN_CORES` threads for the own checks, log in `build/klang_tfp/logs/signoff_run.log`) |
| `sh tests/bench/run_bench.sh [RUN ...]` | the testbench runs in Verilator, logs in `build/bench` |
| `python3 model/gen_cases.py` | rewrites `tests/cases` from the model |

`DECODE_COLUMNS` (default 32), `NUM_CORES` (default 8) and `SPARE_CELLS` (default 0; 1 places the spare-cell
clusters, with which the routing ECO crashed in r22 and r23) are make variables. `build/` may be a link to a
folder elsewhere, and every stage reruns when the content of its inputs changes.

## Mutant survivors

The sign-off mutant run of cf9604d catches 26 of 30 in the whole draw and 18 of 20 in control logic, against 26
and 14. It reads the RTL without its assertions, so it still lists 7, 30 and 98 below as survivors.
`sh tests/mutants/replay.sh [NUMBER ...]` applies each survivor that a test catches to a copy of `rtl/` and runs
the bench run that must fail; a number given by hand, such as 16, replays any listed change.
`sh tests/mutants/prove.sh` proves with SymbiYosys, by k-induction, that survivors 16 and 23 change no output. A
held clock request shows at no pin, so the units check their own requests with concurrent assertions: every
control register holds on an edge that its unit did not request, and the `mbist`, `raw_ctrl` and `noise_hop`
requests fall one cycle after their work ends.

| number | change | seen by |
|---|---|---|
| 4 | `frame_seq` learn commit with `bank_ready` inverted | `link_errors` at the pins: learn captures abandoned by link errors leave a later capture learning |
| 7 | `mbist` clock request held on | request assertion of `mbist` in every run (`bist` replayed) |
| 16 | `row_noise_clock_request` left out of the post-processing gate's enable | none, since `baseline` requests every cycle that `row_noise` requests (`post_request` proof) |
| 23 | `noise_hop` `final_energy[2]` inverted at the first value of a sweep | none, since the bit is rewritten before any compare reads it (`hop_energy` proof) |
| 30 | `baseline` reads a baseline memory for half 0 while it works on half 1 | the read-half assertion of `baseline` (`idle` replayed); no output changes |
| 97 | `frame_seq` `sym_learn` kept through listen strobes | none, see below |
| 98 | `raw_ctrl` `outputs_active` held on | request assertion of `raw_ctrl` in every run (`idle` replayed) |
| 109 | `u_fe_reset` never asserted outside test mode | `link_errors`: a symbol sent while `rst_n` is low leaves a FIFO overflow behind |
| 110 | `reg_file` loads read data while no request is taken | `link_errors`: IRQ_STATUS read as its request reached the core, and the register clock assertion of `reg_file` |

The `hop_energy` proof assumes what `noise_hop` asserts in every bench run: a sweep starts in STATE_IDLE with no
listen value in the squaring stages. Without that assumption the bit can reach a compare. Survivor 97 leaves the
learn flag of a drive capture on the listen symbols after it. `raw_ctrl` reads a symbol's learn flag only when
the symbol completes a drive capture, and every drive strobe loads `sym_learn` afresh, so no output changes. The
`link_errors` catch of 4 rests on where the link errors fall: under the mutant the count of receiving learn
captures changes every cycle, so a timing change of that run can move it.

## Closed

- Release 1.0 from an empty build folder: `make signoff` in a clean clone of f0e0eb4 (r19) built every stage,
  the GDS and the views, and its recorded whole sign-off run gave SIGNOFF PASS (29 passed,
  DRC with the kit's extra rules included). The release run at f0e0eb4 gave SIGNOFF PASS (30 passed): lock, design, size, structure, bench, antenna, placement, coverage, parasitics,
  electrical, slack, corners, crossings, equiv, grid, exceptions, constrained, clocks, sdc, gatesim, macros,
  routing, power, mutants, ir, rtl, LVS, DRC, goals and record pass; frozen, rebuilt, levels and faults have
  nothing to judge. Nothing is pending.
- Clock skew at every corner: 0.545 ns at the slow corner (r19 and r18; 0.674 in r17, 0.623 in r16, 0.871 in r14), after
  the routing ECO's skew step (426f671) removed six padding buffers of the latest registers and delayed the clock
  pins of `u_raw0`, `u_raw1` and `u_raw2`. Insertion 3.135 ns at the slow corner (3.233 in r17, 3.629 in r14).
- Setup and hold meet in every mode at every corner that sign-off times, `shift` included (sign-off, r19).
- Electrical and clock slew: every memory input within its own slew limit at every corner, and no clock pin over
  150 ps at the typical corner (sign-off, r17, r18 and r19; 2 and 11 misses in r16).
- Idle standard-cell power 17.8% of full load (r19, r18 and r17; 17.9% in r16, 19.4% in r11, 24.3% in r08). Partial
  load 36.9%, SRAM idle 5.2%, gating share 98.7%, static drop 0.177% at 1.25 times full load (r19).
- The memory clock lead lies inside the window that each memory's setup and hold give at every corner; the
  specification derives the lead that each corner needs.
- The idle run ends at cycle 49,803, under 50,000; `tests/bench/workload_cycles.py` checks the three workload
  runs in CI.
- The die holds the frozen outline: 7,517,507 um² against at most 7,520,000 (r19).
- Own checks on r19 (`make -k own_checks`, started by `make signoff`): clock and hold reports, gating, utilization, power targets, the scan
  shift simulation through all four chains, the four-state run, BIST on the final netlist (all eight memories,
  207,929 cycles) and the workload run lengths pass; `make views` wrote every hand-off view, `make views-check`
  passed on them, and `make pin_table` wrote the committed pin table unchanged.
- Coverage 99.50% of lines and 98.68% of branches (sign-off coverage check, r19 release run).
- After release 1.0: the routing ECO's hold round shares one set of procedures with the first round and the slew
  ECO (`flow/eco_common.tcl`), so its repeated legalize, unroute and route lines are gone; the capture cycle is
  timed in a mode of its own, and trial r21 met setup, hold, recovery and removal in it at every corner.

## Open

Nothing is in a pending list; nothing of release 1.1 is signed off. Known limits and weaknesses:

- Release 1.1 is not made. With the spare cells placed, the routing ECO's incremental routing crashed (SIGSEGV in
  the detailed router's pin access after `global_route -end_incremental`) in r22 and r23, deterministically at
  4 threads, and again with the spares' dont_touch marks cleared (r23a) and with no new cell allowed to abut a
  spare (r23b). A short reproduction of r22's session got past the crash only when the clock skew step's
  `remove_buffers` was skipped, and crashed with every spare deleted, so the fault is taken to lie in deleting
  instances in the live routing session, which the spares' placement exposes (runs/r23_spare_cells_eco_crash.rst). The spare cells are
  off by default, so main's default flow has none, and no spare table from a final database exists.
- Main's default flow (spares off) has not been built from an empty folder. Trial r21 ran its routing session on
  stages of release 1.0's flow; the stages before it differ only in scripts whose behaviour without `::flow_modes`
  and without spares is unchanged.
- Hold at the fast corner in r21 is +0.0617 ns in every mode, 1.3 ps under trial r20's +0.063 ns in `func` and
  `bist`: the repair's margin of 0.06 ns in the session is where it stops, and sign-off's extraction reads a
  little more. A margin above 0.063 ns would be needed for a release to reach r20's figure.
- `runs/signoff.csv` is release 1.0's record. A sign-off run of the four-mode flow fails its `record` item
  until a recorded run of release 1.1 writes it again (r21: exceptions 27 against 23, timed endpoints 103,290
  against 69,235).
- The slew ECO (`make slew`) was changed to the shared ECO procedures and to time every mode, and has not been
  run since; it stays out of the default chain.
- The routing ECO and the slew ECO still repeat the lines that read the slew and load violators into nets (the
  `duplicates` tool lists eco.tcl:77-88 against slew_eco.tcl:71-81).
- In a session with every mode, `set_mode` does not move commands into an existing mode and `check_setup` counts
  the registers behind the test clock muxes as multi-clock; the flow works round both (flow/README.rst).
- The timing models cover only the functional mode, and no view is written for `capture` timing beyond its SDC.
- Icarus 13 cannot compile `segment`'s member selects of unpacked arrays of structs, so the four-state run takes
  that unit as a word-level model from read_slang; its concurrent assertions are dropped there.
- A FIFO overflow is recorded when the next value arrives after it; if the link stops right after an overflow,
  the capture ends with a timeout error instead.
- Writing CAPTURE_EN and LEARN in one CTRL write while captures are stopped starts a normal capture, because the
  capture starts in the LEARN's cycle and counts as started before it. The interface states this and tells the
  host to write LEARN first, as the bench does; no bench run writes both at once.
- Mutant survivors (see Mutant survivors): the sign-off run reads the RTL without its assertions, so the held
  clock requests of `mbist` and `raw_ctrl` and the extra baseline read survive there although assertions catch
  them. The `row_noise` request term and a `noise_hop` energy bit are proved to change no output, the latter
  under the unit's own assertion on sweep starts, which the bench checks but no proof covers.
- Cases that the pins cannot reach: a failing memory BIST (the kit's models hold no fault), an SPI access in the
  first core cycle after a soft reset (a request needs at least 8 SPI bits, the reset lasts 4 cycles).
- No locked limit was found to misstate the requirements.
