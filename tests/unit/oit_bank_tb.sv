// Bank unit testbench

module oit_bank_tb;
  import oit_pkg::*;

  localparam int L = LANES_PER_BANK;

  typedef logic [63:0] word_queue_t[$];
  typedef int index_queue_t[$];

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  real  half_period = 0.5;
  longint cycle = 0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      half_period = period_ns / 2.0;
  end

  always #(half_period) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Bank ports
  logic [L-1:0]        lane_valid = '0;
  logic [L*FRAG_W-1:0] lane_data = '0;
  logic [L-1:0]        lane_credit;
  logic                idx_valid = 1'b0;
  logic [INDEX_W-1:0]  idx_data = '0;
  logic                idx_req;
  logic                node_valid;
  logic [NODE_W-1:0]   node_data;
  logic [INDEX_W-1:0]  node_index;
  logic                node_credit = 1'b0;
  logic                tile_req_valid;
  logic                tile_req_write;
  logic [1:0]          tile_req_slot;
  logic [TILE_W-1:0]   tile_req_tile;
  logic                tile_wdata_valid;
  logic [255:0]        tile_wdata;
  logic                tile_wcredit = 1'b0;
  logic                tile_rdata_valid = 1'b0;
  logic [1:0]          tile_rdata_slot = '0;
  logic [255:0]        tile_rdata = '0;
  logic                tile_rdata_err = 1'b0;
  logic                tile_rcredit;
  logic                tile_wack_valid = 1'b0;
  logic [1:0]          tile_wack_slot = '0;
  logic                cfg_flush = 1'b0;
  logic                cfg_idx_clear = 1'b0;
  logic                stat_busy;
  logic                stat_resident;
  logic                stat_idx_wait;
  logic [SCAN_CHAINS_BANK-1:0] scan_out;

  oit_bank dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out),
    .lane_valid       (lane_valid),
    .lane_data        (lane_data),
    .lane_credit      (lane_credit),
    .idx_valid        (idx_valid),
    .idx_data         (idx_data),
    .idx_req          (idx_req),
    .node_valid       (node_valid),
    .node_data        (node_data),
    .node_index       (node_index),
    .node_credit      (node_credit),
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
    .tile_wack_slot   (tile_wack_slot),
    .cfg_flush        (cfg_flush),
    .cfg_idx_clear    (cfg_idx_clear),
    .stat_busy        (stat_busy),
    .stat_resident    (stat_resident),
    .stat_idx_wait    (stat_idx_wait)
  );

  // Errors
  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR  cycle %0d: %s", cycle, message);
  endfunction

  // Knobs of the top-side model
  int  send_percent = 100;
  int  grant_percent = 100;
  int  node_credit_percent = 100;
  int  fill_delay_min = 4;
  int  fill_delay_max = 40;
  int  wack_delay_min = 4;
  int  wack_delay_max = 40;
  int  error_beat_percent = 0;
  bit  grants_on = 1'b1;
  bit  node_credits_on = 1'b1;

  // Reference: every pixel's fragments in arrival order
  word_queue_t  arrivals[int];
  index_queue_t cut_heads[int];
  int           fragment_serial = 0;

  // Lane senders
  // They start with senders_on, which is set a cycle ahead of the reset
  // release so that a fragment arrives in the first cycle after reset.
  logic [FRAG_W-1:0] lane_queue[L][$];
  int                lane_credits[L];
  bit                senders_on = 1'b0;

  function automatic int pixel_key(input logic [13:0] x, input logic [13:0] y);
    return int'({y, x});
  endfunction

  function automatic logic [TILE_W-1:0] tile_id(input int tx, input int ty);
    return {11'(ty), 11'(tx)};
  endfunction

  // Queue one fragment of tile (tx, ty) at pixel (px, py)
  task automatic push_fragment(input int tx, input int ty, input int px, input int py, input logic [31:0] depth);
    logic [13:0]       x;
    logic [13:0]       y;
    logic [FRAG_W-1:0] frag;
    int                key;
    x = 14'(tx * 8 + px);
    y = 14'(ty * 8 + py);
    fragment_serial++;
    frag = {32'(fragment_serial), depth, 3'b000, 1'b1, y, x};
    key = pixel_key(x, y);
    arrivals[key].push_back(frag[95:32]);
    lane_queue[{y[0], x[0]}].push_back(frag);
  endtask

  always @(posedge clk) begin
    for (int lane = 0; lane < L; lane++) begin
      logic sent;
      sent = 1'b0;
      if (lane_credit[lane])
        lane_credits[lane]++;
      if (lane_credits[lane] > LANE_CREDITS)
        fail($sformatf("lane %0d returned more credits than it had", lane));
      if (senders_on && lane_credits[lane] > 0 && lane_queue[lane].size() > 0 && $urandom_range(99) < send_percent) begin
        lane_data[FRAG_W * lane +: FRAG_W] <= lane_queue[lane].pop_front();
        lane_credits[lane]--;
        sent = 1'b1;
      end
      lane_valid[lane] <= sent;
    end
  end

  // Index counter model
  int     index_requests = 0;
  int     next_index = 1;
  bit     granted[int];
  longint clear_cycle = -1;
  longint first_request_after_clear = -1;
  int     requests_after_clear = 0;

  always @(posedge clk) begin
    idx_valid <= 1'b0;
    if (idx_req) begin
      index_requests++;
      if (clear_cycle >= 0) begin
        requests_after_clear++;
        if (first_request_after_clear < 0)
          first_request_after_clear = cycle;
      end
    end
    if (index_requests > INDEX_CREDITS)
      fail("bank asked for more indices than its credits");
    if (rst_n && grants_on && index_requests > 0 && $urandom_range(99) < grant_percent) begin
      idx_valid <= 1'b1;
      idx_data <= 32'(next_index);
      granted[next_index] = 1'b1;
      next_index++;
      index_requests--;
    end
  end

  // Node sink
  logic [NODE_W-1:0] node_memory[int];
  int                nodes_held = 0;
  int                nodes_written = 0;
  longint            last_node_cycle = 0;

  always @(posedge clk) begin
    node_credit <= 1'b0;
    if (node_valid) begin
      int index;
      index = int'(node_index);
      if (!granted.exists(index))
        fail($sformatf("node index %0d was not granted in this frame", index));
      if (node_memory.exists(index))
        fail($sformatf("node index %0d written twice", index));
      node_memory[index] = node_data;
      nodes_written++;
      nodes_held++;
      last_node_cycle = cycle;
      if (nodes_held > NODE_CREDITS)
        fail("bank sent a node without credit");
    end
    if (node_credits_on && nodes_held > 0 && $urandom_range(99) < node_credit_percent) begin
      node_credit <= 1'b1;
      nodes_held--;
    end
  end

  // Head-tile memory and its requests
  logic [255:0] head_rows[int];
  bit           read_busy[4];
  bit           write_busy[4];
  bit           write_waiting[int];
  longint       acked_at[int];
  int           refills_held = 0;

  typedef struct {
    int           slot;
    logic [21:0]  tile;
    longint       due;
    int           row;
  } read_job_t;

  typedef struct {
    int           slot;
    logic [21:0]  tile;
    int           beats;
  } write_job_t;

  typedef struct {
    longint       due;
    int           slot;
    logic [21:0]  tile;
  } ack_job_t;

  read_job_t  read_jobs[$];
  write_job_t write_jobs[$];
  ack_job_t   ack_jobs[$];
  longint     credit_jobs[$];
  int         fill_credits = FILL_CREDITS;
  int         wbeats_held = 0;
  int         reads_seen = 0;
  int         writes_seen = 0;
  int         error_beats = 0;

  function automatic logic [31:0] stored_head(input logic [21:0] tile, input int px, input int py);
    int key;
    key = int'(tile) * 8 + py;
    if (!head_rows.exists(key))
      return '0;
    return head_rows[key][32 * px +: 32];
  endfunction

  // Take requests
  always @(posedge clk) begin
    if (tile_req_valid) begin
      int slot;
      slot = int'(tile_req_slot);
      if (tile_req_write) begin
        if (write_busy[slot])
          fail($sformatf("second write outstanding on slot %0d", slot));
        write_busy[slot] = 1'b1;
        write_waiting[int'(tile_req_tile)] = 1'b1;
        write_jobs.push_back('{slot, tile_req_tile, 0});
        writes_seen++;
      end else begin
        if (read_busy[slot])
          fail($sformatf("second read outstanding on slot %0d", slot));
        if (write_waiting.exists(int'(tile_req_tile)))
          fail($sformatf("tile %h read before its write was acknowledged", tile_req_tile));
        if (acked_at.exists(int'(tile_req_tile)) && cycle - acked_at[int'(tile_req_tile)] <= 8)
          refills_held++;
        read_busy[slot] = 1'b1;
        read_jobs.push_back('{slot, tile_req_tile, cycle + longint'($urandom_range(fill_delay_max, fill_delay_min)), 0});
        reads_seen++;
      end
    end
  end

  // Answer fills, rows in order, slots interleaved
  always @(posedge clk) begin
    tile_rdata_valid <= 1'b0;
    tile_rdata_err <= 1'b0;
    if (tile_rcredit)
      fill_credits++;
    if (fill_credits > FILL_CREDITS)
      fail("bank returned more fill credits than it had");
    if (fill_credits > 0 && read_jobs.size() > 0) begin
      int choice;
      int ready[$];
      ready.delete();
      for (int job = 0; job < read_jobs.size(); job++) begin
        if (read_jobs[job].due <= cycle)
          ready.push_back(job);
      end
      if (ready.size() > 0) begin
        logic error_beat;
        choice = ready[$urandom_range(ready.size() - 1)];
        error_beat = $urandom_range(99) < error_beat_percent;
        tile_rdata_valid <= 1'b1;
        tile_rdata_slot <= 2'(read_jobs[choice].slot);
        tile_rdata_err <= error_beat;
        if (error_beat) begin
          tile_rdata <= {8{$urandom()}};
          error_beats++;
          for (int px = 0; px < 8; px++) begin
            logic [31:0] lost;
            lost = stored_head(read_jobs[choice].tile, px, read_jobs[choice].row);
            if (lost != 0)
              cut_heads[pixel_key(14'(read_jobs[choice].tile[10:0] * 8 + px), 14'(read_jobs[choice].tile[21:11] * 8 + read_jobs[choice].row))].push_back(int'(lost));
          end
        end else begin
          for (int px = 0; px < 8; px++)
            tile_rdata[32 * px +: 32] <= stored_head(read_jobs[choice].tile, px, read_jobs[choice].row);
        end
        fill_credits--;
        read_jobs[choice].row++;
        if (read_jobs[choice].row == 8) begin
          read_busy[read_jobs[choice].slot] = 1'b0;
          read_jobs.delete(choice);
        end
      end
    end
  end

  // Take write beats and acknowledge whole tiles
  always @(posedge clk) begin
    tile_wack_valid <= 1'b0;
    tile_wcredit <= 1'b0;
    if (tile_wdata_valid) begin
      wbeats_held++;
      credit_jobs.push_back(cycle + longint'($urandom_range(12, 1)));
      if (wbeats_held > WBEAT_CREDITS)
        fail("bank sent a write beat without credit");
      if (write_jobs.size() == 0) begin
        fail("write beat with no write request");
      end else begin
        head_rows[int'(write_jobs[0].tile) * 8 + write_jobs[0].beats] = tile_wdata;
        write_jobs[0].beats++;
        if (write_jobs[0].beats == 8) begin
          ack_jobs.push_back('{cycle + longint'($urandom_range(wack_delay_max, wack_delay_min)), write_jobs[0].slot, write_jobs[0].tile});
          void'(write_jobs.pop_front());
        end
      end
    end
    if (credit_jobs.size() > 0 && credit_jobs[0] <= cycle) begin
      void'(credit_jobs.pop_front());
      tile_wcredit <= 1'b1;
      wbeats_held--;
    end
    if (ack_jobs.size() > 0 && ack_jobs[0].due <= cycle) begin
      tile_wack_valid <= 1'b1;
      tile_wack_slot <= 2'(ack_jobs[0].slot);
      write_busy[ack_jobs[0].slot] = 1'b0;
      write_waiting.delete(int'(ack_jobs[0].tile));
      acked_at[int'(ack_jobs[0].tile)] = cycle;
      void'(ack_jobs.pop_front());
    end
  end

  // Status watch
  bit idx_wait_seen = 1'b0;

  always @(posedge clk) begin
    if (stat_idx_wait)
      idx_wait_seen = 1'b1;
  end

  // Latency of one spill at a resident tile
  longint latency_start = -1;
  longint latency_cycles = -1;

  always @(posedge clk) begin
    if (latency_start >= 0 && node_valid && latency_cycles < 0)
      latency_cycles = (cycle - 1) - latency_start;
  end

  // Outputs stay quiet from the first cycle after reset is seen
  logic rst_n_before = 1'b0;
  int   quiet_checks = 0;

  always @(posedge clk) begin
    rst_n_before <= rst_n;
  end

  always @(negedge clk) begin
    if (!rst_n_before && cycle > 1) begin
      quiet_checks++;
      if (lane_credit !== '0 || idx_req !== 1'b0 || node_valid !== 1'b0 || tile_req_valid !== 1'b0 || tile_wdata_valid !== 1'b0 || tile_rcredit !== 1'b0)
        fail("a valid or credit output is not quiet in reset");
      if (stat_busy !== 1'b0 || stat_resident !== 1'b0 || stat_idx_wait !== 1'b0)
        fail("a status output is not quiet in reset");
    end
  end

  // Drop what the top holds at a core reset
  task automatic drop_top_state();
    for (int lane = 0; lane < L; lane++) begin
      lane_queue[lane].delete();
      lane_credits[lane] = LANE_CREDITS;
    end
    index_requests = 0;
    nodes_held = 0;
    fill_credits = FILL_CREDITS;
    wbeats_held = 0;
    read_jobs.delete();
    write_jobs.delete();
    ack_jobs.delete();
    credit_jobs.delete();
    for (int slot = 0; slot < 4; slot++) begin
      read_busy[slot] = 1'b0;
      write_busy[slot] = 1'b0;
    end
    write_waiting.delete();
    acked_at.delete();
  endtask

  // Reset the bank in mid-traffic for at least two cycles
  // The frame is lost. Fragments are queued before the release, so each lane
  // sends one in the first cycle after reset.
  task automatic core_reset(input int length, input int tiles[$]);
    @(posedge clk);
    rst_n <= 1'b0;
    senders_on = 1'b0;
    @(posedge clk);
    @(negedge clk);
    drop_top_state();
    new_frame();
    $display("       cycle %0d: core reset for %0d cycles", cycle, length);
    repeat (length - 2) @(negedge clk);
    for (int lane = 0; lane < L; lane++)
      push_fragment(tiles[$urandom_range(tiles.size() - 1)], 0, 2 * $urandom_range(3) + lane % 2, 2 * $urandom_range(3) + lane / 2, 32'($urandom_range(31)));
    random_traffic(tiles, 200);
    senders_on = 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // Wait for the bank to settle
  task automatic wait_empty();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      quiet++;
      for (int lane = 0; lane < L; lane++) begin
        if (lane_queue[lane].size() != 0 || lane_credits[lane] != LANE_CREDITS)
          quiet = 0;
      end
      if (stat_busy)
        quiet = 0;
    end
  endtask

  task automatic flush_bank();
    int quiet;
    wait_empty();
    $display("       cycle %0d: flush", cycle);
    @(posedge clk);
    cfg_flush <= 1'b1;
    @(posedge clk);
    cfg_flush <= 1'b0;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      quiet++;
      if (stat_resident || ack_jobs.size() != 0 || write_jobs.size() != 0 || nodes_held != 0)
        quiet = 0;
    end
  endtask

  // Stable sort by depth, arrival order kept for equal depths
  function automatic word_queue_t stable_sort(input word_queue_t words);
    word_queue_t sorted;
    foreach (words[position]) begin
      int place;
      place = sorted.size();
      while (place > 0 && sorted[place - 1][31:0] > words[position][31:0])
        place--;
      sorted.insert(place, words[position]);
    end
    return sorted;
  endfunction

  // Walk one list from a head, oldest node first
  function automatic index_queue_t walk(input int head, input int key);
    index_queue_t nodes;
    int index;
    int steps;
    index = head;
    steps = 0;
    while (index != 0 && steps < 100000) begin
      if (!node_memory.exists(index)) begin
        fail($sformatf("pixel %h: list reaches unwritten node %0d", key, index));
        break;
      end
      nodes.push_front(index);
      index = int'(node_memory[index][223:192]);
      steps++;
    end
    return nodes;
  endfunction

  // Check every pixel against the reference
  int nodes_reached;

  task automatic check_lists();
    int pixels;
    int checked_fragments;
    pixels = 0;
    checked_fragments = 0;
    nodes_reached = 0;
    foreach (arrivals[key]) begin
      logic [13:0]  x;
      logic [13:0]  y;
      index_queue_t heads;
      index_queue_t chain;
      int           consumed;
      x = key[13:0];
      y = key[27:14];
      heads.delete();
      if (cut_heads.exists(key))
        heads = cut_heads[key];
      heads.push_back(int'(stored_head({y[13:3], x[13:3]}, int'(x[2:0]), int'(y[2:0]))));
      consumed = 0;
      foreach (heads[h]) begin
        chain = walk(heads[h], key);
        foreach (chain[n]) begin
          logic [NODE_W-1:0] node;
          int                count;
          word_queue_t       expected;
          node = node_memory[chain[n]];
          count = int'(node[253:252]);
          nodes_reached++;
          if (node[237:224] != x || node[251:238] != y || node[255:254] != 0)
            fail($sformatf("node %0d: pixel field %h, expected pixel %h", chain[n], node[255:224], key));
          if (count == 0 || consumed + count > arrivals[key].size()) begin
            fail($sformatf("pixel %h: node %0d holds %0d fragments, %0d of %0d left", key, chain[n], count, arrivals[key].size() - consumed, arrivals[key].size()));
            break;
          end
          for (int k = 0; k < count; k++)
            expected.push_back(arrivals[key][consumed + k]);
          expected = stable_sort(expected);
          for (int k = 0; k < 3; k++) begin
            logic [63:0] want;
            want = (k < count) ? expected[k] : 64'd0;
            if (node[64 * k +: 64] != want)
              fail($sformatf("pixel %h node %0d word %0d: %h, expected %h", key, chain[n], k, node[64 * k +: 64], want));
          end
          consumed += count;
        end
      end
      if (consumed != arrivals[key].size())
        fail($sformatf("pixel %h: lists hold %0d of %0d fragments", key, consumed, arrivals[key].size()));
      pixels++;
      checked_fragments += consumed;
    end
    if (nodes_reached != nodes_written)
      fail($sformatf("%0d nodes written, %0d reachable", nodes_written, nodes_reached));
    $display("       cycle %0d: checked %0d pixels, %0d fragments, %0d nodes", cycle, pixels, checked_fragments, nodes_reached);
  endtask

  // Start a new frame in the reference
  task automatic new_frame();
    arrivals.delete();
    cut_heads.delete();
    node_memory.delete();
    head_rows.delete();
    granted.delete();
    nodes_written = 0;
  endtask

  // Traffic patterns

  // Fragments of a whole tile, raster order, random depths
  task automatic sweep_tile(input int tx, input int ty, input int depth_range);
    for (int py = 0; py < 8; py++)
      for (int px = 0; px < 8; px++)
        push_fragment(tx, ty, px, py, 32'($urandom_range(depth_range)));
  endtask

  // Quads of several tiles on one quad row, interleaved
  task automatic quad_row(input int tiles[$], input int ty, input int quads);
    for (int quad = 0; quad < quads; quad++)
      foreach (tiles[t])
        for (int k = 0; k < 4; k++)
          push_fragment(tiles[t], ty, 2 * (quad % 4) + k % 2, k / 2, 32'($urandom_range(7)));
  endtask

  // Random fragments over a set of tiles
  task automatic random_traffic(input int tiles[$], input int count);
    for (int n = 0; n < count; n++) begin
      int t;
      t = $urandom_range(tiles.size() - 1);
      push_fragment(tiles[t], 0, $urandom_range(7), $urandom_range(7), 32'($urandom_range(31)));
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Runs

  task automatic run_resident();
    int p;
    // Make tile (0, 0) resident
    push_fragment(0, 0, 0, 0, 32'd5);
    wait_empty();
    $display("       cycle %0d: tile resident, same-pixel sequences", cycle);
    // P,P and equal depths
    for (int n = 0; n < 7; n++)
      push_fragment(0, 0, 1, 1, 32'd9);
    // P,Q,P and P,Q,R,P and P,Q,R,S,P in one lane
    for (int n = 0; n < 6; n++) begin
      push_fragment(0, 0, 2, 0, 32'($urandom_range(3)));
      push_fragment(0, 0, 4, 0, 32'($urandom_range(3)));
      push_fragment(0, 0, 2, 0, 32'($urandom_range(3)));
      push_fragment(0, 0, 6, 2, 32'($urandom_range(3)));
      push_fragment(0, 0, 2, 0, 32'($urandom_range(3)));
      push_fragment(0, 0, 4, 0, 32'($urandom_range(3)));
      push_fragment(0, 0, 6, 2, 32'($urandom_range(3)));
      push_fragment(0, 0, 0, 2, 32'($urandom_range(3)));
      push_fragment(0, 0, 2, 0, 32'($urandom_range(3)));
    end
    // Whole tile, several layers
    for (int layer = 0; layer < 5; layer++)
      sweep_tile(0, 0, 15);
    wait_empty();
    // Fill pixel (3, 5) to three stored fragments, then spill it alone
    p = arrivals[pixel_key(14'd3, 14'd5)].size();
    for (int n = (p == 0) ? 0 : (p - 1) % 3 + 1; n < 3; n++)
      push_fragment(0, 0, 3, 5, 32'(n));
    wait_empty();
    wait_cycles(5);
    push_fragment(0, 0, 3, 5, 32'd1);
    latency_start = cycle + 1;
    wait_empty();
    if (latency_cycles != 5)
      fail($sformatf("lane input register to node port took %0d cycles, expected 5", latency_cycles));
    $display("       node latency from the bank input register: %0d cycles", latency_cycles);
  endtask

  task automatic run_evict_refill();
    int tiles[$];
    tiles = '{0, 4, 8, 12, 16, 20};
    wack_delay_min = 60;
    wack_delay_max = 200;
    fill_delay_min = 10;
    fill_delay_max = 60;
    error_beat_percent = 5;
    for (int round = 0; round < 6; round++) begin
      foreach (tiles[t])
        sweep_tile(tiles[t], 0, 7);
      $display("       cycle %0d: round %0d queued", cycle, round);
      wait_empty();
    end
    // Touch every tile in turn, so a victim misses again soon after its eviction
    wack_delay_min = 150;
    wack_delay_max = 250;
    for (int round = 0; round < 40; round++)
      foreach (tiles[t])
        push_fragment(tiles[t], 0, $urandom_range(7), $urandom_range(7), 32'($urandom_range(7)));
  endtask

  task automatic run_five_tiles();
    int tiles[$];
    tiles = '{0, 4, 8, 12, 16};
    fill_delay_min = 80;
    fill_delay_max = 150;
    for (int round = 0; round < 8; round++)
      quad_row(tiles, 0, 8);
  endtask

  task automatic run_flush();
    int tiles[$];
    tiles = '{0, 4, 8, 12};
    random_traffic(tiles, 1500);
    flush_bank();
    check_lists();
    $display("       cycle %0d: same tiles again after the flush", cycle);
    random_traffic(tiles, 1500);
  endtask

  task automatic run_index_starvation();
    int tiles[$];
    tiles = '{0};
    grants_on = 1'b0;
    random_traffic(tiles, 600);
    wait_cycles(1500);
    if (!idx_wait_seen)
      fail("stat_idx_wait never seen while grants were held");
    if (stat_busy == 0)
      fail("bank idle while starved of indices");
    $display("       cycle %0d: grants resume", cycle);
    grants_on = 1'b1;
  endtask

  task automatic run_node_backpressure();
    int tiles[$];
    tiles = '{0, 4};
    node_credits_on = 1'b0;
    random_traffic(tiles, 2500);
    wait_cycles(3000);
    if (nodes_held != NODE_CREDITS)
      fail($sformatf("bank sent %0d nodes against %0d credits", nodes_held, NODE_CREDITS));
    $display("       cycle %0d: %0d nodes held, credits resume", cycle, nodes_held);
    node_credits_on = 1'b1;
  endtask

  task automatic run_restart();
    int tiles[$];
    tiles = '{0, 4, 8};
    random_traffic(tiles, 1000);
    flush_bank();
    check_lists();
    // Restart the frame with grants stopped
    grants_on = 1'b0;
    wait_cycles(10);
    @(posedge clk);
    cfg_idx_clear <= 1'b1;
    @(posedge clk);
    cfg_idx_clear <= 1'b0;
    clear_cycle = cycle;
    index_requests = 0;
    next_index = 1;
    new_frame();
    wait_cycles(60);
    if (first_request_after_clear < 0 || first_request_after_clear - clear_cycle < 16)
      fail($sformatf("first index request %0d cycles after the clear", first_request_after_clear - clear_cycle));
    if (requests_after_clear != INDEX_CREDITS)
      fail($sformatf("%0d index requests after the clear", requests_after_clear));
    $display("       cycle %0d: restart, first request %0d cycles after the clear, %0d requests", cycle, first_request_after_clear - clear_cycle, requests_after_clear);
    grants_on = 1'b1;
    random_traffic(tiles, 1000);
  endtask

  task automatic run_core_reset();
    int tiles[$];
    tiles = '{0, 4, 8, 12, 16};
    error_beat_percent = 3;
    fill_delay_min = 4;
    fill_delay_max = 60;
    wack_delay_min = 4;
    wack_delay_max = 60;
    for (int round = 0; round < 6; round++) begin
      random_traffic(tiles, 600);
      wait_cycles($urandom_range(400, 10));
      core_reset((round < 2) ? 2 : $urandom_range(8, 2), tiles);
    end
    random_traffic(tiles, 600);
  endtask

  task automatic run_random();
    int tiles[$];
    tiles = '{0, 4, 8, 12, 16, 20, 24};
    send_percent = 70;
    grant_percent = 60;
    node_credit_percent = 50;
    error_beat_percent = 3;
    fill_delay_min = 4;
    fill_delay_max = 120;
    wack_delay_min = 4;
    wack_delay_max = 120;
    for (int round = 0; round < 4; round++) begin
      random_traffic(tiles, 1000);
      wait_cycles($urandom_range(400));
      tiles[0] += 28;
    end
  endtask

  // Watchdog
  initial begin
    int limit;
    limit = 400000;
    void'($value$plusargs("timeout=%d", limit));
    repeat (limit) @(posedge clk);
    $display("ERROR  watchdog after %0d cycles", limit);
    $display("BANK TEST FAIL");
    $finish;
  end

  // Sequence
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "resident";
    for (int lane = 0; lane < L; lane++)
      lane_credits[lane] = LANE_CREDITS;
    $display("       test %s", test);
    repeat (5) @(posedge clk);
    @(negedge clk);
    senders_on = 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    case (test)
      "resident": run_resident();
      "evict_refill": run_evict_refill();
      "five_tiles": run_five_tiles();
      "flush": run_flush();
      "index_starvation": run_index_starvation();
      "node_backpressure": run_node_backpressure();
      "restart": run_restart();
      "core_reset": run_core_reset();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test));
    endcase
    flush_bank();
    check_lists();
    $display("       cycle %0d: %0d fill reads, %0d held for a write acknowledge, %0d head-tile writes, %0d error beats, %0d nodes", cycle, reads_seen, refills_held, writes_seen, error_beats, nodes_written);
    $display("       %0d cycles checked quiet in reset", quiet_checks);
    if (errors == 0)
      $display("BANK TEST PASS");
    else
      $display("BANK TEST FAIL");
    $finish;
  end

endmodule
