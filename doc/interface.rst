Tondern-OIT interface specification
===================================

This document gives what you see at the ports and registers of ``oit_top`` and at the partition boundary
of ``oit_bank``. Function, timing and floorplan are in the Tondern-OIT specification. Every width below
is for ``LANES_PER_BANK`` = 4.

Formats
-------

Fragment
~~~~~~~~

A fragment is 96 bits, the same on ``frag_data`` and everywhere inside.

=========  ==============================================================================
Bits       Field
=========  ==============================================================================
[13:0]     x
[27:14]    y
[28]       coverage. A fragment with 0 is dropped at the input stage and never stored.
[31:29]    reserved, ignored, written to nodes as 0
[63:32]    depth, IEEE-754 single, ordered as a 32-bit unsigned number
[95:64]    color RGBA8, R in [71:64]
=========  ==============================================================================

Depth order as an unsigned number is correct for depths of +0.0 and above, which software guarantees.

Beat and arrival order
~~~~~~~~~~~~~~~~~~~~~~

Fragment *i* (0 to 7) of a beat is ``frag_data[96*i +: 96]``. Quad 0 is fragments 0 to 3 and quad 1 is
fragments 4 to 7. Arrival order is beat order, and within a beat ascending *i*. Every pixel's fragments
are appended in arrival order. The covered fragments of each quad must lie in one aligned 2x2 quad, so
they fall in four different lanes. The fields of an uncovered fragment are ignored. The crossbar takes at
most one fragment of each quad into a lane FIFO, and a quad that breaks this rule is lost (the RTL asserts
it in simulation).

Mapping
~~~~~~~

================  ============================================================
Item              Value
================  ============================================================
tile              tx = x[13:3], ty = y[13:3], tile id = {ty, tx}, 22 bits
bank              tx[1:0] ^ ty[1:0]
lane              {y[0], x[0]}
lane entry        {slot[1:0], y[2:1], x[2:1]}
================  ============================================================

The slot is the tile's resident slot in its bank.

Stored words
~~~~~~~~~~~~

A fragment word in the lane macros and in nodes is 64 bits: depth in [31:0] and color in [63:32]. A head
word holds the head index in [31:0] (0 for an empty list) and 0 in [63:32]. The count of stored fragments
(0 to 3) is kept per entry in flops.

Sort
~~~~

Fragments are kept in ascending depth, position 0 nearest. A new fragment whose depth equals stored ones
goes after them. An append to an entry with count *c* below 3 inserts into the *c* stored fragments and
the count becomes *c* + 1. An append to an entry with count 3 sends the three stored fragments out as a
node, with ``next`` set to the old head and the index the lane reserved. The head becomes that index, the
arriving fragment is the only stored one, and the count is 1.

Node
~~~~

A node is 256 bits, stored as 32 bytes little endian in L2.

=========  ==============================================================
Bits       Field
=========  ==============================================================
[63:0]     fragment word 0 (nearest)
[127:64]   fragment word 1, 0 if the count is below 2
[191:128]  fragment word 2, 0 if the count is below 3
[223:192]  next, the index of the pixel's previous node, 0 ends the list
[237:224]  x
[251:238]  y
[253:252]  count, 1 to 3
[255:254]  0
=========  ==============================================================

A node's address is ``node_base + 32 * index``, a 40-bit sum that wraps. Index 0 is never granted. Nodes
of full arrays hold three fragments. Nodes sent out by an eviction hold the one to three fragments that the
entry had.

Head tile
~~~~~~~~~

A head tile is 256 bytes at ``head_base + 256 * ((ty << TILE_PITCH) | tx)``, a 40-bit sum, with tx below
2\ :sup:`TILE_PITCH`. The head of pixel (x[2:0], y[2:0]) is the 32-bit word at byte offset
4 * (8 * y[2:0] + x[2:0]). AXI beat *k* (0 to 7) of a head-tile burst holds row y[2:0] = *k*, with pixel
x[2:0] = *p* at bits [32p +: 32].

Walking a list
~~~~~~~~~~~~~~

After ``STATUS.IDLE``, a pixel's list starts at the head in its head tile. Walking ``next`` from there
gives its nodes from newest to oldest. Read from oldest to newest, the nodes hold the pixel's fragments
in arrival order, and each node holds its *count* fragments as a stable depth sort of those arrivals.
Every index is unique, nonzero and at most ``POOL_LIMIT`` within a frame.

