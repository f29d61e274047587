module hop_energy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_keep_n,
  input  logic        listen_valid,
  input  logic [15:0] listen_value,
  input  logic [2:0]  listen_freq,
  input  logic        sweep_start,
  input  logic        sweep_end,
  input  logic        sweep_abort,
  input  logic [15:0] cfg_hysteresis,
  input  logic        cfg_drive_freq_write,
  input  logic [2:0]  cfg_drive_freq
);

  logic         gold_clock_request;
  logic [2:0]   gold_drive_freq;
  logic         gold_hop_event;
  logic [127:0] gold_energy;
  logic         gold_idle;
  logic         mutant_clock_request;
  logic [2:0]   mutant_drive_freq;
  logic         mutant_hop_event;
  logic [127:0] mutant_energy;
  logic         mutant_idle;

  noise_hop gold (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rst_keep_n           (rst_keep_n),
    .clock_request        (gold_clock_request),
    .listen_valid         (listen_valid),
    .listen_value         (listen_value),
    .listen_freq          (listen_freq),
    .sweep_start          (sweep_start),
    .sweep_end            (sweep_end),
    .sweep_abort          (sweep_abort),
    .cfg_hysteresis       (cfg_hysteresis),
    .cfg_drive_freq_write (cfg_drive_freq_write),
    .cfg_drive_freq       (cfg_drive_freq),
    .drive_freq           (gold_drive_freq),
    .hop_event            (gold_hop_event),
    .energy               (gold_energy),
    .idle                 (gold_idle)
  );

  noise_hop_mutant mutant (
    .clk                  (clk),
    .rst_n                (rst_n),
    .rst_keep_n           (rst_keep_n),
    .clock_request        (mutant_clock_request),
    .listen_valid         (listen_valid),
    .listen_value         (listen_value),
    .listen_freq          (listen_freq),
    .sweep_start          (sweep_start),
    .sweep_end            (sweep_end),
    .sweep_abort          (sweep_abort),
    .cfg_hysteresis       (cfg_hysteresis),
    .cfg_drive_freq_write (cfg_drive_freq_write),
    .cfg_drive_freq       (cfg_drive_freq),
    .drive_freq           (mutant_drive_freq),
    .hop_event            (mutant_hop_event),
    .energy               (mutant_energy),
    .idle                 (mutant_idle)
  );

  // both copies start from one state
  logic initial_cycle = 1'b1;
  logic registers_equal;
  logic energy_bit_differs;

  always_ff @(posedge clk) begin
    initial_cycle <= 1'b0;
  end

  always_comb begin
    registers_equal = {gold.state, gold.prod_valid, gold.prod_high, gold.prod_cross, gold.prod_low, gold.prod_freq,
                       gold.square_valid, gold.square, gold.square_freq, gold.acc_started, gold.acc_freq,
                       gold.acc_low, gold.acc_high, gold.high_valid, gold.boundary, gold.restart, gold.carry,
                       gold.high_add, gold.final_valid, gold.final_energy[38:3], gold.final_energy[1:0],
                       gold.final_freq, gold.compare_valid, gold.high_less, gold.high_equal, gold.low_less,
                       gold.high_greater, gold.low_greater, gold.threshold_carry, gold.cur_freq, gold.cur_found,
                       gold.cur_energy, gold.best_found, gold.best_freq, gold.best_energy, gold.drive_freq,
                       gold.hop_event}
                   == {mutant.state, mutant.prod_valid, mutant.prod_high, mutant.prod_cross, mutant.prod_low,
                       mutant.prod_freq, mutant.square_valid, mutant.square, mutant.square_freq,
                       mutant.acc_started, mutant.acc_freq, mutant.acc_low, mutant.acc_high, mutant.high_valid,
                       mutant.boundary, mutant.restart, mutant.carry, mutant.high_add, mutant.final_valid,
                       mutant.final_energy[38:3], mutant.final_energy[1:0], mutant.final_freq,
                       mutant.compare_valid, mutant.high_less, mutant.high_equal, mutant.low_less,
                       mutant.high_greater, mutant.low_greater, mutant.threshold_carry, mutant.cur_freq,
                       mutant.cur_found, mutant.cur_energy, mutant.best_found, mutant.best_freq,
                       mutant.best_energy, mutant.drive_freq, mutant.hop_event};
    for (int f = 0; f < 8; f++) begin
      registers_equal &= gold.energy_work[f] == mutant.energy_work[f];
      registers_equal &= gold.energy_shown[f] == mutant.energy_shown[f];
    end
    energy_bit_differs = gold.final_energy[2] != mutant.final_energy[2];
  end

  always_comb begin
    if (initial_cycle) begin
      assume (!rst_n);
      assume (!rst_keep_n);
      assume (registers_equal && !energy_bit_differs);
    end
  end

  // the unit's own assertions on its inputs: a sweep starts in STATE_IDLE with the squaring stages empty
  always_comb begin
    assume (!sweep_start || (gold.state == 3'd0));
    assume (!sweep_start || !(gold.prod_valid || gold.square_valid || gold.high_valid));
  end

  // outputs equal
  always_comb begin
    assert (gold_clock_request == mutant_clock_request);
    assert (gold_drive_freq == mutant_drive_freq);
    assert (gold_hop_event == mutant_hop_event);
    assert (gold_energy == mutant_energy);
    assert (gold_idle == mutant_idle);
  end

  // The energy bit may differ only while no compare reads the energy, and the copies agree elsewhere. Until the
  // first value of a sweep, no energy is pending.
  always_comb begin
    if (!initial_cycle) begin
      assert (registers_equal);
      assert (!energy_bit_differs || !(gold.boundary || gold.final_valid || gold.compare_valid));
      assert (gold.acc_started || !(gold.high_valid && gold.boundary));
      assert (gold.acc_started || !gold.final_valid);
    end
  end

endmodule
