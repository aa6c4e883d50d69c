// Flop queue
module oit_axi_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH_W = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic               empty,
  output logic               full
);

  localparam int DEPTH = 1 << DEPTH_W;

  logic [WIDTH-1:0]   entries [DEPTH];
  logic [DEPTH_W:0]   count;
  logic [DEPTH_W-1:0] write_pointer;
  logic [DEPTH_W-1:0] read_pointer;

  // Pointers and fill level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // Storage, no reset. Each entry is clocked only when it is written, so that the write pointer
  // drives one clock gate an entry and not a multiplexer on every bit.
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic entry_clk;

    oit_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == DEPTH_W'(e))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    // Hold each entry in a register of its own, since a memory cannot take a clock an entry
    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= push_data;
    end

    assign entries[e] = entry_q;
  end

  assign head = entries[read_pointer];
  assign empty = (count == '0);
  assign full = count[DEPTH_W];

  // Overflow and underflow
`ifndef SYNTHESIS
  // Simulation checks start once the reset has been applied at a clock edge, because a simulation may
  // start every register at a random value
  logic checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (rst_n !== 1'b1)
      checks_on <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(push && full && !pop));
  assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1) !(pop && empty));
`endif

endmodule
