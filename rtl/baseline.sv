module baseline (
  input  logic               clk,
  input  logic               rst_n,
  output logic               clock_request,
  input  logic [1:0]         half_ready,
  input  logic               half_learn,
  output logic [1:0]         half_release,
  input  logic [1:0]         decode_write,
  input  logic               decode_learn,
  input  logic [8:0]         decode_addr,
  input  logic               decode_odd,
  input  logic [15:0]        decode_value0,
  input  logic [15:0]        decode_value1,
  output logic [1:0]         frame_en,
  output logic [8:0]         frame_addr0,
  output logic [8:0]         frame_addr1,
  input  logic [31:0]        frame_rdata0,
  input  logic [31:0]        frame_rdata1,
  output logic [1:0]         base_en,
  output logic [1:0]         base_write,
  output logic [8:0]         base_addr0,
  output logic [8:0]         base_addr1,
  output logic [63:0]        base_wdata0,
  output logic [63:0]        base_wdata1,
  output logic [1:0]         base_wmask_low,
  output logic [1:0]         base_wmask_high,
  input  logic [63:0]        base_rdata0,
  input  logic [63:0]        base_rdata1,
  input  logic [14:0]        cfg_noise_threshold,
  input  logic [14:0]        cfg_touch_threshold,
  input  logic [5:0]         cfg_cm_min_count,
  input  logic [3:0]         cfg_baseline_shift,
  output logic               row_start,
  output logic [14:0]        row_noise_threshold,
  output logic [14:0]        row_touch_threshold,
  output logic [5:0]         row_cm_min_count,
  output logic               load_valid,
  output logic signed [16:0] load_delta_even,
  output logic signed [16:0] load_delta_odd,
  output logic               pair_next,
  input  logic               cm_ready,
  input  logic signed [15:0] pair_cd_even,
  input  logic signed [15:0] pair_cd_odd,
  input  logic               pair_flag_even,
  input  logic               pair_flag_odd,
  output logic               node_valid,
  input  logic               node_ready,
  output logic [5:0]         node_row,
  output logic [4:0]         node_line,
  output logic [15:0]        node_cd,
  output logic               node_flag,
  output logic               node_learn,
  output logic               node_last,
  output logic               learn_written,
  output logic               idle
);

  logic [1:0] owned;
  logic [1:0] owned_learn;
  logic [5:0] row;
  logic       active;
  logic [3:0] shift;
  logic [4:0] read_count;
  logic [3:0] pop_index;
  logic       read_access;
  logic       read_data;
  logic       odd_pending;
  logic       write_due;
  logic       read_issue;
  logic       stream_free;
  logic       pop;
  logic       learn_skip;
  logic       learn_end;
  logic [1:0] finish_half;
  logic [1:0] release_half;
  logic [1:0] post_en;
  logic       post_last;
  logic [1:0] learn_en;
  logic [8:0] frame_addr;
  logic       pop_valid;
  logic       term_valid;
  logic       rmw_data;

  // row sequence
  // A row starts once its half is owned. Its frame and baseline reads may overlap the
  // previous row's last write-backs, and a read waits whenever the baseline port writes.
  // A learn half has no rows: its baseline words were written with its frame words.
  assign row_start = !active && owned[row[5]] && !owned_learn[row[5]];
  assign learn_skip = !active && owned[row[5]] && owned_learn[row[5]] && !odd_pending && stream_free;
  assign learn_end = learn_skip && row[5];
  assign write_due = rmw_data;
  assign read_issue = active && !read_count[4] && !write_due;
  assign stream_free = !node_valid || node_ready;
  assign pop = active && cm_ready && !odd_pending && stream_free && !write_due;
  assign pair_next = pop;

  // half ownership
  // A half's rows are finished at its last pop, so the next half can start while the write-backs
  // drain. The half goes back to the decoder only after its last write-back, because the decoder's
  // next pass into it may be a learn pass, which writes the baseline memory of the same half.
  assign finish_half[0] = (learn_skip || (pop && pop_index == 4'd15 && row[4:0] == 5'd31)) && !row[5];
  assign finish_half[1] = (learn_skip || (pop && pop_index == 4'd15 && row[4:0] == 5'd31)) && row[5];
  assign release_half[0] = (learn_skip && !row[5]) || (post_last && post_en[0]);
  assign release_half[1] = (learn_skip && row[5]) || (post_last && post_en[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owned <= '0;
      owned_learn <= '0;
      row <= '0;
      active <= 1'b0;
      row_noise_threshold <= '0;
      row_touch_threshold <= '0;
      row_cm_min_count <= '0;
      shift <= '0;
      read_count <= '0;
      pop_index <= '0;
      half_release <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (half_ready[h]) begin
          owned[h] <= 1'b1;
          owned_learn[h] <= half_learn;
        end
        if (finish_half[h]) begin
          owned[h] <= 1'b0;
        end
        half_release[h] <= release_half[h];
      end

      if (learn_skip) begin
        row <= {!row[5], 5'd0};
      end

      // configuration, sampled per row
      if (row_start) begin
        active <= 1'b1;
        row_noise_threshold <= cfg_noise_threshold;
        row_touch_threshold <= (cfg_touch_threshold == '0) ? 15'd1 : cfg_touch_threshold;
        row_cm_min_count <= cfg_cm_min_count;
        shift <= cfg_baseline_shift;
        read_count <= '0;
        pop_index <= '0;
      end

      if (read_issue) begin
        read_count <= read_count + 5'd1;
      end

      if (pop) begin
        pop_index <= pop_index + 4'd1;
        if (pop_index == 4'd15) begin
          active <= 1'b0;
          row <= row + 6'd1;
        end
      end
    end
  end

  // pass A reads
  logic access_half;
  logic data_half;
  logic word_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_en <= '0;
      read_access <= 1'b0;
      read_data <= 1'b0;
      word_valid <= 1'b0;
      load_valid <= 1'b0;
    end else begin
      frame_en[0] <= read_issue && !row[5];
      frame_en[1] <= read_issue && row[5];
      read_access <= frame_en != '0;
      read_data <= read_access;
      word_valid <= read_data;
      load_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      frame_addr <= {row[4:0], read_count[3:0]};
    end
    access_half <= frame_en[1];
    data_half <= access_half;
  end

  assign frame_addr0 = frame_addr;
  assign frame_addr1 = frame_addr;

  // deltas
  // The read words are registered before the subtraction and the deltas after it. The half
  // select comes from its own flop so that the fanout of row[5] stays off this path.
  logic signed [15:0] frame_even;
  logic signed [15:0] frame_odd;
  logic signed [15:0] base_even;
  logic signed [15:0] base_odd;

  always_ff @(posedge clk) begin
    if (read_data) begin
      {frame_odd, frame_even} <= data_half ? frame_rdata1 : frame_rdata0;
      base_even <= data_half ? base_rdata1[23:8] : base_rdata0[23:8];
      base_odd <= data_half ? base_rdata1[55:40] : base_rdata0[55:40];
    end
    if (word_valid) begin
      load_delta_even <= 17'(base_even) - 17'(frame_even);
      load_delta_odd <= 17'(base_odd) - 17'(frame_odd);
    end
  end

  // pass B read-modify-write
  // Each popped pair reads its baseline word, forms the update terms the next cycle and
  // writes the word back three cycles after the read.
  logic signed [15:0] pop_cd_even;
  logic signed [15:0] pop_cd_odd;
  logic [1:0]         pop_flag;
  logic [3:0]         pop_shift;
  logic [9:0]         pop_tag;
  logic signed [23:0] term_even;
  logic signed [23:0] term_odd;
  logic [1:0]         term_flag;
  logic [9:0]         term_tag;
  logic               term_low_half;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
      term_valid <= 1'b0;
      rmw_data <= 1'b0;
    end else begin
      pop_valid <= pop;
      term_valid <= pop_valid;
      rmw_data <= term_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      pop_cd_even <= pair_cd_even;
      pop_cd_odd <= pair_cd_odd;
      pop_flag <= {pair_flag_odd, pair_flag_even};
      pop_shift <= shift;
      pop_tag <= {row, pop_index};
    end
    if (pop_valid) begin
      term_even <= signed'({pop_cd_even, 8'h00}) >>> pop_shift;
      term_odd <= signed'({pop_cd_odd, 8'h00}) >>> pop_shift;
      term_flag <= pop_flag;
      term_tag <= pop_tag;
      term_low_half <= !pop_tag[9];
    end
  end

  logic [30:0] rmw_even;
  logic [30:0] rmw_odd;
  logic [63:0] update_word;
  logic [3:0]  unused_history;

  // The even node takes its half select from a flop of its own, which halves the fanout
  // of the select ahead of the write-back subtraction.
  assign rmw_even = term_low_half ? base_rdata0[30:0] : base_rdata1[30:0];
  assign rmw_odd = term_tag[9] ? base_rdata1[62:32] : base_rdata0[62:32];
  assign unused_history = {base_rdata1[63], base_rdata1[31], base_rdata0[63], base_rdata0[31]};

  always_comb begin
    update_word = {update_node(rmw_odd, term_odd, term_flag[1]),
                   update_node(rmw_even, term_even, term_flag[0])};
  end

  // baseline port
  logic        post_write;
  logic [8:0]  post_addr;
  logic [63:0] post_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_en <= '0;
      post_write <= 1'b0;
      post_last <= 1'b0;
    end else begin
      post_last <= rmw_data && term_tag[8:0] == 9'h1FF;
      if (rmw_data) begin
        post_en[0] <= !term_tag[9];
        post_en[1] <= term_tag[9];
        post_write <= 1'b1;
      end else begin
        post_en[0] <= (read_issue || pop) && !row[5];
        post_en[1] <= (read_issue || pop) && row[5];
        post_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rmw_data) begin
      post_addr <= term_tag[8:0];
      post_wdata <= update_word;
    end else if (read_issue) begin
      post_addr <= {row[4:0], read_count[3:0]};
    end else if (pop) begin
      post_addr <= {row[4:0], pop_index};
    end
  end

  // learned baseline words
  // Each frame write of a learn capture is copied a cycle later into the baseline word of the same
  // half and address, as frame x 256 with a cleared history, in the node's own 32-bit half.
  logic [8:0]  learn_addr;
  logic        learn_odd;
  logic [15:0] learn_value0;
  logic [15:0] learn_value1;
  logic        learn_take;

  assign learn_take = decode_learn && decode_write != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learn_en <= '0;
      learn_written <= 1'b0;
    end else begin
      learn_en <= decode_learn ? decode_write : 2'b00;
      learn_written <= learn_end;
    end
  end

  always_ff @(posedge clk) begin
    if (learn_take) begin
      learn_addr <= decode_addr;
      learn_odd <= decode_odd;
      learn_value0 <= decode_value0;
      learn_value1 <= decode_value1;
    end
  end

  // the decoder writes a half only while post-processing has released it, so the two never meet
  assign base_en = post_en | learn_en;
  assign base_write = learn_en | {2{post_write}};
  assign base_addr0 = learn_en[0] ? learn_addr : post_addr;
  assign base_addr1 = learn_en[1] ? learn_addr : post_addr;
  assign base_wdata0 = learn_en[0] ? {2{8'h00, learn_value0, 8'h00}} : post_wdata;
  assign base_wdata1 = learn_en[1] ? {2{8'h00, learn_value1, 8'h00}} : post_wdata;
  assign base_wmask_low = ~(learn_en & {2{learn_odd}});
  assign base_wmask_high = ~(learn_en & {2{!learn_odd}});

  // node stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
      odd_pending <= 1'b0;
    end else begin
      if (pop) begin
        node_valid <= 1'b1;
        odd_pending <= 1'b1;
      end else if (odd_pending && stream_free) begin
        node_valid <= 1'b1;
        odd_pending <= 1'b0;
      end else if (learn_end) begin
        node_valid <= 1'b1;
      end else if (node_ready) begin
        node_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      node_row <= row;
      node_line <= {pop_index, 1'b0};
      node_cd <= pair_cd_even;
      node_flag <= pair_flag_even;
      node_learn <= 1'b0;
      node_last <= 1'b0;
    end else if (odd_pending && stream_free) begin
      node_line[0] <= 1'b1;
      node_cd <= pop_cd_odd;
      node_flag <= pop_flag[1];
      node_last <= node_row == 6'd63 && node_line[4:1] == 4'd15;
    end else if (learn_end) begin
      // a learn capture sends segment one unflagged node, the last, which carries the learn bit
      node_row <= 6'd63;
      node_line <= 5'd31;
      node_cd <= 16'd0;
      node_flag <= 1'b0;
      node_learn <= 1'b1;
      node_last <= 1'b1;
    end
  end

  // clock request and idle
  logic busy;
  logic idle_next;

  assign busy = active || owned[row[5]] || frame_en != '0 || read_access || read_data
             || word_valid || load_valid
             || pop_valid || term_valid || rmw_data || post_en != '0 || learn_en != '0 || node_valid
             || half_release != '0 || learn_written;
  assign idle_next = !busy && owned == '0 && half_ready == '0 && !learn_take;
  assign clock_request = busy || half_ready != '0 || learn_take || idle != idle_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= idle_next;
    end
  end

  // new node word
  function automatic logic [31:0] update_node(input logic [30:0] node,
                                              input logic signed [23:0] term,
                                              input logic flag);
    logic [12:0]        low;
    logic [12:0]        high;
    logic [12:0]        high_borrow;
    logic signed [24:0] difference;
    logic signed [23:0] updated;

    // carry-select subtraction
    // The upper part is formed for both borrows and picked with and-or terms. A mux here
    // lets synthesis share the two subtractors, which gives back one long ripple chain.
    low = {1'b0, node[11:0]} - {1'b0, term[11:0]};
    high = 13'(signed'(node[23:12])) - 13'(signed'(term[23:12]));
    high_borrow = 13'(signed'(node[23:12])) + 13'(signed'(~term[23:12]));
    difference = {(high & {13{!low[12]}}) | (high_borrow & {13{low[12]}}), low[11:0]};

    if (difference[24] != difference[23]) begin
      updated = difference[24] ? 24'h800000 : 24'h7fffff;
    end else begin
      updated = difference[23:0];
    end
    if (flag) begin
      return {node[30:24], 1'b1, node[23:0]};
    end
    return {node[30:24], 1'b0, updated};
  endfunction

  // frame half ownership
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert ((frame_en & ~owned) == '0);
      assert ((half_ready & owned) == '0);
      assert ((learn_en & (post_en | owned)) == '0);
    end
  end

  // a post-processing read of a baseline memory is for the half whose row it reads
  assert property (@(posedge clk) disable iff (!rst_n)
    post_write || post_en == '0 || post_en == ($past(row[5]) ? 2'b10 : 2'b01));

  // clock request
  // The post-processing clock also runs for row_noise, so these registers must hold on every edge that this unit
  // did not request. A soft reset between two edges may return them to their reset values.
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(clock_request)
    || ({owned, row, active, read_count, pop_index, half_release, frame_en, read_access, read_data, word_valid,
            load_valid, pop_valid, term_valid, rmw_data, base_en, base_write, learn_written, node_valid,
            odd_pending} == $past({owned, row, active, read_count, pop_index, half_release, frame_en, read_access,
            read_data, word_valid, load_valid, pop_valid, term_valid, rmw_data, base_en, base_write, learn_written,
            node_valid, odd_pending}))
    || ({owned, row, active, read_count, pop_index, half_release, frame_en, read_access, read_data, word_valid,
            load_valid, pop_valid, term_valid, rmw_data, base_en, base_write, learn_written, node_valid,
            odd_pending} == '0));

endmodule
