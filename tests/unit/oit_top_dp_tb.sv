// Top-level datapath unit testbench

`timescale 1ns / 1ps

// Shared state of the testbench and the bank and control models
package topdp_tb_pkg;

  // Settings that the control model drives
  logic        stream_enable = 1'b0;
  logic [39:0] node_base = '0;
  logic [31:0] pool_limit = '0;
  logic        alloc_hold = 1'b0;
  logic        alloc_restart = 1'b0;
  logic        idx_clear = 1'b0;

  // Values that the control model samples every cycle
  logic        xbar_empty;
  logic        queue_empty;
  logic [31:0] alloc_next;
  logic        alloc_exhausted;
  longint      accepted_fragments = 0;
  logic [31:0] next_trace [$];
  bit          trace_next = 0;

  // Bank model behaviour
  int          lane_stall_percent = 0;
  bit          checks_off = 0;

  // Head-tile, control and status wiring: pulses each side sends, and what each side saw
  logic [3:0]   ctl_rdata_valid = '0;
  logic [1:0]   ctl_rdata_slot = '0;
  logic [255:0] ctl_rdata = '0;
  logic         ctl_rdata_err = 1'b0;
  logic [3:0]   ctl_wack_valid = '0;
  logic [1:0]   ctl_wack_slot = '0;
  logic [3:0]   ctl_wcredit = '0;
  logic         ctl_flush = 1'b0;
  logic [3:0]   bank_tile_pulse = '0;
  logic [3:0]   bank_idx_wait = '0;
  string        wiring_seen [$];

  // Scoreboards
  logic [95:0]  lane_expect [4][4][$];
  logic [287:0] node_expect [4][$];
  logic [31:0]  granted [4][$];
  int           node_credits [4];
  int           spill_pending [4];
  longint       valid_seen [4][$];
  int           errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endfunction

endpackage

// Bank model: lane buffers under credit, index FIFO, spills after a fixed delay
module oit_bank
  import oit_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             test_mode,
  input  logic [SCAN_CHAINS_BANK-1:0]      scan_in,
  output logic [SCAN_CHAINS_BANK-1:0]      scan_out,
  input  logic [LANES_PER_BANK-1:0]        lane_valid,
  input  logic [LANES_PER_BANK*FRAG_W-1:0] lane_data,
  output logic [LANES_PER_BANK-1:0]        lane_credit,
  input  logic                             idx_valid,
  input  logic [INDEX_W-1:0]               idx_data,
  output logic                             idx_req,
  output logic                             node_valid,
  output logic [NODE_W-1:0]                node_data,
  output logic [INDEX_W-1:0]               node_index,
  input  logic                             node_credit,
  output logic                             tile_req_valid,
  output logic                             tile_req_write,
  output logic [1:0]                       tile_req_slot,
  output logic [TILE_W-1:0]                tile_req_tile,
  output logic                             tile_wdata_valid,
  output logic [255:0]                     tile_wdata,
  input  logic                             tile_wcredit,
  input  logic                             tile_rdata_valid,
  input  logic [1:0]                       tile_rdata_slot,
  input  logic [255:0]                     tile_rdata,
  input  logic                             tile_rdata_err,
  output logic                             tile_rcredit,
  input  logic                             tile_wack_valid,
  input  logic [1:0]                       tile_wack_slot,
  input  logic                             cfg_flush,
  input  logic                             cfg_idx_clear,
  output logic                             stat_busy,
  output logic                             stat_resident,
  output logic                             stat_idx_wait
);

  import topdp_tb_pkg::*;

  localparam int SPILL_DELAY = 5;

  int bank;
  longint cycle = 0;

  // Input registers
  logic [LANES_PER_BANK-1:0]        lane_valid_q;
  logic [LANES_PER_BANK*FRAG_W-1:0] lane_data_q;
  logic                             idx_valid_q;
  logic [INDEX_W-1:0]               idx_data_q;
  logic                             node_credit_q;
  logic                             idx_clear_q;

  // Model state
  logic [FRAG_W-1:0] buffer [LANES_PER_BANK][$];
  logic [INDEX_W-1:0] index_fifo [$];
  logic [FRAG_W-1:0] spill_frag [$];
  longint spill_due [$];
  int requested;
  int quiet;
  int credits;
  longint node_count;

  // Take the bank number from the instance name
  initial begin
    string path;
    path = $sformatf("%m");
    bank = 0;
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_bank") begin
        bank = path[i + 6] - "0";
      end
    end
  end

  // Mark the scan chains of each bank in its own way
  assign scan_out = scan_in ^ {2{bank[1:0]}};

  // Send one head-tile request, write beat and read credit on demand
  always @(posedge clk) begin
    tile_req_valid <= rst_n & bank_tile_pulse[bank];
    tile_req_write <= bank[0];
    tile_req_slot <= 2'(3 - bank);
    tile_req_tile <= 22'(1000 * bank + 7);
    tile_wdata_valid <= rst_n & bank_tile_pulse[bank];
    tile_wdata <= {8{32'hB000_0000 + 32'(bank)}};
    tile_rcredit <= rst_n & bank_tile_pulse[bank];
  end

  assign stat_idx_wait = bank_idx_wait[bank];

  // Log the head-tile and control pulses that reach this bank
  always @(posedge clk) begin
    if (rst_n && tile_rdata_valid) begin
      wiring_seen.push_back($sformatf("bank %0d rdata slot %0d err %0d %h", bank, tile_rdata_slot, tile_rdata_err,
                                      tile_rdata[31:0]));
    end
    if (rst_n && tile_wack_valid) begin
      wiring_seen.push_back($sformatf("bank %0d wack slot %0d", bank, tile_wack_slot));
    end
    if (rst_n && tile_wcredit) begin
      wiring_seen.push_back($sformatf("bank %0d wcredit", bank));
    end
    if (rst_n && cfg_flush) begin
      wiring_seen.push_back($sformatf("bank %0d flush", bank));
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    lane_valid_q <= lane_valid;
    lane_data_q <= lane_data;
    idx_valid_q <= idx_valid;
    idx_data_q <= idx_data;
    node_credit_q <= node_credit;
    idx_clear_q <= cfg_idx_clear;

    if (!rst_n) begin
      lane_valid_q <= '0;
      idx_valid_q <= 1'b0;
      node_credit_q <= 1'b0;
      idx_clear_q <= 1'b0;
      for (int l = 0; l < LANES_PER_BANK; l++) begin
        buffer[l].delete();
      end
      index_fifo.delete();
      spill_frag.delete();
      spill_due.delete();
      requested = 0;
      quiet = 4;
      credits = NODE_CREDITS;
      node_credits[bank] = credits;
      spill_pending[bank] = 0;
      node_count = 0;
      lane_credit <= '0;
      idx_req <= 1'b0;
      node_valid <= 1'b0;
      stat_busy <= 1'b0;
      stat_resident <= 1'b0;
    end else begin
      // Take granted indices
      if (idx_valid_q) begin
        if (requested == 0) begin
          fail($sformatf("bank %0d got index %0d without a request", bank, idx_data_q));
        end
        requested--;
        index_fifo.push_back(idx_data_q);
        granted[bank].push_back(idx_data_q);
        if (idx_data_q == 0) begin
          fail($sformatf("bank %0d got index 0", bank));
        end
      end

      // Drop indices on a frame restart and ask again after a gap
      if (idx_clear_q) begin
        index_fifo.delete();
        requested = 0;
        quiet = 16;
      end

      // Ask for indices up to the credit limit
      idx_req <= 1'b0;
      if (quiet > 0) begin
        quiet--;
      end else if (requested + index_fifo.size() < INDEX_CREDITS) begin
        idx_req <= 1'b1;
        requested++;
      end

      // Fill the lane buffers
      for (int l = 0; l < LANES_PER_BANK; l++) begin
        if (lane_valid_q[l]) begin
          buffer[l].push_back(lane_data_q[l*FRAG_W +: FRAG_W]);
          if (buffer[l].size() > LANE_CREDITS) begin
            fail($sformatf("bank %0d lane %0d buffer overflow", bank, l));
          end
        end
      end

      // Drain one fragment a lane unless stalled, and check the order
      for (int l = 0; l < LANES_PER_BANK; l++) begin
        logic [FRAG_W-1:0] frag;
        lane_credit[l] <= 1'b0;
        if (buffer[l].size() > 0 && ($urandom_range(99) >= lane_stall_percent)) begin
          frag = buffer[l].pop_front();
          lane_credit[l] <= 1'b1;
          if (!checks_off) begin
            if (lane_expect[bank][l].size() == 0) begin
              fail($sformatf("bank %0d lane %0d unexpected fragment %h", bank, l, frag));
            end else if (lane_expect[bank][l][0] != frag) begin
              fail($sformatf("bank %0d lane %0d got %h, expected %h", bank, l, frag, lane_expect[bank][l][0]));
              void'(lane_expect[bank][l].pop_front());
            end else begin
              void'(lane_expect[bank][l].pop_front());
            end
            if (frag_bank(frag) != bank[1:0] || frag_lane(frag) != l[1:0]) begin
              fail($sformatf("bank %0d lane %0d got a fragment of another lane", bank, l));
            end
          end
          if (frag[95]) begin
            spill_frag.push_back(frag);
            spill_due.push_back(cycle + SPILL_DELAY - 1);
          end
        end
      end

      // Return node credits
      if (node_credit_q) begin
        credits++;
        if (credits > NODE_CREDITS) begin
          fail($sformatf("bank %0d node credits above %0d", bank, NODE_CREDITS));
        end
      end

      // Send a due node when an index and a credit are there
      node_valid <= 1'b0;
      if (spill_due.size() > 0 && spill_due[0] <= cycle && index_fifo.size() > 0 && credits > 0) begin
        logic [FRAG_W-1:0] frag;
        logic [INDEX_W-1:0] index;
        logic [NODE_W-1:0] node;
        frag = spill_frag.pop_front();
        void'(spill_due.pop_front());
        index = index_fifo.pop_front();
        node = {frag, index, 32'(bank), 32'(node_count), 64'hA5A5_0000_0000_5A5A};
        node_count++;
        credits--;
        node_valid <= 1'b1;
        node_data <= node;
        node_index <= index;
        node_expect[bank].push_back({index, node});
      end
      node_credits[bank] = credits;
      spill_pending[bank] = spill_due.size();

      stat_busy <= (lane_valid_q != 0) || (buffer[0].size() + buffer[1].size() + buffer[2].size() + buffer[3].size() > 0);
      stat_resident <= spill_due.size() > 0;
    end
  end

endmodule

// Control model: settings from the testbench, status sampled for it
module oit_control
  import oit_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_n_async,
  input  logic                      hclk,
  input  logic                      hresetn,
  input  logic                      scan_en,
  input  logic                      test_mode,
  output logic [3:0]                m_axi_awid,
  output logic [ADDR_W-1:0]         m_axi_awaddr,
  output logic [7:0]                m_axi_awlen,
  output logic [2:0]                m_axi_awsize,
  output logic [1:0]                m_axi_awburst,
  output logic [3:0]                m_axi_awcache,
  output logic [2:0]                m_axi_awprot,
  output logic                      m_axi_awvalid,
  input  logic                      m_axi_awready,
  output logic [255:0]              m_axi_wdata,
  output logic [31:0]               m_axi_wstrb,
  output logic                      m_axi_wlast,
  output logic                      m_axi_wvalid,
  input  logic                      m_axi_wready,
  input  logic [3:0]                m_axi_bid,
  input  logic [1:0]                m_axi_bresp,
  input  logic                      m_axi_bvalid,
  output logic                      m_axi_bready,
  output logic [3:0]                m_axi_arid,
  output logic [ADDR_W-1:0]         m_axi_araddr,
  output logic [7:0]                m_axi_arlen,
  output logic [2:0]                m_axi_arsize,
  output logic [1:0]                m_axi_arburst,
  output logic [3:0]                m_axi_arcache,
  output logic [2:0]                m_axi_arprot,
  output logic                      m_axi_arvalid,
  input  logic                      m_axi_arready,
  input  logic [3:0]                m_axi_rid,
  input  logic [255:0]              m_axi_rdata,
  input  logic [1:0]                m_axi_rresp,
  input  logic                      m_axi_rlast,
  input  logic                      m_axi_rvalid,
  output logic                      m_axi_rready,
  input  logic                      ahb_hsel,
  input  logic [7:0]                ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [31:0]               ahb_hwdata,
  input  logic                      ahb_hready,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [31:0]               ahb_hrdata,
  input  logic [BANKS-1:0]          tile_req_valid,
  input  logic [BANKS-1:0]          tile_req_write,
  input  logic [BANKS*2-1:0]        tile_req_slot,
  input  logic [BANKS*TILE_W-1:0]   tile_req_tile,
  input  logic [BANKS-1:0]          tile_wdata_valid,
  input  logic [BANKS*256-1:0]      tile_wdata,
  output logic [BANKS-1:0]          tile_wcredit,
  output logic [BANKS-1:0]          tile_rdata_valid,
  output logic [1:0]                tile_rdata_slot,
  output logic [255:0]              tile_rdata,
  output logic                      tile_rdata_err,
  input  logic [BANKS-1:0]          tile_rcredit,
  output logic [BANKS-1:0]          tile_wack_valid,
  output logic [1:0]                tile_wack_slot,
  output logic                      cfg_flush,
  output logic                      cfg_idx_clear,
  input  logic [BANKS-1:0]          stat_busy,
  input  logic [BANKS-1:0]          stat_resident,
  input  logic [BANKS-1:0]          stat_idx_wait,
  output logic                      stream_enable,
  output logic [ADDR_W-1:0]         node_base,
  output logic [INDEX_W-1:0]        pool_limit,
  output logic                      alloc_hold,
  output logic                      alloc_restart,
  input  logic                      xbar_empty,
  input  logic                      queue_empty,
  input  logic [INDEX_W-1:0]        alloc_next,
  input  logic                      alloc_exhausted,
  input  logic [3:0]                frag_accept_count
);

  // Idle AXI4 and AHB ports
  assign m_axi_awid = '0;
  assign m_axi_awaddr = '0;
  assign m_axi_awlen = 8'd7;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = '0;
  assign m_axi_awvalid = 1'b0;
  assign m_axi_wdata = '0;
  assign m_axi_wstrb = '1;
  assign m_axi_wlast = 1'b0;
  assign m_axi_wvalid = 1'b0;
  assign m_axi_bready = 1'b0;
  assign m_axi_arid = '0;
  assign m_axi_araddr = '0;
  assign m_axi_arlen = 8'd7;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = '0;
  assign m_axi_arvalid = 1'b0;
  assign m_axi_rready = 1'b0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp = 1'b0;
  assign ahb_hrdata = '0;

  // Head-tile pulses from the testbench
  assign tile_wcredit = topdp_tb_pkg::ctl_wcredit;
  assign tile_rdata_valid = topdp_tb_pkg::ctl_rdata_valid;
  assign tile_rdata_slot = topdp_tb_pkg::ctl_rdata_slot;
  assign tile_rdata = topdp_tb_pkg::ctl_rdata;
  assign tile_rdata_err = topdp_tb_pkg::ctl_rdata_err;
  assign tile_wack_valid = topdp_tb_pkg::ctl_wack_valid;
  assign tile_wack_slot = topdp_tb_pkg::ctl_wack_slot;
  assign cfg_flush = topdp_tb_pkg::ctl_flush;

  // Settings from the testbench
  assign stream_enable = topdp_tb_pkg::stream_enable;
  assign node_base = topdp_tb_pkg::node_base;
  assign pool_limit = topdp_tb_pkg::pool_limit;
  assign alloc_hold = topdp_tb_pkg::alloc_hold;
  assign alloc_restart = topdp_tb_pkg::alloc_restart;
  assign cfg_idx_clear = topdp_tb_pkg::idx_clear;

  // Sample status for the testbench
  always @(posedge clk) begin
    topdp_tb_pkg::xbar_empty = xbar_empty;
    topdp_tb_pkg::queue_empty = queue_empty;
    topdp_tb_pkg::alloc_next = alloc_next;
    topdp_tb_pkg::alloc_exhausted = alloc_exhausted;
    if (rst_n) begin
      topdp_tb_pkg::accepted_fragments += frag_accept_count;
    end
    if (topdp_tb_pkg::trace_next) begin
      topdp_tb_pkg::next_trace.push_back(alloc_next);
    end
  end

  // Log what the banks send
  logic [BANKS-1:0] idx_wait_seen = '0;

  always @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (tile_req_valid[b]) begin
        topdp_tb_pkg::wiring_seen.push_back($sformatf("control req %0d write %0d slot %0d tile %0d", b,
                                                      tile_req_write[b], tile_req_slot[b*2 +: 2],
                                                      tile_req_tile[b*TILE_W +: TILE_W]));
      end
      if (tile_wdata_valid[b]) begin
        topdp_tb_pkg::wiring_seen.push_back($sformatf("control wdata %0d %h", b, tile_wdata[b*256 +: 32]));
      end
      if (tile_rcredit[b]) begin
        topdp_tb_pkg::wiring_seen.push_back($sformatf("control rcredit %0d", b));
      end
      if (stat_idx_wait[b] && !idx_wait_seen[b]) begin
        topdp_tb_pkg::wiring_seen.push_back($sformatf("control idx_wait %0d", b));
      end
    end
    idx_wait_seen <= stat_idx_wait;
  end

endmodule

module oit_top_dp_tb;

  import oit_pkg::*;
  import topdp_tb_pkg::*;

  localparam int SPILL_BIT = 95;

  real period_ns = 0.869;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  longint cycle = 0;

  logic                   frag_valid = 1'b0;
  logic                   frag_ready;
  logic [BEAT_W-1:0]      frag_data = '0;
  logic                   wr0_valid;
  logic                   wr0_ready = 1'b0;
  logic [1:0]             wr0_mask;
  logic [2*ADDR_W-1:0]    wr0_addr;
  logic [2*NODE_W-1:0]    wr0_data;
  logic                   wr1_valid;
  logic                   wr1_ready = 1'b0;
  logic [1:0]             wr1_mask;
  logic [2*ADDR_W-1:0]    wr1_addr;
  logic [2*NODE_W-1:0]    wr1_data;
  logic [SCAN_CHAINS_TOP-1:0] scan_in = '0;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  // Stimulus and monitor state
  int  ready_percent [2] = '{100, 100};
  int  valid_percent = 100;
  longint accept_cycle [$];
  longint beats_accepted = 0;
  longint covered_sent = 0;
  longint nodes_seen = 0;
  longint paired_beats = 0;
  bit  in_reset = 1'b0;

  oit_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .frag_valid     (frag_valid),
    .frag_ready     (frag_ready),
    .frag_data      (frag_data),
    .wr0_valid      (wr0_valid),
    .wr0_ready      (wr0_ready),
    .wr0_mask       (wr0_mask),
    .wr0_addr       (wr0_addr),
    .wr0_data       (wr0_data),
    .wr1_valid      (wr1_valid),
    .wr1_ready      (wr1_ready),
    .wr1_mask       (wr1_mask),
    .wr1_addr       (wr1_addr),
    .wr1_data       (wr1_data),
    .m_axi_awid     (),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_awcache  (),
    .m_axi_awprot   (),
    .m_axi_awvalid  (),
    .m_axi_awready  (1'b0),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (),
    .m_axi_wvalid   (),
    .m_axi_wready   (1'b0),
    .m_axi_bid      ('0),
    .m_axi_bresp    ('0),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (),
    .m_axi_arid     (),
    .m_axi_araddr   (),
    .m_axi_arlen    (),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_arcache  (),
    .m_axi_arprot   (),
    .m_axi_arvalid  (),
    .m_axi_arready  (1'b0),
    .m_axi_rid      ('0),
    .m_axi_rdata    ('0),
    .m_axi_rresp    ('0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (),
    .ahb_hsel       (1'b0),
    .ahb_haddr      ('0),
    .ahb_htrans     ('0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      ('0),
    .ahb_hwdata     ('0),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (),
    .ahb_hresp      (),
    .ahb_hrdata     ()
  );

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    forever #1.0 hclk = ~hclk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Build a fragment
  function automatic logic [FRAG_W-1:0] make_frag(input int x, input int y, input bit covered,
                                                   input bit spill, input logic [31:0] depth);
    logic [FRAG_W-1:0] frag;
    frag = '0;
    frag[13:0] = 14'(x);
    frag[27:14] = 14'(y);
    frag[28] = covered;
    frag[63:32] = depth;
    frag[94:64] = 31'($urandom);
    frag[SPILL_BIT] = spill;
    return frag;
  endfunction

  // The form a fragment takes after the crossbar
  function automatic logic [FRAG_W-1:0] delivered(input logic [FRAG_W-1:0] frag);
    logic [FRAG_W-1:0] result;
    result = frag;
    result[31:29] = 3'b000;
    return result;
  endfunction

  // Put four fragments of one 2x2 quad into a beat slot, in a random order
  function automatic void place_quad(inout logic [BEAT_W-1:0] beat, input int quad, input int quad_x,
                                     input int quad_y, input int uncovered_percent, input int spill_percent);
    int order [4];
    order = '{0, 1, 2, 3};
    order.shuffle();
    for (int i = 0; i < 4; i++) begin
      int corner;
      corner = order[i];
      beat[(quad*4+i)*FRAG_W +: FRAG_W] = make_frag(quad_x*2 + (corner & 1), quad_y*2 + (corner >> 1),
                                                   $urandom_range(99) >= uncovered_percent,
                                                   $urandom_range(99) < spill_percent, $urandom);
      beat[(quad*4+i)*FRAG_W + 29 +: 3] = 3'($urandom);
    end
  endfunction

  // Record what an accepted beat must deliver
  function automatic void expect_beat(input logic [BEAT_W-1:0] beat);
    for (int i = 0; i < FRAGS_PER_BEAT; i++) begin
      logic [FRAG_W-1:0] frag;
      frag = beat[i*FRAG_W +: FRAG_W];
      if (frag_covered(frag)) begin
        lane_expect[frag_bank(frag)][frag_lane(frag)].push_back(delivered(frag));
        covered_sent++;
      end
    end
  endfunction

  // Step the main thread to just after a clock edge, where it drives its inputs
  task automatic tick(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #0.05;
  endtask

  // Offer a beat until the pin monitor sees it accepted
  task automatic send_beat(input logic [BEAT_W-1:0] beat);
    longint count_at_start;
    count_at_start = beats_accepted;
    frag_data = beat;
    frag_valid = 1'b1;
    while (beats_accepted == count_at_start) begin
      tick();
    end
    frag_valid = 1'b0;
  endtask

  // Watch the stream pins
  always @(posedge clk) begin
    if (frag_valid && frag_ready) begin
      if (in_reset) begin
        fail("fragment beat accepted in reset");
      end
      expect_beat(frag_data);
      beats_accepted++;
      accept_cycle.push_back(cycle);
    end
  end

  // Check one node of a write-port beat
  function automatic void check_node(input int queue, input logic [ADDR_W-1:0] addr, input logic [NODE_W-1:0] data);
    logic [287:0] expected;
    logic [ADDR_W-1:0] expected_addr;
    if (node_expect[queue].size() == 0) begin
      fail($sformatf("queue %0d node without a spill", queue));
      return;
    end
    expected = node_expect[queue].pop_front();
    expected_addr = node_base + {expected[287:256], 5'b00000};
    if (expected[NODE_W-1:0] != data) begin
      fail($sformatf("queue %0d node data mismatch", queue));
    end
    if (expected_addr != addr) begin
      fail($sformatf("queue %0d node address %h, expected %h", queue, addr, expected_addr));
    end
    nodes_seen++;
  endfunction

  // Watch the write ports and drive their ready
  always @(posedge clk) begin
    if (in_reset && ((wr0_valid && wr0_ready) || (wr1_valid && wr1_ready))) begin
      fail("write beat accepted in reset");
    end
    if (wr0_valid && wr0_ready && !in_reset) begin
      if (wr0_mask == 2'b00) begin
        fail("wr0 beat with an empty mask");
      end
      if (wr0_mask == 2'b11) begin
        paired_beats++;
      end
      for (int h = 0; h < 2; h++) begin
        if (wr0_mask[h]) begin
          check_node(h, wr0_addr[h*ADDR_W +: ADDR_W], wr0_data[h*NODE_W +: NODE_W]);
        end
      end
    end
    if (wr1_valid && wr1_ready && !in_reset) begin
      if (wr1_mask == 2'b00) begin
        fail("wr1 beat with an empty mask");
      end
      if (wr1_mask == 2'b11) begin
        paired_beats++;
      end
      for (int h = 0; h < 2; h++) begin
        if (wr1_mask[h]) begin
          check_node(2 + h, wr1_addr[h*ADDR_W +: ADDR_W], wr1_data[h*NODE_W +: NODE_W]);
        end
      end
    end
    for (int h = 0; h < 2; h++) begin
      if (wr0_valid && wr0_mask[h]) begin
        valid_seen[h].push_back(cycle);
      end
      if (wr1_valid && wr1_mask[h]) begin
        valid_seen[2 + h].push_back(cycle);
      end
    end
    wr0_ready <= $urandom_range(99) < ready_percent[0];
    wr1_ready <= $urandom_range(99) < ready_percent[1];
  end

  // Wait until everything has drained and every credit is home
  task automatic drain(input string phase);
    int waited;
    waited = 0;
    while (!(xbar_empty && queue_empty && lane_idle() && node_expect_empty()) && waited < 8000) begin
      tick();
      waited++;
    end
    tick(4);
    if (!(xbar_empty && queue_empty)) begin
      fail($sformatf("%s: not drained (xbar_empty %0b, queue_empty %0b)", phase, xbar_empty, queue_empty));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (node_credits[b] != NODE_CREDITS) begin
        fail($sformatf("%s: bank %0d holds %0d node credits", phase, b, node_credits[b]));
      end
      for (int l = 0; l < LANES_PER_BANK; l++) begin
        if (lane_expect[b][l].size() != 0) begin
          fail($sformatf("%s: bank %0d lane %0d misses %0d fragments", phase, b, l, lane_expect[b][l].size()));
        end
      end
    end
  endtask

  function automatic bit lane_idle();
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES_PER_BANK; l++) begin
        if (lane_expect[b][l].size() != 0) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic bit node_expect_empty();
    for (int q = 0; q < BANKS; q++) begin
      if (node_expect[q].size() != 0 || spill_pending[q] != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Random traffic: two random quads a beat
  task automatic random_traffic(input int beats, input int uncovered_percent, input int spill_percent);
    for (int n = 0; n < beats; n++) begin
      logic [BEAT_W-1:0] beat;
      beat = '0;
      for (int quad = 0; quad < 2; quad++) begin
        place_quad(beat, quad, $urandom_range(15), $urandom_range(15), uncovered_percent, spill_percent);
      end
      while ($urandom_range(99) >= valid_percent) begin
        tick();
      end
      send_beat(beat);
    end
  endtask

  // Tile-ordered stream over 16 tiles, every fragment covered, nothing spilled
  task automatic stream_tiles(input bit tile_major, input int sweeps, output longint cycles);
    longint start;
    logic [BEAT_W-1:0] beat;
    start = cycle;
    for (int sweep = 0; sweep < sweeps; sweep++) begin
      for (int n = 0; n < 128; n++) begin
        int tile;
        int pair;
        int quad_x;
        int quad_y;
        beat = '0;
        for (int quad = 0; quad < 2; quad++) begin
          if (tile_major) begin
            tile = n / 8;
            pair = (n % 8) * 2 + quad;
            quad_x = (tile % 4) * 4 + pair % 4;
            quad_y = (tile / 4) * 4 + pair / 4;
          end else begin
            quad_x = (n * 2 + quad) % 16;
            quad_y = (n * 2 + quad) / 16;
          end
          place_quad(beat, quad, quad_x, quad_y, 0, 0);
        end
        send_beat(beat);
      end
    end
    cycles = cycle - start;
  endtask

  // Core reset, asserted between clock edges
  task automatic core_reset(input int cycles);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    in_reset = 1'b1;
    stream_enable = 1'b0;
    #0.01;
    if (frag_ready !== 1'b0 || wr0_valid !== 1'b0 || wr1_valid !== 1'b0) begin
      fail("stream ready or a write valid not low at once in reset");
    end
    repeat (cycles) begin
      @(posedge clk);
      #0.01;
      if (frag_ready !== 1'b0 || wr0_valid !== 1'b0 || wr1_valid !== 1'b0) begin
        fail("stream ready or a write valid high in reset");
      end
    end
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // Settle after a core reset: clear the scoreboards once the banks are out of reset too
  task automatic after_reset();
    tick(8);
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES_PER_BANK; l++) begin
        lane_expect[b][l].delete();
      end
      node_expect[b].delete();
      granted[b].delete();
    end
    accept_cycle.delete();
    in_reset = 1'b0;
    checks_off = 1'b0;
  endtask

  // Counter: grants, pool limit, hold and restart
  task automatic test_counter();
    int total;
    bit seen [int];
    $display("[%0t] counter: nothing granted at pool limit 0", $time);
    tick(30);
    if (alloc_next != 1 || !alloc_exhausted) begin
      fail($sformatf("counter at limit 0: next %0d exhausted %0b", alloc_next, alloc_exhausted));
    end

    $display("[%0t] counter: four grants a cycle up to pool limit 30", $time);
    next_trace.delete();
    trace_next = 1;
    pool_limit = 30;
    tick(20);
    trace_next = 0;
    begin
      int steps4;
      steps4 = 0;
      for (int i = 1; i < next_trace.size(); i++) begin
        if (next_trace[i] - next_trace[i-1] == 4) begin
          steps4++;
        end
        if (next_trace[i] - next_trace[i-1] > 4) begin
          fail("counter stepped by more than four");
        end
      end
      if (steps4 != 7) begin
        fail($sformatf("counter made %0d steps of four, expected 7", steps4));
      end
    end
    total = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < granted[b].size(); i++) begin
        if (granted[b][i] > 30 || granted[b][i] == 0 || seen.exists(granted[b][i])) begin
          fail($sformatf("bad or repeated index %0d", granted[b][i]));
        end
        seen[granted[b][i]] = 1;
        total++;
      end
    end
    if (total != 30 || alloc_next != 31 || !alloc_exhausted) begin
      fail($sformatf("limit 30: %0d granted, next %0d, exhausted %0b", total, alloc_next, alloc_exhausted));
    end
    if (granted[0].size() != 8 || granted[1].size() != 8 || granted[2].size() != 7 || granted[3].size() != 7) begin
      fail("limit 30: grants not in bank order");
    end

    $display("[%0t] counter: hold", $time);
    alloc_hold = 1;
    pool_limit = 1000;
    tick(20);
    if (alloc_next != 31 || alloc_exhausted) begin
      fail($sformatf("hold: next %0d exhausted %0b", alloc_next, alloc_exhausted));
    end
    alloc_hold = 0;
    tick(10);
    if (alloc_next != 33 || granted[2][$] != 31 || granted[3][$] != 32) begin
      fail($sformatf("after hold: next %0d", alloc_next));
    end

    $display("[%0t] counter: restart clears the request counts", $time);
    alloc_hold = 1;
    tick();
    idx_clear = 1;
    tick();
    idx_clear = 0;
    tick(40);
    alloc_restart = 1;
    tick();
    alloc_restart = 0;
    tick();
    idx_clear = 1;
    tick();
    idx_clear = 0;
    for (int b = 0; b < BANKS; b++) begin
      granted[b].delete();
    end
    tick(4);
    alloc_hold = 0;
    tick(40);
    seen.delete();
    total = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < granted[b].size(); i++) begin
        if (granted[b][i] > 32 || seen.exists(granted[b][i])) begin
          fail($sformatf("restart: bad or repeated index %0d", granted[b][i]));
        end
        seen[granted[b][i]] = 1;
        total++;
      end
    end
    if (total != 32 || alloc_next != 33) begin
      fail($sformatf("restart: %0d granted, next %0d, expected 32 and 33", total, alloc_next));
    end
  endtask

  // Latency of a lone spill at each bank
  task automatic test_latency();
    for (int b = 0; b < BANKS; b++) begin
      logic [BEAT_W-1:0] beat;
      longint latency;
      beat = '0;
      beat[0 +: FRAG_W] = make_frag(b * 8, 0, 1'b1, 1'b1, 32'h100);
      valid_seen[b].delete();
      tick();
      send_beat(beat);
      tick(40);
      if (valid_seen[b].size() == 0) begin
        fail($sformatf("latency: no node from bank %0d", b));
      end else begin
        // Cycle 0 begins at the accepting edge, and a valid seen at an edge belongs to the cycle before it
        latency = valid_seen[b][0] - accept_cycle[$] - 1;
        $display("[%0t] latency: bank %0d node valid on wr%0d in cycle %0d after the accepting edge", $time, b,
                 b / 2, latency);
        if (latency > 14) begin
          fail("latency above 14 cycles");
        end
        if (latency != ((b < 2) ? 9 : 11)) begin
          fail($sformatf("latency of bank %0d is not the designed %0d cycles", b, (b < 2) ? 9 : 11));
        end
      end
      drain("latency");
    end
  endtask

  // Head-tile, control, status and scan wiring of every bank
  task automatic test_wiring();
    string expected [$];
    string seen [$];
    wiring_seen.delete();
    for (int b = 0; b < BANKS; b++) begin
      ctl_rdata_valid = 4'(1 << b);
      ctl_rdata_slot = 2'(b);
      ctl_rdata_err = b[0];
      ctl_rdata = {8{32'hD000_0000 + 32'(b)}};
      ctl_wack_valid = 4'(1 << b);
      ctl_wack_slot = 2'(3 - b);
      ctl_wcredit = 4'(1 << b);
      tick();
      ctl_rdata_valid = '0;
      ctl_wack_valid = '0;
      ctl_wcredit = '0;
      bank_tile_pulse = 4'(1 << b);
      tick();
      bank_tile_pulse = '0;
      bank_idx_wait = 4'(1 << b);
      tick(8);
      bank_idx_wait = '0;
      tick(2);
      expected.push_back($sformatf("bank %0d rdata slot %0d err %0d %h", b, b, b % 2, 32'hD000_0000 + 32'(b)));
      expected.push_back($sformatf("bank %0d wack slot %0d", b, 3 - b));
      expected.push_back($sformatf("bank %0d wcredit", b));
      expected.push_back($sformatf("control req %0d write %0d slot %0d tile %0d", b, b % 2, 3 - b, 1000 * b + 7));
      expected.push_back($sformatf("control wdata %0d %h", b, 32'hB000_0000 + 32'(b)));
      expected.push_back($sformatf("control rcredit %0d", b));
      expected.push_back($sformatf("control idx_wait %0d", b));
    end
    ctl_flush = 1'b1;
    tick();
    ctl_flush = 1'b0;
    tick(6);
    for (int b = 0; b < BANKS; b++) begin
      expected.push_back($sformatf("bank %0d flush", b));
    end
    seen = wiring_seen;
    expected.sort();
    seen.sort();
    if (seen != expected) begin
      fail("head-tile or status wiring differs");
      foreach (seen[i]) begin
        $display("  seen     %s", seen[i]);
      end
      foreach (expected[i]) begin
        $display("  expected %s", expected[i]);
      end
    end

    // Check that every chain passes through its own bank
    repeat (4) begin
      scan_in = 17'($urandom);
      #0.01;
      for (int b = 0; b < BANKS; b++) begin
        for (int c = 0; c < SCAN_CHAINS_BANK; c++) begin
          if (scan_out[4*b + c] !== (scan_in[4*b + c] ^ b[c % 2])) begin
            fail($sformatf("scan chain %0d does not pass through bank %0d", 4*b + c, b));
          end
        end
      end
      if (scan_out[16] !== 1'b0) begin
        fail("fabric scan output not tied low");
      end
    end
    scan_in = '0;
  endtask

  initial begin
    longint cycles;
    $display("[%0t] reset", $time);
    // Check the pins at the second edge. rst_n is low from time 0 without a falling edge, so the
    // synchronizer only takes the reset at the first one.
    tick(2);
    if ($isunknown({frag_ready, wr0_valid, wr1_valid, wr0_mask, wr1_mask})) begin
      fail("stream ready or a write port control pin unknown one edge after reset");
    end
    tick(2);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    hresetn = 1'b1;
    tick(10);
    if (frag_ready !== 1'b0) begin
      fail("frag_ready high with the stream disabled");
    end
    node_base = 40'hC0_1234_5660;

    $display("[%0t] wiring: head-tile ports, control, status and scan of each bank", $time);
    test_wiring();

    test_counter();

    // Room for everything that follows
    pool_limit = 32'hFFFF_FFF0;
    stream_enable = 1;
    tick(20);

    $display("[%0t] latency: lone spills, write ports ready", $time);
    test_latency();

    $display("[%0t] pairing: one spill in bank 0 and one in bank 1 in the same beat", $time);
    begin
      logic [BEAT_W-1:0] beat;
      longint paired_before;
      paired_before = paired_beats;
      beat = '0;
      beat[0 +: FRAG_W] = make_frag(0, 0, 1'b1, 1'b1, 32'h5);
      beat[4*FRAG_W +: FRAG_W] = make_frag(8, 0, 1'b1, 1'b1, 32'h6);
      send_beat(beat);
      drain("pairing");
      if (paired_beats != paired_before + 1) begin
        fail("two nodes of one cycle did not share a beat");
      end
    end

    $display("[%0t] stream: random quads at full rate, lanes stalled 30%%, write ports ready 50%%", $time);
    lane_stall_percent = 30;
    ready_percent = '{50, 50};
    random_traffic(3000, 10, 20);
    drain("stream");
    $display("[%0t] stream: %0d beats, %0d covered fragments, %0d nodes, %0d paired beats", $time,
             beats_accepted, covered_sent, nodes_seen, paired_beats);

    $display("[%0t] back-pressure: wr0 stopped while banks 0 and 1 spill past the queue depth", $time);
    lane_stall_percent = 0;
    ready_percent = '{0, 100};
    begin
      longint nodes_before;
      nodes_before = nodes_seen;
      for (int n = 0; n < 100; n++) begin
        logic [BEAT_W-1:0] beat;
        beat = '0;
        place_quad(beat, 0, n % 4, (n / 4) % 4, 0, 100);
        place_quad(beat, 1, 4 + n % 4, (n / 4) % 4, 0, 100);
        send_beat(beat);
      end
      tick(300);
      if (node_credits[0] != 0 || node_credits[1] != 0) begin
        fail("back-pressure did not use up the node credits");
      end
      ready_percent = '{70, 100};
      drain("back-pressure");
      $display("[%0t] back-pressure: %0d nodes through wr0", $time, nodes_seen - nodes_before);
    end

    $display("[%0t] throughput: 16 tiles, every lane draining", $time);
    ready_percent = '{100, 100};
    stream_tiles(1'b1, 4, cycles);
    $display("[%0t] throughput: tile order %0d fragments per kcycle", $time, (8 * 512 * 1000) / cycles);
    drain("throughput");
    stream_tiles(1'b0, 4, cycles);
    $display("[%0t] throughput: row order %0d fragments per kcycle", $time, (8 * 512 * 1000) / cycles);
    drain("throughput");
    if (accepted_fragments != covered_sent) begin
      fail($sformatf("frag_accept_count gave %0d, %0d covered fragments sent", accepted_fragments, covered_sent));
    end

    $display("[%0t] core reset in mid-traffic", $time);
    lane_stall_percent = 30;
    ready_percent = '{50, 50};
    fork
      random_traffic(400, 10, 30);
      begin
        tick(150);
        checks_off = 1'b1;
        core_reset(6);
      end
    join_any
    disable fork;
    frag_valid = 1'b0;
    @(posedge clk);
    #0.01;
    if (frag_ready !== 1'b0) begin
      fail("frag_ready high in the first cycle after reset");
    end
    after_reset();
    accepted_fragments = 0;
    covered_sent = 0;
    stream_enable = 1;
    pool_limit = 32'hFFFF_FFF0;
    $display("[%0t] core reset: traffic again", $time);
    random_traffic(500, 10, 20);
    drain("after reset");
    if (accepted_fragments != covered_sent) begin
      fail($sformatf("after reset: frag_accept_count gave %0d, %0d sent", accepted_fragments, covered_sent));
    end

    if (errors == 0) begin
      $display("TOPDP PASS");
      $finish;
    end
    $display("TOPDP FAIL (%0d errors)", errors);
    $fatal(1, "topdp: %0d errors", errors);
  end

  // Watchdog
  initial begin
    #2000000;
    $display("TOPDP FAIL (watchdog)");
    $fatal(1, "topdp: watchdog");
  end

endmodule
