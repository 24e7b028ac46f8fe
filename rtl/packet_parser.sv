// Packet parser

module packet_parser (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ifc_alive,

  // Pixel FIFO, read side
  input  logic        fifo_valid,
  input  logic [15:0] fifo_data,
  output logic        fifo_pop,

  // Built records, sent pictures and slot occupancy
  input  logic        rec_built,
  input  logic        picture_sent,
  input  logic [3:0]  cur_live,
  input  logic [9:0]  win_live,

  // Words to the loaders
  output logic [15:0] load_data,
  output logic [5:0]  load_row,
  output logic [2:0]  load_word,
  output logic        cur_load,
  output logic [1:0]  cur_slot,
  output logic        strip_load,
  output logic [5:0]  strip_number,
  output logic [3:0]  strip_slot,

  // Active configuration
  output logic [5:0]  cfg_width,
  output logic [5:0]  cfg_height,
  output logic        cfg_annex_d,
  output logic        cfg_annex_f,
  output logic        cfg_annex_i,
  output logic [15:0] cfg_zero_bias,
  output logic [15:0] cfg_intra_bias,
  output logic [15:0] cfg_four_bias,

  // Macroblock descriptor
  output logic        mb_loaded,
  output logic [5:0]  mb_x,
  output logic [5:0]  mb_y,
  output logic        mb_last_in_row,
  output logic        mb_last_in_pic,
  output logic [1:0]  mb_slot,
  output logic [3:0]  mb_win_base,

  output logic        irq_level
);

  localparam logic [1:0] HEADER = 2'd0;
  localparam logic [1:0] CONFIG = 2'd1;
  localparam logic [1:0] DATA = 2'd2;
  localparam logic [1:0] DISCARD = 2'd3;

  localparam logic [5:0] RESET_WIDTH = 6'd44;
  localparam logic [5:0] RESET_HEIGHT = 6'd36;

  logic [1:0]  state;

  // Position and sequence
  logic [5:0]  pos_x;
  logic        pos_first;
  logic [5:0]  pos_y;
  logic        picture_start;
  logic [1:0]  next_slot;
  logic [3:0]  ring_slot;
  logic [3:0]  in_flight;

  // Packet being loaded
  logic [5:0]  packet_x;
  logic [5:0]  packet_y;
  logic        packet_last_in_row;
  logic        packet_last_in_pic;
  logic [1:0]  packet_slot;
  logic [3:0]  packet_win_base;
  logic        packet_row_start;
  logic        in_strip;
  logic [5:0]  row;
  logic [2:0]  word;
  logic [1:0]  strips_left;
  logic [5:0]  strip_index;
  logic [10:0] discard_left;

  // Configuration packet in progress
  logic [1:0]  config_index;
  logic [4:0]  config_flags;
  logic [5:0]  config_width;
  logic [5:0]  config_height;
  logic [15:0] config_zero_bias;
  logic [15:0] config_intra_bias;

  // Pending set
  logic        pending_dirty;
  logic [5:0]  pending_width;
  logic [5:0]  pending_height;
  logic        pending_annex_d;
  logic        pending_annex_f;
  logic        pending_annex_i;
  logic        pending_irq_en_picture;
  logic        pending_irq_en_error;
  logic [15:0] pending_zero_bias;
  logic [15:0] pending_intra_bias;
  logic [15:0] pending_four_bias;

  // Active enables and causes
  logic        irq_en_picture;
  logic        irq_en_error;
  logic        cause_picture;
  logic        cause_error;
  logic        picture_sent_seen;

  // Descriptor delay
  logic        done_write;
  logic        done_store;

  logic [3:0]  header_type;
  logic        head_take;
  logic        type_config;
  logic        type_data;
  logic        type_start;
  logic        type_clear;
  logic        position_match;
  logic        apply_config;
  logic        apply_wait;
  logic        at_last_in_row;
  logic        at_last_in_pic;
  logic        accept_data;
  logic        reject_data;
  logic        last_in_row_active;
  logic        last_in_row_pending;
  logic        last_in_pic_active;
  logic        last_in_pic_pending;
  logic [3:0]  slot_before;
  logic        row_end;
  logic        strip_end;
  logic        packet_end;
  logic        blocked;
  logic        at_head;
  logic        head_held;
  logic        slot_busy;
  logic        size_valid;
  logic        config_commit;
  logic        config_reject;
  logic        set_error;
  logic        set_picture;
  logic        clear_picture;
  logic        clear_error;

  // Decode the word at the FIFO head
  assign header_type = fifo_data[15:12];
  assign type_config = header_type == 4'd1;
  assign type_data = header_type == 4'd2;
  assign type_start = header_type == 4'd3;
  assign type_clear = header_type == 4'd4;
  assign position_match = (type_start & pos_first) | (type_data & ~pos_first);

  // Hold a picture's first packet until every earlier record is built
  assign apply_config = picture_start & pending_dirty & type_start & pos_first;
  assign apply_wait = apply_config & (in_flight != 4'd0);
  assign head_take = (state == HEADER) & fifo_valid & ifc_alive & ~apply_wait;
  assign accept_data = head_take & position_match;
  assign reject_data = head_take & (type_data | type_start) & ~position_match;

  // Find the position's place in the picture that it starts or continues
  // Compare against both sets at once so that only the final choice waits for
  // the header decode.
  assign last_in_row_active = pos_x == cfg_width - 6'd1;
  assign last_in_row_pending = pos_x == pending_width - 6'd1;
  assign last_in_pic_active = last_in_row_active & (pos_y == cfg_height - 6'd1);
  assign last_in_pic_pending = last_in_row_pending & (pos_y == pending_height - 6'd1);
  assign at_last_in_row = apply_config ? last_in_row_pending : last_in_row_active;
  assign at_last_in_pic = apply_config ? last_in_pic_pending : last_in_pic_active;

  // Locate the data packet's word
  assign row_end = word == 3'd7;
  assign strip_end = row_end & (row == 6'd47);
  assign packet_end = in_strip & strip_end & (strips_left == 2'd0);
  assign slot_before = (ring_slot == 4'd0) ? 4'd9 : ring_slot - 4'd1;

  // Look up the ownership of the slot or strip at hand
  // The registered lookup keeps the live bits off the pop path, so a head word
  // waits a cycle for its own lookup. A late live bit only delays a release,
  // since no macroblock claims the slot or strip that is loaded next.
  assign at_head = (state == DATA) & (row == 6'd0) & (word == 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_held <= 1'b0;
      slot_busy <= 1'b0;
    end else begin
      head_held <= at_head;
      if (in_strip) begin
        slot_busy <= win_live[ring_slot] | ((strip_index == 6'd1) & win_live[slot_before]);
      end else begin
        slot_busy <= cur_live[packet_slot];
      end
    end
  end

  // Stall a word whose slot is still read or whose packet runs too far ahead
  assign blocked = (at_head & (~head_held | slot_busy)) | (packet_end & (in_flight > 4'd3));

  always_comb begin
    fifo_pop = 1'b0;
    case (state)
      HEADER: fifo_pop = head_take;
      CONFIG: fifo_pop = fifo_valid;
      DATA: fifo_pop = fifo_valid & ~blocked;
      DISCARD: fifo_pop = fifo_valid;
      default: fifo_pop = 1'b0;
    endcase
  end

  // Check the size word of a configuration packet
  assign size_valid = (config_width != 6'd0) & (config_width <= 6'd44) & (config_height != 6'd0) & (config_height <= 6'd36);
  assign config_commit = (state == CONFIG) & fifo_valid & (config_index == 2'd3) & size_valid;
  assign config_reject = (state == CONFIG) & fifo_valid & (config_index == 2'd3) & ~size_valid;

  // Sequence the packets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      config_index <= 2'd0;
      discard_left <= 11'd0;
      in_strip <= 1'b0;
      row <= 6'd0;
      word <= 3'd0;
      strips_left <= 2'd0;
      strip_index <= 6'd0;
    end else begin
      case (state)
        HEADER: begin
          if (head_take) begin
            if (type_config) begin
              state <= CONFIG;
              config_index <= 2'd0;
            end
            if (accept_data) begin
              state <= DATA;
              in_strip <= 1'b0;
              row <= 6'd0;
              word <= 3'd0;
            end
            if (reject_data) begin
              state <= DISCARD;
              discard_left <= type_start ? 11'd1280 : 11'd512;
            end
          end
        end
        CONFIG: begin
          if (fifo_valid) begin
            config_index <= config_index + 2'd1;
            if (config_index == 2'd3) begin
              state <= HEADER;
            end
          end
        end
        DATA: begin
          if (fifo_pop) begin
            word <= word + 3'd1;
            if (!in_strip) begin
              if (row_end) begin
                row <= row + 6'd1;
                if (row == 6'd15) begin
                  in_strip <= 1'b1;
                  row <= 6'd0;
                  strips_left <= packet_row_start ? 2'd2 : 2'd0;
                  strip_index <= packet_row_start ? 6'd1 : packet_x + 6'd3;
                end
              end
            end else if (row_end) begin
              row <= row + 6'd1;
              if (strip_end) begin
                row <= 6'd0;
                strips_left <= strips_left - 2'd1;
                strip_index <= strip_index + 6'd1;
                if (strips_left == 2'd0) begin
                  state <= HEADER;
                  in_strip <= 1'b0;
                end
              end
            end
          end
        end
        DISCARD: begin
          if (fifo_valid) begin
            discard_left <= discard_left - 11'd1;
            if (discard_left == 11'd1) begin
              state <= HEADER;
            end
          end
        end
        default: state <= HEADER;
      endcase
    end
  end

  // Track position, slots and sequence numbers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pos_x <= 6'd0;
      pos_first <= 1'b1;
      pos_y <= 6'd0;
      picture_start <= 1'b1;
      next_slot <= 2'd0;
      ring_slot <= 4'd0;
      packet_x <= 6'd0;
      packet_y <= 6'd0;
      packet_last_in_row <= 1'b0;
      packet_last_in_pic <= 1'b0;
      packet_slot <= 2'd0;
      packet_win_base <= 4'd0;
      packet_row_start <= 1'b0;
    end else begin
      if (accept_data) begin
        packet_x <= pos_x;
        packet_y <= pos_y;
        packet_last_in_row <= at_last_in_row;
        packet_last_in_pic <= at_last_in_pic;
        packet_row_start <= type_start;
        packet_slot <= next_slot;
        next_slot <= next_slot + 2'd1;
        picture_start <= at_last_in_pic;
        pos_x <= at_last_in_row ? 6'd0 : pos_x + 6'd1;
        pos_first <= at_last_in_row;
        if (at_last_in_row) begin
          pos_y <= at_last_in_pic ? 6'd0 : pos_y + 6'd1;
        end

        // Give a row's first packet the generated strip 0 in the next slot
        if (type_start) begin
          packet_win_base <= ring_slot;
          ring_slot <= (ring_slot == 4'd9) ? 4'd0 : ring_slot + 4'd1;
        end else begin
          packet_win_base <= (ring_slot >= 4'd3) ? ring_slot - 4'd3 : ring_slot + 4'd7;
        end
      end
      if ((state == DATA) && fifo_pop && in_strip && strip_end) begin
        ring_slot <= (ring_slot == 4'd9) ? 4'd0 : ring_slot + 4'd1;
      end
    end
  end

  // Count accepted packets whose record is not yet built
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight + {3'd0, accept_data} - {3'd0, rec_built};
    end
  end

  // Route data words to the loaders
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_load <= 1'b0;
      strip_load <= 1'b0;
    end else begin
      cur_load <= (state == DATA) & fifo_pop & ~in_strip;
      strip_load <= (state == DATA) & fifo_pop & in_strip;
    end
  end

  assign cur_slot = packet_slot;

  always_ff @(posedge clk) begin
    if ((state == DATA) && fifo_pop) begin
      load_data <= fifo_data;
      load_row <= row;
      load_word <= word;
      strip_number <= strip_index;
      strip_slot <= ring_slot;
    end
  end

  // Collect a configuration packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_flags <= 5'd0;
      config_width <= 6'd0;
      config_height <= 6'd0;
      config_zero_bias <= 16'd0;
      config_intra_bias <= 16'd0;
    end else begin
      if (head_take && type_config) begin
        config_flags <= fifo_data[4:0];
      end
      if ((state == CONFIG) && fifo_valid) begin
        case (config_index)
          2'd0: begin
            config_width <= fifo_data[5:0];
            config_height <= fifo_data[13:8];
          end
          2'd1: config_zero_bias <= fifo_data;
          2'd2: config_intra_bias <= fifo_data;
          default: ;
        endcase
      end
    end
  end

  // Write the pending set as soon as the packet is complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_dirty <= 1'b0;
      pending_width <= RESET_WIDTH;
      pending_height <= RESET_HEIGHT;
      pending_annex_d <= 1'b0;
      pending_annex_f <= 1'b0;
      pending_annex_i <= 1'b0;
      pending_irq_en_picture <= 1'b0;
      pending_irq_en_error <= 1'b0;
      pending_zero_bias <= 16'd0;
      pending_intra_bias <= 16'd0;
      pending_four_bias <= 16'd0;
    end else begin
      if (config_commit) begin
        pending_dirty <= 1'b1;
        pending_width <= config_width;
        pending_height <= config_height;
        pending_annex_d <= config_flags[0];
        pending_annex_f <= config_flags[1];
        pending_annex_i <= config_flags[2];
        pending_irq_en_picture <= config_flags[3];
        pending_irq_en_error <= config_flags[4];
        pending_zero_bias <= config_zero_bias;
        pending_intra_bias <= config_intra_bias;
        pending_four_bias <= fifo_data;
      end else if (accept_data && apply_config) begin
        pending_dirty <= 1'b0;
      end
    end
  end

  // Apply the pending set at a picture start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_width <= RESET_WIDTH;
      cfg_height <= RESET_HEIGHT;
      cfg_annex_d <= 1'b0;
      cfg_annex_f <= 1'b0;
      cfg_annex_i <= 1'b0;
      irq_en_picture <= 1'b0;
      irq_en_error <= 1'b0;
      cfg_zero_bias <= 16'd0;
      cfg_intra_bias <= 16'd0;
      cfg_four_bias <= 16'd0;
    end else if (accept_data && apply_config) begin
      cfg_width <= pending_width;
      cfg_height <= pending_height;
      cfg_annex_d <= pending_annex_d;
      cfg_annex_f <= pending_annex_f;
      cfg_annex_i <= pending_annex_i;
      irq_en_picture <= pending_irq_en_picture;
      irq_en_error <= pending_irq_en_error;
      cfg_zero_bias <= pending_zero_bias;
      cfg_intra_bias <= pending_intra_bias;
      cfg_four_bias <= pending_four_bias;
    end
  end

  // Set and clear the interrupt causes, a set wins over a clear
  assign set_error = (head_take & ~type_config & ~type_data & ~type_start & ~type_clear) | reject_data | config_reject;
  assign set_picture = picture_sent ^ picture_sent_seen;
  assign clear_picture = head_take & type_clear & fifo_data[0];
  assign clear_error = head_take & type_clear & fifo_data[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cause_picture <= 1'b0;
      cause_error <= 1'b0;
      irq_level <= 1'b0;
      picture_sent_seen <= 1'b0;
    end else begin
      picture_sent_seen <= picture_sent;
      cause_picture <= set_picture | (cause_picture & ~clear_picture);
      cause_error <= set_error | (cause_error & ~clear_error);
      irq_level <= (cause_picture & irq_en_picture) | (cause_error & irq_en_error);
    end
  end

  // Issue the descriptor once the loaders have made the packet's last write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_write <= 1'b0;
      done_store <= 1'b0;
      mb_loaded <= 1'b0;
      mb_x <= 6'd0;
      mb_y <= 6'd0;
      mb_last_in_row <= 1'b0;
      mb_last_in_pic <= 1'b0;
      mb_slot <= 2'd0;
      mb_win_base <= 4'd0;
    end else begin
      done_write <= (state == DATA) & fifo_pop & packet_end;
      done_store <= done_write;
      mb_loaded <= done_store;
      if (done_write) begin
        mb_x <= packet_x;
        mb_y <= packet_y;
        mb_last_in_row <= packet_last_in_row;
        mb_last_in_pic <= packet_last_in_pic;
        mb_slot <= packet_slot;
        mb_win_base <= packet_win_base;
      end
    end
  end

endmodule
