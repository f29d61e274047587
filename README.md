# Klang-TFP

Klang-TFP is a code-division touch frame processor for in-cell touch displays of up to 64 drive by 32 sense
lines, in IHP SG13G2. It takes the integrated sense values of each Hadamard-coded drive symbol over a DDR link
from the sense front end, decodes them into a mutual-capacitance image, removes display noise, tracks a per-node
baseline, finds up to ten touches and reports them over SPI. It also sequences the front end's symbols and picks
the drive frequency from listen captures. The die is one flat level, `klang_tfp`: a 58-pad ring, a 120 MHz core
clock, eight SRAM macros and about 39,000 logic cells, on a die of 3,001.6 x 2,504.5 um.

![routed design, cells coloured by unit](runs/routed.png)

The picture is the routed database of run r08: raw memories at the south edge, frame and baseline memories at
the north edge, `segment` (blue) west, the decode array (red) between the memory pairs, `reg_file` (purple) in
the north-west corner.

## Status

The design is not signed off. The figures below come from run r08 (runs/r08_pad_exits_and_closure.rst): RTL of
6785c43 (frozen, runs/r06), the flow of 2509a57, and a whole `signoff run signoff/klang_tfp.toml -j 8 --record`
with the configuration of that commit, whose figures are in `runs/signoff.csv`. Its verdict was SIGNOFF FAIL:
setup and hold meet in every mode at every corner, DRC and LVS pass without waivers, and the checks that failed
were the I/O supply's feed points (grid), the port pins above Metal5 (routing), and pending rows that had nothing
left under them (slack, routing rules, DRC); rtl, clocks and electrical stayed open. The misses stand in
`signoff/pending`, which follows run r10.

Run r10 (flow of 4f8be81, the committed flow) holds the fixes for the misses of r08: synthesis maps register
arrays word by word, the pad stage puts the port pins on Metal5, the clock tree stage buffers far clock gate
enables, splits every branch root over eight loads and balances the falling-edge link registers by their real
insertion, and global route repairs slew and load 20% inside the limits. A sign-off run of only slack, clocks,
electrical, routing, grid and rtl on its database passed rtl, routing, grid, the `fe_clk` port skew and fanout,
and left 27 slew and 2 capacitance misses at the slow corner, memory input slew at the fast corner, 17 clock pins
over 150 ps at the typical corner, and one scan path 0.023 ns short of hold at the fast corner. The other checks
have not been run on r10.

