// ============================================================================
// slice_way_unit.sv : one way, its SRAM, tag compare and walker entry
// ============================================================================

module slice_way_unit
  import bonaire_pkg::*;
#(
  parameter int WAY = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic                 issue_read,
  input  logic                 issue_init,
  input  logic [SET_W-1:0]     issue_set,

  input  logic [TAG_W-1:0]     op_tag,
  input  logic [LINE_W-1:0]    op_line,
  input  logic [EPOCH_W-1:0]   current_epoch,
  input  logic [SET_W-1:0]     next_set,

  input  logic [1:0]           write_kind,
  input  logic [WAY_W-1:0]     write_way,
  input  logic [SET_W-1:0]     write_set,
  input  logic [LINE_W-1:0]    write_line,
  input  logic [TAG_W-1:0]     write_tag,
  input  logic [PAGE_W-1:0]    write_shadow,
  input  logic [EPOCH_W-1:0]   write_epoch,

  output logic                 lookup_valid,
  output logic                 lookup_hit,
  output logic                 lookup_current,
  output logic                 lookup_line,
  output logic [PAGE_W-1:0]    lookup_shadow,

  input  logic                 walk_accept,
  input  logic                 walk_advance,
  input  logic [THRESH_W-1:0]  threshold,
  output logic                 walk_ready,
  output logic [TAG_W-1:0]     walk_tag,
  output logic [PAGE_W-1:0]    walk_shadow,
  output logic [LINE_W-1:0]    walk_line,
  output logic                 walk_swap_mode,
  output logic                 walk_swap_cmd,
  output logic                 walk_last,
  output logic                 walk_none
);

  localparam logic [1:0] ENTRY_NEW  = 2'd1;
  localparam logic [1:0] ENTRY_LINE = 2'd2;

  localparam int WORD_W = 128;

  // --------------------------------------------------------------------------
  // Way write word
  // --------------------------------------------------------------------------
  logic                sram_ce;
  logic                sram_we;
  logic [SET_W-1:0]    sram_addr;
  logic [WORD_W-1:0]   sram_wdata;
  logic [WORD_W-1:0]   sram_rdata;

  logic                write_now;
  logic                write_forward;
  logic [WORD_W-1:0]   write_base;
  logic [WORD_W-1:0]   write_word;
  logic [LINES-1:0]    write_bit;
  logic [WORD_W-1:0]   word4;

  assign write_now = (write_kind != 2'd0) && (write_way == WAY_W'(WAY));
  assign write_bit = LINES'(1) << write_line;

  // A write of this way to the same set one cycle earlier is newer than the
  // held read word. The set compare is made a cycle ahead against the set of
  // the entry being decided, to keep it off the write path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_forward <= 1'b0;
    end else begin
      write_forward <= write_now && (write_set == next_set);
    end
  end

  assign write_base = write_forward ? sram_wdata : word4;

  always_comb begin
    write_word = '0;
    case (write_kind)
      ENTRY_NEW: begin
        write_word[EN_VALID]               = 1'b1;
        write_word[EN_EPOCH_LO +: EPOCH_W] = write_epoch;
        write_word[EN_TAG_LO +: TAG_W]     = write_tag;
        write_word[EN_SHADOW_LO +: PAGE_W] = write_shadow;
        write_word[EN_LINES_LO +: LINES]   = write_bit;
      end
      ENTRY_LINE: begin
        write_word                         = write_base;
        write_word[EN_LINES_LO +: LINES]   = write_base[EN_LINES_LO +: LINES] | write_bit;
      end
      // Clear
      default: begin
        write_word = '0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // SRAM input registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= write_now || issue_read || issue_init;
      sram_we <= write_now || issue_init;
    end
  end

  // Input registers load only on an access. The SRAM clock runs in reset,
  // for the edge that samples an access and for the next one, so that the
  // macro's pins are last sampled with the chip enable at 0.
  logic input_clk;
  logic sram_clk;
  logic sram_ce_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce_last <= 1'b0;
    end else begin
      sram_ce_last <= sram_ce;
    end
  end

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (write_now || issue_init || issue_read),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (!rst_n || sram_ce || sram_ce_last),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  always_ff @(posedge input_clk) begin
    if (write_now) begin
      sram_addr  <= write_set;
      sram_wdata <= write_word;
    end else if (issue_init) begin
      sram_addr  <= issue_set;
      sram_wdata <= '0;
    end else begin
      sram_addr  <= issue_set;
    end
  end

  sram_256x128 u_sram (
    .clk     (sram_clk),
    .ce_in   (sram_ce),
    .we_in   (sram_we),
    .addr_in (sram_addr),
    .wd_in   (sram_wdata),
    .rd_out  (sram_rdata)
  );

  // --------------------------------------------------------------------------
  // Stage 2: SRAM read
  // --------------------------------------------------------------------------
  logic                read2;
  logic [SET_W-1:0]    set2;
  logic [TAG_W-1:0]    tag2;
  logic [LINE_W-1:0]   line2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read2 <= 1'b0;
    end else begin
      read2 <= sram_ce && !sram_we;
    end
  end

  always_ff @(posedge clk) begin
    set2  <= sram_addr;
    tag2  <= op_tag;
    line2 <= op_line;
  end

  // --------------------------------------------------------------------------
  // Stage 3: tag compare and line-bit select
  // --------------------------------------------------------------------------
  // The results come from the raw SRAM word. The word kept for a later way
  // write also takes the write that was in flight during the read.
  logic                read3;
  logic [SET_W-1:0]    set3;
  logic [WORD_W-1:0]   word3;
  logic                forward3;
  logic                forward4;
  logic                read_valid;
  logic                read_hit;
  logic                read_current;
  logic                read_line;

  assign forward3     = sram_we && (sram_addr == set2);
  assign read_valid   = sram_rdata[EN_VALID];
  assign read_hit     = read_valid && (sram_rdata[EN_TAG_LO +: TAG_W] == tag2);
  assign read_current = sram_rdata[EN_EPOCH_LO +: EPOCH_W] == current_epoch;
  assign read_line    = sram_rdata[EN_LINES_LO + int'(line2)];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read3          <= 1'b0;
      lookup_valid   <= 1'b0;
      lookup_hit     <= 1'b0;
      lookup_current <= 1'b0;
      lookup_line    <= 1'b0;
    end else begin
      read3          <= read2;
      lookup_valid   <= read2 && read_valid;
      lookup_hit     <= read2 && read_hit;
      lookup_current <= read2 && read_current;
      lookup_line    <= read2 && read_line;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read2),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    set3          <= set2;
    word3         <= forward3 ? sram_wdata : sram_rdata;
    lookup_shadow <= sram_rdata[EN_SHADOW_LO +: PAGE_W];
  end

  // --------------------------------------------------------------------------
  // Stage 4: word held for the way write
  // --------------------------------------------------------------------------
  assign forward4 = sram_we && (sram_addr == set3);

  logic held_clk;

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      (read3),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    word4 <= forward4 ? sram_wdata : word3;
  end

  // --------------------------------------------------------------------------
  // Walker entry
  // --------------------------------------------------------------------------
  // The set lines are counted in two steps, and each command takes two cycles
  // (find, then advance), to keep the 64-bit search and count off one cycle.
  localparam int GROUPS = LINES / 16;

  localparam logic [2:0] HOLD_IDLE  = 3'd0;
  localparam logic [2:0] HOLD_COUNT = 3'd1;
  localparam logic [2:0] HOLD_MODE  = 3'd2;
  localparam logic [2:0] HOLD_FIND  = 3'd3;
  localparam logic [2:0] HOLD_READY = 3'd4;

  logic [2:0]               hold_state;
  logic                     hold_take;
  logic [LINES-1:0]         hold_lines;
  logic [GROUPS-1:0][4:0]   group_count;
  logic [GROUPS-1:0][4:0]   hold_groups;
  logic [GROUPS-1:0][6:0]   count_tree;
  logic [6:0]               hold_count;
  logic [6:0]               copies_left;
  logic                     swap_next;
  logic [LINES-1:0]         mask;
  logic [LINES-1:0]         line_bit;

  assign hold_take = walk_accept && lookup_valid && !lookup_current && (hold_state == HOLD_IDLE);

  // Set-line count
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_count[g] = '0;
      for (int i = 0; i < 16; i++) begin
        group_count[g] = group_count[g] + 5'(word3[EN_LINES_LO + 16 * g + i]);
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      count_tree[g] = 7'(hold_groups[g]);
    end
    for (int level = 0; level < $clog2(GROUPS); level++) begin
      for (int i = 0; i < (GROUPS >> (level + 1)); i++) begin
        count_tree[i] = count_tree[2*i] + count_tree[2*i+1];
      end
    end
  end

  assign swap_next = hold_count > threshold;
  assign line_bit  = LINES'(1) << walk_line;

  // Lowest line left
  logic [LINES-1:0]               tree_any;
  logic [LINES-1:0][LINE_W-1:0]   tree_index;

  always_comb begin
    tree_any   = mask;
    tree_index = '0;
    for (int level = 0; level < LINE_W; level++) begin
      for (int i = 0; i < (LINES >> (level + 1)); i++) begin
        tree_index[i] = tree_any[2*i] ? tree_index[2*i] : (tree_index[2*i+1] | LINE_W'(1 << level));
        tree_any[i]   = tree_any[2*i] || tree_any[2*i+1];
      end
    end
  end

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_state <= HOLD_IDLE;
      walk_ready <= 1'b0;
    end else begin
      case (hold_state)
        HOLD_IDLE: begin
          if (hold_take) begin
            hold_state <= HOLD_COUNT;
          end
        end
        HOLD_COUNT: begin
          hold_state <= HOLD_MODE;
        end
        HOLD_MODE: begin
          hold_state <= HOLD_FIND;
        end
        HOLD_FIND: begin
          hold_state <= HOLD_READY;
          walk_ready <= 1'b1;
        end
        default: begin
          if (walk_advance) begin
            hold_state <= walk_last ? HOLD_IDLE : HOLD_FIND;
            walk_ready <= 1'b0;
          end
        end
      endcase
    end
  end

  // Copies left are the set lines when copying home, else the clear lines
  logic entry_clk;

  clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (hold_take || (hold_state != HOLD_IDLE)),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (hold_take) begin
      walk_tag    <= word3[EN_TAG_LO +: TAG_W];
      walk_shadow <= word3[EN_SHADOW_LO +: PAGE_W];
      hold_lines  <= word3[EN_LINES_LO +: LINES];
      hold_groups <= group_count;
    end
    if (hold_state == HOLD_COUNT) begin
      hold_count <= count_tree[0];
    end
    if (hold_state == HOLD_MODE) begin
      walk_swap_mode <= swap_next;
      mask           <= swap_next ? ~hold_lines : hold_lines;
      copies_left    <= swap_next ? (7'(LINES) - hold_count) : hold_count;
    end else if ((hold_state == HOLD_READY) && walk_advance && !walk_swap_cmd) begin
      mask           <= mask & ~line_bit;
      copies_left    <= copies_left - 7'd1;
    end
    if (hold_state == HOLD_FIND) begin
      walk_line      <= tree_index[0];
      walk_swap_cmd  <= walk_swap_mode && (copies_left == '0);
      walk_last      <= walk_swap_mode ? (copies_left == '0) : (copies_left <= 7'd1);
      walk_none      <= !walk_swap_mode && (copies_left == '0);
    end
  end

endmodule
