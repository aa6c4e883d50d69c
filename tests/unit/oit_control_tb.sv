// Control unit testbench
`timescale 1ps / 100fs

module oit_control_tb;
  import oit_pkg::*;

  localparam int IDS = 16;

  // Register offsets
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] NODE_BASE_LO = 8'h08;
  localparam logic [7:0] NODE_BASE_HI = 8'h0C;
  localparam logic [7:0] HEAD_BASE_LO = 8'h10;
  localparam logic [7:0] HEAD_BASE_HI = 8'h14;
  localparam logic [7:0] POOL_LIMIT = 8'h18;
  localparam logic [7:0] TILE_PITCH = 8'h1C;
  localparam logic [7:0] NEXT_INDEX = 8'h20;
  localparam logic [7:0] AXI_ERRORS = 8'h24;
  localparam logic [7:0] FRAGMENTS = 8'h28;
  localparam logic [7:0] ID = 8'h2C;

  localparam logic [39:0] HEAD_BASE = 40'h12_3456_7800;
  localparam int PITCH = 7;

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #434.5 clk = !clk;
  always #1000 hclk = !hclk;

  // Core reset as the top builds it
  logic rst_pin = 1'b1;
  logic rst_n_async;
  // Leave the registered copy unknown until its first edge, as after power-up
  logic rst_n;
  logic hresetn = 1'b1;

  oit_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_pin),
    .test_mode (1'b0),
    .rst_out_n (rst_n_async)
  );

  always @(posedge clk) begin
    rst_n <= rst_n_async;
  end

  // Device ports
  logic [3:0]                m_axi_awid;
  logic [ADDR_W-1:0]         m_axi_awaddr;
  logic [7:0]                m_axi_awlen;
  logic [2:0]                m_axi_awsize;
  logic [1:0]                m_axi_awburst;
  logic [3:0]                m_axi_awcache;
  logic [2:0]                m_axi_awprot;
  logic                      m_axi_awvalid;
  logic                      m_axi_awready = 1'b0;
  logic [255:0]              m_axi_wdata;
  logic [31:0]               m_axi_wstrb;
  logic                      m_axi_wlast;
  logic                      m_axi_wvalid;
  logic                      m_axi_wready = 1'b0;
  logic [3:0]                m_axi_bid = '0;
  logic [1:0]                m_axi_bresp = '0;
  logic                      m_axi_bvalid = 1'b0;
  logic                      m_axi_bready;
  logic [3:0]                m_axi_arid;
  logic [ADDR_W-1:0]         m_axi_araddr;
  logic [7:0]                m_axi_arlen;
  logic [2:0]                m_axi_arsize;
  logic [1:0]                m_axi_arburst;
  logic [3:0]                m_axi_arcache;
  logic [2:0]                m_axi_arprot;
  logic                      m_axi_arvalid;
  logic                      m_axi_arready = 1'b0;
  logic [3:0]                m_axi_rid = '0;
  logic [255:0]              m_axi_rdata = '0;
  logic [1:0]                m_axi_rresp = '0;
  logic                      m_axi_rlast = 1'b0;
  logic                      m_axi_rvalid = 1'b0;
  logic                      m_axi_rready;

  logic                      ahb_hsel = 1'b0;
  logic [7:0]                ahb_haddr = '0;
  logic [1:0]                ahb_htrans = '0;
  logic                      ahb_hwrite = 1'b0;
  logic [2:0]                ahb_hsize = 3'd2;
  logic [31:0]               ahb_hwdata = '0;
  logic                      ahb_hreadyout;
  logic                      ahb_hresp;
  logic [31:0]               ahb_hrdata;

  logic [BANKS-1:0]          tile_req_valid = '0;
  logic [BANKS-1:0]          tile_req_write = '0;
  logic [BANKS*2-1:0]        tile_req_slot = '0;
  logic [BANKS*TILE_W-1:0]   tile_req_tile = '0;
  logic [BANKS-1:0]          tile_wdata_valid = '0;
  logic [BANKS*256-1:0]      tile_wdata = '0;
  logic [BANKS-1:0]          tile_wcredit;
  logic [BANKS-1:0]          tile_rdata_valid;
  logic [1:0]                tile_rdata_slot;
  logic [255:0]              tile_rdata;
  logic                      tile_rdata_err;
  logic [BANKS-1:0]          tile_rcredit = '0;
  logic [BANKS-1:0]          tile_wack_valid;
  logic [1:0]                tile_wack_slot;

  logic                      cfg_flush;
  logic                      cfg_idx_clear;
  logic [BANKS-1:0]          stat_busy = '0;
  logic [BANKS-1:0]          stat_resident = '0;
  logic [BANKS-1:0]          stat_idx_wait = '0;
  logic                      stream_enable;
  logic [ADDR_W-1:0]         node_base;
  logic [INDEX_W-1:0]        pool_limit;
  logic                      alloc_hold;
  logic                      alloc_restart;
  logic                      xbar_empty = 1'b1;
  logic                      queue_empty = 1'b1;
  logic [INDEX_W-1:0]        alloc_next = 32'h0000_1234;
  logic                      alloc_exhausted = 1'b0;
  logic [3:0]                frag_accept_count = '0;

  oit_control dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_n_async       (rst_n_async),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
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
    .ahb_hready        (ahb_hreadyout),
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

  // Error count and cycle count
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endtask

  // Head tile address as software defines it
  function automatic logic [39:0] tile_address(input logic [TILE_W-1:0] tile);
    logic [39:0] offset;
    offset = ({29'd0, tile[21:11]} << PITCH) | {29'd0, tile[10:0]};
    return HEAD_BASE + (offset << 8);
  endfunction

  // Tile j of a bank and slot
  function automatic logic [TILE_W-1:0] test_tile(input int bank, input int slot, input int j);
    logic [10:0] tile_x;
    logic [10:0] tile_y;
    tile_x = 11'(bank * 16 + slot * 4 + j);
    tile_y = 11'(j * 5 + bank);
    return {tile_y, tile_x};
  endfunction

  // AXI slave model

  logic [255:0] memory [logic [39:0]];

  int ready_percent = 70;
  bit hold_read_address = 1'b0;
  bit record_read_banks = 1'b0;
  int read_bank_order [$];
  int read_error_percent = 0;
  int write_error_percent = 0;
  int expected_errors = 0;
  int read_bursts = 0;
  int write_bursts = 0;

  logic [39:0]  expected_read_address [IDS];
  logic [39:0]  expected_write_address [IDS];
  logic [255:0] expected_write_beat [IDS][8];

  bit           read_active [IDS];
  logic [39:0]  read_address [IDS];
  int           read_beat [IDS];
  int           read_wait [IDS];
  bit           read_error_beat [IDS][8];
  int           current_read = -1;

  bit           write_active [IDS];
  logic [39:0]  write_address [IDS];
  int           write_order [$];
  int           write_beat = 0;
  bit           burst_open = 1'b0;
  bit           response_pending [IDS];
  int           response_wait [IDS];
  bit           response_error [IDS];
  int           current_response = -1;

  function automatic logic [255:0] tile_pattern(input logic [39:0] address);
    return {8{address[31:0] ^ 32'h5A5A_0F0F}};
  endfunction

  function automatic logic [255:0] memory_read(input logic [39:0] address);
    if (memory.exists(address)) begin
      return memory[address];
    end
    return tile_pattern(address);
  endfunction

  // Valids must hold with their payload until taken
  logic        last_awvalid = 1'b0;
  logic        last_awready = 1'b0;
  logic [43:0] last_aw = '0;
  logic        last_arvalid = 1'b0;
  logic        last_arready = 1'b0;
  logic [43:0] last_ar = '0;
  logic        last_wvalid = 1'b0;
  logic        last_wready = 1'b0;
  logic [256:0] last_w = '0;

  always @(posedge clk) begin
    if (rst_n_async) begin
      if (last_awvalid && !last_awready && (!m_axi_awvalid || {m_axi_awid, m_axi_awaddr} != last_aw)) begin
        fail("AW changed before it was taken");
      end
      if (last_arvalid && !last_arready && (!m_axi_arvalid || {m_axi_arid, m_axi_araddr} != last_ar)) begin
        fail("AR changed before it was taken");
      end
      if (last_wvalid && !last_wready && (!m_axi_wvalid || {m_axi_wlast, m_axi_wdata} != last_w)) begin
        fail("W changed before it was taken");
      end
    end
    last_awvalid <= m_axi_awvalid && rst_n_async;
    last_awready <= m_axi_awready;
    last_aw <= {m_axi_awid, m_axi_awaddr};
    last_arvalid <= m_axi_arvalid && rst_n_async;
    last_arready <= m_axi_arready;
    last_ar <= {m_axi_arid, m_axi_araddr};
    last_wvalid <= m_axi_wvalid && rst_n_async;
    last_wready <= m_axi_wready;
    last_w <= {m_axi_wlast, m_axi_wdata};
  end

  always @(posedge clk) begin
    if (!rst_n_async) begin
      m_axi_arready <= 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_bvalid <= 1'b0;
      current_read = -1;
      current_response = -1;
      write_order.delete();
      write_beat = 0;
      burst_open = 1'b0;
      for (int id = 0; id < IDS; id++) begin
        read_active[id] = 1'b0;
        write_active[id] = 1'b0;
        response_pending[id] = 1'b0;
      end
    end else begin
      // Read address
      if (m_axi_arvalid && m_axi_arready) begin
        automatic int id = int'(m_axi_arid);
        if (read_active[id]) begin
          fail($sformatf("second read outstanding on id %0d", id));
        end
        if (m_axi_araddr != expected_read_address[id]) begin
          fail($sformatf("read address %h on id %0d, expected %h", m_axi_araddr, id, expected_read_address[id]));
        end
        if (m_axi_arlen != 8'd7 || m_axi_arsize != 3'd5 || m_axi_arburst != 2'b01
            || m_axi_arcache != 4'b0011 || m_axi_arprot != 3'b000) begin
          fail("read burst attributes");
        end
        read_active[id] = 1'b1;
        read_address[id] = m_axi_araddr;
        read_beat[id] = 0;
        read_wait[id] = $urandom_range(0, 12);
        for (int beat = 0; beat < 8; beat++) begin
          read_error_beat[id][beat] = ($urandom_range(0, 99) < read_error_percent);
        end
      end
      if (m_axi_arvalid && m_axi_arready && record_read_banks) begin
        read_bank_order.push_back(int'(m_axi_arid[3:2]));
      end
      m_axi_arready <= !hold_read_address && ($urandom_range(0, 99) < ready_percent);

      // Read data, interleaved across ids
      if (m_axi_rvalid && m_axi_rready) begin
        if (read_error_beat[current_read][read_beat[current_read]]) begin
          expected_errors++;
        end
        read_beat[current_read]++;
        if (read_beat[current_read] == 8) begin
          read_active[current_read] = 1'b0;
          read_bursts++;
        end
        current_read = -1;
      end
      for (int id = 0; id < IDS; id++) begin
        if (read_wait[id] > 0) begin
          read_wait[id]--;
        end
      end
      if (current_read < 0) begin
        automatic int first = $urandom_range(0, IDS - 1);
        for (int step = 0; step < IDS; step++) begin
          automatic int id = (first + step) % IDS;
          if (current_read < 0 && read_active[id] && read_wait[id] == 0) begin
            current_read = id;
          end
        end
        if (current_read >= 0) begin
          m_axi_rvalid <= 1'b1;
          m_axi_rid <= 4'(current_read);
          m_axi_rdata <= memory_read(read_address[current_read] + 40'(32 * read_beat[current_read]));
          m_axi_rresp <= read_error_beat[current_read][read_beat[current_read]] ? 2'b10 : 2'b00;
          m_axi_rlast <= (read_beat[current_read] == 7);
          read_wait[current_read] = $urandom_range(0, 3);
        end else begin
          m_axi_rvalid <= 1'b0;
        end
      end

      // Write address
      if (m_axi_awvalid && m_axi_awready) begin
        automatic int id = int'(m_axi_awid);
        if (write_active[id]) begin
          fail($sformatf("second write outstanding on id %0d", id));
        end
        if (m_axi_awaddr != expected_write_address[id]) begin
          fail($sformatf("write address %h on id %0d, expected %h", m_axi_awaddr, id, expected_write_address[id]));
        end
        if (m_axi_awlen != 8'd7 || m_axi_awsize != 3'd5 || m_axi_awburst != 2'b01
            || m_axi_awcache != 4'b0011 || m_axi_awprot != 3'b000) begin
          fail("write burst attributes");
        end
        write_active[id] = 1'b1;
        write_address[id] = m_axi_awaddr;
        write_order.push_back(id);
      end
      m_axi_awready <= ($urandom_range(0, 99) < ready_percent);

      // Write data in address order
      if (m_axi_wvalid && m_axi_wready) begin
        automatic int id = write_order[0];
        if (m_axi_wdata != expected_write_beat[id][write_beat]) begin
          fail($sformatf("write beat %0d of id %0d has wrong data", write_beat, id));
        end
        if (m_axi_wlast != (write_beat == 7)) begin
          fail("wlast misplaced");
        end
        if (m_axi_wstrb != '1) begin
          fail("wstrb not all ones");
        end
        memory[write_address[id] + 40'(32 * write_beat)] = m_axi_wdata;
        write_beat++;
        burst_open = 1'b1;
        if (write_beat == 8) begin
          write_order.pop_front();
          write_beat = 0;
          burst_open = 1'b0;
          response_pending[id] = 1'b1;
          response_wait[id] = $urandom_range(0, 10);
          response_error[id] = ($urandom_range(0, 99) < write_error_percent);
        end
      end else if (burst_open && !m_axi_wvalid) begin
        fail("wvalid dropped inside a burst");
      end
      m_axi_wready <= (write_order.size() > 0) && ($urandom_range(0, 99) < ready_percent);

      // Write responses in any order
      if (m_axi_bvalid && m_axi_bready) begin
        if (response_error[current_response]) begin
          expected_errors++;
        end
        write_active[current_response] = 1'b0;
        write_bursts++;
        current_response = -1;
      end
      for (int id = 0; id < IDS; id++) begin
        if (response_wait[id] > 0) begin
          response_wait[id]--;
        end
      end
      if (current_response < 0) begin
        automatic int first = $urandom_range(0, IDS - 1);
        for (int step = 0; step < IDS; step++) begin
          automatic int id = (first + step) % IDS;
          if (current_response < 0 && response_pending[id] && response_wait[id] == 0) begin
            current_response = id;
            response_pending[id] = 1'b0;
          end
        end
        if (current_response >= 0) begin
          m_axi_bvalid <= 1'b1;
          m_axi_bid <= 4'(current_response);
          m_axi_bresp <= response_error[current_response] ? 2'b10 : 2'b00;
        end else begin
          m_axi_bvalid <= 1'b0;
        end
      end
    end
  end

  // Bank models

  bit traffic_on = 1'b0;
  int request_percent = 20;
  int reads_completed = 0;
  int writes_completed = 0;
  int requests_pending = 0;

  always @(posedge clk) begin
    if (rst_n_async && $countones(tile_rdata_valid) > 1) begin
      fail("tile_rdata_valid to more than one bank");
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_model
    bit     read_out [SLOTS];
    bit     write_out [SLOTS];
    int     read_tile [SLOTS];
    int     write_tile [SLOTS];
    int     beats_received [SLOTS];
    int     write_jobs [$];
    int     job_beat = 0;
    int     write_credits = WBEAT_CREDITS;
    int     beats_held = 0;
    int     reads_out = 0;
    longint credit_due [$];

    always @(posedge clk) begin
      if (!rst_n_async) begin
        tile_req_valid[bank] <= 1'b0;
        tile_wdata_valid[bank] <= 1'b0;
        tile_rcredit[bank] <= 1'b0;
        write_jobs.delete();
        credit_due.delete();
        job_beat = 0;
        write_credits = WBEAT_CREDITS;
        beats_held = 0;
        reads_out = 0;
        requests_pending = 0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          read_out[slot] = 1'b0;
          write_out[slot] = 1'b0;
          beats_received[slot] = 0;
        end
      end else begin
        tile_req_valid[bank] <= 1'b0;
        tile_wdata_valid[bank] <= 1'b0;
        tile_rcredit[bank] <= 1'b0;

        // Write credits back
        if (tile_wcredit[bank]) begin
          write_credits++;
          if (write_credits > WBEAT_CREDITS) begin
            fail($sformatf("bank %0d got more write credits than it has", bank));
          end
        end

        // Write acknowledged
        if (tile_wack_valid[bank]) begin
          automatic int slot = int'(tile_wack_slot);
          if (!write_out[slot]) begin
            fail($sformatf("write ack for bank %0d slot %0d with no write", bank, slot));
          end
          write_out[slot] = 1'b0;
          writes_completed++;
          requests_pending--;
        end

        // Fill beats in row order, under the fill credits
        if (tile_rdata_valid[bank]) begin
          automatic int slot = int'(tile_rdata_slot);
          automatic int id = bank * 4 + slot;
          automatic int beat = beats_received[slot];
          if (!read_out[slot]) begin
            fail($sformatf("fill beat for bank %0d slot %0d with no read", bank, slot));
          end
          if (tile_rdata != memory_read(expected_read_address[id] + 40'(32 * beat))) begin
            fail($sformatf("fill beat %0d of bank %0d slot %0d has wrong data", beat, bank, slot));
          end
          if (tile_rdata_err != read_error_beat[id][beat]) begin
            fail($sformatf("fill beat %0d of bank %0d slot %0d has wrong error flag", beat, bank, slot));
          end
          beats_received[slot]++;
          if (beats_received[slot] == 8) begin
            beats_received[slot] = 0;
            read_out[slot] = 1'b0;
            reads_out--;
            reads_completed++;
            requests_pending--;
          end
          beats_held++;
          if (beats_held > FILL_CREDITS) begin
            fail($sformatf("bank %0d holds more fill beats than its credits", bank));
          end
          credit_due.push_back(cycle + longint'($urandom_range(0, 6)));
        end
        if (credit_due.size() > 0 && credit_due[0] <= cycle) begin
          void'(credit_due.pop_front());
          tile_rcredit[bank] <= 1'b1;
          beats_held--;
        end

        // Eviction beats after their request, under the write credits, with random gaps
        if (write_jobs.size() > 0 && write_credits > 0 && $urandom_range(0, 99) < 60) begin
          automatic int id = bank * 4 + write_jobs[0];
          tile_wdata_valid[bank] <= 1'b1;
          tile_wdata[bank*256 +: 256] <= expected_write_beat[id][job_beat];
          write_credits--;
          job_beat++;
          if (job_beat == 8) begin
            job_beat = 0;
            void'(write_jobs.pop_front());
          end
        end

        // New request, at most one read and one write per slot, never on a tile in flight
        if (traffic_on && $urandom_range(0, 99) < request_percent) begin
          automatic int slot = $urandom_range(0, SLOTS - 1);
          automatic int id = bank * 4 + slot;
          automatic int j = $urandom_range(0, 3);
          automatic logic [TILE_W-1:0] tile = test_tile(bank, slot, j);
          if ($urandom_range(0, 1) == 0) begin
            if (!read_out[slot] && !(write_out[slot] && write_tile[slot] == j)) begin
              read_out[slot] = 1'b1;
              reads_out++;
              read_tile[slot] = j;
              requests_pending++;
              expected_read_address[id] = tile_address(tile);
              tile_req_valid[bank] <= 1'b1;
              tile_req_write[bank] <= 1'b0;
              tile_req_slot[bank*2 +: 2] <= 2'(slot);
              tile_req_tile[bank*TILE_W +: TILE_W] <= tile;
            end
          end else begin
            if (!write_out[slot] && !(read_out[slot] && read_tile[slot] == j)) begin
              write_out[slot] = 1'b1;
              write_tile[slot] = j;
              requests_pending++;
              expected_write_address[id] = tile_address(tile);
              for (int beat = 0; beat < 8; beat++) begin
                expected_write_beat[id][beat] = {$urandom, $urandom, $urandom, $urandom,
                                                 $urandom, $urandom, $urandom, $urandom};
              end
              write_jobs.push_back(slot);
              tile_req_valid[bank] <= 1'b1;
              tile_req_write[bank] <= 1'b1;
              tile_req_slot[bank*2 +: 2] <= 2'(slot);
              tile_req_tile[bank*TILE_W +: TILE_W] <= tile;
            end
          end
        end
      end
    end

  end

  // Event monitors

  int     flush_pulses = 0;
  int     clear_pulses = 0;
  int     restart_pulses = 0;
  longint flush_cycle = 0;
  longint clear_cycle = 0;
  longint restart_cycle = 0;
  longint hold_rise_cycle = 0;
  longint hold_fall_cycle = 0;
  logic   last_hold = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (cfg_flush) begin
        flush_pulses++;
        flush_cycle = cycle;
      end
      if (cfg_idx_clear) begin
        clear_pulses++;
        clear_cycle = cycle;
      end
      if (alloc_restart) begin
        restart_pulses++;
        restart_cycle = cycle;
      end
      if (alloc_hold && !last_hold) begin
        hold_rise_cycle = cycle;
      end
      if (!alloc_hold && last_hold) begin
        hold_fall_cycle = cycle;
      end
      if (cfg_idx_clear && !alloc_hold) begin
        fail("cfg_idx_clear without alloc_hold");
      end
      if (alloc_restart && !alloc_hold) begin
        fail("alloc_restart without alloc_hold");
      end
    end
    last_hold <= alloc_hold;
  end

  // AXI valids and readies stay low throughout core reset
  always @(negedge clk) begin
    if (!rst_n_async && (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready)) begin
      fail("AXI valid or ready high in reset");
    end
  end

  // AHB master

  // Drive the address phase from a falling hclk edge, so that the next rising edge samples it
  task automatic ahb_transfer(input bit write, input logic [7:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    bit error_first = 1'b0;
    int waits = 0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (!ahb_hreadyout) begin
      error_first = ahb_hresp;
      waits++;
      if (waits > 200) begin
        fail("AHB transfer never completed");
        break;
      end
      @(negedge hclk);
    end
    error = ahb_hresp;
    rdata = ahb_hrdata;
    if (error && !error_first && hresetn) begin
      fail("ERROR response not preceded by a wait cycle with hresp high");
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1'b1, address, 3'd2, value, unused, error);
    if (error) begin
      fail($sformatf("write of %h to %h got ERROR", value, address));
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    bit error;
    ahb_transfer(1'b0, address, 3'd2, 32'd0, value, error);
    if (error) begin
      fail($sformatf("read of %h got ERROR", address));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // Return just after a rising edge, so that stimulus set next is sampled at the edge after
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic wait_idle();
    logic [31:0] value;
    int polls = 0;
    do begin
      read_register(STATUS, value);
      polls++;
    end while (!value[0] && polls < 200);
    if (!value[0]) begin
      fail("IDLE never set");
    end
  endtask

  // Head-tile placement registers
  task automatic configure();
    write_register(HEAD_BASE_LO, HEAD_BASE[31:0]);
    write_register(HEAD_BASE_HI, {24'd0, HEAD_BASE[39:32]});
    write_register(TILE_PITCH, PITCH);
  endtask

  // Run bank traffic, then let it drain
  task automatic run_traffic(input int cycles);
    logic [31:0] status;
    traffic_on = 1'b1;
    wait_clk(cycles / 2);
    read_register(STATUS, status);
    if (status[0]) begin
      fail("IDLE set with head-tile bursts in flight");
    end
    wait_clk(cycles / 2);
    traffic_on = 1'b0;
    for (int waited = 0; waited < 5000 && requests_pending > 0; waited++) begin
      wait_clk(1);
    end
    if (requests_pending > 0) begin
      fail($sformatf("%0d head-tile requests never completed", requests_pending));
    end
  endtask

  // Tests

  logic [31:0] value;
  logic [31:0] old_value;
  logic [31:0] new_value;
  bit          error;
  int          seed;

  initial begin
    $timeformat(-9, 3, " ns", 0);
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Reset both domains, with an edge so that the synchronizers start from a known state
    $display("[reset] both domains");
    #10;
    rst_pin = 1'b0;
    hresetn = 1'b0;
    @(posedge clk);
    #1;
    if ($isunknown({m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready, m_axi_awid,
                    m_axi_awaddr, m_axi_arid, m_axi_araddr, m_axi_wlast})) begin
      fail("AXI control output unknown one edge after reset");
    end
    repeat (4) @(negedge hclk);
    if (!ahb_hreadyout || ahb_hresp) begin
      fail("hreadyout low or hresp high during hresetn");
    end
    rst_pin = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    wait_clk(40);
    if ($isunknown({stream_enable, alloc_hold, alloc_restart, cfg_flush, cfg_idx_clear, node_base, pool_limit,
                    m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready, m_axi_awid,
                    m_axi_awaddr, m_axi_arid, m_axi_araddr, m_axi_wlast, tile_wcredit, tile_rdata_valid,
                    tile_wack_valid, ahb_hreadyout, ahb_hresp, ahb_hrdata})) begin
      fail("control output unknown after reset");
    end

    // Register map through the crossing
    $display("[registers] map, reset values and read-back");
    expect_register(ID, 32'h4F49_5401);
    expect_register(CTRL, 32'd0);
    expect_register(STATUS, 32'd1);
    expect_register(NEXT_INDEX, 32'h0000_1234);
    expect_register(AXI_ERRORS, 32'd0);
    expect_register(POOL_LIMIT, 32'd0);
    write_register(NODE_BASE_LO, 32'hDEAD_BEE0);
    write_register(NODE_BASE_HI, 32'hFFFF_FFA5);
    write_register(POOL_LIMIT, 32'h0001_0000);
    write_register(8'h30, 32'hFFFF_FFFF);
    write_register(STATUS, 32'hFFFF_FFFF);
    expect_register(NODE_BASE_LO, 32'hDEAD_BEE0);
    expect_register(NODE_BASE_HI, 32'h0000_00A5);
    expect_register(POOL_LIMIT, 32'h0001_0000);
    expect_register(8'h30, 32'd0);
    expect_register(8'hFC, 32'd0);
    expect_register(STATUS, 32'd1);
    if (node_base != 40'hA5_DEAD_BEE0 || pool_limit != 32'h0001_0000) begin
      fail("node_base or pool_limit output wrong");
    end
    configure();
    expect_register(HEAD_BASE_LO, HEAD_BASE[31:0]);
    expect_register(TILE_PITCH, PITCH);
    stat_idx_wait = 4'b0100;
    alloc_exhausted = 1'b1;
    wait_clk(4);
    expect_register(STATUS, 32'h15);
    stat_idx_wait = '0;
    alloc_exhausted = 1'b0;

    // Size and alignment errors
    $display("[ahb] hsize and alignment errors");
    ahb_transfer(1'b1, POOL_LIMIT, 3'd0, 32'h1111_1111, value, error);
    if (!error) fail("byte write not refused");
    ahb_transfer(1'b0, POOL_LIMIT, 3'd1, 32'd0, value, error);
    if (!error) fail("halfword read not refused");
    ahb_transfer(1'b1, POOL_LIMIT + 8'd2, 3'd2, 32'h2222_2222, value, error);
    if (!error) fail("misaligned write not refused");
    ahb_transfer(1'b1, POOL_LIMIT, 3'd3, 32'h3333_3333, value, error);
    if (!error) fail("doubleword write not refused");
    expect_register(POOL_LIMIT, 32'h0001_0000);

    // Head-tile traffic with random ready, delays and interleaved reads
    $display("[axi] head-tile traffic");
    run_traffic(3000);
    $display("[axi] %0d fills and %0d evictions completed", reads_completed, writes_completed);
    if (reads_completed < 50 || writes_completed < 50) begin
      fail("too little traffic");
    end
    wait_clk(20);
    wait_idle();
    expect_register(AXI_ERRORS, 32'd0);

    // Round-robin order of read bursts across banks
    $display("[axi] round-robin order of reads");
    begin
      automatic int banks_waiting = 0;
      hold_read_address = 1'b1;
      request_percent = 100;
      traffic_on = 1'b1;
      wait_clk(30);
      traffic_on = 1'b0;
      request_percent = 20;
      wait_clk(10);
      banks_waiting = int'(g_bank_model[0].reads_out > 0) + int'(g_bank_model[1].reads_out > 0)
                      + int'(g_bank_model[2].reads_out > 0) + int'(g_bank_model[3].reads_out > 0);
      read_bank_order.delete();
      record_read_banks = 1'b1;
      hold_read_address = 1'b0;
      for (int waited = 0; waited < 200 && read_bank_order.size() < banks_waiting; waited++) begin
        wait_clk(1);
      end
      record_read_banks = 1'b0;
      $display("[axi] %0d banks waiting, first reads from banks %p", banks_waiting, read_bank_order);
      if (banks_waiting < 3) begin
        fail("too few banks with reads waiting for the order check");
      end
      for (int first = 0; first < banks_waiting; first++) begin
        for (int second = first + 1; second < banks_waiting && second < read_bank_order.size(); second++) begin
          if (read_bank_order[first] == read_bank_order[second]) begin
            fail("a bank got a second read before every waiting bank had one");
          end
        end
      end
      run_traffic(0);
    end

    // Error responses on R and B
    $display("[axi] error responses");
    read_error_percent = 20;
    write_error_percent = 30;
    run_traffic(1500);
    read_error_percent = 0;
    write_error_percent = 0;
    wait_clk(20);
    $display("[axi] %0d error responses given", expected_errors);
    if (expected_errors == 0) begin
      fail("no error response was given");
    end
    expect_register(AXI_ERRORS, expected_errors);

    // Flush order: stream off, quiet, cfg_flush, evictions, FLUSH clear
    $display("[flush] sequencing");
    begin
      longint quiet_cycle;
      int pulses_before;
      write_register(CTRL, 32'h1);
      wait_clk(4);
      if (!stream_enable) fail("stream_enable low with ENABLE set");
      stat_resident = 4'b0101;
      stat_busy = 4'b0010;
      xbar_empty = 1'b0;
      pulses_before = flush_pulses;
      write_register(CTRL, 32'h3);
      if (stream_enable) fail("stream_enable high during flush");
      expect_register(CTRL, 32'h3);
      expect_register(STATUS, 32'h2);
      wait_clk(30);
      xbar_empty = 1'b1;
      wait_clk(30);
      stat_busy = 4'b0000;
      wait_clk(5);
      stat_busy = 4'b1000;
      wait_clk(1);
      stat_busy = 4'b0000;
      quiet_cycle = cycle;
      wait_clk(30);
      if (flush_pulses != pulses_before + 1) begin
        fail($sformatf("%0d cfg_flush pulses, expected 1", flush_pulses - pulses_before));
      end else if (flush_cycle - quiet_cycle < 8 || flush_cycle - quiet_cycle > 14) begin
        fail($sformatf("cfg_flush %0d cycles after the banks went quiet", flush_cycle - quiet_cycle));
      end
      wait_clk(40);
      expect_register(CTRL, 32'h3);
      if (stream_enable) fail("stream_enable high before flush done");
      stat_resident = 4'b0000;
      wait_clk(20);
      expect_register(CTRL, 32'h1);
      expect_register(STATUS, 32'h1);
      if (!stream_enable) fail("stream_enable low after flush");
      if (flush_pulses != pulses_before + 1) fail("extra cfg_flush pulse");
    end

    // Frame restart: ignored unless idle, then hold, clear, restart, release
    $display("[restart] sequencing");
    begin
      int clears_before;
      automatic int fragment_sum = 0;
      stat_resident = 4'b0010;
      wait_clk(10);
      clears_before = clear_pulses;
      write_register(CTRL, 32'h5);
      wait_clk(80);
      if (alloc_hold || clear_pulses != clears_before) fail("restart acted on while not idle");
      expect_register(CTRL, 32'h1);
      stat_resident = 4'b0000;
      for (int step = 0; step < 100; step++) begin
        automatic int accepted = $urandom_range(0, 8);
        wait_clk(1);
        frag_accept_count = 4'(accepted);
        fragment_sum += accepted;
      end
      wait_clk(1);
      frag_accept_count = '0;
      wait_clk(10);
      expect_register(FRAGMENTS, fragment_sum);
      wait_idle();
      write_register(CTRL, 32'h5);
      expect_register(CTRL, 32'h5);
      if (stream_enable) fail("stream_enable high during restart");
      wait_clk(60);
      expect_register(CTRL, 32'h1);
      if (clear_pulses != clears_before + 1) fail("restart did not give one cfg_idx_clear");
      if (clear_cycle - hold_rise_cycle < 6) fail("cfg_idx_clear before grants in flight landed");
      if (restart_cycle - clear_cycle != 10) fail($sformatf("alloc_restart %0d cycles after cfg_idx_clear", restart_cycle - clear_cycle));
      if (hold_fall_cycle - clear_cycle < 21) fail("alloc_hold released inside the banks' re-request gap");
      expect_register(FRAGMENTS, 32'd0);
      wait_clk(4);
      if (!stream_enable) fail("stream_enable low after restart");
    end

    // Fabric reset in the middle of register writes
    $display("[fabric reset] in the middle of register writes");
    for (int trial = 0; trial < 16; trial++) begin
      int clears_before;
      bit use_restart;
      use_restart = trial[0];
      read_register(POOL_LIMIT, old_value);
      new_value = ~old_value ^ $urandom;
      wait_idle();
      clears_before = clear_pulses;
      fork
        ahb_transfer(1'b1, use_restart ? CTRL : POOL_LIMIT, 3'd2, use_restart ? 32'h5 : new_value, value, error);
        begin
          repeat (trial / 2 + 2) @(negedge hclk);
          hresetn = 1'b0;
          repeat (1 + trial % 3) @(negedge hclk);
          hresetn = 1'b1;
        end
      join
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      wait_clk(80);
      if (use_restart) begin
        if (clear_pulses - clears_before > 1) begin
          fail("interrupted RESTART write acted twice");
        end
        clears_before = clear_pulses;
        write_register(CTRL, 32'h5);
        wait_clk(80);
        if (clear_pulses - clears_before != 1) begin
          fail($sformatf("RESTART write after fabric reset acted %0d times", clear_pulses - clears_before));
        end
      end else begin
        read_register(POOL_LIMIT, value);
        if (value != old_value && value != new_value) begin
          fail($sformatf("POOL_LIMIT half written: %h, old %h, new %h", value, old_value, new_value));
        end
        write_register(POOL_LIMIT, value + 1);
        expect_register(POOL_LIMIT, value + 1);
      end
    end

    // Access in the first hclk cycle after hresetn rises
    $display("[fabric reset] access in the first cycle after release");
    for (int trial = 0; trial < 2; trial++) begin
      new_value = $urandom;
      @(negedge hclk);
      hresetn = 1'b0;
      repeat (1 + trial) @(negedge hclk);
      fork
        ahb_transfer(1'b1, POOL_LIMIT, 3'd2, new_value, value, error);
        begin
          @(negedge hclk);
          hresetn = 1'b1;
        end
      join
      if (error) fail("first access after fabric reset got ERROR");
      expect_register(POOL_LIMIT, new_value);
      @(negedge hclk);
      hresetn = 1'b0;
      repeat (1 + trial) @(negedge hclk);
      fork
        ahb_transfer(1'b0, POOL_LIMIT, 3'd2, 32'd0, value, error);
        begin
          @(negedge hclk);
          hresetn = 1'b1;
        end
      join
      if (error || value != new_value) fail("first read after fabric reset lost");
    end

    // Core reset during an access, and accesses while the core is in reset
    $display("[core reset] during an access");
    write_register(POOL_LIMIT, 32'h0BAD_F00D);
    write_register(CTRL, 32'h1);
    fork
      ahb_transfer(1'b1, POOL_LIMIT, 3'd2, 32'h1234_5678, value, error);
      begin
        @(negedge hclk);
        repeat (2) @(posedge hclk);
        #200;
        rst_pin = 1'b0;
      end
    join
    if (!error) fail("access cut by core reset did not get ERROR");
    ahb_transfer(1'b0, POOL_LIMIT, 3'd2, 32'd0, value, error);
    if (!error) fail("read during core reset did not get ERROR");
    ahb_transfer(1'b1, POOL_LIMIT, 3'd2, 32'h5555_5555, value, error);
    if (!error) fail("write during core reset did not get ERROR");
    ahb_transfer(1'b0, 8'h30, 3'd2, 32'd0, value, error);
    if (error) fail("unmapped read during core reset got ERROR");
    if (stream_enable || alloc_hold || cfg_flush || cfg_idx_clear) fail("core outputs active in reset");

    // Access in the first cycle after core reset ends
    $display("[core reset] access in the first cycle after release");
    #100;
    rst_pin = 1'b1;
    @(posedge rst_n);
    @(negedge hclk);
    ahb_transfer(1'b1, POOL_LIMIT, 3'd2, 32'h7777_7777, value, error);
    $display("[core reset] first access after release answered %s", error ? "ERROR" : "OKAY");
    wait_clk(40);
    read_register(POOL_LIMIT, value);
    if (error && value != 32'd0) fail("write answered ERROR took effect");
    if (!error && value != 32'h7777_7777) fail("write answered OKAY was lost");
    expect_register(CTRL, 32'd0);
    expect_register(AXI_ERRORS, 32'd0);
    configure();
    write_register(POOL_LIMIT, 32'h2468_ACE0);
    expect_register(POOL_LIMIT, 32'h2468_ACE0);

    // A core reset of one cycle at the pin during an access must still abandon it
    $display("[core reset] short pulse during an access");
    fork
      ahb_transfer(1'b1, POOL_LIMIT, 3'd2, 32'h1357_9BDF, value, error);
      begin
        @(negedge hclk);
        repeat (2) @(posedge hclk);
        #200;
        rst_pin = 1'b0;
        @(posedge clk);
        #100;
        rst_pin = 1'b1;
      end
    join
    if (!error) fail("access cut by a short core reset did not get ERROR");
    wait_clk(40);
    expect_register(POOL_LIMIT, 32'd0);
    configure();

    // Core reset in mid-traffic: valids drop without a clock edge
    $display("[core reset] in mid-traffic");
    traffic_on = 1'b1;
    wait_clk(400);
    @(posedge clk);
    #200;
    rst_pin = 1'b0;
    #1;
    if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready) begin
      fail("AXI valid or ready high right after reset assertion");
    end
    traffic_on = 1'b0;
    wait_clk(10);
    rst_pin = 1'b1;
    wait_clk(40);
    configure();
    expected_errors = 0;
    reads_completed = 0;
    writes_completed = 0;
    run_traffic(1000);
    $display("[axi] after core reset %0d fills and %0d evictions completed", reads_completed, writes_completed);
    if (reads_completed < 10 || writes_completed < 10) fail("traffic did not resume after core reset");
    wait_idle();

    // Result
    wait_clk(10);
    if (errors == 0) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $fatal(1, "TEST FAIL with %0d errors", errors);
    end
  end

  // Watchdog
  initial begin
    #200us;
    $fatal(1, "TEST FAIL: watchdog");
  end

endmodule
