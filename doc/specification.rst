Klang-TFP specification
=======================

Klang-TFP is a code-division touch frame processor for in-cell touch displays of up to 64 drive lines by 32 sense
lines. It receives the integrated sense values of each Hadamard-coded drive symbol from the sense front end over a
DDR link, decodes them into a mutual-capacitance image, removes display noise, tracks a per-node baseline, finds up
to ten touches and reports them over SPI. It also sequences the front end's symbols and chooses the next drive
frequency from listen captures. The die is one flat level, ``klang_tfp``, in IHP SG13G2 with a 58-pad ring, a
120 MHz core clock, eight SRAM macros and about 39,000 logic cells.

The pins, registers and protocols are given in the Klang-TFP interface document. The bit-exact arithmetic is
implemented by the reference model in ``model/``, which follows the rules below.

Data flow
---------

A drive capture is 64 symbols. For each symbol the front end returns one signed 16-bit value per sense line, 32
values in all, one value per ``fe_clk`` period. ``frame_seq`` requests symbol ``s`` by setting ``fe_sym`` and
toggling ``fe_sym_stb``, and keeps at most two strobes outstanding. ``link_rx`` captures the link at the pads and
writes the 32 values that follow each ``fe_frame`` into an 8-entry FIFO with Gray pointers. ``raw_ctrl`` reads the
FIFO in the ``clk`` domain, checks each symbol, and writes value (s, line) into the raw bank being filled.

When a bank is full, ``decode_array`` decodes it into the frame memories. Post-processing (``baseline`` with
``row_noise``) takes each frame half when its last decoded value has been written, subtracts the baseline and the
row's common mode, updates the baseline and streams the corrected image to ``segment``, which labels the touches
and writes the report into ``reg_file``. Listen symbols go to ``noise_hop`` and are not stored.

.. list-table:: Units
   :header-rows: 1
   :widths: 16 10 74

   * - unit
     - clock
     - function
   * - ``link_rx``
     - ``fe_clk``
     - DDR capture at the pads, value assembly, FIFO write side
   * - ``raw_ctrl``
     - ``clk``
     - FIFO read, symbol checks, raw bank ownership, raw writes, listen values
   * - ``frame_seq``
     - ``clk``
     - capture scheduling, strobes, link recovery, baseline learn, front-end controls
   * - ``decode_array``
     - ``clk``
     - ``DECODE_COLUMNS`` columns of ``decode_column``, broadcast register, drain to the frame memories
   * - ``baseline``, ``row_noise``
     - ``clk``
     - row sequencing, delta, median, common mode, baseline update, node stream
   * - ``segment``
     - ``clk``
     - 8-connected labelling, result table of ten, centroids, report
   * - ``noise_hop``
     - ``clk``
     - energy per candidate frequency, drive frequency choice
   * - ``spi_target``
     - ``spi_sck``
     - SPI mode 0 shift register and command decode
   * - ``reg_file``, ``irq_ctrl``
     - ``clk``
     - registers, report buffers, SPI crossing, interrupts
   * - ``mbist``
     - ``clk``
     - March C- on every macro port

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 28 52

   * - instances
     - macro
     - content and addressing
   * - ``u_raw0`` to ``u_raw3``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - raw captures. Bank A is ``u_raw0`` (lines 0 to 15) and ``u_raw1`` (16 to 31), bank B ``u_raw2`` and
       ``u_raw3``. Word (line mod 16) x 32 + s/2, low half for even s. Port A writes, port B reads for decoding.
   * - ``u_frame0``, ``u_frame1``
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - decoded frame, rows 0 to 31 and 32 to 63. Word (row mod 32) x 16 + line/2, low half for even lines.
   * - ``u_base0``, ``u_base1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - baseline, rows 0 to 31 and 32 to 63, same word address, even line in bits 31:0. A node is a signed 16.8
       fixed-point baseline in bits 23:0 and an 8-bit touch history in bits 31:24 (bit 24 the last capture).

Every macro read is registered: DOUT goes straight into a read register at the macro. A requester presents address
and enable from registers in cycle c0, the macro is clocked at the end of c0, and the word stands in the read
register during c2. ``A_DLY`` and ``B_DLY`` are tied to 1, functional bit masks select 16-bit or 32-bit halves, and
``*_BIST_BM`` is tied to all ones. Each macro clock pin sits behind a clock gate that opens only for accesses.

Outputs never depend on the memories' power-up contents: the baseline is learned before it is used (see Baseline
learn), raw words are read only after they were written in the same capture, and frame words are read only after
the decoder wrote them.

Decode
------

