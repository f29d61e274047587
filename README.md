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

Release 1.0 is signed off. Run r19 (runs/r19_release_from_empty_build.rst) built it from an empty build folder
with `make signoff` in a clean clone of f0e0eb4: every stage, the sealed and filled GDS, the views, the recorded
whole sign-off run and the own checks. The recorded run `signoff run signoff/klang_tfp.toml --record`, with the
kit's extra DRC rules, gives SIGNOFF PASS (29 passed; its record item writes `runs/signoff.csv` and so is not
applicable), and the release run `signoff run signoff/klang_tfp.toml --release` at f0e0eb4 gives SIGNOFF PASS
(30 passed). Nothing is pending, and every own check passes at the requirements' targets. The figures below are
r19's. Each equals run r18's, which made the same database from run r17's stage files.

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

## Release 1.0

Release 1.0 is run r19's layout, made by the design and flow of commit f0e0eb4. The commit tagged `v1.0` differs
from f0e0eb4 only in this README, `doc/` and `runs/`, which carry r19's figures; the views are built, not
committed, and `make signoff` rebuilds them with the GDS from a clean checkout (r19: 56 minutes to the filled GDS
on 14 threads, 2 hours 23 minutes with the sign-off run and the own checks).

| run on r19's build folder | result |
|---|---|
| `signoff run signoff/klang_tfp.toml --release` at f0e0eb4 | SIGNOFF PASS, 30 passed: DRC 3 of 3 items without the kit's extra rules, which the release bars leave out at over 10,000 cells; LVS 26 of 26; record 20 of 20 |
| `signoff run signoff/klang_tfp.toml --record` at f0e0eb4 (by `make signoff`) | SIGNOFF PASS, 29 passed: DRC 3 of 3 items with the kit's extra rules (5,099 s); LVS 26 of 26; record not applicable (it wrote `runs/signoff.csv`, equal to the committed file) |
| `signoff run signoff/klang_tfp.toml --release` in a clone of `v1.0` (4647c51), after the tag | SIGNOFF PASS, 30 passed, as at f0e0eb4 |
| `make -k own_checks`, `make views-check`, `make pin_table` | every own check passes; the views pass their checks; the pin table is unchanged |

After `v1.0`, main adds the routing ECO's hold round as an option that is off by default (`ECO_HOLD_ROUNDS=1`,
the setting that built release 1.0) and the record of trial r20; the added code runs only with `ECO_HOLD_ROUNDS`
above 1 (read in the script; no build with the default was made after the change), and the routing stage's
changed content makes a build folder of `v1.0` route again.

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
| `make own_checks` | clock reports, hold reports, `make reports` (gating, utilization, power and IR), scan shift, four-state run, BIST on the final netlist, workload run lengths; `make reports` also draws the drop maps |
| `make signoff` | all of the above from the sources, with `signoff run ... --record` beside the own checks (`SIGNOFF_JOBS` cores for the signoff command, `OWN_CORES` threads for the own checks, log in `build/klang_tfp/logs/signoff_run.log`) |
| `sh tests/bench/run_bench.sh [RUN ...]` | the testbench runs in Verilator, logs in `build/bench` |
| `python3 model/gen_cases.py` | rewrites `tests/cases` from the model |

`DECODE_COLUMNS` (default 32), `NUM_CORES` (default 8) and `ECO_HOLD_ROUNDS` (default 1; 2 adds the routing ECO's
hold round of trial r20) are make variables. `build/` may be a link to a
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

## Open

Nothing is in a pending list. Known limits and weaknesses:

- Hold margin at the raw memories is thin: sign-off reads +0.015 ns at the fast corner at `u_raw1` `B_ADDR[8]`
  (r19 and r18; +0.025 ns elsewhere in r17). The skew step delays a memory clock pin while its lead stays at 0.15
  ns at the slow corner, but does not read the memories' hold window at the fast corner. The ECO's hold repair
  after it runs before the new nets are routed, and those nets (the delaying buffer's net to the memory clock pin,
  the isolating buffers at drivers) have no extracted parasitics in that session; on the extraction after the
  ECO's routing the session reads -0.009 ns on that path (`reports/5_3_eco_hold.txt`, r19: capture clock 1.330 ns
  through `clk_skew_1125068`, data 0.361 ns through an isolating `sg13g2_buf_8`, memory hold time 0.292 ns).
  Sign-off's extraction reads +0.015 ns there. `ECO_HOLD_ROUNDS=2` adds a hold round on the extraction after
  the ECO's routing; trial run r20 (runs/r20_trial_eco_hold_round.rst, after release 1.0) took the fast
  corner's hold to +0.063 ns in `func` and `bist` (+0.026 ns in `shift`, on a path that r19 already had at that
  slack) with 10 buffers, and its whole sign-off run gave SIGNOFF PASS (30 passed). It was built from r19's stage
  files, not from an empty build folder at a commit of main, so its default stays 1 until such a run judges it.
- The hold round in `flow/eco.tcl` repeats the first round's legalize, unroute and route lines, which
  `flow/slew_eco.tcl` repeats too (the `duplicates` tool lists the pairs). One shared procedure is the clean-up;
  it was left so that the code path that built release 1.0 stays as it was built.
- The slew ECO stage (`make slew`) stays out of the default chain; r17, r18 and r19 passed sign-off's slew checks
  without it.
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
