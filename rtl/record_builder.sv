// Record builder

module record_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         dec_start,
  input  logic [5:0]   dec_mb_x,
  input  logic [5:0]   dec_mb_y,
  input  logic         dec_last_in_pic,
  output logic         dec_ready,
  output logic [5:0]   mb_x,
  output logic [5:0]   mb_y,

  input  logic [6:0]   mv16_x,
  input  logic [6:0]   mv16_y,
  input  logic [27:0]  mv8_x,
  input  logic [27:0]  mv8_y,
  input  logic         decide_valid,
  input  logic [1:0]   decide_mode,
  input  logic [1:0]   decide_pred,

  output logic         left_intra,
  output logic         left_inter,
  output logic [6:0]   left_mv1_x,
  output logic [6:0]   left_mv1_y,
  output logic [6:0]   left_mv3_x,
  output logic [6:0]   left_mv3_y,

  output logic         store,
  output logic [1:0]   store_mode,
  output logic [27:0]  store_mv_x,
  output logic [27:0]  store_mv_y,

  output logic         rec_valid,
  output logic [79:0]  rec_data,
  output logic         rec_last_in_pic,
  input  logic         rec_ready
);

  localparam logic [1:0] MODE_FOUR = 2'd1;
  localparam logic [1:0] MODE_INTRA = 2'd2;

  logic        last_intra;

  // Capture the descriptor
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mb_x <= 6'd0;
      mb_y <= 6'd0;
      rec_last_in_pic <= 1'b0;
    end else if (dec_start) begin
      mb_x <= dec_mb_x;
      mb_y <= dec_mb_y;
      rec_last_in_pic <= dec_last_in_pic;
    end
  end

  // Pick the record vectors of the decided mode
  logic [27:0] final_x;
  logic [27:0] final_y;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      case (decide_mode)
        MODE_INTRA: begin
          final_x[7*k +: 7] = 7'd0;
          final_y[7*k +: 7] = 7'd0;
        end
        MODE_FOUR: begin
          final_x[7*k +: 7] = mv8_x[7*k +: 7];
          final_y[7*k +: 7] = mv8_y[7*k +: 7];
        end
        default: begin
          final_x[7*k +: 7] = mv16_x;
          final_y[7*k +: 7] = mv16_y;
        end
      endcase
    end
  end

  logic record_clk;

  // Clock the record register only when a decision arrives
  clock_gate u_record_gate (
    .clk(clk),
    .enable(decide_valid),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  // Hold the record until the result FIFO takes it
  always_ff @(posedge record_clk) begin
    if (decide_valid) begin
      rec_data[7:0] <= {decide_pred, mb_x};
      rec_data[15:8] <= {decide_mode, mb_y};
      for (int k = 0; k < 4; k++) begin
        rec_data[16*k + 16 +: 8] <= {final_x[7*k + 6], final_x[7*k +: 7]};
        rec_data[16*k + 24 +: 8] <= {final_y[7*k + 6], final_y[7*k +: 7]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      dec_ready <= 1'b1;
      store <= 1'b0;
    end else begin
      store <= decide_valid;
      if (decide_valid) begin
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
      if (dec_start) begin
        dec_ready <= 1'b0;
      end else if (rec_valid && rec_ready) begin
        dec_ready <= 1'b1;
      end
    end
  end

  // Update the left neighbour while the record waits
  always_ff @(posedge clk) begin
    if (store) begin
      last_intra <= store_mode == MODE_INTRA;
      left_mv1_x <= store_mv_x[13:7];
      left_mv1_y <= store_mv_y[13:7];
      left_mv3_x <= store_mv_x[27:21];
      left_mv3_y <= store_mv_y[27:21];
    end
  end

  assign store_mode = rec_data[15:14];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      store_mv_x[7*k +: 7] = rec_data[16*k + 16 +: 7];
      store_mv_y[7*k +: 7] = rec_data[16*k + 24 +: 7];
    end
  end

  assign left_intra = (mb_x != 6'd0) && last_intra;
  assign left_inter = (mb_x != 6'd0) && !last_intra;

endmodule
