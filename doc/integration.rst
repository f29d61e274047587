Klang-TFP integration notes
===========================

Klang-TFP is delivered as one flat die, ``klang_tfp``, in IHP SG13G2: a code-division touch frame processor with
a 58-pad ring, a 120 MHz core clock, eight SRAM macros and a memory BIST controller, sealed and filled. These notes
give what a chip or package team needs to place, bond, clock, test and power it. Pins, registers and protocols
are specified in the Klang-TFP interface document, and the position and bond pad of every pad in the Klang-TFP
pin table.

Release 1.1 is the release to integrate; every figure below names the run that produced it. Run r27 first built
its database, every stage through the routing ECO at commit 781bf31 and the rest at 353bdc0 in the same folder
(the README's Releases section gives why). Run r30 built it again with ``make signoff`` at 6e4ee16 from an empty
build folder, every stage at one commit, and its records (routing session, spare-cell table, clock, power,
utilization, capture hold and sign-off timing) give r27's figures; an earlier such build, r28, had given
databases byte-equal to r27's before its machine stopped during sign-off. The recorded whole sign-off runs of
r27 and r30 gave SIGNOFF PASS, DRC with the extra rules and LVS included, and so did both release runs; nothing
is pending. Release 1.1 adds the
``capture`` mode to the sign-off timing, a larger hold margin and spare cells for metal-only changes to release
1.0 (run r19), whose figures the rows marked r19 still give where nothing that they depend on changed.

Die and seal ring
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - item
     - value
     - run
   * - die outline
     - 3,001.6 x 2,504.5 um, origin at the south-west corner
     - r27
   * - core area
     - 2,277.12 x 1,780.38 um at (362.40, 362.04) um
     - r27
   * - seal ring
     - the kit's seal ring, drawn inside the die outline by ``make gds``
     - r27
   * - fill
     - Activ, GatPoly and Metal1 to TopMetal2, inside the seal ring, none over pads, corners or bond pads
     - r27
   * - signal layers
     - Metal1 to Metal5
     - 
   * - core supply grid
     - Metal5 over the memories, TopMetal1 and TopMetal2 over the whole core
     - 

The GDS contains every cell of the die, the seal ring and the fill. Sign-off found the GDS of run r08 clean in
the kit's DRC deck with its recommended rules and in LVS, without waivers. In the sign-off runs of r17, r18, r19 and r27 DRC (3 of 3 items) and LVS (26 of 26 items) pass without waivers. A
release run leaves the kit's extra DRC rules out at this size; the recorded runs of r17, r19, r24 and r27 ran them.

Fill densities of the r27 stream, as ``seal_fill.py`` reports them (share of the die):

.. list-table::
   :header-rows: 1

   * - layer
     - Activ
     - GatPoly
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - TopMetal2
   * - fill, %
     - 7.07
     - 4.64
     - 18.35
     - 21.90
     - 17.22
     - 19.51
     - 28.02
     - 16.60
     - 16.94

Pad ring and supplies
---------------------

The ring holds 38 signal pads and 20 supply pads of the kit's I/O library, four ``sg13g2_Corner`` cells and I/O
fillers. Pad cells are 80 um wide and 180 um deep, and two pads stand at least 10 um apart, so an I/O filler
always separates them.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - pad cell
     - count
     - use
   * - ``sg13g2_IOPadIn``
     - 21
     - every input
   * - ``sg13g2_IOPadOut16mA``
     - 17
     - every output, each loaded by 10 pF on the board
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - 6 and 6
     - core supply ``VDD`` and ``VSS``, 1.2 V
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - 4 and 4
     - I/O supply ``IOVDD`` and ``IOVSS``, 3.3 V

Every side carries one pad of each I/O supply rail and at least one pad of each core rail. The south side holds
the front-end link next to the clock pad in the south-west corner, the west side the front-end controls and
``rst_n``, the north side SPI and ``irq``, the east side the test pins. ``make pin_table`` checks these sides on
the final database and writes the Klang-TFP pin table from it.

The core ring (TopMetal1 and TopMetal2, 10 um) joins the twelve core supply pads, and the core is fed from them
alone. ``IOVDD`` and ``IOVSS`` run only in the pad ring, where the pad cells join them by abutment, together with
the pad cells' own core supply rails. The package must connect every supply pad, since the static drop below is
computed with each core rail fed at all six of its pads.

Bonding
-------

Each pad has a ``bondpad_70x70`` bond pad outside its pad cell, 70 um square with TopMetal2 on top, whose
passivation opening is 2.135 um smaller on every side (65.73 um square). A 7 um gap between bond pad and pad cell
is bridged by a strap on Metal2 to TopMetal2 for supply pads and on Metal2 to Metal5 for signal pads. The bond
pads stand between the 70 um seal ring zone and the pad cells, so their centres lie 105 um from the die edge. In
run r19 the smallest centre distance between neighbouring bond pads on a side is 90.0 um, a pad cell's width and
the gap to the next. The Klang-TFP pin table gives each bond pad's centre in die coordinates.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - clock
     - pad
     - period
     - source and tree
   * - ``clk``
     - south, position 1 (south-west corner)
     - 8.333 ns
     - core clock from the board; root buffer at the core's south-west corner next to the pad, buffered trunks
       to one tap per unit, balanced branches
   * - ``fe_clk``
     - south, next to ``clk``
     - 20 ns
     - forwarded by the front end with the link data, free running; local tree to the link capture registers
   * - ``spi_sck``
     - north
     - 80 ns
     - SPI host, idle low between transactions (mode 0); local tree at the SPI pads

The three clocks are asynchronous to each other, and the board need not relate their phases. Every crossing is
synchronized in the die.

Insertion of ``clk`` counts from the clock pad's input to every flip-flop, latch and memory clock pin of the
``clk`` domain, without derates, and skew is the spread of insertion over all of them (``flow/clock_report.tcl``,
run r27, 9,469 sinks):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ns)
     - skew (ns)
     - memory clock lead (ns)
   * - slow (1.08 V, 125 C)
     - 2.568 to 3.124
     - 0.556
     - 0.174 to 0.296
   * - typical (1.20 V, 25 C)
     - 1.629 to 1.997
     - 0.368
     - 0.109 to 0.183
   * - fast (1.32 V, -40 C)
     - 1.102 to 1.370
     - 0.268
     - 0.069 to 0.120

