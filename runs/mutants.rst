Mutant runs
===========

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and needs 85% and
70% of them caught by the testbench. A mutant that the check's prover shows to change no output is replaced
and not counted. The top runs the whole testbench, and the bank runs its workload run on ``u_bank0``.

First runs
----------

The first runs (commit 75f1692 for the top, d6dea4b for the bank) caught 23 of 30 at the top and 24 of 30 in
the bank. The survivors showed four gaps in the testbench: quads always came in aligned order, so a
bank-hash fault that only moves one position of a quad never showed; nothing bounded the indices that banks
fetch ahead; no flush raced fragments still on their way to banks 2 and 3; and the bank-level check, which
runs the workload on ``u_bank0`` alone, saw no refill, no entry sequence and no thrash in bank 0.

The testbench now shuffles the positions of a quad's pixels in its random stimulus, checks after every flush
that NEXT_INDEX - 1 less the nodes written is at most 48 (eight in each bank's FIFO and one for each lane),
races a flush against tiles of banks 2 and 3 held behind stalled write ports, and drives bank 0 through
refills in reverse order, the four entry sequences, a thrash of six tiles and a frame restart after the
workload's measured window. Each new check was seen to fail on a copy of the RTL with the matching fault.
With these checks (commit b742868) the top caught 24 of 30, and six survivors were left to argument, because
the check's prover could not model the clock-gated queue storage of the AXI master.

Storage rewrite
---------------

The storage of ``oit_lane_fifo`` and ``oit_axi_queue`` is now one register an entry behind its clock gate,
so the prover can judge survivors there. The first run on the working tree after the storage rewrite, with
the testbench unchanged, proved two of the old survivors equivalent and replaced them: the reset value of a
lane step in bank 2 (``oit_bank_fill_engine.sv:173``) and bit 1 of the index FIFO's request sum in bank 3
(``oit_bank_index_fifo.sv:61``). It caught 26 of 30 and 18 of 20, and six survivors were left::

    all pass 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

Two of the six survivors break a rule of the specification, and the testbench now catches both.

- ``oit_bank_arbiter.sv:33`` inverts bit 1 of the round-robin pointer of bank 1's fill-queue enqueue
  arbiter. A lane that has just won then wins again while it has a fragment waiting, so another lane's
  fragments wait at the bank input and the fill queue no longer takes fragments in arrival order
  (Tondern-OIT specification, "Tile residency"). The latency run now queues lanes 0 and 1 of tile (5, 4),
  one fragment each a beat, behind a fill of 150 cycles. Every pixel spills three times during the
  replay, and the spills of bank 1 must leave in arrival order to within four beats. The RTL keeps them
  in order exactly, and the fault leaves a spill 11 beats behind.
- ``oit_bank_directory.sv:114`` loads bank 3's missed tile in every cycle except the capture. The
  registered check for an outstanding write is then made for the tile of one cycle while the claim takes
  the tile of the next, so a tile can be read while its write-back is outstanding (Tondern-OIT
  specification, "Tile residency"). The evict run now fills bank 3's four slots and refills the first
  tile written back while its B response is held for 400 cycles, which evicts a second tile and leaves a
  slot free. It then misses on a fresh tile in lane 2 and on the second tile in lane 1 in the next beat.
  The AXI slave fails any read of a tile whose write has no B response yet.

Each check was seen to fail on a copy of the RTL with the matching fault, on five seeds::

    ERROR cycle 1946: a spill left 11 beats behind a later arrival of the other lane in the fill queue
    ERROR cycle 23494: fill of tile 00000007 in state 3 (1 filling, 2 resident, 3 write not acknowledged)

The other four survivors need an argument. Three of them change no port under any input that the
specification allows.

- ``oit_flush_sequencer.sv:97`` lets the flush state move on when the quiet count reaches 7 even if that
  cycle is busy. The state then leaves DRAIN without ``cfg_flush``, and the flush would hang. That needs
  seven quiet cycles followed by a busy one while draining. Seven quiet cycles mean that the input stage
  and crossbar are empty, every credit is home and no bank is busy. The stream gate closed in the first
  cycles of the flush, so nothing is left that can make a bank busy again.
- ``oit_axi_queue.sv:39`` counts down on a pop that meets a push in bank 3's write request queue. A
  request leaves the queue only when all eight beats of its write are buffered, and the bank starts its
  next eviction only when all eight write-beat credits are home again, which is after those beats have
  left. The next request of that bank therefore arrives after the pop, and the two never meet.
- ``oit_registers.sv:113`` drops the reset of the stream enable register. It then holds the old ENABLE for
  one cycle after the first reset edge of the register block. ``frag_ready`` comes from a register whose
  reset copy is taken from the same register as the register block's, and the reset synchronizer keeps
  the reset for at least two edges, so that register is still held clear at the edge that reads the old
  ENABLE. Only with ``test_mode`` high, which is reserved for scan, could a reset of one edge show it.

A copy of the RTL with a display on the first two conditions ran all twelve runs on three seeds. The flush
condition never occurred, and a push met a pop only in read queues. The core reset run now applies a third
reset, with ``rst_n`` low for 500 ps across a single edge while beats are being accepted, and checks
``frag_ready`` in every cycle until ENABLE is written. A copy of the RTL with the third fault passes it, as
the argument says. These arguments are not proofs, because the prover gave no answer on these mutants
within its time.

The fourth, ``oit_bank_arbiter.sv:24`` (``'!found'`` stuck at 1 in bank 0's miss arbiter), takes the last
waiting lane in round-robin order instead of the first. It changes which of several misses that wait
together is taken next, and so the order of the fill reads. The specification takes one miss at a time and
sets no order among them, so no check drawn from it can fail on this mutant, and it stays a survivor of
the control draw.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Category
     - First run
     - Commit b742868
     - Storage rewrite, testbench unchanged
     - Storage rewrite, new checks
     - Needed
   * - top
     - all modules
     - 23 of 30
     - 24 of 30
     - 26 of 30
     - 27 of 30
     - 26
   * - top
     - control
     - 17 of 20
     - 18 of 20
     - 18 of 20
     - 19 of 20
     - 14
   * - bank
     - all modules
     - 24 of 30
     - 28 of 30
     - not run
     - 28 of 30
     - 26
   * - bank
     - control
     - 14 of 20
     - 19 of 20
     - not run
     - 19 of 20
     - 14

The last two columns are runs on the working tree after the storage rewrite. Both levels replaced two
mutants as proved equivalent. The top's report reads::

    all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    pending/* fail nothing fails under the pending row oit_top:mutants: remove the row

The mutant check now passes at the top. Its row in the list of open items no longer covers a failure, and
sign-off fails on that row until it is removed. The bank's survivors are unchanged (``oit_bank_input.sv:141``,
``oit_bank_fill_engine.sv:169`` and ``oit_bank_evict_engine.sv:175``). The testbench's twelve runs take
about 3.5 s in Verilator and 8 s in the four-state simulator.

Bank survivors
--------------

After the storage rewrite the bank's check still left three survivors, all drawn in ``u_bank0``::

    survivor 23 (all): rtl/oit_bank_input.sv:141: g_input[0].u_input.busy stuck at 0
    survivor 27 (all): rtl/oit_bank_fill_engine.sv:169: 'lane_step[lane] == 3'(LANE_PIXELS - 1) && op_accept[lane]' stuck at 0, in the logic of u_fill_engine.lane_finished
    survivor 102 (control): rtl/oit_bank_evict_engine.sv:175: bit 1 of a constant inverted in 'beats_sent <= '0;', in the logic of u_evict_engine.beats_sent (Yosys's $mux, pin A, bit 1 of 3)

Each one was put into a copy of the RTL outside the repository, in ``u_bank0`` alone, and the twelve runs
were made on that copy with seeds 1, 2 and 3 in Verilator (``make bench``) and in the four-state simulator
(``make bench-sim``). One of the three breaks a rule of the specification, and the testbench now catches it.

``oit_bank_evict_engine.sv:175`` resets the count of head-tile rows sent to 2 instead of 0. The eviction
still writes eight rows, but the count keeps its offset, so every eviction reports its end with its sixth
row. The slot is then free, and a waiting miss claims it, while rows 6 and 7 may still have partial arrays
to send. Those EVICT ops normally issue within a few cycles, long before the new tile's FILL ops arrive, so
nothing showed. They wait only when they spill and the node path is full. The new tile's FILL ops then
take their entries first, the victim's partial arrays are lost and its head tile is written with the new
tile's heads. The Tondern-OIT specification ("Tile residency") claims the slot only when the write request
is sent, so that every FILL op of the new tile follows the EVICT op of its entry.

The workload run now ends with such an eviction in bank 0, and the evict run makes the same one in bank 3.
Every slot of the bank holds a tile whose stored fragments are all in row 6, and still has the write of its
previous tile unacknowledged, because B responses are held for 2,000 cycles. The bank's write port is held,
a fifth tile misses in lane 2 and finds no victim, and row 6 spills until the stream stops. The first B
response makes a victim whose row 6 arrays cannot leave, so the fifth tile must not be read while the port
is held. The port is released after 300 cycles and the lists are checked after a flush. The copy with the
mutant fails the workload run on every seed in both simulators, and the list check behind it finds the
victim's row 6 nodes wrong::

    ERROR cycle 16826: workload held port: tile 00003803 read while the victim's row 6 arrays could not leave behind wr0
    ERROR cycle 19300: workload held port: pixel (16,54) node 0 word 0 is 000073bc0c7bb94d, expected 0000719c505c589f

With the mutant in ``u_bank3`` instead, the evict run fails in the same way on every seed::

    ERROR cycle 27692: evict held port: tile 00003800 read while the victim's row 6 arrays could not leave behind wr1

The other two survivors change nothing that the specification rules on at the top's ports. The copies
with them pass all twelve runs on the three seeds in both simulators, with the new check too.

- ``oit_bank_input.sv:141`` drops lane 0's input buffer from ``stat_busy``. At the bank's own ports
  ``stat_busy`` then stays low for one cycle after a fragment reaches an idle bank, against its description
  in the Tondern-OIT interface specification, but the testbench cannot see bank ports from outside ``dut``.
  In the top, ``stat_busy`` reaches only the flush sequencer, which also needs every lane credit home. A
  fragment in an input buffer holds its credit until the edge at which it leaves, and from that edge the
  lane pipeline or the fill queue reports busy. The credit and the status come back through the same
  registers and reach the flush sequencer in the same cycle, so the input buffer's own term never decides
  the flush. A copy of the testbench that prints, every 256 cycles, a hash of the top's outputs (every
  valid, ready, mask and ID, and part of each data and address bus) gave the same hashes on the mutated
  copy as on the RTL in all twelve runs on the three seeds.
- ``oit_bank_fill_engine.sv:169`` ends each fill row one cycle after its last FILL op instead of with it.
  The check's netlist places it on lane 1, which serves the even rows, so a fill takes four cycles longer.
  Copies with it on lane 0, on lane 1 and on every lane were run. The tile still lands only after all 64
  FILL ops, and its queued fragments replay in arrival order, so every node and head tile is unchanged.
  Only timing moves. ``m_axi_rready`` first differs at cycle 298 of the workload run (seed 1), because
  fill-beat credits return later, and the replayed nodes follow a few cycles later. The specification bounds neither
  the time from a fill's R beats to its landing nor the R handshake, and its throughput and latency
  targets are measured on resident tiles, so no check drawn from it can fail here.

Both are arguments, not proofs. Each mutant changes an output of the bank (``stat_busy`` and
``tile_rcredit``), so the check's prover cannot replace it, and that no top port shows it rests on the
reasoning above and on the runs.

The mutant and testbench checks were run on the branch's working tree with
``signoff run signoff/oit_bank.toml --only lock,bench,mutants`` and
``signoff run signoff/oit_top.toml --only lock,bench,coverage,mutants``::

    bank  all pass 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    bank  control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    top   all pass 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
    top   control pass 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    top   coverage lines 99.681 % (1251 of 1255), branches 99.04 % (516 of 521)

The bank's survivors are now ``oit_bank_input.sv:141`` and ``oit_bank_fill_engine.sv:169``. The top drew
the same four survivors as before (``oit_flush_sequencer.sv:97``, ``oit_axi_queue.sv:39``,
``oit_registers.sv:113`` and ``oit_bank_arbiter.sv:24``), which are argued above.

.. list-table::
   :header-rows: 1

   * - Level
     - Category
     - Storage rewrite, new checks
     - Held write port eviction
     - Needed
   * - bank
     - all modules
     - 28 of 30
     - 28 of 30
     - 26
   * - bank
     - control
     - 19 of 20
     - 20 of 20
     - 14
   * - top
     - all modules
     - 27 of 30
     - 27 of 30
     - 26
   * - top
     - control
     - 19 of 20
     - 19 of 20
     - 14

The twelve runs now take about 5 s in Verilator and 14 s in the four-state simulator. The design,
gate-level, coverage (bank) and layout checks of sign-off were not run for this change, nor was a whole
sign-off run.
