// Block sequencer: starts a block in all four lanes once every fill half is full, the block period has
// passed and, for a field's first block, the candidate list of that field is full. A list or field with
// another field number is dropped by the modulo-4 distance of the two numbers. It also keeps the block
// position in the field and reads the block's tile from the list in use in the cycle after the start.
module occ_block_sequencer
  import occ_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,

  input  logic       all_full,
  input  logic       fill_half,
  input  logic       block_first,
  input  logic [1:0] block_field,

  input  logic       list_full,
  input  logic [1:0] list_field,

  output logic       block_start,
  output logic       list_swap,
  output logic       list_drop,
  output logic       field_drop,

  output logic       wr_start,
  output logic       wr_read_half,

  output logic       tile_read,
  output logic [8:0] tile,

  output logic       field_dropped,
  output logic [7:0] fields_started,
  output logic [15:0] blocks_started
);

  localparam int PERIOD_BITS = $clog2(BLOCK_PERIOD);
  localparam int COLUMN_BITS = $clog2(FIELD_WIDTH);
  localparam int ROW_BITS = $clog2(BLOCK_ROWS);
  localparam int LAST_COLUMN = (BLOCKS_PER_ROW - 1) * BLOCK_W;

  logic [PERIOD_BITS-1:0] period_count;
  logic                   period_done;
  logic                   block_ready;
  logic [1:0]             field_distance;

  logic [COLUMN_BITS-1:0] column;
  logic [ROW_BITS-1:0]    row;
  logic [8:0]             row_tile;
  logic [COLUMN_BITS-1:0] column_next;
  logic [ROW_BITS-1:0]    row_next;
  logic [8:0]             row_tile_next;

  // Start rule
  assign period_done = period_count == '0;
  assign block_ready = all_full && period_done && !flush;
  assign field_distance = list_field - block_field;

  assign block_start = block_ready && (!block_first || (list_full && field_distance == 2'd0));
  assign list_swap = block_ready && block_first && list_full && field_distance == 2'd0;
  assign field_drop = block_ready && block_first && list_full && (field_distance == 2'd1 || field_distance == 2'd2);
  assign list_drop = block_ready && block_first && list_full && field_distance == 2'd3;

  // Start pulse and period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
      wr_start <= 1'b0;
      wr_read_half <= 1'b0;
      tile_read <= 1'b0;
    end else if (flush) begin
      period_count <= '0;
      wr_start <= 1'b0;
      tile_read <= 1'b0;
    end else begin
      wr_start <= block_start;
      tile_read <= block_start;
      if (block_start) begin
        period_count <= PERIOD_BITS'(BLOCK_PERIOD - 1);
        wr_read_half <= fill_half;
      end else if (!period_done) begin
        period_count <= period_count - 1'b1;
      end
    end
  end

  // Raster position of the next block
  always_comb begin
    column_next = column + COLUMN_BITS'(BLOCK_W);
    row_next = row;
    row_tile_next = row_tile;
    if (column == COLUMN_BITS'(LAST_COLUMN)) begin
      column_next = '0;
      if (row == ROW_BITS'(BLOCK_ROWS - 1)) begin
        row_next = '0;
        row_tile_next = '0;
      end else begin
        row_next = row + 1'b1;
        if (row[0]) begin
          row_tile_next = row_tile + 9'(TILES_PER_ROW);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= '0;
      row <= '0;
      row_tile <= '0;
    end else if (block_start) begin
      if (block_first) begin
        column <= '0;
        row <= '0;
        row_tile <= '0;
      end else begin
        column <= column_next;
        row <= row_next;
        row_tile <= row_tile_next;
      end
    end
  end

  assign tile = row_tile + 9'(column / TILE_W);

  // Status counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_dropped <= 1'b0;
      fields_started <= '0;
      blocks_started <= '0;
    end else begin
      if (field_drop) begin
        field_dropped <= 1'b1;
      end
      if (block_start) begin
        blocks_started <= blocks_started + 1'b1;
      end
      if (list_swap) begin
        fields_started <= fields_started + 1'b1;
      end
    end
  end

endmodule
