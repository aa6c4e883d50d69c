Clock trees and routing
=======================

These runs took the placed levels through the clock tree, timing repair,
global and detailed routing, fill, the GDS merge and the bank's routed views.
The bank was routed first, and the top was then placed against the routed
bank's abstract and views. The stages repair in layout mode (``scan_en`` and
``test_mode`` free) with the slow (SS) and fast (FF) corners loaded as two
scenes, so setup is repaired at SS and hold at both. The bank keeps 12 ps of
hold in hand and the top 8 ps, because hold inside a bank reads 4 to 6 ps
worse in flat timing than in the bank alone. The repair settings of the tool
include are loaded before every repair. The tree's skew and slew bounds come
from ``CTS_ARGS`` in the tool include.

B1 to B3 and T1 to T3 ran the first floorplan, with the changes named below
made on copies of the scripts. B4 and T5 are what ``make finish-bank
finish-top`` builds now, on the floorplan of the record "Floorplan" and the
netlists of the record "First placements" (runs B4 and T8).

Every figure that touches a register file rests on its typical-only view and
is an estimate. Slacks are the router's own, in layout mode, on extracted
wires after detailed routing and on estimated wires before it.

Results
-------

=====  ======  ===================================  ========  ========  ========  ========  ========  ==========  =====
Run    Level   Change                               Reached   SS WNS    SS TNS    SS hold   FF hold   Overflow    DRC
                                                              (ps)      (ps)      (ps)      (ps)      (tracks)
=====  ======  ===================================  ========  ========  ========  ========  ========  ==========  =====
B1     bank    placement as built                   routed    +22.1     0         +39.8     +15.1     0           271
B2     bank    M5 straps end at the core            routed    +23.9     0         +31.8     +9.3      0           8
B3     bank    B2, 0.096 um between stacked macros  final     +33.3     0         +24.2     +9.0      0           0
B4     bank    B3 in the scripts, wide bank,        final     +71.8     0         +31.0     +10.1     51          0
               12 ps hold margin
T1     top     placed against B3                    global    -136.5    -1,791    +16.0     +5.1      44,000      --
T2     top     T1, channels between banks blocked   global    -113.6    -1,321    +17.5     +6.6      9,000       --
T3     top     T2, a = 190.08 um (trial only)       routed    -193.9    -5,222    +3.3      +3.2      431         0
T4     top     placed against B4, a = 190.08 um,    routed    -155.1    -92,717   -0.9      -6.1      161         0
               10.08 um channels blocked
T5     top     T4, tree buffers at most 100 um      final     -8.0      -47.0     +17.9     -0.6      153         0
               apart
B5     bank    B4, write clocks of the register     final     +71.7     0         +28.6     +11.1     67          0
               files kept on the tree
T6     top     T5, placed against B5                final     -104.5    -15,482   -2.5      -6.9      176         0
T8     top     T6, scan ports 100 ps outside in     final     +9.3      0         +6.7      -10.1     152         0
               functional mode
=====  ======  ===================================  ========  ========  ========  ========  ========  ==========  =====

T1 and T2 show the slacks after the tree, on placement wires, because neither
closed global routing. T3 breaks the 12 um limit on the channel between banks
and was run only to find out whether the corridor is all that stops the top.
The overflow column counts tracks over the adjusted capacity after the repair
on the global routes, as the global router reports them. From B4 and T4 on,
every such edge still has free tracks. T1 was stopped, still over 44,000,
after three minutes. T2 passes the first global route with every edge inside
its real capacity, and fails the incremental route after repair.

Register-file write clocks
--------------------------

The structure check of sign-off, and before it the equivalence proof of the routed bank, found the write
clock (``wclk``) of all 18 register files in the bank and all 20 in the top unconnected after the clock tree
stage. The stage collected the clock pins of each register file in a Tcl dictionary with ``dict lappend``
beside a nested ``dict set``, so only the last pin of each file (``rclk``) was kept and hung back on the
tree. B5 and T6 collect both pins, hang both on the same buffer, and stop the stage with an error if any
register-file clock pin is left without a net. The bank's timing is unchanged (+71.7 ps at SS, +11.1 ps hold
at FF). The top came out 97 ps worse than T5, on paths from the crossbar's lane-port registers to the port
stage next to ``u_bank1``::

     1   33.3  277.5  158.8 1246.9 ^ _116813_/Y (AND5x2_ASAP7_75t_R)
     1    0.6   37.1  199.0 1445.8 ^ hold141441/Y (HB3xp67_ASAP7_75t_R)
                            -104.5   slack (VIOLATED)

