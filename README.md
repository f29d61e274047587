# Klang-TFP

Klang-TFP is a code-division touch frame processor for in-cell touch displays of up to 64 drive by 32 sense
lines, in IHP SG13G2. It takes the integrated sense values of each Hadamard-coded drive symbol over a DDR link
from the sense front end, decodes them into a mutual-capacitance image, removes display noise, tracks a per-node
baseline, finds up to ten touches and reports them over SPI. It also sequences the front end's symbols and picks
the drive frequency from listen captures. The die is one flat level, `klang_tfp`: a 58-pad ring, a 120 MHz core
clock, eight SRAM macros and about 39,000 logic cells, on a die of 3,001.6 x 2,504.5 um.

![routed design, cells coloured by unit](runs/routed.png)

The picture is the routed database of run r11: raw memories at the south edge, frame and baseline memories at
the north edge, `segment` (blue) west, the decode array (red) between the memory pairs, `reg_file` (purple) in
the north-west corner, the clock root with its unit and memory gates in the south-west corner.

## Status

The design is not signed off. Since run r08 the RTL changed twice after freeze, for the two targets that the
frozen RTL could not meet. The unit clock gates, with three new memory gates, moved beside the clock root, so that
the trunk to a unit stops with the unit (idle power), and a learn capture writes its baseline while the decoder
writes the frame instead of going through the row pass (the idle run's length). Both changes were reviewed before
or right after the RTL changed (doc/design_review.rst, G1 to G8 and L1 to L9), and every bench run, the model's
tests, coverage and the mutant bars pass on the head of the branch.

Run r11 (runs/r11_clock_gates_at_root.rst) is the layout of that RTL at 42da1aa, with the flow of the same commit.
Later commits changed `frame_seq`'s learn bookkeeping and added assertion blocks (ccbecea, 8032e3f, a891d5c),
held the floorplan to the frozen outline (e010327) and set the memory lead and the ECO's hold cells (1c44408); no
layout has been built from them yet. r11 was judged by a sign-off run of slack, clocks, electrical, routing, grid,
rtl, placement, antenna, power, IR, macros, corners and parasitics: those passed except slack (hold -0.018 ns at
the fast corner on one scan input), clocks (3 clock pins over 150 ps at the typical corner) and electrical (7 slew
and 2 load pins at the slow corner). DRC, LVS and the rest were not run on r11; the last whole sign-off run, with
its record in `runs/signoff.csv`, is that of r08.

| target (Klang-TFP requirements) | measured | run |
|---|---|---|
| one capture every 8,192 cycles (`bench_capture_cycles` at most 8,192) | 5,872 cycles over four intervals of normal captures | bench `+test=full_load`, a891d5c |
| each workload under 50,000 cycles | full load 49,173, partial load 42,879, idle 49,803 | bench, a891d5c |
| setup at the slow corner | met in `func`, `shift` and `bist` at every corner, TNS 0 | sign-off, r11 |
| hold at the slow and fast corners | slow met; fast -0.018 ns on one scan input (`u_decode_array` to `u_row_noise`): miss | sign-off, r11 |
| clock insertion at most 3.5 ns, skew at most 0.6 ns | 3.467 / 0.615 ns slow (skew miss), 2.233 / 0.429 typical, 1.527 / 0.304 fast | `flow/clock_report.tcl`, r11 |
| idle standard-cell power at most 18% of full load | 19.4% (5.042 of 26.020 mW): miss, from 24.3% in r08 | `flow/power_report.tcl` on gate-level dumps, r11 |
| partial-load standard-cell power at most 45% of full load | 38.3% (9.971 of 26.020 mW) | as above, r11 |
| at least 90% of flip-flops behind clock gates | 98.7% (9,608 of 9,738) | `flow/gating_report.tcl`, r11 |
| SRAM idle power at most 15% of full load | 5.2% (0.052 of 0.998 mW, an estimate from the kit's Liberty model) | `flow/power_report.tcl`, r11 |
| static IR drop at most 2% at 1.25 x full-load power | VDD 0.185%, VSS 0.116% at 1.25 times; sign-off ir passes | r11 |
| core utilization 53%, die 1.2:1 | 53.39%; die 3,005.4 x 2,504.5 um, over the frozen outline (fixed in e010327 for the next run) | `flow/utilization_report.tcl`, sign-off figures, r11 |
| DRC and LVS without waivers | not run on r11; r08 passed both without waivers | sign-off, r08 |

## Repository

| folder | content |
|---|---|
| `doc/` | the specification, the interface (pins, SPI, registers, reports), the pin table, the integration notes and the design review |
| `rtl/` | SystemVerilog, one module per file; `klang_tfp` holds the pads and `tfp_core` |
| `model/` | the bit-exact reference model and the generator of the testbench cases |
| `tb/` | the self-checking top-level testbench |
| `tests/` | generated cases, the model's tests, the CI steps, the four-state run, the scan shift simulation, the gate-level bench runs and the mutant replays and proofs |
| `flow/` | constraints by mode (`flow/sdc`), synthesis settings, the own stages after synthesis, own reports and the hand-off views |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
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
| `make cts`, `make route`, `make final` | chains and clock tree, routing with the timing ECO, fill and the final database, netlist, SPEF and stream |
| `make gds` | seal ring and fill: `build/klang_tfp/final.gds` |
| `make pin_table` | `doc/pin_table.rst` from the final database, with a check of the pad sides |
| `make views` | GDS, LEF, Liberty per corner, netlists, SPEF per corner and SDC per mode in `build/klang_tfp/views` |
| `make own_checks` | clock reports, hold reports, `make reports` (gating, utilization, power and IR), scan shift, four-state run, BIST on the final netlist, workload run lengths; `make reports` also draws the drop maps |
| `make signoff` | all of the above from the sources, with `signoff run ... --record` |
| `sh tests/bench/run_bench.sh [RUN ...]` | the testbench runs in Verilator, logs in `build/bench` |
| `python3 model/gen_cases.py` | rewrites `tests/cases` from the model |

`DECODE_COLUMNS` (default 32) and `NUM_CORES` (default 8) are make variables. `build/` may be a link to a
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

- Setup meets in `func`, `shift` and `bist` at the slow, typical and fast corners on extracted parasitics with 5%
  OCV (sign-off, r11), and recovery and removal meet. The flow repairs every stage on sign-off's corner
  parasitics, repairs hold in test mode with the clock muxes switched, and closes the last misses by an
  in-session ECO on the routed database (r11: 52 cells, 103 nets routed again).
- Clock structure: unit and memory gates beside the root with one trunk per gate (r11); the memory inputs meet
  their slew limits at every corner (r11), and the memory clock pins lead by 0.203 to 0.253 ns at the slow corner.
- The idle run ends at cycle 49,803, under 50,000, with the learn capture's baseline written during decoding;
  `tests/bench/workload_cycles.py` checks the three workload runs in CI.
- Partial load 38.3% of full-load standard-cell power, SRAM idle 5.2%, gating share 98.7%, static drop 0.185% at
  1.25 times full load (r11).
- Routing, grid, placement, antenna, power, IR, macros, corners, parasitics and rtl (31,148 compare points, one
  on 20,000 random cycles) pass in sign-off on r11.
- Scan: four chains of 2,422 flip-flops with four lockup latches, stitched after placement; the scan shift
  simulation passed on r08 and r10, not yet run on r11.
- DRC and LVS passed without waivers in the whole sign-off run of r08; not run on r11.
- Coverage 99.50% of lines and 98.56% of branches; mutants 26 of 30 and 18 of 20 (cf9604d).
- The four-state run and the BIST run on the final netlist pass (r08; BIST on r10's netlist too).

## Open

The pending list `signoff/pending` gives each miss with its figure, as judged on r11. In short:

- Idle standard-cell power is 19.4% of full load against 18% (r11; 24.3% in r08). About 1.25 mW still runs in
  every cycle: the free trunk to the synchronizers and the test clock muxes with the tree built below its taps
  (about 0.6 mW), and the `fe_clk` tree with 112 padding buffers (about 0.37 mW). Full load rose by 1.18 mW with
  one trunk per gate.
- Clock skew 0.615 ns at the slow corner against 0.6, with the memory pins balanced 0.28 ns early; the lead is
  0.25 ns from 1c44408, not yet run. The lead falls below 0.2 ns at the typical and fast corners, and the lead
  that each corner needs is still to be derived from the memories' setup and hold.
- Hold: -0.018 ns at the fast corner on one scan input; the ECO's delay cells now cover its whole margin
  (1c44408), not yet run.
- Electrical (r11): 7 slew pins at the slow corner (worst 2.736 ns against 2.507) and 2 load pins (332.8 and 320
  fF against 300) remain after the ECO's repair on the extracted parasitics.
- Clocks (r11): 3 of 9,742 clock pins over 150 ps at the typical corner (worst 196.57 ps), from 17 in r10.
- The die of r11 is 7,527,000 um², over the frozen outline's limit of 7,520,000; the floorplan holds the frozen
  outline from e010327.
- r11 is one RTL revision behind the head of the branch, and DRC, LVS, views, scan shift and the whole sign-off
  run have not been run on it; the clean-clone `make signoff` of the head is the next run.
- `make views` could not write the LEF since the I/O supply's bond pads were joined to their nets; the abstract
  now names those pins by net (5a4df38), not yet run on a final database. The yosys read of the netlist with
  supplies does not link its cells, so an unknown cell there passes.
- Icarus 13 cannot compile `segment`'s member selects of unpacked arrays of structs, so the four-state run takes
  that unit as a word-level model from read_slang; its concurrent assertions are dropped there.
- A FIFO overflow is recorded when the next value arrives after it; if the link stops right after an overflow,
  the capture ends with a timeout error instead.
- Writing CAPTURE_EN and LEARN in one CTRL write while captures are stopped starts a normal capture, because the
  capture starts in the LEARN's cycle and counts as started before it; the interface does not state this, and
  the bench writes LEARN first.
- Mutant survivors (see Mutant survivors): the sign-off run reads the RTL without its assertions, so the held
  clock requests of `mbist` and `raw_ctrl` and the extra baseline read survive there although assertions catch
  them. The `row_noise` request term and a `noise_hop` energy bit are proved to change no output, the latter
  under the unit's own assertion on sweep starts, which the bench checks but no proof covers.
- Cases that the pins cannot reach: a failing memory BIST (the kit's models hold no fault), an SPI access in the
  first core cycle after a soft reset (a request needs at least 8 SPI bits, the reset lasts 4 cycles).
- No locked limit was found to misstate the requirements.
