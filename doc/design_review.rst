Klang-TFP design review
=======================

The plan was reviewed against the requirements before design work began, and a second set of cases was read
against it later. Each finding below was worked as a concrete case, and the plan or the specification was changed
where the case held. The last column names the test or run that covers the finding. Runs are the testbench runs
(``+test=NAME``) and the physical-design runs recorded under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - At 32 columns line 31 of pass 0 drains into ``u_frame0`` while post-processing already reads it, so row 0
       uses the previous capture's line 31, and without a following capture the drain never runs. At 64 columns
       the next capture overwrites rows 34 to 63 before they are read.
     - A half passes to post-processing only after its last drain write; the drain runs on its own; at 64 columns
       the decoder waits for both halves.
     - FRAME_SUM and report checks in ``full_load``, ``partial_load`` and ``idle`` (idle has no following
       capture); assertion in ``decode_array`` that no half is written while post-processing owns it
   * - R2
     - high
     - A ten-touch report read takes about 38 us and a report is published every 46 us at full load, so most
       bursts straddle a publication and mix two frames.
     - Two report buffers, swapped only while no SPI transaction is open; the interface document states the
       outcome.
     - ``report_swap``
   * - R3
     - high
     - The last word of a channel holds symbols 62 and 63, so the final sums stand at the end of c4; a spare
       broadcast stage would break the five-cycle bound.
     - Five cycles with no spare stage; the broadcast closes in one cycle at the largest column count.
     - assertion in ``decode_array``; placed timing of the broadcast
   * - R4
     - medium
     - A hop decided at the end of a sweep changes ``fe_freq`` after symbol 0 of the next capture was requested,
       so one capture runs at two frequencies.
     - ``fe_freq`` is latched per drive capture at symbol 0; the drive frequency is restored after the sweep.
     - ``hop``; testbench assertion that ``fe_freq`` is constant through every drive capture
   * - R5
     - high
     - Nothing writes a first baseline, so nodes beyond the touch threshold freeze as touched from the power-up
       contents and real touches are never reported.
     - A learn capture after ``rst_n``, after BIST and on command writes baseline = frame with a cleared history.
     - every run starts with a learn capture; ``bist`` (touches after BIST); gate-level runs from random and
       all-ones memories
   * - R6
     - high
     - ``spi_csn`` high resets the write toggle, so every odd-length transaction writes 0 to address 0; a soft
       reset leaves the toggles apart and the soft-reset write repeats forever.
     - Handshake state reset by ``rst_n`` alone; ``spi_csn`` clears only the bit counter; the crossing front end
       stays out of the soft reset and answers during it.
     - ``registers``: one write then a read of address 0; soft reset then a write and a read at the earliest
       cycles the pins allow (the reset lasts 4 cycles, an SPI request needs at least 8 bits)
   * - R7
     - high
     - A misplaced ``fe_frame``, a short symbol or a stopped ``fe_clk`` shifts or hangs every later capture; a soft
       reset leaves the FIFO pointers apart.
     - Per-symbol checks, a timeout, discard until quiet, restart at symbol 0; on soft reset the read pointer loads
       the synchronized write pointer.
     - ``link_errors``, ``resets``
   * - R8
     - medium
     - Sixteen isolated specks use every label and a later finger gets none; seven touches with split top rows
       need 17 labels.
     - Merge as found and retire components at each row end into a table of ten.
     - ``segmentation``
   * - R9
     - medium
     - BIST started during a capture changes ``BIST_EN`` while ``MEN`` is high and corrupts the capture.
     - BIST starts only with captures stopped and the datapath drained, otherwise it is refused; ``MEN`` and
       ``BIST_MEN`` are low around every ``BIST_EN`` change.
     - ``bist``
   * - R10
     - high
     - An 8 x 4 listen sweep after every capture makes the full-load interval 7,373 cycles, so SRAM idle power is
       18.4% of full load against 15%.
     - Full load uses an 8 x 1 sweep (5,529 cycles); always-on logic is held to 3% of full-load power; ``reg_file``,
       ``irq_ctrl`` and ``frame_seq`` are gated.
     - ``make reports`` on gate-level dumps of the three bench runs, final netlist of r08 with extracted
       parasitics: 9,546 of 9,688 flip-flops (98.5%) behind a gate; standard cells 24.839 mW at full load, 10.328
       mW (41.6%) at partial load, 6.040 mW (24.3%, above the 18% target) in idle; memories 0.998 mW at full
       load and 0.052 mW (5.2%) in idle. The idle miss is open: by unit the top-level clock tree takes 3.025 mW in
       idle, 4.082 mW at partial load and 7.713 mW at full load, about 2.2 mW of it on branches that run
       whatever the load (``flow/unit_power_report.tcl``)
   * - R11
     - high
     - The farthest sinks are 3.6 mm from the clock pad and the fanout limit of 8 adds buffer levels: 3.9 to 4.3
       ns of insertion with a stock tree.
     - A scripted trunk of ``sg13g2_buf_16`` on Metal4 and Metal5 at double width, taps per unit, branches below
       the taps; budget 3.0 ns.
     - ``flow/clock_report.tcl``, extracted and scaled by corner: insertion 3.442, 2.141 and 1.428 ns, skew
       0.586, 0.362 and 0.256 ns at the slow, typical and fast corners (r08; 3.483 and 0.471 ns slow in r05)
   * - R12
     - medium
     - Rotated frame memories turn their Metal4 supply pins parallel to the Metal5 straps, so they never reach the
       grid; the decode region overlapped raw bank B.
     - No macro is rotated; the frame memories face the baseline memories across a post channel; regions redrawn.
     - floorplan check in CI (82 checks, and a turned memory that must fail); sign-off's macros check passes
       (r05, r08), and its grid check passes for VDD and VSS (r08)
   * - R13
     - medium
     - The input pad's falling arc (0.68 ns) against the data's rising arc (0.13 ns) fails hold at the
       falling-edge link capture with any ``fe_clk`` tree over about 0.3 ns.
     - One buffer after the pad and about 0.6 ns of delay cells on ``fe_data`` and ``fe_frame``.
     - ``flow/hold_report.tcl``: worst hold from ``fe_data`` and ``fe_frame`` to the capture registers +0.087
       ns at the slow and +0.565 ns at the fast corner (r08, with the ``fe_clk`` tree balanced from its mux;
       +0.309 and +0.696 ns in r05)
   * - R14
     - medium
     - SRAM data and mask hold is up to 1.05 ns at the slow corner, so about 1,250 macro inputs need padding, and
       the soft-blocked channels leave no room for it.
     - A 0.2 to 0.3 ns macro clock lead, padding ahead of fan-out, and the middle of the channels left free.
     - ``flow/hold_report.tcl``: memory input pins +0.413 ns at the slow and +0.076 ns at the fast corner, none
       of 2,104 missing (r08; -0.093 ns at the fast corner in r05)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - high
     - The link had no defined idle state. With ``fe_clk`` running between symbols a 33rd value without
       ``fe_frame`` was taken as a link error and recovery never ended; with ``fe_clk`` stopped between symbols the
       last high byte was never captured.
     - ``fe_clk`` is free running; only the 32 values after each ``fe_frame`` are taken; an early ``fe_frame`` is
       an error; recovery ends when no ``fe_frame`` has been seen for the timeout and no answer to a strobe is
       owed, or for the longer of the timeout and 4,096 cycles while answers are owed.
     - ``link_errors`` (values between symbols in every run)
   * - C2
     - high
     - Display noise of -500 stored in a row's baseline during learning makes every later delta +500; with a noise
       threshold of 100 no node counts as untouched, the common mode is taken as zero and the whole row is flagged
       and frozen.
     - Untouched nodes are chosen by their distance from the row's median delta.
     - ``noise``
   * - C3
     - high
     - A finger lowers the mutual capacitance, so delta = frame - baseline is negative under a touch and no touch
       is reported, while the baseline tracks the finger and a false touch appears when it lifts.
     - Link values rise with capacitance; delta = baseline - frame; the baseline update subtracts the corrected
       delta; test touches are capacitance reductions.
     - every run with touches
   * - C4
     - medium
     - After a merge frees a label, a new component takes it while the previous row still holds it, and a later
       node joins the wrong component.
     - On every merge the freed label is replaced by the surviving one in all stored labels of both rows.
     - ``segmentation`` (the arch case)
   * - C5
     - medium
     - A swap delayed by an open report read happens after the next report has half-written the inactive buffer,
       so a later read mixes two frames.
     - A new report cancels a pending swap; a swap is requested only after the last entry is written and never
       happens during a report write.
     - ``report_swap``
   * - C6
     - medium
     - A soft reset during the learn capture leaves part of the baseline at its power-up contents, and the next
       captures are processed normally.
     - BASELINE_VALID sits outside the soft reset and is set only after the last learn write; while it is clear
       every capture learns.
     - ``noise`` (soft reset during the learn capture)