oit_top ports
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 869 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asserted asynchronously
   * - ``hclk``
     - in
     - 1
     - AHB-Lite clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low, released synchronously to ``hclk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers during scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     - scan chains. 0 to 15 on ``clk``, 16 on ``hclk``. ``scan_out`` is 0 in the RTL.
   * - ``frag_valid``
     - in
     - 1
     - a beat is offered
   * - ``frag_ready``
     - out
     - 1
     - the beat is accepted at an edge where both are high. Low while ``CTRL.ENABLE`` is 0, during a
       flush, during a restart and during core reset.
   * - ``frag_data``
     - in
     - 768
     - eight fragments
   * - ``wr0_valid``, ``wr1_valid``
     - out
     - 1
     - a write beat is offered. Payload holds while valid is high and ready is low.
   * - ``wr0_ready``, ``wr1_ready``
     - in
     - 1
     - L2 takes the beat
   * - ``wr0_mask``, ``wr1_mask``
     - out
     - 2
     - bit *h* set when half *h* carries a node
   * - ``wr0_addr``, ``wr1_addr``
     - out
     - 80
     - address of half *h* at [40h +: 40]
   * - ``wr0_data``, ``wr1_data``
     - out
     - 512
     - node of half *h* at [256h +: 256]
   * - ``m_axi_awid``, ``m_axi_arid``
     - out
     - 4
     - {bank, slot}
   * - ``m_axi_awaddr``, ``m_axi_araddr``
     - out
     - 40
     - head tile address
   * - ``m_axi_awlen``, ``m_axi_arlen``
     - out
     - 8
     - always 7
   * - ``m_axi_awsize``, ``m_axi_arsize``
     - out
     - 3
     - always 5 (32 bytes)
   * - ``m_axi_awburst``, ``m_axi_arburst``
     - out
     - 2
     - always INCR
   * - ``m_axi_awcache``, ``m_axi_arcache``
     - out
     - 4
     - always 0011
   * - ``m_axi_awprot``, ``m_axi_arprot``
     - out
     - 3
     - always 000
   * - ``m_axi_awvalid``, ``m_axi_wvalid``, ``m_axi_arvalid``
     - out
     - 1
     - AXI valids
   * - ``m_axi_bready``, ``m_axi_rready``
     - out
     - 1
     - AXI readies
   * - ``m_axi_awready``, ``m_axi_wready``, ``m_axi_arready``, ``m_axi_bvalid``, ``m_axi_rvalid``
     - in
     - 1
     - AXI handshakes from L2
   * - ``m_axi_wdata``
     - out
     - 256
     - one row of a head tile
   * - ``m_axi_wstrb``
     - out
     - 32
     - all ones
   * - ``m_axi_wlast``
     - out
     - 1
     - high on beat 8
   * - ``m_axi_bid``, ``m_axi_rid``
     - in
     - 4
     - {bank, slot}
   * - ``m_axi_bresp``, ``m_axi_rresp``
     - in
     - 2
     - response
   * - ``m_axi_rdata``
     - in
     - 256
     - one row of a head tile
   * - ``m_axi_rlast``
     - in
     - 1
     - last beat of a burst
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - AHB-Lite
   * - ``ahb_haddr``
     - in
     - 8
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - AHB-Lite
   * - ``ahb_hsize``
     - in
     - 3
     - must be 2 (word)
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 1
     - AHB-Lite
   * - ``ahb_hrdata``
     - out
     - 32
     - read data

Write ports
~~~~~~~~~~~

Queue bank 0 feeds half 0 of ``wr0`` and queue bank 1 half 1. Queue banks 2 and 3 feed ``wr1`` the same
way. A beat carries one or two nodes, and a lone node never waits for a partner. The order of beats
between the two write ports is free.

AXI4 master
~~~~~~~~~~~

At most one read and one write are outstanding per ID. R beats may interleave across IDs. The eight W
beats of a burst are offered in consecutive cycles, and AW is issued only when all eight beats are
buffered. No AR for a tile is issued while a write of that tile, under any ID, has not had its B response.
Any response other than OKAY (0) or EXOKAY (1) on R or B increments ``AXI_ERRORS``. A fill beat with an
error response makes that row's heads 0, so the lists behind them are cut. A write with an error response
still counts as acknowledged.

AHB-Lite slave
~~~~~~~~~~~~~~

Only 32-bit word accesses are legal (``hsize`` 2, ``haddr[1:0]`` 0). Any other access gets the two-cycle
ERROR response and has no effect. A register access is held with wait states until the core has carried
it out, so a write has taken effect when it completes.

Registers
---------

