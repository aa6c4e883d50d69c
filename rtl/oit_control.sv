// Control, registers and head-tile master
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

  // AXI4 master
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

  // AHB-Lite slave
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

  // Head-tile ports of the banks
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

  // Bank control and status
  output logic                      cfg_flush,
  output logic                      cfg_idx_clear,
  input  logic [BANKS-1:0]          stat_busy,
  input  logic [BANKS-1:0]          stat_resident,
  input  logic [BANKS-1:0]          stat_idx_wait,

  // Datapath configuration
  output logic                      stream_enable,
  output logic [ADDR_W-1:0]         node_base,
  output logic [INDEX_W-1:0]        pool_limit,
  output logic                      alloc_hold,
  output logic                      alloc_restart,

  // Datapath status
  input  logic                      xbar_empty,
  input  logic                      queue_empty,
  input  logic [INDEX_W-1:0]        alloc_next,
  input  logic                      alloc_exhausted,
  input  logic [3:0]                frag_accept_count
);

  // Fabric reset for everything behind the AHB front end
  logic fabric_rst_n_async;
  logic fabric_rst_n;

  oit_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hresetn),
    .test_mode (test_mode),
    .rst_out_n (fabric_rst_n_async)
  );

  always_ff @(posedge hclk) begin
    fabric_rst_n <= fabric_rst_n_async;
  end

  // AHB front end
  logic        core_request;
  logic        core_write;
  logic [3:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic        core_error;
  logic [31:0] core_rdata;

  oit_ahb_slave u_ahb_slave (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .core_request  (core_request),
    .core_write    (core_write),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_done     (core_done),
    .core_error    (core_error),
    .core_rdata    (core_rdata)
  );

  // Crossing to the core
  logic        access;
  logic        access_write;
  logic [3:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  oit_reg_crossing u_reg_crossing (
    .hclk          (hclk),
    .fabric_rst_n  (fabric_rst_n),
    .request_valid (core_request),
    .request_write (core_write),
    .request_addr  (core_addr),
    .request_wdata (core_wdata),
    .request_done  (core_done),
    .request_error (core_error),
    .request_rdata (core_rdata),
    .clk           (clk),
    .rst_n         (rst_n),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata)
  );

  // Registers
  logic               idle;
  logic               flushing;
  logic               restarting;
  logic               flush_request;
  logic               restart_request;
  logic               fragments_clear;
  logic [ADDR_W-1:0]  head_base;
  logic [3:0]         tile_pitch;
  logic [31:0]        axi_errors;
  logic               axi_idle;

  oit_registers u_registers (
    .clk               (clk),
    .rst_n             (rst_n),
    .access            (access),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .stream_enable     (stream_enable),
    .flush_request     (flush_request),
    .restart_request   (restart_request),
    .node_base         (node_base),
    .head_base         (head_base),
    .pool_limit        (pool_limit),
    .tile_pitch        (tile_pitch),
    .idle              (idle),
    .flushing          (flushing),
    .restarting        (restarting),
    .alloc_exhausted   (alloc_exhausted),
    .idx_wait          (|stat_idx_wait),
    .alloc_next        (alloc_next),
    .axi_errors        (axi_errors),
    .frag_accept_count (frag_accept_count),
    .fragments_clear   (fragments_clear)
  );

  // Flush and idle
  oit_flush_sequencer u_flush_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .flush_request (flush_request),
    .stat_busy     (stat_busy),
    .stat_resident (stat_resident),
    .xbar_empty    (xbar_empty),
    .queue_empty   (queue_empty),
    .axi_idle      (axi_idle),
    .flushing      (flushing),
    .cfg_flush     (cfg_flush),
    .idle          (idle)
  );

  // Frame restart
  oit_restart_sequencer u_restart_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .restart_request (restart_request),
    .idle            (idle),
    .flushing        (flushing),
    .restarting      (restarting),
    .alloc_hold      (alloc_hold),
    .cfg_idx_clear   (cfg_idx_clear),
    .alloc_restart   (alloc_restart),
    .fragments_clear (fragments_clear)
  );

  // Head-tile master
  oit_axi_master u_axi_master (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_n_async      (rst_n_async),
    .scan_en          (scan_en),
    .head_base        (head_base),
    .tile_pitch       (tile_pitch),
    .axi_idle         (axi_idle),
    .axi_errors       (axi_errors),
    .m_axi_awid       (m_axi_awid),
    .m_axi_awaddr     (m_axi_awaddr),
    .m_axi_awlen      (m_axi_awlen),
    .m_axi_awsize     (m_axi_awsize),
    .m_axi_awburst    (m_axi_awburst),
    .m_axi_awcache    (m_axi_awcache),
    .m_axi_awprot     (m_axi_awprot),
    .m_axi_awvalid    (m_axi_awvalid),
    .m_axi_awready    (m_axi_awready),
    .m_axi_wdata      (m_axi_wdata),
    .m_axi_wstrb      (m_axi_wstrb),
    .m_axi_wlast      (m_axi_wlast),
    .m_axi_wvalid     (m_axi_wvalid),
    .m_axi_wready     (m_axi_wready),
    .m_axi_bid        (m_axi_bid),
    .m_axi_bresp      (m_axi_bresp),
    .m_axi_bvalid     (m_axi_bvalid),
    .m_axi_bready     (m_axi_bready),
    .m_axi_arid       (m_axi_arid),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst),
    .m_axi_arcache    (m_axi_arcache),
    .m_axi_arprot     (m_axi_arprot),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_rid        (m_axi_rid),
    .m_axi_rdata      (m_axi_rdata),
    .m_axi_rresp      (m_axi_rresp),
    .m_axi_rlast      (m_axi_rlast),
    .m_axi_rvalid     (m_axi_rvalid),
    .m_axi_rready     (m_axi_rready),
    .tile_req_valid   (tile_req_valid),
    .tile_req_write   (tile_req_write),
    .tile_req_slot    (tile_req_slot),
    .tile_req_tile    (tile_req_tile),
    .tile_wdata_valid (tile_wdata_valid),
    .tile_wdata       (tile_wdata),
    .tile_wcredit     (tile_wcredit),
    .tile_rdata_valid (tile_rdata_valid),
    .tile_rdata_slot  (tile_rdata_slot),
    .tile_rdata       (tile_rdata),
    .tile_rdata_err   (tile_rdata_err),
    .tile_rcredit     (tile_rcredit),
    .tile_wack_valid  (tile_wack_valid),
    .tile_wack_slot   (tile_wack_slot)
  );

endmodule
