Floorplan
=========

Tondern-OIT is laid out as one bank partition (``oit_bank``), placed four times,
under an L-shaped top (``oit_top``). This page derives the sizes that the
floorplan scripts in ``flow/`` use, and tells you how to rebuild and check
them. The sizes come from the first full-size syntheses. The bank's height
follows its netlist at every run. The bank's width and the top's outline are
fixed in ``flow/oit_bank.vars.tcl`` and ``flow/oit_top.vars.tcl``, and you
must derive them again here if the register files or the lane count change.

Bank size
---------

The bank starts at 62% utilization, counted as the area of the standard
cells, taps and register files over the core area. The standard-cell area is
taken after the scan swap, which replaces every ``DFFHQNx1`` (0.292 um2) by
an ``SDFHx1`` (0.365 um2).

The core width is set by the register files and by the corridor of the top.
Each lane's four register files form a 2 x 2 cluster whose two columns face
each other across a pin channel, and the fill-queue pair is built the same
way. The five facing pairs stand side by side along the north edge of the
core. Every pair width is a whole number of M5 strap pitches (2.16 um), so
that every register file sees the straps at the same place and no strap lands
on a macro edge. A lane pair is 17 pitches (36.72 um), which leaves a channel
of 36.72 - 2 x 8.36 = 20.0 um for the read and write logic and the hold
buffers of about 300 register-file inputs. The fill-queue pair keeps 15
pitches (32.4 um) and a 15.68 um channel. The core is therefore
4 x 36.72 + 32.4 = 179.28 um wide (3,320 sites).

The core height follows from the netlist. The floorplan stage adds up the
cells after the scan swap and the register files, divides by 61.5% (62% less
0.5% for taps and end caps) and by the core width, and rounds to an even
number of 0.27 um rows. A margin of 1.08 um on each side makes the die. The
table gives the figures for the netlist of runs B4 and T8 in the record
"First placements".

============================================  ==============
Item                                          Area (um2)
============================================  ==============
Logic cells, 28,584                           2,326
Flops after the scan swap, 13,242             4,827
16 ``fakeregfile_64x64`` (8.36 x 28.0 um)     3,745
2 ``fakeregfile_128x64`` (8.36 x 33.6 um)     562
Cells and register files                      11,460
Core area at 61.5%                            18,635
Taps and end caps, 3,134                      91
============================================  ==============

=================  ======================
Dimension          Value
=================  ======================
Core               179.28 x 103.68 um (384 rows)
Die                181.44 x 105.84 um
Utilization        62.1%
Lane pair          36.72 um, 20.00 um channel
Fill-queue pair    32.40 um, 15.68 um channel
Lane cluster       2 x 2 register files, 56.1 um tall
=================  ======================

Each added pair of rows costs the corridor 0.54 um. The bank can grow to 420
rows (a core of 113.4 um, about 12,500 um2 of cells and register files)
before the corridor drops to the 72 um that the top needs.

Bank layout
-----------

The register files are placed R0 or MY only, because their pins lie on M4 on
one vertical edge. In each pair the west column is mirrored (MY) so that its
pins face east into the channel, and the east column is upright (R0). From
west to east the pairs are lane 0, lane 1, the fill queue, lane 2 and lane 3.
The lanes are told apart by sorting the register files by instance name, so
that each lane's four files stand together. The fill-queue pair stands in the
middle of the bank, and because it is only 33.6 um tall, the tile directory
can be placed below it.

The two register files of a column stand at least 0.096 um (two M4 pitches)
apart. Edge to edge, their M4 shapes would stand 32 nm apart and break the
M4 spacing rule. The snap of each file to the 0.048 um M4 grid makes the gap
0.128 um.

Every bank port is on the south edge, on M3 and M5. One master then serves
all four copies, because the top places banks 2 and 3 mirrored about the x
axis. The ports of lane l (``lane_valid[l]``, ``lane_credit[l]`` and
``lane_data[96l+95:96l]``) are kept under lane l's pair, so that the lane's
logic lies between its cluster and the port edge. ``clk`` enters within 2 um
of the middle of the edge.

The bank grid has rails on M1 and M2, M5 straps every 2.16 um and M6 straps
every 4.32 um. The M5 straps cross the register files and drop onto their M4
supply pins. They end at the core, because the M5 pins on the south edge lie
on the same tracks. The M6 straps run to the die edge and are the bank's
supply pins, which the top feeds from M7.

Top outline
-----------

The top is a 2:1 box from (0, 0) to (4a, 2a) without its upper-right quarter
(x > 2a, y > a), which belongs to the color compressor. The die is drawn as
that L-shaped polygon, so the notch holds no row, cell, wire, via or strap by
construction, and the pin placer leaves its two edges empty.

Two banks and their channel fill each arm:

  2a = 2 x 3.6 (margins) + 2 x 181.44 (banks) + 10.08 (channel) = 380.16 um

so a = 190.08 um, which is also 88 steps of 2.16 um. Bank x positions are
multiples of 0.144 um, so that the bank pins stay on the top's M3 and M5
tracks, and a stays on the 0.27 um rows. The channels between ``u_bank0`` and
``u_bank1`` and between ``u_bank2`` and ``u_bank3`` are 10.08 um, within the
12 um allowed.

