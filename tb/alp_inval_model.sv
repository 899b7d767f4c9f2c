// ============================================================================
// alp_inval_model.sv  fabric invalidation source for the testbench
// ============================================================================

module alp_inval_model
  import alp_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         fab_inv_valid,
  input  logic         fab_inv_ready,
  output logic [3:0]   fab_inv_id,
  output logic [1:0]   fab_inv_scope,
  output logic [19:0]  fab_inv_pasid,
  output logic [51:0]  fab_inv_page,
  output logic [1:0]   fab_inv_size,

  input  logic         fab_invdone_valid,
  output logic         fab_invdone_ready,
  input  logic [3:0]   fab_invdone_id
);

  bit [75:0] send_queue[$];
  bit [3:0]  id_next       = '0;
  bit        done_pending  = '0;
  bit [3:0]  done_id       = '0;

  // Fields are {scope, pasid, page, size}.
  function automatic void send(bit [1:0] scope, bit [19:0] pasid, bit [51:0] page, bit [1:0] size);
    send_queue.push_back({scope, pasid, page, size});
  endfunction

  function automatic int backlog();
    return send_queue.size() + int'(fab_inv_valid);
  endfunction

  // ---------------------------------------------------------------------------
  // Invalidation requests
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    bit        taken;
    bit [75:0] fields;
    if (!rst_n) begin
      send_queue.delete();
      fab_inv_valid <= 1'b0;
    end else begin
      taken = fab_inv_valid && fab_inv_ready;
      if (taken && trace)
        note($sformatf("fab_inv id %0d scope %0d PASID %h page %h size %0d", fab_inv_id, fab_inv_scope,
                       fab_inv_pasid, fab_inv_page, fab_inv_size));
      if (taken)
        inval_accepted(fab_inv_id, fab_inv_scope, fab_inv_pasid, fab_inv_page, fab_inv_size);
      if (taken || !fab_inv_valid) begin
        if (send_queue.size() > 0) begin
          fields = send_queue.pop_front();
          fab_inv_valid <= 1'b1;
          fab_inv_id    <= id_next;
          fab_inv_scope <= fields[75:74];
          fab_inv_pasid <= fields[73:54];
          fab_inv_page  <= fields[53:2];
          fab_inv_size  <= fields[1:0];
          id_next       <= id_next + 4'd1;
        end else begin
          fab_inv_valid <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      done_pending      = 0;
      fab_invdone_ready <= 1'b0;
    end else begin
      if (fab_invdone_valid && !done_pending) begin
        inval_done_seen(fab_invdone_id);
        done_id = fab_invdone_id;
      end
      if (done_pending && (!fab_invdone_valid || fab_invdone_id != done_id))
        fail("fab_invdone dropped or changed before it was accepted");
      if (fab_invdone_valid && fab_invdone_ready && trace)
        note($sformatf("fab_invdone id %0d", fab_invdone_id));
      if (fab_invdone_valid && fab_invdone_ready) begin
        inval_done_taken(fab_invdone_id);
        done_pending = 0;
      end else begin
        done_pending = fab_invdone_valid;
      end
      fab_invdone_ready <= chance(fab_invdone_ready_pct, STREAM_INVAL);
    end
  end

endmodule
