Tondern-OIT integration guide
=============================

Tondern-OIT (``oit_top``) is the order-independent-transparency fragment append unit of one render
backend cluster. It is delivered as a hardened ASAP7 block that runs its core at 1.15 GHz (869 ps) and
contains four hardened bank partitions (``oit_bank``, instances ``u_bank0`` to ``u_bank3``). This guide
tells you how to place, connect, time and test the block in a chip. Function, ports and registers are
given in the Tondern-OIT interface specification, and the physical plan in the Tondern-OIT
specification, section "Floorplan".

Views
-----

``make handoff`` writes every view of both levels into ``build/handoff/``. You integrate ``oit_top``.
The bank's views are delivered as well, because the top's netlist and GDS instantiate it and a flat
timing run needs its netlist and wires.

Each level's folder holds the files below. ``MANIFEST.txt`` in each version's folder names the kit, the
routed databases that the views come from, and the SHA-256 of every file.

==============================  ======================================================================
File                            Contents
==============================  ======================================================================
``<level>.gds``                 full layout, standard cells and register files merged (the top also
                                holds the four banks' layouts)
``<level>.lef``                 abstract: outline, pins and blockages of every routing layer used
``<level>_SS.lib``,             timing model at each corner, written one corner a session from the
``_TT.lib``, ``_FF.lib``        routed level, without a driving cell on the ports
``<level>.v``                   routed netlist, physical cells (fillers, taps) included
``<level>_SS.spef``,            extracted wires of the routed level
``_TT.spef``, ``_FF.spef``
``<level>_func.sdc``,           constraints of each mode, with the port budgets resolved against the
``<level>_shift.sdc``           routed clock tree (see "Port budgets")
==============================  ======================================================================

The kit's extraction rules have a single process corner, so the three SPEF files of a level are the
same extraction under each corner's name. Strip the fillers and taps from the netlist before you use
it for simulation or equivalence; they have no Liberty view.

Which views belong to which kit
-------------------------------

Two versions are delivered, and you must take every view of a level from the same version.

============================  ==============================================================  ==================================
Folder                        Kit                                                             Layout
============================  ==============================================================  ==================================
``build/handoff/frozen/``     the installed ASAP7 kit (``$FLOW_HOME/platforms/asap7``)        the signed-off levels
``build/handoff/eco/``        the late kit update (``make kit-update``, ``build/kit_eco/``):  the levels after the kit-update ECO
                              no xp33 cells and no AOI or OAI cell of six or more inputs,
                              wire capacitance +12% on M1 to M3 and +8% on M4 to M7
============================  ==============================================================  ==================================

The technology LEF, the cell LEF files and the cell GDS are the same in both kits, so the LEF and GDS of
both versions read with the same technology. The Liberty views and the SPEF are not interchangeable.
The ECO's timing models were written with the updated cell Liberty and extracted with the raised
capacitance, and the frozen ones with the installed kit. Time a chip that uses the updated kit only
with the ``eco`` views. The late kit update run record, "Kit update ECO", lists the changes between the
two versions.

Block outline
-------------

The die is an L in a box of 760.32 by 380.16 um, with a = 190.08 um.

======================  ========================================================================
Item                    Value
======================  ========================================================================
box                     (0, 0) to (4a, 2a) = (760.32, 380.16) um
notch                   x > 380.16 um and y > 190.08 um, kept for the color compressor
area                    about 216,800 um\ :sup:`2`
routing layers          M2 to M7 for signals, M8 and M9 for the supply only
banks                   ``u_bank0`` and ``u_bank1`` above the hub, R0, ``u_bank2`` and
                        ``u_bank3`` under the notch, MX
======================  ========================================================================

The notch holds no row, cell, wire, via or strap, and neither of its two edges carries a pin. The LEF
abstract cannot describe an L, so it gives the whole box as the block's size and blocks every layer
over the whole box, notch included. The GDS and the DEF keep the L outline. To place the color
compressor in the notch, your placer must take the outline from the DEF or from an abstract with the
notch cut out, which the hand-off does not contain.

Pins
----

==================  ==========================================================  =========  ==========
Edge                Ports                                                       Pins       Layers
==================  ==========================================================  =========  ==========
west, y 0 to a      ``frag_*``                                                  770        M4, M6
south, x 0 to 2a    ``wr0_*``, ``m_axi_*``, ``wr1_*``, ``clk`` and ``rst_n``    1,890      M5, M7
                    near x = a
north, x 0 to 2a    ``ahb_*``, ``hclk``, ``hresetn``, ``scan_en``,              120        M5, M7
                    ``test_mode``, ``scan_in``, ``scan_out``
east and notch      none                                                        0
==================  ==========================================================  =========  ==========

The pin shapes, their order and the outline are the same in both versions, and so are the top's two
LEF abstracts. ``make kit-eco-kept`` compares the die, the rows, the tracks, the macro places and every
port shape of each ECO level with its frozen level.

Clocks and resets
-----------------

==============  ==========  ==================================================================
Signal          Period      Notes
==============  ==========  ==================================================================
``clk``         869 ps      core clock. Uncertainty 25 ps for setup and 10 ps for hold.
``hclk``        2.0 ns      AHB-Lite fabric clock, asynchronous to ``clk``. Uncertainty
                            60 ps for setup and 10 ps for hold. It may be stopped between
                            AHB transfers, and the core runs on.
``rst_n``       --          core reset, active low. It may be asserted asynchronously and is
                            released inside the block through its own synchronizer.
``hresetn``     --          fabric reset, active low, released synchronously to ``hclk`` as
                            AHB requires
==============  ==========  ==================================================================

The block builds its own clock trees from the ``clk`` and ``hclk`` pins, and its timing views contain
their insertion delay. Drive each clock pin from your clock tree as a single sink. The two clocks must
be treated as asynchronous in your constraints, because every crossing between them inside the block
is synchronized. ``rst_n`` is bounded at 1,738 ps (two core periods) from the pin and has no hold
check, because its assertion is asynchronous. ``hresetn`` takes the budget of the AHB-Lite inputs.

Port budgets
------------

Every port is constrained against one of the two clocks. A budget is the delay outside the block,
counted from the clock edge at the block's reference register, which is the register nearest the
mean clock arrival of the block's own registers. Each
delivered SDC names that register with ``-reference_pin``, so the budgets hold for the routed tree of
that version only. The minimum delay of every port is 0, so your side must hold each input at least
until the clock edge at the reference register.

=======================================  =======  ================  ================
Ports                                    Clock    Functional mode   Shift mode
=======================================  =======  ================  ================
``frag_*``, in and out                   clk      435 ps            2,000 ps
``wr0_*``, ``wr1_*``, ``m_axi_*``        clk      350 ps            2,000 ps
``ahb_*``, ``hresetn``                   hclk     900 ps            2,000 ps
``scan_in[15:0]``, ``scan_out[15:0]``    clk      100 ps            2,000 ps
``scan_in[16]``, ``scan_out[16]``        hclk     100 ps            2,000 ps
=======================================  =======  ================  ================

The block's side of each budget assumes that a ``BUFx2_ASAP7_75t_R`` drives every input and that every
port sees 5 fF of load. If your wire or driver differs, time the block with your own values and its
Liberty model. The register crossing between ``clk`` and ``hclk`` is constrained inside the block
(maximum delay of one core period, no hold check), so you need no exception for it.

Scan
----

The block has 17 scan chains, with ``scan_en`` as the shift enable and as the test enable of every
clock gate, and ``test_mode`` bypassing both reset synchronizers. Chains 0 to 15 shift on ``clk`` and
each runs through the top's core flops and then one chain of one bank. Chain 16 holds the 82 ``hclk``
flops.

===========  ===================================  ==========================
Chains       Length (flops)                       Clock
===========  ===================================  ==========================
0 to 15      5,439 to 5,441, of which 2,129 or    ``clk``
             2,130 are the top's
16           82                                   ``hclk``
===========  ===================================  ==========================

In the shift mode both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are held at 1, and the
tester drives ``rst_n`` in step with ``clk``. In the functional mode both are held at 0. Neither
signal may change while a clock is running, because the block times them as static inputs. The
synchronizers' flops are not on any chain.

Supplies and power grid
-----------------------

The block has one supply, ``VDD`` at 0.7 V, and ground ``VSS``. Both are pins on the top's vertical M9
straps, which run over the whole die except the notch:

==============  =========================================================================
Item            Value
==============  =========================================================================
strap width     1.6 um
pitch           10.8 um for each rail
first straps    ``VSS`` at x = 4.28 um and ``VDD`` at x = 6.88 um (left edges), 1.0 um
                apart
extent          y = 1.07 to 379.09 um west of x = 2a, and to 189.08 um under the notch
layers below    horizontal M8 straps of 1.6 um every 10.8 um, M7 every 10.8 um over the
                banks' M6 pins, M6 and M5 every 5.4 um, M1 and M2 rails
==============  =========================================================================

You must connect every M9 strap of both rails, with bumps or with your own grid crossing them. The
static drop limit is 3% of 0.7 V, of which 1.0% is spent inside each bank and 2.0% in the top from its
M9 straps down. Your grid must therefore deliver the supply to the M9 straps with no drop of its own
beyond what your chip budget allows on top of these 3%. The loads behind the grid are about 258 mA for
each bank, up to 13 mA for each queue register file and about 75 mA for the hub logic.

Checks you can repeat
---------------------

===============================  ===========================================================
Target                           What it checks
===============================  ===========================================================
``make kit-eco``                 reruns the kit-update ECO of both levels
``make kit-eco-kept``            die, rows, tracks, macros and ports of each ECO level against
                                 the frozen level
``make kit-eco-final-timing``    final timing of both modes at SS and FF, routing, supplies,
                                 placement and macros of the ECO's levels
``make banned-cells``            no cell that the updated kit bans in the ECO's netlists
``make handoff``                 writes both versions' views again
===============================  ===========================================================
