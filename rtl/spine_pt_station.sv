// ============================================================================
// spine_pt_station.sv : north register of one pass-through column
// ============================================================================

module spine_pt_station
  import bonaire_pkg::*;
(
  input  logic            clk,
  input  logic [PT_W-1:0] pt_in,
  output logic [PT_W-1:0] pt_out
);

  always_ff @(posedge clk) begin
    pt_out <= pt_in;
  end

endmodule