The code is the Sylvester Hadamard matrix, H[s][i] = +1 when popcount(s AND i) is even and -1 otherwise. For node
(row i, line l) the decoder forms sum = sum over s of H[s][i] v[s][l] in a 22-bit accumulator, which cannot
overflow for 16-bit inputs, and stores frame[i][l] = sat16((sum + 32) >>> 6), that is round half up and saturate to
the signed 16-bit range.

Column k of pass p accumulates row i = p x C + k, with C = ``DECODE_COLUMNS``. A pass reads one sense line (a
channel) for all 64 symbols at a time: 32 words, one read every two cycles, one symbol value presented every
cycle. Channels follow without a gap, so a pass takes 32 x 64 = 2,048 cycles and a capture 64/C passes, that is
131,072 / C cycles.

.. list-table:: Last symbols of a channel
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - action
   * - c0
     - registered read address of the channel's last word on raw port B
   * - c1
     - macro access, DOUT captured in the read register
   * - c2
     - symbol 62 into the broadcast register at the array, with its symbol index
   * - c3
     - every column adds or subtracts symbol 62; symbol 63 enters the broadcast register
   * - c4
     - every column adds symbol 63; the final sums stand at the end of c4
   
The five cycles are a bound: an assertion in ``decode_array`` checks it. The broadcast register is replicated, one
copy for each group of columns, so that the broadcast closes in one cycle at 64 columns. On the last symbol each
column copies its rounded result into a drain register and restarts with the next channel's first symbol. The
drain writes the channel's C values into the frame memories on its own, whether or not another channel follows.

.. list-table:: Pass scheme
   :header-rows: 1
   :widths: 12 12 18 58

   * - C
     - passes
     - capture cycles
     - frame halves
   * - 16
     - 4
     - 8,192
     - passes 0 and 1 fill ``u_frame0``, passes 2 and 3 fill ``u_frame1``
   * - 32
     - 2
     - 4,096
     - pass 0 fills ``u_frame0``, pass 1 fills ``u_frame1``
   * - 64
     - 1
     - 2,048 plus the wait for both halves
     - the single pass writes both halves, so the decoder waits until post-processing has released both

A frame half passes to post-processing in the cycle after its last drain write, and back to the decoder only
when post-processing has released it. At 32 columns the last drain write comes 37 cycles after the pass's last
raw read address, since the final sums stand after five cycles and the drain writes the 32 values one a cycle.
Post-processing releases a half after the write-back of its last baseline word, not after its last frame read,
because the decoder's next pass into the half may belong to a learn capture and write the baseline memory of that
half (see Post-processing). The decoder never writes a half that post-processing owns: an assertion checks this.

FRAME_SUM is formed by ``decode_array``, which adds every value that it writes into the frame memories, the
2,048 decoded values of a capture, modulo 2^32. The sum goes to ``reg_file`` with the capture's last frame write
and is published with the capture's report, so that a testbench can check every decoded node through one
register. A learn capture's FRAME_SUM is likewise the sum of its decoded frame, which is also the frame that it
writes into the baseline.

Post-processing
---------------

Rows are processed in order, and each row goes through two passes. A learn capture has no row passes.

For a learn capture each node's baseline becomes frame x 256 with a cleared touch history, and no touch is
reported. ``baseline`` copies every frame write of the decoder for a learn capture, one cycle later, into the
baseline word of the same half and address, writing only the node's own 32-bit half of the word. The decoder
writes a half only after post-processing has released it, so the copy never meets a post-processing access of
the same baseline memory, and a post-processing access of the other memory can run in the same cycle. The copy
register is loaded at the end of the decoder's write cycle, in which ``baseline`` requests the post-processing
clock, and the baseline memory is written in the next cycle, in which the same request opens the baseline memory
gate. When a learn half is handed over, post-processing releases it at once. After the second half it sends
``segment`` a single unflagged node, row 63 and line 31, marked as the last node of a learn capture, and
``segment`` publishes the report with no touches and REPORT_INFO.LEARN set.

Pass A reads the row's frame and baseline words and forms delta = (baseline >>> 8) - frame, which is positive under
a finger because a finger lowers the mutual capacitance. The lower median ``med`` of the 32 deltas (the sixteenth
smallest) is found by a bit-serial selection. A node is untouched when abs(delta - med) < NOISE_THRESHOLD. Choosing
untouched nodes around the median rather than around zero lets the common mode be found even when display noise
moves the whole row beyond the noise threshold. With n untouched nodes whose deltas sum to S, the common mode is
cm = (S x RECIP[n] + 2^15) >>> 16 with RECIP[n] = floor((2^16 + n/2) / n), or 0 when n < CM_MIN_COUNT.

