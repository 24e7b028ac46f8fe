// Candidate row

module candidate_row (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         in_valid,
    input  logic [3:0]   in_row,
    input  logic         in_last,
    input  logic         use_half,
    input  logic [127:0] window_pixels,
    input  logic [127:0] half_pixels,
    input  logic [127:0] current_pixels,
    output logic         done,
    output logic [55:0]  sums
);

  logic [127:0] reference;
  logic [143:0] signed_difference;
  logic [127:0] difference;
  logic [15:0]  negative;
  logic         diff_valid;
  logic [3:0]   diff_row;
  logic         diff_last;

  logic [39:0]  quad;
  logic         quad_valid;
  logic [3:0]   quad_row;
  logic         quad_last;
  logic         quad_first;

  logic [10:0]  left_sum;
  logic [10:0]  right_sum;
  logic [13:0]  left_acc;
  logic [13:0]  right_acc;
  logic [13:0]  left_next;
  logic [13:0]  right_next;
  logic [13:0]  left_top;
  logic [13:0]  right_top;
  logic         hold_load;

  logic         diff_clk;
  logic         quad_clk;
  logic         acc_clk;
  logic         hold_clk;

  // Clock each stage only on cycles that carry a candidate row
  clock_gate u_diff_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(diff_clk)
  );

  clock_gate u_quad_gate (
    .clk(clk),
    .enable(diff_valid),
    .test_enable(scan_en),
    .gated_clk(quad_clk)
  );

  clock_gate u_acc_gate (
    .clk(clk),
    .enable(quad_valid),
    .test_enable(scan_en),
    .gated_clk(acc_clk)
  );

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  // Absolute differences, one lane per pixel
  assign reference = use_half ? half_pixels : window_pixels;

  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      signed_difference[9*lane +: 9] = 9'(reference[8*lane +: 8]) - 9'(current_pixels[8*lane +: 8]);
    end
  end

  // Keep the ones' complement and the sign, the sign is added back in the tree
  always_ff @(posedge diff_clk) begin
    for (int lane = 0; lane < 16; lane++) begin
      difference[8*lane +: 8] <= signed_difference[9*lane +: 8] ^ {8{signed_difference[9*lane + 8]}};
      negative[lane] <= signed_difference[9*lane + 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= in_valid;
    end
  end

  always_ff @(posedge diff_clk) begin
    diff_row <= in_row;
    diff_last <= in_last;
  end

  // Sum groups of four lanes
  always_ff @(posedge quad_clk) begin
    for (int group = 0; group < 4; group++) begin
      quad[10*group +: 10] <= 10'(difference[32*group +: 8]) + 10'(difference[32*group + 8 +: 8])
                            + 10'(difference[32*group + 16 +: 8]) + 10'(difference[32*group + 24 +: 8])
                            + 10'(negative[4*group]) + 10'(negative[4*group + 1]) + 10'(negative[4*group + 2]) + 10'(negative[4*group + 3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= diff_valid;
    end
  end

  // Decode a block's first row a stage early because its select fans out over both accumulators
  always_ff @(posedge quad_clk) begin
    quad_row <= diff_row;
    quad_last <= diff_last;
    quad_first <= diff_row[2:0] == 3'd0;
  end

  // Mark a block's last row or a pass's last row a stage early for the hold gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_load <= 1'b0;
    end else begin
      hold_load <= diff_valid & (diff_row[2:0] == 3'd7 | diff_last);
    end
  end

  // Accumulate the left and right halves over eight rows
  assign left_sum = 11'(quad[9:0]) + 11'(quad[19:10]);
  assign right_sum = 11'(quad[29:20]) + 11'(quad[39:30]);
  assign left_next = quad_first ? 14'(left_sum) : left_acc + 14'(left_sum);
  assign right_next = quad_first ? 14'(right_sum) : right_acc + 14'(right_sum);

  always_ff @(posedge acc_clk) begin
    if (quad_valid) begin
      left_acc <= left_next;
      right_acc <= right_next;
    end
  end

  always_ff @(posedge hold_clk) begin
    if (quad_valid && quad_row[2:0] == 3'd7) begin
      left_top <= left_next;
      right_top <= right_next;
    end
  end

  // Hold the block sums of a finished pass for read-out
  always_ff @(posedge hold_clk) begin
    if (quad_valid && quad_last) begin
      sums[13:0] <= quad_row[3] ? left_top : left_next;
      sums[27:14] <= quad_row[3] ? right_top : right_next;
      sums[41:28] <= left_next;
      sums[55:42] <= right_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= quad_valid & quad_last;
    end
  end

endmodule