| target (Klang-TFP requirements) | measured | run |
|---|---|---|
| one capture every 8,192 cycles (`bench_capture_cycles` at most 8,192) | 5,872 cycles | bench `+test=full_load`, sign-off r08 |
| setup at the slow corner | met in `func`, `shift` and `bist` at every corner, TNS 0; the lowest item (0 ns) is a scan lockup latch's D, where the latch borrows time | sign-off, r08 |
| hold at the slow and fast corners | met in every mode at every corner: worst +0.087 ns slow, +0.014 ns fast; memory inputs +0.076 ns, link inputs +0.087 ns at their worst corner | sign-off and `flow/hold_report.tcl`, r08 |
| clock insertion at most 3.5 ns, skew at most 0.6 ns | 3.442 / 0.586 ns slow, 2.141 / 0.362 typical, 1.428 / 0.256 fast | `flow/clock_report.tcl`, r08 |
| idle standard-cell power at most 18% of full load | 24.3% (6.040 of 24.839 mW): miss | `flow/power_report.tcl` on gate-level dumps, r08 |
| partial-load standard-cell power at most 45% of full load | 41.6% (10.328 of 24.839 mW) | as above, r08 |
| at least 90% of flip-flops behind clock gates | 98.5% (9,546 of 9,688) | `flow/gating_report.tcl`, r08 |
| SRAM idle power at most 15% of full load | 5.2% (0.052 of 0.998 mW) | `flow/power_report.tcl`, r08 |
| static IR drop at most 2% at 1.25 x full-load power (the specification's limit 1.6% at full load) | own script 0.141% VDD at full load, 0.176% at 1.25 times; sign-off ir passes | r08 |
| core utilization 53%, die 1.2:1 | 53.18% (cells 1,089,246 um², memories 1,062,245 um², core 4,045,531 um²); die 3,001.6 x 2,504.5 um (1.198) | `flow/utilization_report.tcl`, r08 |
| DRC and LVS without waivers | LVS passes (26 items); DRC passes: the kit's deck with its recommended rules finds nothing in any part (density, front end, back end, wells, six extra parts) | sign-off, r08 |

## Repository

| folder | content |
|---|---|
| `doc/` | the specification, the interface (pins, SPI, registers, reports) and the design review |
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
equal the model's output, `signoff run signoff/klang_tfp.toml --only lock,design,bench,coverage,mutants`, the
flow through detailed placement, `flow/check_floorplan.tcl` on the placed database (and once on a database with
a turned memory, where it must fail), and `signoff run --early` on the placed database.

| command | result |
|---|---|
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan with pads, memories and grid, scan swap and placement |
| `make cts`, `make route`, `make final` | chains and clock tree, routing with the timing ECO, fill and the final database, netlist, SPEF and stream |
| `make gds` | seal ring and fill: `build/klang_tfp/final.gds` |
| `make views` | GDS, LEF, Liberty per corner, netlists, SPEF per corner and SDC per mode in `build/klang_tfp/views` |
| `make own_checks` | clock reports, hold reports, `make reports` (gating, utilization, power and IR), scan shift, four-state run, BIST on the final netlist |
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

- Timing: setup, hold, recovery and removal meet in `func`, `shift` and `bist` at the slow, typical and fast
  corners on extracted parasitics with 5% OCV (sign-off, r08). The flow repairs every stage on sign-off's
  corner parasitics, repairs hold in test mode with the clock muxes switched, and closes the last misses by an
  in-session ECO on the routed database (two cells resized in r08).
- Scan: four chains of 2,422 flip-flops from `scan_in[3:0]` to `scan_out[3:0]` with four lockup latches,
  stitched after placement by domain, edge and location; none ends on a synchronizer's first stage. The scan
  shift simulation passes on all four chains of the final netlist (r08).
- Clock trees as planned, with insertion and skew within 3.5 and 0.6 ns at every corner (r08).
- Floorplan: 53.18% utilization, memory pairs 8 um apart, pad exit straps of 7 um on Metal2 to TopMetal2.
- DRC and LVS pass without waivers in sign-off: the kit's deck, recommended rules included, finds nothing in any
  part (r08).
- On r10: rtl (31,027 of 31,028 compare points proved, one on random cycles), routing (rules and top layer),
  grid, the `fe_clk` port skew and the clock fanout pass in sign-off.
- Crossings, structure, equivalence, gate-level bench from random starts, placement, macros, routing rules,
  antenna, power and IR pass in sign-off (r08); the grid check passes on the r08 database with the committed
  configuration (58ceea5), which names the I/O supply's bond pads as its feed points.
- Power ratios measured on gate-level dumps of the three bench runs (Verilator with `-fno-gate`, 14 minutes for
  all three): partial load 41.6% and SRAM idle 5.2% meet their targets; the gating share is 98.5%.
- Coverage 99.49% of lines and 98.65% of branches, in CI; mutants pass.
- The four-state run and the BIST run on the final netlist pass.

## Open

The pending list `signoff/pending` gives each miss with its figure, as judged on r10 where sign-off has run on
it and on r08 elsewhere. In short:

- Electrical (r10): 27 slew misses at the slow corner (worst 3.347 ns at a `u_frame1` gate, limit 2.507), memory
  inputs over the memories' slew limits at the fast and typical corners (worst 0.416 ns against 0.38), and two
  capacitance misses; r08 had 43 slew, 9 capacitance and 7 fanout misses.
- Clocks (r10): 17 clock pins over 150 ps at the typical corner (worst 220 ps) on leaf nets of scattered
  registers; `repair_clock_nets` would also cut the trunk, so a repair limited to leaf nets is still to be written.
- Hold (r10): one scan path from `u_segment` to a reset synchronizer's scan input misses by 0.023 ns at the fast
  corner; r08 met hold everywhere.
- Idle standard-cell power is 24.3% of full load against 18%. By unit (`flow/unit_power_report.tcl`) the
  top-level clock tree takes 3.03 mW in idle, 4.08 mW at partial load and 7.71 mW at full load, which puts about
  2.2 mW of it on branches that run whatever the load; the decode array's 1.16 mW in idle is 14.5% of its
  full-load figure, in step with its captures.
- The memory clock lead is 0.194 to 0.279 ns at the slow corner (four pins of `u_raw1` under 0.2 ns) and shrinks
  with the corner.
- The `idle` run ends at cycle 53,553, over the requirements' 50,000: post-processing of the learn capture sets
  the baseline valid at cycle 13,108, so a 40,000-cycle window after it cannot end before 53,108 without an RTL
  change.
- Run r10 has not had the whole sign-off run, the power reports or the clock and hold reports.
- Icarus 13 cannot compile `segment`'s member selects of unpacked arrays of structs, so the four-state run takes
  that unit as a word-level model from read_slang; its concurrent assertions are dropped there.
- A FIFO overflow is recorded when the next value arrives after it; if the link stops right after an overflow,
  the capture ends with a timeout error instead.
- Mutant survivors (see Mutant survivors): the sign-off run reads the RTL without its assertions, so the held
  clock requests of `mbist` and `raw_ctrl` survive there although the units' assertions catch them. The
  `row_noise` request term and a `noise_hop` energy bit are proved to change no output, the latter under the
  unit's own assertion on sweep starts, which the bench checks but no proof covers.
- Cases that the pins cannot reach: a failing memory BIST (the kit's models hold no fault), an SPI access in the
  first core cycle after a soft reset (a request needs at least 8 SPI bits, the reset lasts 4 cycles).
- No locked limit was found to misstate the requirements. The routing check's count of the port pins, listed
  before as a matter of the tool, was the layout's.