Pass B forms the corrected delta cd = sat16(delta - cm) and flags a touch where cd >= TOUCH_THRESHOLD. Unflagged
nodes move their baseline towards the frame, baseline := sat24(baseline - ((cd x 256) >>> BASELINE_SHIFT)).
Flagged nodes keep their baseline. The flag is shifted into the touch history and the baseline word is written
back. The row's (row, line, cd, flag) values stream to ``segment`` in raster order.

Segmentation
------------

``segment`` labels flagged nodes with 8-connectivity against the previous row's labels, using 16 labels. Each open
label holds W = sum of cd, sum of cd x line, sum of cd x row, the peak cd and its raster position. When a node joins
two labels, they are merged into the lower one at once and the other is freed. Every stored label of the previous
and current rows that holds the freed label is replaced by the surviving one in the same step, so a freed label can
never be found again by a later node. At the end of each row every component with no node in that row is retired
into a result table of ten, kept sorted by W (largest first) and then by peak position. With 8-connectivity at most
16 components can be open across two rows of 32 nodes, so the labels never run out. After the last row the open
components retire the same way, and one sequential divider computes x and y for the kept entries. More than ten
touches set the overflow flag.

Noise hop
---------

A listen sweep covers NUM_FREQ candidate frequencies with SYMBOLS symbols each, with the drive off. ``noise_hop``
accumulates E[f] = sum of v x v over the sweep's values at frequency f in 40 bits. At the end of the sweep it takes
best = the frequency of smallest E (the lowest index on ties), and sets DRIVE_FREQ to best when the current drive
frequency is not among the candidates or when E[current] > E[best] + HOP_HYSTERESIS x 2^16. ``fe_freq`` is latched
for each drive capture when its symbol 0 is requested and holds through the capture, so a decision applies to the
first drive capture requested after the sweep ends.

Capture scheduling
------------------

With CTRL.CAPTURE_EN set, a drive capture starts when CAPTURE_PERIOD cycles have passed since the last one started
(0 for back to back), a raw bank is free, and no link recovery, listen sweep, BIST or soft reset is in progress.
After every HOP_PERIOD-th drive capture a listen sweep follows if CTRL.LISTEN_EN is set. The count of drive
captures advances when a capture's last symbol is strobed, and LISTEN_EN, HOP_PERIOD and HOP_CONFIG are read at
that moment. When the count reaches HOP_PERIOD it restarts, whether or not LISTEN_EN lets the sweep follow. A
capture abandoned before its last strobe does not count, a sweep abandoned by a link error counts as done, and a
soft reset clears the count.

At link rate a drive capture takes 2,048 link periods, 4,915 core cycles. The requirement is one capture every
8,192 core cycles. The full-load workload follows every drive capture with a sweep of eight frequencies of one
symbol each (614 cycles), and with the gaps between a capture, its sweep and the next start, its captures start
every 5,592 cycles. The full-load testbench measures the capture rate as the largest interval between the
FRAME_DONE events of two consecutive normal captures (``capture_cycles``), which is 5,872 cycles. It exceeds the
start interval because post-processing stalls after a capture with ten touches (see below). Decoding takes 4,096
cycles at 32 columns and post-processing of a half overlaps the decoding of the next pass, so without touches the
link sets the capture rate.

Post-processing takes 86 cycles a row, 2,752 cycles a half, when ``segment`` does not stall the node stream, and
a capture's half 1 is processed only after its half 0. At 32 columns the second pass of capture N+1 opens half
1 2,048 cycles after the first and waits until post-processing has released half 1 of capture N. In the
full-load testbench that pass started 47 cycles after the release for the captures that followed a capture
without touches. After a capture with ten touches, ``segment`` was still writing that report while half 0 of
the next capture streamed, which stalled the stream by about 180 and 270 cycles, and the second pass of the last
capture waited 138 cycles. One capture with ten touches therefore uses up the margin. The last two captures of
the run took 5,691 and 5,775 cycles of post-processing against the link's 5,592, so with ten touches in every
capture post-processing would set the capture rate, well within 8,192 cycles. No run holds ten touches for more
than three captures in a row.

While BASELINE_VALID is 0 every drive capture that starts is a learn capture, under the same scheduling rule.
With captures back to back after ``rst_n``, a LEARN write or BIST, the next capture starts as soon as the first one
has filled its raw bank, long before the first learn capture sets BASELINE_VALID. Two learn captures are therefore
reported at 32 and 64 decode columns, and three at 16, before the first normal one.

Baseline learn
--------------

