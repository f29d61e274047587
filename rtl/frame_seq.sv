module frame_seq (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        rst_keep_n,
  output logic        clock_request,

  input  logic        cfg_capture_en,
  input  logic        cfg_listen_en,
  input  logic [15:0] cfg_capture_period,
  input  logic [2:0]  cfg_num_freq,
  input  logic [2:0]  cfg_sym_per_freq,
  input  logic [7:0]  cfg_hop_period,
  input  logic        learn_request,
  input  logic [2:0]  drive_freq,

  input  logic        sym_done,
  input  logic        link_error,
  input  logic        link_quiet,
  input  logic        bank_free,
  input  logic        bank_ready,
  input  logic        bank_ready_learn,
  input  logic        bist_busy,
  input  logic        learn_written,
  input  logic        bist_accepted,
  input  logic        sweep_end,
  input  logic        hop_idle,

  output logic [5:0]  fe_sym,
  output logic        fe_sym_stb,
  output logic [2:0]  fe_freq,
  output logic        fe_listen,

  output logic        sym_issue,
  output logic        sym_toggle,
  output logic        sym_listen,
  output logic [5:0]  sym_index,
  output logic [2:0]  sym_freq,
  output logic        sym_last,
  output logic        sym_learn,

  output logic        baseline_valid,
  output logic        capturing,
  output logic        link_recovery,
  output logic        idle
);

  typedef enum logic [1:0] {
    MODE_IDLE   = 2'd0,
    MODE_DRIVE  = 2'd1,
    MODE_LISTEN = 2'd2
  } mode_t;

  mode_t       mode;
  mode_t       mode_next;
  logic [5:0]  drive_index;
  logic [2:0]  listen_freq;
  logic [2:0]  listen_symbol;
  logic [2:0]  sweep_num_freq;
  logic [2:0]  sweep_sym_per_freq;
  logic [2:0]  capture_freq;
  logic        capture_learn;
  logic [1:0]  outstanding;
  logic [1:0]  outstanding_next;
  logic [4:0]  spacing;
  logic [7:0]  hop_count;
  logic [15:0] timer;
  logic        timer_done;
  logic        sweep_wait;
  logic        sweep_decided;

  logic        can_issue;
  logic        start_ready;
  logic        start_drive;
  logic        issue_drive;
  logic        issue_listen;
  logic        issue;
  logic [5:0]  issue_index;
  logic [2:0]  issue_freq;
  logic        issue_learn;
  logic        drive_last;
  logic        listen_last;
  logic [7:0]  hop_period;
  logic        hop_due;
  logic        learn_clear;
  logic        learn_start;
  logic        learn_commit;
  logic        learn_current;
  logic [1:0]  learn_pending;
  logic [1:0]  learn_receiving;
  logic [1:0]  learn_fresh;
  logic [1:0]  receiving_left;
  logic [1:0]  abandoned;
  logic [1:0]  fresh_left;
  logic [1:0]  fresh_abandoned;
  logic [1:0]  pending_next;

  // capture timer on the free clock. It starts at 2 because the decision and the strobe take two
  // cycles, so that starts are exactly CAPTURE_PERIOD cycles apart. It saturates, so the first capture
  // after reset or after a long pause starts at once.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      timer <= 16'hFFFF;
      timer_done <= 1'b1;
    end else if (start_drive) begin
      timer <= 16'd2;
      timer_done <= cfg_capture_period <= 16'd2;
    end else begin
      timer_done <= timer >= cfg_capture_period;
      if (timer != 16'hFFFF) begin
        timer <= timer + 16'd1;
      end
    end
  end

  // sweep decision wait
  // the drive capture after a sweep takes the frequency that the sweep chose, so it starts only once the
  // sweep's last symbol has arrived and noise_hop has applied its decision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_wait <= 1'b0;
      sweep_decided <= 1'b0;
    end else if (link_error) begin
      sweep_wait <= 1'b0;
      sweep_decided <= 1'b0;
    end else if (issue_listen && listen_last) begin
      sweep_wait <= 1'b1;
      sweep_decided <= 1'b0;
    end else if (sweep_end) begin
      sweep_decided <= 1'b1;
    end else if (sweep_decided && hop_idle) begin
      sweep_wait <= 1'b0;
      sweep_decided <= 1'b0;
    end
  end

  // issue decision
  assign can_issue = (spacing == 5'd0) & (outstanding != 2'd2) & !link_error & !link_recovery;
  assign start_ready = (mode == MODE_IDLE) & cfg_capture_en & timer_done & bank_free & link_quiet
                     & !link_recovery & !bist_busy & !sweep_wait;
  assign start_drive = start_ready & can_issue;
  assign issue_drive = start_drive | ((mode == MODE_DRIVE) & can_issue);
  assign issue_listen = (mode == MODE_LISTEN) & can_issue;
  assign issue = issue_drive | issue_listen;

  assign issue_index = start_drive ? 6'd0 : drive_index;
  assign issue_freq = start_drive ? drive_freq : capture_freq;
  assign issue_learn = start_drive ? !baseline_valid : capture_learn;
  assign drive_last = issue_index == 6'd63;
  assign listen_last = (listen_freq == sweep_num_freq) & (listen_symbol == sweep_sym_per_freq);
  assign hop_period = (cfg_hop_period == 8'd0) ? 8'd1 : cfg_hop_period;
  assign hop_due = (hop_count + 8'd1) >= hop_period;

  always_comb begin
    mode_next = mode;
    if (link_error) begin
      mode_next = MODE_IDLE;
    end else if (issue_drive) begin
      mode_next = MODE_DRIVE;
      if (drive_last && hop_due && cfg_listen_en) begin
        mode_next = MODE_LISTEN;
      end else if (drive_last) begin
        mode_next = MODE_IDLE;
      end
    end else if (issue_listen && listen_last) begin
      mode_next = MODE_IDLE;
    end
  end

  always_comb begin
    outstanding_next = outstanding;
    if (link_error) begin
      outstanding_next = '0;
    end else if (issue && !sym_done) begin
      outstanding_next = outstanding + 2'd1;
    end else if (sym_done && !issue) begin
      outstanding_next = outstanding - 2'd1;
    end
  end

  // sequence state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
      outstanding <= '0;
      drive_index <= '0;
      listen_freq <= '0;
      listen_symbol <= '0;
      sweep_num_freq <= '0;
      sweep_sym_per_freq <= '0;
      capture_freq <= '0;
      capture_learn <= 1'b0;
      hop_count <= '0;
      capturing <= 1'b0;
      idle <= 1'b1;
    end else begin
      mode <= mode_next;
      outstanding <= outstanding_next;
      capturing <= (mode_next != MODE_IDLE) | (outstanding_next != 2'd0);
      idle <= (mode_next == MODE_IDLE) & (outstanding_next == 2'd0) & (pending_next == 2'd0);

      if (start_drive) begin
        capture_freq <= drive_freq;
        capture_learn <= !baseline_valid;
      end

      if (issue_drive) begin
        drive_index <= issue_index + 6'd1;
        if (drive_last) begin
          hop_count <= hop_due ? 8'd0 : hop_count + 8'd1;
          listen_freq <= '0;
          listen_symbol <= '0;
          sweep_num_freq <= cfg_num_freq;
          sweep_sym_per_freq <= cfg_sym_per_freq;
        end
      end

      if (issue_listen) begin
        if (listen_symbol == sweep_sym_per_freq) begin
          listen_symbol <= '0;
          listen_freq <= listen_freq + 3'd1;
        end else begin
          listen_symbol <= listen_symbol + 3'd1;
        end
      end
    end
  end

  // fe_sym_stb toggles two cycles after the other outputs are set, and all of them are then held
  // for 22 cycles (more than 9 fe_clk periods) because the front end samples them only after it
  // has seen the toggle through its own synchronizer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing <= '0;
    end else if (issue) begin
      spacing <= 5'd23;
    end else if (spacing != 5'd0) begin
      spacing <= spacing - 5'd1;
    end
  end

  // a soft reset must neither toggle the strobe nor move the other front-end outputs, so they
  // are reset by rst_keep_n only
  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      fe_sym <= '0;
      fe_freq <= '0;
      fe_listen <= 1'b0;
      fe_sym_stb <= 1'b0;
    end else begin
      if (issue_drive) begin
        fe_sym <= issue_index;
        fe_freq <= issue_freq;
        fe_listen <= 1'b0;
      end else if (issue_listen) begin
        fe_sym <= {3'd0, listen_symbol};
        fe_freq <= listen_freq;
        fe_listen <= 1'b1;
      end
      if (spacing == 5'd22) begin
        fe_sym_stb <= !fe_sym_stb;
      end
    end
  end

  // fe_sym_stb toggles at the edge that ends this cycle; raw_ctrl counts the answers owed from it
  assign sym_toggle = spacing == 5'd22;

  // symbol tags for raw_ctrl
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_issue <= 1'b0;
      sym_listen <= 1'b0;
      sym_index <= '0;
      sym_freq <= '0;
      sym_last <= 1'b0;
      sym_learn <= 1'b0;
    end else begin
      sym_issue <= issue;
      if (issue_drive) begin
        sym_listen <= 1'b0;
        sym_index <= issue_index;
        sym_freq <= issue_freq;
        sym_last <= drive_last;
        sym_learn <= issue_learn;
      end else if (issue_listen) begin
        sym_listen <= 1'b1;
        sym_index <= {3'd0, listen_symbol};
        sym_freq <= listen_freq;
        sym_last <= listen_last;
        sym_learn <= 1'b0;
      end
    end
  end

  // link recovery after an error or a reset lasts until the link is quiet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_recovery <= 1'b1;
    end else if (link_error) begin
      link_recovery <= 1'b1;
    end else if (link_quiet) begin
      link_recovery <= 1'b0;
    end
  end

  // learn captures in flight
  // Learn captures finish in the order they started, so the ones started since the last LEARN or BIST
  // clear are the youngest learn_fresh of the learn_pending in flight. A link error abandons the ones
  // whose raw bank is not yet full, which are the youngest learn_receiving. A capture that starts in
  // the cycle of a clear counts as started before it.
  assign learn_clear = learn_request || bist_accepted;
  assign learn_start = start_drive && !baseline_valid;
  assign learn_commit = bank_ready && bank_ready_learn;
  assign learn_current = learn_written && learn_pending != 2'd0 && learn_fresh == learn_pending;
  assign receiving_left = learn_receiving - 2'(learn_commit);
  assign abandoned = link_error ? receiving_left : 2'd0;
  assign fresh_left = learn_fresh - 2'(learn_current);
  assign fresh_abandoned = (fresh_left < abandoned) ? fresh_left : abandoned;
  assign pending_next = learn_pending + 2'(learn_start) - 2'(learn_written) - abandoned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learn_pending <= '0;
      learn_receiving <= '0;
      learn_fresh <= '0;
    end else begin
      learn_pending <= pending_next;
      learn_receiving <= link_error ? 2'd0 : receiving_left + 2'(learn_start);
      if (learn_clear) begin
        learn_fresh <= '0;
      end else begin
        learn_fresh <= fresh_left - fresh_abandoned + 2'(learn_start);
      end
    end
  end

  // baseline valid, outside the soft reset
  // only a learn capture started after the last clear validates the baseline, and a clear wins
  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      baseline_valid <= 1'b0;
    end else if (learn_clear) begin
      baseline_valid <= 1'b0;
    end else if (learn_current) begin
      baseline_valid <= 1'b1;
    end
  end

  assign clock_request = start_ready | (mode != MODE_IDLE) | (outstanding != 2'd0) | (spacing != 5'd0)
                       | sym_issue | sym_done | link_error | (link_recovery & link_quiet)
                       | learn_request | learn_written | bist_accepted | sweep_wait | sweep_end | bank_ready;

  // checks
  assert property (@(posedge clk) disable iff (!rst_n) outstanding != 2'd3);
  assert property (@(posedge clk) disable iff (!rst_n) !learn_start || learn_pending != 2'd3);
  assert property (@(posedge clk) disable iff (!rst_n) !learn_written || learn_pending != 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !learn_commit || learn_receiving != 2'd0);
  assert property (@(posedge clk) disable iff (!rst_n) !sym_done || (outstanding != 2'd0) || link_error);

  // three-cycle outputs never change twice within 3 cycles, and the strobe never with the others
  assert property (@(posedge clk_free) disable iff (!rst_keep_n)
    (fe_sym == $past(fe_sym)) || (($past(fe_sym, 1) == $past(fe_sym, 2)) && ($past(fe_sym, 2) == $past(fe_sym, 3))));
  assert property (@(posedge clk_free) disable iff (!rst_keep_n)
    (fe_freq == $past(fe_freq)) || (($past(fe_freq, 1) == $past(fe_freq, 2)) && ($past(fe_freq, 2) == $past(fe_freq, 3))));
  assert property (@(posedge clk_free) disable iff (!rst_keep_n)
    (fe_listen == $past(fe_listen))
    || (($past(fe_listen, 1) == $past(fe_listen, 2)) && ($past(fe_listen, 2) == $past(fe_listen, 3))));
  assert property (@(posedge clk_free) disable iff (!rst_keep_n)
    (fe_sym_stb == $past(fe_sym_stb))
    || (($past(fe_sym_stb, 1) == $past(fe_sym_stb, 2)) && ($past(fe_sym_stb, 2) == $past(fe_sym_stb, 3))));
  assert property (@(posedge clk_free) disable iff (!rst_keep_n)
    (fe_sym_stb == $past(fe_sym_stb))
    || ((fe_sym == $past(fe_sym)) && (fe_freq == $past(fe_freq)) && (fe_listen == $past(fe_listen))));

  // clock request
  // the gated registers hold on every free-running edge that this unit did not request
  assert property (@(posedge clk_free) disable iff (!rst_n)
    $past(clock_request)
    || ({mode, outstanding, drive_index, listen_freq, listen_symbol, hop_count, capturing, idle, spacing,
            sweep_wait, sweep_decided, sym_issue} == $past({mode, outstanding, drive_index, listen_freq,
            listen_symbol, hop_count, capturing, idle, spacing, sweep_wait, sweep_decided, sym_issue})));

endmodule
