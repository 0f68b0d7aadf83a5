// ============================================================================
// mc_reset.sv
// Reset release for the clk, pclk and dclk domains
// ============================================================================

module mc_reset (
  input  logic clk,
  input  logic pclk,
  input  logic dclk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic clk_rst_n,
  output logic pclk_rst_n,
  output logic dclk_rst_n
);

  mc_sync_reset u_clk_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (clk_rst_n)
  );

  mc_sync_reset u_pclk_sync (
    .clk        (pclk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (pclk_rst_n)
  );

  mc_sync_reset u_dclk_sync (
    .clk        (dclk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (dclk_rst_n)
  );

endmodule