The baseline is not trusted until it has been learned. BASELINE_VALID is cleared by ``rst_n``, by an accepted
memory BIST start and by CTRL.LEARN. While it is 0, every drive capture that starts is a learn capture. A learn
capture completes when post-processing releases its second half, three cycles after the decoder's last frame
write of that capture, and BASELINE_VALID is set in the next cycle. At 32 columns, when the decoder takes the
capture as soon as its raw bank is full, this is 4,137 cycles after the bank is full: two passes of 2,048
cycles, 37 cycles to the last frame write and four more. For the first capture of the full-load testbench the
bank was full 4,962 cycles after the capture started, and the learn report was written 46 cycles after
BASELINE_VALID was set.

A learn capture sets BASELINE_VALID only if no LEARN write or BIST start was accepted after the capture started.
A learn capture that starts in the cycle of such a clear counts as started before it, and a clear in the cycle of
a completion wins. ``frame_seq`` keeps two counts for this: the learn captures in flight, and those of them that
started after the last clear. Learn captures complete in the order in which they started, so the ones started
after the last clear are the youngest, and a completing capture qualifies when the two counts are equal. A link
error removes the learn captures whose raw bank was not yet full, the youngest ones, and a soft reset removes all
of them. A LEARN write during a learn capture thus leaves BASELINE_VALID at 0 until a learn capture started after
the write has completed, and the next capture to start after the write is a learn capture.

A learn capture counts as busy from its start until it completes, and ``segment`` stays busy from the
learn node until the report has been written, so a BIST start in that time is refused. BIST_EN therefore never
changes while the copy or post-processing enables a baseline macro, and BIST never runs over words that a later
learn completion would declare valid.

BASELINE_VALID is outside the soft reset, so a soft reset during a learn capture leaves it as it was. At 0 the
next capture learns again. At 1, set by an earlier learn capture while this one was in flight, the next capture is
a normal one, and the baseline holds the cut capture's frame at the nodes that its copy had reached and the last
completed learn capture's frame at the others. A soft reset between the setting of BASELINE_VALID and the writing
of the learn report leaves BASELINE_VALID at 1 and the learn capture without a report.

Link error recovery
-------------------

``link_rx`` writes only the 32 values that start at each ``fe_frame``. ``raw_ctrl`` flags an early frame (a symbol
shorter than 32 values), a FIFO overflow, and a timeout when a strobe is outstanding and no value has arrived for
LINK_TIMEOUT cycles. On any of these the capture or sweep in progress is abandoned and its raw bank released,
``frame_seq`` stops strobing, and link data is discarded until recovery ends. The next capture starts at symbol 0.
Because ``fe_clk`` is free running and only framed values are taken, values sent between symbols, and the rest of
an answer whose ``fe_frame`` came during recovery, never count as a symbol.

The front end still sends the answers that it owed at the error, and two sent back to back have their ``fe_frame``
77 cycles apart at 50 MHz, longer than the least timeout of 64 cycles. ``raw_ctrl`` therefore counts the answers
owed, up by one at each toggle of ``fe_sym_stb`` (``frame_seq`` gives a pulse in the cycle that ends with the
toggle) and down by one at each ``fe_frame`` read from the FIFO, saturating at 3 and 0. An ``fe_frame`` that raises
an early-frame error is not counted, because it may be a glitch ahead of an owed answer, and a count too low would
pair the next capture's symbol 0 with that answer, where a count too high only lengthens recovery. Only ``rst_n``
resets the count, so it is kept through link errors and soft resets. Recovery after ``rst_n``, a soft reset or a link error
ends when no ``fe_frame`` has been read for LINK_TIMEOUT cycles and none is owed, or, while answers are owed, when
none has been read for the longer of LINK_TIMEOUT and 4,096 cycles. The silence count restarts at the error, at the
reset and at every ``fe_frame``, and the owed count is cleared when recovery ends. What this requires of the front
end, and the least LINK_TIMEOUT for an ``fe_clk`` below 50 MHz, are given in the interface document (Link errors).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - clock
     - period
     - source and tree
   * - ``clk``
     - 8.333 ns
     - south-west corner pad; root buffer and source gates in the core's south-west corner, one scripted
       trunk per gate and one for the ungated sinks, then built branches
   * - ``fe_clk``
     - 20 ns
     - forwarded by the front end; one buffer to the link capture flip-flops at the pads
   * - ``spi_sck``
     - 80 ns
     - SPI host; local tree at the SPI pads

The three clocks are mutually asynchronous. Every crossing is either a Gray pointer or a held value qualified by a
synchronized toggle, and each crossing path is bounded by a maximum delay of 8.0 ns, less than one core period.

