Klang-TFP integration notes
===========================

Klang-TFP is delivered as one flat die, ``klang_tfp``, in IHP SG13G2: a code-division touch frame processor with
a 58-pad ring, a 120 MHz core clock, eight SRAM macros and a memory BIST controller, sealed and filled. These notes
give what a chip or package team needs to place, bond, clock, test and power it. Pins, registers and protocols
are specified in the Klang-TFP interface document, and the position and bond pad of every pad in the Klang-TFP
pin table.

Release 1.3 is the release to integrate, and every figure below names the run that produced it. Run r34 built
it from an empty build folder, every stage from global routing on at commit b08fab8, with ``make signoff``
after the stages. Release 1.3 is release 1.2 with an antenna diode beside every input of every memory, placed
before global routing, and a strict antenna check of the final GDS that counts the metal inside the memories. In
the final database 23 of the 2,128 memory inputs are behind a buffer that a later repair put ahead of them, and
their diode stands on the net before it (the project README, Open).
Release 1.2 repaired link recovery and the RTL's assertions across a reset, drives the scan inputs 15 to 20 ns
after the rising edge of ``clk``, and extracts one corner a session in the routing stage.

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
     - r34
   * - core area
     - 2,277.12 x 1,780.38 um at (362.40, 362.04) um
     - r34
   * - seal ring
     - the kit's seal ring, drawn inside the die outline by ``make gds``
     - r34
   * - fill
     - Activ, GatPoly and Metal1 to TopMetal2, inside the seal ring, none over pads, corners or bond pads
     - r34
   * - signal layers
     - Metal1 to Metal5
     - 
   * - core supply grid
     - Metal5 over the memories, TopMetal1 and TopMetal2 over the whole core
     - 

The GDS contains every cell of the die, the seal ring and the fill. In the recorded sign-off run of r34, which
runs the kit's extra DRC rules, DRC (3 of 3 items) and LVS (26 of 26 items) pass without waivers, and so do both
in r34's release run, which leaves the extra rules out at this size. The strict antenna check
(``make antenna``), which counts the metal and gates inside the memories and each layer's metal until a diffusion
joins the gate below it, finds no item on r34's GDS; sign-off's antenna check reads the memories' abstracts
only.

Fill densities of the r34 stream, as ``seal_fill.py`` reports them (share of the die):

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
     - 6.46
     - 4.24
     - 18.02
     - 21.88
     - 17.18
     - 20.26
     - 27.53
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
the gap to the next (not read again for r34, whose pad scripts are those of r19). The Klang-TFP pin table gives
each bond pad's centre in die coordinates.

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
run r34, 9,471 sinks):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ns)
     - skew (ns)
     - memory clock lead (ns)
   * - slow (1.08 V, 125 C)
     - 2.897 to 3.438
     - 0.541
     - 0.209 to 0.303
   * - typical (1.20 V, 25 C)
     - 1.828 to 2.215
     - 0.387
     - 0.128 to 0.187
   * - fast (1.32 V, -40 C)
     - 1.241 to 1.509
     - 0.268
     - 0.081 to 0.122

The limits are 3.5 ns of insertion and 0.6 ns of skew, and every corner of r34 meets both. The latest sink is
``u_frame0`` ``rdata[9]`` at the slow and typical corners and ``u_frame0`` ``rdata[31]`` at the fast corner,
0.062 ns under the insertion limit at the slow corner. With the constraints' derates the arrival at the slow
corner is 3.339 to 3.907 ns from the ``clk`` port (r34), and the limits apply without them. The memory clock lead is each memory clock pin's lead on its read registers. The
Klang-TFP specification (section Clocks) derives from each memory's setup and hold a window for that lead. In
r34 every memory allows a lead from -0.010 ns (slow), 0.005 ns (typical) and 0.033 ns (fast) up to at least
0.820 ns (slow, ``u_raw3``), 3.539 ns (typical) and 2.213 ns (fast). Every lead lies inside its own memory's
window, at the least by 0.256 ns (slow) and 0.160 ns (typical) at ``u_raw2`` and by 0.065 ns (fast) at
``u_base0``.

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

In run r34 sign-off meets setup, hold, recovery and removal in ``capture`` at every corner, with a worst hold of
+0.0617 ns at the fast corner and recovery and removal from ``rst_n`` of +4.634 and +12.040 ns or more (both at
the slow corner). Hold between the former clock domains is +0.076 ns or more at the fast corner (``fe_clk`` to
``clk``, at ``u_raw_ctrl`` ``entry_value[14]``; ``reports/capture_hold_fast.txt`` of ``make
capture_hold_reports``).

