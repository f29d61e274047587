Klang-TFP interface
===================

Klang-TFP is seen from outside through its 38 signal pads: the front-end link, the front-end controls, the SPI
target with its interrupt, and the test pins. This document gives what a board or a testbench sees at those pins
and in the registers. The design itself is described in the Klang-TFP specification.

Pins
----

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. Every output drives 10 pF on the board. The
pinout is the previous part's. Side orders run west to east on the south and north sides and south to north on the
west and east sides.

.. list-table::
   :header-rows: 1
   :widths: 18 12 8 8 10 44

   * - signal
     - side (order)
     - pad
     - dir
     - clock
     - timing
   * - ``clk``
     - south (1, corner slot)
     - in
     - in
     - ``clk``
     - 120 MHz core clock
   * - ``fe_clk``
     - south (2)
     - in
     - in
     - ``fe_clk``
     - 50 MHz forwarded link clock, free running
   * - ``fe_frame``
     - south (3)
     - in
     - in
     - ``fe_clk``
     - input delay 1.0 to 4.0 ns from the rising edge, captured on the falling edge
   * - ``fe_data[7:0]``
     - south (4 to 11)
     - in
     - in
     - ``fe_clk``
     - input delay 1.0 to 4.0 ns from each edge, captured on the opposite edge
   * - ``rst_n``
     - west (1)
     - in
     - in
     - none
     - asynchronous, active low
   * - ``fe_sym[5:0]``
     - west (2 to 7)
     - out
     - out
     - ``clk``
     - 12 ns clock-to-out into 10 pF, three-cycle path
   * - ``fe_sym_stb``
     - west (8)
     - out
     - out
     - ``clk``
     - as ``fe_sym``, a level that toggles once per symbol
   * - ``fe_freq[2:0]``
     - west (9 to 11)
     - out
     - out
     - ``clk``
     - as ``fe_sym``
   * - ``fe_listen``
     - west (12)
     - out
     - out
     - ``clk``
     - as ``fe_sym``
   * - ``spi_sck``
     - north (1)
     - in
     - in
     - ``spi_sck``
     - 12.5 MHz, SPI mode 0
   * - ``spi_csn``
     - north (2)
     - in
     - in
     - ``spi_sck``
     - input delay 0 to 32 ns
   * - ``spi_mosi``
     - north (3)
     - in
     - in
     - ``spi_sck``
     - input delay 0 to 32 ns, sampled on the rising edge
   * - ``spi_miso``
     - north (4)
     - out
     - out
     - ``spi_sck``
     - launched on the falling edge, output delay 28 ns
   * - ``irq``
     - north (5)
     - out
     - out
     - ``clk``
     - level, 12 ns clock-to-out, three-cycle path
   * - ``test_mode``
     - east (1)
     - in
     - in
     - none
     - static, 0 in operation
   * - ``scan_en``
     - east (2)
     - in
     - in
     - ``clk``
     - 0 in operation
   * - ``scan_in[3:0]``
     - east (3 to 6)
     - in
     - in
     - ``clk``
     - scan shift at 20 MHz
   * - ``scan_out[3:0]``
     - east (7 to 10)
     - out
     - out
     - ``clk``
     - scan shift at 20 MHz

Supply pads (6 VDD, 6 VSS, 4 IOVDD, 4 IOVSS) follow the signal pads on each side: south VDD, VSS, VDD, IOVDD,
IOVSS; west VSS, VDD, VSS, IOVDD, IOVSS; north VDD, VSS, VDD, IOVDD, IOVSS; east VSS, VDD, VSS, IOVDD, IOVSS.

The outputs ``fe_sym``, ``fe_sym_stb``, ``fe_freq``, ``fe_listen`` and ``irq`` change at most once in any three
``clk`` cycles, so the board may sample them as three-cycle paths.

Front-end link
--------------

``fe_clk`` is forwarded by the front end and runs continuously in operation. Each period carries one 16-bit value
as two bytes on ``fe_data``. The low byte is launched after the rising edge and is captured on the following
falling edge. The high byte is launched after the falling edge and is captured on the following rising edge.
``fe_frame`` travels with the low byte and is 1 only with the low byte of value 0 of a symbol.

A value is received when the ``clk`` domain reads it from the link FIFO, about three ``clk`` cycles after it
enters. It enters at the rising edge after the one that captures its high byte, so a value sent in the last
period before ``fe_clk`` stops is received only after ``fe_clk`` runs again.

Values are signed 16-bit integrated sense values that rise with the mutual capacitance of the node. A finger
lowers them.

