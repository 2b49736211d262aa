// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST control and status registers.
// The controller, IR and data shift register run on the rising edge of tck. The instruction and the
// MBIST control bits are updated on the falling edge, as is tdo. trst_n resets the port
// asynchronously and is released without a synchronizer, so the controller follows tms from the first
// rising edge after the release.
module occ_tap
  import occ_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        core_rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_enable,
  output logic        mbist_start,
  input  logic [4:0]  status_done,
  input  logic [4:0]  status_fail,
  input  logic [9:0]  status_fail_mem,
  input  logic [44:0] status_fail_addr
);

  // Controller states, in the standard's encoding
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  // Instructions
  localparam logic [3:0] INSTRUCTION_IDCODE = 4'b0001;
  localparam logic [3:0] INSTRUCTION_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  localparam int CONTROLLERS = 5;
  localparam int STATUS_BITS = 13 * CONTROLLERS;

  logic [3:0] state;
  logic [3:0] state_next;

  logic [3:0] ir_shift;
  logic [3:0] instruction;
  logic select_idcode;
  logic select_control;
  logic select_status;

  logic [STATUS_BITS-1:0] data_shift;
  logic [CONTROLLERS-1:0] done_sync;
  logic                   done_rst_n;
  logic [STATUS_BITS-1:0] status_capture;

  // Controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // Instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= INSTRUCTION_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // Every code without a register of its own selects BYPASS
  assign select_idcode = instruction == INSTRUCTION_IDCODE;
  assign select_control = instruction == INSTRUCTION_MBIST_CTRL;
  assign select_status = instruction == INSTRUCTION_MBIST_STATUS;

  // Status from the core
  // The log of a controller is taken only where its synchronized done is set, because the core
  // holds the log stable from done onwards and may change it at any time before. A core reset
  // clears the controllers' done and log at once, so it clears the synchronized done at once too.
  // Its release needs no synchronizer here, since done stays low until the controllers run again.
  assign done_rst_n = trst_n & core_rst_n;

  for (genvar j = 0; j < CONTROLLERS; j++) begin : g_status
    occ_sync u_done_sync (
      .clk(tck),
      .rst_n(done_rst_n),
      .async_in(status_done[j]),
      .sync_out(done_sync[j])
    );

    assign status_capture[13*j+12] = done_sync[j];
    assign status_capture[13*j+11] = done_sync[j] & status_fail[j];
    assign status_capture[13*j+10:13*j+9] = done_sync[j] ? status_fail_mem[2*j+1:2*j] : 2'b00;
    assign status_capture[13*j+8:13*j] = done_sync[j] ? status_fail_addr[9*j+8:9*j] : 9'd0;
  end

  // Data registers
  // One shift register serves every data register, entered at the selected register's top bit and
  // read out at bit 0.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      data_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        data_shift[31:0] <= IDCODE;
      end else if (select_control) begin
        data_shift[1:0] <= {mbist_start, mbist_enable};
      end else if (select_status) begin
        data_shift <= status_capture;
      end else begin
        data_shift[0] <= 1'b0;
      end
    end else if (state == SHIFT_DR) begin
      if (select_idcode) begin
        data_shift[31:0] <= {tdi, data_shift[31:1]};
      end else if (select_control) begin
        data_shift[1:0] <= {tdi, data_shift[1]};
      end else if (select_status) begin
        data_shift <= {tdi, data_shift[STATUS_BITS-1:1]};
      end else begin
        data_shift[0] <= tdi;
      end
    end
  end

  // MBIST control register
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_enable <= 1'b0;
      mbist_start <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_enable <= 1'b0;
      mbist_start <= 1'b0;
    end else if (state == UPDATE_DR && select_control) begin
      mbist_enable <= data_shift[0];
      mbist_start <= data_shift[1];
    end
  end

  // Test data out
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
