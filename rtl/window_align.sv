// Window and current row alignment

module window_align #(
    parameter int ROWS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         read,
    input  logic [255:0] window_raw,
    input  logic [127:0] current_raw,
    input  logic [1:0]   word_shift,
    input  logic [2:0]   pixel_shift,
    input  logic         current_upper,
    output logic [255:0] window_pixels,
    output logic [127:0] current_pixels
);

  localparam int SPAN = 16 + ROWS - 1;

  logic [255:0] window_word;
  logic [127:0] current_word;
  logic [255:0] rotated;
  logic [255:0] shifted;

  logic         read_issued;
  logic         raw_fresh;
  logic         word_clk;

  // Follow each read to the cycle after its data reach the read registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      raw_fresh <= 1'b0;
    end else begin
      read_issued <= read;
      raw_fresh <= read_issued;
    end
  end

  // Clock the capture only when the read registers hold new data
  clock_gate u_word_gate (
    .clk(clk),
    .enable(raw_fresh),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  // Capture the SRAM outputs at the channel mouth
  always_ff @(posedge word_clk) begin
    window_word <= window_raw;
    current_word <= current_raw;
  end

  // Rotate the four SRAM words into window order
  always_comb begin
    for (int word = 0; word < 4; word++) begin
      rotated[64*word +: 64] = window_word[64*((word + 32'(word_shift)) % 4) +: 64];
    end
  end

  // Shift the candidate span by the pixel offset
  always_comb begin
    shifted = rotated;
    for (int pixel = 0; pixel < SPAN; pixel++) begin
      shifted[8*pixel +: 8] = rotated[8*(pixel + 32'(pixel_shift)) +: 8];
    end
  end

  // Register both rows at the array edge before they fan out
  always_ff @(posedge clk) begin
    window_pixels <= shifted;
    current_pixels[127:64] <= current_word[127:64];
    current_pixels[63:0] <= current_upper ? current_word[127:64] : current_word[63:0];
  end

endmodule
