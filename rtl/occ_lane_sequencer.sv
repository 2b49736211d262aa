// Read sequencer and pixel control of one lane.
// After a start it reads window rows 0 and 1 word by word, then streams row y+2 during output row y.
// Word 0 of a row is read two cycles before the row's first pixel and word k two cycles before pixel
// 3k-2, so a row costs exactly BLOCK_W cycles. Each read hands the one-hot buffer and slot of its word to
// the fields, which turn them into line register write enables, and the pixel valid goes to the fields one
// cycle early so that their column selects are registered. The valid and first marks follow the datapath
// to the east edge, and the read clock stays requested until the last pixel has left.
module occ_lane_sequencer
  import occ_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             mem_hold,
  input  logic                             start,
  input  logic                             start_half,

  output logic                             read_enable,
  output logic [SRAM_ADDR_BITS-1:0]        read_addr,

  output logic [2:0]                       read_buffer,
  output logic [ROW_WORDS-1:0]             read_slot,
  output logic                             pixel_valid_next,

  output logic                             clock_request,
  output logic                             score_valid,
  output logic                             score_first
);

  localparam int PHASE_BITS = $clog2(BLOCK_W);
  localparam int INDEX_BITS = SRAM_ADDR_BITS - 1;
  localparam logic [INDEX_BITS-1:0] PRIME_LAST = INDEX_BITS'(2 * ROW_WORDS - 1);
  localparam logic [PHASE_BITS-1:0] PHASE_LAST = PHASE_BITS'(BLOCK_W - 1);

  // The last pixel reaches the window two cycles after the last stream cycle and leaves the east
  // register four cycles later, with the clock still running so that err_valid can fall.
  localparam logic [2:0] DRAIN_CYCLES = 3'd6;

  logic start_q;
  logic read_half_q;
  logic prime_q;
  logic stream_q;
  logic [INDEX_BITS-1:0] index_q;
  logic [ROW_WORDS-1:0] slot_q;
  logic [2:0] buffer_q;
  logic [PHASE_BITS-1:0] phase_q;
  logic [3:0] row_q;
  logic [1:0] gap_q;
  logic [2:0] drain_q;

  logic priming;
  logic row_begin;
  logic row_end;
  logic stream_read;
  logic read_now;
  logic prime_last;
  logic stream_last;
  logic slot_last;

  logic stream_delay_q;
  logic pixel_valid_q;
  logic first_q;

  logic window_valid_q;
  logic window_first_q;
  logic difference_valid_q;
  logic difference_first_q;
  logic sum_valid_q;
  logic sum_first_q;
  logic score_valid_q;
  logic score_first_q;

  // Read decisions
  assign priming = start_q | prime_q;
  assign row_begin = phase_q == '0;
  assign row_end = phase_q == PHASE_LAST;
  assign stream_read = stream_q & (row_begin | (!slot_q[0] & (gap_q == 2'd0)));
  assign read_now = priming | stream_read;
  assign prime_last = priming & (index_q == PRIME_LAST);
  assign stream_last = stream_q & row_end & (row_q == 4'd15);
  assign slot_last = slot_q[ROW_WORDS-1];

  assign read_enable = read_now;
  assign read_addr = {read_half_q, index_q};

  // Block start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      read_half_q <= 1'b0;
    end else begin
      start_q <= start & !mem_hold;
      if (start) begin
        read_half_q <= start_half;
      end
    end
  end

  // Read counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prime_q <= 1'b0;
      stream_q <= 1'b0;
      index_q <= '0;
      slot_q <= ROW_WORDS'(1);
      buffer_q <= 3'b001;
      phase_q <= '0;
      row_q <= 4'd0;
      gap_q <= 2'd0;
      drain_q <= 3'd0;
    end else if (mem_hold) begin
      prime_q <= 1'b0;
      stream_q <= 1'b0;
      index_q <= '0;
      slot_q <= ROW_WORDS'(1);
      buffer_q <= 3'b001;
      phase_q <= '0;
      row_q <= 4'd0;
      gap_q <= 2'd0;
      drain_q <= 3'd0;
    end else begin
      prime_q <= priming & !prime_last;
      stream_q <= (stream_q & !stream_last) | prime_last;

      if (stream_last) begin
        index_q <= '0;
      end else if (read_now) begin
        index_q <= index_q + 1'b1;
      end

      if (read_now) begin
        slot_q <= {slot_q[ROW_WORDS-2:0], slot_q[ROW_WORDS-1]};
      end

      if (read_now & slot_last) begin
        buffer_q <= {buffer_q[1:0], buffer_q[2]};
      end

      if (stream_q) begin
        phase_q <= row_end ? '0 : phase_q + 1'b1;
        gap_q <= (row_begin | (gap_q == 2'd2)) ? 2'd0 : gap_q + 2'd1;
      end

      if (stream_q & row_end) begin
        row_q <= row_q + 4'd1;
      end

      if (stream_last) begin
        drain_q <= DRAIN_CYCLES;
      end else if (drain_q != 3'd0) begin
        drain_q <= drain_q - 3'd1;
      end
    end
  end

  assign clock_request = priming | stream_q | (drain_q != 3'd0);

  // Word destination, one-hot, empty when no word is read
  assign read_buffer = buffer_q & {3{read_now & !mem_hold}};
  assign read_slot = slot_q;

  // Pixel valid and first mark
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_delay_q <= 1'b0;
      pixel_valid_q <= 1'b0;
    end else if (mem_hold) begin
      stream_delay_q <= 1'b0;
      pixel_valid_q <= 1'b0;
    end else begin
      stream_delay_q <= stream_q;
      pixel_valid_q <= stream_delay_q;
    end
  end

  assign pixel_valid_next = stream_delay_q & !mem_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b1;
    end else begin
      first_q <= !pixel_valid_q;
    end
  end

  // Valid and first marks along the datapath
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid_q <= 1'b0;
      window_first_q <= 1'b0;
      difference_valid_q <= 1'b0;
      difference_first_q <= 1'b0;
      sum_valid_q <= 1'b0;
      sum_first_q <= 1'b0;
      score_valid_q <= 1'b0;
      score_first_q <= 1'b0;
    end else if (mem_hold) begin
      window_valid_q <= 1'b0;
      window_first_q <= 1'b0;
      difference_valid_q <= 1'b0;
      difference_first_q <= 1'b0;
      sum_valid_q <= 1'b0;
      sum_first_q <= 1'b0;
      score_valid_q <= 1'b0;
      score_first_q <= 1'b0;
    end else begin
      window_valid_q <= pixel_valid_q;
      window_first_q <= pixel_valid_q & first_q;
      difference_valid_q <= window_valid_q;
      difference_first_q <= window_first_q;
      sum_valid_q <= difference_valid_q;
      sum_first_q <= difference_first_q;
      score_valid_q <= sum_valid_q;
      score_first_q <= sum_first_q;
    end
  end

  assign score_valid = score_valid_q;
  assign score_first = score_first_q;

endmodule
