// ============================================================================
// alp_egress_req.sv  fabric request register and write data
// ============================================================================

module alp_egress_req
  import alp_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  // fabric requests
  output logic                 fab_req_valid,
  input  logic                 fab_req_ready,
  output logic [1:0]           fab_req_opcode,
  output logic [6:0]           fab_req_tag,
  output logic [55:0]          fab_req_addr,
  output logic [1:0]           fab_req_size,
  output logic [19:0]          fab_req_pasid,
  output logic                 req_accept_valid,
  output logic [6:0]           req_accept_tag,

  // fabric write data
  output logic                 fab_wd_valid,
  input  logic                 fab_wd_ready,
  output logic [255:0]         fab_wd_data,
  output logic                 fab_wd_last,

  // walk requests
  input  logic                 walk_valid,
  input  logic [ENTRY_W-1:0]   walk_entry,
  input  logic [PASID_W-1:0]   walk_pasid,
  input  logic [PAGE_W-1:0]    walk_page,
  output logic                 walk_grant,

  // woken entries
  input  logic                 wake_valid,
  input  logic [ENTRY_W-1:0]   wake_entry,
  input  logic [1:0]           wake_opcode,
  input  logic [1:0]           wake_size,
  input  logic [55:5]          wake_addr,
  output logic                 wake_grant,

  // C4 issue
  output logic                 c4_slot_free,
  input  logic                 c4_issue,
  input  logic [ENTRY_W-1:0]   c4_entry,
  input  logic [1:0]           c4_opcode,
  input  logic [1:0]           c4_size,
  input  logic [55:5]          c4_addr,

  // write buffer
  input  logic                 wb_wr_valid,
  input  logic [ENTRY_W-1:0]   wb_wr_line,
  input  logic [1:0]           wb_wr_beat,
  output logic                 wb_rd_valid,
  output logic [ENTRY_W-1:0]   wb_rd_line,
  output logic [1:0]           wb_rd_beat,
  input  logic                 wb_rd_ready,
  input  logic                 wb_rd_data_valid,
  input  logic [255:0]         wb_rd_data,

  // line release
  input  logic                 cpl_release,
  input  logic [ENTRY_W-1:0]   cpl_release_entry
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int N          = TRACKER_ENTRIES;
  localparam int WDQ_PTR_W  = ENTRY_W + 1;   // place and wrap bit
  localparam int BEATS      = 8;     // write beats scheduled ahead of fab_wd
  localparam int BEAT_PTR_W = 4;
  localparam int STAGES     = 4;     // write data registers behind fab_wd

  function automatic logic [1:0] final_beat(input logic [1:0] size);
    case (size)
      2'd0:    final_beat = 2'd0;
      2'd1:    final_beat = 2'd1;
      default: final_beat = 2'd3;
    endcase
  endfunction

  // next place of the write order queue, which wraps after the last entry
  function automatic logic [WDQ_PTR_W-1:0] next_place(input logic [WDQ_PTR_W-1:0] ptr);
    if (ptr[ENTRY_W-1:0] == ENTRY_W'(N - 1)) begin
      return {!ptr[ENTRY_W], ENTRY_W'(0)};
    end
    return ptr + 1'b1;
  endfunction

  function automatic logic [1:0] first_of_four(input logic [3:0] mask);
    casez (mask)
      4'b???1: first_of_four = 2'd0;
      4'b??10: first_of_four = 2'd1;
      4'b?100: first_of_four = 2'd2;
      default: first_of_four = 2'd3;
    endcase
  endfunction

  // oldest set bit of 8 counted from a start slot
  function automatic logic [2:0] oldest_slot(input logic [7:0] mask, input logic [2:0] start);
    logic [7:0] upper;
    logic [7:0] pool;
    upper = mask & (8'hFF << start);
    pool  = upper != 8'd0 ? upper : mask;
    if (pool[3:0] != 4'd0) begin
      oldest_slot = {1'b0, first_of_four(pool[3:0])};
    end else begin
      oldest_slot = {1'b1, first_of_four(pool[7:4])};
    end
  endfunction

  // ===========================================================================
  // Requests
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Source select
  // ---------------------------------------------------------------------------
  // The grants and the C4 slot depend only on the held register, never on
  // fab_req_ready, so the tracker sees no path from the fabric pins.
  logic               req_held_valid;
  logic               req_room;
  logic               req_load;
  logic [ENTRY_W-1:0] source_entry;
  logic [1:0]         source_opcode;
  logic [1:0]         source_size;
  logic [55:5]        source_addr;
  logic [1:0]         new_opcode;
  logic [6:0]         new_tag;
  logic [55:0]        new_addr;
  logic [1:0]         new_size;
  logic [19:0]        new_pasid;
  logic               new_write;

  assign req_room     = !req_held_valid;
  assign walk_grant   = walk_valid && req_room;
  assign wake_grant   = wake_valid && req_room && !walk_valid;
  assign c4_slot_free = req_room && !walk_valid && !wake_valid;
  assign req_load     = walk_grant || wake_grant || c4_issue;

  assign source_entry  = wake_grant ? wake_entry  : c4_entry;
  assign source_opcode = wake_grant ? wake_opcode : c4_opcode;
  assign source_size   = wake_grant ? wake_size   : c4_size;
  assign source_addr   = wake_grant ? wake_addr   : c4_addr;

  // the tracker keeps the link opcode of a command
  assign new_write  = !walk_grant && source_opcode == CMD_WRITE;
  assign new_opcode = walk_grant ? FAB_WALK : (new_write ? FAB_WRITE : FAB_READ);
  assign new_tag    = walk_grant ? {1'b1, walk_entry} : {1'b0, source_entry};
  assign new_addr   = walk_grant ? {4'b0000, walk_page} : {source_addr, 5'b00000};
  assign new_size   = walk_grant ? 2'd0 : source_size;
  assign new_pasid  = walk_grant ? walk_pasid : '0;

  // ---------------------------------------------------------------------------
  // Request queue
  // ---------------------------------------------------------------------------
  // Two entries: the pin register and one held behind it.
  logic        req_head_free;
  logic [1:0]  held_opcode;
  logic [6:0]  held_tag;
  logic [55:0] held_addr;
  logic [1:0]  held_size;
  logic [19:0] held_pasid;

  assign req_head_free = !fab_req_valid || fab_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_req_valid  <= 1'b0;
      fab_req_opcode <= 2'd0;
      fab_req_tag    <= 7'd0;
      fab_req_size   <= 2'd0;
      req_held_valid <= 1'b0;
    end else if (req_head_free) begin
      if (req_held_valid) begin
        fab_req_valid  <= 1'b1;
        fab_req_opcode <= held_opcode;
        fab_req_tag    <= held_tag;
        fab_req_size   <= held_size;
        req_held_valid <= 1'b0;
      end else begin
        fab_req_valid  <= req_load;
        fab_req_opcode <= new_opcode;
        fab_req_tag    <= new_tag;
        fab_req_size   <= new_size;
      end
    end else if (req_load) begin
      req_held_valid <= 1'b1;
    end
  end

  // Accepted requests, for the response check. The transfer is registered
  // so that fab_req_ready has no path into the tracker.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_accept_valid <= 1'b0;
    end else begin
      req_accept_valid <= fab_req_valid && fab_req_ready;
    end
  end

  always_ff @(posedge clk) begin
    req_accept_tag <= fab_req_tag;
  end

  always_ff @(posedge clk) begin
    if (req_head_free) begin
      fab_req_addr  <= req_held_valid ? held_addr : new_addr;
      fab_req_pasid <= req_held_valid ? held_pasid : new_pasid;
    end
    // The held register follows the sources while it is empty, so the late
    // C4 issue reaches only its valid bit.
    if (!req_held_valid) begin
      held_opcode <= new_opcode;
      held_tag    <= new_tag;
      held_addr   <= new_addr;
      held_size   <= new_size;
      held_pasid  <= new_pasid;
    end
  end

  // ===========================================================================
  // Write data
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Write order queue
  // ---------------------------------------------------------------------------
  // One place for each write request, in request order. Every write in the
  // queue holds its own tracker entry, so the queue never fills. The C4
  // decision is too late to reach the queue, so a write is pushed in the
  // cycle after its load, from whichever request register took it: the held
  // one if that is now valid, since a load finds it empty.
  logic                 req_fresh;
  logic [1:0]           fresh_opcode;
  logic [ENTRY_W-1:0]   fresh_tag;
  logic [1:0]           fresh_size;
  logic [WDQ_PTR_W-1:0] order_wr_ptr;
  logic [WDQ_PTR_W-1:0] order_rd_ptr;
  logic [ENTRY_W-1:0]   order_line [N];
  logic [1:0]           order_size [N];
  logic                 order_push;
  logic                 order_empty;
  logic [ENTRY_W-1:0]   order_head_line;
  logic [1:0]           order_head_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_fresh <= 1'b0;
    end else begin
      req_fresh <= req_load;
    end
  end

  assign fresh_opcode    = req_held_valid ? held_opcode : fab_req_opcode;
  assign fresh_tag       = req_held_valid ? held_tag[ENTRY_W-1:0] : fab_req_tag[ENTRY_W-1:0];
  assign fresh_size      = req_held_valid ? held_size : fab_req_size;
  assign order_push      = req_fresh && fresh_opcode == FAB_WRITE;
  assign order_empty     = order_wr_ptr == order_rd_ptr;
  assign order_head_line = order_line[order_rd_ptr[ENTRY_W-1:0]];
  assign order_head_size = order_size[order_rd_ptr[ENTRY_W-1:0]];

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_line[order_wr_ptr[ENTRY_W-1:0]] <= fresh_tag;
      order_size[order_wr_ptr[ENTRY_W-1:0]] <= fresh_size;
    end
  end

  // ---------------------------------------------------------------------------
  // Beats present in the write buffer
  // ---------------------------------------------------------------------------
  // Marked from a registered copy of the ingress write. The write reaches
  // the SRAM in its own cycle, so a read may start once the copy is seen.
  logic               seen_valid;
  logic [ENTRY_W-1:0] seen_line;
  logic [1:0]         seen_beat;
  logic [3:0]         present [N];
  logic               read_accept;
  logic               taken_valid;
  logic [ENTRY_W-1:0] taken_line;
  logic [1:0]         taken_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= 1'b0;
    end else begin
      seen_valid <= wb_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    seen_line <= wb_wr_line;
    seen_beat <= wb_wr_beat;
  end

  // a beat read out is cleared a cycle later, also from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= read_accept;
    end
  end

  always_ff @(posedge clk) begin
    taken_line <= wb_rd_line;
    taken_beat <= wb_rd_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int line = 0; line < N; line++) begin
        present[line] <= 4'b0000;
      end
    end else begin
      for (int line = 0; line < N; line++) begin
        for (int beat = 0; beat < 4; beat++) begin
          if (cpl_release && cpl_release_entry == ENTRY_W'(line)) begin
            present[line][beat] <= 1'b0;
          end else if (taken_valid && taken_line == ENTRY_W'(line) && taken_beat == 2'(beat)) begin
            present[line][beat] <= 1'b0;
          end else if (seen_valid && seen_line == ENTRY_W'(line) && seen_beat == 2'(beat)) begin
            present[line][beat] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat scheduling
  // ---------------------------------------------------------------------------
  // Beats are listed in fab_wd order up to BEATS ahead. Any listed beat that
  // is present may be read, so a read can avoid the bank that ingress is
  // writing in this cycle. Two beats of a write are listed in a cycle where
  // there is room, because reads and fab_wd both move one beat a cycle and
  // the list would otherwise never refill after a short order queue.
  logic [1:0]            list_beat;
  logic [1:0]            list_next;
  logic                  list_final;
  logic                  list_next_final;
  logic                  list_done;
  logic                  beat_list;
  logic                  list_two;
  logic [2:0]            list_slot;
  logic [2:0]            list_next_slot;
  logic [BEAT_PTR_W-1:0] beat_head_ptr;
  logic [BEAT_PTR_W-1:0] beat_tail_ptr;
  logic [BEAT_PTR_W-1:0] beat_count;
  logic [ENTRY_W-1:0]    beat_line   [BEATS];
  logic [1:0]            beat_number [BEATS];
  logic [BEATS-1:0]      beat_last;
  logic [BEATS-1:0]      beat_listed;
  logic [3:0]            beat_bank   [BEATS];
  logic [1:0]            list_bank;
  logic [1:0]            list_next_bank;
  logic [BEATS-1:0]      beat_present;
  logic [BEATS-1:0]      beat_issued;
  logic [BEATS-1:0]      beat_arrived;
  logic [1:0]            beat_stage  [BEATS];

  assign beat_count = beat_tail_ptr - beat_head_ptr;
  assign list_next       = list_beat + 2'd1;
  assign list_final      = list_beat == final_beat(order_head_size);
  assign list_next_final = list_next == final_beat(order_head_size);
  assign beat_list       = !order_empty && beat_count != BEAT_PTR_W'(BEATS);
  assign list_two        = beat_list && !list_final && beat_count < BEAT_PTR_W'(BEATS - 1);
  assign list_done       = list_two ? list_next_final : list_final;
  assign list_slot       = beat_tail_ptr[2:0];
  assign list_next_slot  = beat_tail_ptr[2:0] + 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_wr_ptr <= '0;
      order_rd_ptr <= '0;
      list_beat    <= 2'd0;
    end else begin
      if (order_push) begin
        order_wr_ptr <= next_place(order_wr_ptr);
      end
      if (beat_list) begin
        if (list_done) begin
          order_rd_ptr <= next_place(order_rd_ptr);
          list_beat    <= 2'd0;
        end else begin
          list_beat <= list_two ? list_beat + 2'd2 : list_next;
        end
      end
    end
  end

  assign list_bank      = order_head_line[1:0] + list_beat;
  assign list_next_bank = order_head_line[1:0] + list_next;

  always_ff @(posedge clk) begin
    if (beat_list) begin
      beat_line[list_slot]   <= order_head_line;
      beat_number[list_slot] <= list_beat;
      beat_last[list_slot]   <= list_final;
      for (int b = 0; b < 4; b++) begin
        beat_bank[list_slot][b] <= list_bank == 2'(b);
      end
    end
    if (list_two) begin
      beat_line[list_next_slot]   <= order_head_line;
      beat_number[list_next_slot] <= list_next;
      beat_last[list_next_slot]   <= list_next_final;
      for (int b = 0; b < 4; b++) begin
        beat_bank[list_next_slot][b] <= list_next_bank == 2'(b);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer reads
  // ---------------------------------------------------------------------------
  // A read never goes to the bank that ingress writes in the same cycle, so
  // the buffer always accepts it. The ingress write comes from registers.
  logic [3:0]        write_bank;
  logic [BEATS-1:0]  beat_open;
  logic [BEATS-1:0]  beat_clear;
  logic [2:0]        oldest_open;
  logic              read_found;
  logic              read_skips;
  logic [2:0]        read_slot;
  logic [2:0]        read_inflight;
  logic [STAGES-1:0] stage_busy;
  logic [1:0]        stage_free;
  logic              stage_any;
  logic              stage_two;
  logic [255:0]      stage_data [STAGES];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      write_bank[b] = wb_wr_valid && wb_wr_line[1:0] + wb_wr_beat == 2'(b);
    end
    for (int k = 0; k < BEATS; k++) begin
      beat_open[k]  = beat_listed[k] && !beat_issued[k];
      beat_clear[k] = beat_open[k] && beat_present[k] && (beat_bank[k] & write_bank) == 4'b0000;
    end
  end

  // A beat that passes an older unread one needs two free data registers,
  // so the oldest always finds one.
  assign oldest_open = oldest_slot(beat_open, beat_head_ptr[2:0]);
  assign read_slot   = oldest_slot(beat_clear, beat_head_ptr[2:0]);
  assign read_found  = beat_clear != '0;
  assign read_skips  = !beat_clear[oldest_open];

  always_comb begin
    stage_free = 2'd0;
    for (int i = STAGES - 1; i >= 0; i--) begin
      if (!stage_busy[i]) begin
        stage_free = 2'(i);
      end
    end
  end

  always_comb begin
    stage_two = 1'b0;
    for (int i = 0; i < STAGES; i++) begin
      for (int j = i + 1; j < STAGES; j++) begin
        if (!stage_busy[i] && !stage_busy[j]) begin
          stage_two = 1'b1;
        end
      end
    end
  end

  assign stage_any   = stage_busy != {STAGES{1'b1}};
  assign wb_rd_valid = read_found && (read_skips ? stage_two : stage_any);
  assign wb_rd_line  = beat_line[read_slot];
  assign wb_rd_beat  = beat_number[read_slot];
  assign read_accept = wb_rd_valid;

  // ---------------------------------------------------------------------------
  // Write data register
  // ---------------------------------------------------------------------------
  // fab_wd_ready only pops the queue: it frees the head beat and its data
  // register, and the reads above look at registered state alone.
  logic [2:0] head_slot;
  logic       head_ready;
  logic       wd_free;
  logic       wd_load;

  assign head_slot  = beat_head_ptr[2:0];
  assign head_ready = beat_count != '0
                      && (beat_arrived[head_slot] || (wb_rd_data_valid && read_inflight == head_slot));
  assign wd_free    = !fab_wd_valid || fab_wd_ready;
  assign wd_load    = wd_free && head_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_wd_valid <= 1'b0;
      fab_wd_last  <= 1'b0;
    end else if (wd_free) begin
      fab_wd_valid <= head_ready;
      fab_wd_last  <= beat_last[head_slot];
    end
  end

  // The data register is gated rather than enabled, so that fab_wd_ready
  // reaches a few gate enables instead of the select of 256 data muxes
  logic wd_gclk;

  alp_clock_gate u_wd_cg (
    .clk     (clk),
    .en      (wd_load || !rst_n),
    .test_en (test_en),
    .gclk    (wd_gclk)
  );

  always_ff @(posedge wd_gclk) begin
    fab_wd_data <= beat_arrived[head_slot] ? stage_data[beat_stage[head_slot]] : wb_rd_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_head_ptr <= '0;
      beat_tail_ptr <= '0;
      beat_listed   <= '0;
      stage_busy    <= '0;
    end else begin
      if (beat_list) begin
        beat_tail_ptr          <= beat_tail_ptr + (list_two ? BEAT_PTR_W'(2) : BEAT_PTR_W'(1));
        beat_listed[list_slot] <= 1'b1;
      end
      if (list_two) begin
        beat_listed[list_next_slot] <= 1'b1;
      end
      if (wd_load) begin
        beat_head_ptr          <= beat_head_ptr + 1'b1;
        beat_listed[head_slot] <= 1'b0;
      end
      for (int i = 0; i < STAGES; i++) begin
        if (read_accept && stage_free == 2'(i)) begin
          stage_busy[i] <= 1'b1;
        end else if (wd_load && beat_stage[head_slot] == 2'(i)) begin
          stage_busy[i] <= 1'b0;
        end
      end
    end
  end

  // a listed beat takes its present bit along and then watches ingress
  always_ff @(posedge clk) begin
    for (int k = 0; k < BEATS; k++) begin
      if (beat_list && list_slot == 3'(k)) begin
        beat_present[k] <= present[order_head_line][list_beat]
                           || (seen_valid && seen_line == order_head_line && seen_beat == list_beat);
      end else if (list_two && list_next_slot == 3'(k)) begin
        beat_present[k] <= present[order_head_line][list_next]
                           || (seen_valid && seen_line == order_head_line && seen_beat == list_next);
      end else if (seen_valid && seen_line == beat_line[k] && seen_beat == beat_number[k]) begin
        beat_present[k] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_list) begin
      beat_issued[list_slot]  <= 1'b0;
      beat_arrived[list_slot] <= 1'b0;
    end
    if (list_two) begin
      beat_issued[list_next_slot]  <= 1'b0;
      beat_arrived[list_next_slot] <= 1'b0;
    end
    if (read_accept) begin
      beat_issued[read_slot] <= 1'b1;
      beat_stage[read_slot]  <= stage_free;
      read_inflight          <= read_slot;
    end
    if (wb_rd_data_valid) begin
      beat_arrived[read_inflight]           <= 1'b1;
      stage_data[beat_stage[read_inflight]] <= wb_rd_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_req_stable: assert property (@(posedge clk) disable iff (!rst_n)
    fab_req_valid && !fab_req_ready |=> fab_req_valid && $stable(fab_req_opcode) && $stable(fab_req_tag)
      && $stable(fab_req_addr) && $stable(fab_req_size) && $stable(fab_req_pasid));

  a_wd_stable: assert property (@(posedge clk) disable iff (!rst_n)
    fab_wd_valid && !fab_wd_ready |=> fab_wd_valid && $stable(fab_wd_data) && $stable(fab_wd_last));

  a_c4_slot: assert property (@(posedge clk) disable iff (!rst_n)
    c4_issue |-> c4_slot_free);

  a_order_room: assert property (@(posedge clk) disable iff (!rst_n)
    order_push |-> order_wr_ptr != {!order_rd_ptr[ENTRY_W], order_rd_ptr[ENTRY_W-1:0]});

  a_stage_room: assert property (@(posedge clk) disable iff (!rst_n)
    read_accept |-> !stage_busy[stage_free]);

  a_read_accepted: assert property (@(posedge clk) disable iff (!rst_n)
    wb_rd_valid |-> wb_rd_ready);

  a_listed_count: assert property (@(posedge clk) disable iff (!rst_n)
    $countones(beat_listed) == int'(beat_count));

  a_data_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    wd_load |-> beat_issued[head_slot]);

endmodule
