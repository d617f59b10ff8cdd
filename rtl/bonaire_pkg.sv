// ============================================================================
// bonaire_pkg.sv : Bonaire-SRE sizes, fields and encodings
// ============================================================================

package bonaire_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int WAYS          = 8;
  localparam int SLICES        = 8;
  localparam int ROWS          = 4;
  localparam int SETS          = 256;
  localparam int LINES         = 64;
  localparam int REQ_W         = 80;
  localparam int CMD_W         = 80;
  localparam int PT_W          = 576;
  localparam int CHAINS        = 16;
  localparam int TOP_CHAINS    = 4;
  localparam int REQ_DEPTH     = 16;
  localparam int MEDIA_DEPTH   = 8;
  localparam int MEDIA_CREDITS = 16;

  localparam int SET_W    = 8;
  localparam int LINE_W   = 6;
  localparam int TAG_W    = 23;
  localparam int PAGE_W   = 31;
  localparam int EPOCH_W  = 8;
  localparam int THRESH_W = 7;
  localparam int WAY_W    = (WAYS > 8) ? 4 : 3;
  localparam int HTAG_W   = 32;

  // --------------------------------------------------------------------------
  // Request word (reqN_data, sreq_data)
  // --------------------------------------------------------------------------
  localparam int RQ_ADDR_LO  = 0;
  localparam int RQ_LINE_LO  = 6;
  localparam int RQ_SLICE_LO = 12;
  localparam int RQ_SET_LO   = 15;
  localparam int RQ_TAG_LO   = 23;
  localparam int RQ_STORE    = 46;
  localparam int RQ_MARKER   = 47;
  localparam int RQ_HTAG_LO  = 48;

  // --------------------------------------------------------------------------
  // Media command word (media_cmd, mediaN_cmd)
  // --------------------------------------------------------------------------
  localparam logic [3:0] CMD_READ  = 4'd1;
  localparam logic [3:0] CMD_WRITE = 4'd2;
  localparam logic [3:0] CMD_COPY  = 4'd3;
  localparam logic [3:0] CMD_SWAP  = 4'd4;
  localparam int MC_SECOND_LO = 0;
  localparam int MC_PAGE_LO   = 39;
  localparam int MC_LINE_LO   = 70;
  localparam int MC_KIND_LO   = 76;

  // --------------------------------------------------------------------------
  // SRAM entry (one 128-bit word per set and way)
  // --------------------------------------------------------------------------
  localparam int EN_LINES_LO  = 0;
  localparam int EN_SHADOW_LO = 64;
  localparam int EN_TAG_LO    = 95;
  localparam int EN_EPOCH_LO  = 118;
  localparam int EN_VALID     = 126;

  typedef struct packed {
    logic                 spare;
    logic                 valid;
    logic [EPOCH_W-1:0]   epoch;
    logic [TAG_W-1:0]     tag;
    logic [PAGE_W-1:0]    shadow;
    logic [LINES-1:0]     lines;
  } entry_t;

  // --------------------------------------------------------------------------
  // CSR offsets
  // --------------------------------------------------------------------------
  localparam logic [11:0] CSR_CTRL         = 12'h000;
  localparam logic [11:0] CSR_THRESHOLD    = 12'h004;
  localparam logic [11:0] CSR_SHADOW_BASE  = 12'h008;
  localparam logic [11:0] CSR_STATUS       = 12'h00C;
  localparam logic [11:0] CSR_COMMITS      = 12'h010;
  localparam logic [11:0] CSR_EARLY        = 12'h014;
  localparam logic [11:0] CSR_SHADOW_READS = 12'h100;
  localparam logic [11:0] CSR_ALLOCATIONS  = 12'h140;
  localparam logic [11:0] CSR_FULL_STALLS  = 12'h180;

  localparam logic [THRESH_W-1:0] THRESHOLD_RESET = 7'd32;

endpackage
