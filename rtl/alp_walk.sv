// ============================================================================
// alp_walk.sv  table walk requests, replies and fault filter
// ============================================================================

module alp_walk
  import alp_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // misses from C4
  input  logic                  miss_valid,
  input  logic [ENTRY_W-1:0]    miss_entry,

  // tracker key read port
  output logic [ENTRY_W-1:0]    key_rd_entry,
  input  logic [PASID_W-1:0]    key_rd_pasid,
  input  logic [PAGE_W-1:0]     key_rd_page,

  // key read in the previous cycle, to the invalidation compare
  output logic [PASID_W-1:0]    read_pasid,
  output logic [PAGE_W-1:0]     read_page,

  // walk requests
  output logic                  walk_valid,
  output logic [ENTRY_W-1:0]    walk_entry,
  output logic [PASID_W-1:0]    walk_pasid,
  output logic [PAGE_W-1:0]     walk_page,
  input  logic                  walk_grant,

  // walk replies
  input  logic                  wrp_valid,
  output logic                  wrp_ready,
  input  logic [ENTRY_W-1:0]    wrp_entry,
  input  logic                  wrp_status,
  input  logic [47:0]           wrp_data,

  // walk requests accepted on fab_req
  input  logic                  req_accept_valid,
  input  logic [6:0]            req_accept_tag,

  // walk reply arrivals at the fabric pins
  input  logic                  fab_rsp_valid,
  input  logic                  fab_rsp_ready,
  input  logic [1:0]            fab_rsp_opcode,
  input  logic [6:0]            fab_rsp_tag,

  // walks against held invalidations
  input  logic                  inv_accept,
  input  logic                  walk_covered,
  output logic                  walk_check_busy,

  // refill
  output logic                  rf_valid,
  input  logic                  rf_ready,
  output logic [PASID_W-1:0]    rf_pasid,
  output logic [PAGE_W-1:0]     rf_page,
  output logic [RA_PAGE_W-1:0]  rf_ra,
  output logic [1:0]            rf_size,
  output logic                  rf_perm_r,
  output logic                  rf_perm_w,

  // wake and fault to the tracker
  output logic                  wk_wake_valid,
  output logic [ENTRY_W-1:0]    wk_wake_entry,
  output logic [RA_PAGE_W-1:0]  wk_wake_ra,
  output logic [1:0]            wk_wake_size,
  output logic                  wk_wake_perm_r,
  output logic                  wk_wake_perm_w,
  output logic                  wk_fault_valid,
  output logic [ENTRY_W-1:0]    wk_fault_entry,

  // fault filter, compared in C3
  input  logic [PASID_W-1:0]    c3_pasid,
  input  logic [PAGE_W-1:0]     c3_page,
  output logic                  ff_match,
  input  logic [CMDQ_PTR_W-1:0] cmdq_wr_ptr,
  input  logic [CMDQ_PTR_W-1:0] cmdq_commit_ptr,

  // events
  output logic                  ev_walk,
  output logic                  ev_err_walk
);

  localparam int N = TRACKER_ENTRIES;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  // Lowest set bit of a vector as {none, index}, by a balanced tree of pairs
  function automatic logic [ENTRY_W:0] lowest_set(input logic [N-1:0] vec);
    logic [ENTRY_W:0] rank [N];
    for (int i = 0; i < N; i++) begin
      rank[i] = {!vec[i], ENTRY_W'(i)};
    end
    for (int width = 1; width < N; width = width * 2) begin
      for (int i = 0; i + width < N; i = i + 2 * width) begin
        if (rank[i][ENTRY_W]) begin
          rank[i] = rank[i+width];
        end
      end
    end
    return rank[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Walk state of each entry
  // ---------------------------------------------------------------------------
  logic [N-1:0]         pending;
  logic [N-1:0]         outstanding;
  logic [N-1:0]         accepted;
  logic [N-1:0]         inv_seen;
  logic [N-1:0]         stale;

  logic [N-1:0]         miss_select;
  logic [N-1:0]         grant_select;
  logic [N-1:0]         accept_select;
  logic [N-1:0]         reply_select;
  logic [N-1:0]         take_select;
  logic [N-1:0]         rewalk_select;
  logic [N-1:0]         discard_select;

  // reply register
  logic                 reply_valid;
  logic                 reply_keyed;
  logic [ENTRY_W-1:0]   reply_entry;
  logic                 reply_fault;
  logic [47:0]          reply_data;
  logic [PASID_W-1:0]   reply_pasid;
  logic [PAGE_W-1:0]    reply_page;
  logic                 reply_seen;
  logic                 reply_covered;
  logic                 reply_discard;
  logic                 reply_done;

  logic                 take;
  logic                 take_expected;
  logic                 take_known;
  logic                 take_rewalk;

  // ---------------------------------------------------------------------------
  // Walk request
  // ---------------------------------------------------------------------------
  // The pick is registered before it reads the key table. A granted pick is
  // replaced by the lowest other pending entry, so the grant only selects
  // between two ready choices.
  logic                 pick_valid;
  logic [ENTRY_W-1:0]   pick_entry;
  logic [N-1:0]         pick_select;
  logic [ENTRY_W:0]     lowest_rank;
  logic [ENTRY_W:0]     other_rank;
  logic [ENTRY_W:0]     pick_next;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      pick_select[e] = pick_valid && pick_entry == ENTRY_W'(e);
    end
  end

  assign lowest_rank = lowest_set(pending);
  assign other_rank  = lowest_set(pending & ~pick_select);
  assign pick_next   = walk_grant ? other_rank : lowest_rank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= !pick_next[ENTRY_W];
    end
  end

  always_ff @(posedge clk) begin
    pick_entry <= pick_next[ENTRY_W-1:0];
  end

  // The key read port serves a reply from the cycle it is taken until its
  // wake, then the check of outstanding walks, and a walk request waits while
  // either holds it. The tracker takes the low page bits of a large page's
  // wake from this port.
  logic                 reply_read;
  logic                 reply_port;
  logic [ENTRY_W-1:0]   reply_port_entry;
  logic                 check_valid;
  logic [ENTRY_W-1:0]   check_entry;

  assign reply_read       = wrp_valid && !reply_valid;
  assign reply_port       = wrp_valid || reply_valid;
  assign reply_port_entry = reply_valid ? reply_entry : wrp_entry;
  assign walk_valid       = pick_valid && !reply_port && !check_valid;
  assign walk_entry       = pick_entry;
  assign key_rd_entry     = reply_port ? reply_port_entry : (check_valid ? check_entry : pick_entry);
  assign walk_pasid       = key_rd_pasid;
  assign walk_page        = key_rd_page;
  assign ev_walk          = walk_grant;

  // Every read is registered, and the held invalidations are compared with
  // it in the next cycle. The tracker's key mux and the six compares do not
  // fit in one cycle together.
  always_ff @(posedge clk) begin
    read_pasid <= key_rd_pasid;
    read_page  <= key_rd_page;
  end

  // ---------------------------------------------------------------------------
  // Reply intake
  // ---------------------------------------------------------------------------
  // A reply is known only if its walk request had been accepted on fab_req
  // before the reply arrived, and is still accepted now. A reply of a walk
  // already found stale is discarded as it is taken. A reply whose tag is
  // above the last entry selects none, so it is dropped as one with no walk
  // outstanding.
  assign wrp_ready   = !reply_valid;
  assign take        = wrp_valid && wrp_ready;
  assign take_known  = take && take_expected && (accepted & reply_select) != '0;
  assign take_rewalk = take_known && (stale & reply_select) != '0;
  assign ev_err_walk = take && !take_known;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      miss_select[e]    = miss_valid && miss_entry == ENTRY_W'(e);
      grant_select[e]   = walk_grant && pick_select[e];
      accept_select[e]  = req_accept_valid && req_accept_tag == {1'b1, ENTRY_W'(e)};
      reply_select[e]   = wrp_entry == ENTRY_W'(e);
      take_select[e]    = take_known && reply_select[e];
      rewalk_select[e]  = take_rewalk && reply_select[e];
      discard_select[e] = reply_discard && reply_entry == ENTRY_W'(e);
    end
  end

  // A walk is outstanding from its grant and accepted from the cycle after
  // its fab_req transfer. A walk granted in the cycle of an invalidation
  // acceptance is marked as well, since its request has not yet left the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending     <= '0;
      outstanding <= '0;
      accepted    <= '0;
      inv_seen    <= '0;
    end else begin
      pending     <= (pending & ~grant_select) | miss_select | rewalk_select | discard_select;
      outstanding <= (outstanding | grant_select) & ~take_select;
      accepted    <= (accepted | accept_select) & ~take_select;
      inv_seen    <= (inv_seen | ({N{inv_accept}} & (outstanding | grant_select))) & ~take_select;
    end
  end

  // ---------------------------------------------------------------------------
  // Check of outstanding walks
  // ---------------------------------------------------------------------------
  // An invalidation never waits for a walk reply, so it can complete while a
  // walk that it covers is still out. At each acceptance every walk then
  // granted or outstanding is queued for a check. The check reads one key a
  // cycle from the key table and compares it in the next, and marks the walk
  // stale if a held invalidation covers it. The active invalidation completes
  // only once no check is queued or in its compare. A reply taken before its
  // walk is marked is compared on its own key read instead.
  logic [N-1:0]         check;
  logic [N-1:0]         check_next;
  logic [N-1:0]         check_select;
  logic [ENTRY_W:0]     check_rank;
  logic                 check_go;
  logic                 compare_valid;
  logic [ENTRY_W-1:0]   compare_entry;
  logic [N-1:0]         compare_select;

  assign check_go = check_valid && !reply_port;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      check_select[e]   = check_go && check_entry == ENTRY_W'(e);
      compare_select[e] = compare_valid && compare_entry == ENTRY_W'(e);
    end
  end

  assign check_next = (check | ({N{inv_accept}} & (outstanding | grant_select) & ~stale)) & ~check_select & ~take_select;
  assign check_rank = lowest_set(check_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check         <= '0;
      check_valid   <= 1'b0;
      compare_valid <= 1'b0;
      stale         <= '0;
    end else begin
      check         <= check_next;
      check_valid   <= !check_rank[ENTRY_W];
      compare_valid <= check_go;
      stale         <= (stale | (compare_select & outstanding & {N{walk_covered}})) & ~take_select;
    end
  end

  always_ff @(posedge clk) begin
    check_entry   <= check_rank[ENTRY_W-1:0];
    compare_entry <= check_entry;
  end

  assign walk_check_busy = check != '0 || compare_valid;

  // ---------------------------------------------------------------------------
  // Reply register
  // ---------------------------------------------------------------------------
  // The key is read as the reply is taken and compared in the next cycle, so
  // the refill and the wake start from flops. A reply of a walk that saw an
  // acceptance is discarded when a held invalidation covers its key in that
  // cycle. A refill lands at least two cycles after the compare, still ahead
  // of the clear of any invalidation accepted after it.
  assign reply_discard = reply_keyed && reply_covered;
  assign reply_done    = reply_keyed && (reply_fault || reply_covered || rf_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
      reply_keyed <= 1'b0;
    end else if (reply_valid) begin
      reply_valid <= !reply_done;
      reply_keyed <= !reply_done;
    end else begin
      reply_valid <= take_known && !take_rewalk;
      reply_keyed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      reply_seen  <= (inv_seen & reply_select) != '0 || inv_accept;
      reply_entry <= wrp_entry;
      reply_fault <= wrp_status;
      reply_data  <= wrp_data;
      reply_pasid <= key_rd_pasid;
      reply_page  <= key_rd_page;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_valid && !reply_keyed) begin
      reply_covered <= reply_seen && walk_covered;
    end
  end

  // refill of the translation cache
  assign rf_valid  = reply_keyed && !reply_fault && !reply_covered;
  assign rf_pasid  = reply_pasid;
  assign rf_page   = reply_page;
  assign rf_ra     = reply_data[43:0];
  assign rf_size   = reply_data[45:44];
  assign rf_perm_r = reply_data[46];
  assign rf_perm_w = reply_data[47];

  // wake in the cycle the refill is written
  assign wk_wake_valid  = rf_valid && rf_ready;
  assign wk_wake_entry  = reply_entry;
  assign wk_wake_ra     = rf_ra;
  assign wk_wake_size   = rf_size;
  assign wk_wake_perm_r = rf_perm_r;
  assign wk_wake_perm_w = rf_perm_w;

  assign wk_fault_valid = reply_keyed && reply_fault && !reply_covered;
  assign wk_fault_entry = reply_entry;

  // ---------------------------------------------------------------------------
  // Fault filter
  // ---------------------------------------------------------------------------
  // Each walk reply carries the command queue's write pointer from its
  // cycle in the fabric pin register, with a flag that drops once the commit
  // pointer has reached it, and whether its walk had been accepted by then.
  // The arrivals are registered as the response pin register registers
  // them, so this queue moves with the reply queue.
  logic                  arrival_valid;
  logic [1:0]            arrival_opcode;
  logic [6:0]            arrival_tag;
  logic                  arrival;
  logic                  arrival_expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= fab_rsp_valid && fab_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    arrival_opcode <= fab_rsp_opcode;
    arrival_tag    <= fab_rsp_tag;
  end

  assign arrival = arrival_valid && arrival_opcode == RSP_WALK && arrival_tag[6];

  always_comb begin
    arrival_expected = 1'b0;
    for (int e = 0; e < N; e++) begin
      arrival_expected |= accepted[e] && arrival_tag[ENTRY_W-1:0] == ENTRY_W'(e);
    end
  end

  logic                  bound_head;
  logic [1:0]            bound_count;
  logic                  bound_tail;
  logic [CMDQ_PTR_W-1:0] bound_ptr  [2];
  logic [1:0]            bound_open;
  logic [1:0]            bound_expected;
  logic [CMDQ_PTR_W-1:0] reply_bound;
  logic                  reply_open;

  assign bound_tail = bound_head ^ bound_count[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_head  <= 1'b0;
      bound_count <= 2'd0;
      bound_open  <= '0;
    end else begin
      bound_count <= bound_count + {1'b0, arrival} - {1'b0, take};
      if (take) begin
        bound_head <= !bound_head;
      end
      for (int i = 0; i < 2; i++) begin
        if (arrival && bound_tail == 1'(i)) begin
          bound_open[i] <= cmdq_commit_ptr != cmdq_wr_ptr;
        end else begin
          bound_open[i] <= bound_open[i] && cmdq_commit_ptr != bound_ptr[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      bound_ptr[bound_tail]      <= cmdq_wr_ptr;
      bound_expected[bound_tail] <= arrival_expected;
    end
  end

  assign take_expected = bound_expected[bound_head];

  always_ff @(posedge clk) begin
    if (take) begin
      reply_bound <= bound_ptr[bound_head];
      reply_open  <= bound_open[bound_head] && cmdq_commit_ptr != bound_ptr[bound_head];
    end else begin
      reply_open  <= reply_open && cmdq_commit_ptr != reply_bound;
    end
  end

  // The key is compared in C3 and registered. In C4 the command sits at the
  // commit pointer, so it was in the queue at the reply's arrival exactly
  // when that pointer has not reached the carried write pointer. A filter
  // loaded while the command is in C3 is not matched, which costs at most
  // one more walk.
  logic                  filter_valid;
  logic [PASID_W-1:0]    filter_pasid;
  logic [PAGE_W-1:0]     filter_page;
  logic [CMDQ_PTR_W-1:0] filter_wr_ptr;
  logic                  filter_open;
  logic                  filter_key_c3;

  assign filter_open = filter_valid && cmdq_commit_ptr != filter_wr_ptr;
  assign ff_match    = filter_key_c3 && filter_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_valid  <= 1'b0;
      filter_key_c3 <= 1'b0;
    end else begin
      filter_valid  <= (wk_fault_valid && reply_open && cmdq_commit_ptr != reply_bound) || filter_open;
      filter_key_c3 <= filter_valid && !wk_fault_valid && {filter_pasid, filter_page} == {c3_pasid, c3_page};
    end
  end

  always_ff @(posedge clk) begin
    if (wk_fault_valid) begin
      filter_pasid  <= reply_pasid;
      filter_page   <= reply_page;
      filter_wr_ptr <= reply_bound;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_miss_new: assert property (@(posedge clk) disable iff (!rst_n)
    miss_valid |-> !(pending[miss_entry] || outstanding[miss_entry]));

  a_grant_offered: assert property (@(posedge clk) disable iff (!rst_n)
    walk_grant |-> walk_valid);

  a_pending_or_outstanding: assert property (@(posedge clk) disable iff (!rst_n)
    (pending & outstanding) == '0);

  a_accepted_outstanding: assert property (@(posedge clk) disable iff (!rst_n)
    (accepted & ~outstanding) == '0);

  a_accept_once: assert property (@(posedge clk) disable iff (!rst_n)
    (accept_select & (accepted | ~outstanding)) == '0);

  a_seen_outstanding: assert property (@(posedge clk) disable iff (!rst_n)
    (inv_seen & ~outstanding) == '0);

  a_stale_seen: assert property (@(posedge clk) disable iff (!rst_n)
    (stale & ~inv_seen) == '0);

  a_check_outstanding: assert property (@(posedge clk) disable iff (!rst_n)
    (check & ~outstanding) == '0);

  a_bound_follows: assert property (@(posedge clk) disable iff (!rst_n)
    (bound_count != 2'd0) == wrp_valid);

  a_wake_or_fault: assert property (@(posedge clk) disable iff (!rst_n)
    !(wk_wake_valid && wk_fault_valid));

  a_reply_key_port: assert property (@(posedge clk) disable iff (!rst_n)
    reply_valid |-> (key_rd_entry == reply_entry && !walk_valid && !check_go));

  a_take_key_port: assert property (@(posedge clk) disable iff (!rst_n)
    reply_read |-> (key_rd_entry == wrp_entry && !walk_valid && !check_go));

  a_one_compare: assert property (@(posedge clk) disable iff (!rst_n)
    !(compare_valid && reply_valid && !reply_keyed));

  a_keyed_valid: assert property (@(posedge clk) disable iff (!rst_n)
    reply_keyed |-> reply_valid);

  a_pick_pending: assert property (@(posedge clk) disable iff (!rst_n)
    pick_valid |-> pending[pick_entry]);

  a_pick_follows: assert property (@(posedge clk) disable iff (!rst_n)
    (pending & ~grant_select) != '0 |=> pick_valid);

  a_key_read: assert property (@(posedge clk) disable iff (!rst_n)
    (reply_valid && !reply_keyed) |-> ({reply_pasid, reply_page} == {read_pasid, read_page}));

endmodule
