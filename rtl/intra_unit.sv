// Intra activity and prediction costs

module intra_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         cur_wr_valid,
  input  logic         cur_wr_sram,
  input  logic [5:0]   cur_wr_addr,
  input  logic [63:0]  cur_wr_data,
  input  logic         mb_loaded,

  output logic         load_req,
  output logic [1:0]   load_slot,
  output logic [3:0]   load_word,
  output logic [47:0]  load_data,
  input  logic         load_gnt,

  input  logic         dec_start,
  input  logic [1:0]   dec_slot,
  input  logic         start,
  input  logic         above_intra,
  input  logic         left_intra,

  output logic         coef_access,
  output logic         coef_write,
  output logic         coef_row_area,
  output logic [3:0]   coef_word,
  output logic [1:0]   coef_slot,
  output logic [47:0]  coef_data,
  input  logic [47:0]  coef_rdata,

  output logic         intra_valid,
  output logic [16:0]  activity,
  output logic [17:0]  cost_dc,
  output logic [17:0]  cost_vert,
  output logic [17:0]  cost_horz
);

  // Sign pattern of the sequency-ordered Walsh rows, row u in bits 8u+7:8u, bit j set for minus
  localparam logic [63:0] WALSH_MINUS = {
    8'b1010_1010,
    8'b0101_1010,
    8'b1001_0110,
    8'b0110_0110,
    8'b1100_1100,
    8'b0011_1100,
    8'b1111_0000,
    8'b0000_0000
  };

  // Load side: sums from the current writes

  logic [10:0] column_sum [0:3][0:7];
  logic [10:0] row_sum [0:3][0:7];
  logic [3:0]  fresh;
  logic        write_valid;
  logic        write_sram;
  logic [5:0]  write_addr;
  logic [63:0] write_data;
  logic [1:0]  write_block;
  logic [8:0]  half_sum [0:3];
  logic [1:0]  half_block;
  logic [2:0]  half_row;
  logic        half_valid;
  logic [10:0] row_total;
  logic [1:0]  total_block;
  logic [2:0]  total_row;
  logic        total_valid;
  logic [5:0]  write_count;
  logic [2:0]  sums_ready;

  // Register the current writes at the unit's edge, because the current
  // loader sits at the far side of the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= cur_wr_valid;
    end
  end

  logic write_clk;

  // Clock the write copy only on current writes
  clock_gate u_write_gate (
    .clk(clk),
    .enable(cur_wr_valid),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_sram <= cur_wr_sram;
    write_addr <= cur_wr_addr;
    write_data <= cur_wr_data;
  end

  assign write_block = {write_addr[3], write_sram};

  logic load_clk;

  // Clock the column sums only on current writes
  clock_gate u_load_gate (
    .clk(clk),
    .enable(write_valid),
    .test_enable(scan_en),
    .gated_clk(load_clk)
  );

  // Add each written row into its block's column sums
  always_ff @(posedge load_clk) begin
    if (write_valid) begin
      for (int j = 0; j < 8; j++) begin
        column_sum[write_block][j] <= (fresh[write_block] ? 11'd0 : column_sum[write_block][j]) + {3'b000, write_data[8*j +: 8]};
      end
      for (int m = 0; m < 4; m++) begin
        half_sum[m] <= {1'b0, write_data[16*m +: 8]} + {1'b0, write_data[16*m + 8 +: 8]};
      end
      half_block <= write_block;
      half_row <= write_addr[2:0];
    end
  end

  // Finish each row sum before it fans out to the 32 row registers
  always_ff @(posedge clk) begin
    if (half_valid) begin
      row_total <= ({2'b00, half_sum[0]} + {2'b00, half_sum[1]}) + ({2'b00, half_sum[2]} + {2'b00, half_sum[3]});
      total_block <= half_block;
      total_row <= half_row;
    end
  end

  logic row_clk;

  // Clock the row sums only when a row total arrives
  clock_gate u_row_gate (
    .clk(clk),
    .enable(total_valid),
    .test_enable(scan_en),
    .gated_clk(row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (total_valid) begin
      row_sum[total_block][total_row] <= row_total;
    end
  end

  logic        walsh_busy;
  logic        walsh_done;

  // Count the slot's writes and start the transforms after the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      total_valid <= 1'b0;
      write_count <= 6'd0;
      sums_ready <= 3'b000;
      fresh <= 4'b1111;
      load_slot <= 2'd0;
    end else begin
      half_valid <= write_valid;
      total_valid <= half_valid;
      if (write_valid) begin
        load_slot <= write_addr[5:4];
      end
      if (mb_loaded) begin
        write_count <= 6'd0;
      end else if (write_valid) begin
        write_count <= write_count + 6'd1;
      end
      sums_ready <= {sums_ready[1:0], write_valid && (write_count == 6'd31)};
      if (walsh_done) begin
        fresh <= 4'b1111;
      end else if (write_valid) begin
        fresh[write_block] <= 1'b0;
      end
    end
  end

  // The transforms must end before the next macroblock's first write
  assert property (@(posedge clk) !(walsh_busy && write_valid));

  // Transform one coefficient a cycle, four to a word

  logic [5:0]  walsh_index;
  logic [2:0]  issue_count;
  logic [2:0]  walsh_valid;
  logic [12:0] walsh_pair [0:3];
  logic [13:0] walsh_half [0:1];
  logic [10:0] walsh_input [0:7];
  logic [7:0]  walsh_sign;
  // The three bits below the shift are dropped by design
  /* verilator lint_off UNUSEDSIGNAL */
  logic [14:0] walsh_total;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    walsh_sign = WALSH_MINUS[8 * walsh_index[2:0] +: 8];
    for (int j = 0; j < 8; j++) begin
      walsh_input[j] = walsh_index[3] ? row_sum[walsh_index[5:4]][j] : column_sum[walsh_index[5:4]][j];
    end
    walsh_total = {walsh_half[0][13], walsh_half[0]} + {walsh_half[1][13], walsh_half[1]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walsh_busy <= 1'b0;
      walsh_index <= 6'd0;
      issue_count <= 3'd0;
      walsh_valid <= 3'b000;
      load_req <= 1'b0;
      load_word <= 4'd0;
      walsh_done <= 1'b0;
    end else begin
      walsh_done <= 1'b0;
      walsh_valid <= {walsh_valid[1:0], issue_count != 3'd0};

      if (sums_ready[2]) begin
        walsh_busy <= 1'b1;
        walsh_index <= 6'd0;
        issue_count <= 3'd4;
        load_word <= 4'd0;
      end else if (issue_count != 3'd0) begin
        issue_count <= issue_count - 3'd1;
        walsh_index <= walsh_index + 6'd1;
      end else if (load_req && load_gnt) begin
        load_word <= load_word + 4'd1;
        if (load_word == 4'd15) begin
          walsh_busy <= 1'b0;
          walsh_done <= 1'b1;
        end else begin
          issue_count <= 3'd4;
        end
      end

      if (walsh_valid == 3'b100) begin
        load_req <= 1'b1;
      end else if (load_gnt) begin
        load_req <= 1'b0;
      end
    end
  end

  logic walsh_clk;

  // Clock the transform tree only while words pass through it
  clock_gate u_walsh_gate (
    .clk(clk),
    .enable(issue_count != 3'd0 || walsh_valid != 3'b000),
    .test_enable(scan_en),
    .gated_clk(walsh_clk)
  );

  // Add the signed column or row sums in a small tree
  always_ff @(posedge walsh_clk) begin
    for (int m = 0; m < 4; m++) begin
      walsh_pair[m] <= (walsh_sign[2*m] ? -{2'b00, walsh_input[2*m]} : {2'b00, walsh_input[2*m]})
                     + (walsh_sign[2*m + 1] ? -{2'b00, walsh_input[2*m + 1]} : {2'b00, walsh_input[2*m + 1]});
    end
    walsh_half[0] <= {walsh_pair[0][12], walsh_pair[0]} + {walsh_pair[1][12], walsh_pair[1]};
    walsh_half[1] <= {walsh_pair[2][12], walsh_pair[2]} + {walsh_pair[3][12], walsh_pair[3]};
    if (walsh_valid[1]) begin
      load_data <= {walsh_total[14:3], load_data[47:12]};
    end
  end

  // Decision side: one u_coef access a cycle from a fixed op list

  localparam int OP_COUNT = 42;

  logic        op_run;
  logic [5:0]  op;
  logic        op_read;
  logic        op_write;
  logic        op_row_area;
  logic [3:0]  op_word;
  logic        op_ref;
  logic        op_own;
  logic        op_inject;
  logic        op_default;
  logic [1:0]  op_block;
  logic        op_column;
  logic        op_half;
  logic [1:0]  slot;

  always_ff @(posedge clk) begin
    if (dec_start) begin
      slot <= dec_slot;
    end
  end

  // Decode the op, eight for each block and ten for the row copy
  always_comb begin
    op_read = 1'b0;
    op_write = 1'b0;
    op_row_area = 1'b0;
    op_word = 4'd0;
    op_ref = 1'b0;
    op_own = 1'b0;
    op_inject = 1'b0;
    op_default = 1'b0;
    op_block = op[4:3];
    op_column = op[2];
    op_half = op[1];
    if (op < 6'd32) begin
      op_read = 1'b1;
      op_own = op[0];
      op_ref = !op[0];
      if (op[0]) begin
        op_word = {op_block, op_column, op_half};
      end else if (!op_column && !op_block[1]) begin
        op_row_area = 1'b1;
        op_word = {2'b00, op_block[0], op_half};
        op_default = !above_intra;
      end else if (!op_column) begin
        op_word = {1'b0, op_block[0], 1'b0, op_half};
      end else if (!op_block[0]) begin
        op_read = 1'b0;
        op_inject = 1'b1;
        op_default = !left_intra;
      end else begin
        op_word = {op_block[1], 1'b0, 1'b1, op_half};
      end
    end else begin
      case (op)
        6'd32: begin
          op_read = 1'b1;
          op_word = 4'd8;
        end
        6'd33: begin
          op_read = 1'b1;
          op_word = 4'd9;
        end
        6'd35: begin
          op_write = 1'b1;
          op_row_area = 1'b1;
          op_word = 4'd0;
        end
        6'd36: begin
          op_write = 1'b1;
          op_row_area = 1'b1;
          op_word = 4'd1;
        end
        6'd37: begin
          op_read = 1'b1;
          op_word = 4'd12;
        end
        6'd38: begin
          op_read = 1'b1;
          op_word = 4'd13;
        end
        6'd40: begin
          op_write = 1'b1;
          op_row_area = 1'b1;
          op_word = 4'd2;
        end
        6'd41: begin
          op_write = 1'b1;
          op_row_area = 1'b1;
          op_word = 4'd3;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_run <= 1'b0;
      op <= 6'd0;
    end else begin
      if (start) begin
        op_run <= 1'b1;
        op <= 6'd0;
      end else if (op_run) begin
        op <= op + 6'd1;
        if (op == 6'(OP_COUNT - 1)) begin
          op_run <= 1'b0;
        end
      end
    end
  end

  assign coef_access = op_run && (op_read || op_write);
  assign coef_write = op_write;
  assign coef_row_area = op_row_area;
  assign coef_word = op_word;
  assign coef_slot = slot;

  // Follow each read to its data, which arrive two edges after the op
  logic [1:0]  fetch_valid;
  logic [1:0]  fetch_ref;
  logic [1:0]  fetch_own;
  logic [1:0]  fetch_inject;
  logic [1:0]  fetch_default;
  logic [1:0]  fetch_block [0:1];
  logic [1:0]  fetch_column;
  logic [1:0]  fetch_half;
  logic [47:0] ref_word;
  logic [47:0] own_word;
  logic [47:0] left_column [0:1][0:1];
  logic [47:0] default_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 2'b00;
    end else begin
      fetch_valid <= {fetch_valid[0], op_run && (op_read || op_inject)};
    end
  end

  always_ff @(posedge clk) begin
    fetch_ref <= {fetch_ref[0], op_ref};
    fetch_own <= {fetch_own[0], op_own};
    fetch_inject <= {fetch_inject[0], op_inject};
    fetch_default <= {fetch_default[0], op_default};
    fetch_block[0] <= op_block;
    fetch_block[1] <= fetch_block[0];
    fetch_column <= {fetch_column[0], op_column};
    fetch_half <= {fetch_half[0], op_half};
  end

  assign default_word = fetch_half[1] ? 48'd0 : {36'd0, 12'd1024};

  logic fetch_clk;

  // Clock the fetched words only on cycles that return one
  clock_gate u_fetch_gate (
    .clk(clk),
    .enable(fetch_valid[1]),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  // Keep the columns of blocks 1 and 3 for the next macroblock
  always_ff @(posedge fetch_clk) begin
    if (fetch_valid[1] && fetch_own[1] && fetch_column[1] && fetch_block[1][0]) begin
      left_column[fetch_block[1][1]][fetch_half[1]] <= coef_rdata;
    end
  end

  logic        pair_valid;
  logic        pair_column;
  logic        pair_half;

  assign coef_data = own_word;

  // Pair the reference word with the block's own word, and hold copy words for the row area
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= fetch_valid[1] && fetch_own[1];
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (fetch_valid[1] && fetch_ref[1]) begin
      if (fetch_default[1]) begin
        ref_word <= default_word;
      end else if (fetch_inject[1]) begin
        ref_word <= left_column[fetch_block[1][1]][fetch_half[1]];
      end else begin
        ref_word <= coef_rdata;
      end
    end
    if (fetch_valid[1] && !fetch_ref[1]) begin
      own_word <= coef_rdata;
    end
    if (fetch_valid[1] && fetch_own[1]) begin
      pair_column <= fetch_column[1];
      pair_half <= fetch_half[1];
    end
  end

  logic        term_valid;
  logic        term_column;
  logic        term_dc;
  logic [11:0] term_diff [0:3];
  logic [11:0] term_ac [0:3];
  logic [11:0] dc_above;
  logic [11:0] dc_own;
  logic [12:0] dc_pred;
  logic signed [11:0] own_coef [0:3];
  logic signed [11:0] ref_coef [0:3];
  logic signed [12:0] coef_diff [0:3];

  // Take magnitudes of differences and of the AC coefficients
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      own_coef[m] = own_word[12*m +: 12];
      ref_coef[m] = ref_word[12*m +: 12];
      coef_diff[m] = {own_coef[m][11], own_coef[m]} - {ref_coef[m][11], ref_coef[m]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= pair_valid;
    end
  end

  logic term_clk;

  // Clock the term stage on paired words
  clock_gate u_term_gate (
    .clk(clk),
    .enable(pair_valid),
    .test_enable(scan_en),
    .gated_clk(term_clk)
  );

  always_ff @(posedge term_clk) begin
    if (pair_valid) begin
      term_column <= pair_column;
      term_dc <= pair_column && !pair_half;
      for (int m = 0; m < 4; m++) begin
        term_diff[m] <= coef_diff[m][12] ? 12'(-coef_diff[m]) : coef_diff[m][11:0];
        if (m == 0 && !pair_half) begin
          term_ac[m] <= 12'd0;
        end else begin
          term_ac[m] <= own_coef[m][11] ? 12'(-own_coef[m]) : own_coef[m];
        end
      end
      if (!pair_half && !pair_column) begin
        dc_above <= ref_word[11:0];
        dc_own <= own_word[11:0];
      end
      if (!pair_half && pair_column) begin
        dc_pred <= ({1'b0, dc_above} + {1'b0, ref_word[11:0]} + 13'd1) >> 1;
      end
    end
  end

  logic        sum_valid;
  logic        sum_column;
  logic        sum_dc;
  logic [13:0] sum_diff;
  logic [13:0] sum_ac;
  logic [11:0] sum_dc_diff;

  // Add the four terms of the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= term_valid;
    end
  end

  logic sum_clk;

  // Clock the word sums on their terms
  clock_gate u_sum_gate (
    .clk(clk),
    .enable(term_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (term_valid) begin
      sum_column <= term_column;
      sum_dc <= term_dc;
      sum_diff <= ({2'b00, term_diff[0]} + {2'b00, term_diff[1]}) + ({2'b00, term_diff[2]} + {2'b00, term_diff[3]});
      sum_ac <= ({2'b00, term_ac[0]} + {2'b00, term_ac[1]}) + ({2'b00, term_ac[2]} + {2'b00, term_ac[3]});
      sum_dc_diff <= ({1'b0, dc_own} > dc_pred) ? 12'({1'b0, dc_own} - dc_pred) : 12'(dc_pred - {1'b0, dc_own});
    end
  end

  logic [16:0] diff_row;
  logic [16:0] diff_column;
  logic [15:0] ac_row;
  logic [15:0] ac_column;
  logic [13:0] dc_total;

  // Accumulate over the macroblock
  always_ff @(posedge clk) begin
    if (start) begin
      diff_row <= 17'd0;
      diff_column <= 17'd0;
      ac_row <= 16'd0;
      ac_column <= 16'd0;
      dc_total <= 14'd0;
    end else if (sum_valid) begin
      if (sum_column) begin
        diff_column <= diff_column + {3'd0, sum_diff};
        ac_column <= ac_column + {2'd0, sum_ac};
      end else begin
        diff_row <= diff_row + {3'd0, sum_diff};
        ac_row <= ac_row + {2'd0, sum_ac};
      end
      if (sum_dc) begin
        dc_total <= dc_total + {2'd0, sum_dc_diff};
      end
    end
  end

  // Form the costs once the copy to the row area is done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      intra_valid <= 1'b0;
    end else begin
      intra_valid <= op_run && (op == 6'(OP_COUNT - 1));
    end
  end

  always_ff @(posedge clk) begin
    activity <= {1'b0, ac_row} + {1'b0, ac_column};
    cost_dc <= {4'd0, dc_total} + {2'd0, ac_row} + {2'd0, ac_column};
    cost_vert <= {1'b0, diff_row} + {2'd0, ac_column};
    cost_horz <= {1'b0, diff_column} + {2'd0, ac_row};
  end

endmodule
