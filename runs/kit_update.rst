Late kit update
===============

Tondern-OIT is taken through the late kit update by an ECO. The frozen levels keep signing off on
the installed ASAP7 kit (``$FLOW_HOME/platforms/asap7``), and the ECO signs off on an updated copy
that ``make kit-update`` writes into ``build/kit_eco/``. The installed kit is only read, and no file
of either kit is committed. The targets below come from ``eco/eco.mk``, which the Makefile must
include.

What the update changes
-----------------------

The update bans every xp33 cell and every AOI or OAI cell of six or more inputs, in RVT, LVT and
SLVT at SS, TT and FF. The number of inputs is counted from the Liberty pins. Wire capacitance rises
by 12% on M1 to M3 and by 8% on M4 to M7, in the layer parasitics of the flow and in the extraction
rules. Resistance, the LEF files and the GDS stay as they are.

=============================  ============================================  ================================================
File in ``build/kit_eco/``     Made from                                     Change
=============================  ============================================  ================================================
``lib/*.lib.gz``, ``*.lib``    the 45 Liberty files that the flow and        banned cells removed, nothing else
                               sign-off read (AO, INVBUF, OA, SEQ, SIMPLE)
``setRC.tcl``                  ``setRC.tcl``                                 ``set_layer_rc`` capacitance of M1 to M7 scaled
``rcx_patterns.rules``         ``rcx_patterns.rules``                        coupling and fringe columns of M1 to M7 scaled
``banned_cells.txt``           the removed cells                             one name a line, for ``scripts/banned_cells.py``
``dont_use.tcl``               the removed cells                             one ``set_dont_use`` over the same names
``kit_update.txt``             all of the above                              summary and the SHA-256 of every file read
=============================  ============================================  ================================================

The extraction rules hold, for each metal, tables named ``OVER``, ``UNDER``, ``DIAGUNDER``,
``OVER n UNDER m`` and ``RESOVER``. Each row of a ``DIST`` table gives the spacing, the coupling
capacitance, the fringe capacitance and the resistance, per unit length. The update scales the second
and third columns of every table of M1 to M7 and keeps the spacing and resistance. ``RESOVER`` tables
give resistance only and are copied unchanged, as are the tables of M8, M9 and Pad. A table belongs
to the layer of the wire that it describes, so an M3 wire's capacitance to M4 above it rises by 12%,
and an M4 wire's capacitance to M3 below it by 8%.

The ``-signal`` and ``-clock`` wire estimates of ``setRC.tcl`` belong to no layer. Each is raised as
much as the summed layer capacitance of the layers that carry that kind of net: M2 to M7 for signals
(x1.0932) and M4 to M7 for clocks (x1.08). ``flow/cts.tcl`` takes its clock wire from M5, which is
scaled with the layer.

=============  ====================  ====================  ======
Layer rc       Installed (fF/um)     Updated (fF/um)       Factor
=============  ====================  ====================  ======
M2             0.184542              0.206687              1.12
M3             0.153955              0.172430              1.12
M4             0.189434              0.204589              1.08
M5             0.171593              0.185320              1.08
M6             0.176146              0.190238              1.08
M7             0.147030              0.158792              1.08
wire signal    0.173323              0.189484              1.0932
wire clock     0.144549              0.156113              1.08
=============  ====================  ====================  ======

M1 keeps the kit's placeholder capacitance (1e-10 fF/um, now 1.12e-10). The rules file had 2,005 rows
scaled (160, 244 and 304 on M1 to M3, and 340, 352, 327 and 278 on M4 to M7).

Running it
----------

You run each step with make:

=========================  ===================================================================
Target                     What it does
=========================  ===================================================================
``kit-update``             writes ``build/kit_eco/`` from the installed kit (about 12 s)
``kit-update-bad``         runs the update on three broken kits in ``build/kit_eco_bad/``, each
                           of which it must refuse
``banned-cells``           counts banned cells in ``build/oit_bank_eco/final.v`` and
                           ``build/oit_top_eco/final.v``
``banned-cells-frozen``    the same count on the frozen ``build/oit_bank/final.v`` and
                           ``build/oit_top/final.v``
``banned-cells-bad``       feeds the count a netlist with banned cells, a cut netlist, a
                           missing netlist and an empty list, each of which must fail
``kit-signoff-bad``        runs the bank's early sign-off with the updated kit on a placed bank
                           that holds a banned cell, which must fail
``kit-extract``            extracts the routed bank with both rule files and compares nets
``kit-lock``               validates both ECO configurations and runs their lock check
``kit-early``              early sign-off of the frozen placed levels with the updated kit
=========================  ===================================================================

The update fails when a file that it must change is missing, when a line of ``setRC.tcl``, of the
rules or of a Liberty group header does not parse, when a ``DIST`` table is short of rows, when any
of M1 to M7 has no capacitance entry, and when a ban rule matches no cell in some Vt at some
corner. It refuses an output folder inside the kit, and checks at the end that every file it read
still has its first SHA-256. Every file is written beside its target and then renamed, because the
sign-off and the flow read these files while a rerun may be writing them.

The layout flow reads the installed kit through ``$platform`` in ``flow/setup.tcl``,
``flow/scenes.tcl``, ``flow/timing.tcl`` and the extraction lines of ``flow/route.tcl``,
``flow/eco.tcl`` and ``flow/finish.tcl``. The ECO's flow must read the Liberty, ``setRC.tcl``,
``rcx_patterns.rules`` and ``dont_use.tcl`` of ``build/kit_eco/`` in their place, and keeps the
installed LEF files.

Banned cells
------------

Each Vt loses 31 cells, 93 names in all (``build/kit_eco/banned_cells.txt``). Thirty of each Vt's
31 are xp33 cells. Its 14 AOI and OAI cells of six or more inputs are xp33 cells too, except
``AOI322xp5``. Every corner bans the same names.

==================  =====================================================================  ===========
Kind                Cells (each in ``_R``, ``_L`` and ``_SL``)                             Names
==================  =====================================================================  ===========
simple gates        INVxp33, NAND2xp33, NAND3xp33, NOR2xp33, NOR3xp33                      15
complex xp33        A2O1A1Ixp33, O2A1O1Ixp33                                               6
AOI, under six      AOI21xp33, AOI22xp33, AOI311xp33, AOI31xp33, AOI32xp33                 15
AOI, six or more    AOI222xp33, AOI321xp33, AOI322xp5, AOI331xp33, AOI332xp33,             21
                    AOI333xp33, AOI33xp33
OAI, under six      OAI21xp33, OAI22xp33, OAI311xp33, OAI31xp33, OAI32xp33                 15
OAI, six or more    OAI222xp33, OAI321xp33, OAI322xp33, OAI331xp33, OAI332xp33,            21
                    OAI333xp33, OAI33xp33
==================  =====================================================================  ===========

By library, each Vt at each corner loses 13 of 42 AO cells, 1 of 37 INVBUF cells, 13 of 34 OA
cells, none of 33 SEQ cells and 4 of 56 SIMPLE cells. OpenSTA reads the 45 copies with 1,539 cells
and none of the banned names.

Synthesis and the layout flow already bar the same cells, so the frozen netlists hold none.
``make banned-cells-frozen`` on the routed netlists of the build that the capacitance tables below
come from:

::

   banned_cells: 93 banned cells in build/kit_eco/banned_cells.txt
   banned_cells: oit_bank: 229240 instances of 257 masters in build/oit_bank/final.v, 0 banned
   banned_cells: oit_top: 3734075 instances of 305 masters in build/oit_top/final.v, 0 banned
   banned_cells: PASS

Capacitance before and after
----------------------------

``make kit-extract`` extracts the routed bank (``build/oit_bank/6_final.odb``) twice with the router,
once with each rule file, and compares the nets in the two SPEF files. A net of the lower group has
all its routed length on M1 to M3. A net of the upper group has at least 90% on M4 to M7, because it
still reaches its pins through the lower layers. The four longest nets of each group are listed.

======  ==========  ===========  ======  ===========  ==========  ======
Group   Net         Length (um)  Share   Before (fF)  After (fF)  Ratio
======  ==========  ===========  ======  ===========  ==========  ======
M1-M3   _09902_     33.1         100.0%  4.195        4.698       1.1200
M1-M3   _25994_     28.7         100.0%  4.612        5.166       1.1200
M1-M3   _17647_     28.5         100.0%  2.873        3.218       1.1200
M1-M3   _11926_     27.6         100.0%  4.802        5.378       1.1200
M4-M7   net3672     180.0        98.4%   34.300       37.065      1.0806
M4-M7   _27127_     164.6        95.2%   23.744       25.696      1.0822
M4-M7   _27121_     160.4        99.6%   20.909       22.587      1.0802
M4-M7   _17896_     156.9        90.4%   30.831       33.383      1.0828
======  ==========  ===========  ======  ===========  ==========  ======

===========================  ======  ===========  ==========  ======
Nets                         Count   Before (fF)  After (fF)  Ratio
===========================  ======  ===========  ==========  ======
all of the M1-M3 group       31,107  8,355.3      9,357.9     1.1200
all of the M4-M7 group       3,274   16,832.5     18,210.4    1.0819
every net of the bank        52,785  72,381.0     79,347.8    1.0963
===========================  ======  ===========  ==========  ======

The upper group comes out slightly over 8%, because the part of each net on M1 to M3 rises by 12%.
Coupling alone rose by 34% in the lower group and 9% in the upper one. The extractor folds a coupling
capacitance under its threshold into the ground capacitance, and the raised rules lift more of them
over it (380,535 coupling capacitances before, 409,829 after), so only the total is a fair measure.
Each extraction took about 2 s and 390 MB:

::

   [INFO RCX-0045] Extract 52785 nets, 679296 pieces of metal, 380535 ccs
   [INFO RCX-0045] Extract 52785 nets, 679296 pieces of metal, 409829 ccs

The tables come from the bank's database with SHA-256 ``ce19f547``. The bank was rebuilt during
this work, and the build before it (``02ea105f``) gave the same ratios within 0.0002: 1.1200 for the
lower group, 1.0819 for the upper one and 1.0961 for the whole bank.

Sign-off configurations
-----------------------

``signoff/oit_bank_eco.toml`` and ``signoff/oit_top_eco.toml`` include the same locked limits files
as the frozen configurations. A second ``[[corner]]`` entry of each locked name (SS, TT, FF) gives
that corner the updated Liberty and rules, which is all that an included corner may take. Their
``[files]`` name the ECO's databases in ``build/oit_bank_eco/`` and ``build/oit_top_eco/``, and the
top reads the bank's LEF, GDS and views from ``build/oit_bank_eco/``. The ``[frozen]`` table starts
from the signed-off ``final.def`` of each level and keeps the ports, pins, pin order and outline.
Sign-off reads the start as DEF, because the router's ``6_final.odb`` is in the router's own format.
Everything else is copied from the frozen configurations. The build folders are ``[vars]``, so a
run can point them elsewhere with ``-D``.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Run
     - Result
     - Lines from the report
   * - ``signoff validate``, both levels
     - valid
     -
   * - ``--only lock``, both levels (``make kit-lock``)
     - PARTIAL
     - ``PASS  lock  1 of 1 items passed``
   * - bank, ``--early build/oit_bank/3_place.def``
     - PARTIAL
     - ``PASS  constrained  19 of 19 items passed``, ``PASS  sdc  20 of 20 items passed``
   * - top, ``-D bank=build/oit_bank --early build/oit_top/3_place.def``
     - PARTIAL
     - ``PASS  constrained  19 of 19 items passed``, ``PASS  sdc  21 of 21 items passed``
   * - bank, ``--early`` on a copy with one ``AOI22xp33`` (``make kit-signoff-bad``)
     - FAIL
     - ``fail views: 1 cells or macros on signal nets have no Liberty view: AOI22xp33_ASAP7_75t_R``

The early runs read the 15 updated Liberty files of each corner in every mode (checked in their
``sta.tcl``). The top's early run reads the signed-off bank's views by ``-D``, because the bank's
ECO has not written its own yet.

Failing runs on bad inputs
--------------------------

``make kit-update-bad`` builds three broken kits under ``build/kit_eco_bad/``, with every file that
it does not break linked to the installed kit, and the update refuses each:

::

   kit_update: FAIL: banned patterns that match no cell: 'xp33 drive' in LVT FF
   kit_update: FAIL: missing in the kit: build/kit_eco_bad/no_rules/rcx_patterns.rules
   kit_update: FAIL: build/kit_eco_bad/short_table/rcx_patterns.rules:399: a DIST row needs 4 numbers, not 'END DIST'
   kit_update: every broken kit was refused

In the first kit the LVT libraries at FF call their xp33 cells xp34. A Liberty file cut short is
refused as well (``group leakage_power () is never closed``).

``make banned-cells-bad`` gives the netlist count a copy of the bank's netlist with one
``AOI22xp33_ASAP7_75t_R`` and one ``OAI21xp33_ASAP7_75t_L``, the same netlist cut at 1 MB, a
missing netlist and an empty list:

::

   banned_cells: oit_bank: 229240 instances of 259 masters in build/kit_eco/bad/oit_bank.v, 2 banned
   banned_cells:   oit_bank AOI22xp33_ASAP7_75t_R 1
   banned_cells:   oit_bank OAI21xp33_ASAP7_75t_L 1
   banned_cells: FAIL: 2 instances of banned cells
   banned_cells: FAIL: build/kit_eco/bad/oit_bank_cut.v: the file ends inside a statement
   banned_cells: FAIL: missing netlist build/kit_eco/bad/missing.v
   banned_cells: FAIL: build/kit_eco/bad/empty.txt names no cell

``make banned-cells`` fails until the ECO has written its netlists
(``FAIL: missing netlist build/oit_bank_eco/final.v``).

Not checked
-----------

- Every check that needs the ECO's databases: the whole sign-off of both ECO configurations,
  including ``frozen``, the timing on the raised capacitance and ``levels``, which needs a passing
  whole run of the bank's ECO on its GDS. ``[frozen]`` was never run, so its start files are only
  known to exist.
- The ``record`` check. ``runs/signoff.csv`` has no rows for ``oit_bank_eco`` or ``oit_top_eco``.
- The frozen levels' slack on the updated kit. The early runs time nothing with wires.
- The flow's use of ``setRC.tcl`` and ``dont_use.tcl`` from ``build/kit_eco/``, which no stage reads
  yet.