The first gating level is one clock gate per unit, and every one of them stands beside the clock root in the
core's south-west corner, so that the trunk to a unit stops with the unit. The eight unit gates serve the decode
array, raw writes, post-processing (``row_noise`` and ``baseline``), ``segment``, ``noise_hop``, ``mbist``,
``reg_file`` with ``irq_ctrl``, and ``frame_seq``. Three memory gates serve the raw memories, the frame memories and
the baseline memories. A memory gate's enable is the OR of the requests of the units that access its memories and of
its wrappers' pending reads. A pending read is the read strobe registered at the macro, so the read register's
capture edge is passed even when the reading unit's request falls in the cycle after the read. Inside each wrapper
a gate runs the macro clock, which also drives the macro's BIST clock pin, only for an access (``MEN``, or
``BIST_MEN`` while ``BIST_EN`` is high), and ``mbist``'s request is part of every memory gate's enable. The second level is the register-bank gates that synthesis infers from enables, and the memory wrappers'
own gates in front of each macro clock. Only the synchronizers, the soft-reset counter, the capture timer and the
FIFO read pointer's synchronizer run ungated, on a small free trunk.

.. list-table:: Clock structure of ``clk``
   :header-rows: 1
   :widths: 24 76

   * - part
     - built by
   * - root buffer
     - ``sg13g2_buf_16`` at the core's south-west corner, next to the clock pad
   * - source gates
     - the eleven gates above, in a column beside the root buffer
   * - trunks
     - one per source gate and one from the root for the ungated sinks: repeaters every 500 um along a
       rectilinear Steiner arborescence to one ``sg13g2_buf_8`` tap per module, on Metal2 to Metal5 at double
       width and spacing. The gated trunks' repeaters are ``sg13g2_buf_16``; the free trunk, which runs every
       cycle and is padded to the gated branches anyway, has ``sg13g2_buf_8``. A module with 9 to 24 sinks on a
       trunk gets one tap for each group of at most 8, cut by x.
   * - branches
     - the tree builder below each tap, clusters of at most 8 sinks within 60 um; a sink more than 120 um from its
       leaf driver joins a nearer leaf of its branch or gets a buffer of its own. A tap with at most 8 loads, all
       within 150 um, drives them without a tree, and on the free trunk such a tap is an ``sg13g2_buf_4``. A
       bank gate's root buffer stands beside the gate.
   * - local trees
     - ``fe_clk`` and ``spi_sck`` have a tree from their test clock mux; each clock inverter for the
       falling-edge registers is driven from the mux's output, beside the tree's root
   * - balance
     - padding behind the source gates is ``sg13g2_buf_2``; padding that runs every cycle, on the free trunk, ahead
       of a gate and in the local trees, is ``sg13g2_dlygate4sd3_1`` while more than 0.7 ns is missing and
       ``sg13g2_buf_1`` below that

A unit's clock request is computed from the unit's registers in the same cycle, as before, and it now travels to
the gate beside the root. The gate's enable must therefore meet the gate's setup on the root's early clock, which
leaves about the period less the difference between the sinks' insertion and the gate's clock arrival, about 4.8
ns at the slow corner with the derate for the request's logic and its wire, of which a repeated 3 mm wire takes
up to 1.4 ns. Every request met this with its gate at the root except
the decode array's, whose start condition went through the read position's compare (-1.37 ns after the tree). That
request now takes the start condition of an idle reader, since ``read_valid`` already holds the request while a
pass reads, and the change was proved equivalent for the whole module. Registering the requests one cycle ahead
beside the root was considered and not taken: a register on the root's early clock has the same budget as the
gate's own check, and requests one cycle ahead would add next-state logic to nine units.

.. list-table:: Insertion delay to the farthest sink, slow corner
   :header-rows: 1
   :widths: 70 30

   * - stage
     - ns
   * - clock port transition and pad, rising arc
     - 0.44
   * - root buffer
     - 0.15
   * - source gate
     - 0.25
   * - trunk, 3.0 mm at 0.33 ns/mm
     - 1.00
   * - tap and two fanout levels to the bank gates
     - 0.55
   * - register-bank gate
     - 0.25
   * - leaf buffer
     - 0.15
   * - total (limit 3.5)
     - 2.79

