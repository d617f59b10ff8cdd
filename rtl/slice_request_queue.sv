// ============================================================================
// slice_request_queue.sv : request queue with replay and credit return
// ============================================================================

module slice_request_queue
  import bonaire_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                port_rst_n,
  input  logic                test_enable,

  input  logic                sreq_valid,
  input  logic [REQ_W-1:0]    sreq_data,
  output logic                sreq_credit,

  input  logic                init_credits,
  input  logic                dequeue,
  input  logic                retire,
  input  logic                rewind,

  output logic                head_valid,
  output logic                head_store,
  output logic                head_marker,
  output logic [SET_W-1:0]    head_set,
  output logic [TAG_W-1:0]    head_tag,
  output logic [LINE_W-1:0]   head_line,
  output logic [HTAG_W-1:0]   head_htag
);

  // Four places beyond the credited depth hold the lookups in flight, which
  // a wait sends back to the queue after their credits have been returned.
  localparam int DEPTH  = REQ_DEPTH + 4;
  localparam int PTR_W  = $clog2(DEPTH);
  localparam int CNT_W  = $clog2(DEPTH + 1);
  localparam int WORD_W = HTAG_W + 2 + TAG_W + SET_W + LINE_W;

  // --------------------------------------------------------------------------
  // Port register
  // --------------------------------------------------------------------------
  logic                port_valid;
  logic [WORD_W-1:0]   port_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= sreq_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_word <= {sreq_data[RQ_HTAG_LO +: HTAG_W],
                  sreq_data[RQ_MARKER],
                  sreq_data[RQ_STORE],
                  sreq_data[RQ_TAG_LO +: TAG_W],
                  sreq_data[RQ_SET_LO +: SET_W],
                  sreq_data[RQ_LINE_LO +: LINE_W]};
  end

  // --------------------------------------------------------------------------
  // Storage and pointers
  // --------------------------------------------------------------------------
  // write_ptr  next free place
  // read_ptr   next word to look up
  // retire_ptr oldest word not yet retired
  logic [WORD_W-1:0]   word_mem [DEPTH];
  logic [PTR_W-1:0]    write_ptr;
  logic [PTR_W-1:0]    read_ptr;
  logic [PTR_W-1:0]    retire_ptr;
  logic [CNT_W-1:0]    pending;
  logic [2:0]          in_flight;
  logic [2:0]          replayed;
  logic [WORD_W-1:0]   head_word;
  logic                from_port;
  logic                first_time;

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    if (ptr == PTR_W'(DEPTH - 1)) begin
      return '0;
    end
    return ptr + PTR_W'(1);
  endfunction

  assign from_port  = pending == '0;
  assign head_valid = !from_port || port_valid;
  assign head_word  = from_port ? port_word : word_mem[read_ptr];
  assign first_time = replayed == '0;

  assign {head_htag, head_marker, head_store, head_tag, head_set, head_line} = head_word;

  // Queue places, each on a clock of its own that runs only when written
  for (genvar place = 0; place < DEPTH; place++) begin : g_place
    logic place_clk;

    clock_gate u_place_gate (
      .clk         (clk),
      .enable      (port_valid && (write_ptr == PTR_W'(place))),
      .test_enable (test_enable),
      .gated_clk   (place_clk)
    );

    logic [WORD_W-1:0] place_word;

    always_ff @(posedge place_clk) begin
      place_word <= port_word;
    end

    assign word_mem[place] = place_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= '0;
      read_ptr   <= '0;
      retire_ptr <= '0;
      pending    <= '0;
      in_flight  <= '0;
      replayed   <= '0;
    end else begin
      if (port_valid) begin
        write_ptr <= next_ptr(write_ptr);
      end
      if (retire) begin
        retire_ptr <= next_ptr(retire_ptr);
      end
      if (rewind) begin
        read_ptr  <= retire_ptr;
        pending   <= pending + CNT_W'(port_valid) + CNT_W'(in_flight);
        replayed  <= replayed + in_flight;
        in_flight <= '0;
      end else begin
        if (dequeue) begin
          read_ptr <= next_ptr(read_ptr);
          if (!first_time) begin
            replayed <= replayed - 3'd1;
          end
        end
        pending   <= pending + CNT_W'(port_valid) - CNT_W'(dequeue);
        in_flight <= in_flight + 3'(dequeue) - 3'(retire);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------
  // A word returns its credit the first time it is looked up.
  logic [4:0] owed;
  logic [4:0] owed_now;
  logic       credit_now;
  logic       credit_q;

  assign owed_now   = owed + 5'(dequeue && first_time);
  assign credit_now = owed_now != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed     <= '0;
      credit_q <= 1'b0;
    end else begin
      credit_q <= credit_now;
      owed     <= owed_now - 5'(credit_now) + (init_credits ? 5'(REQ_DEPTH) : 5'd0);
    end
  end

  assign sreq_credit = credit_q && port_rst_n;

endmodule