The limits are 3.5 ns of insertion and 0.6 ns of skew, and every corner of r27 meets both. With the constraints'
derates the arrival at the slow corner was 3.016 to 3.589 ns from the ``clk`` port in r19 (not read again for r27). The memory clock lead is each memory clock pin's
lead on its read registers. The Klang-TFP specification (section Clocks) derives from each memory's setup and
hold a window for that lead. In r27 every memory allows a lead from 0.047 ns (slow), -0.008 ns (typical) and
0.027 ns (fast) up to at least 2.2 ns, and every lead lies inside its own memory's window, by 0.204, 0.168 and
0.077 ns at the least (``u_raw2``, ``u_raw2`` and ``u_base1``; r19: 0.044, 0.036 and 0.015 ns at ``u_raw0`` and
``u_raw1``, whose clock pins the routing ECO delayed to meet skew).

Port timing
-----------

Sign-off times every port in the four modes at the slow, typical and fast corners, with 5% on-chip variation
on cells and wires, 0.25 ns setup and 0.05 ns hold uncertainty. Every input is driven by an ``sg13g2_buf_4``
model and every output loaded by 10 pF. The constraints are those of ``flow/sdc``, one file a mode, and the
hand-off view of each mode holds them as the timer read them.

.. list-table:: Functional and BIST modes
   :header-rows: 1
   :widths: 28 72

   * - ports
     - constraint
   * - ``fe_data[7:0]``, ``fe_frame``
     - input delay 1.0 to 4.0 ns from each edge of ``fe_clk``, captured on the opposite edge
   * - ``spi_mosi``, ``spi_csn``
     - input delay 0 to 32 ns from the falling edge of ``spi_sck``
   * - ``spi_miso``
     - launched on the falling edge of ``spi_sck``, output delay 0 to 28 ns to the rising edge
   * - ``fe_sym[5:0]``, ``fe_sym_stb``, ``fe_freq[2:0]``, ``fe_listen``, ``irq``
     - 12 ns clock-to-out from ``clk`` as three-cycle paths (output delay 13.0 ns, multicycle 3 for setup and 2
       for hold); each changes at most once in three ``clk`` cycles
   * - ``rst_n``
     - asynchronous; its path to the reset synchronizers and the SPI target is bounded to 8 ns
   * - ``test_mode``, ``scan_en``
     - held at 0
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - test data only, zero input and output delay to ``clk``; ``scan_out`` is held low while ``test_mode`` is 0

