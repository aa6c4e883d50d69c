Kit update ECO
==============

The late kit update (record "Late kit update") was taken through both routed levels by an ECO stage,
the bank first and then the top against the bank's ECO views. Each level starts from its frozen
``6_final.odb`` and ends in ``build/<level>_eco/`` with the same files as the frozen level. The runs
below read the frozen bank written at 21:40:51 and the frozen top written at 21:53:30 on the day of
the work. Both levels were rebuilt by the frozen flow while the ECO was being written, and the ECO was
run again from them, so the first runs on the earlier builds are not recorded here.

How the stage runs
------------------

``make kit-eco`` (``eco/eco.mk``) lays out the updated kit as a platform folder of links
(``build/h_eco/flow``), in which the 45 Liberty files, ``setRC.tcl`` and ``rcx_patterns.rules`` of
``build/kit_eco/`` stand in for the installed ones. The flow's own ``setup.tcl``, ``scenes.tcl``,
``timing.tcl``, ``finish.tcl``, ``views.tcl`` and ``final_timing.tcl`` then read the updated kit
unchanged. Each level works in ``build/h_eco/<level>``, which ``build/<level>_eco`` links to, because
the flow reads a block's views from the folder beside the level's own.

For each level the frozen database is extracted with the updated rules. ``eco/eco_stage.tcl`` then
takes out the fillers, replaces banned cells (``eco/banned.tcl``), times the level at SS and FF in
layout mode as the frozen ECO stage does, and repairs slew (5% margin), setup (10 ps) and hold
(12 ps in the bank, 8 ps in the top) with the tool include's ECO options. New and resized cells are
legalized with every other cell locked, the wires of every touched net are taken off, and only those
nets are routed again. A second round of the same stage mends what the first round's routing broke,
and passes the database on when nothing is left. The flow's final stage then fills, checks, writes,
extracts and merges the GDS, and the bank's views are written one corner a session.

Counts
------

======================  ======  =========  ==========  =====  =======  =======  =====  ===========
Level                   Banned  Swapped    Decomposed  Added  Removed  Resized  Moved  Nets routed
======================  ======  =========  ==========  =====  =======  =======  =====  ===========
oit_bank, both rounds   0       0          0           0      0        0        0      0
oit_top, round 1        0       0          0           76     0        138      3      429
oit_top, round 2        0       0          0           3      0        3        0      9
oit_top, final          0       0          0           79     0        140      3      438
both levels             0       0          0           79     0        140      3      438
======================  ======  =========  ==========  =====  =======  =======  =====  ===========

The final row of the top compares the ECO's ``final.def`` with the frozen one, fillers left out
(``make kit-eco-kept``), because one cell that round 1 added was resized in round 2:

::

   check_kept: oit_bank: 53323 standard cells without fillers, 0 added, 0 removed, 0 resized, 0 moved
   check_kept: oit_top: 141278 standard cells without fillers, 79 added, 0 removed, 140 resized, 3 moved
   check_kept: oit_top: 4564 rows, 24 macros, 2782 ports compared, 0 changed

Neither frozen netlist holds a banned cell, so both replacement steps ran and counted none. The bank
met every margin on the updated kit and was passed on unchanged by both rounds. Its ``final.def`` is
byte for byte the frozen one.

Paths broken and mended
-----------------------

On the updated kit the frozen top missed setup at SS on seven endpoints, which round 1 mended. Every
one of them now meets the 10 ps margin:

=============================================================  ===========  ==========  ===========================================
Endpoint (SS setup)                                            Before (ps)  After (ps)  Mended by
=============================================================  ===========  ==========  ===========================================
``u_port_stage1.bank_lane_data[313]``                          -23.95       +71.12      hold buffer ``rebuffer47392`` HB2xp67 to
                                                                                        BUFx2
``u_write_port0.wr_addr[73]``                                  -12.45       +54.09      ``rebuffer80174`` INVx5 to INVx8,
                                                                                        ``rebuffer80176`` and ``remap107348`` to a
                                                                                        faster Vt
