module tfp_core #(
  parameter int DECODE_COLUMNS = 32
) (
  input  logic       clk,
  input  logic       fe_clk,
  input  logic       fe_frame,
  input  logic [7:0] fe_data,
  input  logic       rst_n,
  output logic [5:0] fe_sym,
  output logic       fe_sym_stb,
  output logic [2:0] fe_freq,
  output logic       fe_listen,
  input  logic       spi_sck,
  input  logic       spi_csn,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // test clocking
  logic fe_clk_int;
  logic spi_sck_int;

  clock_mux u_fe_clk_mux (
    .clk0    (fe_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (fe_clk_int)
  );

  clock_mux u_spi_clk_mux (
    .clk0    (spi_sck),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (spi_sck_int)
  );

  // resets
  logic rst_clk_n;
  logic rst_fe_n;
  logic rst_core_q;
  logic rst_core_n;
  logic soft_reset_request;
  logic [2:0] soft_reset_count;

  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_clk_n)
  );

  reset_sync u_fe_reset (
    .clk       (fe_clk_int),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_fe_n)
  );

  // soft reset holds the datapath for four cycles
  always_ff @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      soft_reset_count <= '0;
      rst_core_q <= 1'b0;
    end else begin
      if (soft_reset_request) begin
        soft_reset_count <= 3'd4;
      end else if (soft_reset_count != 3'd0) begin
        soft_reset_count <= soft_reset_count - 3'd1;
      end
      rst_core_q <= !soft_reset_request && (soft_reset_count == 3'd0);
    end
  end

  // scan controls the datapath reset from the pad
  assign rst_core_n = test_mode ? rst_n : rst_core_q;

  // scan outputs are stitched after placement
  assign scan_out = 4'b0000;

  // unit clocks
  logic clk_seq;
  logic clk_raw;
  logic clk_hop;
  logic clk_decode;
  logic clk_post;
  logic clk_segment;
  logic clk_regs;
  logic clk_mbist;
  logic seq_clock_request;
  logic raw_clock_request;
  logic hop_clock_request;
  logic decode_clock_request;
  logic baseline_clock_request;
  logic row_noise_clock_request;
  logic segment_clock_request;
  logic regs_clock_request;
  logic reg_file_clock_request;
  logic irq_clock_request;
  logic mbist_clock_request;

  assign regs_clock_request = reg_file_clock_request | irq_clock_request;

  clock_gate u_seq_gate (
    .clk         (clk),
    .enable      (seq_clock_request),
    .test_enable (scan_en),
    .gated_clk   (clk_seq)
  );

  clock_gate u_raw_gate (
    .clk         (clk),
    .enable      (raw_clock_request),
    .test_enable (scan_en),
    .gated_clk   (clk_raw)
  );

  clock_gate u_hop_gate (
    .clk         (clk),
    .enable      (hop_clock_request),
    .test_enable (scan_en),
    .gated_clk   (clk_hop)
  );

  clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (decode_clock_request),
    .test_enable (scan_en),
    .gated_clk   (clk_decode)
  );

  clock_gate u_post_gate (
    .clk         (clk),
    .enable      (baseline_clock_request | row_noise_clock_request),
    .test_enable (scan_en),
    .gated_clk   (clk_post)
  );

  clock_gate u_segment_gate (
    .clk         (clk),
    .enable      (segment_clock_request),
    .test_enable (scan_en),
    .gated_clk   (clk_segment)
  );

  clock_gate u_regs_gate (
    .clk         (clk),
    .enable      (regs_clock_request),
    .test_enable (scan_en),
    .gated_clk   (clk_regs)
  );

  clock_gate u_mbist_gate (
    .clk         (clk),
    .enable      (mbist_clock_request),
    .test_enable (scan_en),
    .gated_clk   (clk_mbist)
  );

  // memory clocks
  // each memory group runs while any unit that reads or writes it has its clock, so that a read strobe
  // and its read register are clocked whenever the reading unit is
  logic clk_raw_memory;
  logic clk_frame_memory;
  logic clk_base_memory;
  logic raw_memory_clock_request;
  logic frame_memory_clock_request;
  logic base_memory_clock_request;
  logic [3:0] raw_read_pending;
  logic [1:0] frame_read_pending;
  logic [1:0] base_read_pending;

  assign raw_memory_clock_request = raw_clock_request | decode_clock_request | mbist_clock_request
                                    | (raw_read_pending != 4'd0);
  assign frame_memory_clock_request = decode_clock_request | baseline_clock_request | row_noise_clock_request
                                      | mbist_clock_request | (frame_read_pending != 2'd0);
  assign base_memory_clock_request = baseline_clock_request | row_noise_clock_request | mbist_clock_request
                                     | (base_read_pending != 2'd0);

  clock_gate u_raw_memory_gate (
    .clk         (clk),
    .enable      (raw_memory_clock_request),
    .test_enable (scan_en),
    .gated_clk   (clk_raw_memory)
  );

  clock_gate u_frame_memory_gate (
    .clk         (clk),
    .enable      (frame_memory_clock_request),
    .test_enable (scan_en),
    .gated_clk   (clk_frame_memory)
  );

  clock_gate u_base_memory_gate (
    .clk         (clk),
    .enable      (base_memory_clock_request),
    .test_enable (scan_en),
    .gated_clk   (clk_base_memory)
  );

  // link fifo
  logic [8*18-1:0] fifo_words;
  logic [3:0]      fifo_wr_gray;
  logic [3:0]      fifo_rd_gray;

  link_rx u_link_rx (
    .fe_clk     (fe_clk_int),
    .rst_fe_n   (rst_fe_n),
    .fe_data    (fe_data),
    .fe_frame   (fe_frame),
    .fifo_words (fifo_words),
    .wr_gray    (fifo_wr_gray),
    .rd_gray    (fifo_rd_gray)
  );

  // configuration
  logic        cfg_capture_en;
  logic        cfg_listen_en;
  logic [15:0] cfg_capture_period;
  logic [15:0] cfg_link_timeout;
  logic [14:0] cfg_noise_threshold;
  logic [14:0] cfg_touch_threshold;
  logic [5:0]  cfg_cm_min_count;
  logic [3:0]  cfg_baseline_shift;
  logic [2:0]  cfg_num_freq;
  logic [2:0]  cfg_sym_per_freq;
  logic [7:0]  cfg_hop_period;
  logic [15:0] cfg_hysteresis;
  logic        cfg_drive_freq_write;
  logic [2:0]  cfg_drive_freq;
  logic        learn_request;
  logic        bist_start;

  // capture sequencing
  logic       sym_issue;
  logic       sym_toggle;
  logic       sym_listen;
  logic [5:0] sym_index;
  logic [2:0] sym_freq;
  logic       sym_last;
  logic       sym_learn;
  logic       sym_done;
  logic       link_error;
  logic [2:0] link_error_cause;
  logic       link_quiet;
  logic       bank_free;
  logic       bank_ready;
  logic       bank_ready_learn;
  logic       baseline_valid;
  logic       capturing;
  logic       link_recovery;
  logic       seq_idle;
  logic       raw_idle;
  logic       hop_idle;
  logic       decode_idle;
  logic       post_idle;
  logic       segment_idle;
  logic       learn_written;
  logic       bist_busy;
  logic       bist_accepted;
  logic [2:0] drive_freq;
  logic        listen_valid;
  logic [15:0] listen_value;
  logic [2:0]  listen_freq;
  logic        sweep_start;
  logic        sweep_end;
  logic        sweep_abort;

  frame_seq u_frame_seq (
    .clk                (clk_seq),
    .clk_free           (clk),
    .rst_n              (rst_core_n),
    .rst_keep_n         (rst_clk_n),
    .clock_request      (seq_clock_request),
    .cfg_capture_en     (cfg_capture_en),
    .cfg_listen_en      (cfg_listen_en),
    .cfg_capture_period (cfg_capture_period),
    .cfg_num_freq       (cfg_num_freq),
    .cfg_sym_per_freq   (cfg_sym_per_freq),
    .cfg_hop_period     (cfg_hop_period),
    .learn_request      (learn_request),
    .drive_freq         (drive_freq),
    .sym_done           (sym_done),
    .link_error         (link_error),
    .link_quiet         (link_quiet),
    .bank_free          (bank_free),
    .bank_ready         (bank_ready),
    .bank_ready_learn   (bank_ready_learn),
    .bist_busy          (bist_busy),
    .learn_written      (learn_written),
    .bist_accepted      (bist_accepted),
    .sweep_end          (sweep_end),
    .hop_idle           (hop_idle),
    .fe_sym             (fe_sym),
    .fe_sym_stb         (fe_sym_stb),
    .fe_freq            (fe_freq),
    .fe_listen          (fe_listen),
    .sym_issue          (sym_issue),
    .sym_toggle         (sym_toggle),
    .sym_listen         (sym_listen),
    .sym_index          (sym_index),
    .sym_freq           (sym_freq),
    .sym_last           (sym_last),
    .sym_learn          (sym_learn),
    .baseline_valid     (baseline_valid),
    .capturing          (capturing),
    .link_recovery      (link_recovery),
    .idle               (seq_idle)
  );

  // raw capture
  logic [3:0]   raw_a_en;
  logic [8:0]   raw_a_addr;
  logic [31:0]  raw_a_wdata;
  logic         raw_a_wmask_low;
  logic         raw_a_wmask_high;
  logic [3:0]   raw_b_en;
  logic [8:0]   raw_b_addr;
  logic [127:0] raw_a_rdata;
  logic [127:0] raw_b_rdata;
  logic         bank_ready_id;
  logic         bank_release;
  logic         bank_release_id;

  raw_ctrl u_raw_ctrl (
    .clk              (clk_raw),
    .clk_free         (clk),
    .rst_n            (rst_core_n),
    .rst_keep_n       (rst_clk_n),
    .clock_request    (raw_clock_request),
    .cfg_link_timeout (cfg_link_timeout),
    .fifo_words       (fifo_words),
    .wr_gray          (fifo_wr_gray),
    .rd_gray          (fifo_rd_gray),
    .sym_issue        (sym_issue),
    .sym_toggle       (sym_toggle),
    .sym_listen       (sym_listen),
    .sym_index        (sym_index),
    .sym_freq         (sym_freq),
    .sym_last         (sym_last),
    .sym_learn        (sym_learn),
    .sym_done         (sym_done),
    .link_error       (link_error),
    .link_error_cause (link_error_cause),
    .link_quiet       (link_quiet),
    .bank_free        (bank_free),
    .raw_a_en         (raw_a_en),
    .raw_a_addr       (raw_a_addr),
    .raw_a_wdata      (raw_a_wdata),
    .raw_a_wmask_low  (raw_a_wmask_low),
    .raw_a_wmask_high (raw_a_wmask_high),
    .bank_ready       (bank_ready),
    .bank_ready_id    (bank_ready_id),
    .bank_ready_learn (bank_ready_learn),
    .bank_release     (bank_release),
    .bank_release_id  (bank_release_id),
    .listen_valid     (listen_valid),
    .listen_value     (listen_value),
    .listen_freq      (listen_freq),
    .sweep_start      (sweep_start),
    .sweep_end        (sweep_end),
    .sweep_abort      (sweep_abort),
    .idle             (raw_idle)
  );

  // noise hop
  logic            hop_event;
  logic [8*16-1:0] energy;

  noise_hop u_noise_hop (
    .clk                  (clk_hop),
    .rst_n                (rst_core_n),
    .rst_keep_n           (rst_clk_n),
    .clock_request        (hop_clock_request),
    .listen_valid         (listen_valid),
    .listen_value         (listen_value),
    .listen_freq          (listen_freq),
    .sweep_start          (sweep_start),
    .sweep_end            (sweep_end),
    .sweep_abort          (sweep_abort),
    .cfg_hysteresis       (cfg_hysteresis),
    .cfg_drive_freq_write (cfg_drive_freq_write),
    .cfg_drive_freq       (cfg_drive_freq),
    .drive_freq           (drive_freq),
    .hop_event            (hop_event),
    .energy               (energy),
    .idle                 (hop_idle)
  );

  // decode
  logic [1:0]  decode_frame_en;
  logic [8:0]  decode_frame_addr [2];
  logic [31:0] decode_frame_wdata [2];
  logic [1:0]  decode_frame_wmask_low;
  logic [1:0]  decode_frame_wmask_high;
  logic        decode_frame_learn;
  logic [1:0]  half_ready;
  logic        half_learn;
  logic [1:0]  half_release;
  logic [1:0]  frame_owner_post;
  logic [31:0] frame_sum;
  logic        frame_sum_valid;

  decode_array #(
    .DECODE_COLUMNS (DECODE_COLUMNS)
  ) u_decode_array (
    .clk              (clk_decode),
    .rst_n            (rst_core_n),
    .clock_request    (decode_clock_request),
    .idle             (decode_idle),
    .bank_ready       (bank_ready),
    .bank_ready_id    (bank_ready_id),
    .bank_ready_learn (bank_ready_learn),
    .bank_release     (bank_release),
    .bank_release_id  (bank_release_id),
    .raw_b_en         (raw_b_en),
    .raw_b_addr       (raw_b_addr),
    .raw_rdata0       (raw_b_rdata[31:0]),
    .raw_rdata1       (raw_b_rdata[63:32]),
    .raw_rdata2       (raw_b_rdata[95:64]),
    .raw_rdata3       (raw_b_rdata[127:96]),
    .frame_en         (decode_frame_en),
    .frame_addr0      (decode_frame_addr[0]),
    .frame_addr1      (decode_frame_addr[1]),
    .frame_wdata0     (decode_frame_wdata[0]),
    .frame_wdata1     (decode_frame_wdata[1]),
    .frame_wmask_low  (decode_frame_wmask_low),
    .frame_wmask_high (decode_frame_wmask_high),
    .frame_learn      (decode_frame_learn),
    .half_ready       (half_ready),
    .half_learn       (half_learn),
    .half_release     (half_release),
    .frame_owner_post (frame_owner_post),
    .frame_sum        (frame_sum),
    .frame_sum_valid  (frame_sum_valid)
  );

  // post-processing
  logic [1:0]         post_frame_en;
  logic [8:0]         post_frame_addr [2];
  logic [63:0]        frame_rdata;
  logic [1:0]         base_en;
  logic [1:0]         base_write;
  logic [8:0]         base_addr [2];
  logic [63:0]        base_wdata [2];
  logic [1:0]         base_wmask_low;
  logic [1:0]         base_wmask_high;
  logic [127:0]       base_rdata;
  logic               row_start;
  logic [14:0]        row_noise_threshold;
  logic [14:0]        row_touch_threshold;
  logic [5:0]         row_cm_min_count;
  logic               load_valid;
  logic signed [16:0] load_delta_even;
  logic signed [16:0] load_delta_odd;
  logic               pair_next;
  logic               cm_ready;
  logic signed [15:0] pair_cd_even;
  logic signed [15:0] pair_cd_odd;
  logic               pair_flag_even;
  logic               pair_flag_odd;
  logic               node_valid;
  logic               node_ready;
  logic [5:0]         node_row;
  logic [4:0]         node_line;
  logic [15:0]        node_cd;
  logic               node_flag;
  logic               node_learn;
  logic               node_last;

  baseline u_baseline (
    .clk                 (clk_post),
    .rst_n               (rst_core_n),
    .clock_request       (baseline_clock_request),
    .half_ready          (half_ready),
    .half_learn          (half_learn),
    .half_release        (half_release),
    .decode_write        (decode_frame_en),
    .decode_learn        (decode_frame_learn),
    .decode_addr         (decode_frame_addr[0]),
    .decode_odd          (decode_frame_wmask_high[0]),
    .decode_value0       (decode_frame_wdata[0][15:0]),
    .decode_value1       (decode_frame_wdata[1][15:0]),
    .frame_en            (post_frame_en),
    .frame_addr0         (post_frame_addr[0]),
    .frame_addr1         (post_frame_addr[1]),
    .frame_rdata0        (frame_rdata[31:0]),
    .frame_rdata1        (frame_rdata[63:32]),
    .base_en             (base_en),
    .base_write          (base_write),
    .base_addr0          (base_addr[0]),
    .base_addr1          (base_addr[1]),
    .base_wdata0         (base_wdata[0]),
    .base_wdata1         (base_wdata[1]),
    .base_wmask_low      (base_wmask_low),
    .base_wmask_high     (base_wmask_high),
    .base_rdata0         (base_rdata[63:0]),
    .base_rdata1         (base_rdata[127:64]),
    .cfg_noise_threshold (cfg_noise_threshold),
    .cfg_touch_threshold (cfg_touch_threshold),
    .cfg_cm_min_count    (cfg_cm_min_count),
    .cfg_baseline_shift  (cfg_baseline_shift),
    .row_start           (row_start),
    .row_noise_threshold (row_noise_threshold),
    .row_touch_threshold (row_touch_threshold),
    .row_cm_min_count    (row_cm_min_count),
    .load_valid          (load_valid),
    .load_delta_even     (load_delta_even),
    .load_delta_odd      (load_delta_odd),
    .pair_next           (pair_next),
    .cm_ready            (cm_ready),
    .pair_cd_even        (pair_cd_even),
    .pair_cd_odd         (pair_cd_odd),
    .pair_flag_even      (pair_flag_even),
    .pair_flag_odd       (pair_flag_odd),
    .node_valid          (node_valid),
    .node_ready          (node_ready),
    .node_row            (node_row),
    .node_line           (node_line),
    .node_cd             (node_cd),
    .node_flag           (node_flag),
    .node_learn          (node_learn),
    .node_last           (node_last),
    .learn_written       (learn_written),
    .idle                (post_idle)
  );

  row_noise u_row_noise (
    .clk                 (clk_post),
    .rst_n               (rst_core_n),
    .clock_request       (row_noise_clock_request),
    .row_start           (row_start),
    .row_noise_threshold (row_noise_threshold),
    .row_touch_threshold (row_touch_threshold),
    .row_cm_min_count    (row_cm_min_count),
    .load_valid          (load_valid),
    .load_delta_even     (load_delta_even),
    .load_delta_odd      (load_delta_odd),
    .pair_next           (pair_next),
    .cm_ready            (cm_ready),
    .pair_cd_even        (pair_cd_even),
    .pair_cd_odd         (pair_cd_odd),
    .pair_flag_even      (pair_flag_even),
    .pair_flag_odd       (pair_flag_odd)
  );

  // segmentation
  logic        report_start;
  logic        report_write;
  logic [5:0]  report_addr;
  logic [15:0] report_wdata;
  logic        report_done;

  segment u_segment (
    .clk           (clk_segment),
    .rst_n         (rst_core_n),
    .clock_request (segment_clock_request),
    .node_valid    (node_valid),
    .node_ready    (node_ready),
    .node_row      (node_row),
    .node_line     (node_line),
    .node_cd       (node_cd),
    .node_flag     (node_flag),
    .node_learn    (node_learn),
    .node_last     (node_last),
    .report_start  (report_start),
    .report_write  (report_write),
    .report_addr   (report_addr),
    .report_wdata  (report_wdata),
    .report_done   (report_done),
    .idle          (segment_idle)
  );

  // spi target
  logic        req_toggle;
  logic        req_write;
  logic [6:0]  req_addr;
  logic [15:0] req_wdata;
  logic        ack_toggle;
  logic [15:0] ack_rdata;

  spi_target u_spi_target (
    .spi_sck    (spi_sck_int),
    .spi_csn    (spi_csn),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .rst_n      (rst_n),
    .req_toggle (req_toggle),
    .req_write  (req_write),
    .req_addr   (req_addr),
    .req_wdata  (req_wdata),
    .ack_toggle (ack_toggle),
    .ack_rdata  (ack_rdata)
  );

  // registers and interrupts
  logic       spi_csn_sync;
  logic       bist_done;
  logic       bist_done_event;
  logic       bist_pass;
  logic       bist_refused;
  logic [7:0] bist_fail;
  logic       frame_done;
  logic [4:0] irq_enable;
  logic [4:0] irq_clear;
  logic [4:0] irq_status;

  sync_2ff u_csn_sync (
    .clk   (clk),
    .rst_n (rst_clk_n),
    .d     (spi_csn),
    .q     (spi_csn_sync)
  );

  reg_file u_reg_file (
    .clk                  (clk_regs),
    .free_clk             (clk),
    .rst_n                (rst_core_n),
    .rst_keep_n           (rst_clk_n),
    .clock_request        (reg_file_clock_request),
    .req_toggle           (req_toggle),
    .req_write            (req_write),
    .req_addr             (req_addr),
    .req_wdata            (req_wdata),
    .ack_toggle           (ack_toggle),
    .ack_rdata            (ack_rdata),
    .spi_csn_sync         (spi_csn_sync),
    .core_in_reset        (!rst_core_q),
    .cfg_capture_en       (cfg_capture_en),
    .cfg_listen_en        (cfg_listen_en),
    .cfg_capture_period   (cfg_capture_period),
    .cfg_link_timeout     (cfg_link_timeout),
    .cfg_noise_threshold  (cfg_noise_threshold),
    .cfg_touch_threshold  (cfg_touch_threshold),
    .cfg_cm_min_count     (cfg_cm_min_count),
    .cfg_baseline_shift   (cfg_baseline_shift),
    .cfg_num_freq         (cfg_num_freq),
    .cfg_sym_per_freq     (cfg_sym_per_freq),
    .cfg_hop_period       (cfg_hop_period),
    .cfg_hysteresis       (cfg_hysteresis),
    .cfg_drive_freq       (cfg_drive_freq),
    .cfg_drive_freq_write (cfg_drive_freq_write),
    .learn_request        (learn_request),
    .soft_reset_request   (soft_reset_request),
    .bist_start           (bist_start),
    .irq_enable           (irq_enable),
    .irq_clear            (irq_clear),
    .frame_done           (frame_done),
    .irq_status           (irq_status),
    .baseline_valid       (baseline_valid),
    .capturing            (capturing),
    .link_recovery        (link_recovery),
    .bist_busy            (bist_busy),
    .bist_done            (bist_done),
    .bist_pass            (bist_pass),
    .bist_fail            (bist_fail),
    .link_error           (link_error),
    .link_error_cause     (link_error_cause),
    .frame_sum            (frame_sum),
    .frame_sum_valid      (frame_sum_valid),
    .energy               (energy),
    .drive_freq           (drive_freq),
    .report_start         (report_start),
    .report_write         (report_write),
    .report_addr          (report_addr),
    .report_wdata         (report_wdata),
    .report_done          (report_done)
  );

  irq_ctrl u_irq_ctrl (
    .clk           (clk_regs),
    .rst_n         (rst_core_n),
    .rst_keep_n    (rst_clk_n),
    .clock_request (irq_clock_request),
    .frame_done    (frame_done),
    .link_error    (link_error),
    .bist_done     (bist_done_event),
    .bist_refused  (bist_refused),
    .hop_event     (hop_event),
    .irq_clear     (irq_clear),
    .irq_enable    (irq_enable),
    .irq_status    (irq_status),
    .irq           (irq)
  );

  // memory bist
  logic       bist_en;
  logic       bist_men_port_a;
  logic       bist_men_port_b;
  logic       bist_men_single;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       bist_data;

  mbist u_mbist (
    .clk             (clk_mbist),
    .rst_n           (rst_core_n),
    .clock_request   (mbist_clock_request),
    .bist_start      (bist_start),
    .cfg_capture_en  (cfg_capture_en),
    .datapath_idle   (seq_idle & raw_idle & decode_idle & post_idle & segment_idle & hop_idle),
    .bist_accepted   (bist_accepted),
    .bist_refused    (bist_refused),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_done_event (bist_done_event),
    .bist_pass       (bist_pass),
    .bist_fail       (bist_fail),
    .bist_en         (bist_en),
    .bist_men_port_a (bist_men_port_a),
    .bist_men_port_b (bist_men_port_b),
    .bist_men_single (bist_men_single),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .raw_a_rdata     (raw_a_rdata),
    .raw_b_rdata     (raw_b_rdata),
    .frame_rdata     (frame_rdata),
    .base_rdata      (base_rdata)
  );

  // raw memories: port A written by raw_ctrl, port B read by the decoder
  sram_2p_512x32 u_raw0 (
    .clk          (clk_raw_memory),
    .test_enable  (scan_en),
    .a_en         (raw_a_en[0]),
    .a_write      (1'b1),
    .a_addr       (raw_a_addr),
    .a_wdata      (raw_a_wdata),
    .a_wmask_low  (raw_a_wmask_low),
    .a_wmask_high (raw_a_wmask_high),
    .a_rdata      (raw_a_rdata[31:0]),
    .b_en         (raw_b_en[0]),
    .b_write      (1'b0),
    .b_addr       (raw_b_addr),
    .b_wdata      (32'd0),
    .b_wmask_low  (1'b0),
    .b_wmask_high (1'b0),
    .b_rdata      (raw_b_rdata[31:0]),
    .read_pending (raw_read_pending[0]),
    .bist_en      (bist_en),
    .a_bist_men   (bist_men_port_a),
    .a_bist_wen   (bist_wen),
    .a_bist_ren   (bist_ren),
    .a_bist_addr  (bist_addr),
    .a_bist_din   ({32{bist_data}}),
    .b_bist_men   (bist_men_port_b),
    .b_bist_wen   (bist_wen),
    .b_bist_ren   (bist_ren),
    .b_bist_addr  (bist_addr),
    .b_bist_din   ({32{bist_data}})
  );

  sram_2p_512x32 u_raw1 (
    .clk          (clk_raw_memory),
    .test_enable  (scan_en),
    .a_en         (raw_a_en[1]),
    .a_write      (1'b1),
    .a_addr       (raw_a_addr),
    .a_wdata      (raw_a_wdata),
    .a_wmask_low  (raw_a_wmask_low),
    .a_wmask_high (raw_a_wmask_high),
    .a_rdata      (raw_a_rdata[63:32]),
    .b_en         (raw_b_en[1]),
    .b_write      (1'b0),
    .b_addr       (raw_b_addr),
    .b_wdata      (32'd0),
    .b_wmask_low  (1'b0),
    .b_wmask_high (1'b0),
    .b_rdata      (raw_b_rdata[63:32]),
    .read_pending (raw_read_pending[1]),
    .bist_en      (bist_en),
    .a_bist_men   (bist_men_port_a),
    .a_bist_wen   (bist_wen),
    .a_bist_ren   (bist_ren),
    .a_bist_addr  (bist_addr),
    .a_bist_din   ({32{bist_data}}),
    .b_bist_men   (bist_men_port_b),
    .b_bist_wen   (bist_wen),
    .b_bist_ren   (bist_ren),
    .b_bist_addr  (bist_addr),
    .b_bist_din   ({32{bist_data}})
  );

  sram_2p_512x32 u_raw2 (
    .clk          (clk_raw_memory),
    .test_enable  (scan_en),
    .a_en         (raw_a_en[2]),
    .a_write      (1'b1),
    .a_addr       (raw_a_addr),
    .a_wdata      (raw_a_wdata),
    .a_wmask_low  (raw_a_wmask_low),
    .a_wmask_high (raw_a_wmask_high),
    .a_rdata      (raw_a_rdata[95:64]),
    .b_en         (raw_b_en[2]),
    .b_write      (1'b0),
    .b_addr       (raw_b_addr),
    .b_wdata      (32'd0),
    .b_wmask_low  (1'b0),
    .b_wmask_high (1'b0),
    .b_rdata      (raw_b_rdata[95:64]),
    .read_pending (raw_read_pending[2]),
    .bist_en      (bist_en),
    .a_bist_men   (bist_men_port_a),
    .a_bist_wen   (bist_wen),
    .a_bist_ren   (bist_ren),
    .a_bist_addr  (bist_addr),
    .a_bist_din   ({32{bist_data}}),
    .b_bist_men   (bist_men_port_b),
    .b_bist_wen   (bist_wen),
    .b_bist_ren   (bist_ren),
    .b_bist_addr  (bist_addr),
    .b_bist_din   ({32{bist_data}})
  );

  sram_2p_512x32 u_raw3 (
    .clk          (clk_raw_memory),
    .test_enable  (scan_en),
    .a_en         (raw_a_en[3]),
    .a_write      (1'b1),
    .a_addr       (raw_a_addr),
    .a_wdata      (raw_a_wdata),
    .a_wmask_low  (raw_a_wmask_low),
    .a_wmask_high (raw_a_wmask_high),
    .a_rdata      (raw_a_rdata[127:96]),
    .b_en         (raw_b_en[3]),
    .b_write      (1'b0),
    .b_addr       (raw_b_addr),
    .b_wdata      (32'd0),
    .b_wmask_low  (1'b0),
    .b_wmask_high (1'b0),
    .b_rdata      (raw_b_rdata[127:96]),
    .read_pending (raw_read_pending[3]),
    .bist_en      (bist_en),
    .a_bist_men   (bist_men_port_a),
    .a_bist_wen   (bist_wen),
    .a_bist_ren   (bist_ren),
    .a_bist_addr  (bist_addr),
    .a_bist_din   ({32{bist_data}}),
    .b_bist_men   (bist_men_port_b),
    .b_bist_wen   (bist_wen),
    .b_bist_ren   (bist_ren),
    .b_bist_addr  (bist_addr),
    .b_bist_din   ({32{bist_data}})
  );

  // frame memories: written by the decoder, read by post-processing while it owns the half
  sram_1p_512x32 u_frame0 (
    .clk         (clk_frame_memory),
    .test_enable (scan_en),
    .en          (frame_owner_post[0] ? post_frame_en[0] : decode_frame_en[0]),
    .write       (!frame_owner_post[0]),
    .addr        (frame_owner_post[0] ? post_frame_addr[0] : decode_frame_addr[0]),
    .wdata       (decode_frame_wdata[0]),
    .wmask_low   (decode_frame_wmask_low[0]),
    .wmask_high  (decode_frame_wmask_high[0]),
    .rdata       (frame_rdata[31:0]),
    .read_pending (frame_read_pending[0]),
    .bist_en     (bist_en),
    .bist_men    (bist_men_single),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    ({32{bist_data}})
  );

  sram_1p_512x32 u_frame1 (
    .clk         (clk_frame_memory),
    .test_enable (scan_en),
    .en          (frame_owner_post[1] ? post_frame_en[1] : decode_frame_en[1]),
    .write       (!frame_owner_post[1]),
    .addr        (frame_owner_post[1] ? post_frame_addr[1] : decode_frame_addr[1]),
    .wdata       (decode_frame_wdata[1]),
    .wmask_low   (decode_frame_wmask_low[1]),
    .wmask_high  (decode_frame_wmask_high[1]),
    .rdata       (frame_rdata[63:32]),
    .read_pending (frame_read_pending[1]),
    .bist_en     (bist_en),
    .bist_men    (bist_men_single),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    ({32{bist_data}})
  );

  // baseline memories
  sram_1p_512x64 u_base0 (
    .clk         (clk_base_memory),
    .test_enable (scan_en),
    .en          (base_en[0]),
    .write       (base_write[0]),
    .addr        (base_addr[0]),
    .wdata       (base_wdata[0]),
    .wmask_low   (base_wmask_low[0]),
    .wmask_high  (base_wmask_high[0]),
    .rdata       (base_rdata[63:0]),
    .read_pending (base_read_pending[0]),
    .bist_en     (bist_en),
    .bist_men    (bist_men_single),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    ({64{bist_data}})
  );

  sram_1p_512x64 u_base1 (
    .clk         (clk_base_memory),
    .test_enable (scan_en),
    .en          (base_en[1]),
    .write       (base_write[1]),
    .addr        (base_addr[1]),
    .wdata       (base_wdata[1]),
    .wmask_low   (base_wmask_low[1]),
    .wmask_high  (base_wmask_high[1]),
    .rdata       (base_rdata[127:64]),
    .read_pending (base_read_pending[1]),
    .bist_en     (bist_en),
    .bist_men    (bist_men_single),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    ({64{bist_data}})
  );

  // clock request checks
  // An access, and the read register's load on the edge after a read, must find its memory group's clock
  // running. Under BIST_EN the macro ports follow the BIST strobes.
  assert property (@(posedge clk) disable iff (!rst_core_n)
    raw_memory_clock_request
    || !(bist_en ? (bist_men_port_a || bist_men_port_b) : ((raw_a_en != 4'd0) || (raw_b_en != 4'd0)))
       && !$past(bist_en ? ((bist_men_port_a || bist_men_port_b) && bist_ren) : (raw_b_en != 4'd0)));
  assert property (@(posedge clk) disable iff (!rst_core_n)
    frame_memory_clock_request
    || !(bist_en ? bist_men_single
                 : (((frame_owner_post & post_frame_en) | (~frame_owner_post & decode_frame_en)) != 2'd0))
       && !$past(bist_en ? (bist_men_single && bist_ren) : ((frame_owner_post & post_frame_en) != 2'd0)));
  assert property (@(posedge clk) disable iff (!rst_core_n)
    base_memory_clock_request
    || !(bist_en ? bist_men_single : (base_en != 2'd0))
       && !$past(bist_en ? (bist_men_single && bist_ren) : ((base_en & ~base_write) != 2'd0)));

  // row_noise works only while baseline requests the post-processing clock, so its own term in the gate's enable
  // changes no edge
  assert property (@(posedge clk) disable iff (!rst_core_n) !row_noise_clock_request || baseline_clock_request);

endmodule
