// ============================================================================
// alp_port.sv  coherent accelerator port, top level
// ============================================================================

module alp_port
  import alp_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 44
) (
  // core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // link layer, ingress
  input  logic         lnk_rx_valid,
  input  logic [255:0] lnk_rx_flit,
  output logic         lnk_rx_credit,

  // link layer, egress
  output logic         lnk_tx_valid,
  output logic [255:0] lnk_tx_flit,
  input  logic         lnk_tx_credit,

  // fabric requests
  output logic         fab_req_valid,
  input  logic         fab_req_ready,
  output logic [1:0]   fab_req_opcode,
  output logic [6:0]   fab_req_tag,
  output logic [55:0]  fab_req_addr,
  output logic [1:0]   fab_req_size,
  output logic [19:0]  fab_req_pasid,

  // fabric write data
  output logic         fab_wd_valid,
  input  logic         fab_wd_ready,
  output logic [255:0] fab_wd_data,
  output logic         fab_wd_last,

  // fabric responses
  input  logic         fab_rsp_valid,
  output logic         fab_rsp_ready,
  input  logic [1:0]   fab_rsp_opcode,
  input  logic [6:0]   fab_rsp_tag,
  input  logic [1:0]   fab_rsp_status,
  input  logic [255:0] fab_rsp_data,
  input  logic         fab_rsp_last,

  // fabric invalidations
  input  logic         fab_inv_valid,
  output logic         fab_inv_ready,
  input  logic [3:0]   fab_inv_id,
  input  logic [1:0]   fab_inv_scope,
  input  logic [19:0]  fab_inv_pasid,
  input  logic [51:0]  fab_inv_page,
  input  logic [1:0]   fab_inv_size,

  output logic         fab_invdone_valid,
  input  logic         fab_invdone_ready,
  output logic [3:0]   fab_invdone_id,

  // APB
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Core reset tree
  // ---------------------------------------------------------------------------
  // Pin register, one middle level, then one register for each unit. The
  // egress credit input is delayed to match (alp_egress_rsp).
  logic rst_pin_n;
  logic rst_mid_n;
  logic rst_ingress_n;
  logic rst_xlate_n;
  logic rst_tracker_n;
  logic rst_walk_n;
  logic rst_inval_n;
  logic rst_wbuf_n;
  logic rst_rbuf_n;
  logic rst_egress_req_n;
  logic rst_egress_rsp_n;
  logic rst_regs_n;

  always_ff @(posedge clk) begin
    rst_pin_n        <= rst_n;
    rst_mid_n        <= rst_pin_n;
    rst_ingress_n    <= rst_mid_n;
    rst_xlate_n      <= rst_mid_n;
    rst_tracker_n    <= rst_mid_n;
    rst_walk_n       <= rst_mid_n;
    rst_inval_n      <= rst_mid_n;
    rst_wbuf_n       <= rst_mid_n;
    rst_rbuf_n       <= rst_mid_n;
    rst_egress_req_n <= rst_mid_n;
    rst_egress_rsp_n <= rst_mid_n;
    rst_regs_n       <= rst_mid_n;
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched after placement; the outputs are driven there.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Internal nets
  // ---------------------------------------------------------------------------
  logic                  init_done;
  logic                  cache_enable;

  // reservation
  logic                  alloc_ready0;
  logic                  alloc_ready1;
  logic [ENTRY_W-1:0]    alloc_entry0;
  logic [ENTRY_W-1:0]    alloc_entry1;
  logic                  alloc_take0;
  logic                  alloc_take1;
  logic                  alloc_write0;
  logic                  alloc_write1;
  logic                  wdata_last_valid;
  logic [ENTRY_W-1:0]    wdata_last_entry;

  // command queue
  logic                  cmd_valid;
  logic [ENTRY_W-1:0]    cmd_entry;
  logic [1:0]            cmd_opcode;
  logic [1:0]            cmd_size;
  logic [DTAG_W-1:0]     cmd_dtag;
  logic [PASID_W-1:0]    cmd_pasid;
  logic [63:5]           cmd_ea;
  logic                  cmd_malformed;
  logic                  cmd_advance;
  logic                  cmd_commit;
  logic                  cmd_rewind;
  logic [CMDQ_PTR_W-1:0] cmdq_wr_ptr;
  logic [CMDQ_PTR_W-1:0] cmdq_commit_ptr;

  // lookup result, C4
  logic                  lk_valid;
  logic [ENTRY_W-1:0]    lk_entry;
  logic [1:0]            lk_opcode;
  logic [1:0]            lk_size;
  logic [DTAG_W-1:0]     lk_dtag;
  logic [PASID_W-1:0]    lk_pasid;
  logic [63:5]           lk_ea;
  logic                  lk_malformed;
  logic                  lk_hit;
  logic [RA_PAGE_W-1:0]  lk_ra;
  logic                  lk_perm_r;
  logic                  lk_perm_w;
  logic                  c4_flush;
  logic                  xl_flush;

  // key of the command in C3, for checks registered ahead of C4
  logic [PASID_W-1:0]    c3_pasid;
  logic [PAGE_W-1:0]     c3_page;

  // dependency sources
  logic                  iv_block;
  logic                  ff_match;

  // refill
  logic                  rf_valid;
  logic                  rf_ready;
  logic [PASID_W-1:0]    rf_pasid;
  logic [PAGE_W-1:0]     rf_page;
  logic [RA_PAGE_W-1:0]  rf_ra;
  logic [1:0]            rf_size;
  logic                  rf_perm_r;
  logic                  rf_perm_w;

  // invalidation clear
  logic                  iv_clear_valid;
  logic [1:0]            iv_clear_scope;
  logic [PASID_W-1:0]    iv_clear_pasid;
  logic [PAGE_W-1:0]     iv_clear_page;
  logic [1:0]            iv_clear_size;
  logic                  iv_clear_done;
  logic                  inv_accept;
  logic                  walk_covered;
  logic                  walk_check_busy;
  logic                  snap_take;
  logic                  snap_busy;

  // misses and walks
  logic                  miss_valid;
  logic [ENTRY_W-1:0]    miss_entry;
  logic [ENTRY_W-1:0]    key_rd_entry;
  logic [PASID_W-1:0]    key_rd_pasid;
  logic [PAGE_W-1:0]     key_rd_page;
  logic [PASID_W-1:0]    read_pasid;
  logic [PAGE_W-1:0]     read_page;
  logic                  wk_wake_valid;
  logic [ENTRY_W-1:0]    wk_wake_entry;
  logic [RA_PAGE_W-1:0]  wk_wake_ra;
  logic [1:0]            wk_wake_size;
  logic                  wk_wake_perm_r;
  logic                  wk_wake_perm_w;
  logic                  wk_fault_valid;
  logic [ENTRY_W-1:0]    wk_fault_entry;

  // request register sources, C5
  logic                  walk_valid;
  logic [ENTRY_W-1:0]    walk_entry;
  logic [PASID_W-1:0]    walk_pasid;
  logic [PAGE_W-1:0]     walk_page;
  logic                  walk_grant;
  logic                  wake_valid;
  logic [ENTRY_W-1:0]    wake_entry;
  logic [1:0]            wake_opcode;
  logic [1:0]            wake_size;
  logic [55:5]           wake_addr;
  logic                  wake_grant;
  logic                  c4_slot_free;
  logic                  c4_issue;
  logic [ENTRY_W-1:0]    c4_entry;
  logic [1:0]            c4_opcode;
  logic [1:0]            c4_size;
  logic [55:5]           c4_addr;

  // fabric responses
  logic                  req_accept_valid;
  logic [6:0]            req_accept_tag;
  logic [MAX_LINES-1:0]  ent_issued_read;
  logic [MAX_LINES-1:0]  ent_issued_write;
  logic                  rd_beat_valid;
  logic [ENTRY_W-1:0]    rd_beat_entry;
  logic                  rd_beat_last;
  logic                  rd_beat_err;
  logic                  wr_ack_valid;
  logic [ENTRY_W-1:0]    wr_ack_entry;
  logic                  wr_ack_err;
  logic                  wrp_valid;
  logic                  wrp_ready;
  logic [ENTRY_W-1:0]    wrp_entry;
  logic                  wrp_status;
  logic [47:0]           wrp_data;

  // completions
  logic [MAX_LINES-1:0]  ent_done;
  logic                  cpl_pick;
  logic [ENTRY_W-1:0]    cpl_pick_entry;
  logic [1:0]            cpl_opcode;
  logic [1:0]            cpl_size;
  logic [DTAG_W-1:0]     cpl_dtag;
  logic [1:0]            cpl_status;
  logic                  cpl_pick_high;
  logic [ENTRY_W-1:0]    cpl_high_entry;
  logic [1:0]            cpl_high_opcode;
  logic [1:0]            cpl_high_size;
  logic [DTAG_W-1:0]     cpl_high_dtag;
  logic [1:0]            cpl_high_status;
  logic                  cpl_release;
  logic [ENTRY_W-1:0]    cpl_release_entry;

  // write buffer
  logic                  wb_wr_valid;
  logic [ENTRY_W-1:0]    wb_wr_line;
  logic [1:0]            wb_wr_beat;
  logic [255:0]          wb_wr_data;
  logic                  wb_rd_valid;
  logic [ENTRY_W-1:0]    wb_rd_line;
  logic [1:0]            wb_rd_beat;
  logic                  wb_rd_ready;
  logic                  wb_rd_data_valid;
  logic [255:0]          wb_rd_data;

  // read buffer
  logic                  rb_wr_valid;
  logic [ENTRY_W-1:0]    rb_wr_line;
  logic [1:0]            rb_wr_beat;
  logic [255:0]          rb_wr_data;
  logic                  rb_rd_valid;
  logic [ENTRY_W-1:0]    rb_rd_line;
  logic [1:0]            rb_rd_beat;
  logic                  rb_rd_ready;
  logic [3:0]            rb_rd_block;
  logic                  rb_wr_hold;
  logic [MAX_LINES-1:0]  rb_line_held;
  logic                  rb_rd_data_valid;
  logic [255:0]          rb_rd_data;

  // status and events
  logic                  tracker_empty;
  logic                  inv_busy;
  logic                  ev_walk;
  logic                  ev_inv_done;
  logic [1:0]            ev_fault;
  logic [PASID_W-1:0]    ev_fault_pasid;
  logic [PAGE_W-1:0]     ev_fault_page;
  logic                  ev_err_walk;
  logic                  ev_err_rsp;
  logic                  ev_err_status;

  // a C4 drop and an SRAM write both send the queue back to the oldest command
  assign cmd_rewind = c4_flush | xl_flush;

  // ---------------------------------------------------------------------------
  // Ingress
  // ---------------------------------------------------------------------------
  alp_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_ingress_n),
    .test_en          (scan_en),
    .lnk_rx_valid     (lnk_rx_valid),
    .lnk_rx_flit      (lnk_rx_flit),
    .lnk_rx_credit    (lnk_rx_credit),
    .init_done        (init_done),
    .alloc_ready0     (alloc_ready0),
    .alloc_ready1     (alloc_ready1),
    .alloc_entry0     (alloc_entry0),
    .alloc_entry1     (alloc_entry1),
    .alloc_take0      (alloc_take0),
    .alloc_take1      (alloc_take1),
    .alloc_write0     (alloc_write0),
    .alloc_write1     (alloc_write1),
    .wdata_last_valid (wdata_last_valid),
    .wdata_last_entry (wdata_last_entry),
    .cmd_valid        (cmd_valid),
    .cmd_entry        (cmd_entry),
    .cmd_opcode       (cmd_opcode),
    .cmd_size         (cmd_size),
    .cmd_dtag         (cmd_dtag),
    .cmd_pasid        (cmd_pasid),
    .cmd_ea           (cmd_ea),
    .cmd_malformed    (cmd_malformed),
    .cmd_advance      (cmd_advance),
    .cmd_commit       (cmd_commit),
    .cmd_rewind       (cmd_rewind),
    .cmdq_wr_ptr      (cmdq_wr_ptr),
    .cmdq_commit_ptr  (cmdq_commit_ptr),
    .wb_wr_valid      (wb_wr_valid),
    .wb_wr_line       (wb_wr_line),
    .wb_wr_beat       (wb_wr_beat),
    .wb_wr_data       (wb_wr_data)
  );

  // ---------------------------------------------------------------------------
  // Translation cache
  // ---------------------------------------------------------------------------
  alp_xlate u_xlate (
    .clk            (clk),
    .rst_n          (rst_xlate_n),
    .cache_enable   (cache_enable),
    .init_done      (init_done),
    .cmd_valid      (cmd_valid),
    .cmd_entry      (cmd_entry),
    .cmd_opcode     (cmd_opcode),
    .cmd_size       (cmd_size),
    .cmd_dtag       (cmd_dtag),
    .cmd_pasid      (cmd_pasid),
    .cmd_ea         (cmd_ea),
    .cmd_malformed  (cmd_malformed),
    .cmd_advance    (cmd_advance),
    .lk_valid       (lk_valid),
    .lk_entry       (lk_entry),
    .lk_opcode      (lk_opcode),
    .lk_size        (lk_size),
    .lk_dtag        (lk_dtag),
    .lk_pasid       (lk_pasid),
    .lk_ea          (lk_ea),
    .lk_malformed   (lk_malformed),
    .lk_hit         (lk_hit),
    .lk_ra          (lk_ra),
    .lk_perm_r      (lk_perm_r),
    .lk_perm_w      (lk_perm_w),
    .c3_pasid       (c3_pasid),
    .c3_page        (c3_page),
    .c4_flush       (c4_flush),
    .xl_flush       (xl_flush),
    .rf_valid       (rf_valid),
    .rf_ready       (rf_ready),
    .rf_pasid       (rf_pasid),
    .rf_page        (rf_page),
    .rf_ra          (rf_ra),
    .rf_size        (rf_size),
    .rf_perm_r      (rf_perm_r),
    .rf_perm_w      (rf_perm_w),
    .iv_clear_valid (iv_clear_valid),
    .iv_clear_scope (iv_clear_scope),
    .iv_clear_pasid (iv_clear_pasid),
    .iv_clear_page  (iv_clear_page),
    .iv_clear_size  (iv_clear_size),
    .iv_clear_done  (iv_clear_done)
  );

  // ---------------------------------------------------------------------------
  // Command tracker
  // ---------------------------------------------------------------------------
  alp_tracker #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_tracker (
    .clk               (clk),
    .rst_n             (rst_tracker_n),
    .test_en           (scan_en),
    .alloc_ready0      (alloc_ready0),
    .alloc_ready1      (alloc_ready1),
    .alloc_entry0      (alloc_entry0),
    .alloc_entry1      (alloc_entry1),
    .alloc_take0       (alloc_take0),
    .alloc_take1       (alloc_take1),
    .alloc_write0      (alloc_write0),
    .alloc_write1      (alloc_write1),
    .wdata_last_valid  (wdata_last_valid),
    .wdata_last_entry  (wdata_last_entry),
    .lk_valid          (lk_valid),
    .lk_entry          (lk_entry),
    .lk_opcode         (lk_opcode),
    .lk_size           (lk_size),
    .lk_dtag           (lk_dtag),
    .lk_pasid          (lk_pasid),
    .lk_ea             (lk_ea),
    .lk_malformed      (lk_malformed),
    .lk_hit            (lk_hit),
    .lk_ra             (lk_ra),
    .lk_perm_r         (lk_perm_r),
    .lk_perm_w         (lk_perm_w),
    .c3_pasid          (c3_pasid),
    .c3_page           (c3_page),
    .xl_flush          (xl_flush),
    .iv_block          (iv_block),
    .ff_match          (ff_match),
    .c4_flush          (c4_flush),
    .cmd_commit        (cmd_commit),
    .miss_valid        (miss_valid),
    .miss_entry        (miss_entry),
    .key_rd_entry      (key_rd_entry),
    .key_rd_pasid      (key_rd_pasid),
    .key_rd_page       (key_rd_page),
    .wk_wake_valid     (wk_wake_valid),
    .wk_wake_entry     (wk_wake_entry),
    .wk_wake_ra        (wk_wake_ra),
    .wk_wake_size      (wk_wake_size),
    .wk_wake_perm_r    (wk_wake_perm_r),
    .wk_wake_perm_w    (wk_wake_perm_w),
    .wk_fault_valid    (wk_fault_valid),
    .wk_fault_entry    (wk_fault_entry),
    .wake_valid        (wake_valid),
    .wake_entry        (wake_entry),
    .wake_opcode       (wake_opcode),
    .wake_size         (wake_size),
    .wake_addr         (wake_addr),
    .wake_grant        (wake_grant),
    .c4_slot_free      (c4_slot_free),
    .c4_issue          (c4_issue),
    .c4_entry          (c4_entry),
    .c4_opcode         (c4_opcode),
    .c4_size           (c4_size),
    .c4_addr           (c4_addr),
    .snap_take         (snap_take),
    .snap_busy         (snap_busy),
    .req_accept_valid  (req_accept_valid),
    .req_accept_tag    (req_accept_tag),
    .ent_issued_read   (ent_issued_read),
    .ent_issued_write  (ent_issued_write),
    .rd_beat_valid     (rd_beat_valid),
    .rd_beat_entry     (rd_beat_entry),
    .rd_beat_last      (rd_beat_last),
    .rd_beat_err       (rd_beat_err),
    .wr_ack_valid      (wr_ack_valid),
    .wr_ack_entry      (wr_ack_entry),
    .wr_ack_err        (wr_ack_err),
    .ent_done          (ent_done),
    .cpl_pick          (cpl_pick),
    .cpl_pick_entry    (cpl_pick_entry),
    .cpl_opcode        (cpl_opcode),
    .cpl_size          (cpl_size),
    .cpl_dtag          (cpl_dtag),
    .cpl_status        (cpl_status),
    .cpl_pick_high     (cpl_pick_high),
    .cpl_high_entry    (cpl_high_entry),
    .cpl_high_opcode   (cpl_high_opcode),
    .cpl_high_size     (cpl_high_size),
    .cpl_high_dtag     (cpl_high_dtag),
    .cpl_high_status   (cpl_high_status),
    .cpl_release       (cpl_release),
    .cpl_release_entry (cpl_release_entry),
    .tracker_empty     (tracker_empty),
    .ev_fault          (ev_fault),
    .ev_fault_pasid    (ev_fault_pasid),
    .ev_fault_page     (ev_fault_page)
  );

  // ---------------------------------------------------------------------------
  // Walker interface
  // ---------------------------------------------------------------------------
  alp_walk #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_walk (
    .clk             (clk),
    .rst_n           (rst_walk_n),
    .miss_valid      (miss_valid),
    .miss_entry      (miss_entry),
    .key_rd_entry    (key_rd_entry),
    .key_rd_pasid    (key_rd_pasid),
    .key_rd_page     (key_rd_page),
    .read_pasid      (read_pasid),
    .read_page       (read_page),
    .walk_valid      (walk_valid),
    .walk_entry      (walk_entry),
    .walk_pasid      (walk_pasid),
    .walk_page       (walk_page),
    .walk_grant      (walk_grant),
    .req_accept_valid (req_accept_valid),
    .req_accept_tag  (req_accept_tag),
    .wrp_valid       (wrp_valid),
    .wrp_ready       (wrp_ready),
    .wrp_entry       (wrp_entry),
    .wrp_status      (wrp_status),
    .wrp_data        (wrp_data),
    .fab_rsp_valid   (fab_rsp_valid),
    .fab_rsp_ready   (fab_rsp_ready),
    .fab_rsp_opcode  (fab_rsp_opcode),
    .fab_rsp_tag     (fab_rsp_tag),
    .inv_accept      (inv_accept),
    .walk_covered    (walk_covered),
    .walk_check_busy (walk_check_busy),
    .rf_valid        (rf_valid),
    .rf_ready        (rf_ready),
    .rf_pasid        (rf_pasid),
    .rf_page         (rf_page),
    .rf_ra           (rf_ra),
    .rf_size         (rf_size),
    .rf_perm_r       (rf_perm_r),
    .rf_perm_w       (rf_perm_w),
    .wk_wake_valid   (wk_wake_valid),
    .wk_wake_entry   (wk_wake_entry),
    .wk_wake_ra      (wk_wake_ra),
    .wk_wake_size    (wk_wake_size),
    .wk_wake_perm_r  (wk_wake_perm_r),
    .wk_wake_perm_w  (wk_wake_perm_w),
    .wk_fault_valid  (wk_fault_valid),
    .wk_fault_entry  (wk_fault_entry),
    .c3_pasid        (c3_pasid),
    .c3_page         (c3_page),
    .ff_match        (ff_match),
    .cmdq_wr_ptr     (cmdq_wr_ptr),
    .cmdq_commit_ptr (cmdq_commit_ptr),
    .ev_walk         (ev_walk),
    .ev_err_walk     (ev_err_walk)
  );

  // ---------------------------------------------------------------------------
  // Invalidations
  // ---------------------------------------------------------------------------
  alp_inval u_inval (
    .clk               (clk),
    .rst_n             (rst_inval_n),
    .init_done         (init_done),
    .fab_inv_valid     (fab_inv_valid),
    .fab_inv_ready     (fab_inv_ready),
    .fab_inv_id        (fab_inv_id),
    .fab_inv_scope     (fab_inv_scope),
    .fab_inv_pasid     (fab_inv_pasid),
    .fab_inv_page      (fab_inv_page),
    .fab_inv_size      (fab_inv_size),
    .fab_invdone_valid (fab_invdone_valid),
    .fab_invdone_ready (fab_invdone_ready),
    .fab_invdone_id    (fab_invdone_id),
    .c3_pasid          (c3_pasid),
    .c3_page           (c3_page),
    .lk_pasid          (lk_pasid),
    .lk_page           (lk_ea[63:12]),
    .iv_block          (iv_block),
    .inv_accept        (inv_accept),
    .walk_pasid        (read_pasid),
    .walk_page         (read_page),
    .walk_covered      (walk_covered),
    .walk_check_busy   (walk_check_busy),
    .iv_clear_valid    (iv_clear_valid),
    .iv_clear_scope    (iv_clear_scope),
    .iv_clear_pasid    (iv_clear_pasid),
    .iv_clear_page     (iv_clear_page),
    .iv_clear_size     (iv_clear_size),
    .iv_clear_done     (iv_clear_done),
    .snap_take         (snap_take),
    .snap_busy         (snap_busy),
    .inv_busy          (inv_busy),
    .ev_inv_done       (ev_inv_done)
  );

  // ---------------------------------------------------------------------------
  // Data buffers
  // ---------------------------------------------------------------------------
  alp_buffer u_wbuf (
    .clk           (clk),
    .rst_n         (rst_wbuf_n),
    .wr_valid      (wb_wr_valid),
    .wr_line       (wb_wr_line),
    .wr_beat       (wb_wr_beat),
    .wr_data       (wb_wr_data),
    .rd_valid      (wb_rd_valid),
    .rd_line       (wb_rd_line),
    .rd_beat       (wb_rd_beat),
    .rd_ready      (wb_rd_ready),
    // verilator lint_off PINCONNECTEMPTY
    .rd_block      (),
    .wr_hold       (),
    .line_held     (),
    // verilator lint_on PINCONNECTEMPTY
    .rd_data_valid (wb_rd_data_valid),
    .rd_data       (wb_rd_data)
  );

  // One held fill for every read of a bank that a run of fills for it
  // meets, one in four flits, and two for the reads listed before the run.
  alp_buffer #(
    .HOLD_DEPTH (TRACKER_ENTRIES / 4 + 2)
  ) u_rbuf (
    .clk           (clk),
    .rst_n         (rst_rbuf_n),
    .wr_valid      (rb_wr_valid),
    .wr_line       (rb_wr_line),
    .wr_beat       (rb_wr_beat),
    .wr_data       (rb_wr_data),
    .rd_valid      (rb_rd_valid),
    .rd_line       (rb_rd_line),
    .rd_beat       (rb_rd_beat),
    .rd_ready      (rb_rd_ready),
    .rd_block      (rb_rd_block),
    .wr_hold       (rb_wr_hold),
    .line_held     (rb_line_held),
    .rd_data_valid (rb_rd_data_valid),
    .rd_data       (rb_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Egress, fabric side
  // ---------------------------------------------------------------------------
  alp_egress_req #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_egress_req (
    .clk               (clk),
    .rst_n             (rst_egress_req_n),
    .test_en           (scan_en),
    .fab_req_valid     (fab_req_valid),
    .fab_req_ready     (fab_req_ready),
    .fab_req_opcode    (fab_req_opcode),
    .fab_req_tag       (fab_req_tag),
    .fab_req_addr      (fab_req_addr),
    .fab_req_size      (fab_req_size),
    .fab_req_pasid     (fab_req_pasid),
    .req_accept_valid  (req_accept_valid),
    .req_accept_tag    (req_accept_tag),
    .fab_wd_valid      (fab_wd_valid),
    .fab_wd_ready      (fab_wd_ready),
    .fab_wd_data       (fab_wd_data),
    .fab_wd_last       (fab_wd_last),
    .walk_valid        (walk_valid),
    .walk_entry        (walk_entry),
    .walk_pasid        (walk_pasid),
    .walk_page         (walk_page),
    .walk_grant        (walk_grant),
    .wake_valid        (wake_valid),
    .wake_entry        (wake_entry),
    .wake_opcode       (wake_opcode),
    .wake_size         (wake_size),
    .wake_addr         (wake_addr),
    .wake_grant        (wake_grant),
    .c4_slot_free      (c4_slot_free),
    .c4_issue          (c4_issue),
    .c4_entry          (c4_entry),
    .c4_opcode         (c4_opcode),
    .c4_size           (c4_size),
    .c4_addr           (c4_addr),
    .wb_wr_valid       (wb_wr_valid),
    .wb_wr_line        (wb_wr_line),
    .wb_wr_beat        (wb_wr_beat),
    .wb_rd_valid       (wb_rd_valid),
    .wb_rd_line        (wb_rd_line),
    .wb_rd_beat        (wb_rd_beat),
    .wb_rd_ready       (wb_rd_ready),
    .wb_rd_data_valid  (wb_rd_data_valid),
    .wb_rd_data        (wb_rd_data),
    .cpl_release       (cpl_release),
    .cpl_release_entry (cpl_release_entry)
  );

  // ---------------------------------------------------------------------------
  // Egress, link side
  // ---------------------------------------------------------------------------
  alp_egress_rsp #(
    .TRACKER_ENTRIES (TRACKER_ENTRIES)
  ) u_egress_rsp (
    .clk               (clk),
    .rst_n             (rst_egress_rsp_n),
    .init_done         (init_done),
    .lnk_tx_valid      (lnk_tx_valid),
    .lnk_tx_flit       (lnk_tx_flit),
    .lnk_tx_credit     (lnk_tx_credit),
    .fab_rsp_valid     (fab_rsp_valid),
    .fab_rsp_ready     (fab_rsp_ready),
    .fab_rsp_opcode    (fab_rsp_opcode),
    .fab_rsp_tag       (fab_rsp_tag),
    .fab_rsp_status    (fab_rsp_status),
    .fab_rsp_data      (fab_rsp_data),
    .fab_rsp_last      (fab_rsp_last),
    .ent_issued_read   (ent_issued_read),
    .ent_issued_write  (ent_issued_write),
    .rd_beat_valid     (rd_beat_valid),
    .rd_beat_entry     (rd_beat_entry),
    .rd_beat_last      (rd_beat_last),
    .rd_beat_err       (rd_beat_err),
    .wr_ack_valid      (wr_ack_valid),
    .wr_ack_entry      (wr_ack_entry),
    .wr_ack_err        (wr_ack_err),
    .wrp_valid         (wrp_valid),
    .wrp_ready         (wrp_ready),
    .wrp_entry         (wrp_entry),
    .wrp_status        (wrp_status),
    .wrp_data          (wrp_data),
    .rb_wr_valid       (rb_wr_valid),
    .rb_wr_line        (rb_wr_line),
    .rb_wr_beat        (rb_wr_beat),
    .rb_wr_data        (rb_wr_data),
    .rb_rd_valid       (rb_rd_valid),
    .rb_rd_line        (rb_rd_line),
    .rb_rd_beat        (rb_rd_beat),
    .rb_rd_ready       (rb_rd_ready),
    .rb_rd_block       (rb_rd_block),
    .rb_wr_hold        (rb_wr_hold),
    .rb_line_held      (rb_line_held),
    .rb_rd_data_valid  (rb_rd_data_valid),
    .rb_rd_data        (rb_rd_data),
    .ent_done          (ent_done),
    .cpl_pick          (cpl_pick),
    .cpl_pick_entry    (cpl_pick_entry),
    .cpl_opcode        (cpl_opcode),
    .cpl_size          (cpl_size),
    .cpl_dtag          (cpl_dtag),
    .cpl_status        (cpl_status),
    .cpl_pick_high     (cpl_pick_high),
    .cpl_high_entry    (cpl_high_entry),
    .cpl_high_opcode   (cpl_high_opcode),
    .cpl_high_size     (cpl_high_size),
    .cpl_high_dtag     (cpl_high_dtag),
    .cpl_high_status   (cpl_high_status),
    .cpl_release       (cpl_release),
    .cpl_release_entry (cpl_release_entry),
    .ev_err_rsp        (ev_err_rsp),
    .ev_err_status     (ev_err_status)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  alp_regs u_regs (
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (rst_regs_n),
    .init_done      (init_done),
    .tracker_empty  (tracker_empty),
    .inv_busy       (inv_busy),
    .ev_cmd         (cmd_commit),
    .ev_walk        (ev_walk),
    .ev_fault       (ev_fault),
    .ev_fault_pasid (ev_fault_pasid),
    .ev_fault_page  (ev_fault_page),
    .ev_inv_done    (ev_inv_done),
    .ev_err_walk    (ev_err_walk),
    .ev_err_rsp     (ev_err_rsp),
    .ev_err_status  (ev_err_status),
    .cache_enable   (cache_enable)
  );

endmodule
