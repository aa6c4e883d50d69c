Closure round after S-T1
========================

Whole sign-off run S-T1 failed the top on equivalence, the RTL check, IR drop and electrical rules, with
timing met. This round mended those items in the RTL and the flow, and rebuilt both levels from clean
several times. Each rebuild of the top moved its timing by tens of picoseconds, because the tree and the
repair on the global routes react strongly to small changes in the netlist and the placement.

Changes
-------

- The queue storage of ``oit_lane_fifo`` and ``oit_axi_queue`` became one register an entry (commit
  b990e98). The RTL check then ran; the top's synthesized netlist grew from 84,887 to 84,911 cells.
- Each top scan chain enters its bank from the ``scan_in`` port and runs the top's flops after the bank's
  ``scan_out`` (0425f01).
- Each register file's clock buffer has at least a BUFx6f's drive, slew repair keeps 5% of the limit
  in hand, and every stage gives each input port its buffer back after its repairs (f44e8be, ca41302).
- The register files have M5 to M7 straps of their own, and M8 and M9 stand every 10.8 um (c149e92,
  study G1 in the plan's Power section).
- After the tree, the scan chains run by clock gate and leaf, and each bank's clock pin hangs on the
  branch of its port registers (73b024d, study C1 below).

Runs
----

======  =====  ==========================================  ===========  =============  ==========  =====
Run     Level  Change                                      Route stage  After ECO      Port regs   DRC
                                                           SS setup     SS setup,      from mean
                                                                        FF hold        (SS)
======  =====  ==========================================  ===========  =============  ==========  =====
B6      bank   macro clock buffers BUFx6f halfway          +39.5        +39.5, +11.2   7.9 ps      0
               (first try), then at least BUFx6f at        +87.6        +87.6, +9.3    7.9 ps      0
               the leaf
T10     top    all changes above but the last two          -186.2       -54.1, +2.3    13.3 ps     0
B7      bank   setup repair keeps every buffer             +28.3        +28.3, +9.0    --          0
T11     top    on B7                                       -80.6        -20.9, +7.8    51.1 ps     0
B8      bank   input buffers given back, chains by leaf    +74.1        +74.1, +13.4   --          0
T12     top    on B8, bank clocks on their port branches   -114.1       +7.5, +3.5     20.4 ps     0
T13     top    T12's route, ECO stage repairs slew too,    -114.1       +9.6, +8.2     --          0
               in two rounds
======  =====  ==========================================  ===========  =============  ==========  =====

The first try at the bank's register-file clock buffers put a BUFx6f halfway between a BUFx16f leaf and
the macro, which made the register files' clock 80 ps late (the critical path started at 326 ps against
243 ps at its capture register), so the buffer now keeps the leaf's place and at least its size.

T10 met setup after the tree (-3.2 ps) but read -240 ps on the global routes, on paths from
``u_corridor_stage3`` into ``u_port_stage3`` whose launch clock arrived 164 ps after the capture clock.
Setup repair reached -30 ps and was then taken back whole, because it cost hold on scan hops::

    [INFO RSZ-9930] The repair is taken back (WNS -160.098, TNS -27247.2, area +4.4%): it cost hold slack.

T11's repair kept its buffers and ended at -20.9 ps on ``frag_data`` inputs into
``u_input_stage.beat_port``, whose registers were clocked 104 ps before the reference register of the
port budgets (port registers 51 ps from the mean, against 30 ps allowed).

T12 reordered the chains and moved the bank clock pins. Its global routes missed setup by 114 ps and hold
by 83 ps at FF; the ECO stage mended both (1,857 cells added, 1,749 resized or moved, 5,855 nets routed
again) and left +7.5 ps at SS and +3.5 ps at FF, with no router violation.

Whole sign-off run S-T2 of T12 failed the slew limit on one net, a BUFx2 that slew repair had put on a
net that the router then ran long::

    fail slew/func/SS: 2 pins over; worst _100632_/A 0.5029 ns (at most 0.32), load_slew140787/Y 0.3253 ns

The flow's own count on T12 was four pins over. T13 reruns the ECO stage on T12's route with slew repair
first and a second round on what the first routed: round 1 mended 28 slew pins and the timing
(1,467 cells added), but its rerouting left a new net at 416 ps; round 2 mended the two pins left
(11 cells added). T13 has no pin over its slew limit by the flow's count, meets timing in both modes
(+9.6 ps setup at SS, +8.2 ps hold at FF) and has no router violation. No whole sign-off run has judged
T13 yet.

Clock tree study C1
-------------------

The study read T9 (the layout of S-T1) and tried cures at the tree stage, judged after the tree and on
the global routes of that placement:

=====================  =========  =========  =========  ============  ============  ==========
Figure                 stock,     by leaf,   and bank   stock,        by leaf,      and bank
                       tree       tree       pins,      global        global        pins,
                                             tree                                   global
=====================  =========  =========  =========  ============  ============  ==========
Cells                  128,177    117,397    116,664    138,026       125,106       123,000
Hold cells             19,887     9,883      9,164      27,677        15,365        12,200
Scan-hop hold cells    10,983     153        155        13,413        240           210
Bank-output holds      1,683      1,840      625        5,596         5,888         4,133
SS setup, FF hold      8.9, 8.0   2.0, 8.2   5.0, 8.0   -162.7, 6.8   -101.9,       -28.7, 5.6
                                                                      -24.7