The farthest sinks, the read registers of ``u_base1``, lie about 3.6 mm from the clock pad by Manhattan distance.
Skew over every ``clk`` sink, flip-flops and macro clock pins alike, must stay within 0.6 ns. Near branches are
padded to the farthest sink's insertion, and since that padding stands behind the source gates it stops with its
unit. Macro clock pins are balanced to lead the flip-flops around them, so that the lead adds to the DOUT setup
slack and reduces the hold padding at the macro inputs. The balance aims at 0.25 ns at the slow corner, and the
lead shrinks with the tree's delays at the faster corners.

The lead that a corner needs follows from the memory's four checks there. A lead of L gives the read path from
DOUT to the read registers L more time and the memory's inputs L less, and moves the two hold checks the other
way. With the worst setup and hold slacks S and H on a memory's input pins (in) and output pins (out), read with
the SDC's derates as sign-off reads them, every lead from max(L - H_in, L - S_out) to min(L + S_in, L + H_out)
meets all four at that corner. ``flow/clock_report.tcl`` prints this window for every memory clock pin and
fails when a pin's lead lies outside it. On run r34's final database, release 1.3's:

.. list-table:: Memory clock lead and the window that every memory allows, run r34
   :header-rows: 1
   :widths: 16 28 28 28

   * - corner
     - lead of the memory clock pins (ns)
     - window held by every memory (ns)
     - least distance of a lead to its own window's lower edge (ns)
   * - slow
     - 0.209 to 0.303
     - -0.010 to 0.820
     - 0.256 (``u_raw2``)
   * - typical
     - 0.128 to 0.187
     - 0.005 to 3.539
     - 0.160 (``u_raw2``)
   * - fast
     - 0.081 to 0.122
     - 0.033 to 2.213
     - 0.065 (``u_base0``)

Each memory's own window starts lower than the window that every memory holds: in release 1.0 (run r19) the
leads of ``u_raw0`` (0.136 ns at the slow corner) lay below that window's 0.166 ns, yet inside their own
memory's window. The window's lower edge
moves with the hold slack at the memory's inputs, so it is a figure of the layout, not of the memory alone; run
r14 read a lower edge of 0.044 ns (slow), 0.024 ns (typical) and 0.033 ns (fast), and every window allows up to
2.2 ns. The upper edge moves with the setup slack at the memory's inputs: in r34 that of ``u_raw3`` ends at 0.820
ns at the slow corner, 0.525 ns above its lead. The planned 0.2 to 0.3 ns is the slow corner's figure. The routing ECO's clock skew step delays the raw
memories' clock pins to meet the skew limit, which brought their leads to 0.015 ns above their lower edge at the
fast corner in r19 and r18 (0.062 ns in r14). With the hold rounds of release 1.1 the memory inputs' hold slack
grew, and the least distance at the fast corner is 0.065 ns (r34; r33: 0.079 ns, r27: 0.077 ns).

``fe_clk`` runs whenever the front end forwards it. Its tree from the test clock mux, with the inverter of the
falling-edge registers driven from the mux's output and 9 padding buffers, took 0.24 mW of the idle window in run
r14, registers included (``flow/clock_power_report.tcl``; r11 had 112 padding buffers, 0.147 mW of padding
alone). The clock network ahead of the unit gates, free trunk and local trees together, took 0.795 mW of the
idle window's 4.638 mW in r14.

Resets
------

``rst_n`` asserts asynchronously everywhere and is released through a ``reset_sync`` in the ``clk`` and
``fe_clk`` domains. ``spi_target`` takes ``rst_n`` directly, since ``spi_sck`` is idle whenever ``rst_n`` changes.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 25 75

   * - reset
     - effect
   * - soft reset (``clk`` datapath)
     - resets every ``clk`` register except the configuration registers, the SPI crossing front end of
       ``reg_file``, BASELINE_VALID and the soft-reset generator. It lasts 4 cycles. The requesting write is
       acknowledged before the reset asserts, and while it is asserted ``reg_file`` answers SPI itself. The FIFO
       read pointer loads the synchronized write pointer, so the FIFO is empty, and the link recovers as after a
       link error, with the count of answers owed kept (see Link error recovery).
   * - ``fe_clk`` domain held in reset, or ``fe_clk`` stopped
     - no values arrive, so the capture in progress ends in a timeout link error and is recovered, provided the
       front end answers the toggles that it owes as the interface document requires (Front-end link)
   * - ``spi_csn`` high
     - clears the bit counter and command state of ``spi_target`` only. The toggle handshake with ``reg_file`` is
       reset by ``rst_n`` alone, because it is only correct when both ends reset together.

The soft reset reaches the datapath's registers through their asynchronous reset pins from a register on the
free trunk, so it needs no edge of a unit's gated clock and acts while every unit gate is closed.

