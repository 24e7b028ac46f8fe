// Overlapped error

module obmc_decide (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_annex_f,

  input  logic         dec_start,
  input  logic [6:0]   dec_mv16_x,
  input  logic [6:0]   dec_mv16_y,
  input  logic [27:0]  dec_mv8_x,
  input  logic [27:0]  dec_mv8_y,
  input  logic         dec_right_valid,
  input  logic [6:0]   dec_right_mv_x,
  input  logic [6:0]   dec_right_mv_y,

  input  logic         start,
  input  logic         above_inter,
  input  logic [6:0]   above_mv2_x,
  input  logic [6:0]   above_mv2_y,
  input  logic [6:0]   above_mv3_x,
  input  logic [6:0]   above_mv3_y,
  input  logic         left_inter,
  input  logic [6:0]   left_mv1_x,
  input  logic [6:0]   left_mv1_y,
  input  logic [6:0]   left_mv3_x,
  input  logic [6:0]   left_mv3_y,

  output logic         rd_req,
  output logic [5:0]   rd_row,
  output logic [2:0]   rd_wcol,
  output logic [3:0]   rd_cur_row,
  output logic         rd_cur_half,
  output logic [7:0]   rd_tag,
  input  logic         rd_gnt,
  input  logic         rd_valid,
  input  logic [255:0] rd_win,
  input  logic [63:0]  rd_cur,
  input  logic [7:0]   rd_tag_out,
  output logic         dec_rd_done,

  output logic         err_valid,
  output logic [15:0]  err_one,
  output logic [15:0]  err_four,
  output logic [6:0]   mv16_x,
  output logic [6:0]   mv16_y,
  output logic [27:0]  mv8_x,
  output logic [27:0]  mv8_y
);

  localparam logic [2:0] KIND_OWN = 3'd0;
  localparam logic [2:0] KIND_ABOVE = 3'd1;
  localparam logic [2:0] KIND_BELOW = 3'd2;
  localparam logic [2:0] KIND_LEFT = 3'd3;
  localparam logic [2:0] KIND_RIGHT = 3'd4;

  logic        right_valid;
  logic [6:0]  right_x;
  logic [6:0]  right_y;

  logic vector_clk;

  // Clock the vector copy at each decision start
  clock_gate u_vector_gate (
    .clk(clk),
    .enable(dec_start),
    .test_enable(scan_en),
    .gated_clk(vector_clk)
  );

  // Capture the vectors of the decision
  always_ff @(posedge vector_clk) begin
    if (dec_start) begin
      mv16_x <= dec_mv16_x;
      mv16_y <= dec_mv16_y;
      mv8_x <= dec_mv8_x;
      mv8_y <= dec_mv8_y;
      right_valid <= dec_right_valid;
      right_x <= dec_right_mv_x;
      right_y <= dec_right_mv_y;
    end
  end

  // Build the vector of every pass
  logic [13:0] pass_vector [0:1][0:3][0:4];
  logic [13:0] own_vector [0:1][0:3];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      own_vector[0][k] = {mv16_y, mv16_x};
      own_vector[1][k] = {mv8_y[7*k +: 7], mv8_x[7*k +: 7]};
    end
    for (int c = 0; c < 2; c++) begin
      pass_vector[c][0][KIND_OWN] = own_vector[c][0];
      pass_vector[c][0][KIND_ABOVE] = above_inter ? {above_mv2_y, above_mv2_x} : own_vector[c][0];
      pass_vector[c][0][KIND_BELOW] = own_vector[c][2];
      pass_vector[c][0][KIND_LEFT] = left_inter ? {left_mv1_y, left_mv1_x} : own_vector[c][0];
      pass_vector[c][0][KIND_RIGHT] = own_vector[c][1];

      pass_vector[c][1][KIND_OWN] = own_vector[c][1];
      pass_vector[c][1][KIND_ABOVE] = above_inter ? {above_mv3_y, above_mv3_x} : own_vector[c][1];
      pass_vector[c][1][KIND_BELOW] = own_vector[c][3];
      pass_vector[c][1][KIND_LEFT] = own_vector[c][0];
      pass_vector[c][1][KIND_RIGHT] = right_valid ? {right_y, right_x} : own_vector[c][1];

      pass_vector[c][2][KIND_OWN] = own_vector[c][2];
      pass_vector[c][2][KIND_ABOVE] = own_vector[c][0];
      pass_vector[c][2][KIND_BELOW] = own_vector[c][2];
      pass_vector[c][2][KIND_LEFT] = left_inter ? {left_mv3_y, left_mv3_x} : own_vector[c][2];
      pass_vector[c][2][KIND_RIGHT] = own_vector[c][3];

      pass_vector[c][3][KIND_OWN] = own_vector[c][3];
      pass_vector[c][3][KIND_ABOVE] = own_vector[c][1];
      pass_vector[c][3][KIND_BELOW] = own_vector[c][3];
      pass_vector[c][3][KIND_LEFT] = own_vector[c][2];
      pass_vector[c][3][KIND_RIGHT] = right_valid ? {right_y, right_x} : own_vector[c][3];
    end
  end

  // Request side

  logic        next_config;
  logic [1:0]  next_block;
  logic [2:0]  next_kind;
  logic        next_none;
  logic [5:0]  next_row;
  logic [2:0]  next_wcol;
  logic [3:0]  next_cur_row;
  logic        next_half;
  logic        next_short;
  logic [1:0]  setup;
  logic [3:0]  read_index;
  logic        pass_short;
  logic        pass_end;
  logic        taken;

  logic [5:0]  next_step_y;
  logic [2:0]  next_step_x;
  logic [3:0]  next_first_row;

  // Place the window rows and word column of the next pass
  assign next_step_y = pass_vector[next_config][next_block][next_kind][13:8];
  assign next_step_x = pass_vector[next_config][next_block][next_kind][6:4];
  assign next_first_row = {next_block[1], (next_kind == KIND_BELOW), 2'b00};

  always_ff @(posedge clk) begin
    next_row <= 6'd16 + {2'b00, next_first_row} + next_step_y;
    next_wcol <= 3'd3 + {2'b00, next_block[0]} + next_step_x;
    next_cur_row <= next_first_row;
    next_half <= next_block[0];
    next_short <= (next_kind == KIND_ABOVE) || (next_kind == KIND_BELOW);
  end

  assign taken = rd_req & rd_gnt;
  assign pass_end = taken && (read_index == (pass_short ? 4'd4 : 4'd8));

  // Walk the passes, configuration, block, then kind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup <= 2'd0;
      next_config <= 1'b0;
      next_block <= 2'd0;
      next_kind <= KIND_OWN;
      next_none <= 1'b0;
      rd_req <= 1'b0;
      read_index <= 4'd0;
      pass_short <= 1'b0;
      rd_tag <= 8'd0;
    end else begin
      setup <= {setup[0], start & cfg_annex_f};

      if (start) begin
        next_config <= 1'b0;
        next_block <= 2'd0;
        next_kind <= KIND_OWN;
        next_none <= 1'b0;
        rd_tag <= 8'd0;
      end else if (setup[1] || (pass_end && !next_none)) begin
        if (next_kind != KIND_RIGHT) begin
          next_kind <= next_kind + 3'd1;
        end else begin
          next_kind <= KIND_OWN;
          next_block <= next_block + 2'd1;
          if (next_block == 2'd3) begin
            next_config <= 1'b1;
            next_none <= next_config;
          end
        end
      end

      if (setup[1] || (pass_end && !next_none)) begin
        rd_req <= 1'b1;
        read_index <= 4'd0;
        pass_short <= next_short;
      end else if (pass_end) begin
        rd_req <= 1'b0;
      end else if (taken) begin
        read_index <= read_index + 4'd1;
      end

      if (taken) begin
        rd_tag <= rd_tag + 8'd1;
      end
    end
  end

  // Step the row addresses, the current row lags the window row by one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_row <= 6'd0;
      rd_wcol <= 3'd0;
      rd_cur_row <= 4'd0;
      rd_cur_half <= 1'b0;
    end else if (setup[1] || (pass_end && !next_none)) begin
      rd_row <= next_row;
      rd_wcol <= next_wcol;
      rd_cur_row <= next_cur_row;
      rd_cur_half <= next_half;
    end else if (taken) begin
      rd_row <= rd_row + 6'd1;
      if (read_index != 4'd0) begin
        rd_cur_row <= rd_cur_row + 4'd1;
      end
    end
  end

  // Return side

  logic        back_config;
  logic [1:0]  back_block;
  logic [2:0]  back_kind;
  logic [3:0]  back_index;
  logic [7:0]  back_tag;
  logic        back_short;
  logic        back_pass_end;
  logic        back_last;
  logic        back_config_next;
  logic [1:0]  back_block_next;
  logic [2:0]  back_kind_next;
  logic [3:0]  back_next_x;
  logic        back_next_odd_y;
  logic [3:0]  back_step_x;
  logic        back_odd_y;
  logic [2:0]  back_first_row;

  // Step to the pass that follows the one being returned
  always_comb begin
    back_config_next = back_config;
    back_block_next = back_block;
    back_kind_next = back_kind + 3'd1;
    if (back_kind == KIND_RIGHT) begin
      back_kind_next = KIND_OWN;
      back_block_next = back_block + 2'd1;
      back_config_next = back_config ^ (back_block == 2'd3);
    end
  end

  // Register the returned pass's vector so that the pixel select does not wait
  // for the neighbour vector multiplexers. Every vector holds from start to the
  // last read.
  assign back_next_x = start ? pass_vector[1'b0][2'd0][KIND_OWN][3:0] : pass_vector[back_config_next][back_block_next][back_kind_next][3:0];
  assign back_next_odd_y = start ? pass_vector[1'b0][2'd0][KIND_OWN][7] : pass_vector[back_config_next][back_block_next][back_kind_next][7];

  always_ff @(posedge clk) begin
    if (start || (rd_valid && back_pass_end)) begin
      back_step_x <= back_next_x;
      back_odd_y <= back_next_odd_y;
    end
  end

  assign back_short = (back_kind == KIND_ABOVE) || (back_kind == KIND_BELOW);
  assign back_pass_end = back_index == (back_short ? 4'd4 : 4'd8);
  assign back_last = back_pass_end && back_config && (back_block == 2'd3) && (back_kind == KIND_RIGHT);
  assign back_first_row = {(back_kind == KIND_BELOW), 2'b00} + back_index[2:0] - 3'd1;

  // Follow the returned reads in request order
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_config <= 1'b0;
      back_block <= 2'd0;
      back_kind <= KIND_OWN;
      back_index <= 4'd0;
      back_tag <= 8'd0;
      dec_rd_done <= 1'b0;
    end else begin
      dec_rd_done <= (rd_valid && back_last) || (dec_start && !cfg_annex_f);
      if (start) begin
        back_config <= 1'b0;
        back_block <= 2'd0;
        back_kind <= KIND_OWN;
        back_index <= 4'd0;
        back_tag <= 8'd0;
      end else if (rd_valid) begin
        back_tag <= back_tag + 8'd1;
        if (!back_pass_end) begin
          back_index <= back_index + 4'd1;
        end else begin
          back_index <= 4'd0;
          back_kind <= back_kind_next;
          back_block <= back_block_next;
          back_config <= back_config_next;
        end
      end
    end
  end

  // Tags come back in request order
  assert property (@(posedge clk) !rd_valid || (rd_tag_out == back_tag));

  // Pixel pipeline

  logic        row_valid;
  logic        row_first;
  logic        row_last;
  logic        row_config;
  logic [2:0]  row_kind;
  logic [2:0]  row_index;
  logic        row_odd_x;
  logic        row_odd_y;
  logic [7:0]  row_pixel [0:8];
  logic [63:0] row_cur;

  // Take nine window pixels from the vector's column offset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= rd_valid;
    end
  end

  logic row_clk;

  // Clock the row stage on returned reads
  clock_gate u_row_gate (
    .clk(clk),
    .enable(rd_valid),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (rd_valid) begin
      row_first <= back_index == 4'd0;
      row_last <= back_last;
      row_config <= back_config;
      row_kind <= back_kind;
      row_index <= back_first_row;
      row_odd_x <= back_step_x[0];
      row_odd_y <= back_odd_y;
      row_cur <= rd_cur;
      for (int m = 0; m < 9; m++) begin
        row_pixel[m] <= rd_win[8 * (int'(back_step_x[3:1]) + m) +: 8];
      end
    end
  end

  logic        pred_valid;
  logic        pred_last;
  logic        pred_config;
  logic [2:0]  pred_kind;
  logic [2:0]  pred_index;
  logic [7:0]  pred_pixel [0:7];
  logic [63:0] pred_cur;
  logic [8:0]  pair_sum [0:7];
  logic [8:0]  upper_sum [0:7];
  logic [9:0]  quad_sum [0:7];

  // Add horizontal neighbours and round against the row above
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      pair_sum[j] = row_odd_x ? {1'b0, row_pixel[j]} + {1'b0, row_pixel[j + 1]} : {row_pixel[j], 1'b0};
      quad_sum[j] = {1'b0, upper_sum[j]} + (row_odd_y ? {1'b0, pair_sum[j]} : {1'b0, upper_sum[j]}) + 10'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
    end else begin
      pred_valid <= row_valid && !row_first;
    end
  end

  logic pred_clk;

  // Clock the prediction stage on its rows
  clock_gate u_pred_gate (
    .clk(clk),
    .enable(row_valid),
    .test_enable(scan_en),
    .gated_clk(pred_clk)
  );

  always_ff @(posedge pred_clk) begin
    if (row_valid) begin
      pred_last <= row_last;
      pred_config <= row_config;
      pred_kind <= row_kind;
      pred_index <= row_index;
      pred_cur <= row_cur;
      for (int j = 0; j < 8; j++) begin
        upper_sum[j] <= pair_sum[j];
        pred_pixel[j] <= quad_sum[j][9:2];
      end
    end
  end

  logic        diff_valid;
  logic        diff_last;
  logic        diff_config;
  logic [2:0]  diff_weight [0:7];
  logic [7:0]  diff_abs [0:7];
  logic [2:0]  weight [0:7];
  logic        edge_row;
  logic        inner_row;
  logic        outer_row;

  // Look up the weights of the row
  always_comb begin
    edge_row = (pred_index == 3'd0) || (pred_index == 3'd7);
    inner_row = (pred_index >= 3'd2) && (pred_index <= 3'd5);
    outer_row = (pred_index == 3'd1) || (pred_index == 3'd6);
    for (int j = 0; j < 8; j++) begin
      case (pred_kind)
        KIND_OWN: begin
          if (edge_row && (j == 0 || j == 7)) begin
            weight[j] = 3'd4;
          end else if (inner_row && j >= 2 && j <= 5) begin
            weight[j] = 3'd6;
          end else begin
            weight[j] = 3'd5;
          end
        end
        KIND_ABOVE, KIND_BELOW: begin
          weight[j] = (edge_row || (outer_row && j >= 2 && j <= 5)) ? 3'd2 : 3'd1;
        end
        KIND_LEFT: begin
          if (j >= 4) begin
            weight[j] = 3'd0;
          end else begin
            weight[j] = (j == 0 || (j == 1 && !edge_row)) ? 3'd2 : 3'd1;
          end
        end
        default: begin
          if (j < 4) begin
            weight[j] = 3'd0;
          end else begin
            weight[j] = (j == 7 || (j == 6 && !edge_row)) ? 3'd2 : 3'd1;
          end
        end
      endcase
    end
  end

  // Take absolute differences against the current row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
    end else begin
      diff_valid <= pred_valid;
    end
  end

  logic diff_clk;

  // Clock the difference stage on its rows
  clock_gate u_diff_gate (
    .clk(clk),
    .enable(pred_valid),
    .test_enable(scan_en),
    .gated_clk(diff_clk)
  );

  always_ff @(posedge diff_clk) begin
    if (pred_valid) begin
      diff_last <= pred_last;
      diff_config <= pred_config;
      for (int j = 0; j < 8; j++) begin
        diff_weight[j] <= weight[j];
        diff_abs[j] <= (pred_cur[8*j +: 8] > pred_pixel[j]) ? pred_cur[8*j +: 8] - pred_pixel[j] : pred_pixel[j] - pred_cur[8*j +: 8];
      end
    end
  end

  logic        prod_valid;
  logic        prod_last;
  logic        prod_config;
  logic [11:0] prod_pair [0:3];
  logic [10:0] product [0:7];

  // Weight the differences and add them in pairs
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      product[j] = (diff_weight[j][2] ? {1'b0, diff_abs[j], 2'b00} : 11'd0)
                 + (diff_weight[j][1] ? {2'b00, diff_abs[j], 1'b0} : 11'd0)
                 + (diff_weight[j][0] ? {3'b000, diff_abs[j]} : 11'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prod_valid <= 1'b0;
    end else begin
      prod_valid <= diff_valid;
    end
  end

  logic prod_clk;

  // Clock the product stage on its rows
  clock_gate u_prod_gate (
    .clk(clk),
    .enable(diff_valid),
    .test_enable(scan_en),
    .gated_clk(prod_clk)
  );

  always_ff @(posedge prod_clk) begin
    if (diff_valid) begin
      prod_last <= diff_last;
      prod_config <= diff_config;
      for (int m = 0; m < 4; m++) begin
        prod_pair[m] <= {1'b0, product[2*m]} + {1'b0, product[2*m + 1]};
      end
    end
  end

  logic        quad_valid;
  logic        quad_last;
  logic        quad_config;
  logic [12:0] quad_total [0:1];

  // Reduce the row to two halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
    end else begin
      quad_valid <= prod_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (prod_valid) begin
      quad_last <= prod_last;
      quad_config <= prod_config;
      quad_total[0] <= {1'b0, prod_pair[0]} + {1'b0, prod_pair[1]};
      quad_total[1] <= {1'b0, prod_pair[2]} + {1'b0, prod_pair[3]};
    end
  end

  logic        sum_valid;
  logic        sum_last;
  logic        sum_config;
  logic [13:0] row_total;

  // Finish the row sum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= quad_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (quad_valid) begin
      sum_last <= quad_last;
      sum_config <= quad_config;
      row_total <= {1'b0, quad_total[0]} + {1'b0, quad_total[1]};
    end
  end

  logic [18:0] total [0:1];
  logic        total_done;

  // Accumulate each configuration
  always_ff @(posedge clk) begin
    if (start) begin
      total[0] <= 19'd0;
      total[1] <= 19'd0;
    end else if (sum_valid) begin
      total[sum_config] <= total[sum_config] + {5'd0, row_total};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      total_done <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      total_done <= sum_valid && sum_last;
      err_valid <= total_done || (dec_start && !cfg_annex_f);
    end
  end

  assign err_one = total[0][18:3];
  assign err_four = total[1][18:3];

endmodule
