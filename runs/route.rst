Clock trees and routing
=======================

These runs took the placed levels through the clock tree, timing repair,
global and detailed routing, fill, the GDS merge and the bank's routed views.
The bank was routed first, and the top was then placed against the routed
bank's abstract and views. The stages repair in layout mode (``scan_en`` and
``test_mode`` free) with the slow (SS) and fast (FF) corners loaded as two
scenes, so setup is repaired at SS and hold at both, with 8 ps of hold in hand.
The floorplan and grid changes named below were tried on copies of the
placement scripts. The scripts in ``flow/`` do not carry them yet, so the
bank as it is placed now routes with B1's violations. B1 ran an earlier form
of the clock tree stage, and B3 and the top runs the present one, whose skew
and slew bounds come from ``CTS_ARGS`` in the tool include.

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
T1     top     placed against B3                    global    -136.5    -1,791    +16.0     +5.1      44,000      --
T2     top     T1, channels between banks blocked   global    -113.6    -1,321    +17.5     +6.6      9,000       --
T3     top     T2, a = 190.08 um (trial only)       routed    -193.9    -5,222    +3.3      +3.2      431         0
=====  ======  ===================================  ========  ========  ========  ========  ========  ==========  =====

T1 and T2 show the slacks after the tree, on placement wires, because neither
closed global routing. T3 breaks the 12 um limit on the channel between banks
and was run only to find out whether the corridor is all that stops the top.
The overflow column counts tracks over the adjusted capacity, as the global
router reports them. T1 was stopped, still over 44,000, after three minutes.
T2 passes the first global route with every edge inside its real capacity,
and fails the incremental route after repair.

B3 stands at 12,123 um2 of cells (65% of the core), 380,651 um of wire on M2
to M6 and nothing above, and 726 hold buffers (404 after the tree and 322 on
the global routes). With 4 threads the tree takes 19 s (1.2 GB), routing 28 s
(1.6 GB), the final stage 11 s and each view 6 s. The top's tree takes 85 s
on 6 threads, and its repair on the global routes ran for 13 minutes in
4.1 GB.

.. image:: oit_bank_route.png
   :alt: Routed bank B3, register files along the north edge and pins along the south edge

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

The pins are placed in the floorplan stage, and the grid stage then runs the
M5 straps to the die boundary, over the pins that lie on M5 tracks there
(``lane_data[35]`` at x = 19.212 um sits under the strap at 19.20 to
19.32 um). With the M5 straps ending at the core (B2), only the other eight
markers were left, one in each column of two lane register files::

    violation type: Metal Spacing
        srcs: inst:g_lane\[0\].u_lane.g_fragment\[0\].u_fragment.u_macro
              inst:g_lane\[0\].u_lane.g_fragment\[1\].u_fragment.u_macro
        bbox = (1.1800, 86.4160) - (9.3400, 86.4480) on Layer M4

The macro stage stacks the two register files of a column edge to edge, and
their M4 shapes then stand 32 nm apart. A gap of 0.096 um (two M4 pitches)
between them routed clean (B3). Both changes belong in the floorplan and grid
scripts, and the top must be placed again afterwards, because the bank's
floorplan is rebuilt.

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

After routing, B3 meets setup at SS by 33 ps and hold by 24 ps at SS and
9 ps at FF. The registers on port paths lie within 9.4 ps (SS) and 11.1 ps
(FF) of the mean clock arrival, against the 30 ps allowed. The sign-off
command, run on B3 with ``--only``, passed placement, macros, grid, routing,
parasitics, slack, clocks, electrical, drc and lvs:

=================================  ========
Sign-off figure                    B3
=================================  ========
setup slack, func at SS            47.0 ps
hold slack, func at FF             4.6 ps
hold slack, func at SS             24.0 ps
setup slack, shift at SS           7.49 ns
register clock slew at TT          39.4 ps
port register skew                 11.3 ps
clock skew                         20.9 ps
router violations                  0
=================================  ========

Sign-off reads hold at FF 4.4 ps worse than the router, so the 8 ps kept in
hand leaves little for flat timing at the top, where hold inside a block has
been seen 4 to 6 ps worse. The drc check ran the deck on 41 of the die's 204
windows, and left 37,043 markers in 11 rules that stock blocks break too
unjudged.

The routed views carry the bank's clock tree. At SS the inner insertion
delay from the clock pin is about 140 ps early and 175 ps late, and the top's
tree starts the bank clock pins about that much ahead of its own registers
(239 to 279 ps against a mean of 434 ps in T1).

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

Open points
-----------

- No top run with a legal floorplan reached detailed routing, so the top has
  no DRC count, no GDS, no routed timing and no sign-off run.
- The top's timing after the tree misses on paths that no sign-off mode times:
  ``test_mode`` to ``frag_ready``, the AXI valids and readies, and the write
  port valids (-133 ps to -19 ps), because layout mode leaves ``test_mode`` free
  without the bound that ``scan_en`` has. It also misses on the scan outputs of
  banks 2 and 3 (``scan_out[8]`` to ``scan_out[15]``, down to -121 ps), which
  cross the die to the north edge with 100 ps of output delay.
- The router's slacks above are in layout mode. Functional and shift modes
  were checked only by the sign-off run named above, which left out antenna,
  power, ir and every check of function, logic and constraints.
- The bank's register paths, hold buffers and views come from a placement
  with the two floorplan changes, made on copies of the scripts, and from the
  netlist of the placement runs. The scan chains were not stitched.
- Fill uses plain filler cells only, without decap cells.
