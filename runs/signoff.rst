Sign-off runs
=============

This record holds the verdicts and figures of the runs of the sign-off command on the routed
levels: whole runs, which alone can sign a level off, and partial runs (``--only``), which judge
some checks between layouts. ``signoff.csv`` holds the figures of the last whole run that was
recorded (``--record``); the sign-off command writes it.

Bank, whole run S-B2
--------------------

``signoff run signoff/oit_bank.toml -j 6 --record`` on commit 130332e (RTL freeze), with the bank's
layout of route run B5. It took about 37 minutes.

Verdict: ``SIGNOFF PASS oit_bank``, 27 checks passed; ``record`` had nothing to judge.

======================================  ==============  ==========================================
Figure                                  Value           Limit or note
======================================  ==============  ==========================================
Setup slack, worst mode and corner      +83.9 ps        >= 0 (period 869 ps)
Hold slack, worst mode and corner       +4.7 ps (FF)    >= 0
Power, TT, testbench workload           180.7 mW
Static IR drop, VDD and VSS             0.636%, 0.624%  at most 1%
Port register skew                      8.4 ps          at most 43.45 ps (5% of the period)
Register clock slew                     37.1 ps
Synthesized cells                       41,826
Core area                               18,587.8 um2
Timed endpoints                         56,642
Exceptions                              2               matching 0 excepted endpoints
======================================  ==============  ==========================================

Paths that touch a register file are estimates, because its timing view is typical only; the
sign-off command says so in a note.

Whole run S-B1, before it, on the RTL of commit 85d6517 and the same layout, failed only
``gatesim``: the gate-level run of the routed netlist, started from random register values, stopped
at time 0 on ``oit_crossbar.sv:85: Assertion failed``. The RTL's assertions ran before the first
reset edge had reached their registers. Commit 130332e made each assertion block wait for that
edge, outside synthesis; ``--only gatesim`` then passed, and so did the whole run S-B2.

Partial run P-B3 (``--only parasitics,slack -j 8``) on commit f0b6dcd, after a rebuild from a
clean build folder (route run B5 reproduced), gave the same slacks: +83.9 ps setup, +4.7 ps hold,
36 of 36 items passed, in 2 minutes. Partial run P-B4, CI's routed checks (``--only
macros,grid,routing,slack -j 4``) on commit d1578a8, passed all four checks in 4 minutes with the same
slacks; the bank's layout is still B5, since its ECO stage finds nothing to mend.

Whole run S-B3, ``signoff run signoff/oit_bank.toml -j 6 --record`` on commit 11c7dd4, judged the bank's
GDS of the build that the top's whole run S-T1 read (layout B5, rebuilt from a clean start): ``SIGNOFF
PASS oit_bank``, 27 checks passed, with the same figures as S-B2, in 16 minutes. It ran after S-T1, so
S-T1's levels check did not see it.

Top
---

Partial run P-T1, CI's routed checks (``--only macros,grid,routing,slack -j 4``) on T7, commit 1922a06:
grid and macros passed, and slack was open at 47 of 48 items::

    fail setup/func/SS: -0.017436 ns (at least 0), frag_valid to u_input_stage.beat_port[113]$_SDFF_PP0_/D;
    7 of 72694 endpoints miss, by 0.05088 ns in all

The ECO stage had read these paths as met because it picked the port budgets' reference register
before its wires were loaded (record "ECO on the routed database", section "Reference register of the
port budgets"). The routing check was stopped after 80 minutes, still re-checking two tiles, when T9
replaced T7. Slack alone took 55 minutes: each of the five mode and corner sessions takes about 12
minutes and 12 GB on one core.

Whole run S-T1
~~~~~~~~~~~~~~

``signoff run signoff/oit_top.toml -j 6 --record`` on commit d1578a8, on the top's layout T9 and the
bank's B5.

It took 197 minutes. Verdict: ``SIGNOFF FAIL oit_top``, 22 checks passed; failed: equiv, rtl, ir, slack,
electrical, levels; open: mutants; frozen, antenna, rebuilt, faults and record had nothing to judge.

=============  ======================================================================================
Check          Result and the report's line
=============  ======================================================================================
slack          all 48 timing items pass: setup +7.7 ps (func, SS), hold +6.6 ps (FF, both modes). The
               check failed only on the pending row of T6's miss, which no longer failed (``nothing
               fails under the pending row oit_top:slack: remove the row``); the row is removed.
