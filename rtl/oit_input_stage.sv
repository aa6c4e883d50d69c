// Fragment input stage
module oit_input_stage
  import oit_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      rst_n_async,

  // Fragment stream pins
  input  logic                      frag_valid,
  output logic                      frag_ready,
  input  logic [BEAT_W-1:0]         frag_data,

  // Registered beat, with the lane port of each fragment decoded
  output logic [BEAT_W-1:0]         beat_data,
  output logic [FRAGS_PER_BEAT*BANKS*LANES_PER_BANK-1:0] beat_port,

  // Flow control and status
  input  logic                      stream_enable,
  input  logic                      crossbar_room,
  output logic                      stream_ready,
  output logic                      empty,
  output logic [3:0]                accept_count
);

  localparam int LANE_PORTS = BANKS * LANES_PER_BANK;

  logic                      ready_q;
  logic                      beat_accept;
  logic [FRAGS_PER_BEAT-1:0] beat_valid;

  // Gate the registered decision with the asynchronous reset
  assign frag_ready = ready_q & rst_n_async;
  assign beat_accept = frag_valid & frag_ready;
  assign stream_ready = ready_q;

  // Decide ready for the next cycle. The synchronizer output clears it too, so that it is known one
  // edge after rst_n falls.
  always_ff @(posedge clk) begin
    if (!rst_n || !rst_n_async) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= stream_enable & crossbar_room;
    end
  end

  // Keep covered fragments of an accepted beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      for (int i = 0; i < FRAGS_PER_BEAT; i++) begin
        beat_valid[i] <= beat_accept & frag_covered(frag_data[i*FRAG_W +: FRAG_W]);
      end
    end
  end

  // Decode the lane port of each covered fragment on entry, to keep the bank hash off the crossbar's
  // room decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_port <= '0;
    end else begin
      for (int i = 0; i < FRAGS_PER_BEAT; i++) begin
        for (int port = 0; port < LANE_PORTS; port++) begin
          beat_port[i*LANE_PORTS + port] <= beat_accept & frag_covered(frag_data[i*FRAG_W +: FRAG_W])
                                            & (frag_bank(frag_data[i*FRAG_W +: FRAG_W]) == 2'(port / LANES_PER_BANK))
                                            & (frag_lane(frag_data[i*FRAG_W +: FRAG_W]) == 2'(port % LANES_PER_BANK));
        end
      end
    end
  end

  // Capture the beat every cycle, since only valid fragments are used
  always_ff @(posedge clk) begin
    beat_data <= frag_data;
  end

  // Count covered fragments
  always_comb begin
    accept_count = '0;
    for (int i = 0; i < FRAGS_PER_BEAT; i++) begin
      accept_count = accept_count + 4'(beat_valid[i]);
    end
  end

  // Report empty only once a beat can no longer arrive after the stream was stopped
  assign empty = ~|beat_valid & ~(ready_q & ~stream_enable);

endmodule
