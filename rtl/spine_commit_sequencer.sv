// ============================================================================
// spine_commit_sequencer.sv : one commit sequence at a time
// ============================================================================

module spine_commit_sequencer
  import bonaire_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              gate_n,

  // Host commit
  input  logic              commit_req,
  output logic              commit_done,

  // Slices
  input  logic [SLICES-1:0] slice_done,
  input  logic [SLICES-1:0] slice_early,

  // Distributor
  input  logic              drained,
  input  logic [SLICES-1:0] marker_sent,
  output logic              fence,
  output logic              fence_capture,
  output logic [SLICES-1:0] marker_pending,

  // Counters and status
  output logic              sequence_end,
  output logic              early_start,
  output logic              running,
  output logic              host_held,
  output logic              early_held
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    MARK,
    WAIT
  } state_t;

  state_t            state_q;
  logic              commit_req_q;
  logic              commit_done_q;
  logic              host_held_q;
  logic              early_held_q;
  logic              host_sequence_q;
  logic [SLICES-1:0] pending_q;
  logic [SLICES-1:0] done_seen_q;

  logic              host_now;
  logic              early_now;
  logic              start;
  logic              finish;
  logic [SLICES-1:0] pending_left;
  logic [SLICES-1:0] done_next;

  // --------------------------------------------------------------------------
  // Start and end
  // --------------------------------------------------------------------------
  assign host_now     = commit_req_q | host_held_q;
  assign early_now    = |slice_early | early_held_q;
  assign start        = (state_q == IDLE) & (host_now | early_now);
  assign pending_left = pending_q & ~marker_sent;
  assign done_next    = done_seen_q | slice_done;
  assign finish       = (state_q == WAIT) & &done_next;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      commit_req_q    <= 1'b0;
      commit_done_q   <= 1'b0;
      host_held_q     <= 1'b0;
      early_held_q    <= 1'b0;
      host_sequence_q <= 1'b0;
      pending_q       <= '0;
      done_seen_q     <= '0;
    end else begin
      commit_req_q  <= commit_req;
      commit_done_q <= finish & host_sequence_q;

      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained) begin
            state_q   <= MARK;
            pending_q <= '1;
          end
        end
        MARK: begin
          pending_q <= pending_left;
          if (pending_left == '0) begin
            state_q <= WAIT;
          end
        end
        default: begin
          if (finish) begin
            state_q <= IDLE;
          end
        end
      endcase

      // Requests held until the next start
      if (start) begin
        host_held_q     <= 1'b0;
        early_held_q    <= 1'b0;
        host_sequence_q <= host_now;
        done_seen_q     <= '0;
      end else begin
        host_held_q     <= host_held_q | commit_req_q;
        early_held_q    <= early_held_q | |slice_early;
        done_seen_q     <= done_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign commit_done    = commit_done_q & gate_n;
  assign fence          = (state_q == DRAIN) | (state_q == MARK);
  assign fence_capture  = start;
  assign marker_pending = pending_q;
  assign sequence_end   = finish;
  assign early_start    = start & ~host_now;
  assign running        = state_q != IDLE;
  assign host_held      = host_held_q;
  assign early_held     = early_held_q;

endmodule
