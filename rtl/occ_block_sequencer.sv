// Block sequencer: starts a block in all four lanes once every fill half is full, the block period has
// passed and, for a field's first block, the candidate list of that field is full. A list or field with
// another field number is dropped by the modulo-4 distance of the two numbers. The start rule sits beside
// the fill flags and reads a registered copy of the full lists, while the candidate store applies the
// same rule to its own lists. The block position, the tile read and the status counts follow the
// registered start pulse.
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

  input  logic       next_full,
  input  logic [1:0] next_field,
  input  logic       drop_full,
  input  logic [1:0] drop_field,

  output logic       block_ready,
  output logic       block_start,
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
  logic [1:0]             field_distance;
  logic                   list_full;
  logic [1:0]             list_field;
  logic                   kept_full;
  logic [1:0]             kept_field;
  logic                   rest_full;
  logic [1:0]             rest_field;
  logic                   list_drop;
  logic                   list_dropped;
  logic                   start_first;
  logic                   field_drop_q;

  logic [COLUMN_BITS-1:0] column;
  logic [ROW_BITS-1:0]    row;
  logic [8:0]             row_tile;
  logic [COLUMN_BITS-1:0] column_next;
  logic [ROW_BITS-1:0]    row_next;
  logic [8:0]             row_tile_next;

  // Copy of the full lists
  // The candidate store sends the lists as they will be in the next cycle, with and without a drop of
  // its check list, so the start rule here reads only registers beside the fill flags. The store takes
  // the drop from its own copy of the rule, and list_dropped selects the matching copy here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_full <= 1'b0;
      kept_field <= 2'b00;
      rest_full <= 1'b0;
      rest_field <= 2'b00;
      list_dropped <= 1'b0;
    end else if (flush) begin
      kept_full <= 1'b0;
      rest_full <= 1'b0;
      list_dropped <= 1'b0;
    end else begin
      kept_full <= next_full;
      kept_field <= next_field;
      rest_full <= drop_full;
      rest_field <= drop_field;
      list_dropped <= list_drop;
    end
  end

  assign list_full = list_dropped ? rest_full : kept_full;
  assign list_field = list_dropped ? rest_field : kept_field;

  // Start rule
  assign block_ready = all_full && period_done && !flush;
  assign field_distance = list_field - block_field;

  assign block_start = block_ready && (!block_first || (list_full && field_distance == 2'd0));
  assign field_drop = block_ready && block_first && list_full && (field_distance == 2'd1 || field_distance == 2'd2);
  assign list_drop = block_ready && block_first && list_full && field_distance == 2'd3;

  // Start pulse and period
  // period_done is a register of its own, so that block_ready, which the candidate store also takes,
  // is only a few gates from registers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
      period_done <= 1'b1;
      wr_start <= 1'b0;
      wr_read_half <= 1'b0;
      start_first <= 1'b0;
      tile_read <= 1'b0;
    end else if (flush) begin
      period_count <= '0;
      period_done <= 1'b1;
      wr_start <= 1'b0;
      tile_read <= 1'b0;
    end else begin
      wr_start <= block_start;
      tile_read <= wr_start;
      if (block_start) begin
        period_count <= PERIOD_BITS'(BLOCK_PERIOD - 1);
        period_done <= 1'b0;
        wr_read_half <= fill_half;
        start_first <= block_first;
      end else if (!period_done) begin
        period_count <= period_count - 1'b1;
        period_done <= period_count == PERIOD_BITS'(1);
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
    end else if (wr_start) begin
      if (start_first) begin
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

  // Status counts, a cycle after the start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_drop_q <= 1'b0;
      field_dropped <= 1'b0;
      fields_started <= '0;
      blocks_started <= '0;
    end else begin
      field_drop_q <= field_drop;
      if (field_drop_q) begin
        field_dropped <= 1'b1;
      end
      if (wr_start) begin
        blocks_started <= blocks_started + 1'b1;
      end
      if (wr_start && start_first) begin
        fields_started <= fields_started + 1'b1;
      end
    end
  end

endmodule
