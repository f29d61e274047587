module raw_ctrl (
  input  logic            clk,
  input  logic            clk_free,
  input  logic            rst_n,
  input  logic            rst_keep_n,
  output logic            clock_request,
  input  logic [15:0]     cfg_link_timeout,

  input  logic [8*18-1:0] fifo_words,
  input  logic [3:0]      wr_gray,
  output logic [3:0]      rd_gray,

  input  logic            sym_issue,
  input  logic            sym_toggle,
  input  logic            sym_listen,
  input  logic [5:0]      sym_index,
  input  logic [2:0]      sym_freq,
  input  logic            sym_last,
  input  logic            sym_learn,

  output logic            sym_done,
  output logic            link_error,
  output logic [2:0]      link_error_cause,
  output logic            link_quiet,
  output logic            bank_free,

  output logic [3:0]      raw_a_en,
  output logic [8:0]      raw_a_addr,
  output logic [31:0]     raw_a_wdata,
  output logic            raw_a_wmask_low,
  output logic            raw_a_wmask_high,

  output logic            bank_ready,
  output logic            bank_ready_id,
  output logic            bank_ready_learn,
  input  logic            bank_release,
  input  logic            bank_release_id,

  output logic            listen_valid,
  output logic [15:0]     listen_value,
  output logic [2:0]      listen_freq,
  output logic            sweep_start,
  output logic            sweep_end,
  output logic            sweep_abort,

  output logic            idle
);

  typedef enum logic [1:0] {
    BANK_FREE    = 2'd0,
    BANK_FILLING = 2'd1,
    BANK_FULL    = 2'd2
  } bank_state_t;

  typedef struct packed {
    logic       listen;
    logic [5:0] index;
    logic [2:0] freq;
    logic       last;
    logic       learn;
    logic       bank;
  } tag_t;

  logic [3:0]  wr_gray_sync;
  logic [3:0]  wr_count_sync;
  logic [3:0]  rd_count;
  logic [3:0]  rd_count_next;
  logic        fifo_ready;
  logic        core_running;

  logic        entry_valid;
  logic        entry_overflow;
  logic        entry_first;
  logic [15:0] entry_value;

  logic [15:0] silence;
  logic [15:0] timeout_limit;
  logic        silence_reached;
  logic        frame_seen;
  logic        answer_begun;
  logic        recovery_end;
  logic [1:0]  owed;
  logic        in_symbol;
  logic [4:0]  line_count;
  logic [4:0]  value_index;
  logic [1:0]  tag_count;
  tag_t        tag0;
  tag_t        tag1;
  tag_t        tag_new;
  logic        issue_bank;
  logic        sweep_active;
  bank_state_t bank_state [2];
  bank_state_t bank_state_next [2];
  logic [15:0] value_out;

  logic        checking;
  logic        early_frame;
  logic        overflow_seen;
  logic        timeout;
  logic        error;
  logic        take;
  logic        symbol_end;
  logic        complete;
  logic        head_bank;
  logic        push;
  logic        allocate;
  logic        allocate_bank;
  logic        outputs_active;

  // fifo read pointer, on the free clock
  sync_2ff #(.WIDTH(4)) u_wr_sync (
    .clk   (clk_free),
    .rst_n (rst_keep_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign wr_count_sync[3] = wr_gray_sync[3];
  assign wr_count_sync[2] = ^wr_gray_sync[3:2];
  assign wr_count_sync[1] = ^wr_gray_sync[3:1];
  assign wr_count_sync[0] = ^wr_gray_sync[3:0];
  assign rd_count_next = rd_count + 4'd1;
  assign fifo_ready = core_running & (wr_gray_sync != rd_gray);

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // a soft reset empties the fifo by loading the write pointer, so the pointer stays on rst_keep_n
  always_ff @(posedge clk_free or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      rd_count <= '0;
      rd_gray <= '0;
    end else if (!core_running) begin
      rd_count <= wr_count_sync;
      rd_gray <= wr_gray_sync;
    end else if (fifo_ready) begin
      rd_count <= rd_count_next;
      rd_gray <= rd_count_next ^ (rd_count_next >> 1);
    end
  end

  // entry register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      entry_overflow <= 1'b0;
      entry_first <= 1'b0;
      entry_value <= '0;
    end else begin
      entry_valid <= fifo_ready;
      if (fifo_ready) begin
        {entry_overflow, entry_first, entry_value} <= fifo_words[18*rd_count[2:0] +: 18];
      end
    end
  end

  // symbol checks
  assign timeout_limit = (cfg_link_timeout[15:6] == '0) ? 16'd64 : cfg_link_timeout;
  assign silence_reached = silence >= timeout_limit;
  assign frame_seen = entry_valid & entry_first;
  assign checking = entry_valid & link_quiet;
  assign early_frame = checking & entry_first & (in_symbol | (tag_count == 2'd0));
  assign overflow_seen = checking & entry_overflow;
  assign timeout = link_quiet & (tag_count != 2'd0) & silence_reached & !entry_valid;
  assign error = early_frame | overflow_seen | timeout;

  // values outside a symbol window are left over from a discarded symbol and are dropped
  assign take = checking & !error & (entry_first | in_symbol);
  assign value_index = entry_first ? 5'd0 : line_count;
  assign symbol_end = take & (value_index == 5'd31);
  assign complete = symbol_end & !tag0.listen & tag0.last;
  assign head_bank = tag0.bank;

  // tag queue and bank allocation
  assign push = sym_issue & link_quiet & !error;
  assign allocate = push & !sym_listen & (sym_index == 6'd0);
  assign allocate_bank = bank_state[0] != BANK_FREE;

  always_comb begin
    tag_new.listen = sym_listen;
    tag_new.index = sym_index;
    tag_new.freq = sym_freq;
    tag_new.last = sym_last;
    tag_new.learn = sym_learn;
    tag_new.bank = allocate ? allocate_bank : issue_bank;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_count <= '0;
      tag0 <= '0;
      tag1 <= '0;
      issue_bank <= 1'b0;
    end else begin
      if (allocate) begin
        issue_bank <= allocate_bank;
      end

      if (error) begin
        tag_count <= '0;
      end else begin
        case ({push, symbol_end})
          2'b10: begin
            if (tag_count == 2'd0) begin
              tag0 <= tag_new;
            end else begin
              tag1 <= tag_new;
            end
            tag_count <= tag_count + 2'd1;
          end
          2'b01: begin
            tag0 <= tag1;
            tag_count <= tag_count - 2'd1;
          end
          2'b11: begin
            if (tag_count == 2'd1) begin
              tag0 <= tag_new;
            end else begin
              tag0 <= tag1;
              tag1 <= tag_new;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // raw banks
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_state_next[b] = bank_state[b];
      if (error && bank_state[b] == BANK_FILLING) begin
        bank_state_next[b] = BANK_FREE;
      end else if (allocate && allocate_bank == (b == 1)) begin
        bank_state_next[b] = BANK_FILLING;
      end else if (complete && head_bank == (b == 1)) begin
        bank_state_next[b] = BANK_FULL;
      end else if (bank_release && bank_release_id == (b == 1)) begin
        bank_state_next[b] = BANK_FREE;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
    end else begin
      bank_state[0] <= bank_state_next[0];
      bank_state[1] <= bank_state_next[1];
    end
  end

  assign bank_free = (bank_state[0] == BANK_FREE) | (bank_state[1] == BANK_FREE);

  // answers owed
  // the count of strobe toggles whose answer has not begun is kept through link errors and soft resets, since the
  // front end still sends those answers, and recovery ends only once none is owed and no fe_frame has come for the
  // timeout, or once none has come for the longer of the timeout and 4,096 cycles. an fe_frame inside a symbol
  // (an early frame) is not counted: it may be a glitch ahead of an owed answer, and counting it would pair the
  // next capture's symbol 0 with that answer.
  assign answer_begun = frame_seen & !early_frame;
  assign recovery_end = !link_quiet & !frame_seen & silence_reached & ((owed == 2'd0) | (silence[15:12] != 4'd0));

  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      owed <= '0;
    end else if (recovery_end) begin
      owed <= {1'b0, sym_toggle};
    end else if (sym_toggle && !answer_begun && owed != 2'd3) begin
      owed <= owed + 2'd1;
    end else if (!sym_toggle && answer_begun && owed != 2'd0) begin
      owed <= owed - 2'd1;
    end
  end

  // silence counter, link timeout while checking and quiet time while discarding
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      silence <= '0;
      link_quiet <= 1'b0;
    end else if (error) begin
      silence <= '0;
      link_quiet <= 1'b0;
    end else if (!link_quiet) begin
      if (frame_seen) begin
        silence <= '0;
      end else if (recovery_end) begin
        link_quiet <= 1'b1;
      end else begin
        silence <= silence + 16'd1;
      end
    end else if (tag_count == 2'd0 || entry_valid) begin
      silence <= '0;
    end else if (!silence_reached) begin
      silence <= silence + 16'd1;
    end
  end

  // symbol progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_symbol <= 1'b0;
      line_count <= '0;
      sweep_active <= 1'b0;
    end else if (error) begin
      in_symbol <= 1'b0;
      sweep_active <= 1'b0;
    end else if (take) begin
      in_symbol <= value_index != 5'd31;
      line_count <= value_index + 5'd1;
      if (tag0.listen && entry_first && tag0.freq == 3'd0 && tag0.index == 6'd0) begin
        sweep_active <= 1'b1;
      end else if (symbol_end && tag0.listen && tag0.last) begin
        sweep_active <= 1'b0;
      end
    end
  end

  // raw writes, listen values and pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_a_en <= '0;
      raw_a_addr <= '0;
      raw_a_wmask_low <= 1'b0;
      raw_a_wmask_high <= 1'b0;
      value_out <= '0;
      listen_valid <= 1'b0;
      listen_freq <= '0;
      sweep_start <= 1'b0;
      sweep_end <= 1'b0;
      sweep_abort <= 1'b0;
      sym_done <= 1'b0;
      bank_ready <= 1'b0;
      bank_ready_id <= 1'b0;
      bank_ready_learn <= 1'b0;
      link_error <= 1'b0;
      link_error_cause <= '0;
    end else begin
      raw_a_en <= '0;
      listen_valid <= take & tag0.listen;
      sweep_start <= take & tag0.listen & entry_first & (tag0.freq == 3'd0) & (tag0.index == 6'd0);
      sweep_end <= symbol_end & tag0.listen & tag0.last;
      sweep_abort <= error & sweep_active;
      sym_done <= symbol_end;
      bank_ready <= complete;
      link_error <= error;

      if (take) begin
        value_out <= entry_value;
      end

      if (take && !tag0.listen) begin
        raw_a_en <= 4'b0001 << {tag0.bank, value_index[4]};
        raw_a_addr <= {value_index[3:0], tag0.index[5:1]};
        raw_a_wmask_low <= !tag0.index[0];
        raw_a_wmask_high <= tag0.index[0];
      end

      if (take && tag0.listen) begin
        listen_freq <= tag0.freq;
      end

      if (complete) begin
        bank_ready_id <= tag0.bank;
        bank_ready_learn <= tag0.learn;
      end

      if (error) begin
        link_error_cause <= {timeout, overflow_seen, early_frame};
      end
    end
  end

  assign raw_a_wdata = {value_out, value_out};
  assign listen_value = value_out;

  // status
  assign outputs_active = (raw_a_en != 4'd0) | listen_valid | sweep_start | sweep_end | sweep_abort
                        | sym_done | bank_ready | link_error;
  assign clock_request = fifo_ready | entry_valid | sym_issue | sym_toggle | bank_release | !link_quiet
                       | (tag_count != 2'd0) | outputs_active;
  assign idle = (bank_state[0] == BANK_FREE) & (bank_state[1] == BANK_FREE) & (tag_count == 2'd0)
              & (raw_a_en == 4'd0);

  // frame_seq keeps at most two strobes outstanding
  assert property (@(posedge clk) disable iff (!rst_n) !push || (tag_count != 2'd2) || symbol_end);
  assert property (@(posedge clk) disable iff (!rst_n) !allocate || bank_free);
  assert property (@(posedge clk) disable iff (!rst_n) !bank_release || (bank_state[bank_release_id] == BANK_FULL));

  // clock request
  // the gated registers hold on every free-running edge that this unit did not request
  assert property (@(posedge clk_free) disable iff (!rst_n)
    $past(clock_request)
    || ({tag_count, issue_bank, in_symbol, line_count, sweep_active, raw_a_en, listen_valid, sweep_start,
            sweep_end, sweep_abort, sym_done, bank_ready, link_error, link_quiet, owed}
        == $past({tag_count, issue_bank, in_symbol, line_count, sweep_active, raw_a_en, listen_valid, sweep_start,
            sweep_end, sweep_abort, sym_done, bank_ready, link_error, link_quiet, owed})));

  // the request ends one cycle after the last FIFO word, strobe, outstanding symbol, bank release or recovery
  assert property (@(posedge clk_free) disable iff (!rst_n)
    !clock_request
    || fifo_ready || entry_valid || sym_issue || sym_toggle || bank_release || !link_quiet || (tag_count != 2'd0)
    || $past(fifo_ready || entry_valid || sym_issue || sym_toggle || bank_release || !link_quiet
             || (tag_count != 2'd0)));

endmodule
