// Lane sequencer as written and as changed, on the same inputs, with a field that marks every line
// register word that the two copies may hold differently.
//
// The copies differ only in read_buffer, which reaches nothing but the fields' line register write
// enables. The lane's other outputs come from the sequencer's other outputs (asserted equal), the
// read clock that they request, and the SRAMs and MBIST, which read_buffer does not reach. The
// errors can therefore differ only through a line register word that one copy wrote and the other
// did not. u_taint is a fifth field, as written, that takes the writes of both copies and is fed
// all ones for a write made by one copy only (extra_q follows the two register stages from
// read_buffer to the write enable) and all zeros for a write made by both. A word of u_taint that
// holds zeros was last written by both copies with the same read word, or not since power-up, so
// it is equal in the two copies. Every field of the lane takes the same selects as u_taint, so a
// window pixel of u_taint that is zero comes from equal words or from the read word and is equal
// in the two copies. These two steps are argued here and not asserted.
//
// We prove that no window marked valid holds a marked pixel, and that err_valid implies the valid
// mark in the error register, both counted on the read clock. The pair units have no control and
// step on the same clock, so an error with err_valid high comes from windows that are equal in the
// two copies, and every lane output that the top reads is equal. The combiner loads a lane's error
// only behind err_valid.
//
// Assumed: the core reset is low in the first cycle, and a start comes only while the sequencer is
// not reading (the specification, "Data flow": a block starts when every lane has issued the last
// read of the previous block). mem_hold, the MBIST clock enable and test_mode are free, and so is
// the core reset after the first cycle. The other assertions are invariants for the induction.
module lane_miter
  import occ_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic mem_hold,
  input  logic start,
  input  logic start_half,
  input  logic bist_clock_enable,
  input  logic test_mode
);

  typedef struct packed {
    logic                      read_enable;
    logic [SRAM_ADDR_BITS-1:0] read_addr;
    logic [ROW_WORDS-1:0]      read_slot;
    logic                      pixel_valid_next;
    logic                      clock_request;
    logic                      score_valid;
    logic                      score_first;
  } ports_t;

  // Sequencers
  ports_t original;
  ports_t changed;
  logic [2:0] original_buffer;
  logic [2:0] changed_buffer;

  occ_lane_sequencer u_original (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .mem_hold(mem_hold),
    .start(start),
    .start_half(start_half),
    .read_enable(original.read_enable),
    .read_addr(original.read_addr),
    .read_buffer(original_buffer),
    .read_slot(original.read_slot),
    .pixel_valid_next(original.pixel_valid_next),
    .clock_request(original.clock_request),
    .score_valid(original.score_valid),
    .score_first(original.score_first)
  );

  occ_lane_sequencer_changed u_changed (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .mem_hold(mem_hold),
    .start(start),
    .start_half(start_half),
    .read_enable(changed.read_enable),
    .read_addr(changed.read_addr),
    .read_buffer(changed_buffer),
    .read_slot(changed.read_slot),
    .pixel_valid_next(changed.pixel_valid_next),
    .clock_request(changed.clock_request),
    .score_valid(changed.score_valid),
    .score_first(changed.score_first)
  );

  // Read clock
  logic read_clk;

  occ_clock_gate u_read_gate (
    .clk(core_clk),
    .enable(original.clock_request | bist_clock_enable),
    .test_enable(test_mode),
    .gated_clk(read_clk)
  );

  // One-copy writes and valid marks, on the read clock
  logic [1:0] extra_q;
  logic [4:0] valid_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      extra_q <= '0;
      valid_q <= '0;
    end else if (read_clk) begin
      extra_q <= {extra_q[0], original_buffer != changed_buffer};
      valid_q <= {valid_q[3:0], original.pixel_valid_next};
    end
  end

  // Marked words
  logic [9*PIXEL_BITS-1:0] taint_window;

  occ_lane_field u_taint (
    .clk(read_clk),
    .rst_n(core_rst_n),
    .read_word({WORD_BITS{extra_q[1]}}),
    .read_buffer(original_buffer | changed_buffer),
    .read_slot(original.read_slot),
    .pixel_valid_next(original.pixel_valid_next),
    .window(taint_window)
  );

  // Power-up reset and start rule
  logic powered_q = 1'b0;

  always_ff @(posedge core_clk) begin
    powered_q <= 1'b1;
  end

  always_comb begin
    assume (powered_q || !core_rst_n);
    if (start) begin
      assume (!(u_original.start_q || u_original.prime_q || u_original.stream_q));
    end
  end

  // Marked words per line register
  logic [2:0][ROW_WORDS-1:0] taint;

  for (genvar b = 0; b < 3; b++) begin : gen_taint_line
    for (genvar s = 0; s < ROW_WORDS; s++) begin : gen_taint_word
      if (3 * s + 2 < WINDOW_W) begin : gen_full
        assign taint[b][s] = |{u_taint.gen_line[b].gen_pixel[3*s].pixel_q,
                               u_taint.gen_line[b].gen_pixel[3*s+1].pixel_q,
                               u_taint.gen_line[b].gen_pixel[3*s+2].pixel_q};
      end else if (3 * s + 1 < WINDOW_W) begin : gen_two
        assign taint[b][s] = |{u_taint.gen_line[b].gen_pixel[3*s].pixel_q,
                               u_taint.gen_line[b].gen_pixel[3*s+1].pixel_q};
      end else begin : gen_one
        assign taint[b][s] = |u_taint.gen_line[b].gen_pixel[3*s].pixel_q;
      end
    end
  end

  // Sequencer position
  logic [7:0] index;
  logic [4:0] phase;
  logic [3:0] row;
  logic [7:0] stream_word;
  logic [7:0] stream_index;
  logic [2:0] stream_buffer;
  logic [1:0] stream_gap;
  logic idle;

  assign index = u_original.index_q;
  assign phase = u_original.phase_q;
  assign row = u_original.row_q;
  assign idle = !(u_original.start_q || u_original.prime_q || u_original.stream_q);
  assign stream_word = phase < 5'd2 ? 8'(phase) : 8'd2 + 8'((phase - 5'd2) / 5'd3);
  assign stream_index = 8'd24 + 8'd12 * 8'(row) + stream_word;
  assign stream_buffer = (8'(row) % 8'd3) == 8'd0 ? 3'b100 : (8'(row) % 8'd3) == 8'd1 ? 3'b001 : 3'b010;
  assign stream_gap = phase == 5'd1 ? 2'd0 : 2'((phase - 5'd1) % 5'd3);

  logic same_state;

  assign same_state = u_original.start_q == u_changed.start_q &&
      u_original.read_half_q == u_changed.read_half_q &&
      u_original.prime_q == u_changed.prime_q &&
      u_original.stream_q == u_changed.stream_q &&
      u_original.index_q == u_changed.index_q &&
      u_original.slot_q == u_changed.slot_q &&
      u_original.buffer_q == u_changed.buffer_q &&
      u_original.phase_q == u_changed.phase_q &&
      u_original.row_q == u_changed.row_q &&
      u_original.gap_q == u_changed.gap_q &&
      u_original.drain_q == u_changed.drain_q &&
      u_original.stream_delay_q == u_changed.stream_delay_q &&
      u_original.pixel_valid_q == u_changed.pixel_valid_q &&
      u_original.first_q == u_changed.first_q &&
      u_original.window_valid_q == u_changed.window_valid_q &&
      u_original.window_first_q == u_changed.window_first_q &&
      u_original.difference_valid_q == u_changed.difference_valid_q &&
      u_original.difference_first_q == u_changed.difference_first_q &&
      u_original.sum_valid_q == u_changed.sum_valid_q &&
      u_original.sum_first_q == u_changed.sum_first_q &&
      u_original.score_valid_q == u_changed.score_valid_q &&
      u_original.score_first_q == u_changed.score_first_q;

  always_comb begin
    // Goals
    assert (original == changed);
    if (valid_q[1]) begin
      assert (taint_window == '0);
    end
    if (original.score_valid) begin
      assert (valid_q[4]);
    end

    if (powered_q) begin
      // Copies in step
      assert (same_state);

      // Sequencer counters
      assert (!(u_original.start_q && u_original.prime_q));
      assert (!(u_original.start_q && u_original.stream_q));
      assert (!(u_original.prime_q && u_original.stream_q));
      assert (u_original.drain_q <= 3'd6);
      if (u_original.drain_q != 3'd0) begin
        assert (!u_original.stream_q);
      end
      if (!u_original.prime_q && !u_original.stream_q) begin
        assert (index == 8'd0 && u_original.slot_q == ROW_WORDS'(1) && u_original.buffer_q == 3'b001);
        assert (phase == 5'd0 && row == 4'd0 && u_original.gap_q <= 2'd1);
      end
      if (u_original.prime_q) begin
        assert (index >= 8'd1 && index <= 8'd23);
        assert (u_original.slot_q == ROW_WORDS'(1) << (index % 8'd12));
        assert (u_original.buffer_q == (index < 8'd12 ? 3'b001 : 3'b010));
        assert (phase == 5'd0 && row == 4'd0 && u_original.gap_q <= 2'd1);
      end
      if (u_original.stream_q) begin
        assert (index == stream_index);
        assert (u_original.slot_q == ROW_WORDS'(1) << stream_word);
        assert (u_original.buffer_q == stream_buffer);
        if (phase == 5'd0) begin
          assert (u_original.gap_q <= 2'd1);
        end else begin
          assert (u_original.gap_q == stream_gap);
        end
      end

      // Field at the start of a block
      if (u_original.prime_q && index >= 8'd3) begin
        assert (u_taint.column_q == (WINDOW_W - 2)'(1));
        assert (!u_taint.valid_q && !u_taint.column_valid_q);
        assert (u_taint.top_q == 3'b001 && u_taint.middle_q == 3'b010);
        assert (valid_q[0] == 1'b0);
      end
      if (u_original.stream_q && row == 4'd0) begin
        assert (u_taint.top_q == 3'b001 && u_taint.middle_q == 3'b010);
        if (phase < 5'd2) begin
          assert (u_taint.column_q == (WINDOW_W - 2)'(1));
          assert (!u_taint.valid_q);
        end else begin
          assert (u_taint.column_q == (WINDOW_W - 2)'(1) << (phase - 5'd2));
          assert (u_taint.valid_q);
        end
      end
      if (u_original.stream_q && row == 4'd1 && phase < 5'd2) begin
        assert (u_taint.top_q == 3'b001 && u_taint.middle_q == 3'b010);
        assert (u_taint.column_q == (WINDOW_W - 2)'(1) << (5'd30 + phase));
        assert (u_taint.valid_q);
      end

      // Where the extra word can still be
      if (!idle) begin
        if (extra_q[0]) begin
          assert (u_original.start_q);
        end
        if (extra_q[1]) begin
          assert (u_original.start_q || (u_original.prime_q && index == 8'd1));
        end
      end
      if (idle && u_original.drain_q == 3'd0) begin
        assert (!valid_q[0]);
      end
      if (u_original.prime_q) begin
        assert (!valid_q[0]);
      end
      for (int b = 0; b < 2; b++) begin
        for (int s = 0; s < ROW_WORDS; s++) begin
          if (u_original.prime_q && 12 * b + s + 3 <= int'(index)) begin
            assert (!taint[b][s]);
          end
          if (u_original.stream_q && (row != 4'd0 || phase >= 5'd2 || 12 * b + s + 3 <= int'(stream_index))) begin
            assert (!taint[b][s]);
          end
        end
      end
      for (int s = 0; s < ROW_WORDS; s++) begin
        if (u_original.stream_q && (row > 4'd1 || (row == 4'd1 && (phase >= 5'd2 || s < 11)) ||
            (row == 4'd0 && int'(phase) >= (s < 2 ? s + 3 : 3 * s + 1)))) begin
          assert (!taint[2][s]);
        end
      end
    end
  end

endmodule
