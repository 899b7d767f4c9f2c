// ============================================================================
// fill_hold_bank.sv  one-row bank model for the fill hold proof
// ============================================================================

// Keeps only the row of the line that the proof watches, and returns any data
// for the others, so the proof covers every content of the rows it does not
// watch. The undriven other_word is free in every cycle of the proof.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [5:0]   keep_row;
  logic [255:0] other_word;
  logic [255:0] word;

  assign keep_row = fill_hold_buffer.keep_row;

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in && addr_in == keep_row) begin
        word <= wd_in;
      end
      rd_out <= addr_in == keep_row ? word : other_word;
    end
  end

endmodule