``u_control.u_axi_master...gen_entry[1].entry_q[84]``          -6.60        +289.12     ``load_slew140787`` BUFx2 to BUFx3 (SLVT)
                                                                                        and a new BUFx3 on the path
``u_port_stage1.bank_lane_data[357]``                          -6.24        +22.00      ``_106919_`` and ``rebuffer6553`` to a
                                                                                        faster Vt
``u_write_port0.wr_addr[65]``                                  -5.89        +39.11      as ``wr_addr[73]``
``u_write_port0.wr_addr[74]``                                  -0.70        +43.98      as ``wr_addr[73]``
``u_port_stage0.bank_tile_rdata[31]``                          -0.18        +153.14     ``rebuffer140644`` INVx2 to INVx4
=============================================================  ===========  ==========  ===========================================

Another 26 setup endpoints had fallen under the 10 ps margin without failing, and five hold endpoints
at FF under the 8 ps margin (``u_corridor_stage2.top_tile_wdata``, 7.02 to 7.80 ps), which round 1
padded to 19 ps and more. Three setup endpoints stay under the margin and meet
(``u_input_stage.beat_port[17]`` at +4.56 ps, ``[113]`` and ``[97]`` at +9.8 ps): the repair sizes
only up and does not move cells, and their inputs come straight from ``frag_*`` ports. Each
endpoint's path, slack and change stand in ``build/oit_top_eco/5_eco_1_paths.tsv``, and every changed
cell in ``5_eco_1_changes.tsv`` and ``5_eco_changes.tsv``.

The raised capacitance also broke the slew limit (320 ps at SS) on 47 pins of the top, worst at
``_100632_/A`` with 588.9 ps. Four of them, ``_100632_/A`` among them, already broke it on the
installed kit. Round 1 mended all but one, and that one was new: a buffer that round 1 inserted
(``load_slew142340``) drove ``load_slew74886/A`` at 459.3 ps once its net was routed longer than
its estimate. Round 2 added three buffers and resized three cells, and left no violation:

::

   eco: before the ECO, setup -23.95 ps, hold 7.02 ps, 38 endpoints under the margins (7 failing), 47 slew and load violations
   eco: 76 cells added, 0 removed, 138 resized, 3 moved, 429 nets to route again
   eco: endpoints under the margins: 3 before (0 failing), 3 after (0 failing); setup 4.56 to 4.56 ps, hold 8.00 to 8.00 ps, slew and load violations 1 to 0

Slack before and after
----------------------

Worst slack in ps from the flow's final timing gate (``flow/final_timing.tcl`` and
``scripts/check_final.py``), on the installed kit for the frozen levels (``make
kit-frozen-final-timing-bank kit-frozen-final-timing-top``), on the updated kit for the frozen
layouts with their wires extracted by the updated rules (``make kit-frozen-updated-timing``), and on
the updated kit for the ECO (``make kit-eco-final-timing``). Shift-mode setup is against 10 ns.

========  =====  =====  ======  ==================  ======================  ==============
Level     Mode   Scene  Check   Frozen, installed   Frozen, updated         ECO, updated
========  =====  =====  ======  ==================  ======================  ==============
oit_bank  func   SS     setup   +74.14              +65.28                  +65.28
oit_bank  func   SS     hold    +33.08              +33.20                  +33.20
oit_bank  func   FF     setup   +302.43             +297.01                 +297.01
oit_bank  func   FF     hold    +13.35              +13.49                  +13.49
oit_bank  shift  SS     setup   +7505.14            +7496.28                +7496.28
oit_bank  shift  FF     hold    +13.35              +13.49                  +13.49
oit_top   func   SS     setup   +7.51               -23.95 (7 ends, TNS     +4.56
                                                    -56.01)
oit_top   func   SS     hold    +22.11              +22.10                  +21.96
oit_top   func   FF     setup   +156.55             +149.42                 +153.03
oit_top   func   FF     hold    +3.48               +7.02                   +8.00
oit_top   shift  SS     setup   +174.13             +151.68                 +151.49
oit_top   shift  FF     hold    +3.48               +7.02                   +8.00
========  =====  =====  ======  ==================  ======================  ==============

