// ============================================================================
// alp_buffer.sv  data buffer of four banks, 64 lines
// ============================================================================

module alp_buffer
  import alp_pkg::*;
#(
  parameter int HOLD_DEPTH = 0
) (
  input  logic               clk,
  input  logic               rst_n,

  // write port, always accepted
  input  logic               wr_valid,
  input  logic [ENTRY_W-1:0] wr_line,
  input  logic [1:0]         wr_beat,
  input  logic [255:0]       wr_data,

  // read port
  input  logic               rd_valid,
  input  logic [ENTRY_W-1:0] rd_line,
  input  logic [1:0]         rd_beat,
  output logic               rd_ready,
  output logic [3:0]         rd_block,
  output logic               wr_hold,
  output logic [MAX_LINES-1:0] line_held,
  output logic               rd_data_valid,
  output logic [255:0]       rd_data
);

  localparam int BANKS = 4;

  // ---------------------------------------------------------------------------
  // Bank select
  // ---------------------------------------------------------------------------
  // Beat k of line n is in bank (k + n) mod 4, so that short transfers of
  // neighbouring lines spread over all four banks.
  logic [1:0]         wr_bank;
  logic [1:0]         rd_bank;
  logic               rd_take;
  logic [BANKS-1:0]   bank_write;
  logic [BANKS-1:0]   bank_read;
  logic [BANKS-1:0]   bank_enable;
  logic [BANKS-1:0]   bank_written;
  logic [ENTRY_W-1:0] bank_row   [BANKS];
  logic [255:0]       bank_wdata [BANKS];
  logic [BANKS-1:0]   read_bank_q;
  logic [255:0]       bank_rdata [BANKS];

  assign wr_bank = wr_beat + wr_line[1:0];
  assign rd_bank = rd_beat + rd_line[1:0];

  // The write comes from registers, so its bank is known early and the
  // late read address only meets it in a one-hot compare per bank.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_write[b] = wr_valid && (wr_bank == 2'(b));
      bank_read[b]  = rd_valid && (rd_bank == 2'(b));
    end
  end

  assign rd_take = rd_valid && rd_ready;

  // ---------------------------------------------------------------------------
  // Writes
  // ---------------------------------------------------------------------------
  if (HOLD_DEPTH == 0) begin : gen_direct
    assign bank_enable  = bank_write | bank_read;
    assign bank_written = bank_write;
    assign rd_ready     = (bank_write & bank_read) == '0;
    assign rd_block     = '0;
    assign wr_hold      = 1'b0;
    assign line_held    = '0;

    for (genvar i = 0; i < BANKS; i++) begin : gen_data
      assign bank_row[i]   = bank_write[i] ? wr_line : rd_line;
      assign bank_wdata[i] = wr_data;
    end

    a_read_not_on_write_bank : assert property (@(posedge clk) disable iff (!rst_n)
      !(rd_valid && rd_ready) || !(wr_valid && (wr_bank == rd_bank)));

  end else begin : gen_hold
    // The read takes its bank, and a fill for that bank waits in a queue.
    // A fill for the head's bank also waits, and any other fill is written
    // at once, so that the queue drains while fills keep arriving. A fill may
    // then pass an older held fill of its bank, which is harmless because a
    // line and beat is written once before its entry is released.
    localparam int PTR_W = HOLD_DEPTH > 1 ? $clog2(HOLD_DEPTH) : 1;

    logic [ENTRY_W-1:0]    hold_line [HOLD_DEPTH];
    logic [1:0]            hold_beat [HOLD_DEPTH];
    logic [255:0]          hold_data [HOLD_DEPTH];
    logic [BANKS-1:0]      slot_bank [HOLD_DEPTH];
    logic [HOLD_DEPTH-1:0] hold_valid;
    logic [PTR_W-1:0]      hold_head;
    logic [PTR_W-1:0]      hold_tail;
    logic [PTR_W-1:0]      head_next;
    logic [BANKS-1:0]      head_bank;
    logic [BANKS-1:0]      block_bank;
    logic [BANKS-1:0]      fill_target;
    logic                  head_only;
    logic                  head_drain;
    logic                  fill_direct;
    logic                  fill_hold;
    logic                  read_held;
    logic                  empty_after;
    logic [HOLD_DEPTH-1:0] valid_after;
    logic [BANKS-1:0]      bank_after;

    function automatic logic [PTR_W-1:0] next_slot(input logic [PTR_W-1:0] slot);
      next_slot = slot == PTR_W'(HOLD_DEPTH - 1) ? '0 : slot + 1'b1;
    endfunction

    // bank of each slot
    always_comb begin
      for (int i = 0; i < HOLD_DEPTH; i++) begin
        slot_bank[i] = 4'b0001 << (hold_beat[i] + hold_line[i][1:0]);
      end
    end

    // Each bank takes its data and row from the head or the incoming fill
    // by the registered head_bank, which is zero with nothing held, so two
    // banks can be written in a cycle and the late read bank reaches only
    // the enables and the address select. A read request always keeps its
    // bank, and the egress keeps off block_bank.
    assign fill_target  = bank_write & ~head_bank;
    assign bank_enable  = head_bank | fill_target | bank_read;
    assign bank_written = (head_bank | fill_target) & ~bank_read;
    assign rd_block     = block_bank;

    for (genvar i = 0; i < BANKS; i++) begin : gen_data
      assign bank_row[i]   = bank_read[i] ? rd_line : head_bank[i] ? hold_line[hold_head] : wr_line;
      assign bank_wdata[i] = head_bank[i] ? hold_data[hold_head] : wr_data;
    end

    always_comb begin
      read_held = 1'b0;
      for (int i = 0; i < HOLD_DEPTH; i++) begin
        if (rd_valid && hold_valid[i] && hold_line[i] == rd_line && hold_beat[i] == rd_beat) begin
          read_held = 1'b1;
        end
      end
    end

    // lines with a fill in the queue
    always_comb begin
      line_held = '0;
      for (int i = 0; i < HOLD_DEPTH; i++) begin
        if (hold_valid[i]) begin
          line_held[hold_line[i]] = 1'b1;
        end
      end
    end

    // A held beat is not yet in its bank, so its read is refused. The head's
    // bank is then closed to reads for a cycle, and for as long as the queue
    // is full, so that the head is written and the read cannot repeat for ever.
    assign rd_ready    = !read_held && (bank_read & block_bank) == '0;
    assign head_drain  = (head_bank & bank_written) != '0;
    assign fill_direct = (fill_target & bank_written) != '0;
    assign fill_hold   = wr_valid && !fill_direct;
    assign wr_hold     = fill_hold;

    // queue after this cycle
    always_comb begin
      valid_after = hold_valid;
      if (head_drain) begin
        valid_after[hold_head] = 1'b0;
      end
      if (fill_hold) begin
        valid_after[hold_tail] = 1'b1;
      end
    end

    assign head_next   = next_slot(hold_head);
    assign head_only   = hold_valid == HOLD_DEPTH'(1) << hold_head;
    assign empty_after = hold_valid == '0 || (head_only && head_drain);
    assign bank_after  = empty_after ? bank_write & {BANKS{fill_hold}}
                       : head_drain  ? slot_bank[head_next]
                       :               head_bank;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_valid <= '0;
        hold_head  <= '0;
        hold_tail  <= '0;
        head_bank  <= '0;
        block_bank <= '0;
      end else begin
        hold_valid <= valid_after;
        head_bank  <= bank_after;
        block_bank <= bank_after & {BANKS{valid_after == '1 || read_held}};
        if (head_drain) begin
          hold_head <= head_next;
        end
        if (fill_hold) begin
          hold_tail <= next_slot(hold_tail);
        end
      end
    end

    // The tail takes every fill, held or not, so that its load enable comes
    // from flops. A fill written directly leaves the slot free.
    always_ff @(posedge clk) begin
      if (wr_valid) begin
        hold_line[hold_tail] <= wr_line;
        hold_beat[hold_tail] <= wr_beat;
        hold_data[hold_tail] <= wr_data;
      end
    end

    a_hold_room : assert property (@(posedge clk) disable iff (!rst_n)
      fill_hold && hold_valid[hold_tail] |-> head_drain && hold_tail == hold_head);

    a_full_drains : assert property (@(posedge clk) disable iff (!rst_n)
      hold_valid == '1 |-> head_drain);

    a_read_not_filling : assert property (@(posedge clk) disable iff (!rst_n)
      rd_valid && wr_valid |-> !(wr_line == rd_line && wr_beat == rd_beat));

    a_head_bank : assert property (@(posedge clk) disable iff (!rst_n)
      head_bank == (hold_valid != '0 ? slot_bank[hold_head] : 4'b0000));
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < BANKS; i++) begin : gen_bank
    alp_sram_64x256 u_bank (
      .clk   (clk),
      .ce    (bank_enable[i]),
      .we    (bank_written[i]),
      .addr  (bank_row[i]),
      .wdata (bank_wdata[i]),
      .rdata (bank_rdata[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_data_valid <= 1'b0;
    end else begin
      rd_data_valid <= rd_take;
    end
  end

  // a refused read leaves its bank to the write, which takes the address
  always_ff @(posedge clk) begin
    read_bank_q <= bank_read & ~bank_written;
  end

  always_comb begin
    rd_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      rd_data = rd_data | (bank_rdata[b] & {256{read_bank_q[b]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  a_bank_single_access : assert property (@(posedge clk) disable iff (!rst_n)
    (bank_written & bank_read & {BANKS{rd_take}}) == '0);

endmodule