No port accepts a transfer while the logic behind it is in reset: the link is discarded until the datapath has
resynchronized, and SPI requests are answered by the crossing front end, which is never in soft reset.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - mode
     - description
   * - ``func``
     - functional operation, ``clk`` at 8.333 ns
   * - ``shift``
     - ``test_mode`` and ``scan_en`` at 1, ``clk`` at 50 ns. Clock muxes put the ``fe_clk`` and ``spi_sck``
       domains on ``clk``, the reset synchronizers are bypassed and every clock gate is open. Four chains balanced
       within one flip-flop, ordered by clock domain and edge with a lockup latch at each change.
   * - ``capture``
     - ``test_mode`` at 1 and ``scan_en`` falling from its port 5 to 10 ns after the last shift edge, ``clk`` at
       50 ns through the same clock muxes, ``spi_csn`` held low: the scan capture cycle, in which the paths
       between the functional clock domains are paths of ``clk`` and ``rst_n`` is timed for recovery and removal
       through the synchronizer bypass
   * - ``bist``
     - ``clk`` at 8.333 ns with memory BIST running March C- on every macro port, about 20,000 cycles

Memory BIST starts only with CAPTURE_EN at 0 and the datapath drained; otherwise it is refused. ``MEN`` and
``BIST_MEN`` are low for one cycle before and after every change of ``BIST_EN``. Two cases do not keep that rule:
scan shift, in which the wrapper gates pass the clock while ``MEN`` and ``BIST_EN`` come from shifting flip-flops,
and a reset during March C-, which drops ``BIST_EN`` together with ``BIST_MEN``. Memory contents are therefore not
kept across scan test or a reset during BIST.

Floorplan
---------

The macros cover 1.062 mm² (four 2P 512x32 at 685.49 x 219.77 um, two 1P 512x32 at 416.64 x 191.34 um, two 1P
512x64 at 784.48 x 191.34 um). The core is sized by the floorplan stage from the synthesized standard-cell area:
each flip-flop is priced at its scan twin, 12,000 um² of hold padding is added, and 13.5% on top covers the clock
tree and timing repair, as measured at global route in run r07. At 53% utilization of the core by cells and
macros, with the pad ring around it (70 um seal-ring offset, 70 um bond pad, 7 um pad exit, 180 um pad cell,
35 um core margin, 362 um a side) and the die 1.2 times as wide as it is tall, the floorplan of run r08 gave a
core of 2,277.12 x 1,780.38 um and a die of 3,001.6 x 2,504.5 um (1.198 to 1, 7,517,507 um²). That outline was
fixed at RTL freeze, and the specification's limit holds the die area at 7,520,000 um² or less.

The design is larger than first planned. The plan estimated about 31,000 standard cells and 0.85 mm² after scan,
tree and repair, with a die of 2,860 x 2,385 um. Synthesis at 32 decode columns gives about 39,000 logic cells
without buffers (39,120 cells, 9,738 flip-flops and 749,814 um² in run r11), because ``segment`` (13,400 cells),
post-processing (7,300 in ``row_noise`` and ``baseline``) and ``reg_file`` (4,700) came out larger than planned.
At 16 columns a capture would take the whole 8,192-cycle interval, so 32 columns stay, and the design is neither
padded nor cut to meet the estimate.

Macros are placed R0 or MX only, so that their upright Metal4 supply pins cross the horizontal Metal5 straps. The
kit's memories carry every signal pin on their bottom edge, so R0 faces the pins south and MX north. Raw bank A
sits at the south edge of the core (MX, pins north) and bank B above it (R0, pins south), facing each other across
a 150 um raw channel that holds the write drivers, the read registers and the hold padding. The baseline memories
sit at the north edge (R0, pins south) and the frame memories below them (MX, pins north), facing each other
across a 150 um post channel. All four pairs are flush with the core's east edge, so both channels open to the
west, towards the logic. Macros keep 40 um hard keep-outs on their pin edges and 4 um around them, and the
channels' mouths carry 60 um soft placement blockages.

Standard cells are placed by timing-driven global placement without fences. In the placed design of run r08 the
decode array lies between the two memory pairs next to both channels, ``segment`` fills the west of the core,
``reg_file`` the north-west corner beside the SPI pads, and the link, ``raw_ctrl`` and ``frame_seq`` the
south-west beside the link and clock pads.

Spare cells for metal-only changes are placed after global placement, in free sites: one cluster in each of 5 by
4 tiles of the core with rows on a tenth of its area or more, and one more in every unit of 200 logic cells or
more. A cluster holds two inverters, two NAND2, two NOR2, one AOI21, two OAI21, two 2-to-1 multiplexers, one
buffer of each of two strengths, one clock gate and two scan flip-flops, every input tied low and every output
open, so that they draw leakage only. Release 1.1 (run r27) carries 31 clusters, 496 spare cells (1.26% of its
39,495 logic cells) and 155 tie cells; the spare-cell table lists them.

