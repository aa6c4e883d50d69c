// Fill queue
module oit_bank_fill_queue
  import oit_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Fragments of tiles being filled
  input  logic                 enqueue_valid,
  input  logic [FRAG_W-1:0]    enqueue_frag,
  input  logic [1:0]           enqueue_lane,
  input  logic [1:0]           enqueue_slot,
  output logic                 full,

  // Oldest fragment, ready for replay
  output logic                 head_valid,
  output logic [FRAG_W-1:0]    head_frag,
  output logic [1:0]           head_lane,
  output logic [1:0]           head_slot,
  input  logic                 head_pop,

  output logic                 busy
);

  localparam int ENTRIES = 128;
  localparam int PTR_W = 7;
  localparam int PREFETCH = 3;
  localparam int RECORD_W = FRAG_W + 4;

  // Stage the write for the macro inputs
  logic                stage_valid;
  logic [RECORD_W-1:0] stage_record;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= enqueue_valid;
  end

  always_ff @(posedge clk) begin
    stage_record <= {enqueue_slot, enqueue_lane, enqueue_frag};
  end

  // Count staged and stored entries against the macro depth
  logic [PTR_W:0]   occupancy;
  logic [PTR_W:0]   stored;
  logic [PTR_W-1:0] write_ptr;
  logic [PTR_W-1:0] read_ptr;
  logic             read_issue;
  logic             read_returning;
  logic [1:0]       prefetch_count;

  assign full = occupancy == (PTR_W + 1)'(ENTRIES);
  assign read_issue = stored != '0 && ({1'b0, prefetch_count} + {2'b00, read_returning}) < 3'(PREFETCH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      stored <= '0;
      write_ptr <= '0;
      read_ptr <= '0;
      read_returning <= 1'b0;
    end else begin
      occupancy <= occupancy + (PTR_W + 1)'(enqueue_valid) - (PTR_W + 1)'(read_issue);
      stored <= stored + (PTR_W + 1)'(stage_valid) - (PTR_W + 1)'(read_issue);
      write_ptr <= write_ptr + PTR_W'(stage_valid);
      read_ptr <= read_ptr + PTR_W'(read_issue);
      read_returning <= read_issue;
    end
  end

  // Store each record across two macros
  logic [63:0] low_word;
  logic [63:0] high_word;

  oit_regfile_128x64 u_low (
    .clk   (clk),
    .ren   (read_issue),
    .raddr (read_ptr),
    .rdata (low_word),
    .wen   (stage_valid),
    .waddr (write_ptr),
    .wdata (stage_record[63:0])
  );

  oit_regfile_128x64 u_high (
    .clk   (clk),
    .ren   (read_issue),
    .raddr (read_ptr),
    .rdata (high_word),
    .wen   (stage_valid),
    .waddr (write_ptr),
    .wdata ({{(128 - RECORD_W){1'b0}}, stage_record[RECORD_W-1:64]})
  );

  // Prefetch into a short shift register
  // The head is always entry 0, so replay decides from flops alone.
  logic [PREFETCH-1:0][RECORD_W-1:0] prefetch_record;
  logic [RECORD_W-1:0]               read_record;
  logic [1:0]                        prefetch_left;

  assign read_record = {high_word[RECORD_W-65:0], low_word};
  assign prefetch_left = prefetch_count - 2'(head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n)
      prefetch_count <= '0;
    else
      prefetch_count <= prefetch_left + 2'(read_returning);
  end

  for (genvar position = 0; position < PREFETCH; position++) begin : g_prefetch
    if (position < PREFETCH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (read_returning && prefetch_left == position)
          prefetch_record[position] <= read_record;
        else if (head_pop)
          prefetch_record[position] <= prefetch_record[position + 1];
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (read_returning && prefetch_left == position)
          prefetch_record[position] <= read_record;
      end
    end
  end

  assign head_valid = prefetch_count != '0;
  assign head_frag = prefetch_record[0][FRAG_W-1:0];
  assign head_lane = prefetch_record[0][FRAG_W+1:FRAG_W];
  assign head_slot = prefetch_record[0][FRAG_W+3:FRAG_W+2];

  assign busy = occupancy != '0 || read_returning || head_valid;

endmodule
