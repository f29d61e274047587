module row_noise (
  input  logic               clk,
  input  logic               rst_n,
  output logic               clock_request,
  input  logic               row_start,
  input  logic [14:0]        row_noise_threshold,
  input  logic [14:0]        row_touch_threshold,
  input  logic [5:0]         row_cm_min_count,
  input  logic               load_valid,
  input  logic signed [16:0] load_delta_even,
  input  logic signed [16:0] load_delta_odd,
  input  logic               pair_next,
  output logic               cm_ready,
  output logic signed [15:0] pair_cd_even,
  output logic signed [15:0] pair_cd_odd,
  output logic               pair_flag_even,
  output logic               pair_flag_odd
);

  typedef enum logic [2:0] {
    LOAD,
    MEDIAN,
    WINDOW,
    SELECT,
    SUM,
    MULTIPLY,
    DONE
  } state_t;

  state_t      state;
  logic [4:0]  step;

  // row sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= LOAD;
      step <= '0;
    end else if (row_start) begin
      state <= LOAD;
      step <= '0;
    end else begin
      case (state)
        LOAD: begin
          if (load_valid) begin
            step <= step + 5'd1;
            if (step == 5'd15) begin
              state <= MEDIAN;
              step <= 5'd16;
            end
          end
        end
        MEDIAN: begin
          step <= step - 5'd1;
          if (step == 5'd0) begin
            state <= WINDOW;
            step <= '0;
          end
        end
        WINDOW: begin
          state <= SELECT;
        end
        SELECT: begin
          step <= step + 5'd1;
          if (step == 5'd7) begin
            state <= SUM;
          end
        end
        SUM: begin
          state <= MULTIPLY;
          step <= '0;
        end
        MULTIPLY: begin
          step <= step + 5'd1;
          if (step == 5'd4) begin
            state <= DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign cm_ready = state == DONE;
  assign clock_request = row_start || load_valid || pair_next || (state != LOAD && state != DONE);

  // delta store
  // Pairs enter at the tail and the store rotates by one pair at a time. After the eight
  // rotations of SELECT the row's first pair sits at slots 16 and 17, which pass B reads.
  logic signed [16:0] delta [32];
  logic               shift;
  logic signed [16:0] tail_even;
  logic signed [16:0] tail_odd;

  assign shift = load_valid || state == SELECT || pair_next;
  assign tail_even = load_valid ? load_delta_even : delta[0];
  assign tail_odd = load_valid ? load_delta_odd : delta[1];

  always_ff @(posedge clk) begin
    if (shift) begin
      for (int k = 0; k < 30; k++) begin
        delta[k] <= delta[k + 2];
      end
      delta[30] <= tail_even;
      delta[31] <= tail_odd;
    end
  end

  // lower median, radix selection
  // The low-side count of the next bit is formed a step ahead for both outcomes of the
  // current decision, which keeps the 32-way count off the decision path. The count for
  // the sign bit is the number of negative deltas, counted while the row loads.
  logic [31:0]        alive;
  logic [31:0]        key;
  logic [31:0]        key_next;
  logic [31:0]        key_fetch;
  logic [4:0]         rank;
  logic [5:0]         low_count;
  logic [5:0]         low_count_if_low;
  logic [5:0]         low_count_if_high;
  logic               take_low;
  logic signed [16:0] median;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      key_fetch[k] = delta[k][{1'b0, step[3:0] - 4'd2}];
    end
    take_low = {1'b0, rank} < low_count;
    low_count_if_low = popcount32(alive & ~key & ~key_next);
    low_count_if_high = popcount32(alive & key & ~key_next);
  end

  always_ff @(posedge clk) begin
    if (row_start) begin
      low_count <= '0;
    end else if (state == LOAD && load_valid) begin
      low_count <= low_count + 6'(load_delta_even[16]) + 6'(load_delta_odd[16]);
    end else if (state == MEDIAN) begin
      low_count <= take_low ? low_count_if_low : low_count_if_high;
    end

    if (state == LOAD && load_valid && step == 5'd15) begin
      alive <= '1;
      rank <= 5'd15;
      for (int k = 0; k < 30; k++) begin
        key[k] <= !delta[k + 2][16];
        key_next[k] <= delta[k + 2][15];
      end
      key[30] <= !load_delta_even[16];
      key[31] <= !load_delta_odd[16];
      key_next[30] <= load_delta_even[15];
      key_next[31] <= load_delta_odd[15];
    end else if (state == MEDIAN) begin
      alive <= take_low ? (alive & ~key) : (alive & key);
      if (!take_low) begin
        rank <= rank - low_count[4:0];
      end
      median <= {median[15:0], (step == 5'd16) ? take_low : !take_low};
      key <= key_next;
      key_next <= key_fetch;
    end
  end

  // untouched selection
  logic signed [17:0] window_low;
  logic signed [17:0] window_high;
  logic signed [16:0] select_delta [4];
  logic signed [16:0] select_value [4];
  logic [3:0]         select_inside;
  logic               select_valid;

  assign select_delta[0] = delta[0];
  assign select_delta[1] = delta[1];
  assign select_delta[2] = delta[16];
  assign select_delta[3] = delta[17];

  always_ff @(posedge clk) begin
    if (state == WINDOW) begin
      window_low <= 18'(median) - 18'(signed'({1'b0, row_noise_threshold}));
      window_high <= 18'(median) + 18'(signed'({1'b0, row_noise_threshold}));
    end
    select_valid <= state == SELECT;
    for (int i = 0; i < 4; i++) begin
      if (18'(select_delta[i]) > window_low && 18'(select_delta[i]) < window_high) begin
        select_inside[i] <= 1'b1;
        select_value[i] <= select_delta[i];
      end else begin
        select_inside[i] <= 1'b0;
        select_value[i] <= '0;
      end
    end
  end

  // sum and count of untouched deltas
  logic signed [21:0] sum;
  logic [5:0]         count;
  logic signed [21:0] sum_next;
  logic [5:0]         count_next;

  always_comb begin
    sum_next = sum + 22'(select_value[0]) + 22'(select_value[1])
             + 22'(select_value[2]) + 22'(select_value[3]);
    count_next = count + 6'(select_inside[0]) + 6'(select_inside[1])
               + 6'(select_inside[2]) + 6'(select_inside[3]);
  end

  always_ff @(posedge clk) begin
    if (state == MEDIAN) begin
      sum <= '0;
      count <= '0;
    end else if (select_valid) begin
      sum <= sum_next;
      count <= count_next;
    end
  end

  // reciprocal table
  // RECIP[1] = 65536 does not fit 16 bits, so a count of one takes the sum itself.
  logic [15:0] reciprocal_lookup;

  always_comb begin
    reciprocal_lookup = '0;
    for (int n = 2; n <= 32; n++) begin
      if (count_next == 6'(n)) begin
        reciprocal_lookup = 16'((65536 + n / 2) / n);
      end
    end
  end

  // common mode
  // The product takes one hex digit of the reciprocal a cycle. Each step adds the sum times
  // the digit, formed the cycle before, and drops four settled low bits, so the rounding
  // constant is added once at the start and the result stays exact.
  logic [15:0]        reciprocal;
  logic               cm_zero;
  logic               cm_single;
  logic signed [25:0] partial;
  logic signed [22:0] product;
  logic signed [26:0] product_sum;
  logic signed [22:0] product_final;
  logic signed [16:0] cm;

  assign product_sum = 27'(product) + 27'(partial);
  assign product_final = 23'(product_sum >>> 4);

  always_ff @(posedge clk) begin
    if (state == SUM) begin
      reciprocal <= reciprocal_lookup;
      cm_zero <= count_next == '0 || count_next < row_cm_min_count;
      cm_single <= count_next == 6'd1;
      product <= 23'sd32768;
    end else if (state == MULTIPLY) begin
      reciprocal <= reciprocal >> 4;
      partial <= (reciprocal[0] ? 26'(sum) : '0) + (reciprocal[1] ? 26'(sum) <<< 1 : '0)
               + (reciprocal[2] ? 26'(sum) <<< 2 : '0) + (reciprocal[3] ? 26'(sum) <<< 3 : '0);
      if (step != 5'd0) begin
        product <= product_final;
      end
      if (step == 5'd4) begin
        cm <= cm_zero ? '0 : saturate17(cm_single ? 23'(sum) : product_final);
      end
    end
  end

  // corrected deltas and flags
  // A flag is delta - cm - threshold >= 0, which equals cd >= threshold because the
  // threshold lies inside the range of cd.
  logic signed [18:0] margin_even;
  logic signed [18:0] margin_odd;

  assign pair_cd_even = saturate16(18'(delta[16]) - 18'(cm));
  assign pair_cd_odd = saturate16(18'(delta[17]) - 18'(cm));
  assign margin_even = 19'(delta[16]) - 19'(cm) - 19'(signed'({1'b0, row_touch_threshold}));
  assign margin_odd = 19'(delta[17]) - 19'(cm) - 19'(signed'({1'b0, row_touch_threshold}));
  assign pair_flag_even = margin_even >= 0;
  assign pair_flag_odd = margin_odd >= 0;

  function automatic logic [5:0] popcount32(input logic [31:0] bits);
    logic [1:0] level1 [16];
    logic [2:0] level2 [8];
    logic [3:0] level3 [4];
    logic [4:0] level4 [2];
    for (int i = 0; i < 16; i++) begin
      level1[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    end
    for (int i = 0; i < 8; i++) begin
      level2[i] = {1'b0, level1[2 * i]} + {1'b0, level1[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      level3[i] = {1'b0, level2[2 * i]} + {1'b0, level2[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      level4[i] = {1'b0, level3[2 * i]} + {1'b0, level3[2 * i + 1]};
    end
    return {1'b0, level4[0]} + {1'b0, level4[1]};
  endfunction

  function automatic logic signed [16:0] saturate17(input logic signed [22:0] value);
    if (value > 23'sd65535) begin
      return 17'sd65535;
    end else if (value < -23'sd65536) begin
      return -17'sd65536;
    end
    return value[16:0];
  endfunction

  function automatic logic signed [15:0] saturate16(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      return 16'sd32767;
    end else if (value < -18'sd32768) begin
      return -16'sd32768;
    end
    return value[15:0];
  endfunction

  // protocol checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (!load_valid || state == LOAD);
      assert (!pair_next || state == DONE);
    end
  end

  // clock request
  // The post-processing clock also runs for baseline, so a register must hold on every edge that this unit did
  // not request. A soft reset between two edges may return state and step to their reset values. The select
  // stage reloads in every cycle and is read only after SELECT, so it is left out, as is the delta store.
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(clock_request)
    || ({state, step} == $past({state, step}))
    || ({state, step} == '0));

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

  assert property (@(posedge clk) disable iff (!rst_n)
    !history_valid
    || $past(clock_request)
    || ({low_count, alive, rank, key, key_next, median, window_low, window_high, reciprocal, cm}
        == $past({low_count, alive, rank, key, key_next, median, window_low, window_high, reciprocal, cm})));
`endif

endmodule
