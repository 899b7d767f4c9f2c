// ============================================================================
// alp_tracker.sv  command tracker and dependency check
// ============================================================================

module alp_tracker
  import alp_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // reservation at C1
  output logic                  alloc_ready0,
  output logic                  alloc_ready1,
  output logic [ENTRY_W-1:0]    alloc_entry0,
  output logic [ENTRY_W-1:0]    alloc_entry1,
  input  logic                  alloc_take0,
  input  logic                  alloc_take1,
  input  logic                  alloc_write0,
  input  logic                  alloc_write1,
  input  logic                  wdata_last_valid,
  input  logic [ENTRY_W-1:0]    wdata_last_entry,

  // lookup result at C4
  input  logic                  lk_valid,
  input  logic [ENTRY_W-1:0]    lk_entry,
  input  logic [1:0]            lk_opcode,
  input  logic [1:0]            lk_size,
  input  logic [DTAG_W-1:0]     lk_dtag,
  input  logic [PASID_W-1:0]    lk_pasid,
  input  logic [63:5]           lk_ea,
  input  logic                  lk_malformed,
  input  logic                  lk_hit,
  input  logic [RA_PAGE_W-1:0]  lk_ra,
  input  logic                  lk_perm_r,
  input  logic                  lk_perm_w,
  input  logic [PASID_W-1:0]    c3_pasid,
  input  logic [PAGE_W-1:0]     c3_page,
  input  logic                  xl_flush,
  input  logic                  iv_block,
  input  logic                  ff_match,
  output logic                  c4_flush,
  output logic                  cmd_commit,

  // misses and walks
  output logic                  miss_valid,
  output logic [ENTRY_W-1:0]    miss_entry,
  input  logic [ENTRY_W-1:0]    key_rd_entry,
  output logic [PASID_W-1:0]    key_rd_pasid,
  output logic [PAGE_W-1:0]     key_rd_page,
  input  logic                  wk_wake_valid,
  input  logic [ENTRY_W-1:0]    wk_wake_entry,
  input  logic [RA_PAGE_W-1:0]  wk_wake_ra,
  input  logic [1:0]            wk_wake_size,
  input  logic                  wk_wake_perm_r,
  input  logic                  wk_wake_perm_w,
  input  logic                  wk_fault_valid,
  input  logic [ENTRY_W-1:0]    wk_fault_entry,

  // request register sources
  output logic                  wake_valid,
  output logic [ENTRY_W-1:0]    wake_entry,
  output logic [1:0]            wake_opcode,
  output logic [1:0]            wake_size,
  output logic [55:5]           wake_addr,
  input  logic                  wake_grant,
  input  logic                  c4_slot_free,
  output logic                  c4_issue,
  output logic [ENTRY_W-1:0]    c4_entry,
  output logic [1:0]            c4_opcode,
  output logic [1:0]            c4_size,
  output logic [55:5]           c4_addr,

  // invalidation snapshot
  input  logic                  snap_take,
  output logic                  snap_busy,

  // fabric responses
  input  logic                  req_accept_valid,
  input  logic [6:0]            req_accept_tag,
  output logic [MAX_LINES-1:0]  ent_issued_read,
  output logic [MAX_LINES-1:0]  ent_issued_write,
  input  logic                  rd_beat_valid,
  input  logic [ENTRY_W-1:0]    rd_beat_entry,
  input  logic                  rd_beat_last,
  input  logic                  rd_beat_err,
  input  logic                  wr_ack_valid,
  input  logic [ENTRY_W-1:0]    wr_ack_entry,
  input  logic                  wr_ack_err,

  // completions
  output logic [MAX_LINES-1:0]  ent_done,
  input  logic                  cpl_pick,
  input  logic [ENTRY_W-1:0]    cpl_pick_entry,
  output logic [1:0]            cpl_opcode,
  output logic [1:0]            cpl_size,
  output logic [DTAG_W-1:0]     cpl_dtag,
  output logic [1:0]            cpl_status,
  input  logic                  cpl_pick_high,
  input  logic [ENTRY_W-1:0]    cpl_high_entry,
  output logic [1:0]            cpl_high_opcode,
  output logic [1:0]            cpl_high_size,
  output logic [DTAG_W-1:0]     cpl_high_dtag,
  output logic [1:0]            cpl_high_status,
  input  logic                  cpl_release,
  input  logic [ENTRY_W-1:0]    cpl_release_entry,

  // status and events
  output logic                  tracker_empty,
  output logic [1:0]            ev_fault,
  output logic [PASID_W-1:0]    ev_fault_pasid,
  output logic [PAGE_W-1:0]     ev_fault_page
);

  localparam int N = TRACKER_ENTRIES;

  // rank of an entry in the free-entry choice; NONE means no entry
  localparam logic [ENTRY_W:0] NONE = 7'd64;

  typedef enum logic [2:0] {
    ENT_FREE      = 3'd0,
    ENT_RESERVED  = 3'd1,
    ENT_WAIT_WALK = 3'd2,
    ENT_WOKEN     = 3'd3,
    ENT_ISSUED    = 3'd4,
    ENT_DONE      = 3'd5,
    ENT_SENDING   = 3'd6,
    ENT_ACCEPTED  = 3'd7
  } entry_state_t;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------
  // The two lowest set bits of a vector, by a tree of sorted pairs. Every
  // index on the low side of a node is below every index on its high side,
  // so a merge needs no comparator.
  function automatic logic [2*ENTRY_W+1:0] lowest_two(input logic [MAX_LINES-1:0] vec);
    logic [ENTRY_W:0] first  [MAX_LINES];
    logic [ENTRY_W:0] second [MAX_LINES];
    for (int i = 0; i < MAX_LINES; i++) begin
      first[i]  = vec[i] ? (ENTRY_W+1)'(i) : NONE;
      second[i] = NONE;
    end
    for (int width = 1; width < MAX_LINES; width = width * 2) begin
      for (int i = 0; i < MAX_LINES; i = i + 2 * width) begin
        if (first[i][ENTRY_W]) begin
          first[i]  = first[i+width];
          second[i] = second[i+width];
        end else if (second[i][ENTRY_W]) begin
          second[i] = first[i+width];
        end
      end
    end
    return {second[0], first[0]};
  endfunction

  // At most one bit set, by a balanced tree of (any, several) pairs
  function automatic logic at_most_one(input logic [MAX_LINES-1:0] vec);
    logic any     [MAX_LINES];
    logic several [MAX_LINES];
    for (int i = 0; i < MAX_LINES; i++) begin
      any[i]     = vec[i];
      several[i] = 1'b0;
    end
    for (int width = 1; width < MAX_LINES; width = width * 2) begin
      for (int i = 0; i < MAX_LINES; i = i + 2 * width) begin
        several[i] = several[i] || several[i+width] || (any[i] && any[i+width]);
        any[i]     = any[i] || any[i+width];
      end
    end
    return !several[0];
  endfunction

  // Lowest set bit of a vector as {none, index}, by a balanced tree of pairs
  function automatic logic [ENTRY_W:0] lowest_set(input logic [MAX_LINES-1:0] vec);
    logic [ENTRY_W:0] rank [MAX_LINES];
    for (int i = 0; i < MAX_LINES; i++) begin
      rank[i] = {!vec[i], ENTRY_W'(i)};
    end
    for (int width = 1; width < MAX_LINES; width = width * 2) begin
      for (int i = 0; i < MAX_LINES; i = i + 2 * width) begin
        if (rank[i][ENTRY_W]) begin
          rank[i] = rank[i+width];
        end
      end
    end
    return rank[0];
  endfunction

  // Lowest two of a sorted pair and one released entry, from the compares
  // of the released entry against each of the pair
  function automatic logic [2*ENTRY_W+1:0] insert_rank(input logic [ENTRY_W:0] low,
                                                       input logic [ENTRY_W:0] high,
                                                       input logic [ENTRY_W:0] added,
                                                       input logic             below_low,
                                                       input logic             below_high);
    if (below_low) begin
      return {low, added};
    end
    if (below_high) begin
      return {added, low};
    end
    return {high, low};
  endfunction

  // Fabric address with the offset below the transfer size cleared
  function automatic logic [55:5] size_align(input logic [55:5] addr, input logic [1:0] size);
    logic [55:5] aligned;
    aligned = addr;
    if (size != 2'd0) begin
      aligned[5] = 1'b0;
    end
    if (size[1]) begin
      aligned[6] = 1'b0;
    end
    return aligned;
  endfunction

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------
  entry_state_t         ent_state     [N];
  entry_state_t         state_next    [N];
  logic [1:0]           ent_status    [N];
  logic [1:0]           status_next   [N];
  logic [N-1:0]         in_compare;
  logic [N-1:0]         in_compare_next;
  logic [N-1:0]         wdata_wait;
  logic [N-1:0]         wdata_wait_next;
  logic [N-1:0]         snap;
  logic [N-1:0]         snap_next;

  // gated payload
  logic [PASID_W-1:0]   ent_pasid     [N];
  logic [PAGE_W-1:0]    ent_page      [N];
  logic [11:5]          ent_ea_low    [N];
  logic [1:0]           ent_opcode    [N];
  logic [1:0]           ent_size      [N];
  logic [DTAG_W-1:0]    ent_dtag      [N];
  logic [RA_PAGE_W-1:0] ent_ra        [N];

  // state decode
  logic [N-1:0]         is_free;
  logic [N-1:0]         is_woken;
  logic [N-1:0]         is_issued;
  logic [N-1:0]         is_accepted;
  logic [N-1:0]         is_done;

  // ISSUED and ACCEPTED both hold a request and its translation. Only
  // ACCEPTED, set once fab_req has taken the request, may take a response.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      is_free[e]     = ent_state[e] == ENT_FREE;
      is_woken[e]    = ent_state[e] == ENT_WOKEN;
      is_accepted[e] = ent_state[e] == ENT_ACCEPTED;
      is_issued[e]   = ent_state[e] == ENT_ISSUED || is_accepted[e];
      is_done[e]     = ent_state[e] == ENT_DONE;
    end
  end

  // ---------------------------------------------------------------------------
  // Event selects
  // ---------------------------------------------------------------------------
  logic [ENTRY_W:0]     alloc_rank0;
  logic [ENTRY_W:0]     alloc_rank1;

  // C4 outcome, applied to the entry table in the next cycle
  logic                 outcome_valid;
  logic                 outcome_miss;
  logic                 outcome_issue;
  logic [ENTRY_W-1:0]   outcome_entry;
  entry_state_t         outcome_state;
  logic [1:0]           outcome_status;

  // registered wake pick
  logic                 wake_pick_valid;
  logic [ENTRY_W-1:0]   wake_pick_entry;

  logic [N-1:0]         lk_select;
  logic [N-1:0]         take0_select;
  logic [N-1:0]         take1_select;
  logic [N-1:0]         wdata_select;
  logic [N-1:0]         wake_select;
  logic [N-1:0]         wake_perm_ok;
  logic [N-1:0]         fault_select;
  logic [N-1:0]         grant_select;
  logic [N-1:0]         accept_select;
  logic [N-1:0]         beat_select;
  logic [N-1:0]         ack_select;
  logic [N-1:0]         pick_select;
  logic [N-1:0]         release_select;
  logic [N-1:0]         outcome_select;
  logic [N-1:0]         compare_join;
  logic [N-1:0]         wake_pick_select;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      lk_select[e]      = lk_valid && lk_entry == ENTRY_W'(e);
      take0_select[e]   = alloc_take0 && alloc_entry0 == ENTRY_W'(e);
      take1_select[e]   = alloc_take1 && alloc_entry1 == ENTRY_W'(e);
      wdata_select[e]   = wdata_last_valid && wdata_last_entry == ENTRY_W'(e);
      wake_select[e]    = wk_wake_valid && wk_wake_entry == ENTRY_W'(e);
      wake_perm_ok[e]   = ent_opcode[e][1] ? wk_wake_perm_w : wk_wake_perm_r;
      fault_select[e]   = wk_fault_valid && wk_fault_entry == ENTRY_W'(e);
      wake_pick_select[e] = wake_pick_valid && wake_pick_entry == ENTRY_W'(e);
      grant_select[e]   = wake_grant && wake_pick_select[e];
      accept_select[e]  = req_accept_valid && req_accept_tag == {1'b0, ENTRY_W'(e)};
      beat_select[e]    = rd_beat_valid && rd_beat_entry == ENTRY_W'(e);
      ack_select[e]     = wr_ack_valid && wr_ack_entry == ENTRY_W'(e);
      pick_select[e]    = (cpl_pick && cpl_pick_entry == ENTRY_W'(e))
                          || (cpl_pick_high && cpl_high_entry == ENTRY_W'(e));
      release_select[e] = cpl_release && cpl_release_entry == ENTRY_W'(e);
      outcome_select[e] = outcome_valid && outcome_entry == ENTRY_W'(e);
      compare_join[e]   = outcome_miss && outcome_entry == ENTRY_W'(e);
    end
  end

  // ---------------------------------------------------------------------------
  // C3 part of the dependency check
  // ---------------------------------------------------------------------------
  // The C3 key is compared against the compare set as it stands once the
  // pending C4 outcome is applied, and registered. The only entry that can
  // join the set before this command reaches C4 is a miss decided in C4 now,
  // so the C3 key is also compared with the C4 key, and C4 pairs that result
  // with the registered miss. Entries that leave the set in between only
  // cost a replay.
  logic [N-1:0]         compare_set;
  logic [N-1:0]         c3_match;
  logic                 depends_c3;
  logic                 same_key_c3;

  assign compare_set = in_compare | compare_join;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      c3_match[e] = compare_set[e] && {ent_pasid[e], ent_page[e]} == {c3_pasid, c3_page};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depends_c3  <= 1'b0;
      same_key_c3 <= 1'b0;
    end else begin
      depends_c3  <= |c3_match;
      same_key_c3 <= {c3_pasid, c3_page} == {lk_pasid, lk_ea[63:12]};
    end
  end

  // ---------------------------------------------------------------------------
  // C4 decision
  // ---------------------------------------------------------------------------
  // Commit, flush and issue drive the request register, the command queue
  // pointers and the lookup valid bits, so they see only registered terms,
  // iv_block and ff_match. The entry table takes the outcome a cycle later.
  logic                 depends;
  logic                 lk_go;
  logic                 perm_ok;
  logic                 commit;
  logic                 miss_go;
  entry_state_t         c4_state;
  logic [1:0]           c4_status;
  logic                 c4_fault;

  assign depends = depends_c3 || (outcome_miss && same_key_c3) || iv_block;
  assign lk_go   = lk_valid && !xl_flush;
  assign perm_ok = lk_opcode[1] ? lk_perm_w : lk_perm_r;
  assign commit  = lk_go && (lk_malformed || (!depends && (!lk_hit || !perm_ok || c4_slot_free)));

  assign cmd_commit = commit;
  assign c4_flush   = lk_go && !lk_malformed && (depends || (lk_hit && perm_ok && !c4_slot_free));

  always_comb begin
    if (lk_malformed) begin
      c4_state  = ENT_DONE;
      c4_status = ST_MALFORMED;
    end else if (lk_hit) begin
      c4_state  = perm_ok ? ENT_ISSUED : ENT_DONE;
      c4_status = perm_ok ? ST_OK : ST_XLATE;
    end else begin
      c4_state  = ff_match ? ENT_DONE : ENT_WAIT_WALK;
      c4_status = ff_match ? ST_XLATE : ST_OK;
    end
  end

  assign c4_fault = commit && !lk_malformed && (lk_hit ? !perm_ok : ff_match);
  assign miss_go  = lk_go && !lk_malformed && !lk_hit && !ff_match && !depends;

  // fabric request from C4
  assign c4_issue  = lk_go && !lk_malformed && lk_hit && perm_ok && c4_slot_free && !depends;
  assign c4_entry  = lk_entry;
  assign c4_opcode = lk_opcode;
  assign c4_size   = lk_size;
  assign c4_addr   = size_align({lk_ra, lk_ea[11:5]}, lk_size);

  // Only the three valid flops see the decision. The entry, state and status
  // load every cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outcome_valid <= 1'b0;
      outcome_miss  <= 1'b0;
      outcome_issue <= 1'b0;
    end else begin
      outcome_valid <= commit;
      outcome_miss  <= miss_go;
      outcome_issue <= c4_issue;
    end
  end

  always_ff @(posedge clk) begin
    outcome_entry  <= lk_entry;
    outcome_state  <= c4_state;
    outcome_status <= c4_status;
  end

  // walk request, a cycle after the miss
  assign miss_valid = outcome_miss;
  assign miss_entry = outcome_entry;

  // ---------------------------------------------------------------------------
  // Next state
  // ---------------------------------------------------------------------------
  // Events that name one entry never meet on it in one cycle, and none of
  // them can name the entry of a pending C4 outcome.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      state_next[e]      = ent_state[e];
      status_next[e]     = ent_status[e];
      wdata_wait_next[e] = wdata_wait[e];
      snap_next[e]       = snap[e];

      // reservation and write data
      if (take0_select[e]) begin
        state_next[e]      = ENT_RESERVED;
        wdata_wait_next[e] = alloc_write0;
      end
      if (take1_select[e]) begin
        state_next[e]      = ENT_RESERVED;
        wdata_wait_next[e] = alloc_write1;
      end

      // C4 outcome of the previous cycle
      if (outcome_select[e]) begin
        state_next[e]  = outcome_state;
        status_next[e] = outcome_status;
      end
      if (wdata_select[e]) begin
        wdata_wait_next[e] = 1'b0;
      end

      // walk results
      if (wake_select[e]) begin
        state_next[e]  = wake_perm_ok[e] ? ENT_WOKEN : ENT_DONE;
        status_next[e] = wake_perm_ok[e] ? ST_OK : ST_XLATE;
      end
      if (fault_select[e]) begin
        state_next[e]  = ENT_DONE;
        status_next[e] = ST_XLATE;
      end
      if (grant_select[e]) begin
        state_next[e] = ENT_ISSUED;
      end

      // fabric responses
      if (accept_select[e]) begin
        state_next[e] = ENT_ACCEPTED;
      end
      if (beat_select[e] && rd_beat_err) begin
        status_next[e] = ST_FABRIC;
      end
      if (beat_select[e] && rd_beat_last) begin
        state_next[e] = ENT_DONE;
      end
      if (ack_select[e]) begin
        state_next[e]  = ENT_DONE;
        status_next[e] = wr_ack_err ? ST_FABRIC : ST_OK;
      end

      // An entry woken in the snapshot cycle installed its translation before
      // the invalidation clears the cache, so it joins the snapshot too, and
      // so does a C4 issue whose outcome is still pending.
      if (snap_take && (is_woken[e] || is_issued[e] || (wake_select[e] && wake_perm_ok[e])
                        || (outcome_select[e] && outcome_issue))) begin
        snap_next[e] = 1'b1;
      end
      if ((beat_select[e] && rd_beat_last) || ack_select[e]) begin
        snap_next[e] = 1'b0;
      end

      // completion
      if (pick_select[e]) begin
        state_next[e] = ENT_SENDING;
      end
      if (release_select[e]) begin
        state_next[e] = ENT_FREE;
      end

      in_compare_next[e] = (in_compare[e] && !fault_select[e] && !grant_select[e]
                            && !(wake_select[e] && !wake_perm_ok[e]))
                           || compare_join[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N; e++) begin
      if (!rst_n) begin
        ent_state[e]  <= ENT_FREE;
        ent_status[e] <= ST_OK;
      end else begin
        ent_state[e]  <= state_next[e];
        ent_status[e] <= status_next[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_compare <= '0;
      wdata_wait <= '0;
      snap       <= '0;
    end else begin
      in_compare <= in_compare_next;
      wdata_wait <= wdata_wait_next;
      snap       <= snap_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry payload
  // ---------------------------------------------------------------------------
  // The command fields load whenever C4 holds the entry, dropped or not, and
  // the real address loads on a wake. Neither enable sees the C4 decision.
  // A C4 hit issues straight from the lookup, so only a wake stores an RA.
  logic [RA_PAGE_W-1:0] wake_ra;

  always_comb begin
    wake_ra = wk_wake_ra;
    if (wk_wake_size == PG_64K) begin
      wake_ra[3:0] = key_rd_page[3:0];
    end
    if (wk_wake_size == PG_2M) begin
      wake_ra[8:0] = key_rd_page[8:0];
    end
    if (wk_wake_size == PG_1G) begin
      wake_ra[17:0] = key_rd_page[17:0];
    end
  end

  for (genvar e = 0; e < N; e++) begin : gen_entry
    logic                 cmd_gclk;
    logic                 ra_gclk;
    logic [PASID_W-1:0]   key_pasid;
    logic [PAGE_W-1:0]    key_page;
    logic [11:5]          ea_low;
    logic [1:0]           opcode;
    logic [1:0]           size;
    logic [DTAG_W-1:0]    dtag;
    logic [RA_PAGE_W-1:0] ra_page;

    alp_clock_gate u_cg (
      .clk     (clk),
      .en      (lk_select[e] | ~rst_n),
      .test_en (test_en),
      .gclk    (cmd_gclk)
    );

    alp_clock_gate u_cg_ra (
      .clk     (clk),
      .en      (wake_select[e] | ~rst_n),
      .test_en (test_en),
      .gclk    (ra_gclk)
    );

    always_ff @(posedge cmd_gclk) begin
      key_pasid <= lk_pasid;
      key_page  <= lk_ea[63:12];
      ea_low    <= lk_ea[11:5];
      opcode    <= lk_opcode;
      size      <= lk_size;
      dtag      <= lk_dtag;
    end

    always_ff @(posedge ra_gclk) begin
      ra_page <= wake_ra;
    end

    assign ent_pasid[e]  = key_pasid;
    assign ent_page[e]   = key_page;
    assign ent_ea_low[e] = ea_low;
    assign ent_opcode[e] = opcode;
    assign ent_size[e]   = size;
    assign ent_dtag[e]   = dtag;
    assign ent_ra[e]     = ra_page;
  end

  // ---------------------------------------------------------------------------
  // Free-entry choice
  // ---------------------------------------------------------------------------
  // The two lowest free entries are chosen a cycle ahead. The registered
  // pair is always the lowest two of the state flops, so a tree over the
  // other free entries gives the third and fourth. A released entry is placed
  // against the third and fourth by counting the other free entries below
  // it, which runs beside the tree instead of after it. The takes and the
  // release only select at the end.
  logic [MAX_LINES-1:0] alloc_onehot;
  logic [MAX_LINES-1:0] free_others;
  logic [MAX_LINES-1:0] release_mask;
  logic [MAX_LINES-1:0] others_below;
  logic [ENTRY_W:0]     other_rank0;
  logic [ENTRY_W:0]     other_rank1;
  logic [ENTRY_W:0]     release_rank;
  logic [3:0]           release_below;
  logic [2*ENTRY_W+1:0] keep_pair;
  logic [2*ENTRY_W+1:0] take_one_pair;
  logic [2*ENTRY_W+1:0] take_two_pair;
  logic [2*ENTRY_W+1:0] alloc_next;

  always_comb begin
    for (int e = 0; e < MAX_LINES; e++) begin
      alloc_onehot[e] = (alloc_rank0 == (ENTRY_W+1)'(e)) || (alloc_rank1 == (ENTRY_W+1)'(e));
      release_mask[e] = cpl_release_entry > ENTRY_W'(e);
    end
  end

  assign free_others                = MAX_LINES'(is_free) & ~alloc_onehot;
  assign others_below               = free_others & release_mask;
  assign {other_rank1, other_rank0} = lowest_two(free_others);
  assign release_rank               = {1'b0, cpl_release_entry};

  assign release_below[0] = cpl_release && release_rank < alloc_rank0;
  assign release_below[1] = cpl_release && release_rank < alloc_rank1;
  assign release_below[2] = cpl_release && others_below == '0;
  assign release_below[3] = cpl_release && at_most_one(others_below);

  assign keep_pair     = insert_rank(alloc_rank0, alloc_rank1, release_rank, release_below[0], release_below[1]);
  assign take_one_pair = insert_rank(alloc_rank1, other_rank0, release_rank, release_below[1], release_below[2]);
  assign take_two_pair = insert_rank(other_rank0, other_rank1, release_rank, release_below[2], release_below[3]);

  always_comb begin
    if (alloc_take1) begin
      alloc_next = take_two_pair;
    end else if (alloc_take0) begin
      alloc_next = take_one_pair;
    end else begin
      alloc_next = keep_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_rank0 <= (ENTRY_W+1)'(0);
      alloc_rank1 <= (ENTRY_W+1)'(1);
    end else begin
      {alloc_rank1, alloc_rank0} <= alloc_next;
    end
  end

  assign alloc_ready0 = !alloc_rank0[ENTRY_W];
  assign alloc_ready1 = !alloc_rank1[ENTRY_W];
  assign alloc_entry0 = alloc_rank0[ENTRY_W-1:0];
  assign alloc_entry1 = alloc_rank1[ENTRY_W-1:0];

  // ---------------------------------------------------------------------------
  // Wake pick
  // ---------------------------------------------------------------------------
  // The lowest woken entry is registered before it reads the table. A
  // granted pick is replaced by the lowest other woken entry, so the grant
  // only selects between two ready choices.
  logic [ENTRY_W:0]     woken_rank;
  logic [ENTRY_W:0]     woken_other_rank;
  logic [ENTRY_W:0]     wake_pick_next;

  assign woken_rank       = lowest_set(MAX_LINES'(is_woken));
  assign woken_other_rank = lowest_set(MAX_LINES'(is_woken) & ~MAX_LINES'(wake_pick_select));
  assign wake_pick_next   = wake_grant ? woken_other_rank : woken_rank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_pick_valid <= 1'b0;
    end else begin
      wake_pick_valid <= !wake_pick_next[ENTRY_W];
    end
  end

  always_ff @(posedge clk) begin
    wake_pick_entry <= wake_pick_next[ENTRY_W-1:0];
  end

  assign wake_valid = wake_pick_valid;
  assign wake_entry = wake_pick_entry;

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------
  // Each port is a decoded AND-OR over the entries, which maps to about half
  // the cells of an index mux tree.
  logic [N-1:0]         key_rd_select;
  logic [N-1:0]         cpl_select;
  logic [N-1:0]         cpl_high_select;
  logic [N-1:0]         wake_out_select;
  logic [RA_PAGE_W-1:0] wake_ra_page;
  logic [11:5]          wake_ea_low;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      key_rd_select[e]   = key_rd_entry == ENTRY_W'(e);
      cpl_select[e]      = cpl_pick_entry == ENTRY_W'(e);
      cpl_high_select[e] = cpl_high_entry == ENTRY_W'(e);
      wake_out_select[e] = wake_pick_entry == ENTRY_W'(e);
    end
  end

  always_comb begin
    key_rd_pasid    = '0;
    key_rd_page     = '0;
    cpl_opcode      = '0;
    cpl_size        = '0;
    cpl_dtag        = '0;
    cpl_status      = '0;
    cpl_high_opcode = '0;
    cpl_high_size   = '0;
    cpl_high_dtag   = '0;
    cpl_high_status = '0;
    wake_opcode     = '0;
    wake_size       = '0;
    wake_ra_page    = '0;
    wake_ea_low     = '0;
    for (int e = 0; e < N; e++) begin
      key_rd_pasid    = key_rd_pasid | (ent_pasid[e] & {PASID_W{key_rd_select[e]}});
      key_rd_page     = key_rd_page | (ent_page[e] & {PAGE_W{key_rd_select[e]}});
      cpl_opcode      = cpl_opcode | (ent_opcode[e] & {2{cpl_select[e]}});
      cpl_size        = cpl_size | (ent_size[e] & {2{cpl_select[e]}});
      cpl_dtag        = cpl_dtag | (ent_dtag[e] & {DTAG_W{cpl_select[e]}});
      cpl_status      = cpl_status | (ent_status[e] & {2{cpl_select[e]}});
      cpl_high_opcode = cpl_high_opcode | (ent_opcode[e] & {2{cpl_high_select[e]}});
      cpl_high_size   = cpl_high_size | (ent_size[e] & {2{cpl_high_select[e]}});
      cpl_high_dtag   = cpl_high_dtag | (ent_dtag[e] & {DTAG_W{cpl_high_select[e]}});
      cpl_high_status = cpl_high_status | (ent_status[e] & {2{cpl_high_select[e]}});
      wake_opcode     = wake_opcode | (ent_opcode[e] & {2{wake_out_select[e]}});
      wake_size       = wake_size | (ent_size[e] & {2{wake_out_select[e]}});
      wake_ra_page    = wake_ra_page | (ent_ra[e] & {RA_PAGE_W{wake_out_select[e]}});
      wake_ea_low     = wake_ea_low | (ent_ea_low[e] & {7{wake_out_select[e]}});
    end
  end

  assign wake_addr = size_align({wake_ra_page, wake_ea_low}, wake_size);

  // ---------------------------------------------------------------------------
  // Status vectors
  // ---------------------------------------------------------------------------
  logic [N-1:0] issued_read;
  logic [N-1:0] issued_write;
  logic [N-1:0] done_ready;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      issued_read[e]  = is_accepted[e] && ent_opcode[e] == CMD_READ;
      issued_write[e] = is_accepted[e] && ent_opcode[e] == CMD_WRITE;
    end
  end

  assign ent_issued_read  = MAX_LINES'(issued_read);
  assign ent_issued_write = MAX_LINES'(issued_write);
  assign done_ready       = is_done & ~wdata_wait;
  assign ent_done         = MAX_LINES'(done_ready);
  assign snap_busy        = |snap;
  assign tracker_empty    = &is_free;

  // ---------------------------------------------------------------------------
  // Fault events
  // ---------------------------------------------------------------------------
  // Registered, so that the C4 decision does not run on into the counters.
  // The key is taken from the wake side whenever that side faults, so the
  // 72-bit select never waits for the C4 decision. alp_walk holds
  // key_rd_entry on the entry of a wake or a fault.
  logic wake_fault;

  assign wake_fault = (|(wake_select & ~wake_perm_ok)) || wk_fault_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_fault <= 2'b00;
    end else begin
      ev_fault <= {wake_fault, c4_fault};
    end
  end

  always_ff @(posedge clk) begin
    ev_fault_pasid <= wake_fault ? key_rd_pasid : lk_pasid;
    ev_fault_page  <= wake_fault ? key_rd_page : lk_ea[63:12];
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_commit_or_flush: assert property (@(posedge clk) disable iff (!rst_n)
    !(cmd_commit && c4_flush));

  a_no_commit_on_sram_write: assert property (@(posedge clk) disable iff (!rst_n)
    xl_flush |-> !cmd_commit);

  a_issue_unblocked: assert property (@(posedge clk) disable iff (!rst_n)
    (c4_issue || miss_go) |-> !iv_block);

  a_c3_key_moves: assert property (@(posedge clk) disable iff (!rst_n)
    lk_valid |-> {lk_pasid, lk_ea[63:12]} == $past({c3_pasid, c3_page}));

  a_outcome_reserved: assert property (@(posedge clk) disable iff (!rst_n)
    outcome_valid |-> ent_state[outcome_entry] == ENT_RESERVED);

  a_wake_pick_woken: assert property (@(posedge clk) disable iff (!rst_n)
    wake_pick_valid |-> is_woken[wake_pick_entry]);

  a_issue_slot_free: assert property (@(posedge clk) disable iff (!rst_n)
    c4_issue |-> (c4_slot_free && !wake_valid));

  a_lookup_reserved: assert property (@(posedge clk) disable iff (!rst_n)
    lk_valid |-> ent_state[lk_entry] == ENT_RESERVED);

  a_alloc_lowest_free: assert property (@(posedge clk) disable iff (!rst_n)
    {alloc_rank1, alloc_rank0} == lowest_two(MAX_LINES'(is_free)));

  a_take0_offered: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_take0 |-> alloc_ready0);

  a_take1_offered: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_take1 |-> (alloc_take0 && alloc_ready1));

  a_wdata_awaited: assert property (@(posedge clk) disable iff (!rst_n)
    wdata_last_valid |-> wdata_wait[wdata_last_entry]);

  a_wake_waiting: assert property (@(posedge clk) disable iff (!rst_n)
    wk_wake_valid |-> (ent_state[wk_wake_entry] == ENT_WAIT_WALK && key_rd_entry == wk_wake_entry
                       && !wk_fault_valid));

  a_fault_waiting: assert property (@(posedge clk) disable iff (!rst_n)
    wk_fault_valid |-> (ent_state[wk_fault_entry] == ENT_WAIT_WALK && key_rd_entry == wk_fault_entry));

  a_grant_offered: assert property (@(posedge clk) disable iff (!rst_n)
    wake_grant |-> wake_valid);

  a_accept_issued: assert property (@(posedge clk) disable iff (!rst_n)
    (req_accept_valid && !req_accept_tag[6]) |-> ent_state[req_accept_tag[ENTRY_W-1:0]] == ENT_ISSUED);

  a_read_beat_issued: assert property (@(posedge clk) disable iff (!rst_n)
    rd_beat_valid |-> issued_read[rd_beat_entry]);

  a_write_ack_issued: assert property (@(posedge clk) disable iff (!rst_n)
    wr_ack_valid |-> issued_write[wr_ack_entry]);

  a_pick_done: assert property (@(posedge clk) disable iff (!rst_n)
    cpl_pick |-> (is_done[cpl_pick_entry] && !wdata_wait[cpl_pick_entry]));

  a_pick_high_done: assert property (@(posedge clk) disable iff (!rst_n)
    cpl_pick_high |-> (is_done[cpl_high_entry] && !wdata_wait[cpl_high_entry]));

  a_release_sending: assert property (@(posedge clk) disable iff (!rst_n)
    cpl_release |-> ent_state[cpl_release_entry] == ENT_SENDING);

  for (genvar e = 0; e < N; e++) begin : gen_check
    a_compare_flag: assert property (@(posedge clk) disable iff (!rst_n)
      in_compare[e] == (ent_state[e] == ENT_WAIT_WALK || ent_state[e] == ENT_WOKEN));

    // the split check is exact: no entry in the compare set matches a
    // command that issues or walks
    a_issue_independent: assert property (@(posedge clk) disable iff (!rst_n)
      (c4_issue || miss_go) |-> !(compare_set[e] && {ent_pasid[e], ent_page[e]} == {lk_pasid, lk_ea[63:12]}));

    a_outcome_alone: assert property (@(posedge clk) disable iff (!rst_n)
      outcome_select[e] |-> !(lk_select[e] || take0_select[e] || take1_select[e] || wake_select[e]
                              || fault_select[e] || grant_select[e] || accept_select[e] || beat_select[e]
                              || ack_select[e] || pick_select[e] || release_select[e]));

    a_woken_offered: assert property (@(posedge clk) disable iff (!rst_n)
      (is_woken[e] && !grant_select[e]) |=> wake_pick_valid);

    a_snap_translation: assert property (@(posedge clk) disable iff (!rst_n)
      snap[e] |-> (is_woken[e] || is_issued[e]));

    a_not_picked_and_free: assert property (@(posedge clk) disable iff (!rst_n)
      is_free[e] |-> !(pick_select[e] || accept_select[e] || beat_select[e] || ack_select[e] || lk_select[e]));
  end

endmodule
