// 256x48 SRAM wrapper

module sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic read_issued;
  logic capture_clk;
  logic [47:0] macro_dout;

  // Mark the cycle after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= ce & ~we;
    end
  end

  // Clock the output register only when new read data are due
  clock_gate u_rdata_gate (
    .clk(clk),
    .enable(read_issued),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  // Capture straight from the macro, no logic in between
  always_ff @(posedge capture_clk) begin
    rdata <= macro_dout;
  end

  RM_IHPSG13_1P_256x48_c2_bm_bist u_mem (
    .A_CLK(clk),
    .A_MEN(ce),
    .A_WEN(ce & we),
    .A_REN(ce & ~we),
    .A_ADDR(addr),
    .A_DIN(wdata),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({48{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR({8{1'b0}}),
    .A_BIST_DIN({48{1'b0}}),
    .A_BIST_BM({48{1'b0}})
  );

endmodule
