module sram_2p_512x32 (
  input  logic        clk,
  input  logic        test_enable,

  input  logic        a_en,
  input  logic        a_write,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        a_wmask_low,
  input  logic        a_wmask_high,
  output logic [31:0] a_rdata,

  input  logic        b_en,
  input  logic        b_write,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic        b_wmask_low,
  input  logic        b_wmask_high,
  output logic [31:0] b_rdata,
  output logic        read_pending,

  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [8:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [8:0]  b_bist_addr,
  input  logic [31:0] b_bist_din
);

  logic        a_access;
  logic        b_access;
  logic        a_read;
  logic        b_read;
  logic        a_read_q;
  logic        b_read_q;
  logic        a_macro_clk;
  logic        b_macro_clk;
  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic [31:0] a_mask;
  logic [31:0] b_mask;

  // access and read strobes
  assign a_access = bist_en ? a_bist_men : a_en;
  assign b_access = bist_en ? b_bist_men : b_en;
  assign a_read = bist_en ? (a_bist_men & a_bist_ren) : (a_en & ~a_write);
  assign b_read = bist_en ? (b_bist_men & b_bist_ren) : (b_en & ~b_write);

  // macro clocks run only for accesses
  clock_gate u_a_gate (
    .clk         (clk),
    .enable      (a_access),
    .test_enable (test_enable),
    .gated_clk   (a_macro_clk)
  );

  clock_gate u_b_gate (
    .clk         (clk),
    .enable      (b_access),
    .test_enable (test_enable),
    .gated_clk   (b_macro_clk)
  );

  assign a_mask = {{16{a_wmask_high}}, {16{a_wmask_low}}};
  assign b_mask = {{16{b_wmask_high}}, {16{b_wmask_low}}};

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (a_macro_clk),
    .A_MEN       (a_en),
    .A_WEN       (a_en & a_write),
    .A_REN       (a_en & ~a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_mask),
    .A_BIST_CLK  (a_macro_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_ren),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (b_macro_clk),
    .B_MEN       (b_en),
    .B_WEN       (b_en & b_write),
    .B_REN       (b_en & ~b_write),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_mask),
    .B_BIST_CLK  (b_macro_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_ren),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // read registers at the macro
  always_ff @(posedge clk) begin
    a_read_q <= a_read;
    b_read_q <= b_read;
  end

  // keeps the memory clock running for the read registers' capture edge
  assign read_pending = a_read_q | b_read_q;

  always_ff @(posedge clk) begin
    if (a_read_q) begin
      a_rdata <= a_dout;
    end
  end

  always_ff @(posedge clk) begin
    if (b_read_q) begin
      b_rdata <= b_dout;
    end
  end

endmodule
