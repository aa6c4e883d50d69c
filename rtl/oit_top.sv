// Tondern-OIT top level
module oit_top
  import oit_pkg::*;
(
  // Clocks and resets
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hclk,
  input  logic                        hresetn,

  // Scan
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [SCAN_CHAINS_TOP-1:0]  scan_in,
  output logic [SCAN_CHAINS_TOP-1:0]  scan_out,

  // Fragment stream
  input  logic                        frag_valid,
  output logic                        frag_ready,
  input  logic [BEAT_W-1:0]           frag_data,

  // L2 write port 0
  output logic                        wr0_valid,
  input  logic                        wr0_ready,
  output logic [1:0]                  wr0_mask,
  output logic [2*ADDR_W-1:0]         wr0_addr,
  output logic [2*NODE_W-1:0]         wr0_data,

  // L2 write port 1
  output logic                        wr1_valid,
  input  logic                        wr1_ready,
  output logic [1:0]                  wr1_mask,
  output logic [2*ADDR_W-1:0]         wr1_addr,
  output logic [2*NODE_W-1:0]         wr1_data,

  // AXI4 master, write
  output logic [3:0]                  m_axi_awid,
  output logic [ADDR_W-1:0]           m_axi_awaddr,
  output logic [7:0]                  m_axi_awlen,
  output logic [2:0]                  m_axi_awsize,
  output logic [1:0]                  m_axi_awburst,
  output logic [3:0]                  m_axi_awcache,
  output logic [2:0]                  m_axi_awprot,
  output logic                        m_axi_awvalid,
  input  logic                        m_axi_awready,
  output logic [255:0]                m_axi_wdata,
  output logic [31:0]                 m_axi_wstrb,
  output logic                        m_axi_wlast,
  output logic                        m_axi_wvalid,
  input  logic                        m_axi_wready,
  input  logic [3:0]                  m_axi_bid,
  input  logic [1:0]                  m_axi_bresp,
  input  logic                        m_axi_bvalid,
  output logic                        m_axi_bready,

  // AXI4 master, read
  output logic [3:0]                  m_axi_arid,
  output logic [ADDR_W-1:0]           m_axi_araddr,
  output logic [7:0]                  m_axi_arlen,
  output logic [2:0]                  m_axi_arsize,
  output logic [1:0]                  m_axi_arburst,
  output logic [3:0]                  m_axi_arcache,
  output logic [2:0]                  m_axi_arprot,
  output logic                        m_axi_arvalid,
  input  logic                        m_axi_arready,
  input  logic [3:0]                  m_axi_rid,
  input  logic [255:0]                m_axi_rdata,
  input  logic [1:0]                  m_axi_rresp,
  input  logic                        m_axi_rlast,
  input  logic                        m_axi_rvalid,
  output logic                        m_axi_rready,

  // AHB-Lite register slave
  input  logic                        ahb_hsel,
  input  logic [7:0]                  ahb_haddr,
  input  logic [1:0]                  ahb_htrans,
  input  logic                        ahb_hwrite,
  input  logic [2:0]                  ahb_hsize,
  input  logic [31:0]                 ahb_hwdata,
  input  logic                        ahb_hready,
  output logic                        ahb_hreadyout,
  output logic                        ahb_hresp,
  output logic [31:0]                 ahb_hrdata
);

  localparam int LANE_PORTS = BANKS * LANES_PER_BANK;

  // Core reset
  logic rst_n_async;
  logic core_rst_q;
  logic input_rst_q;
  logic crossbar_rst_q;
  logic counter_rst_q;
  logic queue_rst_q;
  logic [1:0] write_rst_q;
  logic control_rst_q;
  logic [BANKS-1:0] port_rst_q;

  // Input stage and crossbar
  logic [BEAT_W-1:0] beat_data;
  logic [FRAGS_PER_BEAT*LANE_PORTS-1:0] beat_port;
  logic stream_ready;
  logic crossbar_room;
  logic input_empty;
  logic crossbar_empty;
  logic [LANE_PORTS-1:0] xbar_lane_valid;
  logic [LANE_PORTS*FRAG_W-1:0] xbar_lane_data;
  logic [LANE_PORTS-1:0] xbar_lane_credit;

  // Index grants
  logic [BANKS-1:0] index_req;
  logic [BANKS-1:0] grant_valid;
  logic [BANKS*INDEX_W-1:0] grant_data;

  // Node path
  logic [BANKS-1:0] node_valid;
  logic [BANKS*NODE_W-1:0] node_data;
  logic [BANKS*INDEX_W-1:0] node_index;
  logic [BANKS-1:0] node_credit;
  logic [BANKS-1:0] head_valid;
  logic [BANKS*NODE_W-1:0] head_node;
  logic [BANKS*ADDR_W-1:0] head_addr;
  logic [BANKS-1:0] head_pop;
  logic writeout_empty;
  logic [1:0] write_empty;

  // Head tiles, control and status
  logic [BANKS-1:0] tile_req_valid;
  logic [BANKS-1:0] tile_req_write;
  logic [BANKS*2-1:0] tile_req_slot;
  logic [BANKS*TILE_W-1:0] tile_req_tile;
  logic [BANKS-1:0] tile_wdata_valid;
  logic [BANKS*256-1:0] tile_wdata;
  logic [BANKS-1:0] tile_wcredit;
  logic [BANKS-1:0] tile_rdata_valid;
  logic [1:0] tile_rdata_slot;
  logic [255:0] tile_rdata;
  logic tile_rdata_err;
  logic [BANKS-1:0] tile_rcredit;
  logic [BANKS-1:0] tile_wack_valid;
  logic [1:0] tile_wack_slot;
  logic cfg_flush;
  logic cfg_idx_clear;
  logic [BANKS-1:0] stat_busy;
  logic [BANKS-1:0] stat_resident;
  logic [BANKS-1:0] stat_idx_wait;
  logic stream_enable;
  logic [ADDR_W-1:0] node_base;
  logic [INDEX_W-1:0] pool_limit;
  logic alloc_hold;
  logic alloc_restart;
  logic xbar_empty;
  logic queue_empty;
  logic [INDEX_W-1:0] alloc_next;
  logic alloc_exhausted;
  logic [3:0] frag_accept_count;

  // Bank side of the port stages
  logic [BANKS-1:0] near_rst_n;
  logic [BANKS-1:0][LANES_PER_BANK-1:0] near_lane_valid;
  logic [BANKS-1:0][LANES_PER_BANK*FRAG_W-1:0] near_lane_data;
  logic [BANKS-1:0] near_idx_valid;
  logic [BANKS-1:0][INDEX_W-1:0] near_idx_data;
  logic [BANKS-1:0] near_node_credit;
  logic [BANKS-1:0] near_tile_wcredit;
  logic [BANKS-1:0] near_tile_rdata_valid;
  logic [BANKS-1:0][1:0] near_tile_rdata_slot;
  logic [BANKS-1:0][255:0] near_tile_rdata;
  logic [BANKS-1:0] near_tile_rdata_err;
  logic [BANKS-1:0] near_tile_wack_valid;
  logic [BANKS-1:0][1:0] near_tile_wack_slot;
  logic [BANKS-1:0] near_cfg_flush;
  logic [BANKS-1:0] near_cfg_idx_clear;
  logic [BANKS-1:0][LANES_PER_BANK-1:0] near_lane_credit;
  logic [BANKS-1:0] near_idx_req;
  logic [BANKS-1:0] near_node_valid;
  logic [BANKS-1:0][NODE_W-1:0] near_node_data;
  logic [BANKS-1:0][INDEX_W-1:0] near_node_index;
  logic [BANKS-1:0] near_tile_req_valid;
  logic [BANKS-1:0] near_tile_req_write;
  logic [BANKS-1:0][1:0] near_tile_req_slot;
  logic [BANKS-1:0][TILE_W-1:0] near_tile_req_tile;
  logic [BANKS-1:0] near_tile_wdata_valid;
  logic [BANKS-1:0][255:0] near_tile_wdata;
  logic [BANKS-1:0] near_tile_rcredit;
  logic [BANKS-1:0] near_stat_busy;
  logic [BANKS-1:0] near_stat_resident;
  logic [BANKS-1:0] near_stat_idx_wait;

  // Bank side of the corridor stages
  logic [3:2] far_rst_n;
  logic [3:2][LANES_PER_BANK-1:0] far_lane_valid;
  logic [3:2][LANES_PER_BANK*FRAG_W-1:0] far_lane_data;
  logic [3:2] far_idx_valid;
  logic [3:2][INDEX_W-1:0] far_idx_data;
  logic [3:2] far_node_credit;
  logic [3:2] far_tile_wcredit;
  logic [3:2] far_tile_rdata_valid;
  logic [3:2][1:0] far_tile_rdata_slot;
  logic [3:2][255:0] far_tile_rdata;
  logic [3:2] far_tile_rdata_err;
  logic [3:2] far_tile_wack_valid;
  logic [3:2][1:0] far_tile_wack_slot;
  logic [3:2] far_cfg_flush;
  logic [3:2] far_cfg_idx_clear;
  logic [3:2][LANES_PER_BANK-1:0] far_lane_credit;
  logic [3:2] far_idx_req;
  logic [3:2] far_node_valid;
  logic [3:2][NODE_W-1:0] far_node_data;
  logic [3:2][INDEX_W-1:0] far_node_index;
  logic [3:2] far_tile_req_valid;
  logic [3:2] far_tile_req_write;
  logic [3:2][1:0] far_tile_req_slot;
  logic [3:2][TILE_W-1:0] far_tile_req_tile;
  logic [3:2] far_tile_wdata_valid;
  logic [3:2][255:0] far_tile_wdata;
  logic [3:2] far_tile_rcredit;
  logic [3:2] far_stat_busy;
  logic [3:2] far_stat_resident;
  logic [3:2] far_stat_idx_wait;

  // Synchronize the core reset
  oit_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n_async)
  );

  // Give every unit and bank port its own registered copy of the reset.
  // The copies are taken from one register to keep the load on the
  // synchronizer output small, because it also gates the port handshakes.
  always_ff @(posedge clk) begin
    core_rst_q <= rst_n_async;
    input_rst_q <= core_rst_q;
    crossbar_rst_q <= core_rst_q;
    counter_rst_q <= core_rst_q;
    queue_rst_q <= core_rst_q;
    write_rst_q <= {2{core_rst_q}};
    control_rst_q <= core_rst_q;
    port_rst_q <= {BANKS{core_rst_q}};
  end

  // Fragment input and crossbar
  oit_input_stage u_input_stage (
    .clk           (clk),
    .rst_n         (input_rst_q),
    .rst_n_async   (rst_n_async),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_data     (frag_data),
    .beat_data     (beat_data),
    .beat_port     (beat_port),
    .stream_enable (stream_enable),
    .crossbar_room (crossbar_room),
    .stream_ready  (stream_ready),
    .empty         (input_empty),
    .accept_count  (frag_accept_count)
  );

  oit_crossbar u_crossbar (
    .clk          (clk),
    .rst_n        (crossbar_rst_q),
    .scan_en      (scan_en),
    .beat_data    (beat_data),
    .beat_port    (beat_port),
    .lane_valid   (xbar_lane_valid),
    .lane_data    (xbar_lane_data),
    .lane_credit  (xbar_lane_credit),
    .stream_ready (stream_ready),
    .room         (crossbar_room),
    .empty        (crossbar_empty)
  );

  // Node index counter
  oit_alloc_counter u_alloc_counter (
    .clk             (clk),
    .rst_n           (counter_rst_q),
    .idx_req         (index_req),
    .idx_valid       (grant_valid),
    .idx_data        (grant_data),
    .pool_limit      (pool_limit),
    .alloc_hold      (alloc_hold),
    .alloc_restart   (alloc_restart),
    .alloc_next      (alloc_next),
    .alloc_exhausted (alloc_exhausted)
  );

  // Write-out queue and L2 write ports
  oit_writeout_queue u_writeout_queue (
    .clk         (clk),
    .rst_n       (queue_rst_q),
    .node_base   (node_base),
    .node_valid  (node_valid),
    .node_data   (node_data),
    .node_index  (node_index),
    .node_credit (node_credit),
    .head_valid  (head_valid),
    .head_node   (head_node),
    .head_addr   (head_addr),
    .head_pop    (head_pop),
    .empty       (writeout_empty)
  );

  oit_write_port u_write_port0 (
    .clk         (clk),
    .rst_n       (write_rst_q[0]),
    .rst_n_async (rst_n_async),
    .scan_en     (scan_en),
    .half_valid  (head_valid[1:0]),
    .half_node   (head_node[0 +: 2*NODE_W]),
    .half_addr   (head_addr[0 +: 2*ADDR_W]),
    .half_pop    (head_pop[1:0]),
    .wr_valid    (wr0_valid),
    .wr_ready    (wr0_ready),
    .wr_mask     (wr0_mask),
    .wr_addr     (wr0_addr),
    .wr_data     (wr0_data),
    .empty       (write_empty[0])
  );

  oit_write_port u_write_port1 (
    .clk         (clk),
    .rst_n       (write_rst_q[1]),
    .rst_n_async (rst_n_async),
    .scan_en     (scan_en),
    .half_valid  (head_valid[3:2]),
    .half_node   (head_node[2*NODE_W +: 2*NODE_W]),
    .half_addr   (head_addr[2*ADDR_W +: 2*ADDR_W]),
    .half_pop    (head_pop[3:2]),
    .wr_valid    (wr1_valid),
    .wr_ready    (wr1_ready),
    .wr_mask     (wr1_mask),
    .wr_addr     (wr1_addr),
    .wr_data     (wr1_data),
    .empty       (write_empty[1])
  );

  // Datapath status
  assign xbar_empty = input_empty & crossbar_empty;
  assign queue_empty = writeout_empty & (&write_empty) & ~near_node_valid[2] & ~near_node_valid[3];

  // AXI4 master, register slave and sequencing
  oit_control u_control (
    .clk               (clk),
    .rst_n             (control_rst_q),
    .rst_n_async       (rst_n_async),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_awcache     (m_axi_awcache),
    .m_axi_awprot      (m_axi_awprot),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arcache     (m_axi_arcache),
    .m_axi_arprot      (m_axi_arprot),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .tile_req_valid    (tile_req_valid),
    .tile_req_write    (tile_req_write),
    .tile_req_slot     (tile_req_slot),
    .tile_req_tile     (tile_req_tile),
    .tile_wdata_valid  (tile_wdata_valid),
    .tile_wdata        (tile_wdata),
    .tile_wcredit      (tile_wcredit),
    .tile_rdata_valid  (tile_rdata_valid),
    .tile_rdata_slot   (tile_rdata_slot),
    .tile_rdata        (tile_rdata),
    .tile_rdata_err    (tile_rdata_err),
    .tile_rcredit      (tile_rcredit),
    .tile_wack_valid   (tile_wack_valid),
    .tile_wack_slot    (tile_wack_slot),
    .cfg_flush         (cfg_flush),
    .cfg_idx_clear     (cfg_idx_clear),
    .stat_busy         (stat_busy),
    .stat_resident     (stat_resident),
    .stat_idx_wait     (stat_idx_wait),
    .stream_enable     (stream_enable),
    .node_base         (node_base),
    .pool_limit        (pool_limit),
    .alloc_hold        (alloc_hold),
    .alloc_restart     (alloc_restart),
    .xbar_empty        (xbar_empty),
    .queue_empty       (queue_empty),
    .alloc_next        (alloc_next),
    .alloc_exhausted   (alloc_exhausted),
    .frag_accept_count (frag_accept_count)
  );

  // Port registers, with a corridor stage for banks 2 and 3
  oit_port_stage u_port_stage0 (
    .clk                   (clk),
    .top_rst_n             (port_rst_q[0]),
    .bank_rst_n            (near_rst_n[0]),
    .top_lane_valid        (xbar_lane_valid[0*LANES_PER_BANK +: LANES_PER_BANK]),
    .bank_lane_valid       (near_lane_valid[0]),
    .top_lane_data         (xbar_lane_data[0*LANES_PER_BANK*FRAG_W +: LANES_PER_BANK*FRAG_W]),
    .bank_lane_data        (near_lane_data[0]),
    .top_idx_valid         (grant_valid[0]),
    .bank_idx_valid        (near_idx_valid[0]),
    .top_idx_data          (grant_data[0*INDEX_W +: INDEX_W]),
    .bank_idx_data         (near_idx_data[0]),
    .top_node_credit       (node_credit[0]),
    .bank_node_credit      (near_node_credit[0]),
    .top_tile_wcredit      (tile_wcredit[0]),
    .bank_tile_wcredit     (near_tile_wcredit[0]),
    .top_tile_rdata_valid  (tile_rdata_valid[0]),
    .bank_tile_rdata_valid (near_tile_rdata_valid[0]),
    .top_tile_rdata_slot   (tile_rdata_slot),
    .bank_tile_rdata_slot  (near_tile_rdata_slot[0]),
    .top_tile_rdata        (tile_rdata),
    .bank_tile_rdata       (near_tile_rdata[0]),
    .top_tile_rdata_err    (tile_rdata_err),
    .bank_tile_rdata_err   (near_tile_rdata_err[0]),
    .top_tile_wack_valid   (tile_wack_valid[0]),
    .bank_tile_wack_valid  (near_tile_wack_valid[0]),
    .top_tile_wack_slot    (tile_wack_slot),
    .bank_tile_wack_slot   (near_tile_wack_slot[0]),
    .top_cfg_flush         (cfg_flush),
    .bank_cfg_flush        (near_cfg_flush[0]),
    .top_cfg_idx_clear     (cfg_idx_clear),
    .bank_cfg_idx_clear    (near_cfg_idx_clear[0]),
    .bank_lane_credit      (near_lane_credit[0]),
    .top_lane_credit       (xbar_lane_credit[0*LANES_PER_BANK +: LANES_PER_BANK]),
    .bank_idx_req          (near_idx_req[0]),
    .top_idx_req           (index_req[0]),
    .bank_node_valid       (near_node_valid[0]),
    .top_node_valid        (node_valid[0]),
    .bank_node_data        (near_node_data[0]),
    .top_node_data         (node_data[0*NODE_W +: NODE_W]),
    .bank_node_index       (near_node_index[0]),
    .top_node_index        (node_index[0*INDEX_W +: INDEX_W]),
    .bank_tile_req_valid   (near_tile_req_valid[0]),
    .top_tile_req_valid    (tile_req_valid[0]),
    .bank_tile_req_write   (near_tile_req_write[0]),
    .top_tile_req_write    (tile_req_write[0]),
    .bank_tile_req_slot    (near_tile_req_slot[0]),
    .top_tile_req_slot     (tile_req_slot[0*2 +: 2]),
    .bank_tile_req_tile    (near_tile_req_tile[0]),
    .top_tile_req_tile     (tile_req_tile[0*TILE_W +: TILE_W]),
    .bank_tile_wdata_valid (near_tile_wdata_valid[0]),
    .top_tile_wdata_valid  (tile_wdata_valid[0]),
    .bank_tile_wdata       (near_tile_wdata[0]),
    .top_tile_wdata        (tile_wdata[0*256 +: 256]),
    .bank_tile_rcredit     (near_tile_rcredit[0]),
    .top_tile_rcredit      (tile_rcredit[0]),
    .bank_stat_busy        (near_stat_busy[0]),
    .top_stat_busy         (stat_busy[0]),
    .bank_stat_resident    (near_stat_resident[0]),
    .top_stat_resident     (stat_resident[0]),
    .bank_stat_idx_wait    (near_stat_idx_wait[0]),
    .top_stat_idx_wait     (stat_idx_wait[0])
  );

  oit_port_stage u_port_stage1 (
    .clk                   (clk),
    .top_rst_n             (port_rst_q[1]),
    .bank_rst_n            (near_rst_n[1]),
    .top_lane_valid        (xbar_lane_valid[1*LANES_PER_BANK +: LANES_PER_BANK]),
    .bank_lane_valid       (near_lane_valid[1]),
    .top_lane_data         (xbar_lane_data[1*LANES_PER_BANK*FRAG_W +: LANES_PER_BANK*FRAG_W]),
    .bank_lane_data        (near_lane_data[1]),
    .top_idx_valid         (grant_valid[1]),
    .bank_idx_valid        (near_idx_valid[1]),
    .top_idx_data          (grant_data[1*INDEX_W +: INDEX_W]),
    .bank_idx_data         (near_idx_data[1]),
    .top_node_credit       (node_credit[1]),
    .bank_node_credit      (near_node_credit[1]),
    .top_tile_wcredit      (tile_wcredit[1]),
    .bank_tile_wcredit     (near_tile_wcredit[1]),
    .top_tile_rdata_valid  (tile_rdata_valid[1]),
    .bank_tile_rdata_valid (near_tile_rdata_valid[1]),
    .top_tile_rdata_slot   (tile_rdata_slot),
    .bank_tile_rdata_slot  (near_tile_rdata_slot[1]),
    .top_tile_rdata        (tile_rdata),
    .bank_tile_rdata       (near_tile_rdata[1]),
    .top_tile_rdata_err    (tile_rdata_err),
    .bank_tile_rdata_err   (near_tile_rdata_err[1]),
    .top_tile_wack_valid   (tile_wack_valid[1]),
    .bank_tile_wack_valid  (near_tile_wack_valid[1]),
    .top_tile_wack_slot    (tile_wack_slot),
    .bank_tile_wack_slot   (near_tile_wack_slot[1]),
    .top_cfg_flush         (cfg_flush),
    .bank_cfg_flush        (near_cfg_flush[1]),
    .top_cfg_idx_clear     (cfg_idx_clear),
    .bank_cfg_idx_clear    (near_cfg_idx_clear[1]),
    .bank_lane_credit      (near_lane_credit[1]),
    .top_lane_credit       (xbar_lane_credit[1*LANES_PER_BANK +: LANES_PER_BANK]),
    .bank_idx_req          (near_idx_req[1]),
    .top_idx_req           (index_req[1]),
    .bank_node_valid       (near_node_valid[1]),
    .top_node_valid        (node_valid[1]),
    .bank_node_data        (near_node_data[1]),
    .top_node_data         (node_data[1*NODE_W +: NODE_W]),
    .bank_node_index       (near_node_index[1]),
    .top_node_index        (node_index[1*INDEX_W +: INDEX_W]),
    .bank_tile_req_valid   (near_tile_req_valid[1]),
    .top_tile_req_valid    (tile_req_valid[1]),
    .bank_tile_req_write   (near_tile_req_write[1]),
    .top_tile_req_write    (tile_req_write[1]),
    .bank_tile_req_slot    (near_tile_req_slot[1]),
    .top_tile_req_slot     (tile_req_slot[1*2 +: 2]),
    .bank_tile_req_tile    (near_tile_req_tile[1]),
    .top_tile_req_tile     (tile_req_tile[1*TILE_W +: TILE_W]),
    .bank_tile_wdata_valid (near_tile_wdata_valid[1]),
    .top_tile_wdata_valid  (tile_wdata_valid[1]),
    .bank_tile_wdata       (near_tile_wdata[1]),
    .top_tile_wdata        (tile_wdata[1*256 +: 256]),
    .bank_tile_rcredit     (near_tile_rcredit[1]),
    .top_tile_rcredit      (tile_rcredit[1]),
    .bank_stat_busy        (near_stat_busy[1]),
    .top_stat_busy         (stat_busy[1]),
    .bank_stat_resident    (near_stat_resident[1]),
    .top_stat_resident     (stat_resident[1]),
    .bank_stat_idx_wait    (near_stat_idx_wait[1]),
    .top_stat_idx_wait     (stat_idx_wait[1])
  );

  oit_port_stage u_port_stage2 (
    .clk                   (clk),
    .top_rst_n             (port_rst_q[2]),
    .bank_rst_n            (near_rst_n[2]),
    .top_lane_valid        (xbar_lane_valid[2*LANES_PER_BANK +: LANES_PER_BANK]),
    .bank_lane_valid       (near_lane_valid[2]),
    .top_lane_data         (xbar_lane_data[2*LANES_PER_BANK*FRAG_W +: LANES_PER_BANK*FRAG_W]),
    .bank_lane_data        (near_lane_data[2]),
    .top_idx_valid         (grant_valid[2]),
    .bank_idx_valid        (near_idx_valid[2]),
    .top_idx_data          (grant_data[2*INDEX_W +: INDEX_W]),
    .bank_idx_data         (near_idx_data[2]),
    .top_node_credit       (node_credit[2]),
    .bank_node_credit      (near_node_credit[2]),
    .top_tile_wcredit      (tile_wcredit[2]),
    .bank_tile_wcredit     (near_tile_wcredit[2]),
    .top_tile_rdata_valid  (tile_rdata_valid[2]),
    .bank_tile_rdata_valid (near_tile_rdata_valid[2]),
    .top_tile_rdata_slot   (tile_rdata_slot),
    .bank_tile_rdata_slot  (near_tile_rdata_slot[2]),
    .top_tile_rdata        (tile_rdata),
    .bank_tile_rdata       (near_tile_rdata[2]),
    .top_tile_rdata_err    (tile_rdata_err),
    .bank_tile_rdata_err   (near_tile_rdata_err[2]),
    .top_tile_wack_valid   (tile_wack_valid[2]),
    .bank_tile_wack_valid  (near_tile_wack_valid[2]),
    .top_tile_wack_slot    (tile_wack_slot),
    .bank_tile_wack_slot   (near_tile_wack_slot[2]),
    .top_cfg_flush         (cfg_flush),
    .bank_cfg_flush        (near_cfg_flush[2]),
    .top_cfg_idx_clear     (cfg_idx_clear),
    .bank_cfg_idx_clear    (near_cfg_idx_clear[2]),
    .bank_lane_credit      (near_lane_credit[2]),
    .top_lane_credit       (xbar_lane_credit[2*LANES_PER_BANK +: LANES_PER_BANK]),
    .bank_idx_req          (near_idx_req[2]),
    .top_idx_req           (index_req[2]),
    .bank_node_valid       (near_node_valid[2]),
    .top_node_valid        (node_valid[2]),
    .bank_node_data        (near_node_data[2]),
    .top_node_data         (node_data[2*NODE_W +: NODE_W]),
    .bank_node_index       (near_node_index[2]),
    .top_node_index        (node_index[2*INDEX_W +: INDEX_W]),
    .bank_tile_req_valid   (near_tile_req_valid[2]),
    .top_tile_req_valid    (tile_req_valid[2]),
    .bank_tile_req_write   (near_tile_req_write[2]),
    .top_tile_req_write    (tile_req_write[2]),
    .bank_tile_req_slot    (near_tile_req_slot[2]),
    .top_tile_req_slot     (tile_req_slot[2*2 +: 2]),
    .bank_tile_req_tile    (near_tile_req_tile[2]),
    .top_tile_req_tile     (tile_req_tile[2*TILE_W +: TILE_W]),
    .bank_tile_wdata_valid (near_tile_wdata_valid[2]),
    .top_tile_wdata_valid  (tile_wdata_valid[2]),
    .bank_tile_wdata       (near_tile_wdata[2]),
    .top_tile_wdata        (tile_wdata[2*256 +: 256]),
    .bank_tile_rcredit     (near_tile_rcredit[2]),
    .top_tile_rcredit      (tile_rcredit[2]),
    .bank_stat_busy        (near_stat_busy[2]),
    .top_stat_busy         (stat_busy[2]),
    .bank_stat_resident    (near_stat_resident[2]),
    .top_stat_resident     (stat_resident[2]),
    .bank_stat_idx_wait    (near_stat_idx_wait[2]),
    .top_stat_idx_wait     (stat_idx_wait[2])
  );

  oit_port_stage u_port_stage3 (
    .clk                   (clk),
    .top_rst_n             (port_rst_q[3]),
    .bank_rst_n            (near_rst_n[3]),
    .top_lane_valid        (xbar_lane_valid[3*LANES_PER_BANK +: LANES_PER_BANK]),
    .bank_lane_valid       (near_lane_valid[3]),
    .top_lane_data         (xbar_lane_data[3*LANES_PER_BANK*FRAG_W +: LANES_PER_BANK*FRAG_W]),
    .bank_lane_data        (near_lane_data[3]),
    .top_idx_valid         (grant_valid[3]),
    .bank_idx_valid        (near_idx_valid[3]),
    .top_idx_data          (grant_data[3*INDEX_W +: INDEX_W]),
    .bank_idx_data         (near_idx_data[3]),
    .top_node_credit       (node_credit[3]),
    .bank_node_credit      (near_node_credit[3]),
    .top_tile_wcredit      (tile_wcredit[3]),
    .bank_tile_wcredit     (near_tile_wcredit[3]),
    .top_tile_rdata_valid  (tile_rdata_valid[3]),
    .bank_tile_rdata_valid (near_tile_rdata_valid[3]),
    .top_tile_rdata_slot   (tile_rdata_slot),
    .bank_tile_rdata_slot  (near_tile_rdata_slot[3]),
    .top_tile_rdata        (tile_rdata),
    .bank_tile_rdata       (near_tile_rdata[3]),
    .top_tile_rdata_err    (tile_rdata_err),
    .bank_tile_rdata_err   (near_tile_rdata_err[3]),
    .top_tile_wack_valid   (tile_wack_valid[3]),
    .bank_tile_wack_valid  (near_tile_wack_valid[3]),
    .top_tile_wack_slot    (tile_wack_slot),
    .bank_tile_wack_slot   (near_tile_wack_slot[3]),
    .top_cfg_flush         (cfg_flush),
    .bank_cfg_flush        (near_cfg_flush[3]),
    .top_cfg_idx_clear     (cfg_idx_clear),
    .bank_cfg_idx_clear    (near_cfg_idx_clear[3]),
    .bank_lane_credit      (near_lane_credit[3]),
    .top_lane_credit       (xbar_lane_credit[3*LANES_PER_BANK +: LANES_PER_BANK]),
    .bank_idx_req          (near_idx_req[3]),
    .top_idx_req           (index_req[3]),
    .bank_node_valid       (near_node_valid[3]),
    .top_node_valid        (node_valid[3]),
    .bank_node_data        (near_node_data[3]),
    .top_node_data         (node_data[3*NODE_W +: NODE_W]),
    .bank_node_index       (near_node_index[3]),
    .top_node_index        (node_index[3*INDEX_W +: INDEX_W]),
    .bank_tile_req_valid   (near_tile_req_valid[3]),
    .top_tile_req_valid    (tile_req_valid[3]),
    .bank_tile_req_write   (near_tile_req_write[3]),
    .top_tile_req_write    (tile_req_write[3]),
    .bank_tile_req_slot    (near_tile_req_slot[3]),
    .top_tile_req_slot     (tile_req_slot[3*2 +: 2]),
    .bank_tile_req_tile    (near_tile_req_tile[3]),
    .top_tile_req_tile     (tile_req_tile[3*TILE_W +: TILE_W]),
    .bank_tile_wdata_valid (near_tile_wdata_valid[3]),
    .top_tile_wdata_valid  (tile_wdata_valid[3]),
    .bank_tile_wdata       (near_tile_wdata[3]),
    .top_tile_wdata        (tile_wdata[3*256 +: 256]),
    .bank_tile_rcredit     (near_tile_rcredit[3]),
    .top_tile_rcredit      (tile_rcredit[3]),
    .bank_stat_busy        (near_stat_busy[3]),
    .top_stat_busy         (stat_busy[3]),
    .bank_stat_resident    (near_stat_resident[3]),
    .top_stat_resident     (stat_resident[3]),
    .bank_stat_idx_wait    (near_stat_idx_wait[3]),
    .top_stat_idx_wait     (stat_idx_wait[3])
  );

  oit_port_stage u_corridor_stage2 (
    .clk                   (clk),
    .top_rst_n             (near_rst_n[2]),
    .bank_rst_n            (far_rst_n[2]),
    .top_lane_valid        (near_lane_valid[2]),
    .bank_lane_valid       (far_lane_valid[2]),
    .top_lane_data         (near_lane_data[2]),
    .bank_lane_data        (far_lane_data[2]),
    .top_idx_valid         (near_idx_valid[2]),
    .bank_idx_valid        (far_idx_valid[2]),
    .top_idx_data          (near_idx_data[2]),
    .bank_idx_data         (far_idx_data[2]),
    .top_node_credit       (near_node_credit[2]),
    .bank_node_credit      (far_node_credit[2]),
    .top_tile_wcredit      (near_tile_wcredit[2]),
    .bank_tile_wcredit     (far_tile_wcredit[2]),
    .top_tile_rdata_valid  (near_tile_rdata_valid[2]),
    .bank_tile_rdata_valid (far_tile_rdata_valid[2]),
    .top_tile_rdata_slot   (near_tile_rdata_slot[2]),
    .bank_tile_rdata_slot  (far_tile_rdata_slot[2]),
    .top_tile_rdata        (near_tile_rdata[2]),
    .bank_tile_rdata       (far_tile_rdata[2]),
    .top_tile_rdata_err    (near_tile_rdata_err[2]),
    .bank_tile_rdata_err   (far_tile_rdata_err[2]),
    .top_tile_wack_valid   (near_tile_wack_valid[2]),
    .bank_tile_wack_valid  (far_tile_wack_valid[2]),
    .top_tile_wack_slot    (near_tile_wack_slot[2]),
    .bank_tile_wack_slot   (far_tile_wack_slot[2]),
    .top_cfg_flush         (near_cfg_flush[2]),
    .bank_cfg_flush        (far_cfg_flush[2]),
    .top_cfg_idx_clear     (near_cfg_idx_clear[2]),
    .bank_cfg_idx_clear    (far_cfg_idx_clear[2]),
    .bank_lane_credit      (far_lane_credit[2]),
    .top_lane_credit       (near_lane_credit[2]),
    .bank_idx_req          (far_idx_req[2]),
    .top_idx_req           (near_idx_req[2]),
    .bank_node_valid       (far_node_valid[2]),
    .top_node_valid        (near_node_valid[2]),
    .bank_node_data        (far_node_data[2]),
    .top_node_data         (near_node_data[2]),
    .bank_node_index       (far_node_index[2]),
    .top_node_index        (near_node_index[2]),
    .bank_tile_req_valid   (far_tile_req_valid[2]),
    .top_tile_req_valid    (near_tile_req_valid[2]),
    .bank_tile_req_write   (far_tile_req_write[2]),
    .top_tile_req_write    (near_tile_req_write[2]),
    .bank_tile_req_slot    (far_tile_req_slot[2]),
    .top_tile_req_slot     (near_tile_req_slot[2]),
    .bank_tile_req_tile    (far_tile_req_tile[2]),
    .top_tile_req_tile     (near_tile_req_tile[2]),
    .bank_tile_wdata_valid (far_tile_wdata_valid[2]),
    .top_tile_wdata_valid  (near_tile_wdata_valid[2]),
    .bank_tile_wdata       (far_tile_wdata[2]),
    .top_tile_wdata        (near_tile_wdata[2]),
    .bank_tile_rcredit     (far_tile_rcredit[2]),
    .top_tile_rcredit      (near_tile_rcredit[2]),
    .bank_stat_busy        (far_stat_busy[2]),
    .top_stat_busy         (near_stat_busy[2]),
    .bank_stat_resident    (far_stat_resident[2]),
    .top_stat_resident     (near_stat_resident[2]),
    .bank_stat_idx_wait    (far_stat_idx_wait[2]),
    .top_stat_idx_wait     (near_stat_idx_wait[2])
  );

  oit_port_stage u_corridor_stage3 (
    .clk                   (clk),
    .top_rst_n             (near_rst_n[3]),
    .bank_rst_n            (far_rst_n[3]),
    .top_lane_valid        (near_lane_valid[3]),
    .bank_lane_valid       (far_lane_valid[3]),
    .top_lane_data         (near_lane_data[3]),
    .bank_lane_data        (far_lane_data[3]),
    .top_idx_valid         (near_idx_valid[3]),
    .bank_idx_valid        (far_idx_valid[3]),
    .top_idx_data          (near_idx_data[3]),
    .bank_idx_data         (far_idx_data[3]),
    .top_node_credit       (near_node_credit[3]),
    .bank_node_credit      (far_node_credit[3]),
    .top_tile_wcredit      (near_tile_wcredit[3]),
    .bank_tile_wcredit     (far_tile_wcredit[3]),
    .top_tile_rdata_valid  (near_tile_rdata_valid[3]),
    .bank_tile_rdata_valid (far_tile_rdata_valid[3]),
    .top_tile_rdata_slot   (near_tile_rdata_slot[3]),
    .bank_tile_rdata_slot  (far_tile_rdata_slot[3]),
    .top_tile_rdata        (near_tile_rdata[3]),
    .bank_tile_rdata       (far_tile_rdata[3]),
    .top_tile_rdata_err    (near_tile_rdata_err[3]),
    .bank_tile_rdata_err   (far_tile_rdata_err[3]),
    .top_tile_wack_valid   (near_tile_wack_valid[3]),
    .bank_tile_wack_valid  (far_tile_wack_valid[3]),
    .top_tile_wack_slot    (near_tile_wack_slot[3]),
    .bank_tile_wack_slot   (far_tile_wack_slot[3]),
    .top_cfg_flush         (near_cfg_flush[3]),
    .bank_cfg_flush        (far_cfg_flush[3]),
    .top_cfg_idx_clear     (near_cfg_idx_clear[3]),
    .bank_cfg_idx_clear    (far_cfg_idx_clear[3]),
    .bank_lane_credit      (far_lane_credit[3]),
    .top_lane_credit       (near_lane_credit[3]),
    .bank_idx_req          (far_idx_req[3]),
    .top_idx_req           (near_idx_req[3]),
    .bank_node_valid       (far_node_valid[3]),
    .top_node_valid        (near_node_valid[3]),
    .bank_node_data        (far_node_data[3]),
    .top_node_data         (near_node_data[3]),
    .bank_node_index       (far_node_index[3]),
    .top_node_index        (near_node_index[3]),
    .bank_tile_req_valid   (far_tile_req_valid[3]),
    .top_tile_req_valid    (near_tile_req_valid[3]),
    .bank_tile_req_write   (far_tile_req_write[3]),
    .top_tile_req_write    (near_tile_req_write[3]),
    .bank_tile_req_slot    (far_tile_req_slot[3]),
    .top_tile_req_slot     (near_tile_req_slot[3]),
    .bank_tile_req_tile    (far_tile_req_tile[3]),
    .top_tile_req_tile     (near_tile_req_tile[3]),
    .bank_tile_wdata_valid (far_tile_wdata_valid[3]),
    .top_tile_wdata_valid  (near_tile_wdata_valid[3]),
    .bank_tile_wdata       (far_tile_wdata[3]),
    .top_tile_wdata        (near_tile_wdata[3]),
    .bank_tile_rcredit     (far_tile_rcredit[3]),
    .top_tile_rcredit      (near_tile_rcredit[3]),
    .bank_stat_busy        (far_stat_busy[3]),
    .top_stat_busy         (near_stat_busy[3]),
    .bank_stat_resident    (far_stat_resident[3]),
    .top_stat_resident     (near_stat_resident[3]),
    .bank_stat_idx_wait    (far_stat_idx_wait[3]),
    .top_stat_idx_wait     (near_stat_idx_wait[3])
  );

  // Bank partitions
  oit_bank u_bank0 (
    .clk              (clk),
    .rst_n            (near_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[0*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out         (scan_out[0*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .lane_valid       (near_lane_valid[0]),
    .lane_data        (near_lane_data[0]),
    .lane_credit      (near_lane_credit[0]),
    .idx_valid        (near_idx_valid[0]),
    .idx_data         (near_idx_data[0]),
    .idx_req          (near_idx_req[0]),
    .node_valid       (near_node_valid[0]),
    .node_data        (near_node_data[0]),
    .node_index       (near_node_index[0]),
    .node_credit      (near_node_credit[0]),
    .tile_req_valid   (near_tile_req_valid[0]),
    .tile_req_write   (near_tile_req_write[0]),
    .tile_req_slot    (near_tile_req_slot[0]),
    .tile_req_tile    (near_tile_req_tile[0]),
    .tile_wdata_valid (near_tile_wdata_valid[0]),
    .tile_wdata       (near_tile_wdata[0]),
    .tile_wcredit     (near_tile_wcredit[0]),
    .tile_rdata_valid (near_tile_rdata_valid[0]),
    .tile_rdata_slot  (near_tile_rdata_slot[0]),
    .tile_rdata       (near_tile_rdata[0]),
    .tile_rdata_err   (near_tile_rdata_err[0]),
    .tile_rcredit     (near_tile_rcredit[0]),
    .tile_wack_valid  (near_tile_wack_valid[0]),
    .tile_wack_slot   (near_tile_wack_slot[0]),
    .cfg_flush        (near_cfg_flush[0]),
    .cfg_idx_clear    (near_cfg_idx_clear[0]),
    .stat_busy        (near_stat_busy[0]),
    .stat_resident    (near_stat_resident[0]),
    .stat_idx_wait    (near_stat_idx_wait[0])
  );

  oit_bank u_bank1 (
    .clk              (clk),
    .rst_n            (near_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[1*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out         (scan_out[1*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .lane_valid       (near_lane_valid[1]),
    .lane_data        (near_lane_data[1]),
    .lane_credit      (near_lane_credit[1]),
    .idx_valid        (near_idx_valid[1]),
    .idx_data         (near_idx_data[1]),
    .idx_req          (near_idx_req[1]),
    .node_valid       (near_node_valid[1]),
    .node_data        (near_node_data[1]),
    .node_index       (near_node_index[1]),
    .node_credit      (near_node_credit[1]),
    .tile_req_valid   (near_tile_req_valid[1]),
    .tile_req_write   (near_tile_req_write[1]),
    .tile_req_slot    (near_tile_req_slot[1]),
    .tile_req_tile    (near_tile_req_tile[1]),
    .tile_wdata_valid (near_tile_wdata_valid[1]),
    .tile_wdata       (near_tile_wdata[1]),
    .tile_wcredit     (near_tile_wcredit[1]),
    .tile_rdata_valid (near_tile_rdata_valid[1]),
    .tile_rdata_slot  (near_tile_rdata_slot[1]),
    .tile_rdata       (near_tile_rdata[1]),
    .tile_rdata_err   (near_tile_rdata_err[1]),
    .tile_rcredit     (near_tile_rcredit[1]),
    .tile_wack_valid  (near_tile_wack_valid[1]),
    .tile_wack_slot   (near_tile_wack_slot[1]),
    .cfg_flush        (near_cfg_flush[1]),
    .cfg_idx_clear    (near_cfg_idx_clear[1]),
    .stat_busy        (near_stat_busy[1]),
    .stat_resident    (near_stat_resident[1]),
    .stat_idx_wait    (near_stat_idx_wait[1])
  );

  oit_bank u_bank2 (
    .clk              (clk),
    .rst_n            (far_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[2*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out         (scan_out[2*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .lane_valid       (far_lane_valid[2]),
    .lane_data        (far_lane_data[2]),
    .lane_credit      (far_lane_credit[2]),
    .idx_valid        (far_idx_valid[2]),
    .idx_data         (far_idx_data[2]),
    .idx_req          (far_idx_req[2]),
    .node_valid       (far_node_valid[2]),
    .node_data        (far_node_data[2]),
    .node_index       (far_node_index[2]),
    .node_credit      (far_node_credit[2]),
    .tile_req_valid   (far_tile_req_valid[2]),
    .tile_req_write   (far_tile_req_write[2]),
    .tile_req_slot    (far_tile_req_slot[2]),
    .tile_req_tile    (far_tile_req_tile[2]),
    .tile_wdata_valid (far_tile_wdata_valid[2]),
    .tile_wdata       (far_tile_wdata[2]),
    .tile_wcredit     (far_tile_wcredit[2]),
    .tile_rdata_valid (far_tile_rdata_valid[2]),
    .tile_rdata_slot  (far_tile_rdata_slot[2]),
    .tile_rdata       (far_tile_rdata[2]),
    .tile_rdata_err   (far_tile_rdata_err[2]),
    .tile_rcredit     (far_tile_rcredit[2]),
    .tile_wack_valid  (far_tile_wack_valid[2]),
    .tile_wack_slot   (far_tile_wack_slot[2]),
    .cfg_flush        (far_cfg_flush[2]),
    .cfg_idx_clear    (far_cfg_idx_clear[2]),
    .stat_busy        (far_stat_busy[2]),
    .stat_resident    (far_stat_resident[2]),
    .stat_idx_wait    (far_stat_idx_wait[2])
  );

  oit_bank u_bank3 (
    .clk              (clk),
    .rst_n            (far_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .scan_out         (scan_out[3*SCAN_CHAINS_BANK +: SCAN_CHAINS_BANK]),
    .lane_valid       (far_lane_valid[3]),
    .lane_data        (far_lane_data[3]),
    .lane_credit      (far_lane_credit[3]),
    .idx_valid        (far_idx_valid[3]),
    .idx_data         (far_idx_data[3]),
    .idx_req          (far_idx_req[3]),
    .node_valid       (far_node_valid[3]),
    .node_data        (far_node_data[3]),
    .node_index       (far_node_index[3]),
    .node_credit      (far_node_credit[3]),
    .tile_req_valid   (far_tile_req_valid[3]),
    .tile_req_write   (far_tile_req_write[3]),
    .tile_req_slot    (far_tile_req_slot[3]),
    .tile_req_tile    (far_tile_req_tile[3]),
    .tile_wdata_valid (far_tile_wdata_valid[3]),
    .tile_wdata       (far_tile_wdata[3]),
    .tile_wcredit     (far_tile_wcredit[3]),
    .tile_rdata_valid (far_tile_rdata_valid[3]),
    .tile_rdata_slot  (far_tile_rdata_slot[3]),
    .tile_rdata       (far_tile_rdata[3]),
    .tile_rdata_err   (far_tile_rdata_err[3]),
    .tile_rcredit     (far_tile_rcredit[3]),
    .tile_wack_valid  (far_tile_wack_valid[3]),
    .tile_wack_slot   (far_tile_wack_slot[3]),
    .cfg_flush        (far_cfg_flush[3]),
    .cfg_idx_clear    (far_cfg_idx_clear[3]),
    .stat_busy        (far_stat_busy[3]),
    .stat_resident    (far_stat_resident[3]),
    .stat_idx_wait    (far_stat_idx_wait[3])
  );

  // Tie off the fabric chain until the chains are stitched
  assign scan_out[SCAN_CHAINS_TOP-1] = 1'b0;

endmodule
