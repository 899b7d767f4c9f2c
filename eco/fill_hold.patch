diff -ruN a/rtl/alp_buffer.sv b/rtl/alp_buffer.sv
--- a/rtl/alp_buffer.sv
+++ b/rtl/alp_buffer.sv
@@ -4,7 +4,9 @@
 
 module alp_buffer
   import alp_pkg::*;
-(
+#(
+  parameter int HOLD_DEPTH = 0
+) (
   input  logic               clk,
   input  logic               rst_n,
 
@@ -19,6 +21,7 @@
   input  logic [ENTRY_W-1:0] rd_line,
   input  logic [1:0]         rd_beat,
   output logic               rd_ready,
+  output logic [3:0]         rd_block,
   output logic               rd_data_valid,
   output logic [255:0]       rd_data
 );
@@ -30,13 +33,17 @@
   // ---------------------------------------------------------------------------
   // Beat k of line n is in bank (k + n) mod 4, so that short transfers of
   // neighbouring lines spread over all four banks.
-  logic [1:0]       wr_bank;
-  logic [1:0]       rd_bank;
-  logic             rd_take;
-  logic [BANKS-1:0] bank_write;
-  logic [BANKS-1:0] bank_read;
-  logic [BANKS-1:0] read_bank_q;
-  logic [255:0]     bank_rdata [BANKS];
+  logic [1:0]         wr_bank;
+  logic [1:0]         rd_bank;
+  logic               rd_take;
+  logic [BANKS-1:0]   bank_write;
+  logic [BANKS-1:0]   bank_read;
+  logic [BANKS-1:0]   bank_enable;
+  logic [BANKS-1:0]   bank_written;
+  logic [ENTRY_W-1:0] bank_row   [BANKS];
+  logic [255:0]       bank_wdata [BANKS];
+  logic [BANKS-1:0]   read_bank_q;
+  logic [255:0]       bank_rdata [BANKS];
 
   assign wr_bank = wr_beat + wr_line[1:0];
   assign rd_bank = rd_beat + rd_line[1:0];
@@ -50,8 +57,160 @@
     end
   end
 
