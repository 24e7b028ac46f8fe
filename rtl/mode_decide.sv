// Mode decision

module mode_decide (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_annex_f,
  input  logic         cfg_annex_i,
  input  logic [15:0]  cfg_intra_bias,
  input  logic [15:0]  cfg_four_bias,

  input  logic         dec_start,
  input  logic [15:0]  dec_sad16,

  input  logic         err_valid,
  input  logic [15:0]  err_one,
  input  logic [15:0]  err_four,

  input  logic         intra_valid,
  input  logic [16:0]  activity,
  input  logic [17:0]  cost_dc,
  input  logic [17:0]  cost_vert,
  input  logic [17:0]  cost_horz,

  output logic         decide_valid,
  output logic [1:0]   decide_mode,
  output logic [1:0]   decide_pred
);

  localparam logic [1:0] MODE_ONE = 2'd0;
  localparam logic [1:0] MODE_FOUR = 2'd1;
  localparam logic [1:0] MODE_INTRA = 2'd2;
  localparam logic [1:0] PRED_NONE = 2'd3;

  logic [15:0] sad16;
  logic        err_seen;
  logic        intra_seen;
  logic [2:0]  step;

  always_ff @(posedge clk) begin
    if (dec_start) begin
      sad16 <= dec_sad16;
    end
  end

  // Wait for both the inter error and the intra costs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_seen <= 1'b0;
      intra_seen <= 1'b0;
      step <= 3'b000;
    end else begin
      if (dec_start || step[0]) begin
        err_seen <= 1'b0;
        intra_seen <= 1'b0;
      end else begin
        err_seen <= err_seen | err_valid;
        intra_seen <= intra_seen | intra_valid;
      end
      step <= {step[1:0], err_seen && intra_seen && !step[0]};
    end
  end

  logic        four;
  logic [1:0]  best_pred;
  logic [15:0] inter_error;
  logic        intra;

  // Choose one or four vectors, and the cheapest prediction
  always_ff @(posedge clk) begin
    if (step[0]) begin
      four <= cfg_annex_f && (({1'b0, err_four} + {1'b0, cfg_four_bias}) < {1'b0, err_one});
      if (cost_dc <= cost_vert && cost_dc <= cost_horz) begin
        best_pred <= 2'd0;
      end else if (cost_vert <= cost_horz) begin
        best_pred <= 2'd1;
      end else begin
        best_pred <= 2'd2;
      end
    end
    if (step[1]) begin
      inter_error <= !cfg_annex_f ? sad16 : (four ? err_four : err_one);
    end
    if (step[2]) begin
      decide_mode <= intra ? MODE_INTRA : (four ? MODE_FOUR : MODE_ONE);
      decide_pred <= (intra && cfg_annex_i) ? best_pred : PRED_NONE;
    end
  end

  assign intra = ({1'b0, activity} + {2'b00, cfg_intra_bias}) < {2'b00, inter_error};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= step[2];
    end
  end

endmodule
