ECO on the routed database
==========================

The routed top of run T6 missed setup by 104.5 ps at SS (TNS -15.5 ns over 572 endpoints) and hold
by 6.9 ps at FF, on the router's extraction in layout mode (record "Clock trees and routing"). The
ECO stage (``flow/eco.tcl``, ``make eco-bank eco-top``) mends such misses on the routed database,
between routing and the final stage. These runs decided how it repairs. All of them start from T6's
``5_route.odb`` and its extracted wires, in layout mode with the slow (SS) and fast (FF) corners
loaded as two scenes, on 4 threads. Slacks are the router's own.

What the stage does
-------------------

1. It times the level on its extracted wires. A level that meets setup and hold at both scenes goes
   on unchanged: the bank (B5, +71.7 ps setup at SS, +11.1 ps hold at FF) is copied through.
2. It records every cell's master and place and every net's pins.
3. It repairs setup with the cells kept where they stand and sized only up, without the repair's
   finish that may change the clock tree; then hold, padding only the ends below the 8 ps margin;
   then setup once more. The options stand in the tool include (``tools/hooks/eco.tcl``).
4. It legalizes the new and resized cells with every other cell locked in place.
5. It takes the wires off every net that gained, lost or moved a pin, routes those nets globally
   and in detail, extracts, and times the result.

Runs
----

=====  ==============================================  ========  ========  =======  ========  ========  ========  =====
Run    Repair                                          Buffers   Hold      Nets     SS setup  FF hold   Port      DRC
                                                       (setup)   buffers   routed   (ps)      (ps)      regs SS
                                                                           again                        (ps)
=====  ==============================================  ========  ========  =======  ========  ========  ========  =====
T6     none (routed database)                          --        --        --       -104.5    -6.9      42.1      0
E1     default setup and hold repair, 8 ps margin      3,342     11,238    35,612   --        --        --        0
E2     setup in place, sized up only; hold 3 ps        3,005     10,649    32,790   --        --        --        --
E3     setup in place, sized up only; hold only at     3,005     824       14,580   +0.6      +1.8      43.5      0
       the ends below 8 ps (what the scripts do, T7)
E4     E3, and a later clock branch for 1,545 early    4,155     1,567     20,252   -81.8     +3.6      35.3      0
       port registers on 62 leaf nets
=====  ==============================================  ========  ========  =======  ========  ========  ========  =====

E1 was stopped once the detailed router had reached no violation, before it wrote the database, and
E2 before detailed routing, because both had padded hold far past what it needed. The default hold
repair keeps a reserve at ends that already meet the margin. On T6 alone, at a 3 ps margin, it
mended every miss after 10 passes and 1,524 buffers and then went on for 20 passes more, to 10,750
buffers; padding only the ends that miss took 96 buffers for the same worst slack (+3.1 ps). In E1
the setup repair also sized 918 cells down, and the hold repair after it found 831 ends under the
margin.

E3 is what ``make eco-top`` builds (run T7). It added 3,829 cells (0.6% of the top's cell area),
resized or moved 4,519, and routed 14,580 nets again in 161 s with no violation. After extraction,
setup meets at SS by 0.6 ps and hold by 13.1 ps at SS and 1.8 ps at FF; TNS is 0 at both. The
registers on the top's port paths stay 43.5 ps (SS) and 33.0 ps (FF) from the mean clock arrival,
as in T6 (42.1 and 32.3 ps), against 30 ps allowed. The stage takes about 5 minutes and 5.2 GB.

Early port registers
--------------------

The port registers that miss the 30 ps bound are clocked early, not late. At SS the mean register
clock arrival is 535.0 ps, and the write port 0 registers (``u_write_port0.wr_data``, 512 of them)
arrive 39.7 to 43.5 ps before it, the AXI master's address and read-data registers 20 to 39.6 ps
before it, and the input stage's 704 beat registers 23.8 to 29.0 ps before it. After the tree
stage, on placement wires, all port registers lay within 11.7 ps of the mean. Routing lengthened
the far branches of the tree and moved the mean 9 ps later, while the branches near the root, which
clock these registers, kept their delay.

E4 gave each leaf net's early port registers a buffer of their own (``BUFx4``), which moved them
about one buffer stage later. The worst port register then lay 35.3 ps from the mean at SS, but the
later launch and capture moved setup to -154 ps before repair, the hold repair padded 1,526 ends,
and after rerouting 20,252 nets setup missed by 81.8 ps on a path from ``u_port_stage1`` to
``u_write_port0.wr_addr`` that ends in a 105.7 ps hold cell. It was dropped. The port register
skew stays open; the cure belongs in the tree stage, where the branches to the port registers can
be built with the routed delay of the far branches in view.

Tried and dropped
-----------------

Hold repair that pads only the ends that miss, in the tree and routing stages as well (run C2,
from T6's placement): the tree stage still added 13,179 hold buffers (14,823 in T6), because
those ends miss on placement wires, and setup on the global routes read -241.1 ps (-166.9 ps in
T6). Those stages keep the default repair.

Reference register of the port budgets (T9)
-------------------------------------------

The port budgets count from the register nearest the mean clock arrival, which the constraints pick
when they are read. The partial sign-off run of the routed top T7 (``--only macros,grid,routing,slack``)
found setup at SS 17.4 ps short on seven input port paths, where the stage had read +0.6 ps::

    frag_valid to u_input_stage.beat_port[113]$_SDFF_PP0_/D; 7 of 72694 endpoints miss, by 0.05088 ns in all

In sign-off the reference register's clock arrived at 574.5 ps (late, with the derate); in the ECO
stage at 543.4 ps. The stage had read the constraints before its scenes and its extracted wires, so
the register was picked with no wires and with the fast corner's cells read over the slow ones.
Reading the same database three ways, on the stage's own extraction, gave:

=============================================================  ==============  ==========
Order in the session                                           Reference (SS)  Slack (ps)
=============================================================  ==============  ==========
constraints, scenes, wires (the stage before commit d1578a8)   543.4           +18.5
wires, constraints with the slow cells only, scenes            570.5           -8.6
scenes, wires, constraints (the stage since commit d1578a8)    570.0           -8.1
=============================================================  ==============  ==========

Since commit d1578a8 the stage defines its scenes and reads the extracted wires first. The register
is then picked near the mean at both corners, as sign-off picks it at each, and the stage read T7's
setup as -17.3 ps and FF hold as -10.3 ps. The bank still needs no ECO (+71.7 ps setup, +5.1 ps
hold at FF, against +4.7 ps in its whole sign-off run).

T9 is the ECO on T8 (commit d1578a8). Before it the stage read -9.8 ps of setup at SS and -10.1 ps
of hold at FF (TNS -18.2 and -40.0 ps). Setup repair resized 3 cells and hold repair added 999 hold
buffers; 4 cells were resized or moved in all, and 2,003 nets were routed again with no violation. After extraction setup meets by 10.3 ps at
SS, hold by 15.2 ps at SS and 8.0 ps at FF, with TNS 0. The port registers lie within 29.0 ps (SS)
and 15.5 ps (FF) of the mean clock arrival, inside the 30 ps bound.
