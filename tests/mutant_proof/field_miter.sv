// Two fields of a lane and their pair unit, as written and as changed, on the same inputs. The valid
// marks follow the lane sequencer's, one register per stage on the field clock.
module field_miter
  import occ_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0][WORD_BITS-1:0] read_word,
  input  logic [2:0]                read_buffer,
  input  logic [ROW_WORDS-1:0]      read_slot,
  input  logic                      pixel_valid_next
);

  logic [1:0][9*PIXEL_BITS-1:0] original_window;
  logic [1:0][9*PIXEL_BITS-1:0] changed_window;
  logic [ERROR_BITS-1:0] original_error;
  logic [ERROR_BITS-1:0] changed_error;

  // As written
  for (genvar f = 0; f < 2; f++) begin : gen_original
    occ_lane_field u_field (
      .clk(clk),
      .rst_n(rst_n),
      .read_word(read_word[f]),
      .read_buffer(read_buffer),
      .read_slot(read_slot),
      .pixel_valid_next(pixel_valid_next),
      .window(original_window[f])
    );
  end

  occ_lane_pair u_original_pair (
    .clk(clk),
    .window_a(original_window[0]),
    .window_b(original_window[1]),
    .error(original_error)
  );

  // Changed
  for (genvar f = 0; f < 2; f++) begin : gen_changed
    occ_lane_field_changed u_field (
      .clk(clk),
      .rst_n(rst_n),
      .read_word(read_word[f]),
      .read_buffer(read_buffer),
      .read_slot(read_slot),
      .pixel_valid_next(pixel_valid_next),
      .window(changed_window[f])
    );
  end

  occ_lane_pair u_changed_pair (
    .clk(clk),
    .window_a(changed_window[0]),
    .window_b(changed_window[1]),
    .error(changed_error)
  );

  // Valid marks: pixel, window, differences, row sums, error
  logic [4:0] valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[3:0], pixel_valid_next};
    end
  end

  always_comb begin
    if (valid_q[1]) begin
      assert (original_window == changed_window);
    end
    if (valid_q[4]) begin
      assert (original_error == changed_error);
    end
  end

endmodule
