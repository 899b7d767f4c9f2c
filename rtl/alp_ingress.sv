// ============================================================================
// alp_ingress.sv  link flit input, decode and command queue
// ============================================================================

module alp_ingress
  import alp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_en,

  // link layer
  input  logic                  lnk_rx_valid,
  input  logic [255:0]          lnk_rx_flit,
  output logic                  lnk_rx_credit,
  input  logic                  init_done,

  // reservation
  input  logic                  alloc_ready0,
  input  logic                  alloc_ready1,
  input  logic [ENTRY_W-1:0]    alloc_entry0,
  input  logic [ENTRY_W-1:0]    alloc_entry1,
  output logic                  alloc_take0,
  output logic                  alloc_take1,
  output logic                  alloc_write0,
  output logic                  alloc_write1,
  output logic                  wdata_last_valid,
  output logic [ENTRY_W-1:0]    wdata_last_entry,

  // command queue
  output logic                  cmd_valid,
  output logic [ENTRY_W-1:0]    cmd_entry,
  output logic [1:0]            cmd_opcode,
  output logic [1:0]            cmd_size,
  output logic [DTAG_W-1:0]     cmd_dtag,
  output logic [PASID_W-1:0]    cmd_pasid,
  output logic [63:5]           cmd_ea,
  output logic                  cmd_malformed,
  input  logic                  cmd_advance,
  input  logic                  cmd_commit,
  input  logic                  cmd_rewind,
  output logic [CMDQ_PTR_W-1:0] cmdq_wr_ptr,
  output logic [CMDQ_PTR_W-1:0] cmdq_commit_ptr,

  // write buffer
  output logic                  wb_wr_valid,
  output logic [ENTRY_W-1:0]    wb_wr_line,
  output logic [1:0]            wb_wr_beat,
  output logic [255:0]          wb_wr_data
);

  typedef struct packed {
    logic [ENTRY_W-1:0] entry;
    logic [1:0]         opcode;
    logic [1:0]         size;
    logic [DTAG_W-1:0]  dtag;
    logic [PASID_W-1:0] pasid;
    logic [63:5]        ea;
    logic               malformed;
  } cmdq_entry_t;

  // ---------------------------------------------------------------------------
  // Pin register
  // ---------------------------------------------------------------------------
  logic         rx_valid;
  logic [255:0] rx_flit;
  logic         link_credit;

  // a flit sent without a credit is dropped here and earns no credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else begin
      rx_valid <= lnk_rx_valid && link_credit;
    end
  end

  always_ff @(posedge clk) begin
    rx_flit <= lnk_rx_flit;
  end

  // ---------------------------------------------------------------------------
  // Flit queue
  // ---------------------------------------------------------------------------
  // The pin register feeds decode directly while the queue is empty. A flit
  // that decode does not take is written to the queue, and each slot has its
  // own clock gate so that the write needs no data mux. The head selects are
  // registers (all zero while the queue is empty, when the read place equals
  // the write place) so that the 256-bit head mux starts at flip-flops.
  //
  // Decode does not wait for that mux. The few header bits it needs are
  // decoded from the pin register directly, or taken from head_decode, which
  // holds the decoded queue head and is loaded a cycle ahead. head_from_queue
  // is the complement of head_from_pin, kept as its own register so that the
  // decode select does not share the 256-bit fan-out of the data select.
  typedef struct packed {
    logic [1:0] valid;
    logic [1:0] write;
    logic [1:0] size0;
    logic [1:0] size1;
  } slot_decode_t;

  function automatic slot_decode_t decode_slots(logic [255:0] flit);
    slot_decode_t decode;
    for (int j = 0; j < 2; j++) begin
      decode.valid[j] = flit[128*j];
      decode.write[j] = (flit[128*j+1 +: 2] == CMD_WRITE) && (flit[128*j+3 +: 2] != 2'd3);
    end
    decode.size0 = flit[4:3];
    decode.size1 = flit[132:131];
    return decode;
  endfunction

  logic [RX_CREDITS-1:0] fq_wr_sel;
  logic [RX_CREDITS-1:0] fq_rd_sel;
  logic [RX_CREDITS-1:0] fq_place_hold;
  logic [RX_CREDITS-1:0] fq_place_take;
  logic [3:0]            fq_count;
  logic [3:0]            fq_count_hold;
  logic [3:0]            fq_count_take;
  logic                  fq_push;
  logic                  head_from_pin;
  logic                  head_from_queue;
  logic [RX_CREDITS-1:0] fq_gclk;
  logic [255:0]          fq_read [RX_CREDITS];
  slot_decode_t          fq_decode [RX_CREDITS];
  slot_decode_t          pin_decode;
  slot_decode_t          head_decode;
  slot_decode_t          head_decode_hold;
  slot_decode_t          head_decode_take;
  slot_decode_t          slot_decode;
  logic                  head_valid;
  logic [255:0]          head_flit;
  logic                  consume;

  function automatic logic [RX_CREDITS-1:0] rotate_place(logic [RX_CREDITS-1:0] place);
    return {place[RX_CREDITS-2:0], place[RX_CREDITS-1]};
  endfunction

  // The queue state after this cycle is prepared for both outcomes of decode
  // (flit held or taken), and consume only picks one at the flip-flops.
  assign fq_push       = rx_valid && (head_from_queue || !consume);
  assign fq_count_hold = fq_count + 4'(rx_valid);
  assign fq_count_take = head_from_queue ? (fq_count + 4'(rx_valid) - 4'd1) : fq_count;
  assign fq_place_hold = head_from_queue ? fq_rd_sel : fq_wr_sel;
  assign fq_place_take = head_from_queue ? rotate_place(fq_rd_sel) : fq_wr_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fq_wr_sel       <= RX_CREDITS'(1);
      fq_rd_sel       <= '0;
      fq_count        <= '0;
      head_from_pin   <= 1'b1;
      head_from_queue <= 1'b0;
      head_decode     <= '0;
    end else begin
      if (fq_push) begin
        fq_wr_sel <= rotate_place(fq_wr_sel);
      end
      if (consume) begin
        fq_rd_sel       <= fq_place_take & {RX_CREDITS{fq_count_take != 4'd0}};
        fq_count        <= fq_count_take;
        head_from_pin   <= (fq_count_take == 4'd0);
        head_from_queue <= (fq_count_take != 4'd0);
        head_decode     <= head_decode_take;
      end else begin
        fq_rd_sel       <= fq_place_hold & {RX_CREDITS{fq_count_hold != 4'd0}};
        fq_count        <= fq_count_hold;
        head_from_pin   <= (fq_count_hold == 4'd0);
        head_from_queue <= (fq_count_hold != 4'd0);
        head_decode     <= head_decode_hold;
      end
    end
  end

  for (genvar k = 0; k < RX_CREDITS; k++) begin : gen_fq
    alp_clock_gate u_cg (
      .clk     (clk),
      .en      ((fq_push && fq_wr_sel[k]) || !rst_n),
      .test_en (test_en),
      .gclk    (fq_gclk[k])
    );

    logic [255:0] flit;

    always_ff @(posedge fq_gclk[k]) begin
      flit <= rx_flit;
    end

    assign fq_read[k]   = flit & {256{fq_rd_sel[k]}};
    assign fq_decode[k] = decode_slots(flit);
  end

  assign head_valid = head_from_queue || rx_valid;

  always_comb begin
    head_flit = rx_flit & {256{head_from_pin}};
    for (int k = 0; k < RX_CREDITS; k++) begin
      head_flit = head_flit | fq_read[k];
    end
  end

  // next queue head, which may be the slot written in this cycle
  assign pin_decode = decode_slots(rx_flit);

  always_comb begin
    head_decode_hold = '0;
    head_decode_take = '0;
    for (int k = 0; k < RX_CREDITS; k++) begin
      if (fq_place_hold[k]) begin
        head_decode_hold = head_decode_hold | ((rx_valid && fq_wr_sel[k]) ? pin_decode : fq_decode[k]);
      end
      if (fq_place_take[k]) begin
        head_decode_take = head_decode_take
                           | ((rx_valid && head_from_queue && fq_wr_sel[k]) ? pin_decode : fq_decode[k]);
      end
    end
    if (fq_count_hold == 4'd0) begin
      head_decode_hold = '0;
    end
    if (fq_count_take == 4'd0) begin
      head_decode_take = '0;
    end
  end

  assign slot_decode = head_from_queue ? head_decode : pin_decode;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // The full credit count is owed from reset and paid once the cache clear
  // has ended, then one credit for each flit that decode takes.
  logic [3:0] credit_owed;
  logic       credit_owed_any;

  assign credit_owed_any = (credit_owed != 4'd0);

  // The link holds every credit that is not owed, on the credit pin or held
  // here as a flit. A pulse counts at the link from the cycle after it.
  assign link_credit = 5'(rx_valid) + 5'(fq_count) + 5'(credit_owed) + 5'(lnk_rx_credit) < 5'(RX_CREDITS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_owed   <= 4'(RX_CREDITS);
      lnk_rx_credit <= 1'b0;
    end else if (consume) begin
      credit_owed   <= credit_owed + 4'(!init_done);
      lnk_rx_credit <= init_done;
    end else begin
      credit_owed   <= credit_owed - 4'(init_done && credit_owed_any);
      lnk_rx_credit <= init_done && credit_owed_any;
    end
  end

  // ---------------------------------------------------------------------------
  // C1 decode
  // ---------------------------------------------------------------------------
  // Slot fields, bits within the 128-bit slot: 0 valid, 2:1 opcode, 4:3 size,
  // 20:5 dtag, 40:21 pasid, 127:64 ea.
  logic [1:0]            write_valid;
  logic [ENTRY_W-1:0]    write_entry [2];
  logic [1:0]            write_size [2];
  logic [1:0]            write_beat;
  logic                  write_last;
  logic                  data_flit;
  logic                  header_flit;
  logic                  header_go;
  logic [1:0]            slot_valid;
  logic [1:0]            slot_write;
  logic                  first_write;
  logic [1:0]            first_size;
  logic                  cmdq_room1;
  logic                  cmdq_room2;
  cmdq_entry_t [1:0]     slot_cmd;

  function automatic cmdq_entry_t slot_command(logic [40:1]        fields,
                                                logic [63:5]        ea,
                                                logic [ENTRY_W-1:0] entry);
    cmdq_entry_t command;
    command.entry     = entry;
    command.opcode    = fields[2:1];
    command.size      = fields[4:3];
    command.dtag      = fields[20:5];
    command.pasid     = fields[40:21];
    command.ea        = ea;
    command.malformed = ((fields[2:1] != CMD_READ) && (fields[2:1] != CMD_WRITE)) || (fields[4:3] == 2'd3);
    return command;
  endfunction

  assign slot_valid = slot_decode.valid;
  assign slot_write = slot_decode.write;

  assign slot_cmd[0] = slot_command(head_flit[40:1], head_flit[127:69], alloc_entry0);
  assign slot_cmd[1] = slot_command(head_flit[168:129], head_flit[255:197],
                                    slot_valid[0] ? alloc_entry1 : alloc_entry0);

  // A header with two commands waits until two entries and two queue places
  // are free and then takes both at once. Taking one and waiting for the
  // second would hold the first write's data flits behind the header.
  assign data_flit   = head_valid && write_valid[0];
  assign header_flit = head_valid && !write_valid[0];

  always_comb begin
    unique case (slot_valid)
      2'b11:   header_go = header_flit && alloc_ready1 && cmdq_room2;
      2'b01,
      2'b10:   header_go = header_flit && alloc_ready0 && cmdq_room1;
      default: header_go = header_flit;
    endcase
  end

  assign consume = data_flit || header_go;

  assign alloc_take0  = header_go && (slot_valid != 2'b00);
  assign alloc_take1  = header_go && (slot_valid == 2'b11);
  assign first_write  = slot_valid[0] ? slot_write[0] : slot_write[1];
  assign first_size   = slot_valid[0] ? slot_decode.size0 : slot_decode.size1;
  assign alloc_write0 = alloc_take0 && first_write;
  assign alloc_write1 = alloc_take1 && slot_write[1];

  // ---------------------------------------------------------------------------
  // Write data flits
  // ---------------------------------------------------------------------------
  // Up to two writes of one header wait for their data, the first slot's
  // first. A header is never decoded while one of them is waiting.
  always_comb begin
    unique case (write_size[0])
      2'd0:    write_last = 1'b1;
      2'd1:    write_last = (write_beat == 2'd1);
      default: write_last = (write_beat == 2'd3);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
      write_beat  <= '0;
    end else if (header_go) begin
      write_valid <= {alloc_write0 && alloc_write1, alloc_write0 || alloc_write1};
    end else if (data_flit) begin
      if (write_last) begin
        write_valid <= {1'b0, write_valid[1]};
        write_beat  <= '0;
      end else begin
        write_beat  <= write_beat + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_go) begin
      write_entry[0] <= first_write ? alloc_entry0 : alloc_entry1;
      write_size[0]  <= first_write ? first_size : slot_decode.size1;
      write_entry[1] <= alloc_entry1;
      write_size[1]  <= slot_decode.size1;
    end else if (data_flit && write_last) begin
      write_entry[0] <= write_entry[1];
      write_size[0]  <= write_size[1];
    end
  end

  // The write port is registered so that the buffer and the write-data queue
  // see it from flip-flops. The last-flit pulse is registered with it, so the
  // entry is never released before its final beat is in the buffer.
  logic wb_data_gclk;

  alp_clock_gate u_wb_cg (
    .clk     (clk),
    .en      (data_flit || !rst_n),
    .test_en (test_en),
    .gclk    (wb_data_gclk)
  );

  always_ff @(posedge wb_data_gclk) begin
    wb_wr_data <= head_flit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_wr_valid      <= 1'b0;
      wdata_last_valid <= 1'b0;
    end else begin
      wb_wr_valid      <= data_flit;
      wdata_last_valid <= data_flit && write_last;
    end
  end

  always_ff @(posedge clk) begin
    wb_wr_line       <= write_entry[0];
    wb_wr_beat       <= write_beat;
    wdata_last_entry <= write_entry[0];
  end

  // ---------------------------------------------------------------------------
  // Command queue
  // ---------------------------------------------------------------------------
  // A replay buffer: C2 reads at the read pointer, C4 retires at the commit
  // pointer, and a rewind returns the read pointer to the oldest command not
  // retired. One-hot selects follow the binary pointers so that neither the
  // late commit and rewind nor the read path passes a decoder.
  logic [CMDQ_DEPTH-1:0] cmdq_wr_sel;
  logic [CMDQ_DEPTH-1:0] cmdq_rd_sel;
  logic [CMDQ_DEPTH-1:0] cmdq_commit_sel;
  logic [CMDQ_DEPTH-1:0] cmdq_commit_sel_next;
  logic [CMDQ_PTR_W-1:0] cmdq_rd_ptr;
  logic [CMDQ_PTR_W-1:0] cmdq_rd_ptr_step;
  logic [CMDQ_PTR_W-1:0] cmdq_commit_ptr_step;
  logic [CMDQ_PTR_W-1:0] cmdq_commit_ptr_next;
  logic [CMDQ_DEPTH-1:0] cmdq_write_first;
  logic [CMDQ_DEPTH-1:0] cmdq_write_second;
  logic [CMDQ_DEPTH-1:0] cmdq_gclk;
  logic [CMDQ_PTR_W-1:0] cmdq_used;
  logic                  room1_kept;
  logic                  room2_kept;
  logic                  room1_freed;
  logic                  room2_freed;
  cmdq_entry_t           cmdq_read [CMDQ_DEPTH];
  cmdq_entry_t           cmd_head;

  function automatic logic [CMDQ_DEPTH-1:0] rotate(logic [CMDQ_DEPTH-1:0] sel);
    return {sel[CMDQ_DEPTH-2:0], sel[CMDQ_DEPTH-1]};
  endfunction

  // the late commit and rewind only select between pointers made from flops
  assign cmdq_rd_ptr_step     = cmdq_rd_ptr + CMDQ_PTR_W'(1);
  assign cmdq_commit_ptr_step = cmdq_commit_ptr + CMDQ_PTR_W'(1);
  assign cmdq_commit_ptr_next = cmd_commit ? cmdq_commit_ptr_step : cmdq_commit_ptr;
  assign cmdq_commit_sel_next = cmd_commit ? rotate(cmdq_commit_sel) : cmdq_commit_sel;

  // Room for the next header is registered. The fill level after this
  // cycle's takes is compared for both values of the late commit.
  assign cmdq_used = cmdq_wr_ptr - cmdq_commit_ptr;

  always_comb begin
    if (alloc_take1) begin
      room1_kept  = (cmdq_used < 4'(CMDQ_DEPTH - 2));
      room2_kept  = (cmdq_used < 4'(CMDQ_DEPTH - 3));
      room1_freed = (cmdq_used < 4'(CMDQ_DEPTH - 1));
      room2_freed = (cmdq_used < 4'(CMDQ_DEPTH - 2));
    end else if (alloc_take0) begin
      room1_kept  = (cmdq_used < 4'(CMDQ_DEPTH - 1));
      room2_kept  = (cmdq_used < 4'(CMDQ_DEPTH - 2));
      room1_freed = (cmdq_used < 4'(CMDQ_DEPTH));
      room2_freed = (cmdq_used < 4'(CMDQ_DEPTH - 1));
    end else begin
      room1_kept  = (cmdq_used < 4'(CMDQ_DEPTH));
      room2_kept  = (cmdq_used < 4'(CMDQ_DEPTH - 1));
      room1_freed = (cmdq_used < 4'(CMDQ_DEPTH + 1));
      room2_freed = (cmdq_used < 4'(CMDQ_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmdq_wr_ptr     <= '0;
      cmdq_wr_sel     <= CMDQ_DEPTH'(1);
      cmdq_commit_ptr <= '0;
      cmdq_commit_sel <= CMDQ_DEPTH'(1);
      cmdq_rd_ptr     <= '0;
      cmdq_rd_sel     <= CMDQ_DEPTH'(1);
      cmdq_room1      <= 1'b1;
      cmdq_room2      <= 1'b1;
    end else begin
      if (alloc_take1) begin
        cmdq_wr_ptr <= cmdq_wr_ptr + CMDQ_PTR_W'(2);
        cmdq_wr_sel <= rotate(rotate(cmdq_wr_sel));
      end else if (alloc_take0) begin
        cmdq_wr_ptr <= cmdq_wr_ptr + CMDQ_PTR_W'(1);
        cmdq_wr_sel <= rotate(cmdq_wr_sel);
      end

      cmdq_commit_ptr <= cmdq_commit_ptr_next;
      cmdq_commit_sel <= cmdq_commit_sel_next;

      cmdq_room1 <= cmd_commit ? room1_freed : room1_kept;
      cmdq_room2 <= cmd_commit ? room2_freed : room2_kept;

      // rewind wins over advance, and lands after a command retired with it
      if (cmd_rewind) begin
        cmdq_rd_ptr <= cmdq_commit_ptr_next;
        cmdq_rd_sel <= cmdq_commit_sel_next;
      end else if (cmd_advance) begin
        cmdq_rd_ptr <= cmdq_rd_ptr_step;
        cmdq_rd_sel <= rotate(cmdq_rd_sel);
      end
    end
  end

  assign cmdq_write_first  = cmdq_wr_sel & {CMDQ_DEPTH{alloc_take0}};
  assign cmdq_write_second = rotate(cmdq_wr_sel) & {CMDQ_DEPTH{alloc_take1}};

  // The first command comes from slot 1 when slot 0 is empty, and the second
  // is always slot 1, so each place picks one of the two raw slots.
  for (genvar k = 0; k < CMDQ_DEPTH; k++) begin : gen_cmdq
    alp_clock_gate u_cg (
      .clk     (clk),
      .en      (cmdq_write_first[k] || cmdq_write_second[k] || !rst_n),
      .test_en (test_en),
      .gclk    (cmdq_gclk[k])
    );

    cmdq_entry_t command;

    always_ff @(posedge cmdq_gclk[k]) begin
      command <= (cmdq_write_second[k] || !slot_valid[0]) ? slot_cmd[1] : slot_cmd[0];
    end

    assign cmdq_read[k] = command & {$bits(cmdq_entry_t){cmdq_rd_sel[k]}};
  end

  always_comb begin
    cmd_head = '0;
    for (int k = 0; k < CMDQ_DEPTH; k++) begin
      cmd_head = cmd_head | cmdq_read[k];
    end
  end

  assign cmd_valid     = (cmdq_rd_ptr != cmdq_wr_ptr);
  assign cmd_entry     = cmd_head.entry;
  assign cmd_opcode    = cmd_head.opcode;
  assign cmd_size      = cmd_head.size;
  assign cmd_dtag      = cmd_head.dtag;
  assign cmd_pasid     = cmd_head.pasid;
  assign cmd_ea        = cmd_head.ea;
  assign cmd_malformed = cmd_head.malformed;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_flit_queue_bound : assert property (@(posedge clk) disable iff (!rst_n)
    5'(rx_valid) + 5'(fq_count) <= 5'(RX_CREDITS));

  a_flit_queue_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    !fq_push || (fq_count < 4'(RX_CREDITS)) || (head_from_queue && consume));

  a_cmdq_no_overflow : assert property (@(posedge clk) disable iff (!rst_n)
    cmdq_used <= 4'(CMDQ_DEPTH));

  a_cmdq_read_in_range : assert property (@(posedge clk) disable iff (!rst_n)
    (cmdq_rd_ptr - cmdq_commit_ptr) <= cmdq_used);

  a_cmdq_advance_valid : assert property (@(posedge clk) disable iff (!rst_n)
    !cmd_advance || cmd_valid);

  a_cmdq_commit_valid : assert property (@(posedge clk) disable iff (!rst_n)
    !cmd_commit || (cmdq_commit_ptr != cmdq_rd_ptr));

  a_header_takes_all : assert property (@(posedge clk) disable iff (!rst_n)
    !alloc_take1 || alloc_take0);

  a_head_decode : assert property (@(posedge clk) disable iff (!rst_n)
    !head_valid || (slot_decode == decode_slots(head_flit)));

  a_cmdq_room : assert property (@(posedge clk) disable iff (!rst_n)
    (cmdq_room1 == (cmdq_used < 4'(CMDQ_DEPTH))) && (cmdq_room2 == (cmdq_used < 4'(CMDQ_DEPTH - 1))));

endmodule
