// Lane unit testbench
module oit_lane_tb;
  import oit_pkg::*;

  localparam int ENTRIES = 64;
  localparam int EVICT_OFFSET = 3;
  localparam int NODE_OFFSET = 4;
  localparam int CYCLE_LIMIT = 400000;

  logic               clk = 1'b0;
  logic               rst_n;
  logic [3:0]         op_pick;
  logic [3:0][1:0]    op_kinds;
  logic [3:0][5:0]    op_entries;
  logic [95:0]        op_frag;
  logic               op_accept;
  logic               idx_want;
  logic               idx_load;
  logic [31:0]        idx_data;
  logic               node_valid;
  logic [255:0]       node_data;
  logic [31:0]        node_index;
  logic               node_pop;
  logic               evict_valid;
  logic [5:0]         evict_entry;
  logic [31:0]        evict_head;
  logic               busy;

  oit_lane dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .op_pick     (op_pick),
    .op_kinds    (op_kinds),
    .op_entries  (op_entries),
    .op_frag     (op_frag),
    .op_accept   (op_accept),
    .idx_want    (idx_want),
    .idx_load    (idx_load),
    .idx_data    (idx_data),
    .node_valid  (node_valid),
    .node_data   (node_data),
    .node_index  (node_index),
    .node_pop    (node_pop),
    .evict_valid (evict_valid),
    .evict_entry (evict_entry),
    .evict_head  (evict_head),
    .busy        (busy)
  );

  always #5 clk = ~clk;

  // Stimulus and expectations
  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  entry;
    logic [95:0] frag;
    logic [7:0]  gap;
  } op_t;

  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  index;
    logic [31:0]  due;
  } node_t;

  typedef struct packed {
    logic [5:0]  entry;
    logic [31:0] head;
    logic [31:0] due;
  } evict_t;

  op_t    plan[$];
  node_t  expected_nodes[$];
  evict_t expected_evicts[$];
  node_t  popped_nodes[$];

  // Reference model of the 64 entries
  logic [1:0]  model_count [ENTRIES];
  logic [63:0] model_words [ENTRIES][3];
  logic [31:0] model_head [ENTRIES];
  logic [27:0] model_pixel [ENTRIES];
  bit          model_loaded;
  logic [31:0] model_index;
  int          model_pending;

  int  cycle;
  int  errors;
  int  passed;
  int  failed;
  int  last_accept;
  int  last_pop;
  bit  head_seen;
  int  gap_left;
  int  next_grant;
  int  accepted_ops;
  int  stalled_cycles;
  int  node_total;

  int  pop_percent;
  int  load_percent;
  int  pop_block_until;
  int  load_block_until;
  bit  gaps_enabled;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("lane: ERROR cycle %0d: %s", cycle, message);
  endtask

  // Fragment of a pixel entry
  function automatic logic [95:0] make_frag(input logic [27:0] pixel, input logic [31:0] depth, input logic [31:0] color);
    return {color, depth, 4'b0001, pixel};
  endfunction

  function automatic logic [27:0] entry_pixel(input int entry);
    logic [13:0] x;
    logic [13:0] y;
    x = 14'(((entry & 3) << 1) | ((entry >> 4) & 3) << 3);
    y = 14'((((entry >> 2) & 3) << 1) | 14'h100);
    return {y, x};
  endfunction

  function automatic op_t make_op(input logic [1:0] kind, input int entry, input logic [31:0] depth, input logic [31:0] color);
    op_t op;
    op.kind = kind;
    op.entry = 6'(entry);
    op.gap = 8'd0;
    if (kind == OP_FILL)
      op.frag = {32'(entry), 32'hffff_ffff, 32'(color)};
    else
      op.frag = make_frag(entry_pixel(entry), depth, color);
    return op;
  endfunction

  function automatic logic [31:0] random_depth();
    if ($urandom_range(1, 0) == 1)
      return 32'($urandom_range(7, 0));
    return $urandom();
  endfunction

  // Apply an accepted operation to the model
  task automatic model_apply(input op_t op);
    int          entry;
    int          count;
    logic [63:0] word;
    node_t       node;
    evict_t      evict;
    int          position;

    entry = int'(op.entry);
    count = int'(model_count[entry]);
    word = op.frag[95:32];
    node.due = 32'(cycle + NODE_OFFSET);

    case (op.kind)
      OP_APPEND: begin
        if (count == 3) begin
          node.data = {2'b00, 2'd3, op.frag[27:0], model_head[entry],
                       model_words[entry][2], model_words[entry][1], model_words[entry][0]};
          node.index = model_index;
          expected_nodes.push_back(node);
          model_head[entry] = model_index;
          model_words[entry][0] = word;
          model_count[entry] = 2'd1;
          model_loaded = 1'b0;
          model_pending++;
        end else begin
          position = count;
          while (position > 0 && op.frag[63:32] < model_words[entry][position - 1][31:0]) begin
            model_words[entry][position] = model_words[entry][position - 1];
            position--;
          end
          model_words[entry][position] = word;
          model_count[entry] = 2'(count + 1);
        end
      end

      OP_FILL: begin
        model_head[entry] = op.frag[31:0];
        model_count[entry] = 2'd0;
      end

      OP_EVICT: begin
        if (count != 0) begin
          node.data = {2'b00, 2'(count), op.frag[27:0], model_head[entry],
                       (count == 3) ? model_words[entry][2] : 64'd0,
                       (count >= 2) ? model_words[entry][1] : 64'd0,
                       model_words[entry][0]};
          node.index = model_index;
          expected_nodes.push_back(node);
          model_head[entry] = model_index;
          model_loaded = 1'b0;
          model_pending++;
        end
        model_count[entry] = 2'd0;
        evict.entry = op.entry;
        evict.head = model_head[entry];
        evict.due = 32'(cycle + EVICT_OFFSET);
        expected_evicts.push_back(evict);
      end

      default: ;
    endcase
  endtask

  function automatic bit model_spill(input op_t op);
    int count;
    count = int'(model_count[op.entry]);
    return (op.kind == OP_APPEND && count == 3) || (op.kind == OP_EVICT && count != 0);
  endfunction

  // Clear the model after a reset
  task automatic model_reset();
    for (int entry = 0; entry < ENTRIES; entry++)
      model_count[entry] = 2'd0;
    model_loaded = 1'b0;
    model_pending = 0;
    expected_nodes.delete();
    expected_evicts.delete();
    head_seen = 1'b0;
    last_pop = -100;
    last_accept = -100;
  endtask

  // Offer an operation among random candidates
  // The operation goes in a random candidate position, and the others carry
  // random kinds and entries that the lane must ignore.
  task automatic offer(input bit present, input logic [1:0] kind, input logic [5:0] entry);
    int source;
    source = $urandom_range(3, 0);
    for (int other = 0; other < 4; other++) begin
      op_kinds[other] = 2'($urandom());
      op_entries[other] = 6'($urandom());
    end
    op_pick = '0;
    if (present) begin
      op_kinds[source] = kind;
      op_entries[source] = entry;
      op_pick[source] = 1'b1;
    end
  endtask

  // One clock cycle
  // Inputs change after the falling edge and the outputs are checked just
  // before the rising edge, where the model takes the same transfers.
  task automatic tick();
    bit    present;
    bit    expect_accept;
    bit    expect_busy;
    bit    spill;
    op_t   op;
    node_t head;
    int    due;

    present = 1'b0;
    if (plan.size() > 0) begin
      op = plan[0];
      if (gaps_enabled && gap_left < 0)
        gap_left = int'(op.gap);
      if (!gaps_enabled || gap_left <= 0)
        present = 1'b1;
      else
        gap_left--;
    end

    offer(present, op.kind, op.entry);
    if (present)
      op_frag = op.frag;
    else
      op_frag = {$urandom(), $urandom(), $urandom()};

    idx_load = !model_loaded && cycle >= load_block_until && $urandom_range(99, 0) < load_percent;
    idx_data = idx_load ? 32'(next_grant) : $urandom();
    node_pop = node_valid && cycle >= pop_block_until && $urandom_range(99, 0) < pop_percent;

    #1;

    // Check the issue decision
    spill = present && model_spill(op);
    expect_accept = present && (!spill || (model_loaded && model_pending < 2));
    if (op_accept !== expect_accept)
      fail($sformatf("op_accept %b, expected %b (entry %0d kind %0d)", op_accept, expect_accept, op.entry, op.kind));
    if (idx_want !== !model_loaded)
      fail($sformatf("idx_want %b, expected %b", idx_want, !model_loaded));
    expect_busy = (cycle - last_accept <= 3) || model_pending > 0;
    if (busy !== expect_busy)
      fail($sformatf("busy %b, expected %b", busy, expect_busy));

    // Check the eviction report
    if (evict_valid === 1'b1) begin
      if (expected_evicts.size() == 0)
        fail("unexpected evict_valid");
      else begin
        if (int'(expected_evicts[0].due) != cycle)
          fail($sformatf("evict of entry %0d at cycle %0d, expected %0d", evict_entry, cycle, expected_evicts[0].due));
        if (evict_entry !== expected_evicts[0].entry || evict_head !== expected_evicts[0].head)
          fail($sformatf("evict entry %0d head %0h, expected entry %0d head %0h",
                         evict_entry, evict_head, expected_evicts[0].entry, expected_evicts[0].head));
        void'(expected_evicts.pop_front());
      end
    end else if (evict_valid !== 1'b0) begin
      fail("evict_valid unknown");
    end else if (expected_evicts.size() > 0 && int'(expected_evicts[0].due) <= cycle) begin
      fail($sformatf("evict of entry %0d missing", expected_evicts[0].entry));
      void'(expected_evicts.pop_front());
    end

    // Check the node at the FIFO head
    if (expected_nodes.size() > 0) begin
      head = expected_nodes[0];
      due = (int'(head.due) > last_pop + 1) ? int'(head.due) : last_pop + 1;
    end
    if (node_valid === 1'b1) begin
      if (expected_nodes.size() == 0)
        fail("unexpected node_valid");
      else begin
        if (!head_seen && cycle != due)
          fail($sformatf("node %0h first valid at cycle %0d, expected %0d", head.index, cycle, due));
        head_seen = 1'b1;
        if (node_data !== head.data || node_index !== head.index)
          fail($sformatf("node index %0h data %0h, expected index %0h data %0h",
                         node_index, node_data, head.index, head.data));
      end
    end else if (node_valid !== 1'b0) begin
      fail("node_valid unknown");
    end else if (expected_nodes.size() > 0 && due <= cycle) begin
      fail($sformatf("node %0h missing", head.index));
      void'(expected_nodes.pop_front());
    end

    // Take the transfers into the model
    if (op_accept === 1'b1 && present) begin
      model_apply(op);
      void'(plan.pop_front());
      gap_left = -1;
      last_accept = cycle;
      accepted_ops++;
    end else if (present) begin
      stalled_cycles++;
    end
    if (idx_load) begin
      model_loaded = 1'b1;
      model_index = 32'(next_grant);
      next_grant++;
    end
    if (node_pop) begin
      if (expected_nodes.size() > 0)
        popped_nodes.push_back(expected_nodes.pop_front());
      model_pending--;
      head_seen = 1'b0;
      last_pop = cycle;
      node_total++;
    end

    @(posedge clk);
    cycle++;
    @(negedge clk);
  endtask

  // Run the plan and drain the lane
  task automatic run_plan(input string name);
    int start_errors;
    int start_cycle;
    int start_ops;
    int start_nodes;
    int start_stalls;
    int limit;

    start_errors = errors;
    start_cycle = cycle;
    start_ops = accepted_ops;
    start_nodes = node_total;
    start_stalls = stalled_cycles;
    gap_left = -1;
    $display("lane: running %s (%0d ops)", name, plan.size());

    limit = cycle + 40 * plan.size() + 2000;
    while ((plan.size() > 0 || busy !== 1'b0 || expected_nodes.size() > 0 || expected_evicts.size() > 0) && cycle < limit)
      tick();
    if (cycle >= limit)
      fail($sformatf("%s did not drain (%0d ops left, %0d nodes expected)", name, plan.size(), expected_nodes.size()));
    plan.delete();

    if (errors == start_errors) begin
      passed++;
      $display("lane: PASS %s: %0d ops, %0d nodes, %0d stall cycles, %0d cycles", name,
               accepted_ops - start_ops, node_total - start_nodes, stalled_cycles - start_stalls, cycle - start_cycle);
    end else begin
      failed++;
      $display("lane: FAIL %s: %0d errors", name, errors - start_errors);
    end
  endtask

  task automatic set_flow(input int pops, input int loads);
    pop_percent = pops;
    load_percent = loads;
    pop_block_until = 0;
    load_block_until = 0;
    gaps_enabled = 1'b0;
  endtask

  // Fill every entry with a fresh head
  task automatic plan_fill_all();
    for (int entry = 0; entry < ENTRIES; entry++)
      plan.push_back(make_op(OP_FILL, entry, 0, 32'h1000 + 32'(entry)));
  endtask

  // Appends that make the given entry full
  task automatic plan_make_full(input int entry);
    for (int step = int'(model_count[entry]); step < 3; step++)
      plan.push_back(make_op(OP_APPEND, entry, random_depth(), $urandom()));
  endtask

  // Same-entry pattern, repeated back to back
  task automatic plan_pattern(input int entries[$], input int rounds);
    for (int round = 0; round < rounds; round++)
      foreach (entries[i])
        plan.push_back(make_op(OP_APPEND, entries[i], random_depth(), 32'(round * 16 + i)));
  endtask

  // Check the list of one pixel through its nodes
  task automatic check_chain(input logic [27:0] pixel, input logic [31:0] first_next, input int expected_count);
    logic [31:0] previous;
    int          count;
    previous = first_next;
    count = 0;
    foreach (popped_nodes[i]) begin
      if (popped_nodes[i].data[251:224] == pixel) begin
        if (popped_nodes[i].data[223:192] !== previous)
          fail($sformatf("chain node %0d next %0h, expected %0h", count, popped_nodes[i].data[223:192], previous));
        previous = popped_nodes[i].index;
        count++;
      end
    end
    if (count != expected_count)
      fail($sformatf("chain has %0d nodes, expected %0d", count, expected_count));
    $display("lane: chain of %0d nodes checked, last index %0h", count, previous);
  endtask

  // Check that equal depths keep arrival order (color holds the arrival number)
  task automatic check_equal_order(input logic [27:0] pixel);
    foreach (popped_nodes[i]) begin
      if (popped_nodes[i].data[251:224] == pixel) begin
        for (int word = 1; word < int'(popped_nodes[i].data[253:252]); word++) begin
          if (popped_nodes[i].data[64 * word + 31 -: 32] == popped_nodes[i].data[64 * word - 33 -: 32] &&
              popped_nodes[i].data[64 * word + 63 -: 32] <= popped_nodes[i].data[64 * word - 1 -: 32])
            fail($sformatf("equal depths out of order in node %0h", popped_nodes[i].index));
        end
      end
    end
  endtask

  // Reset the lane in the middle of traffic
  task automatic reset_pulse(input int length);
    rst_n = 1'b0;
    for (int step = 0; step < length; step++) begin
      logic [5:0] entry;
      entry = 6'($urandom());
      offer(1'b1, OP_APPEND, entry);
      op_frag = make_frag(entry_pixel(int'(entry)), $urandom(), $urandom());
      idx_load = 1'b0;
      node_pop = 1'b0;
      #1;
      if (op_accept !== 1'b0)
        fail("op_accept during reset");
      @(posedge clk);
      cycle++;
      @(negedge clk);
    end
    rst_n = 1'b1;
    model_reset();
  endtask

  initial begin
    int pattern[$];
    int hot[4];
    int entry;
    logic [31:0] chain_start;

    errors = 0;
    passed = 0;
    failed = 0;
    cycle = 0;
    next_grant = 1;
    accepted_ops = 0;
    stalled_cycles = 0;
    node_total = 0;
    popped_nodes.delete();
    for (int e = 0; e < ENTRIES; e++) begin
      model_head[e] = 32'd0;
      for (int w = 0; w < 3; w++)
        model_words[e][w] = 64'd0;
    end
    model_reset();
    set_flow(100, 100);

    rst_n = 1'b0;
    op_pick = '0;
    op_kinds = '0;
    op_entries = '0;
    op_frag = '0;
    idx_load = 1'b0;
    idx_data = '0;
    node_pop = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Fill the entries
    plan_fill_all();
    run_plan("fill_all");

    // P, P back to back
    pattern = '{5};
    plan_pattern(pattern, 24);
    run_plan("same_entry_pp");

    // P, Q, P
    pattern = '{6, 7, 6};
    plan_pattern(pattern, 12);
    run_plan("same_entry_pqp");

    // P, Q, R, P
    pattern = '{8, 9, 10, 8};
    plan_pattern(pattern, 12);
    run_plan("same_entry_pqrp");

    // P, Q, R, S, P
    pattern = '{11, 12, 13, 14, 11};
    plan_pattern(pattern, 12);
    run_plan("same_entry_pqrsp");

    // P, Q, R, S, P with slow index and node flow
    set_flow(50, 50);
    pattern = '{15, 16, 17, 18, 15, 15};
    plan_pattern(pattern, 20);
    run_plan("same_entry_slow_flow");
    set_flow(100, 100);

    // Spill chain on one pixel
    chain_start = model_head[20];
    popped_nodes.delete();
    pattern = '{20};
    plan_pattern(pattern, 31);
    plan.push_back(make_op(OP_EVICT, 20, 0, 0));
    run_plan("spill_chain");
    check_chain(entry_pixel(20), chain_start, 11);
    if (model_head[20] !== popped_nodes[popped_nodes.size() - 1].index)
      fail("chain head is not the last node");

    // Equal depths keep arrival order
    popped_nodes.delete();
    for (int step = 0; step < 40; step++)
      plan.push_back(make_op(OP_APPEND, 21, (step % 7 == 3) ? 32'd4 : 32'd5, 32'(step)));
    plan.push_back(make_op(OP_EVICT, 21, 0, 0));
    for (int step = 0; step < 30; step++)
      plan.push_back(make_op(OP_APPEND, (step % 2 == 0) ? 22 : 21, 32'd9, 32'(100 + step)));
    plan.push_back(make_op(OP_EVICT, 21, 0, 0));
    run_plan("equal_depths");
    check_equal_order(entry_pixel(21));

    // Index not loaded while full entries arrive back to back
    for (int e = 24; e < 28; e++)
      plan_make_full(e);
    run_plan("make_full_24_27");
    load_block_until = cycle + 40;
    pattern = '{24, 24, 25, 24, 26, 27};
    plan_pattern(pattern, 6);
    run_plan("index_stall");
    set_flow(100, 100);

    // Node FIFO full while full entries arrive back to back
    for (int e = 28; e < 32; e++)
      plan_make_full(e);
    run_plan("make_full_28_31");
    pop_block_until = cycle + 50;
    pattern = '{28, 29, 28, 30, 31, 28};
    plan_pattern(pattern, 6);
    run_plan("fifo_stall");
    set_flow(100, 100);

    // Both stalls at once, then release one after the other
    for (int e = 32; e < 36; e++)
      plan_make_full(e);
    run_plan("make_full_32_35");
    pop_block_until = cycle + 30;
    load_block_until = cycle + 60;
    pattern = '{32, 33, 32, 34, 35, 32};
    plan_pattern(pattern, 6);
    run_plan("index_and_fifo_stall");
    set_flow(100, 100);

    // FILL and EVICT interleaved with appends on other entries
    for (int step = 0; step < 600; step++) begin
      case ($urandom_range(5, 0))
        0: plan.push_back(make_op(OP_FILL, 48 + $urandom_range(15, 0), 0, $urandom()));
        1: plan.push_back(make_op(OP_EVICT, 48 + $urandom_range(15, 0), 0, 0));
        default: plan.push_back(make_op(OP_APPEND, 36 + $urandom_range(11, 0), random_depth(), $urandom()));
      endcase
    end
    run_plan("fill_evict_mix");

    // Evict every entry
    for (int e = 0; e < ENTRIES; e++)
      plan.push_back(make_op(OP_EVICT, e, 0, 0));
    run_plan("evict_all");

    // Long random runs
    for (int run = 0; run < 4; run++) begin
      set_flow($urandom_range(100, 20), $urandom_range(100, 20));
      gaps_enabled = (run % 2) == 1;
      for (int h = 0; h < 4; h++)
        hot[h] = $urandom_range(63, 0);
      for (int step = 0; step < 6000; step++) begin
        op_t op;
        entry = ($urandom_range(1, 0) == 1) ? hot[$urandom_range(3, 0)] : $urandom_range(63, 0);
        case ($urandom_range(19, 0))
          0: op = make_op(OP_FILL, entry, 0, $urandom());
          1, 2: op = make_op(OP_EVICT, entry, 0, 0);
          default: op = make_op(OP_APPEND, entry, random_depth(), $urandom());
        endcase
        op.gap = ($urandom_range(3, 0) == 0) ? 8'($urandom_range(3, 1)) : 8'd0;
        plan.push_back(op);
      end
      run_plan($sformatf("random_%0d", run));
    end
    set_flow(100, 100);

    // Reset in mid-traffic, then an operation in the first cycle after it
    for (int step = 0; step < 400; step++)
      plan.push_back(make_op(OP_APPEND, $urandom_range(3, 0), random_depth(), $urandom()));
    for (int step = 0; step < 60; step++)
      tick();
    reset_pulse(3);
    plan.delete();
    plan_fill_all();
    for (int step = 0; step < 400; step++)
      plan.push_back(make_op(OP_APPEND, $urandom_range(3, 0), random_depth(), $urandom()));
    run_plan("reset_mid_traffic");

    $display("lane: %0d ops accepted, %0d nodes, %0d indices granted", accepted_ops, node_total, next_grant - 1);
    $display("lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0 || errors != 0)
      $fatal(1, "lane: FAIL");
    $finish;
  end

  // Stop a hung run
  initial begin
    wait (cycle >= CYCLE_LIMIT);
    $display("lane: watchdog at cycle %0d", cycle);
    $fatal(1, "lane: FAIL");
  end

endmodule
