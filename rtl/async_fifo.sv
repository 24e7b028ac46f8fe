// Gray-pointer FIFO

module async_fifo #(
  parameter int WIDTH = 16,
  parameter int ADDR_WIDTH = 4,
  parameter bit READ_REGISTER = 1'b0,
  parameter bit GATE_STORAGE = 1'b0
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  scan_en,
  input  logic                  wr_valid,
  input  logic [WIDTH-1:0]      wr_data,
  output logic                  wr_full,
  output logic [ADDR_WIDTH:0]   wr_level,
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  input  logic                  rd_pop,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [WIDTH-1:0] storage [DEPTH];

  logic [ADDR_WIDTH:0] wr_bin;
  logic [ADDR_WIDTH:0] wr_bin_next;
  logic [ADDR_WIDTH:0] wr_gray;
  logic [ADDR_WIDTH:0] wr_gray_sync;
  logic [ADDR_WIDTH:0] rd_bin;
  logic [ADDR_WIDTH:0] rd_bin_next;
  logic [ADDR_WIDTH:0] rd_gray;
  logic [ADDR_WIDTH:0] rd_gray_sync;
  logic [ADDR_WIDTH:0] rd_bin_sync;
  logic                wr_take;
  logic                rd_take;
  logic                stored;

  // Cross each pointer bit through its own synchronizer
  for (genvar i = 0; i <= ADDR_WIDTH; i++) begin : g_sync
    sync_cell u_rd_gray_sync (
      .clk(wr_clk),
      .rst_n(wr_rst_n),
      .d(rd_gray[i]),
      .q(rd_gray_sync[i])
    );

    sync_cell u_wr_gray_sync (
      .clk(rd_clk),
      .rst_n(rd_rst_n),
      .d(wr_gray[i]),
      .q(wr_gray_sync[i])
    );
  end

  // Write side
  assign wr_full = wr_gray == {~rd_gray_sync[ADDR_WIDTH:ADDR_WIDTH-1], rd_gray_sync[ADDR_WIDTH-2:0]};
  assign wr_take = wr_valid & ~wr_full;
  assign wr_bin_next = wr_bin + {{ADDR_WIDTH{1'b0}}, wr_take};

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  logic storage_clk;

  // Clock the storage only on writes, where the parameter asks for it
  if (GATE_STORAGE) begin : g_storage_gate
    clock_gate u_storage_gate (
      .clk(wr_clk),
      .enable(wr_take),
      .test_enable(scan_en),
      .gated_clk(storage_clk)
    );
  end else begin : g_storage_clock
    assign storage_clk = wr_clk;
  end

  always_ff @(posedge storage_clk) begin
    if (wr_take) begin
      storage[wr_bin[ADDR_WIDTH-1:0]] <= wr_data;
    end
  end

  // Convert the synchronized read pointer for the fill level
  always_comb begin
    rd_bin_sync[ADDR_WIDTH] = rd_gray_sync[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--) begin
      rd_bin_sync[i] = rd_bin_sync[i+1] ^ rd_gray_sync[i];
    end
  end

  assign wr_level = wr_bin - rd_bin_sync;

  // Read side, data taken under the synchronized write pointer
  assign stored = rd_gray != wr_gray_sync;
  assign rd_bin_next = rd_bin + {{ADDR_WIDTH{1'b0}}, rd_take};

  // A read register ends the crossing at a flop behind the storage
  // multiplexer, so that no reader logic lies on the max-delay path.
  if (READ_REGISTER) begin : g_read_register
    logic             head_valid;
    logic [WIDTH-1:0] head_data;

    assign rd_take = stored & (~head_valid | rd_pop);

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
      if (!rd_rst_n) begin
        head_valid <= 1'b0;
      end else if (rd_take) begin
        head_valid <= 1'b1;
      end else if (rd_pop) begin
        head_valid <= 1'b0;
      end
    end

    always_ff @(posedge rd_clk) begin
      if (rd_take) begin
        head_data <= storage[rd_bin[ADDR_WIDTH-1:0]];
      end
    end

    assign rd_valid = head_valid;
    assign rd_data = head_data;
  end else begin : g_read_direct
    assign rd_take = rd_pop & stored;
    assign rd_valid = stored;
    assign rd_data = storage[rd_bin[ADDR_WIDTH-1:0]];
  end

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

endmodule
