// ============================================================================
// spine_row_station.sv : spine register station of one slice row
// ============================================================================

module spine_row_station
  import bonaire_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                        clk,

  // Reset chain
  input  logic                        rst_in_n,
  output logic                        rst_out_n,

  // Down from the north
  input  logic [1:0][SLICES-1:0]      down_target_in,
  input  logic [1:0][REQ_W-1:0]       down_data_in,
  input  logic [SLICES-1:0]           down_marker_in,
  input  logic                        cfg_enable_in,
  input  logic [THRESH_W-1:0]         cfg_threshold_in,
  input  logic [PAGE_W-1:0]           cfg_shadow_base_in,

  // Down to the next row
  output logic [1:0][SLICES-1:0]      down_target_out,
  output logic [1:0][REQ_W-1:0]       down_data_out,
  output logic [SLICES-1:0]           down_marker_out,
  output logic                        cfg_enable_out,
  output logic [THRESH_W-1:0]         cfg_threshold_out,
  output logic [PAGE_W-1:0]           cfg_shadow_base_out,

  // Up from the next row
  input  logic [SLICES-1:0]           up_credit_in,
  input  logic [SLICES-1:0]           up_done_in,
  input  logic [SLICES-1:0]           up_early_in,
  input  logic [SLICES-1:0]           up_shadow_read_in,
  input  logic [SLICES-1:0]           up_alloc_in,
  input  logic [SLICES-1:0]           up_full_in,

  // Up to the north
  output logic [SLICES-1:0]           up_credit_out,
  output logic [SLICES-1:0]           up_done_out,
  output logic [SLICES-1:0]           up_early_out,
  output logic [SLICES-1:0]           up_shadow_read_out,
  output logic [SLICES-1:0]           up_alloc_out,
  output logic [SLICES-1:0]           up_full_out,

  // The row's slices, index 0 west and 1 east
  output logic [1:0]                  sreq_valid,
  output logic [1:0][REQ_W-1:0]       sreq_data,
  input  logic [1:0]                  sreq_credit,
  input  logic [1:0]                  cmt_done,
  input  logic [1:0]                  cmt_early,
  input  logic [1:0]                  stat_shadow_read,
  input  logic [1:0]                  stat_alloc,
  input  logic [1:0]                  stat_full
);

  localparam logic [REQ_W-1:0] MARKER_WORD = REQ_W'(1) << RQ_MARKER;

  logic rst_q;
  logic unused_inputs;

  // --------------------------------------------------------------------------
  // Reset, one register per row
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    rst_q <= rst_in_n;
  end

  assign rst_out_n = rst_q;

  // --------------------------------------------------------------------------
  // Request words to the row's slices
  // --------------------------------------------------------------------------
  for (genvar side = 0; side < 2; side++) begin : g_side
    localparam int SLICE = ROW + side * ROWS;

    logic             pick0;
    logic             pick1;
    logic             pick_marker;
    logic             valid_q;
    logic [REQ_W-1:0] data_q;

    assign pick0       = down_target_in[0][SLICE];
    assign pick1       = down_target_in[1][SLICE];
    assign pick_marker = down_marker_in[SLICE];

    always_ff @(posedge clk) begin
      if (!rst_q) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= pick0 | pick1 | pick_marker;
      end
    end

    // Zero unless picked, so an idle port carries no stale word
    always_ff @(posedge clk) begin
      data_q <= ({REQ_W{pick0}} & down_data_in[0]) | ({REQ_W{pick1}} & down_data_in[1]) | ({REQ_W{pick_marker}} & MARKER_WORD);
    end

    assign sreq_valid[side] = valid_q;
    assign sreq_data[side]  = data_q;
  end

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cfg_enable_out      <= 1'b0;
      cfg_threshold_out   <= THRESHOLD_RESET;
      cfg_shadow_base_out <= '0;
    end else begin
      cfg_enable_out      <= cfg_enable_in;
      cfg_threshold_out   <= cfg_threshold_in;
      cfg_shadow_base_out <= cfg_shadow_base_in;
    end
  end

  // --------------------------------------------------------------------------
  // Broadcast to the rows below
  // --------------------------------------------------------------------------
  // Only targets of the rows below are carried on
  for (genvar s = 0; s < SLICES; s++) begin : g_forward
    if (s % ROWS > ROW) begin : g_below
      logic [1:0] target_q;
      logic       marker_q;

      always_ff @(posedge clk) begin
        if (!rst_q) begin
          target_q <= '0;
          marker_q <= 1'b0;
        end else begin
          target_q <= {down_target_in[1][s], down_target_in[0][s]};
          marker_q <= down_marker_in[s];
        end
      end

      assign down_target_out[0][s] = target_q[0];
      assign down_target_out[1][s] = target_q[1];
      assign down_marker_out[s]    = marker_q;
    end else begin : g_here
      assign down_target_out[0][s] = 1'b0;
      assign down_target_out[1][s] = 1'b0;
      assign down_marker_out[s]    = 1'b0;
    end
  end

  if (ROW < ROWS - 1) begin : g_data
    always_ff @(posedge clk) begin
      down_data_out <= down_data_in;
    end
  end else begin : g_last
    assign down_data_out = '0;
  end

  // Inputs of rows above and of other rows' slots stay unread
  assign unused_inputs = ^{down_target_in, down_marker_in, up_credit_in, up_done_in, up_early_in, up_shadow_read_in, up_alloc_in, up_full_in};

  // --------------------------------------------------------------------------
  // Events to the north
  // --------------------------------------------------------------------------
  // Fields: credit, done, early, shadow read, allocation, full stall
  for (genvar s = 0; s < SLICES; s++) begin : g_up
    if (s % ROWS >= ROW) begin : g_carried
      logic [5:0] source;
      logic [5:0] event_q;

      if (s % ROWS == ROW) begin : g_own
        localparam int SIDE = s / ROWS;

        assign source = {stat_full[SIDE], stat_alloc[SIDE], stat_shadow_read[SIDE], cmt_early[SIDE], cmt_done[SIDE], sreq_credit[SIDE]};
      end else begin : g_below
        assign source = {up_full_in[s], up_alloc_in[s], up_shadow_read_in[s], up_early_in[s], up_done_in[s], up_credit_in[s]};
      end

      always_ff @(posedge clk) begin
        if (!rst_q) begin
          event_q <= '0;
        end else begin
          event_q <= source;
        end
      end

      assign up_credit_out[s]      = event_q[0];
      assign up_done_out[s]        = event_q[1];
      assign up_early_out[s]       = event_q[2];
      assign up_shadow_read_out[s] = event_q[3];
      assign up_alloc_out[s]       = event_q[4];
      assign up_full_out[s]        = event_q[5];
    end else begin : g_above
      assign up_credit_out[s]      = 1'b0;
      assign up_done_out[s]        = 1'b0;
      assign up_early_out[s]       = 1'b0;
      assign up_shadow_read_out[s] = 1'b0;
      assign up_alloc_out[s]       = 1'b0;
      assign up_full_out[s]        = 1'b0;
    end
  end

endmodule
