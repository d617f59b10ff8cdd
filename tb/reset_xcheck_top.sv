// ============================================================================
// reset_xcheck_top.sv : four-state reset check of bonaire_top
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_top;
  import bonaire_pkg::*;

  localparam real PERIOD = 0.714;

  // The core reset reaches the slices of row r through r + 1 row registers,
  // so it has acted everywhere after ROWS + 1 edges.
  localparam int RESET_EDGES = ROWS + 1;
  localparam int RESET_HOLD  = 16;
  localparam int RUN_CYCLES  = 3000;

  localparam int CREDIT_START = 16;
  localparam int CREDIT_DELAY = 3;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  logic                 clk = 1'b0;
  logic                 csr_clk = 1'b0;
  logic                 rst_n;
  logic                 csr_rst_n;

  logic                 req0_valid;
  logic                 req0_ready;
  logic [REQ_W-1:0]     req0_data;
  logic                 req1_valid;
  logic                 req1_ready;
  logic [REQ_W-1:0]     req1_data;
  logic                 commit_req;
  logic                 commit_done;

  logic [SLICES-1:0]             media_valid;
  logic [SLICES-1:0][CMD_W-1:0]  media_cmd;
  logic [SLICES-1:0]             media_credit;

  logic [PT_W-1:0]      pt_west_in;
  logic [PT_W-1:0]      pt_west_out;
  logic [PT_W-1:0]      pt_east_in;
  logic [PT_W-1:0]      pt_east_out;

  logic                 s_axil_awvalid;
  logic                 s_axil_awready;
  logic [11:0]          s_axil_awaddr;
  logic                 s_axil_wvalid;
  logic                 s_axil_wready;
  logic [31:0]          s_axil_wdata;
  logic [3:0]           s_axil_wstrb;
  logic                 s_axil_bvalid;
  logic                 s_axil_bready;
  logic [1:0]           s_axil_bresp;
  logic                 s_axil_arvalid;
  logic                 s_axil_arready;
  logic [11:0]          s_axil_araddr;
  logic                 s_axil_rvalid;
  logic                 s_axil_rready;
  logic [31:0]          s_axil_rdata;
  logic [1:0]           s_axil_rresp;

  logic                          scan_en;
  logic [CHAINS+TOP_CHAINS-1:0]  scan_in;
  logic [CHAINS+TOP_CHAINS-1:0]  scan_out;

  bonaire_top dut (
    .clk            (clk),
    .csr_clk        (csr_clk),
    .rst_n          (rst_n),
    .csr_rst_n      (csr_rst_n),
    .req0_valid     (req0_valid),
    .req0_ready     (req0_ready),
    .req0_data      (req0_data),
    .req1_valid     (req1_valid),
    .req1_ready     (req1_ready),
    .req1_data      (req1_data),
    .commit_req     (commit_req),
    .commit_done    (commit_done),
    .media0_valid   (media_valid[0]),
    .media0_cmd     (media_cmd[0]),
    .media0_credit  (media_credit[0]),
    .media1_valid   (media_valid[1]),
    .media1_cmd     (media_cmd[1]),
    .media1_credit  (media_credit[1]),
    .media2_valid   (media_valid[2]),
    .media2_cmd     (media_cmd[2]),
    .media2_credit  (media_credit[2]),
    .media3_valid   (media_valid[3]),
    .media3_cmd     (media_cmd[3]),
    .media3_credit  (media_credit[3]),
    .media4_valid   (media_valid[4]),
    .media4_cmd     (media_cmd[4]),
    .media4_credit  (media_credit[4]),
    .media5_valid   (media_valid[5]),
    .media5_cmd     (media_cmd[5]),
    .media5_credit  (media_credit[5]),
    .media6_valid   (media_valid[6]),
    .media6_cmd     (media_cmd[6]),
    .media6_credit  (media_credit[6]),
    .media7_valid   (media_valid[7]),
    .media7_cmd     (media_cmd[7]),
    .media7_credit  (media_credit[7]),
    .pt_west_in     (pt_west_in),
    .pt_west_out    (pt_west_out),
    .pt_east_in     (pt_east_in),
    .pt_east_out    (pt_east_out),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks rise together, csr_clk at half the rate.
  always #(PERIOD / 2) clk = ~clk;

  initial begin
    #(PERIOD / 2);
    forever begin
      csr_clk = ~csr_clk;
      #(PERIOD);
    end
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  int cycle;

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      $error("reset_xcheck_top: %s is unknown in cycle %0d (reset from cycle 1, checked from cycle %0d)",
             name, cycle, RESET_EDGES);
      $finish;
    end
  endtask

  // Sampled just before each rising edge of clk, so every cycle counts once.
  always @(negedge clk) begin
    if (cycle >= RESET_EDGES) begin
      check_known("req0_ready", req0_ready);
      check_known("req1_ready", req1_ready);
      check_known("commit_done", commit_done);
      for (int slice = 0; slice < SLICES; slice++) begin
        check_known($sformatf("media%0d_valid", slice), media_valid[slice]);
      end
      check_known("s_axil_awready", s_axil_awready);
      check_known("s_axil_wready", s_axil_wready);
      check_known("s_axil_bvalid", s_axil_bvalid);
      check_known("s_axil_arready", s_axil_arready);
      check_known("s_axil_rvalid", s_axil_rvalid);
    end
  end

  // --------------------------------------------------------------------------
  // Media controllers
  // --------------------------------------------------------------------------
  // Sixteen credits each from the 16th cycle after the reset, then one back
  // for each command.
  int released;
  int media_owed[SLICES];
  int media_commands;
  int credit_queue[SLICES][$];

  always @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!rst_n) begin
        media_owed[slice]   = CREDIT_START;
        media_credit[slice] <= 1'b0;
        credit_queue[slice].delete();
      end else begin
        if (media_valid[slice] === 1'b1) begin
          credit_queue[slice].push_back(cycle + CREDIT_DELAY);
          media_commands++;
        end
        if (released >= 16 && media_owed[slice] > 0) begin
          media_credit[slice] <= 1'b1;
          media_owed[slice]--;
        end else if (credit_queue[slice].size() > 0 && credit_queue[slice][0] <= cycle) begin
          media_credit[slice] <= 1'b1;
          void'(credit_queue[slice].pop_front());
        end else begin
          media_credit[slice] <= 1'b0;
        end
      end
    end
    released <= rst_n ? released + 1 : 0;
  end

  // --------------------------------------------------------------------------
  // Request lanes
  // --------------------------------------------------------------------------
  // Reads and stores spread over all slices, a few pages per set.
  int accepted;
  int commits;
  int dones;

  function automatic logic [REQ_W-1:0] request_word();
    logic [REQ_W-1:0] word;
    word = '0;
    word[RQ_HTAG_LO +: HTAG_W]  = $urandom();
    word[RQ_STORE]              = 1'($urandom_range(0, 1));
    word[RQ_LINE_LO +: LINE_W]  = $urandom_range(0, LINES - 1);
    word[RQ_SLICE_LO +: 3]      = $urandom_range(0, SLICES - 1);
    word[RQ_SET_LO +: SET_W]    = $urandom_range(0, 3);
    word[RQ_TAG_LO +: TAG_W]    = $urandom_range(0, 11);
    return word;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      req0_valid <= 1'b0;
      req1_valid <= 1'b0;
      req0_data  <= '0;
      req1_data  <= '0;
      commit_req <= 1'b0;
    end else begin
      if (!req0_valid || req0_ready === 1'b1) begin
        req0_valid <= $urandom_range(0, 2) != 0;
        req0_data  <= request_word();
      end
      if (!req1_valid || req1_ready === 1'b1) begin
        req1_valid <= $urandom_range(0, 2) != 0;
        req1_data  <= request_word();
      end
      commit_req <= $urandom_range(0, 299) == 0;
      accepted   <= accepted + int'(req0_valid && req0_ready === 1'b1)
                             + int'(req1_valid && req1_ready === 1'b1);
      commits    <= commits + int'(commit_req);
    end
    dones <= dones + int'(commit_done === 1'b1);
  end

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------
  int accesses;

  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data);
    @(posedge csr_clk);
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr  <= addr;
    s_axil_wvalid  <= 1'b1;
    s_axil_wdata   <= data;
    s_axil_wstrb   <= 4'hf;
    fork
      begin
        do @(posedge csr_clk); while (s_axil_awready !== 1'b1);
        s_axil_awvalid <= 1'b0;
      end
      begin
        do @(posedge csr_clk); while (s_axil_wready !== 1'b1);
        s_axil_wvalid <= 1'b0;
      end
    join
    do @(posedge csr_clk); while (s_axil_bvalid !== 1'b1);
    accesses++;
  endtask

  task automatic axil_read(input logic [11:0] addr);
    @(posedge csr_clk);
    s_axil_arvalid <= 1'b1;
    s_axil_araddr  <= addr;
    do @(posedge csr_clk); while (s_axil_arready !== 1'b1);
    s_axil_arvalid <= 1'b0;
    do @(posedge csr_clk); while (s_axil_rvalid !== 1'b1);
    accesses++;
  endtask

  // --------------------------------------------------------------------------
  // Other inputs
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    pt_west_in <= {PT_W / 32{$urandom()}};
    pt_east_in <= {PT_W / 32{$urandom()}};
    scan_in    <= (CHAINS + TOP_CHAINS)'($urandom());
    cycle      <= cycle + 1;
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    cycle          = 0;
    released       = 0;
    media_commands = 0;
    accepted       = 0;
    commits        = 0;
    dones          = 0;
    accesses       = 0;
    rst_n          = 1'b0;
    csr_rst_n      = 1'b0;
    req0_valid     = 1'b0;
    req0_data      = '0;
    req1_valid     = 1'b0;
    req1_data      = '0;
    commit_req     = 1'b0;
    media_credit   = '0;
    pt_west_in     = '0;
    pt_east_in     = '0;
    scan_en        = 1'b0;
    scan_in        = '0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_bready  = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = '0;
    s_axil_rready  = 1'b1;

    repeat (RESET_HOLD) @(posedge clk);
    #(PERIOD / 4);
    rst_n     = 1'b1;
    csr_rst_n = 1'b1;

    axil_write(CSR_CTRL, 32'h1);
    axil_read(CSR_STATUS);

    repeat (RUN_CYCLES / 2) @(posedge clk);
    axil_read(CSR_COMMITS);
    axil_write(CSR_ALLOCATIONS, 32'h0);

    repeat (RUN_CYCLES / 2) @(posedge clk);

    // A run in which the top did nothing would prove nothing.
    if (accepted == 0 || media_commands == 0 || commits == 0 || dones == 0 || accesses < 4) begin
      $error("reset_xcheck_top: too little traffic: %0d requests, %0d commands, %0d commits done of %0d, %0d CSR accesses",
             accepted, media_commands, dones, commits, accesses);
      $finish;
    end

    $display("reset_xcheck_top: control outputs known in cycles %0d to %0d (%0d requests, %0d commands, %0d commits, %0d CSR accesses)",
             RESET_EDGES, cycle, accepted, media_commands, dones, accesses);
    $finish;
  end

endmodule
