// ============================================================================
// alp_ref_pkg.sv  reference model and scoreboard of the port
// ============================================================================

package alp_ref_pkg;

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------
  longint cycle       = '0;
  int     errors      = '0;
  int     error_lines = '0;
  bit     trace       = '0;

  function automatic void fail(string message);
    errors++;
    if (error_lines < 40) begin
      $display("ERROR [cycle %0d] %s", cycle, message);
      error_lines++;
    end
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Random streams
  // ---------------------------------------------------------------------------
  // Each process that draws numbers has its own splitmix64 stream instead of
  // $urandom. The simulator's generator is also drawn by X assignments in the
  // design and in the order in which processes run within a time step, so a
  // seed would otherwise give other stimulus on the RTL, on the RTL as Yosys
  // reads it and on netlists.
  localparam int STREAM_TEST   = 0;
  localparam int STREAM_FABRIC = 1;
  localparam int STREAM_LINK   = 2;
  localparam int STREAM_INVAL  = 3;
  localparam int STREAM_APB    = 4;

  bit [63:0] stream_state[5];

  function automatic void seed_streams(int seed);
    foreach (stream_state[i])
      stream_state[i] = 64'(seed) * 64'h0000_0001_0000_0001 + 64'(i) * 64'hD1B5_4A32_D192_ED03;
  endfunction

  function automatic bit [31:0] draw(int stream = STREAM_TEST);
    bit [63:0] z;
    stream_state[stream] += 64'h9E37_79B9_7F4A_7C15;
    z = stream_state[stream];
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    z = z ^ (z >> 31);
    return z[63:32];
  endfunction

  // bounds as in $urandom_range, either order, both included
  function automatic int unsigned draw_range(int unsigned first, int unsigned second = 0,
                                             int stream = STREAM_TEST);
    longint unsigned low  = first < second ? first : second;
    longint unsigned high = first < second ? second : first;
    return int'(low + longint'(draw(stream)) % (high - low + 1));
  endfunction

  function automatic int rand_range(int low, int high, int stream = STREAM_TEST);
    if (high <= low)
      return low;
    return low + int'(draw_range(high - low, 0, stream));
  endfunction

  function automatic bit chance(int percent, int stream = STREAM_TEST);
    return int'(draw_range(99, 0, stream)) < percent;
  endfunction

  // ---------------------------------------------------------------------------
  // Neighbour settings
  // ---------------------------------------------------------------------------
  int fab_req_ready_pct        = 100;
  int fab_wd_ready_pct         = 100;
  int fab_invdone_ready_pct    = 100;
  bit fab_req_block            = '0;
  bit fab_wd_block             = '0;
  int fab_req_block_after_walk = '0;
  int fab_rt_min               = 16;
  int fab_rt_max               = 24;
  int fab_walk_min             = 20;
  int fab_walk_max             = 30;
  bit fab_hold_walks           = '0;
  bit fab_walk_early           = '0;
  bit fab_hold_rsp             = '0;
  int fab_hold_dtag            = -1;
  bit fab_held[int];
  bit fab_interleave           = '0;
  int fab_beat_order[$];                // read beats by dtag, sent in this order, held or not
  int fab_error_pct            = '0;
  bit fab_error_dtag[int];              // commands whose response carries status 1

  int lnk_rx_gap_pct      = '0;
  int lnk_rx_data_gap_pct = '0;
  bit lnk_rx_hold         = '0;
  int lnk_tx_mode         = '0;    // 0 every cycle, 1 one at a time, 2 budget only
  int lnk_tx_budget       = '0;
  int lnk_tx_limit        = 63;

  // Read bank that a run of short reads may close, the hold queue depth,
  // and the last cycle of the exemption (-1 while the run lasts). The run's
  // read beats for the bank taken on fab_rsp, and its data flits of the bank
  // sent on lnk_tx from the first of those beats, bound the fills held.
  int     lnk_closed_bank  = -1;
  int     lnk_closed_depth = '0;
  longint lnk_closed_until = -1;
  int     run_bank_fills   = '0;
  int     run_bank_flits   = '0;

  // Tracker size for the egress header rule, the largest that the
  // specification allows until a run measures it
  int     tracker_size     = 64;

  // ---------------------------------------------------------------------------
  // Activity counters
  // ---------------------------------------------------------------------------
  longint count_fab_rw     = '0;
  longint count_fab_walk   = '0;
  longint count_fab_wd     = '0;
  longint count_rx_flits   = '0;
  longint count_rx_data    = '0;
  longint count_tx_flits   = '0;
  longint count_tx_data    = '0;
  longint count_responses  = '0;
  longint count_faults     = '0;
  longint count_commands   = '0;
  longint count_invdone    = '0;
  longint count_rx_credits = '0;
  longint count_descents   = '0;
  longint last_core_reset  = -1;

  // ---------------------------------------------------------------------------
  // Page tables
  // ---------------------------------------------------------------------------
  typedef struct {
    bit          live;
    bit [19:0]   pasid;
    bit [51:0]   ea_base;
    bit [1:0]    size;
    bit [43:0]   ra_base;
    bit          perm_r;
    bit          perm_w;
    longint      last_walk;
    longint      removed;
  } mapping_t;

  mapping_t  maps[$];

  function automatic longint pages_of(bit [1:0] size);
    case (size)
      2'd0:    return 1;
      2'd1:    return 16;
      2'd2:    return 512;
      default: return 262144;
    endcase
  endfunction

  function automatic bit [51:0] page_base(bit [51:0] page, bit [1:0] size);
    return page & ~52'(pages_of(size) - 1);
  endfunction

  function automatic int map_find(bit [19:0] pasid, bit [51:0] page);
    foreach (maps[i])
      if (maps[i].live && maps[i].pasid == pasid && page_base(page, maps[i].size) == maps[i].ea_base)
        return i;
    return -1;
  endfunction

  function automatic int map_find_ra(bit [43:0] ra_page);
    foreach (maps[i])
      if (ra_page >= maps[i].ra_base && ra_page < maps[i].ra_base + 44'(pages_of(maps[i].size)))
        return i;
    return -1;
  endfunction

  // Bases are spread over the whole RA space, so every RA bit of a tracker
  // entry or a cache way sees both values.
  function automatic bit [43:0] ra_alloc(bit [1:0] size);
    bit [43:0] base;
    bit        clash;
    longint    pages = pages_of(size);
    do begin
      base  = {draw(), draw()} & ~44'(pages - 1);
      clash = 0;
      foreach (maps[i])
        if (base < maps[i].ra_base + 44'(pages_of(maps[i].size)) && maps[i].ra_base < base + 44'(pages))
          clash = 1;
    end while (clash || base == '0 || base + 44'(pages) == '0);
    return base;
  endfunction

  function automatic int map_page(bit [19:0] pasid, bit [51:0] page, bit [1:0] size, bit perm_r, bit perm_w);
    mapping_t entry;
    if (map_find(pasid, page) >= 0)
      fail($sformatf("bench: page %h of PASID %h mapped twice", page, pasid));
    entry.live      = 1;
    entry.pasid     = pasid;
    entry.ea_base   = page_base(page, size);
    entry.size      = size;
    entry.ra_base   = ra_alloc(size);
    entry.perm_r    = perm_r;
    entry.perm_w    = perm_w;
    entry.last_walk = -1;
    entry.removed   = -1;
    maps.push_back(entry);
    return maps.size() - 1;
  endfunction

  // New RA, same size and permissions, so the outcome of every command is
  // known when it is sent.
  function automatic int remap(int index);
    mapping_t entry;
    entry             = maps[index];
    maps[index].live    = 0;
    maps[index].removed = cycle;
    entry.ra_base   = ra_alloc(entry.size);
    entry.last_walk = -1;
    entry.removed   = -1;
    maps.push_back(entry);
    return maps.size() - 1;
  endfunction

  // The page goes away. Commands still waiting for a translation of it now
  // expect a translation fault and no fabric request.
  function automatic void unmap(int index);
    maps[index].live    = 0;
    maps[index].removed = cycle;
    foreach (commands[d])
      if (!commands[d].issued && commands[d].expect_status == 2'd0 && commands[d].pasid == maps[index].pasid
          && page_base(commands[d].ea[63:12], maps[index].size) == maps[index].ea_base) begin
        commands[d].expect_status = 2'd1;
        foreach (order_queue[i])
          if (order_queue[i] == d) begin
            order_queue.delete(i);
            break;
          end
      end
  endfunction

  function automatic bit [55:0] translate(int index, bit [63:0] ea);
    bit [43:0] ra_page;
    ra_page = maps[index].ra_base + 44'(ea[63:12] - maps[index].ea_base);
    return {ra_page, ea[11:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Memory behind the fabric
  // ---------------------------------------------------------------------------
  bit [255:0] memory[bit [50:0]];

  function automatic bit [255:0] memory_read(bit [50:0] beat);
    bit [255:0] value;
    if (memory.exists(beat))
      return memory[beat];
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = 32'(beat) * 32'h9E37_79B1 + 32'(i) * 32'h85EB_CA77 + 32'(beat >> 32);
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------
  typedef struct {
    bit [15:0]   dtag;
    bit [1:0]    opcode;
    bit [1:0]    size;
    bit [19:0]   pasid;
    bit [63:0]   ea;
    bit [1023:0] wdata;
    bit [1023:0] rdata;
    bit [1:0]    expect_status;
    bit          fab_error;
    bit          issued;
    bit          fab_done;
    longint      fab_done_cycle;
    int          flits_after_done;
    longint      wait_start;
    bit [6:0]    fab_tag;
    int          map_index;
    longint      trans_time;
    longint      t_header;
    longint      t_req;
  } command_t;

  command_t commands[int];
  int     order_queue[$];
  int     dtag_next      = '0;
  longint latency_max    = '0;
  bit     latency_record = '0;
  longint record_first   = -1;
  longint record_last    = '0;

  // Completion wait, from the edge at which a command's fabric response
  // completes to the edge at which its header is on lnk_tx, for completions
  // from wait_from to wait_to (-1 while the window is open)
  longint wait_from  = -1;
  longint wait_to    = -1;
  longint wait_max   = '0;
  int     wait_dtag  = -1;
  int     wait_entry = -1;
  longint wait_edge  = -1;

  function automatic void wait_window_open();
    wait_from  = cycle;
    wait_to    = -1;
    wait_max   = 0;
    wait_dtag  = -1;
    wait_entry = -1;
    wait_edge  = -1;
  endfunction

  function automatic bit malformed(bit [1:0] opcode, bit [1:0] size);
    return opcode == 2'd0 || opcode == 2'd3 || size == 2'd3;
  endfunction

  function automatic int data_flits(bit [1:0] opcode, bit [1:0] size);
    if (malformed(opcode, size) || opcode != 2'd2)
      return 0;
    return 1 << size;
  endfunction

  function automatic bit [1:0] predict_status(bit [1:0] opcode, bit [1:0] size, bit [19:0] pasid, bit [63:0] ea);
    int index;
    if (malformed(opcode, size))
      return 2'd3;
    index = map_find(pasid, ea[63:12]);
    if (index < 0)
      return 2'd1;
    if (opcode == 2'd1 && !maps[index].perm_r)
      return 2'd1;
    if (opcode == 2'd2 && !maps[index].perm_w)
      return 2'd1;
    return 2'd0;
  endfunction

  // Commands are made in two steps. The test only numbers a request here, and
  // the link model builds it in its own process, because every call site of a
  // function is expanded separately by the simulator.
  bit [87:0] new_requests[$];
  int        new_dtags[$];
  longint     header_sent[int];

  function automatic int command_new(bit [1:0] opcode, bit [1:0] size, bit [19:0] pasid, bit [63:0] ea);
    int dtag = dtag_next;
    dtag_next = (dtag_next + 1) % 65536;
    new_requests.push_back({opcode, size, pasid, ea});
    new_dtags.push_back(dtag);
    count_commands++;
    return dtag;
  endfunction

  function automatic void command_build(int dtag, bit [87:0] request);
    command_t c;
    if (commands.exists(dtag))
      fail("bench: device tag wrapped onto an outstanding command");
    c.dtag          = 16'(dtag);
    c.opcode        = request[87:86];
    c.size          = request[85:84];
    c.pasid         = request[83:64];
    c.ea            = request[63:0];
    for (int i = 0; i < 32; i++)
      c.wdata[32*i +: 32] = draw(STREAM_LINK);
    c.rdata         = '0;
    c.expect_status = predict_status(c.opcode, c.size, c.pasid, c.ea);
    c.fab_error     = 0;
    c.issued        = 0;
    c.fab_done      = 0;
    c.fab_done_cycle = -1;
    c.flits_after_done = 0;
    c.wait_start    = -1;
    c.fab_tag       = '0;
    c.map_index     = -1;
    c.trans_time    = -1;
    c.t_header      = -1;
    c.t_req         = -1;
    commands[dtag]  = c;
  endfunction

  // Arrival order is taken from the slot order of the header flits.
  function automatic void command_arrives(int dtag);
    if (commands.exists(dtag) && commands[dtag].expect_status == 2'd0)
      order_queue.push_back(dtag);
  endfunction

  // A command in a flit that the link sent without a credit is lost, and
  // must reach neither the fabric nor the link.
  function automatic void command_lost(int dtag);
    if (!commands.exists(dtag))
      return;
    commands.delete(dtag);
    expected_entry.delete(dtag);
    foreach (order_queue[i])
      if (order_queue[i] == dtag) begin
        order_queue.delete(i);
        break;
      end
  endfunction

  function automatic void command_build_all();
    while (new_requests.size() > 0)
      command_build(new_dtags.pop_front(), new_requests.pop_front());
  endfunction

  function automatic bit [127:0] command_slot(int dtag);
    bit [127:0] slot;
    command_t   c = commands[dtag];
    slot          = '0;
    slot[0]       = 1'b1;
    slot[2:1]     = c.opcode;
    slot[4:3]     = c.size;
    slot[20:5]    = c.dtag;
    slot[40:21]   = c.pasid;
    slot[63:41]   = 23'(draw(STREAM_LINK));
    slot[127:64]  = c.ea;
    return slot;
  endfunction

  function automatic int outstanding();
    return commands.size();
  endfunction

  // ---------------------------------------------------------------------------
  // Tracker entries
  // ---------------------------------------------------------------------------
  int     expected_entry[int];
  longint last_response = -1;

  // The last flit of a response releases its entry, and the free entries are
  // formed a cycle later, so two cycles are allowed before the port is idle.
  function automatic bit port_idle();
    foreach (commands[d])
      if (commands[d].t_header >= 0)
        return 0;
    return cycle > last_response + 2;
  endfunction

  function automatic void expect_idle_entries(int dtag0, int dtag1);
    int entry = 0;
    if (dtag0 >= 0)
      expected_entry[dtag0] = entry++;
    if (dtag1 >= 0)
      expected_entry[dtag1] = entry;
  endfunction

  // ---------------------------------------------------------------------------
  // Invalidations
  // ---------------------------------------------------------------------------
  typedef struct {
    bit [3:0]  id;
    bit [1:0]  scope;
    bit [19:0] pasid;
    bit [51:0] page;
    bit [1:0]  size;
    longint    accept;
    longint    done;
  } inval_t;

  inval_t invals[$];
  int inval_next = '0;

  function automatic bit inval_covers(inval_t v, int index);
    longint lo_inv;
    longint hi_inv;
    longint lo_map;
    longint hi_map;
    if (v.scope >= 2'd2)
      return 1;
    if (v.pasid != maps[index].pasid)
      return 0;
    if (v.scope == 2'd1)
      return 1;
    lo_inv = longint'(page_base(v.page, v.size));
    hi_inv = lo_inv + pages_of(v.size);
    lo_map = longint'(maps[index].ea_base);
    hi_map = lo_map + pages_of(maps[index].size);
    return lo_inv < hi_map && lo_map < hi_inv;
  endfunction

  function automatic void inval_accepted(bit [3:0] id, bit [1:0] scope, bit [19:0] pasid, bit [51:0] page, bit [1:0] size);
    inval_t v;
    v.id     = id;
    v.scope  = scope;
    v.pasid  = pasid;
    v.page   = page;
    v.size   = size;
    v.accept = cycle;
    v.done   = -1;
    invals.push_back(v);
  endfunction

  function automatic int inval_pending();
    return invals.size() - inval_next;
  endfunction

  // Done is first judged when fab_invdone_valid rises, because the port then
  // states that every command on an old translation has completed.
  function automatic void inval_done_seen(bit [3:0] id);
    inval_t v;
    if (inval_next >= invals.size()) begin
      fail($sformatf("fab_invdone id %0d with no invalidation outstanding", id));
      return;
    end
    v = invals[inval_next];
    if (v.id != id)
      fail($sformatf("fab_invdone id %0d out of order, expected %0d", id, v.id));
    foreach (commands[d])
      if (commands[d].issued && !commands[d].fab_done && commands[d].map_index >= 0
          && inval_covers(v, commands[d].map_index) && commands[d].trans_time <= v.accept)
        fail($sformatf("fab_invdone %0d while dtag %0d on a covered translation has no complete fabric response",
                       id, d));
  endfunction

  function automatic void inval_done_taken(bit [3:0] id);
    if (inval_next >= invals.size())
      return;
    invals[inval_next].done = cycle;
    inval_next++;
    count_invdone++;
  endfunction

  // ---------------------------------------------------------------------------
  // Fabric side
  // ---------------------------------------------------------------------------
  int walks_per_page[bit [71:0]];

  function automatic void walk_seen(bit [19:0] pasid, bit [51:0] page);
    bit found;
    bit [71:0] key = {pasid, page};
    count_fab_walk++;
    if (walks_per_page.exists(key))
      walks_per_page[key]++;
    else
      walks_per_page[key] = 1;
    found = 0;
    foreach (commands[d])
      if (!commands[d].issued && commands[d].pasid == pasid && commands[d].ea[63:12] == page
          && !malformed(commands[d].opcode, commands[d].size))
        found = 1;
    if (!found)
      fail($sformatf("walk for PASID %h page %h with no command waiting for it", pasid, page));
  endfunction

  function automatic int walk_count(bit [19:0] pasid, bit [51:0] page);
    bit [71:0] key = {pasid, page};
    return walks_per_page.exists(key) ? walks_per_page[key] : 0;
  endfunction

  // Walk reply contents, read from the tables when the beat is presented.
  function automatic void walk_reply(bit [19:0] pasid, bit [51:0] page, output bit [1:0] status,
                                     output bit [255:0] data, output int index, input int stream);
    for (int i = 0; i < 8; i++)
      data[32*i +: 32] = draw(stream);
    index = map_find(pasid, page);
    if (index < 0) begin
      status = 2'd1;
      return;
    end
    status       = 2'd0;
    data[43:0]   = maps[index].ra_base | (44'({draw(stream), draw(stream)}) & 44'(pages_of(maps[index].size) - 1));
    data[45:44]  = maps[index].size;
    data[46]     = maps[index].perm_r;
    data[47]     = maps[index].perm_w;
  endfunction

  function automatic void walk_taken(int index, longint walk_time);
    if (index >= 0 && walk_time > maps[index].last_walk)
      maps[index].last_walk = walk_time;
  endfunction

  // A read or write request is matched to the oldest command of its 4 KB page.
  function automatic int request_match(bit [1:0] opcode, bit [6:0] tag, bit [55:0] addr, bit [1:0] size);
    int        index;
    bit [51:0] page;
    bit [19:0] pasid;
    int        first;
    int        pick;
    command_t  c;
    index = map_find_ra(addr[55:12]);
    if (index < 0) begin
      fail($sformatf("fabric request to RA %h that no mapping gave", addr));
      return -1;
    end
    page  = maps[index].ea_base + 52'(addr[55:12] - maps[index].ra_base);
    pasid = maps[index].pasid;
    first = -1;
    pick  = -1;
    foreach (order_queue[i]) begin
      c = commands[order_queue[i]];
      if (c.pasid == pasid && c.ea[63:12] == page) begin
        if (first < 0)
          first = i;
        if (c.opcode == (opcode == 2'd1 ? 2'd2 : 2'd1) && c.size == size
            && addr[11:0] == (c.ea[11:0] & ~12'((32 << size) - 1))) begin
          pick = i;
          break;
        end
      end
    end
    if (pick < 0) begin
      fail($sformatf("fabric request op %0d tag %h RA %h size %0d matches no command of PASID %h page %h",
                     opcode, tag, addr, size, pasid, page));
      return -1;
    end
    if (pick != first)
      fail($sformatf("fabric request for dtag %0d passed older dtag %0d of the same page",
                     order_queue[pick], order_queue[first]));
    if (maps[index].last_walk < 0 || maps[index].last_walk < last_core_reset)
      fail($sformatf("fabric request RA %h uses a translation that was not walked since reset", addr));
    foreach (invals[i])
      if (invals[i].done >= 0 && invals[i].done < cycle && inval_covers(invals[i], index)
          && maps[index].last_walk <= invals[i].accept)
        fail($sformatf("fabric request RA %h after fab_invdone %0d uses the translation it removed",
                       addr, invals[i].id));
    first                     = pick;
    pick                      = order_queue[first];
    order_queue.delete(first);
    if (expected_entry.exists(pick) && int'(tag[5:0]) != expected_entry[pick])
      fail($sformatf("dtag %0d has tag %h, not the lowest free tracker entry %0d", pick, tag, expected_entry[pick]));
    commands[pick].issued     = 1;
    commands[pick].fab_tag    = tag;
    commands[pick].map_index  = index;
    commands[pick].trans_time = maps[index].last_walk;
    count_fab_rw++;
    return pick;
  endfunction

  function automatic void request_time(int dtag, longint first_valid);
    command_t c;
    if (!commands.exists(dtag))
      return;
    commands[dtag].t_req = first_valid;
    c = commands[dtag];
    if (latency_record && c.t_header >= 0) begin
      if (first_valid - c.t_header > latency_max)
        latency_max = first_valid - c.t_header;
      if (record_first < 0)
        record_first = first_valid;
      record_last = first_valid;
    end
  endfunction

  function automatic bit [1023:0] read_snapshot(int dtag, bit [55:0] addr, bit [1:0] size);
    bit [1023:0] data = '0;
    for (int i = 0; i < (1 << size); i++)
      data[256*i +: 256] = memory_read(addr[55:5] + 51'(i));
    if (commands.exists(dtag))
      commands[dtag].rdata = data;
    return data;
  endfunction

  function automatic void write_arrived(int dtag, bit [55:0] addr, bit [1:0] size, bit [1023:0] data);
    for (int i = 0; i < (1 << size); i++)
      memory[addr[55:5] + 51'(i)] = data[256*i +: 256];
    if (!commands.exists(dtag))
      return;
    for (int i = 0; i < (1 << size); i++)
      if (data[256*i +: 256] != commands[dtag].wdata[256*i +: 256])
        fail($sformatf("write data beat %0d of dtag %0d differs on fab_wd", i, dtag));
  endfunction

  // Reads complete on the fabric whose wait for a header has not started
  int reads_waiting[$];

  function automatic void fabric_done(int dtag, bit error);
    if (!commands.exists(dtag))
      return;
    commands[dtag].fab_done       = 1;
    commands[dtag].fab_done_cycle = cycle;
    commands[dtag].fab_error      = error;
    if (commands[dtag].opcode == 2'd1)
      reads_waiting.push_back(dtag);
  endfunction

  // ---------------------------------------------------------------------------
  // Link responses
  // ---------------------------------------------------------------------------
  // Returns the number of data flits that follow the slot, or -1.
  function automatic int response_slot(bit [63:0] slot);
    int       dtag;
    command_t c;
    bit [1:0] expect_status;
    dtag = int'(slot[20:5]);
    if (!commands.exists(dtag)) begin
      fail($sformatf("response for dtag %0d that is not outstanding", dtag));
      return (slot[2:1] == 2'd1 && (slot[22:21] == 2'd0 || slot[22:21] == 2'd2) && slot[4:3] != 2'd3)
             ? 1 << slot[4:3] : 0;
    end
    c = commands[dtag];
    expect_status = c.expect_status;
    if (expect_status == 2'd0 && c.fab_error)
      expect_status = 2'd2;
    if (slot[2:1] != c.opcode || slot[4:3] != c.size)
      fail($sformatf("response dtag %0d opcode %0d size %0d, sent %0d %0d",
                     dtag, slot[2:1], slot[4:3], c.opcode, c.size));
    if (slot[63:23] != '0)
      fail($sformatf("response dtag %0d has reserved bits set", dtag));
    if (slot[22:21] != expect_status)
      fail($sformatf("response dtag %0d status %0d, expected %0d", dtag, slot[22:21], expect_status));
    if (expect_status <= 2'd2 && expect_status != 2'd1 && !c.fab_done)
      fail($sformatf("response dtag %0d before its fabric response", dtag));
    if (slot[22:21] == 2'd1) begin
      count_faults++;
    end
    if (c.fab_done && wait_from >= 0 && c.fab_done_cycle >= wait_from
        && (wait_to < 0 || c.fab_done_cycle <= wait_to) && cycle - c.fab_done_cycle > wait_max) begin
      wait_max   = cycle - c.fab_done_cycle;
      wait_dtag  = dtag;
      wait_entry = int'(c.fab_tag[5:0]);
      wait_edge  = c.fab_done_cycle;
    end
    if (c.opcode == 2'd1 && c.size != 2'd3 && (slot[22:21] == 2'd0 || slot[22:21] == 2'd2))
      return 1 << c.size;
    return 0;
  endfunction

  function automatic void response_data(int dtag, int beat, bit [255:0] flit);
    if (!commands.exists(dtag))
      return;
    if (flit != commands[dtag].rdata[256*beat +: 256])
      fail($sformatf("read data flit %0d of dtag %0d differs from memory", beat, dtag));
  endfunction

  function automatic void response_done(int dtag);
    if (!commands.exists(dtag))
      return;
    commands.delete(dtag);
    expected_entry.delete(dtag);
    count_responses++;
    last_response = cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  // The session ends: outstanding commands and invalidations are forgotten,
  // and every cached translation must be walked again.
  function automatic void core_reset();
    new_requests.delete();
    new_dtags.delete();
    commands.delete();
    expected_entry.delete();
    order_queue.delete();
    reads_waiting.delete();
    inval_next = invals.size();
    last_core_reset = cycle;
  endfunction

endpackage
