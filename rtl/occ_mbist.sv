// March C- controller for up to four SRAMs, tested in parallel through their BIST ports.
// When bist_enable rises it holds the functional ports, raises BIST_EN and opens the SRAM clocks,
// one step every four cycles, and takes the same steps back in reverse order when bist_enable falls.
// While bist_start is high it runs March C- once from address 0, logs the first failing address and
// macro, and then holds done and the log until bist_start falls, which clears them.
module occ_mbist
  import occ_pkg::*;
#(
  parameter int MEMS = 4,
  parameter int WIDTH = 32
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  bist_enable,
  input  logic                  bist_start,
  output logic                  mem_hold,
  output logic                  sram_bist_en,
  output logic                  clock_enable,
  output logic                  bist_write,
  output logic                  bist_read,
  output logic [8:0]            bist_addr,
  output logic [WIDTH-1:0]      bist_data,
  input  logic [MEMS*WIDTH-1:0] read_data,
  output logic                  done,
  output logic                  fail,
  output logic [1:0]            fail_mem,
  output logic [8:0]            fail_addr
);

  localparam logic [SRAM_ADDR_BITS-1:0] LAST_ADDRESS = '1;

  // March C- elements
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  logic clock_request;
  logic gated_clk;

  logic [1:0] settle_count;
  logic settled;
  logic raise_hold;
  logic raise_bist_en;
  logic raise_clock;
  logic drop_clock;
  logic drop_bist_en;
  logic drop_hold;
  logic step;

  logic go;
  logic started;
  logic begin_run;
  logic running;
  logic [2:0] element;
  logic [8:0] address;
  logic phase;

  logic two_ops;
  logic down;
  logic op_last;
  logic address_last;
  logic element_last;
  logic [8:0] address_next;
  logic next_element_down;
  logic op_read;
  logic op_write;
  logic write_one;
  logic expect_one;

  logic data_one;
  logic issue_expect;
  logic issue_last;
  logic read_1;
  logic expect_1;
  logic last_1;
  logic [8:0] address_1;
  logic read_2;
  logic expect_2;
  logic last_2;
  logic [8:0] address_2;
  logic [MEMS-1:0] mismatch;
  logic last_3;
  logic [8:0] address_3;
  logic [1:0] first_mem;

  // Own clock
  // The gate stays open after bist_enable falls until the exit steps end, because mem_hold is
  // raised first and dropped last.
  assign clock_request = bist_enable | mem_hold;

  occ_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_request),
    .test_enable(test_mode),
    .gated_clk(gated_clk)
  );

  // Enable and exit steps
  // Every step waits until four cycles have passed since the previous one, so a functional access
  // issued from a registered enable has finished before BIST_EN or the SRAM clocks change. Only
  // closing the SRAM clocks is immediate, to stop a run at once.
  assign settled = settle_count == 2'd3;
  assign raise_hold = bist_enable & !mem_hold;
  assign raise_bist_en = bist_enable & mem_hold & !sram_bist_en & settled;
  assign raise_clock = bist_enable & sram_bist_en & !clock_enable & settled;
  assign drop_clock = !bist_enable & clock_enable;
  assign drop_bist_en = !bist_enable & !clock_enable & sram_bist_en & settled;
  assign drop_hold = !bist_enable & !sram_bist_en & mem_hold & settled;
  assign step = raise_hold | raise_bist_en | raise_clock | drop_clock | drop_bist_en | drop_hold;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_hold <= 1'b0;
      sram_bist_en <= 1'b0;
      clock_enable <= 1'b0;
      settle_count <= 2'd0;
    end else begin
      if (raise_hold) begin
        mem_hold <= 1'b1;
      end else if (drop_hold) begin
        mem_hold <= 1'b0;
      end

      if (raise_bist_en) begin
        sram_bist_en <= 1'b1;
      end else if (drop_bist_en) begin
        sram_bist_en <= 1'b0;
      end

      if (raise_clock) begin
        clock_enable <= 1'b1;
      end else if (drop_clock) begin
        clock_enable <= 1'b0;
      end

      if (step) begin
        settle_count <= 2'd0;
      end else if (!settled) begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  // Run control
  // A start that is already high when the SRAM clocks open begins the run then.
  assign go = bist_start & bist_enable;
  assign begin_run = go & clock_enable & settled & !started;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else if (!go) begin
      started <= 1'b0;
    end else if (begin_run) begin
      started <= 1'b1;
    end
  end

  // Element decode
  assign two_ops = element != UP_W0 && element != UP_R0;
  assign down = element == DOWN_R0_W1 || element == DOWN_R1_W0;
  assign op_last = !two_ops | phase;
  assign address_last = down ? address == '0 : address == LAST_ADDRESS;
  assign element_last = element == UP_R0;
  assign address_next = down ? address - 9'd1 : address + 9'd1;
  assign next_element_down = element == UP_R1_W0 || element == DOWN_R0_W1;
  assign op_read = two_ops ? !phase : element == UP_R0;
  assign op_write = two_ops ? phase : element == UP_W0;
  assign write_one = element == UP_R0_W1 || element == DOWN_R0_W1;
  assign expect_one = element == UP_R1_W0 || element == DOWN_R1_W0;

  // Address sequencer
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= UP_W0;
      address <= '0;
      phase <= 1'b0;
    end else if (!go) begin
      running <= 1'b0;
    end else if (begin_run) begin
      running <= 1'b1;
      element <= UP_W0;
      address <= '0;
      phase <= 1'b0;
    end else if (running) begin
      if (!op_last) begin
        phase <= 1'b1;
      end else if (!address_last) begin
        phase <= 1'b0;
        address <= address_next;
      end else if (!element_last) begin
        phase <= 1'b0;
        element <= element + 3'd1;
        address <= next_element_down ? LAST_ADDRESS : '0;
      end else begin
        running <= 1'b0;
      end
    end
  end

  // Operation registers at the BIST ports
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_addr <= '0;
      data_one <= 1'b0;
      issue_expect <= 1'b0;
      issue_last <= 1'b0;
    end else begin
      // Port rules
      // They are checked inside this block so that rst_n stays a purely asynchronous reset.
      assert (!(bist_write && bist_read));
      assert (clock_enable || !(bist_write || bist_read));
      assert (sram_bist_en || !clock_enable);
      assert (mem_hold || !sram_bist_en);

      bist_write <= go & running & op_write;
      bist_read <= go & running & op_read;
      bist_addr <= address;
      data_one <= write_one;
      issue_expect <= expect_one;
      issue_last <= go & running & op_last & address_last & element_last;
    end
  end

  assign bist_data = {WIDTH{data_one}};

  // Compare pipeline
  // A read issued in cycle c is in the read registers at the pins during c+2, where it is compared
  // against the expected word. The mismatch is logged a cycle later.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      expect_1 <= 1'b0;
      last_1 <= 1'b0;
      address_1 <= '0;
      read_2 <= 1'b0;
      expect_2 <= 1'b0;
      last_2 <= 1'b0;
      address_2 <= '0;
    end else begin
      read_1 <= go & bist_read;
      expect_1 <= issue_expect;
      last_1 <= go & issue_last;
      address_1 <= bist_addr;
      read_2 <= go & read_1;
      expect_2 <= expect_1;
      last_2 <= go & last_1;
      address_2 <= address_1;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mismatch <= '0;
      last_3 <= 1'b0;
      address_3 <= '0;
    end else begin
      for (int m = 0; m < MEMS; m++) begin
        mismatch[m] <= go & read_2 & (|(read_data[m*WIDTH +: WIDTH] ^ {WIDTH{expect_2}}));
      end
      last_3 <= go & last_2;
      address_3 <= address_2;
    end
  end

  // Failing-address log
  always_comb begin
    first_mem = 2'd0;
    for (int m = MEMS - 1; m >= 0; m--) begin
      if (mismatch[m]) begin
        first_mem = 2'(m);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_mem <= 2'd0;
      fail_addr <= '0;
    end else if (!go) begin
      done <= 1'b0;
      fail <= 1'b0;
      fail_mem <= 2'd0;
      fail_addr <= '0;
    end else begin
      if (last_3) begin
        done <= 1'b1;
      end
      if (|mismatch && !fail) begin
        fail <= 1'b1;
        fail_mem <= first_mem;
        fail_addr <= address_3;
      end
    end
  end

endmodule
