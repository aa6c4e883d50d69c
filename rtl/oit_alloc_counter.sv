// Node index allocation counter
module oit_alloc_counter
  import oit_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Index ports of all banks
  input  logic [BANKS-1:0]         idx_req,
  output logic [BANKS-1:0]         idx_valid,
  output logic [BANKS*INDEX_W-1:0] idx_data,

  // Configuration and status
  input  logic [INDEX_W-1:0]       pool_limit,
  input  logic                     alloc_hold,
  input  logic                     alloc_restart,
  output logic [INDEX_W-1:0]       alloc_next,
  output logic                     alloc_exhausted
);

  localparam int PENDING_W = $clog2(INDEX_CREDITS + 1);

  // One bit more than an index, so that the counter never wraps to 0
  logic [INDEX_W:0]          next_q;
  logic [PENDING_W-1:0]      pending_q [BANKS];
  logic [2:0]                granted_q;
  logic signed [INDEX_W+1:0] difference_q;
  logic [1:0]                headroom_valid_q;
  logic                      headroom_negative_q;
  logic [3:0]                headroom_q;

  logic [INDEX_W:0]          next_plus [BANKS+1];
  logic [BANKS-1:0]          requesting;
  logic [2:0]                offset [BANKS];
  logic [4:0]                headroom_plus;
  logic [4:0]                remaining;
  logic [2:0]                grantable;
  logic [BANKS-1:0]          grant;
  logic [2:0]                grant_count;
  logic [4:0]                headroom_left;

  // Form the next five candidate indices in parallel
  for (genvar k = 0; k <= BANKS; k++) begin : gen_plus
    assign next_plus[k] = next_q + (INDEX_W + 1)'(k);
  end

  // Count the indices left under the limit. The headroom register holds the
  // limit less the counter of the cycle before, so that cycle's grants are
  // taken off here.
  assign headroom_plus = {1'b0, headroom_q} + 5'd1;
  assign remaining = (headroom_plus > {2'b00, granted_q}) ? headroom_plus - {2'b00, granted_q} : 5'd0;

  always_comb begin
    if (!headroom_valid_q[1] || headroom_negative_q) begin
      grantable = 3'd0;
    end else if (remaining >= 5'd4) begin
      grantable = 3'd4;
    end else begin
      grantable = remaining[2:0];
    end
  end

  // Grant one index to each requesting bank, bank 0 first
  always_comb begin
    logic [2:0] ahead;
    ahead = '0;
    for (int b = 0; b < BANKS; b++) begin
      requesting[b] = pending_q[b] != '0;
      offset[b] = ahead;
      grant[b] = requesting[b] & ~alloc_hold & ~alloc_restart & (ahead < grantable);
      ahead = ahead + 3'(requesting[b]);
    end
  end

  always_comb begin
    grant_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      grant_count = grant_count + 3'(grant[b]);
    end
  end

  // Drive the granted indices
  for (genvar b = 0; b < BANKS; b++) begin : gen_grant
    assign idx_valid[b] = grant[b];
    assign idx_data[b*INDEX_W +: INDEX_W] = next_plus[offset[b]][INDEX_W-1:0];
  end

  // Track outstanding requests per bank
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n || alloc_restart) begin
        pending_q[b] <= '0;
      end else begin
        pending_q[b] <= pending_q[b] + PENDING_W'(idx_req[b]) - PENDING_W'(grant[b]);
      end
    end
  end

  // Step the counter
  always_ff @(posedge clk) begin
    if (!rst_n || alloc_restart) begin
      next_q <= (INDEX_W + 1)'(1);
      granted_q <= '0;
    end else begin
      next_q <= next_plus[grant_count];
      granted_q <= grant_count;
    end
  end

  // Form the headroom in two steps, the wide difference first, to keep the
  // subtraction and the saturation in separate cycles. The difference is then
  // one cycle older than the headroom, so the grants of that cycle (granted_q
  // at that time) are taken off as it is saturated. A change of pool_limit
  // takes effect two cycles later.
  assign headroom_left = (difference_q > 15) ? 5'd15 : 5'(difference_q);

  always_ff @(posedge clk) begin
    if (!rst_n || alloc_restart) begin
      difference_q <= '0;
      headroom_valid_q <= '0;
      headroom_negative_q <= 1'b1;
      headroom_q <= '0;
    end else begin
      difference_q <= signed'({2'b00, pool_limit}) - signed'({1'b0, next_q});
      headroom_valid_q <= {headroom_valid_q[0], 1'b1};
      headroom_negative_q <= (difference_q < 0) || (headroom_left < {2'b00, granted_q});
      headroom_q <= 4'(headroom_left - {2'b00, granted_q});
    end
  end

  assign alloc_next = next_q[INDEX_W-1:0];
  assign alloc_exhausted = headroom_valid_q[1] & (headroom_negative_q | (remaining == 5'd0));

endmodule
