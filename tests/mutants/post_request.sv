module post_request (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         half_ready,
  input  logic               half_learn,
  input  logic [1:0]         decode_write,
  input  logic               decode_learn,
  input  logic [8:0]         decode_addr,
  input  logic               decode_odd,
  input  logic [15:0]        decode_value0,
  input  logic [15:0]        decode_value1,
  input  logic [31:0]        frame_rdata0,
  input  logic [31:0]        frame_rdata1,
  input  logic [63:0]        base_rdata0,
  input  logic [63:0]        base_rdata1,
  input  logic [14:0]        cfg_noise_threshold,
  input  logic [14:0]        cfg_touch_threshold,
  input  logic [5:0]         cfg_cm_min_count,
  input  logic [3:0]         cfg_baseline_shift,
  input  logic               node_ready
);

  logic               baseline_clock_request;
  logic               row_noise_clock_request;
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

  baseline u_baseline (
    .clk                 (clk),
    .rst_n               (rst_n),
    .clock_request       (baseline_clock_request),
    .half_ready          (half_ready),
    .half_learn          (half_learn),
    .half_release        (),
    .decode_write        (decode_write),
    .decode_learn        (decode_learn),
    .decode_addr         (decode_addr),
    .decode_odd          (decode_odd),
    .decode_value0       (decode_value0),
    .decode_value1       (decode_value1),
    .frame_en            (),
    .frame_addr0         (),
    .frame_addr1         (),
    .frame_rdata0        (frame_rdata0),
    .frame_rdata1        (frame_rdata1),
    .base_en             (),
    .base_write          (),
    .base_addr0          (),
    .base_addr1          (),
    .base_wdata0         (),
    .base_wdata1         (),
    .base_wmask_low      (),
    .base_wmask_high     (),
    .base_rdata0         (base_rdata0),
    .base_rdata1         (base_rdata1),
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
    .node_valid          (),
    .node_ready          (node_ready),
    .node_row            (),
    .node_line           (),
    .node_cd             (),
    .node_flag           (),
    .node_learn          (),
    .node_last           (),
    .learn_written       (),
    .idle                ()
  );

  row_noise u_row_noise (
    .clk                 (clk),
    .rst_n               (rst_n),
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

  // start from reset
  logic initial_cycle = 1'b1;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
    end
  end

  // decode hands a half over only while post-processing does not own it
  always_comb begin
    assume ((half_ready & u_baseline.owned) == 2'b00);
  end

  always_comb begin
    assert (!row_noise_clock_request || baseline_clock_request);
  end

  // invariants that make the proof inductive
  logic [4:0] reads_in_flight;

  assign reads_in_flight = 5'(u_baseline.frame_en != 2'b00) + 5'(u_baseline.read_access) + 5'(u_baseline.read_data)
                         + 5'(u_baseline.word_valid) + 5'(u_baseline.load_valid);

  always_comb begin
    if (rst_n) begin
      assert (u_row_noise.state <= 3'd6);
      assert (u_baseline.read_count <= 5'd16);
      if (u_baseline.active) begin
        if (u_row_noise.state == 3'd0) begin
          assert (u_row_noise.step <= 5'd15);
          assert (u_baseline.read_count == u_row_noise.step + reads_in_flight);
        end else begin
          assert (u_baseline.read_count == 5'd16);
          assert (reads_in_flight == 5'd0);
        end
      end else begin
        assert (reads_in_flight == 5'd0);
        assert ((u_row_noise.state == 3'd0 && u_row_noise.step == 5'd0)
                || u_row_noise.state == 3'd6);
      end
    end
  end

endmodule
