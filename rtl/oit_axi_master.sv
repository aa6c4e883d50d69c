// AXI4 master for head tiles
module oit_axi_master
  import oit_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_n_async,
  input  logic                      scan_en,

  // Configuration and status
  input  logic [ADDR_W-1:0]         head_base,
  input  logic [3:0]                tile_pitch,
  output logic                      axi_idle,
  output logic [31:0]               axi_errors,

  // Write address and data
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

  // Write response
  input  logic [3:0]                m_axi_bid,
  input  logic [1:0]                m_axi_bresp,
  input  logic                      m_axi_bvalid,
  output logic                      m_axi_bready,

  // Read address and data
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
  output logic [1:0]                tile_wack_slot
);

  localparam int BANK_W = 2;
  localparam int OFFSET_W = 26;
  localparam int REQUEST_W = 2 + ADDR_W;

  // Fixed burst attributes
  assign m_axi_awlen = 8'd7;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot = 3'b000;
  assign m_axi_wstrb = '1;
  assign m_axi_arlen = 8'd7;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;

  // Clear the handshake flops from the synchronizer output too, so that every AXI output is known one
  // edge after rst_n falls and not only once the registered reset copy arrives
  logic reset;

  assign reset = !rst_n || !rst_n_async;

  // Per-bank request queues and write-beat buffers
  logic [BANKS-1:0]           tile_valid;
  logic [BANKS-1:0]           tile_write;
  logic [BANKS*2-1:0]         tile_slot;
  logic [BANKS*TILE_W-1:0]    tile_id;
  logic [BANKS-1:0]           request_valid;
  logic [BANKS-1:0]           request_write;
  logic [BANKS*2-1:0]         request_slot;
  logic [BANKS*OFFSET_W-1:0]  request_offset;
  logic [BANKS-1:0]           entry_valid;
  logic [BANKS-1:0]           entry_write;
  logic [BANKS*REQUEST_W-1:0] entry;
  logic [BANKS-1:0]           read_empty;
  logic [BANKS-1:0]           write_empty;
  logic [BANKS-1:0]           beats_empty;
  logic [BANKS-1:0]           beats_full;
  logic [BANKS*REQUEST_W-1:0] read_head;
  logic [BANKS*REQUEST_W-1:0] write_head;
  logic [BANKS*256-1:0]       beat_head;
  logic [BANKS-1:0]           read_pop;
  logic [BANKS-1:0]           write_pop;
  logic [BANKS-1:0]           beat_pop;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [TILE_W-1:0]   tile;
    logic [OFFSET_W-1:0] tile_x;
    logic [OFFSET_W-1:0] tile_y;

    // Register the request as it arrives from the bank edge, then form the tile offset
    // (ty << TILE_PITCH) | tx and the address in the next two cycles
    assign tile = tile_id[bank*TILE_W +: TILE_W];
    assign tile_x = OFFSET_W'(tile[10:0]);
    assign tile_y = OFFSET_W'(tile[21:11]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_valid[bank] <= 1'b0;
        request_valid[bank] <= 1'b0;
        entry_valid[bank] <= 1'b0;
      end else begin
        tile_valid[bank] <= tile_req_valid[bank];
        request_valid[bank] <= tile_valid[bank];
        entry_valid[bank] <= request_valid[bank];
      end
    end

    always_ff @(posedge clk) begin
      tile_write[bank] <= tile_req_write[bank];
      tile_slot[bank*2 +: 2] <= tile_req_slot[bank*2 +: 2];
      tile_id[bank*TILE_W +: TILE_W] <= tile_req_tile[bank*TILE_W +: TILE_W];
    end

    always_ff @(posedge clk) begin
      request_write[bank] <= tile_write[bank];
      request_slot[bank*2 +: 2] <= tile_slot[bank*2 +: 2];
      request_offset[bank*OFFSET_W +: OFFSET_W] <= (tile_y << tile_pitch) | tile_x;
    end

    // Head tile address, 256 bytes a tile
    always_ff @(posedge clk) begin
      entry_write[bank] <= request_write[bank];
      entry[bank*REQUEST_W +: REQUEST_W] <= {request_slot[bank*2 +: 2],
                                             head_base + {6'd0, request_offset[bank*OFFSET_W +: OFFSET_W], 8'd0}};
    end

    // Queue reads and writes apart, SLOTS deep each, because a bank has at most one of each outstanding per slot
    oit_axi_queue #(
      .WIDTH   (REQUEST_W),
      .DEPTH_W (2)
    ) u_read_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (entry_valid[bank] && !entry_write[bank]),
      .push_data (entry[bank*REQUEST_W +: REQUEST_W]),
      .pop       (read_pop[bank]),
      .head      (read_head[bank*REQUEST_W +: REQUEST_W]),
      .empty     (read_empty[bank]),
      .full      ()
    );

    oit_axi_queue #(
      .WIDTH   (REQUEST_W),
      .DEPTH_W (2)
    ) u_write_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (entry_valid[bank] && entry_write[bank]),
      .push_data (entry[bank*REQUEST_W +: REQUEST_W]),
      .pop       (write_pop[bank]),
      .head      (write_head[bank*REQUEST_W +: REQUEST_W]),
      .empty     (write_empty[bank]),
      .full      ()
    );

    // Write beats, WBEAT_CREDITS deep
    oit_axi_queue #(
      .WIDTH   (256),
      .DEPTH_W (3)
    ) u_beat_buffer (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (tile_wdata_valid[bank]),
      .push_data (tile_wdata[bank*256 +: 256]),
      .pop       (beat_pop[bank]),
      .head      (beat_head[bank*256 +: 256]),
      .empty     (beats_empty[bank]),
      .full      (beats_full[bank])
    );

    // Return a write credit per beat sent
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_wcredit[bank] <= 1'b0;
      end else begin
        tile_wcredit[bank] <= beat_pop[bank];
      end
    end
  end

  // Read address channel
  logic              read_grant_valid;
  logic [BANK_W-1:0] read_grant;
  logic              read_load;
  logic              read_address_valid;
  logic              read_address_done;
  logic [REQUEST_W-1:0] read_entry;

  // Load only into an empty register, so that arready drives a single flop; fills need one AR per eight beats
  assign read_address_done = m_axi_arvalid && m_axi_arready;
  assign read_load = read_grant_valid && !read_address_valid;
  assign read_entry = read_head[read_grant*REQUEST_W +: REQUEST_W];

  oit_axi_arbiter #(
    .SELECT_W (BANK_W)
  ) u_read_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (~read_empty),
    .advance     (read_load),
    .grant_valid (read_grant_valid),
    .grant_index (read_grant)
  );

  always_comb begin
    read_pop = '0;
    read_pop[read_grant] = read_load;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_address_valid <= 1'b0;
      m_axi_arid <= '0;
      m_axi_araddr <= '0;
    end else if (read_load) begin
      read_address_valid <= 1'b1;
      m_axi_arid <= {read_grant, read_entry[ADDR_W +: 2]};
      m_axi_araddr <= read_entry[ADDR_W-1:0];
    end else if (read_address_done) begin
      read_address_valid <= 1'b0;
    end
  end

  assign m_axi_arvalid = rst_n_async && read_address_valid;

  // Write burst selection, only with all eight beats buffered
  logic [BANKS-1:0]  write_ready;
  logic              write_grant_valid;
  logic [BANK_W-1:0] write_grant;
  logic              write_start;
  logic              write_active;
  logic [BANK_W-1:0] write_bank;
  logic [REQUEST_W-1:0] write_entry;

  assign write_ready = ~write_empty & beats_full;
  assign write_start = !write_active && write_grant_valid;
  assign write_entry = write_head[write_grant*REQUEST_W +: REQUEST_W];

  oit_axi_arbiter #(
    .SELECT_W (BANK_W)
  ) u_write_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (write_ready),
    .advance     (write_start),
    .grant_valid (write_grant_valid),
    .grant_index (write_grant)
  );

  always_comb begin
    write_pop = '0;
    write_pop[write_grant] = write_start;
  end

  // Write address channel
  logic write_address_valid;
  logic write_address_done;

  assign write_address_done = m_axi_awvalid && m_axi_awready;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address_valid <= 1'b0;
      m_axi_awid <= '0;
      m_axi_awaddr <= '0;
    end else if (write_start) begin
      write_address_valid <= 1'b1;
      m_axi_awid <= {write_grant, write_entry[ADDR_W +: 2]};
      m_axi_awaddr <= write_entry[ADDR_W-1:0];
    end else if (write_address_done) begin
      write_address_valid <= 1'b0;
    end
  end

  assign m_axi_awvalid = rst_n_async && write_address_valid;

  // Write data channel, the burst's beats back to back. A fetch register takes each beat from the
  // bank's buffer, because the buffers are spread over the hub. The output register drives the pins and
  // a skid register catches the fetched beat moved on while wready is low, so that no beat waits on
  // wready to be fetched.
  logic [BANKS-1:0] bank_select;
  logic [255:0] beat_next;
  logic [255:0] fetch_data;
  logic         fetch_valid;
  logic         fetch_last;
  logic         fetch_move;
  logic [255:0] skid_data;
  logic         skid_valid;
  logic         skid_last;
  logic         out_valid;
  logic         out_free;
  logic [3:0]   beats_loaded;
  logic         burst_loaded;
  logic         beat_load;
  logic         write_data_done;
  logic         write_finish;

  // Pick the bank's beat by a one-hot select, which is kept in flops beside write_bank
  always_comb begin
    beat_next = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      beat_next = beat_next | ({256{bank_select[bank]}} & beat_head[bank*256 +: 256]);
    end
  end

  assign burst_loaded = beats_loaded[3];
  assign fetch_move = fetch_valid && !skid_valid;
  assign beat_load = write_active && !burst_loaded && (!fetch_valid || fetch_move);
  assign write_data_done = m_axi_wvalid && m_axi_wready;
  assign out_free = !out_valid || write_data_done;
  assign write_finish = write_active && burst_loaded && !fetch_valid && !out_valid && !skid_valid
                        && !write_address_valid;

  always_comb begin
    beat_pop = '0;
    beat_pop[write_bank] = beat_load;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_active <= 1'b0;
      write_bank <= '0;
      bank_select <= '0;
      beats_loaded <= '0;
    end else if (write_start) begin
      write_active <= 1'b1;
      write_bank <= write_grant;
      bank_select <= BANKS'(1) << write_grant;
      beats_loaded <= '0;
    end else if (write_finish) begin
      write_active <= 1'b0;
    end else if (beat_load) begin
      beats_loaded <= beats_loaded + 1'b1;
    end
  end

  // Fetch a beat whenever the fetch register is empty or moves on
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_last <= 1'b0;
    end else if (beat_load) begin
      fetch_valid <= 1'b1;
      fetch_last <= (beats_loaded == 4'd7);
    end else if (fetch_move) begin
      fetch_valid <= 1'b0;
    end
  end

  // Move the skid beat to the output first, else take the fetched beat straight there
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      m_axi_wlast <= 1'b0;
      skid_last <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        out_valid <= 1'b1;
        m_axi_wlast <= skid_last;
      end else begin
        out_valid <= fetch_move;
        m_axi_wlast <= fetch_last;
      end
      skid_valid <= 1'b0;
    end else if (fetch_move) begin
      skid_valid <= 1'b1;
      skid_last <= fetch_last;
    end
  end

  // Gate the wide data registers, so that wready drives one clock gate. The skid register loads every
  // beat that moves on, and only counts while skid_valid is set.
  logic fetch_clk;
  logic out_clk;
  logic skid_clk;

  oit_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (beat_load),
    .test_enable (scan_en),
    .gclk        (fetch_clk)
  );

  oit_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_free),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  oit_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (fetch_move),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_data <= beat_next;
  end

  always_ff @(posedge out_clk) begin
    m_axi_wdata <= skid_valid ? skid_data : fetch_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= fetch_data;
  end

  assign m_axi_wvalid = rst_n_async && out_valid;

  // Read data to the bank named by rid[3:2], under that bank's fill credits. rready is registered and
  // low while any bank has no credit, because the rid-to-rready path does not fit the port budgets.
  logic [BANKS*3-1:0] fill_credits;
  logic [BANKS-1:0]   credit_left;
  logic [BANK_W-1:0]  read_bank;
  logic               read_data_ready;
  logic               read_data_done;

  assign read_bank = m_axi_rid[3:2];
  assign m_axi_rready = rst_n_async && read_data_ready;
  assign read_data_done = m_axi_rvalid && m_axi_rready;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_fill_credit
    logic       taken;
    logic [2:0] credits;
    logic [2:0] credits_next;

    assign taken = read_data_done && (read_bank == BANK_W'(bank));
    assign credits = fill_credits[bank*3 +: 3];
    assign credit_left[bank] = (credits_next != 3'd0);

    always_comb begin
      credits_next = credits;
      if (taken && !tile_rcredit[bank]) begin
        credits_next = credits - 1'b1;
      end else if (!taken && tile_rcredit[bank]) begin
        credits_next = credits + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_credits[bank*3 +: 3] <= 3'(FILL_CREDITS);
        tile_rdata_valid[bank] <= 1'b0;
      end else begin
        fill_credits[bank*3 +: 3] <= credits_next;
        tile_rdata_valid[bank] <= taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_data_ready <= 1'b0;
    end else begin
      read_data_ready <= &credit_left;
    end
  end

  always_ff @(posedge clk) begin
    tile_rdata <= m_axi_rdata;
    tile_rdata_slot <= m_axi_rid[1:0];
    tile_rdata_err <= m_axi_rresp[1];
  end

  // Write responses, always taken once out of reset
  logic response_ready;
  logic response_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_ready <= 1'b0;
    end else begin
      response_ready <= 1'b1;
    end
  end

  assign m_axi_bready = rst_n_async && response_ready;
  assign response_done = m_axi_bvalid && m_axi_bready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_wack_valid <= '0;
      tile_wack_slot <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        tile_wack_valid[bank] <= response_done && (m_axi_bid[3:2] == BANK_W'(bank));
      end
      tile_wack_slot <= m_axi_bid[1:0];
    end
  end

  // Error responses, counted saturating. The count is split at bit 8 with a registered carry to keep
  // the carry chain short. The upper part steps one cycle after the lower one, so the lower part is
  // read from a copy of the same age.
  logic        read_error;
  logic        write_error;
  logic [8:0]  errors_low_sum;
  logic [7:0]  errors_low;
  logic [7:0]  errors_low_seen;
  logic        errors_carry;
  logic [23:0] errors_high;
  logic        errors_saturated;
  logic        errors_overflow;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error <= 1'b0;
      write_error <= 1'b0;
    end else begin
      read_error <= read_data_done && m_axi_rresp[1];
      write_error <= response_done && m_axi_bresp[1];
    end
  end

  assign errors_low_sum = {1'b0, errors_low} + {8'd0, read_error} + {8'd0, write_error};
  assign errors_overflow = errors_saturated || ((&errors_high) && errors_low_sum[8]);

  // Saturate once the upper part is full and the lower part carries, and hold all ones from then on.
  // A carry still on its way to the upper part leaves the lower part too small to carry again in the
  // same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_low <= '0;
      errors_low_seen <= '0;
      errors_carry <= 1'b0;
      errors_high <= '0;
      errors_saturated <= 1'b0;
    end else begin
      errors_low_seen <= errors_low;
      errors_low <= errors_low_sum[7:0];
      errors_carry <= errors_low_sum[8];
      errors_saturated <= errors_overflow;
      if (errors_overflow) begin
        errors_high <= '1;
        errors_low_seen <= '1;
      end else begin
        errors_high <= errors_high + {23'd0, errors_carry};
      end
    end
  end

  assign axi_errors = {errors_high, errors_low_seen};

  // Bursts outstanding, at most one read and one write per bank and slot, counted from registered
  // handshakes to keep the AXI inputs off the counters' carry chains
  logic [4:0] reads_outstanding;
  logic [4:0] writes_outstanding;
  logic       read_issued;
  logic       read_completed;
  logic       write_issued;
  logic       write_completed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_completed <= 1'b0;
      write_issued <= 1'b0;
      write_completed <= 1'b0;
    end else begin
      read_issued <= read_address_done;
      read_completed <= read_data_done && m_axi_rlast;
      write_issued <= write_address_done;
      write_completed <= response_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_outstanding <= '0;
      writes_outstanding <= '0;
    end else begin
      if (read_issued && !read_completed) begin
        reads_outstanding <= reads_outstanding + 1'b1;
      end else if (read_completed && !read_issued) begin
        reads_outstanding <= reads_outstanding - 1'b1;
      end
      if (write_issued && !write_completed) begin
        writes_outstanding <= writes_outstanding + 1'b1;
      end else if (write_completed && !write_issued) begin
        writes_outstanding <= writes_outstanding - 1'b1;
      end
    end
  end

  // Nothing queued, buffered or outstanding
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_idle <= 1'b0;
    end else begin
      axi_idle <= !(|tile_valid) && !(|request_valid) && !(|entry_valid)
                  && (&read_empty) && (&write_empty) && (&beats_empty) && !write_active && !read_address_valid && !read_issued && !write_issued
                  && (reads_outstanding == '0) && (writes_outstanding == '0);
    end
  end

endmodule
