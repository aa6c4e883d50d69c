// Eviction engine
module oit_bank_evict_engine
  import oit_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Start from the directory
  input  logic                                   start,
  input  logic [1:0]                             start_slot,
  input  logic [TILE_W-1:0]                      start_tile,
  output logic                                   ready,

  // EVICT operations
  output logic [LANES_PER_BANK-1:0]              op_valid,
  output logic [LANES_PER_BANK-1:0][ENTRY_W-1:0] op_entry,
  output logic [LANES_PER_BANK-1:0][FRAG_W-1:0]  op_frag,
  input  logic [LANES_PER_BANK-1:0]              op_accept,

  // Heads after the eviction, from the lanes
  input  logic [LANES_PER_BANK-1:0]              head_valid,
  input  logic [LANES_PER_BANK-1:0][ENTRY_W-1:0] head_entry,
  input  logic [LANES_PER_BANK-1:0][INDEX_W-1:0] head_index,

  // Head-tile write data
  output logic                                   wdata_valid,
  output logic [255:0]                           wdata,
  input  logic                                   wcredit,

  // End of the eviction, with the last beat
  output logic                                   done,
  output logic [1:0]                             done_slot,

  output logic                                   busy
);

  localparam int LANE_PIXELS = 4;
  localparam int CREDIT_W = $clog2(WBEAT_CREDITS + 1);

  logic              active;
  logic              issuing;
  logic [1:0]        slot;
  logic [TILE_W-1:0] tile;
  logic [2:0]        row;
  logic              row_done;

  // Count write-beat credits
  // An eviction starts only with every credit home, so its eight beats
  // never wait and the heads need no more than one beat of storage.
  logic                credit_in;
  logic [CREDIT_W-1:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_in <= 1'b0;
    else
      credit_in <= wcredit;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= CREDIT_W'(WBEAT_CREDITS);
    else
      credits <= credits + CREDIT_W'(credit_in) - CREDIT_W'(wdata_valid);
  end

  assign ready = !active && credits == CREDIT_W'(WBEAT_CREDITS);

  // Issue the rows in order through the two lanes of each row
  // Every head comes back a fixed time after its issue, so all heads of one
  // row arrive before any head of the next.
  logic [LANES_PER_BANK-1:0][2:0] lane_step;
  logic [LANES_PER_BANK-1:0]      lane_finished;

  for (genvar lane = 0; lane < LANES_PER_BANK; lane++) begin : g_lane
    localparam logic [1:0] LANE_ID = 2'(lane);

    logic in_row;

    assign in_row = LANE_ID[1] == row[0];
    assign op_valid[lane] = issuing && in_row && lane_step[lane] != 3'(LANE_PIXELS);
    assign op_entry[lane] = {slot, row[2:1], lane_step[lane][1:0]};
    assign op_frag[lane] = {68'd0, tile[21:11], row, tile[10:0], lane_step[lane][1:0], LANE_ID[0]};
    assign lane_finished[lane] = !in_row || lane_step[lane] == 3'(LANE_PIXELS) || (lane_step[lane] == 3'(LANE_PIXELS - 1) && op_accept[lane]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        lane_step[lane] <= '0;
      else if (row_done || start)
        lane_step[lane] <= '0;
      else if (op_valid[lane] && op_accept[lane])
        lane_step[lane] <= lane_step[lane] + 3'd1;
    end
  end

  assign row_done = issuing && lane_finished == '1;

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= start_slot;
      tile <= start_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      issuing <= 1'b0;
    else if (start)
      issuing <= 1'b1;
    else if (row_done && row == 3'd7)
      issuing <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (start)
      row <= '0;
    else if (row_done)
      row <= row + 3'd1;
  end

  // Collect the heads of a row into one beat
  logic [255:0] beat;
  logic [255:0] beat_merged;
  logic [3:0]   head_count;
  logic [3:0]   head_count_next;
  logic [2:0]   beats_sent;

  always_comb begin
    head_count_next = head_count;
    for (int lane = 0; lane < LANES_PER_BANK; lane++) begin
      if (head_valid[lane])
        head_count_next = head_count_next + 4'd1;
    end
  end

  // Decode each word's writer, to keep the word offsets constant
  always_comb begin
    beat_merged = beat;
    for (int word = 0; word < 8; word++) begin
      for (int lane = 0; lane < LANES_PER_BANK; lane++) begin
        if (head_valid[lane] && {head_entry[lane][1:0], lane[0]} == 3'(word))
          beat_merged[32 * word +: 32] = head_index[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    beat <= beat_merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      head_count <= '0;
    else if (head_count_next == 4'd8)
      head_count <= '0;
    else
      head_count <= head_count_next;
  end

  // Send each full row as a beat
  always_ff @(posedge clk) begin
    if (!rst_n)
      wdata_valid <= 1'b0;
    else
      wdata_valid <= head_count_next == 4'd8;
  end

  always_ff @(posedge clk) begin
    if (head_count_next == 4'd8)
      wdata <= beat_merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      beats_sent <= '0;
    else if (head_count_next == 4'd8)
      beats_sent <= beats_sent + 3'd1;
  end

  assign done = active && head_count_next == 4'd8 && beats_sent == 3'd7;
  assign done_slot = slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      active <= 1'b0;
    else if (start)
      active <= 1'b1;
    else if (done)
      active <= 1'b0;
  end

  assign busy = active || wdata_valid;

endmodule
