# Klang-TFP

Klang-TFP is a code-division touch frame processor for in-cell touch displays of up to 64 drive by 32 sense
lines, in IHP SG13G2. It takes the integrated sense values of each Hadamard-coded drive symbol over a DDR link
from the sense front end, decodes them into a mutual-capacitance image, removes display noise, tracks a per-node
baseline, finds up to ten touches and reports them over SPI. It also sequences the front end's symbols and picks
the drive frequency from listen captures. The die is one flat level, `klang_tfp`: a 58-pad ring, a 120 MHz core
clock, eight SRAM macros and about 39,000 logic cells, on a die of 3,001.6 x 2,504.5 um.

![routed design, cells coloured by unit, spare cells in black](runs/routed.png)

The picture is the final database of release 1.3 (run r34): raw memories at the south-east edge, baseline and
frame memories at the north edge, `segment` (blue) east between the memory pairs, the decode array (red) south of
the middle beside the raw memories, `row_noise` (light green) north-west, `reg_file` (purple) in the middle, the
clock root with its unit and memory gates in the south-west corner, and the 31 spare-cell clusters as black
squares. The 2,128 antenna diodes at the memories' inputs stand in the rows along each memory's pin edge.

## Status

Release 1.3 is signed off and is the release to use. It is release 1.2 with an antenna diode placed beside every
input of every memory before global routing (23 of the 2,128 inputs are behind a buffer of a later repair in the
final database, see Open) and a strict antenna check of the final GDS (see Release 1.3). Run r34
(`runs/r34_release_1_3.rst`) built it from an empty build folder: synthesis to the scan stage with release 1.2's
inputs at eight threads (the same databases as at twelve), placement and the clock tree at twelve, then every
stage from global routing to the views at b08fab8 (`make final gds views NUM_CORES=12`), and `make signoff
NUM_CORES=12 SIGNOFF_JOBS=12 OWN_CORES=3` on that folder. The recorded run `signoff run signoff/klang_tfp.toml
--record`, with the kit's extra DRC rules, gives SIGNOFF PASS (29 passed; DRC 3 of 3 items with the extra rules, LVS 26 of 26; its record item wrote
`runs/signoff.csv` and so is not applicable), and the release run `signoff run
signoff/klang_tfp.toml --release` gives SIGNOFF PASS (30 passed, record 20 of 20). The release run ran in a
second clone of b08fab8 on the same build folder, after the recorded run, against a record that a run of every check but DRC and LVS had written there; that file is
byte-equal to the one that the recorded run wrote.
The strict antenna check (`make antenna`) finds no item on r34's GDS, and every other own check, the views check
and the pin table pass. Releases 1.2 (r33), 1.1 (r30) and 1.0 (r19) stay signed off at their own commits, but
the GDS of each was built without the memory diodes: release 1.2's breaks the kit's antenna rule at one memory
input (see Open), and the GDS of releases 1.1 and 1.0 were not checked with the strict check.

