// ============================================================================
// mc_passthru.sv
// Two-stage pass-through of the front-end write bus
// ============================================================================

module mc_passthru (
  input  logic         dclk,
  input  logic         dclk_rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [143:0] in_data,
  output logic         out_valid,
  output logic [143:0] out_data
);

  logic         stage1_valid;
  logic [143:0] stage1_data;
  logic         stage1_clk;
  logic         stage2_clk;

  // Valid flops
  // These run on the free clock. Gated by valid, they would hold 1 after the
  // last beat and repeat it.
  always_ff @(posedge dclk or negedge dclk_rst_n) begin
    if (!dclk_rst_n) begin
      stage1_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      out_valid    <= stage1_valid;
    end
  end

  // Stage 1 data
  mc_clock_gate u_stage1_gate (
    .clk       (dclk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  // Stage 2 data
  mc_clock_gate u_stage2_gate (
    .clk       (dclk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    out_data <= stage1_data;
  end

endmodule
