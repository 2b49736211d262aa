// One candidate lane: four window buffers, their line registers and the three pair errors.
// Words from the distributor are registered at the west edge and written through port A of the buffer
// of their field role. A block start runs the read sequencer, which streams all four windows in step
// through port B into the line registers and windows, and the pair units score one pixel per cycle
// into the east-edge register. The read and scoring clock runs only while a block is in flight.
module occ_lane
  import occ_pkg::*;
(
  input  logic                              core_clk,
  input  logic                              core_rst_n,

  input  logic [FIELDS-1:0]                 wr_valid,
  input  logic [FIELDS*SRAM_ADDR_BITS-1:0]  wr_addr,
  input  logic [FIELDS*WORD_BITS-1:0]       wr_data,
  input  logic                              wr_start,
  input  logic                              wr_read_half,

  output logic                              err_valid,
  output logic                              err_first,
  output logic [PAIRS*ERROR_BITS-1:0]       err_data,

  input  logic                              bist_en,
  input  logic                              bist_start,
  output logic                              bist_done,
  output logic                              bist_fail,
  output logic [1:0]                        bist_fail_mem,
  output logic [8:0]                        bist_fail_addr,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                        scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]                        scan_out,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                              scan_en,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                              test_mode
);

  localparam int SRAM_BITS = 32;

  logic [FIELDS-1:0] write_valid_q;
  logic [FIELDS-1:0][SRAM_ADDR_BITS-1:0] write_addr_q;
  logic [FIELDS-1:0][WORD_BITS-1:0] write_data_q;
  logic [FIELDS-1:0] write_enable;
  logic [FIELDS-1:0] write_clock_enable;
  logic [FIELDS-1:0] write_clk;

  logic read_enable;
  logic sequencer_read;
  logic [SRAM_ADDR_BITS-1:0] read_addr;
  logic clock_request;
  logic read_clock_enable;
  logic read_clk;
  logic [FIELDS-1:0][SRAM_BITS-1:0] sram_read_data;
  logic [FIELDS-1:0][SRAM_BITS-1:0] read_word_q;

  logic [2:0] read_buffer;
  logic [ROW_WORDS-1:0] read_slot;
  logic pixel_valid_next;
  logic [FIELDS-1:0][9*PIXEL_BITS-1:0] window;

  logic mem_hold;
  logic sram_bist_en;
  logic bist_clock_enable;
  logic bist_write;
  logic bist_read;
  logic [SRAM_ADDR_BITS-1:0] bist_addr;
  logic [SRAM_BITS-1:0] bist_data;

  // West-edge write registers
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_valid_q <= '0;
    end else begin
      write_valid_q <= wr_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    write_addr_q <= wr_addr;
    write_data_q <= wr_data;
  end

  assign write_enable = write_valid_q & {FIELDS{!mem_hold}};
  assign write_clock_enable = write_enable | {FIELDS{bist_clock_enable}};

  // Write clock gates
  occ_clock_gate u_write_gate0 (
    .clk(core_clk),
    .enable(write_clock_enable[0]),
    .test_enable(test_mode),
    .gated_clk(write_clk[0])
  );

  occ_clock_gate u_write_gate1 (
    .clk(core_clk),
    .enable(write_clock_enable[1]),
    .test_enable(test_mode),
    .gated_clk(write_clk[1])
  );

  occ_clock_gate u_write_gate2 (
    .clk(core_clk),
    .enable(write_clock_enable[2]),
    .test_enable(test_mode),
    .gated_clk(write_clk[2])
  );

  occ_clock_gate u_write_gate3 (
    .clk(core_clk),
    .enable(write_clock_enable[3]),
    .test_enable(test_mode),
    .gated_clk(write_clk[3])
  );

  // Read sequencer
  occ_lane_sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .mem_hold(mem_hold),
    .start(wr_start),
    .start_half(wr_read_half),
    .read_enable(sequencer_read),
    .read_addr(read_addr),
    .read_buffer(read_buffer),
    .read_slot(read_slot),
    .pixel_valid_next(pixel_valid_next),
    .clock_request(clock_request),
    .score_valid(err_valid),
    .score_first(err_first)
  );

  assign read_enable = sequencer_read & !mem_hold;

  // Read and scoring clock gate. The request comes from registers that mem_hold clears, so it
  // falls in the same cycle as err_valid.
  assign read_clock_enable = clock_request | bist_clock_enable;

  occ_clock_gate u_read_gate (
    .clk(core_clk),
    .enable(read_clock_enable),
    .test_enable(test_mode),
    .gated_clk(read_clk)
  );

  always @(posedge core_clk) begin
    assert (!err_valid || read_clock_enable);
  end

  // Window buffers, one per field role
  occ_sram_window u_buffer0 (
    .write_clk(write_clk[0]),
    .write_enable(write_enable[0]),
    .write_addr(write_addr_q[0]),
    .write_data({2'b00, write_data_q[0]}),
    .read_clk(read_clk),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(sram_read_data[0]),
    .bist_en(sram_bist_en),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
  );

  occ_sram_window u_buffer1 (
    .write_clk(write_clk[1]),
    .write_enable(write_enable[1]),
    .write_addr(write_addr_q[1]),
    .write_data({2'b00, write_data_q[1]}),
    .read_clk(read_clk),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(sram_read_data[1]),
    .bist_en(sram_bist_en),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
  );

  occ_sram_window u_buffer2 (
    .write_clk(write_clk[2]),
    .write_enable(write_enable[2]),
    .write_addr(write_addr_q[2]),
    .write_data({2'b00, write_data_q[2]}),
    .read_clk(read_clk),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(sram_read_data[2]),
    .bist_en(sram_bist_en),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
  );

  occ_sram_window u_buffer3 (
    .write_clk(write_clk[3]),
    .write_enable(write_enable[3]),
    .write_addr(write_addr_q[3]),
    .write_data({2'b00, write_data_q[3]}),
    .read_clk(read_clk),
    .read_enable(read_enable),
    .read_addr(read_addr),
    .read_data(sram_read_data[3]),
    .bist_en(sram_bist_en),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
  );

  // Read registers at the SRAM pins, also read by MBIST
  always_ff @(posedge read_clk) begin
    read_word_q <= sram_read_data;
  end

  // Line registers and windows, each field with its own registered selects
  for (genvar f = 0; f < FIELDS; f++) begin : gen_field
    occ_lane_field u_field (
      .clk(read_clk),
      .rst_n(core_rst_n),
      .read_word(read_word_q[f][WORD_BITS-1:0]),
      .read_buffer(read_buffer),
      .read_slot(read_slot),
      .pixel_valid_next(pixel_valid_next),
      .window(window[f])
    );
  end

  // Pair errors
  for (genvar p = 0; p < PAIRS; p++) begin : gen_pair
    occ_lane_pair u_pair (
      .clk(read_clk),
      .window_a(window[p]),
      .window_b(window[p + 1]),
      .error(err_data[p * ERROR_BITS +: ERROR_BITS])
    );
  end

  // Memory BIST
  occ_mbist #(
    .MEMS(FIELDS),
    .WIDTH(SRAM_BITS)
  ) u_mbist (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .bist_enable(bist_en),
    .bist_start(bist_start),
    .mem_hold(mem_hold),
    .sram_bist_en(sram_bist_en),
    .clock_enable(bist_clock_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .read_data(read_word_q),
    .done(bist_done),
    .fail(bist_fail),
    .fail_mem(bist_fail_mem),
    .fail_addr(bist_fail_addr)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