| target (Klang-TFP requirements) | measured | run |
|---|---|---|
| one capture every 8,192 cycles (`bench_capture_cycles` at most 8,192) | 5,872 cycles, the largest interval between normal captures (specification, Capture scheduling) | bench `+test=full_load` in sign-off, r34 |
| each workload under 50,000 cycles | full load 49,173, partial load 42,879, idle 49,803 | `make workload_cycles`, r34 |
| setup at the slow corner | met in `func`, `shift`, `capture` and `bist` at every corner; worst +0.499 ns (slow, `func` and `bist`) outside the scan lockup latches | sign-off, r34 |
| hold at the slow and fast corners | met in every mode and corner; worst +0.0617 ns (fast, every mode, `u_reg_file` report buffer scan input) | sign-off, r34 |
| clock insertion at most 3.5 ns, skew at most 0.6 ns | 3.438 / 0.541 ns slow, 2.215 / 0.387 typical, 1.509 / 0.268 fast | `flow/clock_report.tcl`, r34 |
| idle standard-cell power at most 18% of full load | 17.6% (4.524 of 25.761 mW) | `flow/power_report.tcl` on gate-level dumps, r34 |
| partial-load standard-cell power at most 45% of full load | 36.8% (9.473 of 25.761 mW) | as above, r34 |
| at least 90% of flip-flops behind clock gates | 98.7% (9,615 of 9,745; the 62 spare flip-flops are left out) | `flow/gating_report.tcl`, r34 |
| SRAM idle power at most 15% of full load | 5.2% (0.052 of 1.000 mW, an estimate from the kit's Liberty model) | `flow/power_report.tcl`, r34 |
| static IR drop at most 2% at 1.25 x full-load power | VDD 0.185%, VSS 0.128% at 1.25 times | `flow/power_report.tcl`, r34 |
| core utilization 53%, die 1.2:1, the frozen outline | 54.39% (54.14% without the spare cells); die 3,001.6 x 2,504.5 um, 7,517,507 um² against at most 7,520,000 | `flow/utilization_report.tcl`, r34 |
| DRC and LVS without waivers | DRC passes (3 of 3 items, the kit's extra rules included) and LVS passes (26 of 26 items), no waivers | sign-off, r34 |
| the kit's antenna rules in the GDS (DRC) | no item from the strict antenna check, which counts the memories' own metal and a layer's metal until a diffusion joins below it; sign-off's antenna check (`check_antennas`) passes | `make antenna`, r34 |

## Releases

| release | layout made by | documents | run | state |
|---|---|---|---|---|
| 1.0 | f0e0eb4 | 4647c51 | r19 | signed off: recorded whole sign-off run and release run SIGNOFF PASS |
| 1.1 | 353bdc0 | 6e4ee16 | r30 (every stage from an empty build folder at 6e4ee16); r27 | signed off: recorded whole sign-off run and release run SIGNOFF PASS in r30 and in r27 |
| 1.2 | c79e398 | c9b583a | r33 (every stage from an empty build folder at 4f82588, the routing stage and all after it again at c79e398) | signed off: recorded whole sign-off run and release run SIGNOFF PASS; its GDS breaks the kit's antenna rule at one memory input, which sign-off does not see (see Open) |
| 1.3 | b08fab8 | efbfeb1; amended from 15fd286 to 6205785 with no layout change (the interface's least LINK_TIMEOUT below 50 MHz, and the clock trunk and memory diode findings read from r34 after the release) | r34 (every stage from an empty build folder, global routing and after at b08fab8) | signed off: recorded whole sign-off run and release run SIGNOFF PASS |

The repository carries no tags. A release's documents commit differs from its layout commit only in the README,
`doc/`, `runs/` and the flow notes (`flow/README.rst`), for release 1.2 also in the mutant replay script's line
numbers, and for release 1.3 also in the strict antenna check's path handling (`flow/antenna_strict.py`, an own
check, not a stage input); every stage's inputs are the same, so `make signoff` at either builds the same
database.

Release 1.1 was first built as run r27 (`runs/r27_release_1_1.rst`): the stages through detailed route and the
routing ECO in a clean clone of 781bf31 with an empty build folder, and the final stage and all after it in a
clean clone of 353bdc0 on the same folder, since 353bdc0 added the renaming of tie nets to the final stage. Run
r28 then ran `make signoff NUM_CORES=12 SIGNOFF_JOBS=12 OWN_CORES=3` in a clean clone of 6e4ee16 with an empty
build folder; every database that it wrote was byte-equal to r27's (the global route's but for flag bytes, its
DEF and route guides equal) and its GDS equal by `strmcmp`, but its machine stopped during the recorded sign-off
run's DRC, after LVS had passed. Run r30 ran the same make on a new machine (`runs/r30_release_1_1_from_empty.rst`):

| run r30, clone of 6e4ee16, empty build folder | result |
|---|---|
| every stage, against r27's records (r27's databases were lost with the machine) | the same routing-session lines, spare-cell table (`doc/spare_cells.rst` written unchanged), capture hold report, clock, power and utilization figures, and sign-off hold and setup at every mode and corner as r27 |
| `signoff run signoff/klang_tfp.toml --record` (by `make signoff`) | SIGNOFF PASS, 29 passed: DRC 3 of 3 items with the kit's extra rules (9,720 s); LVS 26 of 26 (2,932 s); record not applicable (it wrote `runs/signoff.csv`, byte-equal to the file that r27 wrote) |
| `signoff run signoff/klang_tfp.toml --release` | SIGNOFF PASS, 30 passed: DRC 3 of 3 items without the kit's extra rules, which the release bars leave out at over 10,000 cells (3,183 s); LVS 26 of 26 (3,102 s); record 20 of 20 against `runs/signoff.csv`; run beside the recorded run, against the file as r27 wrote it (r30's record) |
| `make -k own_checks` (by `make signoff`), `make views-check`, `make pin_table` | every own check passes; the views pass their checks; the pin table and the spare-cell table are written unchanged |

To rebuild release 1.3, clone the repository, check out its documents commit (or b08fab8), make `build/` empty
and run `make signoff NUM_CORES=12 SIGNOFF_JOBS=12 OWN_CORES=3`. On r34's machine the stages through the GDS
took about 90 minutes, 63 of them the routing stage and 16 the global routing stage, and the recorded sign-off
run 92 minutes at twelve jobs; the strict antenna check among the own checks takes about half an hour.

To rebuild release 1.2, clone the repository, check out its documents commit (or c79e398), make `build/` empty
and run `make signoff NUM_CORES=12 SIGNOFF_JOBS=12 OWN_CORES=3`. On r33's machine the stages through the GDS
took about 70 minutes, 51 of them the routing stage, and the recorded sign-off run 81 minutes at twelve jobs.

