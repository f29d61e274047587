module noise_hop (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rst_keep_n,
  output logic            clock_request,

  input  logic            listen_valid,
  input  logic [15:0]     listen_value,
  input  logic [2:0]      listen_freq,
  input  logic            sweep_start,
  input  logic            sweep_end,
  input  logic            sweep_abort,

  input  logic [15:0]     cfg_hysteresis,
  input  logic            cfg_drive_freq_write,
  input  logic [2:0]      cfg_drive_freq,

  output logic [2:0]      drive_freq,
  output logic            hop_event,
  output logic [8*16-1:0] energy,
  output logic            idle
);

  typedef enum logic [2:0] {
    STATE_IDLE           = 3'd0,
    STATE_DRAIN          = 3'd1,
    STATE_FLUSH          = 3'd2,
    STATE_SETTLE         = 3'd3,
    STATE_THRESHOLD_MID  = 3'd4,
    STATE_THRESHOLD_HIGH = 3'd5,
    STATE_COMPARE        = 3'd6,
    STATE_APPLY          = 3'd7
  } state_t;

  state_t      state;

  logic [15:0] value_high;
  logic [15:0] value_low;
  logic [15:0] high_square;
  logic [15:0] cross_product;
  logic [15:0] low_square;
  logic        prod_valid;
  logic [14:0] prod_high;
  logic [15:0] prod_cross;
  logic [15:0] prod_low;
  logic [2:0]  prod_freq;
  logic        square_valid;
  logic [30:0] square;
  logic [2:0]  square_freq;

  logic        acc_started;
  logic [2:0]  acc_freq;
  logic [19:0] acc_low;
  logic [18:0] acc_high;
  logic [20:0] low_sum;
  logic        new_freq;
  logic        high_valid;
  logic        boundary;
  logic        restart;
  logic        carry;
  logic [10:0] high_add;

  logic        final_valid;
  logic [38:0] final_energy;
  logic [2:0]  final_freq;
  logic        compare_valid;
  logic        high_less;
  logic        high_equal;
  logic        low_less;
  logic        high_greater;
  logic        low_greater;
  logic [16:0] threshold_mid;
  logic        threshold_carry;

  logic [2:0]  cur_freq;
  logic        cur_found;
  logic [38:0] cur_energy;
  logic        best_found;
  logic [2:0]  best_freq;
  logic [38:0] best_energy;
  logic        hop;
  logic        pipeline_busy;
  logic [14:0] energy_work [8];
  logic [14:0] energy_shown [8];

  // squaring by bytes, v * v = h * h * 2^16 + 2 * h * l * 2^8 + l * l with h the signed high byte
  assign value_high = {{8{listen_value[15]}}, listen_value[15:8]};
  assign value_low = {8'd0, listen_value[7:0]};
  assign high_square = value_high * value_high;
  assign cross_product = value_high * value_low;
  assign low_square = value_low * value_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
      square_valid <= 1'b0;
      high_valid <= 1'b0;
    end else begin
      prod_valid <= listen_valid;
      square_valid <= prod_valid;
      high_valid <= square_valid;
    end
  end

  // data stages load in every clocked cycle and are qualified by the valid bits
  always_ff @(posedge clk) begin
    prod_high <= high_square[14:0];
    prod_cross <= cross_product;
    prod_low <= low_square;
    prod_freq <= listen_freq;
    square <= {prod_high, prod_low} + {{6{prod_cross[15]}}, prod_cross, 9'd0};
    square_freq <= prod_freq;
  end

  // the carry of the low half enters the high half one cycle later. Listen values arrive frequency
  // by frequency, so a new frequency closes the energy of the previous one.
  assign new_freq = !acc_started | (square_freq != acc_freq);
  assign low_sum = {1'b0, acc_low} + {1'b0, square[19:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_started <= 1'b0;
      acc_freq <= '0;
      acc_low <= '0;
      acc_high <= '0;
      boundary <= 1'b0;
      restart <= 1'b0;
      carry <= 1'b0;
      high_add <= '0;
      final_valid <= 1'b0;
      final_energy <= '0;
      final_freq <= '0;
    end else begin
      final_valid <= 1'b0;

      if (sweep_start) begin
        acc_started <= 1'b0;
      end else if (square_valid) begin
        acc_started <= 1'b1;
        acc_freq <= square_freq;
        high_add <= square[30:20];
        boundary <= new_freq & acc_started;
        restart <= new_freq;
        if (new_freq) begin
          acc_low <= square[19:0];
          carry <= 1'b0;
          if (acc_started) begin
            final_energy[19:0] <= acc_low;
            final_freq <= acc_freq;
          end
        end else begin
          acc_low <= low_sum[19:0];
          carry <= low_sum[20];
        end
      end

      if (high_valid) begin
        if (boundary) begin
          final_energy[38:20] <= acc_high;
          final_valid <= 1'b1;
        end
        if (restart) begin
          acc_high <= {8'd0, high_add};
        end else begin
          acc_high <= acc_high + {8'd0, high_add} + {18'd0, carry};
        end
      end

      if (state == STATE_FLUSH) begin
        final_energy <= {acc_high, acc_low};
        final_freq <= acc_freq;
        final_valid <= acc_started;
      end
    end
  end

  // per-frequency results, energy register value, running minimum and drive frequency energy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      high_less <= 1'b0;
      high_equal <= 1'b0;
      low_less <= 1'b0;
      cur_freq <= '0;
      cur_found <= 1'b0;
      cur_energy <= '0;
      best_found <= 1'b0;
      best_freq <= '0;
      best_energy <= '0;
      threshold_carry <= 1'b0;
      high_greater <= 1'b0;
      low_greater <= 1'b0;
      for (int f = 0; f < 8; f++) begin
        energy_work[f] <= '0;
      end
    end else begin
      compare_valid <= final_valid;

      if (sweep_start) begin
        cur_freq <= drive_freq;
        cur_found <= 1'b0;
        best_found <= 1'b0;
        for (int f = 0; f < 8; f++) begin
          energy_work[f] <= '0;
        end
      end

      if (final_valid) begin
        high_less <= final_energy[38:20] < best_energy[38:20];
        high_equal <= final_energy[38:20] == best_energy[38:20];
        low_less <= final_energy[19:0] < best_energy[19:0];
        energy_work[final_freq] <= final_energy[38:24];
        if (final_freq == cur_freq) begin
          cur_energy <= final_energy;
          cur_found <= 1'b1;
        end
      end

      if (compare_valid && (!best_found || high_less || (high_equal && low_less))) begin
        best_energy <= final_energy;
        best_freq <= final_freq;
        best_found <= 1'b1;
      end

      // threshold best + (HOP_HYSTERESIS << 16) stays below 2^39, then the drive frequency test
      if (state == STATE_THRESHOLD_MID) begin
        best_energy[31:16] <= threshold_mid[15:0];
        threshold_carry <= threshold_mid[16];
      end
      if (state == STATE_THRESHOLD_HIGH) begin
        best_energy[38:32] <= best_energy[38:32] + {6'd0, threshold_carry};
      end
      if (state == STATE_COMPARE) begin
        high_greater <= cur_energy[38:20] > best_energy[38:20];
        high_equal <= cur_energy[38:20] == best_energy[38:20];
        low_greater <= cur_energy[19:0] > best_energy[19:0];
      end
    end
  end

  assign threshold_mid = {1'b0, best_energy[31:16]} + {1'b0, cfg_hysteresis};
  assign hop = !cur_found | high_greater | (high_equal & low_greater);
  assign pipeline_busy = prod_valid | square_valid | high_valid | final_valid | compare_valid;

  // decision sequence after the sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else if (sweep_abort) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (sweep_end) begin
            state <= STATE_DRAIN;
          end
        end
        STATE_DRAIN: begin
          if (!pipeline_busy) begin
            state <= STATE_FLUSH;
          end
        end
        STATE_FLUSH: begin
          state <= STATE_SETTLE;
        end
        STATE_SETTLE: begin
          if (!pipeline_busy) begin
            state <= STATE_THRESHOLD_MID;
          end
        end
        STATE_THRESHOLD_MID: begin
          state <= STATE_THRESHOLD_HIGH;
        end
        STATE_THRESHOLD_HIGH: begin
          state <= STATE_COMPARE;
        end
        STATE_COMPARE: begin
          state <= STATE_APPLY;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // energy registers of the last complete sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int f = 0; f < 8; f++) begin
        energy_shown[f] <= '0;
      end
    end else if (state == STATE_APPLY && !sweep_abort) begin
      for (int f = 0; f < 8; f++) begin
        energy_shown[f] <= energy_work[f];
      end
    end
  end

  always_comb begin
    for (int f = 0; f < 8; f++) begin
      energy[16*f +: 16] = {1'b0, energy_shown[f]};
    end
  end

  // drive frequency is a configuration register kept through a soft reset, and a host write wins
  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      drive_freq <= '0;
    end else if (cfg_drive_freq_write) begin
      drive_freq <= cfg_drive_freq;
    end else if (state == STATE_APPLY && !sweep_abort && hop) begin
      drive_freq <= best_freq;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_event <= 1'b0;
    end else begin
      hop_event <= (state == STATE_APPLY) & !sweep_abort & hop & !cfg_drive_freq_write
                 & (best_freq != drive_freq);
    end
  end

  assign clock_request = listen_valid | sweep_start | sweep_end | sweep_abort | cfg_drive_freq_write
                       | pipeline_busy | (state != STATE_IDLE) | hop_event;
  assign idle = (state == STATE_IDLE) & !pipeline_busy;

  // 8 symbols of 32 values below 2^30 keep every energy under 2^38
  assert property (@(posedge clk) disable iff (!rst_n) !listen_valid || !high_square[15]);
  assert property (@(posedge clk) disable iff (!rst_n) !high_valid || restart || (acc_high != '1));
  assert property (@(posedge clk) disable iff (!rst_n) !sweep_start || (state == STATE_IDLE));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(square_valid && new_freq && acc_started) || (!final_valid && !compare_valid));

`ifndef SYNTHESIS
  // check history
  // The check below skips the first edge after a reset, because this clock stops through the reset and $past would
  // return values from before it. Synthesis skips this block, since building and then removing the unloaded
  // register there changes the order of the netlist.
  logic history_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= 1'b0;
    end else begin
      history_valid <= 1'b1;
    end
  end

  // clock request
  // the control registers hold on every edge that this unit did not request
  assert property (@(posedge clk) disable iff (!rst_n)
    !history_valid
    || $past(clock_request)
    || ({state, acc_started, prod_valid, square_valid, high_valid, final_valid, compare_valid, cur_found,
            best_found, hop_event, drive_freq} == $past({state, acc_started, prod_valid, square_valid, high_valid,
            final_valid, compare_valid, cur_found, best_found, hop_event, drive_freq})));
`endif

  // the request ends one cycle after the unit and its inputs fall idle
  assert property (@(posedge clk) disable iff (!rst_n)
    !clock_request
    || (state != STATE_IDLE) || pipeline_busy || listen_valid || sweep_start || sweep_end || sweep_abort
    || cfg_drive_freq_write
    || $past((state != STATE_IDLE) || pipeline_busy || listen_valid || sweep_start || sweep_end || sweep_abort
             || cfg_drive_freq_write));

  // a sweep starts with no listen value of an earlier sweep in the squaring stages
  assert property (@(posedge clk) disable iff (!rst_n) !sweep_start || !(prod_valid || square_valid || high_valid));

endmodule