.. list-table:: Shift mode
   :header-rows: 1
   :widths: 28 72

   * - ports
     - constraint
   * - ``clk``
     - 50 ns (20 MHz)
   * - ``test_mode``, ``scan_en``, ``rst_n``
     - held at 1
   * - ``spi_csn``
     - held at 0
   * - ``scan_in[3:0]``
     - driven 15 to 20 ns after the rising edge of ``clk``, before the falling edge that the first register of
       chain 3, a falling-edge link register, takes in shift
   * - every other input
     - held steady; a change comes 15 to 20 ns after the rising edge of ``clk``, before the falling edge that
       the link's falling-edge registers take in shift
   * - ``scan_out[3:0]``
     - output delay 0 to 20 ns, so each bit is valid from 30 ns after the rising edge to the next rising edge
   * - other outputs
     - not sampled; output delay 0 to 10 ns

.. list-table:: Capture mode
   :header-rows: 1
   :widths: 28 72

   * - ports
     - constraint
   * - ``clk``
     - 50 ns (20 MHz), every register on ``clk`` as in shift
   * - ``test_mode``
     - held at 1
   * - ``spi_csn``
     - held at 0
   * - ``scan_en``
     - falls 5 to 10 ns after the last shift edge and rises 5 to 10 ns after the last capture edge; timed from the
       port to every scan flip-flop and clock gate
   * - ``scan_in[3:0]``
     - driven 15 to 20 ns after the rising edge of ``clk``
   * - ``rst_n``
     - may change 15 to 20 ns after the rising edge of ``clk``; it reaches every register's reset through the
       synchronizer bypass, with recovery and removal timed
   * - every other input
     - as in shift, 15 to 20 ns after the rising edge of ``clk``
   * - ``scan_out[3:0]``
     - output delay 0 to 20 ns
   * - other outputs
     - output delay 0 to 10 ns, so each is valid in the last 10 ns before the next rising edge

The capture mode was added in release 1.1; release 1.0's database was not timed in it. In run r27 sign-off meets
setup, hold, recovery and removal in ``capture`` at every corner, with a worst hold of +0.0715 ns at the fast
corner, hold between the former clock domains of +0.082 ns or more (``clk`` to ``spi_sck``, at the SPI target's
acknowledge synchronizer; ``runs/r27_capture_hold_excerpt.txt``), and recovery and removal from ``rst_n`` of
+5.108 and +12.20 ns or more. In capture every path between the functional clock domains is a path
of ``clk``. The ``fe_clk`` and ``spi_sck``
registers take ``clk`` through their test clock multiplexers and their own local trees, so their insertion
differs from the ``clk`` registers', and hold between the domains is timed and signed off in this mode only.
``scan_en`` carries no case analysis in capture. Its input delay of 5 to 10 ns keeps it clear of the falling edge
at 25 ns, which the link and SPI falling-edge registers take in this mode, and of the rising edge's insertion.
The settle time that the tester must give ``scan_en`` is therefore one ``clk`` cycle: the capture edge is the
first rising edge after ``scan_en`` falls, and the first shift edge the first rising edge after it rises.

