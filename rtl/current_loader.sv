// Current macroblock loader

module current_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Current macroblock words from the parser
  input  logic        cur_load,
  input  logic [1:0]  cur_slot,
  input  logic [3:0]  load_row,
  input  logic [2:0]  load_word,
  input  logic [15:0] load_data,

  // Slot ownership
  input  logic        mb_loaded,
  input  logic [1:0]  mb_slot,
  input  logic        rec_built,
  output logic [3:0]  cur_live,

  // Current SRAM writes
  output logic        cur_wr_valid,
  output logic        cur_wr_sram,
  output logic [5:0]  cur_wr_addr,
  output logic [63:0] cur_wr_data
);

  logic [47:0] word_hold;
  logic [1:0]  built_slot;

  // Keep the first three words of each half row
  always_ff @(posedge clk) begin
    if (cur_load) begin
      case (load_word[1:0])
        2'd0: word_hold[15:0] <= load_data;
        2'd1: word_hold[31:16] <= load_data;
        2'd2: word_hold[47:32] <= load_data;
        default: ;
      endcase
    end
  end

  // Write a half row when its fourth word arrives
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_wr_valid <= 1'b0;
      cur_wr_sram <= 1'b0;
      cur_wr_addr <= 6'd0;
    end else begin
      cur_wr_valid <= cur_load & (load_word[1:0] == 2'd3);
      cur_wr_sram <= load_word[2];
      cur_wr_addr <= {cur_slot, load_row};
    end
  end

  logic word_clk;

  // Clock the write word only on current words
  clock_gate u_word_gate (
    .clk(clk),
    .enable(cur_load),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    cur_wr_data <= {load_data, word_hold};
  end

  // Hold each slot live from its descriptor until its record is built
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_live <= 4'd0;
      built_slot <= 2'd0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (mb_loaded && mb_slot == 2'(t)) begin
          cur_live[t] <= 1'b1;
        end else if (rec_built && built_slot == 2'(t)) begin
          cur_live[t] <= 1'b0;
        end
      end
      built_slot <= built_slot + {1'b0, rec_built};
    end
  end

  // A slot must never be rewritten before its macroblock has a record
  assert property (@(posedge clk) disable iff (!rst_n) !(cur_wr_valid && cur_live[cur_wr_addr[5:4]]));

endmodule
