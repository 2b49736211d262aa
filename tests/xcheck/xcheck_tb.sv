// Four-state check that the control outputs of occ_top are never unknown after reset
`timescale 1ns / 1ps
module xcheck_tb;
  localparam int CHECK_CYCLES = 200;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic tck = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic trst_n = 1'b0;

  // Valids and strobes driven, data unknown
  logic load_valid = 1'b0;
  logic [255:0] load_data = 'x;
  logic [55:0] load_tag = 'x;
  logic cand_valid = 1'b0;
  logic [63:0] cand_data = 'x;
  logic cand_first = 1'bx;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'h00;
  logic [31:0] reg_wdata = 'x;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic [31:0] scan_in = 'x;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;

  wire load_ready;
  wire cand_ready;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire label_valid;
  wire [15:0] label_data;
  wire tdo;
  wire [31:0] scan_out;

  occ_top dut (.*);

  always #4.3475 core_clk = ~core_clk;
  always #20 host_clk = ~host_clk;
  always #50 tck = ~tck;

  // Checks on every edge of each clock, from two cycles after the reset release until
  // tck has run CHECK_CYCLES cycles, so the MBIST entry and exit fall inside the window
  int errors = 0;
  int core_checked = 0;
  int host_checked = 0;
  int tck_checked = 0;
  int acks = 0;
  int load_stalls = 0;
  logic armed = 1'b0;
  logic done = 1'b0;

  task automatic report(input string name, input logic value);
    errors++;
    if (errors <= 20)
      $display("UNKNOWN %s = %b at %0t", name, value, $time);
  endtask

  always @(posedge core_clk)
    if (armed && !done) begin
      core_checked++;
      load_stalls += load_ready === 1'b0;
      if ($isunknown(load_ready)) report("load_ready", load_ready);
      if ($isunknown(cand_ready)) report("cand_ready", cand_ready);
      if ($isunknown(label_valid)) report("label_valid", label_valid);
    end

  always @(posedge host_clk)
    if (armed && !done) begin
      host_checked++;
      acks += reg_ack === 1'b1;
      if ($isunknown(reg_ack)) report("reg_ack", reg_ack);
    end

  always @(posedge tck)
    if (armed && !done) begin
      tck_checked++;
      done = tck_checked == CHECK_CYCLES;
      if ($isunknown(tdo)) report("tdo", tdo);
    end

  // Register transfer, held until the ack
  task automatic transfer(input logic write, input logic [7:0] index);
    @(negedge host_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = index;
    do @(posedge host_clk); while (reg_ack !== 1'b1);
    @(negedge host_clk);
    reg_req = 1'b0;
  endtask

  // TAP moves, tdi and tms change on the falling edge
  task automatic tap(input logic mode, input logic data);
    @(negedge tck);
    tms = mode;
    tdi = data;
  endtask

  task automatic shift_ir(input logic [3:0] code);
    tap(1, 0); tap(1, 0); tap(0, 0); tap(0, 0);
    for (int i = 0; i < 4; i++)
      tap(i == 3, code[i]);
    tap(1, 0); tap(0, 0);
  endtask

  task automatic shift_dr(input int length, input logic [63:0] value);
    tap(1, 0); tap(0, 0); tap(0, 0);
    for (int i = 0; i < length; i++)
      tap(i == length - 1, value[i]);
    tap(1, 0); tap(0, 0);
  endtask

  // Register traffic
  initial begin
    wait (armed);
    transfer(0, 8'h00);
    transfer(1, 8'h01);
    transfer(1, 8'h04);
    transfer(0, 8'h05);
    transfer(0, 8'h42);
    // With +inject the request is unknown for one cycle, so reg_ack must go unknown
    if ($test$plusargs("inject")) begin
      @(negedge host_clk);
      reg_req = 1'bx;
      @(negedge host_clk);
      reg_req = 1'b0;
    end
  end

  // TAP: IDCODE, then MBIST entered and left again
  initial begin
    wait (armed);
    repeat (5) tap(1, 0);
    tap(0, 0);
    shift_dr(32, 64'h0);
    shift_ir(4'b1000);
    shift_dr(2, 64'h1);
    repeat (40) tap(0, 0);
    shift_dr(2, 64'h0);
    forever tap(0, 0);
  end

  initial begin
    #200;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    host_rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    @(posedge host_clk);
    armed = 1'b1;
    wait (done);
    $display("checked %0d core, %0d host and %0d tck cycles", core_checked, host_checked, tck_checked);
    $display("traffic: %0d register acks, load_ready low in %0d core cycles", acks, load_stalls);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end
endmodule
