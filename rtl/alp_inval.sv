// ============================================================================
// alp_inval.sv  invalidation queue, cache clear and drain
// ============================================================================

module alp_inval
  import alp_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 init_done,

  // fabric invalidations
  input  logic                 fab_inv_valid,
  output logic                 fab_inv_ready,
  input  logic [3:0]           fab_inv_id,
  input  logic [1:0]           fab_inv_scope,
  input  logic [PASID_W-1:0]   fab_inv_pasid,
  input  logic [PAGE_W-1:0]    fab_inv_page,
  input  logic [1:0]           fab_inv_size,

  output logic                 fab_invdone_valid,
  input  logic                 fab_invdone_ready,
  output logic [3:0]           fab_invdone_id,

  // dependency check, C3 part registered into C4
  input  logic [PASID_W-1:0]   c3_pasid,
  input  logic [PAGE_W-1:0]    c3_page,
  input  logic [PASID_W-1:0]   lk_pasid,
  input  logic [PAGE_W-1:0]    lk_page,
  output logic                 iv_block,
  output logic                 inv_accept,

  // walks against held invalidations
  input  logic [PASID_W-1:0]   walk_pasid,
  input  logic [PAGE_W-1:0]    walk_page,
  output logic                 walk_covered,
  input  logic                 walk_check_busy,

  // cache clear
  output logic                 iv_clear_valid,
  output logic [1:0]           iv_clear_scope,
  output logic [PASID_W-1:0]   iv_clear_pasid,
  output logic [PAGE_W-1:0]    iv_clear_page,
  output logic [1:0]           iv_clear_size,
  input  logic                 iv_clear_done,

  // tracker snapshot
  output logic                 snap_take,
  input  logic                 snap_busy,

  // status and events
  output logic                 inv_busy,
  output logic                 ev_inv_done
);

  localparam int QUEUE_DEPTH = 4;
  localparam int MAX_HELD    = 5;

  typedef struct packed {
    logic [3:0]         id;
    logic [1:0]         scope;
    logic [PASID_W-1:0] pasid;
    logic [PAGE_W-1:0]  page;
    logic [1:0]         size;
  } inval_t;

  typedef enum logic [1:0] {
    PH_SNAP  = 2'd0,
    PH_CLEAR = 2'd1,
    PH_DRAIN = 2'd2,
    PH_DONE  = 2'd3
  } phase_t;

  // ---------------------------------------------------------------------------
  // Coverage of a command key
  // ---------------------------------------------------------------------------
  // Flat equalities on the page split at the page-size boundaries, so the
  // size only enables groups and adds no depth to the compare.
  function automatic logic covers(input logic [1:0]         scope,
                                  input logic [PASID_W-1:0] pasid,
                                  input logic [PAGE_W-1:0]  page,
                                  input logic [1:0]         size,
                                  input logic [PASID_W-1:0] key_pasid,
                                  input logic [PAGE_W-1:0]  key_page);
    logic pasid_equal;
    logic high_equal;
    logic mid_equal;
    logic low_equal;
    logic base_equal;
    logic page_equal;
    pasid_equal = pasid == key_pasid;
    high_equal  = page[51:18] == key_page[51:18];
    mid_equal   = page[17:9] == key_page[17:9];
    low_equal   = page[8:4] == key_page[8:4];
    base_equal  = page[3:0] == key_page[3:0];
    page_equal  = high_equal
                  && (mid_equal || size == PG_1G)
                  && (low_equal || size[1])
                  && (base_equal || size != PG_4K);
    return scope[1] || (pasid_equal && (scope[0] || page_equal));
  endfunction

  // ---------------------------------------------------------------------------
  // Pin register
  // ---------------------------------------------------------------------------
  // Fields load every cycle and move on to the queue in the next one.
  logic   pin_valid;
  inval_t pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= fab_inv_valid && fab_inv_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin <= '{id: fab_inv_id, scope: fab_inv_scope, pasid: fab_inv_pasid, page: fab_inv_page,
             size: fab_inv_size};
  end

  assign inv_accept = pin_valid;

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  logic [QUEUE_DEPTH-1:0] queue_valid;
  inval_t                 queue_slot [QUEUE_DEPTH];
  logic [1:0]             queue_wr_ptr;
  logic [1:0]             queue_rd_ptr;
  logic                   queue_pop;

  // active invalidation
  logic                   active_valid;
  inval_t                 active;
  phase_t                 phase;
  logic                   invdone_valid;

  assign queue_pop = !active_valid && queue_valid[queue_rd_ptr];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid  <= '0;
      queue_wr_ptr <= '0;
      queue_rd_ptr <= '0;
    end else begin
      if (queue_pop) begin
        queue_valid[queue_rd_ptr] <= 1'b0;
        queue_rd_ptr              <= queue_rd_ptr + 2'd1;
      end
      if (pin_valid) begin
        queue_valid[queue_wr_ptr] <= 1'b1;
        queue_wr_ptr              <= queue_wr_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      queue_slot[queue_wr_ptr] <= pin;
    end
  end

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------
  // Ready is registered and counts a transfer in the current cycle whenever
  // it is offered, so neither fabric input reaches it.
  logic [2:0] held;

  always_comb begin
    held = {2'b00, pin_valid} + {2'b00, active_valid};
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      held = held + {2'b00, queue_valid[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_inv_ready <= 1'b0;
    end else begin
      fab_inv_ready <= init_done && (held + {2'b00, fab_inv_ready}) < 3'(MAX_HELD);
    end
  end

  assign inv_busy = pin_valid || (|queue_valid) || active_valid;

  // ---------------------------------------------------------------------------
  // Active invalidation
  // ---------------------------------------------------------------------------
  // The snapshot is taken a cycle before the clear starts, so a refill that
  // is written in that cycle is already held by a snapshotted entry.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid  <= 1'b0;
      phase         <= PH_SNAP;
      invdone_valid <= 1'b0;
      ev_inv_done   <= 1'b0;
    end else begin
      ev_inv_done <= invdone_valid && fab_invdone_ready;
      if (queue_pop) begin
        active_valid <= 1'b1;
        phase        <= PH_SNAP;
      end
      if (active_valid && phase == PH_SNAP) begin
        phase <= PH_CLEAR;
      end
      if (active_valid && phase == PH_CLEAR && iv_clear_done) begin
        phase <= PH_DRAIN;
      end
      if (active_valid && phase == PH_DRAIN && !snap_busy && !walk_check_busy) begin
        phase         <= PH_DONE;
        invdone_valid <= 1'b1;
      end
      if (invdone_valid && fab_invdone_ready) begin
        active_valid  <= 1'b0;
        invdone_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      active <= queue_slot[queue_rd_ptr];
    end
  end

  assign snap_take         = active_valid && phase == PH_SNAP;
  assign iv_clear_valid    = active_valid && phase == PH_CLEAR;
  assign iv_clear_scope    = active.scope;
  assign iv_clear_pasid    = active.pasid;
  assign iv_clear_page     = active.page;
  assign iv_clear_size     = active.size;
  assign fab_invdone_valid = invdone_valid;
  assign fab_invdone_id    = active.id;

  // ---------------------------------------------------------------------------
  // Dependency block
  // ---------------------------------------------------------------------------
  // Every invalidation held in C4 was either held while the command was in
  // C3 or has just landed in the pin register, so C3 checks all held ones
  // and C4 adds one compare against the pin register. The active one blocks
  // until its completion has been taken. One that completes between C3 and
  // C4 only costs a replay.
  logic [QUEUE_DEPTH+1:0] covered_c3;
  logic                   block_c3;
  logic                   block_pin;

  always_comb begin
    covered_c3[0] = pin_valid && covers(pin.scope, pin.pasid, pin.page, pin.size, c3_pasid, c3_page);
    covered_c3[1] = active_valid && covers(active.scope, active.pasid, active.page, active.size, c3_pasid, c3_page);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      covered_c3[i+2] = queue_valid[i]
                        && covers(queue_slot[i].scope, queue_slot[i].pasid, queue_slot[i].page, queue_slot[i].size,
                                  c3_pasid, c3_page);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_c3 <= 1'b0;
    end else begin
      block_c3 <= |covered_c3;
    end
  end

  assign block_pin = pin_valid && covers(pin.scope, pin.pasid, pin.page, pin.size, lk_pasid, lk_page);
  assign iv_block  = block_c3 || block_pin;

  // ---------------------------------------------------------------------------
  // Walk key against held invalidations
  // ---------------------------------------------------------------------------
  logic [QUEUE_DEPTH+1:0] covered_walk;

  always_comb begin
    covered_walk[0] = pin_valid && covers(pin.scope, pin.pasid, pin.page, pin.size, walk_pasid, walk_page);
    covered_walk[1] = active_valid && covers(active.scope, active.pasid, active.page, active.size, walk_pasid, walk_page);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      covered_walk[i+2] = queue_valid[i]
                          && covers(queue_slot[i].scope, queue_slot[i].pasid, queue_slot[i].page, queue_slot[i].size,
                                    walk_pasid, walk_page);
    end
  end

  assign walk_covered = |covered_walk;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_held_limit: assert property (@(posedge clk) disable iff (!rst_n)
    held <= 3'(MAX_HELD));

  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    pin_valid |-> (!queue_valid[queue_wr_ptr] || (queue_pop && queue_wr_ptr == queue_rd_ptr)));

  a_clear_done_expected: assert property (@(posedge clk) disable iff (!rst_n)
    iv_clear_done |-> iv_clear_valid);

  a_invdone_held: assert property (@(posedge clk) disable iff (!rst_n)
    (fab_invdone_valid && !fab_invdone_ready) |=> (fab_invdone_valid && $stable(fab_invdone_id)));

  a_done_phase: assert property (@(posedge clk) disable iff (!rst_n)
    invdone_valid |-> (active_valid && phase == PH_DONE));

  // the split check still covers every invalidation held in C4
  a_block_held: assert property (@(posedge clk) disable iff (!rst_n)
    (active_valid && covers(active.scope, active.pasid, active.page, active.size, lk_pasid, lk_page)) |-> iv_block);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_check
    a_block_queued: assert property (@(posedge clk) disable iff (!rst_n)
      (queue_valid[i] && covers(queue_slot[i].scope, queue_slot[i].pasid, queue_slot[i].page, queue_slot[i].size,
                                lk_pasid, lk_page)) |-> iv_block);
  end

endmodule