The corridor above banks 2 and 3 carries about 2,100 nets at its west end.
M2, M4 and M6 give 25.6 + 20.8 + 15.6 = 62 horizontal tracks per um, so at
60% of the tracks these nets alone need 2,100 / 37.2 = 56 um. The pulled port
registers take another 6 um along the bank edge, and the clock trunks and
repeaters need room too. A trial with a 72.4 um corridor routed with no
router violation, so 72 um is the least that the floorplan check accepts.
With the bank above it the corridor comes out at

  k = a - 2.16 (bottom margin) - 105.84 (bank) = 82.08 um

The north strip above banks 0 and 1 has the same height.

The bank's aspect ratio sets k. With the channel c, k = W + c / 2 + 1.44 - H
for a bank die of W by H, so at a fixed core area a wider, lower bank widens
the corridor and the whole die. The choices of whole strap pitches compare as
follows, each at 62% utilization and a channel near 10 um:

=========================  ==============  ========  ==========  =============
Lane and fill-queue pairs  Bank die (um)   a (um)    k (um)      Box (um2)
=========================  ==============  ========  ==========  =============
15 and 15 pitches          165.89 x 116.1  174.96    56.7        244,900
16 and 16 pitches          174.96 x 110.2  183.60    71.3        269,700
17 and 15 pitches          181.44 x 105.8  190.08    82.1        289,000
17 and 17 pitches          185.76 x 103.7  194.40    88.6        302,300
=========================  ==============  ========  ==========  =============

The third row is built. It gives the corridor about 10 um more than the
trial that routed, and every lane channel grows to 20 um. A larger a also
lengthens the hops across the hub, which is why the last row was not taken.

=====================  =========================================  ===========
Region or instance     Place (um)                                 Orientation
=====================  =========================================  ===========
Hub                    x 0 to 380.16, y 0 to 190.08
``u_bank0``            (3.600, 192.240)                           R0
``u_bank1``            (195.120, 192.240)                         R0
``u_bank2``            (383.760, 2.160)                           MX
``u_bank3``            (575.280, 2.160)                           MX
Corridor               x 380.16 to 760.32, y 108.0 to 190.08
North strip            x 0 to 380.16, y 298.08 to 380.16
Channels               x 185.04 to 195.12 and 565.20 to 575.28     soft blockage
Write-out queue        x 28.08 to 352.08, y 21.6 to 55.2          MY, R0
=====================  =========================================  ===========

Both channels between side-by-side banks lie under a soft placement
blockage, so the placer leaves them empty and only repair buffers go there.
Without it the placer filled them with crossbar registers and their gated
clock trees, and global routing failed there.

The 20 ``fakeregfile_128x64`` of the write-out queue are lined up along the
south side of the hub as ten facing pairs, sorted by name, so that queue
banks 0 and 1 lie to the west above write port 0 and queue banks 2 and 3 to
the east above write port 1. The 21.6 um below them hold the write-port
output registers.

Top pins
--------

==========================================  =======================  ========
Ports                                       Edge                     Layers
==========================================  =======================  ========
``frag_*``                                  West, y 0 to a           M4, M6
``wr0_*``                                   South, x 0 to 0.6a       M5, M7
``m_axi_*``                                 South, x 0.6a to 1.4a    M5, M7
``wr1_*``                                   South, x 1.4a to 2a      M5, M7
``clk``, ``rst_n``                          South, x a - 3 to a + 3  M5, M7
``ahb_*``, ``hclk``, ``hresetn``, scan      North, x 0 to 2a         M5, M7
==========================================  =======================  ========

Top power grid
--------------

The top has rails on M1 and M2 and straps on M5 and M6 every 5.4 um, where
its own cells are. M7 straps (0.544 um) every 10.8 um run over the banks and
connect to the banks' M6 supply pins. M8 and M9 straps (1.6 um) every 21.6 um
carry the supply in, and the M9 straps are the top's supply pins. The V6 and
V8 cuts are spread to pitches of 0.34 x 0.08 um and 0.114 um, because the
default via arrays break the cut spacing rules.

Scan flops
----------

Right after the die is made, every ``DFFHQN`` flop except those of the
synchronizers (instances whose path holds ``u_*sync*``) is replaced by the
``SDFH`` flop of the same drive and Vt. ``SE`` is connected to ``scan_en``.
``SI`` is connected to the flop's own ``D`` until the chains are stitched, so
the netlist keeps its function whatever ``scan_en`` does. The database cannot
swap masters of different pins, so each flop is rebuilt under its own name.

Rebuilding and checking
-----------------------

You build the levels with ``make place-bank`` and ``make place-top``. Each
stage writes a database and a DEF into ``build/oit_bank/`` or
``build/oit_top/``, and make restarts from the first stage whose inputs
changed:

===============  =======================================================
Stage            Contents
===============  =======================================================
``1_floorplan``  Die, rows, tracks, scan swap, macros and pins
``2_grid``       Taps and power grid
``3_place``      Timing-driven global placement, the top's bank-port
                 registers pulled to the bank pins, port buffers,
                 design repair, setup repair and legalization
Views            Bank abstract LEF and one Liberty view per corner,
                 each written in a session of its own
===============  =======================================================

``make check-floorplan`` holds both placed levels, and the bank's starting
utilization, to the floorplan and scan targets above. Among them are the
72 um corridor, the 12 um channels and their blockages, the gaps between
stacked register files and the ends of the bank's M5 straps. ``make
pictures`` draws ``runs/oit_bank_place.png`` and ``runs/oit_top_place.png``,
and the routed levels as ``runs/oit_bank_route.png`` and
``runs/oit_top_route.png``.
