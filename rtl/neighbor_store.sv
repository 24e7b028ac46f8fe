// Row-above stores

module neighbor_store (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dec_start,
  input  logic [5:0]   mb_x,
  input  logic         above_present,
  output logic         above_ready,
  output logic         above_intra,
  output logic         above_inter,
  output logic [6:0]   above_mv2_x,
  output logic [6:0]   above_mv2_y,
  output logic [6:0]   above_mv3_x,
  output logic [6:0]   above_mv3_y,

  input  logic         store,
  input  logic [1:0]   store_mode,
  input  logic [27:0]  store_mv_x,
  input  logic [27:0]  store_mv_y,

  input  logic         load_req,
  input  logic [1:0]   load_slot,
  input  logic [3:0]   load_word,
  input  logic [47:0]  load_data,
  output logic         load_gnt,

  input  logic         coef_access,
  input  logic         coef_write,
  input  logic         coef_row_area,
  input  logic [3:0]   coef_word,
  input  logic [1:0]   coef_slot,
  input  logic [47:0]  coef_data,

  output logic         vec_ce,
  output logic         vec_we,
  output logic [7:0]   vec_addr,
  output logic [63:0]  vec_wdata,
  // Only the mode and the vectors of blocks 2 and 3 are read back
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  vec_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         coef_ce,
  output logic         coef_we,
  output logic [7:0]   coef_addr,
  output logic [47:0]  coef_wdata
);

  localparam logic [1:0] MODE_INTRA = 2'd2;

  // u_vec word: hx of blocks 0 to 3, hy of blocks 0 to 3, then the mode
  logic       lookup;
  logic [1:0] lookup_wait;

  // Read u_vec after the descriptor is captured, its data show two edges later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup <= 1'b0;
      lookup_wait <= 2'b00;
      above_ready <= 1'b0;
    end else begin
      lookup <= dec_start;
      lookup_wait <= {lookup_wait[0], lookup};
      above_ready <= lookup_wait[1];
    end
  end

  assign vec_ce = lookup | store;
  assign vec_we = store;
  assign vec_addr = {2'b00, mb_x};
  assign vec_wdata = {6'd0, store_mode, store_mv_y, store_mv_x};

  // Capture the above macroblock's mode and lower vectors
  always_ff @(posedge clk) begin
    if (lookup_wait[1]) begin
      above_intra <= above_present && (vec_rdata[57:56] == MODE_INTRA);
      above_inter <= above_present && (vec_rdata[57:56] != MODE_INTRA);
      above_mv2_x <= vec_rdata[20:14];
      above_mv3_x <= vec_rdata[27:21];
      above_mv2_y <= vec_rdata[48:42];
      above_mv3_y <= vec_rdata[55:49];
    end
  end

  // u_coef: row area at 4 mx + w, slot area at 192 + 16 slot + word
  assign load_gnt = load_req && !coef_access;
  assign coef_ce = coef_access || load_req;
  assign coef_we = coef_access ? coef_write : 1'b1;
  assign coef_wdata = coef_access ? coef_data : load_data;

  always_comb begin
    if (!coef_access) begin
      coef_addr = {2'b11, load_slot, load_word};
    end else if (coef_row_area) begin
      coef_addr = {mb_x, coef_word[1:0]};
    end else begin
      coef_addr = {2'b11, coef_slot, coef_word};
    end
  end

endmodule