The update cost the bank 8.9 ps of setup at SS and the top 31.5 ps. Hold rose a little on both, since
the added capacitance slows the short paths too. Both gates pass every item on the ECO, routing,
supplies, grid, placement, macros and router violations included:

::

   check_final: oit_bank ... check_final: PASS, 0 failing
   check_final: oit_top ... check_final: PASS, 0 failing

Other checks
------------

=======================================================  ==========  ==============================================
Run                                                      Result      Lines from the report
=======================================================  ==========  ==============================================
``make banned-cells`` on both ECO netlists               PASS        ``oit_bank: 229782 instances of 262 masters
                                                                     ... 0 banned``, ``oit_top: 3742946 instances
                                                                     of 319 masters ... 0 banned``
``make kit-eco-kept``                                    PASS        see "Counts"
``make kit-eco-recipes``                                 PASS        ``19 recipes on 57 banned cells``
``make kit-eco-signoff-bank``                            FAIL        ``PASS lock``, ``ERROR frozen``, ``PASS grid
                                                                     7 of 7``, ``PASS routing 6 of 6``, ``PASS
                                                                     macros 11 of 11``, ``PASS slack 36 of 36``
=======================================================  ==========  ==============================================

``make kit-eco-signoff-bank`` runs ``signoff run signoff/oit_bank_eco.toml --only
lock,frozen,macros,grid,routing,slack -j 4 --out build/h_eco/bank_signoff``. It read setup slack of +76.2 ps at SS, +228.4 ps at TT and +301.4 ps at FF, and hold
of +13.2 ps at FF and +21.8 ps at TT. Its ``frozen`` check could not run:

::

   ERROR frozen       0 of 1 items passed, 10 s
           error run: frozen.start is the final layout itself

The check refuses to compare a layout with an identical start, and the bank's ECO changed nothing.
The drafted configurations are right as they stand: their corners, files, macro views and
``[frozen]`` table were all read, and nothing else failed. The bank's ``frozen`` item needs a row
in ``signoff/pending`` for as long as its ECO changes nothing.

The replacement step was shown on a copy of the frozen bank (``make kit-eco-banned-demo``), in which
``eco/plant_banned.tcl`` swapped one AOI22xp5 and one OAI21xp5 to their xp33 twins and rebuilt one
AOI22xp5 as an AOI222xp33 and one OAI22xp5 as an OAI222xp33 with their third pair tied off. The
ECO of that copy swapped the first two back, rebuilt the others from checked recipes, and routed 25
nets with no violation:

::

   banned: _43348_ AOI222xp33_ASAP7_75t_R rebuilt as AO22x1 and AOI21xp5 (_43348__eco1, _43348__eco2)
   banned: _43054_ OAI222xp33_ASAP7_75t_R rebuilt as OA22x2 and OAI21xp5 (_43054__eco1, _43054__eco2)
   eco: banned cells: 4 found, 2 swapped, 2 decomposed
   banned_cells: oit_bank: 229773 instances of 264 masters in build/h_eco/demo/oit_bank/final.v, 0 banned

Every recipe is checked against the installed kit's own Liberty functions on every input pattern
before it is used, and ``make kit-eco-recipes`` checks all 19 on the 57 banned cells that need them.

Failing runs on bad inputs
--------------------------

===================================  ========================================================================
Target                               What failed
===================================  ========================================================================
``kit-eco-banned-demo``              ``banned_cells: FAIL: 4 instances of banned cells`` on the planted copy
``kit-eco-recipes-bad``              ``FAIL, banned: the recipe for AOI222 differs from AOI222xp33_ASAP7_75t_R
                                     at inputs A1 0 A2 0 B1 0 B2 0 C1 1 C2 0``, with C2 wired to C1
``kit-eco-kept-bad``                 a register file moved by 108 nm (``macro ... u_macro changed``), a port
                                     pin moved by 54 nm (``port cfg_flush changed``), the bank's DEF cut among
                                     its cells (``the COMPONENTS section never ends``) and among its wires
                                     (``the file ends before END DESIGN``)
===================================  ========================================================================

Run times
---------