The capture register's clock arrives 42 ps before the launch's (514 against 556 ps), so hold repair put a
199 ps hold cell on a path that setup needs, behind a gate driving 33 fF of wire. The next run must keep the
port-stage registers and their launching crossbar registers on one branch of the tree, or bar the slow hold
cells from paths with little setup slack. T5's -8.0 ps shows that the top is close, but T6 is what the
scripts now give.

Scan port budget (T8)
---------------------

The early sign-off of the placed top failed its constraint check on the scan ports in functional mode,
whose budget was zero (``[0, 0] ns as written at SS (max above 0)``). Commit 591be02 gives the tester's side
100 ps of the period, in the constraints and in the sign-off configuration. The top's synthesis then saw the
banks' scan paths with that budget and gave another netlist (84,911 cells against 84,879), and T8 is the
top rebuilt from it on commit 591be02 with the bank B5 unchanged. It routed with no violation and an
overflow of 152 tracks (every edge with free tracks). By the route stage's own reading it meets setup by
9.3 ps at SS and misses hold by 10.1 ps at FF (TNS -40 ps); the ECO stage then mends it (run T9 in the
record "ECO on the routed database"). The route stage reads its port budgets from a reference register
picked before the wires are loaded, so its port-path slacks are optimistic by up to 20 ps at SS; the ECO
stage reads them as sign-off does.

Present state
-------------

==============================  ==================  ==================
Figure                          Bank (B4)           Top (T5)
==============================  ==================  ==================
Cell area                       12,172 um2 (65%)    103,854 um2 with
                                                    the banks (36%)
Signal wire                     390,219 um, M2-M6   2,381,508 um, M2-M7
Hold buffers (tree, routes)     855, 400            10,866, 14,729
Port registers from the mean    8.6 ps SS, 8.3 FF   14.2 ps SS, 16.5 FF
Worst global-route demand       102%                120%
Placement, 4 threads            11 s, 0.7 GB        62 s, 1.7 GB
Clock tree, 4 threads           11 s, 1.2 GB        46 s, 2.5 GB
Routing, 4 threads              25 s, 1.7 GB        214 s, 4.6 GB
Final stage, GDS and views      34 s, 0.7 GB        76 s, 4.6 GB
==============================  ==================  ==================

The bank's utilization is counted over its core, and the top's over its core
with the banks in it. Neither level has a wire above its planned top layer
(M6 in the bank, M7 at the top). Synthesis of both levels took about 20 s
each on 4 threads. The fill stage's rule check found no violation on either
level, and the top's GDS holds the routed bank's layout.

.. image:: oit_bank_route.png
   :alt: Routed bank B4, register files along the north edge and pins along the south edge

.. image:: oit_top_route.png
   :alt: Routed top T5, the hub in the lower left, banks 0 and 1 above it, banks 2 and 3 under the corridor

Bank pins under the straps
--------------------------

B1 left 271 violations after the detailed router had given up: 80 shorts,
55 end-of-line keep-outs and 55 spacings on M5, and 34 end-of-line keep-outs,
19 minimum areas, 15 spacings, 11 end-of-line spacings and 2 shorts on M4.
Of these, 263 lie within 0.08 um of the south edge, where the bank's pins
are, as in this line of the router's report::

    violation type: Lef58EolKeepOut
        srcs: net:lane_data[35] net:VSS
        bbox = (19.2000, 0.0000) - (19.2000, 0.0000) on Layer M5

The pins are placed in the floorplan stage, and the grid stage then ran the
M5 straps to the die boundary, over the pins that lie on M5 tracks there
(``lane_data[35]`` at x = 19.212 um sat under the strap at 19.20 to
19.32 um). With the M5 straps ending at the core (B2), only the other eight
markers were left, one in each column of two lane register files::

    violation type: Metal Spacing
        srcs: inst:g_lane\[0\].u_lane.g_fragment\[0\].u_fragment.u_macro
              inst:g_lane\[0\].u_lane.g_fragment\[1\].u_fragment.u_macro
        bbox = (1.1800, 86.4160) - (9.3400, 86.4480) on Layer M4

