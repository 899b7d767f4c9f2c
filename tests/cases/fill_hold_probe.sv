// ============================================================================
// fill_hold_probe.sv  read buffer hold queue counts on the RTL bench
// ============================================================================

// Bound into the bench top on revision 1.1 RTL only, to show which hold
// queue cases a run reached. It reads the read buffer by name and prints
// its counts when the run ends.
module fill_hold_probe;

  localparam int BANKS = 4;

  longint held_cycles    = '0;
  longint full_cycles    = '0;
  longint full_reads     = '0;
  longint refused        = '0;
  longint refused_head   = '0;
  longint two_writes     = '0;
  longint held_at_reset  = '0;
  longint resets_held    = '0;
  longint longest_closed = '0;
  int     held_max       = '0;
  int     closed_run     [BANKS];
  bit     reset_q        = 1'b1;

  longint trace_from = -1;
  longint trace_to   = -1;

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      closed_run[b] = 0;
    end
    void'($value$plusargs("probe_from=%d", trace_from));
    void'($value$plusargs("probe_to=%d", trace_to));
  end

  // one line a cycle: fill, queue, closed banks, read and egress flit
  always @(posedge dut.clk) begin
    if (alp_ref_pkg::cycle >= trace_from && alp_ref_pkg::cycle <= trace_to) begin
      $display("PROBE cycle %0d fill %s held %b head %b closed %b read %s tx %0d",
               alp_ref_pkg::cycle,
               dut.u_rbuf.wr_valid ? $sformatf("%2d.%0d b%0d", dut.u_rbuf.wr_line, dut.u_rbuf.wr_beat,
                                               2'(dut.u_rbuf.wr_line + dut.u_rbuf.wr_beat)) : "  -    ",
               dut.u_rbuf.gen_hold.hold_valid, dut.u_rbuf.gen_hold.head_bank, dut.u_rbuf.gen_hold.block_bank,
               dut.u_rbuf.rd_valid ? $sformatf("%2d.%0d b%0d %s", dut.u_rbuf.rd_line, dut.u_rbuf.rd_beat,
                                               2'(dut.u_rbuf.rd_line + dut.u_rbuf.rd_beat),
                                               dut.u_rbuf.rd_ready ? "taken" : "refused") : "  -          ",
               dut.lnk_tx_valid);
    end
  end

  always @(posedge dut.clk) begin
    int held;

    held = $countones(dut.u_rbuf.gen_hold.hold_valid);

    // reset entry of the read buffer
    if (!dut.rst_rbuf_n && reset_q && held != 0) begin
      resets_held++;
      held_at_reset = held_at_reset > held ? held_at_reset : held;
    end
    reset_q <= dut.rst_rbuf_n;

    if (dut.rst_rbuf_n) begin
      if (held != 0) begin
        held_cycles++;
      end
      if (held > held_max) begin
        held_max = held;
      end
      if (held == 4) begin
        full_cycles++;
        if (dut.u_rbuf.rd_valid && dut.u_rbuf.rd_ready) begin
          full_reads++;
        end
      end
      if (dut.u_rbuf.rd_valid && !dut.u_rbuf.rd_ready) begin
        refused++;
        if ((dut.u_rbuf.bank_read & dut.u_rbuf.gen_hold.head_bank) != '0) begin
          refused_head++;
        end
      end
      if ($countones(dut.u_rbuf.bank_written) == 2) begin
        two_writes++;
      end
      for (int b = 0; b < BANKS; b++) begin
        if (dut.u_rbuf.gen_hold.block_bank[b]) begin
          closed_run[b]++;
          if (closed_run[b] > longest_closed) begin
            longest_closed = closed_run[b];
          end
        end else begin
          closed_run[b] = 0;
        end
      end
    end
  end

  final begin
    $display("PROBE held_cycles %0d", held_cycles);
    $display("PROBE held_max %0d", held_max);
    $display("PROBE full_cycles %0d", full_cycles);
    $display("PROBE full_reads_other_bank %0d", full_reads);
    $display("PROBE refused_reads %0d", refused);
    $display("PROBE refused_reads_on_head_bank %0d", refused_head);
    $display("PROBE two_bank_writes %0d", two_writes);
    $display("PROBE resets_with_fills_held %0d", resets_held);
    $display("PROBE most_held_at_reset %0d", held_at_reset);
    $display("PROBE longest_bank_closed %0d", longest_closed);
  end

endmodule

bind alp_port_tb fill_hold_probe u_fill_hold_probe ();
