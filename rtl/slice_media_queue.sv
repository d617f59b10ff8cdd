// ============================================================================
// slice_media_queue.sv : media command queue and credit counter
// ============================================================================

module slice_media_queue
  import bonaire_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               port_rst_n,
  input  logic               test_enable,

  input  logic               req_valid,
  input  logic [CMD_W-1:0]   req_cmd,
  input  logic               walk_valid,
  input  logic [CMD_W-1:0]   walk_cmd,
  output logic [3:0]         used,

  output logic               media_valid,
  output logic [CMD_W-1:0]   media_cmd,
  input  logic               media_credit
);

  localparam int PTR_W = $clog2(MEDIA_DEPTH);
  localparam int CNT_W = $clog2(MEDIA_DEPTH + 1);
  localparam int CRD_W = $clog2(MEDIA_CREDITS + 1);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  logic               in_valid;
  logic [CMD_W-1:0]   in_cmd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= req_valid || walk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      in_cmd <= req_cmd;
    end else if (walk_valid) begin
      in_cmd <= walk_cmd;
    end
  end

  // --------------------------------------------------------------------------
  // Queue
  // --------------------------------------------------------------------------
  logic [CMD_W-1:0]   queue_mem [MEDIA_DEPTH];
  logic [PTR_W-1:0]   write_ptr;
  logic [PTR_W-1:0]   read_ptr;
  logic [CNT_W-1:0]   count;
  logic [CRD_W-1:0]   credits;
  logic               credit_in;
  logic               send;
  logic               from_queue;
  logic               push;

  assign from_queue = count != '0;
  assign send       = (credits != '0) && (from_queue || in_valid);
  assign push       = in_valid && (from_queue || !send);
  assign used       = 4'(count) + 4'(in_valid);

  // Queue places, each on a clock of its own that runs only when written
  for (genvar place = 0; place < MEDIA_DEPTH; place++) begin : g_place
    logic place_clk;

    clock_gate u_place_gate (
      .clk         (clk),
      .enable      (push && (write_ptr == PTR_W'(place))),
      .test_enable (test_enable),
      .gated_clk   (place_clk)
    );

    logic [CMD_W-1:0] place_word;

    always_ff @(posedge place_clk) begin
      place_word <= in_cmd;
    end

    assign queue_mem[place] = place_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + PTR_W'(1);
      end
      if (send && from_queue) begin
        read_ptr <= read_ptr + PTR_W'(1);
      end
      count <= count + CNT_W'(push) - CNT_W'(send && from_queue);
    end
  end

  // --------------------------------------------------------------------------
  // Media credits and output register
  // --------------------------------------------------------------------------
  // These follow the port reset, a cycle ahead of the rest of the slice, so
  // that a credit in the first cycle after the reset is counted and no
  // command leaves once the reset has been seen.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      credit_in <= 1'b0;
      credits   <= '0;
    end else begin
      credit_in <= media_credit;
      credits   <= credits + CRD_W'(credit_in) - CRD_W'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      media_valid <= 1'b0;
      media_cmd   <= '0;
    end else begin
      media_valid <= send;
      if (send) begin
        media_cmd <= from_queue ? queue_mem[read_ptr] : in_cmd;
      end
    end
  end

endmodule
