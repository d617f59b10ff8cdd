// ============================================================================
// reset_xcheck_slice.sv : four-state reset check of bonaire_slice
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_slice;
  import bonaire_pkg::*;

  localparam real PERIOD = 0.714;

  // The reset acts on the port logic at the first edge that samples rst_n low.
  localparam int RESET_EDGES = 1;
  localparam int RESET_HOLD  = 8;
  localparam int RUN_CYCLES  = 2500;

  localparam int CREDIT_DELAY = 3;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic                clk = 1'b0;
  logic                rst_n;
  logic                sreq_valid;
  logic [REQ_W-1:0]    sreq_data;
  logic                sreq_credit;
  logic                cmt_done;
  logic                cmt_early;
  logic                cfg_enable;
  logic [THRESH_W-1:0] cfg_threshold;
  logic [PAGE_W-1:0]   cfg_shadow_base;
  logic                stat_shadow_read;
  logic                stat_alloc;
  logic                stat_full;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;
  logic                media_valid;
  logic [CMD_W-1:0]    media_cmd;
  logic                media_credit;
  logic [PT_W-1:0]     pt_in;
  logic [PT_W-1:0]     pt_out;

  bonaire_slice dut (.*);

  always #(PERIOD / 2) clk = ~clk;

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  int cycle;

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      $error("reset_xcheck_slice: %s is unknown in cycle %0d (reset from cycle 1, checked from cycle %0d)",
             name, cycle, RESET_EDGES);
      $finish;
    end
  endtask

  // Sampled just before each rising edge, so every cycle counts once.
  always @(negedge clk) begin
    if (cycle >= RESET_EDGES) begin
      check_known("sreq_credit", sreq_credit);
      check_known("cmt_done", cmt_done);
      check_known("cmt_early", cmt_early);
      check_known("stat_shadow_read", stat_shadow_read);
      check_known("stat_alloc", stat_alloc);
      check_known("stat_full", stat_full);
      check_known("media_valid", media_valid);
    end
  end

  // --------------------------------------------------------------------------
  // Media controller
  // --------------------------------------------------------------------------
  // Sixteen credits after the reset, then one back for each command.
  int media_owed;
  int media_commands;
  int credit_queue[$];

  always @(posedge clk) begin
    if (!rst_n) begin
      media_owed <= MEDIA_CREDITS;
      media_credit <= 1'b0;
      credit_queue.delete();
    end else begin
      if (media_valid === 1'b1) begin
        credit_queue.push_back(cycle + CREDIT_DELAY);
        media_commands <= media_commands + 1;
      end
      if (media_owed > 0) begin
        media_credit <= 1'b1;
        media_owed <= media_owed - 1;
      end else if (credit_queue.size() > 0 && credit_queue[0] <= cycle) begin
        media_credit <= 1'b1;
        void'(credit_queue.pop_front());
      end else begin
        media_credit <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  // Reads and stores to a few pages of a few sets, sent against credits,
  // with commit markers among them.
  int credits;
  int requests;
  int markers;
  int credit_pulses;
  int dones;

  function automatic logic [REQ_W-1:0] request_word(input bit marker);
    logic [REQ_W-1:0] word;
    word = '0;
    word[RQ_HTAG_LO +: HTAG_W] = $urandom();
    word[RQ_MARKER]            = marker;
    word[RQ_STORE]             = marker ? 1'b0 : 1'($urandom_range(0, 1));
    word[RQ_LINE_LO +: LINE_W] = $urandom_range(0, LINES - 1);
    word[RQ_SET_LO +: SET_W]   = $urandom_range(0, 3);
    word[RQ_TAG_LO +: TAG_W]   = $urandom_range(0, 11);
    return word;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      credits    <= 0;
      sreq_valid <= 1'b0;
      sreq_data  <= '0;
    end else begin
      automatic bit send = (credits > 0) && ($urandom_range(0, 3) != 0);
      automatic bit marker = send && ($urandom_range(0, 59) == 0);
      credits    <= credits + int'(sreq_credit === 1'b1) - int'(send);
      sreq_valid <= send;
      sreq_data  <= send ? request_word(marker) : REQ_W'($urandom());
      requests   <= requests + int'(send);
      markers    <= markers + int'(marker);
    end
    credit_pulses <= credit_pulses + int'(sreq_credit === 1'b1);
    dones <= dones + int'(cmt_done === 1'b1);
  end

  // --------------------------------------------------------------------------
  // Other inputs
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    pt_in   <= {PT_W / 32{$urandom()}};
    scan_in <= CHAINS'($urandom());
    cycle   <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    cycle           = 0;
    media_commands  = 0;
    requests        = 0;
    markers         = 0;
    credit_pulses   = 0;
    dones           = 0;
    rst_n           = 1'b0;
    sreq_valid      = 1'b0;
    sreq_data       = '0;
    media_credit    = 1'b0;
    pt_in           = '0;
    scan_en         = 1'b0;
    scan_in         = '0;
    cfg_enable      = 1'b1;
    cfg_threshold   = THRESHOLD_RESET;
    cfg_shadow_base = PAGE_W'(32'h0001_0000);

    repeat (RESET_HOLD) @(posedge clk);
    #(PERIOD / 4) rst_n = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk);

    // A run in which the slice did nothing would prove nothing.
    if (credit_pulses < REQ_DEPTH || requests == 0 || media_commands == 0 || dones == 0) begin
      $error("reset_xcheck_slice: too little traffic: %0d credits, %0d requests, %0d commands, %0d walks",
             credit_pulses, requests, media_commands, dones);
      $finish;
    end

    $display("reset_xcheck_slice: control outputs known in cycles %0d to %0d (%0d requests, %0d markers, %0d commands, %0d walks)",
             RESET_EDGES, cycle, requests, markers, media_commands, dones);
    $finish;
  end

endmodule
