// Scan shift bench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam real IFC_OFFSET_NS = 13.0;

  logic core_clk = 1'b0;
  logic ifc_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ifc_rst_n = 1'b1;
  logic [15:0] pix_data = 16'h0000;
  logic pix_valid = 1'b0;
  logic res_ready = 1'b0;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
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

  int lengths [CHAINS];
  bit on_ifc [CHAINS];
  int finished = 0;
  longint unsigned shift_limit = 0;

  // Run both shift clocks at 20 MHz, the interface clock offset
  initial begin
    forever begin
      #(SHIFT_PERIOD_NS / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #(IFC_OFFSET_NS);
    forever begin
      #(SHIFT_PERIOD_NS / 2.0) ifc_clk = ~ifc_clk;
    end
  end

  // Wait for the falling edge of a chain's own clock
  task automatic wait_fall(int chain);
    if (on_ifc[chain]) @(negedge ifc_clk);
    else @(negedge core_clk);
  endtask

  // Load two patterns and unload them behind a third
  task automatic shift_chain(int chain);
    int length = lengths[chain];
    bit alternating [];
    bit random [];
    bit expected;
    int unsigned state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
    int mismatches [2];
    int first_mismatch [2];
    alternating = new[length];
    random = new[length];
    for (int k = 0; k < length; k++) begin
      alternating[k] = k[0];
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      random[k] = state[7];
    end
    mismatches = '{0, 0};
    first_mismatch = '{-1, -1};
    for (int k = 0; k < 3 * length; k++) begin
      wait_fall(chain);

      // Compare the bit that left the chain after k shifts
      if (k >= length) begin
        int pattern = k < 2 * length ? 0 : 1;
        int bit_index = k - length * (pattern + 1);
        expected = pattern == 0 ? alternating[bit_index] : random[bit_index];
        if (res_data[chain] !== expected) begin
          if (mismatches[pattern] == 0) first_mismatch[pattern] = bit_index;
          mismatches[pattern]++;
        end
      end

      // Drive the next bit into the chain
      if (k < length) pix_data[chain] = alternating[k];
      else if (k < 2 * length) pix_data[chain] = random[k - length];
      else pix_data[chain] = 1'b0;
    end
    $display("scan: chain %0d alternating %0d bits %0d mismatches first %0d", chain, length, mismatches[0], first_mismatch[0]);
    $display("scan: chain %0d random %0d bits %0d mismatches first %0d", chain, length, mismatches[1], first_mismatch[1]);
    finished++;
  endtask

  // Read the chain lengths and clocks
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, lengths[chain])) begin
        $display("scan: no length for chain %0d", chain);
        $finish;
      end
      name = $sformatf("ifc%0d=%%d", chain);
      if (!$value$plusargs(name, on_ifc[chain])) begin
        $display("scan: no clock for chain %0d", chain);
        $finish;
      end
      if (3 * lengths[chain] + 10 > shift_limit) shift_limit = 3 * lengths[chain] + 10;
    end
    $display("scan: test_mode 1, scan_en 1, shift period %0.1f ns", SHIFT_PERIOD_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
  end

  // Stop when every chain has unloaded, or at the watchdog
  initial begin
    #1;
    while (finished < CHAINS) begin
      #(SHIFT_PERIOD_NS * 100.0);
      if ($realtime > SHIFT_PERIOD_NS * (shift_limit + 20)) begin
        $display("scan: watchdog, %0d of %0d chains finished", finished, CHAINS);
        $finish;
      end
    end
    $display("scan: shift done after %0.0f ns", $realtime);
    $finish;
  end

endmodule