To rebuild release 1.0, clone the repository, check out 4647c51 (or f0e0eb4), make `build/` empty and run
`make signoff NUM_CORES=14 SIGNOFF_JOBS=10 OWN_CORES=4`. Its sign-off configuration and limits are those of
release 1.0, whose limits file predates the locked `capture` clock entry. Against the current locked limits
`signoff run` therefore fails its `lock` check at that commit ("1 of 1 locked files are missing or changed:
signoff/klang_tfp.limits.toml", checked on a clone of 4647c51); every other check reads the project's own copy
and is unaffected, so the figures of r19 stand. Its flow has one mode in the routing ECO, no hold round and no
spare cells. To rebuild release 1.1, do the same at 6e4ee16 (or 353bdc0) with `NUM_CORES=12 SIGNOFF_JOBS=12 OWN_CORES=3`, as
runs r28 and r30 did; at twelve threads it repeated r27's databases (r28) and figures (r30). On r30's machine
(2.0 GHz cores) the stages through the GDS took about 2 h 40 min, the detailed route and its ECO 7,556 s of it, and the recorded
sign-off run 2 h 43 min at twelve jobs, most of it the DRC with the extra rules.

## Release 1.1

Release 1.1 adds to release 1.0, with the RTL unchanged:

- Scan capture is timed in a fourth mode, `capture` (`flow/sdc/capture.sdc`): `test_mode` at 1, `clk` at 50 ns
  on every register through the test clock muxes, `spi_csn` held low. `scan_en` carries no case analysis and is
  timed from its port, falling 5 to 10 ns after the last shift edge, so the tester gives it one `clk` cycle to
  settle before the capture edge; `rst_n` is timed for recovery and removal through the synchronizer bypass. The
  integration notes give the protocol.
- The routing ECO times `func`, `shift`, `capture` and `bist`, each at the slow and fast corners, in one session
  (`open.tcl` with `::flow_modes`), so a hold buffer for one mode is checked in the others. Hold rounds on the
  extraction after each routing follow the first round, up to three, while any scene reads under 0.065 ns; each
  puts delay cells at the endpoints that the repair leaves. The rounds and the slew ECO share the procedures of
  `flow/eco_common.tcl`, so the repeated legalize, unroute and route lines and the violator reading are gone.
  The clock skew step takes padding buffers out of the clock path without deleting them (their input on a tie
  cell), since deleting instances in the routing session crashed the detailed router once spare cells stood.
- Spare cells for metal-only changes: 31 clusters of 16 cells (two each of inverters, NAND2, NOR2, OAI21,
  2-to-1 multiplexers and scan flip-flops, one AOI21, one buffer of each of two strengths, one clock gate), 496
  in all (1.26% of 39,495 logic cells), with 155 tie cells, placed after global placement over a grid of tiles
  and in every unit of 200 logic cells or more. Every input is tied low, the flip-flops' clock pins too, and
  every output is open. `doc/spare_cells.rst` is the table that `flow/spare_table.tcl` wrote from r27's final
  database; `runs/routed.png` (above) shows them. The flow's `check_setup` gate passes the spare flip-flops'
  tied clock pins and nothing else (`flow/setup_check.tcl`, shown failing on another unclocked pin in CI);
  sign-off needs no entry for them.
- `make capture_hold_reports` reads hold in `capture` between the registers of the three functional clocks
  (seen to fail with 0.15 ns of hold uncertainty in the capture constraints); `runs/r27_capture_hold_excerpt.txt`.

| item | r19 (release 1.0) | r27 (release 1.1) |
|---|---|---|
| worst hold, fast corner, sign-off | +0.015 ns in every mode (`u_raw1` `B_ADDR[8]`) | +0.0715 ns in `func`, `shift`, `capture` and `bist` (`u_reg_file` `link_causes[2]` to `u_frame_seq` `learn_pending[1]`) |
| worst hold, slow / typical, sign-off | +0.044 / +0.037 ns | +0.2036 / +0.1299 (`func`, `bist`), +0.1928 / +0.1258 (`shift`), +0.1926 / +0.1258 (`capture`) |
| worst setup outside the lockup latches, slow | +0.485 ns (`func`) | +0.692 ns (`func`, `bist`), +1.043 (`shift`, `capture`) |
| capture: hold between the functional clock domains, fast; recovery; removal | not timed | +0.082 ns (`clk` to `spi_sck`); +5.108 ns; +12.20 ns |
| insertion / skew, slow, typical, fast | 3.135 / 0.545, 2.014 / 0.364, 1.387 / 0.264 ns | 3.124 / 0.556, 1.997 / 0.368, 1.370 / 0.268 ns |
| memory inputs, worst hold at the fast corner (own report) | +0.015 ns | +0.077 ns |
| partial / idle standard-cell power against full load | 36.9% / 17.8% | 36.9% / 17.8% |
| utilization | 53.64% | 53.92%, 53.66% without the spare cells |
| spare cells | none | 496 in 31 clusters, 155 tie cells (10,237 um²) |
| detailed route and ECO | 1,925 s at 14 threads | 3,470 s at 12 threads (three hold rounds) |

## Release 1.2

Release 1.2 changes the RTL, the constraints of the scan inputs and the routing stage:

- Link recovery counts the answers that the front end owes. `raw_ctrl` counts each toggle of `fe_sym_stb` until
  the `fe_frame` of its answer arrives, keeps the count through link errors and soft resets, and ends recovery
  only once no answer is owed and no `fe_frame` has come for LINK_TIMEOUT cycles, or once none has come for the
  longer of LINK_TIMEOUT and 4,096 cycles. An `fe_frame` that raises an early-frame error is not counted. Before,
  recovery ended LINK_TIMEOUT cycles after the last `fe_frame`, which at the least timeout of 64 cycles falls
  between two answers sent back to back (77 cycles apart at 50 MHz), and the next capture's symbol 0 was paired
  with an old answer. The interface (Front-end link, Link errors) states what recovery needs of the front end.
- The assertions of `decode_array`, `row_noise`, `mbist`, `noise_hop` and `segment` that compare with `$past` on
  the unit's gated clock skip the first edges after a reset, through a history register that synthesis does not
  read. `make synth` gives a byte-equal netlist with and without it.
- The testbench has a twelfth run, `+test=link_recovery`: late answers owed at a timeout, a soft reset and an
  early `fe_frame` with answers owed, `fe_clk` stopped with an answer owed, soft resets at the end of a decode
  and in post-processing, and `rst_n` in a decode. It fails on the RTL before each repair (wrong captures before
  the first, `decode_array` line 477 before the second). CI also runs the three workloads from random power-up
  values, which stopped at `decode_array` line 487 before the second repair. The bench now starts with
  `spi_csn` low, so the SPI frame reset falls with the first `rst_n` in a two-state simulator.
- The tester drives `scan_in` 15 to 20 ns after the rising edge of `clk` in shift and capture, no longer 20 to
  25 ns, because the head of chain 3 is a falling-edge link register that takes the falling edge at 25 ns (it
  missed setup by 0.046 ns at the fast corner in r33 before the change).
- The routing stage extracts one corner a session and names the padding buffers' tie nets apart from their
  cells (ef6863b, first signed off as trial r31).
- The documents close gaps a reader of the interface had to guess: soft reset during a learn capture and during
  post-processing, the peak of a tie, when the timeout count starts, the listen sweep count, refused BIST
  starts, STATUS.CAPTURING, the set-up and hold of the front-end controls around a toggle, ENERGY of
  frequencies a sweep did not cover, and a soft reset before a hop decision. The specification gives the
  capture interval once (Capture scheduling).

| item | r30 (release 1.1) | r33 (release 1.2) |
|---|---|---|
| hold, fast corner, every mode (sign-off) | +0.0715 ns | +0.0723 ns |
| worst setup outside the lockup latches, slow, `func` | +0.692 ns | +0.355 ns |
| insertion / skew, slow | 3.124 / 0.556 ns | 3.391 / 0.496 ns |
| routing session: fast hold after the ECO, as sign-off reads it | +0.049 ns, sign-off +0.0715 | +0.072 ns, sign-off +0.0723 |
| hold rounds, detailed route and ECO time | three (71, 3 and 0 cells), 7,556 s on a 2.0 GHz machine | one (45 cells), 3,148 s |
| power idle / partial against full load, utilization | 17.8% / 36.9%, 53.92% | 17.6% / 36.8%, 54.06% |

Scripts of ECOs that release 1.2 does not use stay in the tree, outside the default chain and CI: the slew ECO
(`make slew`, `flow/slew_eco.tcl` with `flow/clock_slew_check.tcl`) last ran in run r16, at 84c6f6a and once more
rewritten on r16's routed database (`runs/r16_root_buffers_and_slew_eco.rst`), before it took the shared ECO
procedures; in its present form it has not run (see Open).

## Release 1.3

Release 1.3 changes the global routing stage and adds an own check, with the RTL and the constraints of release
1.2:

- The memories' abstracts give each input its gate area and the Metal2 inside the macro (up to 41% of the
  antenna limit of 200 on one pin), but `check_antennas` and `repair_antennas`, and so sign-off's antenna check,
  do not add that metal. Before its first route the global routing stage puts an `sg13g2_antennanp` beside every
  input of every memory, its clock pins too (`flow/memory_diodes.tcl`): 2,128 diodes on the four rows along each
  pin edge, at most 3.15 um from their pins in x, FIRM, two sites from any other cell. The pin-edge halos give
  those rows up and keep the rest of their depth. In r34's final database 2,105 memory inputs keep a diode on
  their net; the other 23 are behind a buffer that a later repair put ahead of them (see Open).
