// ============================================================================
// spine_north.sv : north end of the spine on the core clock
// ============================================================================

module spine_north
  import bonaire_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   gate_n,

  // Request lanes
  input  logic                   req0_valid,
  output logic                   req0_ready,
  input  logic [REQ_W-1:0]       req0_data,
  input  logic                   req1_valid,
  output logic                   req1_ready,
  input  logic [REQ_W-1:0]       req1_data,

  // Commit
  input  logic                   commit_req,
  output logic                   commit_done,

  // Handshake with the AXI4-Lite slave
  input  logic                   csr_req,
  input  logic                   csr_write,
  input  logic [11:0]            csr_addr,
  input  logic [31:0]            csr_wdata,
  input  logic [3:0]             csr_wstrb,
  output logic                   csr_ack,
  output logic [31:0]            csr_rdata,

  // Down the spine
  output logic [1:0][SLICES-1:0] down_target,
  output logic [1:0][REQ_W-1:0]  down_data,
  output logic [SLICES-1:0]      down_marker,
  output logic                   cfg_enable,
  output logic [THRESH_W-1:0]    cfg_threshold,
  output logic [PAGE_W-1:0]      cfg_shadow_base,

  // Up the spine
  input  logic [SLICES-1:0]      up_credit,
  input  logic [SLICES-1:0]      up_done,
  input  logic [SLICES-1:0]      up_early,
  input  logic [SLICES-1:0]      up_shadow_read,
  input  logic [SLICES-1:0]      up_alloc,
  input  logic [SLICES-1:0]      up_full
);

  logic [1:0]                  in_valid;
  logic [1:0]                  in_ready;
  logic [1:0][REQ_W-1:0]       in_data;

  logic [1:0][1:0]             slot_valid;
  logic [1:0][1:0][SLICES-1:0] slot_target;
  logic [1:0][1:0]             slot_kept;
  logic [1:0][1:0]             slot_popped;
  logic [1:0][1:0]             valid_next;
  logic [1:0][1:0]             new_older;
  logic [1:0]                  head_valid;
  logic [1:0][SLICES-1:0]      head_target;
  logic [1:0][1:0]             head_older;
  logic [1:0]                  head_before;
  logic [1:0][REQ_W-1:0]       head_data;
  logic [1:0]                  pop;

  logic                        slices_ready;
  logic                        drained;
  logic                        fence;
  logic                        fence_capture;
  logic [SLICES-1:0]           marker_pending;
  logic [SLICES-1:0]           marker_sent;
  logic                        sequence_end;
  logic                        early_start;
  logic                        running;
  logic                        host_held;
  logic                        early_held;
  logic [1:0][1:0]             unused_slot;

  assign in_valid   = {req1_valid, req0_valid};
  assign in_data    = {req1_data, req0_data};
  assign req0_ready = in_ready[0];
  assign req1_ready = in_ready[1];

  // --------------------------------------------------------------------------
  // Skid buffers
  // --------------------------------------------------------------------------
  // Ages are kept as masks of the other lane's slots that hold older entries.
  // Lane 0 wins a tie, so its entry of the same cycle counts as older.
  assign new_older[0] = slot_kept[1];
  assign new_older[1] = valid_next[0];
  assign unused_slot  = {valid_next[1], slot_kept[0]};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    spine_skid_buffer u_skid (
      .clk           (clk),
      .rst_n         (rst_n),
      .gate_n        (gate_n),
      .in_valid      (in_valid[lane]),
      .in_data       (in_data[lane]),
      .in_ready      (in_ready[lane]),
      .enable        (slices_ready),
      .slot_valid    (slot_valid[lane]),
      .slot_target   (slot_target[lane]),
      .slot_kept     (slot_kept[lane]),
      .slot_popped   (slot_popped[lane]),
      .valid_next    (valid_next[lane]),
      .head_valid    (head_valid[lane]),
      .head_target   (head_target[lane]),
      .head_older    (head_older[lane]),
      .head_before   (head_before[lane]),
      .head_data     (head_data[lane]),
      .pop           (pop[lane]),
      .other_popped  (slot_popped[1-lane]),
      .new_older     (new_older[lane]),
      .fence_capture (fence_capture)
    );
  end

  assign drained = ~(head_valid[0] & head_before[0]) & ~(head_valid[1] & head_before[1]);

  // --------------------------------------------------------------------------
  // Distributor
  // --------------------------------------------------------------------------
  spine_distributor u_distributor (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_valid     (slot_valid),
    .slot_target    (slot_target),
    .head_valid     (head_valid),
    .head_target    (head_target),
    .head_older     (head_older),
    .head_before    (head_before),
    .head_data      (head_data),
    .pop            (pop),
    .fence          (fence),
    .marker_pending (marker_pending),
    .marker_sent    (marker_sent),
    .credit_return  (up_credit),
    .slices_ready   (slices_ready),
    .down_target    (down_target),
    .down_data      (down_data),
    .down_marker    (down_marker)
  );

  // --------------------------------------------------------------------------
  // Commit sequencer
  // --------------------------------------------------------------------------
  spine_commit_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (rst_n),
    .gate_n         (gate_n),
    .commit_req     (commit_req),
    .commit_done    (commit_done),
    .slice_done     (up_done),
    .slice_early    (up_early),
    .drained        (drained),
    .marker_sent    (marker_sent),
    .fence          (fence),
    .fence_capture  (fence_capture),
    .marker_pending (marker_pending),
    .sequence_end   (sequence_end),
    .early_start    (early_start),
    .running        (running),
    .host_held      (host_held),
    .early_held     (early_held)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------
  spine_csr_file u_csr_file (
    .clk              (clk),
    .rst_n            (rst_n),
    .csr_req          (csr_req),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_ack          (csr_ack),
    .csr_rdata        (csr_rdata),
    .running          (running),
    .host_held        (host_held),
    .early_held       (early_held),
    .slices_ready     (slices_ready),
    .sequence_end     (sequence_end),
    .early_start      (early_start),
    .stat_shadow_read (up_shadow_read),
    .stat_alloc       (up_alloc),
    .stat_full        (up_full),
    .cfg_enable       (cfg_enable),
    .cfg_threshold    (cfg_threshold),
    .cfg_shadow_base  (cfg_shadow_base)
  );

endmodule
