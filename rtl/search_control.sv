// Search control

module search_control #(
    parameter int ROWS = 8
) (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    input  logic [5:0]        cfg_height,

    input  logic              win_wr_valid,
    input  logic [1:0]        win_wr_sram,
    input  logic [7:0]        win_wr_addr,
    input  logic [63:0]       win_wr_data,
    input  logic              cur_wr_valid,
    input  logic              cur_wr_sram,
    input  logic [5:0]        cur_wr_addr,
    input  logic [63:0]       cur_wr_data,

    input  logic              mb_loaded,
    input  logic [5:0]        mb_x,
    input  logic [5:0]        mb_y,
    input  logic              mb_last_in_row,
    input  logic              mb_last_in_pic,
    input  logic [1:0]        mb_slot,
    input  logic [3:0]        mb_win_base,

    output logic [3:0]        win_ce,
    output logic [3:0]        win_we,
    output logic [31:0]       win_addr,
    output logic [63:0]       win_write_data,
    output logic [1:0]        cur_ce,
    output logic [1:0]        cur_we,
    output logic [11:0]       cur_addr,
    output logic [63:0]       cur_write_data,

    output logic [1:0]        align_word_shift,
    output logic [2:0]        align_pixel_shift,
    output logic              align_current_upper,

    output logic              feed_valid,
    output logic [3:0]        feed_row,
    output logic              feed_last,
    output logic              feed_half,
    output logic              half_fill,

    output logic              select_start,
    output logic signed [4:0] centre_x,
    output logic              edge_left,
    output logic              edge_right,
    output logic              edge_top,
    output logic              edge_bottom,
    input  logic              int_done,
    input  logic              half_done,
    input  logic [29:0]       int_dx,
    input  logic [24:0]       int_dy,
    input  logic [6:0]        mv16_x,
    input  logic [6:0]        mv16_y,
    input  logic [27:0]       mv8_x,
    input  logic [27:0]       mv8_y,
    input  logic [15:0]       sad16,

    output logic              dec_start,
    output logic [5:0]        dec_mb_x,
    output logic [5:0]        dec_mb_y,
    output logic              dec_last_in_row,
    output logic              dec_last_in_pic,
    output logic [1:0]        dec_slot,
    output logic [6:0]        dec_mv16_x,
    output logic [6:0]        dec_mv16_y,
    output logic [27:0]       dec_mv8_x,
    output logic [27:0]       dec_mv8_y,
    output logic [15:0]       dec_sad16,
    output logic              dec_right_valid,
    input  logic              dec_ready,
    input  logic              dec_rd_done,

    input  logic              rd_req,
    input  logic [5:0]        rd_row,
    input  logic [2:0]        rd_wcol,
    input  logic [3:0]        rd_cur_row,
    input  logic              rd_cur_half,
    input  logic [7:0]        rd_tag,
    output logic              rd_gnt,
    output logic              rd_valid,
    output logic [7:0]        rd_tag_out
);

  localparam int PASSES = (31 + ROWS - 1) / ROWS;

  localparam logic [3:0] IDLE      = 4'd0;
  localparam logic [3:0] INTEGER   = 4'd1;
  localparam logic [3:0] INT_WAIT  = 4'd2;
  localparam logic [3:0] HALF      = 4'd3;
  localparam logic [3:0] HALF_WAIT = 4'd4;
  localparam logic [3:0] PREV_WAIT = 4'd5;
  localparam logic [3:0] OWN_WAIT  = 4'd6;
  localparam logic [3:0] SERVE     = 4'd7;
  localparam logic [3:0] DRAIN     = 4'd8;
  localparam logic [3:0] COPY      = 4'd9;

  logic [3:0] state;

  // Descriptor queue
  logic [19:0] queue [4];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_pop;
  logic [19:0] queue_entry;

  // Macroblock being searched
  logic [5:0]  cur_x;
  logic [5:0]  cur_y;
  logic        cur_last_row;
  logic        cur_last_pic;
  logic [1:0]  cur_slot;
  logic [3:0]  cur_base;

  // Macroblock waiting for its decision
  logic        pend_valid;
  logic        copy_clk;
  logic        pend_top;
  logic        pend_bottom;
  logic [3:0]  pend_base;

  logic        serve_own;
  logic        serve_open;

  // Pass counters
  logic signed [4:0] int_row_offset;
  logic [2:0]        int_column;
  logic [3:0]        int_step;
  logic [2:0]        half_block;
  logic [4:0]        half_step;
  logic              gen_active;
  logic              gen_take;
  logic              gen_final;

  logic              gen_half;
  logic              gen_acc;
  logic              gen_last;
  logic [3:0]        gen_row;
  logic [5:0]        gen_window_row;
  logic [5:0]        gen_column;
  logic [1:0]        gen_current_mask;
  logic signed [5:0] gen_dx;
  logic signed [4:0] gen_dy;
  logic              gen_lower;
  logic [4:0]        gen_end;

  // Request buffer of the read service
  logic        spare_valid;
  logic [5:0]  spare_row;
  logic [2:0]  spare_wcol;
  logic [3:0]  spare_cur_row;
  logic        spare_half;
  logic [7:0]  spare_tag;
  logic        rd_take;

  // Read waiting for an SRAM cycle
  logic        p_valid;
  logic        p_service;
  logic        p_half;
  logic        p_acc;
  logic        p_last;
  logic [3:0]  p_row;
  logic [5:0]  p_window_row;
  logic [5:0]  p_column;
  logic [1:0]  p_current_mask;
  logic        p_upper;
  logic [7:0]  p_tag;
  logic        p_free;
  logic        any_write;
  logic        issue;

  logic [3:0]  read_base;
  logic [1:0]  read_slot;
  logic        read_top;
  logic        read_bottom;
  logic [5:0]  row_low;
  logic [5:0]  row_high;
  logic [5:0]  row_clamped;
  logic [4:0]  ring_sum;
  logic [4:0]  ring_column;
  logic [2:0]  first_group;
  logic [2:0]  next_group;
  logic [31:0] read_addr;

  // Token of each read in flight, stages a to e
  logic        a_valid;
  logic        a_service;
  logic        a_half;
  logic        a_acc;
  logic        a_last;
  logic [3:0]  a_row;
  logic [1:0]  a_word_shift;
  logic [2:0]  a_pixel_shift;
  logic        a_upper;
  logic [7:0]  a_tag;

  logic        b_valid;
  logic        b_service;
  logic        b_half;
  logic        b_acc;
  logic        b_last;
  logic [3:0]  b_row;
  logic [1:0]  b_word_shift;
  logic [2:0]  b_pixel_shift;
  logic        b_upper;
  logic [7:0]  b_tag;

  logic        c_valid;
  logic        c_service;
  logic        c_half;
  logic        c_acc;
  logic        c_last;
  logic [3:0]  c_row;
  logic [1:0]  c_word_shift;
  logic [2:0]  c_pixel_shift;
  logic        c_upper;
  logic [7:0]  c_tag;

  logic        d_valid;
  logic        d_service;
  logic        d_half;
  logic        d_acc;
  logic        d_last;
  logic [3:0]  d_row;
  logic [7:0]  d_tag;

  // Queue the descriptors in arrival order
  assign queue_pop = (state == IDLE) && (queue_count != 3'd0);
  assign queue_entry = queue[queue_head];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (mb_loaded) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(mb_loaded) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (mb_loaded) begin
      queue[queue_tail] <= {mb_x, mb_y, mb_last_in_row, mb_last_in_pic, mb_slot, mb_win_base};
    end
  end

  assert property (@(posedge clk) !(mb_loaded && queue_count == 3'd4));

  // Start the next macroblock from the queue head
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      {cur_x, cur_y, cur_last_row, cur_last_pic, cur_slot, cur_base} <= queue_entry;
      edge_left <= (queue_entry[19:14] == 6'd0);
      edge_right <= queue_entry[7];
      edge_top <= (queue_entry[13:8] == 6'd0);
      edge_bottom <= (queue_entry[13:8] == cfg_height - 6'd1);
    end
  end

  // Centre the search on the left macroblock's 16x16 winner
  always_ff @(posedge clk) begin
    if (queue_pop) begin
      if (queue_entry[19:14] == 6'd0) begin
        centre_x <= 5'sd0;
      end else if ($signed(int_dx[5:0]) < -6'sd8) begin
        centre_x <= -5'sd8;
      end else if ($signed(int_dx[5:0]) > 6'sd8) begin
        centre_x <= 5'sd8;
      end else begin
        centre_x <= 5'(int_dx[5:0]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_start <= 1'b0;
    end else begin
      select_start <= queue_pop;
    end
  end

  // Sequence each macroblock period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pend_valid <= 1'b0;
      serve_own <= 1'b0;
      serve_open <= 1'b0;
      dec_start <= 1'b0;
      dec_right_valid <= 1'b0;
    end else begin
      dec_start <= 1'b0;
      case (state)
        IDLE: begin
          if (queue_pop) begin
            state <= INTEGER;
          end
        end
        INTEGER: begin
          if (gen_take && gen_final) begin
            state <= INT_WAIT;
          end
        end
        INT_WAIT: begin
          if (int_done) begin
            state <= HALF;
          end
        end
        HALF: begin
          if (gen_take && gen_final) begin
            state <= HALF_WAIT;
          end
        end
        HALF_WAIT: begin
          if (half_done) begin
            state <= pend_valid ? PREV_WAIT : COPY;
          end
        end
        PREV_WAIT: begin
          if (dec_ready) begin
            dec_start <= 1'b1;
            dec_right_valid <= 1'b1;
            serve_own <= 1'b0;
            serve_open <= 1'b1;
            state <= SERVE;
          end
        end
        OWN_WAIT: begin
          if (dec_ready) begin
            dec_start <= 1'b1;
            dec_right_valid <= 1'b0;
            serve_own <= 1'b1;
            serve_open <= 1'b1;
            state <= SERVE;
          end
        end
        SERVE: begin
          if (dec_rd_done) begin
            serve_open <= 1'b0;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!spare_valid && !(p_valid && p_service)) begin
            if (serve_own) begin
              pend_valid <= 1'b0;
              state <= IDLE;
            end else begin
              state <= COPY;
            end
          end
        end
        COPY: begin
          pend_valid <= 1'b1;
          state <= cur_last_row ? OWN_WAIT : IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Clock the descriptor copy only in its one cycle
  clock_gate u_copy_gate (
    .clk(clk),
    .enable(state == COPY),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  // Keep the descriptor and results for the decision
  always_ff @(posedge copy_clk) begin
    if (state == COPY) begin
      dec_mb_x <= cur_x;
      dec_mb_y <= cur_y;
      dec_last_in_row <= cur_last_row;
      dec_last_in_pic <= cur_last_pic;
      dec_slot <= cur_slot;
      dec_mv16_x <= mv16_x;
      dec_mv16_y <= mv16_y;
      dec_mv8_x <= mv8_x;
      dec_mv8_y <= mv8_y;
      dec_sad16 <= sad16;
      pend_top <= edge_top;
      pend_bottom <= edge_bottom;
      pend_base <= cur_base;
    end
  end

  // Generate the reads of the integer and half-pixel passes
  assign gen_active = (state == INTEGER) || (state == HALF);
  assign gen_dx = $signed(int_dx[6*half_block +: 6]);
  assign gen_dy = $signed(int_dy[5*half_block +: 5]);
  assign gen_lower = (half_block == 3'd3) || (half_block == 3'd4);
  assign gen_end = (half_block == 3'd0) ? 5'd17 : 5'd9;

  always_comb begin
    if (state == HALF) begin
      gen_half = 1'b1;
      gen_acc = (half_step >= 5'd2);
      gen_last = (half_step == gen_end);
      gen_row = 4'(half_step - 5'd2) + (gen_lower ? 4'd8 : 4'd0);
      gen_window_row = 6'(7'sd15 + 7'(gen_dy) + 7'(half_step) + (gen_lower ? 7'sd8 : 7'sd0));
      gen_column = 6'(7'sd23 + 7'(gen_dx));
      if (half_step < 5'd2) begin
        gen_current_mask = 2'b00;
      end else if (half_block == 3'd0) begin
        gen_current_mask = 2'b11;
      end else if (half_block[0]) begin
        gen_current_mask = 2'b01;
      end else begin
        gen_current_mask = 2'b10;
      end
      gen_final = gen_last && (half_block == 3'd4);
    end else begin
      gen_half = 1'b0;
      gen_acc = 1'b1;
      gen_last = (int_step == 4'd15);
      gen_row = int_step;
      gen_window_row = 6'(7'sd16 + 7'(int_row_offset) + 7'(int_step));
      gen_column = 6'(7'sd9 + 7'(centre_x) + 7'(ROWS) * 7'(int_column));
      gen_current_mask = 2'b11;
      gen_final = gen_last && (int_column == 3'(PASSES - 1)) && (int_row_offset == 5'sd15);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      int_row_offset <= -5'sd15;
      int_column <= 3'd0;
      int_step <= 4'd0;
      half_block <= 3'd0;
      half_step <= 5'd0;
    end else if (queue_pop) begin
      int_row_offset <= -5'sd15;
      int_column <= 3'd0;
      int_step <= 4'd0;
      half_block <= 3'd0;
      half_step <= 5'd0;
    end else if (gen_take) begin
      if (state == HALF) begin
        if (gen_last) begin
          half_step <= 5'd0;
          half_block <= half_block + 3'd1;
        end else begin
          half_step <= half_step + 5'd1;
        end
      end else begin
        int_step <= int_step + 4'd1;
        if (gen_last) begin
          if (int_column == 3'(PASSES - 1)) begin
            int_column <= 3'd0;
            int_row_offset <= int_row_offset + 5'sd1;
          end else begin
            int_column <= int_column + 3'd1;
          end
        end
      end
    end
  end

  // Take requests into a two-entry buffer so that the grant comes from a flop
  assign rd_gnt = serve_open & ~spare_valid;
  assign rd_take = rd_req & rd_gnt;

  assign any_write = win_wr_valid | cur_wr_valid;
  assign issue = p_valid & ~any_write;
  assign p_free = ~p_valid | issue;
  assign gen_take = gen_active & p_free & ~spare_valid & ~rd_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (rd_take && !p_free) begin
      spare_valid <= 1'b1;
    end else if (p_free) begin
      spare_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_take && !p_free) begin
      spare_row <= rd_row;
      spare_wcol <= rd_wcol;
      spare_cur_row <= rd_cur_row;
      spare_half <= rd_cur_half;
      spare_tag <= rd_tag;
    end
  end

  // Load the next read, oldest request first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else if (p_free) begin
      p_valid <= spare_valid | rd_take | gen_take;
    end
  end

  always_ff @(posedge clk) begin
    if (p_free) begin
      if (spare_valid) begin
        p_service <= 1'b1;
        p_half <= 1'b0;
        p_acc <= 1'b0;
        p_last <= 1'b0;
        p_row <= spare_cur_row;
        p_window_row <= spare_row;
        p_column <= {spare_wcol, 3'd0};
        p_current_mask <= spare_half ? 2'b10 : 2'b01;
        p_upper <= spare_half;
        p_tag <= spare_tag;
      end else if (rd_take) begin
        p_service <= 1'b1;
        p_half <= 1'b0;
        p_acc <= 1'b0;
        p_last <= 1'b0;
        p_row <= rd_cur_row;
        p_window_row <= rd_row;
        p_column <= {rd_wcol, 3'd0};
        p_current_mask <= rd_cur_half ? 2'b10 : 2'b01;
        p_upper <= rd_cur_half;
        p_tag <= rd_tag;
      end else if (gen_take) begin
        p_service <= 1'b0;
        p_half <= gen_half;
        p_acc <= gen_acc;
        p_last <= gen_last;
        p_row <= gen_row;
        p_window_row <= gen_window_row;
        p_column <= gen_column;
        p_current_mask <= gen_current_mask;
        p_upper <= 1'b0;
      end
    end
  end

  // Apply the ring base and the row clamp of the macroblock being read
  assign read_base = p_service ? pend_base : cur_base;
  assign read_slot = p_service ? dec_slot : cur_slot;
  assign read_top = p_service ? pend_top : edge_top;
  assign read_bottom = p_service ? pend_bottom : edge_bottom;
  assign row_low = read_top ? 6'd16 : 6'd0;
  assign row_high = read_bottom ? 6'd31 : 6'd47;

  always_comb begin
    if (p_window_row < row_low) begin
      row_clamped = row_low;
    end else if (p_window_row > row_high) begin
      row_clamped = row_high;
    end else begin
      row_clamped = p_window_row;
    end
  end

  assign ring_sum = {read_base, 1'b0} + {2'b00, p_column[5:3]};
  assign ring_column = (ring_sum >= 5'd20) ? ring_sum - 5'd20 : ring_sum;
  assign first_group = ring_column[4:2];
  assign next_group = (first_group == 3'd4) ? 3'd0 : first_group + 3'd1;

  always_comb begin
    for (int sram = 0; sram < 4; sram++) begin
      if (2'(sram) >= ring_column[1:0]) begin
        read_addr[8*sram +: 8] = 8'(first_group) * 8'd48 + 8'(row_clamped);
      end else begin
        read_addr[8*sram +: 8] = 8'(next_group) * 8'd48 + 8'(row_clamped);
      end
    end
  end

  // Drive the SRAMs, a loader write first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_ce <= 4'd0;
      win_we <= 4'd0;
      cur_ce <= 2'd0;
      cur_we <= 2'd0;
    end else begin
      if (win_wr_valid) begin
        win_ce <= 4'b0001 << win_wr_sram;
        win_we <= 4'b0001 << win_wr_sram;
      end else begin
        win_ce <= {4{issue}};
        win_we <= 4'd0;
      end
      if (cur_wr_valid) begin
        cur_ce <= 2'b01 << cur_wr_sram;
        cur_we <= 2'b01 << cur_wr_sram;
      end else begin
        cur_ce <= issue ? p_current_mask : 2'b00;
        cur_we <= 2'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (win_wr_valid) begin
      win_addr <= {4{win_wr_addr}};
      win_write_data <= win_wr_data;
    end else if (issue) begin
      win_addr <= read_addr;
    end
    if (cur_wr_valid) begin
      cur_addr <= {2{cur_wr_addr}};
      cur_write_data <= cur_wr_data;
    end else if (issue) begin
      cur_addr <= {2{read_slot, p_row}};
    end
  end

  // Carry each read's token alongside its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
      d_valid <= 1'b0;
      feed_valid <= 1'b0;
      half_fill <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      a_valid <= issue;
      b_valid <= a_valid;
      c_valid <= b_valid;
      d_valid <= c_valid;
      feed_valid <= d_valid & d_acc;
      half_fill <= d_valid & d_half;
      rd_valid <= d_valid & d_service;
    end
  end

  // Hold the token fields through bubbles so the aligned rows stay quiet
  always_ff @(posedge clk) begin
    if (issue) begin
      a_service <= p_service;
      a_half <= p_half;
      a_acc <= p_acc;
      a_last <= p_last;
      a_row <= p_row;
      a_word_shift <= ring_column[1:0];
      a_pixel_shift <= p_column[2:0];
      a_upper <= p_upper;
      a_tag <= p_tag;
    end
    if (a_valid) begin
      b_service <= a_service;
      b_half <= a_half;
      b_acc <= a_acc;
      b_last <= a_last;
      b_row <= a_row;
      b_word_shift <= a_word_shift;
      b_pixel_shift <= a_pixel_shift;
      b_upper <= a_upper;
      b_tag <= a_tag;
    end
    if (b_valid) begin
      c_service <= b_service;
      c_half <= b_half;
      c_acc <= b_acc;
      c_last <= b_last;
      c_row <= b_row;
      c_word_shift <= b_word_shift;
      c_pixel_shift <= b_pixel_shift;
      c_upper <= b_upper;
      c_tag <= b_tag;
    end
    if (c_valid) begin
      d_service <= c_service;
      d_half <= c_half;
      d_acc <= c_acc;
      d_last <= c_last;
      d_row <= c_row;
      align_word_shift <= c_word_shift;
      align_pixel_shift <= c_pixel_shift;
      align_current_upper <= c_upper;
      d_tag <= c_tag;
    end
    if (d_valid) begin
      feed_row <= d_row;
      feed_last <= d_last;
      feed_half <= d_half;
      rd_tag_out <= d_tag;
    end
  end

endmodule
