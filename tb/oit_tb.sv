// Top-level testbench of oit_top
module oit_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import oit_pkg::*;
  import oit_tb_pkg::*;
  import oit_ref_model::*;

  // Register map
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_NODE_BASE_LO = 8'h08;
  localparam logic [7:0] REG_NODE_BASE_HI = 8'h0C;
  localparam logic [7:0] REG_HEAD_BASE_LO = 8'h10;
  localparam logic [7:0] REG_HEAD_BASE_HI = 8'h14;
  localparam logic [7:0] REG_POOL_LIMIT = 8'h18;
  localparam logic [7:0] REG_TILE_PITCH = 8'h1C;
  localparam logic [7:0] REG_NEXT_INDEX = 8'h20;
  localparam logic [7:0] REG_AXI_ERRORS = 8'h24;
  localparam logic [7:0] REG_FRAGMENTS = 8'h28;
  localparam logic [7:0] REG_ID = 8'h2C;
  localparam logic [31:0] ID_VALUE = 32'h4F49_5401;

  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_FLUSH = 32'h2;
  localparam logic [31:0] CTRL_RESTART = 32'h4;

  localparam int STATUS_IDLE = 0;
  localparam int STATUS_FLUSHING = 1;
  localparam int STATUS_EXHAUSTED = 2;
  localparam int STATUS_IDX_WAIT = 4;

  // Clocks, resets, scan
  logic clk;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic scan_en;
  logic test_mode;
  logic [SCAN_CHAINS_TOP-1:0] scan_in;
  logic [SCAN_CHAINS_TOP-1:0] scan_out;

  // Fragment stream
  logic frag_valid;
  logic frag_ready;
  logic [BEAT_W-1:0] frag_data;

  // Write ports
  logic wr0_valid;
  logic wr0_ready;
  logic [1:0] wr0_mask;
  logic [2*ADDR_W-1:0] wr0_addr;
  logic [2*NODE_W-1:0] wr0_data;
  logic wr1_valid;
  logic wr1_ready;
  logic [1:0] wr1_mask;
  logic [2*ADDR_W-1:0] wr1_addr;
  logic [2*NODE_W-1:0] wr1_data;

  // AXI4
  logic [3:0] m_axi_awid;
  logic [ADDR_W-1:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [3:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [3:0] m_axi_arid;
  logic [ADDR_W-1:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [3:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;

  // AHB-Lite
  logic ahb_hsel;
  logic [7:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Bench state
  string test_name;
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;
  bit core_quiet;
  bit enabled;

  oit_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_data     (frag_data),
    .wr0_valid     (wr0_valid),
    .wr0_ready     (wr0_ready),
    .wr0_mask      (wr0_mask),
    .wr0_addr      (wr0_addr),
    .wr0_data      (wr0_data),
    .wr1_valid     (wr1_valid),
    .wr1_ready     (wr1_ready),
    .wr1_mask      (wr1_mask),
    .wr1_addr      (wr1_addr),
    .wr1_data      (wr1_data),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  oit_frag_source u_source (
    .clk        (clk),
    .frag_valid (frag_valid),
    .frag_ready (frag_ready),
    .frag_data  (frag_data)
  );

  oit_l2_sink u_sink0 (
    .clk      (clk),
    .rst_n    (rst_n),
    .port     (1'b0),
    .wr_valid (wr0_valid),
    .wr_ready (wr0_ready),
    .wr_mask  (wr0_mask),
    .wr_addr  (wr0_addr),
    .wr_data  (wr0_data)
  );

  oit_l2_sink u_sink1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .port     (1'b1),
    .wr_valid (wr1_valid),
    .wr_ready (wr1_ready),
    .wr_mask  (wr1_mask),
    .wr_addr  (wr1_addr),
    .wr_data  (wr1_data)
  );

  oit_axi_slave u_axi (
    .clk           (clk),
    .rst_n         (rst_n),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready)
  );

  oit_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp),
    .hrdata    (ahb_hrdata)
  );

  // A single slave, so its ready is the bus ready
  assign ahb_hready = ahb_hreadyout;

  // Core clock from the period plusarg; the cycle count moves just before each rising edge
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.869;
    clk_high_ps = int'(period_ns * 500.0);
    clk_low_ps = int'(period_ns * 1000.0) - clk_high_ps;
    forever begin
      #(clk_low_ps * 1ps);
      cycle++;
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Fabric clock, 2.0 ns, started out of phase
  initial begin
    hclk = 1'b0;
    #(370ps);
    forever begin
      #(1000ps);
      hclk = 1'b1;
      #(1000ps);
      hclk = 1'b0;
    end
  end

  // Watchdog, port activity and the ports held in reset
  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      $display("ERROR cycle %0d: watchdog, test %s still running", cycle, test_name);
      $display("BENCH FAIL");
      $finish;
    end
    if ((frag_valid && frag_ready) || wr0_valid || wr1_valid || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid
        || m_axi_rvalid || m_axi_bvalid)
      quiet_cycles = 0;
    else
      quiet_cycles++;
    if (core_quiet)
      check_ports_quiet("");
  end

  function automatic void check_ports_quiet(string when);
    if (frag_ready)
      fail($sformatf("frag_ready high in core reset or before ENABLE%s", when));
    if (wr0_valid || wr1_valid)
      fail($sformatf("write port valid in core reset or before ENABLE%s", when));
    if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid)
      fail($sformatf("AXI valid in core reset or before ENABLE%s", when));
    if (!rst_n && (m_axi_bready || m_axi_rready))
      fail($sformatf("AXI ready high in core reset%s", when));
  endfunction

  // Register access
  task automatic reg_write(logic [7:0] addr, logic [31:0] data);
    logic [31:0] rdata;
    bit error;
    bit aborted;
    u_ahb.access(1, addr, 3'd2, data, 0, rdata, error, aborted);
    if (error || aborted)
      fail($sformatf("register write %h = %h: error %0d aborted %0d", addr, data, error, aborted));
  endtask

  task automatic reg_read(logic [7:0] addr, output logic [31:0] data);
    bit error;
    bit aborted;
    u_ahb.access(0, addr, 3'd2, 32'h0, 0, data, error, aborted);
    if (error || aborted)
      fail($sformatf("register read %h: error %0d aborted %0d", addr, error, aborted));
  endtask

  task automatic reg_expect(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data != expected)
      fail($sformatf("%s reads %h, expected %h", what, data, expected));
  endtask

  task automatic configure(logic [ADDR_W-1:0] nodes, logic [ADDR_W-1:0] heads, logic [31:0] limit,
                           logic [3:0] pitch);
    node_base = nodes;
    head_base = heads;
    pool_limit = limit;
    tile_pitch = pitch;
    reg_write(REG_NODE_BASE_LO, nodes[31:0]);
    reg_write(REG_NODE_BASE_HI, {24'h0, nodes[39:32]});
    reg_write(REG_HEAD_BASE_LO, heads[31:0]);
    reg_write(REG_HEAD_BASE_HI, {24'h0, heads[39:32]});
    reg_write(REG_POOL_LIMIT, limit);
    reg_write(REG_TILE_PITCH, {28'h0, pitch});
  endtask

  task automatic enable();
    core_quiet = 0;
    enabled = 1;
    reg_write(REG_CTRL, CTRL_ENABLE);
  endtask

  // Waits
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet(int count);
    int limit;
    limit = 0;
    while (quiet_cycles < count || beats.size() > 0) begin
      @(posedge clk);
      limit++;
      if (limit > 40000) begin
        fail($sformatf("ports not quiet for %0d cycles", count));
        break;
      end
    end
  endtask

  task automatic wait_source_empty();
    longint unsigned start;
    start = cycle;
    while (beats.size() > 0) begin
      @(posedge clk);
      if (cycle - start > 60000) begin
        fail($sformatf("stream stuck with %0d beats left", beats.size()));
        beats.delete();
      end
    end
  endtask

  task automatic wait_accepted(longint unsigned count);
    longint unsigned start;
    start = cycle;
    while (beats_accepted < count) begin
      @(posedge clk);
      if (cycle - start > 60000) begin
        fail($sformatf("stream stuck at %0d beats of %0d", beats_accepted, count));
        break;
      end
    end
  endtask

  // Nothing may be open while the block reports IDLE
  function automatic void check_idle_state(string label);
    if (beats.size() > 0 || frag_valid)
      return;
    if (wr0_valid || wr1_valid)
      fail($sformatf("%s: IDLE with a write-port beat pending", label));
    if (reads_open != 0 || writes_open != 0)
      fail($sformatf("%s: IDLE with %0d AXI reads and %0d writes open", label, reads_open, writes_open));
    foreach (tile_state[tile]) begin
      if (tile_state[tile] != 0)
        fail($sformatf("%s: IDLE with tile %h in state %0d", label, tile, tile_state[tile]));
    end
  endfunction

  task automatic wait_flush_done(string label);
    logic [31:0] ctrl;
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_IDLE])
        check_idle_state(label);
      reg_read(REG_CTRL, ctrl);
      if (!ctrl[1] && status[STATUS_IDLE])
        break;
      polls++;
      if (polls > 1500) begin
        fail($sformatf("%s: flush not done, CTRL %h STATUS %h", label, ctrl, status));
        break;
      end
    end
  endtask

  // Counters after a flush
  task automatic check_counters(string label);
    logic [31:0] next_index;
    logic [31:0] value;
    logic [31:0] value_errors;
    reg_read(REG_NEXT_INDEX, next_index);
    foreach (node_cycle[index]) begin
      if (index >= next_index) begin
        fail($sformatf("%s: node %0d written, NEXT_INDEX %0d", label, index, next_index));
        break;
      end
    end

    // Granted indices that no node used can only sit in the banks' index FIFOs and next-index registers
    if (next_index - 1 > node_cycle.num() + BANKS * (INDEX_CREDITS + LANES_PER_BANK))
      fail($sformatf("%s: %0d indices granted, %0d nodes written, more unused than the banks can hold", label,
                     next_index - 1, node_cycle.num()));
    reg_read(REG_FRAGMENTS, value);
    if (value != 32'(frags_accepted))
      fail($sformatf("%s: FRAGMENTS %0d, %0d accepted", label, value, frags_accepted));
    reg_read(REG_AXI_ERRORS, value);
    value_errors = value;
    if (value != 32'(axi_errors_sent))
      fail($sformatf("%s: AXI_ERRORS %0d, %0d error responses sent", label, value, axi_errors_sent));
    reg_read(REG_STATUS, value);
    if (value[STATUS_EXHAUSTED] && next_index <= pool_limit)
      fail($sformatf("%s: EXHAUSTED with NEXT_INDEX %0d and POOL_LIMIT %0d", label, next_index, pool_limit));
    note($sformatf("%s: NEXT_INDEX %0d, AXI_ERRORS %0d, FRAGMENTS %0d", label, next_index, value_errors,
                   frags_accepted));
  endtask

  task automatic flush_and_check(string label);
    note($sformatf("%s: flush", label));
    wait_source_empty();
    reg_write(REG_CTRL, (enabled ? CTRL_ENABLE : 32'h0) | CTRL_FLUSH);
    wait_flush_done(label);
    ref_model::check_lists(label);
    check_counters(label);
  endtask

  // Start a frame after a core reset or restart
  function automatic void new_frame();
    clear_memory();
    ref_model::clear();
    frags_accepted = 0;
  endfunction

  // Core reset, asserted between edges
  task automatic core_reset_assert();
    rst_n = 1'b0;
    core_quiet = 1;
    enabled = 0;
    #(20ps);
    check_ports_quiet(" (20 ps after rst_n fell)");
  endtask

  // Release just before a falling edge, so that the models drive their first cycle after reset at that edge
  task automatic core_reset_release();
    @(posedge clk);
    #((clk_high_ps - 10) * 1ps);
    rst_n = 1'b1;
  endtask

  // Measure the accept rate over a stretch of queued beats
  task automatic measure_rate(int measured, output int rate);
    longint unsigned span;
    mark_serial[0] = beats_accepted + longint'(beats.size()) - longint'(measured);
    mark_serial[1] = beats_accepted + longint'(beats.size());
    mark_cycle[0] = (mark_serial[0] <= beats_accepted) ? cycle : 0;
    mark_cycle[1] = 0;
    wait_accepted(mark_serial[1]);
    span = mark_cycle[1] - mark_cycle[0];
    rate = (span == 0) ? 0 : int'((longint'(measured) * 8 * 1000) / span);
  endtask

  // Tests

  task automatic test_workload();
    int rate;
    configure(40'h12_3400_0000, 40'h56_7800_0000, 32'h00FF_FFFF, 4'd4);
    enable();
    stimulus::push_sweep(4, 8, 1, -1, 0, 0);
    stimulus::push_sweep(4, 8, 2, -1, 0, 0);
    stimulus::push_sweep(4, 8, 0, -1, 0, 0);
    for (int sweep = 0; sweep < 24; sweep++)
      stimulus::push_sweep(4, 8, 0, -1, 0, 0);
    note("workload: warm-up of three sweeps, then 24 measured sweeps of 128 beats");
    measure_rate(24 * 128, rate);
    $display("FIGURE fragments_per_kcycle %0d", rate);
    $display("FIGURE workload_start_ns %0d", int'(real'(mark_cycle[0]) * period_ns));
    $display("FIGURE workload_end_ns %0d", int'(real'(mark_cycle[1]) * period_ns));
    flush_and_check("workload");
    workload_bank0_extras();
  endtask

  // After the measured stretch, put bank 0 through refills, forwarding, thrash and a frame restart, so that the
  // workload run alone exercises a whole bank
  task automatic workload_bank0_extras();
    logic [BEAT_W-1:0] beat;
    logic [31:0] ctrl;
    int unsigned order [4] = '{tile_id(7, 11), tile_id(6, 10), tile_id(5, 9), tile_id(4, 8)};
    int unsigned px [4] = '{8, 10, 12, 14};
    int unsigned tiles [$];

    // Refill the bank's four tiles in reverse order, so that each slot now loads another tile's heads from L2
    note("workload: bank 0 tiles refilled in reverse order from their written heads");
    for (int layer = 0; layer < 2; layer++) begin
      foreach (order[t]) begin
        for (int pair = 0; pair < 8; pair++) begin
          stimulus::put_quad(beat, 0, order[t] & 32'h7FF, order[t] >> 11, (2 * pair) % 4, (2 * pair) / 4, 4'hF, 1);
          stimulus::put_quad(beat, 1, order[t] & 32'h7FF, order[t] >> 11, (2 * pair + 1) % 4, (2 * pair + 1) / 4,
                             4'hF, 1);
          beats.push_back(beat);
        end
      end
    end
    flush_and_check("workload refill");

    // Tile (1, 1) sits in bank 0
    depth_mode = 1;
    push_entry_sequences("workload", px);
    depth_mode = 0;
    flush_and_check("workload entry sequences");

    // Six tiles of bank 0 in random quads, with slow write data and responses so refills race write-backs
    note("workload: six tiles of bank 0 thrashed with slow write data and responses");
    tiles = '{tile_id(0, 0), tile_id(4, 0), tile_id(8, 0), tile_id(12, 0), tile_id(1, 1), tile_id(5, 1)};
    w_ready_pct = 40;
    write_latency_min = 30;
    write_latency_max = 120;
    read_latency_min = 3;
    read_latency_max = 60;
    stimulus::push_random(120, tiles, 80);
    flush_and_check("workload thrash");
    w_ready_pct = 100;

    // Frame restart, then a frame that spills again
    note("workload: frame restart, then a second frame on the same tiles");
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_RESTART);
    for (int polls = 0; polls < 200; polls++) begin
      reg_read(REG_CTRL, ctrl);
      if (!ctrl[2])
        break;
    end
    if (ctrl[2])
      fail("RESTART still reads 1");
    new_frame();
    tiles = '{tile_id(0, 0), tile_id(4, 0)};
    stimulus::push_random(100, tiles, 100);
    flush_and_check("workload after restart");

    // An eviction whose partial arrays wait behind a held write port
    evict_behind_held_port(0, "workload held port");
  endtask

  task automatic test_lockstep();
    int rate;
    configure(40'h12_3400_0000, 40'h56_7800_0000, 32'h00FF_FFFF, 4'd4);
    enable();
    stimulus::push_sweep(4, 8, 0, -1, 0, 0);
    for (int sweep = 0; sweep < 24; sweep++)
      stimulus::push_sweep(4, 8, 0, -1, 0, 0);
    note("lockstep: one warm-up sweep, then 24 measured sweeps with every pixel in step");
    measure_rate(24 * 128, rate);
    $display("FIGURE lockstep_fragments_per_kcycle %0d", rate);
    flush_and_check("lockstep");
  endtask

  task automatic test_latency();
    logic [BEAT_W-1:0] beat;
    int worst;
    int latency;
    int bank_order [4] = '{3, 0, 1, 2};
    int bank;
    configure(40'h00_4000_0000, 40'h00_8000_0000, 32'h0000_FFFF, 4'd3);
    read_latency_min = 4;
    read_latency_max = 8;
    enable();

    // Give quad 0 of tile (b, 0) three fragments a pixel; tile (b, 0) sits in bank b
    for (int layer = 0; layer < 3; layer++) begin
      for (int b = 0; b < 4; b++) begin
        stimulus::put_quad(beat, 0, b, 0, 0, 0, 4'hF);
        stimulus::put_quad(beat, 1, b, 0, 0, 0, 4'h0);
        beats.push_back(beat);
      end
    end
    wait_quiet(200);

    // Spill one pixel at a time with the block idle
    worst = 0;
    for (int n = 0; n < 4; n++) begin
      bank = bank_order[n];
      for (int lane = 0; lane < 4; lane++) begin
        latency_seen = 0;
        latency_armed = 1;
        stimulus::push_single(8 * bank + (lane & 1), lane >> 1, (lane % 2 == 0) ? lane : 4 + lane);
        wait_source_empty();
        while (latency_seen == 0 && cycle - last_accept_cycle < 300)
          @(posedge clk);
        latency_armed = 0;
        if (latency_seen == 0) begin
          fail($sformatf("no node on a write port 300 cycles after a spill in bank %0d lane %0d", bank, lane));
        end else begin
          latency = int'(latency_seen - 1 - last_accept_cycle);
          note($sformatf("latency: bank %0d lane %0d node valid %0d cycles after the accepting edge", bank, lane,
                         latency));
          if (latency > worst)
            worst = latency;
        end
        wait_quiet(40);
      end
    end
    $display("FIGURE node_latency_cycles %0d", worst);
    flush_and_check("latency");
    latency_fill_queue_order();
  endtask

  // Lanes 0 and 1 of a bank 1 tile each take one fragment a beat while the tile fills, so in arrival order
  // the fill queue takes them in turn and their spills leave in turn. A lane that the queue passes over
  // falls many beats behind.
  task automatic latency_fill_queue_order();
    logic [BEAT_W-1:0] beat;
    logic [31:0] first_color;
    longint unsigned start;
    int arrival;
    int newest;
    int behind;
    note("latency: lanes 0 and 1 of tile (5, 4) in bank 1 queued behind a fill of 150 cycles");
    read_latency_min = 150;
    read_latency_max = 160;
    order_colors.delete();
    order_bank = 1;
    first_color = color_serial;
    for (int n = 0; n < 48; n++) begin
      stimulus::put_quad(beat, 0, 5, 4, n % 4, 0, 4'b0011);
      stimulus::put_quad(beat, 1, 5, 4, 0, 0, 4'b0000);
      beats.push_back(beat);
    end
    wait_source_empty();
    if (reads_open == 0)
      fail("the fill of tile (5, 4) landed before its fragments were queued");

    // Wait for the fill and the replay behind it
    start = cycle;
    while (reads_open != 0 && cycle - start < 1000)
      @(posedge clk);
    wait_quiet(60);
    order_bank = -1;

    // Each of the eight pixels spills at its 4th, 7th and 10th fragment
    if (order_colors.size() != 24)
      fail($sformatf("%0d nodes of bank 1 after the queued fill, expected 24", order_colors.size()));
    newest = 0;
    behind = 0;
    foreach (order_colors[k]) begin
      arrival = int'((order_colors[k] - first_color) / 2);
      if (arrival > newest)
        newest = arrival;
      if (newest - arrival > behind)
        behind = newest - arrival;
    end
    note($sformatf("latency: spills of the queued fill left at most %0d beats out of arrival order", behind));

    // Allow a few beats for fragments that reach the bank in one cycle
    if (behind > 4)
      fail($sformatf("a spill left %0d beats behind a later arrival of the other lane in the fill queue", behind));
    read_latency_min = 4;
    read_latency_max = 8;
    flush_and_check("latency fill queue order");
  endtask

  // Entry sequences on lane 0 of the tile in row 1 that holds pixels (px, 8), each repeated through every count
  task automatic push_entry_sequences(string label, int unsigned px [4]);
    string patterns [4] = '{"00", "010", "0120", "01230"};
    for (int kind = 0; kind < 4; kind++) begin
      note($sformatf("%s: entry sequence %s (0 is P, 1 Q, 2 R, 3 S), six times", label, patterns[kind]));
      for (int round = 0; round < 6; round++) begin
        for (int step = 0; step < patterns[kind].len(); step++)
          stimulus::push_lane_beat(px[int'(patterns[kind][step]) - 48], 0);
      end
    end
    note($sformatf("%s: P twice in one beat, six times", label));
    for (int round = 0; round < 6; round++)
      stimulus::push_lane_beat(px[0], 1);
  endtask

  task automatic test_same_pixel();
    logic [BEAT_W-1:0] beat;
    int unsigned px [4] = '{16, 18, 20, 22};
    configure(40'h01_0000_0000, 40'h02_0000_0000, 32'h000F_FFFF, 4'd3);
    enable();
    depth_mode = 1;

    // Tile (2, 1) sits in bank 3
    push_entry_sequences("same_pixel", px);

    // A spill chain on one pixel with equal depths
    note("same_pixel: chain of 36 equal-depth fragments on one pixel");
    depth_mode = 2;
    for (int n = 0; n < 36; n++)
      stimulus::push_single(px[1], 10, 0);

    // Two full quads of one tile spilling together in consecutive cycles
    note("same_pixel: two full quads of tile (3, 0) spilling on consecutive beats");
    depth_mode = 1;
    for (int n = 0; n < 12; n++) begin
      stimulus::put_quad(beat, 0, 3, 0, (n % 2) * 2, 1, 4'hF);
      stimulus::put_quad(beat, 1, 3, 0, (n % 2) * 2 + 1, 1, 4'hF);
      beats.push_back(beat);
    end
    depth_mode = 0;
    flush_and_check("same_pixel");
  endtask

  task automatic test_evict();
    int unsigned tiles [$];
    int rate_before;
    int rate_after;
    logic [BEAT_W-1:0] beat;
    configure(40'h03_0000_0000, 40'h04_0000_0000, 32'h00FF_FFFF, 4'd5);
    enable();

    // A tile missed under sustained load
    note("evict: 16 resident tiles, then one replaced while the stream runs");
    read_latency_min = 10;
    read_latency_max = 40;
    for (int sweep = 0; sweep < 6; sweep++)
      stimulus::push_sweep(8, 4, 0, -1, 0, 0);
    measure_rate(4 * 128, rate_before);
    for (int sweep = 0; sweep < 6; sweep++)
      stimulus::push_sweep(8, 4, 0, 0, 8, 8);
    measure_rate(6 * 128, rate_after);
    note($sformatf("evict: %0d fragments per kcycle before the miss, %0d over six sweeps after it", rate_before,
                   rate_after));
    if (rate_after * 10 < rate_before * 6)
      fail($sformatf("a tile miss under load drops the rate from %0d to %0d", rate_before, rate_after));
    flush_and_check("evict under load");

    // Five tiles each of banks 2 and 3 on one quad row, with slow write responses so refills race them. Bank 3's
    // quads leave lane 0 empty, so that its misses are taken while lane 0 offers no tile of its own.
    note("evict: five tiles each of banks 2 and 3 on one quad row, slow write responses");
    write_latency_min = 40;
    write_latency_max = 120;
    read_latency_min = 5;
    read_latency_max = 100;
    for (int round = 0; round < 24; round++) begin
      for (int t = 0; t < 5; t++) begin
        stimulus::put_quad(beat, 0, 4 * t, 2, (round % 2) * 2, 0, 4'hF);
        stimulus::put_quad(beat, 1, 4 * t, 2, (round % 2) * 2 + 1, 0, 4'hF);
        beats.push_back(beat);
        stimulus::put_quad(beat, 0, 4 * t + 1, 2, (round % 2) * 2, 0, 4'hE);
        stimulus::put_quad(beat, 1, 4 * t + 1, 2, (round % 2) * 2 + 1, 0, 4'hE);
        beats.push_back(beat);
      end
    end

    // Evict and refill one tile while others of its bank keep coming
    tiles = '{tile_id(1, 1), tile_id(5, 1), tile_id(9, 1), tile_id(13, 1), tile_id(17, 1), tile_id(2, 3)};
    stimulus::push_random(300, tiles, 80);
    flush_and_check("evict thrash");
    evict_refill_race();
    evict_behind_held_port(3, "evict held port");
  endtask

  function automatic void drop_tile(ref int unsigned tiles [$], input int unsigned tile);
    foreach (tiles[t]) begin
      if (tiles[t] == tile) begin
        tiles.delete(t);
        return;
      end
    end
  endfunction

  // Wait until one of the tiles reaches a state at the AXI port, and return it
  task automatic wait_tile_state(int unsigned tiles [$], int state, output int unsigned found, input string what);
    longint unsigned start;
    start = cycle;
    forever begin
      foreach (tiles[t]) begin
        if (tile_state.exists(tiles[t]) && tile_state[tiles[t]] == state) begin
          found = tiles[t];
          return;
        end
      end
      if (cycle - start > 5000) begin
        fail($sformatf("evict: no tile reached state %0d while waiting for %s", state, what));
        found = tiles[0];
        return;
      end
      @(posedge clk);
    end
  endtask

  // Bank 3 refills a tile whose write-back is outstanding, so its miss waits with a slot free. Lane 2 then
  // misses on a fresh tile and, one beat later, lane 1 on a second tile whose write is outstanding. Neither
  // outstanding tile may be read before its B response, which the AXI slave checks.
  task automatic evict_refill_race();
    int unsigned resident [$];
    int unsigned rest [$];
    int unsigned first;
    int unsigned second;
    int unsigned fifth;
    int unsigned fresh;
    int unsigned tile;
    note("evict: bank 3 refills a tile with its write outstanding while two more lanes miss");
    write_latency_min = 400;
    write_latency_max = 420;
    read_latency_min = 4;
    read_latency_max = 8;
    resident = '{tile_id(3, 0), tile_id(7, 0), tile_id(11, 0), tile_id(15, 0)};
    fifth = tile_id(19, 0);
    fresh = tile_id(23, 0);

    // Fill the four slots, then miss a fifth tile so that one is written back
    foreach (resident[t])
      stimulus::push_single(8 * (resident[t] & 32'h7FF), 0, 0);
    wait_source_empty();
    for (int t = 0; t < 4; t++) begin
      wait_tile_state(resident, 2, tile, "four resident tiles");
      rest.push_back(tile);
      drop_tile(resident, tile);
    end
    wait_cycles(40);
    stimulus::push_single(8 * (fifth & 32'h7FF), 0, 0);
    wait_tile_state(rest, 3, first, "the first write-back");
    wait_cycles(40);

    // The written-back tile misses again in lane 0 and evicts a second one
    stimulus::push_single(8 * (first & 32'h7FF), 0, 0);
    drop_tile(rest, first);
    wait_tile_state(rest, 3, second, "the second write-back");
    wait_cycles(10);
    if (tile_state[first] != 3)
      fail("evict: the first write-back was acknowledged before the race, so nothing raced it");

    // Lane 2 misses on the fresh tile and lane 1 on the second tile in the next beat
    stimulus::push_single(8 * (fresh & 32'h7FF), 1, 0);
    stimulus::push_single(8 * (second & 32'h7FF) + 1, 0, 0);
    wait_source_empty();
    note($sformatf("evict: tiles %h and %h wait for their B responses", first, second));
    write_latency_min = 2;
    write_latency_max = 10;
    flush_and_check("evict refill race");
  endtask

  // Wait until every tile of a list reaches a state at the AXI port
  task automatic wait_all_tiles_state(int unsigned tiles [$], int state, input string what);
    int unsigned left [$];
    int unsigned tile;
    left = tiles;
    while (left.size() > 0) begin
      wait_tile_state(left, state, tile, what);
      drop_tile(left, tile);
    end
  endtask

  // A bank's four slots hold tiles whose only stored fragments are in row 6, and each slot still has the write of
  // its previous tile unacknowledged. With the bank's write port held, row 6 spills until the node path is full,
  // and a fifth tile misses in lane 2. The first B response then makes a victim of one slot, whose row 6 arrays
  // cannot leave as nodes while the port is held, so its head-tile write cannot be complete and the fifth tile
  // must not be read before the port is released.
  task automatic evict_behind_held_port(int bank, string label);
    int unsigned old_tiles [$];
    int unsigned held_tiles [$];
    int unsigned fresh;
    int unsigned freed;
    logic [BEAT_W-1:0] beat;
    longint unsigned start;
    int port;
    int saved_latency [4];
    port = bank / 2;
    for (int k = 0; k < 4; k++) begin
      old_tiles.push_back(tile_id(4 * k + ((bank ^ 5) & 3), 5));
      held_tiles.push_back(tile_id(4 * k + ((bank ^ 6) & 3), 6));
    end
    fresh = tile_id((bank ^ 7) & 3, 7);
    saved_latency = '{read_latency_min, read_latency_max, write_latency_min, write_latency_max};
    read_latency_min = 4;
    read_latency_max = 8;
    write_latency_min = 2000;
    write_latency_max = 2000;

    // Fill the four slots, then miss four more tiles so that each slot's old tile waits for its response
    note($sformatf("%s: bank %0d slots refilled with their old tiles' writes unacknowledged", label, bank));
    foreach (old_tiles[t])
      stimulus::push_single(8 * (old_tiles[t] & 32'h7FF), 8 * (old_tiles[t] >> 11) + 6, 0);
    wait_all_tiles_state(old_tiles, 2, "the old tiles to be resident");
    foreach (held_tiles[t])
      stimulus::push_single(8 * (held_tiles[t] & 32'h7FF), 8 * (held_tiles[t] >> 11) + 6, 0);
    wait_all_tiles_state(held_tiles, 2, "the new tiles to be resident");
    wait_all_tiles_state(old_tiles, 3, "the old tiles' writes");

    // Hold the port, miss a fifth tile in lane 2, then spill row 6 until the stream stops
    note($sformatf("%s: wr%0d held, tile %h missed, row 6 of four tiles spilled until the stream stops", label,
                   port, fresh));
    wr_hold[port] = 1;
    stimulus::push_single(8 * (fresh & 32'h7FF), 8 * (fresh >> 11) + 1, 0);
    for (int layer = 0; layer < 24; layer++) begin
      foreach (held_tiles[t]) begin
        for (int qx = 0; qx < 4; qx += 2) begin
          stimulus::put_quad(beat, 0, held_tiles[t] & 32'h7FF, held_tiles[t] >> 11, qx, 3, 4'b0011);
          stimulus::put_quad(beat, 1, held_tiles[t] & 32'h7FF, held_tiles[t] >> 11, qx + 1, 3, 4'b0011);
          beats.push_back(beat);
        end
      end
    end
    start = cycle;
    while (cycle - last_accept_cycle < 200 || last_accept_cycle < start) begin
      @(posedge clk);
      if (cycle - start > 3000)
        break;
    end
    if (beats.size() == 0)
      fail($sformatf("%s: the stream never stalled behind the held write port", label));
    foreach (old_tiles[t]) begin
      if (tile_state[old_tiles[t]] != 3)
        fail($sformatf("%s: a B response came before the stream stalled, so nothing was held", label));
    end

    // Wait for the first response, which frees a victim whose row 6 arrays wait behind the held port
    wait_tile_state(old_tiles, 0, freed, "the first B response");
    note($sformatf("%s: slot of tile %h is a victim, %0d beats wait", label, freed, beats.size()));
    wait_cycles(300);
    if (tile_state.exists(fresh) && tile_state[fresh] != 0)
      fail($sformatf("%s: tile %h read while the victim's row 6 arrays could not leave behind wr%0d", label, fresh,
                     port));
    wr_hold[port] = 0;
    write_latency_min = 2;
    write_latency_max = 10;
    flush_and_check(label);
    read_latency_min = saved_latency[0];
    read_latency_max = saved_latency[1];
    write_latency_min = saved_latency[2];
    write_latency_max = saved_latency[3];
  endtask

  task automatic test_flush();
    int unsigned tiles [$];
    logic [BEAT_W-1:0] beat;
    logic [31:0] status;
    logic [31:0] ctrl;
    longint unsigned seen;
    bit flushing_before;
    configure(40'h05_0000_0000, 40'h06_0000_0000, 32'h00FF_FFFF, 4'd3);
    enable();
    tiles = '{tile_id(0, 0), tile_id(1, 0), tile_id(2, 0), tile_id(3, 0), tile_id(0, 1), tile_id(1, 1),
              tile_id(2, 1), tile_id(3, 1)};

    // Flush with the stream still offering beats
    note("flush: flush requested in mid-traffic");
    stimulus::push_random(900, tiles, 90);
    wait_accepted(beats_accepted + 200);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH);
    flushing_before = 0;
    seen = 0;
    for (int polls = 0; polls < 1500; polls++) begin
      reg_read(REG_STATUS, status);
      if (flushing_before && status[STATUS_FLUSHING] && beats_accepted != seen)
        fail("beats accepted between two reads that both show FLUSHING");
      flushing_before = status[STATUS_FLUSHING];
      seen = beats_accepted;
      reg_read(REG_CTRL, ctrl);
      if (!ctrl[1])
        break;
    end
    flush_and_check("flush mid-traffic");

    // A flush racing a slow fill
    note("flush: flush racing a fill of 150 cycles or more");
    read_latency_min = 150;
    read_latency_max = 220;
    tiles = '{tile_id(4, 4), tile_id(5, 4)};
    stimulus::push_random(20, tiles, 100);
    wait_source_empty();
    if (reads_open == 0)
      fail("the fill had landed before the flush; the race was not made");
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH);
    wait_flush_done("flush racing a fill");
    ref_model::check_lists("flush racing a fill");
    read_latency_min = 4;
    read_latency_max = 20;

    // Write ports held off at the end of a flush
    note("flush: write ports held not ready while the flush ends");
    tiles = '{tile_id(0, 0), tile_id(1, 0), tile_id(2, 0), tile_id(3, 0)};
    stimulus::push_random(300, tiles, 100);
    wait_source_empty();
    wr_hold[0] = 1;
    wr_hold[1] = 1;
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH);
    for (int polls = 0; polls < 20; polls++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_IDLE] && (wr0_valid || wr1_valid))
        fail("IDLE while a write port holds a node");
    end
    if (!(wr0_valid || wr1_valid))
      fail("no write-port beat pending while both ports were held");
    reg_read(REG_CTRL, ctrl);
    if (!ctrl[1])
      fail("flush reported done while nodes wait at held write ports");
    wr_hold[0] = 0;
    wr_hold[1] = 0;
    wait_flush_done("flush with held ports");
    ref_model::check_lists("flush with held ports");
    check_counters("flush with held ports");

    // Give banks 2 and 3 one full tile each, then back their lanes up behind held write ports
    note("flush: flush racing fragments queued for banks 2 and 3 behind held write ports");
    for (int layer = 0; layer < 3; layer++) begin
      for (int quad = 0; quad < 16; quad++) begin
        stimulus::put_quad(beat, 0, 6, 4, quad % 4, quad / 4, 4'hF);
        stimulus::put_quad(beat, 1, 7, 4, quad % 4, quad / 4, 4'hF);
        beats.push_back(beat);
      end
    end
    wait_source_empty();
    wr_hold[0] = 1;
    wr_hold[1] = 1;
    for (int n = 0; n < 240; n++) begin
      stimulus::put_quad(beat, 0, 6, 4, n % 4, (n / 4) % 4, 4'hF, 1);
      stimulus::put_quad(beat, 1, 7, 4, n % 4, (n / 4) % 4, 4'hF, 1);
      beats.push_back(beat);
    end
    seen = cycle;
    while (cycle - last_accept_cycle < 100 || last_accept_cycle < seen) begin
      @(posedge clk);
      if (cycle - seen > 5000)
        break;
    end
    if (beats.size() == 0)
      fail("the stream never stalled behind the held write ports");
    note($sformatf("flush: stream stalled with %0d beats left, flush requested", beats.size()));

    // The banks' tiles must not be evicted ahead of the fragments still queued for them
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_FLUSH);
    wait_cycles(100);
    reg_read(REG_CTRL, ctrl);
    if (!ctrl[1])
      fail("flush reported done while fragments wait behind held write ports");
    wr_hold[0] = 0;
    wr_hold[1] = 0;

    // The stalled beat is taken once the flush ends, so wait for FLUSH alone and check with the next flush
    for (int polls = 0; polls < 1500; polls++) begin
      reg_read(REG_CTRL, ctrl);
      if (!ctrl[1])
        break;
    end
    if (ctrl[1])
      fail("flush racing queued fragments: FLUSH still reads 1");
    flush_and_check("flush racing queued fragments");
  endtask

  task automatic test_exhaust();
    int unsigned tiles [$];
    logic [31:0] value;
    longint unsigned start;
    configure(40'h07_0000_0000, 40'h08_0000_0000, 32'd96, 4'd3);
    enable();

    // Run the pool dry
    note("exhaust: POOL_LIMIT 96 against a stream that spills far more");
    tiles = '{tile_id(0, 0), tile_id(1, 0), tile_id(2, 0), tile_id(3, 0)};
    stimulus::push_random(1500, tiles, 100);
    start = cycle;
    while (beats.size() > 0 && (cycle - last_accept_cycle < 2000 || last_accept_cycle < start)) begin
      @(posedge clk);
      if (cycle - start > 40000)
        break;
    end
    if (beats.size() == 0)
      fail("the stream never stopped with the pool exhausted");
    note($sformatf("exhaust: stream stopped after %0d beats, %0d nodes written", beats_accepted,
                   node_cycle.num()));
    reg_read(REG_STATUS, value);
    if (!value[STATUS_EXHAUSTED] || !value[STATUS_IDX_WAIT])
      fail($sformatf("STATUS %h with the pool exhausted", value));
    reg_expect(REG_NEXT_INDEX, 32'd97, "NEXT_INDEX after exhaustion");
    if (node_cycle.num() > 96)
      fail($sformatf("%0d nodes written with POOL_LIMIT 96", node_cycle.num()));

    // Recover by core reset
    note("exhaust: core reset, then a new frame");
    core_reset_assert();
    wait_cycles(20);
    beats.delete();
    new_frame();
    axi_errors_sent = 0;
    core_reset_release();
    wait_cycles(40);
    reg_expect(REG_NEXT_INDEX, 32'h1, "NEXT_INDEX after the core reset");
    configure(40'h07_0000_0000, 40'h08_0000_0000, 32'h0000_FFFF, 4'd3);
    reg_read(REG_STATUS, value);
    if (value[STATUS_EXHAUSTED] || !value[STATUS_IDLE])
      fail($sformatf("STATUS %h after the core reset and a new POOL_LIMIT", value));
    enable();
    stimulus::push_random(400, tiles, 100);
    flush_and_check("exhaust recovery");
  endtask

  task automatic test_backpressure();
    int unsigned tiles [$];
    logic [BEAT_W-1:0] beat;
    int round_tiles [3] = '{4, 1, 4};
    bit round_held [3] = '{1, 0, 1};
    configure(40'h09_0000_0000, 40'h0A_0000_0000, 32'h00FF_FFFF, 4'd5);
    enable();
    wr_ready_pct[0] = 70;
    wr_ready_pct[1] = 70;
    aw_ready_pct = 50;
    w_ready_pct = 60;
    ar_ready_pct = 50;
    read_latency_min = 20;
    read_latency_max = 130;
    b_error_at = write_bursts + 1;
    r_error_at = read_bursts;
    tiles = '{tile_id(0, 0), tile_id(1, 0), tile_id(2, 0), tile_id(3, 0), tile_id(0, 1), tile_id(1, 1),
              tile_id(2, 1), tile_id(3, 1)};
    stimulus::push_random(400, tiles, 90);

    // Five tiles of bank 0 in turn, so head tiles are written back during the holds
    for (int round = 0; round < 16; round++) begin
      for (int t = 0; t < 5; t++) begin
        stimulus::put_quad(beat, 0, 4 * t, 4, round % 4, 1, 4'hF);
        stimulus::put_quad(beat, 1, 4 * t, 4, round % 4, 2, 4'hF);
        beats.push_back(beat);
      end
    end
    stimulus::push_random(800, tiles, 90);

    // Hold both write ports, then the AXI channels, for long stretches
    wait_accepted(beats_accepted + 200);
    note("backpressure: both write ports held for 2500 cycles");
    wr_hold[0] = 1;
    wr_hold[1] = 1;
    wait_cycles(1000);
    note("backpressure: AXI readies held for 1500 cycles as well");
    axi_hold = 1;
    wait_cycles(1500);
    wr_hold[0] = 0;
    wr_hold[1] = 0;
    wait_cycles(300);
    axi_hold = 0;
    flush_and_check("backpressure");
    if (axi_errors_sent < 2)
      fail($sformatf("only %0d error responses were given", axi_errors_sent));

    // Let bank 2 claim all four slots while the AXI readies are held, so that four fill requests queue at once.
    // The single claim between the two held rounds moves the queue's write position by one.
    wr_ready_pct[0] = 100;
    wr_ready_pct[1] = 100;
    read_latency_min = 4;
    read_latency_max = 20;
    foreach (round_tiles[round]) begin
      note($sformatf("backpressure: %0d tiles of bank 2 missed with the AXI readies %s", round_tiles[round],
                     round_held[round] ? "held" : "free"));
      axi_hold = round_held[round];
      for (int t = 0; t < round_tiles[round]; t++) begin
        stimulus::put_quad(beat, 0, 4 * t + 2, 0, 0, 0, 4'hF, 1);
        stimulus::put_quad(beat, 1, 4 * t + 2, 0, 1, 0, 4'hF, 1);
        beats.push_back(beat);
      end
      wait_source_empty();
      wait_cycles(100);
      axi_hold = 0;
      flush_and_check("backpressure fill queue");
    end
  endtask

  task automatic test_core_reset();
    int unsigned tiles [$];
    logic [31:0] rdata;
    bit error;
    bit aborted;
    int waited;
    configure(40'h0B_0000_0000, 40'h0C_0000_0000, 32'h00FF_FFFF, 4'd4);
    enable();
    w_ready_pct = 30;
    tiles = '{tile_id(0, 0), tile_id(4, 0), tile_id(8, 0), tile_id(12, 0), tile_id(0, 4), tile_id(4, 4),
              tile_id(1, 0), tile_id(2, 0)};
    stimulus::push_random(3000, tiles, 90);

    // Wait for the middle of a head-tile write burst
    waited = 0;
    while (!(m_axi_wvalid && w_burst_pos >= 2 && w_burst_pos <= 5)) begin
      @(posedge clk);
      waited++;
      if (waited > 30000) begin
        fail("no head-tile write burst seen to reset in");
        break;
      end
    end
    note($sformatf("core_reset: rst_n falls 300 ps before an edge, W beat %0d of a burst", w_burst_pos));
    #((clk_low_ps + clk_high_ps - 300) * 1ps);
    core_reset_assert();

    // Core registers answer ERROR while the core is in reset
    wait_cycles(10);
    u_ahb.access(0, REG_STATUS, 3'd2, 32'h0, 0, rdata, error, aborted);
    if (!error)
      fail("STATUS read in core reset did not give ERROR");
    u_ahb.access(1, REG_NODE_BASE_LO, 3'd2, 32'h1234_5600, 0, rdata, error, aborted);
    if (!error)
      fail("NODE_BASE_LO write in core reset did not give ERROR");
    wait_cycles(4);

    // Queue the next frame so every port has an access in the first cycle after release
    beats.delete();
    new_frame();
    axi_errors_sent = 0;
    w_ready_pct = 100;
    tiles = '{tile_id(0, 0), tile_id(1, 0), tile_id(2, 0), tile_id(3, 0), tile_id(0, 1)};
    stimulus::push_random(500, tiles, 90);
    core_reset_release();
    note("core_reset: released with the stream, write ports, AXI and AHB all active");
    u_ahb.access(0, REG_STATUS, 3'd2, 32'h0, 0, rdata, error, aborted);
    note($sformatf("core_reset: first STATUS read after release gave %s", error ? "ERROR" : "OKAY"));
    wait_cycles(40);

    // Reset values, with the stream still held off
    reg_expect(REG_CTRL, 32'h0, "CTRL after core reset");
    reg_expect(REG_POOL_LIMIT, 32'h0, "POOL_LIMIT after core reset");
    reg_expect(REG_NODE_BASE_LO, 32'h0, "NODE_BASE_LO after core reset");
    reg_expect(REG_NEXT_INDEX, 32'h1, "NEXT_INDEX after core reset");
    reg_expect(REG_AXI_ERRORS, 32'h0, "AXI_ERRORS after core reset");
    reg_expect(REG_FRAGMENTS, 32'h0, "FRAGMENTS after core reset");
    if (frags_accepted != 0)
      fail("beats accepted before ENABLE");
    configure(40'h0B_0000_0000, 40'h0C_0000_0000, 32'h00FF_FFFF, 4'd4);
    enable();
    flush_and_check("after core reset");

    // Reset again while the stream flows, 300 ps before the edge after an accepted beat
    note("core_reset: second reset while beats are being accepted");
    stimulus::push_random(600, tiles, 90);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(frag_valid && frag_ready) && waited < 30000);
    #((clk_low_ps + clk_high_ps - 300) * 1ps);
    core_reset_assert();
    wait_cycles(12);
    beats.delete();
    new_frame();
    stimulus::push_random(300, tiles, 90);
    core_reset_release();
    wait_cycles(40);
    configure(40'h0B_0000_0000, 40'h0C_0000_0000, 32'h00FF_FFFF, 4'd4);
    enable();
    flush_and_check("after the second core reset");

    // The shortest reset: rst_n low across a single edge while beats are being accepted
    note("core_reset: third reset, rst_n low for 500 ps across one edge while beats are being accepted");
    stimulus::push_random(600, tiles, 90);
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(frag_valid && frag_ready) && waited < 30000);
    #((clk_low_ps + clk_high_ps - 300) * 1ps);
    core_reset_assert();
    #(500ps);
    rst_n = 1'b1;
    wait_cycles(12);
    beats.delete();
    new_frame();
    stimulus::push_random(300, tiles, 90);
    wait_cycles(40);
    configure(40'h0B_0000_0000, 40'h0C_0000_0000, 32'h00FF_FFFF, 4'd4);
    enable();
    flush_and_check("after the third core reset");
  endtask

  task automatic test_fabric_reset();
    int unsigned tiles [$];
    logic [31:0] rdata;
    logic [31:0] again;
    logic [31:0] old_limit;
    logic [31:0] new_limit;
    bit error;
    bit aborted;
    longint unsigned accepted_start;
    configure(40'h0D_0000_0000, 40'h0E_0000_0000, 32'h00FF_0000, 4'd3);
    enable();
    tiles = '{tile_id(0, 0), tile_id(1, 0), tile_id(2, 0), tile_id(3, 0), tile_id(0, 1), tile_id(1, 1)};
    stimulus::push_random(2500, tiles, 90);
    wait_accepted(beats_accepted + 100);

    // Fabric reset alone in mid-traffic; the core keeps streaming
    note("fabric_reset: hresetn low for six cycles in mid-traffic");
    accepted_start = beats_accepted;
    u_ahb.reset_assert();
    repeat (6) @(posedge hclk);
    if (beats_accepted == accepted_start)
      fail("stream stopped during a fabric reset");
    u_ahb.access(0, REG_ID, 3'd2, 32'h0, 1, rdata, error, aborted);
    if (error || aborted || rdata != ID_VALUE)
      fail($sformatf("ID read in the first cycle after hresetn rose: %h error %0d aborted %0d", rdata, error,
                     aborted));

    // Fabric reset during a register write
    note("fabric_reset: hresetn falls in the data phase of a POOL_LIMIT write");
    old_limit = pool_limit;
    new_limit = pool_limit + 32'h1000;
    pool_limit = new_limit;
    fork
      u_ahb.access(1, REG_POOL_LIMIT, 3'd2, new_limit, 0, rdata, error, aborted);
      begin
        @(posedge hclk);
        while (!u_ahb.data_phase)
          @(posedge hclk);
        u_ahb.reset_assert();
      end
    join
    repeat (4) @(posedge hclk);
    u_ahb.access(0, REG_POOL_LIMIT, 3'd2, 32'h0, 1, rdata, error, aborted);
    if (error || aborted || (rdata != old_limit && rdata != new_limit))
      fail($sformatf("POOL_LIMIT reads %h after a fabric reset cut its write (old %h, new %h)", rdata, old_limit,
                     new_limit));
    wait_cycles(200);
    reg_read(REG_POOL_LIMIT, again);
    if (again != rdata)
      fail($sformatf("POOL_LIMIT changed from %h to %h after the cut write", rdata, again));
    pool_limit = again;

    // Configuration kept, register decode
    reg_expect(REG_NODE_BASE_LO, node_base[31:0], "NODE_BASE_LO after fabric resets");
    reg_expect(REG_HEAD_BASE_HI, {24'h0, head_base[39:32]}, "HEAD_BASE_HI after fabric resets");
    reg_expect(REG_TILE_PITCH, {28'h0, tile_pitch}, "TILE_PITCH after fabric resets");
    reg_expect(8'h40, 32'h0, "unmapped offset 0x40");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    u_ahb.access(0, 8'h02, 3'd2, 32'h0, 0, rdata, error, aborted);
    if (!error)
      fail("misaligned read did not give ERROR");
    u_ahb.access(0, REG_ID, 3'd0, 32'h0, 0, rdata, error, aborted);
    if (!error)
      fail("byte read did not give ERROR");
    flush_and_check("fabric_reset");
  endtask

  task automatic test_restart();
    int unsigned tiles [$];
    logic [31:0] index_start;
    logic [31:0] index_end;
    logic [31:0] ctrl;
    logic [31:0] status;
    int nodes_first;
    int waited;
    longint unsigned accepted_start;
    longint unsigned accepted_in_restart;
    int busy_reads;
    configure(40'h0F_0000_0000, 40'h10_0000_0000, 32'h00FF_FFFF, 4'd3);
    enable();
    tiles = '{tile_id(0, 0), tile_id(1, 0), tile_id(2, 0), tile_id(3, 0), tile_id(0, 1), tile_id(1, 1),
              tile_id(2, 1), tile_id(3, 1)};

    // A restart request while busy is ignored
    note("restart: RESTART written in mid-traffic must be ignored");
    stimulus::push_random(1200, tiles, 90);
    wait_accepted(beats_accepted + 600);
    reg_read(REG_NEXT_INDEX, index_start);
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_RESTART);
    wait_cycles(100);
    reg_read(REG_NEXT_INDEX, index_end);
    if (index_end < index_start)
      fail($sformatf("NEXT_INDEX went from %0d to %0d after RESTART in mid-traffic", index_start, index_end));
    flush_and_check("restart frame 1");
    nodes_first = node_cycle.num();

    // Restart while idle
    note("restart: frame restart while idle");
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_RESTART);
    for (int polls = 0; polls < 200; polls++) begin
      reg_read(REG_CTRL, ctrl);
      if (!ctrl[2])
        break;
    end
    if (ctrl[2])
      fail("RESTART still reads 1");
    reg_read(REG_NEXT_INDEX, index_end);
    if (index_end > 1 + BANKS * (INDEX_CREDITS + LANES_PER_BANK))
      fail($sformatf("NEXT_INDEX %0d after restart, more than the banks' prefetch", index_end));
    reg_expect(REG_FRAGMENTS, 32'h0, "FRAGMENTS after restart");
    new_frame();

    // A second frame that reuses every index of the first
    note("restart: second frame");
    stimulus::push_random(2000, tiles, 90);
    flush_and_check("restart frame 2");
    if (node_cycle.num() <= nodes_first)
      fail($sformatf("second frame wrote %0d nodes, not more than the first's %0d", node_cycle.num(), nodes_first));
    if (!node_cycle.exists(1))
      fail("second frame did not reuse index 1");

    // Stop the stream, then offer the third frame
    note("restart: restart from ENABLE 0 with a beat waiting");
    enabled = 0;
    reg_write(REG_CTRL, 32'h0);
    reg_read(REG_STATUS, status);
    if (!status[STATUS_IDLE])
      fail($sformatf("STATUS %h before the third frame, not IDLE", status));
    stimulus::push_random(800, tiles, 90);
    waited = 0;
    while (!frag_valid && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (!frag_valid)
      fail("third frame's first beat not offered");
    if (frag_ready)
      fail("frag_ready high with ENABLE 0");

    // Start the frame bookkeeping now. The stream opens for one cycle as the restart starts, and a
    // beat taken then lands before the CTRL write completes.
    new_frame();
    accepted_start = beats_accepted;
    enabled = 1;
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_RESTART);
    accepted_in_restart = beats_accepted - accepted_start;
    busy_reads = 0;
    for (int polls = 0; polls < 200; polls++) begin
      reg_read(REG_CTRL, ctrl);
      if (!ctrl[2])
        break;
      busy_reads++;
    end
    if (ctrl[2])
      fail("RESTART still reads 1 in the third frame");
    note($sformatf("restart: beats accepted, %0d by the end of the CTRL write and %0d by the time RESTART read 0",
                   accepted_in_restart, beats_accepted - accepted_start));

    // Take the restart's beats from the count at the end of the CTRL write, because the stream reopens a few
    // cycles before RESTART reads 0. A later read that still saw RESTART 1 shows the write ended inside it.
    if (busy_reads == 0)
      fail("RESTART read 0 straight after the CTRL write, so the restart's beats cannot be told apart");
    else if (accepted_in_restart == 0)
      fail("no beat accepted while the restart ran");

    // FRAGMENTS counts from the RESTART write on
    flush_and_check("restart frame 3");
  endtask

  task automatic test_random();
    int unsigned tiles [$];
    int tile_count;
    configure(40'hFF_FFFF_F000, 40'h40_0000_0000, 32'h00FF_FFFF, 4'd5);
    enable();
    wr_ready_pct[0] = 50 + $urandom % 51;
    wr_ready_pct[1] = 50 + $urandom % 51;
    aw_ready_pct = 30 + $urandom % 71;
    w_ready_pct = 30 + $urandom % 71;
    ar_ready_pct = 30 + $urandom % 71;
    read_latency_min = 3;
    read_latency_max = 30 + $urandom % 100;
    write_latency_max = 2 + $urandom % 60;
    r_gap_pct = $urandom % 30;
    source_pct = 60 + $urandom % 41;
    depth_mode = $urandom % 2;
    tile_count = 6 + $urandom % 10;
    for (int n = 0; n < tile_count; n++)
      tiles.push_back(tile_id($urandom % 32, $urandom % 8));
    note($sformatf("random: %0d tiles, source %0d%%, write ports %0d%% %0d%%, reads up to %0d cycles", tile_count,
                   source_pct, wr_ready_pct[0], wr_ready_pct[1], read_latency_max));
    stimulus::push_random(1200, tiles, 70);
    flush_and_check("random part 1");
    stimulus::push_random(1200, tiles, 70);
    flush_and_check("random part 2");
  endtask

  // Sequence
  initial begin
    int seed;
    rst_n = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_quiet = 0;
    enabled = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    note($sformatf("test %s", test_name));

    // Both resets, then the fabric, then the core. rst_n falls before the first clock edge, so that no edge sees
    // the core out of reset with its state unknown.
    #(10ps);
    rst_n = 1'b0;
    u_ahb.reset_assert();
    wait_cycles(10);
    core_quiet = 1;
    u_ahb.checking = 1;
    u_ahb.reset_release();
    wait_cycles(4);
    core_reset_release();

    // The fabric sees the core leave reset through synchronizers, so give it time
    wait_cycles(40);
    reg_expect(REG_ID, ID_VALUE, "ID");

    // POOL_LIMIT resets to 0, below NEXT_INDEX, so EXHAUSTED shows until it is set
    reg_expect(REG_STATUS, 32'h5, "STATUS after reset");

    case (test_name)
      "workload": test_workload();
      "lockstep": test_lockstep();
      "latency": test_latency();
      "same_pixel": test_same_pixel();
      "evict": test_evict();
      "flush": test_flush();
      "exhaust": test_exhaust();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "restart": test_restart();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("test %s done, %0d nodes stored, %0d beats accepted", test_name, nodes_stored, beats_accepted));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
