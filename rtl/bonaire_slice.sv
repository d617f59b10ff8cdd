// ============================================================================
// bonaire_slice.sv : one Bonaire-SRE slice partition
// ============================================================================

module bonaire_slice
  import bonaire_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  sreq_valid,
  input  logic [REQ_W-1:0]      sreq_data,
  output logic                  sreq_credit,

  output logic                  cmt_done,
  output logic                  cmt_early,

  input  logic                  cfg_enable,
  input  logic [THRESH_W-1:0]   cfg_threshold,
  input  logic [PAGE_W-1:0]     cfg_shadow_base,

  output logic                  stat_shadow_read,
  output logic                  stat_alloc,
  output logic                  stat_full,

  input  logic                  scan_en,
  input  logic [CHAINS-1:0]     scan_in,
  output logic [CHAINS-1:0]     scan_out,

  output logic                  media_valid,
  output logic [CMD_W-1:0]      media_cmd,
  input  logic                  media_credit,

  input  logic [PT_W-1:0]       pt_in,
  output logic [PT_W-1:0]       pt_out
);

  // Scan is stitched in the layout
  assign scan_out = '0;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // --------------------------------------------------------------------------
  // Reset distribution
  // --------------------------------------------------------------------------
  // Each unit takes its reset from a register of its own, so that the reset
  // tree has a whole cycle. The units leave reset one cycle after the port.
  logic              queue_rst_n;
  logic              pipe_rst_n;
  logic              table_rst_n;
  logic              select_rst_n;
  logic              walker_rst_n;
  logic              media_rst_n;
  logic [WAYS-1:0]   way_rst_n;

  always_ff @(posedge clk) begin
    queue_rst_n  <= rst_n;
    pipe_rst_n   <= rst_n;
    table_rst_n  <= rst_n;
    select_rst_n <= rst_n;
    walker_rst_n <= rst_n;
    media_rst_n  <= rst_n;
    way_rst_n    <= {WAYS{rst_n}};
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic                  enable_q;
  logic [THRESH_W-1:0]   threshold_q;
  logic [PAGE_W-1:0]     shadow_base_q;

  always_ff @(posedge clk) begin
    if (!select_rst_n) begin
      enable_q      <= 1'b0;
      threshold_q   <= THRESHOLD_RESET;
      shadow_base_q <= '0;
    end else begin
      enable_q      <= cfg_enable;
      threshold_q   <= cfg_threshold;
      shadow_base_q <= cfg_shadow_base;
    end
  end

  // --------------------------------------------------------------------------
  // Request queue
  // --------------------------------------------------------------------------
  logic                  head_valid;
  logic                  head_store;
  logic                  head_marker;
  logic [SET_W-1:0]      head_set;
  logic [TAG_W-1:0]      head_tag;
  logic [LINE_W-1:0]     head_line;
  logic [HTAG_W-1:0]     head_htag;
  logic                  dequeue;
  logic                  init_credits;
  logic                  retire;
  logic                  flush;
  logic                  waiting;

  slice_request_queue u_request_queue (
    .clk          (clk),
    .rst_n        (queue_rst_n),
    .port_rst_n   (rst_n),
    .test_enable  (scan_en),
    .sreq_valid   (sreq_valid),
    .sreq_data    (sreq_data),
    .sreq_credit  (sreq_credit),
    .init_credits (init_credits),
    .dequeue      (dequeue),
    .retire       (retire),
    .rewind       (flush),
    .head_valid   (head_valid),
    .head_store   (head_store),
    .head_marker  (head_marker),
    .head_set     (head_set),
    .head_tag     (head_tag),
    .head_line    (head_line),
    .head_htag    (head_htag)
  );

  // --------------------------------------------------------------------------
  // Request pipeline
  // --------------------------------------------------------------------------
  logic                          way_write;
  logic                          walk_want_read;
  logic [SET_W-1:0]              walk_read_set;
  logic                          walk_due;
  logic                          walk_processing;
  logic                          walk_read_grant;
  logic                          slot_free;
  logic                          media_room;
  logic [3:0]                    media_used;
  logic                          issue_read;
  logic                          issue_init;
  logic [SET_W-1:0]              issue_set;
  logic [TAG_W-1:0]              s2_tag;
  logic [LINE_W-1:0]             s2_line;
  logic [SET_W-1:0]              s3_set;
  logic [TAG_W-1:0]              s3_tag;
  logic [LINE_W-1:0]             s3_line;
  logic                          s4_request;
  logic                          s4_marker;
  logic                          s4_walk_read;
  logic                          s4_hole;
  logic                          s4_store;
  logic [SET_W-1:0]              s4_set;
  logic [TAG_W-1:0]              s4_tag;
  logic [LINE_W-1:0]             s4_line;
  logic [HTAG_W-1:0]             s4_htag;
  logic [WAYS-1:0][PAGE_W-1:0]   s4_new_shadow;

  slice_request_pipe u_request_pipe (
    .clk             (clk),
    .rst_n           (pipe_rst_n),
    .head_valid      (head_valid),
    .head_store      (head_store),
    .head_marker     (head_marker),
    .head_set        (head_set),
    .head_tag        (head_tag),
    .head_line       (head_line),
    .head_htag       (head_htag),
    .dequeue         (dequeue),
    .init_credits    (init_credits),
    .flush           (flush),
    .waiting         (waiting),
    .way_write       (way_write),
    .walk_want_read  (walk_want_read),
    .walk_read_set   (walk_read_set),
    .walk_due        (walk_due),
    .walk_processing (walk_processing),
    .walk_read_grant (walk_read_grant),
    .slot_free       (slot_free),
    .media_room      (media_room),
    .media_used      (media_used),
    .cfg_shadow_base (shadow_base_q),
    .issue_read      (issue_read),
    .issue_init      (issue_init),
    .issue_set       (issue_set),
    .s2_tag          (s2_tag),
    .s2_line         (s2_line),
    .s3_set          (s3_set),
    .s3_tag          (s3_tag),
    .s3_line         (s3_line),
    .s4_request      (s4_request),
    .s4_marker       (s4_marker),
    .s4_walk_read    (s4_walk_read),
    .s4_hole         (s4_hole),
    .s4_store        (s4_store),
    .s4_set          (s4_set),
    .s4_tag          (s4_tag),
    .s4_line         (s4_line),
    .s4_htag         (s4_htag),
    .s4_new_shadow   (s4_new_shadow)
  );

  // --------------------------------------------------------------------------
  // Way units
  // --------------------------------------------------------------------------
  logic [EPOCH_W-1:0]            epoch;
  logic [1:0]                    newest_kind;
  logic [WAY_W-1:0]              newest_way;
  logic [SET_W-1:0]              newest_set;
  logic [TAG_W-1:0]              newest_tag;
  logic [LINE_W-1:0]             newest_line;
  logic [PAGE_W-1:0]             newest_shadow;
  logic [EPOCH_W-1:0]            newest_epoch;

  logic [WAYS-1:0]               lookup_valid;
  logic [WAYS-1:0]               lookup_hit;
  logic [WAYS-1:0]               lookup_current;
  logic [WAYS-1:0]               lookup_line;
  logic [WAYS-1:0][PAGE_W-1:0]   lookup_shadow;

  logic                          walk_accept;
  logic [WAYS-1:0]               walk_advance;
  logic [WAYS-1:0]               way_ready;
  logic [WAYS-1:0][TAG_W-1:0]    way_tag;
  logic [WAYS-1:0][PAGE_W-1:0]   way_shadow;
  logic [WAYS-1:0][LINE_W-1:0]   way_line;
  logic [WAYS-1:0]               way_swap_mode;
  logic [WAYS-1:0]               way_swap_cmd;
  logic [WAYS-1:0]               way_last;
  logic [WAYS-1:0]               way_none;

  assign way_write = newest_kind != 2'd0;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    slice_way_unit #(
      .WAY (way)
    ) u_way (
      .clk            (clk),
      .rst_n          (way_rst_n[way]),
      .test_enable    (scan_en),
      .issue_read     (issue_read),
      .issue_init     (issue_init),
      .issue_set      (issue_set),
      .op_tag         (s2_tag),
      .op_line        (s2_line),
      .current_epoch  (epoch),
      .next_set       (s4_set),
      .write_kind     (newest_kind),
      .write_way      (newest_way),
      .write_set      (newest_set),
      .write_line     (newest_line),
      .write_tag      (newest_tag),
      .write_shadow   (newest_shadow),
      .write_epoch    (newest_epoch),
      .lookup_valid   (lookup_valid[way]),
      .lookup_hit     (lookup_hit[way]),
      .lookup_current (lookup_current[way]),
      .lookup_line    (lookup_line[way]),
      .lookup_shadow  (lookup_shadow[way]),
      .walk_accept    (walk_accept),
      .walk_advance   (walk_advance[way]),
      .threshold      (threshold_q),
      .walk_ready     (way_ready[way]),
      .walk_tag       (way_tag[way]),
      .walk_shadow    (way_shadow[way]),
      .walk_line      (way_line[way]),
      .walk_swap_mode (way_swap_mode[way]),
      .walk_swap_cmd  (way_swap_cmd[way]),
      .walk_last      (way_last[way]),
      .walk_none      (way_none[way])
    );
  end

  // --------------------------------------------------------------------------
  // In-flight page table
  // --------------------------------------------------------------------------
  logic [1:0]                    entry_kind;
  logic                          entry_new;
  logic                          walk_start;
  logic [WAY_W-1:0]              entry_way;
  logic [PAGE_W-1:0]             entry_shadow;
  logic                          clear_valid;
  logic [WAY_W-1:0]              clear_way;
  logic [SET_W-1:0]              clear_set;

  logic [WAYS-1:0]               merged_valid;
  logic [WAYS-1:0]               merged_hit;
  logic [WAYS-1:0]               merged_current;
  logic [WAYS-1:0]               merged_line;
  logic [WAYS-1:0][PAGE_W-1:0]   merged_shadow;

  assign entry_new = entry_kind == 2'd1;

  slice_page_table u_page_table (
    .clk            (clk),
    .rst_n          (table_rst_n),
    .entry_kind     (entry_kind),
    .entry_way      (entry_way),
    .entry_set      (s4_set),
    .entry_tag      (s4_tag),
    .entry_line     (s4_line),
    .entry_shadow   (entry_shadow),
    .entry_epoch    (epoch),
    .epoch_change   (walk_start),
    .clear_valid    (clear_valid),
    .clear_way      (clear_way),
    .clear_set      (clear_set),
    .s4_request     (s4_request),
    .s4_set         (s4_set),
    .s4_tag         (s4_tag),
    .s4_line        (s4_line),
    .s3_set         (s3_set),
    .s3_tag         (s3_tag),
    .s3_line        (s3_line),
    .lookup_valid   (lookup_valid),
    .lookup_hit     (lookup_hit),
    .lookup_current (lookup_current),
    .lookup_line    (lookup_line),
    .lookup_shadow  (lookup_shadow),
    .merged_valid   (merged_valid),
    .merged_hit     (merged_hit),
    .merged_current (merged_current),
    .merged_line    (merged_line),
    .merged_shadow  (merged_shadow),
    .newest_kind    (newest_kind),
    .newest_way     (newest_way),
    .newest_set     (newest_set),
    .newest_tag     (newest_tag),
    .newest_line    (newest_line),
    .newest_shadow  (newest_shadow),
    .newest_epoch   (newest_epoch)
  );

  // --------------------------------------------------------------------------
  // Way select
  // --------------------------------------------------------------------------
  logic                  req_cmd_valid;
  logic [CMD_W-1:0]      req_cmd;
  logic                  walk_active;
  logic                  walk_marker;

  slice_way_select u_way_select (
    .clk              (clk),
    .rst_n            (select_rst_n),
    .port_rst_n       (rst_n),
    .s4_request       (s4_request),
    .s4_marker        (s4_marker),
    .s4_store         (s4_store),
    .s4_set           (s4_set),
    .s4_tag           (s4_tag),
    .s4_line          (s4_line),
    .s4_htag          (s4_htag),
    .s4_new_shadow    (s4_new_shadow),
    .merged_valid     (merged_valid),
    .merged_hit       (merged_hit),
    .merged_current   (merged_current),
    .merged_line      (merged_line),
    .merged_shadow    (merged_shadow),
    .cfg_enable       (enable_q),
    .walk_active      (walk_active),
    .newest_kind      (newest_kind),
    .newest_set       (newest_set),
    .entry_kind       (entry_kind),
    .entry_way        (entry_way),
    .entry_shadow     (entry_shadow),
    .cmd_valid        (req_cmd_valid),
    .cmd_word         (req_cmd),
    .retire           (retire),
    .flush            (flush),
    .waiting          (waiting),
    .epoch            (epoch),
    .walk_start       (walk_start),
    .walk_marker      (walk_marker),
    .stat_shadow_read (stat_shadow_read),
    .stat_alloc       (stat_alloc),
    .stat_full        (stat_full),
    .cmt_early        (cmt_early)
  );

  // --------------------------------------------------------------------------
  // Commit walker
  // --------------------------------------------------------------------------
  logic                  walk_cmd_valid;
  logic [CMD_W-1:0]      walk_cmd;

  slice_commit_walker u_commit_walker (
    .clk            (clk),
    .rst_n          (walker_rst_n),
    .port_rst_n     (rst_n),
    .start          (walk_start),
    .start_marker   (walk_marker),
    .alloc          (entry_new),
    .alloc_set      (s4_set),
    .s4_walk_read   (s4_walk_read),
    .s4_set         (s4_set),
    .hole           (s4_hole),
    .lookup_valid   (lookup_valid),
    .lookup_current (lookup_current),
    .way_ready      (way_ready),
    .way_tag        (way_tag),
    .way_shadow     (way_shadow),
    .way_line       (way_line),
    .way_swap_mode  (way_swap_mode),
    .way_swap_cmd   (way_swap_cmd),
    .way_last       (way_last),
    .way_none       (way_none),
    .media_room     (media_room),
    .media_used     (media_used),
    .media_sent     (media_valid),
    .read_grant     (walk_read_grant),
    .slot_free      (slot_free),
    .active         (walk_active),
    .processing     (walk_processing),
    .want_read      (walk_want_read),
    .read_set       (walk_read_set),
    .due            (walk_due),
    .accept         (walk_accept),
    .advance        (walk_advance),
    .cmd_valid      (walk_cmd_valid),
    .cmd_word       (walk_cmd),
    .clear_valid    (clear_valid),
    .clear_way      (clear_way),
    .clear_set      (clear_set),
    .cmt_done       (cmt_done)
  );

  // --------------------------------------------------------------------------
  // Media queue
  // --------------------------------------------------------------------------
  slice_media_queue u_media_queue (
    .clk          (clk),
    .rst_n        (media_rst_n),
    .port_rst_n   (rst_n),
    .test_enable  (scan_en),
    .req_valid    (req_cmd_valid),
    .req_cmd      (req_cmd),
    .walk_valid   (walk_cmd_valid),
    .walk_cmd     (walk_cmd),
    .used         (media_used),
    .media_valid  (media_valid),
    .media_cmd    (media_cmd),
    .media_credit (media_credit)
  );

  // --------------------------------------------------------------------------
  // Pass-through
  // --------------------------------------------------------------------------
  slice_pass_through u_pass_through (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

endmodule
