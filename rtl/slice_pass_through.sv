// ============================================================================
// slice_pass_through.sv : one register on each bit of the north-south bus
// ============================================================================

module slice_pass_through
  import bonaire_pkg::*;
(
  input  logic              clk,
  input  logic [PT_W-1:0]   pt_in,
  output logic [PT_W-1:0]   pt_out
);

  always_ff @(posedge clk) begin
    pt_out <= pt_in;
  end

endmodule