A symbol is exactly 32 values, sense line 0 first, starting at the value marked by ``fe_frame``. Between symbols
the front end keeps ``fe_clk`` running and may send any values without ``fe_frame``. They are ignored.

The front end answers each toggle of ``fe_sym_stb`` with one symbol, in strobe order. ``fe_sym``, ``fe_freq`` and
``fe_listen`` describe the symbol requested. They are set two ``clk`` cycles before the toggle and held for at
least 22 cycles after it, and toggles are at least 24 cycles apart, so a front end may sample them after its own
synchronizer of ``fe_sym_stb``. Klang-TFP keeps at most two strobes outstanding, so the front end can integrate
the next symbol while it sends the last one.

Once ``fe_clk`` runs again after a stop, the front end answers, in strobe order, every toggle that it has not
answered and every toggle made while it was stopped, which it detects by comparing ``fe_sym_stb`` with the level
that it last answered, so that it answers neither of two such toggles. ``fe_clk`` runs again soon enough that the
front end's next ``fe_frame`` is received within the time that link recovery allows (the longer of LINK_TIMEOUT
and 4,096 cycles, see Link errors), so that recovery writes off no answer while ``fe_clk`` is stopped. A symbol cut
short by the stop is continued with its next value. After a longer stop, Klang-TFP and the front end are reset
together: ``rst_n`` is held low until ``fe_clk`` runs again, and the front end then owes no answer and takes the
level of ``fe_sym_stb``, 0, as the level that it last answered. The front end never leaves another toggle
unanswered while it answers a later one.

.. list-table:: Front-end controls
   :header-rows: 1
   :widths: 20 80

   * - signal
     - meaning
   * - ``fe_sym[5:0]``
     - drive capture: the Hadamard symbol index 0 to 63. Listen sweep: the symbol index within the current frequency.
   * - ``fe_sym_stb``
     - toggles once per requested symbol
   * - ``fe_freq[2:0]``
     - drive capture: the drive frequency, constant through the capture. Listen sweep: the candidate frequency.
   * - ``fe_listen``
     - 1 for listen symbols (drive off), 0 for drive symbols

Link errors
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - error
     - condition
   * - early frame
     - ``fe_frame`` arrives before 32 values of the current symbol have been received
   * - overflow
     - a value arrives while the link FIFO is full
   * - timeout
     - a strobe is outstanding and no value has been received for LINK_TIMEOUT ``clk`` cycles (for example a
       stopped ``fe_clk``). The count starts at the later of the last value received and the strobe that found
       none outstanding. A further strobe does not restart it.

On an error the capture or listen sweep in progress is abandoned, its raw bank is released without decoding, the
cause is recorded in LINK_STATUS and the LINK_ERROR interrupt is raised. An abandoned capture publishes no report.
Strobing stops and the link is in recovery, which ``rst_n`` and a soft reset also start. All link data is
discarded during recovery, and the next capture then starts at symbol 0.

An answer is owed for every toggle of ``fe_sym_stb`` until its ``fe_frame`` is received. The answers owed are
counted through link errors and soft resets, and ``rst_n`` clears the count. Recovery ends when no ``fe_frame`` has
been received for LINK_TIMEOUT cycles and no answer is owed. While answers are owed, it ends when none has been
received for the longer of LINK_TIMEOUT and 4,096 cycles, and the answers still owed are then written off. The
count of cycles restarts at the error, at the end of a reset and at every ``fe_frame`` received. An ``fe_frame``
that a soft reset empties from the FIFO is never received, and its answer stays owed. An ``fe_frame`` that raises
an early-frame error is not counted as an answer, so recovery after a symbol cut short by the next answer lasts
the longer wait.

Every answer owed must therefore be started, with its ``fe_frame`` received, within the longer of LINK_TIMEOUT and
4,096 cycles of the error, the end of the soft reset or the previous ``fe_frame`` received, whichever is latest,
or never be sent. An answer started later is taken as the answer to a new strobe, or raises an early-frame error
when none is outstanding. Answers sent back to back have their ``fe_frame`` 32 ``fe_clk`` periods apart (77
cycles at 50 MHz). The 4,096 cycles cover that spacing for an ``fe_clk`` down to 0.94 MHz. Below 50 MHz,
LINK_TIMEOUT must be longer than 32 ``fe_clk`` periods. Otherwise recovery can end while the front end still sends
an answer, and the next capture's first strobes then make three outstanding.

SPI
---

The SPI target uses mode 0: ``spi_mosi`` is sampled on rising edges of ``spi_sck`` and ``spi_miso`` changes on
falling edges, most significant bit first. ``spi_sck`` must be low whenever ``spi_csn`` changes.