The macro stage stacked the two register files of a column edge to edge, and
their M4 shapes then stood 32 nm apart. A gap of 0.096 um (two M4 pitches)
between them routed clean (B3). The grid and macro scripts now carry both
changes, and the floorplan check fails a bank whose M5 straps reach below the
core or whose stacked register files stand less than 0.096 um apart. B4 was
built with them and routed with no violation.

Register-file clocks
--------------------

The tree builder gives each register-file clock pin a branch of its own. The
clock tree stage instead takes these pins off the clock net, builds the tree
on the registers alone, and then hangs each register file on a buffer of the
leaf size. That buffer stands beside a nearby leaf buffer of the same clock
and shares its feeding net. Hanging the 25 fF pins straight on leaf nets
raised those leaves' slew to 93 ps and made their registers 30 ps late, so it
was dropped. On B3's placement, after the tree and its repair:

==========================  ===================  ===============  ======================
Register-file clocks        Hold buffers (tree)  SS WNS (ps)      Macro mean - register
                                                                  mean, SS / FF (ps)
==========================  ===================  ===============  ======================
own branches                1,436                +18.9            +5.7 / +6.6
on the register tree        404                  +27.1            +6.8 / +9.1
==========================  ===================  ===============  ======================

At the top, the twenty queue register files lie in one row along the hub's
south edge. With a buffer for each clock pin beside the nearest leaf, their
buffers crowded onto few feeding nets, and the write port 0 registers on
those nets came 36 ps late. One buffer now serves both clock pins of a
register file, and a feeding net counts 8 um further away for each buffer that
it already has, which brought the port registers back to within 20 ps of the
mean.

Bank timing
-----------

After routing, B4 meets setup at SS by 72 ps and hold by 31 ps at SS and
10 ps at FF. The wider bank gives every lane channel 20 um, and setup gained
38 ps over B3 on a netlist whose bank reset is now registered in each lane.
The 12 ps hold margin took 1,255 hold buffers, against 726 at 8 ps in B3.
The registers on port paths lie within 8.6 ps (SS) and 8.3 ps (FF) of the
mean clock arrival, against the 30 ps allowed.

The sign-off command, run on B4 with ``--only`` for placement, macros,
routing, parasitics, slack, clocks and electrical, passed all seven in about
14 minutes on 4 cores, most of it in the clocks check. On B3 it had also
passed grid, drc and lvs, which were not run again:

=================================  ========  ========
Sign-off figure                    B3        B4
=================================  ========  ========
setup slack, func at SS            47.0 ps   84.3 ps
hold slack, func at FF             4.6 ps    7.4 ps
hold slack, func at SS             24.0 ps   26.1 ps
setup slack, shift at SS           7.49 ns   7.54 ns
register clock slew at TT          39.4 ps   37.6 ps
port register skew                 11.3 ps   8.9 ps
clock skew                         20.9 ps   20.6 ps
router violations                  0         0
=================================  ========  ========

Sign-off reads hold at FF 2.7 ps worse than the router on B4 (4.4 ps on B3).
The 12 ps margin leaves 7.4 ps for flat timing at the top, where hold inside
a block has been seen 4 to 6 ps worse. On B3 the drc check ran the deck on 41
of the die's 204 windows, and left 37,043 markers in 11 rules that stock
blocks break too unjudged.

The routed views carry the bank's clock tree. At SS the mean register latency
inside the bank is 249 ps, and the top's tree starts the bank clock pins about
that much ahead of its own registers.

Top congestion
--------------

T1's global routing did not converge. The global router found 5% of the die
asking for more than detailed routing can fill, up to 319% near
(180.1, 249.7) um, which lies in the 10.9 um channel between ``u_bank0`` and
``u_bank1``.
The placer had filled the channel with registers of crossbar lanes 4, 6 and 7,
and about thirty of their gated clock trees ran the full height of the
banks there. A soft placement blockage over both channels (T2) emptied them,
and the placed WNS went from -100.0 ps to -17.6 ps. T2's congestion then
lies at the corridor's west end, where 2,100 nets cross from the hub into the
57.2 um corridor over banks 2 and 3 on M2, M4 and M6. There the demand peaks
at 132% of what detailed routing can fill, at (352.3, 118.6) um, and 6.1% of
the die lies above 100%.