Registers are 32-bit words in the core domain.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 67

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x00
     - CTRL
     - RW
     - [0] ENABLE, reset 0. ``frag_ready`` is low while it is 0. Work already accepted still drains to
       the write ports and AXI.
       [1] FLUSH. Writing 1 starts a flush. It reads 1 until the flush is done.
       [2] RESTART. Writing 1 starts a frame restart if ``STATUS.IDLE`` is 1, and is ignored otherwise.
       It reads 1 until the restart is done. A write of FLUSH and RESTART together while IDLE does both.
       RESTART written while a restart runs is ignored.
   * - 0x04
     - STATUS
     - RO
     - [0] IDLE, [1] FLUSHING, [2] EXHAUSTED (the counter passed ``POOL_LIMIT``), [3] RESTARTING,
       [4] IDX_WAIT (a lane waits for an index)
   * - 0x08
     - NODE_BASE_LO
     - RW
     - node_base[31:0], reset 0
   * - 0x0C
     - NODE_BASE_HI
     - RW
     - [7:0] node_base[39:32], reset 0
   * - 0x10
     - HEAD_BASE_LO
     - RW
     - head_base[31:0], reset 0. Bits [7:0] must be 0.
   * - 0x14
     - HEAD_BASE_HI
     - RW
     - [7:0] head_base[39:32], reset 0
   * - 0x18
     - POOL_LIMIT
     - RW
     - last index that may be granted, reset 0 (nothing is granted). Set it at least 48 above the
       number of nodes a frame writes, because the banks hold up to 48 indices ahead.
   * - 0x1C
     - TILE_PITCH
     - RW
     - [3:0] log2 of head tiles per row, reset 0
   * - 0x20
     - NEXT_INDEX
     - RO
     - next index the counter will grant, 1 after reset. Soon after reset or a restart it reads up to 49,
       because every bank fetches the indices it holds ahead (8 in its FIFO and one for each lane)
   * - 0x24
     - AXI_ERRORS
     - RO
     - error responses seen, saturating at 2\ :sup:`32` - 1, cleared by core reset
   * - 0x28
     - FRAGMENTS
     - RO
     - covered fragments accepted, wrapping, cleared by core reset and by RESTART
   * - 0x2C
     - ID
     - RO
     - 0x4F495401

Reads of other offsets return 0 and writes to them are ignored, both with OKAY. Writes to RO registers
and to unused bits are ignored. ``STATUS.IDLE`` is 1 when no tile is resident in any bank, the input
stage and crossbar are empty, the write-out queue and node registers are empty, both write-port output
registers are empty with their last beats accepted, and no AXI read or write is outstanding. It is 1
after reset.

oit_bank ports
--------------

Every bank port is registered inside the bank. ``L`` is ``LANES_PER_BANK``. The latency between a bank
and the top differs by bank (banks 2 and 3 have one more register each way), and nothing may depend on it.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset, already synchronized in the top
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - scan chains, ``scan_out`` 0 in the RTL
   * - ``lane_valid``
     - in
     - L
     - a fragment for lane *l* this cycle
   * - ``lane_data``
     - in
     - 96L
     - fragment of lane *l* at [96l +: 96], coverage always 1
   * - ``lane_credit``
     - out
     - L
     - one pulse per lane input buffer entry freed. 8 credits per lane after reset.
   * - ``idx_valid``
     - in
     - 1
     - a granted index
   * - ``idx_data``
     - in
     - 32
     - the index
   * - ``idx_req``
     - out
     - 1
     - one pulse per index wanted. Requested and held indices never exceed 8.
   * - ``node_valid``
     - out
     - 1
     - a node for the bank's queue bank
   * - ``node_data``
     - out
     - 256
     - node
   * - ``node_index``
     - out
     - 32
     - its index
   * - ``node_credit``
     - in
     - 1
     - one pulse per queue bank entry freed. 128 credits after reset.
   * - ``tile_req_valid``
     - out
     - 1
     - a head-tile request. The top accepts every request.
   * - ``tile_req_write``
     - out
     - 1
     - 0 for a fill read, 1 for an eviction write
   * - ``tile_req_slot``
     - out
     - 2
     - slot
   * - ``tile_req_tile``
     - out
     - 22
     - tile id
   * - ``tile_wdata_valid``
     - out
     - 1
     - one row of an eviction write. The 8 rows follow their request in order 0 to 7, and rows of
       different writes never interleave.
   * - ``tile_wdata``
     - out
     - 256
     - row
   * - ``tile_wcredit``
     - in
     - 1
     - one pulse per top write-beat buffer entry freed. 8 credits after reset.
   * - ``tile_rdata_valid``
     - in
     - 1
     - one row of a fill
   * - ``tile_rdata_slot``
     - in
     - 2
     - its slot
   * - ``tile_rdata``
     - in
     - 256
     - row. Rows of one slot arrive in order 0 to 7, and rows of different slots may interleave.
   * - ``tile_rdata_err``
     - in
     - 1
     - the row had an error response, and the bank takes its heads as 0
   * - ``tile_rcredit``
     - out
     - 1
     - one pulse per fill-beat buffer entry freed. 4 credits after reset.
   * - ``tile_wack_valid``
     - in
     - 1
     - the eviction write of a slot was acknowledged (B response, any response)
   * - ``tile_wack_slot``
     - in
     - 2
     - its slot
   * - ``cfg_flush``
     - in
     - 1
     - pulse, evict every resident tile. Sent only when the bank holds no fragment.
   * - ``cfg_idx_clear``
     - in
     - 1
     - pulse, drop the index FIFO and every lane's next index, then request 8 indices afresh after
       16 cycles
   * - ``stat_busy``
     - out
     - 1
     - a fragment is in the bank (input buffers, waiting at the directory, fill queue, lane pipelines) or
       a slot is claimed, filling or landing
   * - ``stat_resident``
     - out
     - 1
     - a tile is resident or being evicted, an eviction write is unacknowledged, or a node is in the bank
   * - ``stat_idx_wait``
     - out
     - 1
     - a lane is stalled for want of an index

