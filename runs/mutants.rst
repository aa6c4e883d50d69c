Mutant runs
===========

Sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and needs 85% and
70% of them caught by the testbench. The first runs (commit 75f1692 for the top, d6dea4b for the bank) caught
23 of 30 at the top and 24 of 30 in the bank. The survivors showed four gaps in the testbench: quads always
came in aligned order, so a bank-hash fault that only moves one position of a quad never showed; nothing bounded
the indices that banks fetch ahead; no flush raced fragments still on their way to banks 2 and 3; and the
bank-level check, which runs the workload on ``u_bank0`` alone, saw no refill, no entry sequence and no
thrash in bank 0.

The testbench now shuffles the positions of a quad's pixels in its random stimulus, checks after every flush
that NEXT_INDEX - 1 less the nodes written is at most 48 (eight in each bank's FIFO and one for each lane),
races a flush against tiles of banks 2 and 3 held behind stalled write ports, and drives bank 0 through
refills in reverse order, the four entry sequences, a thrash of six tiles and a frame restart after the
workload's measured window. Each new check was seen to fail on a copy of the RTL with the matching fault.

.. list-table::
   :header-rows: 1

   * - Level
     - Category
     - First run
     - Now
     - Needed
   * - top
     - all modules
     - 23 of 30
     - 24 of 30
     - 26
   * - top
     - control
     - 17 of 20
     - 18 of 20
     - 14
   * - bank
     - all modules
     - 24 of 30
     - 28 of 30
     - 26
   * - bank
     - control
     - 14 of 20
     - 19 of 20
     - 14

The top still misses. Its six remaining survivors change no port under any input that the specification
allows, by these arguments (not by proof: the check's own prover cannot model the clock-gated queue storage
of the AXI master and reports it, so it replaced none of them):

- ``oit_bank_fill_engine.sv:173`` (reset value of a lane step in bank 2): the first fill row after reset is
  row 0, which that lane does not serve, and the row's end clears the step.
- ``oit_bank_index_fifo.sv:61`` (bit 1 of a 4-bit sum stuck at 0): clearing bit 1 never moves the sum across
  8, so the request decision is unchanged.
- ``oit_axi_queue.sv:39`` (push term of a write-queue count): a bank starts an eviction only with all eight
  write-beat credits home, so a push and a pop of that queue never meet.
- ``oit_registers.sv:113`` (reset of the stream enable register): every core reset lasts at least two edges
  and ENABLE clears on the first, so the only changed cycle lies inside reset, where ``frag_ready`` is held low.
- ``oit_flush_sequencer.sv:97`` (the quiet term of one state change): it matters only after seven quiet
  cycles followed by a busy one while draining, and once the stream gate closes no beat can arrive that late.
- ``oit_bank_arbiter.sv:33`` (the round-robin pointer of a fill-queue enqueue arbiter): only the order of
  lanes into the fill queue changes, which the specification leaves free.

The mutant check is therefore listed as open at the top with this figure. The testbench's twelve runs take
about 4 s in Verilator and 13 s in the four-state simulator.
