// ============================================================================
// mc_tb_gate_edges.sv
// Clock gate edge check, bound to every gate cell
// ============================================================================

package mc_tb_gate_edges;

  int rises;
  int faults;

endpackage

// A gated clock must rise and fall with its own domain's clock. The check
// sits inside each clock gate cell, so it finds the gates by their cell and
// reads no design register by name, and runs alike on the RTL and on a
// flattened netlist. The domain comes from the instance path.
module mc_tb_gate_edge_check (
  input logic CLK,
  input logic GCLK
);

  typedef enum int {DOMAIN_CLK, DOMAIN_PCLK, DOMAIN_DCLK} domain_t;

  domain_t domain;
  string   where;
  logic    domain_clock;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    where = $sformatf("%m");
    if (contains(where, "u_passthru"))
      domain = DOMAIN_DCLK;
    else if (contains(where, "u_regs") && !contains(where, "g_counter"))
      domain = DOMAIN_PCLK;
    else
      domain = DOMAIN_CLK;
  end

  always_comb
    case (domain)
      DOMAIN_PCLK: domain_clock = mapcache_tb.pclk;
      DOMAIN_DCLK: domain_clock = mapcache_tb.dclk;
      default:     domain_clock = mapcache_tb.clk;
    endcase

  // Edges out of X at the start are not judged
  always @(posedge GCLK)
    if ($time > 0 && GCLK === 1'b1) begin
      mc_tb_gate_edges::rises++;
      if (domain_clock !== 1'b1) begin
        mc_tb_gate_edges::faults++;
        if (mc_tb_gate_edges::faults <= 20)
          $display("ERROR: %0t: gated clock of %s rose while its domain clock was low", $time, where);
      end
    end

  always @(negedge GCLK)
    if ($time > 0 && GCLK === 1'b0 && domain_clock !== 1'b0) begin
      mc_tb_gate_edges::faults++;
      if (mc_tb_gate_edges::faults <= 20)
        $display("ERROR: %0t: gated clock of %s fell while its domain clock was high", $time, where);
    end

endmodule

bind sky130_fd_sc_hd__sdlclkp_1 mc_tb_gate_edge_check u_edge_check (.CLK(CLK), .GCLK(GCLK));