=====================  =========  =========  =========  ============  ============  ==========

Half of T9's hold cells served scan hops: chains stitched along a walk before the tree join the same bit
of neighbouring entries, which sit under different clock gates, and 11,404 of 11,659 buffered hops crossed
gates. Most of the rest served bank outputs into port registers 15 levels down another branch than the
bank's clock pin, which routing made 60 to 70 ps later than the tree had priced. Hold cells here count HB
cells and cells named ``hold*``; about 6,100 of T9's were HB cells that setup repair chose.

In the routed T12 the top has 123,370 placed cells (fill and taps aside), 6,855 cells named ``hold*``
(5.6%) and 11,313 HB cells of any name (9.2%), against 136,267, 19,215 and 25,344 in T9. With the four
banks (50,207 placed cells each) the block has 324,198 placed cells.

A trunk from a root near the centre of the loads was not tried, because a tree built with ``-clk_nets``
does not balance the branches behind clock gates, and 70% of the top's registers sit behind gates.

Project checks on T12 and B8
----------------------------

=================================  ===========================================================
Check                              Result
=================================  ===========================================================
Final timing gate, both levels     pass (top +7.5 ps SS setup, +3.5 ps FF hold; bank +74.1 ps,
                                   +13.4 ps), every mode and corner, 0 router violations
Scan shift                         pass, 4 bank chains and 17 top chains (5,439 to 5,441 flops
                                   with the bank's)
Four-state, SLVT                   pass
Flat timing F4                     pass: func SS setup +7.3 ps, FF hold +3.3 ps; shift SS setup
                                   +174.1 ps
RTL and equivalence checks (top)   pass, ``signoff run --only rtl,equiv``
=================================  ===========================================================

Bank power by kind
------------------

Whole run S-B6 gives the bank 180.6 mW at TT over the workload's window. Its per-instance table adds up
to 142.6 mW; the rest is not assigned to instances there. By kind, from that table:

===============================  ==========  =========
Kind                             Power       Cells
===============================  ==========  =========
register files (18)              113.9 mW    18
sequential (scan flops)          19.0 mW     13,242
clock tree and gates             7.4 mW      329
combinational                    2.3 mW      36,618
===============================  ==========  =========

The register files dominate because their typical views charge 1.345 pJ on every edge of both clock
pins, which run free on the tree, so each costs about 6.3 mW whether it is accessed or not. The bank has
no clock gates: all 13,242 of its flops sit on the free tree, so gating cuts none of its clock power.
The plan's estimate of 60 mW a bank took 2 mW a register file.

Not done
--------

- The kit-update margin on T12 was not measured before the whole sign-off run.
- Decap cells were not added.

Rebuild of commit 9a556f5
-------------------------

The build folder was empty at the start of this round, so ``make route -j2`` rebuilt both levels from
commit 9a556f5 (14 minutes). It reproduced the layouts: the bank's ECO stage found nothing to mend
(+74.1 ps setup at SS, +13.4 ps hold at FF, B8), and the top's two ECO rounds added 1,467 and 11 cells as
in T13. ``make final-timing`` then read the top at +9.6 ps setup (func, SS) and +8.2 ps hold (FF), the
figures of T13, so this build is T13 on B8. All figures below are of this build.

=================================  ===========================================================
Check on the rebuild               Result
=================================  ===========================================================
Final timing gate, both levels     pass: bank +74.1 ps setup (SS), +13.4 ps hold (FF); top +9.6 ps,
                                   +8.2 ps; every mode and corner, 0 router violations, grid,
                                   supply, placement and macros clean
Floorplan checks                   pass: bank 12 and 15 items, top 17 items
Scan shift                         pass, 4 bank chains and 17 top chains
Four-state, SLVT                   pass
Equivalence (``make equiv``)       synthesized and routed netlists of both levels equivalent
Flat timing F5                     pass without ``FLAT_ALLOW_NEGATIVE``: func SS setup +9.6 ps,
                                   FF hold +8.1 ps; shift SS setup +174.0 ps, FF hold +8.1 ps;
                                   bank 3's copy +48.5 ps setup, the others +79.0 ps
Kit-update ECO K2                  ``make kit-eco-ci``: no banned cell at either level; bank unchanged
                                   (+65.3 ps on the new capacitance); top from -10.7 ps to +2.6 ps setup at SS in two
                                   rounds (64 cells added, 170 resized, 1 moved, by the kept check), +8.1 ps hold at
                                   FF; both ECO netlists equivalent to the RTL
=================================  ===========================================================

The top's routed netlist holds 122,967 cells besides its 4 banks and 20 register files (fill, tap and
decap cells aside), of which 6,807 are named ``hold*`` (5.5%) and 11,957 are delay cells of any name
(9.7%).

A flaw of the make rules showed on this build: when the ECO stage has nothing to mend, it copies its
input, and the copy keeps its source's date cut to the second, so it reads as older than its source and
make ran the bank's first ECO round again at every later call (with the same result). The stage now
dates its copy at the time of copying (``flow/eco.tcl``).

