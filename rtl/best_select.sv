// Best vector selection

module best_select #(
    parameter int ROWS = 8
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              start,
    input  logic signed [4:0] centre_x,
    input  logic              edge_left,
    input  logic              edge_right,
    input  logic              edge_top,
    input  logic              edge_bottom,
    input  logic              cfg_annex_d,
    input  logic [15:0]       cfg_zero_bias,
    input  logic              pass_done,
    input  logic [ROWS*56-1:0] row_sums,
    output logic              int_done,
    output logic              half_done,
    output logic [29:0]       int_dx,
    output logic [24:0]       int_dy,
    output logic [6:0]        mv16_x,
    output logic [6:0]        mv16_y,
    output logic [27:0]       mv8_x,
    output logic [27:0]       mv8_y,
    output logic [15:0]       sad16
);

  localparam int PASSES = (31 + ROWS - 1) / ROWS;

  // Pass order and read-out
  logic              half_phase;
  logic signed [4:0] pass_dy;
  logic [2:0]        pass_column;
  logic [5:0]        pass_offset;
  logic [2:0]        half_block;
  logic              reading;
  logic [3:0]        entry;
  logic              entry_final;
  logic              phase_final;

  logic              first_valid;
  logic              first_half;
  logic [2:0]        first_block;
  logic              first_final;
  logic [55:0]       first_sums;
  logic signed [7:0] first_hx;
  logic signed [7:0] first_hy;
  logic              first_candidate;

  logic              second_valid;
  logic              second_half;
  logic [2:0]        second_block;
  logic              second_final;
  logic [15:0]       second_sad;
  logic [55:0]       second_sums;
  logic signed [7:0] second_hx;
  logic signed [7:0] second_hy;
  logic              second_ok;
  logic              second_nonzero;

  // Bests of the macroblock, 0 for the 16x16 block and 1 to 4 for the 8x8 blocks
  logic [16:0]       key16;
  logic [13:0]       key8 [4];
  logic signed [5:0] best_dx [5];
  logic signed [4:0] best_dy [5];
  logic signed [6:0] best_hx [5];
  logic signed [6:0] best_hy [5];

  logic signed [6:0] entry_dx;
  logic [5:0]        entry_index;
  logic signed [1:0] offset_x;
  logic signed [1:0] offset_y;
  logic signed [5:0] base_dx;
  logic signed [4:0] base_dy;
  logic [55:0]       entry_sums;
  logic signed [7:0] low_x;
  logic signed [7:0] high_x;
  logic signed [7:0] low_y;
  logic signed [7:0] high_y;
  logic [16:0]       candidate_key;
  logic              better16;
  logic [3:0]        better8;

  assign entry_final = reading && (entry == (half_phase ? 4'd7 : 4'(ROWS - 1)));
  assign phase_final = half_phase ? (half_block == 3'd4) : (pass_dy == 5'sd15 && pass_column == 3'(PASSES - 1));

  // Step through the rows of each finished pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      entry <= 4'd0;
      half_phase <= 1'b0;
      pass_dy <= -5'sd15;
      pass_column <= 3'd0;
      pass_offset <= 6'd0;
      half_block <= 3'd0;
    end else if (start) begin
      reading <= 1'b0;
      entry <= 4'd0;
      half_phase <= 1'b0;
      pass_dy <= -5'sd15;
      pass_column <= 3'd0;
      pass_offset <= 6'd0;
      half_block <= 3'd0;
    end else if (pass_done) begin
      reading <= 1'b1;
      entry <= 4'd0;
    end else if (reading) begin
      entry <= entry + 4'd1;
      if (entry_final) begin
        reading <= 1'b0;
        if (half_phase) begin
          half_block <= half_block + 3'd1;
        end else if (pass_column == 3'(PASSES - 1)) begin
          pass_column <= 3'd0;
          pass_offset <= 6'd0;
          pass_dy <= pass_dy + 5'sd1;
          if (pass_dy == 5'sd15) begin
            half_phase <= 1'b1;
          end
        end else begin
          pass_column <= pass_column + 3'd1;
          pass_offset <= pass_offset + 6'(ROWS);
        end
      end
    end
  end

  // Name the vector of the current entry
  assign entry_index = pass_offset + 6'(entry);
  assign entry_dx = 7'(centre_x) - 7'sd15 + 7'(entry_index);

  always_comb begin
    case (entry[2:0])
      3'd0: begin offset_x = -2'sd1; offset_y = -2'sd1; end
      3'd1: begin offset_x = 2'sd0; offset_y = -2'sd1; end
      3'd2: begin offset_x = 2'sd1; offset_y = -2'sd1; end
      3'd3: begin offset_x = -2'sd1; offset_y = 2'sd0; end
      3'd4: begin offset_x = 2'sd1; offset_y = 2'sd0; end
      3'd5: begin offset_x = -2'sd1; offset_y = 2'sd1; end
      3'd6: begin offset_x = 2'sd0; offset_y = 2'sd1; end
      default: begin offset_x = 2'sd1; offset_y = 2'sd1; end
    endcase
  end

  assign base_dx = best_dx[half_block];
  assign base_dy = best_dy[half_block];
  assign entry_sums = row_sums[56*entry +: 56];

  // Take one row's sums per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= reading & ~start;
    end
  end

  // Load the row sums every cycle, so that the array-wide multiplexer does not
  // also wait for the enable. They are used only behind first_valid.
  always_ff @(posedge clk) begin
    first_sums <= entry_sums;
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      first_half <= half_phase;
      first_block <= half_block;
      first_final <= entry_final & phase_final;
      if (half_phase) begin
        first_hx <= 8'(2 * base_dx) + 8'(offset_x);
        first_hy <= 8'(2 * base_dy) + 8'(offset_y);
        first_candidate <= 1'b1;
      end else begin
        first_hx <= 8'(2 * entry_dx);
        first_hy <= 8'(2 * pass_dy);
        first_candidate <= (entry_index <= 6'd30);
      end
    end
  end

  // Add the 16x16 sum and test the vector
  assign low_x = edge_left ? 8'sd0 : -8'sd32;
  assign high_x = edge_right ? 8'sd0 : 8'sd31;
  assign low_y = edge_top ? 8'sd0 : -8'sd32;
  assign high_y = edge_bottom ? 8'sd0 : 8'sd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid & ~start;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      second_half <= first_half;
      second_block <= first_block;
      second_final <= first_final;
      second_sums <= first_sums;
      second_sad <= 16'(first_sums[13:0]) + 16'(first_sums[27:14]) + 16'(first_sums[41:28]) + 16'(first_sums[55:42]);
      second_hx <= first_hx;
      second_hy <= first_hy;
      second_nonzero <= (first_hx != 8'sd0) || (first_hy != 8'sd0);
      second_ok <= first_candidate && (cfg_annex_d || (first_hx >= low_x && first_hx <= high_x && first_hy >= low_y && first_hy <= high_y));
    end
  end

  // Keep the lowest key, first seen on a tie
  assign candidate_key = 17'(second_sad) + (second_nonzero ? 17'(cfg_zero_bias) : 17'd0);
  assign better16 = second_valid && second_ok && (!second_half || second_block == 3'd0) && candidate_key < key16;

  always_comb begin
    for (int block = 0; block < 4; block++) begin
      better8[block] = second_valid && second_ok && (!second_half || second_block == 3'(block + 1))
                     && second_sums[14*block +: 14] < key8[block];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key16 <= '1;
      for (int block = 0; block < 4; block++) begin
        key8[block] <= '1;
      end
    end else if (start) begin
      key16 <= '1;
      for (int block = 0; block < 4; block++) begin
        key8[block] <= '1;
      end
    end else begin
      if (better16) begin
        key16 <= candidate_key;
      end
      for (int block = 0; block < 4; block++) begin
        if (better8[block]) begin
          key8[block] <= second_sums[14*block +: 14];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (better16) begin
      sad16 <= second_sad;
      best_hx[0] <= 7'(second_hx);
      best_hy[0] <= 7'(second_hy);
      if (!second_half) begin
        best_dx[0] <= 6'(second_hx >>> 1);
        best_dy[0] <= 5'(second_hy >>> 1);
      end
    end
    for (int block = 0; block < 4; block++) begin
      if (better8[block]) begin
        best_hx[block + 1] <= 7'(second_hx);
        best_hy[block + 1] <= 7'(second_hy);
        if (!second_half) begin
          best_dx[block + 1] <= 6'(second_hx >>> 1);
          best_dy[block + 1] <= 5'(second_hy >>> 1);
        end
      end
    end
  end

  // Mark the end of each phase once its last entry is compared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_done <= 1'b0;
      half_done <= 1'b0;
    end else begin
      int_done <= second_valid & second_final & ~second_half & ~start;
      half_done <= second_valid & second_final & second_half & ~start;
    end
  end

  // Present the winners
  always_comb begin
    for (int block = 0; block < 5; block++) begin
      int_dx[6*block +: 6] = best_dx[block];
      int_dy[5*block +: 5] = best_dy[block];
    end
    for (int block = 0; block < 4; block++) begin
      mv8_x[7*block +: 7] = best_hx[block + 1];
      mv8_y[7*block +: 7] = best_hy[block + 1];
    end
  end

  assign mv16_x = best_hx[0];
  assign mv16_y = best_hy[0];

endmodule
