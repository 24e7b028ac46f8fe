// Clock gate duty counters

module gate_duty_counter (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  longint unsigned clock_edges = 0;
  longint unsigned enable_edges = 0;
  longint unsigned open_edges = 0;
  longint unsigned gated_edges = 0;

  // Count the edges on which the latch passes the clock
  always @(posedge clk) begin
    clock_edges <= clock_edges + 1;
    if (enable)
      enable_edges <= enable_edges + 1;
    if (enable || test_enable)
      open_edges <= open_edges + 1;
  end

  always @(posedge gated_clk)
    gated_edges <= gated_edges + 1;

  // Print one line for each gate
  final
    $display("GATE_DUTY clock %0d enable %0d open %0d gated %0d %m", clock_edges, enable_edges, open_edges,
             gated_edges);

endmodule

bind clock_gate gate_duty_counter u_duty_counter (
  .clk(clk),
  .enable(enable),
  .test_enable(test_enable),
  .gated_clk(gated_clk)
);
