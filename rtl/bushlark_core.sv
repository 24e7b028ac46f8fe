// Bushlark core

module bushlark_core #(
  parameter int ROWS = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ifc_clk,
  input  logic        ifc_rst_n,
  input  logic [15:0] pix_data,
  input  logic        pix_valid,
  output logic        pix_ready,
  output logic [7:0]  res_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en
);

  // Resets and crossings
  logic         both_rst_n;
  logic         ifc_rst_sync_n;
  logic         core_rst_sync_n;
  logic         core_alive;
  logic         ifc_alive;
  logic         irq_level;
  logic         irq_level_sync;

  // Pixel FIFO
  logic         pix_wr_valid;
  logic [15:0]  pix_wr_data;
  logic [4:0]   pix_wr_level;
  logic         pix_rd_pop;
  logic         pix_rd_valid;
  logic [15:0]  pix_rd_data;

  // Result FIFO
  logic         res_wr_full;
  logic         res_rd_pop;
  logic         res_rd_valid;
  logic [80:0]  res_rd_data;

  // Parser to loaders
  logic [15:0]  load_data;
  logic [5:0]   load_row;
  logic [2:0]   load_word;
  logic         cur_load;
  logic [1:0]   cur_slot;
  logic         strip_load;
  logic [5:0]   strip_number;
  logic [3:0]   strip_slot;
  logic [3:0]   cur_live;
  logic [9:0]   win_live;

  // Configuration
  logic [5:0]   cfg_width;
  logic [5:0]   cfg_height;
  logic         cfg_annex_d;
  logic         cfg_annex_f;
  logic         cfg_annex_i;
  logic [15:0]  cfg_zero_bias;
  logic [15:0]  cfg_intra_bias;
  logic [15:0]  cfg_four_bias;

  // Loader writes and descriptor
  logic         win_wr_valid;
  logic [1:0]   win_wr_sram;
  logic [7:0]   win_wr_addr;
  logic [63:0]  win_wr_data;
  logic         cur_wr_valid;
  logic         cur_wr_sram;
  logic [5:0]   cur_wr_addr;
  logic [63:0]  cur_wr_data;
  logic         mb_loaded;
  logic [5:0]   mb_x;
  logic [5:0]   mb_y;
  logic         mb_last_in_row;
  logic         mb_last_in_pic;
  logic [1:0]   mb_slot;
  logic [3:0]   mb_win_base;

  // Window and current SRAM buses
  logic [3:0]   win_ce;
  logic [3:0]   win_we;
  logic [31:0]  win_addr;
  logic [255:0] win_wdata;
  logic [255:0] win_rdata;
  logic [1:0]   cur_ce;
  logic [1:0]   cur_we;
  logic [11:0]  cur_addr;
  logic [127:0] cur_wdata;
  logic [127:0] cur_rdata;

  // Search to decision
  logic         dec_start;
  logic [5:0]   dec_mb_x;
  logic [5:0]   dec_mb_y;
  logic         dec_last_in_row;
  logic         dec_last_in_pic;
  logic [1:0]   dec_slot;
  logic [6:0]   dec_mv16_x;
  logic [6:0]   dec_mv16_y;
  logic [27:0]  dec_mv8_x;
  logic [27:0]  dec_mv8_y;
  logic [15:0]  dec_sad16;
  logic         dec_right_valid;
  logic [6:0]   dec_right_mv_x;
  logic [6:0]   dec_right_mv_y;
  logic         dec_ready;
  logic         dec_rd_done;

  // Read service
  logic         rd_req;
  logic [5:0]   rd_row;
  logic [2:0]   rd_wcol;
  logic [3:0]   rd_cur_row;
  logic         rd_cur_half;
  logic [7:0]   rd_tag;
  logic         rd_gnt;
  logic         rd_valid;
  logic [255:0] rd_win;
  logic [63:0]  rd_cur;
  logic [7:0]   rd_tag_out;

  // Row-above stores
  logic         vec_ce;
  logic         vec_we;
  logic [7:0]   vec_addr;
  logic [63:0]  vec_wdata;
  logic [63:0]  vec_rdata;
  logic         coef_ce;
  logic         coef_we;
  logic [7:0]   coef_addr;
  logic [47:0]  coef_wdata;
  logic [47:0]  coef_rdata;

  // Records
  logic         rec_valid;
  logic [79:0]  rec_data;
  logic         rec_last_in_pic;
  logic         rec_ready;
  logic         rec_built;
  logic         picture_sent;
  logic         picture_sent_sync;

  // Reset both domains from either pin, each released on its own clock
  assign both_rst_n = core_rst_n & ifc_rst_n;

  reset_sync u_ifc_rst (
    .clk(ifc_clk),
    .rst_in_n(both_rst_n),
    .test_mode(test_mode),
    .rst_out_n(ifc_rst_sync_n)
  );

  reset_sync u_core_rst (
    .clk(core_clk),
    .rst_in_n(both_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  // Tell each domain that the other has left reset
  sync_cell u_core_alive_sync (
    .clk(ifc_clk),
    .rst_n(ifc_rst_sync_n),
    .d(core_rst_sync_n),
    .q(core_alive)
  );

  sync_cell u_ifc_alive_sync (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .d(ifc_rst_sync_n),
    .q(ifc_alive)
  );

  // Carry the interrupt level to the interface domain
  sync_cell u_irq_sync (
    .clk(ifc_clk),
    .rst_n(ifc_rst_sync_n),
    .d(irq_level),
    .q(irq_level_sync)
  );

  // Carry the picture-sent toggle to the core domain
  sync_cell u_sent_sync (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .d(picture_sent),
    .q(picture_sent_sync)
  );

  // Pixel port and FIFO
  pixel_port u_pixel_port (
    .clk(ifc_clk),
    .rst_n(ifc_rst_sync_n),
    .core_alive(core_alive),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .fifo_wr_valid(pix_wr_valid),
    .fifo_wr_data(pix_wr_data),
    .fifo_level(pix_wr_level)
  );

  async_fifo #(
    .WIDTH(16),
    .ADDR_WIDTH(4),
    .READ_REGISTER(1'b1)
  ) u_pix_fifo (
    .wr_clk(ifc_clk),
    .wr_rst_n(ifc_rst_sync_n),
    .scan_en(scan_en),
    .wr_valid(pix_wr_valid),
    .wr_data(pix_wr_data),
    .wr_full(),
    .wr_level(pix_wr_level),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_sync_n),
    .rd_pop(pix_rd_pop),
    .rd_valid(pix_rd_valid),
    .rd_data(pix_rd_data)
  );

  // Parser and loaders
  packet_parser u_packet_parser (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .ifc_alive(ifc_alive),
    .fifo_valid(pix_rd_valid),
    .fifo_data(pix_rd_data),
    .fifo_pop(pix_rd_pop),
    .rec_built(rec_built),
    .picture_sent(picture_sent_sync),
    .cur_live(cur_live),
    .win_live(win_live),
    .load_data(load_data),
    .load_row(load_row),
    .load_word(load_word),
    .cur_load(cur_load),
    .cur_slot(cur_slot),
    .strip_load(strip_load),
    .strip_number(strip_number),
    .strip_slot(strip_slot),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_annex_d(cfg_annex_d),
    .cfg_annex_f(cfg_annex_f),
    .cfg_annex_i(cfg_annex_i),
    .cfg_zero_bias(cfg_zero_bias),
    .cfg_intra_bias(cfg_intra_bias),
    .cfg_four_bias(cfg_four_bias),
    .mb_loaded(mb_loaded),
    .mb_x(mb_x),
    .mb_y(mb_y),
    .mb_last_in_row(mb_last_in_row),
    .mb_last_in_pic(mb_last_in_pic),
    .mb_slot(mb_slot),
    .mb_win_base(mb_win_base),
    .irq_level(irq_level)
  );

  window_loader u_window_loader (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .cfg_width(cfg_width),
    .strip_load(strip_load),
    .strip_number(strip_number),
    .strip_slot(strip_slot),
    .load_row(load_row),
    .load_word(load_word),
    .load_data(load_data),
    .mb_loaded(mb_loaded),
    .mb_win_base(mb_win_base),
    .rec_built(rec_built),
    .win_live(win_live),
    .win_wr_valid(win_wr_valid),
    .win_wr_sram(win_wr_sram),
    .win_wr_addr(win_wr_addr),
    .win_wr_data(win_wr_data)
  );

  current_loader u_current_loader (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .cur_load(cur_load),
    .cur_slot(cur_slot),
    .load_row(load_row[3:0]),
    .load_word(load_word),
    .load_data(load_data),
    .mb_loaded(mb_loaded),
    .mb_slot(mb_slot),
    .rec_built(rec_built),
    .cur_live(cur_live),
    .cur_wr_valid(cur_wr_valid),
    .cur_wr_sram(cur_wr_sram),
    .cur_wr_addr(cur_wr_addr),
    .cur_wr_data(cur_wr_data)
  );

  // Search engines
  search_path #(
    .ROWS(ROWS)
  ) u_search (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_annex_d(cfg_annex_d),
    .cfg_annex_f(cfg_annex_f),
    .cfg_annex_i(cfg_annex_i),
    .cfg_zero_bias(cfg_zero_bias),
    .cfg_intra_bias(cfg_intra_bias),
    .cfg_four_bias(cfg_four_bias),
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
    .win_wdata(win_wdata),
    .win_rdata(win_rdata),
    .cur_ce(cur_ce),
    .cur_we(cur_we),
    .cur_addr(cur_addr),
    .cur_wdata(cur_wdata),
    .cur_rdata(cur_rdata),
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
    .rd_tag_out(rd_tag_out)
  );

  // Decision engines
  decision_path u_decision (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .cfg_annex_d(cfg_annex_d),
    .cfg_annex_f(cfg_annex_f),
    .cfg_annex_i(cfg_annex_i),
    .cfg_zero_bias(cfg_zero_bias),
    .cfg_intra_bias(cfg_intra_bias),
    .cfg_four_bias(cfg_four_bias),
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

  // Window SRAMs
  sram_256x64 u_win0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .ce(win_ce[0]),
    .we(win_we[0]),
    .addr(win_addr[7:0]),
    .wdata(win_wdata[63:0]),
    .rdata(win_rdata[63:0])
  );

  sram_256x64 u_win1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .ce(win_ce[1]),
    .we(win_we[1]),
    .addr(win_addr[15:8]),
    .wdata(win_wdata[127:64]),
    .rdata(win_rdata[127:64])
  );

  sram_256x64 u_win2 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .ce(win_ce[2]),
    .we(win_we[2]),
    .addr(win_addr[23:16]),
    .wdata(win_wdata[191:128]),
    .rdata(win_rdata[191:128])
  );

  sram_256x64 u_win3 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .ce(win_ce[3]),
    .we(win_we[3]),
    .addr(win_addr[31:24]),
    .wdata(win_wdata[255:192]),
    .rdata(win_rdata[255:192])
  );

  // Current SRAMs
  sram_64x64 u_cur0 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .ce(cur_ce[0]),
    .we(cur_we[0]),
    .addr(cur_addr[5:0]),
    .wdata(cur_wdata[63:0]),
    .rdata(cur_rdata[63:0])
  );

  sram_64x64 u_cur1 (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .ce(cur_ce[1]),
    .we(cur_we[1]),
    .addr(cur_addr[11:6]),
    .wdata(cur_wdata[127:64]),
    .rdata(cur_rdata[127:64])
  );

  // Row-above SRAMs
  sram_256x64 u_vec (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .ce(vec_ce),
    .we(vec_we),
    .addr(vec_addr),
    .wdata(vec_wdata),
    .rdata(vec_rdata)
  );

  sram_256x48 u_coef (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .ce(coef_ce),
    .we(coef_we),
    .addr(coef_addr),
    .wdata(coef_wdata),
    .rdata(coef_rdata)
  );

  // Result FIFO and port
  assign rec_ready = ~res_wr_full;
  assign rec_built = rec_valid & rec_ready;

  async_fifo #(
    .WIDTH(81),
    .ADDR_WIDTH(2),
    .GATE_STORAGE(1'b1)
  ) u_res_fifo (
    .wr_clk(core_clk),
    .wr_rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .wr_valid(rec_valid),
    .wr_data({rec_last_in_pic, rec_data}),
    .wr_full(res_wr_full),
    .wr_level(),
    .rd_clk(ifc_clk),
    .rd_rst_n(ifc_rst_sync_n),
    .rd_pop(res_rd_pop),
    .rd_valid(res_rd_valid),
    .rd_data(res_rd_data)
  );

  result_port u_result_port (
    .clk(ifc_clk),
    .rst_n(ifc_rst_sync_n),
    .core_alive(core_alive),
    .irq_level(irq_level_sync),
    .res_ready(res_ready),
    .res_valid(res_valid),
    .res_data(res_data),
    .irq(irq),
    .fifo_valid(res_rd_valid),
    .fifo_data(res_rd_data),
    .fifo_pop(res_rd_pop),
    .picture_sent(picture_sent)
  );

endmodule