Kit-update margin on T13
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/kit_margin.tcl`` on T13 with the flow's own extraction (sign-off's was not written yet): crossbar
to bank keeps 83.3 ps, the corridor 29.3 ps (8 endpoints under 43 ps), the write-out paths 10.1 ps (91
endpoints under 43 ps, all from bank 1's ``tile_wdata``, ``node_data`` and ``node_index`` outputs into
``u_port_stage1``). Reading the worst paths gives their causes:

- Write-out: the path from ``u_bank1/tile_wdata[101]`` carries eight hold cells (seven HB2 and HB4
  delay cells) worth 750 ps at SS. At FF the same path keeps +144.7 ps of hold slack, where about
  110 ps of delay would meet hold: the hold repair of an earlier stage put in more than twice what the
  routed layout needs, and no later stage takes delay cells out. Underneath lies a clock skew that
  changes with the corner: bank 1's clock pin is reached at 132 ps at SS (late, setup) and 89 ps at
  FF (early, hold), the port stage's register at 567 ps and 425 ps. The bank's clock-to-output (497 ps at SS, 224 ps at FF) scales with
  the cells, the top's wire-heavy tree much less, so hold at FF needs delay that setup at SS pays for
  about twice over.
- Corridor: the net from ``u_input_stage.beat_data[756]`` runs through five BUFx2 repeaters in series
  that timing repair strung along its fanout, and ends on a BUFx2 that drives 20.4 fF at 134 ps slew
  into ``u_port_stage3``; the launch clock arrives 38 ps after the capture clock.

After S-T3, ``make kit-margin`` read the same layout on sign-off's own extraction: crossbar to bank 93.5 ps,
corridor 38.6 ps (1 endpoint under 43 ps), write-out 13.2 ps (77 under 43 ps, again all from bank 1 into
``u_port_stage1``). On that run the script first stopped on an input port that the extraction lists as
a driver without wires (``cannot find the driver ahb_htrans[0] of the parasitics report``); it now
takes a port as a driver too.

The cures that these causes point to, none of them tried yet: give back the excess delay on the
write-out paths in the ECO stage (smaller delay cells where FF hold keeps more than its margin),
bring the port stages' clock closer to the banks' clock pins, and size or remove the serial repeaters on
the corridor nets. Each changes the top's layout, so each needs a new whole sign-off run.

Fourth round: the banks' drop and the kit margin
------------------------------------------------

This round took on the two items that S-T3 left open: the drop at the banks' nodes and the kit-update
margin. The build folder was the one of the rebuild above (B8, T13).

Bank feed (study G2, route run T14)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S-T3's drop files show where the drop at a bank's node lies: the check feeds each bank at one node at its
middle, joined to each M6 pin at the pin's middle, and the pins carry the current sideways to the nearest
M7 straps, 4.6 and 6.2 um away on bank 2 (each M6 segment at x = 474.48 um carries 3 to 4 mA). Study G2
(plan, section "Top power grid") solved the grid stage's database with the banks alone and the drop check's
solver; it reproduced S-T3's 4.83% and 4.71% on T13's grid and read 1.31% and 1.60% with a cluster of
eleven M7 straps on each bank's middle and M8 and M9 every 5.4 um (commit 2933cf2).

Route run T14 built that grid. The placement moved; the global route reported 349 congested edges, most
of them in the crossbar's corner below bank 1 (x = 240 to 285 um, y = 110 to 190 um, 3,274 crossbar cells
there), where T13's reports 275; 151 pins missed their slew limit after routing, against 47 on T13, with worst setup at SS of
-111.7 ps before the ECO stage (T13: -114.1 ps). The ECO stage's first round then left -83.8 ps: its slew
repair put BUFx2 cells on long nets (``load_slew116212`` drove 46.2 fF at 384 ps of slew on the way from
``u_port_stage0`` to the AXI master's beat buffer). Its second round left 545 router violations and
stopped in extraction on 203 shorts. A run of the first round without the corridor and write-out
targets below read -48.9 ps, so the layout, not those targets, set the result. The grid went back to
T13's (commit 0863f01), and ``oit_top:ir`` stays in the pending list.

A study on a copy of the flow then built T14's grid again with the route stage's slew repair aiming
20 ps under the limit instead of 5 ps. It made matters worse: 259 pins over the limit after routing,
-127.0 ps of setup at SS, and 559 router violations after the ECO stage's first round, whose
extraction stopped on 235 shorts. The routed top with that grid is fragile at the crossbar's corner
and along the long nets to the port stages, and needs more than a repair setting.

GDS files
~~~~~~~~~

The GDS merge now writes no date into the header (commit d69a50a), so a rebuild of an unchanged layout
gives the same file. The bank's GDS of this round equals the one that its whole run S-B8 judged
(sha256 ``e79efe4c7398ae2f...``), and a later rebuild keeps the levels check valid.

ECO stage: padding given back and a larger margin on the kit-margin paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes to the top's ECO stage (``flow/eco.tcl``, ``flow/give_back.tcl``, ``flow/margin_ends.tcl``,
settings in ``flow/oit_top.vars.tcl``):

