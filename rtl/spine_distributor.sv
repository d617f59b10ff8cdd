// ============================================================================
// spine_distributor.sv : credit check, lane order and dispatch register
// ============================================================================

module spine_distributor
  import bonaire_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Lanes, index [lane] and [lane][slot]
  input  logic [1:0][1:0]             slot_valid,
  input  logic [1:0][1:0][SLICES-1:0] slot_target,
  input  logic [1:0]                  head_valid,
  input  logic [1:0][SLICES-1:0]      head_target,
  input  logic [1:0][1:0]             head_older,
  input  logic [1:0]                  head_before,
  input  logic [1:0][REQ_W-1:0]       head_data,
  output logic [1:0]                  pop,

  // Commit sequencer
  input  logic                        fence,
  input  logic [SLICES-1:0]           marker_pending,
  output logic [SLICES-1:0]           marker_sent,

  // Returned credits
  input  logic [SLICES-1:0]           credit_return,
  output logic                        slices_ready,

  // Down the spine
  output logic [1:0][SLICES-1:0]      down_target,
  output logic [1:0][REQ_W-1:0]       down_data,
  output logic [SLICES-1:0]           down_marker
);

  // Thermometer count, bit k set while more than k credits are held
  logic [SLICES-1:0][REQ_DEPTH-1:0] credit_q;
  logic [SLICES-1:0]                ready_seen_q;

  logic [SLICES-1:0]                credit_ok;
  logic [SLICES-1:0]                sent;
  logic [1:0]                       has_credit;
  logic [1:0]                       conflict;
  logic [1:0]                       pass;

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_ok[s] = credit_q[s][0];
    end
  end

  // A head waits for an older entry of the other lane to its slice
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    localparam int OTHER = 1 - lane;

    always_comb begin
      conflict[lane] = 1'b0;
      for (int slot = 0; slot < 2; slot++) begin
        if (head_older[lane][slot] && slot_valid[OTHER][slot] && |(head_target[lane] & slot_target[OTHER][slot])) begin
          conflict[lane] = 1'b1;
        end
      end
    end

    assign has_credit[lane] = |(head_target[lane] & credit_ok);
    assign pass[lane]       = ~fence | head_before[lane];
    assign pop[lane]        = head_valid[lane] & has_credit[lane] & ~conflict[lane] & pass[lane];
  end

  // Markers are pending only while both lanes are fenced
  assign marker_sent = marker_pending & credit_ok;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      sent[s] = (pop[0] & head_target[0][s]) | (pop[1] & head_target[1][s]) | marker_sent[s];
    end
  end

  // --------------------------------------------------------------------------
  // Credit counters
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q     <= '0;
      ready_seen_q <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        case ({credit_return[s], sent[s]})
          2'b10:   credit_q[s] <= {credit_q[s][REQ_DEPTH-2:0], 1'b1};
          2'b01:   credit_q[s] <= {1'b0, credit_q[s][REQ_DEPTH-1:1]};
          default: credit_q[s] <= credit_q[s];
        endcase
      end
      ready_seen_q <= ready_seen_q | credit_return;
    end
  end

  assign slices_ready = &ready_seen_q;

  // --------------------------------------------------------------------------
  // Dispatch register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      down_target <= '0;
      down_marker <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        down_target[lane] <= pop[lane] ? head_target[lane] : '0;
      end
      down_marker <= marker_sent;
    end
  end

  // Word follows the head every cycle, the target qualifies it
  always_ff @(posedge clk) begin
    down_data <= head_data;
  end

endmodule