In the sign-off runs of r27 and r30 setup and hold are met in every mode at every corner, ``shift`` and
``capture`` included with the windows of the tables above. The worst hold slack is +0.0715 ns at the fast corner
in every mode, from ``u_reg_file`` ``link_causes[2]`` to ``u_frame_seq`` ``learn_pending[1]`` (r19: +0.015 ns at
the address input ``B_ADDR[8]`` of ``u_raw1``). The ports' worst slacks over the slow and fast corners below are
run r30's, from ``make port_slack_report`` (``flow/port_slack_report.tcl``: each corner extracted in a session of
its own and scaled as sign-off scales it, each mode and corner timed in a session of its own from the mode's
constraints) on r30's final database after its build; they agree with the worst of sign-off's own slack records
of r30 (``timing/MODE/CORNER/sta.tsv``) at every port group, mode and corner where sign-off lists a path, read
by a script that was not kept. Setup includes recovery and hold includes removal at the resets; ``func`` and
``bist`` read the same at every port.

.. list-table:: Worst slack at the ports, run r30 (ns, corner in brackets)
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - ports
     - ``func``, ``bist`` setup
     - ``func``, ``bist`` hold
     - ``shift`` setup
     - ``shift`` hold
     - ``capture`` setup
     - ``capture`` hold
   * - ``fe_data[7:0]``, ``fe_frame``
     - 4.411 (slow)
     - 0.452 (slow)
     - 4.816 (slow)
     - 13.025 (slow)
     - 4.816 (slow)
     - 13.025 (slow)
   * - ``spi_mosi``, ``spi_csn``
     - 4.483 (slow)
     - 0.402 (fast)
     - 29.729 (slow)
     - 12.550 (slow)
     - 29.729 (slow)
     - 12.550 (slow)
   * - ``spi_miso``
     - 2.685 (slow)
     - 42.887 (fast)
     - 3.855 (slow)
     - 28.564 (fast)
     - 3.855 (slow)
     - 28.564 (fast)
   * - ``fe_sym[5:0]``, ``fe_sym_stb``, ``fe_freq[2:0]``, ``fe_listen``, ``irq``
     - 1.916 (slow)
     - 3.034 (fast)
     - 29.917 (slow)
     - 3.034 (fast)
     - 29.917 (slow)
     - 3.034 (fast)
   * - ``rst_n``
     - 4.410 (slow)
     - not timed, maximum delay only
     - held
     - held
     - 5.108 (fast)
     - 12.202 (slow)
   * - ``scan_en``
     - held
     - held
     - held
     - held
     - 11.805 (slow)
     - 4.187 (slow)
   * - ``scan_in[3:0]``
     - 5.170 (slow)
     - 0.289 (fast)
     - 0.305 (fast)
     - 20.289 (fast)
     - 0.305 (fast)
     - 20.289 (fast)
   * - ``scan_out[3:0]``
     - held low
     - held low
     - 20.386 (slow)
     - 2.911 (fast)
     - 20.386 (slow)
     - 2.911 (fast)

The timing models of run r30, release 1.1 (functional mode, 10 pF, ideal input slew, no derates), as ``make
views-check`` reads them back (``views/logs/check_model_CORNER.log``), put ``irq`` 8.888 ns after the rising edge
at the ``clk`` pad at the slow corner and 3.308 ns at the earliest at the fast corner, and ``spi_miso`` 8.273 ns
after the falling edge of ``spi_sck`` at the slow corner (release 1.0, r19: 8.839, 3.295 and 8.307 ns). Each
corner's model is written in a session of its own (``flow/views.mk``).

Reset
-----

