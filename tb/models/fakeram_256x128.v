// ============================================================================
// fakeram_256x128.v : simulation model of the 256 x 128 SRAM macro
// ============================================================================

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  integer i;

`ifdef SRAM_ENABLE_CHECK
  // Pins at each sampling edge and the chip enable's level, for the benches'
  // chip-enable and clock checks
  int probe;

  initial probe = sram_enable_pkg::enrol($sformatf("%m"));

  always @(posedge clk)
    sram_enable_pkg::sample(probe, ce_in, we_in, addr_in, wd_in == 128'b0);

  always @(ce_in)
    sram_enable_pkg::enable_level(probe, ce_in);
`endif

  // Contents start unknown
  initial begin
    for (i = 0; i < 256; i = i + 1)
      mem[i] = {128{1'bx}};
    rd_out = {128{1'bx}};
  end

  // Whole-word write, registered read
  // The output after a write, or after a cycle without the chip enable, is
  // unknown, so that no design can rely on a value the macro does not give.
  // An unknown enable, write enable or address spoils every word.
  always @(posedge clk) begin
    if ((ce_in !== 1'b0) && (ce_in !== 1'b1)) begin
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end
    else if (ce_in == 1'b0) begin
      rd_out <= {128{1'bx}};
    end
    else if ((^addr_in === 1'bx) || (^we_in === 1'bx)) begin
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end
    else if (we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {128{1'bx}};
    end
    else begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
