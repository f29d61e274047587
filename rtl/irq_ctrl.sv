module irq_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       rst_keep_n,
  output logic       clock_request,

  input  logic       frame_done,
  input  logic       link_error,
  input  logic       bist_done,
  input  logic       bist_refused,
  input  logic       hop_event,
  input  logic [4:0] irq_clear,
  input  logic [4:0] irq_enable,
  output logic [4:0] irq_status,
  output logic       irq
);

  logic [4:0] events;
  logic       irq_next;
  logic [1:0] hold_count;

  assign events = {hop_event, bist_refused, bist_done, link_error, frame_done};
  assign irq_next = |(irq_status & irq_enable);

  assign clock_request = (|events) || (|irq_clear) || (irq != irq_next) || (hold_count != '0);

  // status, an event wins over a clear in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | events;
    end
  end

  // irq output
  // the pad path is timed over three cycles, so after every change the output
  // holds for two more cycles. It is kept out of the soft reset for the same
  // reason and falls through the hold when the status is cleared.
  always_ff @(posedge clk or negedge rst_keep_n) begin
    if (!rst_keep_n) begin
      irq <= 1'b0;
      hold_count <= '0;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 2'd1;
    end else if (irq != irq_next) begin
      irq <= irq_next;
      hold_count <= 2'd2;
    end
  end

  // clock request
  // The register clock also runs for reg_file, so these registers must hold on every edge that this unit did not
  // request. A reset between two edges may return them to their reset values.
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(clock_request)
    || ({irq_status} == $past({irq_status}))
    || ({irq_status} == '0));
  assert property (@(posedge clk) disable iff (!rst_keep_n)
    $past(clock_request)
    || ({irq, hold_count} == $past({irq, hold_count}))
    || ({irq, hold_count} == '0));

endmodule
