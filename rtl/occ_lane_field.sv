// Line registers and 3x3 window of one field.
// Three rotating line registers of WINDOW_W pixels take whole words from the read register, and the
// window shifts left by one column a pixel. The top and middle rows come from the line registers by
// pixel position and the bottom row straight from the read register. At a row start all three columns
// are loaded at once, so a row costs no extra cycles.
module occ_lane_field
  import occ_pkg::*;
(
  input  logic                             clk,
  input  logic [WORD_BITS-1:0]             read_word,

  input  logic                             line_write,
  input  logic [1:0]                       line_buffer,
  input  logic [$clog2(ROW_WORDS)-1:0]     line_slot,

  input  logic                             row_start,
  input  logic [$clog2(WINDOW_W)-1:0]      column,
  input  logic [1:0]                       position,
  input  logic [1:0]                       top_buffer,
  input  logic [1:0]                       middle_buffer,

  output logic [9*PIXEL_BITS-1:0]          window
);

  localparam int SLOT_BITS = $clog2(ROW_WORDS);

  typedef logic [2:0][PIXEL_BITS-1:0] pixel_triple_t;

  logic [2:0][2:0][PIXEL_BITS-1:0] window_q;

  pixel_triple_t word_pixels;
  pixel_triple_t column_pixels;
  pixel_triple_t [2:0] start_pixels;
  pixel_triple_t start_top;
  pixel_triple_t start_middle;
  logic [PIXEL_BITS-1:0] next_top;
  logic [PIXEL_BITS-1:0] next_middle;
  logic [PIXEL_BITS-1:0] next_bottom;

  function automatic logic [PIXEL_BITS-1:0] pick(pixel_triple_t pixels, logic [1:0] select);
    if (select == 2'd2) begin
      return pixels[2];
    end else if (select == 2'd1) begin
      return pixels[1];
    end
    return pixels[0];
  endfunction

  assign word_pixels = read_word;

  // Line registers, written by word and read by pixel position
  for (genvar b = 0; b < 3; b++) begin : gen_line
    logic [WINDOW_W-1:0][PIXEL_BITS-1:0] line;

    for (genvar c = 0; c < WINDOW_W; c++) begin : gen_pixel
      logic [PIXEL_BITS-1:0] pixel_q;

      always_ff @(posedge clk) begin
        if (line_write && (line_buffer == 2'(b)) && (line_slot == SLOT_BITS'(c / 3))) begin
          pixel_q <= word_pixels[c % 3];
        end
      end

      assign line[c] = pixel_q;
    end

    assign column_pixels[b] = line[column];

    for (genvar c = 0; c < 3; c++) begin : gen_start
      assign start_pixels[c][b] = line[c];
    end
  end

  // First three columns of a row
  for (genvar c = 0; c < 3; c++) begin : gen_start
    assign start_top[c] = pick(start_pixels[c], top_buffer);
    assign start_middle[c] = pick(start_pixels[c], middle_buffer);
  end

  assign next_top = pick(column_pixels, top_buffer);
  assign next_middle = pick(column_pixels, middle_buffer);
  assign next_bottom = pick(word_pixels, position);

  // Window, rows top to bottom and columns left to right
  always_ff @(posedge clk) begin
    if (row_start) begin
      window_q[0] <= start_top;
      window_q[1] <= start_middle;
      window_q[2] <= word_pixels;
    end else begin
      window_q[0] <= {next_top, window_q[0][2:1]};
      window_q[1] <= {next_middle, window_q[1][2:1]};
      window_q[2] <= {next_bottom, window_q[2][2:1]};
    end
  end

  assign window = window_q;

endmodule
