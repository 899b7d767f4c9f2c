// ============================================================================
// alp_fabric_model.sv  fabric stop, memory and table walker model
// ============================================================================

module alp_fabric_model
  import alp_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fab_req_valid,
  output logic         fab_req_ready,
  input  logic [1:0]   fab_req_opcode,
  input  logic [6:0]   fab_req_tag,
  input  logic [55:0]  fab_req_addr,
  input  logic [1:0]   fab_req_size,
  input  logic [19:0]  fab_req_pasid,

  input  logic         fab_wd_valid,
  output logic         fab_wd_ready,
  input  logic [255:0] fab_wd_data,
  input  logic         fab_wd_last,

  output logic         fab_rsp_valid,
  input  logic         fab_rsp_ready,
  output logic [1:0]   fab_rsp_opcode,
  output logic [6:0]   fab_rsp_tag,
  output logic [1:0]   fab_rsp_status,
  output logic [255:0] fab_rsp_data,
  output logic         fab_rsp_last
);

  // ---------------------------------------------------------------------------
  // Outstanding work
  // ---------------------------------------------------------------------------
  typedef struct {
    int          id;
    bit [6:0]    tag;
    bit [1:0]    opcode;
    int          beats;
    int          sent;
    bit [1023:0] data;
    bit [3:0]    error;
    longint      due;
    int          dtag;
    bit [19:0]   pasid;
    bit [51:0]   page;
    longint      walk_time;
    int          map_index;
    bit          bogus;
    bit          built;
  } response_t;

  typedef struct {
    int          dtag;
    bit [6:0]    tag;
    bit [55:0]   addr;
    int          beats;
    int          got;
    bit [1023:0] data;
    longint      req_time;
  } write_t;

  response_t  responses[$];
  write_t     writes[$];
  bit [256:0] early_beats[$];
  bit [127:0] tag_busy           = '0;
  int         next_id            = '0;
  int         current_id         = -1;
  int         locked_id          = -1;
  int         block_count        = '0;
  longint     req_first_valid    = '0;
  bit         req_pending        = '0;
  bit [86:0]  req_fields         = '0;
  bit         wd_pending         = '0;
  bit [256:0] wd_fields          = '0;
  int         walk_replies_taken = '0;
  longint     walk_reply_cycle   = -1;
  longint     beat_order_end     = -1;

  function automatic int find_response(int id);
    foreach (responses[i])
      if (responses[i].id == id)
        return i;
    return -1;
  endfunction

  function automatic void reset_state();
    responses.delete();
    writes.delete();
    early_beats.delete();
    tag_busy    = '0;
    current_id  = -1;
    locked_id   = -1;
    block_count = 0;
    req_pending = 0;
    wd_pending  = 0;
  endfunction

  // Response with a tag that has nothing outstanding, for ERR_STATUS.
  function automatic void inject(bit [1:0] opcode, bit [6:0] tag, bit [1:0] status);
    response_t r;
    r.id        = next_id++;
    r.tag       = tag;
    r.opcode    = opcode;
    r.beats     = 1;
    r.sent      = 0;
    for (int i = 0; i < 32; i++)
      r.data[32*i +: 32] = draw();
    r.error     = {4{status[0]}};
    r.due       = cycle;
    r.dtag      = -1;
    r.pasid     = '0;
    r.page      = '0;
    r.walk_time = -1;
    r.map_index = -1;
    r.bogus     = 1;
    r.built     = 0;
    responses.push_back(r);
  endfunction

  // Walk reply with given data for a walk tag, sent in the next cycle. When
  // the port may take it as the walk's answer, map_index names the mapping
  // that the data came from.
  function automatic void inject_walk(bit [6:0] tag, bit [255:0] data, int map_index, longint walk_time);
    inject(2'd2, tag, 2'd0);
    responses[responses.size() - 1].data[255:0] = data;
    responses[responses.size() - 1].map_index   = map_index;
    responses[responses.size() - 1].walk_time   = walk_time;
  endfunction

  function automatic int pending_work();
    return responses.size() + writes.size() + early_beats.size();
  endfunction

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------
  function automatic void take_request();
    response_t  r;
    write_t     w;
    int         dtag;
    bit [1:0]   status;
    bit [255:0] data;
    int         map_index;
    if (trace)
      note($sformatf("fab_req op %0d tag %h addr %h size %0d PASID %h", fab_req_opcode, fab_req_tag,
                     fab_req_addr, fab_req_size, fab_req_pasid));
    r.id        = next_id++;
    r.tag       = fab_req_tag;
    r.opcode    = fab_req_opcode;
    r.sent      = 0;
    r.error     = '0;
    r.data      = '0;
    r.dtag      = -1;
    r.walk_time = cycle;
    r.map_index = -1;
    r.bogus     = 0;
    r.built     = 0;
    r.pasid     = fab_req_pasid;
    r.page      = fab_req_addr[51:0];
    if (tag_busy[fab_req_tag])
      fail($sformatf("fabric tag %h reused before its response", fab_req_tag));
    tag_busy[fab_req_tag] = 1'b1;
    case (fab_req_opcode)
      2'd2: begin
        if (!fab_req_tag[6] || fab_req_size != 2'd0 || fab_req_addr[55:52] != '0)
          fail($sformatf("walk request tag %h size %0d addr %h malformed", fab_req_tag, fab_req_size, fab_req_addr));
        walk_seen(fab_req_pasid, fab_req_addr[51:0]);
        r.beats = 1;
        r.due   = cycle + rand_range(fab_walk_min, fab_walk_max, STREAM_FABRIC);
        // the reply is read from the tables now instead of when it is presented
        if (fab_walk_early) begin
          walk_reply(r.pasid, r.page, status, data, map_index, STREAM_FABRIC);
          r.built       = 1;
          r.error[0]    = status[0];
          r.data[255:0] = data;
          r.map_index   = map_index;
        end
        responses.push_back(r);
      end
      2'd0, 2'd1: begin
        if (fab_req_tag[6] || fab_req_size == 2'd3 || fab_req_pasid != '0
            || (fab_req_addr & 56'((32 << fab_req_size) - 1)) != '0)
          fail($sformatf("request op %0d tag %h size %0d addr %h PASID %h malformed",
                         fab_req_opcode, fab_req_tag, fab_req_size, fab_req_addr, fab_req_pasid));
        dtag   = request_match(fab_req_opcode, fab_req_tag, fab_req_addr, fab_req_size);
        request_time(dtag, req_first_valid);
        r.dtag = dtag;
        r.due  = cycle + rand_range(fab_rt_min, fab_rt_max, STREAM_FABRIC);
        if (chance(fab_error_pct, STREAM_FABRIC))
          r.error[draw_range(3, 0, STREAM_FABRIC)] = 1'b1;
        if (fab_req_opcode == 2'd0) begin
          r.beats = 1 << fab_req_size;
          r.data  = read_snapshot(dtag, fab_req_addr, fab_req_size);
          if (r.error >> r.beats != '0)
            r.error[0] = 1'b1;
          if (fab_error_dtag.exists(dtag))
            r.error[0] = 1'b1;
          responses.push_back(r);
        end else begin
          w.dtag     = dtag;
          w.tag      = fab_req_tag;
          w.addr     = fab_req_addr;
          w.beats    = 1 << fab_req_size;
          w.got      = 0;
          w.data     = '0;
          w.req_time = r.due;
          writes.push_back(w);
          while (early_beats.size() > 0 && writes[writes.size()-1].got < writes[writes.size()-1].beats)
            take_beat(early_beats.pop_front());
        end
      end
      default:
        fail($sformatf("fabric request opcode %0d", fab_req_opcode));
    endcase
  endfunction

  // Beats pair with write requests in request order.
  function automatic void take_beat(bit [256:0] beat);
    int        index = -1;
    response_t r;
    foreach (writes[i])
      if (writes[i].got < writes[i].beats) begin
        index = i;
        break;
      end
    if (index < 0) begin
      early_beats.push_back(beat);
      return;
    end
    writes[index].data[256*writes[index].got +: 256] = beat[255:0];
    writes[index].got++;
    if (beat[256] != (writes[index].got == writes[index].beats))
      fail($sformatf("fab_wd_last wrong on beat %0d of the write with tag %h",
                     writes[index].got - 1, writes[index].tag));
    if (writes[index].got == writes[index].beats) begin
      write_arrived(writes[index].dtag, writes[index].addr, 2'($clog2(writes[index].beats)), writes[index].data);
      r.id        = next_id++;
      r.tag       = writes[index].tag;
      r.opcode    = 2'd1;
      r.beats     = 1;
      r.sent      = 0;
      r.data      = '0;
      r.error     = chance(fab_error_pct, STREAM_FABRIC) ? 4'b0001 : 4'b0000;
      if (fab_error_dtag.exists(writes[index].dtag))
        r.error   = 4'b0001;
      r.due       = writes[index].req_time > cycle ? writes[index].req_time : cycle + 1;
      r.dtag      = writes[index].dtag;
      r.pasid     = '0;
      r.page      = '0;
      r.walk_time = -1;
      r.map_index = -1;
      r.bogus     = 0;
      r.built     = 0;
      responses.push_back(r);
      writes.delete(index);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Request, write data and ready
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_state();
      fab_req_ready <= 1'b0;
      fab_wd_ready  <= 1'b0;
    end else begin
      if (fab_req_valid && !req_pending)
        req_first_valid = cycle;
      if (req_pending && (!fab_req_valid
          || req_fields != {fab_req_opcode, fab_req_tag, fab_req_addr, fab_req_size, fab_req_pasid}))
        fail("fab_req dropped or changed before it was accepted");
      if (wd_pending && (!fab_wd_valid || wd_fields != {fab_wd_last, fab_wd_data}))
        fail("fab_wd dropped or changed before it was accepted");

      if (fab_req_valid && fab_req_ready) begin
        take_request();
        req_pending = 0;
      end else begin
        req_pending = fab_req_valid;
        req_fields  = {fab_req_opcode, fab_req_tag, fab_req_addr, fab_req_size, fab_req_pasid};
      end

      if (fab_wd_valid && fab_wd_ready) begin
        count_fab_wd++;
        take_beat({fab_wd_last, fab_wd_data});
        wd_pending = 0;
      end else begin
        wd_pending = fab_wd_valid;
        wd_fields  = {fab_wd_last, fab_wd_data};
      end

      if (block_count > 0)
        block_count--;
      fab_req_ready <= !fab_req_block && block_count == 0 && chance(fab_req_ready_pct, STREAM_FABRIC);
      fab_wd_ready  <= !fab_wd_block && chance(fab_wd_ready_pct, STREAM_FABRIC);
    end
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    int index;
    int pick;
    int candidates[$];
    if (!rst_n) begin
      fab_rsp_valid  <= 1'b0;
      fab_rsp_last   <= 1'b0;
    end else begin
      if (fab_rsp_valid && fab_rsp_ready && current_id >= 0) begin
        index = find_response(current_id);
        beat_taken(index);
        current_id = -1;
      end

      if (current_id < 0) begin
        pick = -1;
        if (fab_beat_order.size() > 0) begin
          foreach (responses[i])
            if (responses[i].dtag == fab_beat_order[0] && responses[i].opcode == 2'd0
                && responses[i].due <= cycle) begin
              pick = i;
              break;
            end
        end else if (locked_id >= 0)
          pick = find_response(locked_id);
        if (pick < 0 && fab_beat_order.size() == 0) begin
          locked_id = -1;
          candidates.delete();
          foreach (responses[i]) begin
            if (responses[i].due > cycle)
              continue;
            if (fab_hold_rsp && responses[i].opcode != 2'd2 && !responses[i].bogus)
              continue;
            if (fab_hold_dtag >= 0 && responses[i].dtag == fab_hold_dtag && responses[i].opcode != 2'd2)
              continue;
            if (fab_held.exists(responses[i].dtag) && responses[i].opcode != 2'd2)
              continue;
            if (fab_hold_walks && responses[i].opcode == 2'd2 && !responses[i].bogus)
              continue;
            candidates.push_back(i);
          end
          if (candidates.size() > 0) begin
            if (fab_interleave)
              pick = candidates[draw_range(candidates.size() - 1, 0, STREAM_FABRIC)];
            else begin
              pick = candidates[0];
              foreach (candidates[k])
                if (responses[candidates[k]].due < responses[pick].due)
                  pick = candidates[k];
            end
          end
        end
        if (pick >= 0) begin
          present(pick);
          if (fab_beat_order.size() == 0 && !fab_interleave && responses[pick].beats > 1)
            locked_id = responses[pick].id;
        end else begin
          fab_rsp_valid  <= 1'b0;
          fab_rsp_data   <= {8{draw(STREAM_FABRIC)}};
        end
      end
    end
  end

  function automatic void present(int index);
    bit [1:0]   status;
    bit [255:0] data;
    int         map_index;
    response_t  r = responses[index];
    current_id    = r.id;
    status        = {1'b0, r.error[r.sent]};
    data          = r.data[256*r.sent +: 256];
    if (r.opcode == 2'd2 && !r.bogus && !r.built) begin
      walk_reply(r.pasid, r.page, status, data, map_index, STREAM_FABRIC);
      responses[index].map_index = map_index;
    end
    fab_rsp_valid  <= 1'b1;
    fab_rsp_opcode <= r.opcode;
    fab_rsp_tag    <= r.tag;
    fab_rsp_status <= status;
    fab_rsp_data   <= data;
    fab_rsp_last   <= r.sent == r.beats - 1;
  endfunction

  function automatic void beat_taken(int index);
    if (index < 0)
      return;
    if (trace)
      note($sformatf("fab_rsp op %0d tag %h beat %0d", responses[index].opcode, responses[index].tag,
                     responses[index].sent));
    if (fab_beat_order.size() > 0 && responses[index].dtag == fab_beat_order[0]) begin
      void'(fab_beat_order.pop_front());
      if (fab_beat_order.size() == 0)
        beat_order_end = cycle;
    end
    if (lnk_closed_bank >= 0 && responses[index].opcode == 2'd0
        && (int'(responses[index].tag[1:0]) + responses[index].sent) % 4 == lnk_closed_bank)
      run_bank_fills++;
    responses[index].sent++;
    if (responses[index].opcode == 2'd2 && responses[index].bogus)
      walk_taken(responses[index].map_index, responses[index].walk_time);
    if (responses[index].opcode == 2'd2 && !responses[index].bogus) begin
      walk_taken(responses[index].map_index, responses[index].walk_time);
      walk_replies_taken++;
      walk_reply_cycle = cycle;
      block_count = fab_req_block_after_walk;
    end
    if (responses[index].sent == responses[index].beats) begin
      if (!responses[index].bogus) begin
        tag_busy[responses[index].tag] = 1'b0;
        if (responses[index].opcode != 2'd2)
          fabric_done(responses[index].dtag, responses[index].error != '0);
      end
      if (locked_id == responses[index].id)
        locked_id = -1;
      responses.delete(index);
    end
  endfunction

endmodule
