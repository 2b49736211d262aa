// Combiner and classifier: the four lanes' pair errors are registered, reduced to the lowest error of each
// pair over the valid candidates (lowest lane on a tie), compared with the thresholds, and turned into the
// label. Thresholds and the candidate entry are taken into a pending set at block start, which becomes the
// working set when the block's first pixel enters the input register.
module occ_combiner
  import occ_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic                             block_start,
  input  logic [PAIRS*ERROR_BITS-1:0]      thresholds,
  input  logic [63:0]                      entry,

  input  logic                             err_valid,
  input  logic                             err_first,
  input  logic [LANES*PAIRS*ERROR_BITS-1:0] err_data,

  output logic                             label_valid,
  output logic [15:0]                      label_data
);

  logic [PAIRS*ERROR_BITS-1:0] pending_thresholds;
  logic [PAIRS*ERROR_BITS-1:0] working_thresholds;
  logic [LANES-1:0]            working_valid;
  logic [13:0]                 working_vector [LANES];

  logic                        input_valid;
  logic [ERROR_BITS-1:0]       input_error [LANES][PAIRS];

  logic                        min_valid;
  logic [ERROR_BITS-1:0]       min_error [PAIRS];
  logic [1:0]                  min_lane [PAIRS];
  logic [PAIRS-1:0]            min_any;

  logic                        class_valid;
  logic [1:0]                  class_code;
  logic [1:0]                  class_lane;

  logic [ERROR_BITS-1:0]       low_error [PAIRS];
  logic [1:0]                  low_lane [PAIRS];
  logic [PAIRS-1:0]            low_any;
  logic [PAIRS-1:0]            good;
  logic [1:0]                  class_next;
  logic [1:0]                  lane_next;

  // Pending and working sets
  always_ff @(posedge clk) begin
    if (block_start) begin
      pending_thresholds <= thresholds;
    end
    if (err_valid && err_first) begin
      working_thresholds <= pending_thresholds;
      for (int l = 0; l < LANES; l++) begin
        working_valid[l] <= entry[16*l+14];
        working_vector[l] <= {entry[16*l+:8], entry[16*l+8+:6]};
      end
    end
  end

  // Input register, one per lane
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < PAIRS; p++) begin
        input_error[l][p] <= err_data[(PAIRS*l+p)*ERROR_BITS+:ERROR_BITS];
      end
    end
  end

  // Lowest error per pair, pairs of lanes first
  always_comb begin
    logic [ERROR_BITS-1:0] error_a;
    logic [ERROR_BITS-1:0] error_b;
    logic [1:0]            lane_a;
    logic [1:0]            lane_b;
    logic                  valid_a;
    logic                  valid_b;
    for (int p = 0; p < PAIRS; p++) begin
      if (working_valid[0] && (!working_valid[1] || input_error[0][p] <= input_error[1][p])) begin
        error_a = input_error[0][p];
        lane_a = 2'd0;
      end else begin
        error_a = input_error[1][p];
        lane_a = 2'd1;
      end
      valid_a = working_valid[0] || working_valid[1];
      if (working_valid[2] && (!working_valid[3] || input_error[2][p] <= input_error[3][p])) begin
        error_b = input_error[2][p];
        lane_b = 2'd2;
      end else begin
        error_b = input_error[3][p];
        lane_b = 2'd3;
      end
      valid_b = working_valid[2] || working_valid[3];
      if (valid_a && (!valid_b || error_a <= error_b)) begin
        low_error[p] = error_a;
        low_lane[p] = lane_a;
      end else begin
        low_error[p] = error_b;
        low_lane[p] = lane_b;
      end
      low_any[p] = valid_a || valid_b;
    end
  end

  // Threshold compare and class
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      good[p] = min_any[p] && min_error[p] <= working_thresholds[p*ERROR_BITS+:ERROR_BITS];
    end
    if (good[0] && good[1]) begin
      class_next = CLASS_VISIBLE;
      lane_next = min_lane[1];
    end else if (good[0]) begin
      class_next = CLASS_COVERED;
      lane_next = min_lane[0];
    end else if (good[1] && good[2]) begin
      class_next = CLASS_UNCOVERED;
      lane_next = min_lane[1];
    end else begin
      class_next = CLASS_UNMATCHED;
      lane_next = min_lane[1];
    end
  end

  // Stage registers, data without reset
  always_ff @(posedge clk) begin
    for (int p = 0; p < PAIRS; p++) begin
      min_error[p] <= low_error[p];
      min_lane[p] <= low_lane[p];
      min_any[p] <= low_any[p];
    end
    class_code <= class_next;
    class_lane <= lane_next;
  end

  // Label register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_data <= '0;
    end else if (class_valid) begin
      label_data <= {class_code, class_code == CLASS_UNMATCHED ? 14'd0 : working_vector[class_lane]};
    end
  end

  // Lanes run in step, so lane 0 marks the valid pixels of all four
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      min_valid <= 1'b0;
      class_valid <= 1'b0;
      label_valid <= 1'b0;
    end else begin
      input_valid <= err_valid;
      min_valid <= input_valid;
      class_valid <= min_valid;
      label_valid <= class_valid;
    end
  end

endmodule
