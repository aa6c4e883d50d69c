Tondern-OIT specification
=========================

Tondern-OIT is the order-independent-transparency fragment append unit of one render backend cluster.
It takes two quads (eight fragments) a cycle from the shader export, keeps a depth-sorted array of up to
three fragments and a list head for every resident pixel, and writes every full array to L2 as a 32-byte
node linked to the pixel's previous head. It is built on ASAP7 at 1.15 GHz (869 ps) as four hardened bank
partitions under one top level.

Formats, ports, registers and the outcome of every collision are given in the Tondern-OIT interface
specification. This document covers function, structure, timing and the physical plan.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 56 20

   * - Level
     - Copies
     - Units
     - Synthesized cells
   * - ``oit_bank``
     - 4 (``u_bank0`` to ``u_bank3``)
     - port registers, lane input buffers, tile directory, fill queue, fill engine, eviction engine,
       index FIFO, four lanes, node arbiter
     - 41,826
   * - ``oit_top``
     - 1
     - input stage, crossbar with 16 lane FIFOs, port stages, allocation counter, write-out queue, two
       write ports, ``oit_control`` (AXI4 master, AHB-Lite slave, registers, crossings, flush and restart
       sequencing)
     - 84,911

The counts are those of the sign-off runs' synthesis (the bank 41,826 after its scan swap, the top 84,911
after the queue storage became one register an entry). The plan had put 50,000 and 60,000. The top came out
larger because its storage is flops: the 16 lane FIFOs of eight 88-bit entries and the AXI master's beat
buffers put about 24,000 of its 34,000 registers behind per-entry clock gates. The bank came out
smaller because its entries and node slots live in register files.

As placed, without fill and taps, a bank has 50,207 instances and 18 register files, and the top 123,370
and 20 register files (runs B8 and T12), so the block has 324,198 instances and 92 macros against the
260,000 instances planned. Clock tree, repair and hold cells make up most of the difference.

The sizing parameter is ``LANES_PER_BANK`` in ``oit_pkg``. It is 4, and the RTL is written for 4 only,
because its lane and entry mapping, slot count and widths assume four lanes. A value of 3 could never be
used, because the lane is chosen by pixel bits. Every bank is instantiated without a parameter override.

Data flow
---------

A fragment carries a 32-bit pixel address, an FP32 depth and RGBA8 color. A screen tile is 8x8 pixels.
The tile hash picks the bank and the low bits of x and y pick the lane, so the four fragments of a quad go
to four different lanes of one bank. At four lanes a lane holds 16 pixels of each of four resident tiles,
which are its 64 entries.

1. The input stage registers the 768-bit beat at the west pins, drops fragments whose coverage bit is 0,
   and writes each fragment into the crossbar FIFO of its bank and lane. ``frag_ready`` is a registered
   credit decision, so no ready path crosses the die.
2. Each of the 16 lane FIFOs takes up to two fragments a cycle (quad 0 first) and launches one a cycle to
   its bank's lane port under credits. An empty FIFO is bypassed.
3. The bank's tile directory looks up the fragment's tile (see `Tile residency`_). A fragment of a landed
   tile issues to its lane.
4. The lane reads the entry's three fragment words and its head word, inserts the fragment by depth, and
   writes the array back. Equal depths keep arrival order.
5. A fragment that finds three stored ones spills them as a node. The node holds the three fragments, the
   pixel address, the count and the old head as ``next``. The arriving fragment becomes the only entry and
   the head becomes the node's index.
6. Node indices come from the allocation counter in the top, one per bank per cycle.
7. Each bank sends at most one node a cycle to its own queue bank of the write-out queue. Write port 0
   drains queue banks 0 and 1, and write port 1 drains 2 and 3. A 512-bit beat carries one or two nodes,
   each with its own address.

Pipeline and latency
--------------------

