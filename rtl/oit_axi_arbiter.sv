// Round-robin arbiter
module oit_axi_arbiter #(
  parameter int SELECT_W = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [(1<<SELECT_W)-1:0] request,
  input  logic                   advance,
  output logic                   grant_valid,
  output logic [SELECT_W-1:0]    grant_index
);

  localparam int COUNT = 1 << SELECT_W;

  logic [SELECT_W-1:0] last_grant;

  // Search from the requester after the last one served
  always_comb begin
    logic [SELECT_W-1:0] candidate;
    grant_valid = 1'b0;
    grant_index = '0;
    for (int step = 1; step <= COUNT; step++) begin
      candidate = last_grant + SELECT_W'(step);
      if (!grant_valid && request[candidate]) begin
        grant_valid = 1'b1;
        grant_index = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= SELECT_W'(COUNT - 1);
    end else if (advance && grant_valid) begin
      last_grant <= grant_index;
    end
  end

endmodule
