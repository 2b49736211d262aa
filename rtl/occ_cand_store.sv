// Candidate store: two 512x64 list SRAMs, each EMPTY, FILLING, FULL or IN_USE.
// An entry with cand_first starts a list in the filling SRAM (the earlier list was short) or else in an
// empty one; other entries go to the filling list or are discarded. A first entry that finds no SRAM is
// held in the input register while cand_ready is low. At a field's first block the oldest full list
// becomes the list in use, and the block's tile is read from it into the read register at the pins.
// The swap or drop is decided here from the sequencer's block_ready and the router's first-block marker,
// by the same rule the sequencer applies, so that no decision crosses the west column twice in a cycle.
module occ_cand_store
  import occ_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic         test_mode,

  input  logic         cand_valid,
  output logic         cand_ready,
  input  logic [63:0]  cand_data,
  input  logic         cand_first,

  input  logic         block_ready,
  input  logic         block_first,
  input  logic [1:0]   block_field,
  output logic         next_full,
  output logic [1:0]   next_field,
  output logic         drop_full,
  output logic [1:0]   drop_field,

  input  logic         tile_read,
  input  logic [8:0]   tile,
  output logic [63:0]  entry,

  output logic         list_long,
  output logic         list_short,

  input  logic         mem_hold,
  input  logic         sram_bist_en,
  input  logic         clock_enable,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [8:0]   bist_addr,
  input  logic [63:0]  bist_data,
  output logic [127:0] read_data
);

  // State codes
  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] FULL = 2'd2;
  localparam logic [1:0] IN_USE = 2'd3;

  localparam logic [8:0] LAST_ENTRY = 9'(LIST_ENTRIES - 1);

  logic [1:0]  state [2];
  logic [1:0]  field [2];
  logic        older;
  logic [8:0]  write_count;
  logic        completed;
  logic        entry_index;
  logic        list_full;
  logic [1:0]  list_field;
  logic        list_swap;
  logic        list_drop;
  logic [1:0]  field_distance;
  logic [1:0]  full_after;
  logic [1:0]  full_after_drop;
  logic        older_after;

  logic        entry_valid;
  logic [63:0] entry_data;
  logic        entry_first;

  logic [1:0]  is_empty;
  logic [1:0]  is_filling;
  logic [1:0]  is_full;
  logic [1:0]  is_in_use;
  logic        fill_index;
  logic        empty_index;
  logic        check_index;
  logic        room;
  logic        entry_stall;
  logic        entry_write;
  logic        entry_discard;
  logic        list_complete;
  logic [8:0]  write_addr;
  logic [1:0]  state_next [2];
  logic        room_next;
  logic        fill_index_next;
  logic        filling_next;
  logic        empty_next;
  logic        last_next;
  logic        arrival_completes;
  logic        ready_next;

  logic [1:0]  sram_write;
  logic [1:0]  sram_read;
  logic [1:0]  sram_clock;
  logic [63:0] sram_dout [2];
  logic [63:0] read_register [2];
  logic        list_clk0;
  logic        list_clk1;

  // State decode
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      is_empty[k] = state[k] == EMPTY;
      is_filling[k] = state[k] == FILLING;
      is_full[k] = state[k] == FULL;
      is_in_use[k] = state[k] == IN_USE;
    end
  end

  assign fill_index = is_filling[1];
  assign empty_index = !is_empty[0];
  assign room = |(is_empty | is_filling);
  assign check_index = (&is_full) ? older : is_full[1];
  assign list_full = |is_full;
  assign list_field = field[check_index];

  // Full lists in the next cycle, for the sequencer
  // The sequencer registers these beside the fill flags and takes the copy without the check list when
  // it has seen a drop. A swap is left out because the block period stops the next start anyway.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      full_after[k] = is_full[k] || (list_complete && fill_index == k[0]);
      full_after_drop[k] = full_after[k] && check_index != k[0];
    end
  end

  assign older_after = list_complete ? !fill_index : older;
  assign next_full = |full_after;
  assign next_field = field[(&full_after) ? older_after : full_after[1]];
  assign drop_full = |full_after_drop;
  assign drop_field = field[(&full_after_drop) ? older_after : full_after_drop[1]];

  // Field-number rule at a first block
  assign field_distance = list_field - block_field;
  assign list_swap = block_ready && block_first && list_full && field_distance == 2'd0;
  assign list_drop = block_ready && block_first && list_full && field_distance == 2'd3;

  // Entry handling
  assign entry_stall = entry_valid && entry_first && !room;
  assign entry_write = entry_valid && (entry_first ? room : |is_filling);
  assign entry_discard = entry_valid && !entry_first && !(|is_filling);
  assign write_addr = entry_first ? 9'd0 : write_count;
  assign fill_index_next = |is_filling ? fill_index : empty_index;
  assign list_complete = entry_write && !entry_first && write_count == LAST_ENTRY;

  // Next list states
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      state_next[k] = state[k];
      if (list_swap && is_in_use[k]) begin
        state_next[k] = EMPTY;
      end else if ((list_swap || list_drop) && check_index == k[0]) begin
        state_next[k] = list_swap ? IN_USE : EMPTY;
      end
    end
    if (entry_write && entry_first && !(|is_filling)) begin
      state_next[empty_index] = FILLING;
    end
    if (list_complete) begin
      state_next[fill_index] = FULL;
    end
  end

  assign room_next = state_next[0] == EMPTY || state_next[0] == FILLING || state_next[1] == EMPTY || state_next[1] == FILLING;

  // Ready from the entry at the port
  // The entry accepted at the port this cycle reaches the list states one cycle later, so we look
  // ahead: if it is the 510th entry of the filling list, cand_ready drops now unless an SRAM will
  // still be empty. Otherwise the next list's first entry could be accepted with no SRAM for it.
  assign filling_next = state_next[0] == FILLING || state_next[1] == FILLING;
  assign empty_next = state_next[0] == EMPTY || state_next[1] == EMPTY;
  assign last_next = entry_write ? (!entry_first && write_count == LAST_ENTRY - 9'd1) : write_count == LAST_ENTRY;
  assign arrival_completes = cand_ready && cand_valid && !cand_first && filling_next && last_next;
  assign ready_next = arrival_completes ? empty_next : room_next;

  // Input register, data without reset
  always_ff @(posedge clk) begin
    if (cand_ready) begin
      entry_data <= cand_data;
      entry_first <= cand_first;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      cand_ready <= 1'b0;
    end else if (flush) begin
      entry_valid <= 1'b0;
      cand_ready <= 1'b0;
    end else begin
      if (cand_ready) begin
        entry_valid <= cand_valid;
      end else if (!entry_stall) begin
        entry_valid <= 1'b0;
      end
      cand_ready <= ready_next && !entry_stall;
    end
  end

  // List states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state[0] <= EMPTY;
      state[1] <= EMPTY;
      field[0] <= 2'b00;
      field[1] <= 2'b00;
      older <= 1'b0;
      write_count <= '0;
      completed <= 1'b0;
      entry_index <= 1'b0;
    end else if (flush) begin
      state[0] <= EMPTY;
      state[1] <= EMPTY;
      completed <= 1'b0;
    end else begin
      state[0] <= state_next[0];
      state[1] <= state_next[1];
      if (entry_write && entry_first) begin
        field[fill_index_next] <= {entry_data[31], entry_data[15]};
      end
      if (list_complete) begin
        older <= !fill_index;
      end
      if (entry_write) begin
        write_count <= write_addr + 1'b1;
      end
      if (entry_write && entry_first) begin
        completed <= 1'b0;
      end else if (list_complete) begin
        completed <= 1'b1;
      end
      if (tile_read) begin
        entry_index <= is_in_use[1];
      end
    end
  end

  // Sticky flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_long <= 1'b0;
      list_short <= 1'b0;
    end else begin
      if (entry_discard && completed) begin
        list_long <= 1'b1;
      end
      if (entry_write && entry_first && |is_filling) begin
        list_short <= 1'b1;
      end
    end
  end

  // SRAM access
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      sram_write[k] = !mem_hold && entry_write && fill_index_next == k[0];
      sram_read[k] = !mem_hold && tile_read && is_in_use[k];
      sram_clock[k] = sram_write[k] || sram_read[k] || clock_enable;
    end
  end

  occ_clock_gate u_list0_gate (
    .clk(clk),
    .enable(sram_clock[0]),
    .test_enable(test_mode),
    .gated_clk(list_clk0)
  );

  occ_clock_gate u_list1_gate (
    .clk(clk),
    .enable(sram_clock[1]),
    .test_enable(test_mode),
    .gated_clk(list_clk1)
  );

  occ_sram_list u_list0 (
    .clk(list_clk0),
    .write_enable(sram_write[0]),
    .read_enable(sram_read[0]),
    .addr(sram_read[0] ? tile : write_addr),
    .write_data(entry_data),
    .read_data(sram_dout[0]),
    .bist_en(sram_bist_en),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
  );

  occ_sram_list u_list1 (
    .clk(list_clk1),
    .write_enable(sram_write[1]),
    .read_enable(sram_read[1]),
    .addr(sram_read[1] ? tile : write_addr),
    .write_data(entry_data),
    .read_data(sram_dout[1]),
    .bist_en(sram_bist_en),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data)
  );

  // Read registers at the pins. DOUT holds between reads, so the register loads every cycle and keeps
  // the block's entry until the next read.
  always_ff @(posedge clk) begin
    read_register[0] <= sram_dout[0];
    read_register[1] <= sram_dout[1];
  end

  assign read_data = {read_register[1], read_register[0]};
  assign entry = read_register[entry_index];

endmodule
