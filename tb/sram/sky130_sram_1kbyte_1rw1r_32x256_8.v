// ============================================================================
// sky130_sram_1kbyte_1rw1r_32x256_8.v
// Behavioural model of the 256x32 dual-port SRAM
// ============================================================================

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input             clk0,
  input             csb0,
  input             web0,
  input      [3:0]  wmask0,
  input      [7:0]  addr0,
  input      [31:0] din0,
  output reg [31:0] dout0,
  input             clk1,
  input             csb1,
  input      [7:0]  addr1,
  output reg [31:0] dout1
);

  localparam ROWS = 256;

  reg [31:0] memory [0:ROWS-1];

  reg        csb0_q;
  reg        web0_q;
  reg [3:0]  wmask0_q;
  reg [7:0]  addr0_q;
  reg [31:0] din0_q;
  reg        csb1_q;
  reg [7:0]  addr1_q;

  wire port0_idle          = (csb0_q === 1'b1);
  wire port0_read          = (csb0_q === 1'b0) && (web0_q === 1'b1);
  wire port0_write_certain = (csb0_q === 1'b0) && (web0_q === 1'b0);
  wire port0_write         = (csb0_q !== 1'b1) && (web0_q !== 1'b1);

  integer row;

  // Bytes with an unknown mask bit, or an unknown chip select or write
  // enable, are written as X
  function [31:0] merge;
    input [31:0] old_word;
    input [31:0] new_word;
    input [3:0]  mask;
    input        certain;
    integer b;
    begin
      merge = old_word;
      for (b = 0; b < 4; b = b + 1)
        if (certain && mask[b] === 1'b1)
          merge[8*b +: 8] = new_word[8*b +: 8];
        else if (mask[b] !== 1'b0)
          merge[8*b +: 8] = 8'hxx;
    end
  endfunction

  // Input registers
  always @(posedge clk0) begin
    csb0_q   <= csb0;
    web0_q   <= web0;
    wmask0_q <= wmask0;
    addr0_q  <= addr0;
    din0_q   <= din0;
  end

  always @(posedge clk1) begin
    csb1_q  <= csb1;
    addr1_q <= addr1;
  end

  // Port 0 access
  always @(negedge clk0) begin
    if (port0_write) begin
      if ($isunknown(addr0_q)) begin
        for (row = 0; row < ROWS; row = row + 1)
          memory[row] <= merge(memory[row], din0_q, wmask0_q, 1'b0);
      end else begin
        memory[addr0_q] <= merge(memory[addr0_q], din0_q, wmask0_q,
                                 port0_write_certain);
      end
    end

    if (port0_read)
      dout0 <= memory[addr0_q];
    else if (!port0_idle && !port0_write_certain)
      dout0 <= 32'hxxxx_xxxx;
  end

  // Port 1 access
  // A read of the row that port 0 writes in the same cycle returns undefined
  // data on the macro, so it fails the run here.
  always @(negedge clk1) begin
    if (csb1_q === 1'b0) begin
      if (port0_write_certain && addr0_q === addr1_q) begin
        $error("%m: port 1 read of row %0d during its port 0 write", addr1_q);
        dout1 <= 32'hxxxx_xxxx;
      end else if (port0_write && ($isunknown(addr0_q) || addr0_q === addr1_q)) begin
        dout1 <= 32'hxxxx_xxxx;
      end else begin
        dout1 <= memory[addr1_q];
      end
    end else if (csb1_q !== 1'b1) begin
      dout1 <= 32'hxxxx_xxxx;
    end
  end

endmodule
