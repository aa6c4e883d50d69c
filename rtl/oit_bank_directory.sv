// Bank tile directory
module oit_bank_directory
  import oit_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Oldest fragment of every lane
  input  logic [LANES_PER_BANK-1:0]            cand_valid,
  input  logic [LANES_PER_BANK-1:0][TILE_W-1:0] cand_tile,
  input  logic [LANES_PER_BANK-1:0][SLOTS-1:0] cand_hit,
  output logic [LANES_PER_BANK-1:0]            cand_append,
  output logic [LANES_PER_BANK-1:0]            cand_enqueue,
  output logic [LANES_PER_BANK-1:0][1:0]       cand_slot,
  output logic [SLOTS-1:0][TILE_W-1:0]         tags,
  output logic                                 claim_valid,
  output logic [1:0]                           claim_slot,
  output logic [TILE_W-1:0]                    claim_tile,

  // Fill queue traffic
  input  logic                                 enqueue_fire,
  input  logic [1:0]                           enqueue_slot,
  input  logic                                 replay_fire,
  input  logic [1:0]                           replay_slot,
  output logic [SLOTS-1:0]                     slot_landed,

  // Fill and eviction engines
  input  logic                                 land_valid,
  input  logic [1:0]                           land_slot,
  input  logic                                 evict_ready,
  output logic                                 evict_start,
  output logic [1:0]                           evict_slot,
  output logic [TILE_W-1:0]                    evict_tile,
  input  logic                                 evict_done,
  input  logic [1:0]                           evict_done_slot,
  input  logic                                 wack_valid,
  input  logic [1:0]                           wack_slot,
  input  logic                                 flush,

  // Head-tile requests
  output logic                                 tile_req_valid,
  output logic                                 tile_req_write,
  output logic [1:0]                           tile_req_slot,
  output logic [TILE_W-1:0]                    tile_req_tile,

  // Status
  output logic                                 miss_busy,
  output logic                                 fill_outstanding,
  output logic                                 resident
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILLING = 2'd1;
  localparam logic [1:0] LANDED = 2'd2;
  localparam logic [1:0] EVICTING = 2'd3;

  localparam int QUEUE_COUNT_W = 8;

  logic [SLOTS-1:0][1:0]               state;
  logic [SLOTS-1:0][QUEUE_COUNT_W-1:0] queued;
  logic [SLOTS-1:0]                    queue_clear;
  logic [SLOTS-1:0]                    write_pending;
  logic [SLOTS-1:0][TILE_W-1:0]        write_tile;
  logic                                flush_pending;

  logic [SLOTS-1:0] slot_free;
  logic [SLOTS-1:0] slot_filling;
  logic [SLOTS-1:0] slot_open;
  logic [SLOTS-1:0] slot_victim;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_state
    assign slot_free[slot] = state[slot] == FREE;
    assign slot_filling[slot] = state[slot] == FILLING;
    assign slot_landed[slot] = state[slot] == LANDED;
    assign slot_open[slot] = slot_landed[slot] && queue_clear[slot];
    assign slot_victim[slot] = slot_open[slot] && !write_pending[slot];
  end

  // Classify the oldest fragment of each lane
  // Tags of free slots are stale, so only occupied slots count as hits, and
  // no two occupied slots ever hold the same tile.
  logic [LANES_PER_BANK-1:0][SLOTS-1:0] cand_live;
  logic [LANES_PER_BANK-1:0]            cand_miss;

  for (genvar lane = 0; lane < LANES_PER_BANK; lane++) begin : g_classify
    assign cand_live[lane] = cand_hit[lane] & ~slot_free;
    assign cand_append[lane] = cand_valid[lane] && (cand_live[lane] & slot_open) != '0;
    assign cand_enqueue[lane] = cand_valid[lane] && (cand_live[lane] & slot_filling) != '0;
    assign cand_miss[lane] = cand_valid[lane] && cand_live[lane] == '0;
    assign cand_slot[lane] = {cand_live[lane][3] || cand_live[lane][2], cand_live[lane][3] || cand_live[lane][1]};
  end

  // Take one miss at a time
  logic                                  miss_active;
  logic [TILE_W-1:0]                     miss_tile;
  logic [$clog2(LANES_PER_BANK)-1:0]     miss_lane;
  logic                                  miss_capture;

  assign miss_capture = !miss_active && cand_miss != '0;

  oit_bank_arbiter #(
    .N (LANES_PER_BANK)
  ) u_miss_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (cand_miss),
    .advance     (miss_capture),
    .grant       (),
    .grant_index (miss_lane)
  );

  always_ff @(posedge clk) begin
    if (miss_capture)
      miss_tile <= cand_tile[miss_lane];
  end

  // Find a free slot and check for an unacknowledged copy of the tile
  logic [1:0] free_slot;
  logic       write_conflict;
  logic       miss_settled;

  always_comb begin
    free_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_free[slot])
        free_slot = slot[1:0];
    end
  end

  // Register the check and claim a cycle after the capture at the earliest.
  // The captured tile cannot be under eviction, so only an acknowledge can
  // change the answer meanwhile, and that only delays the claim.
  always_ff @(posedge clk) begin
    write_conflict <= 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (write_pending[slot] && write_tile[slot] == miss_tile)
        write_conflict <= 1'b1;
    end
  end

  // Claim a slot and read the tile in the same cycle
  logic claim_fire;

  assign claim_fire = miss_settled && slot_free != '0 && !write_conflict;
  assign claim_valid = claim_fire;
  assign claim_slot = free_slot;
  assign claim_tile = miss_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_active <= 1'b0;
      miss_settled <= 1'b0;
    end else if (miss_capture) begin
      miss_active <= 1'b1;
    end else if (claim_fire) begin
      miss_active <= 1'b0;
      miss_settled <= 1'b0;
    end else begin
      miss_settled <= miss_active;
    end
  end

  // Start an eviction for a miss with no free slot, or for a flush
  logic       evict_wanted;
  logic [1:0] victim_slot;

  assign evict_wanted = (miss_active && slot_free == '0) || flush_pending;
  assign evict_start = evict_wanted && !claim_fire && evict_ready && slot_victim != '0;

  oit_bank_arbiter #(
    .N (SLOTS)
  ) u_victim_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (slot_victim),
    .advance     (evict_start),
    .grant       (),
    .grant_index (victim_slot)
  );

  assign evict_slot = victim_slot;
  assign evict_tile = tags[victim_slot];

  // Register the request port
  always_ff @(posedge clk) begin
    if (!rst_n)
      tile_req_valid <= 1'b0;
    else
      tile_req_valid <= claim_fire || evict_start;
  end

  always_ff @(posedge clk) begin
    if (claim_fire) begin
      tile_req_write <= 1'b0;
      tile_req_slot <= free_slot;
      tile_req_tile <= miss_tile;
    end else if (evict_start) begin
      tile_req_write <= 1'b1;
      tile_req_slot <= victim_slot;
      tile_req_tile <= tags[victim_slot];
    end
  end

  // Step the slot states
  // Each event needs a different present state, so two never meet on a slot.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    always_ff @(posedge clk) begin
      if (!rst_n)
        state[slot] <= FREE;
      else if (claim_fire && free_slot == slot)
        state[slot] <= FILLING;
      else if (land_valid && land_slot == slot)
        state[slot] <= LANDED;
      else if (evict_start && victim_slot == slot)
        state[slot] <= EVICTING;
      else if (evict_done && evict_done_slot == slot)
        state[slot] <= FREE;
    end

    always_ff @(posedge clk) begin
      if (claim_fire && free_slot == slot)
        tags[slot] <= miss_tile;
    end

    // Count fragments of the slot in the fill queue
    // Enqueue and replay are decided late in the issue cycle, so they only
    // select among sums and flags worked out from the old count. The zero
    // flag is kept in a flop for the next issue cycle.
    logic                     enqueue_here;
    logic                     replay_here;
    logic [QUEUE_COUNT_W-1:0] queued_up;
    logic [QUEUE_COUNT_W-1:0] queued_down;
    logic                     queued_zero;
    logic                     queued_one;

    assign enqueue_here = enqueue_fire && enqueue_slot == slot;
    assign replay_here = replay_fire && replay_slot == slot;
    assign queued_up = queued[slot] + 1'b1;
    assign queued_down = queued[slot] - 1'b1;
    assign queued_zero = queued[slot] == '0;
    assign queued_one = queued[slot] == QUEUE_COUNT_W'(1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued[slot] <= '0;
        queue_clear[slot] <= 1'b1;
      end else begin
        if (enqueue_here && !replay_here)
          queued[slot] <= queued_up;
        else if (replay_here && !enqueue_here)
          queued[slot] <= queued_down;
        queue_clear[slot] <= !enqueue_here && (queued_zero || (queued_one && replay_here));
      end
    end

    // Track the eviction write until it is acknowledged
    always_ff @(posedge clk) begin
      if (!rst_n)
        write_pending[slot] <= 1'b0;
      else if (evict_done && evict_done_slot == slot)
        write_pending[slot] <= 1'b1;
      else if (wack_valid && wack_slot == slot)
        write_pending[slot] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (evict_done && evict_done_slot == slot)
        write_tile[slot] <= tags[slot];
    end
  end

  // Hold a flush until no tile is left
  always_ff @(posedge clk) begin
    if (!rst_n)
      flush_pending <= 1'b0;
    else
      flush_pending <= flush || (flush_pending && slot_free != '1);
  end

  assign miss_busy = miss_active;
  assign fill_outstanding = slot_filling != '0;
  assign resident = slot_free != '1 || write_pending != '0 || flush_pending;

endmodule
