module sram_1p_512x32 (
  input  logic        clk,
  input  logic        test_enable,

  input  logic        en,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  input  logic        wmask_low,
  input  logic        wmask_high,
  output logic [31:0] rdata,
  output logic        read_pending,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic        access;
  logic        read;
  logic        read_q;
  logic        macro_clk;
  logic [31:0] dout;

  // access and read strobes
  assign access = bist_en ? bist_men : en;
  assign read = bist_en ? (bist_men & bist_ren) : (en & ~write);

  // macro clock runs only for accesses
  clock_gate u_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (en),
    .A_WEN       (en & write),
    .A_REN       (en & ~write),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({{16{wmask_high}}, {16{wmask_low}}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // read register at the macro
  always_ff @(posedge clk) begin
    read_q <= read;
  end

  // keeps the memory clock running for the read register's capture edge
  assign read_pending = read_q;

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= dout;
    end
  end

endmodule