The latency bound is 14 cycles from the edge that accepts a beat to the first cycle its node is valid on a
write port, for a resident tile, no contention and every bank. The table is the budget.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Cycle
     - Stage
     - Banks
   * - 0
     - beat registered at the west pins
     - all
   * - 1
     - bank and lane chosen, lane port launched (FIFO bypassed when empty)
     - all
   * - 2
     - corridor register
     - 2 and 3
   * - 3
     - bank input register
     - all
   * - 4
     - tile lookup, count flops read and updated, spill decided, index reserved, array read issued
     - all
   * - 5
     - array read data registered, entry compares for forwarding
     - all
   * - 6
     - forward, compare, insert, new head
     - all
   * - 7
     - array write-back, node assembled
     - all
   * - 8
     - node buffer, node port launched
     - all
   * - 9
     - corridor register
     - 2 and 3
   * - 10
     - top node register, queue bank bypassed when empty
     - all
   * - 11
     - pairing, write-port output register, valid
     - all

A single spill at bank 2 or 3 is therefore valid on its write port in cycle 11, which leaves 3 cycles of
margin. Banks 0 and 1 skip the two corridor registers. A fully covered quad that spills in four lanes of
one bank puts four nodes through one node port, so its last node leaves 3 cycles after the first. That is
contention and is not held to the bound.

The sort stage is the bank's critical loop. It selects its array from the youngest of the last three
results whose entry matches, else from the registered read. The entry compares are made in cycle 5 and
registered, so only the data select, two 32-bit depth compares and the insert sit between flops.

Throughput
----------

Each lane appends one fragment a cycle, so the block can append 16 a cycle against the 8 offered. The node
path carries at most four nodes a cycle, one per bank. A sustained workload with staggered depth
complexity, where about a third of each sweep spills, needs about 8/3 nodes a cycle and must reach 7,600
fragments per 1,000 cycles. When every pixel spills in step, eight nodes a cycle are wanted. Three sweeps
then take 128 + 128 + 256 cycles, so about 6,000 fragments per 1,000 cycles is the bound for that lockstep
case.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - Macro
     - Per bank
     - Top
     - Use
   * - ``fakeregfile_64x64``
     - 16
     - 0
     - per lane: fragment words 0, 1, 2 and the head word, addressed by entry
   * - ``fakeregfile_128x64``
     - 2
     - 20
     - bank: fill queue, 128 entries of 128 bits. Top: write-out queue, four queue banks of five macros,
       128 entries of 320 bits (node, address, spare)

At four lanes the design holds 92 macros. Every macro is 1R1W behind the wrappers ``oit_regfile_64x64``
and ``oit_regfile_128x64``. The read address is sampled at a rising edge and the data is valid 218 ps after
it (240 ps with the 10% derate), held until the next read. A write lands at the edge that samples it.
A read and a write of one address at the same edge return the old word, and the simulation models do the
same. This rule sets the forwarding depth. An op issued in cycle *t* writes back at the edge that ends
cycle *t+3*, so the ops issued in the three cycles after it read the old word and must take the array from
forwarding.

Tile residency
--------------

Each bank has four slots. A slot is in one of the states below, and a tile is held by at most one slot.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Meaning
   * - free
     - no tile. The slot's previous eviction write may still be outstanding.
   * - claimed
     - a missed tile owns the slot, and its fill read is not yet issued
   * - filling
     - the fill read is outstanding
   * - landing
     - the head tile has arrived and its 64 FILL ops are being issued to the lanes
   * - resident
     - every FILL op has issued, so fragments of the tile can issue
   * - evicting
     - EVICT ops are being issued and the heads collected

Normal operation follows these rules.

- A fragment of a resident tile with nothing of it in the fill queue issues to its lane.
- A fragment of a claimed, filling or landing tile goes to the fill queue, one a cycle, in arrival order.
- Once a tile is resident, its new fragments wait at the bank input, with their credits withheld, until
  its queued fragments have replayed. Replay has priority over the lane inputs. Each pixel therefore
  sees its fragments in arrival order, and a busy tile leaves the queue after one drain.
