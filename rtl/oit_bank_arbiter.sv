// Round-robin arbiter
module oit_bank_arbiter #(
  parameter int N = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [N-1:0]         request,
  input  logic                 advance,
  output logic [N-1:0]         grant,
  output logic [$clog2(N)-1:0] grant_index
);

  logic [$clog2(N)-1:0] last;
  logic [$clog2(N)-1:0] candidate;
  logic                 found;

  // Search from the requester after the last winner
  always_comb begin
    grant = '0;
    grant_index = '0;
    found = 1'b0;
    for (int offset = 1; offset <= N; offset++) begin
      candidate = last + offset[$clog2(N)-1:0];
      if (!found && request[candidate]) begin
        grant[candidate] = 1'b1;
        grant_index = candidate;
        found = 1'b1;
      end
    end
  end

  // Move the pointer to the winner
  always_ff @(posedge clk) begin
    if (!rst_n)
      last <= '1;
    else if (advance && found)
      last <= grant_index;
  end

endmodule