- `make antenna`, among the own checks, checks the final GDS with a copy of the kit's antenna deck written at run
  time (`flow/antenna_strict.py`): a layer's metal counts towards a gate until a diffusion joins the gate
  through the metals up to that layer, and every gate is held to the limits without a protection diode. It
  reads the memories' own metal and gates from the GDS. CI shows it failing on two drawn one-gate layouts (flow
  notes, Antennas).

| item | r33 (release 1.2) | r34 (release 1.3) |
|---|---|---|
| strict antenna check of the final GDS | not run on it; measured outside the project with the same deck changes: one memory input at 238 on Metal3 against 200 | no item |
| antenna diodes | not counted | 2,263: 2,128 at the memory inputs, 135 from the router's repair |
| hold, fast corner, every mode (sign-off) | +0.0723 ns | +0.0617 ns |
| worst setup outside the lockup latches, slow, `func` | +0.355 ns | +0.499 ns |
| insertion / skew, slow | 3.391 / 0.496 ns | 3.438 / 0.541 ns |
| routing session: fast hold after the hold rounds, as sign-off reads it | +0.072 ns, sign-off +0.0723 | +0.062 ns, sign-off +0.0617 |
| hold rounds | one (45 cells) | three (49, 3 and 0 cells) |
| power idle / partial against full load, utilization | 17.6% / 36.8%, 54.06% | 17.6% / 36.8%, 54.39% |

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
a log pushed to 50,000 cycles, where it must fail), the same three runs from random power-up values
(Verilator's random initial values, seed 1), the strict antenna check on drawn one-gate layouts (two that it must
pass, and two that it must fail at the rule named: a Metal1 plate alone, and a Metal2 plate whose diode joins
only through Metal3), `signoff run signoff/klang_tfp.toml --only lock,design,bench,coverage,mutants`, the
flow's `check_setup` filter on a saved report of spare flip-flops (and once on one with another unclocked pin,
where it must fail), the
flow through detailed placement, `flow/check_floorplan.tcl` on the placed database (and once on a database with
a turned memory, where it must fail), and `signoff run --early` on the placed database.

