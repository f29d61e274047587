module mbist (
  input  logic         clk,
  input  logic         rst_n,
  output logic         clock_request,

  input  logic         bist_start,
  input  logic         cfg_capture_en,
  input  logic         datapath_idle,
  output logic         bist_accepted,
  output logic         bist_refused,
  output logic         bist_busy,
  output logic         bist_done,
  output logic         bist_done_event,
  output logic         bist_pass,
  output logic [7:0]   bist_fail,

  output logic         bist_en,
  output logic         bist_men_port_a,
  output logic         bist_men_port_b,
  output logic         bist_men_single,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [8:0]   bist_addr,
  output logic         bist_data,

  input  logic [127:0] raw_a_rdata,
  input  logic [127:0] raw_b_rdata,
  input  logic [63:0]  frame_rdata,
  input  logic [127:0] base_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    RUN,
    DRAIN,
    EXIT
  } state_t;

  state_t     state;
  logic [1:0] run;
  logic [2:0] element;
  logic       second;
  logic [8:0] address;
  logic [1:0] drain_count;

  logic       two_op;
  logic       down;
  logic       op_read;
  logic       op_value;
  logic       last_op_here;
  logic       last_address;
  logic       last_op;
  logic       port_b;
  logic       accept;

  logic       check_raw1;
  logic       check_single1;
  logic       port_b1;
  logic       expected1;
  logic       check_raw2;
  logic       check_single2;
  logic       port_b2;
  logic       expected2;
  logic [7:0] mismatch;
  logic [7:0] fail_next;
  logic [7:0] mismatch_held;

  // March C- element decode
  // elements 0 to 5 are {w0} up{r0,w1} up{r1,w0} down{r0,w1} down{r1,w0} {r0},
  // with 0 and 1 swapped on the all-ones background (run[0] = 1)
  assign two_op = element >= 3'd1 && element <= 3'd4;
  assign down = element == 3'd3 || element == 3'd4;
  assign op_read = (two_op && !second) || element == 3'd5;
  assign op_value = run[0] ^ (element == 3'd2 || element == 3'd4) ^ (two_op && second);
  assign last_op_here = !two_op || second;
  assign last_address = down ? address == 9'd0 : address == 9'd511;
  assign last_op = last_op_here && last_address && element == 3'd5 && run == 2'd3;
  assign port_b = run[1];

  assign accept = state == IDLE && bist_start && !cfg_capture_en && datapath_idle;

  assign clock_request = bist_start || bist_busy || bist_accepted || bist_refused || bist_done_event;

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      drain_count <= '0;
      bist_accepted <= 1'b0;
      bist_refused <= 1'b0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_done_event <= 1'b0;
      bist_pass <= 1'b0;
      bist_en <= 1'b0;
    end else begin
      bist_accepted <= 1'b0;
      bist_done_event <= 1'b0;
      bist_refused <= bist_start && !accept;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= ENTER;
            bist_accepted <= 1'b1;
            bist_busy <= 1'b1;
            bist_done <= 1'b0;
            bist_pass <= 1'b0;
          end
        end
        // BIST_EN rises after a cycle with every enable low, and the first
        // access follows one cycle later, as the macro requires
        ENTER: begin
          state <= RUN;
          bist_en <= 1'b1;
        end
        RUN: begin
          if (last_op) begin
            state <= DRAIN;
            drain_count <= '0;
          end
        end
        // last read reaches the read register and its compare result is
        // held, then BIST_EN falls
        DRAIN: begin
          drain_count <= drain_count + 2'd1;
          if (drain_count == 2'd2) begin
            state <= EXIT;
            bist_en <= 1'b0;
          end
        end
        EXIT: begin
          state <= IDLE;
          bist_busy <= 1'b0;
          bist_done <= 1'b1;
          bist_done_event <= 1'b1;
          bist_pass <= fail_next == '0;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // address and element sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= '0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (state == IDLE) begin
      run <= '0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else if (state == RUN) begin
      if (!last_op_here) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          address <= down ? address - 9'd1 : address + 9'd1;
        end else begin
          address <= (element == 3'd2 || element == 3'd3) ? 9'd511 : 9'd0;
          if (element == 3'd5) begin
            element <= '0;
            run <= run + 2'd1;
          end else begin
            element <= element + 3'd1;
          end
        end
      end
    end
  end

  // macro port drive
  // the single-port macros are tested in the port A runs only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men_port_a <= 1'b0;
      bist_men_port_b <= 1'b0;
      bist_men_single <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
    end else begin
      bist_men_port_a <= state == RUN && !port_b;
      bist_men_port_b <= state == RUN && port_b;
      bist_men_single <= state == RUN && !port_b;
      bist_wen <= state == RUN && !op_read;
      bist_ren <= state == RUN && op_read;
      if (state == RUN) begin
        bist_addr <= address;
        bist_data <= op_value;
      end
    end
  end

  // compare in c2 for an access in c0, after the read register is loaded at
  // the end of c1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_raw1 <= 1'b0;
      check_single1 <= 1'b0;
      port_b1 <= 1'b0;
      expected1 <= 1'b0;
      check_raw2 <= 1'b0;
      check_single2 <= 1'b0;
      port_b2 <= 1'b0;
      expected2 <= 1'b0;
    end else begin
      check_raw1 <= bist_ren && (bist_men_port_a || bist_men_port_b);
      check_single1 <= bist_ren && bist_men_single;
      port_b1 <= bist_men_port_b;
      expected1 <= bist_data;
      check_raw2 <= check_raw1;
      check_single2 <= check_single1;
      port_b2 <= port_b1;
      expected2 <= expected1;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (port_b2) begin
        mismatch[k] = expected2 ? !(&raw_b_rdata[32*k +: 32]) : |raw_b_rdata[32*k +: 32];
      end else begin
        mismatch[k] = expected2 ? !(&raw_a_rdata[32*k +: 32]) : |raw_a_rdata[32*k +: 32];
      end
      mismatch[k] = mismatch[k] && check_raw2;
    end
    for (int k = 0; k < 2; k++) begin
      mismatch[4 + k] = check_single2 && (expected2 ? !(&frame_rdata[32*k +: 32]) : |frame_rdata[32*k +: 32]);
      mismatch[6 + k] = check_single2 && (expected2 ? !(&base_rdata[64*k +: 64]) : |base_rdata[64*k +: 64]);
    end
  end

  // compare results are registered in c3 before they reach the fail flags,
  // because the read registers of the eight macros lie across the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch_held <= '0;
    end else begin
      mismatch_held <= mismatch;
    end
  end

  assign fail_next = bist_fail | mismatch_held;

  // per-macro fail flags, cleared by an accepted start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= '0;
    end else if (accept) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= fail_next;
    end
  end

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
    || ({state, run, element, second, address, drain_count, bist_busy, bist_done, bist_pass, bist_en,
            bist_fail} == $past({state, run, element, second, address, drain_count, bist_busy, bist_done,
            bist_pass, bist_en, bist_fail})));
`endif

  // the request ends one cycle after the last start, acceptance or completion
  assert property (@(posedge clk) disable iff (!rst_n)
    !clock_request || !((state == IDLE) && !bist_start && $past((state == IDLE) && !bist_start)));

endmodule
