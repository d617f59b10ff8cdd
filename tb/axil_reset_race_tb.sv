// ============================================================================
// axil_reset_race_tb.sv : core reset assertion racing the AXI4-Lite slave
// ============================================================================

`timescale 1ns / 1ps

// ----------------------------------------------------------------------------
// Constants and register units
// ----------------------------------------------------------------------------
package axil_race_pkg;
  import bonaire_pkg::*;

  localparam logic [THRESH_W-1:0] WRITE_VALUE = 7'd21;

  // Registers that can sample the core reset's assertion at a csr_clk edge,
  // in the order of axil_race_copy.registers(). The two state bits are apart
  // because each flop can resolve on its own side of the edge. The master's
  // flags tell whether it saw a ready high at that edge.
  localparam int UNITS = 20;

  localparam int UNIT_W[UNITS] = '{
    1, 1, 1, 1, 1, 1, 1, 1, 1,
    12, 32, 4, 12, 12, 32, 4, 32,
    1, 1, 1
  };

  localparam string UNIT_NAME[UNITS] = '{
    "state_q[1]", "state_q[0]", "req_q", "write_q", "bvalid_q", "rvalid_q",
    "aw_held_q", "w_held_q", "ar_held_q",
    "aw_addr_q", "w_data_q", "w_strb_q", "ar_addr_q", "addr_q", "wdata_q", "wstrb_q", "rdata_q",
    "master AW taken", "master W taken", "master AR taken"
  };

  function automatic int units_width();
    units_width = 0;
    foreach (UNIT_W[u]) begin
      units_width += UNIT_W[u];
    end
  endfunction

  localparam int REGISTERS_W = units_width();

  function automatic int unit_low(input int unit);
    unit_low = REGISTERS_W;
    for (int u = 0; u <= unit; u++) begin
      unit_low -= UNIT_W[u];
    end
  endfunction

  function automatic logic [REGISTERS_W-1:0] unit_mask(input int unit);
    unit_mask = ((REGISTERS_W'(1) << UNIT_W[unit]) - 1) << unit_low(unit);
  endfunction

  function automatic string state_name(input logic [1:0] state);
    case (state)
      2'd0:    return "IDLE";
      2'd1:    return "REQUEST";
      2'd2:    return "RESPONSE";
      default: return $sformatf("state %b", state);
    endcase
  endfunction
endpackage

// ----------------------------------------------------------------------------
// Core register file side of the handshake
// ----------------------------------------------------------------------------
module axil_race_register_file
  import bonaire_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [11:0] csr_addr,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_ack,
  output logic [31:0] csr_rdata
);

  logic                req_q;
  logic                ack_q;
  logic [31:0]         rdata_q;
  logic [THRESH_W-1:0] threshold_q;
  logic                access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      req_q <= csr_req;
      ack_q <= req_q;
    end
  end

  assign access = req_q & ~ack_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold_q <= THRESHOLD_RESET;
    end else if (access & csr_write & (csr_addr == CSR_THRESHOLD) & csr_wstrb[0]) begin
      threshold_q <= csr_wdata[THRESH_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (access & ~csr_write) begin
      rdata_q <= (csr_addr == CSR_THRESHOLD) ? 32'(threshold_q) : '0;
    end
  end

  assign csr_ack   = ack_q;
  assign csr_rdata = rdata_q;

endmodule

// ----------------------------------------------------------------------------
// AXI4-Lite master
// ----------------------------------------------------------------------------
module axil_race_master (
  input  logic        csr_clk,
  input  logic        rst_n,
  input  logic        aw_issue,
  input  logic        w_issue,
  input  logic        ar_issue,
  input  logic [11:0] issue_addr,
  input  logic [31:0] issue_data,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        bready,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic        rready
);

  logic aw_pending_q;
  logic w_pending_q;
  logic ar_pending_q;

  always_ff @(posedge csr_clk) begin
    if (!rst_n) begin
      aw_pending_q <= 1'b0;
      w_pending_q  <= 1'b0;
      ar_pending_q <= 1'b0;
    end else begin
      aw_pending_q <= aw_issue | (aw_pending_q & ~awready);
      w_pending_q  <= w_issue | (w_pending_q & ~wready);
      ar_pending_q <= ar_issue | (ar_pending_q & ~arready);
    end
  end

  always_ff @(posedge csr_clk) begin
    if (aw_issue) begin
      awaddr <= issue_addr;
    end
    if (w_issue) begin
      wdata <= issue_data;
    end
    if (ar_issue) begin
      araddr <= issue_addr;
    end
  end

  assign awvalid = aw_pending_q;
  assign wvalid  = w_pending_q;
  assign arvalid = ar_pending_q;
  assign wstrb   = 4'hF;
  assign bready  = 1'b1;
  assign rready  = 1'b1;

endmodule

// ----------------------------------------------------------------------------
// One copy of the slave with its resets, register file and master
// ----------------------------------------------------------------------------
module axil_race_copy
  import bonaire_pkg::*;
  import axil_race_pkg::*;
(
  input  logic        clk,
  input  logic        csr_clk,
  input  logic        rst_n,
  input  logic        csr_rst_n,
  input  logic        master_rst_n,
  input  logic        aw_issue,
  input  logic        w_issue,
  input  logic        ar_issue,
  input  logic [11:0] issue_addr,
  input  logic [31:0] issue_data
);

  logic        core_rst_n;
  logic        csr_rst_sync_n;

  logic        awvalid;
  logic        awready;
  logic [11:0] awaddr;
  logic        wvalid;
  logic        wready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bvalid;
  logic        bready;
  logic [1:0]  bresp;
  logic        arvalid;
  logic        arready;
  logic [11:0] araddr;
  logic        rvalid;
  logic        rready;
  logic [31:0] rdata;
  logic [1:0]  rresp;

  logic        csr_req;
  logic        csr_write;
  logic [11:0] csr_addr;
  logic [31:0] csr_wdata;
  logic [3:0]  csr_wstrb;
  logic        csr_ack;
  logic [31:0] csr_rdata;

  sync_reset u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  sync_reset u_csr_reset (
    .clk         (csr_clk),
    .rst_async_n (csr_rst_n),
    .rst_sync_n  (csr_rst_sync_n)
  );

  spine_axil_slave dut (
    .csr_clk        (csr_clk),
    .csr_rst_n      (csr_rst_sync_n),
    .core_rst_n     (core_rst_n),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_awaddr  (awaddr),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_bresp   (bresp),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_araddr  (araddr),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata)
  );

  axil_race_register_file register_file (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_wstrb (csr_wstrb),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata)
  );

  axil_race_master master (
    .csr_clk    (csr_clk),
    .rst_n      (master_rst_n),
    .aw_issue   (aw_issue),
    .w_issue    (w_issue),
    .ar_issue   (ar_issue),
    .issue_addr (issue_addr),
    .issue_data (issue_data),
    .awvalid    (awvalid),
    .awready    (awready),
    .awaddr     (awaddr),
    .wvalid     (wvalid),
    .wready     (wready),
    .wdata      (wdata),
    .wstrb      (wstrb),
    .bready     (bready),
    .arvalid    (arvalid),
    .arready    (arready),
    .araddr     (araddr),
    .rready     (rready)
  );

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------
  function automatic logic [REGISTERS_W-1:0] registers();
    return {dut.state_q, dut.req_q, dut.write_q, dut.bvalid_q, dut.rvalid_q,
            dut.aw_held_q, dut.w_held_q, dut.ar_held_q,
            dut.aw_addr_q, dut.w_data_q, dut.w_strb_q, dut.ar_addr_q,
            dut.addr_q, dut.wdata_q, dut.wstrb_q, dut.rdata_q,
            ~master.aw_pending_q, ~master.w_pending_q, ~master.ar_pending_q};
  endfunction

  // The task is static because a force may not name automatic variables.
  task deposit(input logic [REGISTERS_W-1:0] value);
    logic [1:0]  state;
    logic        req;
    logic        write;
    logic        bvalid_bit;
    logic        rvalid_bit;
    logic        aw_held;
    logic        w_held;
    logic        ar_held;
    logic [11:0] aw_addr;
    logic [31:0] w_data;
    logic [3:0]  w_strb;
    logic [11:0] ar_addr;
    logic [11:0] addr;
    logic [31:0] held_wdata;
    logic [3:0]  held_wstrb;
    logic [31:0] held_rdata;
    logic        aw_taken;
    logic        w_taken;
    logic        ar_taken;

    {state, req, write, bvalid_bit, rvalid_bit, aw_held, w_held, ar_held,
     aw_addr, w_data, w_strb, ar_addr, addr, held_wdata, held_wstrb, held_rdata,
     aw_taken, w_taken, ar_taken} = value;

    force dut.state_q         = type(dut.state_q)'(state);
    force dut.req_q           = req;
    force dut.write_q         = write;
    force dut.bvalid_q        = bvalid_bit;
    force dut.rvalid_q        = rvalid_bit;
    force dut.aw_held_q       = aw_held;
    force dut.w_held_q        = w_held;
    force dut.ar_held_q       = ar_held;
    force dut.aw_addr_q       = aw_addr;
    force dut.w_data_q        = w_data;
    force dut.w_strb_q        = w_strb;
    force dut.ar_addr_q       = ar_addr;
    force dut.addr_q          = addr;
    force dut.wdata_q         = held_wdata;
    force dut.wstrb_q         = held_wstrb;
    force dut.rdata_q         = held_rdata;
    force master.aw_pending_q = ~aw_taken;
    force master.w_pending_q  = ~w_taken;
    force master.ar_pending_q = ~ar_taken;

    release dut.state_q;
    release dut.req_q;
    release dut.write_q;
    release dut.bvalid_q;
    release dut.rvalid_q;
    release dut.aw_held_q;
    release dut.w_held_q;
    release dut.ar_held_q;
    release dut.aw_addr_q;
    release dut.w_data_q;
    release dut.w_strb_q;
    release dut.ar_addr_q;
    release dut.addr_q;
    release dut.wdata_q;
    release dut.wstrb_q;
    release dut.rdata_q;
    release master.aw_pending_q;
    release master.w_pending_q;
    release master.ar_pending_q;
  endtask

  // --------------------------------------------------------------------------
  // Bookkeeping
  // --------------------------------------------------------------------------
  // Phase 0 is before the core reset under test, phase 1 after it.
  int          edge_index;
  int          phase;
  int          writes[2];
  int          reads[2];
  int          write_responses;
  int          read_responses;
  int          early_responses;
  int          write_raised;
  int          read_raised;
  int          reset_edge;
  int          aw_edge;
  int          ar_edge;
  int          write_end_edge;
  int          read_end_edge;
  int          ready_faults;
  int          unknown_edges;
  logic [1:0]  reset_seen;
  logic [31:0] read_data;

  // Registers without a reset start unknown in every run, so that no copy
  // carries a value over from the previous one.
  task restart();
    force dut.aw_addr_q         = 'x;
    force dut.w_data_q          = 'x;
    force dut.w_strb_q          = 'x;
    force dut.ar_addr_q         = 'x;
    force dut.addr_q            = 'x;
    force dut.wdata_q           = 'x;
    force dut.wstrb_q           = 'x;
    force dut.rdata_q           = 'x;
    force register_file.rdata_q = 'x;
    release dut.aw_addr_q;
    release dut.w_data_q;
    release dut.w_strb_q;
    release dut.ar_addr_q;
    release dut.addr_q;
    release dut.wdata_q;
    release dut.wstrb_q;
    release dut.rdata_q;
    release register_file.rdata_q;

    edge_index      = 0;
    phase           = 0;
    writes          = '{0, 0};
    reads           = '{0, 0};
    write_responses = 0;
    read_responses  = 0;
    early_responses = 0;
    write_raised    = -1;
    read_raised     = -1;
    reset_edge      = -1;
    aw_edge         = -1;
    ar_edge         = -1;
    write_end_edge  = -1;
    read_end_edge   = -1;
    ready_faults    = 0;
    unknown_edges   = 0;
    reset_seen      = 2'b11;
    read_data       = 'x;
  endtask

  // The readies must be 0 at an edge whose two edges before sampled the core
  // reset, which leaves the synchronizer its latency on both sides.
  always @(posedge csr_clk) begin
    edge_index++;
    if (reset_seen == 2'b11 && (awready === 1'b1 || wready === 1'b1 || arready === 1'b1)) begin
      ready_faults++;
    end
    reset_seen = {reset_seen[0], core_rst_n !== 1'b1};
    if ($isunknown({awready, wready, arready, bvalid, rvalid, csr_req, csr_ack})) begin
      unknown_edges++;
    end
    if (awvalid === 1'b1 && awready === 1'b1 && aw_edge < 0) begin
      aw_edge = edge_index;
    end
    if (arvalid === 1'b1 && arready === 1'b1 && ar_edge < 0) begin
      ar_edge = edge_index;
    end
    if (bvalid === 1'b1) begin
      write_responses++;
      write_end_edge = edge_index;
      if (master.aw_pending_q !== 1'b0 || master.w_pending_q !== 1'b0) begin
        early_responses++;
      end
    end
    if (rvalid === 1'b1) begin
      read_responses++;
      read_end_edge = edge_index;
      read_data     = rdata;
      if (master.ar_pending_q !== 1'b0) begin
        early_responses++;
      end
    end
  end

  // These change after the edge's counting, so they take its number.
  always @(posedge dut.bvalid_q) begin
    if (write_raised < 0) begin
      write_raised = edge_index;
    end
  end

  always @(posedge dut.rvalid_q) begin
    if (read_raised < 0) begin
      read_raised = edge_index;
    end
  end

  always @(negedge dut.core_up) begin
    if (reset_edge < 0) begin
      reset_edge = edge_index;
    end
  end

  always @(posedge clk) begin
    if (core_rst_n === 1'b1 && register_file.access === 1'b1) begin
      if (csr_write === 1'b1) begin
        writes[phase]++;
      end else begin
        reads[phase]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage of the access that the next edge ends
  // --------------------------------------------------------------------------
  function automatic string stage();
    if ((awvalid & awready) === 1'b1 || (wvalid & wready) === 1'b1) begin
      return "AW/W handshake";
    end
    if ((arvalid & arready) === 1'b1) begin
      return "AR handshake";
    end
    if (dut.state_q == 2'd0 && ((dut.aw_held_q & dut.w_held_q) | dut.ar_held_q) === 1'b1) begin
      return "request raised";
    end
    if (dut.state_q == 2'd1 && csr_ack === 1'b1) begin
      return "request, acknowledge up";
    end
    if (dut.state_q == 2'd1) begin
      return "request";
    end
    if (bvalid === 1'b1 || rvalid === 1'b1) begin
      return "response";
    end
    return "idle";
  endfunction

  // Whether each access was answered before the synchronizer showed the reset
  function automatic string outcome(input bit has_write, input bit has_read);
    string text;
    text = "";
    if (has_write) begin
      text = (write_raised >= 0 && write_raised <= reset_edge) ? "write answered before" : "write made after";
    end
    if (has_read) begin
      text = {text, has_write ? ", " : "",
              (read_raised >= 0 && read_raised <= reset_edge) ? "read answered before" : "read made after"};
    end
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Outcome against interface section 10
  // --------------------------------------------------------------------------
  // An access whose response was raised at or before the edge at which the
  // synchronizer shows the core reset was answered before the reset took the
  // slave, and a write then goes with its register. Any other access is made
  // exactly once after the reset. Without a race every access is made once.
  function automatic string verdict(input bit has_write, input bit has_read, input bit raced,
                                    input int bound);
    string               problems;
    bit                  write_lost;
    bit                  read_answered;
    int                  writes_after;
    int                  reads_after;
    logic [THRESH_W-1:0] written;
    logic [THRESH_W-1:0] value_expected;
    logic [31:0]         read_expected;

    problems = "";
    if (raced && reset_edge < 0) begin
      return "the synchronizer never showed the core reset";
    end

    write_lost    = raced && has_write && write_raised >= 0 && write_raised <= reset_edge;
    read_answered = !raced || (has_read && read_raised >= 0 && read_raised <= reset_edge);
    written       = has_write ? WRITE_VALUE : THRESHOLD_RESET;

    // Responses
    if (has_write && write_responses == 0) begin
      problems = {problems, $sformatf("; no write response within %0d csr_clk cycles of the resets' release", bound)};
    end else if (write_responses != int'(has_write)) begin
      problems = {problems, $sformatf("; %0d write responses", write_responses)};
    end
    if (has_read && read_responses == 0) begin
      problems = {problems, $sformatf("; no read response within %0d csr_clk cycles of the resets' release", bound)};
    end else if (read_responses != int'(has_read)) begin
      problems = {problems, $sformatf("; %0d read responses", read_responses)};
    end
    if (early_responses != 0) begin
      problems = {problems, "; a response while the master still offered the request"};
    end
    if (unknown_edges != 0) begin
      problems = {problems, $sformatf("; a ready, valid, request or acknowledge unknown at %0d edges", unknown_edges)};
    end
    if (ready_faults != 0) begin
      problems = {problems, $sformatf("; a ready high at %0d edges in the core reset", ready_faults)};
    end
    if (dut.state_q == 2'd2 && dut.bvalid_q !== 1'b1 && dut.rvalid_q !== 1'b1) begin
      problems = {problems, "; hangs in RESPONSE with BVALID and RVALID 0"};
    end else if ((has_write && write_responses == 0) || (has_read && read_responses == 0)) begin
      problems = {problems, $sformatf("; hangs in %s (CSR request %b, AW held %b, W held %b, master AW %b W %b)",
                                      state_name(dut.state_q), dut.req_q, dut.aw_held_q, dut.w_held_q,
                                      master.aw_pending_q, master.w_pending_q)};
    end

    // Accesses that the register file made
    writes_after = raced ? int'(has_write && !write_lost) : 0;
    reads_after  = raced ? int'(has_read && !read_answered) : 0;
    if (writes[1] != writes_after || writes[0] > 1 || (!raced && writes[0] != int'(has_write))
        || (write_lost && writes[0] != 1)) begin
      problems = {problems, $sformatf("; write made %0d times before the reset and %0d after, %0d expected after",
                                      writes[0], writes[1], writes_after)};
    end
    if (reads[1] != reads_after || reads[0] > 1 || (!raced && reads[0] != int'(has_read))
        || (raced && has_read && read_answered && reads[0] != 1)) begin
      problems = {problems, $sformatf("; read made %0d times before the reset and %0d after, %0d expected after",
                                      reads[0], reads[1], reads_after)};
    end

    // Values
    value_expected = write_lost ? THRESHOLD_RESET : written;
    if (register_file.threshold_q !== value_expected) begin
      problems = {problems, $sformatf("; SWAP_THRESHOLD holds %0d, %0d expected",
                                      register_file.threshold_q, value_expected)};
    end
    read_expected = 32'(read_answered ? written : value_expected);
    if (has_read && read_responses != 0 && read_data !== read_expected) begin
      problems = {problems, $sformatf("; read returned %0d, %0d expected", read_data, read_expected)};
    end

    return problems.len() == 0 ? "" : problems.substr(2, problems.len() - 1);
  endfunction

endmodule

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------
module axil_reset_race_tb;
  import bonaire_pkg::*;
  import axil_race_pkg::*;

  localparam real PERIOD     = 0.714;
  localparam real CSR_PERIOD = 2 * PERIOD;

  // The core reset asserts SKEW before the edge under test in copies A and
  // C, and SKEW after it in copy B.
  localparam real SKEW = 0.004;

  localparam int RESET_EDGES  = 4;
  localparam int RESET_CYCLES = 8;
  localparam int BOUND        = 32;
  localparam int START_EDGE   = 8;
  localparam int MAX_MIXED    = 10;
  localparam int SHOWN        = 2;

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------
  // Edges at which the master issues each channel, -1 for none. The race
  // sweep starts at the case's first AW or AR under test.
  localparam int CASES = 4;

  typedef struct {
    string name;
    int    aw_at;
    int    w_at;
    int    ar_at;
    bit    read_tested;
  } access_case_t;

  localparam access_case_t ACCESS_CASE[CASES] = '{
    '{"write", START_EDGE, START_EDGE, -1, 1'b0},
    '{"write, data late", START_EDGE, START_EDGE + 2, -1, 1'b0},
    '{"read", START_EDGE, START_EDGE, START_EDGE + 12, 1'b1},
    '{"write, read behind", START_EDGE, START_EDGE, START_EDGE + 1, 1'b0}
  };

  // --------------------------------------------------------------------------
  // Clocks, resets and stimulus
  // --------------------------------------------------------------------------
  logic        clk          = 1'b0;
  logic        csr_clk      = 1'b0;
  logic        rst_a_n      = 1'b0;
  logic        rst_b_n      = 1'b0;
  logic        rst_c_n      = 1'b0;
  logic        csr_rst_n    = 1'b0;
  logic        master_rst_n = 1'b0;
  logic        aw_issue     = 1'b0;
  logic        w_issue      = 1'b0;
  logic        ar_issue     = 1'b0;
  logic [11:0] issue_addr   = '0;
  logic [31:0] issue_data   = '0;

  // Both clocks rise together, csr_clk at half the rate.
  initial begin
    forever begin
      #(PERIOD / 2);
      clk     = 1'b1;
      csr_clk = ~csr_clk;
      #(PERIOD / 2);
      clk     = 1'b0;
    end
  end

  axil_race_copy a (
    .clk          (clk),
    .csr_clk      (csr_clk),
    .rst_n        (rst_a_n),
    .csr_rst_n    (csr_rst_n),
    .master_rst_n (master_rst_n),
    .aw_issue     (aw_issue),
    .w_issue      (w_issue),
    .ar_issue     (ar_issue),
    .issue_addr   (issue_addr),
    .issue_data   (issue_data)
  );

  axil_race_copy b (
    .clk          (clk),
    .csr_clk      (csr_clk),
    .rst_n        (rst_b_n),
    .csr_rst_n    (csr_rst_n),
    .master_rst_n (master_rst_n),
    .aw_issue     (aw_issue),
    .w_issue      (w_issue),
    .ar_issue     (ar_issue),
    .issue_addr   (issue_addr),
    .issue_data   (issue_data)
  );

  axil_race_copy c (
    .clk          (clk),
    .csr_clk      (csr_clk),
    .rst_n        (rst_c_n),
    .csr_rst_n    (csr_rst_n),
    .master_rst_n (master_rst_n),
    .aw_issue     (aw_issue),
    .w_issue      (w_issue),
    .ar_issue     (ar_issue),
    .issue_addr   (issue_addr),
    .issue_data   (issue_data)
  );

  // --------------------------------------------------------------------------
  // Tallies
  // --------------------------------------------------------------------------
  int    cases_run;
  int    edges_run;
  int    runs;
  int    failed_runs;
  int    bench_faults;

  int                     differing[$];
  logic [REGISTERS_W-1:0] differing_mask;
  string                  differing_names;
  string                  outputs_differing;
  string                  edge_stage;
  string                  edge_outcome;
  int                     edge_failures;

  task automatic bench_fault(input string message);
    bench_faults++;
    $error("axil_reset_race_tb: bench fault: %s", message);
  endtask

  // --------------------------------------------------------------------------
  // Race at one edge
  // --------------------------------------------------------------------------
  // Entered at edge E - 1. Copy C is A until E, then takes the
  // differing units selected by MIX from B.
  task automatic race(input int race_edge, input int unsigned mix, input bit first);
    logic [REGISTERS_W-1:0] before_a;
    logic [REGISTERS_W-1:0] before_b;
    logic [REGISTERS_W-1:0] after_a;
    logic [REGISTERS_W-1:0] after_b;
    logic [REGISTERS_W-1:0] mixed;
    logic [REGISTERS_W-1:0] changed;
    logic [4:0]             outputs_a;
    logic [4:0]             outputs_b;

    #(CSR_PERIOD - SKEW);
    rst_a_n = 1'b0;
    rst_c_n = 1'b0;

    #(SKEW / 2);
    if (a.core_rst_n !== 1'b0 || c.core_rst_n !== 1'b0 || b.core_rst_n !== 1'b1
        || a.edge_index != race_edge - 1) begin
      bench_fault($sformatf("the core reset does not straddle edge %0d", race_edge));
    end
    before_a  = a.registers();
    before_b  = b.registers();
    outputs_a = {a.awready, a.wready, a.arready, a.bvalid, a.rvalid};
    outputs_b = {b.awready, b.wready, b.arready, b.bvalid, b.rvalid};
    if (before_a !== before_b || c.registers() !== before_a) begin
      bench_fault($sformatf("the copies differ before edge %0d", race_edge));
    end
    if (first) begin
      edge_stage = b.stage();
      outputs_differing = "";
      foreach (outputs_a[i]) begin
        if (outputs_a[i] !== outputs_b[i]) begin
          outputs_differing = {outputs_differing, " ",
                               (i == 4) ? "AWREADY" : (i == 3) ? "WREADY" : (i == 2) ? "ARREADY" :
                               (i == 1) ? "BVALID" : "RVALID"};
        end
      end
    end

    #(SKEW + SKEW / 2);
    rst_b_n = 1'b0;

    #(SKEW);
    after_a = a.registers();
    after_b = b.registers();
    changed = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if ((after_a & unit_mask(unit)) !== (after_b & unit_mask(unit))) begin
        changed |= unit_mask(unit);
      end
    end
    if (first) begin
      differing.delete();
      differing_names = "";
      differing_mask  = changed;
      for (int unit = 0; unit < UNITS; unit++) begin
        if ((changed & unit_mask(unit)) != '0) begin
          differing.push_back(unit);
          differing_names = {differing_names, " ", UNIT_NAME[unit]};
        end
      end
    end else if (changed !== differing_mask) begin
      bench_fault($sformatf("the registers that differ at edge %0d changed between runs", race_edge));
    end

    mixed = after_a;
    foreach (differing[i]) begin
      if (mix[i]) begin
        mixed = (mixed & ~unit_mask(differing[i])) | (after_b & unit_mask(differing[i]));
      end
    end
    c.deposit(mixed);
    if (c.registers() !== mixed) begin
      bench_fault($sformatf("copy C did not take the registers deposited at edge %0d", race_edge));
    end
    a.phase = 1;
    b.phase = 1;
    c.phase = 1;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_a_n = 1'b1;
    rst_b_n = 1'b1;
    rst_c_n = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // One run of a case
  // --------------------------------------------------------------------------
  // A race edge below 0 runs the case without a core reset.
  task automatic run(input int access_case, input int race_edge, input int unsigned mix,
                     input bit first);
    access_case_t test;
    int           last_edge;
    string        outcome[3];

    test = ACCESS_CASE[access_case];

    @(negedge clk);
    csr_rst_n    = 1'b0;
    rst_a_n      = 1'b0;
    rst_b_n      = 1'b0;
    rst_c_n      = 1'b0;
    master_rst_n = 1'b0;
    repeat (RESET_EDGES) @(posedge csr_clk);

    @(negedge clk);
    csr_rst_n    = 1'b1;
    rst_a_n      = 1'b1;
    rst_b_n      = 1'b1;
    rst_c_n      = 1'b1;
    master_rst_n = 1'b1;
    a.restart();
    b.restart();
    c.restart();

    // Edges are counted from here, by the copies as by this loop.
    last_edge = race_edge < 0 ? START_EDGE + 40 : race_edge + RESET_CYCLES / 2 + 1 + BOUND;
    if (race_edge >= 0) begin
      fork
        begin
          repeat (race_edge - 1) @(posedge csr_clk);
          race(race_edge, mix, first);
        end
      join_none
    end

    for (int edge_index = 1; edge_index <= last_edge; edge_index++) begin
      @(posedge csr_clk);
      aw_issue   <= (edge_index + 1 == test.aw_at);
      w_issue    <= (edge_index + 1 == test.w_at);
      ar_issue   <= (edge_index + 1 == test.ar_at);
      issue_addr <= CSR_THRESHOLD;
      issue_data <= 32'(WRITE_VALUE);
    end
    wait fork;
    runs++;

    outcome[0] = a.verdict(test.aw_at >= 0, test.ar_at >= 0, race_edge >= 0, BOUND);
    outcome[1] = b.verdict(test.aw_at >= 0, test.ar_at >= 0, race_edge >= 0, BOUND);
    outcome[2] = c.verdict(test.aw_at >= 0, test.ar_at >= 0, race_edge >= 0, BOUND);
    if (first) begin
      edge_outcome = $sformatf("A %s, B %s", a.outcome(test.aw_at >= 0, test.ar_at >= 0),
                               b.outcome(test.aw_at >= 0, test.ar_at >= 0));
    end
    if (outcome[0] != "" || outcome[1] != "" || outcome[2] != "") begin
      failed_runs++;
      edge_failures++;
      if (edge_failures <= SHOWN) begin
        for (int copy = 0; copy < 3; copy++) begin
          if (outcome[copy] != "") begin
            $error("axil_reset_race_tb: %s, %s, %s: copy %s: %s", test.name,
                   (race_edge < 0) ? "no reset" : $sformatf("edge %0d", race_edge), mix_text(mix),
                   (copy == 0) ? "A" : (copy == 1) ? "B" : "C", outcome[copy]);
          end
        end
      end
    end
  endtask

  function automatic string mix_text(input int unsigned mix);
    string text;
    text = "";
    foreach (differing[i]) begin
      if (mix[i]) begin
        text = {text, (text.len() == 0) ? "" : " ", UNIT_NAME[differing[i]]};
      end
    end
    return (text.len() == 0) ? "C as A" : {"C with ", text, " from B"};
  endfunction

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------
  initial begin
    int          first_edge;
    int          final_edge;
    int unsigned mixes;

    for (int access_case = 0; access_case < CASES; access_case++) begin
      access_case_t test;
      test = ACCESS_CASE[access_case];

      // Reference run without a race, for the edges of the access
      differing.delete();
      edge_failures = 0;
      run(access_case, -1, 0, 1'b1);
      first_edge = test.read_tested ? a.ar_edge : a.aw_edge;
      final_edge = (test.ar_at >= 0) ? a.read_end_edge : a.write_end_edge;
      if (first_edge < 0 || final_edge < first_edge) begin
        bench_fault($sformatf("%s: no access in the reference run (handshake %0d, response %0d)",
                              test.name, first_edge, final_edge));
        continue;
      end
      cases_run++;

      for (int race_edge = first_edge - 1; race_edge <= final_edge + 1; race_edge++) begin
        edge_failures = 0;
        run(access_case, race_edge, 0, 1'b1);
        if (differing.size() > MAX_MIXED) begin
          bench_fault($sformatf("%s, edge %0d: %0d registers differ, too many to mix",
                                test.name, race_edge, differing.size()));
          continue;
        end
        mixes = 1 << differing.size();
        for (int unsigned mix = 1; mix < mixes; mix++) begin
          run(access_case, race_edge, mix, 1'b0);
        end
        edges_run++;
        $display("axil_reset_race_tb: %s, edge %0d (handshake %s %0d, %s): %s%s; %s; %0d runs, %0d failed",
                 test.name, race_edge, (race_edge < first_edge) ? "-" : "+",
                 (race_edge < first_edge) ? first_edge - race_edge : race_edge - first_edge, edge_stage,
                 (differing.size() == 0) ? "no register differs" :
                   $sformatf("%0d differ:%s", differing.size(), differing_names),
                 (outputs_differing.len() == 0) ? "" : {", outputs differ:", outputs_differing},
                 edge_outcome, mixes, edge_failures);
      end
    end

    $display("axil_reset_race_tb: %0d cases, %0d edges, %0d runs, %0d failed, %0d bench faults",
             cases_run, edges_run, runs, failed_runs, bench_faults);
    if (cases_run != CASES || edges_run == 0 || runs == 0) begin
      $error("axil_reset_race_tb: FAIL, too little checked");
    end else if (failed_runs != 0 || bench_faults != 0) begin
      $error("axil_reset_race_tb: FAIL");
    end else begin
      $display("axil_reset_race_tb: PASS");
    end
    $finish;
  end

endmodule
