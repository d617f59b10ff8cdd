// ============================================================================
// slice_page_table.sv : in-flight entries in place of stale SRAM results
// ============================================================================

module slice_page_table
  import bonaire_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [1:0]                    entry_kind,
  input  logic [WAY_W-1:0]              entry_way,
  input  logic [SET_W-1:0]              entry_set,
  input  logic [TAG_W-1:0]              entry_tag,
  input  logic [LINE_W-1:0]             entry_line,
  input  logic [PAGE_W-1:0]             entry_shadow,
  input  logic [EPOCH_W-1:0]            entry_epoch,

  input  logic                          epoch_change,

  input  logic                          clear_valid,
  input  logic [WAY_W-1:0]              clear_way,
  input  logic [SET_W-1:0]              clear_set,

  input  logic                          s4_request,
  input  logic [SET_W-1:0]              s4_set,
  input  logic [TAG_W-1:0]              s4_tag,
  input  logic [LINE_W-1:0]             s4_line,
  input  logic [SET_W-1:0]              s3_set,
  input  logic [TAG_W-1:0]              s3_tag,
  input  logic [LINE_W-1:0]             s3_line,

  input  logic [WAYS-1:0]               lookup_valid,
  input  logic [WAYS-1:0]               lookup_hit,
  input  logic [WAYS-1:0]               lookup_current,
  input  logic [WAYS-1:0]               lookup_line,
  input  logic [WAYS-1:0][PAGE_W-1:0]   lookup_shadow,

  output logic [WAYS-1:0]               merged_valid,
  output logic [WAYS-1:0]               merged_hit,
  output logic [WAYS-1:0]               merged_current,
  output logic [WAYS-1:0]               merged_line,
  output logic [WAYS-1:0][PAGE_W-1:0]   merged_shadow,

  output logic [1:0]                    newest_kind,
  output logic [WAY_W-1:0]              newest_way,
  output logic [SET_W-1:0]              newest_set,
  output logic [TAG_W-1:0]              newest_tag,
  output logic [LINE_W-1:0]             newest_line,
  output logic [PAGE_W-1:0]             newest_shadow,
  output logic [EPOCH_W-1:0]            newest_epoch
);

  localparam logic [1:0] ENTRY_NEW   = 2'd1;
  localparam logic [1:0] ENTRY_LINE  = 2'd2;
  localparam logic [1:0] ENTRY_CLEAR = 2'd3;

  localparam int AGES = 3;

  // --------------------------------------------------------------------------
  // Entries decided in the last three cycles, newest first
  // --------------------------------------------------------------------------
  // A lookup misses the SRAM writes of the three entries decided before its
  // way select, so those entries take the place of its SRAM results. An entry
  // records the change only (new entry, added line or clear), and its tag and
  // line are compared with the lookup's a cycle ahead.
  logic [AGES-1:0][1:0]          age_kind;
  logic [AGES-1:0][WAY_W-1:0]    age_way;
  logic [AGES-1:0][SET_W-1:0]    age_set;
  logic [AGES-1:0][TAG_W-1:0]    age_tag;
  logic [AGES-1:0][LINE_W-1:0]   age_line;
  logic [AGES-1:0][PAGE_W-1:0]   age_shadow;
  logic [AGES-1:0]               age_current;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_kind    <= '0;
      age_current <= '0;
    end else begin
      age_kind[0]    <= clear_valid ? ENTRY_CLEAR : entry_kind;
      age_current[0] <= 1'b1;
      for (int a = 1; a < AGES; a++) begin
        age_kind[a]    <= age_kind[a-1];
        age_current[a] <= age_current[a-1] && !epoch_change;
      end
    end
  end

  always_ff @(posedge clk) begin
    age_way[0]    <= clear_valid ? clear_way : entry_way;
    age_set[0]    <= clear_valid ? clear_set : entry_set;
    age_tag[0]    <= entry_tag;
    age_line[0]   <= entry_line;
    age_shadow[0] <= entry_shadow;
    newest_epoch  <= entry_epoch;
    for (int a = 1; a < AGES; a++) begin
      age_way[a]    <= age_way[a-1];
      age_set[a]    <= age_set[a-1];
      age_tag[a]    <= age_tag[a-1];
      age_line[a]   <= age_line[a-1];
      age_shadow[a] <= age_shadow[a-1];
    end
  end

  assign newest_kind   = age_kind[0];
  assign newest_way    = age_way[0];
  assign newest_set    = age_set[0];
  assign newest_tag    = age_tag[0];
  assign newest_line   = age_line[0];
  assign newest_shadow = age_shadow[0];

  // --------------------------------------------------------------------------
  // Matches of the next lookup
  // --------------------------------------------------------------------------
  // The entry being decided belongs to the stage-4 request, or to the walker
  // when stage 4 holds no request.
  logic [SET_W-1:0]      next_set;
  logic [AGES-1:0]       same_set;
  logic [AGES-1:0]       same_tag;
  logic [AGES-1:0]       same_line;

  assign next_set = s4_request ? s4_set : clear_set;

  always_ff @(posedge clk) begin
    same_set[0]  <= next_set == s3_set;
    same_tag[0]  <= s4_tag == s3_tag;
    same_line[0] <= s4_line == s3_line;
    for (int a = 1; a < AGES; a++) begin
      same_set[a]  <= age_set[a-1] == s3_set;
      same_tag[a]  <= age_tag[a-1] == s3_tag;
      same_line[a] <= age_line[a-1] == s3_line;
    end
  end

  // --------------------------------------------------------------------------
  // Merge, oldest entry first
  // --------------------------------------------------------------------------
  // The lookup that was in stage 3 when the epoch changed compared the old
  // epoch, so its current entries now belong to the committing epoch. An
  // entry decided before the change is committing as well.
  logic stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b0;
    end else begin
      stale <= epoch_change;
    end
  end

  always_comb begin
    merged_valid   = lookup_valid;
    merged_hit     = lookup_hit;
    merged_current = stale ? '0 : lookup_current;
    merged_line    = lookup_line;
    merged_shadow  = lookup_shadow;
    for (int a = AGES - 1; a >= 0; a--) begin
      for (int w = 0; w < WAYS; w++) begin
        if (same_set[a] && (age_way[a] == WAY_W'(w))) begin
          case (age_kind[a])
            ENTRY_NEW: begin
              merged_valid[w]   = 1'b1;
              merged_hit[w]     = same_tag[a];
              merged_current[w] = age_current[a];
              merged_line[w]    = same_line[a];
              merged_shadow[w]  = age_shadow[a];
            end
            ENTRY_LINE: begin
              merged_line[w] = merged_line[w] | same_line[a];
            end
            ENTRY_CLEAR: begin
              merged_valid[w]   = 1'b0;
              merged_hit[w]     = 1'b0;
              merged_current[w] = 1'b0;
              merged_line[w]    = 1'b0;
            end
            default: begin
            end
          endcase
        end
      end
    end
  end

endmodule
