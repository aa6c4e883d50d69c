// Crossbar lane FIFO
module oit_lane_fifo
  import oit_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int WIDTH = 88
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Up to two fragments a cycle, slot 0 older
  input  logic [1:0]         in_valid,
  input  logic [2*WIDTH-1:0] in_data,

  // Lane port launch and its credits
  output logic               out_valid,
  output logic [WIDTH-1:0]   out_data,
  input  logic               credit_return,

  // Room and status
  input  logic               stream_ready,
  output logic               room,
  output logic               empty
);

  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int CREDIT_W = $clog2(LANE_CREDITS + 1);

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [COUNT_W-1:0]   count_q;
  logic [POINTER_W-1:0] read_q;
  logic [POINTER_W-1:0] write_q;
  logic                 even_parity_q;
  logic                 odd_parity_q;
  logic [CREDIT_W-1:0]  credit_q;

  logic [WIDTH-1:0]     older_data;
  logic [WIDTH-1:0]     newer_data;
  logic [WIDTH-1:0]     first_data;
  logic                 any_in;
  logic                 stored;
  logic                 bypass;
  logic                 pop;
  logic                 write0;
  logic                 write1;
  logic [WIDTH-1:0]     write0_data;
  logic [WIDTH-1:0]     even_data;
  logic [WIDTH-1:0]     odd_data;
  logic [POINTER_W-1:0] write_next1;
  logic [POINTER_W-1:0] write_next2;
  logic [POINTER_W-1:0] read_next1;
  logic [COUNT_W-1:0]   count_next;
  logic [CREDIT_W-1:0]  credit_next;
  logic [CREDIT_W-1:0]  credit_least;
  logic [3:0]           room_by_growth;
  logic [1:0]           growth;

  assign older_data = in_data[0 +: WIDTH];
  assign newer_data = in_data[WIDTH +: WIDTH];
  assign first_data = in_valid[0] ? older_data : newer_data;
  assign any_in = |in_valid;
  assign stored = count_q != '0;

  // Launch the oldest fragment while a credit is left
  assign out_valid = (stored | any_in) & (credit_q != '0);
  assign out_data = stored ? entries[read_q] : first_data;
  assign bypass = out_valid & ~stored;
  assign pop = out_valid & stored;

  // Store what was not launched, in order
  assign write0 = bypass ? (&in_valid) : any_in;
  assign write1 = ~bypass & (&in_valid);
  assign write0_data = (in_valid[0] & ~bypass) ? older_data : newer_data;

  // Step the pointers around the ring
  assign write_next1 = (write_q == POINTER_W'(DEPTH - 1)) ? '0 : write_q + 1'b1;
  assign write_next2 = (write_next1 == POINTER_W'(DEPTH - 1)) ? '0 : write_next1 + 1'b1;
  assign read_next1 = (read_q == POINTER_W'(DEPTH - 1)) ? '0 : read_q + 1'b1;

  assign count_next = count_q + COUNT_W'(write0) + COUNT_W'(write1) - COUNT_W'(pop);
  assign credit_next = credit_q - CREDIT_W'(out_valid) + CREDIT_W'(credit_return);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      read_q <= '0;
      write_q <= '0;
      even_parity_q <= 1'b0;
      odd_parity_q <= 1'b0;
      credit_q <= CREDIT_W'(LANE_CREDITS);
    end else begin
      count_q <= count_next;
      if (pop) begin
        read_q <= read_next1;
      end
      if (write1) begin
        write_q <= write_next2;
        even_parity_q <= write_next2[0];
        odd_parity_q <= write_next2[0];
      end else if (write0) begin
        write_q <= write_next1;
        even_parity_q <= write_next1[0];
        odd_parity_q <= write_next1[0];
      end
      credit_q <= credit_next;
    end
  end

  // Select write data once per entry parity. The two entries written in one
  // cycle always differ in parity, because the depth is even. Each select
  // has its own copy of the write pointer's low bit, to keep its load small.
  assign even_data = even_parity_q ? newer_data : write0_data;
  assign odd_data = odd_parity_q ? write0_data : newer_data;

  // Clock each entry only when it is written
  for (genvar e = 0; e < DEPTH; e++) begin : gen_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = (write0 & (write_q == POINTER_W'(e))) | (write1 & (write_next1 == POINTER_W'(e)));

    oit_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    // Hold each entry in a register of its own, since a memory cannot take a clock an entry
    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= (e % 2 == 0) ? even_data : odd_data;
    end

    assign entries[e] = entry_q;
  end

  // Keep room for the beat that may be accepted now and the one after,
  // because ready is a registered decision. Launches that the stored
  // fragments and credits already ensure in those two cycles count as freed
  // entries. The answer is formed for each growth of this cycle (-1 to 2)
  // and picked last, since the growth comes from the beat late in the cycle.
  // A credit returning this cycle is not counted, because it comes from the
  // bank's port register across the die and would lengthen the ready loop.
  assign credit_least = (credit_q == '0) ? '0 : credit_q - 1'b1;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      logic [COUNT_W:0] count_after;
      logic [1:0]       sure_pops;
      count_after = {1'b0, count_q} + (COUNT_W + 1)'(g) - 1'b1;
      if (count_after >= (COUNT_W + 1)'(2) && count_after <= (COUNT_W + 1)'(DEPTH) && credit_least >= CREDIT_W'(2)) begin
        sure_pops = 2'd2;
      end else if (count_after >= (COUNT_W + 1)'(1) && count_after <= (COUNT_W + 1)'(DEPTH) && credit_least != '0) begin
        sure_pops = 2'd1;
      end else begin
        sure_pops = 2'd0;
      end
      room_by_growth[g] = count_after + (stream_ready ? (COUNT_W + 1)'(4) : (COUNT_W + 1)'(2))
                          <= (COUNT_W + 1)'(DEPTH) + (COUNT_W + 1)'(sure_pops);
    end
  end

  assign growth = 2'(write0) + 2'(write1) + (pop ? 2'd0 : 2'd1);
  assign room = room_by_growth[growth];

  assign empty = ~stored & (credit_q == CREDIT_W'(LANE_CREDITS));

  // The parity split of the write data needs an even depth
  initial begin
    assert (DEPTH % 2 == 0);
  end

endmodule
