// AHB-Lite master and fabric reset
module oit_ahb_master
  import oit_tb_pkg::*;
(
  input  logic        hclk,
  output logic        hresetn,
  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  bit data_phase;
  bit checking;
  bit reset_seen;
  bit first_error;

  // Request to the transfer process
  bit request;
  bit request_write;
  logic [7:0] request_addr;
  logic [2:0] request_size;
  logic [31:0] request_wdata;
  bit request_end_reset;
  logic [31:0] reply_rdata;
  bit reply_error;
  bit reply_aborted;

  initial begin
    hresetn = 1'b1;
    hsel = 1'b0;
    haddr = '0;
    htrans = TRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    data_phase = 0;
    checking = 0;
    reset_seen = 0;
    first_error = 0;
    request = 0;
  end

  // Assert the fabric reset between edges
  task automatic reset_assert();
    @(negedge hclk);
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = TRANS_IDLE;
  endtask

  task automatic reset_release();
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // One transfer; with end_reset set, the fabric reset ends in the cycle of its address phase
  task automatic access(input bit write, input logic [7:0] addr, input logic [2:0] size, input logic [31:0] wdata,
                        input bit end_reset, output logic [31:0] rdata, output bit error, output bit aborted);
    request_write = write;
    request_addr = addr;
    request_size = size;
    request_wdata = wdata;
    request_end_reset = end_reset;
    request = 1;
    wait (!request);
    rdata = reply_rdata;
    error = reply_error;
    aborted = reply_aborted;
  endtask

  // Run transfers one at a time, from a single process so the simulator builds the bus code once
  always begin
    int waits;
    wait (request);
    reply_rdata = '0;
    reply_error = 0;
    reply_aborted = 0;

    // Address phase
    @(negedge hclk);
    if (request_end_reset)
      hresetn = 1'b1;
    hsel = 1'b1;
    htrans = TRANS_NONSEQ;
    haddr = request_addr;
    hwrite = request_write;
    hsize = request_size;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        reply_aborted = 1;
        break;
      end
      if (hreadyout)
        break;
    end

    // Data phase
    @(negedge hclk);
    hsel = 1'b0;
    htrans = TRANS_IDLE;
    hwdata = request_write ? request_wdata : $urandom;
    waits = 0;
    while (!reply_aborted) begin
      @(posedge hclk);
      if (!hresetn) begin
        reply_aborted = 1;
        break;
      end
      if (hreadyout)
        break;
      waits++;
      if (waits > 2000) begin
        fail($sformatf("AHB transfer at %h waits more than 2000 cycles", request_addr));
        reply_aborted = 1;
        break;
      end
    end
    if (!reply_aborted) begin
      reply_rdata = hrdata;
      reply_error = hresp;
    end
    request = 0;
  end

  // Check responses against AHB-Lite
  always @(posedge hclk) begin
    if (!hresetn) begin
      if (checking && reset_seen && (!hreadyout || hresp))
        fail("AHB not ready or not OKAY during fabric reset");
      reset_seen = 1;
      data_phase = 0;
      first_error = 0;
    end else begin
      reset_seen = 0;
      if (checking) begin
        if (first_error && !(hresp && hreadyout))
          fail("AHB ERROR response not completed in its second cycle");
        if (!first_error && hresp && hreadyout)
          fail("AHB ERROR response without its first cycle");
        if (!data_phase && (!hreadyout || hresp))
          fail("AHB wait state or ERROR with no transfer in its data phase");
      end
      first_error = hresp && !hreadyout;
      if (data_phase && hreadyout)
        data_phase = 0;
      if (hsel && htrans[1] && hreadyout)
        data_phase = 1;
    end
  end

endmodule
