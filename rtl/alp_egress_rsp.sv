// ============================================================================
// alp_egress_rsp.sv  fabric responses in, response flits out
// ============================================================================

module alp_egress_rsp
  import alp_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 48
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 init_done,

  // link layer, egress
  output logic                 lnk_tx_valid,
  output logic [255:0]         lnk_tx_flit,
  input  logic                 lnk_tx_credit,

  // fabric responses
  input  logic                 fab_rsp_valid,
  output logic                 fab_rsp_ready,
  input  logic [1:0]           fab_rsp_opcode,
  input  logic [6:0]           fab_rsp_tag,
  input  logic [1:0]           fab_rsp_status,
  input  logic [255:0]         fab_rsp_data,
  input  logic                 fab_rsp_last,

  // response checking and tracker updates, zero at and above TRACKER_ENTRIES
  // verilator lint_off UNUSEDSIGNAL
  input  logic [MAX_LINES-1:0] ent_issued_read,
  input  logic [MAX_LINES-1:0] ent_issued_write,
  // verilator lint_on UNUSEDSIGNAL
  output logic                 rd_beat_valid,
  output logic [ENTRY_W-1:0]   rd_beat_entry,
  output logic                 rd_beat_last,
  output logic                 rd_beat_err,
  output logic                 wr_ack_valid,
  output logic [ENTRY_W-1:0]   wr_ack_entry,
  output logic                 wr_ack_err,

  // walk replies
  output logic                 wrp_valid,
  input  logic                 wrp_ready,
  output logic [ENTRY_W-1:0]   wrp_entry,
  output logic                 wrp_status,
  output logic [47:0]          wrp_data,

  // read buffer
  output logic                 rb_wr_valid,
  output logic [ENTRY_W-1:0]   rb_wr_line,
  output logic [1:0]           rb_wr_beat,
  output logic [255:0]         rb_wr_data,
  output logic                 rb_rd_valid,
  output logic [ENTRY_W-1:0]   rb_rd_line,
  output logic [1:0]           rb_rd_beat,
  input  logic                 rb_rd_ready,
  input  logic [3:0]           rb_rd_block,
  input  logic                 rb_wr_hold,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [MAX_LINES-1:0] rb_line_held,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                 rb_rd_data_valid,
  input  logic [255:0]         rb_rd_data,

  // completions
  input  logic [MAX_LINES-1:0] ent_done,
  output logic                 cpl_pick,
  output logic [ENTRY_W-1:0]   cpl_pick_entry,
  input  logic [1:0]           cpl_opcode,
  input  logic [1:0]           cpl_size,
  input  logic [DTAG_W-1:0]    cpl_dtag,
  input  logic [1:0]           cpl_status,
  output logic                 cpl_pick_high,
  output logic [ENTRY_W-1:0]   cpl_high_entry,
  input  logic [1:0]           cpl_high_opcode,
  input  logic [1:0]           cpl_high_size,
  input  logic [DTAG_W-1:0]    cpl_high_dtag,
  input  logic [1:0]           cpl_high_status,
  output logic                 cpl_release,
  output logic [ENTRY_W-1:0]   cpl_release_entry,

  // events
  output logic                 ev_err_rsp,
  output logic                 ev_err_status
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int N          = TRACKER_ENTRIES;
  localparam int GROUPS     = (N + 15) / 16;   // 16 entries each, in the pick tree
  localparam int HDRS       = 4;     // header queue, the open header included
  localparam int HDR_PTR_W  = 3;
  localparam int SLOTS      = 4;     // response slots in a header flit
  localparam int BEATS      = 8;     // data flits scheduled ahead of the link
  localparam int BEAT_PTR_W = 4;
  localparam int STAGES     = 6;     // read data registers

  // data flits that follow a response slot, less one
  function automatic logic [1:0] final_beat(input logic [1:0] size);
    case (size)
      2'd0:    final_beat = 2'd0;
      2'd1:    final_beat = 2'd1;
      default: final_beat = 2'd3;
    endcase
  endfunction

  function automatic logic [3:0] count_mask(input logic [2:0] count);
    case (count)
      3'd0:    count_mask = 4'b0000;
      3'd1:    count_mask = 4'b0001;
      3'd2:    count_mask = 4'b0011;
      3'd3:    count_mask = 4'b0111;
      default: count_mask = 4'b1111;
    endcase
  endfunction

  // slots at or above a slot index (0 to 4)
  function automatic logic [3:0] from_mask(input logic [2:0] slot);
    case (slot)
      3'd0:    from_mask = 4'b1111;
      3'd1:    from_mask = 4'b1110;
      3'd2:    from_mask = 4'b1100;
      3'd3:    from_mask = 4'b1000;
      default: from_mask = 4'b0000;
    endcase
  endfunction

  function automatic logic [1:0] first_slot(input logic [3:0] mask);
    casez (mask)
      4'b???1: first_slot = 2'd0;
      4'b??10: first_slot = 2'd1;
      4'b?100: first_slot = 2'd2;
      default: first_slot = 2'd3;
    endcase
  endfunction

  function automatic logic [1:0] last_slot(input logic [3:0] mask);
    casez (mask)
      4'b1???: last_slot = 2'd3;
      4'b01??: last_slot = 2'd2;
      4'b001?: last_slot = 2'd1;
      default: last_slot = 2'd0;
    endcase
  endfunction

  // Lowest set bit of a group of 16, as two levels of four-way picks, with
  // a flag for any bit set
  function automatic logic [4:0] group_lowest(input logic [15:0] bits);
    logic [3:0] quad_any;
    logic [1:0] quad_low [4];
    logic [1:0] quad;
    for (int q = 0; q < 4; q++) begin
      quad_any[q] = |bits[4*q +: 4];
      quad_low[q] = first_slot(bits[4*q +: 4]);
    end
    quad         = first_slot(quad_any);
    group_lowest = {quad_any != 4'b0000, quad, quad_low[quad]};
  endfunction

  // highest set bit of a group of 16
  function automatic logic [4:0] group_highest(input logic [15:0] bits);
    logic [3:0] quad_any;
    logic [1:0] quad_high [4];
    logic [1:0] quad;
    for (int q = 0; q < 4; q++) begin
      quad_any[q]  = |bits[4*q +: 4];
      quad_high[q] = last_slot(bits[4*q +: 4]);
    end
    quad          = last_slot(quad_any);
    group_highest = {quad_any != 4'b0000, quad, quad_high[quad]};
  endfunction

  // Lowest set bit of the first mask, or of the second when the first is
  // empty. The groups of both masks meet in one last pick, so the choice
  // between the masks costs no extra level after the group trees.
  function automatic logic [ENTRY_W-1:0] lowest_entry(input logic [N-1:0] first, input logic [N-1:0] second);
    logic [16*GROUPS-1:0] first_bits;
    logic [16*GROUPS-1:0] second_bits;
    logic [4:0]           group [2*GROUPS];
    first_bits  = (16*GROUPS)'(first);
    second_bits = (16*GROUPS)'(second);
    for (int g = 0; g < GROUPS; g++) begin
      group[g]          = group_lowest(first_bits[16*g +: 16]);
      group[GROUPS + g] = group_lowest(second_bits[16*g +: 16]);
    end
    lowest_entry = '0;
    for (int g = 2 * GROUPS - 1; g >= 0; g--) begin
      if (group[g][4]) begin
        lowest_entry = {2'(g % GROUPS), group[g][3:0]};
      end
    end
  endfunction

  // highest set bit of the first mask, or of the second when it is empty
  function automatic logic [ENTRY_W-1:0] highest_entry(input logic [N-1:0] first, input logic [N-1:0] second);
    logic [16*GROUPS-1:0] first_bits;
    logic [16*GROUPS-1:0] second_bits;
    logic [4:0]           group [2*GROUPS];
    first_bits  = (16*GROUPS)'(first);
    second_bits = (16*GROUPS)'(second);
    for (int g = 0; g < GROUPS; g++) begin
      group[GROUPS + g] = group_highest(first_bits[16*g +: 16]);
      group[g]          = group_highest(second_bits[16*g +: 16]);
    end
    highest_entry = '0;
    for (int g = 0; g < 2 * GROUPS; g++) begin
      if (group[g][4]) begin
        highest_entry = {2'(g % GROUPS), group[g][3:0]};
      end
    end
  endfunction

  // oldest set bit of 8 counted from a start slot
  function automatic logic [2:0] oldest_slot(input logic [7:0] mask, input logic [2:0] start);
    logic [7:0] upper;
    logic [7:0] pool;
    upper = mask & (8'hFF << start);
    pool  = upper != 8'd0 ? upper : mask;
    if (pool[3:0] != 4'd0) begin
      oldest_slot = {1'b0, first_slot(pool[3:0])};
    end else begin
      oldest_slot = {1'b1, first_slot(pool[7:4])};
    end
  endfunction

  // ===========================================================================
  // Fabric responses
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Pin register
  // ---------------------------------------------------------------------------
  logic         rsp_valid;
  logic [1:0]   rsp_opcode;
  logic [6:0]   rsp_tag;
  logic [1:0]   rsp_status;
  logic [255:0] rsp_data;
  logic         rsp_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= fab_rsp_valid && fab_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    rsp_opcode <= fab_rsp_opcode;
    rsp_tag    <= fab_rsp_tag;
    rsp_status <= fab_rsp_status;
    rsp_data   <= fab_rsp_data;
    rsp_last   <= fab_rsp_last;
  end

  // ---------------------------------------------------------------------------
  // Tag checks
  // ---------------------------------------------------------------------------
  logic [ENTRY_W-1:0] rsp_entry;
  logic [N-1:0]       rsp_select;
  logic               rsp_error;
  logic               rsp_read;
  logic               rsp_ack;
  logic               rsp_walk;

  assign rsp_entry = rsp_tag[ENTRY_W-1:0];
  assign rsp_error = rsp_status == 2'd1;

  // A tag above the last entry selects none, so its beat fails the check.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      rsp_select[e] = rsp_entry == ENTRY_W'(e);
    end
  end

  assign rsp_read  = rsp_valid && rsp_opcode == RSP_DATA && !rsp_tag[6]
                     && (ent_issued_read[N-1:0] & rsp_select) != '0;
  assign rsp_ack   = rsp_valid && rsp_opcode == RSP_ACK && !rsp_tag[6]
                     && (ent_issued_write[N-1:0] & rsp_select) != '0;
  assign rsp_walk  = rsp_valid && rsp_opcode == RSP_WALK && rsp_tag[6];

  assign ev_err_rsp    = rsp_valid && !(rsp_read || rsp_ack || rsp_walk);
  assign ev_err_status = (rsp_read || rsp_ack) && rsp_error;

  // ---------------------------------------------------------------------------
  // Read data into the read buffer
  // ---------------------------------------------------------------------------
  // The beat is written one cycle after the pin register, from its own
  // register, so that the read buffer decodes its bank from flops.
  logic [1:0]         line_beat [N];
  logic [1:0]         rsp_beat;
  logic               fill_valid;
  logic [ENTRY_W-1:0] fill_line;
  logic [1:0]         fill_beat;
  logic [255:0]       fill_data;

  assign rsp_beat = line_beat[rsp_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int line = 0; line < N; line++) begin
        line_beat[line] <= 2'd0;
      end
    end else if (rsp_read) begin
      line_beat[rsp_entry] <= rsp_last ? 2'd0 : rsp_beat + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= rsp_read;
    end
  end

  always_ff @(posedge clk) begin
    if (rsp_read) begin
      fill_line <= rsp_entry;
      fill_beat <= rsp_beat;
      fill_data <= rsp_data;
    end
  end

  assign rb_wr_valid = fill_valid;
  assign rb_wr_line  = fill_line;
  assign rb_wr_beat  = fill_beat;
  assign rb_wr_data  = fill_data;

  assign rd_beat_valid = rsp_read;
  assign rd_beat_entry = rsp_entry;
  assign rd_beat_last  = rsp_last;
  assign rd_beat_err   = rsp_error;

  assign wr_ack_valid = rsp_ack;
  assign wr_ack_entry = rsp_entry;
  assign wr_ack_err   = rsp_error;

  // ---------------------------------------------------------------------------
  // Walk reply queue
  // ---------------------------------------------------------------------------
  logic               walk_head;
  logic [1:0]         walk_count;
  logic [1:0]         walk_count_next;
  logic               walk_push;
  logic               walk_pop;
  logic               walk_tail;
  logic [ENTRY_W-1:0] walk_entry  [2];
  logic [1:0]         walk_status;
  logic [47:0]        walk_data   [2];

  assign walk_push       = rsp_walk;
  assign walk_pop        = wrp_valid && wrp_ready;
  assign walk_tail       = walk_head ^ walk_count[0];
  assign walk_count_next = walk_count + {1'b0, walk_push} - {1'b0, walk_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_head  <= 1'b0;
      walk_count <= 2'd0;
    end else begin
      walk_count <= walk_count_next;
      if (walk_pop) begin
        walk_head <= !walk_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_push) begin
      walk_entry[walk_tail]  <= rsp_entry;
      walk_status[walk_tail] <= rsp_error;
      walk_data[walk_tail]   <= rsp_data[47:0];
    end
  end

  assign wrp_valid  = walk_count != 2'd0;
  assign wrp_entry  = walk_entry[walk_head];
  assign wrp_status = walk_status[walk_head];
  assign wrp_data   = walk_data[walk_head];

  // ---------------------------------------------------------------------------
  // Response ready
  // ---------------------------------------------------------------------------
  // Ready is registered, so a beat taken in this cycle and one taken in the
  // next can both be walk replies. Ready is raised only when the queue has
  // room for both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rsp_ready <= 1'b0;
    end else begin
      fab_rsp_ready <= init_done && (walk_count_next + {1'b0, fab_rsp_ready}) <= 2'd1;
    end
  end

  // ===========================================================================
  // Completions
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Header queue
  // ---------------------------------------------------------------------------
  // Headers are built in the open entry, two picks a cycle. The sender, the
  // data fetch and the release each walk the queue with their own pointer.
  logic [2:0]         hdr_count  [HDRS];
  logic [3:0]         hdr_data   [HDRS];
  logic [ENTRY_W-1:0] hdr_entry  [HDRS][SLOTS];
  logic [1:0]         hdr_opcode [HDRS][SLOTS];
  logic [1:0]         hdr_size   [HDRS][SLOTS];
  logic [DTAG_W-1:0]  hdr_dtag   [HDRS][SLOTS];
  logic [1:0]         hdr_status [HDRS][SLOTS];

  logic [HDR_PTR_W-1:0] open_ptr;
  logic [HDR_PTR_W-1:0] send_ptr;
  logic [HDR_PTR_W-1:0] release_ptr;
  logic [HDR_PTR_W-1:0] fetch_ptr;

  logic [1:0]           open_index;
  logic [2:0]           open_count;
  logic                 open_room;
  logic                 open_full;
  logic                 open_close;
  logic                 open_take;
  logic                 open_sendable;
  logic [HDR_PTR_W-1:0] open_used;
  logic                 pick_valid;

  assign open_index = open_ptr[1:0];
  assign open_count = hdr_count[open_index];
  assign open_used  = open_ptr - release_ptr;
  assign open_room  = open_used < HDR_PTR_W'(HDRS - 1);
  assign open_full  = open_count == 3'd4;

  // the open header goes out when it is full or no pick is waiting
  assign open_sendable = send_ptr == open_ptr && open_count != 3'd0 && (open_full || !pick_valid) && open_room;
  assign open_close    = (open_full && open_room) || open_take;

  // ---------------------------------------------------------------------------
  // Completion pick
  // ---------------------------------------------------------------------------
  // Done entries are taken in round-robin order from a pointer that moves
  // past each first pick. The first done entry at or after the pointer and
  // the last one before it (both wrapping) are registered before the
  // tracker's completion table is read with them, and up to two are packed
  // in a cycle. Every first pick moves the pointer nearer to each waiting
  // entry, so an entry is taken within TRACKER_ENTRIES picks however fast
  // other entries complete. The entries being picked in this cycle are
  // still in ent_done, so they are masked out of the next choice.
  //
  // A read is picked only while no beat of it waits in the read buffer's
  // hold queue, so that the buffer never refuses a read of the egress. Its
  // last beat is still in the fill register when the entry is first done,
  // so the entry is also left out while that fill is joining the queue.
  // That decision (rb_wr_hold) comes late from the read buffer, so both
  // choices are made and it only selects between them.
  logic [N-1:0]       pick_taken;
  logic [N-1:0]       fill_entry;
  logic [N-1:0]       done_written;
  logic [N-1:0]       done_held;
  logic [N-1:0]       pick_from;
  logic [N-1:0]       pick_from_next;
  logic [N-1:0]       pick_after;
  logic [ENTRY_W-1:0] pick_entry;
  logic [ENTRY_W-1:0] pick_high_entry;
  logic               pick_two;
  logic [1:0]         pick_index;
  logic [1:0]         pick_slot;
  logic               pick_data;
  logic               pick_high_data;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      pick_taken[e] = (cpl_pick && pick_entry == ENTRY_W'(e))
                      || (cpl_pick_high && pick_high_entry == ENTRY_W'(e));
    end
  end

  always_comb begin
    for (int e = 0; e < N; e++) begin
      fill_entry[e] = fill_line == ENTRY_W'(e);
    end
  end

  // done entries with the fill written to its bank, and with it held
  assign done_written = ent_done[N-1:0] & ~pick_taken & ~rb_line_held[N-1:0];
  assign done_held    = done_written & ~fill_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= rb_wr_hold ? done_held != '0 : done_written != '0;
    end
  end

  // round-robin pointer, as the entries at and after it
  always_comb begin
    for (int e = 0; e < N; e++) begin
      pick_after[e] = ENTRY_W'(e) > pick_entry;
    end
  end

  assign pick_from_next = cpl_pick ? pick_after : pick_from;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_from <= '1;
    end else begin
      pick_from <= pick_from_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rb_wr_hold) begin
      pick_entry      <= lowest_entry(done_held & pick_from_next, done_held);
      pick_high_entry <= highest_entry(done_held & ~pick_from_next, done_held);
    end else begin
      pick_entry      <= lowest_entry(done_written & pick_from_next, done_written);
      pick_high_entry <= highest_entry(done_written & ~pick_from_next, done_written);
    end
  end

  assign pick_two = pick_high_entry != pick_entry;

  // a full open header closes only with room behind it, so this equals
  // picking when the header is not full or closes, from registers alone
  assign cpl_pick       = pick_valid && (!open_full || open_room);
  assign cpl_pick_entry = pick_entry;
  assign pick_index     = open_close ? open_index + 2'd1 : open_index;
  assign pick_slot      = open_close ? 2'd0 : open_count[1:0];
  assign pick_data      = cpl_opcode == CMD_READ && (cpl_status == ST_OK || cpl_status == ST_FABRIC);

  // The second pick takes the next slot of the same header. It is left for
  // a later cycle when the open header holds three, so that it too is
  // decided from registers alone.
  assign cpl_pick_high  = cpl_pick && pick_two && open_count != 3'd3;
  assign cpl_high_entry = pick_high_entry;
  assign pick_high_data = cpl_high_opcode == CMD_READ && (cpl_high_status == ST_OK || cpl_high_status == ST_FABRIC);

  always_ff @(posedge clk) begin
    if (cpl_pick) begin
      hdr_entry[pick_index][pick_slot]  <= cpl_pick_entry;
      hdr_opcode[pick_index][pick_slot] <= cpl_opcode;
      hdr_size[pick_index][pick_slot]   <= cpl_size;
      hdr_dtag[pick_index][pick_slot]   <= cpl_dtag;
      hdr_status[pick_index][pick_slot] <= cpl_status;
      hdr_data[pick_index][pick_slot]   <= pick_data;
    end
    if (cpl_pick_high) begin
      hdr_entry[pick_index][pick_slot + 2'd1]  <= cpl_high_entry;
      hdr_opcode[pick_index][pick_slot + 2'd1] <= cpl_high_opcode;
      hdr_size[pick_index][pick_slot + 2'd1]   <= cpl_high_size;
      hdr_dtag[pick_index][pick_slot + 2'd1]   <= cpl_high_dtag;
      hdr_status[pick_index][pick_slot + 2'd1] <= cpl_high_status;
      hdr_data[pick_index][pick_slot + 2'd1]   <= pick_high_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_ptr <= '0;
      for (int h = 0; h < HDRS; h++) begin
        hdr_count[h] <= 3'd0;
      end
    end else if (open_close) begin
      open_ptr                       <= open_ptr + 1'b1;
      hdr_count[open_index + 2'd1]   <= {2'b00, cpl_pick} + {2'b00, cpl_pick_high};
    end else if (cpl_pick) begin
      hdr_count[open_index]          <= open_count + 3'd1 + {2'b00, cpl_pick_high};
    end
  end

  // ---------------------------------------------------------------------------
  // Egress credits
  // ---------------------------------------------------------------------------
  // The credit input passes three flops without reset, as many as the core
  // reset passes on its way here, so a credit sampled together with the first
  // high rst_n at the pin reaches the counter after its reset has ended.
  logic       credit_pin;
  logic       credit_delay;
  logic       credit_late;
  logic [5:0] credit_count;
  logic       credit_ok;
  logic       flit_load;

  always_ff @(posedge clk) begin
    credit_pin   <= lnk_tx_credit;
    credit_delay <= credit_pin;
    credit_late  <= credit_delay;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= 6'd0;
    end else begin
      credit_count <= credit_count + {5'd0, credit_late} - {5'd0, flit_load};
    end
  end

  assign credit_ok = credit_count != 6'd0;

  // ---------------------------------------------------------------------------
  // Flit sender
  // ---------------------------------------------------------------------------
  logic       send_in_data;
  logic [1:0] send_slot;
  logic [1:0] send_beat;
  logic [1:0] send_index;
  logic       send_closed;
  logic [3:0] send_mask;
  logic [3:0] send_after;
  logic       send_final;
  logic       load_header;
  logic       load_data;
  logic       head_ready;
  logic       head_issued;
  logic [255:0] header_flit;
  logic [255:0] head_flit;

  assign send_index  = send_ptr[1:0];
  assign send_closed = send_ptr != open_ptr;
  assign send_mask   = hdr_data[send_index] & count_mask(hdr_count[send_index]);
  assign send_after  = send_mask & from_mask({1'b0, send_slot} + 3'd1);
  assign send_final  = send_beat == final_beat(hdr_size[send_index][send_slot]);

  // A header with data goes out once its first data beat is read from the
  // read buffer, so that the data flit follows it in the next cycle.
  assign load_header = credit_ok && !send_in_data && (send_closed || open_sendable)
                       && (send_mask == 4'b0000 || head_issued);
  assign load_data   = credit_ok && send_in_data && head_ready;
  assign open_take   = load_header && !send_closed;
  assign flit_load   = load_header || load_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_ptr     <= '0;
      send_in_data <= 1'b0;
      send_slot    <= 2'd0;
      send_beat    <= 2'd0;
    end else if (load_header) begin
      send_slot <= first_slot(send_mask);
      send_beat <= 2'd0;
      if (send_mask != 4'b0000) begin
        send_in_data <= 1'b1;
      end else begin
        send_ptr <= send_ptr + 1'b1;
      end
    end else if (load_data) begin
      if (!send_final) begin
        send_beat <= send_beat + 2'd1;
      end else if (send_after != 4'b0000) begin
        send_slot <= first_slot(send_after);
        send_beat <= 2'd0;
      end else begin
        send_in_data <= 1'b0;
        send_ptr     <= send_ptr + 1'b1;
      end
    end
  end

  always_comb begin
    header_flit = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (3'(s) < hdr_count[send_index]) begin
        header_flit[64*s +: 23] = {hdr_status[send_index][s], hdr_dtag[send_index][s],
                                   hdr_size[send_index][s], hdr_opcode[send_index][s], 1'b1};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_tx_valid <= 1'b0;
    end else begin
      lnk_tx_valid <= flit_load;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_load) begin
      lnk_tx_flit <= load_header ? header_flit : head_flit;
    end
  end

  // ---------------------------------------------------------------------------
  // Release
  // ---------------------------------------------------------------------------
  // A slot is released once its last flit is in the output register, in slot
  // order, one a cycle.
  logic [1:0] release_slot;
  logic [1:0] release_index;
  logic       release_last;

  assign release_index     = release_ptr[1:0];
  assign release_last      = {1'b0, release_slot} == hdr_count[release_index] - 3'd1;
  assign cpl_release       = release_ptr != send_ptr || (send_in_data && release_slot != send_slot);
  assign cpl_release_entry = hdr_entry[release_index][release_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_ptr  <= '0;
      release_slot <= 2'd0;
    end else if (cpl_release) begin
      if (release_last) begin
        release_ptr  <= release_ptr + 1'b1;
        release_slot <= 2'd0;
      end else begin
        release_slot <= release_slot + 2'd1;
      end
    end
  end

  // ===========================================================================
  // Read buffer fetch
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Beat scheduling
  // ---------------------------------------------------------------------------
  // Data flits are listed in link order up to BEATS ahead of the sender. Any
  // listed beat may be read, so a read can always avoid a bank that the
  // read buffer blocks.
  logic [2:0]          fetch_slot;
  logic [1:0]          fetch_beat;
  logic [1:0]          fetch_index;
  logic                fetch_closed;
  logic [3:0]          fetch_mask;
  logic [1:0]          fetch_current;
  logic                fetch_more;
  logic                fetch_final;
  logic                fetch_list;
  logic                fetch_skip;

  logic [BEAT_PTR_W-1:0] beat_head_ptr;
  logic [BEAT_PTR_W-1:0] beat_tail_ptr;
  logic [BEAT_PTR_W-1:0] beat_count;
  logic [ENTRY_W-1:0]    beat_line    [BEATS];
  logic [1:0]            beat_number  [BEATS];
  logic [BEATS-1:0]      beat_listed;
  logic [BEATS-1:0]      beat_issued;
  logic [BEATS-1:0]      beat_arrived;
  logic [2:0]            beat_stage   [BEATS];
  logic [3:0]            beat_bank    [BEATS];
  logic [ENTRY_W-1:0]    fetch_line;
  logic [1:0]            fetch_bank;

  assign fetch_index   = fetch_ptr[1:0];
  assign fetch_closed  = fetch_ptr != open_ptr;
  assign fetch_mask    = hdr_data[fetch_index] & count_mask(hdr_count[fetch_index]) & from_mask(fetch_slot);
  assign fetch_current = first_slot(fetch_mask);
  assign fetch_more    = (fetch_mask & from_mask({1'b0, fetch_current} + 3'd1)) != 4'b0000;
  assign fetch_final   = fetch_beat == final_beat(hdr_size[fetch_index][fetch_current]);
  assign beat_count    = beat_tail_ptr - beat_head_ptr;
  assign fetch_list    = fetch_mask != 4'b0000 && beat_count != BEAT_PTR_W'(BEATS);
  assign fetch_skip    = fetch_mask == 4'b0000 && fetch_closed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ptr  <= '0;
      fetch_slot <= 3'd0;
      fetch_beat <= 2'd0;
    end else if (fetch_list) begin
      if (!fetch_final) begin
        fetch_beat <= fetch_beat + 2'd1;
      end else if (fetch_more || !fetch_closed) begin
        fetch_slot <= {1'b0, fetch_current} + 3'd1;
        fetch_beat <= 2'd0;
      end else begin
        fetch_ptr  <= fetch_ptr + 1'b1;
        fetch_slot <= 3'd0;
        fetch_beat <= 2'd0;
      end
    end else if (fetch_skip) begin
      fetch_ptr  <= fetch_ptr + 1'b1;
      fetch_slot <= 3'd0;
    end
  end

  assign fetch_line = hdr_entry[fetch_index][fetch_current];
  assign fetch_bank = fetch_line[1:0] + fetch_beat;

  always_ff @(posedge clk) begin
    if (fetch_list) begin
      beat_line[beat_tail_ptr[2:0]]   <= fetch_line;
      beat_number[beat_tail_ptr[2:0]] <= fetch_beat;
      for (int b = 0; b < 4; b++) begin
        beat_bank[beat_tail_ptr[2:0]][b] <= fetch_bank == 2'(b);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer reads
  // ---------------------------------------------------------------------------
  // A read keeps off the banks that the read buffer blocks, from flops. The
  // buffer refuses only a read of a fill that it still holds, which the pick
  // rules out, so every read is taken.
  logic [BEATS-1:0]  beat_open;
  logic [BEATS-1:0]  beat_clear;
  logic [2:0]        oldest_open;
  logic              read_found;
  logic              read_skips;
  logic              stage_two;
  logic [2:0]        read_slot;
  logic [2:0]        read_inflight;
  logic              read_accept;
  logic [STAGES-1:0] stage_busy;
  logic [2:0]        stage_free;
  logic              stage_any;
  logic [255:0]      stage_data [STAGES];

  always_comb begin
    for (int k = 0; k < BEATS; k++) begin
      beat_open[k]  = beat_listed[k] && !beat_issued[k];
      beat_clear[k] = beat_open[k] && (beat_bank[k] & rb_rd_block) == 4'b0000;
    end
  end

  // A beat that passes an older unread one needs two free data registers,
  // so the oldest always finds one and the sender cannot wait for ever.
  assign oldest_open = oldest_slot(beat_open, beat_head_ptr[2:0]);
  assign read_slot   = oldest_slot(beat_clear, beat_head_ptr[2:0]);
  assign read_found  = beat_clear != '0;
  assign read_skips  = !beat_clear[oldest_open];

  always_comb begin
    stage_free = 3'd0;
    for (int i = STAGES - 1; i >= 0; i--) begin
      if (!stage_busy[i]) begin
        stage_free = 3'(i);
      end
    end
  end

  assign stage_any   = stage_busy != {STAGES{1'b1}};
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
  assign rb_rd_valid = read_found && (read_skips ? stage_two : stage_any);
  assign rb_rd_line  = beat_line[read_slot];
  assign rb_rd_beat  = beat_number[read_slot];
  assign read_accept = rb_rd_valid && rb_rd_ready;

  // ---------------------------------------------------------------------------
  // Read data and the link order
  // ---------------------------------------------------------------------------
  logic [2:0] head_slot;
  logic       head_arriving;

  assign head_slot     = beat_head_ptr[2:0];
  assign head_arriving = rb_rd_data_valid && read_inflight == head_slot;
  assign head_ready    = beat_count != '0 && (beat_arrived[head_slot] || head_arriving);
  assign head_flit     = beat_arrived[head_slot] ? stage_data[beat_stage[head_slot]] : rb_rd_data;

  // The oldest listed beat is read whenever it is clear and a data register
  // is free, so this needs no rb_rd_ready.
  assign head_issued   = beat_count != '0 && (beat_issued[head_slot] || (beat_clear[head_slot] && stage_any));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_head_ptr <= '0;
      beat_tail_ptr <= '0;
      beat_listed   <= '0;
      stage_busy    <= '0;
    end else begin
      if (fetch_list) begin
        beat_tail_ptr                    <= beat_tail_ptr + 1'b1;
        beat_listed[beat_tail_ptr[2:0]] <= 1'b1;
      end
      if (load_data) begin
        beat_head_ptr               <= beat_head_ptr + 1'b1;
        beat_listed[head_slot]      <= 1'b0;
      end
      for (int i = 0; i < STAGES; i++) begin
        if (read_accept && stage_free == 3'(i)) begin
          stage_busy[i] <= 1'b1;
        end else if (load_data && beat_stage[head_slot] == 3'(i)) begin
          stage_busy[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_list) begin
      beat_issued[beat_tail_ptr[2:0]]  <= 1'b0;
      beat_arrived[beat_tail_ptr[2:0]] <= 1'b0;
    end
    if (read_accept) begin
      beat_issued[read_slot] <= 1'b1;
      beat_stage[read_slot]  <= stage_free;
      read_inflight          <= read_slot;
    end
    if (rb_rd_data_valid) begin
      beat_arrived[read_inflight]           <= 1'b1;
      stage_data[beat_stage[read_inflight]] <= rb_rd_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_flit_credit: assert property (@(posedge clk) disable iff (!rst_n)
    flit_load |-> credit_ok);

  a_credit_range: assert property (@(posedge clk) disable iff (!rst_n)
    !(credit_count == 6'd63 && credit_late && !flit_load));

  a_pick_done: assert property (@(posedge clk) disable iff (!rst_n)
    cpl_pick |-> ent_done[cpl_pick_entry]);

  a_pick_high_slot: assert property (@(posedge clk) disable iff (!rst_n)
    cpl_pick_high |-> pick_slot != 2'd3);

  a_pick_high_done: assert property (@(posedge clk) disable iff (!rst_n)
    cpl_pick_high |-> ent_done[cpl_high_entry] && cpl_high_entry != cpl_pick_entry);

  a_pick_room: assert property (@(posedge clk) disable iff (!rst_n)
    cpl_pick == (pick_valid && (!open_full || open_close)));

  a_read_taken: assert property (@(posedge clk) disable iff (!rst_n)
    rb_rd_valid |-> rb_rd_ready);

  a_header_data_next: assert property (@(posedge clk) disable iff (!rst_n)
    load_header && send_mask != 4'b0000 |=> head_ready);

  a_read_unblocked: assert property (@(posedge clk) disable iff (!rst_n)
    rb_rd_valid |-> (beat_bank[read_slot] & rb_rd_block) == 4'b0000);

  a_listed_count: assert property (@(posedge clk) disable iff (!rst_n)
    $countones(beat_listed) == int'(beat_count));

  a_pick_cleared: assert property (@(posedge clk) disable iff (!rst_n)
    cpl_pick |=> !ent_done[$past(cpl_pick_entry)]);

  a_pick_high_cleared: assert property (@(posedge clk) disable iff (!rst_n)
    cpl_pick_high |=> !ent_done[$past(cpl_high_entry)]);

  a_walk_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(walk_count == 2'd2 && walk_push && !walk_pop));

  a_release_sent: assert property (@(posedge clk) disable iff (!rst_n)
    (send_ptr - release_ptr) <= open_used);

  a_fetch_window: assert property (@(posedge clk) disable iff (!rst_n)
    (fetch_ptr - release_ptr) <= open_used);

  a_send_slot_data: assert property (@(posedge clk) disable iff (!rst_n)
    send_in_data |-> send_mask[send_slot]);

  a_stage_room: assert property (@(posedge clk) disable iff (!rst_n)
    read_accept |-> !stage_busy[stage_free]);

  a_data_in_order: assert property (@(posedge clk) disable iff (!rst_n)
    load_data |-> beat_issued[head_slot]);

  // a completion is picked only while no slot in flight holds it, so every
  // slot that the release pointer passes is released exactly once
  for (genvar h = 0; h < HDRS; h++) begin : gen_hdr_check
    for (genvar s = 0; s < SLOTS; s++) begin : gen_slot_check
      logic live;
      assign live = 2'(h) - release_index <= open_used[1:0] && count_mask(hdr_count[h])[s]
                    && (2'(h) != release_index || from_mask({1'b0, release_slot})[s]);

      a_pick_unique: assert property (@(posedge clk) disable iff (!rst_n)
        cpl_pick && live |-> hdr_entry[h][s] != cpl_pick_entry);

      a_pick_high_unique: assert property (@(posedge clk) disable iff (!rst_n)
        cpl_pick_high && live |-> hdr_entry[h][s] != cpl_high_entry);
    end
  end

endmodule