Clock gates at the root
-----------------------

The change of the clock structure for the idle power target (unit gates and three memory gates beside the clock
root, one trunk per gate) was reviewed before the RTL changed, by a reviewer who had no part in it and was given
the requirements and the changed specification. The reviewer worked insertion and skew at each corner, enable
timing from the farthest unit, the memory gates, scan shift and capture, memory BIST, the memory clock lead,
full-load and idle power and the resets. Cases that showed no fault: enable hold at the fast corner (over 1.3 ns),
skew across corners (padding and trunk scale alike), scan shift at 20 MHz, BIST at 120 MHz, ``rst_n``, the
three-cycle outputs, and idle power, estimated at about 16% of full load with 0.7 to 0.8 mW still clocked in every
cycle.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - medium
     - A unit reads a memory in cycle c0 and drops its clock request in c1 while it waits for another unit. The
       memory gate, enabled only by the units' requests, closes, and the read register misses its capture edge at
       the end of c1 and captures a stale word later.
     - Each wrapper's read strobe registered at the macro (``read_pending``) joins its memory gate's enable.
     - every bench run; assertion that an access or a pending read implies the memory group's request
   * - G2
     - medium
     - One trunk per gate adds up to about 24 mm of clock wire against about 8 mm for the shared trunk, about
       0.5 mW at full load, and the IR budget of 1.6% at the estimated 40 mW has no margin left.
     - Full-load power and the static drop are measured on the routed database of the changed structure instead
       of the 40 mW estimate (run r08 measured 26.4 mW and 0.141% at full load).
     - power and IR reports of each workload, sign-off ``ir``
   * - G3
     - medium
     - Launch and capture clocks of a memory input share only the path up to the root, so 5% derate on about
       2.2 ns of separate clock path costs 0.22 ns of hold at the slow corner, and the 0.55 ns of planned delay
       cells becomes 0.65 to 0.74 ns.
     - Hold is repaired on sign-off's corner parasitics at every stage and checked by sign-off at the slow and
       fast corners; the delay-cell area is reported with the run.
     - sign-off ``slack`` hold, ``flow/hold_report.tcl``
   * - G4
     - medium
     - With every unit gate closed, a soft reset would leave the registers of idle units at their old values if
       it were a clocked reset, and a report read in the first cycle after it would return old touches.
     - No change: the soft reset drives the datapath's asynchronous reset pins from a register on the free trunk
       and needs no gated edge. The specification now says so.
     - ``resets``, ``noise`` (soft reset during the learn capture)
   * - G5
     - low
     - A macro clock pin and its read register hang on the same memory trunk, so a lead can only come from
       padding below the memory gate; the planned 6.56 ns clock to DOUT is 6.63 to 6.65 ns on the two-port
       port B.
     - The balance pads the read registers' own clock pins behind the memory gate until the macro pins lead by
       0.28 ns at the slow corner.
     - ``flow/clock_report.tcl`` memory clock lead, sign-off setup
   * - G6
     - low
     - The insertion table counted a 3.0 mm trunk and 0.15 ns for a root buffer that drives eleven gates and the
       free trunk; 3.45 mm and about 0.22 ns give about 3.0 ns at the slow corner.
     - The table gives the measured stages of the routed run.
     - ``flow/clock_report.tcl`` insertion and skew at each corner
   * - G7
     - low
     - The plan did not say which clock reaches the macros' BIST clock pins, and a gate opened by ``MEN`` alone
       would give BIST no clock.
     - The specification states that the wrapper gate's output drives both clock pins and opens on ``BIST_MEN``
       while ``BIST_EN`` is high, and that ``mbist``'s request is part of every memory gate's enable.
     - ``bist``, BIST on the final netlist, sign-off ``bist`` mode
   * - G8
     - low
     - During scan shift the wrapper gates pass the clock while ``MEN`` and ``BIST_EN`` come from shifting
       flip-flops, and a reset during March C- drops ``BIST_EN`` with ``BIST_MEN``, both against the datasheet's
       rule of one quiet cycle around every change of ``BIST_EN``. This was so before the change.
     - No change. Memory contents are not kept across scan test or a reset during BIST, which the specification
       lists as a known limit.
     - none (listed)

