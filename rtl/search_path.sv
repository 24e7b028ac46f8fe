// Search path

module search_path #(
    parameter int ROWS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // configuration
    input  logic [5:0]   cfg_width,
    input  logic [5:0]   cfg_height,
    input  logic         cfg_annex_d,
    input  logic         cfg_annex_f,
    input  logic         cfg_annex_i,
    input  logic [15:0]  cfg_zero_bias,
    input  logic [15:0]  cfg_intra_bias,
    input  logic [15:0]  cfg_four_bias,

    // loader writes
    input  logic         win_wr_valid,
    input  logic [1:0]   win_wr_sram,
    input  logic [7:0]   win_wr_addr,
    input  logic [63:0]  win_wr_data,
    input  logic         cur_wr_valid,
    input  logic         cur_wr_sram,
    input  logic [5:0]   cur_wr_addr,
    input  logic [63:0]  cur_wr_data,

    // macroblock descriptor
    input  logic         mb_loaded,
    input  logic [5:0]   mb_x,
    input  logic [5:0]   mb_y,
    input  logic         mb_last_in_row,
    input  logic         mb_last_in_pic,
    input  logic [1:0]   mb_slot,
    input  logic [3:0]   mb_win_base,

    // window SRAMs
    output logic [3:0]   win_ce,
    output logic [3:0]   win_we,
    output logic [31:0]  win_addr,
    output logic [255:0] win_wdata,
    input  logic [255:0] win_rdata,

    // current SRAMs
    output logic [1:0]   cur_ce,
    output logic [1:0]   cur_we,
    output logic [11:0]  cur_addr,
    output logic [127:0] cur_wdata,
    input  logic [127:0] cur_rdata,

    // decision start
    output logic         dec_start,
    output logic [5:0]   dec_mb_x,
    output logic [5:0]   dec_mb_y,
    output logic         dec_last_in_row,
    output logic         dec_last_in_pic,
    output logic [1:0]   dec_slot,
    output logic [6:0]   dec_mv16_x,
    output logic [6:0]   dec_mv16_y,
    output logic [27:0]  dec_mv8_x,
    output logic [27:0]  dec_mv8_y,
    output logic [15:0]  dec_sad16,
    output logic         dec_right_valid,
    output logic [6:0]   dec_right_mv_x,
    output logic [6:0]   dec_right_mv_y,
    input  logic         dec_ready,
    input  logic         dec_rd_done,

    // read service
    input  logic         rd_req,
    input  logic [5:0]   rd_row,
    input  logic [2:0]   rd_wcol,
    input  logic [3:0]   rd_cur_row,
    input  logic         rd_cur_half,
    input  logic [7:0]   rd_tag,
    output logic         rd_gnt,
    output logic         rd_valid,
    output logic [255:0] rd_win,
    output logic [63:0]  rd_cur,
    output logic [7:0]   rd_tag_out
);

  logic [63:0]          win_write_data;
  logic [63:0]          cur_write_data;
  logic [1:0]           align_word_shift;
  logic [2:0]           align_pixel_shift;
  logic                 align_current_upper;
  logic [255:0]         window_pixels;
  logic [127:0]         current_pixels;
  logic [1023:0]        half_pixels;
  logic                 feed_valid;
  logic [3:0]           feed_row;
  logic                 feed_last;
  logic                 feed_half;
  logic                 half_fill;
  logic [ROWS-1:0]      row_done;
  logic [ROWS*56-1:0]   row_sums;
  logic                 select_start;
  logic signed [4:0]    centre_x;
  logic                 edge_left;
  logic                 edge_right;
  logic                 edge_top;
  logic                 edge_bottom;
  logic                 int_done;
  logic                 half_done;
  logic [29:0]          int_dx;
  logic [24:0]          int_dy;
  logic [6:0]           mv16_x;
  logic [6:0]           mv16_y;
  logic [27:0]          mv8_x;
  logic [27:0]          mv8_y;
  logic [15:0]          sad16;

  search_control #(
      .ROWS(ROWS)
  ) u_control (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .cfg_height(cfg_height),
      .win_wr_valid(win_wr_valid),
      .win_wr_sram(win_wr_sram),
      .win_wr_addr(win_wr_addr),
      .win_wr_data(win_wr_data),
      .cur_wr_valid(cur_wr_valid),
      .cur_wr_sram(cur_wr_sram),
      .cur_wr_addr(cur_wr_addr),
      .cur_wr_data(cur_wr_data),
      .mb_loaded(mb_loaded),
      .mb_x(mb_x),
      .mb_y(mb_y),
      .mb_last_in_row(mb_last_in_row),
      .mb_last_in_pic(mb_last_in_pic),
      .mb_slot(mb_slot),
      .mb_win_base(mb_win_base),
      .win_ce(win_ce),
      .win_we(win_we),
      .win_addr(win_addr),
      .win_write_data(win_write_data),
      .cur_ce(cur_ce),
      .cur_we(cur_we),
      .cur_addr(cur_addr),
      .cur_write_data(cur_write_data),
      .align_word_shift(align_word_shift),
      .align_pixel_shift(align_pixel_shift),
      .align_current_upper(align_current_upper),
      .feed_valid(feed_valid),
      .feed_row(feed_row),
      .feed_last(feed_last),
      .feed_half(feed_half),
      .half_fill(half_fill),
      .select_start(select_start),
      .centre_x(centre_x),
      .edge_left(edge_left),
      .edge_right(edge_right),
      .edge_top(edge_top),
      .edge_bottom(edge_bottom),
      .int_done(int_done),
      .half_done(half_done),
      .int_dx(int_dx),
      .int_dy(int_dy),
      .mv16_x(mv16_x),
      .mv16_y(mv16_y),
      .mv8_x(mv8_x),
      .mv8_y(mv8_y),
      .sad16(sad16),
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
      .rd_tag_out(rd_tag_out)
  );

  // Every window SRAM sees the same write word, only the addressed one is enabled
  assign win_wdata = {4{win_write_data}};
  assign cur_wdata = {2{cur_write_data}};

  window_align #(
      .ROWS(ROWS)
  ) u_align (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .read(|(win_ce & ~win_we) | |(cur_ce & ~cur_we)),
      .window_raw(win_rdata),
      .current_raw(cur_rdata),
      .word_shift(align_word_shift),
      .pixel_shift(align_pixel_shift),
      .current_upper(align_current_upper),
      .window_pixels(window_pixels),
      .current_pixels(current_pixels)
  );

  assign rd_win = window_pixels;
  assign rd_cur = current_pixels[63:0];

  halfpel_refine u_halfpel (
      .clk(clk),
      .scan_en(scan_en),
      .fill(half_fill),
      .window_pixels(window_pixels[143:0]),
      .half_pixels(half_pixels)
  );

  // Candidate rows, positions 1 to 8 on rows 0 to 7 in the half-pixel step
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic [127:0] row_half;

    if (row < 8) begin : g_half
      assign row_half = half_pixels[128*row +: 128];
    end else begin : g_whole
      assign row_half = window_pixels[8*row +: 128];
    end

    candidate_row u_row (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .in_valid(feed_valid),
        .in_row(feed_row),
        .in_last(feed_last),
        .use_half(feed_half),
        .window_pixels(window_pixels[8*row +: 128]),
        .half_pixels(row_half),
        .current_pixels(current_pixels),
        .done(row_done[row]),
        .sums(row_sums[56*row +: 56])
    );
  end

  best_select #(
      .ROWS(ROWS)
  ) u_select (
      .clk(clk),
      .rst_n(rst_n),
      .start(select_start),
      .centre_x(centre_x),
      .edge_left(edge_left),
      .edge_right(edge_right),
      .edge_top(edge_top),
      .edge_bottom(edge_bottom),
      .cfg_annex_d(cfg_annex_d),
      .cfg_zero_bias(cfg_zero_bias),
      .pass_done(row_done[0]),
      .row_sums(row_sums),
      .int_done(int_done),
      .half_done(half_done),
      .int_dx(int_dx),
      .int_dy(int_dy),
      .mv16_x(mv16_x),
      .mv16_y(mv16_y),
      .mv8_x(mv8_x),
      .mv8_y(mv8_y),
      .sad16(sad16)
  );

  assign dec_right_mv_x = mv16_x;
  assign dec_right_mv_y = mv16_y;

endmodule