A bank never has more than one read and one write outstanding per slot. Every credit counter resets to its
full value on both sides at core reset.

Collisions and their outcomes
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Requests that meet
     - Outcome
   * - Fragments of one pixel back to back, or two in one beat
     - They are appended in arrival order, the lower *i* first within a beat. Equal depths keep arrival
       order. Every spill links to the node before it.
   * - A FILL and an append on one lane
     - For one entry, the FILL of a tile comes before every append of that tile, because the tile lands
       only when all 64 FILL ops have issued. For different entries the order is free.
   * - A spill during an eviction
     - EVICT ops and appends of other tiles share the lane and its next-index register, and each takes
       its index at issue. Nodes of one lane leave in issue order, and across lanes the order on the
       node port is free. The head-tile write carries the heads after the partial arrays have left. Its
       nodes may reach L2 before or after the head-tile write, and both are complete at IDLE. Fragments
       of the victim that arrive during its eviction wait and then miss.
   * - A refill of a tile whose write-back is outstanding
     - The AR of the refill is issued only after the B response of that write, whichever slot the tile
       left and whichever slot it now claims. Its fragments wait in the fill queue meanwhile.
   * - Two or more banks at the counter in one cycle
     - Each requesting bank gets exactly one index. The indices are distinct and taken from
       ``NEXT_INDEX`` upward, which advances by the number granted. Which bank gets which index is free,
       and so is which banks get the last indices at the pool limit.
   * - A register write during a flush
     - It takes effect as written. ``NODE_BASE`` and ``HEAD_BASE`` must not change while FLUSHING,
       because each write-out uses whichever value it saw. Writing FLUSH again has no effect, RESTART is
       ignored, and ``frag_ready`` follows the ENABLE value written once the flush is done.
   * - A flush racing a slow fill
     - The flush waits. ``cfg_flush`` is sent only after the fill has landed and its queued fragments
       have replayed, so FLUSH reads 1 until that tile too has been written back and acknowledged.
   * - A fragment in the corridor when a flush starts
     - ``cfg_flush`` waits until its credit is home and ``stat_busy`` has been seen low after that.
   * - Write ports held not ready at the end of a flush
     - IDLE and the end of FLUSH wait until both write-port output registers have their last beats
       accepted.
   * - RESTART while not IDLE
     - Ignored. RESTART reads 0.

Resets and the first cycle after them
-------------------------------------

No port accepts a transfer while the logic behind it is in reset. Any low pulse on ``rst_n``, even one
shorter than a ``clk`` cycle, resets the whole core. Both resets may be asserted together.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Outcome
   * - Core reset asserted in mid-traffic
     - ``frag_ready``, ``wr0_valid``, ``wr1_valid``, every AXI valid and both AXI readies go low without a
       clock edge. Work in flight is dropped and the frame in L2 is lost. The L2 side of the write ports
       and the AXI link is reset with it.
   * - First core cycle after core reset
     - ``frag_ready`` stays low until ENABLE is written 1, and no write-port or AXI valid is high.
       Registers hold their reset values and ``STATUS`` reads 0x5 (IDLE, and EXHAUSTED because
       ``POOL_LIMIT`` resets to 0).
   * - AHB access to a register while the core is in reset
     - Completes with ERROR and has no effect.
   * - AHB access within 12 ``hclk`` cycles after ``rst_n`` rises
     - Completes with ERROR and no effect, or normally. Either is correct, because the release crosses a
       synchronizer. A later access completes normally.
   * - Fabric reset asserted in mid-traffic
     - The core keeps running on its configuration. ``hreadyout`` is 1 and ``hresp`` OKAY while
       ``hresetn`` is low. A register write in the crossing either takes effect whole or not at all.
   * - AHB access in the first ``hclk`` cycle after ``hresetn`` rises
     - Its address phase is captured and wait states are inserted until the fabric logic has left reset.
       It then completes normally.
