Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and the
decisions that followed were reviewed a second time. Every finding was shown with a failing case, and the
specification was changed to the fix. The last column names the testbench run or flow run that shows the
fix holds. Later changes to the architecture get the same review.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Lane order P, Q, P. The second P is read before the first P's write-back lands, and the only
       forwarding source then holds Q, so it sorts into a stale array and its write-back erases the
       first P. P, Q, R, P fails the same way because its read and the older write share an edge.
     - high
     - The sort stage takes the youngest of its last three results whose entry matches, with the
       compares made a cycle early. A same-edge read and write return the old word, in the macro model
       too.
     - same_pixel, lane model
   * - 2
     - A pixel holding three fragments and head h0 gets four more back to back. The first spills, but
       its index joins the array a cycle after forwarding, so the second writes h0 back. The last spill
       then links to h0 and the first node is unreachable.
     - high
     - Each lane has a next-index register, and the sort stage writes that index into the result as the
       new head.
     - same_pixel, lane model
   * - 3
     - Two full quads of one tile hit a bank at count 3. Four lanes spill in each of two cycles against
       one index and one node a cycle, so a lane reuses an index or drops a node whose index is already
       a head.
     - high
     - A two-bit count per entry, in flops and updated at issue, marks the spill at issue (the second
       review showed that one full bit is not enough). The spill issues only with the lane's next index
       loaded and room in the node buffer, otherwise the lane input stalls.
     - same_pixel, backpressure
   * - 4
     - With one fragment per pixel per sweep, every pixel spills in the same sweep. Eight nodes a cycle
       meet a node path of four, and the run gives about 6,000 per kcycle against the 7,600 goal.
     - high
     - The node path bound is stated. The goal's workload staggers depth complexity so about a third of
       each sweep spills. A lockstep run reports its own figure against the 6,000 bound.
     - workload, lockstep
   * - 5
     - A tile that misses under load keeps receiving fragments, so it always has some queued and every
       later fragment queues behind them. The bank runs at one fragment a cycle.
     - high
     - Fragments are queued only while the tile's fill is outstanding. After it lands, new ones wait at
       the bank input until the queued ones replay.
     - evict
   * - 6
     - Five tiles of one bank on one quad row. Four take the slots, the fifth reaches the queue head
       needing a slot, and every resident tile has fragments queued behind it, so the bank hangs.
     - medium
     - A miss claims a slot before its fragments enter the queue. The victim has nothing queued or in
       flight, and until one exists the fragment waits at its lane input.
     - evict
   * - 7
     - The latency table left out the corridor registers of banks 2 and 3 (13 cycles) and a quad that
       spills in four lanes (fourth node at cycle 16).
     - medium
     - The corridor stages are in the table and won back by the crossbar and queue bank bypasses. The
       bound covers a single spill at the worst bank, and the four-node case is stated as contention.
     - latency
   * - 8
     - A pass ends with a miss on tile T, then a flush. The evictions finish before T's slow read
       returns and status shows idle, so T's fragments never reach L2. Idle after the W handshakes also
       misses an error response.
     - high
     - The flush waits for empty pipelines and fill queues and no fill outstanding before it evicts.
       Idle needs every B response. AXI errors are counted.
     - flush, backpressure
   * - 9
     - A core reset cuts a head-tile write after 3 of 8 beats, and the next burst's beats complete it at
       the old address. R beats held in reset are taken as the next fill's data, and after release the
       stream restarts on reset base addresses.
     - medium
     - ``rst_n`` also resets the L2 side of the write ports and AXI, and the frame is lost. ENABLE
       resets to 0 and keeps the stream and ports idle until software sets it.
     - core_reset
   * - 10
     - ``rst_n`` falls just before an edge with ``frag_valid`` and ``frag_ready`` high. The export counts
       the beat as taken while the input register clears. A fabric reset clears a crossing's data while
       the core loads it.
     - medium
     - ``frag_ready``, the port valids and both AXI readies are gated by the synchronizer's
       asynchronously asserting output. Crossing data has no reset, so a fabric reset only withdraws the
       request.
     - core_reset, fabric_reset
   * - 11
     - Banks draw about 240 of 325 mW and all of it crosses the top's grid. The top reads about 1.5%
       against a 1.0% share, while a bank reads about 0.4% against 2.0%.
     - high
     - The limit is shared as 1.0% in a bank and 2.0% in the top.
     - IR run at each level
   * - 12
     - The sizing rule could pick three lanes, which two pixel bits cannot address and a tile cannot be
       split into.
     - medium
     - Only 4 and 2 are legal, and 4 stays unless a level exceeds 110,000 synthesized cells. The placed
       estimate counts the hold buffers on the macro inputs.
     - first synthesis count

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A pixel with two stored fragments gets two appends back to back. The count taken from the array
       read is stale, so the second is not seen to spill at issue and reaches the sort stage without an
       index or node room.
     - high
     - The count is kept per entry in lane flops and updated at issue. The index and node room are
       reserved at issue and the index is carried with the op.
     - same_pixel, lane model
   * - 2
     - A frame restart sets the counter back to 1 while banks still hold indices of the old frame. A lane
       spills with an old index that the counter later grants again, so two nodes share an address.
     - high
     - The restart stops grants, waits for those in flight, and clears every bank's index FIFO and
       next-index registers before the counter restarts.
     - restart
   * - 3
     - A fragment of bank 3 is in the corridor when the flush checks ``stat_busy``, which is low because
       the bank is empty. The fragment lands after ``cfg_flush`` and the bank evicts around it.
     - high
     - The flush starts evicting only after the input stage and crossbar are empty, every lane credit is
       home, and ``stat_busy`` is seen low on the same path as the credits.
     - flush, tiles model
   * - 4
     - IDLE is set while the last node waits in a write-port output register held by ``wr0_ready`` low,
       so software reads the lists before that node is in L2.
     - high
     - IDLE also waits for the node pipeline registers and both write-port output registers to be empty
       with their last beats accepted.
     - flush
   * - 5
     - A register write in the first ``hclk`` cycle after ``hresetn`` rises reaches a fabric still held
       by its reset synchronizer, and is lost while the master sees OKAY.
     - medium
     - The AHB front end resets from ``hresetn`` directly, captures the first address phase, and inserts
       wait states until the fabric has left reset.
     - fabric_reset

