// ============================================================================
// fill_hold_buffer.sv  read buffer fill hold under the egress rules
// ============================================================================

// Eight lines give every bank two lines of each bank offset, and one data bit
// tells the watched fill from any other word, because the banks return free
// data for every row but the watched one.
module fill_hold_buffer
  import alp_pkg::*;
#(
  parameter int LINE_W = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              wr_valid,
  input  logic [LINE_W-1:0] wr_line,
  input  logic [1:0]        wr_beat,
  input  logic              wr_bit,
  input  logic              rd_valid,
  input  logic [LINE_W-1:0] rd_line,
  input  logic [1:0]        rd_beat,
  input  logic              chase_start,
  input  logic [LINE_W-1:0] watch_line,
  input  logic [1:0]        watch_beat
);

  localparam int LINES       = 1 << LINE_W;
  localparam int CHASE_LIMIT = 7;

  logic         rd_ready;
  logic [3:0]   rd_block;
  logic         rd_data_valid;
  logic [255:0] rd_data;

  alp_buffer #(
    .HOLD_DEPTH (4)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .wr_valid      (wr_valid),
    .wr_line       (ENTRY_W'(wr_line)),
    .wr_beat       (wr_beat),
    .wr_data       ({255'd0, wr_bit}),
    .rd_valid      (rd_valid),
    .rd_line       (ENTRY_W'(rd_line)),
    .rd_beat       (rd_beat),
    .rd_ready      (rd_ready),
    .rd_block      (rd_block),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Watched beat
  // ---------------------------------------------------------------------------
  logic [LINE_W-1:0]  watch_line_q;
  logic [1:0]         watch_beat_q;
  logic [ENTRY_W-1:0] keep_row;
  logic [3:0]         rd_bank_hot;
  logic [3:0]         watch_bank_hot;
  logic               rd_take;
  logic               rd_watch;
  logic               wr_watch;

  always_ff @(posedge clk) begin
    watch_line_q <= watch_line;
    watch_beat_q <= watch_beat;
  end

  assign keep_row       = ENTRY_W'(watch_line);
  assign rd_bank_hot    = 4'b0001 << (rd_beat + 2'(rd_line));
  assign watch_bank_hot = 4'b0001 << (watch_beat + 2'(watch_line));
  assign rd_take        = rd_valid && rd_ready;
  assign rd_watch       = rd_line == watch_line && rd_beat == watch_beat;
  assign wr_watch       = wr_line == watch_line && wr_beat == watch_beat;

  always_comb begin
    if (started) begin
      assume (watch_line == watch_line_q && watch_beat == watch_beat_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Beats filled and not yet read
  // ---------------------------------------------------------------------------
  // A tracker entry gets one fill of each beat per command and reads it once,
  // and a core reset ends every command.
  logic [4*LINES-1:0] filled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      if (rd_take) begin
        filled[{rd_line, rd_beat}] <= 1'b0;
      end
      if (wr_valid) begin
        filled[{wr_line, wr_beat}] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Egress rules
  // ---------------------------------------------------------------------------
  // A beat is read only after its fill, never on a closed bank, and filled
  // again only after its read. In reset anything may arrive.
  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    if (rst_n && rd_valid) begin
      assume (filled[{rd_line, rd_beat}]);
      assume ((rd_bank_hot & rd_block) == 4'b0000);
    end
    if (rst_n && wr_valid) begin
      assume (!filled[{wr_line, wr_beat}]);
    end
  end

  // ---------------------------------------------------------------------------
  // Data of the watched beat
  // ---------------------------------------------------------------------------
  logic expect_bit;
  logic check_data;
  logic taken_q;

  always_ff @(posedge clk) begin
    if (rst_n && wr_valid && wr_watch) begin
      expect_bit <= wr_bit;
    end
    check_data <= rst_n && rd_take && rd_watch;
    taken_q    <= rst_n && rd_take;
  end

  always_ff @(posedge clk) begin
    if (started) begin
      a_data_valid : assert (rd_data_valid == taken_q);
      if (check_data) begin
        a_watch_data : assert (rd_data[0] == expect_bit);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants for the induction step
  // ---------------------------------------------------------------------------
  // A held fill is filled and unread, the watched fill is either held with
  // its data or in its bank with it, the held slots run from the head, and
  // only the head's bank is ever closed. The deliberate fault is checked
  // without them, so that its trace ends on the data check.
  logic [3:0] hold_valid;
  logic [1:0] hold_head;
  logic [2:0] held_count;
  logic [3:0] watch_held;
  logic       bank_bit;

  assign hold_valid = dut.gen_hold.hold_valid;
  assign hold_head  = dut.gen_hold.hold_head;

  always_comb begin
    held_count = '0;
    watch_held = '0;
    for (int i = 0; i < 4; i++) begin
      held_count    = held_count + 3'(hold_valid[i]);
      watch_held[i] = hold_valid[i] && dut.gen_hold.hold_line[i] == keep_row
                      && dut.gen_hold.hold_beat[i] == watch_beat;
    end
    case (2'(watch_beat + 2'(watch_line)))
      2'd0:    bank_bit = dut.gen_bank[0].u_bank.u_macro.word[0];
      2'd1:    bank_bit = dut.gen_bank[1].u_bank.u_macro.word[0];
      2'd2:    bank_bit = dut.gen_bank[2].u_bank.u_macro.word[0];
      default: bank_bit = dut.gen_bank[3].u_bank.u_macro.word[0];
    endcase
  end

`ifndef NO_INVARIANTS
  always_ff @(posedge clk) begin
    if (started && rst_n) begin
      for (int i = 0; i < 4; i++) begin
        if (hold_valid[i]) begin
          assert (dut.gen_hold.hold_line[i][ENTRY_W-1:LINE_W] == '0);
          assert (filled[{dut.gen_hold.hold_line[i][LINE_W-1:0], dut.gen_hold.hold_beat[i]}]);
        end
        if (watch_held[i]) begin
          assert (dut.gen_hold.hold_data[i][0] == expect_bit);
        end
        for (int j = 0; j < 4; j++) begin
          if (i != j && hold_valid[i] && hold_valid[j]) begin
            assert (dut.gen_hold.hold_line[i] != dut.gen_hold.hold_line[j]
                                    || dut.gen_hold.hold_beat[i] != dut.gen_hold.hold_beat[j]);
          end
        end
      end
      for (int j = 0; j < 4; j++) begin
        assert (hold_valid[2'(hold_head + 2'(j))] == (3'(j) < held_count));
      end
      i_tail : assert (dut.gen_hold.hold_tail == 2'(hold_head + 2'(held_count)));
      i_closed_head : assert ((dut.gen_hold.block_bank & ~dut.gen_hold.head_bank) == '0);
      i_full_closed : assert (held_count != 3'd4 || dut.gen_hold.block_bank == dut.gen_hold.head_bank);
      if (filled[{watch_line, watch_beat}] && watch_held == '0) begin
        i_bank_data : assert (bank_bit == expect_bit);
      end
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Progress of the oldest flit
  // ---------------------------------------------------------------------------
  // Once the chase starts, the watched beat is the oldest waiting flit. The
  // egress then reads it in every cycle in which its bank is open, and reads
  // anything else only when it is closed. No more read data comes for its
  // bank, since a run of it keeps a full queue, and the bank, closed for as
  // long as it lasts. The beat must then be taken within the limit.
  logic       chase;
  logic [4:0] chase_cycles;

  always_ff @(posedge clk) begin
    if (!rst_n || (rd_take && rd_watch)) begin
      chase        <= 1'b0;
      chase_cycles <= '0;
    end else if (chase) begin
      chase_cycles <= chase_cycles + 1'b1;
    end else if (chase_start && filled[{watch_line, watch_beat}]) begin
      chase <= 1'b1;
    end
  end

`ifdef PROGRESS
  always_comb begin
    if (rst_n && chase && (watch_bank_hot & rd_block) == 4'b0000) begin
      assume (rd_valid && rd_watch);
    end
    if (rst_n && chase && wr_valid) begin
      assume (2'(wr_beat + 2'(wr_line)) != 2'(watch_beat + 2'(watch_line)));
    end
  end

  always_ff @(posedge clk) begin
    if (started && rst_n) begin
      a_chase_limit : assert (chase_cycles < 5'(CHASE_LIMIT));
    end
  end
`endif

  // ---------------------------------------------------------------------------
  // Cases to reach
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (started) begin
      c_queue_full    : cover (rst_n && held_count == 3'd4 && wr_valid);
      c_full_and_read : cover (rst_n && held_count == 3'd4 && rd_take && wr_valid);
      c_read_held     : cover (rst_n && rd_valid && !rd_ready);
      c_two_writes    : cover (rst_n && $countones(dut.bank_written) == 2);
      c_reset_held    : cover (!rst_n && held_count == 3'd4);
      c_watch_held    : cover (rst_n && rd_valid && rd_watch && !rd_ready);
    end
  end

endmodule
