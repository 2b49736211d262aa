// Core side of the register crossings: threshold shadow registers and the status snapshot.
// Both follow a four-phase handshake with held data. The resend request is raised in the first cycle
// after a core reset is released, unless the core is taking a set then, and stays high until the host
// has sent its held thresholds again. It stays low during the reset, so that the host acks a COMMIT then.
module occ_reg_core
  import occ_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        commit_request,
  input  logic [PAIRS*ERROR_BITS-1:0] held_thresholds,
  output logic                        commit_ack,
  output logic                        resend_request,
  output logic [PAIRS*ERROR_BITS-1:0] thresholds,

  input  logic                        status_request,
  output logic                        status_ack,
  input  logic [27:0]                 status_live,
  output logic [27:0]                 status_snapshot
);

  logic commit_request_sync;
  logic status_request_sync;
  logic released;

  occ_sync u_commit_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(commit_request),
    .sync_out(commit_request_sync)
  );

  occ_sync u_status_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(status_request),
    .sync_out(status_request_sync)
  );

  // Threshold shadow
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thresholds <= {PAIRS{THRESHOLD_DEFAULT}};
      commit_ack <= 1'b0;
      resend_request <= 1'b0;
      released <= 1'b0;
    end else begin
      released <= 1'b1;
      if (commit_request_sync && !commit_ack) begin
        thresholds <= held_thresholds;
        commit_ack <= 1'b1;
        resend_request <= 1'b0;
      end else begin
        if (!commit_request_sync && commit_ack) begin
          commit_ack <= 1'b0;
        end
        if (!released) begin
          resend_request <= 1'b1;
        end
      end
    end
  end

  // Status snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_snapshot <= '0;
      status_ack <= 1'b0;
    end else if (status_request_sync && !status_ack) begin
      status_snapshot <= status_live;
      status_ack <= 1'b1;
    end else if (!status_request_sync && status_ack) begin
      status_ack <= 1'b0;
    end
  end

endmodule
