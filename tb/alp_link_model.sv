// ============================================================================
// alp_link_model.sv  data link layer model for the testbench
// ============================================================================

module alp_link_model
  import alp_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_n_next,

  output logic         lnk_rx_valid,
  output logic [255:0] lnk_rx_flit,
  input  logic         lnk_rx_credit,

  input  logic         lnk_tx_valid,
  input  logic [255:0] lnk_tx_flit,
  output logic         lnk_tx_credit
);

  // ---------------------------------------------------------------------------
  // Ingress flit queue
  // ---------------------------------------------------------------------------
  bit [255:0] rx_queue[$];
  int         rx_slot0[$];
  int         rx_slot1[$];
  int         rx_credits    = '0;
  int         rx_credit_max = '0;
  int         rx_force      = '0;
  int         rx_lost       = '0;

  int header_queue[$];

  function automatic void send_header(int dtag0, int dtag1);
    header_queue.push_back(dtag0);
    header_queue.push_back(dtag1);
  endfunction

  function automatic void build_header(int dtag0, int dtag1);
    bit [255:0] flit = '0;
    if (dtag0 >= 0)
      flit[127:0] = command_slot(dtag0);
    if (dtag1 >= 0)
      flit[255:128] = command_slot(dtag1);
    rx_queue.push_back(flit);
    rx_slot0.push_back(dtag0);
    rx_slot1.push_back(dtag1);
    command_arrives(dtag0);
    command_arrives(dtag1);
    if (dtag0 >= 0)
      push_data(dtag0);
    if (dtag1 >= 0)
      push_data(dtag1);
  endfunction

  function automatic void push_data(int dtag);
    int flits = data_flits(commands[dtag].opcode, commands[dtag].size);
    for (int i = 0; i < flits; i++) begin
      rx_queue.push_back(commands[dtag].wdata[256*i +: 256]);
      rx_slot0.push_back(-2);
      rx_slot1.push_back(-2);
    end
  endfunction

  function automatic void send_empty_header();
    header_queue.push_back(-1);
    header_queue.push_back(-1);
  endfunction

  function automatic void build_empty_header();
    bit [255:0] flit = {8{draw(STREAM_LINK)}};
    flit[0]   = 1'b0;
    flit[128] = 1'b0;
    rx_queue.push_back(flit);
    rx_slot0.push_back(-1);
    rx_slot1.push_back(-1);
  endfunction

  function automatic int rx_backlog();
    return rx_queue.size() + header_queue.size() + new_requests.size();
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress sender
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    int dtag0;
    int dtag1;
    if (!rst_n) begin
      rx_credits   = 0;
      header_queue.delete();
      rx_queue.delete();
      rx_slot0.delete();
      rx_slot1.delete();
      lnk_rx_valid <= 1'b0;
    end else begin
      command_build_all();
      while (header_queue.size() > 0) begin
        dtag0 = header_queue.pop_front();
        dtag1 = header_queue.pop_front();
        if (dtag0 < 0 && dtag1 < 0)
          build_empty_header();
        else
          build_header(dtag0, dtag1);
      end
      if (lnk_rx_credit) begin
        rx_credits++;
        count_rx_credits++;
      end
      if (rx_credits > 8)
        fail($sformatf("link holds %0d ingress credits, more than the 8 granted", rx_credits));
      if (rx_credits > rx_credit_max)
        rx_credit_max = rx_credits;
      if (rx_credits > 0 && rx_queue.size() > 0 && !lnk_rx_hold && !chance(lnk_rx_gap_pct, STREAM_LINK)
          && !(rx_slot0[0] == -2 && chance(lnk_rx_data_gap_pct, STREAM_LINK))) begin
        lnk_rx_valid <= 1'b1;
        lnk_rx_flit  <= rx_queue.pop_front();
        rx_credits--;
        count_rx_flits++;
        if (rx_slot0[0] == -2)
          count_rx_data++;
        if (trace && rx_slot0[0] != -2)
          note($sformatf("header dtags %0d %0d on the pins next cycle", rx_slot0[0], rx_slot1[0]));
        if (trace && rx_slot0[0] == -2)
          note("data flit on the pins next cycle");
        if (rx_slot0[0] != -2 && port_idle())
          expect_idle_entries(rx_slot0[0], rx_slot1[0]);
        if (rx_slot0[0] >= 0 && commands.exists(rx_slot0[0])) begin
          commands[rx_slot0[0]].t_header = cycle + 1;
          header_sent[rx_slot0[0]]       = cycle + 1;
        end
        if (rx_slot1[0] >= 0 && commands.exists(rx_slot1[0])) begin
          commands[rx_slot1[0]].t_header = cycle + 1;
          header_sent[rx_slot1[0]]       = cycle + 1;
        end
        void'(rx_slot0.pop_front());
        void'(rx_slot1.pop_front());
      end else if (rx_force > 0 && rx_credits == 0 && rx_queue.size() > 0) begin
        send_lost();
      end else begin
        lnk_rx_valid <= 1'b0;
        lnk_rx_flit  <= {8{draw(STREAM_LINK)}};
      end
    end
  end

  // A header sent without a credit. The port must drop it, so its commands
  // are forgotten. Only headers of reads are sent this way, because the data
  // flits of a lost write would reach the port as headers.
  function automatic void send_lost();
    int dtags[2];
    dtags[0] = rx_slot0.pop_front();
    dtags[1] = rx_slot1.pop_front();
    lnk_rx_valid <= 1'b1;
    lnk_rx_flit  <= rx_queue.pop_front();
    rx_force--;
    rx_lost++;
    foreach (dtags[i]) begin
      if (dtags[i] == -2 || (dtags[i] >= 0 && data_flits(commands[dtags[i]].opcode, commands[dtags[i]].size) > 0))
        fail("bench: a flit without a credit must be a header of reads");
      if (dtags[i] >= 0) begin
        if (trace)
          note($sformatf("dtag %0d sent without a credit", dtags[i]));
        command_lost(dtags[i]);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Egress credits
  // ---------------------------------------------------------------------------
  // Pulses start in the first cycle with rst_n high, so they are driven from
  // the value that rst_n takes at the same edge.
  int tx_granted = '0;
  int tx_used    = '0;

  always @(posedge clk) begin
    bit grant;
    if (!rst_n_next) begin
      lnk_tx_credit <= 1'b0;
    end else begin
      case (lnk_tx_mode)
        0:       grant = (tx_granted - tx_used) + int'(lnk_tx_credit) < lnk_tx_limit;
        1:       grant = (tx_granted - tx_used) + int'(lnk_tx_credit) == 0;
        default: grant = lnk_tx_budget > 0 && (tx_granted - tx_used) + int'(lnk_tx_credit) < lnk_tx_limit;
      endcase
      if (grant && lnk_tx_mode == 2)
        lnk_tx_budget--;
      lnk_tx_credit <= grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Egress receiver
  // ---------------------------------------------------------------------------
  int slot_dtag[$];
  int slot_flits[$];
  int data_beat     = '0;

  longint header_cycle[int];
  longint last_data_cycle[int];

  always @(posedge clk) begin
    if (!rst_n) begin
      tx_granted = 0;
      tx_used    = 0;
      slot_dtag.delete();
      slot_flits.delete();
      data_beat  = 0;
      gap_reset();
    end else begin
      gap_check();
      if (lnk_tx_valid) begin
        tx_used++;
        count_tx_flits++;
        if (tx_used > tx_granted)
          fail("egress flit sent without a credit");
        if (slot_dtag.size() == 0)
          take_header(lnk_tx_flit);
        else
          take_data(lnk_tx_flit);
      end
      if (lnk_tx_credit)
        tx_granted++;
      read_wait_update();
    end
  end

  function automatic void take_header(bit [255:0] flit);
    bit any        = 0;
    int flits;
    int dtag;
    int entry_last = -1;
    for (int i = 0; i < 4; i++) begin
      if (flit[64*i]) begin
        any   = 1;
        dtag  = int'(flit[64*i+5 +: 16]);
        header_cycle[dtag] = cycle;

        // Slots below the tracker entry of the slot before them, which the
        // second pick of a cycle and the wrap of the round-robin order give
        if (commands.exists(dtag) && commands[dtag].issued) begin
          if (int'(commands[dtag].fab_tag[5:0]) < entry_last)
            count_descents++;
          entry_last = int'(commands[dtag].fab_tag[5:0]);
        end else
          entry_last = -1;

        if (trace)
          note($sformatf("response dtag %0d status %0d", flit[64*i+5 +: 16], flit[64*i+21 +: 2]));
        flits = response_slot(flit[64*i +: 64]);
        if (flits > 0) begin
          slot_dtag.push_back(int'(flit[64*i+5 +: 16]));
          slot_flits.push_back(flits);
        end else begin
          response_done(int'(flit[64*i+5 +: 16]));
        end
      end else if (flit[64*i +: 64] != '0) begin
        fail($sformatf("response slot %0d is not valid but not zero", i));
      end
    end
    if (!any)
      fail("response header with no valid slot");
    data_beat = 0;
  endfunction

  function automatic void take_data(bit [255:0] flit);
    count_tx_data++;
    foreach (reads_waiting[i])
      if (commands.exists(reads_waiting[i]))
        if (cycle > commands[reads_waiting[i]].fab_done_cycle)
          commands[reads_waiting[i]].flits_after_done++;
    if (lnk_closed_bank >= 0 && run_bank_fills > 0 && flit_bank() == lnk_closed_bank)
      run_bank_flits++;
    response_data(slot_dtag[0], data_beat, flit);
    data_beat++;
    last_data_cycle[slot_dtag[0]] = cycle;
    if (data_beat == slot_flits[0]) begin
      response_done(slot_dtag[0]);
      void'(slot_dtag.pop_front());
      void'(slot_flits.pop_front());
      data_beat = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Egress flits owed
  // ---------------------------------------------------------------------------
  // A flit is owed in every cycle in which the port holds a credit and either
  // data flits of a sent header remain, or no header is in progress and a
  // completion has waited HEADER_OWED_CYCLES or more without a header since.
  // A write waits from the edge T at which its acknowledge is taken. A read
  // whose last beat was held in the read buffer waits only from the cycle in
  // which that beat is written, which is not seen at the pins, so every read
  // is taken to wait from the latest edge allowed, T + tracker_size / 4 +
  // HELD_READ_LAG plus one cycle for each data flit sent after T. Gaps of up
  // to PACKING_GAP cycles pass while no read waits for its header, and one
  // more while a read does. A credit is counted as held only CREDIT_LAG
  // cycles after its pulse, which covers the port's credit input registers
  // with room to spare.
  localparam int CREDIT_LAG         = 8;
  localparam int HEADER_OWED_CYCLES = 10;
  localparam int HELD_READ_LAG      = 8;
  localparam int PACKING_GAP        = 3;

  int     granted_history[$];
  longint gap_cycles       = '0;
  int     gap_longest      = '0;
  int     gap_longest_case = '0;
  int     gap_owed_dtag    = -1;
  longint gap_owed_age     = '0;
  bit     gap_owed_read    = '0;
  int     gap_length       = '0;
  int     gap_tolerance    = '0;
  int     gap_dtag         = -1;
  longint gap_start        = -1;
  int     gap_reports      = '0;
  int     owed_dtag        = -1;
  longint closed_cycles    = '0;
  longint judged_cycles    = '0;

  function automatic void gap_reset();
    granted_history.delete();
    gap_length = 0;
    gap_dtag   = -1;
  endfunction

  function automatic int credits_held();
    int settled;
    granted_history.push_back(tx_granted);
    if (granted_history.size() <= CREDIT_LAG)
      return 0;
    settled = granted_history.pop_front();
    return settled - tx_used;
  endfunction

  // A read's wait starts once the edge has reached its bound. The data flits
  // are counted from the edge after T, and up to the present edge.
  function automatic void read_wait_update();
    int still[$];
    foreach (reads_waiting[i]) begin
      int       d = reads_waiting[i];
      command_t c;
      if (!commands.exists(d))
        continue;
      c = commands[d];
      if (cycle >= c.fab_done_cycle + longint'(tracker_size / 4 + HELD_READ_LAG) + longint'(c.flits_after_done))
        commands[d].wait_start = cycle;
      else
        still.push_back(d);
    end
    reads_waiting = still;
  endfunction

  // 0 when no header is owed, 1 when one is owed and no read waits for its
  // header, 2 when one is owed and a read waits. Every array read is
  // guarded by its own if, because the simulator may evaluate both sides of
  // a condition, and reading a missing entry of an associative array
  // creates it.
  function automatic int header_owed();
    bit     owed       = 0;
    bit     read_waits = 0;
    longint oldest     = -1;
    owed_dtag = -1;
    foreach (commands[d]) begin
      command_t c = commands[d];
      longint   start;
      if (!c.fab_done)
        continue;
      if (header_cycle.exists(d))
        if (header_cycle[d] > c.fab_done_cycle)
          continue;
      start = c.fab_done_cycle;
      if (c.opcode == 2'd1) begin
        read_waits = 1;
        start      = c.wait_start;
        if (start < 0)
          continue;
      end
      if (cycle - start < HEADER_OWED_CYCLES)
        continue;
      owed = 1;
      if (oldest < 0 || start < oldest) begin
        oldest    = start;
        owed_dtag = d;
      end
    end
    if (!owed)
      return 0;
    return read_waits ? 2 : 1;
  endfunction

  // Read bank of the next data flit, -1 when unknown. Beat k of tracker
  // entry n is in read bank (k + n) mod 4.
  function automatic int flit_bank();
    int dtag;
    if (slot_dtag.size() == 0)
      return -1;
    dtag = slot_dtag[0];
    if (!commands.exists(dtag))
      return -1;
    return (int'(commands[dtag].fab_tag[1:0]) + data_beat) % 4;
  endfunction

  // The next data flit waits on a bank that a run of short reads may have
  // closed. The bank closes only once the hold queue is full, and each held
  // fill is a beat of the run that met a read of its bank, so the run's
  // beats for the bank and the bank's data flits sent since the first of
  // them must both have reached the depth. The egress reads one bank's
  // beats in link order, so while the owed flit waits every earlier read of
  // its bank has been sent. A read taken out of that order would leave the
  // count short and fail the run, never pass it.
  function automatic bit flit_closed();
    if (lnk_closed_bank < 0 || flit_bank() != lnk_closed_bank)
      return 0;
    if (lnk_closed_until >= 0 && cycle > lnk_closed_until)
      return 0;
    return run_bank_fills >= lnk_closed_depth && run_bank_flits >= lnk_closed_depth;
  endfunction

  // A gap is judged once it ends. The first eight that fail are printed
  // with their length, and every one counts as an error.
  function automatic void gap_check();
    int  header;
    int  tolerance;
    bit  held;
    bit  owed;
    bit  closed;
    bit  data_owed = slot_dtag.size() > 0;
    header    = data_owed ? 0 : header_owed();
    closed    = flit_closed();
    held      = credits_held() > 0;
    owed      = held && (data_owed || header > 0) && !closed;
    if (closed && !lnk_tx_valid)
      closed_cycles++;
    if (held && !closed && lnk_closed_bank >= 0 && flit_bank() == lnk_closed_bank)
      judged_cycles++;
    tolerance = 0;
    if (header == 1)
      tolerance = PACKING_GAP;
    else if (header == 2)
      tolerance = PACKING_GAP + 1;
    if (owed && !lnk_tx_valid) begin
      if (gap_length == 0) begin
        gap_start     = cycle;
        gap_dtag      = data_owed ? slot_dtag[0] : -1;
        gap_owed_dtag = -1;
        gap_owed_age  = 0;
        gap_owed_read = 0;
        if (!data_owed && owed_dtag >= 0) begin
          gap_owed_dtag = owed_dtag;
          gap_owed_age  = cycle - commands[owed_dtag].fab_done_cycle;
          gap_owed_read = commands[owed_dtag].opcode == 2'd1;
        end
        gap_tolerance = tolerance;
      end else if (tolerance < gap_tolerance) begin
        gap_tolerance = tolerance;
      end
      gap_length++;
      return;
    end
    if (gap_length > gap_tolerance) begin
      gap_cycles += gap_length;
      if (gap_length > gap_longest)
        gap_longest = gap_length;
      if (gap_length > gap_longest_case)
        gap_longest_case = gap_length;
      if (gap_reports < 8) begin
        if (gap_dtag >= 0)
          fail($sformatf("egress: no flit for %0d cycles from cycle %0d with data flit %0d of dtag %0d owed",
                         gap_length, gap_start, data_beat, gap_dtag));
        else
          fail($sformatf("egress: no flit for %0d cycles from cycle %0d with a header owed to %s dtag %0d, complete on fab_rsp %0d cycles before",
                         gap_length, gap_start, gap_owed_read ? "read" : "write", gap_owed_dtag, gap_owed_age));
        gap_reports++;
      end else
        errors++;
    end
    gap_length = 0;
  endfunction

  function automatic void gap_summary();
    if (gap_cycles > 0)
      $display("egress: %0d cycles without a flit while one was owed, longest gap %0d cycles", gap_cycles,
               gap_longest);
  endfunction

endmodule
