// Line registers and 3x3 window of one field.
// Three rotating line registers of WINDOW_W pixels take whole words from the read register, and the
// window shifts left by one column a pixel. The top and middle rows come from the line registers by
// pixel position and the bottom row straight from the read register. At a row start the first two
// columns are loaded at once and the third comes through the column select, so a row costs no extra
// cycles. All selects are registered one-hot so that each read mux is a plain AND-OR.
module occ_lane_field
  import occ_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic [WORD_BITS-1:0]             read_word,

  input  logic [2:0]                       read_buffer,
  input  logic [ROW_WORDS-1:0]             read_slot,
  input  logic                             pixel_valid_next,

  output logic [9*PIXEL_BITS-1:0]          window
);

  localparam int COLUMN_FIRST = 2;
  localparam int COLUMN_LAST = WINDOW_W - 1;

  typedef logic [2:0][PIXEL_BITS-1:0] pixel_triple_t;

  logic [2:0] tag_buffer_q;
  logic [ROW_WORDS-1:0] tag_slot_q;
  logic [2:0][ROW_WORDS-1:0] write_enable_q;

  logic column_valid_q;
  logic valid_q;
  logic row_start_top_q;
  logic row_start_middle_q;
  logic row_start_bottom_q;
  logic [COLUMN_LAST:COLUMN_FIRST] column_q;
  logic column_last;
  logic [2:0] position_q;
  logic [2:0] top_q;
  logic [2:0] middle_q;

  logic [2:0][2:0][PIXEL_BITS-1:0] window_q;

  pixel_triple_t word_pixels;
  pixel_triple_t column_pixels;
  pixel_triple_t [1:0] start_pixels;
  logic [1:0][PIXEL_BITS-1:0] start_top;
  logic [1:0][PIXEL_BITS-1:0] start_middle;
  logic [PIXEL_BITS-1:0] next_top;
  logic [PIXEL_BITS-1:0] next_middle;
  logic [PIXEL_BITS-1:0] next_bottom;

  function automatic logic [PIXEL_BITS-1:0] pick(pixel_triple_t pixels, logic [2:0] select);
    logic [PIXEL_BITS-1:0] result;
    result = '0;
    for (int i = 0; i < 3; i++) begin
      result = result | (pixels[i] & {PIXEL_BITS{select[i]}});
    end
    return result;
  endfunction

  assign word_pixels = read_word;

  // Control copies. Every field registers its own tags, pixel valid and row start, and the row start
  // once more per window row. The copies are identical, so they carry keep (and are separate variables)
  // to stop synthesis from merging them back into one high-fanout net.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_buffer_q <= '0;
    end else begin
      tag_buffer_q <= read_buffer;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_slot_q <= '0;
    end else begin
      tag_slot_q <= read_slot;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid_q <= 1'b0;
    end else begin
      column_valid_q <= pixel_valid_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= pixel_valid_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start_top_q <= 1'b1;
    end else begin
      row_start_top_q <= !valid_q | column_last;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start_middle_q <= 1'b1;
    end else begin
      row_start_middle_q <= !valid_q | column_last;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start_bottom_q <= 1'b1;
    end else begin
      row_start_bottom_q <= !valid_q | column_last;
    end
  end

  // Line register write enables, one flop per word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= '0;
    end else begin
      for (int b = 0; b < 3; b++) begin
        write_enable_q[b] <= tag_slot_q & {ROW_WORDS{tag_buffer_q[b]}};
      end
    end
  end

  // Pixel position, held at the first pixel between blocks
  assign column_last = column_q[COLUMN_LAST];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q <= (WINDOW_W - COLUMN_FIRST)'(1);
    end else begin
      column_q[COLUMN_FIRST] <= !column_valid_q | column_last;
      for (int c = COLUMN_FIRST + 1; c <= COLUMN_LAST; c++) begin
        column_q[c] <= column_valid_q & column_q[c - 1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= 3'b100;
    end else begin
      position_q[0] <= valid_q & !column_last & position_q[2];
      position_q[1] <= valid_q & !column_last & position_q[0];
      position_q[2] <= !valid_q | column_last | position_q[1];
    end
  end

  // Line buffers of the top and middle rows. Each top bit always equals a middle bit, and synthesis
  // would merge the pairs and double their load, so both registers carry keep.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      top_q <= 3'b001;
    end else if (!valid_q) begin
      top_q <= 3'b001;
    end else if (column_last) begin
      top_q <= middle_q;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_q <= 3'b010;
    end else if (!valid_q) begin
      middle_q <= 3'b010;
    end else if (column_last) begin
      middle_q <= {middle_q[1:0], middle_q[2]};
    end
  end

  // Line registers, written by word and read by pixel position
  for (genvar b = 0; b < 3; b++) begin : gen_line
    logic [WINDOW_W-1:0][PIXEL_BITS-1:0] line;
    logic [PIXEL_BITS-1:0] column_pixel;

    for (genvar c = 0; c < WINDOW_W; c++) begin : gen_pixel
      logic [PIXEL_BITS-1:0] pixel_q;

      always_ff @(posedge clk) begin
        if (write_enable_q[b][c / 3]) begin
          pixel_q <= word_pixels[c % 3];
        end
      end

      assign line[c] = pixel_q;
    end

    always_comb begin
      column_pixel = '0;
      for (int c = COLUMN_FIRST; c <= COLUMN_LAST; c++) begin
        column_pixel = column_pixel | (line[c] & {PIXEL_BITS{column_q[c]}});
      end
    end

    assign column_pixels[b] = column_pixel;

    for (genvar c = 0; c < 2; c++) begin : gen_start
      assign start_pixels[c][b] = line[c];
    end
  end

  // First two columns of a row
  for (genvar c = 0; c < 2; c++) begin : gen_start
    assign start_top[c] = pick(start_pixels[c], top_q);
    assign start_middle[c] = pick(start_pixels[c], middle_q);
  end

  assign next_top = pick(column_pixels, top_q);
  assign next_middle = pick(column_pixels, middle_q);
  assign next_bottom = pick(word_pixels, position_q);

  // Window, rows top to bottom and columns left to right. At a row start the column and position
  // selects already point at column 2, so the newest column loads the same way in every cycle.
  always_ff @(posedge clk) begin
    window_q[0][2] <= next_top;
    window_q[1][2] <= next_middle;
    window_q[2][2] <= next_bottom;
  end

  always_ff @(posedge clk) begin
    if (row_start_top_q) begin
      window_q[0][1:0] <= start_top;
    end else begin
      window_q[0][1:0] <= window_q[0][2:1];
    end
  end

  always_ff @(posedge clk) begin
    if (row_start_middle_q) begin
      window_q[1][1:0] <= start_middle;
    end else begin
      window_q[1][1:0] <= window_q[1][2:1];
    end
  end

  always_ff @(posedge clk) begin
    if (row_start_bottom_q) begin
      window_q[2][1:0] <= word_pixels[1:0];
    end else begin
      window_q[2][1:0] <= window_q[2][2:1];
    end
  end

  assign window = window_q;

endmodule