- A miss takes a free slot if there is one. Otherwise it evicts a victim, which must be resident, have
  nothing in the fill queue and no eviction write outstanding on its slot. Appends already issued finish
  ahead of its EVICT ops in each lane. While no slot qualifies, the fragment waits at its lane input. One
  miss is handled at a time.
- An eviction issues one EVICT op per entry. The partial arrays leave as nodes and the 64 heads are
  written back as a 256-byte head tile in eight AXI beats. The slot is claimed for the new tile when
  that write request is sent, so every FILL op of the new tile follows the EVICT op of its entry in the
  same lane.
- A claimed tile is read only when no write of that tile is outstanding on any slot. The slot itself may
  still have the previous tile's write outstanding, because a read and a write may be outstanding on one
  slot.
- Fragments of a tile that is being evicted wait at their lane input, and miss once the eviction write
  has been sent.

The check against every slot matters. A tile evicted from slot 1 and refilled into slot 0 could otherwise
be evicted again from slot 0, and the two writes, which have different AXI IDs, can complete out of order
and leave the older heads in L2.

Node indices and pool exhaustion
--------------------------------

The allocation counter grants one index a cycle to each bank that requests one, counting up from
``NEXT_INDEX`` and never granting 0. Each bank keeps up to eight requested or held indices in its index
FIFO and loads each lane's next-index register from it. A count flop per entry, updated at issue, tells
at issue whether an op will spill. A spilling op issues only when its lane's next index is loaded and
the lane's node FIFO has room counting the spills already in flight. The index is taken at issue and
carried with the op, and the sort stage writes it into the result as the new head, so the forwarded array
already carries it. Otherwise the lane input stalls, outside the loop.

Once ``NEXT_INDEX`` passes ``POOL_LIMIT`` the counter grants nothing, spilling lanes stall, the stream
stops and ``STATUS.EXHAUSTED`` is set. Raising ``POOL_LIMIT`` to ``NEXT_INDEX`` or above lets the counter
grant again and the frame go on. Otherwise the frame is lost, and you recover it by a core reset.

Indices left in the FIFOs and next-index registers at the end of a frame are holes in the node buffer.
No list points to them.

Flush and IDLE
--------------

You start a flush by writing ``CTRL.FLUSH``. The top lowers ``frag_ready`` and waits until the input stage
and every crossbar FIFO are empty, every lane credit is home, and every bank's ``stat_busy`` is low as seen
after the last credit came home. ``stat_busy`` comes back on the same path and with the same latency as the
credits, and it covers the bank input buffers, the tile directory, the fill queue, the lane pipelines and
every claimed, filling or landing slot. The top then pulses ``cfg_flush`` and every bank evicts its
resident tiles one at a time. A slot whose previous write is unacknowledged is evicted after that
acknowledge. ``CTRL.FLUSH`` reads 1 until ``STATUS.IDLE``, after which ``frag_ready`` follows
``CTRL.ENABLE`` again.

``STATUS.IDLE`` needs no resident tile in any bank, an empty input stage and crossbar, an empty write-out
queue and node pipeline, both write-port output registers empty with their last beats accepted, and no AXI
read or write outstanding, with every B response received.

Frame restart
-------------

A restart clears the node pool for a new frame. It is acted on only when ``STATUS.IDLE`` is 1. The control
sequence is:

1. Assert ``alloc_hold`` so that the counter grants nothing.
2. Wait at least 4 cycles, so that every grant in flight has landed in its bank (grant register, top port
   stage, corridor, bank input register).
3. Pulse ``cfg_idx_clear``. Each bank drops its index FIFO and every lane's next index, waits 16 cycles
   and then requests ``INDEX_CREDITS`` indices afresh.
4. Pulse ``alloc_restart`` between 7 and 21 cycles after ``cfg_idx_clear``. It sets ``NEXT_INDEX`` to 1
   and clears the per-bank request counts.
5. Release ``alloc_hold`` after the pulse.

