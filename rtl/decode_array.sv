module decode_array #(
  parameter int DECODE_COLUMNS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        clock_request,
  output logic        idle,

  input  logic        bank_ready,
  input  logic        bank_ready_id,
  input  logic        bank_ready_learn,
  output logic        bank_release,
  output logic        bank_release_id,

  output logic [3:0]  raw_b_en,
  output logic [8:0]  raw_b_addr,
  input  logic [31:0] raw_rdata0,
  input  logic [31:0] raw_rdata1,
  input  logic [31:0] raw_rdata2,
  input  logic [31:0] raw_rdata3,

  output logic [1:0]  frame_en,
  output logic [8:0]  frame_addr0,
  output logic [8:0]  frame_addr1,
  output logic [31:0] frame_wdata0,
  output logic [31:0] frame_wdata1,
  output logic [1:0]  frame_wmask_low,
  output logic [1:0]  frame_wmask_high,
  output logic        frame_learn,

  output logic [1:0]  half_ready,
  output logic        half_learn,
  input  logic [1:0]  half_release,
  output logic [1:0]  frame_owner_post,

  output logic [31:0] frame_sum,
  output logic        frame_sum_valid
);

  localparam int PASSES = 64 / DECODE_COLUMNS;
  localparam int GROUPS = DECODE_COLUMNS / 8;
  localparam int PORTS = (DECODE_COLUMNS == 64) ? 2 : 1;
  localparam int DRAIN_LENGTH = DECODE_COLUMNS / PORTS;
  localparam int INDEX_BITS = (DRAIN_LENGTH == 16) ? 4 : 5;
  localparam logic [1:0] LAST_PASS = 2'(PASSES - 1);
  localparam logic [4:0] LAST_DRAIN = 5'(DRAIN_LENGTH - 1);
  localparam logic [10:0] LAST_READ = 11'h7fe;

  // frame halves written by a pass
  function automatic logic [1:0] pass_halves(input logic [1:0] pass);
    if (DECODE_COLUMNS == 64) begin
      return 2'b11;
    end
    if (DECODE_COLUMNS == 32) begin
      return pass[0] ? 2'b10 : 2'b01;
    end
    return pass[1] ? 2'b10 : 2'b01;
  endfunction

  // at 16 columns a half takes two passes
  function automatic logic opens_half(input logic pass_odd);
    return (DECODE_COLUMNS != 16) | ~pass_odd;
  endfunction

  function automatic logic closes_half(input logic pass_odd);
    return (DECODE_COLUMNS != 16) | pass_odd;
  endfunction

  // capture queue
  logic [1:0]  queue_count;
  logic [1:0]  queue_bank;
  logic [1:0]  queue_learn;
  logic [1:0]  capture_pass;
  logic [1:0]  half_filling;

  // read stage: position = {line, word, half}
  logic        read_valid;
  logic [10:0] read_position;
  logic        read_bank;
  logic        read_learn;

  logic        position_last;
  logic        capture_done;
  logic [1:0]  candidate_pass;
  logic        candidate_queued;
  logic        candidate_bank;
  logic        candidate_learn;
  logic [1:0]  candidate_halves;
  logic        halves_free;
  logic        pass_start;
  logic        queue_slot;

  logic        read_valid_next;
  logic [10:0] read_position_next;
  logic        read_bank_next;
  logic        read_learn_next;
  logic [3:0]  read_macro_next;

  // next pass and its start condition
  always_comb begin
    position_last = read_valid & (&read_position);
    capture_done = position_last & (capture_pass == LAST_PASS);
    candidate_pass = capture_pass;
    if (capture_done) begin
      candidate_pass = 2'd0;
    end else if (position_last) begin
      candidate_pass = capture_pass + 2'd1;
    end
    candidate_queued = capture_done ? queue_count[1] : (queue_count != 2'd0);
    candidate_bank = capture_done ? queue_bank[1] : queue_bank[0];
    candidate_learn = capture_done ? queue_learn[1] : queue_learn[0];
    candidate_halves = pass_halves(candidate_pass);
    // a pass that opens a half waits for post to release it and for the previous fill to be handed over
    halves_free = ~opens_half(candidate_pass[0]) | ((candidate_halves & (frame_owner_post | half_filling)) == 2'b00);
    pass_start = (~read_valid | position_last) & candidate_queued & halves_free;
  end

  always_comb begin
    read_valid_next = read_valid & ~position_last;
    read_position_next = read_valid ? read_position + 11'd1 : read_position;
    read_bank_next = read_bank;
    read_learn_next = read_learn;
    if (pass_start) begin
      read_valid_next = 1'b1;
      read_position_next = '0;
      read_bank_next = candidate_bank;
      read_learn_next = candidate_learn;
    end
    read_macro_next = 4'(4'b0001 << {read_bank_next, read_position_next[10]});
  end

  assign queue_slot = (queue_count != 2'd0) & ~(capture_done & (queue_count == 2'd1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_bank <= '0;
      queue_learn <= '0;
    end else begin
      if (capture_done) begin
        queue_bank[0] <= queue_bank[1];
        queue_learn[0] <= queue_learn[1];
      end
      if (bank_ready) begin
        queue_bank[queue_slot] <= bank_ready_id;
        queue_learn[queue_slot] <= bank_ready_learn;
      end
      queue_count <= queue_count + {1'b0, bank_ready} - {1'b0, capture_done};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_position <= '0;
      read_bank <= 1'b0;
      read_learn <= 1'b0;
      capture_pass <= '0;
      raw_b_en <= '0;
    end else begin
      read_valid <= read_valid_next;
      read_position <= read_position_next;
      read_bank <= read_bank_next;
      read_learn <= read_learn_next;
      if (position_last) begin
        capture_pass <= candidate_pass;
      end
      raw_b_en <= read_valid_next & ~read_position_next[0] ? read_macro_next : 4'b0000;
    end
  end

  assign raw_b_addr = {read_position[9:6], read_position[5:1]};

  // macro access and read register
  logic        stage1_valid;
  logic [10:0] stage1_position;
  logic [1:0]  stage1_pass;
  logic        stage1_bank;
  logic        stage1_learn;
  logic        stage2_valid;
  logic [10:0] stage2_position;
  logic [1:0]  stage2_pass;
  logic        stage2_bank;
  logic        stage2_learn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_position <= '0;
      stage1_pass <= '0;
      stage1_bank <= 1'b0;
      stage1_learn <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_position <= '0;
      stage2_pass <= '0;
      stage2_bank <= 1'b0;
      stage2_learn <= 1'b0;
    end else begin
      stage1_valid <= read_valid;
      stage1_position <= read_position;
      stage1_pass <= capture_pass;
      stage1_bank <= read_bank;
      stage1_learn <= read_learn;
      stage2_valid <= stage1_valid;
      stage2_position <= stage1_position;
      stage2_pass <= stage1_pass;
      stage2_bank <= stage1_bank;
      stage2_learn <= stage1_learn;
    end
  end

  // bank free once its last word is in the read register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_release <= 1'b0;
      bank_release_id <= 1'b0;
    end else begin
      bank_release <= stage1_valid & (stage1_position == LAST_READ) & (stage1_pass == LAST_PASS);
      if (stage1_valid) begin
        bank_release_id <= stage1_bank;
      end
    end
  end

  // symbol select in front of the broadcast registers
  logic [31:0] raw_word;
  logic [15:0] symbol_value;
  logic [5:0]  symbol;
  logic        symbol_first;
  logic        symbol_last;

  always_comb begin
    case ({stage2_bank, stage2_position[10]})
      2'd0: raw_word = raw_rdata0;
      2'd1: raw_word = raw_rdata1;
      2'd2: raw_word = raw_rdata2;
      default: raw_word = raw_rdata3;
    endcase
    symbol_value = stage2_position[0] ? raw_word[31:16] : raw_word[15:0];

    // a zero value leaves the accumulators as they are between channels
    if (!stage2_valid) begin
      symbol_value = '0;
    end
  end

  assign symbol = stage2_position[5:0];
  assign symbol_first = stage2_valid & (symbol == 6'd0);
  assign symbol_last = stage2_valid & (&symbol);

  // broadcast copies and columns
  logic [15:0] column_result [DECODE_COLUMNS];
  logic        column_overflow [DECODE_COLUMNS];

  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic [2:0] group_row;
    logic       group_sign;
    logic [7:0] negate_next;

    // one copy per eight columns, placed beside them
    // keep on the flip-flops stops synthesis from merging the identical copies into one driver
    (* keep *) logic [15:0] broadcast_value;
    (* keep *) logic [7:0]  broadcast_negate;
    (* keep *) logic        broadcast_first;
    (* keep *) logic        broadcast_last;

    // code bits: parity of symbol and drive row, row bits 5:3 shared by the group
    assign group_row = 3'((32'(stage2_pass) * DECODE_COLUMNS + 8 * g) / 8);
    assign group_sign = ^(symbol[5:3] & group_row);

    for (genvar j = 0; j < 8; j++) begin : code
      assign negate_next[j] = group_sign ^ (^(symbol[2:0] & 3'(j)));
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        broadcast_value <= '0;
        broadcast_negate <= '0;
        broadcast_first <= 1'b0;
        broadcast_last <= 1'b0;
      end else begin
        broadcast_value <= symbol_value;
        broadcast_negate <= negate_next;
        broadcast_first <= symbol_first;
        broadcast_last <= symbol_last;
      end
    end

    for (genvar j = 0; j < 8; j++) begin : lane
      decode_column u_column (
        .clk(clk),
        .rst_n(rst_n),
        .value(broadcast_value),
        .negate(broadcast_negate[j]),
        .first(broadcast_first),
        .last(broadcast_last),
        .result(column_result[8 * g + j]),
        .result_overflow(column_overflow[8 * g + j])
      );
    end
  end

  // drain control
  logic        channel_end;
  logic [4:0]  drain_line;
  logic [1:0]  drain_pass;
  logic        drain_learn;
  logic        drain_active;
  logic [4:0]  drain_index;
  logic [1:0]  drain_halves;
  logic [4:0]  drain_row;
  logic        drain_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_end <= 1'b0;
      drain_line <= '0;
      drain_pass <= '0;
      drain_learn <= 1'b0;
      drain_active <= 1'b0;
      drain_index <= '0;
    end else begin
      channel_end <= symbol_last;
      if (symbol_last) begin
        drain_line <= stage2_position[10:6];
        drain_pass <= stage2_pass;
        drain_learn <= stage2_learn;
      end
      if (channel_end) begin
        drain_active <= 1'b1;
        drain_index <= '0;
      end else if (drain_active) begin
        drain_index <= drain_index + 5'd1;
        if (drain_index == LAST_DRAIN) begin
          drain_active <= 1'b0;
        end
      end
    end
  end

  assign drain_halves = pass_halves(drain_pass);
  assign drain_row = 5'(32'(drain_pass) * DECODE_COLUMNS) | drain_index;
  assign drain_final = drain_active & (drain_index == LAST_DRAIN) & (&drain_line);

  // frame writes, one half-word a memory a cycle
  logic [15:0] write_value [PORTS];
  logic [8:0]  write_address;
  logic        write_odd;
  logic        write_half_end;
  logic        write_capture_end;
  logic        write_capture_start;
  logic        write_learn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_en <= '0;
      write_address <= '0;
      write_odd <= 1'b0;
      write_half_end <= 1'b0;
      write_capture_end <= 1'b0;
      write_capture_start <= 1'b0;
      write_learn <= 1'b0;
    end else begin
      frame_en <= drain_active ? drain_halves : 2'b00;
      if (drain_active) begin
        write_address <= {drain_row, drain_line[4:1]};
        write_odd <= drain_line[0];
        write_learn <= drain_learn;
      end
      write_half_end <= drain_final & closes_half(drain_pass[0]);
      write_capture_end <= drain_final & (drain_pass == LAST_PASS);
      write_capture_start <= drain_active & (drain_index == 5'd0) & (drain_line == 5'd0) & (drain_pass == 2'd0);
    end
  end

  for (genvar q = 0; q < PORTS; q++) begin : port
    logic [15:0] drain_value;
    logic        drain_overflow;

    assign drain_value = column_result[q * DRAIN_LENGTH + int'(drain_index[INDEX_BITS-1:0])];
    assign drain_overflow = column_overflow[q * DRAIN_LENGTH + int'(drain_index[INDEX_BITS-1:0])];

    // saturation of the one value above the range
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_value[q] <= '0;
      end else if (drain_active) begin
        write_value[q] <= drain_overflow ? 16'h7fff : drain_value;
      end
    end
  end

  assign frame_addr0 = write_address;
  assign frame_addr1 = write_address;
  assign frame_wdata0 = {write_value[0], write_value[0]};
  assign frame_wdata1 = {write_value[PORTS-1], write_value[PORTS-1]};
  assign frame_wmask_low = {2{~write_odd}};
  assign frame_wmask_high = {2{write_odd}};
  assign frame_learn = write_learn;

  // frame sum over every drained value
  logic [31:0] sum_base;
  logic [31:0] sum_next;

  always_comb begin
    sum_base = write_capture_start ? 32'd0 : frame_sum;
    sum_next = sum_base + {{16{write_value[0][15]}}, write_value[0]};
    if (PORTS == 2) begin
      sum_next = sum_next + {{16{write_value[PORTS-1][15]}}, write_value[PORTS-1]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sum <= '0;
    end else if (frame_en != 2'b00) begin
      frame_sum <= sum_next;
    end
  end

  // half handoff after the last drain write
  logic [1:0] handover;
  logic [1:0] opened;

  assign handover = write_half_end ? frame_en : 2'b00;
  assign opened = (pass_start & opens_half(candidate_pass[0])) ? candidate_halves : 2'b00;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_ready <= '0;
      half_learn <= 1'b0;
      frame_owner_post <= '0;
      half_filling <= '0;
      frame_sum_valid <= 1'b0;
    end else begin
      half_ready <= handover;
      if (write_half_end) begin
        half_learn <= write_learn;
      end
      frame_owner_post <= (frame_owner_post | handover) & ~half_release;
      half_filling <= (half_filling | opened) & ~handover;
      frame_sum_valid <= write_capture_end;
    end
  end

  // clock request and idle
  // while a pass reads, read_valid already holds the request, so the request takes the start condition of an
  // idle reader. it skips the read position's compare, which the gate beside the clock root cannot wait for.
  logic active;
  logic idle_next;
  logic idle_start;

  assign idle_start = (queue_count != 2'd0)
                    & (~opens_half(capture_pass[0])
                       | ((pass_halves(capture_pass) & (frame_owner_post | half_filling)) == 2'b00));
  assign active = read_valid | stage1_valid | stage2_valid | channel_end | drain_active | (frame_en != 2'b00)
                | (half_ready != 2'b00) | bank_release | frame_sum_valid | idle_start;
  assign idle_next = ~active & (queue_count == 2'd0);
  assign clock_request = active | bank_ready | (half_release != 2'b00) | (idle ^ idle_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= idle_next;
    end
  end

  // checks
  logic in_reset;
  logic channel_read_end;

  assign in_reset = ~rst_n;
  assign channel_read_end = (raw_b_en != 4'b0000) & (&raw_b_addr[4:0]);

  // decode writes a frame half only while it owns it
  assert property (@(posedge clk) disable iff (in_reset) (frame_en & frame_owner_post) == 2'b00);

  assert property (@(posedge clk) disable iff (in_reset) (half_release & ~frame_owner_post) == 2'b00);
  assert property (@(posedge clk) disable iff (in_reset) ~bank_ready | (queue_count != 2'd2) | capture_done);

`ifndef SYNTHESIS
  // check history
  // The checks below skip the first edges after a reset, because this clock stops through the reset and $past would
  // return values from before it. Bit n of history_valid is set n + 1 edges after the reset. Synthesis skips this
  // block, since building and then removing the unloaded register there changes the order of the netlist.
  logic [3:0] history_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[2:0], 1'b1};
    end
  end

  // five cycles from a channel's last read address to its final sums
  assert property (@(posedge clk) disable iff (in_reset)
    !history_valid[3] || (channel_end == $past(channel_read_end, 4)));

  // clock request
  // the control registers hold on every edge that this unit did not request
  assert property (@(posedge clk) disable iff (in_reset)
    !history_valid[0]
    || $past(clock_request)
    || ({queue_count, read_valid, read_position, stage1_valid, stage2_valid, half_ready, frame_owner_post,
            half_filling, frame_sum_valid, bank_release, idle} == $past({queue_count, read_valid, read_position,
            stage1_valid, stage2_valid, half_ready, frame_owner_post, half_filling, frame_sum_valid, bank_release,
            idle})));
`endif

endmodule