Closure review
--------------

The records of the first whole sign-off runs were reviewed against the requirements before the second
closure round. Each case below held, and was mended as given, except where its fix says open. Cases 9 and
10 were added from the third round's runs (S-T3, T13 and the kit margin).

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The top's power and drop counted each bank at what its view states (about 32 mW), while the
       bank's own run gives 180.7 mW, so the top's drop was read for a fifth of the banks' current.
     - high
     - The bank's whole run and the top's judge one build, so the top counts each bank at its own run's
       power, and the top grid is sized for 258 mA a bank.
     - power check of S-T3 (each bank at 180.6 mW); the ir check of S-T3 still fails at the banks'
       nodes (4.83%), listed as ``oit_top:ir``
   * - 2
     - A hub register file draws up to 13 mA through one or two 0.12 um M5 straps, 2.98% of static drop
       against 2.0%.
     - high
     - Each register file has M5 to M7 straps of its own up to M8, and M8 and M9 stand every 10.8 um.
     - study G1; ir check of S-T3 (register files 0.61%)
   * - 3
     - The scan stitch ran each top chain through the top's flops before its bank, so the bank's scan
       inputs were driven by top flops where the RTL drives them from the ports.
     - high
     - Each chain enters its bank from its port and runs the top's flops after the bank's scan output.
     - equiv checks of S-T2 and S-T3, scan shift check
   * - 4
     - The RTL check compared nothing, because memory inference cannot map an array whose entries take
       different gated clocks.
     - medium
     - Each queue entry is a register of its own behind its clock gate.
     - rtl checks of S-T2 and S-T3
   * - 5
     - The top's testbench let a stuck round-robin pointer of a fill-queue arbiter and a wrong miss-tile
       load pass (24 of 30 mutants caught).
     - medium
     - The testbench bounds the fill queue's arrival order and refills tiles whose write-back is still
       outstanding.
     - runs latency and evict, mutants checks of S-T2 and S-T3
   * - 6
     - A register file's clock buffer copied a BUFx2 leaf (369 ps of slew), and repair left four inputs
       meeting logic straight from the pin.
     - medium
     - The buffer has at least a BUFx6f's drive, and every stage gives each input its buffer back.
     - electrical check of S-T3 (every slew, load and port-buffer item passes)
   * - 7
     - Flat timing counted the top's port budgets from a mean that took in the banks' registers, and read
       -6.6 ps of hold where the top's sign-off read +6.6 ps.
     - medium
     - Flat timing counts from the register that the top's own timing picks.
     - flat timing runs F4 and F5
   * - 8
     - About half of the top's hold cells served scan hops across clock gates, and most of the rest bank
       outputs into registers on another branch than the bank's clock pin.
     - medium
     - The chains run by clock gate and leaf after the tree, and each bank's clock hangs on its port
       registers' branch.
     - study C1, route run T12, T13's count in the closure record
   * - 9
     - The write-out paths from the banks into the port stages carried about twice the hold padding
       that FF needs (bank 1's ``tile_wdata[101]``: seven delay cells, 750 ps at SS, +144.7 ps of hold
       left at FF), and corridor paths from the input stage to the port stages of banks 2 and 3 kept
       38.6 ps, so the kit update's margin of 43 ps was not kept (13.2 ps on write-out).
     - medium
     - The top's ECO stage gives back padding on paths short of 60 ps of setup while each keeps 20 ps
       of hold in every scene, and the capture registers of corridor and write-out paths short of
       50 ps take 40 ps more setup uncertainty while its repair runs.
     - ``make kit-margin`` on T15 (figures in the closure record)
   * - 10
     - The drop check hangs each bank's whole current on one node at its middle, which the core's M7
       straps miss by 4.6 and 6.2 um, so the bank's M6 pins read 4.83% of drop there.
     - high
     - A cluster of M7 straps on each bank's middle with M8 and M9 every 5.4 um, built before global
       routing on the grid stage's placement and tree (``flow/bank_feed.tcl``): 1.31% and 1.60%.
     - studies G2 and G3, route run T16, ir check of whole run S-T5
   * - 11
     - With the bank feed, two clock trunk nets at the corridor's edge above bank 2 took detours
       (``clknet_8_2_0_clk`` 114.3 um on T16 against 35.7 um on T13, the feed being the only change),
       so four of bank 1's port registers are clocked up to 61.3 ps after the mean at SS (limit
       43.45 ps).
     - medium
     - The global router had led both nets round crowded gcells along the corridor's edge, behind a
       BUFx3 and a BUFx4 sized for the short wire. The route stage now bounds each of the top's clock
       nets to 1.5 times its pins' bounding box plus 10 um before global routing, which the routers
       take first (``tools/hooks/clock_route.tcl``): the nets are 40.6 and 35.7 um long on T17, and
       the port registers within 23.8 ps of the mean at SS in the flow's report. Sign-off has not
       judged T17's port skew yet: whole run S-T6 timed out in the constraints audit that the clocks
       check reads.
     - clocks check of whole run S-T5; route run T17; whole run S-T6 (not judged); listed as
       ``oit_top:clocks``