A transaction starts with ``spi_csn`` low and a command byte ``{RW, ADDR[6:0]}`` (RW = 1 for a read).

- Write: 16-bit words follow. Each word is written when its sixteenth bit is sampled, and the address increments
  after every word, wrapping from 0x7F to 0x00. A partial word is dropped.
- Read: one dummy byte follows (``spi_miso`` 0), then 16-bit words from consecutive addresses.

``spi_miso`` is 0 outside read data bits. ``spi_csn`` high ends a transaction at any bit. Reads of addresses not
listed below return 0 and writes to them are ignored.

The first read word is requested from the core after the command byte and taken at the last bit of the dummy
byte. Each further word is requested at the start of the word before it, 16 bits ahead. A word holds the
register's value in the core cycle that takes its request, about three ``clk`` cycles after the requesting
``spi_sck`` edge, and a later change of the register during the dummy byte or the word before does not reach
it. A burst therefore sees each register at a slightly different time, except the report, which is
double-buffered (see Reports).

Registers
---------

All registers are 16 bits. Configuration registers keep their values through a soft reset. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - R
     - 0x4B54
     - constant
   * - 0x01
     - CTRL
     - RW
     - 0x0000
     - [0] CAPTURE_EN, [1] LISTEN_EN, [2] LEARN (write 1 requests a learn capture, reads 0), [3] SOFT_RESET (write
       1, reads 0), [4] BIST_START (write 1, reads 0)
   * - 0x02
     - STATUS
     - R
     - 0x0004
     - [0] BASELINE_VALID, [1] CAPTURING (from the strobe of a capture's symbol 0 until every symbol strobed for
       the capture and its listen sweep has arrived, or a link error), [2] LINK_RECOVERY (set by a reset or a
       link error until recovery ends, see Link errors), [3] BIST_BUSY, [4] BIST_DONE, [5] BIST_PASS,
       [6] REPORT_PENDING
   * - 0x03
     - IRQ_STATUS
     - R/W1C
     - 0x0000
     - [0] FRAME_DONE, [1] LINK_ERROR, [2] BIST_DONE, [3] BIST_REFUSED, [4] HOP
   * - 0x04
     - IRQ_ENABLE
     - RW
     - 0x0000
     - as IRQ_STATUS
   * - 0x05
     - CAPTURE_PERIOD
     - RW
     - 0x2000
     - ``clk`` cycles between drive capture starts, 0 for back to back
   * - 0x06
     - LINK_TIMEOUT
     - RW
     - 0x0400
     - ``clk`` cycles, values below 64 act as 64
   * - 0x07
     - NOISE_THRESHOLD
     - RW
     - 0x0064
     - [14:0]
   * - 0x08
     - TOUCH_THRESHOLD
     - RW
     - 0x0190
     - [14:0], 0 acts as 1
   * - 0x09
     - CM_MIN_COUNT
     - RW
     - 0x0008
     - [5:0], 0 to 32
   * - 0x0A
     - BASELINE_SHIFT
     - RW
     - 0x0004
     - [3:0]
   * - 0x0B
     - HOP_CONFIG
     - RW
     - 0x0007
     - [2:0] NUM_FREQ - 1, [6:4] SYMBOLS - 1 (symbols per frequency)
   * - 0x0C
     - HOP_PERIOD
     - RW
     - 0x0001
     - [7:0] drive captures per listen sweep, 0 acts as 1
   * - 0x0D
     - HOP_HYSTERESIS
     - RW
     - 0x0000
     - in units of 2^16 of energy
   * - 0x0E
     - DRIVE_FREQ
     - RW
     - 0x0000
     - [2:0]; a hop decision also writes it
   * - 0x0F
     - LINK_STATUS
     - R/W1C
     - 0x0000
     - [0] EARLY_FRAME, [1] OVERFLOW, [2] TIMEOUT (sticky), [15:8] error count (saturating, read only)
   * - 0x10
     - FRAME_COUNT
     - R
     - 0x0000
     - reports published since reset, learn captures included
   * - 0x11
     - FRAME_SUM_LO
     - R
     - 0x0000
     - bits [15:0] of the sum of all 2,048 decoded values of the reported capture, modulo 2^32, learn captures
       included
   * - 0x12
     - FRAME_SUM_HI
     - R
     - 0x0000
     - bits [31:16] of that sum
   * - 0x13
     - BIST_RESULT
     - R
     - 0x0000
     - [7:0] fail flag per macro: raw memories 0 to 3, frame memories 4 and 5, baseline memories 6 and 7
   * - 0x18 to 0x1F
     - ENERGY0 to ENERGY7
     - R
     - 0x0000
     - listen energy of each candidate frequency in the last complete sweep, E >> 24 saturated to 16 bits, and 0
       for a frequency that the sweep did not cover
   * - 0x40
     - REPORT_FRAME
     - R
     - 0x0000
     - sequence number of the report: reports started since reset, counting from 0, superseded ones included
   * - 0x41
     - REPORT_INFO
     - R
     - 0x0000
     - [3:0] touch count, [14] LEARN, [15] OVERFLOW
   * - 0x42 + 4k
     - TOUCH_X(k)
     - R
     - 0x0000
     - touch k = 0 to 9: x in sense-line units, unsigned 8.8
   * - 0x43 + 4k
     - TOUCH_Y(k)
     - R
     - 0x0000
     - y in drive-row units, unsigned 8.8
   * - 0x44 + 4k
     - TOUCH_PEAK(k)
     - R
     - 0x0000
     - largest corrected delta of the touch
   * - 0x45 + 4k
     - TOUCH_WEIGHT(k)
     - R
     - 0x0000
     - min(W >> 8, 0xFFFF), W the sum of the touch's corrected deltas

