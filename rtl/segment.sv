module segment (
  input  logic        clk,
  input  logic        rst_n,
  output logic        clock_request,

  input  logic        node_valid,
  output logic        node_ready,
  input  logic [5:0]  node_row,
  input  logic [4:0]  node_line,
  input  logic [15:0] node_cd,
  input  logic        node_flag,
  input  logic        node_learn,
  input  logic        node_last,

  output logic        report_start,
  output logic        report_write,
  output logic [5:0]  report_addr,
  output logic [15:0] report_wdata,
  output logic        report_done,

  output logic        idle
);

  localparam int LABELS = 16;
  localparam int LINES = 32;
  localparam int ENTRIES = 10;
  localparam int CD_BITS = 15;
  localparam int POS_BITS = 11;
  localparam int QUOTIENT_BITS = 14;

  // sums over a whole 64 x 32 capture of 15-bit weights fit these widths
  localparam int W_BITS = 26;
  localparam int WX_BITS = 30;
  localparam int WY_BITS = 31;

  typedef struct packed {
    logic [5:0]         row;
    logic [4:0]         line;
    logic [CD_BITS-1:0] cd;
    logic               flag;
    logic               learn;
    logic               last;
  } node_t;

  typedef struct packed {
    logic       flag;
    logic [3:0] label;
  } cell_t;

  typedef struct packed {
    logic [W_BITS-1:0]   w;
    logic [WX_BITS-1:0]  wx;
    logic [WY_BITS-1:0]  wy;
    logic [CD_BITS-1:0]  peak;
    logic [POS_BITS-1:0] pos;
  } sums_t;

  typedef enum logic [2:0] {
    LABEL,
    FLUSH,
    START,
    WRITE,
    DIVIDE,
    DONE
  } phase_t;

  phase_t phase;

  // input buffer
  // node_ready is a register, so two entries keep one node a cycle flowing.
  node_t       buffer [2];
  node_t       incoming;
  node_t       head;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        push;
  logic        pop;

  assign incoming = {node_row, node_line, node_cd[CD_BITS-1:0], node_flag, node_learn, node_last};
  assign head = buffer[0];
  assign push = node_valid & node_ready;
  assign buffer_count_next = buffer_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      node_ready <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      node_ready <= buffer_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      buffer[0] <= (buffer_count == 2'd2) ? buffer[1] : incoming;
    end else if (push && buffer_count == 2'd0) begin
      buffer[0] <= incoming;
    end
    if (push && buffer_count_next == 2'd2) begin
      buffer[1] <= incoming;
    end
  end

  // label state
  // row_cells holds the previous row from the current line on, then the current
  // row up to the line before. It shifts by one cell for every node.
  cell_t              row_cells [LINES];
  cell_t              up_left_cell;
  logic [LABELS-1:0]  active;
  logic [LABELS-1:0]  seen;
  logic [LABELS-1:0]  retire_mask;

  logic               node_on;
  logic               first_row;
  logic               first_line;
  logic               row_end;
  logic               left_on;
  logic               up_on;
  logic               up_left_on;
  logic               up_right_on;
  logic               primary_on;
  logic               second_on;
  logic [3:0]         primary_label;
  logic [3:0]         second_label;
  logic [3:0]         free_label;
  logic               free_any;
  logic               alloc;
  logic               merge;
  logic [3:0]         label;
  logic [3:0]         freed;
  logic [LABELS-1:0]  active_next;
  logic [LABELS-1:0]  seen_next;
  cell_t              shifted [LINES];
  logic               op_valid;
  logic               op_fetch;

  // read select copies, one per field group, each driving about 30 bits
  logic [LABELS-1:0]  read_select_w;
  logic [LABELS-1:0]  read_select_wx;
  logic [LABELS-1:0]  read_select_wy;
  logic [LABELS-1:0]  read_select_peak;

  assign pop = phase == LABEL && buffer_count != 2'd0 && retire_mask == '0 && !op_fetch;

  assign node_on = head.flag & ~head.learn;
  assign first_row = head.row == 6'd0;
  assign first_line = head.line == 5'd0;
  assign row_end = head.line == 5'(LINES - 1) || head.last;

  assign left_on = row_cells[LINES-1].flag & ~first_line;
  assign up_on = row_cells[0].flag & ~first_row;
  assign up_left_on = up_left_cell.flag & ~first_row & ~first_line;
  assign up_right_on = row_cells[1].flag & ~first_row & ~row_end;

  // neighbour labels
  // Adjacent flagged nodes of a row always hold one label, so a node can join
  // at most two labels: the left or upper ones, and the upper right one when
  // the node straight above is clear.
  assign primary_on = left_on | up_on | up_left_on;
  assign second_on = up_right_on & ~up_on;
  assign second_label = row_cells[1].label;

  always_comb begin
    if (left_on) begin
      primary_label = row_cells[LINES-1].label;
    end else if (up_on) begin
      primary_label = row_cells[0].label;
    end else begin
      primary_label = up_left_cell.label;
    end
  end

  always_comb begin
    free_label = '0;
    free_any = 1'b0;
    for (int k = LABELS - 1; k >= 0; k--) begin
      if (!active[k]) begin
        free_label = 4'(k);
        free_any = 1'b1;
      end
    end
  end

  always_comb begin
    alloc = 1'b0;
    merge = 1'b0;
    freed = second_label;
    if (primary_on && second_on && primary_label != second_label) begin
      merge = 1'b1;
      if (primary_label < second_label) begin
        label = primary_label;
        freed = second_label;
      end else begin
        label = second_label;
        freed = primary_label;
      end
    end else if (primary_on) begin
      label = primary_label;
    end else if (second_on) begin
      label = second_label;
    end else begin
      alloc = 1'b1;
      label = free_label;
    end
  end

  // merge relabelling
  // The freed label is replaced in both stored rows in the same cycle, so it
  // can be allocated again from the next node on.
  always_comb begin
    for (int i = 0; i < LINES - 1; i++) begin
      shifted[i] = row_cells[i+1];
      if (node_on && merge && row_cells[i+1].label == freed) begin
        shifted[i].label = label;
      end
    end
    shifted[LINES-1].flag = node_on;
    shifted[LINES-1].label = label;
  end

  always_comb begin
    active_next = active;
    seen_next = seen;
    if (node_on) begin
      if (alloc) begin
        active_next[label] = 1'b1;
      end
      if (merge) begin
        active_next[freed] = 1'b0;
      end
      seen_next[label] = 1'b1;
    end
  end

  // The up-left copy needs no relabelling: a node merges only when the cell
  // above it is clear, and that cell is the next up-left.
  always_ff @(posedge clk) begin
    if (pop) begin
      row_cells <= shifted;
      up_left_cell <= row_cells[0];
    end
  end

  // retirement
  logic              retire_pick;
  logic              retire_valid;
  logic [LABELS-1:0] retire_mask_next;

  assign retire_pick = retire_mask != '0 && !op_valid;

  // While the read stage holds no node, the read select holds the lowest label
  // of retire_mask, so one copy also clears the retired label.
  always_comb begin
    retire_mask_next = retire_mask;
    if (pop) begin
      if (head.last) begin
        retire_mask_next = active_next;
      end else if (row_end) begin
        retire_mask_next = active_next & ~seen_next;
      end
    end else if (retire_pick) begin
      retire_mask_next = retire_mask & ~read_select_peak;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
      seen <= '0;
      retire_mask <= '0;
    end else begin
      retire_mask <= retire_mask_next;
      if (pop) begin
        active <= active_next;
        if (row_end) begin
          seen <= '0;
        end else begin
          seen <= seen_next;
        end
      end else if (retire_pick) begin
        active <= active & ~read_select_peak;
      end
    end
  end

  // accumulate stages
  // The sums have one read port, registered in read_sums. A node reads its
  // label in the read stage and writes the sum back in the write stage. A merge
  // takes two read cycles, the first fetching the freed label's sums into the
  // addends, and retirement reads through the same port into the result table.
  // The read select and the write enable are one-hot registers loaded a cycle
  // ahead, so no label decode sits in front of the 16-way read and its fanout.
  // The read select is zero for a new label, which reads as empty sums.
  sums_t                        sums [LABELS];
  sums_t                        read_port;
  sums_t                        read_sums;
  sums_t                        updated;
  logic                         op_fetched;
  logic [3:0]                   op_label;
  logic                         op_alloc;
  logic                         op_merge;
  logic [CD_BITS-1:0]           op_cd;
  logic [5:0]                   op_row;
  logic [4:0]                   op_line;

  logic [LABELS-1:0]            label_select;
  logic [LABELS-1:0]            freed_select;
  logic [LABELS-1:0]            op_label_select;
  logic [LABELS-1:0]            node_read_select;
  logic                         read_enable;
  logic                         forward_w;
  logic                         forward_wx;
  logic                         forward_wy;
  logic                         forward_peak;

  // The addends hold the node's weights, and after a merge's fetch also the
  // freed label's sums. The peak candidate is the larger of the node and the
  // freed label's peak.
  logic                         write_valid;
  logic                         write_fetch;
  logic                         write_alloc;
  logic [LABELS-1:0]            sum_write;
  logic [W_BITS-1:0]            addend_w;
  logic [WX_BITS-1:0]           addend_wx;
  logic [WY_BITS-1:0]           addend_wy;
  logic [CD_BITS-1:0]           candidate_peak;
  logic [POS_BITS-1:0]          candidate_pos;
  logic                         candidate_wins;

  assign op_fetch = op_valid && op_merge && !op_fetched;

  always_comb begin
    label_select = '0;
    label_select[label] = 1'b1;
    freed_select = '0;
    freed_select[freed] = 1'b1;
    op_label_select = '0;
    op_label_select[op_label] = 1'b1;
  end

  always_comb begin
    if (merge) begin
      node_read_select = freed_select;
    end else if (alloc) begin
      node_read_select = '0;
    end else begin
      node_read_select = label_select;
    end
  end

  // Each copy takes the next retired label from its own value, which also
  // keeps synthesis from merging the copies.
  function automatic logic [LABELS-1:0] next_read_select(logic [LABELS-1:0] current);
    logic [LABELS-1:0] pending;
    if (pop && node_on) begin
      return node_read_select;
    end else if (op_fetch) begin
      return op_label_select;
    end
    if (pop) begin
      pending = head.last ? active : row_end ? active & ~seen : '0;
    end else if (retire_pick) begin
      pending = retire_mask & ~current;
    end else begin
      pending = retire_mask;
    end
    // lowest pending label
    return pending & (~pending + 1'b1);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select_w <= '0;
      read_select_wx <= '0;
      read_select_wy <= '0;
      read_select_peak <= '0;
    end else begin
      read_select_w <= next_read_select(read_select_w);
      read_select_wx <= next_read_select(read_select_wx);
      read_select_wy <= next_read_select(read_select_wy);
      read_select_peak <= next_read_select(read_select_peak);
    end
  end

  always_comb begin
    read_port = '0;
    for (int k = 0; k < LABELS; k++) begin
      read_port.w |= sums[k].w & {W_BITS{read_select_w[k]}};
      read_port.wx |= sums[k].wx & {WX_BITS{read_select_wx[k]}};
      read_port.wy |= sums[k].wy & {WY_BITS{read_select_wy[k]}};
      read_port.peak |= sums[k].peak & {CD_BITS{read_select_peak[k]}};
      read_port.pos |= sums[k].pos & {POS_BITS{read_select_peak[k]}};
    end
  end

  // a label written back in this cycle is read from the write stage
  assign read_enable = op_valid || retire_pick;
  assign forward_w = (read_select_w & sum_write) != '0;
  assign forward_wx = (read_select_wx & sum_write) != '0;
  assign forward_wy = (read_select_wy & sum_write) != '0;
  assign forward_peak = (read_select_peak & sum_write) != '0;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_sums.w <= forward_w ? updated.w : read_port.w;
      read_sums.wx <= forward_wx ? updated.wx : read_port.wx;
      read_sums.wy <= forward_wy ? updated.wy : read_port.wy;
      read_sums.peak <= forward_peak ? updated.peak : read_port.peak;
      read_sums.pos <= forward_peak ? updated.pos : read_port.pos;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_fetched <= 1'b0;
      write_valid <= 1'b0;
      write_fetch <= 1'b0;
      sum_write <= '0;
    end else begin
      if (!op_fetch) begin
        op_valid <= pop & node_on;
      end
      op_fetched <= op_fetch;
      write_valid <= op_valid;
      write_fetch <= op_fetch;
      sum_write <= (op_valid && !op_fetch) ? op_label_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && node_on) begin
      op_label <= label;
      op_alloc <= alloc;
      op_merge <= merge;
      op_cd <= head.cd;
      op_row <= head.row;
      op_line <= head.line;
    end
  end

  // peak, first in raster order on equal values
  // A node comes after every node of the stored sums in raster order, so it
  // wins only on a larger value. Positions differ between components, so the
  // freed and surviving peaks never tie on {peak, ~pos}.
  always_ff @(posedge clk) begin
    if (write_fetch) begin
      addend_w <= updated.w;
      addend_wx <= updated.wx;
      addend_wy <= updated.wy;
      if (read_sums.peak >= candidate_peak) begin
        candidate_peak <= read_sums.peak;
        candidate_pos <= read_sums.pos;
      end
    end else if (op_valid) begin
      addend_w <= W_BITS'(op_cd);
      addend_wx <= WX_BITS'((CD_BITS+5)'(op_cd) * (CD_BITS+5)'(op_line));
      addend_wy <= WY_BITS'((CD_BITS+6)'(op_cd) * (CD_BITS+6)'(op_row));
      candidate_peak <= op_cd;
      candidate_pos <= {op_row, op_line};
    end
    if (op_valid) begin
      write_alloc <= op_alloc;
    end
  end

  always_comb begin
    updated.w = read_sums.w + addend_w;
    updated.wx = read_sums.wx + addend_wx;
    updated.wy = read_sums.wy + addend_wy;
    candidate_wins = write_alloc || {candidate_peak, ~candidate_pos} > {read_sums.peak, ~read_sums.pos};
    if (candidate_wins) begin
      updated.peak = candidate_peak;
      updated.pos = candidate_pos;
    end else begin
      updated.peak = read_sums.peak;
      updated.pos = read_sums.pos;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LABELS; k++) begin
      if (sum_write[k]) begin
        sums[k] <= updated;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= retire_pick;
    end
  end

  // result table
  // Entry 0 is the largest by weight, then by earliest peak position. A
  // retired component enters through read_sums, and the report reads
  // the table from entry 9 while shifting it the same way, so entries are
  // written from the smallest up.
  sums_t               entries [ENTRIES];
  logic [ENTRIES-1:0]  entry_valid;
  logic [ENTRIES-1:0]  ahead;
  logic [ENTRIES-1:0]  move;
  logic [ENTRIES-1:0]  from_above;
  logic                report_shift;
  logic [3:0]          total;
  logic [W_BITS-1:0]   tail_w;
  logic [WX_BITS-1:0]  tail_wx;
  logic [WY_BITS-1:0]  tail_wy;
  logic [CD_BITS-1:0]  tail_peak;

  assign tail_w = entries[ENTRIES-1].w;
  assign tail_wx = entries[ENTRIES-1].wx;
  assign tail_wy = entries[ENTRIES-1].wy;
  assign tail_peak = entries[ENTRIES-1].peak;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      ahead[j] = !entry_valid[j] || {read_sums.w, ~read_sums.pos} > {entries[j].w, ~entries[j].pos};
    end
    // the wrapped index only serves entry 0, which never takes from above
    for (int j = 0; j < ENTRIES; j++) begin
      move[j] = report_shift || (retire_valid && ahead[j]);
      from_above[j] = j > 0 && (report_shift || ahead[(j + ENTRIES - 1) % ENTRIES]);
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (move[j]) begin
        entries[j] <= from_above[j] ? entries[(j + ENTRIES - 1) % ENTRIES] : read_sums;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      total <= '0;
    end else if (phase == DONE) begin
      entry_valid <= '0;
      total <= '0;
    end else begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (move[j]) begin
          entry_valid[j] <= from_above[j] ? entry_valid[(j + ENTRIES - 1) % ENTRIES] : !report_shift;
        end
      end
      if (retire_valid && total != 4'(ENTRIES + 1)) begin
        total <= total + 4'd1;
      end
    end
  end

  // report words
  logic                in_header;
  logic                header_word;
  logic [3:0]          report_entry;
  logic [1:0]          report_field;
  logic [5:0]          word_addr;
  logic                overflow;
  logic [3:0]          count;
  logic                capture_learn;
  logic                in_capture;
  logic [15:0]         frame_number;
  logic [15:0]         word_value;
  logic                need_divide;

  assign overflow = total > 4'(ENTRIES);
  assign count = overflow ? 4'(ENTRIES) : total;
  assign word_addr = in_header ? {5'd0, header_word} : 6'd2 + {report_entry, report_field};
  assign need_divide = !in_header && entry_valid[ENTRIES-1] && !report_field[1];
  assign report_shift = phase == WRITE && !in_header && report_field == 2'd3;

  always_comb begin
    word_value = '0;
    if (in_header) begin
      word_value = header_word ? {overflow, capture_learn, 10'd0, count} : frame_number;
    end else if (entry_valid[ENTRIES-1]) begin
      if (report_field == 2'd2) begin
        word_value = {1'b0, tail_peak};
      end else if (report_field == 2'd3) begin
        word_value = (tail_w[W_BITS-1:24] != '0) ? 16'hFFFF : tail_w[23:8];
      end
    end
  end

  // centroid divider
  // x = WX * 256 / W and y = WY * 256 / W are below 2^14, so the dividend's top
  // part starts below the divisor and 14 steps give the quotient. The steps are
  // non-restoring: the partial remainder's sign picks add or subtract, so no
  // select waits on the subtraction. The quotient bits equal the restoring ones.
  logic [W_BITS:0]           divide_remainder;
  logic [QUOTIENT_BITS-1:0]  divide_low;
  logic [W_BITS-1:0]         divisor;
  logic [3:0]                divide_step;
  logic [W_BITS+1:0]         divide_shifted;
  logic [W_BITS+1:0]         divide_term;
  logic [W_BITS+1:0]         trial;
  logic                      trial_fits;
  logic [QUOTIENT_BITS-1:0]  quotient_next;

  assign divide_shifted = {divide_remainder, divide_low[QUOTIENT_BITS-1]};
  assign divide_term = divide_remainder[W_BITS] ? {2'b00, divisor} : ~{2'b00, divisor};
  assign trial = divide_shifted + divide_term + (W_BITS+2)'(!divide_remainder[W_BITS]);
  assign trial_fits = !trial[W_BITS+1];
  assign quotient_next = {divide_low[QUOTIENT_BITS-2:0], trial_fits};

  always_ff @(posedge clk) begin
    if (phase == WRITE && need_divide) begin
      divisor <= tail_w;
      divide_step <= '0;
      if (report_field[0]) begin
        divide_remainder <= (W_BITS+1)'(tail_wy[WY_BITS-1:6]);
        divide_low <= {tail_wy[5:0], 8'd0};
      end else begin
        divide_remainder <= (W_BITS+1)'(tail_wx[WX_BITS-1:6]);
        divide_low <= {tail_wx[5:0], 8'd0};
      end
    end else if (phase == DIVIDE) begin
      divide_step <= divide_step + 4'd1;
      divide_low <= quotient_next;
      divide_remainder <= trial[W_BITS:0];
    end
  end

  // report sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= LABEL;
      report_start <= 1'b0;
      report_write <= 1'b0;
      report_addr <= '0;
      report_wdata <= '0;
      report_done <= 1'b0;
      in_header <= 1'b0;
      header_word <= 1'b0;
      report_entry <= '0;
      report_field <= '0;
      frame_number <= '0;
      capture_learn <= 1'b0;
      in_capture <= 1'b0;
    end else begin
      report_start <= 1'b0;
      report_write <= 1'b0;
      report_done <= 1'b0;

      case (phase)
        LABEL: begin
          if (pop) begin
            in_capture <= 1'b1;
            capture_learn <= capture_learn | head.learn;
            if (head.last) begin
              phase <= FLUSH;
            end
          end
        end

        FLUSH: begin
          if (retire_mask == '0 && !retire_valid && !op_valid && !write_valid) begin
            phase <= START;
          end
        end

        START: begin
          report_start <= 1'b1;
          in_header <= 1'b1;
          header_word <= 1'b0;
          report_entry <= 4'(ENTRIES - 1);
          report_field <= '0;
          phase <= WRITE;
        end

        WRITE: begin
          if (need_divide) begin
            phase <= DIVIDE;
          end else begin
            report_write <= 1'b1;
            report_addr <= word_addr;
            report_wdata <= word_value;
            if (in_header) begin
              header_word <= 1'b1;
              in_header <= !header_word;
            end else begin
              report_field <= report_field + 2'd1;
              if (report_field == 2'd3) begin
                report_entry <= report_entry - 4'd1;
                if (report_entry == 4'd0) begin
                  phase <= DONE;
                end
              end
            end
          end
        end

        DIVIDE: begin
          if (divide_step == 4'(QUOTIENT_BITS - 1)) begin
            report_write <= 1'b1;
            report_addr <= word_addr;
            report_wdata <= 16'(quotient_next);
            report_field <= report_field + 2'd1;
            phase <= WRITE;
          end
        end

        DONE: begin
          report_done <= 1'b1;
          frame_number <= frame_number + 16'd1;
          capture_learn <= 1'b0;
          in_capture <= 1'b0;
          phase <= LABEL;
        end

        default: begin
          phase <= LABEL;
        end
      endcase
    end
  end

  // clock request and idle
  logic busy;
  logic idle_next;

  assign busy = buffer_count != 2'd0
                || op_valid
                || write_valid
                || retire_mask != '0
                || retire_valid
                || phase != LABEL
                || report_done;
  assign idle_next = !busy && !in_capture && !push;
  assign clock_request = node_valid || busy || !node_ready || idle != idle_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= idle_next;
    end
  end

  // checks
  // pop and push are low throughout reset
  assert property (@(posedge clk) !(pop && node_on && alloc) || free_any);
  assert property (@(posedge clk) !(push && node_flag && !node_learn) || !node_cd[15]);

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
    || ({phase, buffer_count, node_ready, report_done, idle} == $past({phase, buffer_count, node_ready,
            report_done, idle})));
`endif

endmodule