-  assign rd_ready = (bank_write & bank_read) == '0;
-  assign rd_take  = rd_valid && rd_ready;
+  assign rd_take = rd_valid && rd_ready;
+
+  // ---------------------------------------------------------------------------
+  // Writes
+  // ---------------------------------------------------------------------------
+  if (HOLD_DEPTH == 0) begin : gen_direct
+    assign bank_enable  = bank_write | bank_read;
+    assign bank_written = bank_write;
+    assign rd_ready     = (bank_write & bank_read) == '0;
+    assign rd_block     = '0;
+
+    for (genvar i = 0; i < BANKS; i++) begin : gen_data
+      assign bank_row[i]   = bank_write[i] ? wr_line : rd_line;
+      assign bank_wdata[i] = wr_data;
+    end
+
+    a_read_not_on_write_bank : assert property (@(posedge clk) disable iff (!rst_n)
+      !(rd_valid && rd_ready) || !(wr_valid && (wr_bank == rd_bank)));
+
+  end else begin : gen_hold
+    // The read takes its bank, and a fill for that bank waits in a queue.
+    // Held fills are written in arrival order, and an incoming fill passes
+    // them only on a bank that holds none, so each bank is written in
+    // arrival order.
+    localparam int PTR_W = HOLD_DEPTH > 1 ? $clog2(HOLD_DEPTH) : 1;
+
+    logic [ENTRY_W-1:0]    hold_line [HOLD_DEPTH];
+    logic [1:0]            hold_beat [HOLD_DEPTH];
+    logic [255:0]          hold_data [HOLD_DEPTH];
+    logic [BANKS-1:0]      slot_bank [HOLD_DEPTH];
+    logic [HOLD_DEPTH-1:0] hold_valid;
+    logic [PTR_W-1:0]      hold_head;
+    logic [PTR_W-1:0]      hold_tail;
+    logic [PTR_W-1:0]      head_next;
+    logic [BANKS-1:0]      head_bank;
+    logic [BANKS-1:0]      block_bank;
+    logic [BANKS-1:0]      held_banks;
+    logic [BANKS-1:0]      fill_target;
+    logic                  head_only;
+    logic                  head_drain;
+    logic                  fill_direct;
+    logic                  fill_hold;
+    logic                  read_held;
+    logic                  empty_after;
+    logic [HOLD_DEPTH-1:0] valid_after;
+    logic [BANKS-1:0]      bank_after;
+
+    function automatic logic [PTR_W-1:0] next_slot(input logic [PTR_W-1:0] slot);
+      next_slot = slot == PTR_W'(HOLD_DEPTH - 1) ? '0 : slot + 1'b1;
+    endfunction
+
+    // banks of the held fills
+    always_comb begin
+      held_banks = '0;
+      for (int i = 0; i < HOLD_DEPTH; i++) begin
+        slot_bank[i] = 4'b0001 << (hold_beat[i] + hold_line[i][1:0]);
+        if (hold_valid[i]) begin
+          held_banks = held_banks | slot_bank[i];
+        end
+      end
+    end
+
+    // Each bank takes its data and row from the head or the incoming fill
+    // by the registered head_bank, which is zero with nothing held, so two
+    // banks can be written in a cycle and the late read bank reaches only
+    // the enables and the address select. A read request always keeps its
+    // bank, and the egress keeps off block_bank.
+    assign fill_target  = bank_write & ~held_banks;
+    assign bank_enable  = head_bank | fill_target | bank_read;
+    assign bank_written = (head_bank | fill_target) & ~bank_read;
+    assign rd_block     = block_bank;
+
+    for (genvar i = 0; i < BANKS; i++) begin : gen_data
+      assign bank_row[i]   = bank_read[i] ? rd_line : head_bank[i] ? hold_line[hold_head] : wr_line;
+      assign bank_wdata[i] = head_bank[i] ? hold_data[hold_head] : wr_data;
+    end
+
+    always_comb begin
+      read_held = 1'b0;
+      for (int i = 0; i < HOLD_DEPTH; i++) begin
+        if (rd_valid && hold_valid[i] && hold_line[i] == rd_line && hold_beat[i] == rd_beat) begin
+          read_held = 1'b1;
+        end
+      end
+    end
+
+    // A held beat is not yet in its bank, so its read is refused. The head's
+    // bank is then closed to reads for a cycle, and for as long as the queue
+    // is full, so that the head is written and the read cannot repeat for ever.
+    assign rd_ready    = !read_held && (bank_read & block_bank) == '0;
+    assign head_drain  = (head_bank & bank_written) != '0;
+    assign fill_direct = (fill_target & bank_written) != '0;
+    assign fill_hold   = wr_valid && !fill_direct;
+
+    // queue after this cycle
+    always_comb begin
+      valid_after = hold_valid;
+      if (head_drain) begin
+        valid_after[hold_head] = 1'b0;
+      end
+      if (fill_hold) begin
+        valid_after[hold_tail] = 1'b1;
+      end
+    end
+
+    assign head_next   = next_slot(hold_head);
+    assign head_only   = hold_valid == HOLD_DEPTH'(1) << hold_head;
+    assign empty_after = hold_valid == '0 || (head_only && head_drain);
+    assign bank_after  = empty_after ? bank_write & {BANKS{fill_hold}}
+                       : head_drain  ? slot_bank[head_next]
+                       :               head_bank;
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        hold_valid <= '0;
+        hold_head  <= '0;
+        hold_tail  <= '0;
+        head_bank  <= '0;
+        block_bank <= '0;
+      end else begin
+        hold_valid <= valid_after;
+        head_bank  <= bank_after;
+        block_bank <= bank_after & {BANKS{valid_after == '1 || read_held}};
+        if (head_drain) begin
+          hold_head <= head_next;
+        end
+        if (fill_hold) begin
+          hold_tail <= next_slot(hold_tail);
+        end
+      end
+    end
+
+    // The tail takes every fill, held or not, so that its load enable comes
+    // from flops. A fill written directly leaves the slot free.
+    always_ff @(posedge clk) begin
+      if (wr_valid) begin
+        hold_line[hold_tail] <= wr_line;
+        hold_beat[hold_tail] <= wr_beat;
+        hold_data[hold_tail] <= wr_data;
+      end
+    end
+
+    a_hold_room : assert property (@(posedge clk) disable iff (!rst_n)
+      fill_hold && hold_valid[hold_tail] |-> head_drain && hold_tail == hold_head);
+
+    a_full_drains : assert property (@(posedge clk) disable iff (!rst_n)
+      hold_valid == '1 |-> head_drain);
+
+    a_read_not_filling : assert property (@(posedge clk) disable iff (!rst_n)
+      rd_valid && wr_valid |-> !(wr_line == rd_line && wr_beat == rd_beat));
+
+    a_head_bank : assert property (@(posedge clk) disable iff (!rst_n)
+      head_bank == (hold_valid != '0 ? slot_bank[hold_head] : 4'b0000));
+  end
 
   // ---------------------------------------------------------------------------
   // Banks
@@ -59,10 +218,10 @@
   for (genvar i = 0; i < BANKS; i++) begin : gen_bank
     alp_sram_64x256 u_bank (
       .clk   (clk),
-      .ce    (bank_write[i] || bank_read[i]),
-      .we    (bank_write[i]),
-      .addr  (bank_write[i] ? wr_line : rd_line),
-      .wdata (wr_data),
+      .ce    (bank_enable[i]),
+      .we    (bank_written[i]),
+      .addr  (bank_row[i]),
+      .wdata (bank_wdata[i]),
       .rdata (bank_rdata[i])
     );
   end
@@ -80,7 +239,7 @@
 
   // a refused read leaves its bank to the write, which takes the address
   always_ff @(posedge clk) begin
-    read_bank_q <= bank_read & ~bank_write;
+    read_bank_q <= bank_read & ~bank_written;
   end
 
   always_comb begin
@@ -93,10 +252,7 @@
   // ---------------------------------------------------------------------------
   // Assertions
   // ---------------------------------------------------------------------------
-  a_read_not_on_write_bank : assert property (@(posedge clk) disable iff (!rst_n)
-    !(rd_valid && rd_ready) || !(wr_valid && (wr_bank == rd_bank)));
-
   a_bank_single_access : assert property (@(posedge clk) disable iff (!rst_n)
-    (bank_write & bank_read & {BANKS{rd_take}}) == '0);
+    (bank_written & bank_read & {BANKS{rd_take}}) == '0);
 
 endmodule
diff -ruN a/rtl/alp_egress_rsp.sv b/rtl/alp_egress_rsp.sv
--- a/rtl/alp_egress_rsp.sv
+++ b/rtl/alp_egress_rsp.sv
@@ -54,6 +54,7 @@
   output logic [ENTRY_W-1:0]   rb_rd_line,
   output logic [1:0]           rb_rd_beat,
   input  logic                 rb_rd_ready,
+  input  logic [3:0]           rb_rd_block,
   input  logic                 rb_rd_data_valid,
   input  logic [255:0]         rb_rd_data,
 
@@ -226,19 +227,15 @@
   // Read data into the read buffer
   // ---------------------------------------------------------------------------
   // The beat is written one cycle after the pin register, from its own
-  // register, so that its bank is known a cycle ahead as a one-hot and the
-  // buffer reads can keep off it without a late compare.
+  // register, so that the read buffer decodes its bank from flops.
   logic [1:0]         line_beat [N];
   logic [1:0]         rsp_beat;
-  logic [1:0]         rsp_bank;
   logic               fill_valid;
   logic [ENTRY_W-1:0] fill_line;
   logic [1:0]         fill_beat;
   logic [255:0]       fill_data;
-  logic [3:0]         fill_bank;
 
   assign rsp_beat = line_beat[rsp_entry];
-  assign rsp_bank = rsp_entry[1:0] + rsp_beat;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -253,12 +250,8 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       fill_valid <= 1'b0;
-      fill_bank  <= 4'b0000;
     end else begin
       fill_valid <= rsp_read;
-      for (int b = 0; b < 4; b++) begin
-        fill_bank[b] <= rsp_read && rsp_bank == 2'(b);
-      end
     end
   end
 
@@ -593,8 +586,8 @@
   // Beat scheduling
   // ---------------------------------------------------------------------------
   // Data flits are listed in link order up to BEATS ahead of the sender. Any
-  // listed beat may be read, so a read can always avoid the bank that the
-  // fabric data is writing in this cycle.
+  // listed beat may be read, so a read can always avoid a bank that the
+  // read buffer blocks.
   logic [2:0]          fetch_slot;
   logic [1:0]          fetch_beat;
   logic [1:0]          fetch_index;
@@ -667,8 +660,9 @@
   // ---------------------------------------------------------------------------
   // Buffer reads
   // ---------------------------------------------------------------------------
-  // A read never goes to the bank that the fabric data writes in the same
-  // cycle, so the buffer always accepts it.
+  // A read keeps off the banks that the read buffer blocks, from flops. The
+  // buffer refuses only a read of a fill that it still holds, and that beat
+  // is picked again.
   logic [BEATS-1:0]  beat_open;
   logic [BEATS-1:0]  beat_clear;
   logic [2:0]        oldest_open;
@@ -686,7 +680,7 @@
   always_comb begin
     for (int k = 0; k < BEATS; k++) begin
       beat_open[k]  = beat_listed[k] && !beat_issued[k];
-      beat_clear[k] = beat_open[k] && (beat_bank[k] & fill_bank) == 4'b0000;
+      beat_clear[k] = beat_open[k] && (beat_bank[k] & rb_rd_block) == 4'b0000;
     end
   end
 
@@ -720,7 +714,7 @@
   assign rb_rd_valid = read_found && (read_skips ? stage_two : stage_any);
   assign rb_rd_line  = beat_line[read_slot];
   assign rb_rd_beat  = beat_number[read_slot];
-  assign read_accept = rb_rd_valid;
+  assign read_accept = rb_rd_valid && rb_rd_ready;
 
   // ---------------------------------------------------------------------------
   // Read data and the link order
@@ -789,8 +783,8 @@
   a_pick_room: assert property (@(posedge clk) disable iff (!rst_n)
     cpl_pick == (pick_valid && (!open_full || open_close)));
 
-  a_read_accepted: assert property (@(posedge clk) disable iff (!rst_n)
-    rb_rd_valid |-> rb_rd_ready);
+  a_read_unblocked: assert property (@(posedge clk) disable iff (!rst_n)
+    rb_rd_valid |-> (beat_bank[read_slot] & rb_rd_block) == 4'b0000);
 
   a_listed_count: assert property (@(posedge clk) disable iff (!rst_n)
     $countones(beat_listed) == int'(beat_count));
diff -ruN a/rtl/alp_port.sv b/rtl/alp_port.sv
--- a/rtl/alp_port.sv
+++ b/rtl/alp_port.sv
@@ -277,6 +277,7 @@
   logic [ENTRY_W-1:0]    rb_rd_line;
   logic [1:0]            rb_rd_beat;
   logic                  rb_rd_ready;
+  logic [3:0]            rb_rd_block;
   logic                  rb_rd_data_valid;
   logic [255:0]          rb_rd_data;
 
@@ -571,11 +572,18 @@
     .rd_line       (wb_rd_line),
     .rd_beat       (wb_rd_beat),
     .rd_ready      (wb_rd_ready),
+    // verilator lint_off PINCONNECTEMPTY
+    .rd_block      (),
+    // verilator lint_on PINCONNECTEMPTY
     .rd_data_valid (wb_rd_data_valid),
     .rd_data       (wb_rd_data)
   );
 
-  alp_buffer u_rbuf (
+  // Four held fills let the link read one bank while a run of about 20
+  // fills for that bank arrives, one read in four cycles.
+  alp_buffer #(
+    .HOLD_DEPTH (4)
+  ) u_rbuf (
     .clk           (clk),
     .rst_n         (rst_rbuf_n),
     .wr_valid      (rb_wr_valid),
@@ -586,6 +594,7 @@
     .rd_line       (rb_rd_line),
     .rd_beat       (rb_rd_beat),
     .rd_ready      (rb_rd_ready),
+    .rd_block      (rb_rd_block),
     .rd_data_valid (rb_rd_data_valid),
     .rd_data       (rb_rd_data)
   );
@@ -681,6 +690,7 @@
     .rb_rd_line        (rb_rd_line),
     .rb_rd_beat        (rb_rd_beat),
     .rb_rd_ready       (rb_rd_ready),
+    .rb_rd_block       (rb_rd_block),
     .rb_rd_data_valid  (rb_rd_data_valid),
     .rb_rd_data        (rb_rd_data),
     .ent_done          (ent_done),
