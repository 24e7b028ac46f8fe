// Window loader

module window_loader (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  cfg_width,

  // Strip words from the parser
  input  logic        strip_load,
  input  logic [5:0]  strip_number,
  input  logic [3:0]  strip_slot,
  input  logic [5:0]  load_row,
  input  logic [2:0]  load_word,
  input  logic [15:0] load_data,

  // Window ownership
  input  logic        mb_loaded,
  input  logic [3:0]  mb_win_base,
  input  logic        rec_built,
  output logic [9:0]  win_live,

  // Window SRAM writes
  output logic        win_wr_valid,
  output logic [1:0]  win_wr_sram,
  output logic [7:0]  win_wr_addr,
  output logic [63:0] win_wr_data
);

  logic [47:0]  word_hold;
  logic [7:0]   left_pixel;
  logic [7:0]   edge_pixel;
  logic [383:0] edge_column;
  logic [7:0]   edge_oldest;
  logic [5:0]   edge_number;
  logic [3:0]   slot_before;
  logic         first_strip;
  logic         edge_strip;
  logic         beyond_strip;
  logic         write;
  logic [3:0]   write_slot;
  logic         write_column;
  logic [63:0]  write_data;
  logic [2:0]   slot_pair;
  logic [3:0]   owner [10];
  logic [3:0]   issued;
  logic [3:0]   built;
  logic [9:0]   claim;
  logic [3:0]   claim_offset [10];
  logic [2:0]   written_pair;

  // Classify the strip against the picture's left and right edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_number <= 6'd0;
    end else begin
      edge_number <= cfg_width + 6'd1;
    end
  end

  // Register the classes, because they enable the 384 edge flops. The one-cycle
  // lag is safe since strip_number changes only at a strip's first word and the
  // classes are first used at its fourth.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_strip <= 1'b0;
      edge_strip <= 1'b0;
      beyond_strip <= 1'b0;
    end else begin
      first_strip <= strip_number == 6'd1;
      edge_strip <= strip_number == edge_number;
      beyond_strip <= strip_number > edge_number;
    end
  end

  assign slot_before = (strip_slot == 4'd0) ? 4'd9 : strip_slot - 4'd1;
  assign edge_oldest = edge_column[383:376];

  // Keep the first three words of each word column
  always_ff @(posedge clk) begin
    if (strip_load) begin
      case (load_word[1:0])
        2'd0: word_hold[15:0] <= load_data;
        2'd1: word_hold[31:16] <= load_data;
        2'd2: word_hold[47:32] <= load_data;
        default: ;
      endcase
    end
    if (strip_load && first_strip && load_word == 3'd4) begin
      left_pixel <= load_data[7:0];
    end
    if (strip_load && edge_strip && load_word == 3'd3) begin
      edge_pixel <= load_data[15:8];
    end
  end

  logic edge_clk;

  // Clock the edge column only on words of the edge strip and beyond
  clock_gate u_edge_gate (
    .clk(clk),
    .enable(strip_load & (edge_strip | beyond_strip)),
    .test_enable(scan_en),
    .gated_clk(edge_clk)
  );

  // Keep column W-1 of every row until the strip beyond the edge has used it
  always_ff @(posedge edge_clk) begin
    if (strip_load && edge_strip && load_word == 3'd3) begin
      edge_column <= {edge_column[375:0], load_data[15:8]};
    end
    if (strip_load && beyond_strip && load_word == 3'd7) begin
      edge_column <= {edge_column[375:0], edge_oldest};
    end
  end

  // Choose the write of this word. Strip 1 also fills the generated strip 0,
  // so its row takes four writes at words 4 to 7, each with column 0 of the row.
  always_comb begin
    write = 1'b0;
    write_slot = strip_slot;
    write_column = load_word[2];
    write_data = {load_data, word_hold};
    if (first_strip) begin
      write = load_word[2];
      case (load_word[1:0])
        2'd0: begin
          write_column = 1'b0;
          write_data = {8{load_data[7:0]}};
        end
        2'd1: begin
          write_slot = slot_before;
          write_column = 1'b0;
          write_data = {8{left_pixel}};
        end
        2'd2: begin
          write_slot = slot_before;
          write_column = 1'b1;
          write_data = {8{left_pixel}};
        end
        default: ;
      endcase
    end else begin
      write = load_word[1:0] == 2'd3;
      if (edge_strip && load_word[2]) begin
        write_data = {8{edge_pixel}};
      end
      if (beyond_strip) begin
        write_data = {8{edge_oldest}};
      end
    end
  end

  // Map ring word column 2s+c to SRAM {s[0], c} at 48 (s div 2) + row
  assign slot_pair = write_slot[3:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_wr_valid <= 1'b0;
      win_wr_sram <= 2'd0;
      win_wr_addr <= 8'd0;
    end else begin
      win_wr_valid <= strip_load & write;
      win_wr_sram <= {write_slot[0], write_column};
      win_wr_addr <= {slot_pair, 5'd0} + {1'b0, slot_pair, 4'd0} + {2'd0, load_row};
    end
  end

  logic word_clk;

  // Clock the write word only on strip words
  clock_gate u_word_gate (
    .clk(clk),
    .enable(strip_load),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    win_wr_data <= write_data;
  end

  // Mark the four slots of each loaded window as live until its record is built
  always_comb begin
    for (int s = 0; s < 10; s++) begin
      claim_offset[s] = (4'(s) >= mb_win_base) ? 4'(s) - mb_win_base : 4'(s) + 4'd10 - mb_win_base;
      claim[s] = mb_loaded & (claim_offset[s] < 4'd4);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= 4'd0;
      built <= 4'd0;
      win_live <= 10'd0;
      for (int s = 0; s < 10; s++) begin
        owner[s] <= 4'd0;
      end
    end else begin
      issued <= issued + {3'd0, mb_loaded};
      built <= built + {3'd0, rec_built};
      for (int s = 0; s < 10; s++) begin
        if (claim[s]) begin
          win_live[s] <= 1'b1;
          owner[s] <= issued;
        end else if (rec_built && owner[s] == built) begin
          win_live[s] <= 1'b0;
        end
      end
    end
  end

  // A write must never land in a strip that a macroblock in flight still reads
  assign written_pair = 3'(win_wr_addr / 8'd48);

  assert property (@(posedge clk) disable iff (!rst_n) !(win_wr_valid && win_live[{written_pair, win_wr_sram[1]}]));

endmodule
