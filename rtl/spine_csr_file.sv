// ============================================================================
// spine_csr_file.sv : core-domain configuration, status and counters
// ============================================================================

module spine_csr_file
  import bonaire_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Four-phase handshake with the AXI4-Lite slave
  input  logic                csr_req,
  input  logic                csr_write,
  input  logic [11:0]         csr_addr,
  input  logic [31:0]         csr_wdata,
  input  logic [3:0]          csr_wstrb,
  output logic                csr_ack,
  output logic [31:0]         csr_rdata,

  // Status
  input  logic                running,
  input  logic                host_held,
  input  logic                early_held,
  input  logic                slices_ready,

  // Events
  input  logic                sequence_end,
  input  logic                early_start,
  input  logic [SLICES-1:0]   stat_shadow_read,
  input  logic [SLICES-1:0]   stat_alloc,
  input  logic [SLICES-1:0]   stat_full,

  // Configuration
  output logic                cfg_enable,
  output logic [THRESH_W-1:0] cfg_threshold,
  output logic [PAGE_W-1:0]   cfg_shadow_base
);

  localparam int INDEX_W = $clog2(SLICES);

  logic                    req_q;
  logic                    ack_q;
  logic [31:0]             rdata_q;
  logic                    enable_q;
  logic [THRESH_W-1:0]     threshold_q;
  logic [PAGE_W-1:0]       shadow_base_q;
  logic [31:0]             commit_count_q;
  logic [31:0]             early_count_q;
  logic [SLICES-1:0][31:0] shadow_reads_q;
  logic [SLICES-1:0][31:0] allocations_q;
  logic [SLICES-1:0][31:0] full_stalls_q;

  logic                    select_ctrl_q;
  logic                    select_threshold_q;
  logic                    select_shadow_base_q;
  logic                    select_status_q;
  logic                    select_commits_q;
  logic                    select_early_q;
  logic [SLICES-1:0]       select_shadow_reads_q;
  logic [SLICES-1:0]       select_allocations_q;
  logic [SLICES-1:0]       select_full_stalls_q;

  logic                    access;
  logic                    write_access;
  logic                    read_access;
  logic [11:0]             table_base;
  logic [INDEX_W-1:0]      table_index;
  logic [SLICES-1:0]       index_hit;
  logic                    clear_commits;
  logic                    clear_early;
  logic [SLICES-1:0]       clear_shadow_reads;
  logic [SLICES-1:0]       clear_allocations;
  logic [SLICES-1:0]       clear_full_stalls;
  logic                    enable_merged;
  logic [THRESH_W-1:0]     threshold_merged;
  logic [PAGE_W-1:0]       shadow_base_merged;
  logic [31:0]             read_value;

  // --------------------------------------------------------------------------
  // Address decode, registered
  // --------------------------------------------------------------------------
  // The address is held by the slave while its request is up, so the decode
  // is registered and the access itself runs one cycle after the request.
  assign table_base  = {csr_addr[11:INDEX_W+2], {(INDEX_W+2){1'b0}}};
  assign table_index = csr_addr[INDEX_W+1:2];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      index_hit[s] = table_index == INDEX_W'(s);
    end
  end

  always_ff @(posedge clk) begin
    select_ctrl_q         <= csr_addr == CSR_CTRL;
    select_threshold_q    <= csr_addr == CSR_THRESHOLD;
    select_shadow_base_q  <= csr_addr == CSR_SHADOW_BASE;
    select_status_q       <= csr_addr == CSR_STATUS;
    select_commits_q      <= csr_addr == CSR_COMMITS;
    select_early_q        <= csr_addr == CSR_EARLY;
    select_shadow_reads_q <= {SLICES{table_base == CSR_SHADOW_READS}} & index_hit;
    select_allocations_q  <= {SLICES{table_base == CSR_ALLOCATIONS}} & index_hit;
    select_full_stalls_q  <= {SLICES{table_base == CSR_FULL_STALLS}} & index_hit;
  end

  // --------------------------------------------------------------------------
  // Handshake
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      req_q <= csr_req;
      ack_q <= req_q;
    end
  end

  assign access       = req_q & ~ack_q;
  assign write_access = access & csr_write;
  assign read_access  = access & ~csr_write;

  always_ff @(posedge clk) begin
    if (read_access) begin
      rdata_q <= read_value;
    end
  end

  assign csr_ack   = ack_q;
  assign csr_rdata = rdata_q;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------
  // Byte strobes apply to the read-write registers
  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
    end
  endfunction

  assign enable_merged      = 1'(merge(32'(enable_q), csr_wdata, csr_wstrb));
  assign threshold_merged   = THRESH_W'(merge(32'(threshold_q), csr_wdata, csr_wstrb));
  assign shadow_base_merged = PAGE_W'(merge(32'(shadow_base_q), csr_wdata, csr_wstrb));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q      <= 1'b0;
      threshold_q   <= THRESHOLD_RESET;
      shadow_base_q <= '0;
    end else if (write_access) begin
      if (select_ctrl_q) begin
        enable_q <= enable_merged;
      end
      if (select_threshold_q) begin
        threshold_q <= threshold_merged;
      end
      if (select_shadow_base_q) begin
        shadow_base_q <= shadow_base_merged;
      end
    end
  end

  assign cfg_enable      = enable_q;
  assign cfg_threshold   = threshold_q;
  assign cfg_shadow_base = shadow_base_q;

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  assign clear_commits      = write_access & select_commits_q;
  assign clear_early        = write_access & select_early_q;
  assign clear_shadow_reads = {SLICES{write_access}} & select_shadow_reads_q;
  assign clear_allocations  = {SLICES{write_access}} & select_allocations_q;
  assign clear_full_stalls  = {SLICES{write_access}} & select_full_stalls_q;

  // An event in the cycle of a initializing write is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_count_q <= '0;
      early_count_q  <= '0;
      shadow_reads_q <= '0;
      allocations_q  <= '0;
      full_stalls_q  <= '0;
    end else begin
      commit_count_q <= clear_commits ? 32'(sequence_end) : commit_count_q + 32'(sequence_end);
      early_count_q  <= clear_early ? 32'(early_start) : early_count_q + 32'(early_start);
      for (int s = 0; s < SLICES; s++) begin
        shadow_reads_q[s] <= clear_shadow_reads[s] ? 32'(stat_shadow_read[s]) : shadow_reads_q[s] + 32'(stat_shadow_read[s]);
        allocations_q[s]  <= clear_allocations[s] ? 32'(stat_alloc[s]) : allocations_q[s] + 32'(stat_alloc[s]);
        full_stalls_q[s]  <= clear_full_stalls[s] ? 32'(stat_full[s]) : full_stalls_q[s] + 32'(stat_full[s]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  // Unmapped offsets select nothing and read 0
  always_comb begin
    read_value = '0;
    read_value |= {32{select_ctrl_q}} & 32'(enable_q);
    read_value |= {32{select_threshold_q}} & 32'(threshold_q);
    read_value |= {32{select_shadow_base_q}} & 32'(shadow_base_q);
    read_value |= {32{select_status_q}} & {28'd0, slices_ready, early_held, host_held, running};
    read_value |= {32{select_commits_q}} & commit_count_q;
    read_value |= {32{select_early_q}} & early_count_q;
    for (int s = 0; s < SLICES; s++) begin
      read_value |= {32{select_shadow_reads_q[s]}} & shadow_reads_q[s];
      read_value |= {32{select_allocations_q[s]}} & allocations_q[s];
      read_value |= {32{select_full_stalls_q[s]}} & full_stalls_q[s];
    end
  end

endmodule
