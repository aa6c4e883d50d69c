// Fragment stream source
module oit_frag_source
  import oit_pkg::*;
  import oit_tb_pkg::*;
(
  input  logic              clk,
  output logic              frag_valid,
  input  logic              frag_ready,
  output logic [BEAT_W-1:0] frag_data
);

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    frag_valid = 1'b0;
    frag_data = '0;
  end

  // Take accepted beats into the model
  always @(posedge clk) begin
    if (frag_valid && frag_ready) begin
      if (beats.size() == 0 || beats[0] != frag_data) begin
        fail("stream beat taken that the source does not hold");
      end else begin
        void'(beats.pop_front());
        beats_accepted++;
        last_accept_cycle = cycle;
        for (int i = 0; i < 2; i++) begin
          if (beats_accepted == mark_serial[i])
            mark_cycle[i] = cycle;
        end
        oit_ref_model::ref_model::accept_beat(frag_data, cycle);
      end
    end
  end

  // Offer the next beat; a beat once offered stays until taken
  always @(negedge clk) begin
    if (frag_valid && beats.size() > 0 && frag_data == beats[0]) begin
      frag_valid = 1'b1;
    end else if (!source_hold && beats.size() > 0 && ($urandom % 100) < source_pct) begin
      frag_valid = 1'b1;
      frag_data = beats[0];
    end else begin
      frag_valid = 1'b0;
      frag_data = {24{$urandom}};
    end
  end

endmodule