The global routes of T2 pass only with less capacity held back on the upper
layers (M2 35%, M3 20%, M4 10%, M5 15%, M6 10%, M7 10%), and with these
settings the detours of the clock trunks through the corridor's west end
already ruin the clock. The trunk buffers ``clkbuf_3_1__f_clk`` and
``clkbuf_4_2__f_clk`` stand in the corridor's lowest row (y = 119.88 um) and
feed crossbar leaves in the hub. On the global routes each of their nets
takes about 180 ps at FF, the latest register clock arrival at SS grows to
930 ps, where the tree had left the mean at 417 ps, and hold misses by 305 ps
at FF (TNS -904 ns). A tree without non-default rules shortened the latest arrival to
726 ps, and the port registers still spread over 72 ps.

The repair on T2's global routes then added 145,504 buffers (+11.6% of area)
for long wires and for nets into or over the banks, and 17,369 hold buffers,
after which the incremental route failed at 294% near (353.4, 110.6) um.
With the router's own cures of coupled nets switched off, the same repair
added 283 buffers, but the hold repair still added 31,693 and was stopped.

The corridor is set by the floorplan. The 12 um limit on the channel between
banks fixes a at about 175 um, and with the bank's 115.56 um height that
leaves 57.2 um, where the plan's estimate of 1,700 nets needed 45 um. At the
2,100 nets found here and 60% of M2, M4 and M6, the corridor must be about
56 um high for these nets alone, so it has no room for the pulled port
registers, their buffers and the clock.

T3 widened the die to a = 190.08 um, which makes the corridor 72.4 um high
and the channel between banks 41.2 um wide. Its global routes ended 431
tracks over the adjusted capacity with every edge inside its real capacity,
the clock stayed whole (hold +6.1 ps at FF after repair), and the detailed
router finished with no violation in 5.4 minutes and 5.4 GB on 6 threads,
with the router's cures of coupled nets switched off. Setup then missed by
194 ps, on the longer hops from ``u_port_stage3`` to ``u_corridor_stage3``,
on ``wr0_ready`` into the queue register files and on the crossbar credit
counters. The top therefore routes once the corridor is about 72 um high, and
its timing must then be closed on the placement. Within the 12 um channel
limit that room has to come from fewer corridor nets or a lower bank.

Wider corridor
--------------

