// Decision path unit testbench

`timescale 1ns/1ps

module decision_path_tb;

  localparam int STIM_WORDS = 65536;
  localparam int MB_WORDS = 300;
  localparam int MB_BASE = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.7035 clk = ~clk;

  // Stimulus and settings
  logic [31:0] stim [0:STIM_WORDS-1];
  int width;
  int height;
  int count;
  int latency;
  int gnt_percent;
  int valid_percent;
  int ready_percent;
  int load_gap;
  int ref_base;

  // Design ports
  logic        cfg_annex_f;
  logic        cfg_annex_i;
  logic [15:0] cfg_intra_bias;
  logic [15:0] cfg_four_bias;
  logic        cur_wr_valid = 1'b0;
  logic        cur_wr_sram = 1'b0;
  logic [5:0]  cur_wr_addr = 6'd0;
  logic [63:0] cur_wr_data = 64'd0;
  logic        mb_loaded = 1'b0;
  logic [5:0]  mb_x = 6'd0;
  logic [5:0]  mb_y = 6'd0;
  logic [1:0]  mb_slot = 2'd0;
  logic        dec_start = 1'b0;
  logic [5:0]  dec_mb_x = 6'd0;
  logic [5:0]  dec_mb_y = 6'd0;
  logic        dec_last_in_row = 1'b0;
  logic        dec_last_in_pic = 1'b0;
  logic [1:0]  dec_slot = 2'd0;
  logic [6:0]  dec_mv16_x = 7'd0;
  logic [6:0]  dec_mv16_y = 7'd0;
  logic [27:0] dec_mv8_x = 28'd0;
  logic [27:0] dec_mv8_y = 28'd0;
  logic [15:0] dec_sad16 = 16'd0;
  logic        dec_right_valid = 1'b0;
  logic [6:0]  dec_right_mv_x = 7'd0;
  logic [6:0]  dec_right_mv_y = 7'd0;
  logic        dec_ready;
  logic        dec_rd_done;
  logic        rd_req;
  logic [5:0]  rd_row;
  logic [2:0]  rd_wcol;
  logic [3:0]  rd_cur_row;
  logic        rd_cur_half;
  logic [7:0]  rd_tag;
  logic        rd_gnt = 1'b0;
  logic        rd_valid = 1'b0;
  logic [255:0] rd_win = 256'd0;
  logic [63:0] rd_cur = 64'd0;
  logic [7:0]  rd_tag_out = 8'd0;
  logic        vec_ce;
  logic        vec_we;
  logic [7:0]  vec_addr;
  logic [63:0] vec_wdata;
  logic [63:0] vec_rdata;
  logic        coef_ce;
  logic        coef_we;
  logic [7:0]  coef_addr;
  logic [47:0] coef_wdata;
  logic [47:0] coef_rdata;
  logic        rec_valid;
  logic [79:0] rec_data;
  logic        rec_last_in_pic;
  logic        rec_ready = 1'b0;

  decision_path dut (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_width(width[5:0]),
    .cfg_height(height[5:0]),
    .cfg_annex_d(1'b0),
    .cfg_annex_f(cfg_annex_f),
    .cfg_annex_i(cfg_annex_i),
    .cfg_zero_bias(16'd0),
    .cfg_intra_bias(cfg_intra_bias),
    .cfg_four_bias(cfg_four_bias),
    .cur_wr_valid(cur_wr_valid),
    .cur_wr_sram(cur_wr_sram),
    .cur_wr_addr(cur_wr_addr),
    .cur_wr_data(cur_wr_data),
    .mb_loaded(mb_loaded),
    .mb_x(mb_x),
    .mb_y(mb_y),
    .mb_last_in_row(1'b0),
    .mb_last_in_pic(1'b0),
    .mb_slot(mb_slot),
    .mb_win_base(4'd0),
    .dec_start(dec_start),
    .dec_mb_x(dec_mb_x),
    .dec_mb_y(dec_mb_y),
    .dec_last_in_row(dec_last_in_row),
    .dec_last_in_pic(dec_last_in_pic),
    .dec_slot(dec_slot),
    .dec_mv16_x(dec_mv16_x),
    .dec_mv16_y(dec_mv16_y),
    .dec_mv8_x(dec_mv8_x),
    .dec_mv8_y(dec_mv8_y),
    .dec_sad16(dec_sad16),
    .dec_right_valid(dec_right_valid),
    .dec_right_mv_x(dec_right_mv_x),
    .dec_right_mv_y(dec_right_mv_y),
    .dec_ready(dec_ready),
    .dec_rd_done(dec_rd_done),
    .rd_req(rd_req),
    .rd_row(rd_row),
    .rd_wcol(rd_wcol),
    .rd_cur_row(rd_cur_row),
    .rd_cur_half(rd_cur_half),
    .rd_tag(rd_tag),
    .rd_gnt(rd_gnt),
    .rd_valid(rd_valid),
    .rd_win(rd_win),
    .rd_cur(rd_cur),
    .rd_tag_out(rd_tag_out),
    .vec_ce(vec_ce),
    .vec_we(vec_we),
    .vec_addr(vec_addr),
    .vec_wdata(vec_wdata),
    .vec_rdata(vec_rdata),
    .coef_ce(coef_ce),
    .coef_we(coef_we),
    .coef_addr(coef_addr),
    .coef_wdata(coef_wdata),
    .coef_rdata(coef_rdata),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last_in_pic(rec_last_in_pic),
    .rec_ready(rec_ready)
  );

  // Progress shared by the loader, the decision driver and the record sink
  int loaded = 0;
  int built = 0;
  int decided = 0;
  int cycle = 0;
  int reads = 0;
  int rd_done_count = 0;
  int load_stalls = 0;

  // Behavioural u_vec and u_coef, read data from the edge after the read
  logic [63:0] vec_mem [0:255];
  logic [47:0] coef_mem [0:255];

  logic [63:0] vec_dout;
  logic [47:0] coef_dout;
  logic        vec_read;
  logic        coef_read;

  always @(posedge clk) begin
    vec_read <= vec_ce && !vec_we;
    coef_read <= coef_ce && !coef_we;
    if (vec_ce && vec_we) begin
      vec_mem[vec_addr] <= vec_wdata;
    end else if (vec_ce) begin
      vec_dout <= vec_mem[vec_addr];
    end
    if (coef_ce && coef_we) begin
      if ($test$plusargs("trace")) $display("CW %0d %0d %012x", cycle, coef_addr, coef_wdata);
      coef_mem[coef_addr] <= coef_wdata;
    end else if (coef_ce) begin
      coef_dout <= coef_mem[coef_addr];
    end
    if (vec_read) begin
      vec_rdata <= vec_dout;
    end
    if (coef_read) begin
      coef_rdata <= coef_dout;
    end
  end

  // Picture access with edge clamping
  function automatic logic [7:0] ref_pixel(int column, int row);
    int c;
    int r;
    c = column < 0 ? 0 : (column > 16 * width - 1 ? 16 * width - 1 : column);
    r = row < 0 ? 0 : (row > 16 * height - 1 ? 16 * height - 1 : row);
    return stim[ref_base + r * 16 * width + c][7:0];
  endfunction

  function automatic logic [7:0] cur_pixel(int mb, int column, int row);
    return stim[MB_BASE + mb * MB_WORDS + row * 16 + column][7:0];
  endfunction

  function automatic logic [6:0] mb_vector(int mb, int index);
    logic [31:0] word;
    word = stim[MB_BASE + mb * MB_WORDS + 256 + index];
    return word[6:0];
  endfunction

  function automatic logic [15:0] mb_sad(int mb);
    logic [31:0] word;
    word = stim[MB_BASE + mb * MB_WORDS + 266];
    return word[15:0];
  endfunction


  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Loader: 32 current writes, a strip's worth of cycles, then mb_loaded
  initial begin : loader
    int n;
    int gap;
    @(posedge rst_n);
    repeat (5) @(posedge clk);
    for (n = 0; n < count; n++) begin
      while (n - built > 3) @(posedge clk);
      for (int row = 0; row < 16; row++) begin
        for (int half = 0; half < 2; half++) begin
          gap = $urandom_range(0, 3);
          repeat (gap) @(posedge clk);
          cur_wr_valid <= 1'b1;
          cur_wr_sram <= half[0];
          cur_wr_addr <= {2'(n % 4), 4'(row)};
          for (int p = 0; p < 8; p++) begin
            cur_wr_data[8*p +: 8] <= cur_pixel(n, 8 * half + p, row);
          end
          @(posedge clk);
          cur_wr_valid <= 1'b0;
        end
      end
      repeat (load_gap + $urandom_range(0, 200)) @(posedge clk);
      while (n - built > 3) @(posedge clk);
      mb_loaded <= 1'b1;
      mb_x <= 6'(n % width);
      mb_y <= 6'(n / width);
      mb_slot <= 2'(n % 4);
      @(posedge clk);
      mb_loaded <= 1'b0;
      loaded = n + 1;
      $display("load %0d done at cycle %0d", n, cycle);
    end
  end

  // Decision driver: macroblock n waits for its right neighbour's load
  int start_cycle [0:1023];
  int decide_mb;

  initial begin : driver
    int n;
    int mx;
    @(posedge rst_n);
    for (n = 0; n < count; n++) begin
      mx = n % width;
      while (loaded < n + ((mx == width - 1) ? 1 : 2) || !dec_ready) @(posedge clk);
      repeat ($urandom_range(1, 40)) @(posedge clk);
      dec_start <= 1'b1;
      dec_mb_x <= 6'(mx);
      dec_mb_y <= 6'(n / width);
      dec_last_in_row <= mx == width - 1;
      dec_last_in_pic <= n == count - 1;
      dec_slot <= 2'(n % 4);
      dec_mv16_x <= mb_vector(n, 0);
      dec_mv16_y <= mb_vector(n, 1);
      for (int k = 0; k < 4; k++) begin
        dec_mv8_x[7*k +: 7] <= mb_vector(n, 2 + k);
        dec_mv8_y[7*k +: 7] <= mb_vector(n, 6 + k);
      end
      dec_sad16 <= mb_sad(n);
      dec_right_valid <= mx != width - 1;
      dec_right_mv_x <= (mx != width - 1) ? mb_vector(n + 1, 0) : 7'h55;
      dec_right_mv_y <= (mx != width - 1) ? mb_vector(n + 1, 1) : 7'h2a;
      decide_mb = n;
      start_cycle[n] = cycle + 1;
      @(posedge clk);
      dec_start <= 1'b0;
      decided = n + 1;
      @(posedge clk);
      while (!dec_ready) @(posedge clk);
    end
  end

  // Read service: grant at random, return in order after a fixed latency with gaps
  int queue_row [$];
  int queue_wcol [$];
  int queue_cur [$];
  int queue_half [$];
  int queue_tag [$];
  int queue_time [$];

  always @(posedge clk) begin
    int mb;
    int mx;
    int my;
    int col;
    mb = decide_mb;
    mx = mb % width;
    my = mb / width;
    rd_gnt <= ($urandom_range(0, 99) < gnt_percent);
    if (rd_req && rd_gnt) begin
      queue_row.push_back(int'(rd_row));
      queue_wcol.push_back(int'(rd_wcol));
      queue_cur.push_back(int'(rd_cur_row));
      queue_half.push_back(int'(rd_cur_half));
      queue_tag.push_back(int'(rd_tag));
      queue_time.push_back(cycle);
      reads <= reads + 1;
    end
    rd_valid <= 1'b0;
    if (queue_time.size() > 0 && cycle - queue_time[0] >= latency && $urandom_range(0, 99) < valid_percent) begin
      rd_valid <= 1'b1;
      rd_tag_out <= 8'(queue_tag[0]);
      for (int p = 0; p < 32; p++) begin
        col = 8 * queue_wcol[0] + p;
        if (col < 64) begin
          rd_win[8*p +: 8] <= ref_pixel(16 * mx - 24 + col, 16 * my - 16 + queue_row[0]);
        end else begin
          rd_win[8*p +: 8] <= 8'($urandom);
        end
      end
      for (int p = 0; p < 8; p++) begin
        rd_cur[8*p +: 8] <= cur_pixel(mb, 8 * queue_half[0] + p, queue_cur[0]);
      end
      void'(queue_row.pop_front());
      void'(queue_wcol.pop_front());
      void'(queue_cur.pop_front());
      void'(queue_half.pop_front());
      void'(queue_tag.pop_front());
      void'(queue_time.pop_front());
    end
    if (dec_rd_done) begin
      rd_done_count <= rd_done_count + 1;
    end
    if (dut.load_req && !dut.load_gnt) begin
      load_stalls <= load_stalls + 1;
    end
  end

  // Report the decision's internal figures
  always @(posedge clk) begin
    if (dut.decide_valid) begin
      $display("DBG %0d %0d %0d %0d %0d %0d %0d", decide_mb, dut.err_one, dut.err_four,
               dut.activity, dut.cost_dc, dut.cost_vert, dut.cost_horz);
    end
    if (dec_rd_done) begin
      $display("RDDONE %0d %0d %0d", decide_mb, cycle - start_cycle[decide_mb], reads);
    end
  end

  // Control outputs must be known from reset on
  always @(posedge clk) begin
    if (rst_n && (^{dec_ready, dec_rd_done, rd_req, rd_row, rd_wcol, rd_cur_row, rd_cur_half, rd_tag,
                             vec_ce, vec_we, vec_addr, coef_ce, coef_we, coef_addr, rec_valid, rec_last_in_pic}) === 1'bx) begin
      $display("FAIL unknown control output at cycle %0d: %b", cycle, {dec_ready, dec_rd_done, rd_req, rd_row, rd_wcol, rd_cur_row, rd_cur_half, rd_tag, vec_ce, vec_we, vec_addr, coef_ce, coef_we, coef_addr, rec_valid, rec_last_in_pic});
    end
  end

  // Record sink with random back-pressure
  always @(posedge clk) begin
    rec_ready <= ($urandom_range(0, 99) < ready_percent);
    if (rec_valid && rec_ready) begin
      $display("REC %0d %020x %0d %0d", built, rec_data, rec_last_in_pic, cycle - start_cycle[built]);
      built <= built + 1;
    end
  end

  initial begin
    int timeout;
    $readmemh("stim.hex", stim);
    width = int'(stim[0]);
    height = int'(stim[1]);
    cfg_annex_f = stim[2][0];
    cfg_annex_i = stim[3][0];
    cfg_intra_bias = stim[4][15:0];
    cfg_four_bias = stim[5][15:0];
    latency = int'(stim[6]);
    gnt_percent = int'(stim[7]);
    valid_percent = int'(stim[8]);
    ready_percent = int'(stim[9]);
    load_gap = int'(stim[11]);
    count = width * height;
    ref_base = MB_BASE + count * MB_WORDS;
    for (int a = 0; a < 256; a++) begin
      vec_mem[a] = {$urandom, $urandom};
      coef_mem[a] = {$urandom, $urandom};
    end
    $display("running %0d x %0d macroblocks, annex F %0d I %0d, latency %0d", width, height,
             cfg_annex_f, cfg_annex_i, latency);
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    timeout = 0;
    while (built < count && timeout < 400000) begin
      @(posedge clk);
      timeout++;
    end
    if (built < count) begin
      $display("FAIL timeout with %0d of %0d records", built, count);
    end
    $display("END reads %0d rd_done %0d load_stalls %0d", reads, rd_done_count, load_stalls);
    $finish;
  end

endmodule
