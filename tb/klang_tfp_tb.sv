`timescale 1ns/1ps

module klang_tfp_tb;

  localparam int MAX_CAPTURES = 64;
  localparam int MAX_SWEEPS = 64;
  localparam int MAX_REPORTS = 64;
  localparam int CAPTURE_WORDS = 2048;
  localparam int ENTRY_WORDS = 48;
  localparam int REPORT_WORDS = 42;
  localparam int MAX_FAILURES = 20;
  localparam int POST_RECORD_KCYCLES = 100;
  localparam int WINDOW_WORD = 56;
  localparam int SHORT_WORD = 62;
  localparam int ACTION_WORD = 64;
  localparam int NOT_SET = 16'hFFFF;
  localparam int PAUSE = 8'hFF;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CTRL = 7'h01;
  localparam logic [6:0] REG_STATUS = 7'h02;
  localparam logic [6:0] REG_IRQ_STATUS = 7'h03;
  localparam logic [6:0] REG_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] REG_CAPTURE_PERIOD = 7'h05;
  localparam logic [6:0] REG_LINK_TIMEOUT = 7'h06;
  localparam logic [6:0] REG_HOP_CONFIG = 7'h0B;
  localparam logic [6:0] REG_HOP_PERIOD = 7'h0C;
  localparam logic [6:0] REG_HOP_HYSTERESIS = 7'h0D;
  localparam logic [6:0] REG_DRIVE_FREQ = 7'h0E;
  localparam logic [6:0] REG_LINK_STATUS = 7'h0F;
  localparam logic [6:0] REG_FRAME_COUNT = 7'h10;
  localparam logic [6:0] REG_BIST_RESULT = 7'h13;
  localparam logic [6:0] REG_ENERGY0 = 7'h18;
  localparam logic [6:0] REG_REPORT_FRAME = 7'h40;

  localparam logic [15:0] CTRL_CAPTURE_EN = 16'h0001;
  localparam logic [15:0] CTRL_LISTEN_EN = 16'h0002;
  localparam logic [15:0] CTRL_LEARN = 16'h0004;
  localparam logic [15:0] CTRL_SOFT_RESET = 16'h0008;
  localparam logic [15:0] CTRL_BIST_START = 16'h0010;

  localparam logic [15:0] STATUS_BASELINE_VALID = 16'h0001;
  localparam logic [15:0] STATUS_CAPTURING = 16'h0002;
  localparam logic [15:0] STATUS_LINK_RECOVERY = 16'h0004;
  localparam logic [15:0] STATUS_BIST_BUSY = 16'h0008;
  localparam logic [15:0] STATUS_BIST_DONE = 16'h0010;
  localparam logic [15:0] STATUS_BIST_PASS = 16'h0020;
  localparam logic [15:0] STATUS_REPORT_PENDING = 16'h0040;

  localparam logic [15:0] IRQ_FRAME_DONE = 16'h0001;
  localparam logic [15:0] IRQ_LINK_ERROR = 16'h0002;
  localparam logic [15:0] IRQ_BIST_REFUSED = 16'h0008;
  localparam logic [15:0] IRQ_HOP = 16'h0010;
  localparam logic [15:0] LINK_EARLY_FRAME = 16'h0001;

  localparam real FE_HALF_NS = 10.0;
  localparam real FE_LAUNCH_NS = 2.5;
  localparam real SPI_HALF_NS = 40.0;
  localparam real SPI_MOSI_NS = 10.0;
  localparam real SPI_GAP_NS = 160.0;
  localparam real RESET_PULSE_NS = 200.0;
  localparam real CLK_STOP_NS = 1500.0;
  localparam real OVERFLOW_SYMBOL_NS = 400.0;

  // front-end latency from a strobe to its answer in fe_clk periods, and the late answers of codes 7 and 8
  localparam int FE_LATENCY = 16;
  localparam int LATE_LATENCY = 46;
  localparam int FE_STOP_CYCLES = 2000;
  localparam int SHORT_RESET_CYCLES = 6;
  localparam int STROBE_PAUSE_CYCLES = 2;

  // pins
  logic clk = 1'b0;
  logic fe_clk = 1'b0;
  logic fe_frame = 1'b0;
  logic [7:0] fe_data = 8'h00;
  // rst_n starts high long enough for the reset synchronizers to release, so that its fall is an edge for every
  // asynchronous reset in a two-state simulator
  logic rst_n = 1'b1;
  wire [5:0] fe_sym;
  wire fe_sym_stb;
  wire [2:0] fe_freq;
  wire fe_listen;
  logic spi_sck = 1'b0;
  // spi_csn starts low and rises within the first rst_n pulse. The SPI frame reset is rst_n gated by spi_csn, and a
  // spi_csn held high from the start would leave it without a falling edge.
  logic spi_csn = 1'b0;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire [3:0] scan_out;

  klang_tfp dut (
    .clk(clk),
    .fe_clk(fe_clk),
    .fe_frame(fe_frame),
    .fe_data(fe_data),
    .rst_n(rst_n),
    .fe_sym(fe_sym),
    .fe_sym_stb(fe_sym_stb),
    .fe_freq(fe_freq),
    .fe_listen(fe_listen),
    .spi_sck(spi_sck),
    .spi_csn(spi_csn),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name = "";
  string case_dir = "";
  real period_ns = 8.333;
  longint cycle = 0;
  int failures = 0;
  bit split_reads = 1'b0;
  bit verbose = 1'b0;
  bit check_capture_freq = 1'b0;

  // case data
  logic [15:0] params_mem [0:127];
  logic [15:0] config_mem [0:511];
  logic [15:0] inject_mem [0:MAX_CAPTURES-1];
  logic [15:0] drive_mem [0:MAX_CAPTURES*CAPTURE_WORDS-1];
  logic [15:0] listen_mem [0:MAX_SWEEPS*CAPTURE_WORDS-1];
  logic [15:0] expect_mem [0:MAX_REPORTS*ENTRY_WORDS-1];
  int expected_reports = 0;
  int drive_captures = 0;
  int listen_sweeps = 0;
  int limit_kcycles = 0;
  logic [15:0] ctrl_start = 16'h0001;
  int delivery = 0;

  // power window and reading plan
  int window_first = NOT_SET;
  int window_last = NOT_SET;
  int window_cycles = 0;
  int interval_record = NOT_SET;
  int first_record_words = 0;
  int last_record_words = 0;
  bit window_record_read = 1'b0;
  bit action_hold = 1'b0;

  // register shadow of the configuration the bench wrote
  logic [15:0] shadow [0:127];

  // report checks
  int expect_pointer = 0;
  int last_frame_count = 0;
  bit reset_since_check = 1'b0;
  int checked_reports = 0;
  int lost_reports = 0;
  int full_reads = 0;
  logic [15:0] report [0:REPORT_WORDS-1];
  bit report_have [0:REPORT_WORDS-1];
  longint event_cycle [0:MAX_REPORTS-1];
  int event_frame [0:MAX_REPORTS-1];
  bit event_clean [0:MAX_REPORTS-1];
  bit event_learn [0:MAX_REPORTS-1];
  int events = 0;
  bit back_half = 1'b0;
  logic [15:0] irq_enable_setting = 16'h0000;
  int stop_record = -1;

  // interrupt bookkeeping
  int hop_events = 0;
  int bist_done_events = 0;
  int bist_refused_events = 0;
  bit bist_irqs_allowed = 1'b0;
  int link_error_count = 0;
  int link_error_expected [$];
  bit link_timeouts_allowed = 1'b0;

  function automatic logic [15:0] reset_value(input int address);
    case (address)
      'h00: return 16'h4B54;
      'h02: return 16'h0004;
      'h05: return 16'h2000;
      'h06: return 16'h0400;
      'h07: return 16'h0064;
      'h08: return 16'h0190;
      'h09: return 16'h0008;
      'h0A: return 16'h0004;
      'h0B: return 16'h0007;
      'h0C: return 16'h0001;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] config_mask(input int address);
    case (address)
      'h01: return 16'h0003;
      'h04: return 16'h001F;
      'h05: return 16'hFFFF;
      'h06: return 16'hFFFF;
      'h07: return 16'h7FFF;
      'h08: return 16'h7FFF;
      'h09: return 16'h003F;
      'h0A: return 16'h000F;
      'h0B: return 16'h0077;
      'h0C: return 16'h00FF;
      'h0D: return 16'hFFFF;
      'h0E: return 16'h0007;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic int effective_timeout();
    if (shadow[REG_LINK_TIMEOUT] < 64)
      return 64;
    return shadow[REG_LINK_TIMEOUT];
  endfunction

  function automatic void fail(input string reason);
    failures++;
    $display("BENCH FAIL at %0.1f ns (cycle %0d): %s", $realtime, cycle, reason);
    if (failures >= MAX_FAILURES) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH FAIL %0d failures, run stopped", failures);
      $finish;
    end
  endfunction

  function automatic void note(input string text);
    $display("note at %0.1f ns (cycle %0d): %s", $realtime, cycle, text);
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failure(s)", failures);
    $finish;
  endtask

  // clocks
  always @(posedge clk)
    cycle <= cycle + 1;

  // the core clock stops low, so that every clock gate stays closed while it stands
  real clk_stop_ns = 0.0;

  task automatic run_core_clock();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
      if (!clk && clk_stop_ns > 0.0) begin
        #(clk_stop_ns);
        clk_stop_ns = 0.0;
      end
    end
  endtask

  real fe_stop_ns = 0.0;
  event fe_clock_resumed;

  task automatic run_fe_clock();
    #3.3;
    forever begin
      #(FE_HALF_NS);
      fe_clk = 1'b1;
      #(FE_HALF_NS);
      fe_clk = 1'b0;
      if (fe_stop_ns > 0.0) begin
        #(fe_stop_ns);
        fe_stop_ns = 0.0;
        -> fe_clock_resumed;
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // three-cycle outputs
  real last_change [0:4];
  bit outputs_armed = 1'b0;
  int freq_changes = 0;

  function automatic void check_known();
    if ((^{fe_sym, fe_sym_stb, fe_freq, fe_listen, irq, spi_miso, scan_out}) === 1'bx)
      fail($sformatf("output unknown after reset: fe_sym=%b stb=%b fe_freq=%b listen=%b irq=%b miso=%b scan_out=%b",
                     fe_sym, fe_sym_stb, fe_freq, fe_listen, irq, spi_miso, scan_out));
  endfunction

  function automatic void output_changed(input int index, input string name);
    real now;
    now = $realtime;
    if (outputs_armed) begin
      check_known();
      if (index == 1 && now - last_change[1] < 1.5 * period_ns)
        fail("fe_sym_stb pulsed for one cycle instead of toggling as a level");
      else if (now - last_change[index] < 2.5 * period_ns)
        fail($sformatf("%s changed twice within three core cycles (%0.1f ns apart)", name, now - last_change[index]));
      if ((index == 0 || index == 2 || index == 3) && now - last_change[1] < 0.5 * period_ns)
        fail($sformatf("%s changed in the cycle of the fe_sym_stb toggle", name));
      if (index == 1 && (now - last_change[0] < 0.5 * period_ns || now - last_change[2] < 0.5 * period_ns ||
                         now - last_change[3] < 0.5 * period_ns))
        fail("fe_sym_stb toggled in the cycle in which fe_sym, fe_freq or fe_listen changed");
    end
    last_change[index] = now;
  endfunction

  always @(fe_sym)
    output_changed(0, "fe_sym");

  always @(fe_freq) begin
    output_changed(2, "fe_freq");
    freq_changes++;
  end

  always @(fe_listen)
    output_changed(3, "fe_listen");

  always @(irq)
    output_changed(4, "irq");

  // outputs are judged from a few cycles after a reset has acted
  task automatic arm_outputs();
    wait_cycles(4);
    for (int i = 0; i < 5; i++)
      last_change[i] = -1.0e9;
    outputs_armed = 1'b1;
    check_known();
  endtask

  always @(negedge rst_n)
    outputs_armed = 1'b0;

  initial begin
    forever begin
      wait_cycles(1024);
      if (outputs_armed)
        check_known();
    end
  end

  // interrupt and chip-select timing
  longint irq_rise_cycle = 0;
  longint csn_rise_cycle = -1000;

  bit irq_rise_held = 1'b0;

  real irq_rise_ns = 0.0;
  real irq_fall_ns = 0.0;
  bit irq_log = 1'b0;
  real irq_log_time [$];
  bit irq_log_value [$];

  // a rise within a few cycles of spi_csn rising may be a swap that waited for the chip select
  always @(posedge irq) begin
    irq_rise_cycle = cycle;
    irq_rise_ns = $realtime;
    irq_rise_held = cycle - csn_rise_cycle <= 8;
  end

  always @(negedge irq)
    irq_fall_ns = $realtime;

  always @(irq)
    if (irq_log) begin
      irq_log_time.push_back($realtime);
      irq_log_value.push_back(irq);
    end

  always @(posedge spi_csn)
    csn_rise_cycle = cycle;

  // front-end model
  int fe_q_kind [$];
  int fe_q_index [$];
  int fe_q_symbol [$];
  int fe_q_seen [$];
  int fe_q_epoch [$];
  int fe_q_latency [$];
  int fe_cycle = 0;
  int fe_epoch = 0;
  bit fe_sending = 1'b0;
  bit fe_ignore = 1'b0;
  bit fe_wait_start = 1'b0;
  int fe_kind = 0;
  int fe_index = 0;
  int fe_symbol = 0;
  int fe_value_index = 0;
  int fe_symbol_epoch = 0;
  bit fe_pins_held = 1'b0;
  logic [31:0] garbage_state = 32'h1234_5678;

  // symbols that no strobe asked for: one at a set time, or back to back while the stream is on
  bit spurious_stream = 1'b0;
  real spurious_at_ns = -1.0;
  int spurious_sent = 0;
  real fe_posedge_ns = 0.0;
  int drive_position = -1;

  int drive_next = 0;
  int sweep_next = 0;
  int listen_next_base = 0;
  int sweep_base [0:MAX_SWEEPS-1];
  int capture_freq [0:255];
  real capture_start_ns [0:255];
  longint capture_start_cycle [0:255];
  longint capture_end_cycle [0:255];
  int capture_freq_mark = 0;
  int current_capture = -1;
  int current_symbol = 63;
  int current_sweep = -1;
  int sweep_position = 0;
  int sweep_frequencies = 8;
  int sweep_symbols = 1;
  int last_kind = -1;
  bit restart_allowed = 1'b1;

  int done_freq [$];
  bit inject_guard = 1'b0;

  // drive captures beyond drive.hex answered with the values of the last one, a sweep answered with set
  // amplitudes per frequency, and one whose first symbols are answered and the rest left out
  localparam int PARTIAL_SYMBOLS = 3;
  int extra_first = -1;
  int extra_last = -1;
  int amplitude_sweep = -1;
  int partial_sweep = -1;
  int listen_amplitude [0:7];

  event soft_reset_event;
  event reset_pulse_event;

  function automatic int capture_inject(input int index);
    if (index < 0 || index >= drive_captures)
      return 0;
    return inject_mem[index];
  endfunction

  function automatic logic [15:0] next_garbage();
    garbage_state = garbage_state ^ (garbage_state << 13);
    garbage_state = garbage_state ^ (garbage_state >> 17);
    garbage_state = garbage_state ^ (garbage_state << 5);
    return garbage_state[15:0];
  endfunction

  function automatic logic [15:0] fe_value(input int kind, input int index, input int symbol, input int line);
    if (kind == 2 || kind == 3)
      return next_garbage();
    if (kind == 4)
      return line % 2 == 0 ? listen_amplitude[symbol] : -listen_amplitude[symbol];
    if (kind == 0 && index >= drive_captures)
      return drive_mem[(drive_captures - 1) * CAPTURE_WORDS + symbol * 32 + line];
    if (kind == 0)
      return drive_mem[index * CAPTURE_WORDS + symbol * 32 + line];
    return listen_mem[sweep_base[index] + symbol * 32 + line];
  endfunction

  // a chip that pairs an answer with the wrong strobe keeps one strobe ahead, so this fails once per epoch
  int crowded_epoch = -1;

  function automatic void queue_symbol(input int kind, input int index, input int symbol);
    int outstanding;
    bit late;
    late = kind == 0 && symbol < 2 && (capture_inject(index) == 7 || capture_inject(index) == 8);
    fe_q_latency.push_back(late ? LATE_LATENCY : FE_LATENCY);
    fe_q_kind.push_back(kind);
    fe_q_index.push_back(index);
    fe_q_symbol.push_back(symbol);
    fe_q_seen.push_back(fe_cycle + 1);
    fe_q_epoch.push_back(fe_epoch);
    outstanding = fe_sending && fe_symbol_epoch == fe_epoch ? 1 : 0;
    for (int i = 0; i < fe_q_epoch.size(); i++)
      if (fe_q_epoch[i] == fe_epoch)
        outstanding++;
    if (outstanding > 2 && crowded_epoch != fe_epoch)
      fail($sformatf("%0d strobes outstanding at the front end, at most 2 allowed", outstanding));
    if (outstanding > 2)
      crowded_epoch = fe_epoch;
  endfunction

  function automatic void drive_strobe(input int symbol, input int freq);
    if (symbol == 0) begin
      if (current_symbol != 63 && !restart_allowed)
        fail($sformatf("drive capture %0d restarted at symbol 0 after symbol %0d without a link error or reset",
                       current_capture, current_symbol));
      current_capture = drive_next;
      drive_next++;
      capture_freq[current_capture % 256] = freq;
      capture_start_cycle[current_capture % 256] = cycle;
      capture_start_ns[current_capture % 256] = $realtime;
      if (!shadow[REG_CTRL][0])
        fail($sformatf("drive capture %0d started with CTRL.CAPTURE_EN = 0", current_capture));
      capture_end_cycle[current_capture % 256] = 0;
      capture_freq_mark = freq_changes;
      restart_allowed = 1'b0;
      if (capture_inject(current_capture) == 4 || capture_inject(current_capture) == 5)
        inject_guard = 1'b1;
      if (check_capture_freq && current_capture < drive_captures)
        if (freq != params_mem[16 + current_capture])
          fail($sformatf("drive capture %0d runs at fe_freq %0d, expected %0d", current_capture, freq,
                         params_mem[16 + current_capture]));
    end else begin
      if (last_kind != 0 || symbol != current_symbol + 1)
        fail($sformatf("drive symbol %0d requested after %s symbol %0d", symbol, last_kind == 1 ? "listen" : "drive",
                       last_kind == 1 ? sweep_position : current_symbol));
      if (freq != capture_freq[current_capture % 256] || freq_changes != capture_freq_mark)
        fail($sformatf("fe_freq changed during drive capture %0d: %0d at symbol 0, %0d at symbol %0d",
                       current_capture, capture_freq[current_capture % 256], freq, symbol));
    end
    current_symbol = symbol;
    last_kind = 0;
    if (current_capture < drive_captures || (current_capture >= extra_first && current_capture <= extra_last)) begin
      queue_symbol(0, current_capture, symbol);
      // the first answer comes after the link timeout, so the two strobes of the capture are owed at the error
      if (capture_inject(current_capture) == 7 && symbol == 1) begin
        link_error_expected.push_back(3);
        new_epoch();
        note($sformatf("drive capture %0d answered late", current_capture));
      end
    end else begin
      if (verbose && symbol == 0)
        note($sformatf("drive capture %0d requested, beyond drive.hex, left unanswered", current_capture));
      link_timeouts_allowed = 1'b1;
      restart_allowed = 1'b1;
    end
  endfunction

  function automatic void listen_strobe(input int symbol, input int freq);
    if (last_kind != 1) begin
      if (last_kind != 0 || current_symbol != 63)
        fail("listen sweep started without a complete drive capture before it");
      if (shadow[REG_CTRL][1] == 1'b0)
        fail("listen symbol requested with CTRL.LISTEN_EN = 0");
      current_sweep = sweep_next;
      sweep_next++;
      sweep_position = 0;
      sweep_frequencies = shadow[REG_HOP_CONFIG][2:0] + 1;
      sweep_symbols = shadow[REG_HOP_CONFIG][6:4] + 1;
      if (current_sweep < MAX_SWEEPS) begin
        sweep_base[current_sweep] = listen_next_base;
        listen_next_base += sweep_frequencies * sweep_symbols * 32;
      end
    end else begin
      sweep_position++;
    end
    if (sweep_position >= sweep_frequencies * sweep_symbols)
      fail($sformatf("listen sweep %0d requested %0d symbols, more than NUM_FREQ x SYMBOLS", current_sweep,
                     sweep_position + 1));
    else if (freq != sweep_position / sweep_symbols || symbol != sweep_position % sweep_symbols)
      fail($sformatf("listen symbol %0d of sweep %0d requested as fe_freq %0d fe_sym %0d, expected %0d and %0d",
                     sweep_position, current_sweep, freq, symbol, sweep_position / sweep_symbols,
                     sweep_position % sweep_symbols));
    last_kind = 1;
    if (current_sweep < listen_sweeps && sweep_position < sweep_frequencies * sweep_symbols) begin
      queue_symbol(1, current_sweep, freq * sweep_symbols + symbol);
    end else if (current_sweep == amplitude_sweep) begin
      queue_symbol(4, current_sweep, freq);
    end else if (current_sweep == partial_sweep && sweep_position < PARTIAL_SYMBOLS) begin
      queue_symbol(3, current_sweep, sweep_position);
    end else if (current_sweep == partial_sweep) begin
      // two strobes can be outstanding, so only the two symbols after the answered ones are requested
      if (sweep_position == PARTIAL_SYMBOLS) begin
        link_error_expected.push_back(3);
        restart_allowed = 1'b1;
        note($sformatf("listen sweep %0d left unanswered from symbol %0d", current_sweep, sweep_position));
      end else if (sweep_position > PARTIAL_SYMBOLS + 1) begin
        fail($sformatf("listen symbol %0d of sweep %0d requested with symbol %0d unanswered", sweep_position,
                       current_sweep, PARTIAL_SYMBOLS));
      end
    end else begin
      link_timeouts_allowed = 1'b1;
      restart_allowed = 1'b1;
    end
  endfunction

  function automatic void strobe_seen();
    if (fe_ignore)
      return;
    if (fe_wait_start) begin
      if (fe_listen || fe_sym != 0)
        return;
      fe_wait_start = 1'b0;
      restart_allowed = 1'b1;
    end
    if (!fe_listen)
      drive_strobe(fe_sym, fe_freq);
    else
      listen_strobe(fe_sym, fe_freq);
  endfunction

  always @(fe_sym_stb) begin
    output_changed(1, "fe_sym_stb");
    if (outputs_armed)
      strobe_seen();
  end

  function automatic void new_epoch();
    fe_epoch++;
    restart_allowed = 1'b1;
  endfunction

  // after a reset or a stopped fe_clk the front end still sends the symbol in progress and every symbol it
  // owes, so that link values arrive around the first cycle after the reset, and then waits for a new capture
  function automatic void flush_front_end();
    last_kind = -1;
    current_symbol = 63;
    fe_wait_start = 1'b1;
    new_epoch();
  endfunction

  // owed symbols sent after the link has recovered would be unrequested symbols, so a stopped fe_clk drops them
  function automatic void drop_owed();
    fe_q_kind.delete();
    fe_q_index.delete();
    fe_q_symbol.delete();
    fe_q_seen.delete();
    fe_q_epoch.delete();
    fe_q_latency.delete();
  endfunction

  function automatic void symbol_sent();
    if (fe_kind == 2) begin
      spurious_sent++;
      return;
    end
    if (verbose && fe_kind == 1)
      note($sformatf("listen sweep %0d symbol %0d sent", fe_index, fe_symbol));
    if (fe_kind == 0 && fe_symbol == 63 && fe_symbol_epoch == fe_epoch &&
        capture_inject(fe_index) inside {11, 13, 14, 15})
      capture_end_cycle[fe_index % 256] = cycle;
    if (fe_kind == 0 && fe_symbol == 63 && fe_symbol_epoch == fe_epoch && capture_inject(fe_index) == 0) begin
      done_freq.push_back(capture_freq[fe_index % 256]);
      capture_end_cycle[fe_index % 256] = cycle;
      $display("drive capture %0d requested at cycle %0d, last value sent at cycle %0d", fe_index,
               capture_start_cycle[fe_index % 256], cycle);
    end
  endfunction

  task automatic run_front_end();
    logic [15:0] value;
    logic frame;
    int inject;
    forever begin
      @(posedge fe_clk);
      fe_posedge_ns = $realtime;
      fe_cycle++;
      if (!fe_sending && fe_q_kind.size() > 0)
        if (fe_cycle >= fe_q_seen[0] + fe_q_latency[0]) begin
          fe_kind = fe_q_kind.pop_front();
          fe_index = fe_q_index.pop_front();
          fe_symbol = fe_q_symbol.pop_front();
          fe_symbol_epoch = fe_q_epoch.pop_front();
          void'(fe_q_seen.pop_front());
          void'(fe_q_latency.pop_front());
          fe_sending = 1'b1;
          fe_value_index = 0;
          if (fe_kind == 0 && fe_symbol_epoch == fe_epoch)
            drive_position = fe_index * 64 + fe_symbol;
        end
      if (!fe_sending && (spurious_stream || (spurious_at_ns >= 0.0 && $realtime >= spurious_at_ns))) begin
        fe_kind = 2;
        fe_index = 0;
        fe_symbol = 0;
        fe_symbol_epoch = -1;
        fe_sending = 1'b1;
        fe_value_index = 0;
        spurious_at_ns = -1.0;
      end
      frame = 1'b0;
      inject = 0;
      if (fe_sending) begin
        value = fe_value(fe_kind, fe_index, fe_symbol, fe_value_index);
        frame = fe_value_index == 0;
        if (fe_kind == 0 && fe_symbol_epoch == fe_epoch)
          inject = capture_inject(fe_index);
        if ((inject == 1 && fe_symbol == 10 && fe_value_index == 21) ||
            (inject == 9 && fe_symbol == 10 && fe_value_index == 1)) begin
          frame = 1'b1;
          link_error_expected.push_back(1);
          new_epoch();
          note($sformatf("early fe_frame in drive capture %0d symbol 10 value %0d", fe_index, fe_value_index));
        end
        if (inject == 6 && fe_symbol == 20 && fe_value_index == 8) begin
          if (spi_lock)
            fail("clk stop planned for the link FIFO overflow met an SPI transaction");
          clk_stop_ns = CLK_STOP_NS;
          spurious_at_ns = $realtime + CLK_STOP_NS + OVERFLOW_SYMBOL_NS;
          link_error_expected.push_back(6);
          new_epoch();
          note($sformatf("clk stopped for %0.0f ns in drive capture %0d symbol 20", CLK_STOP_NS, fe_index));
        end
        if (inject == 3 && fe_symbol == 20 && fe_value_index == 16) begin
          fe_stop_ns = 3.0 * effective_timeout() * period_ns;
          link_error_expected.push_back(3);
          note($sformatf("fe_clk stopped for %0.0f ns in drive capture %0d symbol 20", fe_stop_ns, fe_index));
        end
        if (inject == 10 && fe_symbol == 20 && fe_value_index == 16) begin
          fe_stop_ns = FE_STOP_CYCLES * period_ns;
          link_error_expected.push_back(3);
          note($sformatf("fe_clk stopped for %0.0f ns in drive capture %0d symbol 20, answers owed", fe_stop_ns,
                         fe_index));
        end
        if (inject == 4 && fe_symbol == 27 && fe_value_index == 8)
          -> soft_reset_event;
        if (inject == 5 && fe_symbol == 30 && fe_value_index == 16)
          -> reset_pulse_event;
      end else begin
        value = next_garbage();
      end
      #(FE_LAUNCH_NS);
      if (!fe_pins_held) begin
        fe_data = value[7:0];
        fe_frame = frame;
      end
      @(negedge fe_clk);
      #(FE_LAUNCH_NS);
      if (!fe_pins_held) begin
        fe_data = value[15:8];
        fe_frame = 1'b0;
      end
      if (inject == 3 && fe_sending && fe_symbol == 20 && fe_value_index == 16) begin
        flush_front_end();
        drop_owed();
        fe_ignore = 1'b1;
      end

      // code 10 keeps the owed answer and every toggle made while fe_clk stands, and sends them once it runs
      if (inject == 10 && fe_sending && fe_symbol == 20 && fe_value_index == 16)
        flush_front_end();
      if (fe_sending) begin
        fe_value_index++;
        if (inject == 2 && fe_symbol == 10 && fe_value_index == 31) begin
          fe_sending = 1'b0;
          link_error_expected.push_back(2);
          new_epoch();
          note($sformatf("value 31 of drive capture %0d symbol 10 left out", fe_index));
          if (fe_q_kind.size() == 0 || fe_cycle + 1 < fe_q_seen[0] + 16)
            note("the next symbol is not ready, so no early fe_frame follows the short symbol");
        end else if (fe_value_index == 32) begin
          fe_sending = 1'b0;
          symbol_sent();
        end
      end
    end
  endtask

  // spi host
  logic [15:0] spi_write_words [0:255];
  logic [15:0] spi_read_words [0:255];
  bit spi_lock = 1'b0;
  real spi_gap_ns = SPI_GAP_NS;
  real spi_hold_ns = 0.0;
  int spi_pause_position = -1;
  int spi_pause_capture = 0;
  int spi_pause_cycles = 0;
  int spi_pause_strobe = -1;
  bit spi_soft_reset = 1'b0;
  real sck_rise_ns = 0.0;

  task automatic spi_acquire();
    while (spi_lock)
      @(spi_lock);
    spi_lock = 1'b1;
  endtask

  task automatic spi_release();
    spi_lock = 1'b0;
  endtask

  task automatic spi_bit(input logic mosi_value, input bit miso_zero, input bit last, output logic miso_value);
    spi_mosi = mosi_value;
    #(SPI_HALF_NS - SPI_MOSI_NS);
    miso_value = spi_miso;
    if (miso_zero && spi_miso !== 1'b0)
      fail("spi_miso is not 0 outside read data bits");
    spi_sck = 1'b1;
    sck_rise_ns = $realtime;
    if (last && spi_soft_reset)
      soft_reset_written();
    #(SPI_HALF_NS);
    spi_sck = 1'b0;
    #(SPI_MOSI_NS);
  endtask

  // a pause keeps spi_sck low before bit spi_pause_position until a drive capture's last value plus a delay, or
  // until a drive capture's symbol 1 strobe plus two cycles
  task automatic spi_pause();
    if (spi_pause_strobe >= 0) begin
      wait (current_capture == spi_pause_strobe && last_kind == 0 && current_symbol >= 1);
      wait_cycles(STROBE_PAUSE_CYCLES);
      return;
    end
    while (capture_end_cycle[spi_pause_capture % 256] == 0)
      wait_cycles(16);
    while (cycle < capture_end_cycle[spi_pause_capture % 256] + spi_pause_cycles)
      wait_cycles(1);
  endtask

  // bit_limit < 0 runs the whole transaction
  task automatic spi_transaction(input bit read, input logic [6:0] address, input int count, input int bit_limit);
    logic [7:0] command;
    logic mosi_value;
    logic miso_value;
    bit miso_zero;
    int total;
    int header;
    int word;
    int bit_index;
    int data_position;
    int address_now;
    command = {read, address};
    header = read ? 16 : 8;
    total = header + 16 * count;
    if (bit_limit >= 0 && bit_limit < total)
      total = bit_limit;
    spi_csn = 1'b0;
    #(SPI_MOSI_NS);
    for (int position = 0; position < total; position++) begin
      word = 0;
      bit_index = 0;
      if (position < 8) begin
        mosi_value = command[7 - position];
        miso_zero = position > 0;
      end else if (position < header) begin
        mosi_value = 1'b0;
        miso_zero = 1'b1;
      end else begin
        data_position = position - header;
        word = data_position / 16;
        bit_index = 15 - data_position % 16;
        mosi_value = read ? 1'b0 : spi_write_words[word][bit_index];
        miso_zero = !read;
      end
      if (position == spi_pause_position)
        spi_pause();

      // the shadow changes before the last bit, because the chip may act on a word within half an spi_sck period
      if (!read && position >= header && bit_index == 0) begin
        address_now = (address + word) % 128;
        if (config_mask(address_now) != 16'h0000)
          shadow[address_now] = spi_write_words[word] & config_mask(address_now);
      end
      spi_bit(mosi_value, miso_zero, position == total - 1, miso_value);
      if (read && position >= header)
        spi_read_words[word][bit_index] = miso_value;
    end
    #(SPI_HALF_NS - SPI_MOSI_NS + spi_hold_ns);
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #(spi_gap_ns);
  endtask

  task automatic x_write(input logic [6:0] address, input logic [15:0] value);
    spi_write_words[0] = value;
    spi_transaction(1'b0, address, 1, -1);
  endtask

  task automatic x_write_burst(input logic [6:0] address, input int count);
    spi_transaction(1'b0, address, count, -1);
  endtask

  task automatic x_read(input logic [6:0] address, input int count);
    spi_transaction(1'b1, address, count, -1);
  endtask

  task automatic reg_write(input logic [6:0] address, input logic [15:0] value);
    spi_acquire();
    x_write(address, value);
    spi_release();
  endtask

  task automatic reg_read(input logic [6:0] address, input int count);
    spi_acquire();
    x_read(address, count);
    spi_release();
  endtask

  task automatic x_expect(input logic [6:0] address, input logic [15:0] value, input string what);
    x_read(address, 1);
    if (spi_read_words[0] !== value)
      fail($sformatf("%s: register 0x%02h read 0x%04h, expected 0x%04h", what, address, spi_read_words[0], value));
  endtask

  // case files
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit case_file(input string name);
    if (file_exists({case_dir, "/", name}))
      return 1'b1;
    fail({"missing case file ", case_dir, "/", name});
    return 1'b0;
  endfunction

  task automatic load_cases();
    int listen_words;
    for (int i = 0; i < 128; i++)
      params_mem[i] = 16'h0000;
    for (int i = 0; i < 512; i++)
      config_mem[i] = 16'h00FF;
    for (int i = 0; i < MAX_CAPTURES; i++)
      inject_mem[i] = 16'h0000;

    if (!case_file("params.hex"))
      finish_run();
    $readmemh({case_dir, "/params.hex"}, params_mem);
    for (int f = 0; f < 8; f++)
      energy_expected[f] = params_mem[8 + f];
    expected_reports = params_mem[0];
    drive_captures = params_mem[1];
    listen_sweeps = params_mem[2];
    limit_kcycles = params_mem[3];
    ctrl_start = params_mem[4];
    delivery = params_mem[5];
    window_first = params_mem[WINDOW_WORD];
    window_last = params_mem[WINDOW_WORD + 1];
    window_cycles = params_mem[WINDOW_WORD + 2];
    interval_record = params_mem[WINDOW_WORD + 3];
    first_record_words = params_mem[WINDOW_WORD + 4];
    last_record_words = params_mem[WINDOW_WORD + 5];
    if (drive_captures > MAX_CAPTURES || listen_sweeps > MAX_SWEEPS || expected_reports > MAX_REPORTS ||
        expected_reports == 0) begin
      fail($sformatf("case %s does not fit the bench: %0d captures, %0d sweeps, %0d reports", test_name,
                     drive_captures, listen_sweeps, expected_reports));
      finish_run();
    end

    if (case_file("config.hex"))
      $readmemh({case_dir, "/config.hex"}, config_mem);
    listen_words = 8 * 32;
    for (int i = 0; i < 255 && config_mem[2 * i] !== 16'h00FF; i++)
      if (config_mem[2 * i] == REG_HOP_CONFIG)
        listen_words = (config_mem[2 * i + 1][2:0] + 1) * (config_mem[2 * i + 1][6:4] + 1) * 32;
    listen_words *= listen_sweeps;
    if (case_file("drive.hex") && drive_captures > 0)
      $readmemh({case_dir, "/drive.hex"}, drive_mem, 0, drive_captures * CAPTURE_WORDS - 1);
    if (case_file("inject.hex") && drive_captures > 0)
      $readmemh({case_dir, "/inject.hex"}, inject_mem, 0, drive_captures - 1);
    if (case_file("expect.hex"))
      $readmemh({case_dir, "/expect.hex"}, expect_mem, 0, expected_reports * ENTRY_WORDS - 1);
    if (case_file("listen.hex") && listen_words > 0)
      $readmemh({case_dir, "/listen.hex"}, listen_mem, 0, listen_words - 1);
    $display("case %s: %0d records, %0d drive captures, %0d sweeps, limit %0d000 cycles, delivery %0d", test_name,
             expected_reports, drive_captures, listen_sweeps, limit_kcycles, delivery);
  endtask

  task automatic run_watchdog();
    if (limit_kcycles == 0) begin
      fail("params.hex gives no run length limit");
      finish_run();
    end
    #(limit_kcycles * 1000.0 * period_ns);
    if (expect_pointer < expected_reports || (window_last != NOT_SET && drive_next <= window_last)) begin
      fail($sformatf("watchdog: run length limit of %0d000 cycles reached with %0d of %0d records passed",
                     limit_kcycles, expect_pointer, expected_reports));
      $display("  %0d drive captures and %0d sweeps requested, last drive symbol %0d, irq %b",
               drive_next, sweep_next, current_symbol, irq);
      finish_run();
    end
    #(POST_RECORD_KCYCLES * 1000.0 * period_ns);
    fail($sformatf("watchdog: checks after the last record not finished %0d000 cycles after the limit",
                   POST_RECORD_KCYCLES));
    finish_run();
  endtask

  // chip setup, writes to consecutive addresses in one burst
  task automatic x_configure();
    int i;
    int count;
    i = 0;
    while (config_mem[2 * i] !== 16'h00FF && i < 255) begin
      count = 0;
      while (count < 16 && i + count < 255 && config_mem[2 * (i + count)] !== 16'h00FF &&
             config_mem[2 * (i + count)] == config_mem[2 * i] + count) begin
        spi_write_words[count] = config_mem[2 * (i + count) + 1];
        count++;
      end
      x_write_burst(config_mem[2 * i][6:0], count);
      i += count;
    end
    if (irq_enable_setting != 16'h0000) begin
      if (shadow[REG_IRQ_ENABLE] != irq_enable_setting)
        x_write(REG_IRQ_ENABLE, irq_enable_setting);
    end else if ((shadow[REG_IRQ_ENABLE] & (IRQ_FRAME_DONE | IRQ_LINK_ERROR)) != (IRQ_FRAME_DONE | IRQ_LINK_ERROR))
      x_write(REG_IRQ_ENABLE, shadow[REG_IRQ_ENABLE] | IRQ_FRAME_DONE | IRQ_LINK_ERROR);
  endtask

  task automatic x_start_captures();
    x_write(REG_CTRL, ctrl_start);
  endtask

  function automatic void bench_state_after_reset();
    for (int i = 0; i < 128; i++)
      shadow[i] = reset_value(i) & config_mask(i);
    done_freq.delete();
    link_error_expected.delete();
    link_error_count = 0;
    last_frame_count = 0;
    reset_since_check = 1'b1;
  endfunction

  task automatic apply_reset(input real pulse_ns = RESET_PULSE_NS);
    rst_n = 1'b0;
    flush_front_end();
    bench_state_after_reset();
    #(pulse_ns);
    rst_n = 1'b1;
    fork
      arm_outputs();
    join_none
  endtask

  // report checks
  function automatic logic [15:0] expected_word(input int entry, input int index);
    return expect_mem[entry * ENTRY_WORDS + index];
  endfunction

  function automatic bit never_read(input int entry);
    return entry < 16 && params_mem[6][entry];
  endfunction

  function automatic bit learn_unchecked(input int entry);
    return entry < 16 && params_mem[7][entry];
  endfunction

  function automatic bit word_matches(input int entry, input int index);
    logic [15:0] mask;
    mask = index == 1 && learn_unchecked(entry) ? 16'hBFFF : 16'hFFFF;
    return (report[index] & mask) === (expected_word(entry, index) & mask);
  endfunction

  function automatic bit entry_matches(input int entry);
    for (int i = 0; i < REPORT_WORDS; i++)
      if (report_have[i] && !word_matches(entry, i))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void report_differences(input int entry);
    int shown;
    shown = 0;
    fail($sformatf("report mismatch against record %0d (REPORT_FRAME read %0d, expected %0d)", entry, report[0],
                   expected_word(entry, 0)));
    for (int i = 0; i < REPORT_WORDS; i++)
      if (report_have[i] && !word_matches(entry, i) && shown < 8) begin
        $display("  register 0x%02h read 0x%04h expected 0x%04h", REG_REPORT_FRAME + i, report[i],
                 expected_word(entry, i));
        shown++;
      end
  endfunction

  // FRAME_COUNT counts swaps, REPORT_FRAME counts reports started, both since the last reset
  function automatic int swaps_through(input int entry);
    int start;
    int lost;
    start = entry;
    while (start > 0 && expected_word(start, 0) != 0)
      start--;
    lost = 0;
    for (int e = start; e <= entry; e++)
      if (never_read(e))
        lost++;
    return expected_word(entry, 0) + 1 - lost;
  endfunction

  function automatic void clear_report();
    for (int i = 0; i < REPORT_WORDS; i++) begin
      report[i] = 16'h0000;
      report_have[i] = 1'b0;
    end
  endfunction

  task automatic x_read_report(input int first, input int count);
    x_read(REG_REPORT_FRAME + first, count);
    for (int i = 0; i < count; i++) begin
      report[first + i] = spi_read_words[i];
      report_have[first + i] = 1'b1;
    end
  endtask

  function automatic int find_entry();
    int entry;
    entry = -1;
    if (delivery == 0) begin
      entry = expect_pointer;
      while (entry < expected_reports && never_read(entry))
        entry++;
    end else begin
      for (int e = expect_pointer; e < expected_reports; e++)
        if (entry < 0 && expected_word(e, 0) == report[0])
          entry = e;
    end
    return entry;
  endfunction

  // have_count: frame_count and frame_sum were read just before the report
  function automatic void check_report(input bit have_count, input int frame_count, input logic [31:0] frame_sum,
                                       input longint event_time, input bit event_held);
    int entry;
    int sum_entry;
    int freq;
    bit whole;
    entry = find_entry();
    if (entry < 0 || entry >= expected_reports) begin
      fail($sformatf("report with REPORT_FRAME %0d does not belong to the expected records %0d to %0d", report[0],
                     expect_pointer, expected_reports - 1));
      return;
    end
    if (!entry_matches(entry))
      report_differences(entry);
    if (never_read(entry))
      fail($sformatf("record %0d was read, but it must have been superseded", entry));
    if (entry > expect_pointer) begin
      lost_reports += entry - expect_pointer;
      note($sformatf("record(s) %0d to %0d passed over", expect_pointer, entry - 1));
    end

    if (have_count) begin
      sum_entry = -1;
      for (int e = entry; e < expected_reports; e++)
        if (sum_entry < 0 && frame_sum == {expected_word(e, 43), expected_word(e, 42)})
          sum_entry = e;
      if (sum_entry < 0)
        fail($sformatf("FRAME_SUM 0x%08h with record %0d, expected 0x%08h", frame_sum, entry,
                       {expected_word(entry, 43), expected_word(entry, 42)}));
      else if (sum_entry > entry)
        note($sformatf("FRAME_SUM already shows the capture of record %0d", sum_entry));
      if (delivery == 0 && frame_count != swaps_through(entry) && frame_count != swaps_through(entry) + 1)
        fail($sformatf("FRAME_COUNT %0d with record %0d, expected %0d", frame_count, entry, swaps_through(entry)));
      if (delivery != 0 && !reset_since_check && frame_count <= last_frame_count)
        fail($sformatf("FRAME_COUNT %0d did not advance from %0d", frame_count, last_frame_count));
      last_frame_count = frame_count;
    end

    for (int e = expect_pointer; e < entry; e++)
      if (done_freq.size() > 0)
        void'(done_freq.pop_front());
    if (done_freq.size() == 0) begin
      fail($sformatf("record %0d published while the front end had sent no complete drive capture", entry));
    end else begin
      freq = done_freq.pop_front();
      if (freq != expected_word(entry, 44))
        fail($sformatf("capture of record %0d ran at fe_freq %0d, expected %0d", entry, freq,
                       expected_word(entry, 44)));
    end

    whole = 1'b1;
    for (int i = 0; i < REPORT_WORDS; i++)
      whole &= report_have[i];
    if (whole)
      full_reads++;
    if (events < MAX_REPORTS) begin
      event_cycle[events] = event_time;
      event_frame[events] = report[0];
      event_clean[events] = !reset_since_check && !event_held;
      event_learn[events] = report[1][14];
      events++;
    end

    // workload runs inject no fault, so record k is drive capture k. The window's first capture must be a normal
    // capture, that is one that started once the learned baseline was valid.
    if (window_first != NOT_SET && entry == window_first) begin
      window_record_read = 1'b1;
      if (report[1][14] || learn_unchecked(entry))
        fail($sformatf("drive capture %0d, the first of the power window, %s", entry,
                       report[1][14] ? "is a learn capture: it started before BASELINE_VALID was set"
                                     : "has its LEARN bit left uncompared"));
    end
    $display("record %0d read at cycle %0d: REPORT_FRAME %0d, REPORT_INFO 0x%04h", entry, cycle, report[0], report[1]);
    checked_reports++;
    expect_pointer = entry + 1;
    reset_since_check = 1'b0;
  endfunction

  // words of the report read at this publication: a workload run reads the first and the last record in part
  // where the whole report cannot be read before the run ends, and full load reads alternate halves to keep
  // up with the link
  function automatic int report_words_now();
    if (expect_pointer < 16 && params_mem[SHORT_WORD][expect_pointer])
      return 2;
    if (expect_pointer == 0 && first_record_words != 0)
      return first_record_words;
    if (expect_pointer == expected_reports - 1 && last_record_words != 0)
      return last_record_words;
    if (split_reads && expect_pointer < expected_reports - 1)
      return back_half ? -20 : 22;
    return REPORT_WORDS;
  endfunction

  task automatic x_check_frame_done(input longint event_time, input bit event_held);
    int frame_count;
    logic [31:0] frame_sum;
    longint rise_before;
    bit have_count;
    int words;
    longint last_burst;
    clear_report();
    words = report_words_now();
    have_count = 1'b1;
    rise_before = irq_rise_cycle;
    x_read(REG_FRAME_COUNT, 3);
    frame_count = spi_read_words[0];
    frame_sum = {spi_read_words[2], spi_read_words[1]};
    if (words < 0) begin
      x_read_report(REPORT_WORDS + words, -words);
      last_burst = cycle;
      x_read_report(0, 2);
    end else begin
      last_burst = cycle;
      x_read_report(0, words);
    end
    if (split_reads && words != REPORT_WORDS)
      back_half = !back_half;

    // a swap can only happen while spi_csn is high, so one that raised irq later than a few cycles after the
    // last report burst began came after the reads
    if (irq_rise_cycle != rise_before && irq_rise_cycle <= last_burst + 8)
      x_read(REG_FRAME_COUNT, 1);
    if (irq_rise_cycle != rise_before && irq_rise_cycle <= last_burst + 8 && spi_read_words[0] != frame_count) begin
      note("a report was published during the reads, only REPORT_FRAME and REPORT_INFO compared");
      have_count = 1'b0;
      for (int i = 2; i < REPORT_WORDS; i++)
        report_have[i] = 1'b0;
    end
    check_report(have_count, frame_count, frame_sum, event_time, event_held);
  endtask

  task automatic x_check_link_error();
    logic [15:0] link_status;
    int expected_type;
    logic [2:0] expected_cause;
    if (link_error_expected.size() == 0 && link_timeouts_allowed)
      return;
    x_read(REG_LINK_STATUS, 1);
    link_status = spi_read_words[0];
    if (link_error_expected.size() == 0) begin
      fail($sformatf("link error without an injected fault: LINK_STATUS 0x%04h", link_status));
    end else begin
      expected_type = link_error_expected.pop_front();
      expected_cause = expected_type == 3 ? 3'b100 : 3'b001;
      // a strobe left unanswered adds its timeout to the causes while this error waits for the SPI
      if (link_timeouts_allowed && link_status[2:0] == (expected_cause | 3'b100))
        expected_cause = link_status[2:0];
      // the overflow travels with the next value written, here the first of a symbol that arrives early
      if (expected_type == 6 && link_status[2:1] != 2'b01)
        fail($sformatf("link error cause 0x%0h after the link FIFO overflowed, OVERFLOW without TIMEOUT expected",
                       link_status[2:0]));
      else if (expected_type != 6 && link_status[2:0] != expected_cause)
        fail($sformatf("link error cause 0x%0h after fault type %0d, expected 0x%0h", link_status[2:0],
                       expected_type, expected_cause));
    end
    if (link_status[15:8] <= link_error_count && link_error_count < 255)
      fail($sformatf("LINK_STATUS error count %0d did not advance from %0d", link_status[15:8], link_error_count));
    else if (!link_timeouts_allowed && link_status[15:8] != link_error_count + 1)
      fail($sformatf("LINK_STATUS error count %0d, expected %0d", link_status[15:8], link_error_count + 1));
    link_error_count = link_status[15:8];
    x_write(REG_LINK_STATUS, {8'hFF, 5'b00000, link_status[2:0]});
    x_read(REG_LINK_STATUS, 1);
    if (!link_timeouts_allowed && (spi_read_words[0][2:0] != 3'b000 || spi_read_words[0][15:8] != link_error_count))
      fail($sformatf("LINK_STATUS 0x%04h after writing 1 to the causes, count %0d expected kept", spi_read_words[0],
                     link_error_count));
    link_error_count = spi_read_words[0][15:8];
  endtask

  task automatic x_service_irq();
    logic [15:0] status;
    longint event_time;
    bit event_held;
    event_time = irq_rise_cycle;
    event_held = irq_rise_held;
    x_read(REG_IRQ_STATUS, 1);
    status = spi_read_words[0];
    if (verbose)
      note($sformatf("IRQ_STATUS 0x%04h, irq rose at cycle %0d", status, event_time));
    if ((status & shadow[REG_IRQ_ENABLE]) == 16'h0000)
      fail($sformatf("irq high with IRQ_STATUS 0x%04h and IRQ_ENABLE 0x%04h", status, shadow[REG_IRQ_ENABLE]));
    if (status[15:5] != 0)
      fail($sformatf("IRQ_STATUS 0x%04h has bits beyond the five defined", status));
    if (status == 16'h0000)
      return;
    x_write(REG_IRQ_STATUS, status);
    if ((status[2] || status[3]) && !bist_irqs_allowed)
      fail($sformatf("unexpected BIST interrupt: IRQ_STATUS 0x%04h", status));
    if (status[1])
      x_check_link_error();
    if (status[0] && expect_pointer == stop_record)
      x_write(REG_CTRL, 16'h0000);
    if (status[0])
      x_check_frame_done(event_time, event_held);
    if (status[4])
      hop_events++;
    if (status[2])
      bist_done_events++;
    if (status[3])
      bist_refused_events++;
  endtask

  // the short delay lets the irq edge monitor run first
  task automatic wait_for_irq();
    while (!(irq === 1'b1 && !inject_guard))
      @(irq or inject_guard);
    #0.01;
  endtask

  // a task that held the SPI may have served and cleared the interrupt already
  task automatic service_until(input int target);
    while (expect_pointer < target) begin
      wait_for_irq();
      wait (!action_hold);
      spi_acquire();
      if (irq === 1'b1)
        x_service_irq();
      spi_release();
    end
  endtask

  // energies of the last complete sweep, from params.hex unless the bench made a sweep of its own
  logic [15:0] energy_expected [0:7];
  int final_drive_freq = -1;

  task automatic check_energies();
    bit compared;
    compared = 1'b0;
    for (int f = 0; f < 8; f++)
      compared |= energy_expected[f] != 16'hFFFF;
    if (!compared)
      return;
    reg_read(REG_ENERGY0, 8);
    for (int f = 0; f < 8; f++)
      if (energy_expected[f] != 16'hFFFF && spi_read_words[f] !== energy_expected[f])
        fail($sformatf("ENERGY%0d read 0x%04h after the last sweep, expected 0x%04h", f, spi_read_words[f],
                       energy_expected[f]));
  endtask

  task automatic end_checks();
    int changes;
    if (check_capture_freq) begin
      changes = 0;
      for (int k = 1; k < drive_captures; k++)
        if (params_mem[16 + k] != params_mem[15 + k])
          changes++;
      if (hop_events < changes || hop_events > changes + 1)
        fail($sformatf("%0d HOP interrupts seen, the drive frequency changed %0d times between captures", hop_events,
                       changes));
      if (final_drive_freq < 0)
        final_drive_freq = params_mem[15 + drive_captures];
      reg_read(REG_DRIVE_FREQ, 1);
      if (hop_events == changes && spi_read_words[0] != final_drive_freq)
        fail($sformatf("DRIVE_FREQ %0d at the end, the last drive capture ran at %0d", spi_read_words[0],
                       final_drive_freq));
    end
    if (link_error_expected.size() != 0)
      fail($sformatf("%0d injected link fault(s) raised no LINK_ERROR", link_error_expected.size()));
    if (expect_pointer < expected_reports)
      fail($sformatf("run ended with records %0d to %0d not passed", expect_pointer, expected_reports - 1));
    $display("records: %0d read (%0d whole), %0d passed over, %0d expected; %0d drive captures and %0d sweeps requested",
             checked_reports, full_reads, lost_reports, expected_reports, drive_next, sweep_next);
  endtask

  // injected resets
  bit stream_from_soft_reset = 1'b0;

  longint soft_reset_cycle = 0;

  function automatic void soft_reset_written();
    soft_reset_cycle = cycle;
    outputs_armed = 1'b0;
    if (stream_from_soft_reset)
      spurious_stream = 1'b1;
    flush_front_end();
    fe_ignore = 1'b1;
    done_freq.delete();
    link_error_count = 0;
    last_frame_count = 0;
    reset_since_check = 1'b1;
  endfunction

  task automatic x_soft_reset(input real gap_ns);
    spi_soft_reset = 1'b1;
    spi_hold_ns = 300.0;
    spi_gap_ns = gap_ns;
    x_write(REG_CTRL, (shadow[REG_CTRL] & 16'h0003) | CTRL_SOFT_RESET);
    spi_soft_reset = 1'b0;
    spi_hold_ns = 0.0;
    spi_gap_ns = SPI_GAP_NS;
    fe_ignore = 1'b0;
    fork
      arm_outputs();
    join_none
  endtask

  task automatic inject_soft_reset();
    forever begin
      @(soft_reset_event);
      spi_acquire();
      note("soft reset written");
      x_soft_reset(SPI_HALF_NS);
      x_expect(REG_ID, 16'h4B54, "first access after the soft reset");
      x_expect(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT after the soft reset");
      x_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after the soft reset");
      inject_guard = 1'b0;
      spi_release();
    end
  endtask

  task automatic inject_reset_pulse();
    forever begin
      @(reset_pulse_event);
      spi_acquire();
      note("rst_n pulse");
      apply_reset();
      x_expect(REG_ID, 16'h4B54, "first access after rst_n");
      x_expect(REG_STATUS, reset_value(REG_STATUS), "STATUS after rst_n");
      x_configure();
      x_start_captures();
      inject_guard = 1'b0;
      spi_release();
    end
  endtask

  task automatic check_after_clock_stop();
    forever begin
      @(fe_clock_resumed);
      fe_ignore = 1'b0;
      spi_acquire();
      note("fe_clk running again");
      x_expect(REG_ID, 16'h4B54, "first access after fe_clk restarts");
      spi_release();
    end
  endtask

  // Resets placed against a capture. The soft reset of code 8 lands with the first two answers owed, after the
  // symbol 1 strobe and before the link timeout. Codes 11, 14 and 15 are soft resets and code 13 a short rst_n, a
  // set number of cycles after the capture's last value: in the last cycles of its decode, in the post-processing
  // of half 0 and of half 1, and in its decode. The delays of codes 11 and 13 land while the decoder still holds a
  // channel's last raw read, which checks the pipeline history across the reset.
  localparam int DECODE_END_DELAY = 4101;
  localparam int HALF0_DELAY = 3204;
  localparam int HALF1_DELAY = 6500;
  localparam int RESET_DELAY = 1353;

  task automatic x_soft_reset_checks(input int capture);
    logic [15:0] valid;
    x_expect(REG_ID, 16'h4B54, "first access after the soft reset");
    x_expect(REG_FRAME_COUNT, 16'h0000, "FRAME_COUNT after the soft reset");
    x_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after the soft reset");
    valid = params_mem[16 + drive_captures + capture];
    x_read(REG_STATUS, 1);
    if (valid != NOT_SET && spi_read_words[0][0] !== valid[0])
      fail($sformatf("STATUS 0x%04h after the soft reset in drive capture %0d, BASELINE_VALID %0d expected",
                     spi_read_words[0], capture, valid[0]));
  endtask

  task automatic placed_resets();
    int inject;
    int delay;
    longint target;
    real start_ns;
    for (int k = 0; k < drive_captures; k++) begin
      inject = capture_inject(k);
      if (inject == 8) begin
        wait (expect_pointer >= params_mem[16 + k] && drive_next >= k && capture_end_cycle[(k - 1) % 256] != 0);
        action_hold = 1'b1;
        spi_acquire();
        if (drive_next != k)
          fail($sformatf("drive capture %0d started before its soft reset write", k));
        spi_pause_strobe = k;
        spi_pause_position = 23;
        x_soft_reset(SPI_HALF_NS);
        spi_pause_strobe = -1;
        spi_pause_position = -1;
        note($sformatf("soft reset written %0d cycles after the symbol 0 strobe of drive capture %0d",
                       soft_reset_cycle - capture_start_cycle[k % 256], k));
        if (irq_rise_cycle > capture_start_cycle[k % 256])
          fail($sformatf("irq rose in drive capture %0d before its soft reset", k));
        x_soft_reset_checks(k);
        spi_release();
        action_hold = 1'b0;
      end else if (inject == 13) begin
        wait (drive_next > k && capture_end_cycle[k % 256] != 0);
        action_hold = 1'b1;
        target = capture_end_cycle[k % 256] + RESET_DELAY;
        spi_acquire();
        if (cycle >= target)
          fail($sformatf("rst_n %0d cycles after the last value of drive capture %0d cannot be placed", RESET_DELAY, k));
        while (cycle < target)
          @(posedge clk);
        #(period_ns / 4.0);
        note($sformatf("rst_n low for %0d cycles, %0d cycles after the last value of drive capture %0d",
                       SHORT_RESET_CYCLES, RESET_DELAY, k));
        apply_reset(SHORT_RESET_CYCLES * period_ns);
        x_expect(REG_ID, 16'h4B54, "first access after rst_n");
        x_expect(REG_STATUS, reset_value(REG_STATUS), "STATUS after rst_n");
        x_configure();
        x_start_captures();
        spi_release();
        action_hold = 1'b0;
      end else if (inject == 11 || inject == 14 || inject == 15) begin
        delay = inject == 11 ? DECODE_END_DELAY : inject == 14 ? HALF0_DELAY : HALF1_DELAY;
        wait (drive_next > k && capture_end_cycle[k % 256] != 0);
        action_hold = 1'b1;
        target = capture_end_cycle[k % 256] + delay;
        spi_acquire();
        start_ns = $realtime + real'(target - cycle) * period_ns -
                   (SPI_MOSI_NS + 23 * 2.0 * SPI_HALF_NS + SPI_HALF_NS - SPI_MOSI_NS);
        if (start_ns < $realtime)
          fail($sformatf("soft reset %0d cycles after the last value of drive capture %0d cannot be placed", delay, k));
        else
          #(start_ns - $realtime);
        x_soft_reset(SPI_HALF_NS);
        note($sformatf("soft reset written %0d cycles after the last value of drive capture %0d", delay, k));
        x_soft_reset_checks(k);
        spi_release();
        action_hold = 1'b0;
      end
    end
  endtask

  task automatic test_link_recovery();
    fork
      placed_resets();
    join_none
    run_stream();
  endtask

  // workload runs
  // Only pairs of consecutive normal captures count. A learn report comes about 3,500 cycles sooner after its raw
  // bank than a normal one, since a learn has no row pass, so a pair whose earlier capture learns holds that
  // latency step and not the rate.
  task automatic report_capture_cycles();
    longint largest;
    longint interval;
    longint strobe_largest;
    int intervals;
    largest = 0;
    intervals = 0;
    for (int i = 1; i < events; i++) begin
      if (event_frame[i - 1] < interval_record || event_frame[i] != event_frame[i - 1] + 1)
        continue;
      interval = event_cycle[i] - event_cycle[i - 1];
      if (!event_clean[i] || !event_clean[i - 1]) begin
        $display("FRAME_DONE interval records %0d to %0d: %0d cycles, not counted (an event waited for spi_csn)",
                 event_frame[i - 1], event_frame[i], interval);
      end else if (event_learn[i - 1] || event_learn[i]) begin
        $display("FRAME_DONE interval records %0d to %0d: %0d cycles, not counted (%s)", event_frame[i - 1],
                 event_frame[i], interval, event_learn[i - 1] ? "after a learn capture" : "to a learn capture");
      end else begin
        $display("FRAME_DONE interval records %0d to %0d: %0d cycles", event_frame[i - 1], event_frame[i], interval);
        if (interval > largest)
          largest = interval;
        intervals++;
      end
    end
    strobe_largest = 0;
    for (int k = interval_record + 1; k < drive_next && k < drive_captures; k++)
      if (capture_start_cycle[k] - capture_start_cycle[k - 1] > strobe_largest)
        strobe_largest = capture_start_cycle[k] - capture_start_cycle[k - 1];
    $display("drive capture starts from capture %0d: largest interval %0d cycles", interval_record, strobe_largest);
    $display("FRAME_DONE intervals of consecutive normal captures measured: %0d", intervals);
    if (intervals < 4)
      fail($sformatf("%0d intervals between FRAME_DONE events of consecutive normal captures measured, at least 4 needed",
                     intervals));
    else
      $display("FIGURE capture_cycles %0d", largest);
  endtask

  // the window runs from the symbol 0 strobe of one drive capture to that of a later one
  task automatic report_window();
    real start_ns;
    real end_ns;
    longint cycles;
    wait (drive_next > window_last);
    start_ns = capture_start_ns[window_first % 256];
    end_ns = capture_start_ns[window_last % 256];
    cycles = capture_start_cycle[window_last % 256] - capture_start_cycle[window_first % 256];
    $display("power window: drive captures %0d to %0d, %0d cycles", window_first, window_last - 1, cycles);
    if (!window_record_read)
      fail($sformatf("the record of drive capture %0d, the first of the power window, was not read", window_first));
    if (window_cycles != 0 && cycles != window_cycles)
      fail($sformatf("drive captures %0d and %0d started %0d cycles apart, CAPTURE_PERIOD gives %0d", window_first,
                     window_last, cycles, window_cycles));
    $display("FIGURE window_start_ns %0d", longint'(start_ns));
    $display("FIGURE window_end_ns %0d", longint'(end_ns));
  endtask

  task automatic run_stream();
    spi_acquire();
    x_expect(REG_ID, 16'h4B54, "ID");
    x_configure();
    x_start_captures();
    spi_release();
    service_until(expected_reports);
  endtask

  function automatic logic [15:0] configured_value(input int address);
    for (int i = 0; i < 255 && config_mem[2 * i] !== 16'h00FF; i++)
      if (config_mem[2 * i] == address)
        return config_mem[2 * i + 1];
    fail($sformatf("config.hex of %s does not set register 0x%02h", test_name, address));
    return reset_value(address);
  endfunction

  // the learn capture starts as soon as possible, the ID is read after it has started
  task automatic test_workload();
    spi_acquire();

    // idle writes LINK_TIMEOUT alone and then CTRL ahead of the other settings. The link recovery after rst_n
    // would otherwise last the reset value of LINK_TIMEOUT, and the power window can only start once the learn
    // capture's baseline is valid.
    if (test_name == "idle") begin
      x_write(REG_LINK_TIMEOUT, configured_value(REG_LINK_TIMEOUT));
      x_start_captures();
      x_configure();
    end else begin
      x_configure();
      x_start_captures();
    end
    x_expect(REG_ID, 16'h4B54, "ID");
    spi_release();
    service_until(expected_reports);
    report_window();
    if (interval_record != NOT_SET)
      report_capture_cycles();
  endtask

  // functional runs
  function automatic logic [15:0] quiet_value(input int address);
    if (config_mask(address) != 16'h0000)
      return shadow[address];
    return reset_value(address);
  endfunction

  task automatic x_expect_block(input logic [6:0] address, input int count, input string what);
    x_read(address, count);
    for (int i = 0; i < count; i++)
      if (spi_read_words[i] !== quiet_value((address + i) % 128))
        fail($sformatf("%s: register 0x%02h read 0x%04h, expected 0x%04h", what, (address + i) % 128,
                       spi_read_words[i], quiet_value((address + i) % 128)));
  endtask

  task automatic x_fill_words(input int count, input logic [15:0] value);
    for (int i = 0; i < count; i++)
      spi_write_words[i] = value;
  endtask

  task automatic wait_for_bist_interrupts(input int refused, input int done);
    while (bist_refused_events < refused || bist_done_events < done)
      wait_cycles(64);
  endtask

  task automatic x_wait_status_clear(input logic [15:0] mask, input string what);
    int polls;
    polls = 0;
    x_read(REG_STATUS, 1);
    while ((spi_read_words[0] & mask) != 16'h0000 && polls < 2000) begin
      polls++;
      x_read(REG_STATUS, 1);
    end
    if ((spi_read_words[0] & mask) != 16'h0000)
      fail($sformatf("%s: STATUS 0x%04h did not clear", what, spi_read_words[0]));
  endtask

  // read-only and undefined addresses keep their contents when written
  task automatic x_check_ignored_writes(input logic [6:0] address, input int count, input string what);
    logic [15:0] previous [0:63];
    x_read(address, count);
    for (int i = 0; i < count; i++)
      previous[i] = spi_read_words[i];
    x_fill_words(count, 16'hFFFF);
    x_write_burst(address, count);
    x_read(address, count);
    for (int i = 0; i < count; i++)
      if (spi_read_words[i] !== previous[i])
        fail($sformatf("%s: register 0x%02h read 0x%04h after a write, 0x%04h before", what, (address + i) % 128,
                       spi_read_words[i], previous[i]));
  endtask

  task automatic test_registers();
    logic [15:0] status;
    logic [15:0] kept;
    logic [15:0] saved [0:10];
    longint rise_before;
    int triples;
    spi_acquire();

    // one write, then a read of address 0
    x_write(REG_HOP_HYSTERESIS, 16'h1234);
    x_expect(REG_ID, 16'h4B54, "read of address 0 after a single write");
    x_expect(REG_HOP_HYSTERESIS, 16'h1234, "single write");
    x_write(REG_HOP_HYSTERESIS, 16'h0000);
    x_expect_block(REG_IRQ_ENABLE, 11, "after single writes");

    // the learn report completes while a transaction is open, and is published when spi_csn rises
    x_configure();
    x_start_captures();
    spi_release();
    while (capture_end_cycle[0] == 0)
      wait_cycles(16);
    spi_acquire();
    rise_before = irq_rise_cycle;
    spi_pause_position = 7;
    spi_pause_capture = 0;
    spi_pause_cycles = 12000;
    spi_gap_ns = 0.0;
    x_read(REG_STATUS, 1);
    spi_pause_position = -1;
    spi_gap_ns = SPI_GAP_NS;
    if ((spi_read_words[0] & STATUS_REPORT_PENDING) == 16'h0000)
      fail($sformatf("STATUS 0x%04h in a transaction held past the learn report, REPORT_PENDING expected",
                     spi_read_words[0]));
    if (irq_rise_cycle != rise_before)
      fail($sformatf("irq rose at cycle %0d while spi_csn was low", irq_rise_cycle));
    wait_cycles(24);
    if (irq !== 1'b1 || irq_rise_cycle - csn_rise_cycle < 0 || irq_rise_cycle - csn_rise_cycle > 24)
      fail("no FRAME_DONE within 24 cycles of spi_csn rising after the held transaction");

    // interrupt status written with 0 and with 1
    wait_for_irq();
    x_read(REG_IRQ_STATUS, 1);
    status = spi_read_words[0];
    if (status != IRQ_FRAME_DONE)
      fail($sformatf("IRQ_STATUS 0x%04h at the first interrupt, FRAME_DONE alone expected", status));
    x_write(REG_IRQ_STATUS, 16'h0000);
    x_expect(REG_IRQ_STATUS, status, "IRQ_STATUS after writing 0");
    x_write(REG_IRQ_STATUS, ~status);
    x_expect(REG_IRQ_STATUS, status, "IRQ_STATUS after writing 1 to its clear bits");
    if (irq !== 1'b1)
      fail("irq low while IRQ_STATUS.FRAME_DONE is set and enabled");
    x_service_irq();
    x_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after writing 1 to FRAME_DONE");
    if (irq !== 1'b0)
      fail("irq high after IRQ_STATUS was cleared");
    x_read(REG_STATUS, 1);
    if (!spi_read_words[0][0])
      fail($sformatf("STATUS 0x%04h after the learn report, BASELINE_VALID expected", spi_read_words[0]));

    // refused BIST start while captures are enabled
    bist_irqs_allowed = 1'b1;
    x_write(REG_CTRL, ctrl_start | CTRL_BIST_START);
    wait_cycles(100);
    x_expect(REG_IRQ_STATUS, IRQ_BIST_REFUSED, "IRQ_STATUS after a refused BIST start");
    x_read(REG_STATUS, 1);
    if ((spi_read_words[0] & (STATUS_BIST_BUSY | STATUS_BIST_DONE)) != 16'h0000)
      fail($sformatf("STATUS 0x%04h after a refused BIST start", spi_read_words[0]));
    x_expect(REG_CTRL, ctrl_start & 16'h0003, "CTRL after a refused BIST start");
    x_write(REG_IRQ_STATUS, IRQ_BIST_REFUSED);
    x_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after clearing BIST_REFUSED");

    // captures stopped, read-write registers
    x_write(REG_CTRL, 16'h0000);
    x_wait_status_clear(STATUS_CAPTURING, "captures stopped");
    for (int i = 0; i < 11; i++)
      saved[i] = shadow[REG_IRQ_ENABLE + i];
    for (int pattern = 0; pattern < 3; pattern++) begin
      x_fill_words(11, pattern == 0 ? 16'hFFFF : pattern == 1 ? 16'h0000 : 16'hA5A5);
      x_write_burst(REG_IRQ_ENABLE, 11);
      x_expect_block(REG_IRQ_ENABLE, 11, "read-write registers after a burst write");
    end
    for (int i = 0; i < 11; i++)
      spi_write_words[i] = saved[i];
    x_write_burst(REG_IRQ_ENABLE, 11);
    x_write(REG_CTRL, CTRL_LISTEN_EN);
    x_expect(REG_CTRL, CTRL_LISTEN_EN, "CTRL.LISTEN_EN written");
    x_write(REG_CTRL, 16'h0000);
    x_expect(REG_CTRL, 16'h0000, "CTRL cleared");

    // read-only and undefined addresses
    x_check_ignored_writes(REG_ID, 1, "read-only register");
    x_check_ignored_writes(REG_STATUS, 1, "read-only register");
    x_check_ignored_writes(REG_FRAME_COUNT, 16, "read-only or undefined register");
    x_check_ignored_writes(7'h3E, 6, "report or undefined register");
    x_check_ignored_writes(7'h68, 4, "report or undefined register");

    // burst write across the wrap
    x_fill_words(4, 16'hFFFF);
    spi_write_words[3] = CTRL_LISTEN_EN;
    x_write_burst(7'h7E, 4);
    x_read(7'h7E, 4);
    if (spi_read_words[0] != 16'h0000 || spi_read_words[1] != 16'h0000 || spi_read_words[2] != 16'h4B54 ||
        spi_read_words[3] != CTRL_LISTEN_EN)
      fail($sformatf("burst across 0x7F read 0x%04h 0x%04h 0x%04h 0x%04h after writing CTRL at the wrap",
                     spi_read_words[0], spi_read_words[1], spi_read_words[2], spi_read_words[3]));
    x_write(REG_CTRL, 16'h0000);

    // partial words are dropped
    kept = shadow[REG_CAPTURE_PERIOD];
    spi_write_words[0] = 16'h1111;
    spi_transaction(1'b0, REG_CAPTURE_PERIOD, 1, 8 + 15);
    x_expect(REG_CAPTURE_PERIOD, kept, "write cut after 15 bits");
    spi_write_words[0] = 16'h0003;
    spi_write_words[1] = 16'h0777;
    kept = shadow[REG_HOP_HYSTERESIS];
    spi_transaction(1'b0, REG_HOP_PERIOD, 2, 8 + 16 + 8);
    x_expect(REG_HOP_PERIOD, 16'h0003, "first word of a cut burst");
    x_expect(REG_HOP_HYSTERESIS, kept, "second word of a burst cut after 8 bits");
    spi_transaction(1'b1, REG_ID, 1, 12);
    x_expect(REG_ID, 16'h4B54, "read after a read cut in the dummy byte");
    spi_transaction(1'b1, REG_ID, 2, 16 + 20);
    x_expect(REG_ID, 16'h4B54, "read after a read cut in its second word");

    // field writes of the case
    triples = params_mem[16];
    for (int i = 0; i < triples && i < 32; i++) begin
      x_write(params_mem[17 + 3 * i][6:0], params_mem[18 + 3 * i]);
      x_expect(params_mem[17 + 3 * i][6:0], params_mem[19 + 3 * i], "field write of the case");
    end

    // soft reset, then a write and a read at stepped delays after it. From the first soft reset on, the front end
    // sends unrequested symbols back to back, so that link values arrive in the cycles around every reset end.
    stream_from_soft_reset = 1'b1;
    for (int delay = 0; delay < 8; delay++) begin
      x_soft_reset(SPI_HALF_NS + delay * period_ns);
      x_write(REG_CAPTURE_PERIOD, 16'h1000 + delay);
      x_expect(REG_CAPTURE_PERIOD, 16'h1000 + delay, "write and read after a soft reset");
    end
    x_expect(REG_ID, 16'h4B54, "ID after soft resets");
    x_expect(REG_CTRL, 16'h0000, "CTRL after soft resets");
    x_read(REG_STATUS, 1);
    if ((spi_read_words[0] & ~STATUS_LINK_RECOVERY) !== STATUS_BASELINE_VALID)
      fail($sformatf("STATUS 0x%04h after soft resets, BASELINE_VALID kept and the rest clear expected",
                     spi_read_words[0]));
    x_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after soft resets");
    x_expect_block(REG_IRQ_ENABLE, 11, "configuration after soft resets");
    x_expect_block(REG_LINK_STATUS, 17, "datapath registers after soft resets");
    x_expect_block(REG_REPORT_FRAME, REPORT_WORDS, "report after soft resets");

    // a learn request clears the baseline
    x_write(REG_CTRL, CTRL_LEARN);
    x_expect(REG_CTRL, 16'h0000, "CTRL after a learn request");
    x_read(REG_STATUS, 1);
    if (spi_read_words[0][0])
      fail($sformatf("STATUS 0x%04h after a learn request, BASELINE_VALID expected clear", spi_read_words[0]));

    // rst_n, then every register from the first cycle after it, the burst wrapping past 0x7F
    apply_reset();
    x_expect_block(REG_ID, 130, "reset value");

    // the values that arrived around the resets were discarded, and the link recovers once they stop
    stream_from_soft_reset = 1'b0;
    spurious_stream = 1'b0;
    while (fe_sending)
      wait_cycles(8);
    note($sformatf("%0d unrequested symbols sent across the resets", spurious_sent));
    wait_cycles(effective_timeout() + 64);
    x_expect(REG_STATUS, 16'h0000, "STATUS once the link is quiet after rst_n");
    x_expect(REG_LINK_STATUS, 16'h0000, "LINK_STATUS after values arrived across the resets");
    x_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after values arrived across the resets");
    spi_release();
    test_mode_checks();
  endtask

  // test mode: spi_mosi changes after falling clk edges and spi_miso is sampled at rising ones, because the
  // spi_sck domain runs on clk
  logic [15:0] test_read_word;

  task automatic test_mode_transaction(input bit read, input logic [6:0] address, input logic [15:0] data);
    logic [7:0] command;
    int total;
    command = {read, address};
    total = read ? 32 : 24;
    test_read_word = 16'h0000;
    @(negedge clk);
    #1.0;
    spi_csn = 1'b0;
    for (int position = 0; position < total; position++) begin
      if (position < 8)
        spi_mosi = command[7 - position];
      else if (!read)
        spi_mosi = data[23 - position];
      else
        spi_mosi = 1'b0;
      @(posedge clk);
      if (read && position >= 16)
        test_read_word[31 - position] = spi_miso;
      @(negedge clk);
      #1.0;
    end
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    wait_cycles(8);
  endtask

  // rst_n rises just after a rising clk edge; with a fe_frame at the next falling edge, which the fe_clk domain
  // takes only if its reset synchronizer is bypassed, link recovery must last longer
  task automatic test_mode_recovery(input bit frame, output longint strobe_cycles);
    longint release_cycle;
    logic strobe_before;
    rst_n = 1'b0;
    fe_frame = frame;
    #(RESET_PULSE_NS);
    @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    release_cycle = cycle;
    @(negedge clk);
    #1.0;
    fe_frame = 1'b0;
    test_mode_transaction(1'b1, REG_ID, 16'h0000);
    if (test_read_word !== 16'h4B54)
      fail($sformatf("ID read 0x%04h in test mode, SPI clocked by clk", test_read_word));
    test_mode_transaction(1'b0, REG_CTRL, CTRL_CAPTURE_EN);
    strobe_cycles = -1;
    strobe_before = fe_sym_stb;
    for (int i = 0; i < 4 * 1024 && strobe_cycles < 0; i++) begin
      @(posedge clk);
      #0.1;
      if (fe_sym_stb !== strobe_before)
        strobe_cycles = cycle - release_cycle;
    end
    if (strobe_cycles < 0)
      fail($sformatf("no fe_sym_stb toggle in test mode %0d cycles after rst_n rose", 4 * 1024));
  endtask

  task automatic test_mode_checks();
    longint with_frame;
    longint without_frame;
    fe_pins_held = 1'b1;
    fe_data = 8'h00;
    rst_n = 1'b0;
    #(RESET_PULSE_NS);
    test_mode = 1'b1;
    test_mode_recovery(1'b1, with_frame);
    test_mode_recovery(1'b0, without_frame);
    note($sformatf("first strobe in test mode %0d cycles after rst_n rose with a fe_frame in the first cycle, %0d without",
                   with_frame, without_frame));
    if (with_frame <= without_frame)
      fail("a fe_frame in the first cycle after rst_n rose in test mode did not extend the link recovery");
    rst_n = 1'b0;
    #(RESET_PULSE_NS);
    test_mode = 1'b0;
    fe_pins_held = 1'b0;
    apply_reset();
    spi_acquire();
    x_expect(REG_ID, 16'h4B54, "ID after leaving test mode");
    x_expect(REG_STATUS, reset_value(REG_STATUS), "STATUS after leaving test mode");
    spi_release();
  endtask

  task automatic test_report_swap();
    longint rise_before;
    int held_record;
    held_record = params_mem[16];
    spi_acquire();
    x_expect(REG_ID, 16'h4B54, "ID");
    x_configure();
    x_start_captures();
    spi_release();
    service_until(held_record);

    // the burst held open across two publications returns the older report whole
    wait_for_irq();
    spi_acquire();
    x_read(REG_IRQ_STATUS, 1);
    if (spi_read_words[0] != IRQ_FRAME_DONE)
      fail($sformatf("IRQ_STATUS 0x%04h before the held burst, FRAME_DONE alone expected", spi_read_words[0]));
    x_write(REG_IRQ_STATUS, spi_read_words[0]);
    rise_before = irq_rise_cycle;
    clear_report();
    spi_pause_position = 16 + 16 * params_mem[17];
    spi_pause_capture = params_mem[18];
    spi_pause_cycles = params_mem[19];
    spi_gap_ns = 0.0;
    x_read_report(0, REPORT_WORDS);
    spi_pause_position = -1;
    spi_gap_ns = SPI_GAP_NS;
    if (find_entry() != held_record)
      fail($sformatf("held burst returned REPORT_FRAME %0d, record %0d expected", report[0], held_record));
    check_report(1'b0, 0, 0, irq_rise_cycle, 1'b1);
    wait_cycles(24);
    if (irq_rise_cycle != rise_before && link_timeouts_allowed)
      note($sformatf("irq rose at cycle %0d during the held burst, after a strobe the front end left unanswered",
                     irq_rise_cycle));
    else if (irq_rise_cycle != rise_before)
      fail($sformatf("irq rose at cycle %0d while the report burst was open", irq_rise_cycle));
    else if (irq !== 1'b1 || irq_rise_cycle - csn_rise_cycle < 0 || irq_rise_cycle - csn_rise_cycle > 24)
      fail("no FRAME_DONE within 24 cycles of spi_csn rising after the held burst");
    spi_release();
    service_until(expected_reports);
  endtask

  task automatic test_bist();
    longint rise_before;
    real sck_ns;
    real refuse_delay_ns;
    longint report_delay;
    int first;
    bist_irqs_allowed = 1'b1;
    stop_record = params_mem[18];
    spi_acquire();
    x_expect(REG_ID, 16'h4B54, "ID");
    x_configure();
    x_start_captures();
    spi_release();
    fork
      service_until(expected_reports);
    join_none

    // refused while captures are enabled, which also gives the delay from the write to the rise of irq
    wait (fe_sending && fe_kind == 0 && fe_index == params_mem[16] && fe_symbol == params_mem[17]);
    rise_before = irq_rise_cycle;
    reg_write(REG_CTRL, ctrl_start | CTRL_BIST_START);
    sck_ns = sck_rise_ns;
    wait_for_bist_interrupts(1, 0);
    if (irq_rise_cycle == rise_before)
      fail("no rise of irq for the refused BIST start");
    refuse_delay_ns = irq_rise_ns - sck_ns;
    reg_read(REG_STATUS, 1);
    if ((spi_read_words[0] & (STATUS_BIST_BUSY | STATUS_BIST_DONE)) != 16'h0000)
      fail($sformatf("STATUS 0x%04h after a BIST start refused with captures enabled", spi_read_words[0]));

    // accepted once captures are stopped and drained
    wait (expect_pointer > stop_record);
    spi_acquire();
    x_wait_status_clear(STATUS_CAPTURING, "captures stopped");
    x_read(REG_STATUS, 1);
    if (!spi_read_words[0][0])
      fail($sformatf("STATUS 0x%04h before BIST, BASELINE_VALID expected", spi_read_words[0]));
    x_write(REG_CTRL, CTRL_BIST_START);
    x_read(REG_STATUS, 1);
    if ((spi_read_words[0] & (STATUS_BIST_BUSY | STATUS_BASELINE_VALID)) != STATUS_BIST_BUSY)
      fail($sformatf("STATUS 0x%04h after an accepted BIST start, BIST_BUSY without BASELINE_VALID expected",
                     spi_read_words[0]));
    spi_release();
    wait_for_bist_interrupts(1, 1);
    if (bist_refused_events != 1)
      fail("the accepted BIST start raised BIST_REFUSED");
    spi_acquire();
    x_read(REG_STATUS, 1);
    if ((spi_read_words[0] & (STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_PASS | STATUS_BASELINE_VALID)) !=
        (STATUS_BIST_DONE | STATUS_BIST_PASS))
      fail($sformatf("STATUS 0x%04h after BIST, BIST_DONE and BIST_PASS expected", spi_read_words[0]));
    x_expect(REG_BIST_RESULT, 16'h0000, "BIST_RESULT");
    if (drive_next != stop_record + 1)
      fail($sformatf("%0d drive captures started before BIST, %0d expected", drive_next, stop_record + 1));

    // relearn, then touches. The learn report's delay after the last link value places the sweep below.
    first = drive_next;
    rise_before = irq_rise_cycle;
    x_start_captures();
    spi_release();
    wait (capture_end_cycle[first % 256] != 0 && irq_rise_cycle != rise_before);
    report_delay = irq_rise_cycle - capture_end_cycle[first % 256];
    note($sformatf("learn report %0d cycles after the last link value, BIST_REFUSED raises irq %0.1f ns after the write",
                   report_delay, refuse_delay_ns));
    wait (drive_next > first + 1);
    reg_write(REG_CTRL, 16'h0000);
    wait (expect_pointer >= first + 2);
    bist_sweep(first + 2, report_delay, refuse_delay_ns);
    wait (expect_pointer >= expected_reports);
  endtask

  // BIST_START around the completion of a learn capture, one learn capture for each offset from the learn report's
  // rise of irq. Every start before the report must be refused, and the one after it accepted. Only FRAME_DONE
  // raises irq here, so that the report's rise is seen after a refusal.
  task automatic bist_sweep(input int first, input longint report_delay, input real refuse_delay_ns);
    int attempts;
    int planned;
    int measured;
    int capture;
    real effect_ns;
    real sck_ns;
    real start_ns;
    longint target;
    bit refused;
    bit busy;
    string offsets;
    bit held;
    offsets = "";
    attempts = params_mem[20];
    if (params_mem[19] != first || attempts == 0)
      fail($sformatf("params.hex plans the BIST sweep from capture %0d with %0d attempts, the bench is at capture %0d",
                     params_mem[19], attempts, first));
    spi_acquire();
    x_write(REG_IRQ_ENABLE, IRQ_FRAME_DONE | IRQ_LINK_ERROR);
    x_write(REG_CAPTURE_PERIOD, 16'h0000);
    spi_release();
    for (int a = 0; a < attempts; a++) begin
      capture = first + a;
      planned = params_mem[21 + a];
      if (planned >= 32768)
        planned -= 65536;
      wait (expect_pointer >= capture && irq !== 1'b1);
      // LEARN goes ahead of CAPTURE_EN, because a capture that starts in the cycle of the LEARN write would count
      // as started before it and would not learn
      action_hold = 1'b1;
      spi_acquire();
      x_write(REG_CTRL, CTRL_LEARN);
      x_write(REG_CTRL, CTRL_CAPTURE_EN);
      spi_release();
      wait (drive_next > capture);
      spi_acquire();
      x_write(REG_CTRL, 16'h0000);
      spi_release();
      wait (capture_end_cycle[capture % 256] != 0);

      // the write's last rising spi_sck edge, placed so that a refusal would raise irq at the planned offset
      spi_acquire();
      target = capture_end_cycle[capture % 256] + report_delay + longint'(planned);
      sck_ns = $realtime + real'(target - cycle) * period_ns - refuse_delay_ns;
      start_ns = sck_ns - (SPI_MOSI_NS + 23 * 2.0 * SPI_HALF_NS + SPI_HALF_NS - SPI_MOSI_NS);
      if (verbose)
        note($sformatf("BIST start of capture %0d planned with its last rising spi_sck edge at %0.1f ns", capture,
                       sck_ns));
      if (start_ns < $realtime)
        fail($sformatf("BIST start %0d cycles from the learn report of capture %0d cannot be placed", planned,
                       capture));
      else
        #(start_ns - $realtime);
      x_write(REG_CTRL, CTRL_BIST_START);
      effect_ns = sck_rise_ns + refuse_delay_ns;
      while (irq_rise_cycle <= capture_end_cycle[capture % 256] && cycle < capture_end_cycle[capture % 256] + 8000)
        wait_cycles(1);
      if (irq_rise_cycle <= capture_end_cycle[capture % 256])
        fail($sformatf("no FRAME_DONE for the learn capture %0d", capture));
      // A report that completes while the write is open is published when spi_csn rises, so its rise of irq
      // then shows the chip select and the planned offset stands. Otherwise the offset is measured.
      held = irq_rise_cycle - csn_rise_cycle >= 0 && irq_rise_cycle - csn_rise_cycle <= 8;
      measured = held ? planned : int'((effect_ns - irq_rise_ns) / period_ns);
      x_read(REG_IRQ_STATUS, 1);
      refused = spi_read_words[0][3];
      x_read(REG_STATUS, 1);
      busy = spi_read_words[0][3];
      note($sformatf("BIST start %0d cycles from the learn report of capture %0d (%s): %s", measured, capture,
                     held ? "planned, report published at spi_csn" : $sformatf("planned %0d", planned),
                     refused ? "refused" : busy ? "accepted" : "neither refused nor accepted"));
      offsets = {offsets, $sformatf(" %0d", measured)};
      if (measured - planned > 1 || planned - measured > 1)
        fail($sformatf("BIST start placed %0d cycles from the learn report, %0d planned", measured, planned));
      if (refused == busy)
        fail($sformatf("BIST start %0d cycles from the learn report: BIST_REFUSED %0d, BIST_BUSY %0d", measured,
                       refused, busy));
      if (measured <= -2 && !refused)
        fail($sformatf("BIST start %0d cycles before the learn report of capture %0d accepted", -measured, capture));
      if (measured >= 3 && refused)
        fail($sformatf("BIST start %0d cycles after the learn report of capture %0d refused", measured, capture));
      if (refused)
        x_write(REG_IRQ_STATUS, IRQ_BIST_REFUSED);
      spi_release();
      action_hold = 1'b0;
      if (!refused && a != attempts - 1)
        fail("BIST start accepted before the last attempt of the sweep");
    end
    note($sformatf("BIST starts from the learn reports, in cycles:%s", offsets));

    // the accepted start clears the baseline
    wait (expect_pointer >= expected_reports);
    spi_acquire();
    x_wait_status_clear(STATUS_BIST_BUSY, "BIST after the sweep");
    x_read(REG_STATUS, 1);
    if ((spi_read_words[0] & (STATUS_BIST_DONE | STATUS_BIST_PASS | STATUS_BASELINE_VALID)) !=
        (STATUS_BIST_DONE | STATUS_BIST_PASS))
      fail($sformatf("STATUS 0x%04h after the BIST of the sweep, BIST_DONE and BIST_PASS expected", spi_read_words[0]));
    x_write(REG_IRQ_STATUS, 16'h000C);
    spi_release();
  endtask

  // the reports of the bench's own captures are not compared, so their FRAME_DONE is only cleared
  task automatic wait_for_event(output logic [15:0] status);
    status = 16'h0000;
    while (status == 16'h0000) begin
      wait_for_irq();
      spi_acquire();
      x_read(REG_IRQ_STATUS, 1);
      status = spi_read_words[0] & ~IRQ_FRAME_DONE;
      if (spi_read_words[0][0])
        x_write(REG_IRQ_STATUS, IRQ_FRAME_DONE);
      spi_release();
    end
  endtask

  // Two drive captures after the last record, each followed by a sweep because HOP_PERIOD 0 acts as 1. The
  // first sweep has frequencies 0 and 3 tied at the smallest energy and the drive frequency outside the
  // candidates, so it hops to 0. The second is left unanswered after its third symbol, and the link timeout
  // abandons it: it publishes no energies, makes no hop decision, and the next capture starts at symbol 0.
  task automatic test_bench_sweeps();
    logic [15:0] status;
    longint energy;
    int first;
    int frequencies;

    // captures stopped, unanswered captures recovered and their interrupts served
    spi_acquire();
    x_write(REG_CTRL, 16'h0000);
    x_wait_status_clear(STATUS_CAPTURING | STATUS_LINK_RECOVERY, "captures stopped after the last record");
    while (irq === 1'b1)
      x_service_irq();
    x_read(REG_LINK_STATUS, 1);
    x_write(REG_LINK_STATUS, 16'h0007);
    link_error_count = spi_read_words[0][15:8];
    if (link_error_expected.size() != 0)
      fail($sformatf("%0d injected link fault(s) raised no LINK_ERROR", link_error_expected.size()));
    link_timeouts_allowed = 1'b0;

    // energy 64 x a x a per frequency with two symbols of 32 values
    frequencies = shadow[REG_HOP_CONFIG][2:0] + 1;
    for (int f = 0; f < 8; f++) begin
      listen_amplitude[f] = f == 0 || f == frequencies - 1 ? 30000 : 30001 + f;
      energy = longint'(shadow[REG_HOP_CONFIG][6:4] + 1) * 32 * listen_amplitude[f] * listen_amplitude[f];
      energy_expected[f] = f >= frequencies ? 16'hFFFF : energy >> 24 > 16'hFFFF ? 16'hFFFF : energy >> 24;
    end
    first = drive_next;
    extra_first = first;
    extra_last = first + 1;
    amplitude_sweep = sweep_next;
    partial_sweep = sweep_next + 1;
    x_write(REG_DRIVE_FREQ, 16'h0006);
    x_write(REG_HOP_PERIOD, 16'h0000);
    x_write(REG_CTRL, CTRL_CAPTURE_EN | CTRL_LISTEN_EN);
    spi_release();

    // hop to the lower of the two tied frequencies
    wait_for_event(status);
    spi_acquire();
    if (sweep_next <= amplitude_sweep)
      fail("no listen sweep followed a drive capture with HOP_PERIOD 0");
    if (status != IRQ_HOP)
      fail($sformatf("IRQ_STATUS 0x%04h after a sweep with the drive frequency outside the candidates, HOP expected",
                     status));
    x_write(REG_IRQ_STATUS, status);
    x_expect(REG_DRIVE_FREQ, 16'h0000, "DRIVE_FREQ after frequencies 0 and 3 tied at the smallest energy");
    spi_release();
    check_energies();

    // the abandoned sweep
    wait_for_event(status);
    spi_acquire();
    if (sweep_next <= partial_sweep)
      fail("no listen sweep followed a drive capture with HOP_PERIOD 0");
    if (status != IRQ_LINK_ERROR)
      fail($sformatf("IRQ_STATUS 0x%04h after the sweep was left unanswered, LINK_ERROR alone expected", status));
    x_write(REG_IRQ_STATUS, status);
    if (status[1])
      x_check_link_error();
    x_expect(REG_DRIVE_FREQ, 16'h0000, "DRIVE_FREQ after an abandoned sweep");
    spi_release();
    check_energies();
    final_drive_freq = 0;

    // the capture after the hop and the one after the abandoned sweep, left unanswered
    wait (drive_next > first + 2);
    if (capture_freq[first % 256] != 6 || capture_freq[(first + 1) % 256] != 0 ||
        capture_freq[(first + 2) % 256] != 0)
      fail($sformatf("drive captures around the bench's sweeps ran at fe_freq %0d, %0d and %0d, expected 6, 0 and 0",
                     capture_freq[first % 256], capture_freq[(first + 1) % 256], capture_freq[(first + 2) % 256]));
    reg_write(REG_CTRL, 16'h0000);
  endtask

  // register writes while the front end sends a given drive symbol
  logic [15:0] status_after_write = 16'h0000;


  task automatic run_actions();
    int count;
    int capture;
    int symbol;
    int address;
    logic [15:0] value;
    int written_capture;
    written_capture = -2;
    count = params_mem[ACTION_WORD];
    for (int a = 0; a < count; a++) begin
      capture = params_mem[ACTION_WORD + 1 + 4 * a];
      symbol = params_mem[ACTION_WORD + 2 + 4 * a];
      address = params_mem[ACTION_WORD + 3 + 4 * a];
      value = params_mem[ACTION_WORD + 4 + 4 * a];
      if (address == PAUSE) begin
        wait (drive_position >= capture * 64 + symbol);
        pause_captures(value);
      end else begin
        // reports are not served from the start of the capture before, so that the SPI is free in time. A write
        // in the capture after another write first lets the interrupts raised since then be served, because
        // the two holds would otherwise cover two publications.
        wait (drive_next >= capture);
        if (capture == written_capture + 1) begin
          wait_cycles(64);
          for (int i = 0; i < 200 && (irq === 1'b1 || spi_lock); i++)
            wait_cycles(64);
        end
        written_capture = capture;
        action_hold = 1'b1;
        spi_acquire();
        wait (drive_position >= capture * 64 + symbol);
        note($sformatf("register 0x%02h written with 0x%04h during drive capture %0d symbol %0d", address, value,
                       capture, drive_position % 64));
        x_write(address[6:0], value);
        if (drive_position >= capture * 64 + 63)
          fail($sformatf("write of register 0x%02h planned for drive capture %0d ended after its last symbol",
                         address, capture));
        if (a + 1 < count && params_mem[ACTION_WORD + 7 + 4 * a] == PAUSE) begin
          x_read(REG_STATUS, 1);
          status_after_write = spi_read_words[0];
        end
        spi_release();
        action_hold = 1'b0;
      end
    end
  endtask

  task automatic read_status(output logic [15:0] status);
    spi_acquire();
    x_read(REG_STATUS, 1);
    status = spi_read_words[0];
    spi_release();
  endtask

  // CAPTURE_EN was cleared during a capture: it and its sweep complete and no capture starts until the bench
  // sets CAPTURE_EN again, after the given number of records has been read
  task automatic pause_captures(input int records);
    logic [15:0] status;
    int started;
    status = status_after_write;
    if ((status & STATUS_CAPTURING) == 16'h0000)
      fail($sformatf("STATUS 0x%04h during the capture in which CAPTURE_EN was cleared, CAPTURING expected",
                     status));
    while ((status & STATUS_CAPTURING) != 16'h0000) begin
      wait_cycles(256);
      read_status(status);
    end
    started = drive_next;
    if (last_kind == 1 && sweep_position != sweep_frequencies * sweep_symbols - 1)
      fail($sformatf("listen sweep %0d stopped after %0d symbols when CAPTURE_EN was cleared", current_sweep,
                     sweep_position + 1));
    if (last_kind == 0 && current_symbol != 63)
      fail($sformatf("drive capture %0d stopped at symbol %0d when CAPTURE_EN was cleared", current_capture,
                     current_symbol));
    note($sformatf("captures stopped after drive capture %0d%s", current_capture,
                   last_kind == 1 ? $sformatf(" and listen sweep %0d", current_sweep) : ""));
    wait (expect_pointer >= records);
    if (test_name == "link_errors")
      link_checks();
    if (drive_next != started)
      fail("a drive capture started while CAPTURE_EN was 0");
    spi_acquire();
    x_start_captures();
    spi_release();
  endtask

  // link checks while captures are stopped
  real event_delay_ns = 0.0;
  real clear_delay_ns = 0.0;

  function automatic real next_fe_posedge(input real lead_ns);
    real edge_ns;
    edge_ns = fe_posedge_ns;
    while (edge_ns < $realtime + lead_ns)
      edge_ns += 2.0 * FE_HALF_NS;
    return edge_ns;
  endfunction

  // one symbol that no strobe asked for, launched at the first fe_clk rising edge after lead_ns
  function automatic real send_spurious(input real lead_ns);
    real edge_ns;
    edge_ns = next_fe_posedge(lead_ns);
    spurious_at_ns = edge_ns - 1.0;
    return edge_ns + FE_LAUNCH_NS;
  endfunction

  task automatic x_expect_link_error(input string what);
    x_read(REG_LINK_STATUS, 1);
    if (spi_read_words[0][2:0] != LINK_EARLY_FRAME[2:0])
      fail($sformatf("%s: LINK_STATUS 0x%04h, EARLY_FRAME alone expected", what, spi_read_words[0]));
    if (spi_read_words[0][15:8] != link_error_count + 1)
      fail($sformatf("%s: LINK_STATUS error count %0d, expected %0d", what, spi_read_words[0][15:8],
                     link_error_count + 1));
    link_error_count = spi_read_words[0][15:8];
    x_write(REG_LINK_STATUS, 16'h0007);
  endtask

  task automatic x_wait_link_recovered(input string what);
    wait_cycles(2 * effective_timeout());
    x_read(REG_STATUS, 1);
    if ((spi_read_words[0] & STATUS_LINK_RECOVERY) != 16'h0000)
      fail($sformatf("%s: STATUS 0x%04h, link recovery not finished %0d cycles after the last fe_frame", what,
                     spi_read_words[0], 2 * effective_timeout()));
  endtask

  // the spurious symbol must raise LINK_ERROR on its own, and irq must be high when this returns
  task automatic x_spurious_error(input string what);
    real launch_ns;
    launch_ns = send_spurious(100.0);
    while (irq_rise_ns < launch_ns && $realtime < launch_ns + 3000.0)
      #1.0;
    if (irq_rise_ns < launch_ns) begin
      fail($sformatf("%s: no LINK_ERROR interrupt within 3 us of a symbol sent with no strobe outstanding", what));
      return;
    end
    event_delay_ns = irq_rise_ns - launch_ns;
    x_read(REG_STATUS, 1);
    if ((spi_read_words[0] & STATUS_LINK_RECOVERY) == 16'h0000)
      fail($sformatf("%s: STATUS 0x%04h after the link error, LINK_RECOVERY expected", what, spi_read_words[0]));
    x_expect(REG_IRQ_STATUS, IRQ_LINK_ERROR, what);
    x_expect_link_error(what);
    x_wait_link_recovered(what);
  endtask

  // An unrequested symbol is an early-frame link error. Then W1C writes of LINK_ERROR are placed around the
  // cycle in which the next such error sets it, in half-cycle steps, while the bit is already set. A clear
  // before the event gives an irq low pulse of at least 3 cycles (the output hold), a clear after it leaves the
  // bit clear, and a clear in the same cycle leaves the bit set with irq steady.
  task automatic link_checks();
    int outcome [$];
    int steady;
    int edges;
    real launch_ns;
    real sck_ns;
    real start_ns;
    bit bit_set;
    string name;
    logic [15:0] timeout_kept;
    spi_acquire();
    x_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS before the unrequested symbols");
    x_read(REG_LINK_STATUS, 1);
    if (spi_read_words[0][2:0] != 3'b000)
      fail($sformatf("LINK_STATUS 0x%04h before the unrequested symbols", spi_read_words[0]));
    link_error_count = spi_read_words[0][15:8];
    x_spurious_error("symbol sent with no strobe outstanding");

    // delay from the last rising spi_sck edge of a W1C write to the fall of irq
    x_write(REG_IRQ_STATUS, IRQ_LINK_ERROR);
    sck_ns = sck_rise_ns;
    wait_cycles(24);
    if (irq !== 1'b0 || irq_fall_ns < sck_ns)
      fail("irq still high after LINK_ERROR was cleared");
    clear_delay_ns = irq_fall_ns - sck_ns;
    note($sformatf("irq rises %0.1f ns after an unrequested fe_frame and falls %0.1f ns after a W1C write",
                   event_delay_ns, clear_delay_ns));

    for (int step = -8; step <= 6; step++) begin
      if (irq !== 1'b1)
        x_spurious_error("LINK_ERROR set before a W1C attempt");
      launch_ns = send_spurious(2600.0);
      sck_ns = launch_ns + event_delay_ns - clear_delay_ns + step * period_ns / 2.0;
      start_ns = sck_ns - (SPI_MOSI_NS + 23 * 2.0 * SPI_HALF_NS + SPI_HALF_NS - SPI_MOSI_NS);
      #(start_ns - $realtime);
      irq_log_time.delete();
      irq_log_value.delete();
      irq_log = 1'b1;
      x_write(REG_IRQ_STATUS, IRQ_LINK_ERROR);
      if (sck_rise_ns - sck_ns > 0.01 || sck_ns - sck_rise_ns > 0.01)
        fail($sformatf("W1C write placed at %0.2f ns instead of %0.2f ns", sck_rise_ns, sck_ns));
      #(600.0);
      irq_log = 1'b0;
      x_read(REG_IRQ_STATUS, 1);
      bit_set = spi_read_words[0][1];
      edges = irq_log_time.size();
      if (edges == 0 && irq === 1'b1 && bit_set) begin
        outcome.push_back(1);
        name = "steady";
      end else if (edges == 2 && irq_log_value[0] == 1'b0 && irq_log_value[1] == 1'b1 && bit_set) begin
        outcome.push_back(0);
        name = "low pulse";
      end else if (edges == 1 && irq_log_value[0] == 1'b0 && !bit_set) begin
        outcome.push_back(2);
        name = "fall";
      end else begin
        outcome.push_back(3);
        name = "invalid";
        fail($sformatf("W1C of LINK_ERROR %0.1f cycles from its event: %0d irq edges, irq %b, IRQ_STATUS 0x%04h",
                       step / 2.0, edges, irq, spi_read_words[0]));
      end
      if (verbose)
        note($sformatf("W1C of LINK_ERROR at step %0d: %s, IRQ_STATUS 0x%04h", step, name, spi_read_words[0]));
      x_expect_link_error("W1C attempt");
      x_wait_link_recovered("W1C attempt");
    end

    // clears before the event, then in its cycle, then after it
    steady = 0;
    for (int i = 0; i < outcome.size(); i++) begin
      if (outcome[i] == 1)
        steady++;
      if (i > 0 && outcome[i] < outcome[i - 1])
        fail($sformatf("W1C outcomes out of order around the LINK_ERROR event: %p", outcome));
    end
    if (outcome[0] != 0 || outcome[outcome.size() - 1] != 2)
      fail($sformatf("W1C attempts did not span the LINK_ERROR event: %p", outcome));
    if (steady == 0)
      fail($sformatf("no W1C attempt met the LINK_ERROR event in its cycle and left the bit set: %p", outcome));
    note($sformatf("W1C attempts around the LINK_ERROR event: %p", outcome));

    // LINK_TIMEOUT 0 acts as 64: STATUS read 20 cycles after an early-frame error still shows the recovery, and
    // read 110 cycles after it no longer does. The read takes STATUS at its eighth rising spi_sck edge.
    timeout_kept = shadow[REG_LINK_TIMEOUT];
    x_write(REG_LINK_TIMEOUT, 16'h0000);
    for (int late = 0; late < 2; late++) begin
      launch_ns = send_spurious(2600.0);
      sck_ns = launch_ns + event_delay_ns + (late ? 110 : 20) * period_ns;
      start_ns = sck_ns - (SPI_MOSI_NS + 7 * 2.0 * SPI_HALF_NS + SPI_HALF_NS - SPI_MOSI_NS);
      #(start_ns - $realtime);
      x_read(REG_STATUS, 1);
      if (irq_rise_ns < launch_ns)
        fail("no LINK_ERROR interrupt after a symbol sent with no strobe outstanding, LINK_TIMEOUT 0");
      if (late == 0 && (spi_read_words[0] & STATUS_LINK_RECOVERY) == 16'h0000)
        fail($sformatf("STATUS 0x%04h 20 cycles after a link error with LINK_TIMEOUT 0, LINK_RECOVERY expected",
                       spi_read_words[0]));
      if (late == 1 && (spi_read_words[0] & STATUS_LINK_RECOVERY) != 16'h0000)
        fail($sformatf("STATUS 0x%04h 110 cycles after a link error with LINK_TIMEOUT 0, recovery over expected",
                       spi_read_words[0]));
      x_expect(REG_IRQ_STATUS, IRQ_LINK_ERROR, "link error with LINK_TIMEOUT 0");
      x_write(REG_IRQ_STATUS, IRQ_LINK_ERROR);
      x_expect_link_error("link error with LINK_TIMEOUT 0");
      x_wait_link_recovered("link error with LINK_TIMEOUT 0");
    end
    x_write(REG_LINK_TIMEOUT, timeout_kept);

    // A read returns the register as its request reaches the core. IRQ_STATUS requested 20 cycles before a
    // LINK_ERROR event reads 0, although the event and the rise of irq come while the dummy byte is sent.
    launch_ns = send_spurious(2600.0);
    sck_ns = launch_ns + event_delay_ns - 20 * period_ns;
    start_ns = sck_ns - (SPI_MOSI_NS + 7 * 2.0 * SPI_HALF_NS + SPI_HALF_NS - SPI_MOSI_NS);
    #(start_ns - $realtime);
    x_read(REG_IRQ_STATUS, 1);
    if (irq_rise_ns < launch_ns || irq_rise_ns > sck_rise_ns)
      fail("no LINK_ERROR interrupt before the read of IRQ_STATUS had finished");
    if (spi_read_words[0] != 16'h0000)
      fail($sformatf("IRQ_STATUS 0x%04h, requested 20 cycles before its LINK_ERROR event, 0x0000 expected",
                     spi_read_words[0]));
    x_write(REG_IRQ_STATUS, IRQ_LINK_ERROR);
    x_expect_link_error("link error during a read of IRQ_STATUS");
    x_wait_link_recovered("link error during a read of IRQ_STATUS");

    x_write(REG_IRQ_STATUS, 16'h001F);
    x_expect(REG_IRQ_STATUS, 16'h0000, "IRQ_STATUS after the unrequested symbols");
    spi_release();
  endtask

  // rst_n also holds the link receiver in reset. A whole unrequested symbol sent while rst_n is low must leave
  // neither words nor an overflow in the link FIFO, so the next unrequested symbol is an early-frame error alone.
  task automatic reset_link_check();
    real launch_ns;
    spi_acquire();
    x_write(REG_CTRL, 16'h0000);
    x_wait_status_clear(STATUS_CAPTURING, "captures stopped before rst_n");
    wait (!fe_sending && fe_q_kind.size() == 0);
    rst_n = 1'b0;
    bench_state_after_reset();
    launch_ns = send_spurious(100.0);
    #(launch_ns + 64.0 * FE_HALF_NS + 100.0 - $realtime);
    rst_n = 1'b1;
    fork
      arm_outputs();
    join_none
    x_expect(REG_ID, 16'h4B54, "first access after rst_n held through an unrequested symbol");
    x_configure();
    x_wait_link_recovered("rst_n held through an unrequested symbol");
    x_spurious_error("unrequested symbol after rst_n held through another");
    x_write(REG_IRQ_STATUS, IRQ_LINK_ERROR);
    spi_release();
  endtask

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "full_load";
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("cases=%s", case_dir))
      case_dir = "tests/cases";
    case_dir = {case_dir, "/", test_name};
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    split_reads = test_name == "full_load";
    if (test_name == "full_load")
      irq_enable_setting = IRQ_FRAME_DONE;
    check_capture_freq = test_name == "full_load" || test_name == "hop";
    for (int i = 0; i < 128; i++)
      shadow[i] = reset_value(i) & config_mask(i);
    for (int i = 0; i < 5; i++)
      last_change[i] = -1.0e9;
    for (int i = 0; i < 256; i++) begin
      capture_start_cycle[i] = 0;
      capture_end_cycle[i] = 0;
      capture_freq[i] = 0;
    end
    fork
      run_core_clock();
      run_fe_clock();
    join_none
    load_cases();
    fork
      run_watchdog();
      run_front_end();
      inject_soft_reset();
      inject_reset_pulse();
      check_after_clock_stop();
    join_none
    #(RESET_PULSE_NS);
    fork
      apply_reset();
      #(RESET_PULSE_NS / 2) spi_csn = 1'b1;
    join
    wait_cycles(20);
    fork
      run_actions();
    join_none
    if (test_name == "full_load" || test_name == "partial_load" || test_name == "idle")
      test_workload();
    else if (test_name == "registers")
      test_registers();
    else if (test_name == "report_swap")
      test_report_swap();
    else if (test_name == "bist")
      test_bist();
    else if (test_name == "segmentation" || test_name == "noise" || test_name == "link_errors" || test_name == "hop" || test_name == "resets")
      run_stream();
    else if (test_name == "link_recovery")
      test_link_recovery();
    else
      fail({"unknown test ", test_name});
    if (test_name == "hop")
      test_bench_sweeps();
    check_energies();
    end_checks();
    if (test_name == "link_errors")
      reset_link_check();
    finish_run();
  end

endmodule