``rst_n`` is active low and asserts asynchronously everywhere. Its release passes through a two-stage reset
synchronizer in the ``clk`` domain and another in the ``fe_clk`` domain, so each domain leaves reset on the second
rising edge of its own clock after ``rst_n`` rises. Both clocks must therefore run for the release to complete.
``spi_target`` takes ``rst_n`` directly, so ``spi_sck`` must be idle (low) while ``rst_n`` changes.

After reset every register holds its reset value, BASELINE_VALID is 0 and the link is in recovery: the first
capture waits until no ``fe_frame`` has been seen for LINK_TIMEOUT ``clk`` cycles (1,024 after reset), and it is
a learn capture. The host then enables captures through CTRL as described in the interface document.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 28 72

   * - reset
     - effect at the pins
   * - CTRL.SOFT_RESET written
     - the ``clk`` datapath is held in reset for 4 ``clk`` cycles. Configuration registers and BASELINE_VALID are
       kept and stay readable and writable over SPI during the reset, while other registers read 0 and ignore
       writes. The link FIFO is emptied and the link resynchronizes as after a link error.
   * - ``fe_clk`` stopped, or its domain held in reset
     - no values arrive, so a capture in progress ends with a timeout link error (LINK_ERROR interrupt), and the
       link recovers as after any link error, provided the front end sends each answer that it owes either
       within the time that recovery allows or never (interface document, Front-end link and Link errors)
   * - ``spi_csn`` high
     - ends the SPI transaction and clears only the SPI bit counter and command state

No port accepts a transfer while the logic behind it is in reset.

Scan test
---------

With ``test_mode`` at 1 the ``fe_clk`` and ``spi_sck`` domains run on ``clk`` through test clock multiplexers,
the reset synchronizers pass ``rst_n`` straight through, and ``scan_en`` opens every clock gate. Every flip-flop
is a scan flip-flop on one of four chains from ``scan_in[i]`` to ``scan_out[i]``. ``scan_out`` is gated with
``test_mode`` in the die, so it stays low in operation.

.. list-table:: Scan chains, run r33 (``reports/chains.txt``)
   :header-rows: 1

   * - chain
     - from
     - to
     - flip-flops
     - lockup latches
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 2,436
     - 2
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 2,436
     - 0
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 2,436
     - 0
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 2,437
     - 2

Each chain is ordered by clock domain and edge, with a lockup latch at every change, so it shifts correctly on
one ``clk``. The tester proceeds as follows:

#. Hold ``test_mode`` at 1 and ``spi_csn`` at 0 for the whole test, and ``rst_n`` at 1 while the chains shift.
   ``spi_csn`` high would hold the SPI target's bit counter and command state in reset and with them their scan
   flip-flops.
#. Shift with ``scan_en`` at 1 and ``clk`` at 20 MHz, 2,437 cycles a load, driving ``scan_in`` 15 to 20 ns after
   each rising edge and sampling ``scan_out`` in the last 20 ns before the next one.
#. Lower ``scan_en`` 5 to 10 ns after the last shift edge. The next rising edge of ``clk`` is the first capture
   edge. Give the pattern's capture cycles at 20 MHz, with inputs and ``rst_n`` as in the capture table.
#. Raise ``scan_en`` 5 to 10 ns after the last capture edge, and unload while the next pattern loads.

The shift simulation on the final netlist passes all four chains (runs r08, r10, r14, r16, r17, r18, r19 and r27,
``make scan_shift``). No pattern set is delivered.

Memory BIST
-----------

The BIST controller runs March C- on every port of the eight SRAM macros at the 120 MHz ``clk``, in about
20,000 cycles. It is started and read over SPI:

#. Clear CTRL.CAPTURE_EN, wait until STATUS.CAPTURING is 0 and the last capture's report has been published
   (FRAME_DONE), so that the datapath is drained. A start while captures are enabled or the datapath is busy is
   refused: IRQ_STATUS.BIST_REFUSED is set and nothing else changes.
