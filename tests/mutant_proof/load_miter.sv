// Load input stage and word router, as written and as changed, on the same inputs
module load_miter
  import occ_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              input_flush,
  input  logic [LANES-1:0]                  lane_flush,
  input  logic                              load_valid,
  input  logic [BEAT_WORDS*32-1:0]          load_data,
  input  logic [BEAT_WORDS*TAG_BITS-1:0]    load_tag,
  input  logic                              block_start,
  input  logic                              field_drop
);

  localparam int CHANNELS = LANES * FIELDS;

  typedef struct packed {
    logic                                   load_ready;
    logic                                   all_full;
    logic                                   fill_half;
    logic                                   block_first;
    logic [1:0]                             block_field;
    logic [CHANNELS-1:0]                    stage_valid;
    logic [CHANNELS*SRAM_ADDR_BITS-1:0]     stage_addr;
    logic [CHANNELS*WORD_BITS-1:0]          stage_data;
  } ports_t;

  ports_t original;
  ports_t changed;

  // As written
  logic                        original_beat_valid;
  logic [BEAT_WORDS*32-1:0]    original_beat_data;
  logic [BEAT_WORDS*TAG_BITS-1:0] original_beat_tag;
  logic [BEAT_WORDS-1:0]       original_beat_written;
  logic [BEAT_WORDS-1:0]       original_word_granted;
  logic                        original_beat_done;

  occ_load_input u_original_input (
    .clk(clk),
    .rst_n(rst_n),
    .flush(input_flush),
    .load_valid(load_valid),
    .load_ready(original.load_ready),
    .load_data(load_data),
    .load_tag(load_tag),
    .beat_valid(original_beat_valid),
    .beat_data(original_beat_data),
    .beat_tag(original_beat_tag),
    .beat_written(original_beat_written),
    .word_granted(original_word_granted),
    .beat_done(original_beat_done)
  );

  occ_load_router u_original_router (
    .clk(clk),
    .rst_n(rst_n),
    .flush(lane_flush),
    .beat_valid(original_beat_valid),
    .beat_data(original_beat_data),
    .beat_tag(original_beat_tag),
    .beat_written(original_beat_written),
    .word_granted(original_word_granted),
    .beat_done(original_beat_done),
    .block_start(block_start),
    .field_drop(field_drop),
    .all_full(original.all_full),
    .fill_half(original.fill_half),
    .block_first(original.block_first),
    .block_field(original.block_field),
    .stage_valid(original.stage_valid),
    .stage_addr(original.stage_addr),
    .stage_data(original.stage_data)
  );

  // Changed
  logic                        changed_beat_valid;
  logic [BEAT_WORDS*32-1:0]    changed_beat_data;
  logic [BEAT_WORDS*TAG_BITS-1:0] changed_beat_tag;
  logic [BEAT_WORDS-1:0]       changed_beat_written;
  logic [BEAT_WORDS-1:0]       changed_word_granted;
  logic                        changed_beat_done;

  occ_load_input_changed u_changed_input (
    .clk(clk),
    .rst_n(rst_n),
    .flush(input_flush),
    .load_valid(load_valid),
    .load_ready(changed.load_ready),
    .load_data(load_data),
    .load_tag(load_tag),
    .beat_valid(changed_beat_valid),
    .beat_data(changed_beat_data),
    .beat_tag(changed_beat_tag),
    .beat_written(changed_beat_written),
    .word_granted(changed_word_granted),
    .beat_done(changed_beat_done)
  );

  occ_load_router u_changed_router (
    .clk(clk),
    .rst_n(rst_n),
    .flush(lane_flush),
    .beat_valid(changed_beat_valid),
    .beat_data(changed_beat_data),
    .beat_tag(changed_beat_tag),
    .beat_written(changed_beat_written),
    .word_granted(changed_word_granted),
    .beat_done(changed_beat_done),
    .block_start(block_start),
    .field_drop(field_drop),
    .all_full(changed.all_full),
    .fill_half(changed.fill_half),
    .block_first(changed.block_first),
    .block_field(changed.block_field),
    .stage_valid(changed.stage_valid),
    .stage_addr(changed.stage_addr),
    .stage_data(changed.stage_data)
  );

  // Every output in every cycle
  always_comb begin
    assert (original == changed);
  end

endmodule
