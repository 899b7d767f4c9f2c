// ============================================================================
// alp_port_tb.sv  self-checking top-level testbench of the port
// ============================================================================

`timescale 1ns/1ps

module alp_port_tb;

  import alp_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  real   period_ns  = 1.111;
  string test       = "basic";
  int    seed       = 1;
  int    max_cycles = '0;

  logic clk         = 1'b0;
  logic apb_pclk    = 1'b0;
  logic rst_n       = 1'b0;
  logic rst_n_next  = 1'b0;
  logic apb_presetn = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    seed_streams(seed);
  end

  initial begin
    #0.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // APB clock at 10 ns, offset so that its edges drift against clk
  initial begin
    #3.7;
    forever #5.0 apb_pclk = ~apb_pclk;
  end

  always @(negedge clk)
    cycle++;

  always @(posedge clk)
    rst_n <= rst_n_next;

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------
  logic         lnk_rx_valid;
  logic [255:0] lnk_rx_flit;
  logic         lnk_rx_credit;
  logic         lnk_tx_valid;
  logic [255:0] lnk_tx_flit;
  logic         lnk_tx_credit;
  logic         fab_req_valid;
  logic         fab_req_ready;
  logic [1:0]   fab_req_opcode;
  logic [6:0]   fab_req_tag;
  logic [55:0]  fab_req_addr;
  logic [1:0]   fab_req_size;
  logic [19:0]  fab_req_pasid;
  logic         fab_wd_valid;
  logic         fab_wd_ready;
  logic [255:0] fab_wd_data;
  logic         fab_wd_last;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready;
  logic [1:0]   fab_rsp_opcode;
  logic [6:0]   fab_rsp_tag;
  logic [1:0]   fab_rsp_status;
  logic [255:0] fab_rsp_data;
  logic         fab_rsp_last;
  logic         fab_inv_valid;
  logic         fab_inv_ready;
  logic [3:0]   fab_inv_id;
  logic [1:0]   fab_inv_scope;
  logic [19:0]  fab_inv_pasid;
  logic [51:0]  fab_inv_page;
  logic [1:0]   fab_inv_size;
  logic         fab_invdone_valid;
  logic         fab_invdone_ready;
  logic [3:0]   fab_invdone_id;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  alp_port dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .lnk_rx_valid      (lnk_rx_valid),
    .lnk_rx_flit       (lnk_rx_flit),
    .lnk_rx_credit     (lnk_rx_credit),
    .lnk_tx_valid      (lnk_tx_valid),
    .lnk_tx_flit       (lnk_tx_flit),
    .lnk_tx_credit     (lnk_tx_credit),
    .fab_req_valid     (fab_req_valid),
    .fab_req_ready     (fab_req_ready),
    .fab_req_opcode    (fab_req_opcode),
    .fab_req_tag       (fab_req_tag),
    .fab_req_addr      (fab_req_addr),
    .fab_req_size      (fab_req_size),
    .fab_req_pasid     (fab_req_pasid),
    .fab_wd_valid      (fab_wd_valid),
    .fab_wd_ready      (fab_wd_ready),
    .fab_wd_data       (fab_wd_data),
    .fab_wd_last       (fab_wd_last),
    .fab_rsp_valid     (fab_rsp_valid),
    .fab_rsp_ready     (fab_rsp_ready),
    .fab_rsp_opcode    (fab_rsp_opcode),
    .fab_rsp_tag       (fab_rsp_tag),
    .fab_rsp_status    (fab_rsp_status),
    .fab_rsp_data      (fab_rsp_data),
    .fab_rsp_last      (fab_rsp_last),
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
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (apb_pprot),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .scan_en           (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Neighbours
  // ---------------------------------------------------------------------------
  alp_link_model u_link (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_n_next    (rst_n_next),
    .lnk_rx_valid  (lnk_rx_valid),
    .lnk_rx_flit   (lnk_rx_flit),
    .lnk_rx_credit (lnk_rx_credit),
    .lnk_tx_valid  (lnk_tx_valid),
    .lnk_tx_flit   (lnk_tx_flit),
    .lnk_tx_credit (lnk_tx_credit)
  );

  alp_fabric_model u_fabric (
    .clk            (clk),
    .rst_n          (rst_n),
    .fab_req_valid  (fab_req_valid),
    .fab_req_ready  (fab_req_ready),
    .fab_req_opcode (fab_req_opcode),
    .fab_req_tag    (fab_req_tag),
    .fab_req_addr   (fab_req_addr),
    .fab_req_size   (fab_req_size),
    .fab_req_pasid  (fab_req_pasid),
    .fab_wd_valid   (fab_wd_valid),
    .fab_wd_ready   (fab_wd_ready),
    .fab_wd_data    (fab_wd_data),
    .fab_wd_last    (fab_wd_last),
    .fab_rsp_valid  (fab_rsp_valid),
    .fab_rsp_ready  (fab_rsp_ready),
    .fab_rsp_opcode (fab_rsp_opcode),
    .fab_rsp_tag    (fab_rsp_tag),
    .fab_rsp_status (fab_rsp_status),
    .fab_rsp_data   (fab_rsp_data),
    .fab_rsp_last   (fab_rsp_last)
  );

  alp_inval_model u_inval (
    .clk               (clk),
    .rst_n             (rst_n),
    .fab_inv_valid     (fab_inv_valid),
    .fab_inv_ready     (fab_inv_ready),
    .fab_inv_id        (fab_inv_id),
    .fab_inv_scope     (fab_inv_scope),
    .fab_inv_pasid     (fab_inv_pasid),
    .fab_inv_page      (fab_inv_page),
    .fab_inv_size      (fab_inv_size),
    .fab_invdone_valid (fab_invdone_valid),
    .fab_invdone_ready (fab_invdone_ready),
    .fab_invdone_id    (fab_invdone_id)
  );

  alp_apb_master u_apb (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam bit [11:0] REG_ID          = 12'h000;
  localparam bit [11:0] REG_SCRATCH     = 12'h004;
  localparam bit [11:0] REG_STATUS      = 12'h008;
  localparam bit [11:0] REG_CONTROL     = 12'h00C;
  localparam bit [11:0] REG_CMD_COUNT   = 12'h010;
  localparam bit [11:0] REG_MISS_COUNT  = 12'h014;
  localparam bit [11:0] REG_FAULT_CNT   = 12'h018;
  localparam bit [11:0] REG_INV_COUNT   = 12'h01C;
  localparam bit [11:0] REG_ERR_STATUS  = 12'h020;
  localparam bit [11:0] REG_FAULT_PASID = 12'h024;
  localparam bit [11:0] REG_FAULT_EA_LO = 12'h028;
  localparam bit [11:0] REG_FAULT_EA_HI = 12'h02C;
  localparam bit [31:0] ID_VALUE        = 32'h414C_5001;
  localparam bit [31:0] ALL             = 32'hFFFF_FFFF;

  // ---------------------------------------------------------------------------
  // Reset and protocol monitors
  // ---------------------------------------------------------------------------
  // The first four cycles of a core reset are allowed for the pin register,
  // the two-level reset tree and the output registers.
  localparam int RESET_ENTRY = 4;
  localparam int CLEAR_CYCLES = 256;

  int     reset_low          = '0;
  int     since_release      = '0;
  bit     reset_applied      = '0;
  int     credit_burst       = '0;
  longint credit_last        = '0;
  longint first_credit_cycle = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low++;
      since_release = 0;
      reset_applied = 1;
      credit_burst  = 0;
    end else begin
      reset_low = 0;
      since_release++;
    end

    if (reset_applied && ((!rst_n && reset_low > RESET_ENTRY) || (rst_n && since_release <= CLEAR_CYCLES))) begin
      if (lnk_rx_credit || fab_rsp_ready || fab_inv_ready)
        fail($sformatf("credit or ready during core reset or cache clear (credit %0d rsp_ready %0d inv_ready %0d)",
                       lnk_rx_credit, fab_rsp_ready, fab_inv_ready));
      if (lnk_tx_valid || fab_req_valid || fab_wd_valid || fab_invdone_valid)
        fail("valid output during core reset or cache clear");
    end

    if (rst_n && lnk_rx_credit && credit_burst < 8) begin
      if (credit_burst == 0)
        first_credit_cycle = cycle;
      else if (credit_last != cycle - 1)
        fail("ingress credits after reset are not granted in consecutive cycles");
      credit_burst++;
      credit_last = cycle;
    end

    if (reset_applied && rst_n && since_release > CLEAR_CYCLES + 8
        && $isunknown({lnk_rx_credit, lnk_tx_valid, fab_req_valid, fab_wd_valid, fab_rsp_ready,
                       fab_inv_ready, fab_invdone_valid}))
      fail("control output unknown after reset");
    if (reset_applied && rst_n && since_release > CLEAR_CYCLES + 8
        && ((fab_req_valid && $isunknown({fab_req_opcode, fab_req_tag, fab_req_size}))
            || (fab_wd_valid && $isunknown(fab_wd_last))
            || (fab_invdone_valid && $isunknown(fab_invdone_id))))
      fail("field of a valid output unknown");
  end

  always @(posedge apb_pclk)
    if (apb_presetn && apb_psel && apb_penable && $isunknown({apb_pready, apb_pslverr}))
      fail("APB pready or pslverr unknown");

  // ---------------------------------------------------------------------------
  // Watchdogs
  // ---------------------------------------------------------------------------
  longint progress_mark  = '0;
  longint progress_cycle = '0;

  always @(posedge clk) begin
    longint mark;
    mark = count_responses + count_fab_rw + count_fab_walk + count_rx_flits + count_tx_flits
           + count_fab_wd + count_invdone;
    if (mark != progress_mark || (outstanding() == 0 && inval_pending() == 0)
        || fab_hold_rsp || fab_hold_dtag >= 0 || fab_held.size() > 0 || fab_hold_walks || fab_req_block
        || fab_wd_block || lnk_rx_hold
        || (lnk_tx_mode == 2 && lnk_tx_budget == 0) || !rst_n) begin
      progress_mark  = mark;
      progress_cycle = cycle;
    end else if (cycle - progress_cycle > 4000) begin
      fail($sformatf("watchdog: no progress for 4000 cycles with %0d commands outstanding", outstanding()));
      finish_run();
    end
    if (max_cycles > 0 && cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  end

  function automatic void finish_run();
    u_link.gap_summary();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
  endtask

  function automatic int pick(int list[$]);
    return list[draw_range(list.size() - 1)];
  endfunction

  // EA page whose set index (EA[19:12] xor PASID[7:0]) is set.
  function automatic bit [51:0] page_at(bit [19:0] pasid, int set, bit [43:0] high);
    return {high, 8'(set) ^ pasid[7:0]};
  endfunction

  function automatic int command_in(int map_index, bit [1:0] opcode, bit [1:0] size, int span = 0);
    longint    pages = pages_of(maps[map_index].size);
    bit [51:0] page;
    bit [63:0] ea;
    page = maps[map_index].ea_base + 52'(span > 0 && pages > 1 ? draw() % (pages < span ? pages : span) : 0);
    ea   = {page, 12'(draw())};
    return command_new(opcode, size, maps[map_index].pasid, ea);
  endfunction

  function automatic int command_at(int map_index, bit [1:0] opcode, bit [1:0] size, bit [11:0] offset);
    return command_new(opcode, size, maps[map_index].pasid, {maps[map_index].ea_base, offset});
  endfunction

  function automatic int random_command(int list[$], int write_pct, int malformed_pct);
    bit [1:0] opcode = chance(write_pct) ? 2'd2 : 2'd1;
    bit [1:0] size   = 2'(draw_range(2));
    if (chance(malformed_pct)) begin
      case (draw_range(2))
        0: opcode = 2'd0;
        1: opcode = 2'd3;
        default: size = 2'd3;
      endcase
    end
    return command_in(pick(list), opcode, size, 64);
  endfunction

  function automatic void send(int dtag0, int dtag1 = -1);
    u_link.send_header(dtag0, dtag1);
  endfunction

  function automatic void send_random(int list[$], int count, int write_pct = 40, int malformed_pct = 0);
    int sent = 0;
    while (sent < count) begin
      int first = random_command(list, write_pct, malformed_pct);
      sent++;
      if (sent < count && chance(70)) begin
        send(first, random_command(list, write_pct, malformed_pct));
        sent++;
      end else if (chance(50))
        send(first);
      else
        send(-1, first);
    end
  endfunction

  function automatic bit quiet();
    return outstanding() == 0 && u_link.rx_backlog() == 0 && inval_pending() == 0
           && u_inval.backlog() == 0 && u_fabric.pending_work() == 0;
  endfunction

  string  idle_what;
  longint idle_limit = '0;
  bit     idle_wait  = '0;

  task automatic wait_idle(string what, int timeout = 20000);
    idle_what  = what;
    idle_limit = cycle + timeout;
    idle_wait  = 1;
    wait (!idle_wait);
    tick(4);
  endtask

  always @(posedge clk) begin
    if (idle_wait) begin
      if (quiet())
        idle_wait = 0;
      else if (cycle > idle_limit) begin
        fail($sformatf("%s: not idle in time (%0d commands, %0d flits queued, %0d invalidations)",
                       idle_what, outstanding(), u_link.rx_backlog(), inval_pending()));
        foreach (commands[d])
          if (error_lines < 40) begin
            note($sformatf("  outstanding dtag %0d op %0d size %0d PASID %h EA %h issued %0d fab_done %0d",
                           d, commands[d].opcode, commands[d].size, commands[d].pasid, commands[d].ea,
                           commands[d].issued, commands[d].fab_done));
            error_lines++;
          end
        finish_run();
      end
    end
  end

  task automatic wait_ready(int timeout = 2000);
    int waited = 0;
    while (credit_burst < 8) begin
      tick();
      waited++;
      if (waited > timeout) begin
        fail("port granted no ingress credits after core reset");
        finish_run();
      end
    end
  endtask

  // walk request on fab_req, waited for at the falling edge
  task automatic await_walk_request(string what, output bit [6:0] tag);
    for (int t = 0; t < 200 && !(fab_req_valid && fab_req_opcode == 2'd2); t++)
      @(negedge clk);
    if (!(fab_req_valid && fab_req_opcode == 2'd2))
      fail($sformatf("%s: no walk request for the miss", what));
    tag = fab_req_tag;
  endtask

  task automatic core_reset(int length = 40);
    @(negedge clk);
    rst_n_next = 1'b0;
    @(posedge clk);
    @(negedge clk);
    alp_ref_pkg::core_reset();
    repeat (length - 1) @(negedge clk);
    rst_n_next = 1'b1;
  endtask

  task automatic warm(int list[$]);
    foreach (list[i])
      send(command_at(list[i], 2'd1, 2'd0, 12'h000));
    wait_idle("warm-up");
  endtask

  task automatic reg_read(bit [11:0] addr, output bit [31:0] value);
    bit error;
    u_apb.read(addr, value, error);
    if (error)
      fail($sformatf("APB read of %h failed", addr));
  endtask

  task automatic defaults();
    fab_req_ready_pct        = 100;
    fab_wd_ready_pct         = 100;
    fab_invdone_ready_pct    = 100;
    fab_req_block            = 0;
    fab_wd_block             = 0;
    fab_req_block_after_walk = 0;
    fab_rt_min               = 16;
    fab_rt_max               = 24;
    fab_walk_min             = 20;
    fab_walk_max             = 30;
    fab_hold_walks           = 0;
    fab_walk_early           = 0;
    fab_hold_rsp             = 0;
    fab_hold_dtag            = -1;
    fab_held.delete();
    fab_interleave           = 0;
    fab_beat_order.delete();
    fab_error_pct            = 0;
    fab_error_dtag.delete();
    lnk_rx_gap_pct           = 0;
    lnk_rx_data_gap_pct      = 0;
    lnk_rx_hold              = 0;
    lnk_tx_mode              = 0;
    lnk_tx_limit             = 63;
  endtask

  // Edge named from a reference edge, as R, R+1 or R-2
  function automatic string edge_name(string base, int offset);
    if (offset == 0)
      return base;
    return $sformatf("%s%s%0d", base, offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  task automatic expect_walks(string what, bit [19:0] pasid, bit [51:0] page, int low, int high);
    int walks = walk_count(pasid, page);
    if (walks < low || walks > high)
      fail($sformatf("%s: %0d walks for PASID %h page %h, expected %0d to %0d", what, walks, pasid, page, low, high));
  endtask

  // A command is built by the link model at the clock edge after it is sent,
  // and is forgotten once its response has arrived.
  function automatic bit command_issued(int dtag);
    if (!commands.exists(dtag))
      return 1;
    return commands[dtag].issued;
  endfunction

  // Wait up to 2,000 cycles for every listed command, held at the fabric,
  // to have left on fab_req
  task automatic await_issued(int dtags[$], output bit all);
    for (int t = 0; t < 2000; t++) begin
      all = 1;
      foreach (dtags[i])
        if (!commands.exists(dtags[i]))
          all = 0;
        else if (!commands[dtags[i]].issued)
          all = 0;
      if (all)
        break;
      tick();
    end
  endtask

  // Tracker size from behaviour: requests issued while no read or write
  // response returns, on pages that hit
  task automatic measure_tracker(int list[$], output int entries);
    longint base;
    fab_hold_rsp = 1;
    base = count_fab_rw;
    for (int i = 0; i < 48; i++)
      send(command_in(pick(list), 2'd1, 2'd0), command_in(pick(list), 2'd1, 2'd0));
    tick(400);
    entries = int'(count_fab_rw - base);
    tracker_size = entries;
    fab_hold_rsp = 0;
    wait_idle("tracker size");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  // Each test has its own process, which keeps the generated code of each
  // process small enough to compile quickly.
  bit started  = '0;
  bit finished = '0;

  initial begin wait (started); if (test == "workload")     begin test_workload();     finished = 1; end end
  initial begin wait (started); if (test == "basic")        begin test_basic();        finished = 1; end end
  initial begin wait (started); if (test == "same_page")    begin test_same_page();    finished = 1; end end
  initial begin wait (started); if (test == "inval")        begin test_inval();        finished = 1; end end
  initial begin wait (started); if (test == "fault")        begin test_fault();        finished = 1; end end
  initial begin wait (started); if (test == "credits")      begin test_credits();      finished = 1; end end
  initial begin wait (started); if (test == "backpressure") begin test_backpressure(); finished = 1; end end
  initial begin wait (started); if (test == "tracker_full") begin test_tracker_full(); finished = 1; end end
  initial begin wait (started); if (test == "core_reset")   begin test_core_reset();   finished = 1; end end
  initial begin wait (started); if (test == "apb_reset")    begin test_apb_reset();    finished = 1; end end
  initial begin wait (started); if (test == "regs")         begin test_regs();         finished = 1; end end
  initial begin wait (started); if (test == "random")       begin test_random();       finished = 1; end end

  initial begin
    #1;
    max_cycles = 100000;
    void'($value$plusargs("max_cycles=%d", max_cycles));
    defaults();
    $display("test %s seed %0d period %.3f ns", test, seed, period_ns);
    repeat (40) @(posedge clk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge clk);
    rst_n_next = 1'b1;
    wait_ready();
    tick(4);

    if (!(test inside {"workload", "basic", "same_page", "inval", "fault", "credits", "backpressure",
                       "tracker_full", "core_reset", "apb_reset", "regs", "random"})) begin
      fail($sformatf("unknown test %s", test));
      finish_run();
    end
    started = 1;
    wait (finished);

    wait_idle("end of run");
    if (order_queue.size() != 0)
      fail($sformatf("%0d commands never reached the fabric", order_queue.size()));
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // workload
  // ---------------------------------------------------------------------------
  // Pattern of five reads and three writes, spread over four headers.
  bit [7:0] workload_writes = 8'b0101_0010;

  int feed_index = '0;

  task automatic feed(int list[$], bit [1:0] size, int mode);
    while (u_link.rx_backlog() < 24) begin
      int dtag[2];
      if (mode == 3) begin
        send(command_in(pick(list), 2'd1, size), command_in(pick(list), 2'd1, size));
        if (feed_index++ % 2 == 0)
          send(command_in(pick(list), 2'd2, size));
        else
          send(-1, command_in(pick(list), 2'd2, size));
        continue;
      end
      for (int k = 0; k < 2; k++) begin
        bit [1:0] opcode;
        case (mode)
          0:       opcode = workload_writes[feed_index % 8] ? 2'd2 : 2'd1;
          1:       opcode = 2'd2;
          default: opcode = 2'd1;
        endcase
        feed_index++;
        dtag[k] = command_in(pick(list), opcode, size);
      end
      send(dtag[0], dtag[1]);
    end
  endtask

  // Every window runs with ready and credits high and work waiting, so the
  // port must move one transfer a cycle. One transfer either way is allowed
  // for the window edges.
  function automatic void expect_rate(string what, longint count, int cycles);
    if (count < longint'(cycles - 1))
      fail($sformatf("%0d %s in a window of %0d cycles, expected one a cycle", count, what, cycles));
  endfunction

  localparam int COMPLETION_WAIT_LIMIT = 16;

  // Called once the window's completions have all left on lnk_tx
  function automatic void expect_wait(string what);
    $display("FIGURE completion_wait_cycles %0d", wait_max);
    if (wait_max > COMPLETION_WAIT_LIMIT)
      fail($sformatf("%s: dtag %0d on tracker entry %0d waited %0d cycles from edge %0d for its header, limit %0d",
                     what, wait_dtag, wait_entry, wait_max, wait_edge, COMPLETION_WAIT_LIMIT));
  endfunction

  task automatic test_workload();
    int     pages[$];
    longint start;
    longint base;
    longint base_data;
    real    value;
    int     rate_pages;

    if ($value$plusargs("rate_pages=%d", rate_pages)) begin
      workload_rate(rate_pages);
      return;
    end

    for (int i = 0; i < 32; i++)
      pages.push_back(map_page(20'h0_51A5, page_at(20'h0_51A5, i, 44'h0000_0A0_0000 + 44'(i)), 2'd0, 1, 1));
    warm(pages);

    // Latency of uncontended hits, one and two slots a header
    latency_max    = 0;
    latency_record = 1;
    for (int i = 0; i < 16; i++) begin
      if (i % 2 == 0)
        send(command_in(pick(pages), 2'(draw_range(1, 2)), 2'(draw_range(2))));
      else
        send(command_in(pick(pages), 2'd1, 2'd0), command_in(pick(pages), 2'd2, 2'd1));
      wait_idle("latency");
      tick(10);
    end
    latency_record = 0;
    $display("FIGURE hit_latency_cycles %0d", latency_max);
    if (latency_max > 7)
      fail($sformatf("uncontended hit took %0d cycles from header to fab_req, limit 7", latency_max));

    // Commands a cycle, 32-byte reads and writes 5 to 3
    fab_rt_min = 16;
    fab_rt_max = 24;
    feed_index = 0;
    for (int t = 0; t < 300; t++) begin
      feed(pages, 2'd0, 0);
      tick();
    end
    base = count_fab_rw;
    wait_window_open();
    for (int t = 0; t < 2000; t++) begin
      feed(pages, 2'd0, 0);
      tick();
    end
    wait_to = cycle;
    value = real'(count_fab_rw - base) / 2000.0;
    $display("FIGURE commands_per_cycle %.3f", value);
    expect_rate("fab_req reads and writes", count_fab_rw - base, 2000);
    wait_idle("command window");
    expect_wait("command window");

    // Ingress flits, 128-byte writes
    for (int t = 0; t < 300; t++) begin
      feed(pages, 2'd2, 1);
      tick();
    end
    base      = count_rx_flits;
    base_data = count_rx_data;
    for (int t = 0; t < 2000; t++) begin
      feed(pages, 2'd2, 1);
      tick();
    end
    $display("FIGURE rx_flit_bytes_per_cycle %.2f", 32.0 * real'(count_rx_flits - base) / 2000.0);
    $display("FIGURE rx_payload_bytes_per_cycle %.2f", 32.0 * real'(count_rx_data - base_data) / 2000.0);
    expect_rate("ingress flits", count_rx_flits - base, 2000);
    wait_idle("ingress window");

    // Ingress flits, a header of two reads then a header of one write
    for (int t = 0; t < 300; t++) begin
      feed(pages, 2'd0, 3);
      tick();
    end
    base = count_rx_flits;
    for (int t = 0; t < 2000; t++) begin
      feed(pages, 2'd0, 3);
      tick();
    end
    $display("FIGURE rx_mixed_flit_bytes_per_cycle %.2f", 32.0 * real'(count_rx_flits - base) / 2000.0);
    expect_rate("ingress flits of one- and two-slot headers", count_rx_flits - base, 2000);
    wait_idle("mixed header window");

    // Egress flits, 128-byte reads, round trip 20 to 100
    fab_rt_min = 20;
    fab_rt_max = 100;
    for (int t = 0; t < 400; t++) begin
      feed(pages, 2'd2, 2);
      tick();
    end
    base      = count_tx_flits;
    base_data = count_tx_data;
    for (int t = 0; t < 2000; t++) begin
      feed(pages, 2'd2, 2);
      tick();
    end
    $display("FIGURE tx_flit_bytes_per_cycle %.2f", 32.0 * real'(count_tx_flits - base) / 2000.0);
    $display("FIGURE tx_payload_bytes_per_cycle %.2f", 32.0 * real'(count_tx_data - base_data) / 2000.0);
    expect_rate("egress flits", count_tx_flits - base, 2000);
    wait_idle("egress window");

    // Fabric write data after a hold of fab_req and fab_wd
    fab_rt_min    = 16;
    fab_rt_max    = 24;
    fab_req_block = 1;
    fab_wd_block  = 1;
    for (int i = 0; i < 72; i += 2)
      send(command_in(pick(pages), 2'd2, 2'd2), command_in(pick(pages), 2'd2, 2'd2));
    tick(600);
    fab_req_block = 0;
    fab_wd_block  = 0;
    base = count_fab_wd;
    while (count_fab_wd == base)
      tick();
    start = cycle;
    tick(127);
    $display("FIGURE fab_write_bytes_per_cycle %.2f", 32.0 * real'(count_fab_wd - base) / real'(cycle - start + 1));
    expect_rate("fab_wd beats", count_fab_wd - base, int'(cycle - start + 1));
  endtask

  // Command window alone, after 1,000 cycles of warm-up, on pages of distinct
  // sets. The window starts in steady state, so exactly one command a cycle
  // is expected.
  task automatic workload_rate(int page_count);
    int       pages[$];
    bit       set_used[256];
    longint   base;
    longint   count;
    bit [7:0] writes;
    string    order;

    foreach (set_used[i])
      set_used[i] = 0;
    while (pages.size() < page_count) begin
      int set = int'(draw_range(255));
      if (set_used[set])
        continue;
      set_used[set] = 1;
      pages.push_back(map_page(20'h0_51A5, page_at(20'h0_51A5, set, 44'h0000_0B0_0000 + 44'(draw_range(4095))),
                               2'd0, 1, 1));
    end
    warm(pages);

    if ($value$plusargs("rate_writes=%h", writes))
      workload_writes = writes;

    fab_rt_min     = 16;
    fab_rt_max     = 24;
    fab_interleave = !$test$plusargs("rate_in_order");
    order          = fab_interleave ? "at random" : "earliest due first";
    feed_index     = 0;
    for (int t = 0; t < 1000; t++) begin
      feed(pages, 2'd0, 0);
      tick();
    end
    base = count_fab_rw;
    wait_window_open();
    for (int t = 0; t < 2000; t++) begin
      feed(pages, 2'd0, 0);
      tick();
    end
    wait_to = cycle;
    count   = count_fab_rw - base;
    wait_idle("rate window");

    $display("FIGURE window_commands %0d", count);
    $display("rate window: %0d pages, writes %h, responses %s, %0d commands in 2000 cycles, longest completion wait %0d cycles (dtag %0d, tracker entry %0d, edge %0d)",
             page_count, workload_writes, order, count, wait_max, wait_dtag, wait_entry, wait_edge);
    if (count != 2000)
      fail($sformatf("rate window: %0d fab_req reads and writes in 2000 cycles, expected 2000", count));
    expect_wait("rate window");
  endtask

  // ---------------------------------------------------------------------------
  // basic
  // ---------------------------------------------------------------------------
  task automatic test_basic();
    int        pages[$];
    int        set_pages[$];
    int        big;
    int        dtag;
    bit [19:0] pasid_a = 20'h0_3C11;
    bit [19:0] pasid_b = 20'h0_0077;
    int        set_quads[$];

    for (int i = 0; i < 6; i++)
      pages.push_back(map_page(pasid_a, page_at(pasid_a, 16 + i, 44'h123_4567_89A), 2'd0, 1, 1));
    pages.push_back(map_page(pasid_a, 52'h0_0000_0004_0000, 2'd1, 1, 1));
    pages.push_back(map_page(pasid_a, 52'h0_0000_0020_0000, 2'd2, 1, 1));
    pages.push_back(map_page(pasid_a, 52'h0_0000_0400_0000, 2'd3, 1, 1));
    // same EA page under another PASID
    pages.push_back(map_page(pasid_b, page_at(pasid_a, 16, 44'h123_4567_89A), 2'd0, 1, 1));

    // Misses and refills, one command at a time
    foreach (pages[i]) begin
      send(command_at(pages[i], 2'd1, 2'd0, 12'h020));
      wait_idle("first touch");
      expect_walks("first touch", maps[pages[i]].pasid, maps[pages[i]].ea_base, 1, 1);
    end

    // Every size and opcode in each slot, on hits
    for (int size = 0; size < 3; size++)
      for (int opcode = 1; opcode <= 2; opcode++) begin
        send(command_in(pick(pages), 2'(opcode), 2'(size), 16));
        send(command_in(pick(pages), 2'd1, 2'd0), command_in(pick(pages), 2'(opcode), 2'(size), 16));
        send(command_in(pick(pages), 2'(opcode), 2'(size), 16), command_in(pick(pages), 2'(3 - opcode), 2'(size)));
      end
    wait_idle("sizes");

    // Write then read back the same line
    for (int i = 0; i < 8; i++) begin
      int target = pick(pages);
      bit [11:0] offset = 12'(draw()) & 12'hF80;
      dtag = command_at(target, 2'd2, 2'd2, offset);
      send(dtag);
      wait_idle("write");
      dtag = command_at(target, 2'd1, 2'd2, offset);
      send(dtag);
      wait_idle("read back");
    end

    // Large pages, several 4 KB pages of each
    for (int k = 6; k < 9; k++) begin
      big = pages[k];
      for (int i = 0; i < 6; i++)
        send(command_in(big, 2'(draw_range(1, 2)), 2'd1, 512));
      wait_idle("large page");
    end

    // Eviction: six pages on one set, four ways
    for (int i = 0; i < 6; i++)
      set_pages.push_back(map_page(pasid_a, page_at(pasid_a, 200, 44'h0_0BEE_0000 + 44'(i)), 2'd0, 1, 1));
    for (int round = 0; round < 3; round++)
      foreach (set_pages[i]) begin
        send(command_in(set_pages[i], 2'd1, 2'd0));
        wait_idle("eviction");
      end
    foreach (set_pages[i])
      expect_walks("eviction", pasid_a, maps[set_pages[i]].ea_base, 1, 3);

    // Four pages of each size on one set, apart only in page bits above the
    // set index. Four fills of one set take four different ways, so every
    // page must hit on the later passes with its own RA.
    for (int size = 0; size < 4; size++) begin
      bit [19:0] pasid = 20'h0_5100 + 20'(size);
      int        group[$];
      int        apart[2];
      bit [51:0] base;
      bit [51:0] in_page;
      bit [51:0] page;
      case (size)
        0:       apart = '{8, 17};
        1:       apart = '{8, 9};
        2:       apart = '{9, 17};
        default: apart = '{18, 30};
      endcase
      base    = 52'h0_0A5C_0000_0000 | (52'(size) << 36);
      in_page = 52'h5A & 52'(pages_of(2'(size)) - 1);
      for (int i = 0; i < 4; i++)
        group.push_back(map_page(pasid, base | (52'(i & 1) << apart[0]) | (52'(i >> 1) << apart[1]), 2'(size), 1, 1));
      for (int pass = 0; pass < 3; pass++)
        for (int i = 0; i < 4; i++) begin
          page = maps[group[pass == 2 ? 3 - i : i]].ea_base + in_page;
          send(command_new(pass == 1 ? 2'd2 : 2'd1, 2'(pass), pasid, {page, 12'h180}));
          wait_idle("pages of one size on one set");
        end
      foreach (group[i])
        expect_walks("pages of one size on one set", pasid, maps[group[i]].ea_base + in_page, 1, 1);
    end

    // Four fills in a row on each of the 256 sets take the four ways, so all
    // four pages of every set hit afterwards. The stream is paced so that
    // the walks, and with them the fills, keep the order of the sets.
    fab_walk_min = 20;
    fab_walk_max = 20;
    for (int set = 0; set < 256; set++) begin
      for (int way = 0; way < 4; way++)
        set_quads.push_back(map_page(pasid_b, page_at(pasid_b, set, 44'h0_0C0 + 44'(way)), 2'd0, 1, 1));
      for (int way = 0; way < 4; way += 2) begin
        send(command_at(set_quads[4 * set + way], 2'd1, 2'd0, 12'h000),
             command_at(set_quads[4 * set + way + 1], 2'd1, 2'd0, 12'h000));
        tick(8);
      end
    end
    wait_idle("four fills on every set");
    for (int i = 0; i < set_quads.size(); i += 2)
      send(command_at(set_quads[i], 2'd2, 2'd0, 12'h040), command_at(set_quads[i + 1], 2'd1, 2'd0, 12'h040));
    wait_idle("four pages on every set");
    foreach (set_quads[i])
      expect_walks("four pages on every set", pasid_b, maps[set_quads[i]].ea_base, 1, 1);
    fab_walk_min = 20;
    fab_walk_max = 30;

    // Random mix with empty headers in the stream
    foreach (set_pages[i])
      pages.push_back(set_pages[i]);
    for (int i = 0; i < 12; i++) begin
      send_random(pages, 16);
      u_link.send_empty_header();
    end
    wait_idle("mix");
  endtask

  // ---------------------------------------------------------------------------
  // same_page
  // ---------------------------------------------------------------------------
  task automatic test_same_page();
    int        page;
    int        other;
    int        fresh;
    int        list[$];
    longint    first_req;
    longint    last_req;
    bit [19:0] pasid = 20'h0_0A0B;

    page  = map_page(pasid, page_at(pasid, 3, 44'h777), 2'd0, 1, 1);
    other = map_page(pasid, page_at(pasid, 4, 44'h777), 2'd0, 1, 1);
    list  = '{page, other};
    warm(list);

    // Back-to-back hits to one page at one a cycle
    latency_max    = 0;
    latency_record = 1;
    record_first   = -1;
    for (int i = 0; i < 8; i++)
      send(command_in(page, 2'd1, 2'd0), command_in(page, 2'd1, 2'd0));
    wait_idle("same-page hits");
    latency_record = 0;
    $display("FIGURE same_page_latency_cycles %0d", latency_max);
    $display("FIGURE same_page_span_cycles %0d", record_last - record_first + 1);

    // Commands behind a miss to their page, with a hit to another page
    for (int round = 0; round < 4; round++) begin
      fresh = map_page(pasid, page_at(pasid, 40 + round, 44'h778), 2'd0, 1, 1);
      fab_walk_min = 40 + 20 * round;
      fab_walk_max = fab_walk_min;
      send(command_in(fresh, 2'd2, 2'd1), command_in(fresh, 2'd1, 2'd0));
      send(command_in(other, 2'd1, 2'd0), command_in(fresh, 2'd2, 2'd2));
      send(command_in(fresh, 2'd1, 2'd2));
      send(command_in(fresh, 2'd2, 2'd0), command_in(fresh, 2'd1, 2'd1));
      wait_idle("behind a miss");
      expect_walks("behind a miss", pasid, maps[fresh].ea_base, 1, 1);
    end

    // Read behind a missed write, fab_req held low after the walk reply
    fab_walk_min             = 20;
    fab_walk_max             = 30;
    fab_req_block_after_walk = 10;
    for (int round = 0; round < 3; round++) begin
      bit [11:0] offset = 12'h100 * round;
      fresh = map_page(pasid, page_at(pasid, 60 + round, 44'h779), 2'd0, 1, 1);
      case (round)
        0: send(command_at(fresh, 2'd2, 2'd0, offset), command_at(fresh, 2'd1, 2'd0, offset));
        1: begin
          send(command_at(fresh, 2'd2, 2'd1, offset));
          send(command_at(fresh, 2'd1, 2'd1, offset));
        end
        default: begin
          send(command_at(fresh, 2'd2, 2'd2, offset), command_in(other, 2'd1, 2'd0));
          send(command_at(fresh, 2'd1, 2'd0, offset), command_at(fresh, 2'd2, 2'd0, offset + 12'h40));
        end
      endcase
      wait_idle("read behind write");
      expect_walks("read behind write", pasid, maps[fresh].ea_base, 1, 1);
    end

    // Two reads behind one miss, fab_req held low after the reply (T1)
    for (int round = 0; round < 2; round++) begin
      fresh = map_page(pasid, page_at(pasid, 70 + round, 44'h77A), 2'd0, 1, 1);
      if (round == 0) begin
        send(command_in(fresh, 2'd1, 2'd0), command_in(fresh, 2'd1, 2'd1));
      end else begin
        send(command_in(fresh, 2'd1, 2'd2));
        send(command_in(fresh, 2'd1, 2'd0));
      end
      wait_idle("two reads behind a miss");
      expect_walks("two reads behind a miss", pasid, maps[fresh].ea_base, 1, 1);
    end
    fab_req_block_after_walk = 0;

    // Second command in C2 or C3 as the walk reply of the first lands. One
    // walk, and the invalidation that follows leaves no copy behind (T6).
    fab_walk_min = 20;
    fab_walk_max = 20;
    for (int delay = 16; delay < 36; delay++) begin
      int old_map;
      fresh = map_page(pasid, page_at(pasid, 100 + delay, 44'h77B), 2'd0, 1, 1);
      send(command_in(fresh, 2'd1, 2'd0));
      tick(delay);
      send(command_in(fresh, 2'd2, 2'd0));
      wait_idle("reply meets the next command");
      expect_walks("reply meets the next command", pasid, maps[fresh].ea_base, 1, 1);
      old_map = fresh;
      fresh   = remap(old_map);
      invalidate_mapping(old_map, 2'd0);
      wait_idle("invalidation after the reply");
      send(command_in(fresh, 2'd1, 2'd0));
      wait_idle("after the invalidation");
      expect_walks("after the invalidation", pasid, maps[fresh].ea_base, 2, 2);
    end
  endtask

  // ---------------------------------------------------------------------------
  // inval
  // ---------------------------------------------------------------------------
  function automatic void invalidate_mapping(int map_index, bit [1:0] scope);
    u_inval.send(scope, maps[map_index].pasid,
                 maps[map_index].ea_base + 52'(draw() % pages_of(maps[map_index].size)), maps[map_index].size);
  endfunction

  bit [51:0] bystander_base[4];
  int        bystander_pasid_bits[4] = '{0, 7, 8, 18};

  task automatic test_inval();
    int        pages[$];
    int        slot;
    int        target;
    int        fresh;
    longint    done_before;
    longint    walks_before;
    bit [19:0] pasid_a = 20'h0_1234;
    bit [19:0] pasid_b = 20'h0_9876;

    for (int i = 0; i < 6; i++)
      pages.push_back(map_page(pasid_a, page_at(pasid_a, 80 + i, 44'h55), 2'd0, 1, 1));
    pages.push_back(map_page(pasid_a, 52'h0_0000_0111_0000, 2'd1, 1, 1));
    pages.push_back(map_page(pasid_a, 52'h0_0000_0800_0000, 2'd2, 1, 1));
    for (int i = 0; i < 3; i++)
      pages.push_back(map_page(pasid_b, page_at(pasid_b, 90 + i, 44'h56), 2'd0, 1, 1));
    warm(pages);

    // Each scope racing walks, commands and refills, with remaps
    for (int round = 0; round < 16; round++) begin
      bit [1:0] scope = 2'(round % 4);
      fab_walk_min = 5;
      fab_walk_max = 40;
      send_random(pages, 24, 40);
      tick(draw_range(2, 30));
      slot   = draw_range(pages.size() - 1);
      target = pages[slot];
      if (chance(75)) begin
        pages[slot] = remap(target);
      end
      case (scope)
        2'd0:    invalidate_mapping(target, 2'd0);
        2'd1:    u_inval.send(2'd1, maps[target].pasid, 52'(draw()), 2'(draw()));
        default: u_inval.send(scope, 20'(draw()), 52'(draw()), 2'(draw()));
      endcase
      send_random(pages, 16, 40);
      wait_idle("scope race");
    end
    for (int slot_large = 6; slot_large < 8; slot_large++) begin
      send_random(pages, 20, 40);
      tick(6);
      target = pages[slot_large];
      pages[slot_large] = remap(target);
      invalidate_mapping(target, 2'd0);
      send_random(pages, 12, 40);
      wait_idle("large page");
    end

    // A hit held by fab_req back-pressure, its page remapped and invalidated
    for (int round = 0; round < 2; round++) begin
      slot          = round;
      target        = pages[slot];
      fab_req_block = 1;
      send(command_in(target, 2'd1, 2'd0));
      tick(20);
      pages[slot] = remap(target);
      done_before = count_invdone;
      invalidate_mapping(target, 2'd0);
      if (round == 1)
        send(command_in(pages[slot], 2'd2, 2'd0));
      tick(60);
      if (count_invdone != done_before)
        fail("fab_invdone sent while a command on the old translation waits at fab_req");
      fab_req_block = 0;
      wait_idle("held hit");
      walks_before = walk_count(pasid_a, maps[pages[slot]].ea_base) + (round == 0 ? 1 : 0);
      send(command_in(pages[slot], 2'd1, 2'd0));
      wait_idle("after remap");
      expect_walks("after remap", pasid_a, maps[pages[slot]].ea_base, int'(walks_before), int'(walks_before));
    end

    // Three same-page commands in the pipeline when an invalidation lands
    for (int delay = 0; delay < 8; delay++) begin
      int first;
      slot   = 2 + delay % 4;
      target = pages[slot];
      first  = command_in(target, 2'd1, 2'd0);
      send(first, command_in(target, 2'd2, 2'd0));
      send(command_in(target, 2'd1, 2'd1));
      while (!header_sent.exists(first))
        tick();
      tick(delay);
      pages[slot] = remap(target);
      invalidate_mapping(target, 2'd0);
      wait_idle("invalidation in the pipeline");
    end

    // ... and when the refill of their page lands
    for (int delay = 0; delay < 8; delay++) begin
      fresh        = map_page(pasid_a, page_at(pasid_a, 120 + delay, 44'h57), 2'd0, 1, 1);
      fab_walk_min = 10;
      fab_walk_max = 10;
      send(command_in(fresh, 2'd1, 2'd0));
      repeat (delay + 6) begin
        tick();
      end
      send(command_in(fresh, 2'd1, 2'd0), command_in(fresh, 2'd2, 2'd0));
      send(command_in(fresh, 2'd1, 2'd0));
      wait_idle("refill in the pipeline");
      expect_walks("refill in the pipeline", pasid_a, maps[fresh].ea_base, 1, 1);
    end

    // An invalidation never waits for a walk reply
    for (int round = 0; round < 2; round++) begin
      fresh          = map_page(pasid_b, page_at(pasid_b, 140 + round, 44'h58), 2'd0, 1, 1);
      fab_walk_min   = 5;
      fab_walk_max   = 5;
      fab_hold_walks = 1;
      send(command_in(fresh, 2'd1, 2'd0));
      tick(30);
      done_before = count_invdone;
      if (round == 0)
        invalidate_mapping(fresh, 2'd0);
      else
        u_inval.send(2'd2, '0, '0, '0);
      for (int t = 0; t < 3000 && count_invdone == done_before; t++)
        tick();
      if (count_invdone == done_before)
        fail("invalidation waited for a walk reply");
      fab_hold_walks = 0;
      wait_idle("walk held");
      expect_walks("walk held", pasid_b, maps[fresh].ea_base, 2, 2);
    end

    // A walk reply read before a remap or an unmap, delivered after the
    // invalidation of its page has completed (T3)
    for (int round = 0; round < 2; round++) begin
      longint walks_sent;
      fresh          = map_page(pasid_b, page_at(pasid_b, 150 + round, 44'h59), 2'd0, 1, 1);
      fab_walk_min   = 5;
      fab_walk_max   = 5;
      fab_walk_early = 1;
      fab_hold_walks = 1;
      walks_sent     = count_fab_walk;
      send(command_in(fresh, 2'd1, 2'd0));
      for (int t = 0; t < 200 && count_fab_walk == walks_sent; t++)
        tick();
      fab_walk_early = 0;
      tick(10);
      target = fresh;
      if (round == 0)
        fresh = remap(target);
      else
        unmap(target);
      done_before = count_invdone;
      invalidate_mapping(target, 2'd0);
      for (int t = 0; t < 3000 && count_invdone == done_before; t++)
        tick();
      if (count_invdone == done_before)
        fail("invalidation waited for a walk reply read before the remap");
      fab_hold_walks = 0;
      wait_idle("stale walk reply");
      expect_walks("stale walk reply", pasid_b, maps[target].ea_base, 2, 2);
    end

    // A woken command held at fab_req when an invalidation of its page lands (T4)
    for (int round = 0; round < 2; round++) begin
      int replies;
      fresh                    = map_page(pasid_b, page_at(pasid_b, 160 + round, 44'h5A), 2'd0, 1, 1);
      fab_walk_min             = 10;
      fab_walk_max             = 10;
      fab_req_block_after_walk = 80;
      replies                  = u_fabric.walk_replies_taken;
      send(command_in(fresh, 2'(round + 1), 2'(round)));
      for (int t = 0; t < 200 && u_fabric.walk_replies_taken == replies; t++)
        tick();
      tick(4);
      target      = fresh;
      fresh       = remap(target);
      done_before = count_invdone;
      invalidate_mapping(target, 2'd0);
      tick(50);
      if (count_invdone != done_before)
        fail("fab_invdone sent while a woken command on the old translation waits at fab_req");
      fab_req_block_after_walk = 0;
      wait_idle("woken command held");
      send(command_in(fresh, 2'd1, 2'd0));
      wait_idle("after the woken command");
      expect_walks("after the woken command", pasid_b, maps[fresh].ea_base, 2, 2);
    end

    // A hit in C3 or C4 with fab_req held when an invalidation of its page
    // lands, behind none, one or two held requests to other pages (T5)
    for (int delay = 0; delay < 12; delay++) begin
      int first;
      slot          = 2 + delay % 4;
      target        = pages[slot];
      fab_req_block = 1;
      for (int i = 0; i < delay % 3; i++)
        send(command_in(pages[8 + i], 2'd1, 2'd0));
      first = command_in(target, 2'd1, 2'd0);
      send(first);
      while (!header_sent.exists(first))
        tick();
      tick(delay / 2);
      pages[slot] = remap(target);
      invalidate_mapping(target, 2'd0);
      tick(40);
      fab_req_block = 0;
      wait_idle("held hit meets an invalidation");
    end

    // A walk reply read before a remap or an unmap, and an invalidation of
    // its page, accepted at edges R and A from A = R - 3 to R + 3 with
    // fab_req held and the invalidation queue empty. Up to A = R + 1 the
    // reply must be discarded and the walk sent again (T7 at A = R, T9 at
    // A = R + 1), and later either outcome is allowed. The rounds at R and
    // R + 1 are made once with a remap and once with an unmap.
    for (int round = 0; round < 9; round++) begin
      int     offset   = round < 7 ? round - 3 : round - 7;
      bit     unmapped = round >= 7;
      string  change   = unmapped ? "an unmap" : "a remap";
      int     dtag;
      int     replies;
      longint walks_sent;
      longint apart;
      fresh          = map_page(pasid_b, page_at(pasid_b, 170 + round, 44'h5B), 2'd0, 1, 1);
      fab_walk_min   = 1;
      fab_walk_max   = 1;
      fab_walk_early = 1;
      fab_hold_walks = 1;
      walks_sent     = count_fab_walk;
      dtag           = command_in(fresh, 2'd1, 2'd0);
      send(dtag);
      for (int t = 0; t < 200 && count_fab_walk == walks_sent; t++)
        tick();
      fab_walk_early = 0;
      fab_req_block  = 1;
      tick(4);
      target = fresh;
      if (unmapped)
        unmap(target);
      else
        fresh = remap(target);

      // Both are transferred at the second rising edge after their release
      replies = u_fabric.walk_replies_taken;
      @(negedge clk);
      if (offset < 0) begin
        invalidate_mapping(target, 2'd0);
        repeat (-offset)
          @(negedge clk);
        fab_hold_walks = 0;
      end else begin
        fab_hold_walks = 0;
        repeat (offset)
          @(negedge clk);
        invalidate_mapping(target, 2'd0);
      end
      for (int t = 0; t < 200 && (u_fabric.walk_replies_taken == replies || u_inval.backlog() > 0); t++)
        tick();
      tick(2);
      apart = invals[invals.size() - 1].accept - u_fabric.walk_reply_cycle;
      if (apart != longint'(offset))
        fail($sformatf("bench: invalidation planned at %s, accepted at %s", edge_name("R", offset),
                       edge_name("R", int'(apart))));
      tick(60);
      fab_req_block = 0;
      for (int t = 0; t < 400 && !command_issued(dtag); t++)
        tick();
      if (apart <= 1 && commands.exists(dtag)) begin
        if (commands[dtag].map_index != fresh)
          fail($sformatf("walk reply at R, invalidation at %s: request did not carry the new address",
                         edge_name("R", int'(apart))));
      end
      wait_idle("walk reply meets an invalidation");
      note($sformatf("walk reply at R, invalidation at %s after %s, %0d walks", edge_name("R", int'(apart)),
                     change, walk_count(pasid_b, maps[target].ea_base)));
      expect_walks("walk reply meets an invalidation", pasid_b, maps[target].ea_base, apart <= 1 ? 2 : 1, 2);
      if (!unmapped) begin
        send(command_in(fresh, 2'd1, 2'd0));
        wait_idle("after the reply and the invalidation");
      end
    end

    // Commands to pages next to the invalidated one, and to its page under
    // other PASIDs, pass pending invalidations of it: the active one drains a
    // held read and two more wait in the queue. Every page bit above the size
    // is flipped once with each value.
    for (int round = 0; round < 8; round++) begin
      bit [1:0]  size  = 2'(round % 4);
      bit [19:0] pasid = 20'h0_3300 + 20'(round << 1);
      int        low;
      int        held;
      int        covered;
      int        dtags[$];
      int        others[$];
      bit [51:0] base;
      case (size)
        2'd0:    low = 0;
        2'd1:    low = 4;
        2'd2:    low = 9;
        default: low = 18;
      endcase
      if (round < 4)
        bystander_base[size] = {draw(), draw()};
      base    = (round < 4 ? bystander_base[size] : ~bystander_base[size]) & ~52'(pages_of(size) - 1);
      covered = map_page(pasid, base, size, 1, 1);
      for (int k = low; k < 52; k++)
        others.push_back(map_page(pasid, base ^ (52'd1 << k), 2'd0, 1, 1));
      foreach (bystander_pasid_bits[j])
        others.push_back(map_page(pasid ^ (20'd1 << bystander_pasid_bits[j]), base, 2'd0, 1, 1));
      send(command_at(covered, 2'd1, 2'd0, 12'h000));
      wait_idle("bystander warm-up");

      held          = command_at(covered, 2'd1, 2'd0, 12'h040);
      fab_hold_dtag = held;
      send(held);
      tick(2);
      for (int t = 0; t < 200 && !command_issued(held); t++)
        tick();
      done_before = count_invdone;
      for (int i = 0; i < 3; i++)
        invalidate_mapping(covered, 2'd0);
      tick(8);
      for (int i = 0; i < others.size(); i += 2) begin
        dtags.push_back(command_at(others[i], 2'd1, 2'd0, 12'h080));
        if (i + 1 < others.size()) begin
          dtags.push_back(command_at(others[i + 1], 2'd1, 2'd0, 12'h080));
          send(dtags[i], dtags[i + 1]);
        end else begin
          send(dtags[i]);
        end
      end
      tick(2);
      for (int t = 0; t < 2000; t++) begin
        bit all = 1;
        foreach (dtags[i])
          all &= command_issued(dtags[i]);
        if (all)
          break;
        tick();
      end
      if (count_invdone != done_before)
        fail("fab_invdone sent while a read on the invalidated page is held");
      foreach (dtags[i])
        if (!command_issued(dtags[i]))
          fail($sformatf("read of PASID %h EA %h, outside every pending invalidation, waited for one",
                         commands[dtags[i]].pasid, commands[dtags[i]].ea));
      fab_hold_dtag = -1;
      wait_idle("bystanders");
    end

    // Pages next to an invalidated one stay cached. Three of them share the
    // set of the invalidated page where the flipped bit lies above the set
    // index, and four fills of a set take four ways.
    for (int round = 0; round < 12; round++) begin
      bit [1:0]  size  = 2'(round % 4);
      bit [19:0] pasid = 20'h0_3400 + 20'(round);
      int        low;
      int        covered;
      int        bits[$];
      int        others[$];
      bit [51:0] base;
      case (size)
        2'd0:    low = 0;
        2'd1:    low = 4;
        2'd2:    low = 9;
        default: low = 18;
      endcase
      base    = {draw(), draw()} & ~52'(pages_of(size) - 1);
      covered = map_page(pasid, base, size, 1, 1);
      while (bits.size() < 3) begin
        int k = draw_range(51, low);
        if (!(k inside {bits}))
          bits.push_back(k);
      end
      foreach (bits[i])
        others.push_back(map_page(pasid, base ^ (52'd1 << bits[i]), 2'd0, 1, 1));
      send(command_at(covered, 2'd1, 2'd0, 12'h000));
      wait_idle("neighbours warm-up");
      foreach (others[i]) begin
        send(command_at(others[i], 2'd1, 2'd0, 12'h000));
        wait_idle("neighbours warm-up");
      end
      target = covered;
      covered = remap(target);
      invalidate_mapping(target, 2'd0);
      wait_idle("neighbour invalidation");
      foreach (others[i])
        send(command_at(others[i], 2'd2, 2'd0, 12'h020));
      send(command_at(covered, 2'd1, 2'd0, 12'h000));
      wait_idle("neighbours after the invalidation");
      foreach (others[i])
        expect_walks("neighbours after the invalidation", pasid, maps[others[i]].ea_base, 1, 1);
      expect_walks("invalidated page", pasid, base, 2, 2);
    end

    // Completion order, a full queue and a slow completion channel
    fab_invdone_ready_pct = 30;
    fab_walk_min          = 5;
    fab_walk_max          = 40;
    send_random(pages, 30, 40);
    for (int i = 0; i < 7; i++) begin
      target = pick(pages);
      case (i % 3)
        0:       invalidate_mapping(target, 2'd0);
        1:       u_inval.send(2'd1, maps[target].pasid, '0, '0);
        default: u_inval.send(2'd3, '0, '0, '0);
      endcase
    end
    send_random(pages, 30, 40);
    wait_idle("completion order");
    fab_invdone_ready_pct = 100;

    if ($test$plusargs("unrelated_inval"))
      inval_unrelated();
    if ($test$plusargs("high_entry_walks"))
      inval_high_walks();
    if ($test$plusargs("walk_inval_offsets"))
      inval_walk_offsets();
    if ($test$plusargs("last_check_offsets"))
      inval_last_check();
  endtask

  // A walk reply accepted on fab_rsp at edge R and a page invalidation of its
  // page accepted at edge A, for A = R - 24 to R + 6, each from an idle port,
  // with the walk request accepted before A and fab_req held from then on.
  // The reply was read from the page tables before a remap. Up to A = R + 1
  // it must be discarded and the walk sent again, and fab_invdone must come
  // while fab_req is held. Later, the reply may instead be installed, and its
  // read must then reach the fabric before fab_invdone. Either way the next
  // read of the page must walk to the new RA. From A = R - 11 down, the
  // port sends fab_invdone before the reply arrives, so only the walk check
  // can find the reply stale.
  localparam int OFFSET_BEFORE = 24;
  localparam int OFFSET_AFTER  = 6;

  task automatic inval_walk_offsets();
    bit [19:0] pasid = 20'h0_7D1E;
    string     installed;

    for (int offset = -OFFSET_BEFORE; offset <= OFFSET_AFTER; offset++) begin
      string  at   = edge_name("R", offset);
      int     fresh;
      int     target;
      int     dtag;
      int     replies;
      longint walks_sent;
      longint done_before;
      longint apart;
      longint reply_edge;
      bit     kept;

      fab_req_block = 0;
      wait_idle("walk reply offsets");
      fresh          = map_page(pasid, page_at(pasid, 200 + offset, 44'h5D), 2'd0, 1, 1);
      fab_walk_min   = 1;
      fab_walk_max   = 1;
      fab_walk_early = 1;
      fab_hold_walks = 1;
      walks_sent     = count_fab_walk;
      dtag           = command_in(fresh, 2'd1, 2'd0);
      send(dtag);
      for (int t = 0; t < 200 && count_fab_walk == walks_sent; t++)
        tick();
      fab_walk_early = 0;
      fab_req_block  = 1;
      tick(4);
      target      = fresh;
      fresh       = remap(target);
      done_before = count_invdone;

      // Both are transferred at the second rising at after their release
      replies = u_fabric.walk_replies_taken;
      @(negedge clk);
      if (offset < 0) begin
        invalidate_mapping(target, 2'd0);
        repeat (-offset)
          @(negedge clk);
        fab_hold_walks = 0;
      end else begin
        fab_hold_walks = 0;
        repeat (offset)
          @(negedge clk);
        invalidate_mapping(target, 2'd0);
      end
      for (int t = 0; t < 200 && (u_fabric.walk_replies_taken == replies || u_inval.backlog() > 0); t++)
        tick();
      tick(2);
      reply_edge = u_fabric.walk_reply_cycle;
      apart      = invals[invals.size() - 1].accept - reply_edge;
      if (apart != longint'(offset)) begin
        fail($sformatf("walk reply offsets: invalidation planned at %s, accepted at %s", at,
                       edge_name("R", int'(apart))));
        continue;
      end

      tick(60);
      if (offset <= 1 && count_invdone == done_before)
        fail($sformatf("walk reply at R, invalidation at %s: no fab_invdone in 60 cycles with fab_req held", at));
      fab_req_block = 0;
      for (int t = 0; t < 400 && !command_issued(dtag); t++)
        tick();
      if (!commands.exists(dtag)) begin
        fail($sformatf("walk reply at R, invalidation at %s: read answered before its request was seen", at));
        continue;
      end
      if (!commands[dtag].issued) begin
        fail($sformatf("walk reply at R, invalidation at %s: read did not reach the fabric", at));
        continue;
      end
      kept = commands[dtag].map_index == target;
      if (kept && offset <= 1)
        fail($sformatf("walk reply at R, invalidation at %s: reply installed, read sent to the removed RA", at));
      if (kept && count_invdone != done_before)
        fail($sformatf("walk reply at R, invalidation at %s: read on the installed reply sent after fab_invdone", at));
      if (!kept)
        expect_walks("walk reply offsets, reply discarded", pasid, maps[target].ea_base, 2, 2);
      else
        expect_walks("walk reply offsets, reply installed", pasid, maps[target].ea_base, 1, 1);
      wait_idle("walk reply offsets");
      if (count_invdone != done_before + 1)
        fail($sformatf("walk reply at R, invalidation at %s: %0d fab_invdone, expected 1", at,
                       count_invdone - done_before));

      note($sformatf("walk reply at R, invalidation at %s: reply %s, fab_invdone at %s", at,
                     kept ? "installed" : "discarded",
                     edge_name("R", int'(invals[invals.size() - 1].done - reply_edge))));

      // The next read walks again unless the second walk already brought the new RA
      send(command_in(fresh, 2'd1, 2'd0));
      wait_idle("walk reply offsets, next read");
      expect_walks("walk reply offsets, next read", pasid, maps[target].ea_base, 2, 2);
      if (kept)
        installed = {installed, " ", at};
    end
    note($sformatf("walk reply offsets: reply installed at%s", installed.len() > 0 ? installed : " none"));
  endtask

  // A miss on every tracker entry with the walk replies held, and a page
  // invalidation accepted at edge A that covers only the highest entry's
  // walk, whose key the check reads last. That reply was read before a remap
  // and is accepted on fab_rsp at edge R, from A + N - 6 to A + N + 4 with N
  // entries, so that it is taken while the check runs, in the compare of the
  // highest entry or after it. It must be discarded and the walk sent again.
  // From R = A + N on, the reply is taken after the last key read. The N keys
  // are then read one a cycle from the cycle after the acceptance, and
  // fab_invdone_valid is asserted no earlier than the third cycle after the
  // last read (Porthmadog-ALP Specification, section 3.7), so fab_invdone
  // must not be transferred before edge A + N + 4.
  localparam int LAST_CHECK_BEFORE = 6;
  localparam int LAST_CHECK_AFTER  = 4;
  localparam int LAST_CHECK_DRAIN  = 4;
  localparam int LAST_CHECK_LATE   = 300;

  task automatic inval_last_check();
    bit [19:0] pasid = 20'h0_5E27;
    int        hit;
    int        entries;

    hit = map_page(pasid, page_at(pasid, 0, 44'h32), 2'd0, 1, 1);
    warm('{hit});
    measure_tracker('{hit}, entries);

    for (int offset = entries - LAST_CHECK_BEFORE; offset <= entries + LAST_CHECK_AFTER; offset++) begin
      string  at = edge_name("A", offset);
      int     fresh[$];
      int     target;
      int     renewed;
      int     dtag;
      int     replies;
      longint walks_sent;
      longint done_before;
      longint accept;
      longint drain;

      // misses on every entry below the highest, answered late
      fab_hold_walks = 1;
      fab_walk_early = 1;
      fab_walk_min   = LAST_CHECK_LATE;
      fab_walk_max   = LAST_CHECK_LATE;
      walks_sent     = count_fab_walk;
      for (int i = 0; i < entries; i++)
        fresh.push_back(map_page(pasid, page_at(pasid, 1 + i, 44'h33 + 44'(offset)), 2'd0, 1, 1));
      for (int i = 0; i + 1 < entries - 1; i += 2)
        send(command_in(fresh[i], 2'd1, 2'd0), command_in(fresh[i + 1], 2'd1, 2'd0));
      if ((entries - 1) % 2 == 1)
        send(command_in(fresh[entries - 2], 2'd1, 2'd0));
      for (int t = 0; t < 1000 && count_fab_walk - walks_sent < entries - 1; t++)
        tick();

      // the covered miss on the highest entry, answered as soon as released
      fab_walk_min = 1;
      fab_walk_max = 1;
      target       = fresh[entries - 1];
      dtag         = command_in(target, 2'd1, 2'd0);
      send(dtag);
      for (int t = 0; t < 200 && count_fab_walk - walks_sent < entries; t++)
        tick();
      if (count_fab_walk - walks_sent != entries) begin
        fail($sformatf("last check: %0d of %0d walks sent", count_fab_walk - walks_sent, entries));
        fab_hold_walks = 0;
        wait_idle("last check");
        continue;
      end
      fab_walk_early = 0;
      tick(4);
      renewed     = remap(target);
      done_before = count_invdone;

      // Both are transferred at the second rising edge after their release
      replies = u_fabric.walk_replies_taken;
      @(negedge clk);
      invalidate_mapping(target, 2'd0);
      repeat (offset)
        @(negedge clk);
      fab_hold_walks = 0;
      for (int t = 0; t < 400 && (count_invdone == done_before || u_fabric.walk_replies_taken == replies); t++)
        tick();
      accept = invals[invals.size() - 1].accept;
      drain  = invals[invals.size() - 1].done - accept;
      if (u_fabric.walk_replies_taken != replies + 1 || u_fabric.walk_reply_cycle - accept != longint'(offset)) begin
        fail($sformatf("last check: reply planned at %s, %0d replies taken, the last at %s", at,
                       u_fabric.walk_replies_taken - replies,
                       edge_name("A", int'(u_fabric.walk_reply_cycle - accept))));
        wait_idle("last check");
        continue;
      end
      if (count_invdone != done_before + 1)
        fail($sformatf("last check, reply at %s: no fab_invdone within 400 cycles", at));
      else if (offset >= entries && drain < longint'(entries + LAST_CHECK_DRAIN))
        fail($sformatf("last check, reply at %s: fab_invdone at %s, before %s, with %0d walks to check", at,
                       edge_name("A", int'(drain)), edge_name("A", entries + LAST_CHECK_DRAIN), entries));

      for (int t = 0; t < 1000 && !command_issued(dtag); t++)
        tick();
      if (!commands.exists(dtag) || !commands[dtag].issued)
        fail($sformatf("last check, reply at %s: read did not reach the fabric", at));
      else if (commands[dtag].map_index != renewed)
        fail($sformatf("last check, reply at %s: reply installed, read sent to the removed RA", at));
      wait_idle("last check");
      note($sformatf("last check of %0d walks, reply at %s: fab_invdone at %s, %0d walks", entries, at,
                     edge_name("A", int'(drain)), walk_count(pasid, maps[target].ea_base)));
      expect_walks("last check, covered page", pasid, maps[target].ea_base, 2, 2);
      for (int i = 0; i < entries - 1; i++)
        expect_walks("last check, other pages", pasid, maps[fresh[i]].ea_base, 1, 1);
    end
  endtask

  // A miss on every tracker entry with its walk reply held, and an
  // invalidation of another PASID. No entry holds a translation, so the
  // invalidation waits only for the check of the outstanding walks, which
  // must reach every entry up to the highest (Port Interface, section 5).
  localparam int HIGH_WALK_LIMIT = 400;

  task automatic inval_high_walks();
    bit [19:0] pasid       = 20'h0_6C3B;
    bit [19:0] other_pasid = 20'h0_6C3C;
    int        hit;
    int        fresh[$];
    int        entries;
    longint    walks_sent;
    longint    done;

    hit = map_page(pasid, page_at(pasid, 0, 44'h31), 2'd0, 1, 1);
    warm('{hit});
    measure_tracker('{hit}, entries);

    // one miss on each entry, on its own page
    fab_hold_walks = 1;
    walks_sent     = count_fab_walk;
    for (int i = 0; i < entries; i++)
      fresh.push_back(map_page(pasid, page_at(pasid, 1 + i, 44'h31), 2'd0, 1, 1));
    for (int i = 0; i + 1 < entries; i += 2)
      send(command_in(fresh[i], 2'd1, 2'd0), command_in(fresh[i + 1], 2'd1, 2'd0));
    if (entries % 2 == 1)
      send(command_in(fresh[entries - 1], 2'd1, 2'd0));
    for (int t = 0; t < 1000 && count_fab_walk - walks_sent < entries; t++)
      tick();
    if (count_fab_walk - walks_sent != entries)
      fail($sformatf("walks on every entry: %0d of %0d walks sent", count_fab_walk - walks_sent, entries));
    tick(10);

    done = count_invdone;
    u_inval.send(2'd0, other_pasid, page_at(other_pasid, 1, 44'h31), 2'd0);
    for (int t = 0; t < HIGH_WALK_LIMIT && count_invdone == done; t++)
      tick();
    if (count_invdone == done)
      fail($sformatf("invalidation not complete %0d cycles after it was sent, with a walk reply held on each of %0d entries",
                     HIGH_WALK_LIMIT, entries));
    else
      note($sformatf("invalidation complete with a walk reply held on each of %0d entries", entries));

    fab_hold_walks = 0;
    wait_idle("walks on every entry");
    foreach (fresh[i])
      expect_walks("walks on every entry", pasid, maps[fresh[i]].ea_base, 1, 1);
  endtask

  // A walk reply and an invalidation of another PASID's page, accepted from
  // one cycle apart to six. The walk's page is not covered, so its reply must
  // be installed and the walk sent once.
  task automatic inval_reply_offsets(bit [19:0] pasid, bit [19:0] other_pasid, bit [51:0] other_page);
    bit seen_next = 0;
    for (int offset = -1; offset <= 6; offset++) begin
      int     fresh;
      int     replies;
      longint walks_sent;
      longint apart;
      fresh          = map_page(pasid, page_at(pasid, 200 + offset, 44'h5D), 2'd0, 1, 1);
      fab_walk_min   = 5;
      fab_walk_max   = 5;
      fab_hold_walks = 1;
      walks_sent     = count_fab_walk;
      send(command_in(fresh, 2'd1, 2'd0));
      for (int t = 0; t < 200 && count_fab_walk == walks_sent; t++)
        tick();
      tick(10);

      // Both are presented one cycle after they are released
      replies = u_fabric.walk_replies_taken;
      @(negedge clk);
      if (offset < 0) begin
        u_inval.send(2'd0, other_pasid, other_page, 2'd0);
        repeat (-offset)
          @(negedge clk);
        fab_hold_walks = 0;
      end else begin
        fab_hold_walks = 0;
        repeat (offset)
          @(negedge clk);
        u_inval.send(2'd0, other_pasid, other_page, 2'd0);
      end
      for (int t = 0; t < 200 && (u_fabric.walk_replies_taken == replies || u_inval.backlog() > 0); t++)
        tick();
      tick(2);
      apart = invals[invals.size() - 1].accept - u_fabric.walk_reply_cycle;
      if (apart == 1)
        seen_next = 1;
      wait_idle("reply beside an unrelated invalidation");
      note($sformatf("unrelated invalidation accepted %0d cycles after the walk reply, %0d walks",
                     apart, walk_count(pasid, maps[fresh].ea_base)));
      expect_walks("reply beside an unrelated invalidation", pasid, maps[fresh].ea_base, 1, 1);
    end
    if (!seen_next)
      fail("unrelated invalidation: no case accepted the invalidation one cycle after the walk reply");
  endtask

  // Page invalidations of another PASID back to back, one accepted about
  // every nine cycles, while misses arrive every 20 cycles beside hits. Every
  // command must be answered within STREAM_LIMIT cycles of its header, which
  // is a few walk round trips of 40 cycles.
  localparam int STREAM_LIMIT = 300;

  task automatic inval_unrelated();
    int        warm_pages[$];
    int        dtags[$];
    int        first_page;
    int        late     = 0;
    longint    longest  = 0;
    longint    answered[int];
    bit [19:0] pasid       = 20'h0_4A11;
    bit [19:0] other_pasid = 20'h0_4A12;
    bit [51:0] other_page  = page_at(20'h0_4A12, 7, 44'h5C);

    inval_reply_offsets(pasid, other_pasid, other_page);

    for (int i = 0; i < 4; i++)
      warm_pages.push_back(map_page(pasid, page_at(pasid, 60 + i, 44'h5E), 2'd0, 1, 1));
    warm(warm_pages);
    fab_walk_min = 40;
    fab_walk_max = 40;
    for (int i = 0; i < 400; i++)
      u_inval.send(2'd0, other_pasid, other_page, 2'd0);
    tick(30);

    first_page = map_page(pasid, page_at(pasid, 70, 44'h5E), 2'd0, 1, 1);
    dtags.push_back(command_in(first_page, 2'd1, 2'd0));
    send(dtags[0]);
    for (int t = 0; u_inval.backlog() > 0 || dtags.size() > answered.size(); t++) begin
      if (t % 20 == 19 && u_inval.backlog() > 0 && dtags.size() < 360) begin
        int fresh = map_page(pasid, page_at(pasid, 71 + dtags.size() / 2, 44'h5E), 2'd0, 1, 1);
        dtags.push_back(command_in(pick(warm_pages), 2'd1, 2'd0));
        dtags.push_back(command_in(fresh, 2'd1, 2'd0));
        send(dtags[dtags.size() - 2], dtags[dtags.size() - 1]);
      end
      tick();
      foreach (dtags[i])
        if (!answered.exists(dtags[i]) && header_sent.exists(dtags[i]) && !commands.exists(dtags[i])) begin
          answered[dtags[i]] = cycle;
          if (cycle - header_sent[dtags[i]] > longest)
            longest = cycle - header_sent[dtags[i]];
          if (cycle - header_sent[dtags[i]] > STREAM_LIMIT)
            late++;
        end
      if (t > 20000) begin
        fail("unrelated invalidations: commands still unanswered 20000 cycles into the stream");
        break;
      end
    end
    note($sformatf("unrelated invalidations: %0d commands, first miss walked %0d times, longest %0d cycles",
                   dtags.size(), walk_count(pasid, maps[first_page].ea_base), longest));
    if (late > 0)
      fail($sformatf("unrelated invalidations: %0d of %0d commands answered more than %0d cycles after the header, longest %0d",
                     late, dtags.size(), STREAM_LIMIT, longest));
    wait_idle("unrelated invalidations");
  endtask

  // ---------------------------------------------------------------------------
  // fault
  // ---------------------------------------------------------------------------
  task automatic test_fault();
    int        pages[$];
    int        read_only;
    int        write_only;
    bit [19:0] pasid = 20'h0_0F0F;
    bit [51:0] hole;
    int        first;
    int        second;
    int        replies;
    int        fresh;

    for (int i = 0; i < 4; i++)
      pages.push_back(map_page(pasid, page_at(pasid, 30 + i, 44'h99), 2'd0, 1, 1));
    read_only  = map_page(pasid, page_at(pasid, 40, 44'h99), 2'd0, 1, 0);
    write_only = map_page(pasid, page_at(pasid, 41, 44'h99), 2'd0, 0, 1);
    warm(pages);

    // Walk fault with six commands to the page in flight
    fab_walk_min = 40;
    fab_walk_max = 40;
    hole = page_at(pasid, 50, 44'h99);
    send(command_new(2'd1, 2'd0, pasid, {hole, 12'h040}), command_new(2'd2, 2'd1, pasid, {hole, 12'h080}));
    send(command_new(2'd1, 2'd2, pasid, {hole, 12'h100}), command_new(2'd1, 2'd0, pasid, {hole, 12'h000}));
    send(command_new(2'd2, 2'd2, pasid, {hole, 12'h200}), command_new(2'd1, 2'd1, pasid, {hole, 12'h300}));
    wait_idle("walk fault");
    expect_walks("walk fault", pasid, hole, 1, 1);

    // A larger burst, mixed with hits to other pages
    hole = page_at(pasid, 51, 44'h99);
    for (int i = 0; i < 12; i++)
      send(command_new(2'(draw_range(1, 2)), 2'(draw_range(2)), pasid, {hole, 12'(draw())}),
           chance(50) ? command_in(pick(pages), 2'd1, 2'd0)
                      : command_new(2'd1, 2'd0, pasid, {hole, 12'(draw())}));
    wait_idle("fault burst");
    expect_walks("fault burst", pasid, hole, 1, 6);

    // Again, after the first fault has completed
    send(command_new(2'd1, 2'd0, pasid, {hole, 12'h000}));
    wait_idle("fault again");

    // A command queued behind a faulting one on its page, its header sampled
    // before the fault reply is accepted (T8)
    hole    = page_at(pasid, 52, 44'h99);
    replies = u_fabric.walk_replies_taken;
    first   = command_new(2'd1, 2'd0, pasid, {hole, 12'h040});
    second  = command_new(2'd2, 2'd1, pasid, {hole, 12'h080});
    send(first);
    send(second);
    for (int t = 0; t < 200 && u_fabric.walk_replies_taken == replies; t++)
      tick();
    if (!header_sent.exists(second) || header_sent[second] >= u_fabric.walk_reply_cycle)
      fail("command behind a fault: header not sampled before the fault reply was accepted");
    wait_idle("command behind a fault");
    expect_walks("command behind a fault", pasid, hole, 1, 1);

    // A fault reply taken while the command queue stands behind a pending
    // invalidation, followed by a good reply for another page. The command
    // queued behind the invalidation before the fault reply faults without a
    // walk.
    hole         = page_at(pasid, 53, 44'h99);
    fresh        = map_page(pasid, page_at(pasid, 54, 44'h99), 2'd0, 1, 1);
    fab_walk_min = 40;
    fab_walk_max = 40;
    fab_hold_rsp = 1;
    send(command_in(pages[2], 2'd1, 2'd0));
    tick(12);
    invalidate_mapping(pages[2], 2'd0);
    tick(4);
    replies = u_fabric.walk_replies_taken;
    send(command_new(2'd1, 2'd0, pasid, {hole, 12'h000}), command_in(fresh, 2'd1, 2'd0));
    send(command_in(pages[2], 2'd1, 2'd0), command_new(2'd2, 2'd0, pasid, {hole, 12'h020}));
    for (int t = 0; t < 200 && u_fabric.walk_replies_taken < replies + 2; t++)
      tick();
    tick(40);
    fab_hold_rsp = 0;
    wait_idle("fault while the queue is held");
    expect_walks("fault while the queue is held", pasid, hole, 1, 1);
    expect_walks("fault while the queue is held", pasid, maps[fresh].ea_base, 1, 1);

    // Permission faults, on a miss and then on hits
    fab_walk_min = 20;
    fab_walk_max = 30;
    send(command_in(read_only, 2'd2, 2'd0), command_in(read_only, 2'd1, 2'd0));
    send(command_in(write_only, 2'd1, 2'd1), command_in(write_only, 2'd2, 2'd1));
    wait_idle("permission miss");
    for (int i = 0; i < 8; i++)
      send(command_in(chance(50) ? read_only : write_only, 2'(draw_range(1, 2)), 2'(draw_range(2))),
           command_in(pick(pages), 2'(draw_range(1, 2)), 2'(draw_range(2))));
    wait_idle("permission hit");

    // Malformed and permission-faulting commands pass the dependency check
    // one a cycle while an invalidation of another page starts. They never
    // reach the fabric, so the invalidation must not wait for them.
    for (int delay = 0; delay < 16; delay++) begin
      for (int i = 0; i < 8; i++)
        send(command_in(pages[i % 4], 2'(i % 2 == 0 ? 0 : 3), 2'(i % 3)), command_in(write_only, 2'd1, 2'd0));
      tick(delay);
      u_inval.send(2'd0, pasid, page_at(pasid, 99, 44'h9A), 2'd0);
      wait_idle("faults meeting an invalidation", 3000);
    end

    // Malformed commands in both slots, followed by good ones
    send(command_in(pages[0], 2'd0, 2'd0), command_in(pages[1], 2'd2, 2'd1));
    send(command_in(pages[0], 2'd2, 2'd1), command_in(pages[1], 2'd3, 2'd2));
    send(command_in(pages[2], 2'd2, 2'd3), command_in(pages[2], 2'd2, 2'd0));
    send(command_in(pages[3], 2'd1, 2'd3), command_in(pages[3], 2'd3, 2'd3));
    send(command_in(pages[0], 2'd0, 2'd2));
    first  = command_new(2'd2, 2'd3, pasid, {hole, 12'h000});
    second = command_new(2'd1, 2'd2, pasid, {maps[pages[1]].ea_base, 12'h080});
    send(first, second);
    wait_idle("malformed");
    for (int i = 0; i < 6; i++)
      send_random(pages, 16, 50, 20);
    wait_idle("malformed mix");

    if ($test$plusargs("fault_boundary"))
      fault_boundary();
  endtask

  // A fault reply accepted at edge F while the page gets its mapping, and
  // reads of the page whose headers are sampled at F, F + 1 and F + 2. Each
  // left the ingress queue after the fault reply was accepted, so each must
  // walk again and complete with status 0. The rounds put the reads in slot
  // 0, in slot 1, and make them 64 bytes.
  task automatic fault_boundary();
    bit [19:0] pasid = 20'h0_0F1F;
    for (int round = 0; round < 3; round++) begin
      bit [51:0] hole = page_at(pasid, 60 + round, 44'h9B);
      int        dtags[3];
      int        mapped;
      int        replies;
      longint    walks_sent;
      longint    reply;

      fab_walk_min   = 10;
      fab_walk_max   = 10;
      fab_walk_early = 1;
      fab_hold_walks = 1;
      walks_sent     = count_fab_walk;
      send(command_new(2'd1, 2'd0, pasid, {hole, 12'h040}));
      for (int t = 0; t < 200 && count_fab_walk == walks_sent; t++)
        tick();
      fab_walk_early = 0;
      tick(20);
      mapped = map_page(pasid, hole, 2'd0, 1, 1);

      // The reply and the first header are both presented at the next edge
      replies = u_fabric.walk_replies_taken;
      @(negedge clk);
      fab_hold_walks = 0;
      for (int k = 0; k < 3; k++) begin
        dtags[k] = command_at(mapped, 2'd1, round == 2 ? 2'd1 : 2'd0, 12'(256 * k));
        if (round == 1)
          send(-1, dtags[k]);
        else
          send(dtags[k]);
        @(negedge clk);
      end
      for (int t = 0; t < 200 && u_fabric.walk_replies_taken == replies; t++)
        tick();
      reply = u_fabric.walk_reply_cycle;
      for (int k = 0; k < 3; k++)
        if (!header_sent.exists(dtags[k]) || header_sent[dtags[k]] != reply + k)
          fail($sformatf("fault boundary: header of dtag %0d not sampled at F + %0d (F is cycle %0d)",
                         dtags[k], k, reply));
      wait_idle("fault boundary");
      expect_walks("fault boundary", pasid, hole, 2, 2);
    end
  endtask

  // ---------------------------------------------------------------------------
  // credits
  // ---------------------------------------------------------------------------
  task automatic test_credits();
    int     pages[$];
    longint flits_before;
    longint least = 90;
    int     run_reads;

    for (int i = 0; i < 8; i++)
      pages.push_back(map_page(20'h0_C4ED, page_at(20'h0_C4ED, 100 + i, 44'h4), 2'd0, 1, 1));

    // Egress pulses from the first cycle with rst_n high, then none
    lnk_tx_mode   = 2;
    lnk_tx_budget = 0;
    core_reset();
    lnk_tx_budget = 12;
    wait_ready();
    if (count_rx_credits == 0)
      fail("no ingress credits");
    tick(16);
    if (u_link.rx_credits != 8)
      fail($sformatf("link holds %0d ingress credits after reset, expected 8", u_link.rx_credits));
    flits_before = count_tx_flits;
    for (int i = 0; i < 8; i += 2)
      send(command_in(pages[i], 2'd1, 2'd1), command_in(pages[i + 1], 2'd1, 2'd1));
    tick(400);
    if (count_tx_flits - flits_before != 12)
      fail($sformatf("%0d egress flits sent on 12 credits granted from the first cycle after reset",
                     count_tx_flits - flits_before));
    lnk_tx_budget = 1000;
    wait_idle("early egress credits");

    // Egress credits one at a time
    lnk_tx_mode = 1;
    for (int i = 0; i < 4; i++)
      send_random(pages, 20, 30);
    wait_idle("scarce egress credits");
    lnk_tx_mode = 0;

    // Ingress credits exhausted while the fabric stalls
    fab_req_block = 1;
    for (int i = 0; i < 6; i++)
      send_random(pages, 20, 50);
    tick(300);
    if (u_link.rx_credits != 0)
      fail($sformatf("link still holds %0d ingress credits with the port full", u_link.rx_credits));
    fab_req_block = 0;
    wait_idle("ingress credits exhausted");

    // Idle gaps on the link and a trickle of egress credits
    lnk_rx_gap_pct = 40;
    lnk_tx_mode    = 2;
    lnk_tx_budget  = 0;
    for (int i = 0; i < 4; i++)
      send_random(pages, 16, 40);
    for (int t = 0; t < 3000 && !quiet(); t++) begin
      if (t % 7 == 0)
        lnk_tx_budget++;
      tick();
    end
    lnk_tx_mode    = 0;
    lnk_rx_gap_pct = 0;
    wait_idle("trickle");
    if (u_link.rx_credit_max > 8)
      fail("more than 8 ingress credits held");

    // Egress credits opened on a backlog of 128-byte reads while the fabric
    // returns the interleaved beats of as many reads again. The backlog alone
    // fills the window, so a flit must leave in every cycle of it.
    for (int round = 0; round < 12; round++) begin
      lnk_tx_mode   = 2;
      lnk_tx_budget = 0;
      core_reset();
      wait_ready();
      for (int i = 0; i < 22; i++)
        send(command_in(pages[i % 8], 2'd1, 2'd2));
      tick(300);
      for (int i = 0; i < 22; i++) begin
        int dtag = command_in(pages[i % 8], 2'd1, 2'd2);
        fab_held[dtag] = 1;
        send(dtag);
      end
      tick(200);
      fab_interleave = 1;
      fab_held.delete();
      lnk_tx_mode    = 0;
      flits_before   = count_tx_flits;
      while (count_tx_flits == flits_before)
        tick();
      flits_before = count_tx_flits;
      tick(90);
      if (count_tx_flits - flits_before < 90)
        fail($sformatf("%0d egress flits in the 90 cycles after credits opened on a backlog of 94",
                       count_tx_flits - flits_before));
      if (count_tx_flits - flits_before < least)
        least = count_tx_flits - flits_before;
      fab_interleave = 0;
      wait_idle("backlog under read data");
    end
    note($sformatf("backlog under read data: at least %0d egress flits in every window of 90 cycles", least));

    credits_held_beats();
    credits_held_passed();
    credits_bank_run();

    // Bank conflict case
    if ($test$plusargs("bank_conflict"))
      credits_bank_conflict(22, 22, 108, "", 0, 4);

    if ($test$plusargs("egress_gaps"))
      egress_gaps();

    if ($test$plusargs("short_read_run"))
      credits_short_run();

    if ($test$plusargs("packed_status"))
      packed_status();

    if ($test$plusargs("read_wait"))
      read_wait();

    // Read buffer hold queue cases, each on request
    if ($value$plusargs("bank_run=%d", run_reads))
      credits_bank_conflict(44 - run_reads, run_reads, 116, "", 1);
    if ($test$plusargs("fill_core_reset"))
      credits_bank_conflict(22, 22, 124, "core", 1);
    if ($test$plusargs("fill_apb_reset"))
      credits_bank_conflict(22, 22, 132, "apb", 1);
  endtask

  // Beat k of tracker entry n is written to read bank (k + n) mod 4, so each
  // held 128-byte read has one beat for the bank of the oldest waiting flit.
  // The beats ahead of it are sent before the credits open, which leaves one
  // beat a cycle for that bank once the credits open. The first skip entries
  // take 32-byte reads that are held until the case ends, which moves the
  // case to bank skip mod 4.
  task automatic bank_conflict_setup(int pages[$], int skip, int backlog_count, int fill_count,
                                     ref int fills[$], output int bank);
    int backlog[$];
    int entry;

    fills.delete();
    lnk_tx_mode   = 2;
    lnk_tx_budget = 0;
    core_reset();
    wait_ready();

    for (int i = 0; i < skip; i++) begin
      int dtag = command_at(pages[i % 8], 2'd1, 2'd0, 12'(1024 + 128 * (i / 8)));
      fab_held[dtag] = 1;
      send(dtag);
    end

    // Backlog and held reads, each on a line of its own
    for (int i = 0; i < backlog_count; i++) begin
      backlog.push_back(command_at(pages[i % 8], 2'd1, 2'd2, 12'(128 * (i / 8))));
      fab_held[backlog[i]] = 1;
      send(backlog[i]);
    end
    tick(300);
    for (int i = 0; i < fill_count; i++) begin
      fills.push_back(command_at(pages[i % 8], 2'd1, 2'd2, 12'(128 * (3 + i / 8))));
      fab_held[fills[i]] = 1;
      send(fills[i]);
    end
    tick(200);

    // Backlog data in entry order, so that the headers are the same in every
    // run, and the first data flit is in the bank of the lowest entry
    entry = 64;
    foreach (backlog[i])
      if (!commands.exists(backlog[i]) || !commands[backlog[i]].issued)
        fail($sformatf("bank conflict: backlog dtag %0d did not reach the fabric", backlog[i]));
      else if (int'(commands[backlog[i]].fab_tag[5:0]) < entry)
        entry = int'(commands[backlog[i]].fab_tag[5:0]);
    bank = entry % 4;
    foreach (backlog[i])
      repeat (4)
        fab_beat_order.push_back(backlog[i]);

    // Beats of each held read ahead of its beat for that bank
    foreach (fills[i])
      if (!commands.exists(fills[i]) || !commands[fills[i]].issued)
        fail($sformatf("bank conflict: held dtag %0d did not reach the fabric", fills[i]));
      else
        repeat ((bank - int'(commands[fills[i]].fab_tag[1:0]) + 4) % 4)
          fab_beat_order.push_back(fills[i]);

    for (int t = 0; t < 400 && fab_beat_order.size() > 0; t++)
      tick();
    if (fab_beat_order.size() > 0)
      fail($sformatf("bank conflict: %0d read beats not taken before the credits opened", fab_beat_order.size()));
    fab_beat_order.delete();
    tick(20);

    // Credits and the beats for the bank from the same cycle
    foreach (fills[i])
      fab_beat_order.push_back(fills[i]);
    lnk_tx_mode = 0;
  endtask

  // The window is 90 cycles, or shorter where the backlog holds fewer flits.
  // With a reset kind the window is cut by a core or an APB reset eight
  // cycles after it starts, while fills wait in the read buffer. With reuse,
  // writes and reads that take every line again follow, and the scoreboard
  // compares their data. With more than one bank the case runs again on the
  // next bank, with one held read fewer for each skipped entry.
  task automatic credits_bank_conflict(int backlog_reads = 22, int held_reads = 22, int set_base = 108,
                                       string reset_kind = "", bit reuse = 0, int banks = 1);
    int     pages[$];
    int     fills[$];
    int     bank;
    int     flits;
    int     window;
    longint start;
    longint stall;
    longint flits_before;

    window = 4 * backlog_reads + (backlog_reads + 3) / 4 - 2;
    if (window > 90)
      window = 90;
    for (int i = 0; i < 8; i++)
      pages.push_back(map_page(20'h0_C4ED, page_at(20'h0_C4ED, set_base + i, 44'h4), 2'd0, 1, 1));

    for (int skip = 0; skip < banks; skip++) begin
      bank_conflict_setup(pages, skip, backlog_reads, held_reads - skip, fills, bank);
      flits_before = count_tx_flits;
      for (int t = 0; t < 100 && count_tx_flits == flits_before; t++)
        tick();

      start = cycle;
      stall = -1;
      flits = 0;
      for (int t = 0; t < window; t++) begin
        flits_before = count_tx_flits;
        if (t == 8 && reset_kind == "core")
          break;
        if (t == 8 && reset_kind == "apb")
          fork
            begin
              @(negedge apb_pclk);
              apb_presetn = 1'b0;
              repeat (3) @(negedge apb_pclk);
              apb_presetn = 1'b1;
            end
          join_none
        tick();
        if (count_tx_flits == flits_before && stall < 0)
          stall = cycle;
        flits += int'(count_tx_flits - flits_before);
      end

      if (reset_kind == "core") begin
        note($sformatf("bank conflict: core reset in cycle %0d, %0d beats for bank %0d still to come",
                       cycle, fab_beat_order.size(), bank));
        fab_beat_order.delete();
        fab_held.delete();
        core_reset();
        wait_ready();
      end else if (flits < window)
        fail($sformatf("bank conflict: %0d egress flits in the %0d cycles from cycle %0d, none in cycle %0d, bank %0d",
                       flits, window, start, stall, bank));
      else
        note($sformatf("bank conflict: %0d egress flits in the %0d cycles from cycle %0d, bank %0d",
                       flits, window, start, bank));

      fab_beat_order.delete();
      fab_held.delete();
      wait_idle("bank conflict");

      // Every line taken again by a write and then a read of its address,
      // with interleaved beats
      if (reuse) begin
        if (reset_kind == "apb")
          u_apb.expect_read(REG_ID, ID_VALUE, ALL);
        fab_interleave = 1;
        for (int i = 0; i < 44; i++)
          send(command_at(pages[i % 8], 2'd2, 2'd2, 12'(128 * (i / 8))),
               command_at(pages[i % 8], 2'd1, 2'd2, 12'(128 * (i / 8))));
        wait_idle("lines reused after the bank conflict");
        fab_interleave = 0;
      end
    end
  endtask

  // Reads of lines whose last beat is still held in the read buffer. The
  // 32-byte reads on every fourth entry keep the link reading one bank while
  // their own fills for that bank arrive, and a 64-byte read whose second
  // beat is in that bank is placed at each point of the stream in turn, on
  // each bank. Rounds alternate between two addresses for each line, so that
  // a read of a bank before its fill is written returns the other address.
  task automatic credits_held_beats();
    int pages[$];
    int dtag[44];

    for (int i = 0; i < 8; i++)
      pages.push_back(map_page(20'h0_C4ED, page_at(20'h0_C4ED, 140 + i, 44'h4), 2'd0, 1, 1));
    lnk_tx_mode = 0;
    for (int round = 0; round < 44; round++) begin
      int bank     = round / 11;
      int position = round % 11;
      int pair     = (bank + 3) % 4;

      for (int e = 0; e < 44; e++) begin
        dtag[e] = command_at(pages[e % 8], 2'd1, e == pair ? 2'd1 : 2'd0,
                             12'(128 * (e / 8) + 2048 * (round % 2)));
        fab_held[dtag[e]]       = 1;
        expected_entry[dtag[e]] = e;
        send(dtag[e]);
      end
      tick(300);

      for (int e = bank; e < 44; e += 4) begin
        if (e / 4 == position)
          repeat (2)
            fab_beat_order.push_back(dtag[pair]);
        fab_beat_order.push_back(dtag[e]);
      end
      tick(100);
      fab_beat_order.delete();
      fab_held.delete();
      wait_idle("held beats");
    end
  endtask

  // Reads of a held beat 1 that pass an older read. The stream of 32-byte
  // reads is the held beats case without its 64-byte read. A 64-byte read on
  // the stream's last entry sends beat 0 first and beat 1 late, in a cycle
  // in which the link reads a 32-byte read on the next bank, so that beat 1
  // waits behind the stream's fills. The link then meets a refused read of
  // the stream bank, and the read of beat 1 passes it while beat 1 is still
  // held. Only the 32-byte read after the sixth stream beat with beat 1
  // three beats later reaches this, and the combinations beside it are kept
  // because the case depends on exact cycles.
  task automatic credits_held_passed();
    int pages[$];
    int dtag[44];
    int next_at[] = '{5, 6, 6, 6, 7};
    int late_by[] = '{3, 2, 3, 4, 3};

    for (int i = 0; i < 8; i++)
      pages.push_back(map_page(20'h0_C4ED, page_at(20'h0_C4ED, 156 + i, 44'h4), 2'd0, 1, 1));
    lnk_tx_mode = 0;
    for (int round = 0; round < 20; round++) begin
      int bank     = round / 5;
      int point    = round % 5;
      int last     = bank + 40;
      int next     = (bank + 1) % 4;
      int position = 0;

      for (int e = 0; e < 44; e++) begin
        dtag[e] = command_at(pages[e % 8], 2'd1, e == last ? 2'd1 : 2'd0,
                             12'(128 * (e / 8) + 2048 * (round % 2)));
        fab_held[dtag[e]]       = 1;
        expected_entry[dtag[e]] = e;
        send(dtag[e]);
      end
      tick(300);

      fab_beat_order.push_back(dtag[last]);
      for (int e = bank; e < last; e += 4) begin
        if (position == next_at[point])
          fab_beat_order.push_back(dtag[next]);
        if (position == next_at[point] + late_by[point])
          fab_beat_order.push_back(dtag[last]);
        fab_beat_order.push_back(dtag[e]);
        position++;
      end
      tick(100);
      fab_beat_order.delete();
      fab_held.delete();
      wait_idle("held beat passed");
    end
  endtask

  // A run of 33 to 36 beats for one bank, one a cycle, against a backlog of
  // 34 flits, on each bank in turn. The link reads fewer flits of that bank
  // during the run than the hold queue takes, so the bank stays open and each
  // of the 30 cycles after the first flit must carry one. +bank_run=N
  // selects the bank conflict case of N held reads instead and leaves this
  // count unjudged.
  task automatic credits_bank_run();
    int     pages[$];
    int     fills[$];
    int     bank;
    int     flits;
    int     run_reads;
    bit     judged;
    longint start;
    longint stall;
    longint flits_before;

    judged = !$value$plusargs("bank_run=%d", run_reads);
    for (int i = 0; i < 8; i++)
      pages.push_back(map_page(20'h0_C4ED, page_at(20'h0_C4ED, 148 + i, 44'h4), 2'd0, 1, 1));
    for (int skip = 0; skip < 4; skip++) begin
      bank_conflict_setup(pages, skip, 8, 36 - skip, fills, bank);
      flits_before = count_tx_flits;
      for (int t = 0; t < 100 && count_tx_flits == flits_before; t++)
        tick();

      start = cycle;
      stall = -1;
      flits = 0;
      for (int t = 0; t < 30; t++) begin
        flits_before = count_tx_flits;
        tick();
        if (count_tx_flits == flits_before && stall < 0)
          stall = cycle;
        flits += int'(count_tx_flits - flits_before);
      end
      if (flits < 30 && judged)
        fail($sformatf("bank run: %0d egress flits in the 30 cycles from cycle %0d, none in cycle %0d, bank %0d",
                       flits, start, stall, bank));
      else
        note($sformatf("bank run: %0d egress flits in the 30 cycles from cycle %0d, bank %0d", flits, start, bank));

      fab_beat_order.delete();
      fab_held.delete();
      wait_idle("bank run");
    end
  endtask

  // Short reads whose data falls in one read bank b, against a stock of 63
  // egress credits. Every read has one beat in bank b, which is held back
  // with the beats after it, so no read completes while the credits build
  // up. The bank's beats then follow one a cycle, first the completing ones
  // in entry order and then those of the 128-byte reads whose bank-b beat
  // is beat 2, which keep the run going once the queue is full. The bank
  // may close only while the run's reads of it exceed the hold queue (Port
  // Interface, section 3.3, rule 2), and the monitor judges every other
  // cycle.
  localparam int SHORT_RUN_LAG = 6;

  task automatic credits_short_run();
    int pages[$];
    int entries;

    for (int i = 0; i < 8; i++)
      pages.push_back(map_page(20'h0_C4EF, page_at(20'h0_C4EF, 180 + i, 44'h4), 2'd0, 1, 1));
    lnk_tx_mode = 0;
    warm(pages);
    measure_tracker(pages, entries);

    for (int bank = 0; bank < 4; bank++) begin
      int     dtags[$];
      int     run[$];
      int     tail[$];
      bit     issued;
      longint exempt_before;
      longint judged_before;

      lnk_tx_mode   = 2;
      lnk_tx_budget = 0;
      core_reset();
      wait_ready();

      // One read on each entry, in entry order
      for (int e = 0; e < entries; e++) begin
        bit [1:0] size;
        case ((e + 4 - bank) % 4)
          0:       size = 2'd0;
          3:       size = 2'd1;
          default: size = 2'd2;
        endcase
        dtags.push_back(command_at(pages[e % 8], 2'd1, size, 12'(128 * (e / 8))));
        fab_held[dtags[e]]       = 1;
        expected_entry[dtags[e]] = e;
        send(dtags[e]);
        if ((e + 4 - bank) % 4 != 2)
          run.push_back(dtags[e]);
        else
          tail.push_back(dtags[e]);
      end
      await_issued(dtags, issued);

      // Every beat ahead of the one in bank b
      foreach (dtags[i])
        if (!commands.exists(dtags[i]) || !commands[dtags[i]].issued)
          fail($sformatf("short read run: dtag %0d did not reach the fabric", dtags[i]));
        else
          repeat ((bank - int'(commands[dtags[i]].fab_tag[1:0]) + 4) % 4)
            fab_beat_order.push_back(dtags[i]);
      for (int t = 0; t < 400 && fab_beat_order.size() > 0; t++)
        tick();
      if (fab_beat_order.size() > 0)
        fail($sformatf("short read run: %0d read beats not taken before the credits opened", fab_beat_order.size()));
      fab_beat_order.delete();

      // Credit stock
      lnk_tx_mode = 0;
      for (int t = 0; t < 400 && u_link.tx_granted - u_link.tx_used < lnk_tx_limit; t++)
        tick();
      tick(20);

      // Run for the bank
      exempt_before    = u_link.closed_cycles;
      judged_before    = u_link.judged_cycles;
      run_bank_fills   = 0;
      run_bank_flits   = 0;
      lnk_closed_depth = entries / 4 + 2;
      lnk_closed_until = -1;
      lnk_closed_bank  = bank;
      foreach (run[i])
        fab_beat_order.push_back(run[i]);
      foreach (tail[i])
        fab_beat_order.push_back(tail[i]);
      for (int t = 0; t < 400 && fab_beat_order.size() > 0; t++)
        tick();
      lnk_closed_until = u_fabric.beat_order_end + SHORT_RUN_LAG;
      fab_held.delete();
      while (cycle <= lnk_closed_until)
        tick();
      if (run_bank_flits < lnk_closed_depth)
        fail($sformatf("short read run: %0d data flits of bank %0d during the run, fewer than the hold queue depth of %0d",
                       run_bank_flits, bank, lnk_closed_depth));
      if (u_link.judged_cycles == judged_before)
        fail($sformatf("short read run: no data flit of bank %0d judged while credits were held", bank));
      note($sformatf("short read run: %0d beats on bank %0d, %0d data flits of the bank, %0d cycles judged, %0d exempt",
                     run_bank_fills, bank, run_bank_flits, u_link.judged_cycles - judged_before,
                     u_link.closed_cycles - exempt_before));
      wait_idle("short read run");
      lnk_closed_bank = -1;
    end
  endtask

  // Statuses of completions packed two a cycle. Each round first completes
  // the entries e where e mod 4 equals the round mod 4, with a fabric error
  // in rounds 0 to 3 and as malformed commands in rounds 4 to 7, so that
  // these entries stay free with bit 1 of their status set. The rest then
  // complete with status 0 while at most one egress credit is held, and
  // leave as a backlog picked from both ends.
  task automatic packed_status();
    int pages[$];
    int entries;

    for (int i = 0; i < 8; i++)
      pages.push_back(map_page(20'h0_C4F0, page_at(20'h0_C4F0, 190 + i, 44'h4), 2'd0, 1, 1));
    lnk_tx_mode = 0;
    warm(pages);
    measure_tracker(pages, entries);

    for (int round = 0; round < 8; round++) begin
      int     dtags[$];
      int     first[$];
      int     backlog[$];
      int     held[$];
      longint descents_before;
      bit     all;

      lnk_tx_mode   = 2;
      lnk_tx_budget = 0;
      core_reset();
      wait_ready();

      // One command on each entry, in entry order
      for (int e = 0; e < entries; e++) begin
        bit [1:0] opcode = e % 2 == 0 ? 2'd1 : 2'd2;
        bit       early  = e % 4 == round % 4;
        if (early && round >= 4)
          opcode = 2'd3;
        dtags.push_back(command_at(pages[e % 8], opcode, 2'd0, 12'(32 * (e / 8))));
        if (opcode != 2'd3) begin
          fab_held[dtags[e]]       = 1;
          expected_entry[dtags[e]] = e;
          held.push_back(dtags[e]);
        end
        if (early && round < 4)
          fab_error_dtag[dtags[e]] = 1;
        if (early)
          first.push_back(dtags[e]);
        else
          backlog.push_back(dtags[e]);
      end
      for (int e = 0; e < entries; e += 2)
        send(dtags[e], e + 1 < entries ? dtags[e + 1] : -1);
      await_issued(held, all);
      if (!all)
        fail($sformatf("packed status: round %0d, a command did not reach the fabric", round));

      // First entries, one egress credit at a time
      foreach (first[i])
        fab_held.delete(first[i]);
      lnk_tx_mode = 1;
      for (int t = 0; t < 2000; t++) begin
        all = 1;
        foreach (first[i])
          if (commands.exists(first[i]))
            all = 0;
        if (all)
          break;
        tick();
      end
      if (!all)
        fail($sformatf("packed status: round %0d, a first entry was not answered", round));

      // Backlog of the rest
      lnk_tx_mode     = 2;
      lnk_tx_budget   = 0;
      descents_before = count_descents;
      fab_held.delete();
      for (int t = 0; t < 2000; t++) begin
        all = 1;
        foreach (backlog[i])
          if (commands.exists(backlog[i]) && !commands[backlog[i]].fab_done)
            all = 0;
        if (all)
          break;
        tick();
      end
      tick(10);
      lnk_tx_mode = 0;
      wait_idle("packed status");
      if (count_descents == descents_before)
        fail($sformatf("packed status: round %0d, no slot below the entry of the slot before it", round));
      note($sformatf("packed status: round %0d, %0d entries first with status %0d, then %0d, %0d slots below the entry before them",
                     round, first.size(), round < 4 ? 2 : 3, backlog.size(), count_descents - descents_before));
      fab_error_dtag.delete();
    end
  endtask

  // Read window of the workload run held for 6,000 cycles. The longest wait
  // from edge T to the header is judged against 12 x TRACKER_ENTRIES + 100,
  // with the tracker size measured by behaviour, so that the same case holds
  // at 44 and at 64 entries.
  task automatic read_wait();
    int     pages[$];
    int     entries;
    int     limit;
    longint base;
    longint flits;

    for (int i = 0; i < 8; i++)
      pages.push_back(map_page(20'h0_C4F1, page_at(20'h0_C4F1, 200 + i, 44'h4), 2'd0, 1, 1));
    lnk_tx_mode = 0;
    warm(pages);
    measure_tracker(pages, entries);
    limit = 12 * entries + 100;

    // Warm-up
    fab_rt_min     = 20;
    fab_rt_max     = 100;
    fab_interleave = 1;
    feed_index     = 0;
    for (int t = 0; t < 1500; t++) begin
      feed(pages, 2'd2, 2);
      tick();
    end

    // Load
    base = count_tx_flits;
    wait_window_open();
    for (int t = 0; t < 6000; t++) begin
      feed(pages, 2'd2, 2);
      tick();
    end
    wait_to = cycle;
    flits   = count_tx_flits - base;
    expect_rate("egress flits of the long read window", flits, 6000);
    wait_idle("long read window");

    $display("FIGURE read_wait_cycles %0d", wait_max);
    note($sformatf("long read window: %0d egress flits in 6000 cycles, longest wait %0d cycles (dtag %0d, tracker entry %0d, edge %0d), limit %0d with %0d entries",
                   flits, wait_max, wait_dtag, wait_entry, wait_edge, limit, entries));
    if (wait_max > limit)
      fail($sformatf("long read window: dtag %0d on tracker entry %0d waited %0d cycles from edge %0d for its header, limit %0d",
                     wait_dtag, wait_entry, wait_max, wait_edge, limit));
    fab_interleave = 0;
    fab_rt_min     = 16;
    fab_rt_max     = 24;
  endtask

  // Data flits right after their header. An isolated read of each size on
  // an idle port with 63 credits, a backlog of write completions, and runs
  // of read data for one bank. In a
  // run, each of N held 128-byte reads first sends its beats ahead of the one
  // in bank b, then N beats for bank b follow one a cycle, one from each
  // read, and then the rest. N goes from 30 to the tracker size measured at
  // the start. The link monitor reports every gap inside a response.
  task automatic egress_gaps();
    int pages[$];
    int entries;

    for (int i = 0; i < 8; i++)
      pages.push_back(map_page(20'h0_C4EE, page_at(20'h0_C4EE, 170 + i, 44'h4), 2'd0, 1, 1));
    lnk_tx_mode = 0;
    warm(pages);
    measure_tracker(pages, entries);

    for (int round = 0; round < 4; round++) begin
      int       dtag;
      bit [1:0] size = round < 3 ? 2'(round) : 2'd2;
      tick(100);
      dtag = command_in(pages[round], 2'd1, size);
      if (round < 3)
        send(dtag);
      else
        send(-1, dtag);
      wait_idle("header and data");
      if (!u_link.header_cycle.exists(dtag) || !u_link.last_data_cycle.exists(dtag))
        fail($sformatf("header and data: no response seen for dtag %0d", dtag));
      else if (u_link.last_data_cycle[dtag] - u_link.header_cycle[dtag] != longint'(1 << size))
        fail($sformatf("header and data: %0d-byte read, header in cycle %0d, last of %0d data flits in cycle %0d",
                       32 << size, u_link.header_cycle[dtag], 1 << size, u_link.last_data_cycle[dtag]));
    end

    // Write completions held back by the link, then 63 credits. Headers of
    // completions without data leave once in four cycles.
    begin
      longint gaps_before;
      longint headers_before;
      lnk_tx_mode   = 2;
      lnk_tx_budget = 0;
      core_reset();
      wait_ready();
      for (int i = 0; i < 40; i += 2)
        send(command_in(pages[i % 8], 2'd2, 2'd0), command_in(pages[(i + 1) % 8], 2'd2, 2'd0));
      tick(600);
      gaps_before    = u_link.gap_cycles;
      headers_before = count_tx_flits;
      lnk_tx_mode    = 0;
      wait_idle("write backlog");
      if (u_link.gap_cycles != gaps_before)
        fail($sformatf("write backlog: %0d cycles without an owed header", u_link.gap_cycles - gaps_before));
      note($sformatf("write backlog: 40 completions in %0d headers", count_tx_flits - headers_before));
    end

    for (int reads = 30; reads <= entries; reads++) begin
      int     bank = reads % 4;
      int     dtags[$];
      bit     issued;
      longint gaps_before = u_link.gap_cycles;

      u_link.gap_longest_case = 0;
      for (int i = 0; i < reads; i++) begin
        dtags.push_back(command_at(pages[i % 8], 2'd1, 2'd2, 12'(128 * (i / 8))));
        fab_held[dtags[i]] = 1;
        send(dtags[i]);
      end
      tick(2);
      await_issued(dtags, issued);
      tick(30);

      foreach (dtags[i])
        if (!command_issued(dtags[i]) || !commands.exists(dtags[i]))
          fail($sformatf("bank run: dtag %0d did not reach the fabric", dtags[i]));
        else
          repeat ((bank - int'(commands[dtags[i]].fab_tag[1:0]) + 4) % 4)
            fab_beat_order.push_back(dtags[i]);
      foreach (dtags[i])
        fab_beat_order.push_back(dtags[i]);
      for (int t = 0; t < 2000 && fab_beat_order.size() > 0; t++)
        tick();
      fab_beat_order.delete();
      fab_held.delete();
      wait_idle("bank run");
      if (u_link.gap_cycles != gaps_before)
        fail($sformatf("bank run of %0d beats on bank %0d: %0d cycles without an owed flit, longest gap %0d",
                       reads, bank, u_link.gap_cycles - gaps_before, u_link.gap_longest_case));
    end
  endtask

  // ---------------------------------------------------------------------------
  // backpressure
  // ---------------------------------------------------------------------------
  task automatic test_backpressure();
    int pages[$];
    for (int i = 0; i < 10; i++)
      pages.push_back(map_page(20'h0_BAC0 + 20'(i % 2), page_at(20'h0_BAC0 + 20'(i % 2), 20 + i, 44'h33),
                               2'd0, 1, 1));
    pages.push_back(map_page(20'h0_BAC0, 52'h0_0000_0FF0_0000, 2'd1, 1, 1));

    fab_req_ready_pct     = 40;
    fab_wd_ready_pct      = 50;
    fab_invdone_ready_pct = 30;
    fab_interleave        = 1;
    fab_rt_min            = 20;
    fab_rt_max            = 200;
    fab_walk_min          = 20;
    fab_walk_max          = 80;
    for (int i = 0; i < 10; i++) begin
      send_random(pages, 30, 45);
      if (i % 3 == 1)
        invalidate_mapping(pick(pages), 2'd0);
      tick(40);
    end
    wait_idle("random ready");

    fab_req_ready_pct = 90;
    fab_wd_ready_pct  = 20;
    fab_rt_min        = 1;
    fab_rt_max        = 40;
    for (int i = 0; i < 6; i++)
      send_random(pages, 30, 70);
    wait_idle("slow write data");

    fab_req_ready_pct = 100;
    fab_wd_ready_pct  = 100;
    fab_rt_min        = 100;
    fab_rt_max        = 300;
    for (int i = 0; i < 4; i++)
      send_random(pages, 30, 30);
    wait_idle("long round trip");
  endtask

  // ---------------------------------------------------------------------------
  // tracker_full
  // ---------------------------------------------------------------------------
  // Read to a warm page with its response held, on a known tracker entry
  function automatic int send_held(int list[$], int entry);
    int dtag = command_in(pick(list), 2'd1, 2'd0);
    fab_held[dtag]       = 1;
    expected_entry[dtag] = entry;
    send(dtag);
    return dtag;
  endfunction

  task automatic test_tracker_full();
    int        pages[$];
    int        misses[$];
    int        entries;
    int        again;
    int        fresh;
    int        read_only;
    int        first;
    int        faulty;
    bit [51:0] hole;
    bit [19:0] pasid = 20'h0_7E7E;
    int        released[3] = '{5, 16, 30};

    for (int i = 0; i < 8; i++)
      pages.push_back(map_page(pasid, page_at(pasid, i, 44'h88), 2'd0, 1, 1));
    warm(pages);

    // Tracker size from behaviour
    measure_tracker(pages, entries);
    $display("FIGURE tracker_entries %0d", entries);
    if (entries < 32 || entries > 64)
      fail($sformatf("tracker held %0d commands, outside 32 to 64", entries));

    // Entries less one writes that miss with slow walks, then a header of two writes
    fab_walk_min = 300;
    fab_walk_max = 400;
    for (int i = 0; i < entries - 1; i++) begin
      misses.push_back(map_page(pasid, page_at(pasid, 16 + i, 44'h89), 2'd0, 1, 1));
      send(command_in(misses[i], 2'd2, 2'd0));
    end
    fresh = map_page(pasid, page_at(pasid, 200, 44'h89), 2'd0, 1, 1);
    send(command_in(pages[0], 2'd2, 2'd0), command_in(fresh, 2'd2, 2'd0));
    send(command_in(pages[1], 2'd1, 2'd0), command_in(pages[2], 2'd2, 2'd1));
    wait_idle("tracker full of misses", 3000);

    // Two 128-byte writes behind a miss on their page
    fab_walk_min = 60;
    fab_walk_max = 60;
    for (int round = 0; round < 3; round++) begin
      fresh = map_page(pasid, page_at(pasid, 220 + round, 44'h89), 2'd0, 1, 1);
      send(command_in(fresh, 2'(round == 1 ? 2 : 1), 2'd0));
      send(command_in(fresh, 2'd2, 2'd2), command_in(fresh, 2'd2, 2'd2));
      send(command_in(fresh, 2'd1, 2'd2));
      wait_idle("writes behind a miss");
    end

    // Full tracker of writes with write data held
    fab_walk_min = 20;
    fab_walk_max = 30;
    fab_wd_block = 1;
    for (int i = 0; i < 40; i++)
      send(command_in(pick(pages), 2'd2, 2'(draw_range(2))), command_in(pick(pages), 2'd2, 2'(draw_range(2))));
    tick(500);
    fab_wd_block = 0;
    wait_idle("write data held");

    // Full tracker with requests held and invalidations queued
    fab_req_block = 1;
    send_random(pages, 100, 50);
    tick(300);
    invalidate_mapping(pages[3], 2'd0);
    u_inval.send(2'd1, pasid, '0, '0);
    tick(50);
    fab_req_block = 0;
    wait_idle("requests held");
    warm(pages);

    // Every line takes the data of a faulting write, which is never read.
    // Egress credits are withheld, so the tracker fills before any entry is
    // released.
    read_only = map_page(pasid, page_at(pasid, 201, 44'h89), 2'd0, 1, 0);
    hole      = page_at(pasid, 202, 44'h89);
    send(command_at(read_only, 2'd1, 2'd0, 12'h000));
    wait_idle("read-only page");
    lnk_tx_mode   = 2;
    lnk_tx_budget = 0;
    for (int i = 0; i < 30; i++)
      send(command_in(read_only, 2'd2, 2'd2), command_new(2'd2, 2'(i % 3), pasid, {hole, 12'(draw())}));
    tick(800);
    lnk_tx_budget = 1_000_000;
    wait_idle("faulting writes on every line");

    // Then every line takes 128-byte writes whose data flits come after the
    // request
    lnk_rx_data_gap_pct = 70;
    for (int fill = 0; fill < 4; fill++) begin
      lnk_tx_budget = 0;
      for (int i = 0; i < 26; i++)
        send(command_in(pick(pages), 2'd2, 2'd2), command_in(pick(pages), 2'd2, 2'd2));
      tick(900);
      lnk_tx_budget = 1_000_000;
      wait_idle("late write data on every line");
    end
    lnk_tx_mode = 0;

    // A write and a faulting write in one header, their data late, behind
    // reads that hold the entries below them, then one more write with late
    // data once the faulting write has completed. Every entry in turn takes
    // the faulting write.
    lnk_rx_data_gap_pct = 70;
    for (int held = 0; held < entries - 1; held++) begin
      fab_hold_rsp = 1;
      for (int i = 0; i < held; i += 2)
        if (i + 1 < held)
          send(command_in(pick(pages), 2'd1, 2'd0), command_in(pick(pages), 2'd1, 2'd0));
        else
          send(command_in(pick(pages), 2'd1, 2'd0));
      tick(held / 2 + 12);
      faulty = command_in(read_only, 2'd2, 2'd2);
      send(command_in(pick(pages), 2'd2, 2'd2), faulty);
      tick(2);
      for (int t = 0; t < 300 && commands.exists(faulty); t++)
        tick();
      tick(4);
      send(command_in(pick(pages), 2'd2, 2'd2));
      tick(60);
      fab_hold_rsp = 0;
      wait_idle("write beside a faulting write");
    end

    // Writes paired with faulting writes, data late, long round trips
    fab_rt_min          = 100;
    fab_rt_max          = 300;
    lnk_rx_data_gap_pct = 60;
    for (int i = 0; i < 60; i++) begin
      first = command_in(pick(pages), 2'(draw_range(1, 2)), 2'(draw_range(2)));
      if (i % 2 == 0)
        send(first, command_in(read_only, 2'd2, 2'(draw_range(2))));
      else
        send(command_new(2'd2, 2'(draw_range(2)), pasid, {hole, 12'(draw())}), first);
    end
    wait_idle("late data beside faulting writes");
    lnk_rx_data_gap_pct = 0;
    fab_rt_min          = 16;
    fab_rt_max          = 24;

    // Every entry in turn takes a 128-byte write whose data flits are held
    // back until its request has left, with reads holding the entries below
    for (int entry = 0; entry < entries; entry++) begin
      int write;
      fab_hold_rsp = 1;
      for (int i = 0; i < entry; i += 2)
        if (i + 1 < entry)
          send(command_in(pick(pages), 2'd1, 2'd0), command_in(pick(pages), 2'd1, 2'd0));
        else
          send(command_in(pick(pages), 2'd1, 2'd0));
      tick(entry / 2 + 12);
      lnk_rx_data_gap_pct   = 100;
      write                 = command_in(pick(pages), 2'd2, 2'd2);
      expected_entry[write] = entry;
      send(write);
      tick(30);
      lnk_rx_data_gap_pct = 0;
      tick(30);
      fab_hold_rsp = 0;
      wait_idle("write data held after its request");
    end

    // An entry is released at each offset around the cycle in which a
    // header takes the lowest free entry, while the entry two above it is
    // free and the others below it are held. The two commands that follow
    // must take the second lowest free entry and then the released one.
    foreach (released[k])
      for (int delay = 0; delay < 10; delay++) begin
        int held[$];
        int entry = released[k];
        for (int e = 0; e < entry + 4; e++)
          held.push_back(send_held(pages, e));
        tick(entry + 40);
        fab_held.delete(held[entry + 2]);
        tick(30);
        fab_held.delete(held[1]);
        tick(30);
        fab_held.delete(held[0]);
        tick(30);
        fab_held.delete(held[entry]);
        tick(delay);
        void'(send_held(pages, 0));
        tick(30);
        void'(send_held(pages, 1));
        void'(send_held(pages, entry));
        tick(30);
        fab_held.delete();
        wait_idle("entry released as the lowest is taken");
      end

    // No entry may be lost on the way
    measure_tracker(pages, again);
    if (again != entries)
      fail($sformatf("tracker held %0d commands at the end of the run, %0d at its start", again, entries));

    if ($test$plusargs("lost_flit"))
      lost_flit(pages, entries);
  endtask

  // Every tracker entry holds a read whose response is held, eight headers
  // fill the ingress queue, and the link then sends a header of two reads
  // without a credit. The port must drop it and return no credit for it, so
  // the link holds exactly eight credits again once the port has drained.
  task automatic lost_flit(int pages[$], int entries);
    int     lost_page;
    int     lost[2];
    int     count = entries + 16;
    longint credits_before;
    int     lost_before;

    lost_page    = map_page(20'h0_7E7F, page_at(20'h0_7E7F, 3, 44'h8A), 2'd0, 1, 1);
    fab_hold_rsp = 1;
    for (int i = 0; i < count; i += 2)
      if (i + 1 < count)
        send(command_in(pick(pages), 2'd1, 2'd0), command_in(pick(pages), 2'd1, 2'd0));
      else
        send(command_in(pick(pages), 2'd1, 2'd0));
    tick(400);
    if (u_link.rx_credits != 0 || u_link.rx_queue.size() != 0)
      fail($sformatf("lost flit: link holds %0d credits and %0d flits with the port full, expected none",
                     u_link.rx_credits, u_link.rx_queue.size()));

    credits_before  = count_rx_credits;
    lost_before     = u_link.rx_lost;
    lost[0]         = command_at(lost_page, 2'd1, 2'd0, 12'h000);
    lost[1]         = command_at(lost_page, 2'd1, 2'd1, 12'h040);
    u_link.rx_force = 1;
    send(lost[0], lost[1]);
    tick(100);
    if (u_link.rx_lost != lost_before + 1)
      fail("lost flit: the link did not send the header without a credit");
    fab_hold_rsp = 0;
    wait_idle("lost flit");
    tick(20);
    if (count_rx_credits - credits_before != 8 || u_link.rx_credits != 8)
      fail($sformatf("lost flit: %0d credits returned after the lost header, link holds %0d, expected 8 and 8",
                     count_rx_credits - credits_before, u_link.rx_credits));
    else
      note("lost flit: 8 credits returned for the 8 queued flits, none for the lost one");
  endtask

  // ---------------------------------------------------------------------------
  // core_reset
  // ---------------------------------------------------------------------------
  task automatic test_core_reset();
    int        pages[$];
    int        dtag;
    bit [31:0] value;
    bit        error;
    longint    walks_before;
    int        conflict_pages[$];
    int        fills[$];
    int        bank;
    int        reset_after[] = '{10, 14, 20, 28};

    for (int i = 0; i < 8; i++)
      pages.push_back(map_page(20'h0_2E5E, page_at(20'h0_2E5E, 60 + i, 44'h21), 2'd0, 1, 1));
    warm(pages);
    u_apb.expect_write(REG_SCRATCH, 32'hC0DE_0001, 4'hF);
    u_apb.expect_write(REG_CONTROL, 32'h0000_0001, 4'hF);

    // Core reset in mid-traffic, APB working through it
    fab_rt_min   = 10;
    fab_rt_max   = 60;
    fab_walk_min = 10;
    fab_walk_max = 60;
    for (int round = 0; round < 3; round++) begin
      send_random(pages, 80, 40);
      invalidate_mapping(pick(pages), 2'd0);
      tick(100 + 60 * round);
      dtag = -1;
      fork
        begin
          core_reset(60);
          // command waiting in the link for the first credit
          tick(2);
          dtag = command_in(pages[round], 2'd1, 2'd0);
          send(dtag);
          walks_before = count_fab_walk;
        end
        begin
          tick(6);
          u_apb.expect_read(REG_ID, ID_VALUE, ALL);
          u_apb.expect_read(REG_STATUS, 0, 0, 1'b1);
          u_apb.expect_write(REG_CONTROL, 32'h0, 4'hF, 1'b1);
          u_apb.expect_read(REG_SCRATCH, 32'hC0DE_0001, ALL);
        end
      join
      wait_ready();
      tick(2);
      if (!header_sent.exists(dtag) || header_sent[dtag] != first_credit_cycle + 1)
        fail("command did not enter in the first cycle with an ingress credit");
      wait_idle("first command after reset");
      if (count_fab_walk == walks_before)
        fail("translation survived the core reset");
      u_apb.expect_read(REG_STATUS, 32'h1, 32'h1);
      u_apb.expect_read(REG_CONTROL, 32'h1, 32'h1);
      reg_read(REG_CMD_COUNT, value);
      if (value > 1)
        fail($sformatf("CMD_COUNT %0d after a core reset and one command", value));
      u_apb.expect_read(REG_SCRATCH, 32'hC0DE_0001, ALL);
      send_random(pages, 40, 40);
      wait_idle("traffic after reset");
    end

    // APB write raised as the core reset ends: refused, never repeated
    for (int round = 0; round < 2; round++) begin
      @(negedge clk);
      rst_n_next = 1'b0;
      tick(2);
      alp_ref_pkg::core_reset();
      tick(40);
      fork
        begin
          tick(round == 0 ? 12 : 0);
          @(negedge clk);
          rst_n_next = 1'b1;
        end
        begin
          u_apb.write(REG_CONTROL, 32'h0, 4'hF, error);
          if (!error)
            fail("APB write raised as the core reset ended completed without pslverr");
        end
      join
      wait_ready();
      u_apb.expect_read(REG_CONTROL, 32'h1, 32'h1);
      send_random(pages, 20, 40);
      wait_idle("after raised write");
    end

    // Core reset while a core register access waits for the core. It ends
    // with or without pslverr, but it ends.
    for (int delay = 0; delay < 24; delay += 4) begin
      fork
        u_apb.read(REG_MISS_COUNT, value, error);
        begin
          tick(delay);
          core_reset(40);
        end
      join
      wait_ready();
      u_apb.expect_read(REG_STATUS, 32'h1, 32'h1);
    end

    // Core reset raised during an APB reset that cut a core access short, and
    // a core access straight after the APB reset, while the core is in reset
    for (int delay = 0; delay < 8; delay++) begin
      fork
        u_apb.read(REG_MISS_COUNT, value, error);
        begin
          repeat (delay + 1) @(posedge apb_pclk);
          @(negedge apb_pclk);
          apb_presetn = 1'b0;
          fork
            core_reset(80);
          join_none
          @(negedge apb_pclk);
          apb_presetn = 1'b1;
        end
      join
      u_apb.expect_read(REG_CMD_COUNT, 0, 0, 1'b1);
      wait_ready();
      u_apb.expect_read(REG_STATUS, 32'h1, 32'h1);
    end

    // Core reset at several points of a run of read data for one read bank,
    // then traffic on the same lines
    for (int i = 0; i < 8; i++)
      conflict_pages.push_back(map_page(20'h0_2E5E, page_at(20'h0_2E5E, 108 + i, 44'h22), 2'd0, 1, 1));
    foreach (reset_after[i]) begin
      bank_conflict_setup(conflict_pages, 0, 22, 22, fills, bank);
      tick(reset_after[i]);
      fab_beat_order.delete();
      fab_held.delete();
      core_reset();
      wait_ready();
      fab_interleave = 1;
      send_random(conflict_pages, 40, 20);
      wait_idle("read data after a core reset");
      fab_interleave = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // apb_reset
  // ---------------------------------------------------------------------------
  task automatic test_apb_reset();
    int     pages[$];
    longint walks_before;
    longint commands_before;
    bit [31:0] value;
    bit        error;

    for (int i = 0; i < 8; i++)
      pages.push_back(map_page(20'h0_A9B0, page_at(20'h0_A9B0, 130 + i, 44'h22), 2'd0, 1, 1));
    warm(pages);
    u_apb.expect_write(REG_SCRATCH, 32'h5A5A_A5A5, 4'hF);
    u_apb.expect_write(REG_CONTROL, 32'h0, 4'hF);
    u_apb.expect_read(REG_CONTROL, 32'h0, 32'h1);

    // APB reset in mid-traffic, during an access
    walks_before    = count_fab_walk;
    commands_before = count_commands;
    send_random(pages, 120, 40);
    tick(150);
    fork
      u_apb.read(REG_STATUS, value, error);
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b0;
        repeat (5) @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join

    // First access in the first cycle after the APB reset
    u_apb.expect_read(REG_ID, ID_VALUE, ALL);
    u_apb.expect_read(REG_SCRATCH, 32'h0, ALL);
    u_apb.expect_read(REG_CONTROL, 32'h0, 32'h1);
    wait_idle("traffic through APB reset");
    if (count_fab_walk - walks_before != count_commands - commands_before)
      fail($sformatf("%0d walks for %0d commands with the cache disabled",
                     count_fab_walk - walks_before, count_commands - commands_before));

    // A second APB reset while a core register access is in flight, then a write
    fork
      u_apb.read(REG_MISS_COUNT, value, error);
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        @(negedge apb_pclk);
        apb_presetn = 1'b0;
        @(negedge apb_pclk);
        apb_presetn = 1'b1;
      end
    join
    u_apb.expect_write(REG_CONTROL, 32'h1, 4'hF);
    u_apb.expect_read(REG_CONTROL, 32'h1, 32'h1);
    send_random(pages, 60, 40);
    wait_idle("after APB resets");

    // A one-cycle APB reset at each point of a core access, and a core
    // access in the first cycle after it
    for (int delay = 0; delay < 12; delay++) begin
      fork
        u_apb.read(REG_MISS_COUNT, value, error);
        begin
          repeat (delay + 1) @(posedge apb_pclk);
          @(negedge apb_pclk);
          apb_presetn = 1'b0;
          @(negedge apb_pclk);
          apb_presetn = 1'b1;
        end
      join
      u_apb.expect_read(REG_STATUS, 32'h1, 32'h1);
      u_apb.expect_read(REG_CONTROL, 32'h1, 32'h1);
    end
  endtask

  // ---------------------------------------------------------------------------
  // regs
  // ---------------------------------------------------------------------------
  task automatic test_regs();
    int        pages[$];
    int        read_only;
    int        fresh;
    int        dtag;
    longint    walks_before;
    longint    faults_before;
    longint    inv_before;
    int        sent;
    bit [19:0] pasid = 20'h0_5EC7;
    bit [51:0] hole;
    bit [63:0] fault_ea;
    bit [31:0] value;

    // Reset values
    u_apb.expect_read(REG_ID, ID_VALUE, ALL);
    u_apb.expect_read(REG_SCRATCH, 32'h0, ALL);
    u_apb.expect_read(REG_STATUS, 32'h3, ALL);
    u_apb.expect_read(REG_CONTROL, 32'h1, ALL);
    u_apb.expect_read(REG_CMD_COUNT, 32'h0, ALL);
    u_apb.expect_read(REG_MISS_COUNT, 32'h0, ALL);
    u_apb.expect_read(REG_FAULT_CNT, 32'h0, ALL);
    u_apb.expect_read(REG_INV_COUNT, 32'h0, ALL);
    u_apb.expect_read(REG_ERR_STATUS, 32'h0, ALL);
    u_apb.expect_read(REG_FAULT_PASID, 32'h0, ALL);
    u_apb.expect_read(REG_FAULT_EA_LO, 32'h0, ALL);
    u_apb.expect_read(REG_FAULT_EA_HI, 32'h0, ALL);

    // Back-to-back pairs, so that a core access starts while the previous
    // acknowledge is still high
    for (int i = 0; i < 4; i++) begin
      bit [11:0] first_addr  = i % 2 == 0 ? REG_CONTROL : REG_STATUS;
      bit [11:0] second_addr = i < 2 ? REG_STATUS : REG_ID;
      bit [31:0] first_value;
      bit [31:0] second_value;
      bit        error;
      u_apb.read_pair(first_addr, second_addr, first_value, second_value, error);
      if (error || first_value != (first_addr == REG_CONTROL ? 32'h1 : 32'h3)
          || second_value != (second_addr == REG_STATUS ? 32'h3 : ID_VALUE))
        fail($sformatf("APB reads of %h and %h back to back gave %h and %h, error %0d", first_addr, second_addr,
                       first_value, second_value, error));
    end

    // Read and write, byte strobes, read-only fields, unmapped addresses
    u_apb.expect_write(REG_SCRATCH, 32'hFFFF_FFFF, 4'hF);
    u_apb.expect_read(REG_SCRATCH, 32'hFFFF_FFFF, ALL);
    u_apb.expect_write(REG_SCRATCH, 32'h1234_5678, 4'b0101);
    u_apb.expect_read(REG_SCRATCH, 32'hFF34_FF78, ALL);
    u_apb.expect_write(REG_SCRATCH, 32'h0000_0000, 4'b1010);
    u_apb.expect_read(REG_SCRATCH, 32'h0034_0078, ALL);
    u_apb.expect_write(REG_ID, 32'h0, 4'hF);
    u_apb.expect_read(REG_ID, ID_VALUE, ALL);
    u_apb.expect_write(REG_STATUS, 32'h0, 4'hF);
    u_apb.expect_read(REG_STATUS, 32'h3, ALL);
    u_apb.expect_write(REG_CONTROL, 32'h0, 4'b1110);
    u_apb.expect_read(REG_CONTROL, 32'h1, ALL);
    u_apb.expect_write(REG_CONTROL, 32'hFFFF_FFFE, 4'hF);
    u_apb.expect_read(REG_CONTROL, 32'h0, 32'h1);
    u_apb.expect_write(REG_CONTROL, 32'h1, 4'b0001);
    u_apb.expect_read(REG_CONTROL, 32'h1, 32'h1);
    u_apb.expect_write(REG_FAULT_PASID, 32'hFFFF_FFFF, 4'hF);
    u_apb.expect_read(REG_FAULT_PASID, 32'h0, ALL);
    u_apb.expect_read(12'h030, 0, 0, 1'b1);
    u_apb.expect_write(12'h030, 32'h1, 4'hF, 1'b1);
    u_apb.expect_read(12'h100, 0, 0, 1'b1);
    u_apb.expect_read(12'hFFC, 0, 0, 1'b1);
    u_apb.expect_write(12'h804, 32'h1, 4'hF, 1'b1);
    u_apb.expect_read(REG_SCRATCH, 32'h0034_0078, ALL);

    // Counters against hits, malformed commands and permission faults on hits
    for (int i = 0; i < 6; i++)
      pages.push_back(map_page(pasid, page_at(pasid, 170 + i, 44'h3), 2'd0, 1, 1));
    read_only = map_page(pasid, page_at(pasid, 180, 44'h3), 2'd0, 1, 0);
    pages.push_back(read_only);
    warm(pages);
    pages.delete(pages.size() - 1);
    u_apb.expect_write(REG_CMD_COUNT, 32'h1234_5678, 4'hF);
    u_apb.expect_write(REG_MISS_COUNT, 32'h0, 4'hF);
    u_apb.expect_write(REG_FAULT_CNT, 32'h1, 4'hF);
    u_apb.expect_read(REG_CMD_COUNT, 32'h0, ALL);
    u_apb.expect_read(REG_MISS_COUNT, 32'h0, ALL);
    u_apb.expect_read(REG_FAULT_CNT, 32'h0, ALL);
    faults_before = count_faults;
    sent = 0;
    for (int i = 0; i < 10; i++) begin
      send(command_in(pick(pages), 2'(draw_range(1, 2)), 2'(draw_range(2))),
           command_in(pick(pages), 2'(draw_range(1, 2)), 2'(draw_range(2))));
      sent += 2;
    end
    send(command_in(pages[0], 2'd3, 2'd0), command_in(pages[1], 2'd1, 2'd3));
    fault_ea = {maps[read_only].ea_base, 12'h0C0};
    send(command_new(2'd2, 2'd0, pasid, fault_ea), command_in(read_only, 2'd1, 2'd0));
    sent += 4;
    wait_idle("counted traffic");
    u_apb.expect_read(REG_CMD_COUNT, 32'(sent), ALL);
    u_apb.expect_read(REG_MISS_COUNT, 32'h0, ALL);
    u_apb.expect_read(REG_FAULT_CNT, 32'(count_faults - faults_before), ALL);
    u_apb.expect_read(REG_FAULT_PASID, 32'(pasid), ALL);
    u_apb.expect_read(REG_FAULT_EA_LO, 32'(fault_ea[31:12]), ALL);
    u_apb.expect_read(REG_FAULT_EA_HI, fault_ea[63:32], ALL);

    // Misses and walk faults
    walks_before  = count_fab_walk;
    hole = page_at(pasid, 190, 44'h4);
    for (int i = 0; i < 5; i++) begin
      fresh = map_page(pasid, page_at(pasid, 181 + i, 44'h3), 2'd0, 1, 1);
      send(command_in(fresh, 2'd1, 2'd0), command_in(pick(pages), 2'd2, 2'd0));
    end
    send(command_new(2'd1, 2'd0, 20'h0_0ABC, {hole, 12'h345}));
    fault_ea = {hole, 12'h345};
    wait_idle("misses");
    u_apb.expect_read(REG_MISS_COUNT, 32'(count_fab_walk - walks_before), ALL);
    u_apb.expect_read(REG_FAULT_CNT, 32'(count_faults - faults_before), ALL);
    u_apb.expect_read(REG_FAULT_PASID, 32'h0_0ABC, ALL);
    u_apb.expect_read(REG_FAULT_EA_LO, 32'(fault_ea[31:12]), ALL);
    u_apb.expect_read(REG_FAULT_EA_HI, fault_ea[63:32], ALL);
    reg_read(REG_CMD_COUNT, value);
    if (value < 32'(sent + 5) || value > 32'(sent + 11))
      fail($sformatf("CMD_COUNT %0d after %0d hits and 6 misses", value, sent + 5));

    // Invalidations
    inv_before = count_invdone;
    u_apb.expect_write(REG_INV_COUNT, 32'h0, 4'hF);
    invalidate_mapping(pages[0], 2'd0);
    u_inval.send(2'd1, pasid, '0, '0);
    u_inval.send(2'd2, '0, '0, '0);
    wait_idle("invalidations");
    u_apb.expect_read(REG_INV_COUNT, 32'(count_invdone - inv_before), ALL);
    warm(pages);

    // STATUS while commands and an invalidation are outstanding
    fab_hold_rsp = 1;
    send(command_in(pages[0], 2'd1, 2'd0), command_in(pages[1], 2'd1, 2'd0));
    tick(40);
    u_apb.expect_read(REG_STATUS, 32'h1, 32'h3);
    invalidate_mapping(pages[0], 2'd0);
    tick(20);
    u_apb.expect_read(REG_STATUS, 32'h5, 32'h7);
    fab_hold_rsp = 0;
    wait_idle("status");
    u_apb.expect_read(REG_STATUS, 32'h3, 32'h7);
    warm(pages);

    // Error status: unexpected walk reply, unexpected data and ack, fabric error
    u_fabric.inject(2'd2, 7'h45, 2'd0);
    tick(20);
    u_apb.expect_read(REG_ERR_STATUS, 32'h1, 32'h7);
    u_fabric.inject(2'd1, 7'h05, 2'd0);
    u_fabric.inject(2'd0, 7'h07, 2'd0);
    tick(20);
    u_apb.expect_read(REG_ERR_STATUS, 32'h3, 32'h7);
    fab_error_pct = 100;
    send(command_in(pages[2], 2'd1, 2'd1), command_in(pages[3], 2'd2, 2'd1));
    wait_idle("fabric error");
    fab_error_pct = 0;
    u_apb.expect_read(REG_ERR_STATUS, 32'h7, 32'h7);
    u_apb.expect_write(REG_ERR_STATUS, 32'h1, 4'hF);
    u_apb.expect_read(REG_ERR_STATUS, 32'h6, 32'h7);
    u_apb.expect_write(REG_ERR_STATUS, 32'h6, 4'h0);
    u_apb.expect_read(REG_ERR_STATUS, 32'h6, 32'h7);
    u_apb.expect_write(REG_ERR_STATUS, 32'h6, 4'hF);
    u_apb.expect_read(REG_ERR_STATUS, 32'h0, 32'h7);
    send_random(pages, 20, 40);
    wait_idle("after errors");

    // Cache disabled: every command walks and no reply is installed
    fresh = map_page(pasid, page_at(pasid, 240, 44'h5), 2'd0, 1, 1);
    u_apb.expect_write(REG_CONTROL, 32'h0, 4'hF);
    u_apb.expect_write(REG_MISS_COUNT, 32'h0, 4'hF);
    walks_before = count_fab_walk;
    for (int i = 0; i < 6; i++)
      send(command_in(pick(pages), 2'd1, 2'd0), command_in(pick(pages), 2'd2, 2'd0));
    send(command_in(fresh, 2'd1, 2'd0));
    wait_idle("cache disabled");
    send(command_in(fresh, 2'd2, 2'd0));
    wait_idle("cache disabled");
    if (count_fab_walk - walks_before != 14)
      fail($sformatf("%0d walks for 14 commands with the cache disabled", count_fab_walk - walks_before));
    u_apb.expect_read(REG_MISS_COUNT, 32'(count_fab_walk - walks_before), ALL);
    u_apb.expect_write(REG_CONTROL, 32'h1, 4'hF);
    expect_walks("cache disabled", pasid, maps[fresh].ea_base, 2, 2);
    send(command_in(fresh, 2'd1, 2'd0));
    wait_idle("cache enabled");
    expect_walks("reply taken while disabled", pasid, maps[fresh].ea_base, 3, 3);
    send(command_in(fresh, 2'd1, 2'd0));
    wait_idle("cache enabled");
    expect_walks("reply taken while enabled", pasid, maps[fresh].ea_base, 3, 3);

    if ($test$plusargs("stray_response"))
      stray_response(pages);
    if ($test$plusargs("stray_walk"))
      stray_walk();
    if ($test$plusargs("queued_walk_stray"))
      queued_walk_stray();
    if ($test$plusargs("walk_reply_repeat"))
      walk_reply_repeat();
  endtask

  // An acknowledge, then a read data beat with fab_rsp_last, for the tag of
  // a hit whose request fab_req has not accepted. The beat must be dropped
  // and set ERR_STATUS bit 1, and the command must be answered only after
  // its real response, which the scoreboard checks.
  task automatic stray_response(int pages[$]);
    for (int round = 0; round < 4; round++) begin
      bit [1:0] opcode = round % 2 == 0 ? 2'd2 : 2'd1;
      int       dtag;
      bit [6:0] tag;

      u_apb.expect_write(REG_ERR_STATUS, 32'h7, 4'hF);
      u_apb.expect_read(REG_ERR_STATUS, 32'h0, 32'h7);
      fab_req_block = 1;
      dtag = command_in(pages[round], opcode, 2'(round / 2 * 2));
      send(dtag);
      for (int t = 0; t < 200 && !fab_req_valid; t++)
        tick();
      tag = fab_req_tag;
      tick(10);
      u_fabric.inject(opcode == 2'd2 ? 2'd1 : 2'd0, tag, 2'd0);
      tick(40);
      if (!commands.exists(dtag))
        fail($sformatf("stray response: dtag %0d answered before fab_req accepted its request", dtag));
      u_apb.expect_read(REG_ERR_STATUS, 32'h2, 32'h7);
      fab_req_block = 0;
      wait_idle("stray response");
    end
    u_apb.expect_write(REG_ERR_STATUS, 32'h7, 4'hF);
  endtask

  // Walk request acceptance and the first walk reply on its tag
  bit [6:0] watch_tag    = '0;
  bit       watch_on     = '0;
  longint   watch_accept = -1;
  longint   watch_reply  = -1;
  longint   watch_replies[$];

  always @(posedge clk)
    if (watch_on && rst_n) begin
      if (fab_req_valid && fab_req_ready && fab_req_opcode == 2'd2 && fab_req_tag == watch_tag)
        watch_accept = cycle;
      if (fab_rsp_valid && fab_rsp_ready && fab_rsp_opcode == 2'd2 && fab_rsp_tag == watch_tag) begin
        if (watch_reply < 0)
          watch_reply = cycle;
        watch_replies.push_back(cycle);
      end
    end

  // A walk reply for the tag of a walk request that waits on fab_req, sent
  // at an offset from the edge A at which fab_req accepts the request. One
  // sent at A or before must be dropped, so it carries an RA that no mapping
  // gives. One sent later is the walk's answer and carries the page's own
  // translation. The real reply is held until the command is answered or
  // shown to wait.
  task automatic stray_walk();
    bit [19:0] pasid     = 20'h0_57A1;
    int        offsets[] = '{-30, -3, -2, -1, 0, 1, 2, 3};
    int        only;

    if ($value$plusargs("stray_walk=%d", only))
      offsets = '{only};
    foreach (offsets[round]) begin
      int         offset = offsets[round];
      bit         taken  = offset > 0;
      int         page;
      int         dtag;
      bit [1:0]   status;
      bit [255:0] data;
      int         index;

      u_apb.expect_write(REG_ERR_STATUS, 32'h7, 4'hF);
      page = map_page(pasid, page_at(pasid, 200 + round, 44'h7), 2'd0, 1, 1);
      fab_req_block  = 1;
      fab_hold_walks = 1;
      dtag = command_in(page, 2'd1, 2'd0);
      send(dtag);
      await_walk_request("stray walk reply", watch_tag);
      watch_accept = -1;
      watch_reply  = -1;
      watch_on     = 1;

      walk_reply(pasid, maps[page].ea_base, status, data, index, STREAM_TEST);
      if (!taken) begin
        data[43:0] = ra_alloc(2'd0);
        index      = -1;
      end

      // A reply injected after a falling edge is transferred at the second
      // rising edge after it, and so is a request released there, so the
      // offset counts the falling edges between the two steps.
      repeat (10) @(negedge clk);
      if (offset <= 0) begin
        u_fabric.inject_walk(watch_tag, data, index, cycle);
        repeat (-offset) @(negedge clk);
        fab_req_block = 0;
      end else begin
        fab_req_block = 0;
        repeat (offset) @(negedge clk);
        u_fabric.inject_walk(watch_tag, data, index, cycle);
      end

      for (int t = 0; t < 300 && (t < 40 || (taken && commands.exists(dtag))); t++)
        tick();
      watch_on = 0;
      if (watch_accept < 0)
        fail($sformatf("stray walk reply at %s: the walk request never left", edge_name("A", offset)));
      else if (watch_reply - watch_accept != longint'(offset))
        fail($sformatf("bench: stray walk reply at %s planned, sent at %s", edge_name("A", offset),
                       edge_name("A", int'(watch_reply - watch_accept))));

      if (taken) begin
        if (commands.exists(dtag))
          fail($sformatf("walk reply at %s not taken as the walk's answer", edge_name("A", offset)));
        u_apb.expect_read(REG_ERR_STATUS, 32'h0, 32'h7);
        fab_hold_walks = 0;
        wait_idle("stray walk reply");
        u_apb.expect_read(REG_ERR_STATUS, 32'h1, 32'h7);
      end else begin
        if (command_issued(dtag))
          fail($sformatf("stray walk reply at %s taken as the walk's answer", edge_name("A", offset)));
        u_apb.expect_read(REG_ERR_STATUS, 32'h1, 32'h7);
        u_apb.expect_write(REG_ERR_STATUS, 32'h7, 4'hF);
        fab_hold_walks = 0;
        wait_idle("stray walk reply");
        u_apb.expect_read(REG_ERR_STATUS, 32'h0, 32'h7);
      end
      expect_walks("stray walk reply", pasid, maps[page].ea_base, 1, 1);
      if (taken)
        note($sformatf("walk reply at %s taken", edge_name("A", int'(watch_reply - watch_accept))));
      else
        note($sformatf("walk reply at %s dropped", edge_name("A", int'(watch_reply - watch_accept))));
    end
    u_apb.expect_write(REG_ERR_STATUS, 32'h7, 4'hF);
  endtask

  // Two misses, the first walk request accepted alone and the second held at
  // fab_req, then a reply on the second walk's tag. That walk is not yet
  // outstanding, so the reply must be dropped although another walk has been
  // accepted since it was granted.
  task automatic queued_walk_stray();
    bit [19:0]  pasid = 20'h0_57A2;
    int         first;
    int         second;
    int         dtag;
    bit [6:0]   tag;
    bit [1:0]   status;
    bit [255:0] data;
    int         index;
    longint     walks_sent;

    u_apb.expect_write(REG_ERR_STATUS, 32'h7, 4'hF);
    first          = map_page(pasid, page_at(pasid, 210, 44'h7), 2'd0, 1, 1);
    second         = map_page(pasid, page_at(pasid, 211, 44'h7), 2'd0, 1, 1);
    fab_hold_walks = 1;

    walks_sent = count_fab_walk;
    send(command_in(first, 2'd1, 2'd0));
    for (int t = 0; t < 200 && count_fab_walk == walks_sent; t++)
      tick();
    if (count_fab_walk == walks_sent)
      fail("stray reply for a queued walk: the first walk request never left");
    fab_req_block = 1;
    tick(4);

    dtag = command_in(second, 2'd1, 2'd0);
    send(dtag);
    await_walk_request("stray reply for a queued walk, second miss", tag);
    tick(10);

    // an RA that no mapping gives, so a reply taken by mistake shows on fab_req
    walk_reply(pasid, maps[second].ea_base, status, data, index, STREAM_TEST);
    data[43:0] = ra_alloc(2'd0);
    @(negedge clk);
    u_fabric.inject_walk(tag, data, -1, cycle);
    tick(40);
    u_apb.expect_read(REG_ERR_STATUS, 32'h1, 32'h7);
    u_apb.expect_write(REG_ERR_STATUS, 32'h7, 4'hF);

    fab_req_block  = 0;
    fab_hold_walks = 0;
    wait_idle("stray reply for a queued walk");
    u_apb.expect_read(REG_ERR_STATUS, 32'h0, 32'h7);
    expect_walks("stray reply for a queued walk", pasid, maps[first].ea_base, 1, 1);
    expect_walks("stray reply for a queued walk", pasid, maps[second].ea_base, 1, 1);
    note("stray reply for a walk request held behind an accepted walk dropped");
  endtask

  // Two replies on one walk tag in consecutive cycles, the first with the
  // page's translation. The second finds no walk outstanding and must be
  // dropped, so the next command to the page hits on the first one's RA.
  task automatic walk_reply_repeat();
    bit [19:0]  pasid = 20'h0_57A3;
    int         page;
    int         dtag;
    bit [6:0]   tag;
    bit [1:0]   status;
    bit [255:0] data;
    bit [255:0] stray;
    int         index;
    longint     walks_sent;

    u_apb.expect_write(REG_ERR_STATUS, 32'h7, 4'hF);
    page           = map_page(pasid, page_at(pasid, 212, 44'h7), 2'd0, 1, 1);
    fab_hold_walks = 1;
    walks_sent     = count_fab_walk;
    dtag           = command_in(page, 2'd1, 2'd0);
    send(dtag);
    await_walk_request("repeated walk reply", tag);
    for (int t = 0; t < 200 && count_fab_walk == walks_sent; t++)
      tick();
    if (count_fab_walk == walks_sent)
      fail("repeated walk reply: the walk request never left");
    tick(10);

    walk_reply(pasid, maps[page].ea_base, status, data, index, STREAM_TEST);
    stray       = data;
    stray[43:0] = ra_alloc(2'd0);
    watch_tag   = tag;
    watch_replies.delete();
    watch_on    = 1;
    @(negedge clk);
    u_fabric.inject_walk(tag, data, index, cycle);
    u_fabric.inject_walk(tag, stray, -1, cycle);
    for (int t = 0; t < 300 && commands.exists(dtag); t++)
      tick();
    watch_on = 0;
    if (commands.exists(dtag))
      fail("repeated walk reply: the command was not answered from the first reply");
    if (watch_replies.size() != 2 || watch_replies[1] - watch_replies[0] != 1)
      fail($sformatf("bench: repeated walk reply planned in consecutive cycles, %0d replies sent",
                     watch_replies.size()));
    u_apb.expect_read(REG_ERR_STATUS, 32'h1, 32'h7);

    dtag = command_in(page, 2'd1, 2'd0);
    send(dtag);
    for (int t = 0; t < 300 && commands.exists(dtag); t++)
      tick();
    if (commands.exists(dtag))
      fail("repeated walk reply: a hit on the page was not answered");
    fab_hold_walks = 0;
    wait_idle("repeated walk reply");
    expect_walks("repeated walk reply", pasid, maps[page].ea_base, 1, 1);
    u_apb.expect_write(REG_ERR_STATUS, 32'h7, 4'hF);
    note("second walk reply one cycle after the first dropped");
  endtask

  // ---------------------------------------------------------------------------
  // random
  // ---------------------------------------------------------------------------
  task automatic test_random();
    int        pages[$];
    bit [19:0] pasids[3];
    int        slot;
    int        target;
    int        full[$];
    int        entries;
    int        again;

    pasids = '{20'(draw()), 20'(draw()), 20'(draw())};
    for (int i = 0; i < 12; i++)
      pages.push_back(map_page(pasids[i % 3], page_at(pasids[i % 3], draw_range(255), 44'(draw())),
                               2'd0, i % 6 != 4, i % 6 != 5));
    pages.push_back(map_page(pasids[0], 52'h0_0000_3330_0000 + 52'(draw_range(15)) * 52'h10, 2'd1, 1, 1));
    pages.push_back(map_page(pasids[1], 52'h0_0000_5400_0000, 2'd2, 1, 1));
    pages.push_back(map_page(pasids[2], 52'h0_0000_8000_0000, 2'd3, 1, 1));
    full = pages[0:3];
    warm(full);
    measure_tracker(full, entries);

    for (int round = 0; round < 24; round++) begin
      fab_req_ready_pct     = chance(50) ? 100 : draw_range(30, 100);
      fab_wd_ready_pct      = chance(50) ? 100 : draw_range(30, 100);
      fab_invdone_ready_pct = chance(50) ? 100 : draw_range(20, 100);
      fab_interleave        = chance(50);
      fab_rt_min            = draw_range(1, 30);
      fab_rt_max            = fab_rt_min + draw_range(100);
      fab_walk_min          = draw_range(3, 30);
      fab_walk_max          = fab_walk_min + draw_range(60);
      fab_error_pct         = chance(20) ? 10 : 0;
      lnk_rx_gap_pct        = chance(30) ? draw_range(50) : 0;
      lnk_rx_data_gap_pct   = chance(25) ? draw_range(20, 90) : 0;
      lnk_tx_mode           = chance(20) ? 1 : 0;

      for (int burst = 0; burst < 4; burst++) begin
        send_random(pages, draw_range(4, 30), draw_range(10, 70), chance(20) ? 10 : 0);
        if (chance(20)) begin
          bit [19:0] pasid = pasids[draw_range(2)];
          send(command_new(2'(draw_range(1, 2)), 2'(draw_range(2)), pasid,
                           {page_at(pasid, draw_range(3), 44'hDEAD), 12'(draw())}));
        end
        if (chance(30)) begin
          slot   = draw_range(pages.size() - 1);
          target = pages[slot];
          if (chance(60))
            pages[slot] = remap(target);
          case (draw_range(3))
            0, 1: invalidate_mapping(target, 2'd0);
            2:    u_inval.send(2'd1, maps[target].pasid, 52'(draw()), 2'(draw()));
            default: u_inval.send(2'd2 + 2'(draw_range(1)), 20'(draw()), 52'(draw()), 2'(draw()));
          endcase
        end
        tick(draw_range(0, 60));
      end
      if (round % 6 == 5)
        wait_idle("random round");
    end
    defaults();

    measure_tracker(full, again);
    if (again != entries)
      fail($sformatf("tracker held %0d commands at the end of the run, %0d at its start", again, entries));
  endtask

endmodule
