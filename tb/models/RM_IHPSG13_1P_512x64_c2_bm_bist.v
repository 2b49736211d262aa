// Testbench model of the 512x64 single-port SRAM, with optional injected faults
//
// BIST_EN selects the BIST pins and BIST_CLK. A read loads the output register, which holds until the
// next read, and a read with a write returns the written word. A_DLY has no effect here.
//
// Faults are chosen by plusargs that name the instance by the end of its path, one set per fault
// (suffixes none, 2, 3 and 4):
//   +sram_fault=u_cand_store.u_list1 +sram_fault_addr=511 +sram_fault_bit=40 +sram_fault_value=0
// reads bit 40 of word 511 as 0 (stuck-at). With +sram_fault_aggressor=A as well, the cell is a coupling
// victim instead: a write that takes the same bit of word A from 1 to 0 sets it to the value.
`timescale 1ns/1ps
`include "tb/occ_sram_check.svh"
module RM_IHPSG13_1P_512x64_c2_bm_bist (
    A_CLK,
    A_MEN,
    A_WEN,
    A_REN,
    A_ADDR,
    A_DIN,
    A_DLY,
    A_DOUT,
    A_BM,
    A_BIST_CLK,
    A_BIST_EN,
    A_BIST_MEN,
    A_BIST_WEN,
    A_BIST_REN,
    A_BIST_ADDR,
    A_BIST_DIN,
    A_BIST_BM
);

  input A_CLK;
  input A_MEN;
  input A_WEN;
  input A_REN;
  input [8:0] A_ADDR;
  input [63:0] A_DIN;
  input A_DLY;
  output [63:0] A_DOUT;
  input [63:0] A_BM;
  input A_BIST_CLK;
  input A_BIST_EN;
  input A_BIST_MEN;
  input A_BIST_WEN;
  input A_BIST_REN;
  input [8:0] A_BIST_ADDR;
  input [63:0] A_BIST_DIN;
  input [63:0] A_BIST_BM;

  localparam int FAULTS = 4;

  reg [63:0] memory [0:511];
  reg [63:0] out;

  // Port selection
  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // Faults of this instance
  int fault_count = 0;
  int fault_address [FAULTS];
  int fault_bit [FAULTS];
  int fault_value [FAULTS];
  int fault_aggressor [FAULTS];
  bit aggressor_written [FAULTS];

  // The instance is named by the parts of its path in order, each part matched inside one
  // level of the hierarchy, so that the flattened and escaped names of a netlist match too
  function automatic bit path_matches(string path, string tail);
    string part;
    int from;
    int start;
    bit found;
    from = 0;
    start = 0;
    for (int i = 0; i <= tail.len(); i++) begin
      if (i == tail.len() || tail[i] == ".") begin
        part = tail.substr(start, i - 1);
        start = i + 1;
        found = 1'b0;
        for (int j = from; j + part.len() <= path.len() && !found; j++) begin
          if (path.substr(j, j + part.len() - 1) == part) begin
            found = 1'b1;
            from = j + part.len();
          end
        end
        if (!found)
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin : read_faults
    string suffix;
    string target;
    string here;
    int value;
    here = $sformatf("%m");
    for (int n = 1; n <= FAULTS; n++) begin
      suffix = (n == 1) ? "" : $sformatf("%0d", n);
      if ($value$plusargs({"sram_fault", suffix, "=%s"}, target) && path_matches(here, target)) begin
        fault_address[fault_count] = 0;
        fault_bit[fault_count] = 0;
        fault_value[fault_count] = 1;
        fault_aggressor[fault_count] = -1;
        aggressor_written[fault_count] = 1'b0;
        if ($value$plusargs({"sram_fault", suffix, "_addr=%d"}, value))
          fault_address[fault_count] = value;
        if ($value$plusargs({"sram_fault", suffix, "_bit=%d"}, value))
          fault_bit[fault_count] = value;
        if ($value$plusargs({"sram_fault", suffix, "_value=%d"}, value))
          fault_value[fault_count] = value;
        if ($value$plusargs({"sram_fault", suffix, "_aggressor=%d"}, value))
          fault_aggressor[fault_count] = value;
        $display("%m: fault at word %0d bit %0d value %0d%s", fault_address[fault_count], fault_bit[fault_count],
                 fault_value[fault_count], fault_aggressor[fault_count] >= 0 ?
                 $sformatf(", coupled to word %0d", fault_aggressor[fault_count]) : "");
        fault_count++;
      end
    end
  end

  function automatic logic [63:0] stored(int address);
    logic [63:0] word;
    word = memory[address];
    for (int f = 0; f < fault_count; f++)
      if (fault_aggressor[f] < 0 && fault_address[f] == address)
        word[fault_bit[f]] = 1'(fault_value[f]);
    return word;
  endfunction

  task automatic store(int address, logic [63:0] data, logic [63:0] mask);
    logic [63:0] old;
    logic [63:0] word;
    old = memory[address];
    word = (old & ~mask) | (data & mask);
    memory[address] = word;
    for (int f = 0; f < fault_count; f++)
      if (fault_aggressor[f] == address) begin
        if (aggressor_written[f] && old[fault_bit[f]] && !word[fault_bit[f]])
          memory[fault_address[f]][fault_bit[f]] = 1'(fault_value[f]);
        aggressor_written[f] = 1'b1;
      end
  endtask

  always @(posedge clock) begin
    if (enable && read)
      out <= write ? (stored(address) & ~mask) | (data & mask) : stored(address);
    if (enable && write)
      store(address, data, mask);
  end

  // Clock, read and BIST checks
  // As for the window SRAMs, the clock must not run more than 12 cycles without an access outside
  // MBIST, and a March C- run makes at most 5,120 operations.
  localparam int IDLE_EDGES = 12;
  localparam int MARCH_OPERATIONS = 10 * 512;

  int idle = 0;
  int march_operations = 0;

  always @(posedge clock) begin
    if (!occ_sram_check::enabled || A_BIST_EN || A_MEN) begin
      idle = 0;
    end else begin
      idle++;
      if (idle == IDLE_EDGES + 1)
        occ_sram_check::fail($sformatf("%m: clock runs %0d cycles without an access outside MBIST", idle));
    end
  end

  always @(posedge clock) begin
    if (!occ_sram_check::enabled || !A_BIST_EN || !A_BIST_MEN) begin
      march_operations = 0;
    end else begin
      march_operations++;
      if (march_operations == MARCH_OPERATIONS + 1)
        occ_sram_check::fail($sformatf("%m: MBIST makes more than %0d operations in one run", MARCH_OPERATIONS));
    end
  end

  // A list is read once for each block, for the block's tile, and blocks start at least a block period
  // apart. A core reset or MBIST between two reads lifts the limit.
  realtime previous_read = -1.0;
  int previous_resets = 0;

  always @(posedge clock) begin
    if (A_BIST_EN) begin
      previous_read = -1.0;
    end else if (occ_sram_check::enabled && A_MEN && A_REN) begin
      // Reads fall on core clock edges, so 1 ns is far less than the step between two spacings
      if (previous_read >= 0.0 && previous_resets == occ_sram_check::core_resets &&
          $realtime - previous_read < occ_sram_check::block_period_ns - 1.0)
        occ_sram_check::fail($sformatf("%m: read %0.1f ns after the previous read, less than a block period",
                                       $realtime - previous_read));
      previous_read = $realtime;
      previous_resets = occ_sram_check::core_resets;
    end
  end

  assign A_DOUT = out;

endmodule
