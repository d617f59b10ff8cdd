// ============================================================================
// bonaire_top.sv : Bonaire-SRE top level, eight slices and the spine
// ============================================================================

module bonaire_top
  import bonaire_pkg::*;
(
  input  logic                            clk,
  input  logic                            csr_clk,
  input  logic                            rst_n,
  input  logic                            csr_rst_n,

  // Request lanes
  input  logic                            req0_valid,
  output logic                            req0_ready,
  input  logic [REQ_W-1:0]                req0_data,
  input  logic                            req1_valid,
  output logic                            req1_ready,
  input  logic [REQ_W-1:0]                req1_data,

  // Commit
  input  logic                            commit_req,
  output logic                            commit_done,

  // Media channels
  output logic                            media0_valid,
  output logic [CMD_W-1:0]                media0_cmd,
  input  logic                            media0_credit,
  output logic                            media1_valid,
  output logic [CMD_W-1:0]                media1_cmd,
  input  logic                            media1_credit,
  output logic                            media2_valid,
  output logic [CMD_W-1:0]                media2_cmd,
  input  logic                            media2_credit,
  output logic                            media3_valid,
  output logic [CMD_W-1:0]                media3_cmd,
  input  logic                            media3_credit,
  output logic                            media4_valid,
  output logic [CMD_W-1:0]                media4_cmd,
  input  logic                            media4_credit,
  output logic                            media5_valid,
  output logic [CMD_W-1:0]                media5_cmd,
  input  logic                            media5_credit,
  output logic                            media6_valid,
  output logic [CMD_W-1:0]                media6_cmd,
  input  logic                            media6_credit,
  output logic                            media7_valid,
  output logic [CMD_W-1:0]                media7_cmd,
  input  logic                            media7_credit,

  // Pass-through
  input  logic [PT_W-1:0]                 pt_west_in,
  output logic [PT_W-1:0]                 pt_west_out,
  input  logic [PT_W-1:0]                 pt_east_in,
  output logic [PT_W-1:0]                 pt_east_out,

  // AXI4-Lite slave
  input  logic                            s_axil_awvalid,
  output logic                            s_axil_awready,
  input  logic [11:0]                     s_axil_awaddr,
  input  logic                            s_axil_wvalid,
  output logic                            s_axil_wready,
  input  logic [31:0]                     s_axil_wdata,
  input  logic [3:0]                      s_axil_wstrb,
  output logic                            s_axil_bvalid,
  input  logic                            s_axil_bready,
  output logic [1:0]                      s_axil_bresp,
  input  logic                            s_axil_arvalid,
  output logic                            s_axil_arready,
  input  logic [11:0]                     s_axil_araddr,
  output logic                            s_axil_rvalid,
  input  logic                            s_axil_rready,
  output logic [31:0]                     s_axil_rdata,
  output logic [1:0]                      s_axil_rresp,

  // Scan
  input  logic                            scan_en,
  input  logic [CHAINS+TOP_CHAINS-1:0]    scan_in,
  output logic [CHAINS+TOP_CHAINS-1:0]    scan_out
);

  logic                               core_rst_n;
  logic                               port_rst_n;
  logic                               csr_rst_sync_n;

  logic                               csr_req;
  logic                               csr_write;
  logic [11:0]                        csr_addr;
  logic [31:0]                        csr_wdata;
  logic [3:0]                         csr_wstrb;
  logic                               csr_ack;
  logic [31:0]                        csr_rdata;

  // Spine links, link r enters row r
  logic [ROWS:0]                      link_rst_n;
  logic [ROWS:0][1:0][SLICES-1:0]     link_target;
  logic [ROWS:0][1:0][REQ_W-1:0]      link_data;
  logic [ROWS:0][SLICES-1:0]          link_marker;
  logic [ROWS:0]                      link_enable;
  logic [ROWS:0][THRESH_W-1:0]        link_threshold;
  logic [ROWS:0][PAGE_W-1:0]          link_shadow_base;
  logic [ROWS:0][SLICES-1:0]          link_credit;
  logic [ROWS:0][SLICES-1:0]          link_done;
  logic [ROWS:0][SLICES-1:0]          link_early;
  logic [ROWS:0][SLICES-1:0]          link_shadow_read;
  logic [ROWS:0][SLICES-1:0]          link_alloc;
  logic [ROWS:0][SLICES-1:0]          link_full;

  // Slice ports by slice number
  logic [SLICES-1:0]                  slice_rst_n;
  logic [SLICES-1:0]                  sreq_valid;
  logic [SLICES-1:0][REQ_W-1:0]       sreq_data;
  logic [SLICES-1:0]                  sreq_credit;
  logic [SLICES-1:0]                  cmt_done;
  logic [SLICES-1:0]                  cmt_early;
  logic [SLICES-1:0]                  cfg_enable;
  logic [SLICES-1:0][THRESH_W-1:0]    cfg_threshold;
  logic [SLICES-1:0][PAGE_W-1:0]      cfg_shadow_base;
  logic [SLICES-1:0]                  stat_shadow_read;
  logic [SLICES-1:0]                  stat_alloc;
  logic [SLICES-1:0]                  stat_full;
  logic [SLICES-1:0]                  media_valid;
  logic [SLICES-1:0][CMD_W-1:0]       media_cmd;
  logic [SLICES-1:0]                  media_credit;
  logic [SLICES-1:0][PT_W-1:0]        pt_in;
  logic [SLICES-1:0][PT_W-1:0]        pt_out;
  logic [SLICES:0][CHAINS-1:0]        scan_chain;

  logic [TOP_CHAINS-1:0]              unused_scan_in;
  logic [1:0][REQ_W-1:0]              unused_link_data;
  logic [1:0][SLICES-1:0]             unused_link_target;
  logic [SLICES-1:0]                  unused_link_marker;
  logic [PAGE_W+THRESH_W:0]           unused_link_cfg;
  logic [5:0][SLICES-1:0]             unused_link_events;
  logic                               unused_link_rst_n;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  sync_reset u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_rst_n)
  );

  // Gates the core ports apart from the wide reset net, whose load would
  // else delay the ready outputs. Only its assertion matters there.
  sync_reset u_port_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (port_rst_n)
  );

  sync_reset u_csr_reset (
    .clk         (csr_clk),
    .rst_async_n (csr_rst_n),
    .rst_sync_n  (csr_rst_sync_n)
  );

  // --------------------------------------------------------------------------
  // North end
  // --------------------------------------------------------------------------
  spine_north u_north (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .gate_n          (port_rst_n),
    .req0_valid      (req0_valid),
    .req0_ready      (req0_ready),
    .req0_data       (req0_data),
    .req1_valid      (req1_valid),
    .req1_ready      (req1_ready),
    .req1_data       (req1_data),
    .commit_req      (commit_req),
    .commit_done     (commit_done),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .down_target     (link_target[0]),
    .down_data       (link_data[0]),
    .down_marker     (link_marker[0]),
    .cfg_enable      (link_enable[0]),
    .cfg_threshold   (link_threshold[0]),
    .cfg_shadow_base (link_shadow_base[0]),
    .up_credit       (link_credit[0]),
    .up_done         (link_done[0]),
    .up_early        (link_early[0]),
    .up_shadow_read  (link_shadow_read[0]),
    .up_alloc        (link_alloc[0]),
    .up_full         (link_full[0])
  );

  assign link_rst_n[0] = core_rst_n;

  spine_axil_slave u_axil (
    .csr_clk        (csr_clk),
    .csr_rst_n      (csr_rst_sync_n),
    .core_rst_n     (core_rst_n),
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
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_wstrb      (csr_wstrb),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata)
  );

  spine_pt_station u_pt_west (
    .clk    (clk),
    .pt_in  (pt_west_in),
    .pt_out (pt_in[0])
  );

  spine_pt_station u_pt_east (
    .clk    (clk),
    .pt_in  (pt_east_in),
    .pt_out (pt_in[ROWS])
  );

  // --------------------------------------------------------------------------
  // Row stations, row r holds slices r and r+4
  // --------------------------------------------------------------------------
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    spine_row_station #(
      .ROW (row)
    ) u_station (
      .clk                 (clk),
      .rst_in_n            (link_rst_n[row]),
      .rst_out_n           (link_rst_n[row+1]),
      .down_target_in      (link_target[row]),
      .down_data_in        (link_data[row]),
      .down_marker_in      (link_marker[row]),
      .cfg_enable_in       (link_enable[row]),
      .cfg_threshold_in    (link_threshold[row]),
      .cfg_shadow_base_in  (link_shadow_base[row]),
      .down_target_out     (link_target[row+1]),
      .down_data_out       (link_data[row+1]),
      .down_marker_out     (link_marker[row+1]),
      .cfg_enable_out      (link_enable[row+1]),
      .cfg_threshold_out   (link_threshold[row+1]),
      .cfg_shadow_base_out (link_shadow_base[row+1]),
      .up_credit_in        (link_credit[row+1]),
      .up_done_in          (link_done[row+1]),
      .up_early_in         (link_early[row+1]),
      .up_shadow_read_in   (link_shadow_read[row+1]),
      .up_alloc_in         (link_alloc[row+1]),
      .up_full_in          (link_full[row+1]),
      .up_credit_out       (link_credit[row]),
      .up_done_out         (link_done[row]),
      .up_early_out        (link_early[row]),
      .up_shadow_read_out  (link_shadow_read[row]),
      .up_alloc_out        (link_alloc[row]),
      .up_full_out         (link_full[row]),
      .sreq_valid          ({sreq_valid[row+ROWS], sreq_valid[row]}),
      .sreq_data           ({sreq_data[row+ROWS], sreq_data[row]}),
      .sreq_credit         ({sreq_credit[row+ROWS], sreq_credit[row]}),
      .cmt_done            ({cmt_done[row+ROWS], cmt_done[row]}),
      .cmt_early           ({cmt_early[row+ROWS], cmt_early[row]}),
      .stat_shadow_read    ({stat_shadow_read[row+ROWS], stat_shadow_read[row]}),
      .stat_alloc          ({stat_alloc[row+ROWS], stat_alloc[row]}),
      .stat_full           ({stat_full[row+ROWS], stat_full[row]})
    );

    for (genvar side = 0; side < 2; side++) begin : g_side
      assign slice_rst_n[row+side*ROWS]     = link_rst_n[row+1];
      assign cfg_enable[row+side*ROWS]      = link_enable[row+1];
      assign cfg_threshold[row+side*ROWS]   = link_threshold[row+1];
      assign cfg_shadow_base[row+side*ROWS] = link_shadow_base[row+1];
    end
  end

  // Nothing below the south row
  assign link_credit[ROWS]      = '0;
  assign link_done[ROWS]        = '0;
  assign link_early[ROWS]       = '0;
  assign link_shadow_read[ROWS] = '0;
  assign link_alloc[ROWS]       = '0;
  assign link_full[ROWS]        = '0;

  assign unused_link_rst_n  = link_rst_n[ROWS];
  assign unused_link_data   = link_data[ROWS];
  assign unused_link_target = link_target[ROWS];
  assign unused_link_marker = link_marker[ROWS];
  assign unused_link_cfg    = {link_enable[ROWS], link_threshold[ROWS], link_shadow_base[ROWS]};
  assign unused_link_events = {link_full[ROWS], link_alloc[ROWS], link_shadow_read[ROWS], link_early[ROWS], link_done[ROWS], link_credit[ROWS]};

  // --------------------------------------------------------------------------
  // Pass-through columns
  // --------------------------------------------------------------------------
  for (genvar row = 1; row < ROWS; row++) begin : g_pt
    assign pt_in[row]      = pt_out[row-1];
    assign pt_in[row+ROWS] = pt_out[row+ROWS-1];
  end

  assign pt_west_out = pt_out[ROWS-1];
  assign pt_east_out = pt_out[SLICES-1];

  // --------------------------------------------------------------------------
  // Media channels
  // --------------------------------------------------------------------------
  assign media0_valid    = media_valid[0];
  assign media0_cmd      = media_cmd[0];
  assign media_credit[0] = media0_credit;

  assign media1_valid    = media_valid[1];
  assign media1_cmd      = media_cmd[1];
  assign media_credit[1] = media1_credit;

  assign media2_valid    = media_valid[2];
  assign media2_cmd      = media_cmd[2];
  assign media_credit[2] = media2_credit;

  assign media3_valid    = media_valid[3];
  assign media3_cmd      = media_cmd[3];
  assign media_credit[3] = media3_credit;

  assign media4_valid    = media_valid[4];
  assign media4_cmd      = media_cmd[4];
  assign media_credit[4] = media4_credit;

  assign media5_valid    = media_valid[5];
  assign media5_cmd      = media_cmd[5];
  assign media_credit[5] = media5_credit;

  assign media6_valid    = media_valid[6];
  assign media6_cmd      = media_cmd[6];
  assign media_credit[6] = media6_credit;

  assign media7_valid    = media_valid[7];
  assign media7_cmd      = media_cmd[7];
  assign media_credit[7] = media7_credit;

  // --------------------------------------------------------------------------
  // Scan chains, stitched in the layout
  // --------------------------------------------------------------------------
  assign scan_chain[0]  = scan_in[CHAINS-1:0];
  assign unused_scan_in = scan_in[CHAINS+TOP_CHAINS-1:CHAINS];
  assign scan_out       = {{TOP_CHAINS{1'b0}}, scan_chain[SLICES]};

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------
  bonaire_slice u_slice0 (
    .clk              (clk),
    .rst_n            (slice_rst_n[0]),
    .sreq_valid       (sreq_valid[0]),
    .sreq_data        (sreq_data[0]),
    .sreq_credit      (sreq_credit[0]),
    .cmt_done         (cmt_done[0]),
    .cmt_early        (cmt_early[0]),
    .cfg_enable       (cfg_enable[0]),
    .cfg_threshold    (cfg_threshold[0]),
    .cfg_shadow_base  (cfg_shadow_base[0]),
    .stat_shadow_read (stat_shadow_read[0]),
    .stat_alloc       (stat_alloc[0]),
    .stat_full        (stat_full[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[0]),
    .scan_out         (scan_chain[1]),
    .media_valid      (media_valid[0]),
    .media_cmd        (media_cmd[0]),
    .media_credit     (media_credit[0]),
    .pt_in            (pt_in[0]),
    .pt_out           (pt_out[0])
  );

  bonaire_slice u_slice1 (
    .clk              (clk),
    .rst_n            (slice_rst_n[1]),
    .sreq_valid       (sreq_valid[1]),
    .sreq_data        (sreq_data[1]),
    .sreq_credit      (sreq_credit[1]),
    .cmt_done         (cmt_done[1]),
    .cmt_early        (cmt_early[1]),
    .cfg_enable       (cfg_enable[1]),
    .cfg_threshold    (cfg_threshold[1]),
    .cfg_shadow_base  (cfg_shadow_base[1]),
    .stat_shadow_read (stat_shadow_read[1]),
    .stat_alloc       (stat_alloc[1]),
    .stat_full        (stat_full[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[1]),
    .scan_out         (scan_chain[2]),
    .media_valid      (media_valid[1]),
    .media_cmd        (media_cmd[1]),
    .media_credit     (media_credit[1]),
    .pt_in            (pt_in[1]),
    .pt_out           (pt_out[1])
  );

  bonaire_slice u_slice2 (
    .clk              (clk),
    .rst_n            (slice_rst_n[2]),
    .sreq_valid       (sreq_valid[2]),
    .sreq_data        (sreq_data[2]),
    .sreq_credit      (sreq_credit[2]),
    .cmt_done         (cmt_done[2]),
    .cmt_early        (cmt_early[2]),
    .cfg_enable       (cfg_enable[2]),
    .cfg_threshold    (cfg_threshold[2]),
    .cfg_shadow_base  (cfg_shadow_base[2]),
    .stat_shadow_read (stat_shadow_read[2]),
    .stat_alloc       (stat_alloc[2]),
    .stat_full        (stat_full[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[2]),
    .scan_out         (scan_chain[3]),
    .media_valid      (media_valid[2]),
    .media_cmd        (media_cmd[2]),
    .media_credit     (media_credit[2]),
    .pt_in            (pt_in[2]),
    .pt_out           (pt_out[2])
  );

  bonaire_slice u_slice3 (
    .clk              (clk),
    .rst_n            (slice_rst_n[3]),
    .sreq_valid       (sreq_valid[3]),
    .sreq_data        (sreq_data[3]),
    .sreq_credit      (sreq_credit[3]),
    .cmt_done         (cmt_done[3]),
    .cmt_early        (cmt_early[3]),
    .cfg_enable       (cfg_enable[3]),
    .cfg_threshold    (cfg_threshold[3]),
    .cfg_shadow_base  (cfg_shadow_base[3]),
    .stat_shadow_read (stat_shadow_read[3]),
    .stat_alloc       (stat_alloc[3]),
    .stat_full        (stat_full[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[3]),
    .scan_out         (scan_chain[4]),
    .media_valid      (media_valid[3]),
    .media_cmd        (media_cmd[3]),
    .media_credit     (media_credit[3]),
    .pt_in            (pt_in[3]),
    .pt_out           (pt_out[3])
  );

  bonaire_slice u_slice4 (
    .clk              (clk),
    .rst_n            (slice_rst_n[4]),
    .sreq_valid       (sreq_valid[4]),
    .sreq_data        (sreq_data[4]),
    .sreq_credit      (sreq_credit[4]),
    .cmt_done         (cmt_done[4]),
    .cmt_early        (cmt_early[4]),
    .cfg_enable       (cfg_enable[4]),
    .cfg_threshold    (cfg_threshold[4]),
    .cfg_shadow_base  (cfg_shadow_base[4]),
    .stat_shadow_read (stat_shadow_read[4]),
    .stat_alloc       (stat_alloc[4]),
    .stat_full        (stat_full[4]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[4]),
    .scan_out         (scan_chain[5]),
    .media_valid      (media_valid[4]),
    .media_cmd        (media_cmd[4]),
    .media_credit     (media_credit[4]),
    .pt_in            (pt_in[4]),
    .pt_out           (pt_out[4])
  );

  bonaire_slice u_slice5 (
    .clk              (clk),
    .rst_n            (slice_rst_n[5]),
    .sreq_valid       (sreq_valid[5]),
    .sreq_data        (sreq_data[5]),
    .sreq_credit      (sreq_credit[5]),
    .cmt_done         (cmt_done[5]),
    .cmt_early        (cmt_early[5]),
    .cfg_enable       (cfg_enable[5]),
    .cfg_threshold    (cfg_threshold[5]),
    .cfg_shadow_base  (cfg_shadow_base[5]),
    .stat_shadow_read (stat_shadow_read[5]),
    .stat_alloc       (stat_alloc[5]),
    .stat_full        (stat_full[5]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[5]),
    .scan_out         (scan_chain[6]),
    .media_valid      (media_valid[5]),
    .media_cmd        (media_cmd[5]),
    .media_credit     (media_credit[5]),
    .pt_in            (pt_in[5]),
    .pt_out           (pt_out[5])
  );

  bonaire_slice u_slice6 (
    .clk              (clk),
    .rst_n            (slice_rst_n[6]),
    .sreq_valid       (sreq_valid[6]),
    .sreq_data        (sreq_data[6]),
    .sreq_credit      (sreq_credit[6]),
    .cmt_done         (cmt_done[6]),
    .cmt_early        (cmt_early[6]),
    .cfg_enable       (cfg_enable[6]),
    .cfg_threshold    (cfg_threshold[6]),
    .cfg_shadow_base  (cfg_shadow_base[6]),
    .stat_shadow_read (stat_shadow_read[6]),
    .stat_alloc       (stat_alloc[6]),
    .stat_full        (stat_full[6]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[6]),
    .scan_out         (scan_chain[7]),
    .media_valid      (media_valid[6]),
    .media_cmd        (media_cmd[6]),
    .media_credit     (media_credit[6]),
    .pt_in            (pt_in[6]),
    .pt_out           (pt_out[6])
  );

  bonaire_slice u_slice7 (
    .clk              (clk),
    .rst_n            (slice_rst_n[7]),
    .sreq_valid       (sreq_valid[7]),
    .sreq_data        (sreq_data[7]),
    .sreq_credit      (sreq_credit[7]),
    .cmt_done         (cmt_done[7]),
    .cmt_early        (cmt_early[7]),
    .cfg_enable       (cfg_enable[7]),
    .cfg_threshold    (cfg_threshold[7]),
    .cfg_shadow_base  (cfg_shadow_base[7]),
    .stat_shadow_read (stat_shadow_read[7]),
    .stat_alloc       (stat_alloc[7]),
    .stat_full        (stat_full[7]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[7]),
    .scan_out         (scan_chain[8]),
    .media_valid      (media_valid[7]),
    .media_cmd        (media_cmd[7]),
    .media_credit     (media_credit[7]),
    .pt_in            (pt_in[7]),
    .pt_out           (pt_out[7])
  );

endmodule