Learn capture without a row pass
--------------------------------

The change that writes a learn capture's baseline during decoding, made for the idle run's length, was reviewed
by a reviewer who had no part in it and was given the requirements, the specification and the interface
document. The review came after the RTL change of that commit, not before it; its findings were fixed in the
next change of the RTL. Cases that showed no fault: a learn at 16, 32 and 64 columns, a normal half 1 in
post-processing while a learn writes half 0, a second learn overwriting the first, LEARN during a normal
capture's post-processing, soft reset and ``rst_n`` in the middle of the learn writes, a link error in a learn's
raw fill, the report order, and the workload lengths.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - L1
     - high
     - LEARN written while a learn capture is in flight changes nothing, since BASELINE_VALID is already 0, and
       the learn then sets BASELINE_VALID, so the next capture is normal. The hole existed before over the
       learn's row pass.
     - ``frame_seq`` counts the learn captures in flight and those started since the last LEARN or accepted BIST;
       a completing learn sets BASELINE_VALID only when no LEARN came after it started; a clear wins over a set.
     - ``noise`` (LEARN written while two learn captures are in flight; the next two captures learn) and
       ``link_errors`` (learn captures abandoned by link errors while LEARN is pending)
   * - L2
     - medium
     - A learn report comes about 4,180 cycles after its bank is ready and a normal one about 7,640, so the
       interval from a learn report to the next normal report is about 9,050 cycles, over 8,192, while the
       sustained rate is unchanged.
     - The throughput figure counts only intervals between consecutive normal captures, and ``full_load`` has a
       learn phase ahead of its back-to-back captures.
     - ``full_load`` (``capture_cycles``, see the specification, Capture scheduling)
   * - L3
     - medium
     - Back-to-back captures after reset give two learn captures at 32 and 64 columns and three at 16, because
       every capture that starts before BASELINE_VALID is set learns.
     - No change of the rule; the specification and interface state it.
     - ``noise`` (back-to-back learn captures)
   * - L4
     - medium
     - The plan did not say which unit forms FRAME_SUM, so a learn with no row pass could publish a stale sum.
     - ``decode_array`` forms FRAME_SUM in its drain for every capture; the specification says so.
     - FRAME_SUM checks of every report in the workload runs
   * - L5
     - medium
     - The baseline copy register and the baseline memory write must find their clocks running in a learn,
       which has no row pass to request them.
     - No change: ``baseline`` requests its clock in the decoder's write cycle and the copy's write cycle.
     - every run with a learn; the clock-request assertions
   * - L6
     - medium
     - BIST_START accepted between the last learn frame write and the BASELINE_VALID set would change BIST_EN
       while a baseline macro is enabled, and the set would leave BASELINE_VALID at 1 over March C- contents.
     - A learn capture keeps ``frame_seq`` busy from its start to its completion, so BIST_START is refused, and
       a BIST clear wins over a learn set. No BIST_START was accepted in that window before the change either.
     - ``bist`` (BIST_START placed around nine learn completions, all refused until the learn's report). The
       sweep also passes without the new busy term, because other units keep the datapath busy across the
       completion, so it checks the outcome rather than the fix.
   * - L7
     - medium
     - The power derivation assumed the same SRAM energy for every capture, but a learn has no row pass.
     - The power windows hold normal captures only (the idle window's capture is the capture after the learn).
     - power reports of the three workloads
   * - L8
     - medium
     - At full load the next capture's second pass waits for half 1 of the previous capture, with no stated
       margin, and a half is now released after its last write-back.
     - The specification states the wait measured in ``full_load``: after ten-touch captures ``segment`` holds
       the next half for up to 270 cycles, and post-processing took up to 5,775 cycles a capture against the
       link's 5,592, within 8,192.
     - ``full_load``
   * - L9
     - low
     - The plan's 5,529 cycles a capture, "about 67 cycles" of drain and the soft reset between the BASELINE_VALID
       set and the learn report were wrong or missing.
     - Corrected to 5,592 and 37 cycles; the interface describes the soft reset case.
     - documentation
