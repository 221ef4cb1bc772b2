// Doradito slice of the stacked-DRAM cache: mesh port on uclk, tag pipeline, miss tracking,
// scheduler and DFI data path on mclk, register port on hclk. Clock controllers and reset
// synchronizers sit at the roots.
module doradito (
  input  logic         mclk,
  input  logic         mclk_rst_n,
  input  logic         uclk,
  input  logic         uclk_rst_n,
  input  logic         hclk,
  input  logic         hclk_rst_n,
  input  logic         tclk,

  // mesh request channel, inbound
  input  logic         mesh_req_valid,
  input  logic         mesh_req_opcode,
  input  logic [41:0]  mesh_req_addr,
  input  logic [7:0]   mesh_req_id,
  input  logic [255:0] mesh_req_data,
  input  logic         mesh_req_last,
  output logic         mesh_req_credit,

  // mesh response channel, outbound
  output logic         mesh_rsp_valid,
  output logic         mesh_rsp_opcode,
  output logic [7:0]   mesh_rsp_id,
  output logic [255:0] mesh_rsp_data,
  output logic         mesh_rsp_last,
  output logic         mesh_rsp_poison,
  input  logic         mesh_rsp_credit,

  // mesh fill channel, inbound
  input  logic         mesh_fill_valid,
  input  logic [3:0]   mesh_fill_id,
  input  logic [255:0] mesh_fill_data,
  input  logic         mesh_fill_last,
  input  logic         mesh_fill_poison,
  output logic         mesh_fill_credit,

  // mesh memory-request channel, outbound
  output logic         mesh_mrq_valid,
  output logic         mesh_mrq_opcode,
  output logic [41:0]  mesh_mrq_addr,
  output logic [3:0]   mesh_mrq_id,
  output logic [255:0] mesh_mrq_data,
  output logic         mesh_mrq_last,
  output logic         mesh_mrq_poison,
  input  logic         mesh_mrq_credit,

  // PHY
  output logic [2:0]   dfi_cmd,
  output logic [3:0]   dfi_bank,
  output logic [7:0]   dfi_address,
  output logic [255:0] dfi_wrdata,
  output logic [31:0]  dfi_wrdata_ecc,
  output logic         dfi_wrdata_en,
  output logic         dfi_rddata_en,
  input  logic [255:0] dfi_rddata,
  input  logic [31:0]  dfi_rddata_ecc,
  input  logic         dfi_rddata_valid,
  input  logic         dfi_init_complete,

  // AHB-Lite register port
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         err_irq,

  // test
  input  logic         scan_en,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         test_mode,
  input  logic         test_double_pulse
);

  localparam int PAYLOAD_W = 20;

  // Queue depth is the sizing knob (24 to 48). The first synthesis came out above 50,000 cells
  // at every depth, so the smallest depth is the nearest.
  localparam int CMD_QUEUE_DEPTH = 24;

  logic mclk_root;
  logic uclk_root;
  logic hclk_root;
  logic both_rst_n;
  logic mclk_local_rst_n;
  logic mclk_tx_rst_n;
  logic uclk_tx_rst_n;
  logic uclk_link_rst_n;
  logic hclk_root_rst_n;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // clock roots
  dllc_occ u_mclk_occ (
    .fast_clk     (mclk),
    .tclk         (tclk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .double_pulse (test_double_pulse),
    .clk_out      (mclk_root)
  );

  dllc_occ u_uclk_occ (
    .fast_clk     (uclk),
    .tclk         (tclk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .double_pulse (test_double_pulse),
    .clk_out      (uclk_root)
  );

  dllc_clock_mux u_hclk_mux (
    .clk_a    (hclk),
    .clk_b    (tclk),
    .select_b (test_mode),
    .clk_out  (hclk_root)
  );

  // resets
  assign both_rst_n = mclk_rst_n & uclk_rst_n;

  dllc_reset_sync u_mclk_local_rst (
    .clk       (mclk_root),
    .rst_n_in  (mclk_rst_n),
    .test_mode (test_mode),
    .rst_n_out (mclk_local_rst_n)
  );

  dllc_reset_sync u_mclk_tx_rst (
    .clk       (mclk_root),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (mclk_tx_rst_n)
  );

  dllc_reset_sync u_uclk_tx_rst (
    .clk       (uclk_root),
    .rst_n_in  (both_rst_n),
    .test_mode (test_mode),
    .rst_n_out (uclk_tx_rst_n)
  );

  dllc_reset_sync u_uclk_link_rst (
    .clk       (uclk_root),
    .rst_n_in  (uclk_rst_n),
    .test_mode (test_mode),
    .rst_n_out (uclk_link_rst_n)
  );

  dllc_reset_sync u_hclk_rst (
    .clk       (hclk_root),
    .rst_n_in  (hclk_rst_n),
    .test_mode (test_mode),
    .rst_n_out (hclk_root_rst_n)
  );

  // crossing headers
  logic         reqh_wr_valid;
  logic [54:0]  reqh_wr_data;
  logic         reqh_wr_ready;
  logic         reqh_rd_valid;
  logic [54:0]  reqh_rd_data;
  logic         reqh_rd_ready;

  logic         filln_wr_valid;
  logic [4:0]   filln_wr_data;
  logic         filln_wr_ready;
  logic         filln_rd_valid;
  logic [4:0]   filln_rd_data;
  logic         filln_rd_ready;

  logic         wfree_wr_valid;
  logic [3:0]   wfree_wr_data;
  logic         wfree_wr_ready;
  logic         wfree_rd_valid;
  logic [3:0]   wfree_rd_data;
  logic         wfree_rd_ready;

  logic         ofree_wr_valid;
  logic [4:0]   ofree_wr_data;
  logic         ofree_wr_ready;
  logic         ofree_rd_valid;
  logic [4:0]   ofree_rd_data;
  logic         ofree_rd_ready;

  logic         ackh_wr_valid;
  logic [7:0]   ackh_wr_data;
  logic         ackh_wr_ready;
  logic [3:0]   ackh_wr_free;
  logic         ackh_rd_valid;
  logic [7:0]   ackh_rd_data;
  logic         ackh_rd_ready;

  logic         rsph_wr_valid;
  logic [13:0]  rsph_wr_data;
  logic         rsph_wr_ready;
  logic         rsph_rd_valid;
  logic [13:0]  rsph_rd_data;
  logic         rsph_rd_ready;

  logic         mrqh_wr_valid;
  logic [45:0]  mrqh_wr_data;
  logic         mrqh_wr_ready;
  logic         mrqh_rd_valid;
  logic [45:0]  mrqh_rd_data;
  logic         mrqh_rd_ready;

  logic         wbh_wr_valid;
  logic [47:0]  wbh_wr_data;
  logic         wbh_wr_ready;
  logic         wbh_rd_valid;
  logic [47:0]  wbh_rd_data;
  logic         wbh_rd_ready;

  dllc_async_fifo #(.WIDTH(55), .DEPTH(8)) u_reqh_fifo (
    .wr_clk   (uclk_root),
    .wr_rst_n (uclk_tx_rst_n),
    .wr_valid (reqh_wr_valid),
    .wr_data  (reqh_wr_data),
    .wr_ready (reqh_wr_ready),
    .wr_free  (),
    .rd_clk   (mclk_root),
    .rd_rst_n (mclk_tx_rst_n),
    .rd_valid (reqh_rd_valid),
    .rd_data  (reqh_rd_data),
    .rd_ready (reqh_rd_ready)
  );

  dllc_async_fifo #(.WIDTH(5), .DEPTH(16)) u_filln_fifo (
    .wr_clk   (uclk_root),
    .wr_rst_n (uclk_tx_rst_n),
    .wr_valid (filln_wr_valid),
    .wr_data  (filln_wr_data),
    .wr_ready (filln_wr_ready),
    .wr_free  (),
    .rd_clk   (mclk_root),
    .rd_rst_n (mclk_tx_rst_n),
    .rd_valid (filln_rd_valid),
    .rd_data  (filln_rd_data),
    .rd_ready (filln_rd_ready)
  );

  dllc_async_fifo #(.WIDTH(4), .DEPTH(16)) u_wfree_fifo (
    .wr_clk   (mclk_root),
    .wr_rst_n (mclk_tx_rst_n),
    .wr_valid (wfree_wr_valid),
    .wr_data  (wfree_wr_data),
    .wr_ready (wfree_wr_ready),
    .wr_free  (),
    .rd_clk   (uclk_root),
    .rd_rst_n (uclk_tx_rst_n),
    .rd_valid (wfree_rd_valid),
    .rd_data  (wfree_rd_data),
    .rd_ready (wfree_rd_ready)
  );

  dllc_async_fifo #(.WIDTH(5), .DEPTH(32)) u_ofree_fifo (
    .wr_clk   (uclk_root),
    .wr_rst_n (uclk_tx_rst_n),
    .wr_valid (ofree_wr_valid),
    .wr_data  (ofree_wr_data),
    .wr_ready (ofree_wr_ready),
    .wr_free  (),
    .rd_clk   (mclk_root),
    .rd_rst_n (mclk_tx_rst_n),
    .rd_valid (ofree_rd_valid),
    .rd_data  (ofree_rd_data),
    .rd_ready (ofree_rd_ready)
  );

  dllc_async_fifo #(.WIDTH(8), .DEPTH(8)) u_ackh_fifo (
    .wr_clk   (mclk_root),
    .wr_rst_n (mclk_tx_rst_n),
    .wr_valid (ackh_wr_valid),
    .wr_data  (ackh_wr_data),
    .wr_ready (ackh_wr_ready),
    .wr_free  (ackh_wr_free),
    .rd_clk   (uclk_root),
    .rd_rst_n (uclk_tx_rst_n),
    .rd_valid (ackh_rd_valid),
    .rd_data  (ackh_rd_data),
    .rd_ready (ackh_rd_ready)
  );

  dllc_async_fifo #(.WIDTH(14), .DEPTH(32)) u_rsph_fifo (
    .wr_clk   (mclk_root),
    .wr_rst_n (mclk_tx_rst_n),
    .wr_valid (rsph_wr_valid),
    .wr_data  (rsph_wr_data),
    .wr_ready (rsph_wr_ready),
    .wr_free  (),
    .rd_clk   (uclk_root),
    .rd_rst_n (uclk_tx_rst_n),
    .rd_valid (rsph_rd_valid),
    .rd_data  (rsph_rd_data),
    .rd_ready (rsph_rd_ready)
  );

  dllc_async_fifo #(.WIDTH(46), .DEPTH(16)) u_mrqh_fifo (
    .wr_clk   (mclk_root),
    .wr_rst_n (mclk_tx_rst_n),
    .wr_valid (mrqh_wr_valid),
    .wr_data  (mrqh_wr_data),
    .wr_ready (mrqh_wr_ready),
    .wr_free  (),
    .rd_clk   (uclk_root),
    .rd_rst_n (uclk_tx_rst_n),
    .rd_valid (mrqh_rd_valid),
    .rd_data  (mrqh_rd_data),
    .rd_ready (mrqh_rd_ready)
  );

  dllc_async_fifo #(.WIDTH(48), .DEPTH(32)) u_wbh_fifo (
    .wr_clk   (mclk_root),
    .wr_rst_n (mclk_tx_rst_n),
    .wr_valid (wbh_wr_valid),
    .wr_data  (wbh_wr_data),
    .wr_ready (wbh_wr_ready),
    .wr_free  (),
    .rd_clk   (uclk_root),
    .rd_rst_n (uclk_tx_rst_n),
    .rd_valid (wbh_rd_valid),
    .rd_data  (wbh_rd_data),
    .rd_ready (wbh_rd_ready)
  );

  // slice ready and pending-fill mask
  logic        pipe_ready;
  logic        sched_ready;
  logic        slice_ready;
  logic        slice_ready_at_uclk;
  logic [15:0] fill_mask;
  logic [15:0] fill_mask_at_mclk;

  // Only a flop may feed the synchronizer, so the AND is registered in mclk first.
  always_ff @(posedge mclk_root) begin
    if (!mclk_tx_rst_n) begin
      slice_ready <= 1'b0;
    end else begin
      slice_ready <= pipe_ready & sched_ready;
    end
  end

  dllc_sync u_ready_sync (
    .clk   (uclk_root),
    .rst_n (uclk_tx_rst_n),
    .d     (slice_ready),
    .q     (slice_ready_at_uclk)
  );

  // Each mask bit only falls while the other side reads it, so bits cross one by one.
  dllc_sync #(.WIDTH(16)) u_fill_mask_sync (
    .clk   (mclk_root),
    .rst_n (mclk_tx_rst_n),
    .d     (fill_mask),
    .q     (fill_mask_at_mclk)
  );

  // line-data buffers
  logic         ib_wen;
  logic [5:0]   ib_waddr;
  logic [255:0] ib_wdata;
  logic         ib_ren;
  logic [5:0]   ib_raddr;
  logic [255:0] ib_rdata;
  logic         ob_wen;
  logic [5:0]   ob_waddr;
  logic [255:0] ob_wdata;
  logic         ob_ren;
  logic [5:0]   ob_raddr;
  logic [255:0] ob_rdata;

  for (genvar k = 0; k < 4; k++) begin : g_inbound
    dllc_rf_64x64 u_buffer (
      .wclk  (uclk_root),
      .wen   (ib_wen),
      .waddr (ib_waddr),
      .wdata (ib_wdata[64*k +: 64]),
      .rclk  (mclk_root),
      .ren   (ib_ren),
      .raddr (ib_raddr),
      .rdata (ib_rdata[64*k +: 64])
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_outbound
    dllc_rf_64x64 u_buffer (
      .wclk  (mclk_root),
      .wen   (ob_wen),
      .waddr (ob_waddr),
      .wdata (ob_wdata[64*k +: 64]),
      .rclk  (uclk_root),
      .ren   (ob_ren),
      .raddr (ob_raddr),
      .rdata (ob_rdata[64*k +: 64])
    );
  end

  // mesh port
  dllc_mesh_port u_mesh_port (
    .uclk             (uclk_root),
    .link_rst_n       (uclk_link_rst_n),
    .tx_rst_n         (uclk_tx_rst_n),
    .ready            (slice_ready_at_uclk),
    .mesh_req_valid   (mesh_req_valid),
    .mesh_req_opcode  (mesh_req_opcode),
    .mesh_req_addr    (mesh_req_addr),
    .mesh_req_id      (mesh_req_id),
    .mesh_req_data    (mesh_req_data),
    .mesh_req_last    (mesh_req_last),
    .mesh_req_credit  (mesh_req_credit),
    .mesh_rsp_valid   (mesh_rsp_valid),
    .mesh_rsp_opcode  (mesh_rsp_opcode),
    .mesh_rsp_id      (mesh_rsp_id),
    .mesh_rsp_data    (mesh_rsp_data),
    .mesh_rsp_last    (mesh_rsp_last),
    .mesh_rsp_poison  (mesh_rsp_poison),
    .mesh_rsp_credit  (mesh_rsp_credit),
    .mesh_fill_valid  (mesh_fill_valid),
    .mesh_fill_id     (mesh_fill_id),
    .mesh_fill_data   (mesh_fill_data),
    .mesh_fill_last   (mesh_fill_last),
    .mesh_fill_poison (mesh_fill_poison),
    .mesh_fill_credit (mesh_fill_credit),
    .mesh_mrq_valid   (mesh_mrq_valid),
    .mesh_mrq_opcode  (mesh_mrq_opcode),
    .mesh_mrq_addr    (mesh_mrq_addr),
    .mesh_mrq_id      (mesh_mrq_id),
    .mesh_mrq_data    (mesh_mrq_data),
    .mesh_mrq_last    (mesh_mrq_last),
    .mesh_mrq_poison  (mesh_mrq_poison),
    .mesh_mrq_credit  (mesh_mrq_credit),
    .ib_wen           (ib_wen),
    .ib_waddr         (ib_waddr),
    .ib_wdata         (ib_wdata),
    .ob_ren           (ob_ren),
    .ob_raddr         (ob_raddr),
    .ob_rdata         (ob_rdata),
    .reqh_valid       (reqh_wr_valid),
    .reqh_data        (reqh_wr_data),
    .reqh_ready       (reqh_wr_ready),
    .filln_valid      (filln_wr_valid),
    .filln_data       (filln_wr_data),
    .filln_ready      (filln_wr_ready),
    .wfree_valid      (wfree_rd_valid),
    .wfree_data       (wfree_rd_data),
    .wfree_ready      (wfree_rd_ready),
    .ofree_valid      (ofree_wr_valid),
    .ofree_data       (ofree_wr_data),
    .ofree_ready      (ofree_wr_ready),
    .ackh_valid       (ackh_rd_valid),
    .ackh_data        (ackh_rd_data),
    .ackh_ready       (ackh_rd_ready),
    .rsph_valid       (rsph_rd_valid),
    .rsph_data        (rsph_rd_data),
    .rsph_ready       (rsph_rd_ready),
    .mrqh_valid       (mrqh_rd_valid),
    .mrqh_data        (mrqh_rd_data),
    .mrqh_ready       (mrqh_rd_ready),
    .wbh_valid        (wbh_rd_valid),
    .wbh_data         (wbh_rd_data),
    .wbh_ready        (wbh_rd_ready),
    .fill_mask        (fill_mask)
  );

  // configuration and error reporting
  logic [7:0]  way_mask;
  logic [3:0]  slice_id;
  logic [5:0]  t_rcd;
  logic [5:0]  t_rp;
  logic [5:0]  t_ras;
  logic [5:0]  t_rc;
  logic [5:0]  t_rrd;
  logic [5:0]  t_faw;
  logic [5:0]  t_wr;
  logic [5:0]  t_rtp;
  logic [5:0]  t_wtr;
  logic [5:0]  t_rtw;
  logic [3:0]  t_wl;
  logic [3:0]  t_rl;
  logic [15:0] t_refi;
  logic [9:0]  t_rfc;
  logic        tag_inject_arm;
  logic        tag_inject_double;
  logic        tag_inject_done;
  logic        data_inject_arm;
  logic        data_inject_double;
  logic        data_inject_done;
  logic        tag_ce_event;
  logic        tag_ue_event;
  logic [8:0]  tag_error_set;
  logic        data_ce_event;
  logic        data_ue_event;
  logic [3:0]  data_error_bank;

  dllc_ahb_regs u_ahb_regs (
    .hclk               (hclk_root),
    .hclk_rst_n         (hclk_root_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hresp          (ahb_hresp),
    .err_irq            (err_irq),
    .mclk               (mclk_root),
    .mclk_rst_n         (mclk_local_rst_n),
    .slice_ready        (slice_ready),
    .way_mask           (way_mask),
    .slice_id           (slice_id),
    .t_rcd              (t_rcd),
    .t_rp               (t_rp),
    .t_ras              (t_ras),
    .t_rc               (t_rc),
    .t_rrd              (t_rrd),
    .t_faw              (t_faw),
    .t_wr               (t_wr),
    .t_rtp              (t_rtp),
    .t_wtr              (t_wtr),
    .t_rtw              (t_rtw),
    .t_wl               (t_wl),
    .t_rl               (t_rl),
    .t_refi             (t_refi),
    .t_rfc              (t_rfc),
    .tag_inject_arm     (tag_inject_arm),
    .tag_inject_double  (tag_inject_double),
    .tag_inject_done    (tag_inject_done),
    .data_inject_arm    (data_inject_arm),
    .data_inject_double (data_inject_double),
    .data_inject_done   (data_inject_done),
    .tag_ce_event       (tag_ce_event),
    .tag_ue_event       (tag_ue_event),
    .tag_error_set      (tag_error_set),
    .data_ce_event      (data_ce_event),
    .data_ue_event      (data_ue_event),
    .data_error_bank    (data_error_bank)
  );

  // tag pipeline with miss tracking
  logic                 cq_valid;
  logic                 cq_write;
  logic [3:0]           cq_bank;
  logic [7:0]           cq_row;
  logic [4:0]           cq_col;
  logic [PAYLOAD_W-1:0] cq_payload;
  logic [6:0]           cq_free;
  logic [8:0]           probe_set;
  logic [7:0]           probe_ways;
  logic                 fill_read_valid;
  logic [3:0]           fill_read_id;
  logic                 evict_read_valid;
  logic                 evict_read_index;
  logic [1:0][32:0]     evict_addr;

  dllc_tag_pipe #(.PAYLOAD_W(PAYLOAD_W)) u_tag_pipe (
    .mclk              (mclk_root),
    .tx_rst_n          (mclk_tx_rst_n),
    .sched_ready       (sched_ready),
    .pipe_ready        (pipe_ready),
    .reqh_valid        (reqh_rd_valid),
    .reqh_data         (reqh_rd_data),
    .reqh_ready        (reqh_rd_ready),
    .filln_valid       (filln_rd_valid),
    .filln_data        (filln_rd_data),
    .filln_ready       (filln_rd_ready),
    .ofree_valid       (ofree_rd_valid),
    .ofree_data        (ofree_rd_data),
    .ofree_ready       (ofree_rd_ready),
    .fill_mask         (fill_mask_at_mclk),
    .ackh_valid        (ackh_wr_valid),
    .ackh_data         (ackh_wr_data),
    .ackh_ready        (ackh_wr_ready),
    .ackh_free         (ackh_wr_free),
    .mrqh_valid        (mrqh_wr_valid),
    .mrqh_data         (mrqh_wr_data),
    .mrqh_ready        (mrqh_wr_ready),
    .cq_valid          (cq_valid),
    .cq_write          (cq_write),
    .cq_bank           (cq_bank),
    .cq_row            (cq_row),
    .cq_col            (cq_col),
    .cq_payload        (cq_payload),
    .cq_free           (cq_free),
    .probe_set         (probe_set),
    .probe_ways        (probe_ways),
    .fill_read_valid   (fill_read_valid),
    .fill_read_id      (fill_read_id),
    .evict_read_valid  (evict_read_valid),
    .evict_read_index  (evict_read_index),
    .evict_addr        (evict_addr),
    .way_mask          (way_mask),
    .slice_id          (slice_id),
    .tag_inject_arm    (tag_inject_arm),
    .tag_inject_double (tag_inject_double),
    .tag_inject_done   (tag_inject_done),
    .tag_ce_event      (tag_ce_event),
    .tag_ue_event      (tag_ue_event),
    .tag_error_set     (tag_error_set)
  );

  // scheduler
  logic                 iss_valid;
  logic                 iss_write;
  logic [3:0]           iss_bank;
  logic [PAYLOAD_W-1:0] iss_payload;

  dllc_bank_sched #(.CMD_QUEUE_DEPTH(CMD_QUEUE_DEPTH), .PAYLOAD_W(PAYLOAD_W)) u_bank_sched (
    .mclk              (mclk_root),
    .tx_rst_n          (mclk_tx_rst_n),
    .dfi_init_complete (dfi_init_complete),
    .sched_ready       (sched_ready),
    .t_rcd             (t_rcd),
    .t_rp              (t_rp),
    .t_ras             (t_ras),
    .t_rc              (t_rc),
    .t_rrd             (t_rrd),
    .t_faw             (t_faw),
    .t_wr              (t_wr),
    .t_rtp             (t_rtp),
    .t_wtr             (t_wtr),
    .t_rtw             (t_rtw),
    .t_wl              (t_wl),
    .t_rl              (t_rl),
    .t_refi            (t_refi),
    .t_rfc             (t_rfc),
    .cq_valid          (cq_valid),
    .cq_write          (cq_write),
    .cq_bank           (cq_bank),
    .cq_row            (cq_row),
    .cq_col            (cq_col),
    .cq_payload        (cq_payload),
    .cq_free           (cq_free),
    .probe_set         (probe_set),
    .probe_ways        (probe_ways),
    .dfi_cmd           (dfi_cmd),
    .dfi_bank          (dfi_bank),
    .dfi_address       (dfi_address),
    .iss_valid         (iss_valid),
    .iss_write         (iss_write),
    .iss_bank          (iss_bank),
    .iss_payload       (iss_payload)
  );

  // DFI data path
  dllc_dfi_path #(.PAYLOAD_W(PAYLOAD_W)) u_dfi_path (
    .mclk               (mclk_root),
    .tx_rst_n           (mclk_tx_rst_n),
    .t_wl               (t_wl),
    .t_rl               (t_rl),
    .slice_id           (slice_id),
    .data_inject_arm    (data_inject_arm),
    .data_inject_double (data_inject_double),
    .data_inject_done   (data_inject_done),
    .iss_valid          (iss_valid),
    .iss_write          (iss_write),
    .iss_bank           (iss_bank),
    .iss_payload        (iss_payload),
    .dfi_wrdata         (dfi_wrdata),
    .dfi_wrdata_ecc     (dfi_wrdata_ecc),
    .dfi_wrdata_en      (dfi_wrdata_en),
    .dfi_rddata_en      (dfi_rddata_en),
    .dfi_rddata         (dfi_rddata),
    .dfi_rddata_ecc     (dfi_rddata_ecc),
    .dfi_rddata_valid   (dfi_rddata_valid),
    .ib_ren             (ib_ren),
    .ib_raddr           (ib_raddr),
    .ib_rdata           (ib_rdata),
    .ob_wen             (ob_wen),
    .ob_waddr           (ob_waddr),
    .ob_wdata           (ob_wdata),
    .rsph_valid         (rsph_wr_valid),
    .rsph_data          (rsph_wr_data),
    .rsph_ready         (rsph_wr_ready),
    .wbh_valid          (wbh_wr_valid),
    .wbh_data           (wbh_wr_data),
    .wbh_ready          (wbh_wr_ready),
    .wfree_valid        (wfree_wr_valid),
    .wfree_data         (wfree_wr_data),
    .wfree_ready        (wfree_wr_ready),
    .evict_addr         (evict_addr),
    .fill_read_valid    (fill_read_valid),
    .fill_read_id       (fill_read_id),
    .evict_read_valid   (evict_read_valid),
    .evict_read_index   (evict_read_index),
    .data_ce_event      (data_ce_event),
    .data_ue_event      (data_ue_event),
    .data_error_bank    (data_error_bank)
  );

endmodule
