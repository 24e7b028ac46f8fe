// Result port

module result_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_alive,
  input  logic        irq_level,
  input  logic        res_ready,
  output logic        res_valid,
  output logic [7:0]  res_data,
  output logic        irq,
  input  logic        fifo_valid,
  input  logic [80:0] fifo_data,
  output logic        fifo_pop,
  output logic        picture_sent
);

  logic [3:0] byte_index;
  logic       load;
  logic       offer;
  logic       last_byte;
  logic [7:0] next_byte;
  logic       picture_end;

  // Refill the output register when it is empty or its byte moves now.
  // res_ready drives these enables straight from its pad, because a registered
  // copy would arrive after the byte had moved and the byte would be sent twice.
  assign load = ~res_valid | res_ready;
  assign offer = load & fifo_valid & core_alive;
  assign last_byte = byte_index == 4'd9;

  // Release the record as soon as its last byte is in the output register
  assign fifo_pop = offer & last_byte;

  // Pick the next byte, byte 0 first
  always_comb begin
    next_byte = 8'd0;
    for (int k = 0; k < 10; k++) begin
      if (byte_index == k[3:0]) begin
        next_byte = fifo_data[8*k +: 8];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_data <= 8'd0;
      byte_index <= 4'd0;
    end else if (load) begin
      res_valid <= offer;
      if (offer) begin
        res_data <= next_byte;
        byte_index <= last_byte ? 4'd0 : byte_index + 4'd1;
      end
    end
  end

  // Mark byte 9 of a picture's last record while it waits in the register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_end <= 1'b0;
    end else if (load) begin
      picture_end <= offer & last_byte & fifo_data[80];
    end
  end

  // Toggle once for each picture whose last byte has moved
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      picture_sent <= 1'b0;
    end else if (res_valid && res_ready && picture_end) begin
      picture_sent <= ~picture_sent;
    end
  end

  // Drive the interrupt from a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= core_alive & irq_level;
    end
  end

endmodule