| command | result |
|---|---|
| `make synth`, `make floorplan`, `make place` | synthesis, floorplan with pads, memories and grid, scan swap and placement |
| `make cts`, `make route`, `make slew`, `make final` | chains and clock tree, routing with the timing ECO, the slew ECO on the routed database, fill and the final database, netlist, SPEF and stream |
| `make gds` | seal ring and fill: `build/klang_tfp/final.gds` |
| `make pin_table` | `doc/pin_table.rst` from the final database, with a check of the pad sides |
| `make views` | GDS, LEF, Liberty per corner, netlists, SPEF per corner and SDC per mode in `build/klang_tfp/views` |
| `make antenna` | the strict antenna check of the final GDS (`flow/antenna_strict.py`, a copy of the kit's antenna deck written at run time that counts each layer's metal until a diffusion joins the gate through the metals up to that layer; `reports/antenna/antenna.txt`) |
| `make own_checks` | clock reports, hold reports, capture-mode hold between the clock domains, `make reports` (gating, utilization, power and IR, and the spare table, which rewrites `doc/spare_cells.rst`), scan shift, four-state run, BIST on the final netlist, workload run lengths, the strict antenna check; `make reports` also draws the drop maps |
| `make port_slack_report` | worst setup and hold at each port group by mode and corner on the final database, each mode and corner in a session of its own (`reports/port_slack.txt`; it judges nothing and is not among the own checks) |
| `make diode_joins` | the highest layer on the router's way from each memory input to its antenna diode, and the memory inputs whose net carries no diode, on the final database (`reports/diode_joins.txt`, `flow/diode_joins.py`; it judges nothing and is not among the own checks) |
| `make trunk_detours` | after `make clock_reports`: routed length of each clock trunk and tap net against its pins' half perimeter (`reports/trunk_detours.txt`), and the slow corner's `clk` insertion by unit from the extraction and from a what-if SPEF with the detoured nets scaled to their half perimeters (`reports/whatif_*.txt`; it judges nothing and is not among the own checks) |
| `make signoff` | all of the above from the sources, with `signoff run ... --record` beside the own checks (`SIGNOFF_JOBS` cores for the signoff command, `OWN_CORES` threads for the own checks, log in `build/klang_tfp/logs/signoff_run.log`) |
| `sh tests/bench/run_bench.sh [RUN ...]` | the testbench runs in Verilator, logs in `build/bench`; `BENCH_ARGS` adds plusargs to every run |
| `python3 model/gen_cases.py` | rewrites `tests/cases` from the model |

Sign-off's LVS runs Magic, which stops with a segmentation fault at start-up when `HOME` is unset (seen on this
machine in r34's first release runs): run `make signoff` and `signoff run` with `HOME` set. `.ci/run` sets
`HOME` to a folder of its own when none is given, and CI runs no LVS.

