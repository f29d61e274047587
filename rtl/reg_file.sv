module reg_file (
  input  logic         clk,
  input  logic         free_clk,
  input  logic         rst_n,
  input  logic         rst_keep_n,
  output logic         clock_request,

  input  logic         req_toggle,
  input  logic         req_write,
  input  logic [6:0]   req_addr,
  input  logic [15:0]  req_wdata,
  output logic         ack_toggle,
  output logic [15:0]  ack_rdata,

  input  logic         spi_csn_sync,
  input  logic         core_in_reset,

  output logic         cfg_capture_en,
  output logic         cfg_listen_en,
  output logic [15:0]  cfg_capture_period,
  output logic [15:0]  cfg_link_timeout,
  output logic [14:0]  cfg_noise_threshold,
  output logic [14:0]  cfg_touch_threshold,
  output logic [5:0]   cfg_cm_min_count,
  output logic [3:0]   cfg_baseline_shift,
  output logic [2:0]   cfg_num_freq,
  output logic [2:0]   cfg_sym_per_freq,
  output logic [7:0]   cfg_hop_period,
  output logic [15:0]  cfg_hysteresis,
  output logic [2:0]   cfg_drive_freq,
  output logic         cfg_drive_freq_write,

  output logic         learn_request,
  output logic         soft_reset_request,
  output logic         bist_start,

  output logic [4:0]   irq_enable,
  output logic [4:0]   irq_clear,
  output logic         frame_done,
  input  logic [4:0]   irq_status,

  input  logic         baseline_valid,
  input  logic         capturing,
  input  logic         link_recovery,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_pass,
  input  logic [7:0]   bist_fail,
  input  logic         link_error,
  input  logic [2:0]   link_error_cause,
  input  logic [31:0]  frame_sum,
  input  logic         frame_sum_valid,
  input  logic [127:0] energy,
  input  logic [2:0]   drive_freq,

  input  logic         report_start,
  input  logic         report_write,
  input  logic [5:0]   report_addr,
  input  logic [15:0]  report_wdata,
  input  logic         report_done
);

  localparam int REPORT_WORDS = 42;

  logic        req_sync;
  logic        req_seen;
  logic        request;
  logic        write_request;
  logic        soft_reset_armed;

  logic [15:0] capture_period;
  logic [15:0] link_timeout;
  logic [14:0] noise_threshold;
  logic [14:0] touch_threshold;
  logic [5:0]  cm_min_count;
  logic [3:0]  baseline_shift;
  logic [2:0]  num_freq;
  logic [2:0]  sym_per_freq;
  logic [7:0]  hop_period;

  logic [2:0]  link_causes;
  logic [7:0]  link_error_count;
  logic [31:0] frame_sum_held;
  logic [31:0] report_sum0;
  logic [31:0] report_sum1;
  logic [31:0] shown_sum;
  logic [15:0] frame_count;
  logic        report_writing;
  logic        swap_pending;
  logic        swap;
  logic        active_buffer;
  logic        report_shown;
  logic [15:0] report_buffer0 [REPORT_WORDS];
  logic [15:0] report_buffer1 [REPORT_WORDS];

  logic [15:0] config_data;
  logic [15:0] datapath_data;
  logic        config_hit;
  logic [15:0] report_data;
  logic [15:0] read_data;

  // request toggle synchronizer on the free clock
  // it must see a request while this unit's clock is gated, and its output
  // then opens the gate through clock_request
  sync_2ff u_req_sync (
    .clk   (free_clk),
    .rst_n (rst_keep_n),
    .d     (req_toggle),
    .q     (req_sync)
  );

  assign request = req_sync ^ req_seen;
  assign write_request = request && req_write;

  assign clock_request = request
                       || (ack_toggle ^ req_seen)
                       || soft_reset_armed
                       || soft_reset_request
                       || learn_request
                       || bist_start
                       || cfg_drive_freq_write
                       || (|irq_clear)
                       || frame_done
                       || link_error
                       || frame_sum_valid
                       || report_start
                       || report_write
                       || report_done
                       || (swap_pending && spi_csn_sync);

  // crossing front end
  // the acknowledge follows the read data by one cycle so that both are
  // stable together on the spi_sck side
  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      req_seen <= 1'b0;
      ack_toggle <= 1'b0;
      ack_rdata <= '0;
    end else begin
      req_seen <= req_sync;
      ack_toggle <= req_seen;
      if (request && !req_write) begin
        ack_rdata <= read_data;
      end
    end
  end

  // configuration registers
  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      cfg_capture_en <= 1'b0;
      cfg_listen_en <= 1'b0;
      irq_enable <= '0;
      capture_period <= 16'h2000;
      link_timeout <= 16'h0400;
      noise_threshold <= 15'd100;
      touch_threshold <= 15'd400;
      cm_min_count <= 6'd8;
      baseline_shift <= 4'd4;
      num_freq <= 3'd7;
      sym_per_freq <= 3'd0;
      hop_period <= 8'd1;
      cfg_hysteresis <= '0;
    end else if (write_request) begin
      case (req_addr)
        7'h01: begin
          cfg_capture_en <= req_wdata[0];
          cfg_listen_en <= req_wdata[1];
        end
        7'h04: irq_enable <= req_wdata[4:0];
        7'h05: capture_period <= req_wdata;
        7'h06: link_timeout <= req_wdata;
        7'h07: noise_threshold <= req_wdata[14:0];
        7'h08: touch_threshold <= req_wdata[14:0];
        7'h09: cm_min_count <= req_wdata[5:0];
        7'h0A: baseline_shift <= req_wdata[3:0];
        7'h0B: begin
          num_freq <= req_wdata[2:0];
          sym_per_freq <= req_wdata[6:4];
        end
        7'h0C: hop_period <= req_wdata[7:0];
        7'h0D: cfg_hysteresis <= req_wdata;
        default: ;
      endcase
    end
  end

  // drive frequency write, held by noise_hop together with its hop decisions
  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      cfg_drive_freq <= '0;
      cfg_drive_freq_write <= 1'b0;
    end else begin
      cfg_drive_freq_write <= write_request && req_addr == 7'h0E;
      if (write_request && req_addr == 7'h0E) begin
        cfg_drive_freq <= req_wdata[2:0];
      end
    end
  end

  // effective values of the clamped fields
  assign cfg_capture_period = capture_period;
  assign cfg_link_timeout = link_timeout < 16'd64 ? 16'd64 : link_timeout;
  assign cfg_noise_threshold = noise_threshold;
  assign cfg_touch_threshold = touch_threshold == '0 ? 15'd1 : touch_threshold;
  assign cfg_cm_min_count = cm_min_count;
  assign cfg_baseline_shift = baseline_shift;
  assign cfg_num_freq = num_freq;
  assign cfg_sym_per_freq = sym_per_freq;
  assign cfg_hop_period = hop_period == '0 ? 8'd1 : hop_period;

  // soft reset, issued with the acknowledge so that the write completes first
  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      soft_reset_armed <= 1'b0;
      soft_reset_request <= 1'b0;
    end else begin
      soft_reset_armed <= write_request && req_addr == 7'h01 && req_wdata[3] && !core_in_reset;
      soft_reset_request <= soft_reset_armed;
    end
  end

  // command pulses and interrupt clears
  // writes to datapath registers are dropped while the datapath is in soft reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learn_request <= 1'b0;
      bist_start <= 1'b0;
      irq_clear <= '0;
    end else begin
      learn_request <= write_request && req_addr == 7'h01 && req_wdata[2] && !core_in_reset;
      bist_start <= write_request && req_addr == 7'h01 && req_wdata[4] && !core_in_reset;
      if (write_request && req_addr == 7'h03 && !core_in_reset) begin
        irq_clear <= req_wdata[4:0];
      end else begin
        irq_clear <= '0;
      end
    end
  end

  // link status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_causes <= '0;
      link_error_count <= '0;
    end else begin
      if (link_error) begin
        link_causes <= link_causes | link_error_cause;
      end else if (write_request && req_addr == 7'h0F && !core_in_reset) begin
        link_causes <= link_causes & ~req_wdata[2:0];
      end
      if (link_error && link_error_count != 8'hFF) begin
        link_error_count <= link_error_count + 8'd1;
      end
    end
  end

  // frame sum of the last decoded capture, waiting for its report
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sum_held <= '0;
    end else if (frame_sum_valid) begin
      frame_sum_held <= frame_sum;
    end
  end

  // report swap
  // a start cancels a pending swap, and the swap waits for spi_csn high so
  // that a burst read never spans two reports
  assign swap = swap_pending && !report_writing && !report_start && spi_csn_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_writing <= 1'b0;
      swap_pending <= 1'b0;
      active_buffer <= 1'b0;
      report_shown <= 1'b0;
      frame_count <= '0;
      frame_done <= 1'b0;
    end else begin
      if (report_start) begin
        report_writing <= 1'b1;
      end else if (report_done) begin
        report_writing <= 1'b0;
      end

      if (report_start || swap) begin
        swap_pending <= 1'b0;
      end else if (report_done) begin
        swap_pending <= 1'b1;
      end

      if (swap) begin
        active_buffer <= ~active_buffer;
        report_shown <= 1'b1;
        frame_count <= frame_count + 16'd1;
      end
      frame_done <= swap;
    end
  end

  // report buffers, written on the inactive side only
  // the frame sum is copied in at the report start so that it travels with its report
  always_ff @(posedge clk) begin
    for (int i = 0; i < REPORT_WORDS; i++) begin
      if (report_write && report_addr == 6'(i)) begin
        if (active_buffer) begin
          report_buffer0[i] <= report_wdata;
        end else begin
          report_buffer1[i] <= report_wdata;
        end
      end
    end
    if (report_start) begin
      if (active_buffer) begin
        report_sum0 <= frame_sum_held;
      end else begin
        report_sum1 <= frame_sum_held;
      end
    end
  end

  // read multiplexer
  always_comb begin
    config_hit = 1'b1;
    case (req_addr)
      7'h00: config_data = 16'h4B54;
      7'h01: config_data = {14'd0, cfg_listen_en, cfg_capture_en};
      7'h04: config_data = {11'd0, irq_enable};
      7'h05: config_data = capture_period;
      7'h06: config_data = link_timeout;
      7'h07: config_data = {1'b0, noise_threshold};
      7'h08: config_data = {1'b0, touch_threshold};
      7'h09: config_data = {10'd0, cm_min_count};
      7'h0A: config_data = {12'd0, baseline_shift};
      7'h0B: config_data = {9'd0, sym_per_freq, 1'b0, num_freq};
      7'h0C: config_data = {8'd0, hop_period};
      7'h0D: config_data = cfg_hysteresis;
      7'h0E: config_data = {13'd0, drive_freq};
      default: begin
        config_data = '0;
        config_hit = 1'b0;
      end
    endcase
  end

  always_comb begin
    report_data = '0;
    for (int i = 0; i < REPORT_WORDS; i++) begin
      if (req_addr[5:0] == 6'(i)) begin
        report_data = active_buffer ? report_buffer1[i] : report_buffer0[i];
      end
    end
  end

  assign shown_sum = active_buffer ? report_sum1 : report_sum0;

  always_comb begin
    datapath_data = '0;
    if (req_addr[6]) begin
      if (report_shown) begin
        datapath_data = report_data;
      end
    end else begin
      case (req_addr[5:0])
        6'h02: datapath_data = {9'd0, swap_pending, bist_pass, bist_done, bist_busy, link_recovery, capturing, baseline_valid};
        6'h03: datapath_data = {11'd0, irq_status};
        6'h0F: datapath_data = {link_error_count, 5'd0, link_causes};
        6'h10: datapath_data = frame_count;
        6'h11: datapath_data = report_shown ? shown_sum[15:0] : 16'd0;
        6'h12: datapath_data = report_shown ? shown_sum[31:16] : 16'd0;
        6'h13: datapath_data = {8'd0, bist_fail};
        6'h18: datapath_data = energy[15:0];
        6'h19: datapath_data = energy[31:16];
        6'h1A: datapath_data = energy[47:32];
        6'h1B: datapath_data = energy[63:48];
        6'h1C: datapath_data = energy[79:64];
        6'h1D: datapath_data = energy[95:80];
        6'h1E: datapath_data = energy[111:96];
        6'h1F: datapath_data = energy[127:112];
        default: datapath_data = '0;
      endcase
    end
  end

  assign read_data = config_hit ? config_data : (core_in_reset ? 16'd0 : datapath_data);

  // clock request
  // The register clock also runs for irq_ctrl, so these registers must hold on every edge that this unit did not
  // request. A reset between two edges may return them to their reset values.
  assert property (@(posedge clk) disable iff (!rst_keep_n)
    $past(clock_request)
    || ({req_seen, ack_toggle, ack_rdata, soft_reset_armed, cfg_drive_freq_write, cfg_capture_en, cfg_listen_en,
            irq_enable, cfg_hysteresis, cfg_drive_freq} == $past({req_seen, ack_toggle, ack_rdata,
            soft_reset_armed, cfg_drive_freq_write, cfg_capture_en, cfg_listen_en, irq_enable, cfg_hysteresis,
            cfg_drive_freq}))
    || ({req_seen, ack_toggle, ack_rdata, soft_reset_armed, cfg_drive_freq_write, cfg_capture_en, cfg_listen_en,
            irq_enable, cfg_hysteresis, cfg_drive_freq} == '0));
  assert property (@(posedge clk) disable iff (!rst_keep_n)
    $past(clock_request)
    || ({capture_period, link_timeout, noise_threshold, touch_threshold, cm_min_count, baseline_shift, num_freq,
            sym_per_freq, hop_period} == $past({capture_period, link_timeout, noise_threshold, touch_threshold,
            cm_min_count, baseline_shift, num_freq, sym_per_freq, hop_period}))
    || ({capture_period, link_timeout, noise_threshold, touch_threshold, cm_min_count, baseline_shift, num_freq,
            sym_per_freq, hop_period} == {16'h2000, 16'h0400, 15'd100, 15'd400, 6'd8, 4'd4, 3'd7, 3'd0, 8'd1}));
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(clock_request)
    || ({learn_request, bist_start, irq_clear, link_causes, link_error_count, frame_count, report_writing,
            swap_pending, active_buffer, report_shown, frame_done} == $past({learn_request, bist_start, irq_clear,
            link_causes, link_error_count, frame_count, report_writing, swap_pending, active_buffer, report_shown,
            frame_done}))
    || ({learn_request, bist_start, irq_clear, link_causes, link_error_count, frame_count, report_writing,
            swap_pending, active_buffer, report_shown, frame_done} == '0));

endmodule
