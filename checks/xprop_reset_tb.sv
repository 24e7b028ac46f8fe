// Reset and unknown outputs bench

`timescale 1ns/1ps

module xprop_reset_tb;

  localparam real CORE_PERIOD_NS = 7.407;
  localparam real IFC_PERIOD_NS = 37.037;
  localparam int RESET_IFC_CYCLES = 4;
  localparam int DATA_WORDS = 1280;
  localparam int PACKET_WORDS = DATA_WORDS + 6;
  localparam int DRAIN_CORE_CYCLES = 6000;

  logic core_clk = 1'bx;
  logic ifc_clk = 1'bx;
  logic core_rst_n = 1'bx;
  logic ifc_rst_n = 1'bx;
  logic [15:0] pix_data = 16'hxxxx;
  logic pix_valid = 1'bx;
  logic res_ready = 1'bx;
  logic test_mode = 1'bx;
  logic scan_en = 1'bx;
  wire pix_ready;
  wire [7:0] res_data;
  wire res_valid;
  wire irq;

  bushlark dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ifc_clk    (ifc_clk),
    .ifc_rst_n  (ifc_rst_n),
    .pix_data   (pix_data),
    .pix_valid  (pix_valid),
    .pix_ready  (pix_ready),
    .res_data   (res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en)
  );

  logic [15:0] packet [$];
  bit judging = 1'b0;
  bit sending = 1'b0;
  int unknowns = 0;
  int words_sent = 0;
  int bytes_read = 0;
  int core_edges_after = 0;
  int ifc_edges_after = 0;
  int core_edges_reset = 0;
  int ifc_edges_reset = 0;
  bit released = 1'b0;
  real irq_time = -1.0;

  // Start the clocks from unknown
  initial begin
    #2.0;
    core_clk = 1'b0;
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #3.0;
    ifc_clk = 1'b0;
    forever #(IFC_PERIOD_NS / 2.0) ifc_clk = ~ifc_clk;
  end

  // Count the edges after reset asserts and after it releases
  always @(posedge core_clk) begin
    if (released) core_edges_after++;
    else if (core_rst_n === 1'b0) core_edges_reset++;
  end

  always @(posedge ifc_clk) begin
    if (released) ifc_edges_after++;
    else if (ifc_rst_n === 1'b0) ifc_edges_reset++;
  end

  // Judge from two edges of each clock once reset has acted
  always @(posedge core_clk or posedge ifc_clk) begin
    if (!judging && core_edges_reset >= 2 && ifc_edges_reset >= 2) begin
      judging <= 1'b1;
      $display("xprop: judging from %0.3f ns", $realtime);
    end
  end

  // Look at the outputs on every edge of both clocks
  // A reduction XOR is unknown when any bit is X or Z. Icarus gives $isunknown
  // of a concatenation of nets as 1 even when every bit is known.
  task automatic look(string edge_name);
    if (!judging) return;
    if ((^{pix_ready, res_valid, irq}) === 1'bx || (res_valid === 1'b1 && (^res_data) === 1'bx)) begin
      if (unknowns < 10) begin
        $display("xprop: unknown at %0.3f ns on %s: pix_ready %b res_valid %b irq %b res_data %b",
                 $realtime, edge_name, pix_ready, res_valid, irq, res_data);
      end
      unknowns++;
    end
  endtask

  always @(core_clk) look("core_clk");
  always @(ifc_clk) look("ifc_clk");

  // Offer the packet words, unknown between them
  always @(posedge ifc_clk) begin
    if (pix_valid === 1'b1 && pix_ready === 1'b1) begin
      void'(packet.pop_front());
      words_sent++;
    end
    if (sending && packet.size() > 0 && ($urandom % 8) != 0) begin
      pix_valid <= 1'b1;
      pix_data <= packet[0];
    end else if (released) begin
      pix_valid <= 1'b0;
      pix_data <= 16'hxxxx;
    end
  end

  // Report progress every 10 us
  initial begin
    forever begin
      #10000.0;
      $display("xprop: at %0.0f us, %0d words sent, %0d bytes read, %0d unknown samples",
               $realtime / 1000.0, words_sent, bytes_read, unknowns);
      $fflush();
    end
  end

  // Take the record bytes, pausing now and then
  always @(posedge ifc_clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) bytes_read++;
    if (released) res_ready <= ($urandom % 4) != 0;
    if (irq === 1'b1 && irq_time < 0.0) irq_time = $realtime;
  end

  initial begin
    // Assert both resets for a few interface cycles
    #1.0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    pix_valid = 1'b0;
    res_ready = 1'b0;
    #4.0;
    core_rst_n = 1'b0;
    ifc_rst_n = 1'b0;
    $display("xprop: both resets asserted at %0.3f ns", $realtime);
    repeat (RESET_IFC_CYCLES) @(posedge ifc_clk);
    #5.0;
    core_rst_n = 1'b1;
    ifc_rst_n = 1'b1;
    released = 1'b1;
    $display("xprop: reset released at %0.3f ns after %0d core and %0d interface edges", $realtime,
             core_edges_reset, ifc_edges_reset);

    // Queue a configuration packet for a one-macroblock picture, then its data
    packet.push_back(16'h1008);
    packet.push_back(16'h0101);
    packet.push_back(16'h0000);
    packet.push_back(16'h0000);
    packet.push_back(16'h0000);
    packet.push_back(16'h3000);
    for (int k = 0; k < DATA_WORDS; k++) packet.push_back(16'($urandom));
    sending = 1'b1;

    // Send every word, then let the record drain
    while (packet.size() > 0 && $realtime < IFC_PERIOD_NS * 4 * PACKET_WORDS) @(posedge ifc_clk);
    if (packet.size() > 0) $display("xprop: watchdog, %0d words sent", words_sent);
    else $display("xprop: %0d words sent by %0.3f ns", words_sent, $realtime);
    repeat (DRAIN_CORE_CYCLES) @(posedge core_clk);
    $display("xprop: %0d core and %0d interface edges after release", core_edges_after, ifc_edges_after);
    $display("xprop: words %0d bytes %0d irq_ns %0.3f unknowns %0d", words_sent, bytes_read, irq_time, unknowns);
    $finish;
  end

endmodule