`DECODE_COLUMNS` (default 32), `NUM_CORES` (default 8) and `SPARE_CELLS` (default 1, the spare-cell clusters;
0 leaves them out) are make variables. `build/` may be a link to a folder elsewhere, and every stage reruns when
the content of its inputs changes.

## Mutant survivors

The sign-off mutant run of release 1.3 (r34, as in r33) catches 26 of 30 in the whole draw and 18 of 20 in control logic,
against 26 and 14; its survivors are 7, 16, 23, 30, 97 and 98 below. It reads the RTL without its assertions, so
7, 30 and 98 survive there although assertions catch them.
`sh tests/mutants/replay.sh [NUMBER ...]` applies each survivor that a test catches to a copy of `rtl/` and runs
the bench run that must fail; a number given by hand, such as 16, replays any listed change.
`sh tests/mutants/prove.sh` proves with SymbiYosys, by k-induction, that survivors 16 and 23 change no output. A
held clock request shows at no pin, so the units check their own requests with concurrent assertions: every
control register holds on an edge that its unit did not request, and the `mbist`, `raw_ctrl` and `noise_hop`
requests fall one cycle after their work ends.

| number | change | seen by |
|---|---|---|
| 4 | `frame_seq` learn commit with `bank_ready` inverted | `link_errors`: the `frame_seq` check that a learn commit has a receiving learn capture (replayed at 8031335 and later) |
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
`link_errors` catch of 4 rests on where the link errors fall, so a timing change of that run can move it.

## Closed

- Release 1.3 (run r34, `runs/r34_release_1_3.rst`): the recorded whole sign-off run gave SIGNOFF PASS (29 passed; DRC 3 of 3 items with
  the extra rules, LVS 26 of 26; its record item wrote `runs/signoff.csv` and so is not applicable) and the
  release run SIGNOFF PASS (30 passed, record 20 of 20), at its third start: the first two, started without
  `HOME`, failed LVS when Magic stopped at start-up (see Use). `runs/signoff.csv` is release 1.3's record, written by r34's recorded run. Nothing is
  pending.
