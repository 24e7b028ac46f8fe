// Pixel port

module pixel_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_alive,
  input  logic [15:0] pix_data,
  input  logic        pix_valid,
  output logic        pix_ready,
  output logic        fifo_wr_valid,
  output logic [15:0] fifo_wr_data,
  input  logic [4:0]  fifo_level
);

  // Up to three words can still be on their way when pix_ready is computed
  // (the one in the pad registers, the one moving now and the next one), so
  // ready is offered only while three entries of the 16 are free.
  localparam logic [4:0] READY_LEVEL = 5'd13;

  logic        valid_seen;
  logic        ready_seen;
  logic [15:0] data_seen;

  // Register the pins behind the pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_seen <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_seen <= pix_valid;
      ready_seen <= pix_ready;
    end
  end

  always_ff @(posedge clk) begin
    data_seen <= pix_data;
  end

  // Write every word that moved on the previous edge
  assign fifo_wr_valid = valid_seen & ready_seen;
  assign fifo_wr_data = data_seen;

  // Offer the next word a cycle ahead of the space it needs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_ready <= 1'b0;
    end else begin
      pix_ready <= core_alive & (fifo_level <= READY_LEVEL);
    end
  end

endmodule
