// Stuck-at faults in a lane's four window SRAMs against its MBIST controller
`timescale 1ns/1ps
module mbist_fault_tb;
  import occ_pkg::*;

  localparam int MEMS = 4;
  localparam int WIDTH = 32;
  localparam int FAULTS = 2;
  localparam int WATCHDOG_CYCLES = 20000;

  logic clk;
  logic rst_n = 1'b0;
  logic tap_enable = 1'b0;
  logic tap_start = 1'b0;

  logic bist_enable;
  logic bist_start;
  logic mem_hold;
  logic sram_bist_en;
  logic clock_enable;
  logic bist_write;
  logic bist_read;
  logic [8:0] bist_addr;
  logic [WIDTH-1:0] bist_data;
  logic [MEMS*WIDTH-1:0] read_data;
  logic done;
  logic fail;
  logic [1:0] fail_mem;
  logic [8:0] fail_addr;

  int cycle;
  int errors;
  int compared;

  // Faults and expected log, from plusargs
  int fault_on [FAULTS];
  int fault_mem [FAULTS];
  int fault_addr [FAULTS];
  int fault_bit [FAULTS];
  int fault_value [FAULTS];
  int expect_fail = 0;
  int expect_mem = 0;
  int expect_addr = 0;
  int abort_at = 0;

  initial begin
    clk = 1'b0;
    cycle = 0;
    errors = 0;
    compared = 0;
  end

  always #4.3475 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  occ_mbist_link u_link (
    .core_clk(clk),
    .core_rst_n(rst_n),
    .test_mode(1'b0),
    .tap_enable(tap_enable),
    .tap_start(tap_start),
    .bist_enable(bist_enable),
    .bist_start(bist_start)
  );

  occ_mbist #(
    .MEMS(MEMS),
    .WIDTH(WIDTH)
  ) u_mbist (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(1'b0),
    .bist_enable(bist_enable),
    .bist_start(bist_start),
    .mem_hold(mem_hold),
    .sram_bist_en(sram_bist_en),
    .clock_enable(clock_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .read_data(read_data),
    .done(done),
    .fail(fail),
    .fail_mem(fail_mem),
    .fail_addr(fail_addr)
  );

  // Window SRAMs as the lane connects them
  for (genvar m = 0; m < MEMS; m++) begin : g_window
    logic write_clk;
    logic read_clk;
    logic [WIDTH-1:0] sram_data;
    logic [WIDTH-1:0] read_register;

    occ_clock_gate u_write_gate (
      .clk(clk),
      .enable(clock_enable),
      .test_enable(1'b0),
      .gated_clk(write_clk)
    );

    occ_clock_gate u_read_gate (
      .clk(clk),
      .enable(clock_enable),
      .test_enable(1'b0),
      .gated_clk(read_clk)
    );

    occ_sram_window u_window (
      .write_clk(write_clk),
      .write_enable(1'b0),
      .write_addr(9'd0),
      .write_data(32'd0),
      .read_clk(read_clk),
      .read_enable(1'b0),
      .read_addr(9'd0),
      .read_data(sram_data),
      .bist_en(sram_bist_en),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_addr(bist_addr),
      .bist_data(bist_data)
    );

    always @(posedge read_clk) begin
      read_register <= sram_data;
    end

    assign read_data[m*WIDTH +: WIDTH] = read_register;

    // Stuck-at cell
    // The kit's model declares P_FORCE_ERROR but never uses it, so we overwrite the cell in the
    // array between clock edges, after every write and before every read.
    always @(negedge clk) begin
      for (int f = 0; f < FAULTS; f++) begin
        if (fault_on[f] != 0 && fault_mem[f] == m) begin
          u_window.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[fault_addr[f]][fault_bit[f]] <= fault_value[f][0];
        end
      end
    end
  end

  // Compared read data must be known
  always @(posedge clk) begin
    if (u_mbist.read_2 === 1'b1) begin
      compared <= compared + 1;
      if ($isunknown(read_data)) begin
        $display("MISMATCH unknown read data at cycle %0d", cycle);
        errors++;
      end
    end
  end

  task automatic check(input string what, input int seen, input int wanted);
    if (seen != wanted) begin
      $display("MISMATCH %s: %0d, expected %0d", what, seen, wanted);
      errors++;
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Enable steps in order, then a run that ends in done
  task automatic enter_and_run(output int run_cycles);
    int hold_cycle;
    int bist_en_cycle;
    int clock_cycle;
    int start_cycle;

    #3.1 tap_enable = 1'b1;
    wait (mem_hold);
    hold_cycle = cycle;
    wait (sram_bist_en);
    bist_en_cycle = cycle;
    wait (clock_enable);
    clock_cycle = cycle;
    if (!(hold_cycle < bist_en_cycle && bist_en_cycle < clock_cycle)) begin
      $display("MISMATCH enable steps at cycles %0d %0d %0d", hold_cycle, bist_en_cycle, clock_cycle);
      errors++;
    end

    wait_cycles(5);
    #1.7 tap_start = 1'b1;
    start_cycle = cycle;
    compared = 0;
    fork
      wait (done);
      begin
        wait_cycles(WATCHDOG_CYCLES);
        $display("MISMATCH no done within %0d cycles", WATCHDOG_CYCLES);
        $display("MBIST FAULT FAIL");
        $finish;
      end
    join_any
    disable fork;
    run_cycles = cycle - start_cycle;
  endtask

  // Exit steps in reverse order
  task automatic leave();
    int clock_cycle;
    int bist_en_cycle;
    int hold_cycle;

    #2.3 tap_enable = 1'b0;
    tap_start = 1'b0;
    wait (!clock_enable);
    clock_cycle = cycle;
    wait (!sram_bist_en);
    bist_en_cycle = cycle;
    wait (!mem_hold);
    hold_cycle = cycle;
    if (!(clock_cycle < bist_en_cycle && bist_en_cycle < hold_cycle)) begin
      $display("MISMATCH exit steps at cycles %0d %0d %0d", clock_cycle, bist_en_cycle, hold_cycle);
      errors++;
    end
    wait_cycles(4);
    fork
      begin
        @(posedge u_mbist.gated_clk);
        $display("MISMATCH controller clock still running after exit");
        errors++;
      end
      wait_cycles(8);
    join_any
    disable fork;
    check("done after exit", int'(done), 0);
    check("fail after exit", int'(fail), 0);
  endtask

  initial begin
    int run_cycles;

    for (int f = 0; f < FAULTS; f++) begin
      int value;
      fault_on[f] = 0;
      fault_mem[f] = 0;
      fault_addr[f] = 0;
      fault_bit[f] = 0;
      fault_value[f] = 0;
      if ($value$plusargs($sformatf("fault%0d_mem=%%d", f), value)) begin
        fault_on[f] = 1;
        fault_mem[f] = value;
      end
      if ($value$plusargs($sformatf("fault%0d_addr=%%d", f), value)) begin
        fault_addr[f] = value;
      end
      if ($value$plusargs($sformatf("fault%0d_bit=%%d", f), value)) begin
        fault_bit[f] = value;
      end
      if ($value$plusargs($sformatf("fault%0d_value=%%d", f), value)) begin
        fault_value[f] = value;
      end
      if (fault_on[f] != 0) begin
        $display("fault: macro %0d address %0d bit %0d stuck at %0d", fault_mem[f], fault_addr[f], fault_bit[f], fault_value[f]);
      end
    end
    void'($value$plusargs("expect_fail=%d", expect_fail));
    void'($value$plusargs("expect_mem=%d", expect_mem));
    void'($value$plusargs("expect_addr=%d", expect_addr));
    void'($value$plusargs("abort_at=%d", abort_at));

    wait_cycles(4);
    #2.9 rst_n = 1'b1;
    wait_cycles(4);
    check("mem_hold after reset", int'(mem_hold), 0);
    check("done after reset", int'(done), 0);

    // A run stopped by the TAP part of the way through
    if (abort_at > 0) begin
      #3.1 tap_enable = 1'b1;
      wait (clock_enable);
      wait_cycles(3);
      tap_start = 1'b1;
      wait_cycles(abort_at);
      check("done before the end", int'(done), 0);
      leave();
    end

    enter_and_run(run_cycles);
    $display("full run: %0d core_clk cycles from TAP start to done", run_cycles);
    check("reads compared", compared, 2560);
    check("fail", int'(fail), expect_fail);
    if (expect_fail != 0) begin
      check("fail_mem", int'(fail_mem), expect_mem);
      check("fail_addr", int'(fail_addr), expect_addr);
    end
    $display("log: done %0d fail %0d fail_mem %0d fail_addr %0d", done, fail, fail_mem, fail_addr);

    // Results hold while start stays high
    wait_cycles(40);
    check("done held", int'(done), 1);
    check("fail held", int'(fail), expect_fail);

    // Start low clears the log while MBIST stays enabled
    #1.3 tap_start = 1'b0;
    wait_cycles(6);
    check("done after start low", int'(done), 0);
    check("fail after start low", int'(fail), 0);
    check("fail_addr after start low", int'(fail_addr), 0);
    check("clock_enable after start low", int'(clock_enable), 1);

    leave();

    if (errors == 0) begin
      $display("MBIST FAULT PASS");
    end else begin
      $display("MBIST FAULT FAIL");
    end
    $finish;
  end

endmodule