On 4 threads: the bank's ECO with its views took 58 s (1.0 GB), the top's 13 min 12 s (5.8 GB),
most of it in the first round's detailed route, which restarted several times before it closed at
no violation. The planted copy took 25 s, each gate about 28 s, the hand-off about 2 minutes for both
versions, and the bank's sign-off run 4 min 44 s (5.7 GB).

Not run or not checked
----------------------

- The whole sign-off of either ECO level. The top's run with ``--only lock,frozen,slack`` was started
  and stopped: its netlist reader was killed (``yosys exited with -9``) while the sign-off held 8.4 GB
  and one timing session 4.7 GB, beyond the 10 GB that this work could use. The top's ``frozen`` and
  ``slack`` checks on the updated kit are therefore unrun.
- Equivalence of the ECO netlists with the RTL. The bank's is the frozen one, and the top's changes
  are buffers and resized cells, but ``make equiv`` was not run on them. The two rebuilt cells of the
  planted copy rest on the recipe check alone.
- Flat timing of the ECO top with the four ECO banks.
- The TT corner in the ECO's own timing, which loads SS and FF as the frozen ECO stage does. The
  bank's sign-off run timed TT.
- The stage's cure for DRT-1231, which no run met.
- The targets are named ``kit-eco-bank``, ``kit-eco-top`` and ``kit-eco``, because ``eco-bank`` and
  ``eco-top`` already build the frozen levels' ECO stage in ``flow/route.mk``.

Run K2 on T13
-------------

``make kit-eco-ci`` on the rebuild of commit 9a556f5 (bank B8, top T13). The bank again needed nothing
(+65.3 ps setup at SS, +13.5 ps hold at FF on the new capacitance). The frozen top read -10.7 ps at SS on
the updated kit, with 12 failing endpoints and 18 limit violations. Round 1 resized 163 cells and added
57 (475 nets routed again); its routing left one path at -42.4 ps (``u_control.u_axi_master.tile_rdata[187]``
into ``u_port_stage0``, behind a BUFx2 that slew repair had put on a net that the router ran long), which
round 2 mended with a BUFx4 (7 cells added, 12 resized, 1 moved, 33 nets). The top ends at +2.6 ps setup
(SS) and +8.1 ps hold (FF), with no banned cell at either level, both ECO netlists equivalent to the RTL,
and ``make kit-eco-kept``::

   check_kept: oit_bank: 53323 standard cells without fillers, 0 added, 0 removed, 0 resized, 0 moved
   check_kept: oit_top: 140884 standard cells without fillers, 64 added, 0 removed, 170 resized, 1 moved
   check_kept: oit_top: 4564 rows, 24 macros, 2782 ports compared, 0 changed

Most of round 1's setup repairs on the write-out and crossbar paths swapped a hold delay cell (HB2, HB3 or
HB4) for a buffer of the same drive, which gives back delay that the frozen layout's hold repair had put
in beyond need (record ``closure.rst``, "Kit-update margin on T13"). The whole sign-off of either ECO
level did not run this round.

Bank ECO, partial run P-BE1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/oit_bank_eco.toml`` with ``--only`` every check but ``frozen`` and ``record`` (``-j 4``,
beside the top's whole run S-T3, on K2): ``SIGNOFF PARTIAL oit_bank_eco``, 28 checks passed, none failed,
in 21 minutes. On the updated kit's Liberty and extraction: setup +76.2 ps (func, SS), hold +13.2 ps
(FF), static drop 0.64% (VDD) and 0.62% (VSS), power 180.8 mW. ``frozen`` was run on its own with
the same build and still refuses the layout (``frozen.start is the final layout itself``), so the bank's
ECO cannot reach ``SIGNOFF PASS``; the row ``oit_bank_eco:frozen`` stays.

Run K4 on T16
-------------

``make kit-eco-ci kit-eco-kept`` on CI's clean clone, at commit bc85600 first and then b7e88a7 (bank B8,
top T16; record ``closure.rst``, "Fifth round"). The updated kit left neither level with a banned cell.
The bank again needed nothing. The frozen top read -3.3 ps at SS on the updated kit, with 2 failing
endpoints and 24 limit violations:

=======  ==========================  ==========================  =====================================
Round    Before                      After (SS setup, FF hold)    Cells
=======  ==========================  ==========================  =====================================
1        -3.3 ps, 24 limit misses    -40.5 ps, +8.4 ps            200 added, 183 resized, 3 moved,
                                                                  620 nets routed again
2        -40.5 ps, 6 limit misses    -33.9 ps, +8.4 ps            6 added, 10 resized, 29 nets
3        -33.9 ps, 1 limit miss      -2.4 ps, +8.4 ps             1 added, 3 resized, 6 nets
=======  ==========================  ==========================  =====================================

On commit bc85600, with two rounds, CI failed on the ECO top's final gate (-33.9 ps at SS on
``u_corridor_stage2.top_node_data[51]`` into ``u_port_stage2``, a slew buffer's net of 25 um routed over
214 um). The third round (commit b7e88a7) mended that path. Left: -2.4 ps and -0.8 ps at SS on
``frag_valid`` into ``u_input_stage.beat_port[113]`` and ``[33]``, which no cell change reaches (listed as
``final/oit_top_eco/setup/func/SS``). Both ECO netlists are equivalent to the RTL (bank 8.9 s, top 25.8 s),
every bad input of the kit and banned-cell checks failed, and ``make kit-eco-kept``::

   check_kept: oit_bank: 53323 standard cells without fillers, 0 added, 0 removed, 0 resized, 0 moved
   check_kept: oit_top: 146791 standard cells without fillers, 207 added, 0 removed, 190 resized, 3 moved
   check_kept: oit_top: 4564 rows, 24 macros, 2782 ports compared, 0 changed

The whole sign-off of either ECO level did not run this round.

Run K5 on T17
-------------

``make kit-eco-ci`` on CI's clean clone of commit ec2b008 (bank B8, top T17; record ``closure.rst``,
"Sixth round"). The updated kit left neither level with a banned cell. The bank again needed nothing
(+65.3 ps). The frozen top read -1.9 ps at SS on the updated kit, with 4 failing endpoints and 27 limit
violations:

=======  ==========================  ==========================  =====================================
Round    Before                      After (SS setup, FF hold)    Cells
=======  ==========================  ==========================  =====================================
1        -1.9 ps, 27 limit misses    -37.7 ps, +8.1 ps            47 added, 155 resized, 491 nets
                                                                  routed again
2        -37.7 ps, 5 limit misses    -28.1 ps, +8.1 ps            9 added, 9 resized, 31 nets
3        -28.1 ps, 1 limit miss      +11.6 ps, +8.1 ps            1 added, 1 moved, 3 nets
=======  ==========================  ==========================  =====================================

The first round's new miss was ``u_control.u_axi_master.tile_rdata[88]`` into
``u_port_stage0.bank_tile_rdata[88]`` (-37.7 ps), which the second round mended with a slew buffer; the
second round's was ``u_corridor_stage2.top_node_data[51]`` into ``u_port_stage2`` (-28.1 ps), the path
that K4's second round had broken too, which the third mended with a BUFx16f. The final timing of the
ECO top on the updated kit: func SS setup +11.6 ps, FF hold +8.1 ps; shift SS setup +138.1 ps, FF hold
+8.1 ps; the ECO bank +65.3 ps and +13.5 ps. The final gate passes at both levels with no pending row,
so ``final/oit_top_eco/setup/func/SS`` is taken out of ``signoff/pending``. Both ECO netlists are
equivalent to the RTL (bank 8.3 s, top 23.2 s), every bad input of the kit and banned-cell checks
failed, and ``make kit-eco-kept`` on the same clone::

   check_kept: oit_bank: 53323 standard cells without fillers, 0 added, 0 removed, 0 resized, 0 moved
   check_kept: oit_top: 145404 standard cells without fillers, 57 added, 0 removed, 161 resized, 0 moved
   check_kept: oit_top: 4564 rows, 24 macros, 2782 ports compared, 0 changed

The rounds' own counts add up to 57 added, 164 resized and 1 moved; the figures above compare the final
layout with the frozen one, and the difference between the two counts was not traced.

The whole sign-off of either ECO level did not run this round.