In capture every path between the functional clock domains is a path of ``clk``. The ``fe_clk`` and ``spi_sck``
registers take ``clk`` through their test clock multiplexers and their own local trees, so their insertion
differs from the ``clk`` registers', and hold between the domains is timed and signed off in this mode only.
``scan_en`` carries no case analysis in capture. Its input delay of 5 to 10 ns keeps it clear of the falling edge
at 25 ns, which the link and SPI falling-edge registers take in this mode, and of the rising edge's insertion.
The settle time that the tester must give ``scan_en`` is therefore one ``clk`` cycle: the capture edge is the
first rising edge after ``scan_en`` falls, and the first shift edge the first rising edge after it rises.

In the sign-off run of r34 setup and hold are met in every mode at every corner, ``shift`` and ``capture``
included with the windows of the tables above. The worst hold slack is +0.0617 ns at the fast corner in every
mode, from ``u_segment`` ``buffer[0][15]`` to the scan data input of ``u_reg_file`` ``report_buffer0[6][14]``. The
ports' worst slacks over the slow and fast corners below are run r34's, from ``make port_slack_report``
(``flow/port_slack_report.tcl``: each corner extracted in a session of its own and scaled as sign-off scales it,
each mode and corner timed in a session of its own from the mode's constraints) on r34's build folder. The worst
of sign-off's own slack records of r34 (``timing/MODE/CORNER/sta.tsv``) over the same two corners give the same
figure and corner at every port group and mode. Setup includes
recovery and hold includes removal at the resets, and ``func`` and ``bist`` read the same at every port.

.. list-table:: Worst slack at the ports, run r34 (ns, corner in brackets)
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
     - 4.551 (slow)
     - 0.248 (slow)
     - 4.284 (slow)
     - 13.394 (slow)
     - 4.284 (slow)
     - 13.394 (slow)
   * - ``spi_mosi``, ``spi_csn``
     - 5.628 (slow)
     - 0.283 (fast)
     - 30.356 (fast)
     - 11.299 (slow)
     - 30.356 (fast)
     - 11.299 (slow)
   * - ``spi_miso``
     - 4.183 (slow)
     - 42.390 (fast)
     - 4.910 (slow)
     - 28.254 (fast)
     - 4.910 (slow)
     - 28.254 (fast)
   * - ``fe_sym[5:0]``, ``fe_sym_stb``, ``fe_freq[2:0]``, ``fe_listen``, ``irq``
     - 1.947 (slow)
     - 3.010 (fast)
     - 29.948 (slow)
     - 3.010 (fast)
     - 29.948 (slow)
     - 3.010 (fast)
   * - ``rst_n``
     - 3.769 (slow)
     - not timed, maximum delay only
     - held
     - held
     - 4.634 (slow)
     - 12.040 (slow)
   * - ``scan_en``
     - held
     - held
     - held
     - held
     - 11.825 (slow)
     - 4.481 (slow)
   * - ``scan_in[3:0]``
     - 5.291 (slow)
     - 0.098 (fast)
     - 4.956 (fast)
     - 15.098 (fast)
     - 4.956 (fast)
     - 15.098 (fast)
   * - ``scan_out[3:0]``
     - held low
     - held low
     - 19.485 (slow)
     - 2.982 (fast)
     - 19.485 (slow)
     - 2.982 (fast)

The timing models of run r34 (functional mode, 10 pF, ideal input slew, no derates), as
``flow/view_check_model.tcl`` reads them back, put ``irq`` 8.768 ns after the rising edge at the ``clk`` pad at
the slow corner and 3.243 ns at the earliest at the fast corner, and ``spi_miso`` 6.845 ns after the falling edge
of ``spi_sck`` at the slow corner. Each corner's model is written in a session of its own (``flow/views.mk``).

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
       link recovers as after any link error, provided the front end answers as the interface document
       requires once ``fe_clk`` runs again (Front-end link)
   * - ``spi_csn`` high
     - ends the SPI transaction and clears only the SPI bit counter and command state

No port accepts a transfer while the logic behind it is in reset.

Scan test
---------

With ``test_mode`` at 1 the ``fe_clk`` and ``spi_sck`` domains run on ``clk`` through test clock multiplexers,
the reset synchronizers pass ``rst_n`` straight through, and ``scan_en`` opens every clock gate. Every flip-flop
is a scan flip-flop on one of four chains from ``scan_in[i]`` to ``scan_out[i]``. ``scan_out`` is gated with
``test_mode`` in the die, so it stays low in operation.

.. list-table:: Scan chains, run r34 (``reports/chains.txt``)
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

The shift simulation on the final netlist of r34 (``make scan_shift``) passes all four chains. No pattern set is
delivered.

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
run r34 (``make bist_netlist``, 207,929 cycles). The kit's memory models hold no fault, so a failing BIST has not
been simulated.

Power and static drop
---------------------

Power is computed at the typical corner on the final database with its extracted parasitics and the activity of
each workload's gate-level dump over the bench's power window (``flow/power_report.tcl``). The static drop is
solved with each core rail fed at its six bond pads and the pads' own current left out. The memories' power
rests on the kit's SRAM Liberty models and is an estimate, and the pads' power is that of the pad cells' Liberty
models. The dumps come from the bench on the final netlist of r34.

.. list-table:: Run r34
   :header-rows: 1

   * - workload
     - standard cells (mW)
     - memories (mW)
     - pads (mW)
     - total (mW)
     - worst drop VDD
     - worst drop VSS
   * - full load
     - 25.761
     - 1.000
     - 0.465
     - 27.225
     - 1.78 mV (0.148%)
     - 1.23 mV (0.103%)
   * - partial load
     - 9.473
     - 0.149
     - 0.159
     - 9.781
     - 0.62 mV (0.052%)
     - 0.43 mV (0.036%)
   * - idle
     - 4.524
     - 0.052
     - 0.076
     - 4.652
     - 0.34 mV (0.028%)
     - 0.22 mV (0.018%)

At 1.25 times full-load power the worst drop is 2.23 mV on VDD (0.185%) and 1.54 mV on VSS (0.128%), against the
requirement of 2% per rail. The limit is for the die alone, so a package and board drop must be budgeted on top.
Sign-off's own power and IR checks pass on r34. ``make reports`` draws each rail's drop map beside the reports
(``reports/ir_WORKLOAD.NET.png``, ``flow/ir_map.py``). In r34 the worst point on VDD at full load is the VDD pin
of the clock padding buffer ``clk_pad_75724321`` at (1406.0, 1591.1) um.

Hand-off views
--------------

``make views`` writes the views into ``build/klang_tfp/views/`` from the final database and stream, and
``make views-check`` reads each one back. ``make pin_table`` writes the pin table. On run r34 ``make views`` wrote
every view, the abstract included, ``make views-check`` passed on them, and ``make pin_table`` wrote the
committed pin table unchanged.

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
   * - ``klang_tfp_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - each mode's constraints as the timer holds them
     - ``func``, ``shift``, ``capture``, ``bist``
     - ``view_sdc.tcl`` (``write_sdc``)
     - ``view_check_netlist.tcl``: read with the netlist (slow with ``func``, typical with ``shift``, fast with
       ``bist`` and ``capture``), every name matched, ``check_setup`` clean
   * - ``klang_tfp_pins.csv``, Klang-TFP pin table
     - every pad in order along each side with its signal, direction, pad cell and bond pad centre
     - 
     - ``pin_table.tcl``
     - the script itself stops when a pad is on another side than the requirements give

The timing models cover the functional mode only. They hold the corner's delays without the 5% derates, which
the reader applies, take setup, hold and clock-to-output at an ideal slew on the input pads, and write the supply
pins as inputs without arcs. The kit has no Verilog model of the bond pad, so neither netlist contains one.
``klang_tfp_bist.sdc`` equals ``klang_tfp_func.sdc``.

On r34 the netlist with supplies holds the 62,655 cells of the linked netlist (the spare cells and their ties
and the antenna diodes included) and 176,340 physical cells, and the timing of the final netlist with the SPEF
and SDC views meets setup and hold in every mode and corner pair that it reads, ``capture`` included, with a
worst hold of +0.062 ns at the fast corner.

Spare cells
-----------

Release 1.3 carries 31 clusters of spare cells for metal-only changes, 496 cells and 155 tie cells (run r34),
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

- The slew ECO stage after routing (``make slew``) is not in the delivered chain, and the sign-off database has
  none. r34 passes sign-off's slew checks without it.
- The timing models cover only the functional mode and carry no supply arcs; ``capture`` has an SDC view only.
- The spare cells have not been used by a metal-only change.
- A failing memory BIST cannot be simulated with the kit's memory models.