T4 is the first top on the floorplan with the wide, low bank. The corridor
over banks 2 and 3 is 82.1 um high, the channels between banks are 10.08 um
and both lie under a soft blockage. Global routing converged with every edge
inside its real capacity. After the repair, 158 edges stood 161 tracks over
the adjusted capacity, the demand peaked at 113% of what detailed routing can
fill near (258.7, 155.0) um, and 1.2% of the die lay above 100%. The tightest
place is now in the hub, and the corridor's west end is no
longer among the crowded edges. The detailed router finished with no
violation in 2.5 minutes. Timing did not close. After extraction, setup missed
by 155 ps (TNS -92.7 ns) and hold by 6 ps at FF. The worst path stays inside
crossbar lane 13's FIFO and carries six hold buffers (470 ps) that the repair
on the global routes had put on shared nets::

    593.5 ^ u_crossbar.gen_lane[13].u_fifo.credit_q[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     ...          (hold157676, hold119056, hold156572, hold122474, hold116273, hold116274)
   1577.4 ^ u_crossbar.gen_lane[13].u_fifo.entries[5][52]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                   -155.1 slack (VIOLATED)

Clock trunks
------------

The hold buffers in T4 answered a clock skew that the tree had not built. At
FF the FIFO's ``count_q`` is clocked from the west half of the tree at 358 ps
and its ``entries`` from the east half at 476 ps. The east half is fed by two
trunk nets that run along the corridor's lowest rows, where the pulled port
registers stand. The tree priced them by their Steiner length, and the router
made them 60% longer:

=====================  ======================  ===========  ============
Trunk net              Pins (um)               Span (um)    Routed (um)
=====================  ======================  ===========  ============
``clknet_2_0_0_clk``   (386, 110) to (291,     212          341
                       113) and (499, 115)
``clknet_5_1_0_clk``   (448, 111) to (334,     240          383
                       116) and (561, 125)
=====================  ======================  ===========  ============

Their buffers then came out late, by 47 ps for ``clkbuf_3_1_0_clk`` (76.3 ps
after the tree, 123.7 ps routed) and by 48 ps for ``clkbuf_6_3_0_clk``. The
tree builder had reported a skew of 11.9 ps and expected routing to add
29.6 ps.

T5 limits the wire between two tree buffers to 100 um
(``clock_buffer_distance`` in the top's settings), so that a detour costs a
short segment little. The tree is otherwise built as before. The table gives
the mean register clock arrival at SS in bands of 95 um along the hub's north
half and the corridor (y 95 to 190 um):

===================  ====  =====  =====  =====  =====  =====  =====  =====
x (um)               0     95     190    285    380    475    570    665
===================  ====  =====  =====  =====  =====  =====  =====  =====
T4, after the tree   535   535    535    534    534    536    537    536
T4, routed           554   556    577    629    638    635    629    631
T5, routed           511   512    516    518    521    534    532    529
===================  ====  =====  =====  =====  =====  =====  =====  =====

The routed arrivals now spread over 31 ps, against 90 ps in T4, and the port
registers lie within 14.2 ps (SS) and 16.5 ps (FF) of the mean. The repair no
longer buffers the crossbar for a false skew, and setup improved from -155 ps
to -8 ps. T5 misses on two kinds of port path only:

- At SS, ten inputs from ``frag_data`` and ``frag_valid`` into
  ``u_input_stage`` miss by up to 8.0 ps (TNS -47 ps).
- At FF, ``m_axi_rdata`` into ``u_control.u_axi_master.tile_rdata`` misses
  hold by 0.6 ps (TNS -1.2 ps).

Both counts are from the router's report after extraction. The global routes
of T5 show the same picture as T4's (153 tracks over the adjusted capacity,
every edge with free tracks, at most 120% near (228.0, 39.9) um), and the
detailed router finished with no violation.

Tried and dropped
-----------------

T5's tree without non-default rules on its trunk nets (``-apply_ndr none``)
routed clean but spread the register clocks over 27 ps at SS and missed
setup by 42 ps and hold at FF by 25 ps, so the rules stay.

Checks
------

``make check-floorplan`` passes on both placed levels (12, 15 and 17 checks
for the bank's grid, the placed bank and the placed top). The new checks
were seen to fail on the first floorplan's databases, on the gap between
stacked register files (0.032 um), the M5 straps below the bank's core (152),
the 66.96 um corridor and the two channels without a blockage.

The scan shift, four-state and SLVT checks ran on the final databases with
``CHECK_STAGE=6_final``:

=============================  =====================================================
Check                          Result
=============================  =====================================================
Scan shift, bank               pass, 4 chains
Scan shift, top                stops at chain 2 (a clock inverter on the chain),
                               passes with 17 chains and 34,153 flops once clock
                               inverters are traced
Four-state, bank and top       pass
SLVT share                     bank 4.6%, top 11.1%, all levels 7.3% (limit 25%)
=============================  =====================================================

Open points
-----------

- T5 misses setup by 8 ps on ``frag_*`` inputs and FF hold by 0.6 ps on
  ``m_axi_rdata`` inputs. Both are port paths, whose budgets count from the
  mean clock arrival, and were not repaired further.
- The top needed 25,595 hold buffers (10,866 after the tree and 14,729 on the
  global routes). Where they stand, and how many serve only the scan shift
  paths, was not analyzed.
- The top's slacks are the router's, in layout mode. Its functional and shift
  modes were not timed by the sign-off command, and neither level had a full
  sign-off run, flat timing or an equivalence run on its routed netlist. The
  bank's partial sign-off run is given under "Bank timing".
- The top's tree hangs on the bank views' insertion delay. Hold inside the
  banks was not checked flat.
- The scan shift check stops on the top's final database, because the repair
  put a ``CKINVDCx20`` on chain 2 and the chain tracer follows only cells
  named ``BUF*``, ``HB*`` and ``INV*``. Traced with clock inverters accepted,
  all 17 chains shifted, so the chains are whole, but ``make checks`` fails
  on the top until the tracer accepts clock inverters.
- Fill uses plain filler cells only, without decap cells.
