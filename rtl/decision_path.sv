// Decision path

module decision_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // configuration
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   cfg_width,
  input  logic [5:0]   cfg_height,
  input  logic         cfg_annex_d,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         cfg_annex_f,
  input  logic         cfg_annex_i,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  cfg_zero_bias,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]  cfg_intra_bias,
  input  logic [15:0]  cfg_four_bias,

  // current loader writes and descriptor
  input  logic         cur_wr_valid,
  input  logic         cur_wr_sram,
  input  logic [5:0]   cur_wr_addr,
  input  logic [63:0]  cur_wr_data,
  input  logic         mb_loaded,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   mb_x,
  input  logic [5:0]   mb_y,
  input  logic         mb_last_in_row,
  input  logic         mb_last_in_pic,
  input  logic [1:0]   mb_slot,
  input  logic [3:0]   mb_win_base,
  /* verilator lint_on UNUSEDSIGNAL */

  // search to decision
  input  logic         dec_start,
  input  logic [5:0]   dec_mb_x,
  input  logic [5:0]   dec_mb_y,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         dec_last_in_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         dec_last_in_pic,
  input  logic [1:0]   dec_slot,
  input  logic [6:0]   dec_mv16_x,
  input  logic [6:0]   dec_mv16_y,
  input  logic [27:0]  dec_mv8_x,
  input  logic [27:0]  dec_mv8_y,
  input  logic [15:0]  dec_sad16,
  input  logic         dec_right_valid,
  input  logic [6:0]   dec_right_mv_x,
  input  logic [6:0]   dec_right_mv_y,
  output logic         dec_ready,
  output logic         dec_rd_done,

  // read service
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

  // u_vec
  output logic         vec_ce,
  output logic         vec_we,
  output logic [7:0]   vec_addr,
  output logic [63:0]  vec_wdata,
  input  logic [63:0]  vec_rdata,

  // u_coef
  output logic         coef_ce,
  output logic         coef_we,
  output logic [7:0]   coef_addr,
  output logic [47:0]  coef_wdata,
  input  logic [47:0]  coef_rdata,

  // record
  output logic         rec_valid,
  output logic [79:0]  rec_data,
  output logic         rec_last_in_pic,
  input  logic         rec_ready
);

  logic        above_ready;
  logic        above_intra;
  logic        above_inter;
  logic [6:0]  above_mv2_x;
  logic [6:0]  above_mv2_y;
  logic [6:0]  above_mv3_x;
  logic [6:0]  above_mv3_y;
  logic        left_intra;
  logic        left_inter;
  logic [6:0]  left_mv1_x;
  logic [6:0]  left_mv1_y;
  logic [6:0]  left_mv3_x;
  logic [6:0]  left_mv3_y;
  logic [5:0]  decided_x;
  logic [5:0]  decided_y;
  logic        err_valid;
  logic [15:0] err_one;
  logic [15:0] err_four;
  logic [6:0]  mv16_x;
  logic [6:0]  mv16_y;
  logic [27:0] mv8_x;
  logic [27:0] mv8_y;
  logic        load_req;
  logic [1:0]  load_slot;
  logic [3:0]  load_word;
  logic [47:0] load_data;
  logic        load_gnt;
  logic        coef_access;
  logic        coef_write;
  logic        coef_row_area;
  logic [3:0]  coef_word;
  logic [1:0]  coef_slot;
  logic [47:0] coef_data;
  logic        intra_valid;
  logic [16:0] activity;
  logic [17:0] cost_dc;
  logic [17:0] cost_vert;
  logic [17:0] cost_horz;
  logic        decide_valid;
  logic [1:0]  decide_mode;
  logic [1:0]  decide_pred;
  logic        store;
  logic [1:0]  store_mode;
  logic [27:0] store_mv_x;
  logic [27:0] store_mv_y;

  obmc_decide u_obmc (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_annex_f(cfg_annex_f),
    .dec_start(dec_start),
    .dec_mv16_x(dec_mv16_x),
    .dec_mv16_y(dec_mv16_y),
    .dec_mv8_x(dec_mv8_x),
    .dec_mv8_y(dec_mv8_y),
    .dec_right_valid(dec_right_valid),
    .dec_right_mv_x(dec_right_mv_x),
    .dec_right_mv_y(dec_right_mv_y),
    .start(above_ready),
    .above_inter(above_inter),
    .above_mv2_x(above_mv2_x),
    .above_mv2_y(above_mv2_y),
    .above_mv3_x(above_mv3_x),
    .above_mv3_y(above_mv3_y),
    .left_inter(left_inter),
    .left_mv1_x(left_mv1_x),
    .left_mv1_y(left_mv1_y),
    .left_mv3_x(left_mv3_x),
    .left_mv3_y(left_mv3_y),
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
    .dec_rd_done(dec_rd_done),
    .err_valid(err_valid),
    .err_one(err_one),
    .err_four(err_four),
    .mv16_x(mv16_x),
    .mv16_y(mv16_y),
    .mv8_x(mv8_x),
    .mv8_y(mv8_y)
  );

  intra_unit u_intra (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cur_wr_valid(cur_wr_valid),
    .cur_wr_sram(cur_wr_sram),
    .cur_wr_addr(cur_wr_addr),
    .cur_wr_data(cur_wr_data),
    .mb_loaded(mb_loaded),
    .load_req(load_req),
    .load_slot(load_slot),
    .load_word(load_word),
    .load_data(load_data),
    .load_gnt(load_gnt),
    .dec_start(dec_start),
    .dec_slot(dec_slot),
    .start(above_ready),
    .above_intra(above_intra),
    .left_intra(left_intra),
    .coef_access(coef_access),
    .coef_write(coef_write),
    .coef_row_area(coef_row_area),
    .coef_word(coef_word),
    .coef_slot(coef_slot),
    .coef_data(coef_data),
    .coef_rdata(coef_rdata),
    .intra_valid(intra_valid),
    .activity(activity),
    .cost_dc(cost_dc),
    .cost_vert(cost_vert),
    .cost_horz(cost_horz)
  );

  neighbor_store u_neighbors (
    .clk(clk),
    .rst_n(rst_n),
    .dec_start(dec_start),
    .mb_x(decided_x),
    .above_present(decided_y != 6'd0),
    .above_ready(above_ready),
    .above_intra(above_intra),
    .above_inter(above_inter),
    .above_mv2_x(above_mv2_x),
    .above_mv2_y(above_mv2_y),
    .above_mv3_x(above_mv3_x),
    .above_mv3_y(above_mv3_y),
    .store(store),
    .store_mode(store_mode),
    .store_mv_x(store_mv_x),
    .store_mv_y(store_mv_y),
    .load_req(load_req),
    .load_slot(load_slot),
    .load_word(load_word),
    .load_data(load_data),
    .load_gnt(load_gnt),
    .coef_access(coef_access),
    .coef_write(coef_write),
    .coef_row_area(coef_row_area),
    .coef_word(coef_word),
    .coef_slot(coef_slot),
    .coef_data(coef_data),
    .vec_ce(vec_ce),
    .vec_we(vec_we),
    .vec_addr(vec_addr),
    .vec_wdata(vec_wdata),
    .vec_rdata(vec_rdata),
    .coef_ce(coef_ce),
    .coef_we(coef_we),
    .coef_addr(coef_addr),
    .coef_wdata(coef_wdata)
  );

  mode_decide u_mode (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_annex_f(cfg_annex_f),
    .cfg_annex_i(cfg_annex_i),
    .cfg_intra_bias(cfg_intra_bias),
    .cfg_four_bias(cfg_four_bias),
    .dec_start(dec_start),
    .dec_sad16(dec_sad16),
    .err_valid(err_valid),
    .err_one(err_one),
    .err_four(err_four),
    .intra_valid(intra_valid),
    .activity(activity),
    .cost_dc(cost_dc),
    .cost_vert(cost_vert),
    .cost_horz(cost_horz),
    .decide_valid(decide_valid),
    .decide_mode(decide_mode),
    .decide_pred(decide_pred)
  );

  record_builder u_record (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .dec_start(dec_start),
    .dec_mb_x(dec_mb_x),
    .dec_mb_y(dec_mb_y),
    .dec_last_in_pic(dec_last_in_pic),
    .dec_ready(dec_ready),
    .mb_x(decided_x),
    .mb_y(decided_y),
    .mv16_x(mv16_x),
    .mv16_y(mv16_y),
    .mv8_x(mv8_x),
    .mv8_y(mv8_y),
    .decide_valid(decide_valid),
    .decide_mode(decide_mode),
    .decide_pred(decide_pred),
    .left_intra(left_intra),
    .left_inter(left_inter),
    .left_mv1_x(left_mv1_x),
    .left_mv1_y(left_mv1_y),
    .left_mv3_x(left_mv3_x),
    .left_mv3_y(left_mv3_y),
    .store(store),
    .store_mode(store_mode),
    .store_mv_x(store_mv_x),
    .store_mv_y(store_mv_y),
    .rec_valid(rec_valid),
    .rec_data(rec_data),
    .rec_last_in_pic(rec_last_in_pic),
    .rec_ready(rec_ready)
  );

endmodule
