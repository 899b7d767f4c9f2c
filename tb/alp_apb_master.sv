// ============================================================================
// alp_apb_master.sv  APB4 master for the testbench
// ============================================================================

module alp_apb_master
  import alp_ref_pkg::*;
(
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  output logic        apb_psel,
  output logic        apb_penable,
  output logic        apb_pwrite,
  output logic [11:0] apb_paddr,
  output logic [31:0] apb_pwdata,
  output logic [3:0]  apb_pstrb,
  output logic [2:0]  apb_pprot,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr
);

  localparam int TIMEOUT = 64;

  int        accesses      = '0;
  int        wait_max      = '0;
  bit        request       = '0;
  bit        request_write = '0;
  bit [11:0] request_addr  = '0;
  bit [31:0] request_wdata = '0;
  bit [3:0]  request_strb  = '0;
  bit [31:0] result_rdata  = '0;
  bit        result_error  = '0;
  int        phase         = '0;
  int        waits         = '0;

  // second access of a back-to-back pair
  bit        follow        = '0;
  bit        follow_write  = '0;
  bit [11:0] follow_addr   = '0;
  bit [31:0] follow_wdata  = '0;
  bit [3:0]  follow_strb   = '0;
  bit [31:0] first_rdata   = '0;
  bit        first_error   = '0;

  initial begin
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    apb_pstrb   = '0;
    apb_pprot   = '0;
  end

  // ---------------------------------------------------------------------------
  // Transfer sequencer
  // ---------------------------------------------------------------------------
  // An access that meets an APB reset is abandoned and returns an error.
  always @(posedge apb_pclk) begin
    case (phase)
      0: begin
        if (request)
          setup(request_write, request_addr, request_wdata, request_strb);
      end
      1: begin
        waits = 0;
        if (!apb_presetn) begin
          complete('0, 1'b1);
        end else begin
          apb_penable <= 1'b1;
          phase       = 2;
        end
      end
      default: begin
        if (!apb_presetn)
          complete('0, 1'b1);
        else if (apb_pready)
          complete(apb_prdata, apb_pslverr);
        else begin
          waits++;
          if (waits > TIMEOUT) begin
            fail($sformatf("APB access to %h took no pready in %0d cycles", request_addr, TIMEOUT));
            complete('0, 1'b1);
          end
        end
      end
    endcase
  end

  function automatic void setup(bit write, bit [11:0] addr, bit [31:0] wdata, bit [3:0] strb);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= addr;
    apb_pwdata  <= write ? wdata : draw(STREAM_APB);
    apb_pstrb   <= write ? strb : 4'b0000;
    apb_pprot   <= 3'(draw(STREAM_APB));
    phase       = 1;
  endfunction

  // The second access of a pair starts its setup phase in the cycle after
  // the first one's pready, with psel held high.
  function automatic void complete(bit [31:0] rdata, bit error);
    if (waits > wait_max)
      wait_max = waits;
    if (follow) begin
      follow      = 0;
      first_rdata = rdata;
      first_error = error;
      accesses++;
      setup(follow_write, follow_addr, follow_wdata, follow_strb);
      return;
    end
    result_rdata = rdata;
    result_error = error;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    accesses++;
    phase   = 0;
    request = 0;
  endfunction

  // Starts at the next apb_pclk edge.
  task automatic access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                        input bit [3:0] strb, output bit [31:0] rdata, output bit error);
    request_write = write;
    request_addr  = addr;
    request_wdata = wdata;
    request_strb  = strb;
    request       = 1;
    wait (!request);
    rdata = result_rdata;
    error = result_error;
  endtask

  task automatic read(input bit [11:0] addr, output bit [31:0] rdata, output bit error);
    access(1'b0, addr, '0, 4'b0000, rdata, error);
  endtask

  task automatic write(input bit [11:0] addr, input bit [31:0] wdata, input bit [3:0] strb, output bit error);
    bit [31:0] unused;
    access(1'b1, addr, wdata, strb, unused, error);
  endtask

  task automatic read_pair(input bit [11:0] first_addr, input bit [11:0] second_addr,
                           output bit [31:0] first_value, output bit [31:0] second_value, output bit error);
    follow_write = 1'b0;
    follow_addr  = second_addr;
    follow_wdata = '0;
    follow_strb  = 4'b0000;
    follow       = 1;
    access(1'b0, first_addr, '0, 4'b0000, second_value, error);
    first_value = first_rdata;
    error       = error || first_error;
  endtask

  // Read and compare, with the error expected or not.
  task automatic expect_read(input bit [11:0] addr, input bit [31:0] value, input bit [31:0] mask,
                             input bit expect_error = 1'b0);
    bit [31:0] rdata;
    bit        error;
    read(addr, rdata, error);
    if (error != expect_error)
      fail($sformatf("APB read of %h pslverr %0d, expected %0d", addr, error, expect_error));
    else if (!expect_error && (rdata & mask) != (value & mask))
      fail($sformatf("APB read of %h gave %h, expected %h (mask %h)", addr, rdata, value, mask));
  endtask

  task automatic expect_write(input bit [11:0] addr, input bit [31:0] wdata, input bit [3:0] strb,
                              input bit expect_error = 1'b0);
    bit error;
    write(addr, wdata, strb, error);
    if (error != expect_error)
      fail($sformatf("APB write of %h pslverr %0d, expected %0d", addr, error, expect_error));
  endtask

endmodule
