// Four-state reset testbenches

module four_state_bank_tb;

  import oit_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 300;

  logic                       clk;
  logic                       rst_n;
  logic [LANES_PER_BANK-1:0]  lane_valid;
  logic [LANES_PER_BANK*FRAG_W-1:0] lane_data;
  logic [LANES_PER_BANK-1:0]  lane_credit;
  logic                       idx_valid;
  logic [INDEX_W-1:0]         idx_data;
  logic                       idx_req;
  logic                       node_valid;
  logic                       tile_req_valid;
  logic                       tile_wdata_valid;
  logic                       tile_rcredit;
  logic                       stat_busy;
  logic                       stat_resident;
  logic                       stat_idx_wait;

  bit   checking;
  int   cycle;
  int   failures;
  int   index_requests;
  int   tile_requests;
  bit   reported [string];

  oit_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (),
    .lane_valid       (lane_valid),
    .lane_data        (lane_data),
    .lane_credit      (lane_credit),
    .idx_valid        (idx_valid),
    .idx_data         (idx_data),
    .idx_req          (idx_req),
    .node_valid       (node_valid),
    .node_data        (),
    .node_index       (),
    .node_credit      (1'b0),
    .tile_req_valid   (tile_req_valid),
    .tile_req_write   (),
    .tile_req_slot    (),
    .tile_req_tile    (),
    .tile_wdata_valid (tile_wdata_valid),
    .tile_wdata       (),
    .tile_wcredit     (1'b0),
    .tile_rdata_valid (1'b0),
    .tile_rdata_slot  ('0),
    .tile_rdata       ('0),
    .tile_rdata_err   (1'b0),
    .tile_rcredit     (tile_rcredit),
    .tile_wack_valid  (1'b0),
    .tile_wack_slot   ('0),
    .cfg_flush        (1'b0),
    .cfg_idx_clear    (1'b0),
    .stat_busy        (stat_busy),
    .stat_resident    (stat_resident),
    .stat_idx_wait    (stat_idx_wait)
  );

  // Report an unknown output once
  function automatic void expect_known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      failures++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $error("four_state: %s is unknown %0d cycles after reset", name, cycle);
      end
    end
  endfunction

  always #5 clk = ~clk;

  // Check the control outputs before every rising edge
  always @(negedge clk) begin
    if (checking) begin
      expect_known("lane_credit", lane_credit);
      expect_known("idx_req", idx_req);
      expect_known("node_valid", node_valid);
      expect_known("tile_req_valid", tile_req_valid);
      expect_known("tile_wdata_valid", tile_wdata_valid);
      expect_known("tile_rcredit", tile_rcredit);
      expect_known("stat_busy", stat_busy);
      expect_known("stat_resident", stat_resident);
      expect_known("stat_idx_wait", stat_idx_wait);
      index_requests += idx_req === 1'b1;
      tile_requests += tile_req_valid === 1'b1;
      cycle++;
    end
  end

  // Grant every index request a cycle later, counting up from 1
  always @(posedge clk) begin
    if (!rst_n) begin
      idx_valid <= 1'b0;
      idx_data <= 32'd1;
    end else begin
      idx_valid <= idx_req === 1'b1;
      if (idx_valid)
        idx_data <= idx_data + 32'd1;
    end
  end

  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    lane_valid = '0;
    lane_data = '0;
    checking = 1'b0;
    cycle = 0;
    failures = 0;
    index_requests = 0;
    tile_requests = 0;
    $display("four_state: oit_bank from an unknown state, reset for %0d cycles", RESET_CYCLES);

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    checking = 1'b1;
    $display("four_state: reset released");

    // Send one fragment of tile 0 into each lane, which misses and asks for a fill
    repeat (20) @(negedge clk);
    for (int lane = 0; lane < LANES_PER_BANK; lane++) begin
      lane_data[FRAG_W * lane +: FRAG_W] = {32'hff80_4020, 32'h3f00_0000, 3'b000, 1'b1, 14'(lane / 2), 14'(lane % 2)};
    end
    lane_valid = '1;
    @(negedge clk);
    lane_valid = '0;
    $display("four_state: one fragment sent to each lane");

    repeat (RUN_CYCLES) @(negedge clk);
    $display("four_state: %0d index requests, %0d cycles with a tile request", index_requests, tile_requests);
    if (failures == 0)
      $display("four_state: PASS, oit_bank control outputs known for %0d cycles after reset", cycle);
    else
      $display("four_state: FAIL, %0d unknown control outputs in %0d cycles after reset", failures, cycle);
    $finish;
  end

endmodule

module four_state_top_tb;

  import oit_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;
  localparam int AHB_TIMEOUT = 200;

  logic              clk;
  logic              rst_n;
  logic              hclk;
  logic              hresetn;
  logic              frag_valid;
  logic              frag_ready;
  logic [BEAT_W-1:0] frag_data;
  logic              wr0_valid;
  logic              wr1_valid;
  logic              m_axi_awvalid;
  logic              m_axi_wvalid;
  logic              m_axi_bready;
  logic              m_axi_arvalid;
  logic              m_axi_rready;
  logic              ahb_hsel;
  logic [7:0]        ahb_haddr;
  logic [1:0]        ahb_htrans;
  logic              ahb_hwrite;
  logic [2:0]        ahb_hsize;
  logic [31:0]       ahb_hwdata;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;

  bit   checking;
  int   cycle;
  int   failures;
  bit   reported [string];

  oit_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .frag_valid    (frag_valid),
    .frag_ready    (frag_ready),
    .frag_data     (frag_data),
    .wr0_valid     (wr0_valid),
    .wr0_ready     (1'b0),
    .wr0_mask      (),
    .wr0_addr      (),
    .wr0_data      (),
    .wr1_valid     (wr1_valid),
    .wr1_ready     (1'b0),
    .wr1_mask      (),
    .wr1_addr      (),
    .wr1_data      (),
    .m_axi_awid    (),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awsize  (),
    .m_axi_awburst (),
    .m_axi_awcache (),
    .m_axi_awprot  (),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b0),
    .m_axi_bid     ('0),
    .m_axi_bresp   ('0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arid    (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_arcache (),
    .m_axi_arprot  (),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_rid     ('0),
    .m_axi_rdata   ('0),
    .m_axi_rresp   ('0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // Report an unknown output once
  function automatic void expect_known(string name, logic value);
    if ($isunknown(value)) begin
      failures++;
      if (!reported.exists(name)) begin
        reported[name] = 1'b1;
        $error("four_state: %s is unknown %0d core cycles after reset", name, cycle);
      end
    end
  endfunction

  // Run the fabric clock at 2.0 ns against the core's 0.869 ns, in the same ratio
  always #5 clk = ~clk;
  always #11.5 hclk = ~hclk;

  // Check the core's control outputs before every rising edge of its clock
  always @(negedge clk) begin
    if (checking) begin
      expect_known("frag_ready", frag_ready);
      expect_known("wr0_valid", wr0_valid);
      expect_known("wr1_valid", wr1_valid);
      expect_known("m_axi_awvalid", m_axi_awvalid);
      expect_known("m_axi_wvalid", m_axi_wvalid);
      expect_known("m_axi_bready", m_axi_bready);
      expect_known("m_axi_arvalid", m_axi_arvalid);
      expect_known("m_axi_rready", m_axi_rready);
      cycle++;
    end
  end

  // Check the register slave's outputs before every rising edge of the fabric clock
  always @(negedge hclk) begin
    if (checking) begin
      expect_known("ahb_hreadyout", ahb_hreadyout);
      expect_known("ahb_hresp", ahb_hresp);
    end
  end

  // Make one single AHB word access and wait for its data phase to end
  task automatic ahb_access(input bit write, input logic [7:0] address, input logic [31:0] data);
    int waited;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < AHB_TIMEOUT);
    if (waited >= AHB_TIMEOUT) begin
      failures++;
      $error("four_state: AHB access to 0x%02h did not end", address);
    end
    $display("four_state: AHB %s 0x%02h, data 0x%08h, response %b", write ? "write" : "read", address,
             write ? data : ahb_hrdata, ahb_hresp);
  endtask

  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    frag_valid = 1'b0;
    frag_data = '0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = '0;
    ahb_hwdata = '0;
    checking = 1'b0;
    cycle = 0;
    failures = 0;
    $display("four_state: oit_top from an unknown state, reset for %0d core cycles", RESET_CYCLES);

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(posedge hclk);
    hresetn = 1'b1;
    checking = 1'b1;
    $display("four_state: resets released");

    // Read the ID once the core's ready has crossed, set the bases and enable the stream
    repeat (20) @(negedge hclk);
    ahb_access(1'b0, 8'h2C, '0);
    ahb_access(1'b1, 8'h08, 32'h0010_0000);
    ahb_access(1'b1, 8'h10, 32'h0020_0000);
    ahb_access(1'b1, 8'h18, 32'd1000);
    ahb_access(1'b1, 8'h00, 32'd1);
    ahb_access(1'b0, 8'h04, '0);

    // Offer one beat of two covered quads, in tiles (0, 0) and (1, 0)
    @(negedge clk);
    for (int fragment = 0; fragment < FRAGS_PER_BEAT; fragment++) begin
      frag_data[FRAG_W * fragment +: FRAG_W] = {32'hff80_4020, 32'h3f00_0000, 3'b000, 1'b1,
        14'(fragment % 4 / 2), 14'(fragment % 2 + 8 * (fragment / 4))};
    end
    frag_valid = 1'b1;
    do
      @(posedge clk);
    while (frag_ready !== 1'b1 && cycle < RUN_CYCLES);
    @(negedge clk);
    frag_valid = 1'b0;
    $display("four_state: %s", frag_ready === 1'b1 ? "one beat accepted" : "beat not accepted");

    while (cycle < RUN_CYCLES)
      @(negedge clk);
    if (failures == 0)
      $display("four_state: PASS, oit_top control outputs known for %0d core cycles after reset", cycle);
    else
      $display("four_state: FAIL, %0d unknown control outputs in %0d core cycles after reset", failures, cycle);
    $finish;
  end

endmodule
