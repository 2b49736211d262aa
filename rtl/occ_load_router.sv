// Word router and fill tracking for the sixteen window SRAMs (lane l, field role f is channel 4l+f).
// Each cycle the first waiting word of the routed beat for every channel is chosen, unless the channel's
// fill half is full, and counted in that channel's fill tracking. The choice and a copy of the beat are
// registered here beside the input stage, and the staging register beside each lane takes its word from
// them in the next cycle, so the decision logic stays at the south end of the west column. The fill
// half, write index and full flag of each channel and the first-block marker of the block being filled
// are kept here as well. After a reset, a flush or a dropped field, beats are discarded until one with
// field start.
module occ_load_router
  import occ_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [LANES-1:0]                    flush,

  input  logic                                beat_valid,
  input  logic [BEAT_WORDS*32-1:0]            beat_data,
  input  logic [BEAT_WORDS*TAG_BITS-1:0]      beat_tag,
  input  logic [BEAT_WORDS-1:0]               beat_written,
  output logic [BEAT_WORDS-1:0]               word_granted,
  output logic                                beat_done,

  input  logic                                block_start,
  input  logic                                field_drop,
  output logic                                all_full,
  output logic                                fill_half,
  output logic                                block_first,
  output logic [1:0]                          block_field,

  output logic [LANES*FIELDS-1:0]             stage_valid,
  output logic [LANES*FIELDS*SRAM_ADDR_BITS-1:0] stage_addr,
  output logic [LANES*FIELDS*WORD_BITS-1:0]   stage_data
);

  localparam int CHANNELS = LANES * FIELDS;
  localparam int INDEX_BITS = SRAM_ADDR_BITS - 1;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(WINDOW_WORDS - 1);

  logic [BEAT_WORDS-1:0] word_pending;
  logic [BEAT_WORDS-1:0] word_window_start;
  logic [BEAT_WORDS-1:0] word_field_start;
  logic [3:0]            word_channel [BEAT_WORDS];
  logic                  beat_field_start;
  logic [1:0]            beat_field;
  logic                  discard_beat;

  logic [CHANNELS-1:0]   hit [BEAT_WORDS];
  logic [CHANNELS-1:0]   earlier_hit [BEAT_WORDS];
  logic [CHANNELS-1:0]   select [BEAT_WORDS];
  logic [BEAT_WORDS-1:0] word_free;
  logic [CHANNELS-1:0]   channel_hit;
  logic [CHANNELS-1:0]   channel_write;
  logic [CHANNELS-1:0]   channel_window_start;
  logic [2:0]            channel_word [CHANNELS];

  logic                  discard;
  logic [INDEX_BITS-1:0] write_index [CHANNELS];
  logic [CHANNELS-1:0]   full;

  logic [WORD_BITS-1:0]      route_data [BEAT_WORDS];
  logic [2:0]                route_word [CHANNELS];
  logic [SRAM_ADDR_BITS-1:0] route_addr [CHANNELS];
  logic [CHANNELS-1:0]       route_valid;

  // Word decode
  always_comb begin
    beat_field_start = 1'b0;
    beat_field = 2'b00;
    for (int w = 0; w < BEAT_WORDS; w++) begin
      word_pending[w] = beat_valid && beat_tag[TAG_BITS*w+TAG_VALID] && !beat_written[w];
      word_window_start[w] = beat_tag[TAG_BITS*w+TAG_WINDOW_START];
      word_field_start[w] = beat_tag[TAG_BITS*w+TAG_FIELD_START];
      word_channel[w] = beat_tag[TAG_BITS*w+:4];
      if (beat_tag[TAG_BITS*w+TAG_VALID] && word_field_start[w]) begin
        beat_field_start = 1'b1;
        beat_field = beat_field | beat_data[32*w+30+:2];
      end
    end
  end

  assign discard_beat = discard && !beat_field_start;

  // First waiting word per channel
  always_comb begin
    for (int w = 0; w < BEAT_WORDS; w++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        hit[w][c] = word_pending[w] && word_channel[w] == 4'(c);
      end
    end
    earlier_hit[0] = '0;
    for (int w = 1; w < BEAT_WORDS; w++) begin
      earlier_hit[w] = earlier_hit[w-1] | hit[w-1];
    end
    for (int w = 0; w < BEAT_WORDS; w++) begin
      select[w] = hit[w] & ~earlier_hit[w];
      word_free[w] = |(select[w] & ~full);
    end
    channel_hit = earlier_hit[BEAT_WORDS-1] | hit[BEAT_WORDS-1];
  end

  assign channel_write = discard_beat ? '0 : channel_hit & ~full;
  assign word_granted = discard_beat ? '0 : word_free;
  assign beat_done = beat_valid && (discard_beat || (~word_pending | word_free) == '1);

  // Channel word
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_word[c] = '0;
      for (int w = BEAT_WORDS - 1; w >= 0; w--) begin
        if (hit[w][c]) begin
          channel_word[c] = 3'(w);
        end
      end
      channel_window_start[c] = word_window_start[channel_word[c]];
    end
  end

  // Routed words beside the input stage, data without reset
  always_ff @(posedge clk) begin
    for (int w = 0; w < BEAT_WORDS; w++) begin
      route_data[w] <= beat_data[32*w+:WORD_BITS];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      route_word[c] <= channel_word[c];
      route_addr[c] <= {fill_half, channel_window_start[c] ? '0 : write_index[c]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_valid <= '0;
    end else begin
      route_valid <= channel_write;
    end
  end

  // Staging registers beside the lanes, data without reset
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      stage_data[WORD_BITS*c+:WORD_BITS] <= route_data[route_word[c]];
      stage_addr[SRAM_ADDR_BITS*c+:SRAM_ADDR_BITS] <= route_addr[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        stage_valid[c] <= route_valid[c] && !flush[c / FIELDS];
      end
    end
  end

  // Fill tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        write_index[c] <= '0;
      end
      full <= '0;
      fill_half <= 1'b0;
    end else begin
      // Each lane's channels are cleared by that lane's copy of the flush
      for (int c = 0; c < CHANNELS; c++) begin
        if (flush[c / FIELDS] || block_start || field_drop) begin
          write_index[c] <= '0;
          full[c] <= 1'b0;
        end else if (channel_write[c]) begin
          write_index[c] <= channel_window_start[c] ? INDEX_BITS'(1) : write_index[c] + 1'b1;
          full[c] <= !channel_window_start[c] && write_index[c] == LAST_INDEX;
        end
      end

      if (flush[0]) begin
        fill_half <= 1'b0;
      end else if (block_start) begin
        fill_half <= !fill_half;
      end
    end
  end

  assign all_full = &full;

  // Discard and first-block marker
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b1;
      block_first <= 1'b0;
      block_field <= 2'b00;
    end else if (flush[0] || field_drop) begin
      discard <= 1'b1;
      block_first <= 1'b0;
    end else begin
      if (beat_valid && beat_field_start) begin
        discard <= 1'b0;
      end
      if (block_start) begin
        block_first <= 1'b0;
      end else if (beat_field_start && channel_write != '0) begin
        block_first <= 1'b1;
        block_field <= beat_field;
      end
    end
  end

endmodule
