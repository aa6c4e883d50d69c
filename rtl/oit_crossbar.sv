// Fragment crossbar
module oit_crossbar
  import oit_pkg::*;
#(
  parameter int FIFO_DEPTH = 8
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // Registered beat and the lane port of each fragment
  input  logic [BEAT_W-1:0]                      beat_data,
  input  logic [FRAGS_PER_BEAT*BANKS*LANES_PER_BANK-1:0] beat_port,

  // Lane ports of all banks, bank b lane l at index 4b+l
  output logic [BANKS*LANES_PER_BANK-1:0]        lane_valid,
  output logic [BANKS*LANES_PER_BANK*FRAG_W-1:0] lane_data,
  input  logic [BANKS*LANES_PER_BANK-1:0]        lane_credit,

  // Flow control and status
  input  logic                                   stream_ready,
  output logic                                   room,
  output logic                                   empty
);

  localparam int LANE_PORTS = BANKS * LANES_PER_BANK;
  localparam int QUAD_FRAGS = 4;
  localparam int STORED_W = 88;

  // Drop the bits that the FIFO implies: lane, bank, coverage and reserved
  function automatic logic [STORED_W-1:0] pack_fragment(input logic [FRAG_W-1:0] frag);
    return {frag[95:32], frag[27:15], frag[13:5], frag[2:1]};
  endfunction

  function automatic logic [FRAG_W-1:0] unpack_fragment(input logic [STORED_W-1:0] stored,
                                                        input logic [1:0] bank,
                                                        input logic [1:0] lane);
    logic [12:0] y_high;
    logic [1:0]  tile_x_low;
    y_high = stored[23:11];
    tile_x_low = bank ^ y_high[3:2];
    return {stored[87:24], 3'b000, 1'b1, y_high, lane[1], stored[10:2], tile_x_low, stored[1:0], lane[0]};
  endfunction

  logic [LANE_PORTS-1:0] fifo_room;
  logic [LANE_PORTS-1:0] fifo_empty;

  for (genvar port = 0; port < LANE_PORTS; port++) begin : gen_lane
    localparam logic [1:0] BANK = 2'(port / LANES_PER_BANK);
    localparam logic [1:0] LANE = 2'(port % LANES_PER_BANK);

    logic [1:0]            in_valid;
    logic [2*STORED_W-1:0] in_data;
    logic                  out_valid;
    logic [STORED_W-1:0]   out_data;
    logic                  lane_rst_q;

    // Copy the reset for each FIFO to keep its fanout local
    always_ff @(posedge clk) begin
      lane_rst_q <= rst_n;
    end

    // Pick this lane's fragment from each quad
    for (genvar quad = 0; quad < 2; quad++) begin : gen_quad
      logic [QUAD_FRAGS-1:0] match;
      logic [STORED_W-1:0]   picked;

      always_comb begin
        match = '0;
        picked = '0;
        for (int i = 0; i < QUAD_FRAGS; i++) begin
          logic [FRAG_W-1:0] frag;
          frag = beat_data[(quad*QUAD_FRAGS+i)*FRAG_W +: FRAG_W];
          match[i] = beat_port[(quad*QUAD_FRAGS+i)*LANE_PORTS + port];
          picked = picked | ({STORED_W{match[i]}} & pack_fragment(frag));
        end
      end

      assign in_valid[quad] = |match;
      assign in_data[quad*STORED_W +: STORED_W] = picked;

      // A quad holds at most one fragment per lane. The check starts once the reset has been applied at a
      // clock edge, because a simulation may start every register at a random value
`ifndef SYNTHESIS
      logic checks_on = 1'b0;
      always_ff @(posedge clk) begin
        if (!lane_rst_q)
          checks_on <= 1'b1;
      end

      always_ff @(posedge clk) begin
        if (checks_on && lane_rst_q) begin
          assert ((match & (match - 1'b1)) == '0);
        end
      end
`endif
    end

    oit_lane_fifo #(
      .DEPTH (FIFO_DEPTH),
      .WIDTH (STORED_W)
    ) u_fifo (
      .clk           (clk),
      .rst_n         (lane_rst_q),
      .scan_en       (scan_en),
      .in_valid      (in_valid),
      .in_data       (in_data),
      .out_valid     (out_valid),
      .out_data      (out_data),
      .credit_return (lane_credit[port]),
      .stream_ready  (stream_ready),
      .room          (fifo_room[port]),
      .empty         (fifo_empty[port])
    );

    assign lane_valid[port] = out_valid;
    assign lane_data[port*FRAG_W +: FRAG_W] = unpack_fragment(out_data, BANK, LANE);
  end

  assign room = &fifo_room;
  assign empty = &fifo_empty;

endmodule