equiv          ``16 of 5704 macro inputs differ from the synthesised netlist: u_bank3/scan_in[0], ...``.
               The scan stitch drives each bank's scan inputs from a top flop, where the RTL drives
               them from the ``scan_in`` ports. Listed as ``oit_top:equiv``.
rtl            ``read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2``, then the
               fallback reader stops on SystemVerilog. The reader leaves the clock-gated storage of
               ``oit_lane_fifo`` and ``oit_axi_queue`` unmapped. Listed as ``oit_top:rtl`` (``tool:``).
ir             ``drop/VDD: 2.9834 % (at most 2), 20.9 mV at
               u_writeout_queue.u_queue_bank2.gen_macro[3].u_regfile.u_macro``; VSS 2.91%. Listed as
               ``oit_top:ir``.
electrical     ``slew/func/SS: 2 pins over; worst clkbuf_macro86391/Y 0.3688 ns (at most 0.32)``, and
               ``port_buffers: 4 ports meet logic with no buffer or pad between: ahb_haddr[2],
               ahb_haddr[3], ahb_hwdata[16], m_axi_rvalid``. Listed as ``oit_top:electrical``.
levels         ``oit_bank: no run of its own has judged this GDS``. The bank's whole run S-B2 judged the
               GDS of an earlier rebuild of the same layout, whose header date differs. See below.
mutants        24 of 30 caught (80%, at least 85%), on the pending list as before.
=============  ======================================================================================

Passed: lock, size, structure, design, bench, coverage, crossings, gatesim, power, lvs, placement, drc,
grid, macros, corners, parasitics, clocks, sdc, constrained, exceptions, routing and goals.

