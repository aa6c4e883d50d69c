// AXI4 slave holding the head tiles
module oit_axi_slave
  import oit_pkg::*;
  import oit_tb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        m_axi_awid,
  input  logic [ADDR_W-1:0] m_axi_awaddr,
  input  logic [7:0]        m_axi_awlen,
  input  logic [2:0]        m_axi_awsize,
  input  logic [1:0]        m_axi_awburst,
  input  logic [3:0]        m_axi_awcache,
  input  logic [2:0]        m_axi_awprot,
  input  logic              m_axi_awvalid,
  output logic              m_axi_awready,
  input  logic [255:0]      m_axi_wdata,
  input  logic [31:0]       m_axi_wstrb,
  input  logic              m_axi_wlast,
  input  logic              m_axi_wvalid,
  output logic              m_axi_wready,
  output logic [3:0]        m_axi_bid,
  output logic [1:0]        m_axi_bresp,
  output logic              m_axi_bvalid,
  input  logic              m_axi_bready,
  input  logic [3:0]        m_axi_arid,
  input  logic [ADDR_W-1:0] m_axi_araddr,
  input  logic [7:0]        m_axi_arlen,
  input  logic [2:0]        m_axi_arsize,
  input  logic [1:0]        m_axi_arburst,
  input  logic [3:0]        m_axi_arcache,
  input  logic [2:0]        m_axi_arprot,
  input  logic              m_axi_arvalid,
  output logic              m_axi_arready,
  output logic [3:0]        m_axi_rid,
  output logic [255:0]      m_axi_rdata,
  output logic [1:0]        m_axi_rresp,
  output logic              m_axi_rlast,
  output logic              m_axi_rvalid,
  input  logic              m_axi_rready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // Write addresses and data not yet paired
  logic [3:0]        aw_ids [$];
  logic [ADDR_W-1:0] aw_addrs [$];
  int unsigned       aw_tiles [$];
  logic [1:0]        aw_resps [$];
  logic [255:0]      w_beats [$];

  // Open bursts by ID
  bit                write_open [16];
  bit                response_due [16];
  longint unsigned   response_cycle [16];
  logic [1:0]        response_code [16];
  int unsigned       write_tile [16];
  bit                read_open [16];
  int unsigned       read_tile [16];
  logic [2047:0]     read_data [16];
  int                read_beat [16];
  longint unsigned   read_cycle [16];
  int                read_error_beat [16];

  // Beats on the bus
  bit                r_shown;
  bit                b_shown;

  // Stall records for the stability checks
  bit                aw_stalled;
  logic [63:0]       aw_held;
  bit                w_stalled;
  logic [288:0]      w_held;
  bit                ar_stalled;
  logic [63:0]       ar_held;

  function automatic void clear_all();
    aw_ids.delete();
    aw_addrs.delete();
    aw_tiles.delete();
    aw_resps.delete();
    w_beats.delete();
    for (int id = 0; id < 16; id++) begin
      write_open[id] = 0;
      response_due[id] = 0;
      read_open[id] = 0;
    end
    r_shown = 0;
    b_shown = 0;
    aw_stalled = 0;
    w_stalled = 0;
    ar_stalled = 0;
    reads_open = 0;
    writes_open = 0;
    w_burst_pos = 0;
    tile_state.delete();
    tile_fill_id.delete();
  endfunction

  initial begin
    clear_all();
    m_axi_awready = 1'b0;
    m_axi_wready = 1'b0;
    m_axi_arready = 1'b0;
    m_axi_bvalid = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
  end

  function automatic int pick_latency(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic void check_burst(string channel, logic [7:0] len, logic [2:0] size, logic [1:0] burst,
                                      logic [3:0] cache, logic [2:0] prot);
    if (len != 8'd7 || size != 3'd5 || burst != 2'b01 || cache != 4'b0011 || prot != 3'b000)
      fail($sformatf("%s len %0d size %0d burst %0d cache %b prot %b", channel, len, size, burst, cache, prot));
  endfunction

  // Write address
  function automatic void take_aw();
    int unsigned tile;
    logic [1:0] resp;
    check_burst("AW", m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache, m_axi_awprot);
    if (write_open[m_axi_awid])
      fail($sformatf("second write burst on ID %0d", m_axi_awid));
    tile = 0;
    if (!decode_tile(m_axi_awaddr, tile)) begin
      fail($sformatf("AW address %h is not a head tile", m_axi_awaddr));
    end else begin
      if (tile_bank(tile) != m_axi_awid[3:2])
        fail($sformatf("AW of tile %h (bank %0d) on ID %0d", tile, tile_bank(tile), m_axi_awid));
      if (!tile_state.exists(tile) || tile_state[tile] != 2)
        fail($sformatf("write-back of tile %h that is not resident", tile));
      else if (tile_fill_id[tile] != m_axi_awid)
        fail($sformatf("write-back of tile %h on ID %0d, filled on ID %0d", tile, m_axi_awid, tile_fill_id[tile]));
      tile_state[tile] = 3;
      evict_cycles[tile].push_back(cycle);
    end
    resp = (write_bursts == b_error_at) ? RESP_SLVERR : RESP_OKAY;
    write_open[m_axi_awid] = 1;
    writes_open++;
    write_bursts++;
    aw_ids.push_back(m_axi_awid);
    aw_addrs.push_back(m_axi_awaddr);
    aw_tiles.push_back(tile);
    aw_resps.push_back(resp);
  endfunction

  // Write data
  function automatic void take_w();
    if (m_axi_wstrb != '1)
      fail($sformatf("W strobe %h", m_axi_wstrb));
    if (m_axi_wlast != (w_burst_pos == 7))
      fail($sformatf("W last %0d on beat %0d", m_axi_wlast, w_burst_pos));
    w_burst_pos = (w_burst_pos + 1) % 8;
    w_beats.push_back(m_axi_wdata);
  endfunction

  // Pair addresses with eight beats and schedule the response
  function automatic void complete_writes();
    logic [3:0] id;
    logic [ADDR_W-1:0] addr;
    while (aw_ids.size() > 0 && w_beats.size() >= 8) begin
      id = aw_ids.pop_front();
      addr = aw_addrs.pop_front();
      for (int k = 0; k < 8; k++)
        l2[longint'(addr + ADDR_W'(32 * k))] = w_beats.pop_front();
      write_tile[id] = aw_tiles.pop_front();
      response_code[id] = aw_resps.pop_front();
      response_due[id] = 1;
      response_cycle[id] = cycle + longint'(pick_latency(write_latency_min, write_latency_max));
    end
  endfunction

  // Read address
  function automatic void take_ar();
    int unsigned tile;
    bit fresh;
    logic [3:0] id;
    id = m_axi_arid;
    check_burst("AR", m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot);
    if (read_open[id])
      fail($sformatf("second read burst on ID %0d", id));
    tile = 0;
    if (!decode_tile(m_axi_araddr, tile)) begin
      fail($sformatf("AR address %h is not a head tile", m_axi_araddr));
    end else begin
      if (tile_bank(tile) != id[3:2])
        fail($sformatf("AR of tile %h (bank %0d) on ID %0d", tile, tile_bank(tile), id));
      if (!tile_touched.exists(tile))
        fail($sformatf("fill of tile %h, which no fragment names", tile));
      if (tile_state.exists(tile) && tile_state[tile] != 0)
        fail($sformatf("fill of tile %h in state %0d (1 filling, 2 resident, 3 write not acknowledged)", tile,
                       tile_state[tile]));
      tile_state[tile] = 1;
      tile_fill_id[tile] = id;
    end
    fresh = 1;
    for (int k = 0; k < 8; k++) begin
      read_data[id][256 * k +: 256] = l2_read(m_axi_araddr + ADDR_W'(32 * k));
      if (l2.exists(longint'(m_axi_araddr + ADDR_W'(32 * k))))
        fresh = 0;
    end

    // An error beat carries junk, so only a tile with no history may take one
    read_error_beat[id] = -1;
    if (r_error_at >= 0 && read_bursts >= r_error_at && fresh) begin
      read_error_beat[id] = 3;
      r_error_at = -1;
    end
    read_open[id] = 1;
    read_tile[id] = tile;
    read_beat[id] = 0;
    read_cycle[id] = cycle + longint'(pick_latency(read_latency_min, read_latency_max));
    reads_open++;
    read_bursts++;
  endfunction

  // Sample the bus
  always @(posedge clk) begin
    if (!rst_n) begin
      clear_all();
    end else begin

      // Check stalled payloads
      if (aw_stalled && (!m_axi_awvalid || aw_held != {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize,
                                                       m_axi_awburst, m_axi_awcache, m_axi_awprot}))
        fail("AW changed or withdrawn while not ready");
      if (w_stalled && (!m_axi_wvalid || w_held != {m_axi_wdata, m_axi_wstrb, m_axi_wlast}))
        fail("W changed or withdrawn while not ready");
      if (ar_stalled && (!m_axi_arvalid || ar_held != {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize,
                                                       m_axi_arburst, m_axi_arcache, m_axi_arprot}))
        fail("AR changed or withdrawn while not ready");

      // Take handshakes
      if (m_axi_awvalid && m_axi_awready)
        take_aw();
      if (m_axi_wvalid && m_axi_wready)
        take_w();
      complete_writes();
      if (m_axi_arvalid && m_axi_arready)
        take_ar();
      if (m_axi_rvalid && m_axi_rready) begin
        r_shown = 0;
        if (m_axi_rresp != RESP_OKAY)
          axi_errors_sent++;
        if (m_axi_rlast) begin
          read_open[m_axi_rid] = 0;
          reads_open--;
          tile_state[read_tile[m_axi_rid]] = 2;
        end
      end
      if (m_axi_bvalid && m_axi_bready) begin
        b_shown = 0;
        if (m_axi_bresp != RESP_OKAY)
          axi_errors_sent++;
        write_open[m_axi_bid] = 0;
        writes_open--;
        tile_state[write_tile[m_axi_bid]] = 0;
      end

      // Record stalls
      aw_stalled = m_axi_awvalid && !m_axi_awready;
      aw_held = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awcache, m_axi_awprot};
      w_stalled = m_axi_wvalid && !m_axi_wready;
      w_held = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};
      ar_stalled = m_axi_arvalid && !m_axi_arready;
      ar_held = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst, m_axi_arcache, m_axi_arprot};
    end
  end

  // Drive readies and responses
  always @(negedge clk) begin
    int choices [$];
    int id;
    if (!rst_n) begin
      m_axi_awready = 1'b0;
      m_axi_wready = 1'b0;
      m_axi_arready = 1'b0;
      m_axi_rvalid = 1'b0;
      m_axi_bvalid = 1'b0;
    end else begin
      m_axi_awready = !axi_hold && (($urandom % 100) < aw_ready_pct);
      m_axi_wready = !axi_hold && (($urandom % 100) < w_ready_pct);
      m_axi_arready = !axi_hold && (($urandom % 100) < ar_ready_pct);

      // Pick a read beat among the IDs that are due, so IDs interleave
      if (!r_shown && (($urandom % 100) >= r_gap_pct)) begin
        choices.delete();
        for (int i = 0; i < 16; i++) begin
          if (read_open[i] && read_beat[i] < 8 && read_cycle[i] <= cycle)
            choices.push_back(i);
        end
        if (choices.size() > 0) begin
          id = choices[$urandom % choices.size()];
          m_axi_rid = 4'(id);
          m_axi_rlast = (read_beat[id] == 7);
          if (read_beat[id] == read_error_beat[id]) begin
            m_axi_rresp = RESP_SLVERR;
            m_axi_rdata = {8{$urandom}};
          end else begin
            m_axi_rresp = RESP_OKAY;
            m_axi_rdata = read_data[id][256 * read_beat[id] +: 256];
          end
          read_beat[id]++;
          r_shown = 1;
        end
      end
      m_axi_rvalid = r_shown;

      // Pick a due write response
      if (!b_shown) begin
        choices.delete();
        for (int i = 0; i < 16; i++) begin
          if (response_due[i] && response_cycle[i] <= cycle)
            choices.push_back(i);
        end
        if (choices.size() > 0) begin
          id = choices[$urandom % choices.size()];
          m_axi_bid = 4'(id);
          m_axi_bresp = response_code[id];
          response_due[id] = 0;
          b_shown = 1;
        end
      end
      m_axi_bvalid = b_shown;
    end
  end

endmodule