- Antennas at the memory inputs: every input of every memory gets an antenna diode on the rows beside its pin
  edge before global routing (2,105 of the 2,128 keep it on their net in r34's final database, see Open), and
  the strict antenna check finds no item on r34's GDS (`make antenna`, 31 rules, 1,890 s). It counts
  the memories' own metal, which sign-off's antenna check (`check_antennas` on the abstracts) does not see, and
  a layer's metal towards a gate until a diffusion joins the gate through the metals up to that layer. CI shows
  it passing two drawn one-gate layouts and failing two (a Metal1 plate alone at Ant.b_Metal1, and a Metal2
  plate whose diode joins only through Metal3 at Ant.b_Metal2, which the kit's deck passes).
- Link recovery with answers still owed by the front end: after a timeout, a soft reset, an early `fe_frame` or
  a stopped `fe_clk`, the next capture's symbol 0 is paired with the answer to its own strobe (bench run
  `link_recovery`, which fails on the RTL before the repair). The interface states how late an owed answer may
  come (the longer of LINK_TIMEOUT and 4,096 cycles after the error, the reset or the previous `fe_frame`), what
  a front end does with toggles it has not answered when `fe_clk` stops, and the least LINK_TIMEOUT for an
  `fe_clk` below 50 MHz (interface, Link errors).
- The history assertions of `decode_array`, `row_noise`, `mbist`, `noise_hop` and `segment` hold after `rst_n` and
  soft resets in mid-traffic (bench run `link_recovery`, and the workloads from random power-up values in CI,
  each of which failed on the assertions before the repair). The clock-request checks of `baseline`, `irq_ctrl`,
  `reg_file` and the free-running-clock checks of `frame_seq`, `raw_ctrl` and `tfp_core` were read and left as
  they were, since their reset values or the reset's own edges satisfy them.
- Scan inputs: the head of chain 3 is a falling-edge register, and the tester drives `scan_in` 15 to 20 ns
  after the rising edge (+5 ns of setup at every corner in sign-off, r33).
- A stop of `fe_clk` (interface, Front-end link): once it runs again the front end answers in strobe order every
  toggle that it owes and every toggle made while it stood, found by comparing `fe_sym_stb` with the level that
  it last answered, and never leaves a toggle unanswered while it answers a later one. `fe_clk` runs again soon
  enough that link recovery writes off no answer while it stands; after a longer stop `rst_n` is held low until
  it runs again, and the front end then owes no answer and takes level 0 as the level that it last answered.
  The Resets rows of the interface and integration notes refer to that paragraph. Documents only, with no bench
  run (see Open).
- The interface and specification close the gaps listed under Release 1.2, and the utilization report's comment
  gives the 13.5% growth that the floorplan plans.
- Releases 1.2 (r33), 1.1 (r30) and 1.0 (r19) stay signed off and can be rebuilt from their commits (see
  Releases); their GDS lack the memory diodes (see Open).
- Own checks on r34 (`make -k own_checks`, started by `make signoff`): clock and hold reports, capture hold,
  gating, utilization, power targets, spare table, the scan shift simulation through all four chains, the
  four-state run, BIST on the final netlist, the workload run lengths and the strict antenna check pass;
  `make views` wrote every hand-off view, `make views-check` passed on them, and `make pin_table` wrote the committed pin table unchanged.
- Coverage 99.50% of lines (1,811 of 1,820) and 98.7% of branches (835 of 846) (sign-off coverage check, r34).
- Scan capture is timed in its own mode, `capture`, with hold between the former clock domains at +0.076 ns or
  more at the fast corner in r34 (`fe_clk` to `clk`), and `scan_en` timed from its port with one `clk` cycle of settle time.
- Spare cells: 31 clusters, 496 cells with flip-flops and a clock gate each, tied and open, tabled from the final
  database (`doc/spare_cells.rst`) and drawn in `runs/routed.png`.
- The routing session extracts one corner a session and reads the fast corner as sign-off does (r34: +0.062 ns
  in the session, +0.0617 ns in sign-off); the stage input hashes no longer race when two makes hash on one
  folder; the own reports share one session procedure (`flow/report_session.tcl`).

## Open

Nothing is in a pending list. Known limits and weaknesses:

- The routing ECO can route clock nets again that no changed cell is on: in trial r31 the trunk net
  `clk_trunk_60_out` took two antenna diodes in the first round and 47 ps more wire delay at the slow corner,
  which raised the slow skew from 0.556 to 0.591 ns against the limit of 0.6 ns. Why the router took it up
  was not established, and the ECO still does not keep clock nets out. In r34 the skew is 0.541 ns.
- The slow-corner clock insertion is 3.438 ns in r34 (limit 3.5 ns; r33: 3.391 ns, release 1.1: 3.124 ns), at
  `u_frame0` `rdata[9]`, and the slow skew 0.541 ns (limit 0.6 ns; r33: 0.496 ns). The trunk builder does not see
  the memories: in r34 seven trunk and tap nets are routed round one, 4.3 mm beyond their pins' half perimeters,
  and four of them lie on the branch to `u_frame0`'s registers, the latest sinks (`make trunk_detours`, flow
  notes, Scan chains, clock tree and routing). With those nets scaled to their half perimeters in the slow SPEF (a
  what-if), `u_frame0`'s registers read 3.074 ns and the latest register 3.364 ns, but the skew over every sink
  0.605 ns. Trial r35 (`runs/r35_trial_trunk_round_memories.rst`) kept the trunk out of the memories and routed
  it: 1.7 mm of trunk detour was left, but the slow skew read 0.700 ns and the insertion 3.466 ns, so it was not
  adopted. The tree is balanced on Metal4's wire for every clock net, and the double-width trunk nets extract with
  about half that capacitance, so branches with more trunk wire come out early once routed, and in r34 the detours
  hid this (read from the reports, not tested). The balance reading the trunk nets with their own resistance and
  capacitance was not tried. Why insertion and skew rose from r33 was not established: the clock tree stage had
  release 1.2's inputs in both runs, but r33's routed database was not kept to compare the routes.
- The worst functional setup outside the lockup latches is +0.499 ns in r34 (r33: +0.355 ns, release 1.1:
  +0.692 ns), `u_segment` `buffer[0][18]` to `row_cells[106]`. Met; not looked into further.
- The GDS of release 1.2 (r33) breaks the kit's antenna rule at `u_frame0` `A_BIST_ADDR[0]` (238 on Metal3
  against 200, counting the memory's own metal); that figure was measured outside the project with the same
  changes to the kit's deck as `make antenna`, whose own check was not run on that GDS, since its layout was not
  built again. The GDS of releases 1.1 and 1.0 were not checked with it. Release 1.3 replaces them.
- The strict antenna check is shown to fail only on drawn one-gate layouts in CI, not on a full layout. It
  reports the gate's place, not its net. Sign-off's antenna check, which reads the memories' abstracts, passed
  release 1.2's layout, which breaks the rule as the strict deck counts it, so the strict check stands beside it
  as an own check; no pending row is kept, since sign-off's item passes and states that it sees only what a
  macro's LEF states.
- The header comment of `flow/memory_diodes.tcl` says that a memory's own metal takes up to a third of the limit
  on one pin (it is 41%, from the LEF) and that each diode is joined to its pin by the pin's own Metal2 column. In
  r34's final database the router joins 1,496 of the 2,105 memory inputs that keep a diode on their net to one
  through Metal2 at most, 460 through Metal3, 148 through Metal4 and one (`u_raw3` `A_BIST_WEN`) through Metal5
  (`make diode_joins`, `runs/r34_diode_joins.txt`); the strict check finds no item on r34's GDS. The script is an
  input of the global routing stage, so the comment stays as release 1.3's layout was built with it, and the flow
  notes (Antennas) state both points as measured.
