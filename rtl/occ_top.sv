// Malad-OCC top: load distributor, block sequencer, candidate store, combiner, register file, MBIST and
// TAP around the four lanes.
module occ_top
  import occ_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         load_valid,
  output logic         load_ready,
  input  logic [255:0] load_data,
  input  logic [55:0]  load_tag,

  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [63:0]  cand_data,
  input  logic         cand_first,

  input  logic         host_clk,
  input  logic         host_rst_n,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         label_valid,
  output logic [15:0]  label_data,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,

  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  logic core_rst_sync_n;
  logic host_rst_sync_n;

  logic tap_enable;
  logic tap_start;
  logic bist_enable;
  logic bist_start;

  logic mem_hold;
  logic datapath_flush;
  logic sram_bist_en;
  logic clock_enable;
  logic bist_write;
  logic bist_read;
  logic [8:0] bist_addr;
  logic [63:0] bist_data;
  logic [127:0] list_read_data;
  logic mbist_done;
  logic mbist_fail;
  logic [1:0] mbist_fail_mem;
  logic [8:0] mbist_fail_addr;

  logic beat_valid;
  logic [255:0] beat_data;
  logic [55:0] beat_tag;
  logic [7:0] beat_written;
  logic [7:0] word_granted;
  logic beat_done;

  logic all_full;
  logic fill_half;
  logic block_first;
  logic [1:0] block_field;
  logic [15:0] stage_valid;
  logic [143:0] stage_addr;
  logic [479:0] stage_data;

  logic block_ready;
  logic block_start;
  logic field_drop;
  logic wr_start;
  logic wr_read_half;
  logic tile_read;
  logic [8:0] tile;
  logic next_full;
  logic [1:0] next_field;
  logic drop_full;
  logic [1:0] drop_field;
  logic [63:0] entry;

  logic field_dropped;
  logic list_long;
  logic list_short;
  logic [7:0] fields_started;
  logic [15:0] blocks_started;

  logic commit_request;
  logic commit_ack;
  logic resend_request;
  logic [41:0] held_thresholds;
  logic [41:0] thresholds;
  logic status_request;
  logic status_ack;
  logic [27:0] status_snapshot;

  logic [LANES-1:0] err_valid;
  logic [LANES-1:0] err_first;
  logic [LANES*PAIRS*ERROR_BITS-1:0] err_data;
  logic [LANES-1:0] lane_done;
  logic [LANES-1:0] lane_fail;
  logic [LANES*2-1:0] lane_fail_mem;
  logic [LANES*9-1:0] lane_fail_addr;

  // Resets
  occ_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_sync_n)
  );

  occ_reset_sync u_host_reset (
    .clk(host_clk),
    .rst_in_n(host_rst_n),
    .test_mode(test_mode),
    .rst_out_n(host_rst_sync_n)
  );

  // MBIST flush
  // The datapath stays clear until the MBIST exit steps have released mem_hold, not only while
  // bist_enable is high. Otherwise the first list entries and load words after MBIST would be counted
  // while the held SRAM ports drop their writes.
  // Every region that the flush clears has its own registered copy, placed beside that region,
  // since one net from the south band to the fill tracking beside every lane missed the clock.
  assign datapath_flush = bist_enable || mem_hold;

  (* keep *) logic flush_input_q;
  (* keep *) logic flush_lane0_q;
  (* keep *) logic flush_lane1_q;
  (* keep *) logic flush_lane2_q;
  (* keep *) logic flush_lane3_q;
  (* keep *) logic flush_sequencer_q;
  (* keep *) logic flush_store_q;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      flush_input_q <= 1'b0;
    end else begin
      flush_input_q <= datapath_flush;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      flush_lane0_q <= 1'b0;
    end else begin
      flush_lane0_q <= datapath_flush;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      flush_lane1_q <= 1'b0;
    end else begin
      flush_lane1_q <= datapath_flush;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      flush_lane2_q <= 1'b0;
    end else begin
      flush_lane2_q <= datapath_flush;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      flush_lane3_q <= 1'b0;
    end else begin
      flush_lane3_q <= datapath_flush;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      flush_sequencer_q <= 1'b0;
    end else begin
      flush_sequencer_q <= datapath_flush;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      flush_store_q <= 1'b0;
    end else begin
      flush_store_q <= datapath_flush;
    end
  end

  // Load distributor
  occ_load_input u_load_input (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .flush(flush_input_q),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_data(load_data),
    .load_tag(load_tag),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_tag(beat_tag),
    .beat_written(beat_written),
    .word_granted(word_granted),
    .beat_done(beat_done)
  );

  occ_load_router u_load_router (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .flush({flush_lane3_q, flush_lane2_q, flush_lane1_q, flush_lane0_q}),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_tag(beat_tag),
    .beat_written(beat_written),
    .word_granted(word_granted),
    .beat_done(beat_done),
    .block_start(block_start),
    .field_drop(field_drop),
    .all_full(all_full),
    .fill_half(fill_half),
    .block_first(block_first),
    .block_field(block_field),
    .stage_valid(stage_valid),
    .stage_addr(stage_addr),
    .stage_data(stage_data)
  );

  // Block sequencer
  occ_block_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .flush(flush_sequencer_q),
    .all_full(all_full),
    .fill_half(fill_half),
    .block_first(block_first),
    .block_field(block_field),
    .next_full(next_full),
    .next_field(next_field),
    .drop_full(drop_full),
    .drop_field(drop_field),
    .block_ready(block_ready),
    .block_start(block_start),
    .field_drop(field_drop),
    .wr_start(wr_start),
    .wr_read_half(wr_read_half),
    .tile_read(tile_read),
    .tile(tile),
    .field_dropped(field_dropped),
    .fields_started(fields_started),
    .blocks_started(blocks_started)
  );

  // Candidate store
  occ_cand_store u_cand_store (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .flush(flush_store_q),
    .test_mode(test_mode),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .cand_first(cand_first),
    .block_ready(block_ready),
    .block_first(block_first),
    .block_field(block_field),
    .next_full(next_full),
    .next_field(next_field),
    .drop_full(drop_full),
    .drop_field(drop_field),
    .tile_read(tile_read),
    .tile(tile),
    .entry(entry),
    .list_long(list_long),
    .list_short(list_short),
    .mem_hold(mem_hold),
    .sram_bist_en(sram_bist_en),
    .clock_enable(clock_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .read_data(list_read_data)
  );

  // Lanes
  occ_lane u_lane0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .wr_valid(stage_valid[3:0]),
    .wr_addr(stage_addr[35:0]),
    .wr_data(stage_data[119:0]),
    .wr_start(wr_start),
    .wr_read_half(wr_read_half),
    .err_valid(err_valid[0]),
    .err_first(err_first[0]),
    .err_data(err_data[41:0]),
    .bist_en(bist_enable),
    .bist_start(bist_start),
    .bist_done(lane_done[0]),
    .bist_fail(lane_fail[0]),
    .bist_fail_mem(lane_fail_mem[1:0]),
    .bist_fail_addr(lane_fail_addr[8:0]),
    .scan_in(8'd0),
    .scan_out(),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  occ_lane u_lane1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .wr_valid(stage_valid[7:4]),
    .wr_addr(stage_addr[71:36]),
    .wr_data(stage_data[239:120]),
    .wr_start(wr_start),
    .wr_read_half(wr_read_half),
    .err_valid(err_valid[1]),
    .err_first(err_first[1]),
    .err_data(err_data[83:42]),
    .bist_en(bist_enable),
    .bist_start(bist_start),
    .bist_done(lane_done[1]),
    .bist_fail(lane_fail[1]),
    .bist_fail_mem(lane_fail_mem[3:2]),
    .bist_fail_addr(lane_fail_addr[17:9]),
    .scan_in(8'd0),
    .scan_out(),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  occ_lane u_lane2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .wr_valid(stage_valid[11:8]),
    .wr_addr(stage_addr[107:72]),
    .wr_data(stage_data[359:240]),
    .wr_start(wr_start),
    .wr_read_half(wr_read_half),
    .err_valid(err_valid[2]),
    .err_first(err_first[2]),
    .err_data(err_data[125:84]),
    .bist_en(bist_enable),
    .bist_start(bist_start),
    .bist_done(lane_done[2]),
    .bist_fail(lane_fail[2]),
    .bist_fail_mem(lane_fail_mem[5:4]),
    .bist_fail_addr(lane_fail_addr[26:18]),
    .scan_in(8'd0),
    .scan_out(),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  occ_lane u_lane3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .wr_valid(stage_valid[15:12]),
    .wr_addr(stage_addr[143:108]),
    .wr_data(stage_data[479:360]),
    .wr_start(wr_start),
    .wr_read_half(wr_read_half),
    .err_valid(err_valid[3]),
    .err_first(err_first[3]),
    .err_data(err_data[167:126]),
    .bist_en(bist_enable),
    .bist_start(bist_start),
    .bist_done(lane_done[3]),
    .bist_fail(lane_fail[3]),
    .bist_fail_mem(lane_fail_mem[7:6]),
    .bist_fail_addr(lane_fail_addr[35:27]),
    .scan_in(8'd0),
    .scan_out(),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Combiner and classifier
  occ_combiner u_combiner (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .block_start(wr_start),
    .thresholds(thresholds),
    .entry(entry),
    .err_valid(err_valid[0]),
    .err_first(err_first[0]),
    .err_data(err_data),
    .label_valid(label_valid),
    .label_data(label_data)
  );

  // Registers
  occ_reg_file u_reg_file (
    .clk(host_clk),
    .rst_n(host_rst_sync_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata[ERROR_BITS-1:0]),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .commit_request(commit_request),
    .held_thresholds(held_thresholds),
    .commit_ack(commit_ack),
    .resend_request(resend_request),
    .status_request(status_request),
    .status_ack(status_ack),
    .status_snapshot(status_snapshot)
  );

  occ_reg_core u_reg_core (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .commit_request(commit_request),
    .held_thresholds(held_thresholds),
    .commit_ack(commit_ack),
    .resend_request(resend_request),
    .thresholds(thresholds),
    .status_request(status_request),
    .status_ack(status_ack),
    .status_live({blocks_started, fields_started, bist_enable, field_dropped, list_short, list_long}),
    .status_snapshot(status_snapshot)
  );

  // MBIST and TAP
  occ_mbist_link u_mbist_link (
    .core_clk(core_clk),
    .core_rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .tap_enable(tap_enable),
    .tap_start(tap_start),
    .bist_enable(bist_enable),
    .bist_start(bist_start)
  );

  occ_mbist #(
    .MEMS(2),
    .WIDTH(64)
  ) u_mbist (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .bist_enable(bist_enable),
    .bist_start(bist_start),
    .mem_hold(mem_hold),
    .sram_bist_en(sram_bist_en),
    .clock_enable(clock_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .read_data(list_read_data),
    .done(mbist_done),
    .fail(mbist_fail),
    .fail_mem(mbist_fail_mem),
    .fail_addr(mbist_fail_addr)
  );

  occ_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .core_rst_n(core_rst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .mbist_enable(tap_enable),
    .mbist_start(tap_start),
    .status_done({mbist_done, lane_done}),
    .status_fail({mbist_fail, lane_fail}),
    .status_fail_mem({mbist_fail_mem, lane_fail_mem}),
    .status_fail_addr({mbist_fail_addr, lane_fail_addr})
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
