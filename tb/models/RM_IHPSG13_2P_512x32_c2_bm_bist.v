// Testbench model of the 512x32 two-port SRAM, with optional injected faults
//
// BIST_EN selects the BIST pins and BIST_CLK on each port. A read loads the port's output register,
// which holds until the port's next read. A_DLY and B_DLY have no effect here.
//
// Faults are chosen by plusargs that name the instance by the end of its path, one set per fault
// (suffixes none, 2, 3 and 4):
//   +sram_fault=u_lane2.u_buffer1 +sram_fault_addr=500 +sram_fault_bit=7 +sram_fault_value=1
// reads bit 7 of word 500 as 1 (stuck-at). With +sram_fault_aggressor=A as well, the cell is a coupling
// victim instead: a write that takes the same bit of word A from 1 to 0 sets it to the value.
//
// The kit does not define a read of the word that the other port writes in the same cycle. We return
// the inverted word, so that any use of such a read shows.
`timescale 1ns/1ps
`include "tb/occ_sram_check.svh"
module RM_IHPSG13_2P_512x32_c2_bm_bist (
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
    A_BIST_BM,
    B_CLK,
    B_MEN,
    B_WEN,
    B_REN,
    B_ADDR,
    B_DIN,
    B_DLY,
    B_DOUT,
    B_BM,
    B_BIST_CLK,
    B_BIST_EN,
    B_BIST_MEN,
    B_BIST_WEN,
    B_BIST_REN,
    B_BIST_ADDR,
    B_BIST_DIN,
    B_BIST_BM
);

  input A_CLK;
  input A_MEN;
  input A_WEN;
  input A_REN;
  input [8:0] A_ADDR;
  input [31:0] A_DIN;
  input A_DLY;
  output [31:0] A_DOUT;
  input [31:0] A_BM;
  input A_BIST_CLK;
  input A_BIST_EN;
  input A_BIST_MEN;
  input A_BIST_WEN;
  input A_BIST_REN;
  input [8:0] A_BIST_ADDR;
  input [31:0] A_BIST_DIN;
  input [31:0] A_BIST_BM;
  input B_CLK;
  input B_MEN;
  input B_WEN;
  input B_REN;
  input [8:0] B_ADDR;
  input [31:0] B_DIN;
  input B_DLY;
  output [31:0] B_DOUT;
  input [31:0] B_BM;
  input B_BIST_CLK;
  input B_BIST_EN;
  input B_BIST_MEN;
  input B_BIST_WEN;
  input B_BIST_REN;
  input [8:0] B_BIST_ADDR;
  input [31:0] B_BIST_DIN;
  input [31:0] B_BIST_BM;

  localparam int FAULTS = 4;

  reg [31:0] memory [0:511];
  reg [31:0] a_out;
  reg [31:0] b_out;

  // Port selection
  wire a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0] a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_mask = A_BIST_EN ? A_BIST_BM : A_BM;

  wire b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [8:0] b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_mask = B_BIST_EN ? B_BIST_BM : B_BM;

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

  function automatic logic [31:0] stored(int address);
    logic [31:0] word;
    word = memory[address];
    for (int f = 0; f < fault_count; f++)
      if (fault_aggressor[f] < 0 && fault_address[f] == address)
        word[fault_bit[f]] = 1'(fault_value[f]);
    return word;
  endfunction

  task automatic store(int address, logic [31:0] data, logic [31:0] mask);
    logic [31:0] old;
    logic [31:0] word;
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

  // Same-cycle collisions between the ports
  time a_write_time = -1;
  time b_write_time = -1;
  time a_read_time = -2;
  time b_read_time = -2;
  reg [8:0] a_write_address;
  reg [8:0] b_write_address;
  reg [8:0] a_read_address;
  reg [8:0] b_read_address;

  wire a_collided = a_read_time == b_write_time && a_read_address == b_write_address;
  wire b_collided = b_read_time == a_write_time && b_read_address == a_write_address;

  // Reads take the word before a write of the same edge on the same port
  always @(posedge a_clock) begin
    if (a_enable && a_read) begin
      a_out <= a_write ? (stored(a_address) & ~a_mask) | (a_data & a_mask) : stored(a_address);
      a_read_time = $time;
      a_read_address = a_address;
    end
    if (a_enable && a_write) begin
      store(a_address, a_data, a_mask);
      a_write_time = $time;
      a_write_address = a_address;
    end
  end

  always @(posedge b_clock) begin
    if (b_enable && b_read) begin
      b_out <= b_write ? (stored(b_address) & ~b_mask) | (b_data & b_mask) : stored(b_address);
      b_read_time = $time;
      b_read_address = b_address;
    end
    if (b_enable && b_write) begin
      store(b_address, b_data, b_mask);
      b_write_time = $time;
      b_write_address = b_address;
    end
  end

  // Clock and BIST checks
  // Outside MBIST a port's clock runs for its accesses, and a lane's read clock also between the reads
  // of a block and for the drain after its last read. The drain ends within the 12 cycles allowed from
  // a read to its label, so a longer run of edges without an access is a gate left open. The testbench
  // turns the checks off while test_mode holds every gate open.
  localparam int IDLE_EDGES = 12;
  localparam int MARCH_OPERATIONS = 10 * 512;

  int a_idle = 0;
  int b_idle = 0;
  int march_operations = 0;
  int operations;

  always @(posedge a_clock) begin
    if (!occ_sram_check::enabled || A_BIST_EN || A_MEN) begin
      a_idle = 0;
    end else begin
      a_idle++;
      if (a_idle == IDLE_EDGES + 1)
        occ_sram_check::fail($sformatf("%m: port A clock runs %0d cycles without an access outside MBIST", a_idle));
    end
  end

  always @(posedge b_clock) begin
    if (!occ_sram_check::enabled || B_BIST_EN || B_MEN) begin
      b_idle = 0;
    end else begin
      b_idle++;
      if (b_idle == IDLE_EDGES + 1)
        occ_sram_check::fail($sformatf("%m: port B clock runs %0d cycles without an access outside MBIST", b_idle));
    end
  end

  // March C- makes one operation a cycle on one of the two ports, 10 for each word, so a run is an
  // unbroken stretch of at most 5,120 operations. The count restarts at the first cycle without one.
  always @(posedge a_clock) begin
    if (!occ_sram_check::enabled || !A_BIST_EN || !(A_BIST_MEN || B_BIST_MEN)) begin
      march_operations = 0;
    end else begin
      operations = int'(A_BIST_MEN) + int'(B_BIST_MEN);
      if (march_operations <= MARCH_OPERATIONS && march_operations + operations > MARCH_OPERATIONS)
        occ_sram_check::fail($sformatf("%m: MBIST makes more than %0d operations in one run", MARCH_OPERATIONS));
      march_operations += operations;
    end
  end

  assign A_DOUT = a_collided ? ~a_out : a_out;
  assign B_DOUT = b_collided ? ~b_out : b_out;

endmodule
