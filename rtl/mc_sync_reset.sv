// ============================================================================
// mc_sync_reset.sv
// Reset synchronizer with scan bypass
// ============================================================================

module mc_sync_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // The tester drives reset directly in scan mode
  assign rst_n_sync = scan_mode ? rst_n : second_stage;

endmodule
