// Scan shift testbench

module scan_shift_checker #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int WINDOW = 64;

  int   lengths [CHAINS];
  bit   sent [CHAINS][$];
  logic seen [CHAINS][$];
  logic [31:0] lfsr [CHAINS];
  int   longest;
  int   cycles;
  int   failures;

  // Tell whether a chain's output repeats its input after a delay, with or without inversion
  function automatic bit repeats(int chain, int delay, bit inverted, int first);
    for (int cycle = first; cycle < cycles; cycle++) begin
      if (cycle < delay)
        return 0;
      if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ inverted))
        return 0;
    end
    return 1;
  endfunction

  initial begin
    clk = 1'b0;
    scan_in = '0;

    // Read the expected lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]))
        $fatal(1, "scan_shift: no +length%0d", chain);
      if (lengths[chain] > longest)
        longest = lengths[chain];
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    cycles = longest + WINDOW;
    $display("scan_shift: shifting %0d chains for %0d cycles", CHAINS, cycles);

    // Shift: sample and drive at the falling edge, capture at the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0400_0007 : 32'h0);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      if (cycle % 1000 == 999)
        $display("scan_shift: cycle %0d", cycle + 1);
    end

    // Compare each chain's output with its input, delayed by the chain's length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      int measured;
      inverted = lengths[chain] % 2;
      if (repeats(chain, lengths[chain], inverted, lengths[chain])) begin
        $display("scan_shift: chain %2d  %5d flops, %s, ok", chain, lengths[chain],
                 inverted ? "inverting" : "not inverting");
        continue;
      end

      // Measure what the chain does instead, on the last cycles alone
      measured = -1;
      for (int delay = 1; delay <= cycles - WINDOW && measured < 0; delay++)
        for (int flip = 0; flip < 2 && measured < 0; flip++)
          if (repeats(chain, delay, flip[0], cycles - WINDOW)) begin
            measured = delay;
            inverted = flip[0];
          end
      failures++;
      if (measured < 0)
        $error("scan_shift: chain %2d  %5d flops expected, but no length fits its output", chain, lengths[chain]);
      else
        $error("scan_shift: chain %2d  %5d flops expected, but it shifts as %0d flops, %s", chain,
               lengths[chain], measured, inverted ? "inverting" : "not inverting");
    end

    if (failures == 0)
      $display("scan_shift: PASS, %0d chains", CHAINS);
    else
      $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule

module scan_shift_bank_tb;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_checker #(.CHAINS(4)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Hold the functional inputs idle in shift mode
  oit_bank dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .scan_en          (1'b1),
    .test_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .lane_valid       ('0),
    .lane_data        ('0),
    .lane_credit      (),
    .idx_valid        (1'b0),
    .idx_data         ('0),
    .idx_req          (),
    .node_valid       (),
    .node_data        (),
    .node_index       (),
    .node_credit      (1'b0),
    .tile_req_valid   (),
    .tile_req_write   (),
    .tile_req_slot    (),
    .tile_req_tile    (),
    .tile_wdata_valid (),
    .tile_wdata       (),
    .tile_wcredit     (1'b0),
    .tile_rdata_valid (1'b0),
    .tile_rdata_slot  ('0),
    .tile_rdata       ('0),
    .tile_rdata_err   (1'b0),
    .tile_rcredit     (),
    .tile_wack_valid  (1'b0),
    .tile_wack_slot   ('0),
    .cfg_flush        (1'b0),
    .cfg_idx_clear    (1'b0),
    .stat_busy        (),
    .stat_resident    (),
    .stat_idx_wait    ()
  );

endmodule

module scan_shift_top_tb;

  logic        clk;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  scan_shift_checker #(.CHAINS(17)) u_checker (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Run both clocks from the one shift clock, and hold the functional inputs idle
  oit_top dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .hclk          (clk),
    .hresetn       (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .frag_valid    (1'b0),
    .frag_ready    (),
    .frag_data     ('0),
    .wr0_valid     (),
    .wr0_ready     (1'b0),
    .wr0_mask      (),
    .wr0_addr      (),
    .wr0_data      (),
    .wr1_valid     (),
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
    .m_axi_awvalid (),
    .m_axi_awready (1'b0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_wvalid  (),
    .m_axi_wready  (1'b0),
    .m_axi_bid     ('0),
    .m_axi_bresp   ('0),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (),
    .m_axi_arid    (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_arcache (),
    .m_axi_arprot  (),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_rid     ('0),
    .m_axi_rdata   ('0),
    .m_axi_rresp   ('0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    ()
  );

endmodule
