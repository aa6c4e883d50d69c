// Testbench state and helpers
package oit_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import oit_pkg::*;

  typedef longint unsigned cycle_q_t [$];

  // Run control
  int errors = 0;
  int max_errors = 10;
  longint unsigned cycle = 0;
  longint unsigned max_cycles = 150000;

  // Software view of the configuration
  logic [ADDR_W-1:0] node_base = '0;
  logic [ADDR_W-1:0] head_base = '0;
  logic [31:0] pool_limit = '0;
  logic [3:0] tile_pitch = '0;

  // L2 memory, one 32-byte word per aligned byte address
  logic [255:0] l2 [longint unsigned];

  // Nodes written in this frame, by index
  longint unsigned node_cycle [int unsigned];

  // Head-tile writes and tiles touched in this frame, by tile id
  cycle_q_t evict_cycles [int unsigned];
  bit tile_touched [int unsigned];

  // Head-tile state seen at the AXI port: 0 absent, 1 filling, 2 resident, 3 written back
  int tile_state [int unsigned];
  logic [3:0] tile_fill_id [int unsigned];

  // Fragment source
  logic [BEAT_W-1:0] beats [$];
  int source_pct = 100;
  bit source_hold = 0;
  longint unsigned beats_accepted = 0;
  longint unsigned frags_accepted = 0;
  longint unsigned last_accept_cycle = 0;
  longint unsigned mark_serial [2] = '{0, 0};
  longint unsigned mark_cycle [2] = '{0, 0};
  logic [31:0] color_serial = 32'h0000_0001;
  int depth_mode = 0;

  // Write ports
  int wr_ready_pct [2] = '{100, 100};
  bit wr_hold [2] = '{0, 0};
  longint unsigned nodes_stored = 0;
  bit latency_armed = 0;
  longint unsigned latency_seen = 0;

  // Newest color of each node of one bank, in write order, while order_bank names that bank
  int order_bank = -1;
  logic [31:0] order_colors [$];

  // AXI slave
  int aw_ready_pct = 100;
  int w_ready_pct = 100;
  int ar_ready_pct = 100;
  bit axi_hold = 0;
  int read_latency_min = 4;
  int read_latency_max = 20;
  int write_latency_min = 2;
  int write_latency_max = 10;
  int r_gap_pct = 0;
  int b_error_at = -1;
  int r_error_at = -1;
  int axi_errors_sent = 0;
  int write_bursts = 0;
  int read_bursts = 0;
  int w_burst_pos = 0;
  int reads_open = 0;
  int writes_open = 0;

  // Activity on any port, for quiet detection
  int quiet_cycles = 0;

  // Report a failed check and stop after a few. The run ends at the close of the time step, so later
  // messages of that step are dropped to keep BENCH FAIL last.
  function automatic void fail(string msg);
    errors++;
    if (errors > max_errors)
      return;
    $display("ERROR cycle %0d: %s", cycle, msg);
    if (errors == max_errors) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    if (errors < max_errors)
      $display("[%0d] %s", cycle, msg);
  endfunction

  // Address helpers
  function automatic int unsigned tile_id(int unsigned tx, int unsigned ty);
    return ((ty & 32'h7FF) << 11) | (tx & 32'h7FF);
  endfunction

  function automatic int unsigned tile_bank(int unsigned tile);
    return (tile ^ (tile >> 11)) & 3;
  endfunction

  function automatic logic [ADDR_W-1:0] tile_addr(int unsigned tile);
    logic [ADDR_W-1:0] position;
    position = ADDR_W'((tile >> 11) & 32'h7FF) << tile_pitch;
    position = position | ADDR_W'(tile & 32'h7FF);
    return head_base + (position << 8);
  endfunction

  function automatic logic [ADDR_W-1:0] node_addr(logic [31:0] index);
    return node_base + (ADDR_W'(index) << 5);
  endfunction

  // Decode a head-tile address; returns 0 when it is not one
  function automatic bit decode_tile(logic [ADDR_W-1:0] addr, output int unsigned tile);
    logic [ADDR_W-1:0] offset;
    logic [ADDR_W-1:0] position;
    logic [ADDR_W-1:0] row;
    logic [ADDR_W-1:0] column;
    offset = addr - head_base;
    tile = 0;
    if (offset[7:0] != 0)
      return 0;
    position = offset >> 8;
    column = position & ((ADDR_W'(1) << tile_pitch) - 1);
    row = position >> tile_pitch;
    if (row >= 2048 || column >= 2048)
      return 0;
    tile = tile_id(int'(column), int'(row));
    return 1;
  endfunction

  function automatic logic [255:0] l2_read(logic [ADDR_W-1:0] addr);
    if (l2.exists(longint'(addr)))
      return l2[longint'(addr)];
    return '0;
  endfunction

  // Head of a pixel as L2 holds it
  function automatic logic [31:0] l2_head(int unsigned x, int unsigned y);
    logic [255:0] row;
    int unsigned tile;
    tile = tile_id(x >> 3, y >> 3);
    row = l2_read(tile_addr(tile) + ADDR_W'(32 * (y & 7)));
    return row[32 * (x & 7) +: 32];
  endfunction

  // Store one node from a write port
  function automatic void store_node(int port, int half, logic [ADDR_W-1:0] addr, logic [255:0] data);
    logic [ADDR_W-1:0] offset;
    logic [31:0] index;
    int unsigned node_x;
    int unsigned node_y;
    int unsigned bank;
    offset = addr - node_base;
    if (offset[4:0] != 0 || offset[ADDR_W-1:37] != 0) begin
      fail($sformatf("wr%0d half %0d writes %h, not a node address", port, half, addr));
      return;
    end
    index = offset[36:5];
    if (index == 0 || index > pool_limit)
      fail($sformatf("wr%0d writes node index %0d outside 1..%0d", port, index, pool_limit));
    if (node_cycle.exists(index))
      fail($sformatf("node index %0d written twice (cycles %0d and now)", index, node_cycle[index]));
    node_x = data[237:224];
    node_y = data[251:238];
    bank = tile_bank(tile_id(node_x >> 3, node_y >> 3));
    if (bank != 2 * port + half)
      fail($sformatf("node of pixel (%0d,%0d), bank %0d, came on wr%0d half %0d", node_x, node_y, bank, port, half));
    l2[longint'(addr)] = data;
    node_cycle[index] = cycle;
    nodes_stored++;
    if (int'(bank) == order_bank)
      order_colors.push_back(newest_color(data));
  endfunction

  // Colors rise in arrival order, so the newest stored fragment of a node has the highest
  function automatic logic [31:0] newest_color(logic [255:0] data);
    logic [31:0] color;
    color = '0;
    for (int i = 0; i < int'(data[253:252]); i++) begin
      if (data[64 * i + 32 +: 32] > color)
        color = data[64 * i + 32 +: 32];
    end
    return color;
  endfunction

  // Start a frame: software clears its head tiles and node pool
  function automatic void clear_memory();
    l2.delete();
    node_cycle.delete();
    evict_cycles.delete();
    tile_touched.delete();
  endfunction

  // Stimulus builders, kept in a class so that the simulator builds each once
  class stimulus;

    static function logic [31:0] pick_depth();
      logic [31:0] depth;
      case (depth_mode)
        1: depth = 32'h3F00_0000 + (($urandom % 4) << 20);
        2: depth = 32'h3F40_0000;
        default: depth = $urandom & 32'h7FFF_FFFF;
      endcase
      return depth;
    endfunction

    static function logic [FRAG_W-1:0] make_frag(int unsigned x, int unsigned y, bit covered);
      logic [FRAG_W-1:0] frag;
      frag = {$urandom, $urandom, $urandom};
      if (covered) begin
        frag[13:0] = 14'(x);
        frag[27:14] = 14'(y);
        frag[28] = 1'b1;
        frag[63:32] = pick_depth();
        frag[95:64] = color_serial;
        color_serial++;
      end else begin
        frag[28] = 1'b0;
      end
      return frag;
    endfunction

    // One quad of a tile into half of a beat. With shuffle set, the quad's pixels take its four positions in a
    // random order, which the lane mapping allows because it looks only at the pixel address.
    static function void put_quad(ref logic [BEAT_W-1:0] beat, input int half, input int unsigned tx,
                                  input int unsigned ty, input int qx, input int qy, input logic [3:0] coverage,
                                  input bit shuffle = 0);
      int order [4];
      int pick;
      int swap;
      for (int i = 0; i < 4; i++)
        order[i] = i;
      if (shuffle) begin
        for (int i = 3; i > 0; i--) begin
          pick = int'($urandom % (i + 1));
          swap = order[i];
          order[i] = order[pick];
          order[pick] = swap;
        end
      end
      for (int i = 0; i < 4; i++)
        beat[FRAG_W * (4 * half + order[i]) +: FRAG_W] = make_frag(8 * tx + 2 * qx + (i & 1),
                                                                     8 * ty + 2 * qy + (i >> 1), coverage[i]);
    endfunction

    // One sweep over a 4x4 block of tiles in raster order of quads. Layer 1 or 2 covers only the quads whose
    // index mod 3 reaches it, and one grid cell can be replaced by another tile.
    static function void push_sweep(int unsigned tx0, int unsigned ty0, int layer, int swap_cell,
                                    int unsigned swap_tx, int unsigned swap_ty);
      logic [BEAT_W-1:0] beat;
      int quad;
      int gx;
      int gy;
      int unsigned tx;
      int unsigned ty;
      bit covered;
      bit any;
      for (int qy = 0; qy < 16; qy++) begin
        for (int qx = 0; qx < 16; qx += 2) begin
          any = 0;
          for (int half = 0; half < 2; half++) begin
            quad = 16 * qy + qx + half;
            covered = (layer == 0) || ((quad % 3) >= layer);
            gx = (qx + half) / 4;
            gy = qy / 4;
            tx = tx0 + gx;
            ty = ty0 + gy;
            if (4 * gy + gx == swap_cell) begin
              tx = swap_tx;
              ty = swap_ty;
            end
            put_quad(beat, half, tx, ty, (qx + half) % 4, qy % 4, {4{covered}});
            any |= covered;
          end
          if (any)
            beats.push_back(beat);
        end
      end
    endfunction

    // Random quads over a list of tiles, each quad in a random order
    static function void push_random(int count, int unsigned tiles [$], int cover_pct);
      logic [BEAT_W-1:0] beat;
      logic [3:0] coverage;
      int unsigned tile;
      for (int n = 0; n < count; n++) begin
        for (int half = 0; half < 2; half++) begin
          tile = tiles[$urandom % tiles.size()];
          for (int i = 0; i < 4; i++)
            coverage[i] = ($urandom % 100) < cover_pct;
          put_quad(beat, half, tile & 32'h7FF, tile >> 11, $urandom % 4, $urandom % 4, coverage, 1);
        end
        beats.push_back(beat);
      end
    endfunction

    // One beat with a single fragment at position slot
    static function void push_single(int unsigned x, int unsigned y, int slot);
      logic [BEAT_W-1:0] beat;
      for (int i = 0; i < FRAGS_PER_BEAT; i++)
        beat[FRAG_W * i +: FRAG_W] = make_frag(x, y, i == slot);
      beats.push_back(beat);
    endfunction

    // Pixel (x, 8) in quad 0 with its quad mates, and in quad 1 too if twice, else a quad of tile (0, 1).
    // A quad is 2x2 pixels, so its four fragments always go to four different lanes.
    static function void push_lane_beat(int unsigned x, bit twice);
      logic [BEAT_W-1:0] beat;
      logic [3:0] coverage;
      coverage = {3'($urandom), 1'b1};
      put_quad(beat, 0, x >> 3, 1, (x & 7) >> 1, 0, coverage);
      if (twice)
        put_quad(beat, 1, x >> 3, 1, (x & 7) >> 1, 0, 4'b0001);
      else
        put_quad(beat, 1, 0, 1, $urandom % 4, $urandom % 4, 4'($urandom));
      beats.push_back(beat);
    endfunction

  endclass

endpackage
