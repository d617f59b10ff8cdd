// ============================================================================
// reset_xcheck_eco.sv : software commit registers in the top's reset check
// ============================================================================

`timescale 1ns / 1ps

module reset_xcheck_eco;
  import bonaire_pkg::*;

  // The top's bench is idle on the AXI4-Lite port between its accesses after
  // the reset and those after RUN_CYCLES / 2, so the COMMIT write goes there.
  localparam int COMMIT_CYCLE = 800;
  localparam int COMMIT_WAIT  = 8;

  int  accesses;
  int  soft_commits;
  bit  commit_written;

  // --------------------------------------------------------------------------
  // New registers
  // --------------------------------------------------------------------------
  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      $error("reset_xcheck_eco: %s is unknown in cycle %0d (reset from cycle 1, checked from cycle %0d)",
             name, reset_xcheck_top.cycle, reset_xcheck_top.RESET_EDGES);
      $finish;
    end
  endtask

  // select_commit_q has no reset: it holds the registered decode of the
  // slave's address and counts only in a cycle in which the file makes an
  // access.
  always @(negedge reset_xcheck_top.clk) begin
    if (reset_xcheck_top.cycle >= reset_xcheck_top.RESET_EDGES) begin
      check_known("u_north.u_sequencer.soft_commit_q", reset_xcheck_top.dut.u_north.u_sequencer.soft_commit_q);
      check_known("u_north.u_sequencer.soft_held_q", reset_xcheck_top.dut.u_north.u_sequencer.soft_held_q);
      check_known("u_north.u_csr_file.soft_commit", reset_xcheck_top.dut.u_north.u_csr_file.soft_commit);
      if (reset_xcheck_top.dut.u_north.u_csr_file.access === 1'b1) begin
        check_known("u_north.u_csr_file.select_commit_q", reset_xcheck_top.dut.u_north.u_csr_file.select_commit_q);
        accesses++;
      end
      soft_commits += int'(reset_xcheck_top.dut.u_north.u_sequencer.soft_commit_q === 1'b1);
    end
  end

  // --------------------------------------------------------------------------
  // One software commit and a STATUS read
  // --------------------------------------------------------------------------
  initial begin
    wait (reset_xcheck_top.cycle == COMMIT_CYCLE);
    if (reset_xcheck_top.s_axil_awvalid !== 1'b0 || reset_xcheck_top.s_axil_arvalid !== 1'b0) begin
      $error("reset_xcheck_eco: the bench's own access is under way in cycle %0d", COMMIT_CYCLE);
      $finish;
    end

    reset_xcheck_top.axil_write(CSR_COMMIT, 32'h1);
    repeat (COMMIT_WAIT) @(posedge reset_xcheck_top.clk);
    if (soft_commits == 0) begin
      $error("reset_xcheck_eco: the COMMIT write of cycle %0d reached no soft_commit_q", COMMIT_CYCLE);
      $finish;
    end

    reset_xcheck_top.axil_read(CSR_STATUS);
    if ($isunknown(reset_xcheck_top.s_axil_rdata)) begin
      $error("reset_xcheck_eco: STATUS is unknown in cycle %0d", reset_xcheck_top.cycle);
      $finish;
    end
    commit_written = 1'b1;
  end

  // A run that wrote no COMMIT proved nothing about the new registers.
  final begin
    if (!commit_written || accesses < 2) begin
      $error("reset_xcheck_eco: no COMMIT write and STATUS read (%0d register file accesses)", accesses);
    end else begin
      $display("reset_xcheck_eco: new registers known in cycles %0d to %0d (%0d register file accesses, %0d with soft_commit_q set)",
               reset_xcheck_top.RESET_EDGES, reset_xcheck_top.cycle, accesses, soft_commits);
    end
  end

endmodule

bind reset_xcheck_top reset_xcheck_eco u_eco_check ();