Power
-----

The core supply is one domain (VDD, VSS, 1.2 V). The core ring is on TopMetal1 and TopMetal2, 10 um wide, and
joins all twelve core supply pads. TopMetal2 straps (8 um) run horizontally and TopMetal1 straps (6 um) vertically,
each net every 50 um. The Metal1 rails are reached by via stacks under every TopMetal1 strap: horizontal Metal5
straps over the standard cells would run parallel to the rails and could not join them. Metal5 straps (2 um, each
net every 30 um) are laid only over the memories, where they cross every ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pin
and join TopMetal1 above. They take 13% of Metal5 there, because Metal5 is the only signal layer over the
macros.

Full-load core power was first estimated at 40 mW, 31 mW in standard cells and 9 mW in the SRAMs. Run r27,
release 1.1's, measured 25.069 mW in standard cells and 1.000 mW in the SRAMs over the full-load window, from
gate-level activity at the typical corner (the SRAM figure rests on the kit's Liberty model and is an estimate);
partial load took 9.244 mW and idle 4.457 mW of standard-cell power, 36.9% and 17.8% of full load (r19: 25.062,
9.241 and 4.455 mW; r14: 25.222, 9.317 and 4.510 mW). Of the estimate's 14 mW
surplus, 8 mW lie in the SRAMs, whose Liberty model gives 1.0 mW against the 9 mW estimated. The requirement of 2% static drop at 1.25 times full-load power
is 1.6% at full-load power, which is the specification's limit, with the pads as the only sources. The budget
below was made for the 40 mW estimate, and runs r14, r18 and r19 measured 0.142% on VDD and 0.090% on VSS at full-load
power, r27 0.142% and 0.089%.

.. list-table:: Static drop budget at full-load power
   :header-rows: 1
   :widths: 70 30

   * - part
     - % of VDD
   * - pads and ring
     - 0.3
   * - TopMetal mesh
     - 0.5
   * - Metal5 and vias
     - 0.3
   * - Metal1 rails
     - 0.5
   * - total (limit 1.6)
     - 1.6

SRAM energy per capture is the same in every workload, because listening and touches add no memory access. With
full-load captures starting every 5,592 cycles (see Capture scheduling), SRAM idle power is 5,592 / 40,000 =
14.0% of full load, against 15%. The capture-driven share of standard-cell power is 14.0% in idle and 34.1% in
partial load (5,592 / 16,384). The logic clocked in every cycle, the free clock branch and leakage may therefore
take at most 4.0% of full-load standard-cell power within the idle limit of 18%, and 10.9% within the partial-load
limit of 45%.

Timing budgets
--------------

The slow corner is 1.08 V and 125 C with 5% derates and 0.25 ns of setup uncertainty. Hold is checked at the slow
and fast corners with 50 ps of uncertainty. Because the design is one flat level, its sign-off timing is its flat
timing.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - path
     - budget
   * - macro DOUT to read register
     - clock to DOUT 6.56 ns, 6.89 derated, setup and wire 0.25 ns, about 0.95 ns left plus the macro clock lead
   * - read register to broadcast register
     - about 0.6 mm of wire and a 4-to-1 select, under 2 ns
   * - broadcast and accumulate
     - clock to Q 0.45, fan-out 0.9, sign 0.3, 22-bit prefix adder 2.2, setup 0.15: 4.2 ns derated, 3.9 ns left
       for wire. A ripple adder does not fit.
   * - macro inputs, hold
     - 0.85 to 1.05 ns at the slow corner, 0.3 to 0.48 ns at the fast corner. The clock lead covers part and
       about 0.55 ns of delay cells the rest, inserted ahead of fan-out on shared nets.
   * - three-cycle outputs
     - pad in 0.15, insertion 3.0, clock to Q 0.45, route 0.3, output pad into 10 pF 4.6: 8.5 of 12 ns
   * - ``spi_miso``
     - from the falling edge: pad 0.7, tree 0.8, clock to Q 0.45, route 0.5, pad 4.6: 7.1 of 12 ns
   * - link inputs
     - 6 ns setup window. Hold at the falling-edge capture is set by the input pad's falling arc (0.68 ns) against
       the data's rising arc (0.13 ns), so ``fe_data`` and ``fe_frame`` pass through about 0.6 ns of delay cells
       ahead of the capture flip-flops.
