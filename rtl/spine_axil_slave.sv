// ============================================================================
// spine_axil_slave.sv : AXI4-Lite slave on csr_clk
// ============================================================================

module spine_axil_slave (
  input  logic        csr_clk,
  input  logic        csr_rst_n,
  input  logic        core_rst_n,

  // AXI4-Lite
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [11:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  // Four-phase handshake with the core register file
  output logic        csr_req,
  output logic        csr_write,
  output logic [11:0] csr_addr,
  output logic [31:0] csr_wdata,
  output logic [3:0]  csr_wstrb,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPONSE
  } state_t;

  state_t      state_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic        ar_held_q;
  logic [11:0] aw_addr_q;
  logic [11:0] ar_addr_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        req_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic [3:0]  wstrb_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;

  logic        core_up;
  logic        open;
  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_held;
  logic        start_write;
  logic        start_read;
  logic        complete;
  logic        write_end;
  logic        read_end;
  logic [3:0]  unused_byte_addr;

  // --------------------------------------------------------------------------
  // Channel acceptance
  // --------------------------------------------------------------------------
  // The core reset reaches csr_clk only through this synchronizer, since its
  // assertion is asynchronous. Every other register here changes on csr_clk
  // edges alone, so no two of them can take the core reset's assertion on
  // different sides of one edge.
  sync_level u_core_sync (
    .clk (csr_clk),
    .d   (core_rst_n),
    .q   (core_up)
  );

  // The CSR reset resets every register that its assertion reaches here.
  assign open           = csr_rst_n & core_up;

  assign s_axil_awready = ~aw_held_q & open;
  assign s_axil_wready  = ~w_held_q & open;
  assign s_axil_arready = ~ar_held_q & open;

  assign aw_take   = s_axil_awvalid & s_axil_awready;
  assign w_take    = s_axil_wvalid & s_axil_wready;
  assign ar_take   = s_axil_arvalid & s_axil_arready;
  assign write_end = s_axil_bvalid & s_axil_bready;
  assign read_end  = s_axil_rvalid & s_axil_rready;

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
      ar_held_q <= 1'b0;
    end else begin
      aw_held_q <= (aw_held_q & ~write_end) | aw_take;
      w_held_q  <= (w_held_q & ~write_end) | w_take;
      ar_held_q <= (ar_held_q & ~read_end) | ar_take;
    end
  end

  // Byte address bits are ignored
  assign unused_byte_addr = {s_axil_awaddr[1:0], s_axil_araddr[1:0]};

  // A free channel register follows its channel, so that it holds the
  // transfer's payload from the handshake on without taking the readies.
  always_ff @(posedge csr_clk) begin
    if (s_axil_awvalid & ~aw_held_q) begin
      aw_addr_q <= {s_axil_awaddr[11:2], 2'b00};
    end
    if (s_axil_wvalid & ~w_held_q) begin
      w_data_q <= s_axil_wdata;
      w_strb_q <= s_axil_wstrb;
    end
    if (s_axil_arvalid & ~ar_held_q) begin
      ar_addr_q <= {s_axil_araddr[11:2], 2'b00};
    end
  end

  // --------------------------------------------------------------------------
  // Access engine
  // --------------------------------------------------------------------------
  // A new request waits for the previous acknowledge to fall
  assign write_held  = aw_held_q & w_held_q;
  assign start_write = (state_q == IDLE) & ~csr_ack & write_held;
  assign start_read  = (state_q == IDLE) & ~csr_ack & ~write_held & ar_held_q;

  // An acknowledge counts only while the synchronizer shows the core out of
  // reset. A core reset clears the register file, so a request that it finds
  // up stays up and is served again after the reset.
  assign complete = (state_q == REQUEST) & csr_ack & core_up;

  always_ff @(posedge csr_clk) begin
    if (!csr_rst_n) begin
      state_q  <= IDLE;
      req_q    <= 1'b0;
      write_q  <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_write | start_read) begin
            state_q <= REQUEST;
            req_q   <= 1'b1;
            write_q <= start_write;
          end
        end
        REQUEST: begin
          if (complete) begin
            state_q  <= RESPONSE;
            req_q    <= 1'b0;
            bvalid_q <= write_q;
            rvalid_q <= ~write_q;
          end
        end
        default: begin
          if (write_end | read_end) begin
            state_q  <= IDLE;
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  always_ff @(posedge csr_clk) begin
    if (start_write | start_read) begin
      addr_q  <= start_write ? aw_addr_q : ar_addr_q;
      wdata_q <= w_data_q;
      wstrb_q <= w_strb_q;
    end
    if (complete) begin
      rdata_q <= csr_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign csr_req   = req_q;
  assign csr_write = write_q;
  assign csr_addr  = addr_q;
  assign csr_wdata = wdata_q;
  assign csr_wstrb = wstrb_q;

  assign s_axil_bvalid = bvalid_q;
  assign s_axil_bresp  = 2'b00;
  assign s_axil_rvalid = rvalid_q;
  assign s_axil_rdata  = rdata_q;
  assign s_axil_rresp  = 2'b00;

endmodule