``irq`` is the OR of the IRQ_STATUS bits that are enabled in IRQ_ENABLE. A status bit is set by its event and
cleared by writing 1 to it. An event in the same cycle as the clearing write leaves the bit set.

.. list-table:: Interrupt events
   :header-rows: 1
   :widths: 20 80

   * - bit
     - event
   * - FRAME_DONE
     - a report has been published (the report buffers have swapped)
   * - LINK_ERROR
     - a link error has abandoned a capture or a sweep
   * - BIST_DONE
     - memory BIST has finished; STATUS.BIST_PASS and BIST_RESULT hold the outcome
   * - BIST_REFUSED
     - a BIST start was refused because captures were enabled, the datapath was busy or BIST was running
   * - HOP
     - a listen sweep has changed DRIVE_FREQ

Reports
-------

Each drive capture produces one report: REPORT_FRAME, REPORT_INFO and ten touch entries. Touches are sorted by W,
largest first, and equal W by the raster position (row x 32 + line) of the touch's peak, smallest first. The peak
is the node with the largest corrected delta, and the first of them in raster order where several hold it. Entries
beyond the touch count read 0. A learn capture reports no touches, with REPORT_INFO.LEARN set. More than ten
touches set REPORT_INFO.OVERFLOW and the ten largest are kept.

A touch is an 8-connected group of nodes whose corrected delta reaches TOUCH_THRESHOLD. For a touch with nodes n,
corrected deltas w(n), rows y(n) and lines x(n): W = sum w, x = floor(256 sum(w x) / W) and y = floor(256 sum(w y)
/ W).

