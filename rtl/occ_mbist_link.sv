// MBIST enable and start from the TAP, synchronized into core_clk
module occ_mbist_link
  import occ_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic tap_enable,
  input  logic tap_start,
  output logic bist_enable,
  output logic bist_start
);

  logic enable_sync;
  logic start_sync;

  occ_sync u_enable_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(tap_enable),
    .sync_out(enable_sync)
  );

  occ_sync u_start_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .async_in(tap_start),
    .sync_out(start_sync)
  );

  // Scan modes hold MBIST off
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bist_enable <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      bist_enable <= enable_sync & !test_mode;
      bist_start <= start_sync & enable_sync & !test_mode;
    end
  end

endmodule
