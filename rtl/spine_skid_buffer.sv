// ============================================================================
// spine_skid_buffer.sv : two-entry request buffer of one lane
// ============================================================================

module spine_skid_buffer
  import bonaire_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   gate_n,

  // Request port
  input  logic                   in_valid,
  input  logic [REQ_W-1:0]       in_data,
  output logic                   in_ready,
  input  logic                   enable,

  // Slots, and the head among them
  output logic [1:0]             slot_valid,
  output logic [1:0][SLICES-1:0] slot_target,
  output logic [1:0]             slot_kept,
  output logic [1:0]             slot_popped,
  output logic [1:0]             valid_next,
  output logic                   head_valid,
  output logic [SLICES-1:0]      head_target,
  output logic [1:0]             head_older,
  output logic                   head_before,
  output logic [REQ_W-1:0]       head_data,

  // Control from the distributor and the sequencer
  input  logic                   pop,
  input  logic [1:0]             other_popped,
  input  logic [1:0]             new_older,
  input  logic                   fence_capture
);

  localparam int SLICE_W = $clog2(SLICES);

  logic                   ready_q;
  logic                   read_q;
  logic                   write_q;
  logic [1:0]             valid_q;
  logic [1:0]             before_q;
  logic [1:0][REQ_W-1:0]  data_q;
  logic [1:0][SLICES-1:0] target_q;
  logic [1:0][1:0]        older_q;

  logic                   accept;
  logic [1:0]             write;
  logic [1:0]             load;
  logic [REQ_W-1:0]       in_word;
  logic [SLICES-1:0]      in_target;

  // --------------------------------------------------------------------------
  // Pointers and slots
  // --------------------------------------------------------------------------
  // A pop moves no data, so the pop decision never fans out to the words
  assign in_ready    = ready_q & gate_n;
  assign accept      = in_valid & in_ready;
  assign write[0]    = accept & ~write_q;
  assign write[1]    = accept & write_q;
  // The free slot that the next transfer fills takes the port's word in every
  // cycle in which the buffer is ready, so that the port reset's asynchronous
  // assertion, which drops the ready output, reaches only registers that the
  // core reset resets. The word counts once the slot is valid.
  assign load[0]     = in_valid & ready_q & ~write_q;
  assign load[1]     = in_valid & ready_q & write_q;
  assign slot_popped = {pop & read_q, pop & ~read_q};
  assign slot_kept   = valid_q & ~slot_popped;
  assign valid_next  = slot_kept | write;

  // Marker bit cleared on entry
  always_comb begin
    in_word            = in_data;
    in_word[RQ_MARKER] = 1'b0;
  end

  assign in_target = SLICES'(1) << in_data[RQ_SLICE_LO +: SLICE_W];

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q  <= 1'b0;
      read_q   <= 1'b0;
      write_q  <= 1'b0;
      valid_q  <= '0;
      before_q <= '0;
    end else begin
      ready_q  <= enable & ~&valid_next;
      read_q   <= read_q ^ pop;
      write_q  <= write_q ^ accept;
      valid_q  <= valid_next;
      before_q <= (fence_capture ? slot_kept : before_q) & ~write;
    end
  end

  // Age masks name the other lane's slots holding older entries
  // The age masks take the other lane's writes, which the port reset reaches,
  // so the core reset resets them.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (load[slot]) begin
        data_q[slot]   <= in_word;
        target_q[slot] <= in_target;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        older_q[slot] <= '0;
      end else if (write[slot]) begin
        older_q[slot] <= new_older;
      end else begin
        older_q[slot] <= older_q[slot] & ~other_popped;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign slot_valid  = valid_q;
  assign slot_target = target_q;
  assign head_valid  = valid_q[read_q];
  assign head_target = target_q[read_q];
  assign head_older  = older_q[read_q];
  assign head_before = before_q[read_q];
  assign head_data   = data_q[read_q];

endmodule