``FRAGMENTS`` is cleared in the cycle the restart starts. The stream gate closes one cycle later, so a beat
accepted before it closes is counted in the new frame.

The window in step 4 comes from bank 3, the farthest. It sees the clear 3 cycles after the control drives
it. A request it sent just before then reaches the counter by cycle 6, and it must be counted before the
clear, or the bank would later receive one index more than it can hold. Its first new request leaves at
cycle 19 and reaches the counter at cycle 22, which must be after the clear. The window must be rechecked
whenever a register stage is added on these paths.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Signal
     - Description
   * - ``clk``
     - core clock, 869 ps
   * - ``rst_n``
     - core reset, active low, asserted asynchronously and released through ``oit_reset_sync``
   * - ``hclk``
     - AHB-Lite fabric clock, 2.0 ns, asynchronous to ``clk``
   * - ``hresetn``
     - fabric reset, active low, released synchronously to ``hclk`` as AHB requires

``rst_n`` resets the core domain together with the L2 side of the write ports and the AXI4 link, as AXI
requires. The core reset synchronizer's output asserts asynchronously. It gates ``frag_ready``,
``wr0_valid``, ``wr1_valid``, every AXI valid and both AXI readies low without needing a clock edge, so
no port accepts a transfer while the logic behind it is in reset. Every other core flop resets
synchronously from a registered copy of that output. Banks receive it on their ``rst_n`` port, with the
corridor stage for banks 2 and 3.

A core reset alone in mid-traffic drops all work in flight. The frame in L2 is lost. After the release,
``CTRL.ENABLE`` is 0 and keeps the stream closed until you have written the base addresses and
set it. AHB accesses to core registers complete with an ERROR response while the core is in reset.

A fabric reset alone leaves the core running on its configuration. The AHB front end resets directly from
``hresetn`` and answers OKAY with ``hreadyout`` high while it is low. After the release it captures the
first address phase and inserts wait states until the rest of the fabric logic has left its own reset
synchronizer, so the first access is not lost. A fabric reset can only withdraw a crossing's request, and
the crossing's held data has no reset, so no core register is half written.

Scan and clock gating
---------------------

