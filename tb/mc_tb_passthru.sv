// ============================================================================
// mc_tb_passthru.sv      Pass-through driver and checker on dclk
// ============================================================================

module mc_tb_passthru (
  input  logic         dclk,
  input  logic         rst_n,
  output logic         in_valid,
  output logic [143:0] in_data,
  input  logic         out_valid,
  input  logic [143:0] out_data
);

  import mc_ref_model_pkg::*;

  localparam int LATENCY = 2;
  localparam int DEPTH   = 8;

  // Beats are offered from pattern while it holds any, else with
  // probability valid_percent.
  int       valid_percent;
  bit       pattern [$];
  mc_random random;

  // Counts and figures
  int       errors;
  int       beats_out;
  int       latency_worst;
  int       latency_best = 1000;
  int       edges_since_reset;
  bit       armed;

  logic         history_valid [DEPTH];
  logic [143:0] history_data  [DEPTH];
  logic [31:0]  serial;
  logic [143:0] out_previous;

  initial begin
    random   = new(64'h9A55);
    in_valid = 1'b0;
    in_data  = '0;
    serial   = '0;
    for (int i = 0; i < DEPTH; i++) begin
      history_valid[i] = 1'b0;
      history_data[i]  = '0;
    end
  end

  function void complain(string text);
    errors++;
    if (errors <= 10)
      $display("ERROR: %0t passthru: %s", $time, text);
  endfunction

  function logic [143:0] next_data();
    serial++;
    return {random.next(), random.next(), random.next(), random.next(), serial[15:0], serial};
  endfunction

  // a reset pulse can fall between two edges
  always @(negedge rst_n) begin
    edges_since_reset = 0;
  end

  always @(posedge dclk) begin

    // shift in what the block sampled at this edge
    for (int i = DEPTH - 1; i > 0; i--) begin
      history_valid[i] = history_valid[i - 1];
      history_data[i]  = history_data[i - 1];
    end
    history_valid[0] = in_valid;
    history_data[0]  = in_data;

    // ------------------------------------------------------------------
    // Output check
    // ------------------------------------------------------------------

    // Two edges pass the reset synchronizer, so the beat sampled at the
    // third edge after the release must leave two edges later. The first
    // edge of the run may come before the reset has reached the flops.
    if (!rst_n) begin
      edges_since_reset = 0;
      if (armed && out_valid !== 1'b0)
        complain("pt_out_valid is not low in reset");
      armed = 1'b1;
    end else begin
      edges_since_reset++;
      if (edges_since_reset <= 2) begin
        if (out_valid !== 1'b0)
          complain("pt_out_valid rose before the reset had passed the synchronizer");
      end else if (edges_since_reset <= 2 + LATENCY && out_valid !== 1'b1) begin
        if (out_valid !== 1'b0)
          complain("pt_out_valid is unknown");
      end else begin
        if (out_valid !== history_valid[LATENCY])
          complain($sformatf("pt_out_valid %b, expected %b", out_valid, history_valid[LATENCY]));
        else if (out_valid && out_data !== history_data[LATENCY])
          complain($sformatf("pt_out_data %h, expected %h", out_data, history_data[LATENCY]));
      end

      // measured latency of every beat, by its unique data
      if (out_valid === 1'b1) begin
        int lag;
        lag = 0;
        for (int i = 1; i < DEPTH; i++)
          if (lag == 0 && history_valid[i] === 1'b1 && out_data === history_data[i])
            lag = i;
        if (lag == 0)
          complain($sformatf("pt_out_data %h matches no beat", out_data));
        else begin
          beats_out++;
          if (lag > latency_worst)
            latency_worst = lag;
          if (lag < latency_best)
            latency_best = lag;
        end
      end
    end

    // the data registers hold while no beat passes
    if (rst_n && edges_since_reset > 3 && out_valid === 1'b0 && !$isunknown(out_previous) &&
        out_data !== out_previous)
      complain($sformatf("pt_out_data changed from %h to %h without pt_out_valid", out_previous, out_data));
    out_previous = out_data;

    // ------------------------------------------------------------------
    // Drive the next beat
    // ------------------------------------------------------------------

    if (pattern.size() > 0)
      in_valid <= pattern.pop_front();
    else
      in_valid <= random.chance(valid_percent);
    in_data <= next_data();
  end

  task automatic add_gap(int cycles);
    repeat (cycles)
      pattern.push_back(1'b0);
  endtask

  task automatic add_burst(int beats);
    repeat (beats)
      pattern.push_back(1'b1);
  endtask

  task automatic drain();
    while (pattern.size() > 0)
      @(posedge dclk);
    repeat (DEPTH)
      @(posedge dclk);
  endtask

endmodule