- In r34's final database 23 memory inputs have no diode on their net: a later repair put a buffer ahead of them,
  and their diode stands on the net before it (cells of the hold repair ahead of 15 of them, 14 delay cells and
  one `sg13g2_buf_8`, wire and load-slew buffers ahead of 7, and a fanout buffer ahead of one;
  `runs/r34_diode_joins.txt`). Each of those nets runs from the buffer to the memory, and the strict check finds
  no item on them; the flow does not move a memory's diode onto the new net. Found by `make diode_joins` after the
  release.
- The diodes at the memory inputs stand in the pin-edge halos' first four rows, which the halos no longer
  cover, so legalization also puts other cells in the free sites there: in r34, 18 to 42 a memory, most of
  them the resizer's fanout buffers (read from the final database). Routing passed with them.
- The design's assertions are evaluated from the first clock edge, so from an arbitrary power-up state with
  `rst_n` high several of them fail before the first reset has acted (random initial values, seeds 3 and 5 to
  12 of full_load stop at 4 ns). The CI step uses seed 1, which stops only after the reset without the repair.
  The `row_noise` datapath check's failure after a reset was reproduced only by a probe bench kept outside the
  repository; the committed checks stop at the `decode_array` checks first.
- The `link_recovery` run shows the failure of the `decode_array` five-cycle check only for a soft reset 4,100
  to 4,103 cycles after a capture's last value (it uses 4,101); if the RTL's timing moves, the run still checks
  every report but may no longer show that failure on the old assertions.
- A front end that answers an owed toggle later than recovery allows, or answers a toggle that recovery has
  written off, has that answer taken for a new strobe (interface, Link errors). A symbol cut short by the next
  answer's `fe_frame` costs the longer wait of 4,096 cycles.
- The bench drives `fe_clk` at 50 MHz only, so no committed run shows the interface's least LINK_TIMEOUT below
  50 MHz (Link errors) or the three outstanding strobes that a shorter one allows. A trial of `link_recovery`
  with a 33.3 MHz `fe_clk` (the bench's half period changed in a copy) failed on link timeouts that the bench had
  not injected; its front end and LINK_TIMEOUT settings are written for 50 MHz, and the cause was not looked into.
- The interface's rule for a stop of `fe_clk` (Front-end link) is stated, not simulated in full. The bench's front
  end was read, not changed: it sees each toggle as it is made, so the level comparison is not modelled; in
  `link_recovery` (code 10) it finishes the cut symbol and sends the answer that it owes, as the rule requires;
  in `resets` (code 3) it finishes the cut symbol but drops the answer that it owes, which the rule does not
  allow and which recovery writes off; no run stops `fe_clk` for longer than recovery allows with `rst_n` held
  low.
- After `repair_timing -hold` has run, the routing session times on the resizer's own parasitics, not on the
  extraction (on r27's last extraction one hold repair that changed nothing moved `A_ADDR[2]` from +0.049 to
  +0.0945 ns, and reading the extraction again restored it). The hold rounds' repair and their delay-cell step
  therefore read those parasitics; the rounds' loop test and summaries read the extraction. Not changed.
- In a session with every mode loaded (`open.tcl` with `::flow_modes`, the routing ECO's), the output ports'
  10 pF load of `set_load` reads 0 pF: `spi_miso` read +4.665 ns of setup slack there against +2.685 ns in the
  functional mode alone and in sign-off (r27's final database, r30's record). The cause is that `define_scene`
  clears its mode's port loads, and the scenes are defined after the modes are read; defining the scenes first
  and reading each mode with one of its scenes as the command scene restores the load with no other change
  among the worst endpoints (probe on r30's final database, flow notes). Not in the flow: `open.tcl` is an input
  of every stage, and release 1.2 was built for its repairs alone. The ECO therefore reads the output paths about 2 ns faster than
  sign-off; sign-off's port slacks (integration notes) are read one mode a session.
- Two makes can still run the same stage at once on one build folder, so run one make a folder at a time.
- The resizer's closing line ("Inserted N hold buffers") counts only its last pass (r24: 10 for 120 new cells);
  the ECO's own count of changed cells is the one the records give.
- The spare cells have not been used by a metal-only change; the flow notes give how to take one into use. The
  spare flip-flops are left free of dont_touch because the sign-off tool's ECO notes give ODB-0370 for a held
  flip-flop in the clock tree builder; that error was not reproduced here.
- The slew ECO (`make slew`) was changed to the shared ECO procedures and to time every mode, and has not been
  run since; it stays out of the default chain and CI (see Release 1.2). Its first pass reads the routed database from disk, which the
  detailed router routes whole (in r30 the first detailed route took 13.8 CPU hours), so it was started on
  r30's routed database at three threads and stopped when that was seen.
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