#. Write CTRL with BIST_START (bit 4) set. STATUS.BIST_BUSY rises and BASELINE_VALID is cleared.
#. Wait for the BIST_DONE interrupt (IRQ_ENABLE bit 2 enables it on ``irq``) or poll STATUS until BIST_DONE is 1.
#. Read STATUS.BIST_PASS and BIST_RESULT (0x13), which holds one fail flag per macro: raw memories bits 0 to 3,
   frame memories bits 4 and 5, baseline memories bits 6 and 7.
#. Clear the interrupt by writing 1 to IRQ_STATUS.BIST_DONE. The first capture after BIST is a learn capture.

The bench's ``bist`` test, which follows these steps with refused starts first, passes on the final netlist of
run r27 (``make bist_netlist``, 207,929 cycles), as it did on r08, r10, r14, r16, r17, r18 and r19. The kit's memory models hold no
fault, so a failing BIST has not been simulated.

Power and static drop
---------------------

Power is computed at the typical corner on the final database with its extracted parasitics and the activity of
each workload's gate-level dump over the bench's power window (``flow/power_report.tcl``). The static drop is
solved with each core rail fed at its six bond pads and the pads' own current left out. The memories' power
rests on the kit's SRAM Liberty models and is an estimate, and the pads' power is that of the pad cells' Liberty
models. The dumps come from the bench on the final netlist of r27.

.. list-table:: Run r27
   :header-rows: 1

   * - workload
     - standard cells (mW)
     - memories (mW)
     - pads (mW)
     - total (mW)
     - worst drop VDD
     - worst drop VSS
   * - full load
     - 25.069
     - 1.000
     - 0.465
     - 26.533
     - 1.70 mV (0.142%)
     - 1.07 mV (0.089%)
   * - partial load
     - 9.244
     - 0.149
     - 0.159
     - 9.552
     - 0.60 mV (0.050%)
     - 0.38 mV (0.032%)
   * - idle
     - 4.457
     - 0.052
     - 0.077
     - 4.585
     - 0.33 mV (0.028%)
     - 0.21 mV (0.018%)

At 1.25 times full-load power the worst drop is 2.12 mV on VDD (0.177%) and 1.34 mV on VSS (0.111%), against the
requirement of 2% per rail. The limit is for the die alone, so a package and board drop must be budgeted on top.
Sign-off's own power and IR checks pass on r27. ``make reports`` draws each rail's drop map beside the reports
(``reports/ir_WORKLOAD.NET.png``, ``flow/ir_map.py``); r19's map of VDD at full load is
``runs/r19_ir_full_load_vdd.png``. In r27 the worst point on VDD at full load is the VDD pin of
``clk_pad_67024120`` at (1821.7, 1493.4) um, the place of r19's.

Hand-off views
--------------