The report is double-buffered together with FRAME_SUM_LO and FRAME_SUM_HI, which give the sum of the decoded
values of the reported capture. A new report is written into the inactive buffer and the buffers swap only while
``spi_csn`` is high, so a burst read over 0x40 to 0x69 always returns one report. If a transaction is open when a
report completes, the swap waits (STATUS.REPORT_PENDING) and happens when ``spi_csn`` rises. If the next report
starts before that, the pending swap is cancelled and the waiting report is lost. The buffers never swap while a
report is being written.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - report burst open across a publication
     - the burst returns the older report whole; the new one is published when ``spi_csn`` rises
   * - report burst open across two publications
     - the report that was pending is lost; the later one is published when ``spi_csn`` rises
   * - SPI access while the datapath is in soft reset
     - configuration registers are read and written normally; writes to other registers are dropped and reads of
       them return 0
   * - SOFT_RESET written
     - the write completes before the reset asserts; the datapath is held in reset for 4 ``clk`` cycles; an access
       in the first cycle after the reset ends is served normally
   * - BIST_START while CAPTURE_EN is 1, the datapath is busy or BIST runs
     - refused: BIST_REFUSED is raised and nothing else changes. The datapath is busy from the start of a capture
       until its report has been written into the report buffer, which for a learn capture includes the
       baseline writes and the setting of BASELINE_VALID. CAPTURE_EN counts as the same CTRL write leaves it, so
       a start written together with CAPTURE_EN = 1 is refused
   * - BIST_START accepted
     - BASELINE_VALID is cleared, so the first capture after BIST is a learn capture
   * - LEARN written during a capture
     - the capture in progress completes normally; the next drive capture to start is a learn capture
   * - LEARN written while a learn capture is in progress, before it has set BASELINE_VALID
     - the learn capture completes and reports normally but does not set BASELINE_VALID. Only a learn capture
       that starts after the write sets it. A capture that starts in the cycle of the write counts as started
       before it
   * - CAPTURE_EN and LEARN set in one CTRL write while captures are stopped
     - the first capture starts in the cycle of the write and counts as started before it, so with
       BASELINE_VALID at 1 it is a normal capture and the learn capture follows it. To learn first, write LEARN
       and then CAPTURE_EN
   * - LEARN or an accepted BIST_START in the cycle in which a learn capture completes
     - the clear wins: BASELINE_VALID stays 0
   * - captures enabled after ``rst_n``, a LEARN write or BIST
     - every drive capture that starts while BASELINE_VALID is 0 is a learn capture. When captures follow each
       other at link rate, the second capture starts before the first has finished decoding, so two learn
       captures are reported at 32 and 64 decode columns and three at 16
   * - thresholds, CM_MIN_COUNT, BASELINE_SHIFT written during a capture
     - take effect from the next row processed; a capture may therefore use old values for its first rows
   * - CAPTURE_PERIOD, HOP_CONFIG, HOP_PERIOD, HOP_HYSTERESIS or LISTEN_EN written
     - CAPTURE_PERIOD takes effect at the next capture start. HOP_CONFIG, HOP_PERIOD and LISTEN_EN are read when a
       drive capture's last symbol is strobed, which also advances the count of captures per sweep (see the
       specification, Capture scheduling), so a sweep in progress keeps its settings. HOP_HYSTERESIS is read at
       the next sweep end
   * - DRIVE_FREQ written
     - applies from the next drive capture's symbol 0; a capture in progress keeps its frequency
   * - DRIVE_FREQ written by SPI in the cycle of a hop decision
     - the SPI write wins and no HOP interrupt is raised
   * - soft reset between a sweep's last value and its hop decision
     - the decision is dropped: DRIVE_FREQ keeps its value, ENERGY0 to ENERGY7 read 0 and no HOP interrupt is
       raised
   * - CAPTURE_EN cleared during a capture
     - the capture in progress and its listen sweep complete; no new capture starts
   * - W1C write in the cycle of a new event of the same bit
     - the bit stays set

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - reset
     - effect
   * - ``rst_n`` low
     - everything is reset: registers to their reset values, BASELINE_VALID cleared, so the first capture after
       reset is a learn capture. ``fe_sym_stb`` returns to 0. The link starts in recovery with no answer owed, so
       the first capture waits until no ``fe_frame`` has been received for LINK_TIMEOUT cycles.
   * - SOFT_RESET
     - the ``clk`` datapath is reset: captures, sweeps, reports, status and interrupt status. Configuration,
       BASELINE_VALID, the front-end controls and the SPI interface are kept. The link FIFO is emptied and the
       link recovers as after a link error, with the answers owed still counted (see Link errors).

       A learn capture cut by the reset leaves BASELINE_VALID as it was. At 0 the next capture learns again. At
       1, set by an earlier learn capture, the next capture is a normal one and the baseline holds the cut
       capture's frame at the nodes that it had copied and the last completed learn capture's frame at the
       others. BASELINE_VALID is set at least 46 cycles before a learn capture's report is written (32 decode
       columns), so a soft reset in between leaves BASELINE_VALID at 1 with no learn report, and the next
       capture is a normal one.

       A soft reset during post-processing leaves the baseline words written back before it updated and the
       rest as they were. Words are written back in raster order, each with the nodes of lines 2k and 2k + 1
       of one row.
   * - ``spi_csn`` high
     - ends the SPI transaction; clears only the SPI bit counter and command state
   * - ``fe_clk`` domain held in reset or ``fe_clk`` stopped
     - no values arrive, so a capture in progress ends with a timeout link error. The last value sent before
       ``fe_clk`` stops is received only when it runs again. The front end's answers after a stop are as stated
       under Front-end link

Test
----

With ``test_mode`` at 1 the ``fe_clk`` and ``spi_sck`` domains are clocked by ``clk``, the reset synchronizers
pass ``rst_n`` straight through, and ``scan_en`` opens every clock gate. Four scan chains run from ``scan_in[i]`` to
``scan_out[i]`` at 20 MHz while ``scan_en`` is 1. ``rst_n`` must be held high and ``spi_csn`` low while the chains shift, the latter because
the SPI target's bit counter and command state are reset while it is high and would hold their flip-flops. The
tester drives ``scan_in`` 15 to 20 ns after the rising edge of ``clk`` and holds the other inputs steady; should
one change, it changes 15 to 20 ns after the rising edge too, since the link inputs, and ``scan_in[3]`` through
the first register of its chain, reach registers that shift takes on the falling edge at 25 ns. ``test_mode`` must be 0 in operation.