Every flop except those of ``oit_sync`` and ``oit_reset_sync`` is a scan flop. ASAP7 scan flops have no
asynchronous reset, which is why all other logic resets synchronously. A bank has four chains. The top has
17. Top chain *j* (0 to 15) runs through chain *j* mod 4 of bank *j*/4 together with top core flops, and
chain 16 holds the ``hclk`` flops. Chains never cross a clock domain and never end on a synchronizer's
first stage. In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` high. ``test_mode`` bypasses
the reset synchronizers during scan. Clock gates are ``oit_clock_gate`` instances, which wrap the kit's
integrated clock gate with ``scan_en`` as the test enable.

Floorplan
---------

The figures in this section come from the first full-size syntheses and the macro sizes in the kit's LEF
files. The run record "Floorplan" gives the sums behind them, and they must be derived again if the
netlists change by more than a few percent.

Bank outline
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area
   * - 16 ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 3,745 um\ :sup:`2`
   * - 2 ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - 562 um\ :sup:`2`
   * - 41,826 cells after the scan swap
     - 7,153 um\ :sup:`2`
   * - core at 62% utilization, taps included
     - 18,588 um\ :sup:`2`

Each lane's four macros form a cluster on the side away from the pins, two facing two across a shared pin
channel. The lane's logic lies between its cluster and the port edge, and the fill-queue pair sits beside
the tile directory in the middle. Macros are placed R0 or MY only, because their pins are on M4 on one
vertical edge. Every pair width is a whole number of 2.16 um M5 strap pitches. A lane pair is 36.72 um,
which leaves a 20 um channel, and the fill-queue pair is 32.4 um, so the core is
4 x 36.72 + 32.4 = 179.28 um wide. The core area then gives 384 rows, or 103.68 um, and a margin of
1.08 um on each side makes a bank outline of 181.44 by 105.84 um. The bank is kept wide and low, because
its height comes out of the corridor.

Die and regions
~~~~~~~~~~~~~~~

The die is an L drawn in a 2:1 box from (0,0) to (4a,2a), with the notch for the color compressor at
x > 2a and y > a. The notch holds no row, cell, wire, via or strap, and its two edges carry no pins. If
the tools do not take a rectilinear die, the top is drawn on the box with the notch fully blocked.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Region
     - Place
     - Contents
   * - hub
     - x 0 to 2a, y 0 to a
     - input stage, crossbar FIFOs, counter, write-out queue, write ports, AXI4 master, reset synchronizers
   * - ``u_bank0``, ``u_bank1``
     - above the hub, side by side, R0
     - pins on the south edge, facing the hub
   * - ``u_bank2``, ``u_bank3``
     - lower arm under the notch, MX
     - pins face north into the corridor
   * - corridor
     - x 2a to 4a, y a-k to a
     - port stages of banks 2 and 3 with their repeaters
   * - north strip
     - above ``u_bank0`` and ``u_bank1``
     - AHB-Lite slave, registers, fabric side of the crossings

The top routes on M1 to M7, and M7 is vertical, so top nets cross a bank only vertically. Every horizontal
top net runs in the hub or the corridor. The corridor height k follows from the nets at its west end,
which carry the ports of both bank 2 and bank 3. The first top placements put about 2,100 nets there. M2,
M4 and M6 give 25.6 + 20.8 + 15.6 = 62 horizontal tracks per um, so at 60% use the nets alone need
2,100 / 37.2 = 56 um. The port registers pulled to the bank pins, the repeaters and the clock trunks need
more, and a trial with k = 72 um was the first to route. The corridor must therefore be at least 72 um high.

The width of each arm is set by two banks, their 3.6 um margins and a channel of 10.08 um, within the
12 um allowed, so 2a = 7.2 + 2 x 181.44 + 10.08 = 380.16 um and a = 190.08 um. The box is 760.32 by
380.16 um and the L about 216,800 um\ :sup:`2`. The lower arm holds a bank and the corridor, so
k = 190.08 - 2.16 - 105.84 = 82.08 um, and the upper arm leaves a north strip of the same height. The hub is
380.16 by 190.08 um against about 19,400 um\ :sup:`2` of top cells and macros, so it is sized by the banks
and keeps room for the crossbar's wiring. Both channels between side-by-side banks carry a soft placement
blockage, so that the placer keeps the crossbar's registers and clock trees out of them. Note that a bank
of five 32.4 um pairs, 165.9 by 116.1 um, gave a = 174.96 um and only k = 56.7 um.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 14 22

   * - Edge
     - Ports
     - Pins
     - Length
     - Layers and track use
   * - west, y 0 to a
     - ``frag_*``
     - 770
     - 190 um
     - M4 and M6, 11%
   * - south, x 0 to 2a
     - ``wr0_*``, ``m_axi_*``, ``wr1_*``, then ``clk`` and ``rst_n`` near x = a
     - 1,890
     - 380 um
     - M5 and M7, 14%
   * - north, x 0 to 2a
     - ``ahb_*``, ``hclk``, ``hresetn``, scan ports
     - 120
     - 380 um
     - M5 and M7, 1%
   * - east and notch
     - none
     - 0
     -
     -
   * - bank, south edge
     - every bank port
     - 1,281
     - 181 um
     - M3 and M5, 15%

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every bank port is registered inside the bank and again on the top side, in the top port stage or the
corridor register next to the bank's pins. Each port path therefore joins one top register and one bank
register. The top's share of an input, at the slow corner with the 5% late derate, is the clock-to-output of
a top scan flop (140 ps), about 200 um of repeated wire to the bank pin (110 ps) and the skew allowed between
port registers (30 ps). That is 280 ps, rounded up to an input delay of 300 ps, so the bank keeps
869 - 300 - 25 = 544 ps from the pin to its input register. An output leaves room for the same wire, the top
register's setup (50 ps) and the skew, which is 190 ps, rounded up to an output delay of 250 ps. Both delays
count from the mean clock arrival at the registers, and registers on port paths must arrive within 30 ps of
the mean at every corner. The flat timing script checks that both halves add up.

Flat timing counts the top's port budgets from the same register as the top's own sign-off: the top
register nearest the mean clock arrival of the top's registers, which the ECO stage records for each clock.
A mean taken over the flat design would take in the banks' registers, which arrive about 130 ps later at
FF, and move every budget away from the one that the top was signed off with (flat run F3 read -6.6 ps
of hold on 28 input paths that way, where the top's sign-off read +6.6 ps).

Power
-----

The static drop limit is 3% per rail, shared as 1.0% inside a bank and 2.0% in the top, because the two
drops add and the top's grid carries the banks' current as well as its own. The top's M8 and M9 carry power
and feed its M7, which connects to the banks' M6 pins. A bank's own M5 and M6 straps must be close enough to
feed the macro pins on M4 and the M2 rails.

Top power grid
~~~~~~~~~~~~~~

The grid is sized for three loads, at 0.7 V:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Load
     - Current
     - Fed through
   * - each bank (180.7 mW, whole sign-off run S-B3)
     - 258 mA
     - the bank's M6 pins, crossed by the top's M7 straps every 10.8 um
   * - each queue register file (up to 9.3 mW, run S-T1)
     - 13 mA
     - 45 M4 pin stripes across its 8.36 um width
   * - hub logic (about 52 mW, run S-T1)
     - 75 mA
     - M1 and M2 rails under M5 straps every 5.4 um

A register file is the densest load. The core grid's M5 straps (0.12 um, 3.9 ohm/um at 0.463 ohm a square)
stand 5.4 um apart, so one or two of them cross a register file and carry its 13 mA, which gave the 2.98%
that run S-T1 read. Each register file therefore has a grid of its own: M5 straps of 0.216 um every
1.08 um (eight a rail across it), M6 straps of 0.288 um every 2.16 um and M7 straps of 0.544 um every
2.7 um, connected up to M8. Its halo is 1.0 um, half the rows' halo, so that the rail beside it still meets
the core grid's M5 straps.

A bank's 258 mA reaches its M6 pins through about 17 M7 straps of each rail, 15 mA each. An M7 strap
(0.74 ohm/um) fed from M8 every 21.6 um loses about 6 mV (0.9%) between two feeds, and every 10.8 um a
quarter of that. M8 and M9 carry no signals, so their 1.6 um straps stand every 10.8 um.

The flow's own drop analysis gave these figures on the placement of run T9, with each bank at 181 mW, each
register file at 9.3 mW and the hub logic at 52 mW spread by cell area (study G1, sources over all of M9):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Grid
     - register files
     - banks
     - hub logic
   * - run T9 (M8 and M9 every 21.6 um)
     - 4.33%
     - 2.55%
     - 1.80%
   * - register files' own M5 and M6
     - 2.68%
     - 2.55%
     - 0.95%
   * - and their M7, M8 and M9 every 10.8 um
     - 0.92%
     - 1.24%
     - 0.23%
   * - and their halo halved (committed)
     - 0.63%
     - 1.24%
     - 0.23%

Whole sign-off run S-T3 on routed T13, with each bank at the 180.6 mW of its own run, confirmed the
register files (0.61%) and the hub logic (at most 1.26%), but read 4.83% on VDD and 4.71% on VSS at the
node of a bank, where the study read 1.24%; the flow's own analysis spreads a block's current over its pins.

The sign-off check hangs a hardened block's whole current on one node at the block's middle, joined to each
of the block's supply pins at that pin's middle. With the core's M7 straps 4.6 and 6.2 um from bank 2's
middle, each of the 24 M6 pins of a rail carries its share sideways over that distance of 0.288 um M6
(1.3 ohm/um), and most of the 33.8 mV lies there. The bank's own grid spreads its current over its whole
area, so the check's figure is a bound, not the drop that the bank sees; the grid can meet the bound all
the same. Grid study G2 took the grid stage's database of the top with only the four banks drawing current
(180.6 mW each), solved with the drop check's solver and the kit's layer resistances, fed over the M9
straps. It is a study, not a project check, and its script is not kept. It gave 4.83% and 4.71% on T13's
grid, as S-T3 did, so the banks alone set that figure:

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - Grid over the banks (study G2)
     - VDD
     - VSS
   * - T13: core M7 straps every 10.8 um, M8 and M9 every 10.8 um
     - 4.83%
     - 4.71%
   * - M8 and M9 every 5.4 um, one 2.0 um VDD/VSS pair of M7 straps on each bank's middle [#wide]_
     - 1.64%
     - 1.41%
   * - M8 and M9 every 5.4 um, a cluster of eleven 0.544 um M7 straps on each bank's middle, VDD and VSS
       in turn every 0.8 um, VDD on the middle line
     - 1.31%
     - 1.60%

.. [#wide] M7 takes no strap wider than 0.544 um (its width table; 0.64 um in the layout rules), so this
   row shows the trend only.

Route run T14 built the last grid at the grid stage (commit 2933cf2). Its placement moved; 151 pins
missed their slew limit after routing (47 on T13), and the ECO stage left -83.8 ps of setup after its
first round and 545 router violations after its second, so the grid went back to T13's (commit
0863f01). With a cluster alone and M8 and M9 every 10.8 um, the banks read 1.86% and 2.22% (study G3
in the closure record): M8 and M9 every 5.4 um are needed too.

The top's grid is therefore built in two steps. The grid stage builds T13's grid (M8 and M9 every
10.8 um, the core's M7 straps over the banks), which placement and the clock tree see. Before global
routing, the route stage takes the supply straps and pins off and builds the grid again with the bank
feed of the last row above (``flow/bank_feed.tcl``): the clusters over the banks and M8 and M9 every
5.4 um, which carry no signals. Route run T16 so kept T13's placement and tree and closed with the ECO
stage (+7.4 ps setup at SS, +8.2 ps hold at FF, no router violation). On T16, though, the global router
led two clock trunk nets at the corridor's edge above bank 2 round crowded gcells, and the port registers
below them came 61.3 ps late against the mean at SS (whole run S-T5; 43.45 ps allowed). The route stage
therefore bounds each of the top's clock nets to 1.5 times its pins' bounding box plus 10 um before
global routing, which the routers then take first: route run T17 reads the port registers within
23.8 ps of the mean and closes at +13.1 ps setup at SS and +8.3 ps hold at FF.

The rows are filled with plain filler cells, and a static drop takes no benefit from decap cells. Decap
cells placed ahead of the fillers after routing pass the router's check at both levels and the sign-off
DRC of the bank (trial D1), but they raise the flow's extraction of the bank by 0.2%, so the bank's timing
views change and the top must be placed and routed anew against them. They join the fill with the next
layout of the top.

Late kit update
---------------

After the first sign-off a script applies the foundry release to a copy of the kit. It bans every xp33
cell and every AOI or OAI cell of six or more inputs, and raises wire capacitance by 12% on M1 to M3 and by
8% on M4 to M7. The ECO works on each level's signed-off database and keeps the floorplan, macro placement
and partition ports. The corridor nets and the write-out buses take most of the added capacitance, so
those paths keep at least 5% of the period as slack at the first sign-off.

Protocol model check
--------------------

The tile residency and list linking protocol and the lane pipeline were model-checked in Murphi before
their RTL settled. You run both models with ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 14 46 13 13 14

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - ``oit_tiles``
     - 2 slots, 3 tiles, 2 lanes, 4 fragments, pool of 3, fill queue of 2
     - 641,806
     - 2,610,427
     - 32 s
   * - ``oit_lane``
     - 2 entries, 2 depths, indices 1 and 2, node FIFO of 2
     - 5,703,368
     - 106,506,510
     - 180 s

Both ran without error on 4 threads. The tiles model checks that a tile is held by at most one slot, that
every fragment is appended in arrival order into a slot of its own tile, that no index is used twice,
that no message arrives in a state that does not expect it, that every list in L2 is complete after a
flush with no orphan node, and that every frame can end. The lane model checks every written array, count,
head and node against a sequential reference, and the node FIFO bound.

Three rules in `Tile residency`_ came from these models. The victim rule excludes a slot with an
unacknowledged write, the refill check looks at the writes of every slot, and a tile counts as landed only
once all its FILL ops have issued. ``make model-hazards`` switches
off each of twelve design rules in turn and shows that the models then fail.

The models leave out the following, which the testbench covers.

- The tiles model gives each lane one op in flight, does no sorting, and holds arrays of two fragments.
  It sends each AXI burst as one message with no error response and no beat interleaving, writes nodes
  straight to L2, takes indices from the counter at issue, and models neither frame restart nor a reset
  other than the recovery after exhaustion.
- The lane model uses one-bit depths and a single color, so it does not check that equal depths keep
  arrival order. Index loads and node pops are free inputs, and a refused op may be offered again.
- Neither model checks throughput.

RTL freeze
----------

The RTL is frozen at commit 130332e. That commit made the last change that the first full pass
called for: the gate-level check of the bank's whole sign-off run failed from random starts, with
``oit_crossbar.sv:85: Assertion failed`` at time 0, because the RTL's assertions ran before the first
reset edge had reached their registers. Each assertion block now waits for that edge, outside
synthesis, and both synthesized netlists stayed the same. From the freeze on, an RTL change needs a
reason from a report, a review or a failing test, written in its commit message.

Changes after the freeze:

- f0b6dcd: the crossbar's start flag for its one-fragment-per-lane check moved into the block of that
  assertion. Reason: the design check of the top's sign-off failed with ``rtl/tool_switches: 1 places
  where one tool reads other code than another, assertions aside: rtl/oit_crossbar.sv:63``. Synthesis
  reads the same code as before.
- The storage of ``oit_lane_fifo`` and ``oit_axi_queue`` is written as one register an entry, each behind
  its own clock gate, in place of an array written on several gated clocks. Reason: the RTL check of the
  top's sign-off compared nothing, with ``read_slang: these cells are in no Liberty file and no
  [[macro]]: $mem_v2``, because memory inference cannot map an array whose entries take different
  clocks. The hardware is the same, which the equivalence check of the synthesized netlist shows.
- ``oit_restart_sequencer`` clears ``FRAGMENTS`` as a restart starts, in place of 18 cycles later. Reason:
  the restart run of the testbench failed on a frame started by writing ENABLE and RESTART together while
  a beat was offered, because that beat was counted before the clear. The top is not laid out again for
  it: its layout is synthesized from the sequencer as it stood (``rtl/base``), and a patch stage on the
  routed database copies the new fan-in of ``fragments_clear`` from the synthesized RTL (four cells) and
  moves the register's D pin onto it. The equivalence checks prove the patched netlist against the RTL.

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Figure
     - Measured by
   * - 1.15 GHz at SS with 5% OCV, hold at SS and FF
     - slack
     - sign-off at each level, flat timing script
   * - SLVT at most 25% of cells
     - share of instances
     - own script at each level
   * - static drop within 3% per rail
     - 1.0% bank, 2.0% top
     - sign-off
   * - at most 14 cycles from fragment to node
     - ``bench_node_latency_cycles``
     - testbench, latency run
   * - sustained throughput
     - ``bench_fragments_per_kcycle`` of at least 7,600
     - testbench, workload run
   * - no banned cell after the ECO, every target on the new capacitance
     - count
     - own script, ECO sign-off