=======================================  ===========================================================
Figure (run S-T1)                        Value
=======================================  ===========================================================
Setup slack, func SS / TT / FF           +7.7 / +113.2 / +165.9 ps
Hold slack, func SS / TT / FF            +15.2 / +12.5 / +6.6 ps
Setup slack, shift SS / TT / FF          +158.8 / +367.1 / +487.3 ps
Mean register clock arrival, SS          507.1 ps (hclk 109.7 ps)
Port register skew                       28.1 ps (at most 43.45 ps; the plan's 30 ps is met too)
Register clock slew                      41.6 ps
Power, TT, testbench workload            238.3 mW, of which 186.4 mW in the banks and register files
Static IR drop                           2.98% VDD (20.9 mV), 2.91% VSS
Synthesized cells (sign-off count)       84,887 (the banks' cells not counted)
Placed cells                             136,267
Utilization of the core                  36.2% (cells and macros over 286,584 um2)
Die                                      760.32 x 380.16 um box, the L-shaped outline inside it
Wire                                     2,384,610 um, M2 to M7; 0 router violations
Lines and branches covered by the bench  99.7%, 99.0%
DRC                                      0 violations (601 of 3,003 windows drawn)
=======================================  ===========================================================

Run times: the checks ran side by side at ``-j 6``, and the last, routing, ended after 196 minutes. The
routing check re-checks each tile with markers in nine strips, and spent most of its time there; the
timing checks run one mode and corner at a time at the top (about 12 minutes and 12 GB each).

The levels check asks for a whole run of the bank on the very GDS that the top reads. The build folder
was rebuilt from a clean start on this session's commits before S-T1, which reproduced the bank's
layout B5 exactly (the same extracted wires) but wrote its GDS with a new header date. The bank's whole
run S-B3 then judged that GDS and passed; the top has not been run again since. ``make signoff`` runs the
bank's whole run and then the top's on one build, which meets this.

Second closure round
--------------------

Bank, whole runs S-B4 to S-B6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All three ran ``signoff run signoff/oit_bank.toml`` on a checkout of the named commit, with the bank's
layout of that commit's build (records in ``closure.rst``).

=====  =======  ======  ========================================================  ======================
Run    Commit   Layout  Verdict                                                   Setup, hold (FF)
=====  =======  ======  ========================================================  ======================
S-B4   4927e76  B7      FAIL on ``record`` only (setup slack 37.9 ps against      +37.9 ps, +9.0 ps
                        the 83.9 ps recorded); 28 passed
S-B5   b497093  B8      FAIL on ``record`` only (wire 403,890 um against          +83.7 ps, +12.9 ps
                        395,240 um recorded); 28 passed
S-B6   3b1e6ed  B8      ``SIGNOFF PASS oit_bank``, 28 passed, ``--record``        +83.7 ps, +12.9 ps
=====  =======  ======  ========================================================  ======================

S-B6 took 28 minutes at ``-j 4`` beside the top's run. Its figures: power 180.6 mW at TT on the
workload, 41,826 synthesized cells, 56,642 timed endpoints, cell area 7,888.7 um2, wire 403,890 um.
The record check of S-B4 and S-B5 compares each figure with ``signoff.csv`` within a tolerance, so a
new layout needs a run with ``--record``.

Top, whole run S-T2 (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/oit_top.toml -j 8 --record`` on commit 3b1e6ed, layout T12 with bank B8, the same
build as S-B6. The machine's memory ran out 76 minutes in, while a clean-checkout CI run and an ECO trial
ran beside it, and the kernel stopped the sign-off process (18.7 GB)::

    Out of memory: Killed process 8211 (python3) total-vm:22542644kB, anon-rss:18665444kB

It gave no verdict. The 17 checks that had ended:

=========================  ========================================================================
Check                      Result
=========================  ========================================================================
lock, size, design,        pass
structure, bench,
coverage, crossings,
gatesim, grid, placement,
parasitics, corners
equiv                      pass, 6 of 6 (the bank scan inputs now match the synthesized netlist)
rtl                        pass, 6 of 6 (34,163 registers compared; it compared nothing in S-T1)
mutants                    pass, 2 of 2 (27 of 30 and 19 of 20 caught)
slack                      pass, 48 of 48, every mode and corner
electrical                 fail, 7 of 13: one net over the slew limit at every corner
                           (``_100632_/A`` 502.9 ps at SS, limit 320 ps; its driver
                           ``load_slew140787/Y`` 325.3 ps); the input port buffers and the
                           register files' clock buffers passed
=========================  ========================================================================

Power, IR drop, LVS, DRC, macros, routing, the constraint checks and the levels check did not run. The
electrical miss led to the ECO stage's slew repair and second round (T13, commit 24d9d23).

Third round: whole runs S-B7 and S-T3 on one build
---------------------------------------------------

Both runs read a checkout of commit 9a556f5 and the build that ``make route -j2`` made from an empty
build folder on that commit (bank B8, top T13; record ``closure.rst``, section "Rebuild of commit
9a556f5"). The bank's run ended before the top's started, and nothing large ran beside the top's run.

Bank, whole run S-B7
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/oit_bank.toml -j 6 --record``: ``SIGNOFF PASS oit_bank``, 28 checks passed, in 21
minutes, with the figures of S-B6 (setup +83.7 ps, hold +12.9 ps, power 180.6 mW, wire 403,887 um).

Top, whole run S-T3
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/oit_top.toml -j 6 --record``, started after S-B7 on the same build.

It took 217 minutes. Verdict: ``SIGNOFF FAIL oit_top (not signed off): 27 passed; failed: ir, electrical``;
frozen, antenna, rebuilt, faults and record had nothing to judge. The levels check passed: the bank's
run S-B7 had judged the very GDS that the top reads.

=============  ======================================================================================
Check          Result and the report's line
=============  ======================================================================================
slack          48 of 48 pass. Setup func SS / TT / FF +10.5 / +110.1 / +159.9 ps, shift SS +177.6 ps;
               hold SS / TT / FF +22.1 / +14.3 / +5.3 ps in both modes
electrical     13 of 14: every slew, load and port-buffer item passes; it fails only on its pending row
               (``nothing fails under the pending row oit_top:electrical: remove the row``), which is
               removed after this run
ir             ``drop/VDD`` 4.83% (33.8 mV) at the node of ``u_bank2`` (474.5, 55.9 um, the bank's
               centre), limit 2%; the node of each other bank reads 2.85% to 3.10%. ``drop/VSS``
               4.71% (32.9 mV) at the node of ``u_bank0``. The top's own cells read at most 1.26%, those within 100 um of bank 2's centre at
               most 0.63%, and the register files 0.61%. See below.
power          pass; each ``oit_bank`` counts with the 180.6 mW of its own run
equiv, rtl     pass, 6 of 6 each
mutants        pass (27 of 30 and 19 of 20 caught)
=============  ======================================================================================

Passed: lock, size, structure, design, bench, coverage, equiv, rtl, placement, gatesim, mutants, lvs, grid,
drc, parasitics, slack, corners, power, crossings, exceptions, constrained, clocks, sdc, macros, routing,
levels and goals. The routing check ended last, after 216 minutes.

=======================================  ===========================================================
Figure (run S-T3)                        Value
=======================================  ===========================================================
Setup slack, worst mode and corner       +10.5 ps (func, SS)
Hold slack, worst mode and corner        +5.3 ps (FF)
Power, TT, testbench workload            960.8 mW, each bank counted at 180.6 mW
Static IR drop                           4.83% VDD (at ``u_bank2``), 4.71% VSS (at ``u_bank0``)
Synthesized cells (sign-off count)       84,887 (the banks' cells not counted)
Cell area                                20,013 um2
Wire                                     2,505,300 um
Timed endpoints                          148,580; 15 exceptions matching 1,314 endpoints
=======================================  ===========================================================

Power at the top
~~~~~~~~~~~~~~~~

The power check counts each bank at the 180.6 mW of the bank's own run (S-B7), 722.4 mW for the four, and
the hub's own cells and register files at 238.4 mW, 960.8 mW in all. The table ``power/instances.tsv``
assigns 178.6 mW of the hub's power to instances; by kind:

===============================  ==========  =========
Kind (top's own instances)       Power       Cells
===============================  ==========  =========
hub register files (20)          126.4 mW    20
sequential (flops)               23.0 mW     34,362
combinational                    19.0 mW     85,573
clock tree                       10.2 mW     3,032
===============================  ==========  =========

The table gives each bank instance no power of its own; the check adds the bank's figure. S-T1 had
counted 238.3 mW for the whole top, the banks at about 32 mW each from the top's own activity.

Static drop at the top
~~~~~~~~~~~~~~~~~~~~~~

The drop map of S-T3's VDD (``oit_top_drop_S-T3.png``, drawn by ``scripts/drop_map.py`` from the check's
``ir/VDD.voltage.csv``, red at 3%) shows the top grid even: the register files, which read 2.98% in S-T1,
now read 0.61%, and the hub logic at most 1.26%. The misses lie at the banks, each a single node at
its centre in that table. The top grid joins bank 2's M6 pins through 384 V6 arrays of six cuts on
VDD (408 on VSS), and its M7 straps to M8 through 160 arrays of 147 cuts. From these figures, about
1 mV would fall across the V6 cuts at 258 mA, and the cells of the top around bank 2 sit at 0.63%, so
most of the 33.8 mV lies between the grid and the node at which the check loads the bank. Whether
that is the bank's current crowding through its M6 pins, as the check models them, or a limit of the
check's model of a hardened block, was not settled this round; the grid was not changed. The item is
listed as ``oit_top:ir``.

Fourth round: whole runs S-B8 and S-T4
--------------------------------------

Bank, whole run S-B8
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/oit_bank.toml -j 4`` on B8 rebuilt at commit 0e3eb65, whose GDS merge writes no
date: ``SIGNOFF PASS oit_bank``, 29 checks passed, with S-B7's figures (setup +83.7 ps, hold +12.9 ps,
power 180.6 mW, drop within 1.0%). Its GDS (sha256 ``e79efe4c7398ae2f...``) is the one the top reads.

Top, whole run S-T4
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/oit_top.toml -j 6 --record`` on a checkout of commit fe9c348 and route run T15,
after S-B8. It took 202 minutes (the routing check last). Verdict: ``SIGNOFF OPEN oit_top (not signed
off): 28 passed; open: ir``. During the run, at about 10:33, a make call for the layout picture rewrote
the top's and the bank's finished files (final DEF, netlist, GDS, SPEF) from the same databases; the
DEF and netlist came out byte for byte equal to T15's (sha256 ``8ec4b928...`` and ``1e96da58...``) and
the bank's GDS equal to S-B8's, and the checks that read them from the build folder had ended before.

=======================================  ===========================================================
Figure (run S-T4)                        Value
=======================================  ===========================================================
Setup slack, func SS / TT / FF           +11.7 / +110.6 / +162.5 ps; shift SS +178.0 ps
Hold slack, worst mode and corner        +5.9 ps (FF); SS +22.1 ps, TT +14.3 ps
Power, TT, testbench workload            960.8 mW, each bank counted at 180.6 mW
Static IR drop                           4.83% VDD (at ``u_bank2``), 4.71% VSS (at ``u_bank0``),
                                         open as ``oit_top:ir``
Mutants                                  27 of 30 and 19 of 20 caught
Placed cells (fill, tap aside)           122,662; cell area 19,988 um2; wire 2,503,470 um
Timed endpoints                          148,579; 1,314 excepted
=======================================  ===========================================================

Passed: lock, size, design, structure, bench, coverage, equiv, rtl, crossings, placement, gatesim, mutants,
lvs, grid, power, drc, electrical, parasitics, slack, corners, clocks, constrained, sdc, exceptions,
macros, routing, levels and goals. The drop at the banks' nodes is unchanged from S-T3, since T15 keeps
T13's grid; its cause and the grid study are in the specification's Power section and the closure record.

After S-T4, ``make kit-margin`` read T15 on the run's own extraction: crossbar to bank 94.8 ps, corridor
60.0 ps, write-out 67.4 ps, every group over the 43 ps kept for the kit update (pass).

Fifth round: whole run S-T5
---------------------------

Top, whole run S-T5
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/oit_top.toml -j 8 --record`` on a checkout of commit bc85600 and route run T16
(bank B8, whose GDS equals S-B8's). A first start at 16:42 was killed by the kernel for lack of memory
37 minutes in (the sign-off held 18.6 GB while CI's clean clone ran beside it); the run recorded here
started at 17:28, alone but for short project checks. It took 243 minutes. Verdict: ``SIGNOFF FAIL oit_top (not signed off): 28 passed; failed: clocks``.

=======================================  ===========================================================
Figure (run S-T5)                        Value
=======================================  ===========================================================
Setup slack, func SS / TT / FF           +12.6 / +101.7 / +148.3 ps; shift SS +160.1 ps
Hold slack, worst mode and corner        +7.4 ps (FF); SS +22.3 ps, TT +13.6 ps
Static IR drop                           1.31% VDD (9.1 mV at ``u_bank1``), 1.60% VSS (11.2 mV at
                                         ``u_bank0``), limit 2%
Port register skew (clocks)              61.3 ps at SS, 4 of 2,686 over 43.45 ps; 47.3 ps at TT,
                                         2 over; listed as ``oit_top:clocks``
Power, TT, testbench workload            962.1 mW, each bank counted at 180.6 mW
Mutants                                  27 of 30 and 19 of 20 caught
Placed cells (fill, tap aside)           128,731; cell area 20,548 um2; wire 2,524,751 um
DRC, router markers                      0 and 0
=======================================  ===========================================================

Setup and hold are the worst slacks of the run's own timing tables (``timing/<mode>/<corner>/sta.tsv``).
The drop map of VDD is ``oit_top_drop_S-T5.png`` (drawn by ``scripts/drop_map.py`` from the run's
``ir/VDD.voltage.csv``).

Passed: lock, size, structure, bench, design, coverage, equiv, rtl, crossings, placement, gatesim,
mutants, grid, electrical, parasitics, slack, corners, power, exceptions, constrained, sdc, macros, ir,
lvs, routing, drc, levels and goals. Failed: clocks (port register skew), which the pending list of that
commit did not name; it is listed now as ``oit_top:clocks`` with its figure and the detours of the two
clock trunk nets (record ``closure.rst``, "Fifth round").

After S-T5, ``make kit-margin`` read T16 on the run's own extraction: crossbar to bank 75.5 ps, corridor
59.3 ps, write-out 58.8 ps, every group over the 43 ps kept for the kit update (pass). The bank's whole
run S-B8 stands for this build, since the bank's GDS is byte for byte the one it judged.

Sixth round: whole run S-T6
---------------------------

Top, whole run S-T6
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/oit_top.toml -j 8 --record`` on a checkout of commit ec2b008 and route run T17
(bank B8, whose GDS equals S-B8's), started at 23:09 on a new machine. For its first half hour CI's
clean clone ran beside it, until a memory guard stopped the clone; the clone's checks then ran one at a
time beside it. It took 258 minutes (the routing check last). Verdict: ``SIGNOFF FAIL oit_top (not signed off): 24 passed;
failed: sdc, constrained, exceptions, levels; open: clocks``.

The audit of the constraints at func SS had not finished after 60 minutes (the sign-off's default
patience of three for this design; the shift SS audit had taken 57 minutes), so the checks that read it,
sdc, exceptions, constrained and clocks, ended in errors and were not judged: the port register skew of
T17 has no sign-off figure yet. The flow's own report on T17 reads the port registers within 23.8 ps of
the mean at SS and 13.4 ps at FF (limit 43.45 ps), against 64.3 ps on T16, where S-T5 measured 61.3 ps.
Both top configurations now set ``patience = 5``.

=======================================  ===========================================================
Figure (run S-T6)                        Value
=======================================  ===========================================================
Setup slack, func SS / TT / FF           +14.6 / +108.2 / +155.8 ps; shift SS +161.2 ps
Hold slack, worst mode and corner        +7.7 ps (FF); SS +22.9 ps, TT +12.7 ps
Power, TT, testbench workload            239.3 mW, the banks at their Liberty views' power only
Static IR drop                           0.60% (4.2 mV), with the banks' power of their Liberty
                                         views only, so not a figure of the top's drop
Mutants                                  27 of 30 and 19 of 20 caught
Placed cells (fill, tap aside)           127,494; cell area 20,398 um2; wire 2,522,461 um
DRC, router markers                      0 and 0
=======================================  ===========================================================

The levels check failed, and with it the power and drop figures lost their meaning: no whole run of the
bank had judged this GDS on this machine (S-B8 ran on the machine before, on the same GDS), so the top
counted each bank copy at what its Liberty view states rather than at its own run's 180.6 mW, as S-T1
had. A whole run of the bank must come first on the same build; ``make signoff`` runs them in that
order.

Passed: lock, size, structure, bench, design, coverage, equiv, rtl, gatesim, placement, mutants,
crossings, grid, drc, lvs, power, electrical, parasitics, slack, corners, ir, macros, routing and
goals. Failed: sdc, exceptions and constrained (the audit's time-out), levels (no run of the bank on
this build); open: clocks (not judged, the same time-out).

After S-T6, ``make kit-margin`` read T17 on the run's own extraction: crossbar to bank 95.0 ps, corridor
59.2 ps, write-out 57.0 ps, every group over the 43 ps kept for the kit update (pass). On the flow's
extraction the write-out group read 40.7 ps on two endpoints (``u_port_stage0.top_tile_wdata[126]`` into
``u_control.u_axi_master.g_bank[0].u_beat_buffer``), and the script failed there; the record of S-T5
had read 52.5 ps on the flow's extraction of T16.

Seventh round: whole runs S-B9 and S-T7
---------------------------------------

Bank, whole run S-B9
~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/oit_bank.toml -j 8 --record`` on a checkout of commit f87ab41, on the build of
B8 and T17 that S-T6 had judged (the bank's GDS equal to S-B8's). It took 16 minutes. Verdict:
``SIGNOFF PASS oit_bank``, 28 checks passed, with the figures of S-B8 (setup +83.7 ps, hold +12.9 ps,
power 180.6 mW, wire 403,890 um). Its 15 figures equal those in ``signoff.csv``.

Top, whole run S-T7
~~~~~~~~~~~~~~~~~~~

``signoff run signoff/oit_top.toml -j 8 --record`` on the same checkout and build, right after S-B9,
with ``patience = 5``. It took 244 minutes (the routing check last). Verdict: ``SIGNOFF FAIL oit_top
(not signed off): 28 passed; failed: clocks``. Every item of the clocks check passed, and its one
failure is the rule on open items::

    FAIL  clocks       16 of 17 items passed, 11095 s
            fail pending/*: nothing fails under the pending row oit_top:clocks: remove the row

The row ``oit_top:clocks`` is taken out of ``signoff/pending``. The run is not a sign-off, because its
verdict is FAIL, and the top stays not signed off until a whole run on a commit without the row gives
``SIGNOFF PASS``. The port registers of route run T17 now pass at every corner::

    port_skew/func/SS/clk  0.022406 ns (at most 0.04345), u_port_stage1.bank_lane_data[378]$_DFF_P_/CLK at 0.6283, mean 0.6059; 0 of 2686 port registers over
    port_skew/func/FF/clk  0.012955 ns (at most 0.04345), u_port_stage1.bank_lane_data[378]$_DFF_P_/CLK at 0.4161, mean 0.4031; 0 of 2686 port registers over

=======================================  ===========================================================
Figure (run S-T7)                        Value
=======================================  ===========================================================
Setup slack, func SS / TT / FF           +14.6 / +108.2 / +155.8 ps; shift SS +161.2 ps
Hold slack, worst mode and corner        +7.7 ps (FF); SS +22.9 ps, TT +12.7 ps
Port register skew (clocks)              22.4 ps at SS, 16.5 ps at TT, 13.0 ps at FF (limit 43.45 ps);
                                         S-T5 on T16 read 61.3 ps
Clock slew                               46.6 ps at TT (limit 60 ps)
Power, TT, testbench workload            961.5 mW, each bank counted at the 180.6 mW of S-B9
Static IR drop                           1.31% VDD (9.1 mV at ``u_bank1``), 1.60% VSS (11.2 mV at
                                         ``u_bank0``), limit 2%
Mutants                                  27 of 30 and 19 of 20 caught
Placed cells (fill, tap aside)           127,494; cell area 20,398 um2; wire 2,522,461 um
Cells at all levels                      252,038 (the levels check)
DRC, router markers                      0 and 0
=======================================  ===========================================================

Passed: lock, size, structure, bench, design, coverage, equiv, rtl, crossings, gatesim, mutants, lvs,
drc, electrical, parasitics, slack, corners, exceptions, constrained, sdc, placement, power, grid, ir,
macros, routing, levels and goals. The levels check read S-B9's PASS, so the power and drop figures
count each bank at its own run's power, as S-T5 did. The constraints audit ended within the longer
patience: exceptions, constrained, sdc and clocks reported after 185 minutes.

The testbench gained a check after f87ab41 (record ``mutants.rst``, "Bank survivors"). The runs of the
sign-off command on that commit (4d04ddc) are partial: bench, coverage and mutants at both levels and
gate-level simulation at both levels pass (``--only`` runs, separate output folders); the whole runs
S-B9 and S-T7 used the testbench before it.

After S-T7, ``make kit-margin`` read T17 on the run's own extraction: crossbar to bank 95.0 ps, corridor
59.2 ps, write-out 57.0 ps, every group over the 43 ps kept for the kit update (pass), the figures of S-T6.

Eighth round: the bank, and the top's layout T19 of the restart fix
-------------------------------------------------------------------

Bank, whole run S-B10
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/oit_bank.toml -j 8 --record`` on a checkout of commit 41fd44d (the restart fix and
its testbench check; the RTL went back to the frozen state afterwards, which changes nothing in the bank),
on a build made from an empty folder on this machine: the bank's GDS is S-B8's
(sha256 ``e79efe4c7398ae2f...``). It took 16 minutes. Verdict: ``SIGNOFF PASS oit_bank: 28 passed``.

=======================================  ===========================================================
Figure (run S-B10)                       Value
=======================================  ===========================================================
Setup slack, func SS                     +83.7 ps
Hold slack, FF                           +12.9 ps
Power, TT, testbench workload            180.1 mW (S-B9: 180.6 mW, before the workload run's
                                         held-port eviction on bank 0 changed its activity)
Mutants                                  28 of 30 and 20 of 20 caught (survivors 23 and 27, argued in
                                         ``mutants.rst``)
=======================================  ===========================================================

The bank's own testbench run is the workload run, which the restart fix does not touch. The top's layout
T19 of the restart fix was not adopted (record ``closure.rst``, "Eighth round"), so the top's last whole
run is still S-T7 on T17.

Top, partial run P-T19
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/oit_top.toml --only slack,electrical,parasitics,equiv -j 4`` (its own output
folder) on commit 7d889a0 and route run T19, beside the bank's build of S-B10. It took 48 minutes.
Verdict: ``SIGNOFF FAIL oit_top``, 3 passed; failed: electrical.

=======================================  ===========================================================
Check (run P-T19)                        Result
=======================================  ===========================================================
slack                                    pass, 48 items: setup +3.3 ps, hold +6.3 ps at worst
equiv                                    pass
parasitics                               pass
electrical                               fail on slew: 2 pins over 320 ps at SS, 1 at TT
=======================================  ===========================================================

::

    fail slew/func/SS: 2 pins over; worst u_corridor_stage2.bank_lane_data[184]$_DFF_P_/D 0.4029 ns (at most 0.32), u_corridor_stage2.bank_lane_data[75]$_DFF_P_/D 0.3907 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst u_corridor_stage2.bank_lane_data[184]$_DFF_P_/D 0.3421 ns (at most 0.32)

The flow's own extraction counted no pin over the limit after T19's ECO stage. T19 was not adopted, so
the miss is not in ``signoff/pending``. Every other check of the top has not run on T19.

Ninth round: the top's layout T20 (T17 with the restart patch) and its ECO K7
----------------------------------------------------------------------------

Top, whole run S-T8 (stopped: out of memory)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/oit_top.toml -j 8 --record`` on a checkout of commit 31961b4 (the pending rows of the
restart run, coverage and mutants removed) and route run T20, started at 02:30. CI's clean-clone run and,
after it, the partial run P-TE7 ran beside it. At 03:32 the kernel's out-of-memory killer ended the
sign-off command's own process (22.3 GB resident), and the run ended with exit status 137 and no
verdict. Its checks that had finished passed:

=======================================  ===========================================================
Check (run S-T8, before it stopped)      Result
=======================================  ===========================================================
lock, design, size, structure            pass
bench                                    pass, 16 of 16 items (the restart run included)
coverage                                 pass, 3 of 3 items
equiv, rtl                               pass, 6 of 6 items each (T20's netlist against the
                                         synthesized RTL and against the RTL)
placement                                pass, 4 of 4 items
gatesim                                  pass, 24 of 24 items
mutants                                  pass: 27 of 30 (2 others proved equivalent) and 19 of 20
crossings                                pass, 7 of 7 items
=======================================  ===========================================================

Grid, routing, parasitics and power were under way, and the other checks had not started. S-T8 is not a
sign-off, and ``signoff.csv`` was not written. A whole run takes about four hours alone, and one did not
fit in the rest of the session, so the top stays not signed off. Two sign-off runs side by side with CI
need more than the machine's 47 GB; whole runs of the top must run alone.

Top ECO, partial runs P-TE7 and P-TE7b
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/oit_top_eco.toml --only frozen,equiv,slack,electrical,parasitics -j 4`` (P-TE7, 49
minutes) and ``--only structure,rtl,placement,macros,grid,routing,antenna,power,ir -j 3`` (P-TE7b, 91
minutes), each with its own output folder, on commit 31961b4's content and the ECO run K7 of T20. Both
ended ``SIGNOFF PARTIAL`` with every check that ran passed; antenna is not applicable (the kit has no
antenna rules).

=======================================  ===========================================================
Figure (runs P-TE7, P-TE7b)              Value
=======================================  ===========================================================
Setup slack, func SS / TT / FF           +12.3 / +102.7 / +150.9 ps; shift SS +140.2 ps
Hold slack, worst                        +7.9 ps (FF); SS +23.2 ps, TT +13.1 ps
Frozen comparison with T20               ports, pins, pin order and outline kept; 219 cells added,
                                         0 removed, 410 resized, 69 moved, 6,677 nets routed again
Electrical, parasitics, equiv            pass (13, 3 and 6 items)
Static IR drop                           1.60% (11.2 mV), limit 2%
Power, TT, testbench workload            961.1 mW, each bank at the 180.1 mW of its own run
Placed cells, wire                       127,717; 2,515,278 um; 0 router violations
=======================================  ===========================================================

Not run on the top's ECO: lock, design, bench, coverage, mutants, gatesim, size, crossings, drc, lvs,
corners, clocks, sdc, constrained, exceptions, levels and goals.

Top, partial run P-T20
~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/oit_top.toml --only parasitics,slack,electrical,corners,power,ir,grid,macros,routing,antenna,lvs
-j 8`` (its own output folder) on a checkout of commit 746073c and route run T20, alone on the machine from
06:08. At 07:39 its routing and ir checks had not finished, and the run was stopped there, so it wrote no
verdict and no report; the lines below are its log's, and the slacks are read from its timing tables
(``timing/MODE/CORNER/sta.tsv``, the least slack of each kind).

=======================================  ===========================================================
Check (run P-T20)                        Result
=======================================  ===========================================================
slack                                    pass, 48 of 48 items: func setup SS / TT / FF +15.6 / +108.2 /
                                         +153.6 ps, shift SS +161.2 ps; hold SS / TT / FF +22.9 /
                                         +12.7 / +5.6 ps (FF: input port ``m_axi_rdata[8]`` into
                                         ``u_control.u_axi_master.tile_rdata[8]``)
corners                                  pass, 11 of 11 items
electrical, parasitics                   pass, 13 of 13 and 3 of 3 items
lvs                                      pass, 7 of 7 items
grid, power, macros                      pass, 7, 4 and 11 items
antenna                                  not applicable: the kit has no antenna rules
routing, ir                              stopped unfinished
drc, clocks, sdc, constrained,           not run on T20
exceptions, levels, goals
=======================================  ===========================================================

S-T7 on T17 read hold +7.7 ps at FF; on T20 the worst hold end is an input port path at +5.6 ps, whose
budget counts from the mean clock arrival of the top's registers. The flow's final gate read +8.31 ps
at FF on T20, as on T17; which end it took was not compared.