``make views`` writes the views into ``build/klang_tfp/views/`` from the final database and stream, and
``make views-check`` reads each one back. ``make pin_table`` writes the pin table. On runs r27 and r30 ``make
views`` wrote every view, the abstract included, and ``make views-check`` passed on them, as on r19; on r30
``make pin_table`` wrote the committed pin table unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 26 14 20 22

   * - file
     - content
     - corner or mode
     - made by
     - checked by
   * - ``klang_tfp.gds``
     - the die with seal ring and fill
     - 
     - ``make gds`` (``sealring.py``, ``seal_fill.py``), copied
     - sign-off DRC and LVS
   * - ``klang_tfp.lef``
     - abstract: die outline, one pin per port on its bond pads (TopMetal2), every routing layer obstructed
       over the die and TopMetal2 outside the bond pads
     - 
     - ``view_lef.tcl``
     - ``view_check_lef.tcl``: read back and compared with the database's die and bond pads
   * - ``klang_tfp.v``
     - netlist without supply pins, without fill, decap, supply pads, fillers, corners and bond pads
     - 
     - ``view_netlist.tcl``
     - linked by ``yosys`` against the kit's Liberty; read by ``sta`` with each corner's SPEF
   * - ``klang_tfp.pwr.v``
     - netlist with supply pins, every cell but the bond pads
     - 
     - ``view_netlist.tcl``
     - read by ``yosys``; ``view_check_power.py``: every cell of the linked netlist as often, every other cell a
       physical cell of the kit
   * - ``klang_tfp_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - parasitics of one extraction with the platform's rules, capacitance scaled by 1.12, 1.0 and 0.88
     - slow, typical, fast
     - ``view_spef.tcl``
     - ``view_check_netlist.tcl``: every name found, every loaded net inside the die annotated
   * - ``klang_tfp_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing model of the die from its pads
     - slow, typical, fast; ``func``
     - ``view_lib.tcl`` (``write_timing_model``)
     - ``view_check_model.tcl``: clock tree, clock-to-output, setup and hold arcs present, paths through a
       board netlist
   * - ``klang_tfp_func.sdc``, ``_shift.sdc``, ``_bist.sdc``
     - each mode's constraints as the timer holds them
     - ``func``, ``shift``, ``bist``
     - ``view_sdc.tcl`` (``write_sdc``)
     - ``view_check_netlist.tcl``: read with the netlist (slow with ``func``, typical with ``shift``, fast with
       ``bist``), every name matched, ``check_setup`` clean
   * - ``klang_tfp_pins.csv``, Klang-TFP pin table
     - every pad in order along each side with its signal, direction, pad cell and bond pad centre
     - 
     - ``pin_table.tcl``
     - the script itself stops when a pad is on another side than the requirements give

The timing models cover the functional mode only. They hold the corner's delays without the 5% derates, which
the reader applies, take setup, hold and clock-to-output at an ideal slew on the input pads, and write the supply
pins as inputs without arcs. The kit has no Verilog model of the bond pad, so neither netlist contains one.
``klang_tfp_bist.sdc`` equals ``klang_tfp_func.sdc``.

On r27 the netlist with supplies holds the 60,288 cells of the linked netlist (the spare cells and their ties
included) and 170,334 physical cells (r19: 59,498 and 170,581; on r16 a copy of it with one unknown cell failed
its check). The timing of the final netlist with the SPEF and SDC views meets setup and hold in every mode and
corner pair that it reads, ``capture`` included, with a worst hold of +0.071 ns at the fast corner (r19:
+0.015 ns).

Spare cells
-----------

Release 1.1 carries 31 clusters of spare cells for metal-only changes, 496 cells and 155 tie cells (run r27),
placed after global placement over the whole core and inside every unit of 200 logic cells or more. Each cluster
holds two inverters, two NAND2, two NOR2, one AOI21, two OAI21, two 2-to-1 multiplexers, one ``sg13g2_buf_2``,
one ``sg13g2_buf_8``, one clock gate and two scan flip-flops. Every input is tied low, the flip-flops' clock,
scan and reset pins too, and every output is open, so the spares draw leakage only and the flip-flops stay at
zero on no scan chain. The Klang-TFP spare-cell table gives each cluster's place and cells; it is written from
the final database by ``make spare_table``. A metal-only change that takes a spare clears its dont_touch mark and
that of its tie net, moves its inputs off the tie net and connects its output, and renames it without the
``spare_`` prefix.

Known limits
------------

Nothing stands in a pending list. Limits of the delivery:

- The flow's own fast-corner extraction in the routing session and the final stage's fast summary had about
  10% less wire capacitance than sign-off's (run r30's record); the delivered database's fast-corner figures
  here are sign-off's and the own reports', which extract one corner a session.
- The slew ECO stage after routing (``make slew``) is not in the delivered chain, and the sign-off database has
  none; r17, r18, r19 and r27 pass sign-off's slew checks without it.
- The timing models cover only the functional mode and carry no supply arcs; ``capture`` has an SDC view only.
- The spare cells have not been used by a metal-only change.
- A failing memory BIST cannot be simulated with the kit's memory models.
