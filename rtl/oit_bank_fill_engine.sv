// Fill engine
module oit_bank_fill_engine
  import oit_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,

  // Head-tile read data
  input  logic                                   rdata_valid,
  input  logic [1:0]                             rdata_slot,
  input  logic [255:0]                           rdata,
  input  logic                                   rdata_err,
  output logic                                   rcredit,

  // FILL operations
  output logic [LANES_PER_BANK-1:0]              op_valid,
  output logic [LANES_PER_BANK-1:0][ENTRY_W-1:0] op_entry,
  output logic [LANES_PER_BANK-1:0][INDEX_W-1:0] op_head,
  input  logic [LANES_PER_BANK-1:0]              op_accept,

  // A slot whose 64 heads are all written
  output logic                                   land_valid,
  output logic [1:0]                             land_slot,

  output logic                                   busy
);

  localparam int PTR_W = $clog2(FILL_CREDITS - 1);
  localparam int BEAT_PIXELS = 8;
  localparam int LANE_PIXELS = BEAT_PIXELS / 2;

  // Port register
  logic         port_valid;
  logic [1:0]   port_slot;
  logic [255:0] port_data;
  logic         port_err;

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= rdata_valid;
  end

  always_ff @(posedge clk) begin
    port_slot <= rdata_slot;
    port_data <= rdata;
    port_err <= rdata_err;
  end

  // Number the rows of each slot as they arrive
  logic [SLOTS-1:0][2:0] arrival_row;
  logic [2:0]            port_row;

  assign port_row = arrival_row[port_slot];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_row
    always_ff @(posedge clk) begin
      if (!rst_n)
        arrival_row[slot] <= '0;
      else if (port_valid && port_slot == slot)
        arrival_row[slot] <= arrival_row[slot] + 3'd1;
    end
  end

  // Fill-beat buffer
  // The buffer and the work register behind it hold FILL_CREDITS beats.
  localparam int DEPTH = FILL_CREDITS - 1;

  logic [DEPTH-1:0][255:0] beat_data;
  logic [DEPTH-1:0][1:0]   beat_slot;
  logic [DEPTH-1:0][2:0]   beat_row;
  logic [DEPTH-1:0]        beat_err;
  logic [PTR_W-1:0]        beat_read;
  logic [PTR_W-1:0]        beat_write;
  logic [PTR_W:0]          beat_count;
  logic                    beat_pop;

  always_ff @(posedge clk) begin
    if (port_valid) begin
      beat_data[beat_write] <= port_data;
      beat_slot[beat_write] <= port_slot;
      beat_row[beat_write] <= port_row;
      beat_err[beat_write] <= port_err;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_read <= '0;
      beat_write <= '0;
      beat_count <= '0;
    end else begin
      if (beat_pop)
        beat_read <= (beat_read == PTR_W'(DEPTH - 1)) ? '0 : beat_read + 1'b1;
      if (port_valid)
        beat_write <= (beat_write == PTR_W'(DEPTH - 1)) ? '0 : beat_write + 1'b1;
      beat_count <= beat_count + (PTR_W + 1)'(port_valid) - (PTR_W + 1)'(beat_pop);
    end
  end

  // Work register, so the operations start from flops
  logic                           work_valid;
  logic [255:0]                   work_data;
  logic [1:0]                     work_slot;
  logic [2:0]                     work_row;
  logic                           work_err;
  logic                           work_done;
  logic [LANES_PER_BANK-1:0][2:0] lane_step;
  logic [LANES_PER_BANK-1:0]      lane_finished;

  assign work_done = work_valid && lane_finished == '1;
  assign beat_pop = beat_count != '0 && (!work_valid || work_done);

  always_ff @(posedge clk) begin
    if (!rst_n)
      work_valid <= 1'b0;
    else if (beat_pop)
      work_valid <= 1'b1;
    else if (work_done)
      work_valid <= 1'b0;
  end

  // Select the oldest buffered beat
  // The buffer holds three beats, so the select names each of them and never
  // reads past the end.
  logic [255:0] oldest_data;
  logic [1:0]   oldest_slot;
  logic [2:0]   oldest_row;
  logic         oldest_err;

  always_comb begin
    oldest_data = beat_data[0];
    oldest_slot = beat_slot[0];
    oldest_row = beat_row[0];
    oldest_err = beat_err[0];
    for (int position = 1; position < DEPTH; position++) begin
      if (beat_read == PTR_W'(position)) begin
        oldest_data = beat_data[position];
        oldest_slot = beat_slot[position];
        oldest_row = beat_row[position];
        oldest_err = beat_err[position];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      work_data <= oldest_data;
      work_slot <= oldest_slot;
      work_row <= oldest_row;
      work_err <= oldest_err;
    end
  end

  // Write the beat through the two lanes of its row
  // Lane {y[0], x[0]} takes pixels x = 2 * step + x[0] of the row.
  for (genvar lane = 0; lane < LANES_PER_BANK; lane++) begin : g_lane
    localparam logic [1:0] LANE_ID = 2'(lane);

    logic       in_row;
    logic [2:0] pixel_x;

    assign in_row = LANE_ID[1] == work_row[0];
    assign pixel_x = {lane_step[lane][1:0], LANE_ID[0]};
    assign op_valid[lane] = work_valid && in_row && lane_step[lane] != 3'(LANE_PIXELS);
    assign op_entry[lane] = {work_slot, work_row[2:1], lane_step[lane][1:0]};
    assign op_head[lane] = work_err ? '0 : work_data[32 * pixel_x +: 32];
    assign lane_finished[lane] = !in_row || lane_step[lane] == 3'(LANE_PIXELS) || (lane_step[lane] == 3'(LANE_PIXELS - 1) && op_accept[lane]);

    always_ff @(posedge clk) begin
      if (!rst_n)
        lane_step[lane] <= '0;
      else if (work_done)
        lane_step[lane] <= '0;
      else if (op_valid[lane] && op_accept[lane])
        lane_step[lane] <= lane_step[lane] + 3'd1;
    end
  end

  // Land the slot with its last row
  assign land_valid = work_done && work_row == 3'd7;
  assign land_slot = work_slot;

  always_ff @(posedge clk) begin
    if (!rst_n)
      rcredit <= 1'b0;
    else
      rcredit <= work_done;
  end

  assign busy = port_valid || beat_count != '0 || work_valid;

endmodule
