// Sum of absolute differences over the 3x3 windows of two fields
module occ_lane_pair
  import occ_pkg::*;
(
  input  logic                         clk,
  input  logic [9*PIXEL_BITS-1:0]      window_a,
  input  logic [9*PIXEL_BITS-1:0]      window_b,
  output logic [ERROR_BITS-1:0]        error
);

  localparam int ROW_SUM_BITS = PIXEL_BITS + 2;

  logic [8:0][PIXEL_BITS-1:0] pixels_a;
  logic [8:0][PIXEL_BITS-1:0] pixels_b;
  logic [8:0][PIXEL_BITS-1:0] difference;
  logic [8:0][PIXEL_BITS-1:0] difference_q;
  logic [2:0][ROW_SUM_BITS-1:0] row_sum_q;

  assign pixels_a = window_a;
  assign pixels_b = window_b;

  // Absolute differences
  for (genvar i = 0; i < 9; i++) begin : gen_difference
    assign difference[i] = (pixels_a[i] >= pixels_b[i]) ? pixels_a[i] - pixels_b[i] : pixels_b[i] - pixels_a[i];
  end

  always_ff @(posedge clk) begin
    difference_q <= difference;
  end

  // Row sums
  always_ff @(posedge clk) begin
    row_sum_q[0] <= ROW_SUM_BITS'(difference_q[0]) + ROW_SUM_BITS'(difference_q[1]) + ROW_SUM_BITS'(difference_q[2]);
    row_sum_q[1] <= ROW_SUM_BITS'(difference_q[3]) + ROW_SUM_BITS'(difference_q[4]) + ROW_SUM_BITS'(difference_q[5]);
    row_sum_q[2] <= ROW_SUM_BITS'(difference_q[6]) + ROW_SUM_BITS'(difference_q[7]) + ROW_SUM_BITS'(difference_q[8]);
  end

  // Window sum, the east-edge register
  always_ff @(posedge clk) begin
    error <= ERROR_BITS'(row_sum_q[0]) + ERROR_BITS'(row_sum_q[1]) + ERROR_BITS'(row_sum_q[2]);
  end

endmodule