- Give-back: on each path short of 60 ps of setup at SS, hold cells that the repairs added (a buffer or
  delay cell named ``hold*`` behind the path's last net with several loads) are taken out, the cells
  that give the early paths least delay first, while the hold slack of every scene stays at 20 ps or
  more. It runs before the repairs and again after them, because the hold repair itself padded some
  write-out paths with five cells where two met the margin.
- Margin ends: the capture registers of corridor paths (from or to the port and corridor stages of banks
  2 and 3, not into or out of a bank) and write-out paths (through a bank's node and head-tile outputs)
  that keep less than 50 ps take 40 ps more setup uncertainty while the repair runs, and give it back
  afterwards, so that the repair aims those paths at the kit margin. The repair may spend cell area for
  slack (``tools/hooks/eco.tcl``).

Both were judged on a copy of T13's routed database first, then on the rebuild:

===================================  ==========  ==========  ===========  ===========  ==========
ECO stage on T13's placement          crossbar    corridor    write-out    setup, SS    hold, FF
===================================  ==========  ==========  ===========  ===========  ==========
T13 (before this round)               83.3 ps     29.3 ps     10.1 ps      +9.6 ps      +8.2 ps
give-back in the first round only     86.7 ps     16.4 ps     24.1 ps      +4.1 ps      +7.3 ps
  (first round's result)
T15: both changes, two rounds         85.2 ps     48.8 ps     60.0 ps      +10.5 ps     +8.1 ps
===================================  ==========  ==========  ===========  ===========  ==========

Kit-margin figures are ``make kit-margin`` on the flow's extraction; setup and hold are the ECO stage's
last timing. Route run T15 is T13's placement and routing (``make route -j2`` on commit 0863f01
reproduced T13's routed database: the ECO stage's first round found the same 290 padding cells at 147
ends and 174 registers short of 50 ps as on the copy) with the new ECO stage: its first round gave back
290 and 13 padding cells, added 1,471 cells and routed 3,387 nets again, and its second gave back 5,
added 10 and routed 51 again, with no router violation. ``make final-timing-top`` on T15: func SS setup
+10.5 ps, FF hold +8.1 ps, shift SS setup +174.5 ps, FF hold +8.1 ps, every check of the gate passes.

Project checks on T15
~~~~~~~~~~~~~~~~~~~~~

=================================  ===========================================================
Check on B8 and T15                Result
=================================  ===========================================================
Kit-update margin                  ``make kit-margin`` on the flow's extraction: crossbar to bank
                                   85.2 ps, corridor 48.8 ps, write-out 60.0 ps; pass
Flat timing F6                     pass without ``FLAT_ALLOW_NEGATIVE``: func SS setup +10.2 ps,
                                   FF hold +8.1 ps; shift SS setup +174.5 ps, FF hold +8.1 ps;
                                   bank 3's copy +52.0 ps setup, the others +79.0 ps
Kit-update ECO K3                  ``make kit-eco-ci kit-eco-kept``: no banned cell at either level;
                                   bank unchanged; top from -22.3 ps to +5.3 ps setup at SS in two
                                   rounds, +7.9 ps hold at FF (465 cells added, 416 resized, 5
                                   moved, by the kept check); both ECO netlists equivalent to the
                                   RTL; every bad input of the kit and banned-cell checks failed
Hold cells at the top              6,501 of 122,662 cells named ``hold*`` (5.3%); 11,850 HB delay
                                   cells (9.7%), fill, tap and decap cells aside
=================================  ===========================================================

K3 first ran with the frozen stage's lower price of area for slack, which the frozen database carries:
its second round added 1,890 buffers and left 399 router violations, and extraction stopped on 134
shorts. The kit update's ECO stage now resets that setting after reading the frozen database
(``eco/eco_stage.tcl``), and the frozen stage takes the price from a hook of its own. The frozen check
of the bank's ECO was tried again on this build (``signoff run signoff/oit_bank_eco.toml --only
frozen``): it still refuses a final layout equal to its start, so its ``tool:`` row stays.

Fifth round: the bank feed before global routing
------------------------------------------------

This round took on ``oit_top:ir`` again, and the kit-update ECO that followed from it. The build folder
was the one of the fourth round (B8, T13 and T15).

Where the drop lies with a cluster alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch study (study G3, on the tree stage's database of T13; its scripts are not kept) added straps
over the banks with pdngen on top of T13's grid and solved the drop of the four banks alone, at 180.6 mW
each, with the drop check's solver and the layer resistances of study G2:

==========================================================================  =======  =======
Grid over the banks (study G3, T13's grid below)                             VDD      VSS
==========================================================================  =======  =======
cluster of five VDD and six VSS M7 straps on each bank's middle (0.8 um)     1.86%    2.22%
the same with nine VDD and ten VSS straps                                    1.84%    2.22%
six of each, shifted 0.4 um so that neither net stands on the middle         1.99%    2.16%
first row, with M6 at almost no resistance                                   --       0.29%
first row, with M7, M8 or the V6 to V8 cuts at almost no resistance          --       1.88%, 1.76%, 1.65%
==========================================================================  =======  =======

The M6 pins between the node and the vias still carry most of the drop, and a wider cluster does not
shorten that path; what lowers it is a shorter way down from M9, which M8 and M9 every 5.4 um give
(study G2: 1.31% and 1.60%). A macro grid could not add M8 straps among the core's (pdngen left them
out), so the feed builds the whole grid again.

Route run T16
~~~~~~~~~~~~~

Route run T14 had built that grid at the grid stage; its placement moved and it could not be closed.
A scratch run then took T13's tree-stage database, took the supply straps and pins off, built the grid
of study G2 on it (the same straps and pins as G2, compared in the DEF) and ran the route and ECO stages:
+10.7 ps setup at SS and +7.9 ps hold at FF, with no router violation. The flow now does this in its
route stage (``flow/bank_feed.tcl``, commit bc85600): the grid stage builds the grid that placement and
the tree see, and the route stage builds the grid again with the bank feed before global routing.

``make route -j2`` on that commit rebuilt both levels. The bank's layout is B8 again (GDS sha256
``e79efe4c7398ae2f...``, as in S-B8), and the top's tree-stage database equals T13's byte for byte.
Route run T16:

===================================  =========================================================
Figure (flow, extracted wires)       T16
===================================  =========================================================
Global route, congested edges        361 (T13: 275)
Route stage, SS setup / FF hold      -133.2 ps / -12.9 ps, 0 router violations
ECO stage, first round               34 pins over their slew limit and 397 registers short of
                                     50 ps before it; 710 padding cells given back; -5.1 ps
ECO stage, second round              4 pins over the limit before it; 1,610 cells added;
                                     +7.4 ps setup at SS, +8.2 ps hold at FF, 0 router
                                     violations
Hold cells                           9,620 named ``hold*`` (7.5% of 128,755 cells), 15,393 HB
                                     cells (12.0%; 9,398 of them hold cells), fill, tap and
                                     decap cells aside
===================================  =========================================================

CI's clean clone of commit bc85600 rebuilt the same top (final DEF sha256 ``73a4cffd80f0d800...``).
Its run failed on the kit-update ECO's top, below.

Kit-update ECO on T16 (run K4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The updated kit left T16 without a banned cell, at -3.3 ps setup at SS on two input port paths. The
ECO's first round took it to -40.5 ps and its second to -33.9 ps, on
``u_corridor_stage2.top_node_data[51]`` to ``u_port_stage2.top_node_data[51]``: the second round's slew
buffer split a corridor net, and the router took the 25 um between ``load_slew151049`` (x = 407.5 um)
and ``load_slew151225`` (x = 382.5 um) over 214 um of wire, up to y = 151.9 um and back, around the
crowded edge of bank 2 (250 ps of wire delay). A third round from the second round's extraction
mended it (commit b7e88a7): -2.4 ps, left on ``frag_valid`` into ``u_input_stage.beat_port[113]`` and
``[33]``, whose cells are at their largest SLVT sizes and whose capture registers are clocked 97 ps
before the port budgets' reference register; the ECO keeps the clock tree. That miss is listed in
``signoff/pending`` under the ECO's own key (``final/oit_top_eco/setup/func/SS``).

Whole run S-T5 and the project's checks on B8 and T16
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whole run S-T5 (record ``signoff.rst``) passed the static drop (1.31% VDD, 1.60% VSS, the figures of
study G2), timing in every mode and corner (+12.6 ps setup at func SS, +7.4 ps hold at FF), DRC, LVS,
routing and electrical rules, and failed only the clocks check: four of bank 1's port registers in
``u_port_stage1`` are clocked up to 61.3 ps after the mean at SS (limit 43.45 ps). The route stage's own
report already read the port registers within 64.3 ps of the mean on T16, against 18.9 ps on T13 with
the same tree. On the way to those registers, two clock trunk nets at the corridor's edge above bank 2
took detours on T16 (``clknet_8_2_0_clk`` 114.3 um against 35.7 um on T13, ``clknet_7_3_0_clk`` 89.5 um
against 33.2 um); the grid is the only change between the two, and the cause of the detours in the
router was not traced further. Next: route the clock nets ahead of the others, or hold the route stage to
the port skew bound, and judge it at the route stage before a whole run.

=================================  ===========================================================
Check on B8 and T16                Result
=================================  ===========================================================
Kit-update margin                  on S-T5's extraction: crossbar to bank 75.5 ps, corridor 59.3 ps,
                                   write-out 58.8 ps; pass (flow extraction 62.2, 54.5, 52.5 ps)
Flat timing F7                     pass without ``FLAT_ALLOW_NEGATIVE``: func SS setup +7.4 ps, FF
                                   hold +8.2 ps; shift SS setup +159.0 ps, FF hold +8.2 ps; bank
                                   copies +62.6 ps setup at worst
Kit-update ECO K4                  three rounds, -2.4 ps left at SS (listed); record ``kit_eco.rst``
SLVT share                         bank 3.2%, top 15.7%, all levels 8.1% (CI's build of bc85600)
CI from a clean clone              commit bc85600: failed on the ECO top's gate after 27 min 35 s;
                                   commit d8785e5: passed in 27 min 21 s, beside S-T5
=================================  ===========================================================

Sixth round: clock nets routed first
------------------------------------

This round took on ``oit_top:clocks``. The machine was new, so ``make route -j3`` first rebuilt both
levels from the committed files on commit 9cbc9d6: the bank's GDS came out as S-B8's (sha256
``e79efe4c7398ae2f...``) and the top as T16, with the route stage again reading the port registers
within 64.3 ps of the mean at SS.

Where the late port registers hang
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch script (not kept) on T16's routed database and its extraction listed the port registers by their clock
arrival against the mean of all registers at SS (619.2 ps), and walked each one's clock path back to the
port. The four latest (``u_port_stage1.bank_lane_data[378]`` and ``[231]`` at +64.3 and +62.5 ps,
``u_control.u_axi_master.g_bank[3].u_beat_buffer.gen_entry[0].entry_q[249]`` at +57.9 ps and
``u_port_stage3.top_node_index[19]`` at +57.2 ps) all hang below ``clkbuf_7_3_0_clk`` (BUFx4) and
``clkbuf_8_2_0_clk`` (BUFx3), two trunk buffers at y = 110 to 112 um, just above bank 2's top edge
(y = 108 um). The first drives 89.5 um of wire for a bounding box of 33.6 um, the second 114.3 um for
35.3 um into the input of a BUFx24: the wire of ``clknet_8_2_0_clk`` rises on M7 to y = 141 to 148 um,
crosses on M6 there and comes back down. The global route's guide of that net already takes this way,
so the global router, not the detailed router, led it round the crowded horizontal tracks along the
corridor's edge; the tree had sized both buffers for the short wire. At the tree stage the same
registers were within 15.1 ps of the mean.

Route run T17
~~~~~~~~~~~~~

The route stage now bounds each clock net's wire length before global routing, for a level that sets
``clock_length_bound`` in its vars file: 1.5 times the net's pins' bounding box plus 10 um, which a
Steiner tree of its pins stays within. The layout tool's routers take such nets first and let them give
way last (``tools/hooks/clock_route.tcl``, commits 6e443e0 and ec2b008). The top sets the bound for its
3,233 clock nets; the bank sets none, and its GDS stays S-B8's.

A scratch run from T16's tree-stage database judged the change at the route stage first; the flow's run
on commit ec2b008 then gave the same ECO-stage DEF (sha256 ``ba5a29ccb4792d1c...``). The global route is
T16's (the same guides, 361 congested edges); the detailed router kept the clock nets short
(``clknet_8_2_0_clk`` 40.6 um, ``clknet_7_3_0_clk`` 35.7 um).

===================================  =========================================================
Figure (flow, extracted wires)       T17
===================================  =========================================================
Port registers from the mean, SS     route stage 24.1 ps, after the ECO stage 23.8 ps (T16:
                                     64.3 ps, T13: 18.9 ps); FF 13.4 ps
Route stage, SS setup / FF hold      -179.9 ps / -12.9 ps, 0 router violations (T16: -133.2 ps;
                                     the late clock of T16's ``u_port_stage1`` registers had
                                     given bank 1's output paths 47 ps of setup)
ECO stage, first round               34 pins over their slew limit and 439 registers short of
                                     50 ps before it; 1,112 padding cells given back, 62 cells
                                     added, 280 resized or moved; +2.2 ps setup at SS
ECO stage, second round              759 cells added, 482 resized or moved, 4 removed;
                                     +13.1 ps setup at SS, +8.3 ps hold at FF, 0 router
                                     violations
Hold cells                           9,235 named ``hold*`` (7.2% of 127,518 cells, counted in
                                     the final netlist with fill, tap and decap cells aside),
                                     14,815 HB cells (11.6%; 9,061 of them hold cells)
===================================  =========================================================

Flat timing run F8 on T17 and B8 (``make flat-timing``) passed without ``FLAT_ALLOW_NEGATIVE``: func SS
setup +13.1 ps, FF hold +8.3 ps; shift SS setup +159.9 ps, FF hold +8.3 ps; the bank copies +38.6 ps
setup at worst (``u_bank3``).

Kit-update ECO on T17 (run K5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The updated kit left T17 without a banned cell, at -1.9 ps setup at SS. The three rounds end at
+11.6 ps setup at SS and +8.1 ps hold at FF, with no limit violation; the pending row of K4's miss
(``final/oit_top_eco/setup/func/SS``) is taken out. Record ``kit_eco.rst``, "Run K5 on T17".

Whole run S-T6 and the project's checks on B8 and T17
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Whole run S-T6 on T17 (record ``signoff.rst``) passed timing in every mode and corner (+14.6 ps setup at
func SS, +7.7 ps hold at FF), DRC, LVS, routing, electrical rules and the mutants (27 of 30, 19 of 20),
and ended ``SIGNOFF FAIL``: the constraints audit at func SS timed out after 60 minutes, so sdc,
exceptions, constrained and clocks were not judged, and the levels check failed because no whole run of
the bank had judged its GDS on this new machine, so the top counted the banks at their Liberty views'
power (239.3 mW in all) and its drop figure (0.60%) says nothing of the banks' current. Both top
configurations now set ``patience = 5``. The next whole run of the top needs the bank's whole run on
the same build before it, as ``make signoff`` orders them.

=================================  ===========================================================
Check on B8 and T17                Result
=================================  ===========================================================
Kit-update margin                  on S-T6's extraction: crossbar to bank 95.0 ps, corridor 59.2 ps,
                                   write-out 57.0 ps; pass (flow extraction 79.7, 51.0 and
                                   40.7 ps, where the script fails on two write-out endpoints)
Flat timing F8                     pass (figures above)
Kit-update ECO K5                  three rounds, +11.6 ps setup at SS, +8.1 ps hold at FF; record
                                   ``kit_eco.rst``
SLVT share                         bank 3.2%, top 15.0%, all levels 7.8% (CI's clone of ec2b008)
CI from a clean clone              commit ec2b008: the route stage and then ``make ci-checks``
                                   one at a time (24 min 26 s) passed, after a first run beside
                                   S-T6 was stopped by a memory guard; commit 29b385b:
                                   ``.ci/run`` passed in 32 min 18 s, alone
=================================  ===========================================================

Seventh round: the top's port registers judged, and decap cells
----------------------------------------------------------------

Whole runs on T17
~~~~~~~~~~~~~~~~~

The bank's whole run S-B9 and then the top's S-T7 ran on the build of B8 and T17, one after the other
(record ``signoff.rst``, "Seventh round"). S-B9 passed. S-T7 passed every item of every check, and its
verdict was ``SIGNOFF FAIL`` only because the row ``oit_top:clocks`` no longer covered a failure. With the
constraints audit given ``patience = 5``, sign-off read the port registers of T17 within 22.4 ps of the
mean at SS (limit 43.45 ps), so bounding the clock nets' length before global routing mended the skew
that failed S-T5. The levels check read S-B9, so the top's power (961.5 mW) and drop (1.31% VDD, 1.60%
VSS) count each bank at its own 180.6 mW again. The row is taken out of ``signoff/pending``. A whole run
on a commit without it has not run, so the top is still not signed off.

Decap trial D1
~~~~~~~~~~~~~~

The final stage filled the rows with plain fillers, on the assumption that a decap cell's M1 would break
spacing to the finished wiring. That was not tried before. Trial D1 placed the kit's decap cells (DECAPx10
down to DECAPx1, in each threshold voltage) ahead of the fillers on the final databases of B8 and T17:

=====================================  ============================  ============================
Figure (trial D1)                      Bank B8                       Top T17
=====================================  ============================  ============================
Spacer cells placed                    48,442                        431,487
Decap cells among them                 24,615                        361,599
Router check after fill                0 violations                  0 violations
Sign-off on the filled bank            drc, lvs, routing, grid,      not run
                                       macros, placement pass; the
                                       same 37,180 unjudged stock
                                       markers as S-B9
Setup and hold in sign-off             +83.7 ps, +12.9 ps, as S-B9   not run
=====================================  ============================  ============================

The sign-off command's own extraction does not change with the decap cells, but the flow's does: the
bank's extracted capacitance rose by 0.2% in all and by up to 15% on single nets beside the cells' M1.
The bank's timing views, which the flow writes from that extraction, therefore change, and the top is
placed, built and routed anew against them. That is a new top layout, which needs its own closure and the
whole runs of both levels again. The change (final stage, the flat timing script's list of cells without a
timing view, and the ECO stage and kept-cell comparison, which treat decap cells as fill) is kept out of
this commit, so that the records of S-B9 and S-T7 hold for the layouts that make builds. The plan's Power
section says so.

Testbench
~~~~~~~~~

A new check of an eviction whose partial arrays wait behind a held write port catches one of the bank's
three mutant survivors; the other two are argued (record ``mutants.rst``, "Bank survivors"). The bank now
catches 28 of 30 and 20 of 20, the top 27 of 30 and 19 of 20.

CI's clean clone of commit 4809158 ran ``.ci/run`` in 33 min 46 s and passed, beside a partial sign-off
run of the top's clocks check. It rebuilt the same layouts (top final DEF sha256 ``846a0af1d487f740...``,
bank GDS ``e79efe4c7398ae2f...``).

Eighth round: the top laid out again for the restart fix, not adopted
----------------------------------------------------------------------

A frame started by writing ENABLE and RESTART together, while a beat is already offered, reads
``FRAGMENTS`` short by that beat's covered fragments, because the stream gate lets the beat in before it
closes and ``oit_restart_sequencer`` clears the count 18 cycles into the restart. The testbench's restart
run now checks this case (commit 41fd44d) and fails on the frozen RTL. Clearing the count as the restart
starts mends it (commit faa7e4d: the restart run and every other run pass). The change sits in the top's
control block, so the bank keeps B8 and the top was synthesized, placed and routed anew from the same
scripts. The new netlist (84,904 cells) gets a placement unlike T13's, and every figure below is of that
placement. The new layout did not close, so the RTL went back to the frozen state (commit 973f106), the
top stays at T17, and the restart run stands in ``signoff/pending`` as a listed miss, with the top's
coverage and mutant checks, which stop on a failing run.

Route run T18
~~~~~~~~~~~~~

T18 ran the flow as it stood. The tree split the 1,270 corridor registers that face bank 2 between two
level-5 branches (549 and 721 registers), so no buffer below level 4 held 70% of them, and the bank's
clock pin went onto ``clkbuf_1_0_0_clk`` at 342.6 ps against 383.7 ps in the tree. At FF bank 2's pin
was then reached at 146 ps and the corridor register facing it at 479 ps::

    146.2  146.2   clock network delay (propagated)
    ...    455.4   data arrival time                    (u_bank2/tile_req_tile[1], two HB3 cells)
    478.9  478.9   clock network delay (propagated)     (u_corridor_stage2.top_tile_req_tile[1])
                   -35.1   slack (VIOLATED)

The first ECO round could not pad these ends (hold stayed at -35.1 ps), added 2,115 cells for setup, and
crowded the corner of bank 2 at (383.8, 108.0) um with 260 cells within 10 um. Its router left 11
violations there, all shorts and spacing between the new nets, and the extraction refused the layout
(``RCX-0577 16 faults of the layout; no parasitics are kept``). Two further router calls on the same
wires, tried as a scratch change to the ECO stage, left 7 and then 6, and routing only the shorted nets
again did not settle either (5 to 25 violations over the rounds), so neither was kept.

Route run T19
~~~~~~~~~~~~~

In T19 a bank's clock pin tried the buffers over half of its facing registers too, when none over 70% of
them brings the pin within 10 ps of its arrival in the tree (commit 7d889a0, taken back in fa17340
because it was not tried on T17's placement). Bank 2 hangs on
``clkbuf_8_5_0_clk`` (721 registers below it) at 371.1 ps; banks 0, 1 and 3 keep their branches.

=====================================  ====================  ====================
Figure (flow, extracted wires)         T18                   T19
=====================================  ====================  ====================
Tree stage, SS setup / FF hold         -28.5 / +4.6 ps       -10.3 / +8.2 ps
Route stage, SS setup / FF hold        -69.6 / -35.1 ps      -71.0 / -14.5 ps
Port registers from the mean, SS / FF  41.5 / 22.6 ps        37.8 / 17.5 ps (37.8 / 17.3 ps after
                                                             the ECO stage)
ECO stage, first round                 2,115 cells added;    2,484 cells added, 2,538 resized or
                                       11 router violations  moved; -39.3 ps at SS on one routed net
ECO stage, second round                not reached           223 cells added; +1.4 ps setup at SS,
                                                             +6.6 ps hold at FF, 0 router violations
=====================================  ====================  ====================

The corner of bank 2 stays the most crowded place of the top: the second round's router spent 44 of its
64 passes there before it cleared the last violations. ``make final-timing`` on the finished T19 passes
in every mode and corner: func SS setup +2.8 ps, FF hold +6.6 ps, shift SS setup +185.1 ps, no router
violation (T17: +13.1 ps and +8.3 ps). Its port registers sit within 37.8 ps of the mean at SS, under the
43.45 ps of sign-off but over the plan's 30 ps (T17: 23.8 ps). In the final netlist 8,881 of 130,705
cells are named ``hold*`` (6.8%) and 15,131 are HB cells (11.6%). The SLVT share is 15.6% at the top and
8.1% over all levels. The partial sign-off run P-T19 (record ``signoff.rst``) passed slack at +3.3 ps
setup and +6.3 ps hold and failed slew on two corridor pins (402.9 ps and 390.7 ps at SS against 320 ps),
which the flow's extraction had counted under the limit.

Kit-update ECO on T19 (run K6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the updated kit T19 read -5.0 ps at SS on two input port paths into ``u_input_stage.beat_port``, with
43 slew and load misses. The first round added 66 cells and resized 83, and its router left 32 violations
at the upper left corner of bank 2, where the extraction refused the shorted nets. With a scratch change
that extracted such a level all the same (commits b08a315 and aadd927, taken back in 722aad7 and 269da87),
the rounds went on and made it worse:

=======  ===========================  =======================  ===========================
Round    Cells                        Router violations left   SS setup after the round
=======  ===========================  =======================  ===========================
1        66 added, 83 resized         32                       -62.9 ps
2        14 added, 28 resized         694                      -29.6 ps
3        1 added, 6 resized           not finished             --
=======  ===========================  =======================  ===========================

The third round was stopped when the RTL went back. The corner of bank 2 is where the corridor to banks
2 and 3 leaves the hub. T19 packs 260 cells within 10 um of it, and every ECO there so far has had to
route through a channel that the frozen layout already fills. The next layout of the top has to leave
room at that corner (a placement blockage or a lower density beside the bank's halo) before its ECO can
route, and its bank clock pins need the choice above or a better one.

CI's clean clone of commit 973f106 ran ``.ci/run`` in 29 min 46 s and passed, alone on the machine. It
rebuilt T17 (top final DEF sha256 ``846a0af1d487f740...``) and B8; the top's front sign-off run ended
``SIGNOFF PARTIAL`` with bench, coverage and mutants open under their pending rows.
