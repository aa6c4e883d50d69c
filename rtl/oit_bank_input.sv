// Lane input buffer
module oit_bank_input
  import oit_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Lane port
  input  logic                          port_valid,
  input  logic [FRAG_W-1:0]             port_frag,
  output logic                          port_credit,

  // Directory tags, and a slot claimed at this edge
  input  logic [SLOTS-1:0][TILE_W-1:0]  tags,
  input  logic                          claim_valid,
  input  logic [1:0]                    claim_slot,
  input  logic [TILE_W-1:0]             claim_tile,

  // Oldest fragment
  output logic                          cand_valid,
  output logic [FRAG_W-1:0]             cand_frag,
  output logic [SLOTS-1:0]              cand_hit,
  input  logic                          cand_take,

  output logic                          busy
);

  localparam int DEPTH = LANE_CREDITS - 1;
  localparam int PTR_W = $clog2(DEPTH);

  // Tags as they stand after this edge
  logic [SLOTS-1:0]             claim_mask;
  logic [SLOTS-1:0][TILE_W-1:0] tags_next;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_tags
    assign claim_mask[slot] = claim_valid && claim_slot == slot;
    assign tags_next[slot] = claim_mask[slot] ? claim_tile : tags[slot];
  end

  // Head register and queue behind it
  // The port loads the head directly while the buffer is empty, so a fragment
  // can issue in the cycle after it arrives. Otherwise it joins the queue.
  // Head and queue hold LANE_CREDITS fragments together.
  logic                         head_valid;
  logic [FRAG_W-1:0]            head_frag;
  logic [SLOTS-1:0]             head_hit;
  logic [DEPTH-1:0][FRAG_W-1:0] queue_frag;
  logic [PTR_W-1:0]             queue_read;
  logic [PTR_W-1:0]             queue_write;
  logic [PTR_W:0]               queue_count;
  logic                         queue_empty;
  logic                         queue_push;
  logic                         queue_pop;
  logic                         head_free;

  assign queue_empty = queue_count == '0;
  assign head_free = !head_valid || cand_take;
  assign queue_push = port_valid && !(queue_empty && !head_valid);
  assign queue_pop = head_free && !queue_empty;

  assign cand_valid = head_valid;
  assign cand_frag = head_frag;
  assign cand_hit = head_hit;

  // Select the oldest queued fragment
  // The queue holds seven entries, so the select names each of them and
  // never reads past the end.
  logic [FRAG_W-1:0] queue_head;

  always_comb begin
    queue_head = queue_frag[0];
    for (int position = 1; position < DEPTH; position++) begin
      if (queue_read == PTR_W'(position))
        queue_head = queue_frag[position];
    end
  end

  // Compare tiles on the way into the head register
  // The issue cycle then starts from registered hits. A claim at this edge
  // is taken into account, and held hits follow it.
  logic [SLOTS-1:0] port_hit;
  logic [SLOTS-1:0] queue_hit;
  logic [SLOTS-1:0] head_hit_kept;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_hit
    assign port_hit[slot] = frag_tile(port_frag) == tags_next[slot];
    assign queue_hit[slot] = frag_tile(queue_head) == tags_next[slot];
    assign head_hit_kept[slot] = claim_mask[slot] ? frag_tile(head_frag) == claim_tile : head_hit[slot];
  end

  // Advance the buffer
  always_ff @(posedge clk) begin
    if (!rst_n)
      head_valid <= 1'b0;
    else if (head_free)
      head_valid <= !queue_empty || (port_valid && !head_valid);
  end

  always_ff @(posedge clk) begin
    if (head_free && !queue_empty) begin
      head_frag <= queue_head;
      head_hit <= queue_hit;
    end else if (!head_valid) begin
      head_frag <= port_frag;
      head_hit <= port_hit;
    end else begin
      head_hit <= head_hit_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue_frag[queue_write] <= port_frag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop)
        queue_read <= (queue_read == PTR_W'(DEPTH - 1)) ? '0 : queue_read + 1'b1;
      if (queue_push)
        queue_write <= (queue_write == PTR_W'(DEPTH - 1)) ? '0 : queue_write + 1'b1;
      if (queue_push && !queue_pop)
        queue_count <= queue_count + 1'b1;
      else if (queue_pop && !queue_push)
        queue_count <= queue_count - 1'b1;
    end
  end

  // Return one credit per fragment that leaves
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_credit <= 1'b0;
    else
      port_credit <= head_valid && cand_take;
  end

  assign busy = head_valid || !queue_empty;

  // The top never sends beyond its credits
`ifndef SYNTHESIS
  // Simulation checks start once the reset has been applied at a clock edge, because a simulation may
  // start every register at a random value
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_on && rst_n && queue_push && !queue_pop)
      assert (queue_count != (PTR_W + 1)'(DEPTH));
  end
`endif

endmodule
