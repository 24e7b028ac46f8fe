// Kit cell models for simulation

module sg13g2_buf_1 (
  input  A,
  output X
);

  assign X = A;

endmodule

module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);

  reg enable_latched;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK) enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
