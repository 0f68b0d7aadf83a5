// ============================================================================
// mc_tb_macro_clocks.sv
// Entry bank clock gating check, bound to each SRAM
// ============================================================================

// A selected cycle must reach the macro as a rising edge, and a cycle that
// passes without an edge must find the macro's last registered chip select
// high. Each free-clock edge is judged half a period later, so that the
// order of events inside the edge's time step does not matter.

`timescale 1ns / 1ps

package mc_tb_macro_clocks;

  localparam int SHOWN = 10;
  localparam int BANKS = 4;

  int instances;
  int edges[2];        // free-clock edges judged, per port (all banks)
  int selected[2];     // edges whose chip select was low (rule 1 judged)
  int stopped[2];      // edges without a port-clock rise (rule 2 judged)
  int rises[2];        // port-clock rises on a judged edge
  int rule1_faults;
  int rule2_faults;
  int edge_faults;
  bit reported;

  // Failures are counted by rule and shown by kind, the first SHOWN of
  // each, so that the start-up failures of a port that never registered a
  // chip select do not hide the others
  int shown[string];

  function automatic void error(string rule, string kind, string text);
    case (rule)
      "rule 1": rule1_faults++;
      "rule 2": rule2_faults++;
      default:  edge_faults++;
    endcase
    if (!shown.exists(kind))
      shown[kind] = 0;
    shown[kind]++;
    if (shown[kind] <= SHOWN)
      $display("MACRO CLOCKS ERROR %s: %s", rule, text);
    else if (shown[kind] == SHOWN + 1)
      $display("MACRO CLOCKS ERROR %s: more failures of this kind (%s) are not shown", rule, kind);
  endfunction

  function automatic void report();
    int faults;
    string counts;
    if (reported)
      return;
    reported = 1'b1;
    faults = rule1_faults + rule2_faults + edge_faults;
    counts = $sformatf("port 0: %0d edges, %0d rises, %0d selected, %0d stopped; port 1: %0d edges, %0d rises, %0d selected, %0d stopped; %0d macros",
                       edges[0], rises[0], selected[0], stopped[0],
                       edges[1], rises[1], selected[1], stopped[1], instances);
    if (faults > 0)
      $display("MACRO CLOCKS FAIL %0d failures (rule 1: %0d, rule 2: %0d, edge: %0d) (%s)",
               faults, rule1_faults, rule2_faults, edge_faults, counts);
    else if (instances != BANKS)
      $display("MACRO CLOCKS FAIL %0d macros checked, %0d expected (%s)", instances, BANKS, counts);
    else if (selected[0] == 0 || selected[1] == 0 || stopped[0] == 0 || stopped[1] == 0)
      $display("MACRO CLOCKS FAIL the check saw too little: a port without a selected or a stopped cycle (%s)",
               counts);
    else
      $display("MACRO CLOCKS PASS %0d selected cycles, %0d stopped cycles (%s)",
               selected[0] + selected[1], stopped[0] + stopped[1], counts);
  endfunction

endpackage

// One port of one macro: its clock and chip select, and the free clock.
module mc_tb_macro_port_clock_check #(
  parameter int PORT = 0
) (
  input logic       port_clk,
  input logic       csb,
  input logic [8:0] addr,
  input logic       web
);

  timeunit 1ns;
  timeprecision 1ps;

  string   where;
  bit      armed;
  bit      pending;
  realtime edge_time;
  logic    edge_csb;
  logic    edge_web;
  logic    [8:0] edge_addr;

  // Rises since the last judgment, with the chip select each registered
  realtime rise_time [$];
  logic    rise_csb  [$];
  logic    rise_web  [$];
  logic    [8:0] rise_addr [$];

  // What the port registered at its last rise before the judged edge
  bit      held;
  logic    held_csb;
  logic    held_web;
  logic    [8:0] held_addr;
  realtime held_time;

  initial
    where = $sformatf("%m");

  function automatic string access(logic c, logic w, logic [8:0] a);
    if (c === 1'b1)
      return "deselect";
    else if (c !== 1'b0)
      return $sformatf("chip select %b", c);
    else if (PORT == 1)
      return $sformatf("read of row %0d", a);
    else
      return $sformatf("%s of row %0d", w === 1'b0 ? "write" : (w === 1'b1 ? "read" : "access"), a);
  endfunction

  // The macro registers its inputs on every rising edge of its clock,
  // out of X too; the first one at time 0 is not judged.
  always @(posedge port_clk)
    if ($realtime > 0 && port_clk === 1'b1) begin
      rise_time.push_back($realtime);
      rise_csb.push_back(csb);
      rise_web.push_back(web);
      rise_addr.push_back(addr);
    end

  // The free clock's edge, read at the bench's own clock: the chip select
  // before the registers move
  always @(posedge mapcache_tb.clk)
    if ($realtime > 0) begin
      if (mapcache_tb.rst_n === 1'b0)
        armed = 1'b1;
      pending   = armed;
      edge_time = $realtime;
      edge_csb  = csb;
      edge_web  = web;
      edge_addr = addr;
    end

  always @(negedge mapcache_tb.clk) begin
    bit rose;
    rose = 1'b0;
    if (pending) begin
      mc_tb_macro_clocks::edges[PORT]++;
      foreach (rise_time[i]) begin
        if (rise_time[i] == edge_time) begin
          rose = 1'b1;
          // The check's sample must be the macro's: else the event order
          // at the edge is not the one this check assumes
          if (rise_csb[i] !== edge_csb)
            mc_tb_macro_clocks::error("edge", "sample", $sformatf(
              "%0.3f ns: %s csb%0d was %b at the free clock's rising edge but clk%0d registered %b",
              edge_time, where, PORT, edge_csb, PORT, rise_csb[i]));
        end else
          mc_tb_macro_clocks::error("edge", "off edge", $sformatf(
            "%0.3f ns: %s clk%0d rose at %0.3f ns, away from the free clock's rising edge at %0.3f ns",
            $realtime, where, PORT, rise_time[i], edge_time));
      end
      if (rose)
        mc_tb_macro_clocks::rises[PORT]++;
      if (edge_csb === 1'b0) begin
        mc_tb_macro_clocks::selected[PORT]++;
        if (!rose)
          mc_tb_macro_clocks::error("rule 1", "selected", $sformatf(
            "%0.3f ns: %s port %0d: chip select csb%0d low at the free clock's rising edge (%s) but no rising edge on clk%0d",
            edge_time, where, PORT, PORT, access(edge_csb, edge_web, edge_addr), PORT));
      end
      if (!rose) begin
        mc_tb_macro_clocks::stopped[PORT]++;
        if (!held)
          mc_tb_macro_clocks::error("rule 2", "never registered", $sformatf(
            "%0.3f ns: %s port %0d: clk%0d stopped before the port registered any chip select",
            edge_time, where, PORT, PORT));
        else if (held_csb !== 1'b1)
          mc_tb_macro_clocks::error("rule 2", "held", $sformatf(
            "%0.3f ns: %s port %0d: clk%0d stopped while the macro holds the %s that it registered at %0.3f ns",
            edge_time, where, PORT, PORT, access(held_csb, held_web, held_addr), held_time));
      end
    end
    pending = 1'b0;
    // The last rise becomes what the port holds for the next edge
    if (rise_time.size() > 0) begin
      held      = 1'b1;
      held_csb  = rise_csb[$];
      held_web  = rise_web[$];
      held_addr = rise_addr[$];
      held_time = rise_time[$];
    end
    rise_time.delete();
    rise_csb.delete();
    rise_web.delete();
    rise_addr.delete();
  end

endmodule

// Both ports of one 512x32 macro, bound into the model below
module mc_tb_macro_clock_check (
  input logic       clk0,
  input logic       csb0,
  input logic       web0,
  input logic [8:0] addr0,
  input logic       clk1,
  input logic       csb1,
  input logic [8:0] addr1
);

  initial
    mc_tb_macro_clocks::instances++;

  mc_tb_macro_port_clock_check #(.PORT(0)) u_port0 (
    .port_clk (clk0),
    .csb      (csb0),
    .addr     (addr0),
    .web      (web0)
  );

  mc_tb_macro_port_clock_check #(.PORT(1)) u_port1 (
    .port_clk (clk1),
    .csb      (csb1),
    .addr     (addr1),
    .web      (1'b1)
  );

  final
    mc_tb_macro_clocks::report();

endmodule

bind sky130_sram_2kbyte_1rw1r_32x512_8 mc_tb_macro_clock_check u_macro_clocks (
  .clk0  (clk0),
  .csb0  (csb0),
  .web0  (web0),
  .addr0 (addr0),
  .clk1  (clk1),
  .csb1  (csb1),
  .addr1 (addr1)
);
