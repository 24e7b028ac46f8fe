// Half-pixel interpolation

module halfpel_refine (
    input  logic          clk,
    input  logic          scan_en,
    input  logic          fill,
    input  logic [143:0]  window_pixels,
    output logic [1023:0] half_pixels
);

  logic [143:0] middle;
  logic [152:0] middle_pair;
  logic [152:0] lower_pair;
  logic [135:0] lower_square;
  logic [127:0] lower_column;
  logic [135:0] middle_across;
  logic [135:0] upper_square;
  logic [127:0] upper_column;

  // Add horizontal neighbours of the middle and arriving rows
  always_comb begin
    for (int pixel = 0; pixel < 17; pixel++) begin
      middle_pair[9*pixel +: 9] = 9'(middle[8*pixel +: 8]) + 9'(middle[8*pixel + 8 +: 8]);
      lower_pair[9*pixel +: 9] = 9'(window_pixels[8*pixel +: 8]) + 9'(window_pixels[8*pixel + 8 +: 8]);
    end
  end

  // Round each sum once, neighbouring lanes share them
  always_comb begin
    for (int pixel = 0; pixel < 17; pixel++) begin
      lower_square[8*pixel +: 8] = 8'((10'(middle_pair[9*pixel +: 9]) + 10'(lower_pair[9*pixel +: 9]) + 10'd2) >> 2);
      middle_across[8*pixel +: 8] = 8'((10'(middle_pair[9*pixel +: 9]) + 10'd1) >> 1);
    end
    for (int pixel = 0; pixel < 16; pixel++) begin
      lower_column[8*pixel +: 8] = 8'((9'(middle[8*pixel + 8 +: 8]) + 9'(window_pixels[8*pixel + 8 +: 8]) + 9'd1) >> 1);
    end
  end

  logic         fill_clk;

  // Clock the row store only while a half-pixel pass fills it
  clock_gate u_fill_gate (
    .clk(clk),
    .enable(fill),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  // Keep the middle row and the lower interpolations of the previous row pair
  always_ff @(posedge fill_clk) begin
    if (fill) begin
      middle <= window_pixels;
      upper_square <= lower_square;
      upper_column <= lower_column;
    end
  end

  // Give candidate row k position k + 1
  assign half_pixels[127:0] = upper_square[127:0];
  assign half_pixels[255:128] = upper_column;
  assign half_pixels[383:256] = upper_square[135:8];
  assign half_pixels[511:384] = middle_across[127:0];
  assign half_pixels[639:512] = middle_across[135:8];
  assign half_pixels[767:640] = lower_square[127:0];
  assign half_pixels[895:768] = lower_column;
  assign half_pixels[1023:896] = lower_square[135:8];

endmodule
