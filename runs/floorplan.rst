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

The core width is set by the register files. Each lane's four register files
form a 2 x 2 cluster whose two columns face each other across a pin channel,
and the fill-queue pair is built the same way. The five facing pairs stand
back to back along the north edge of the core, so that the core width is
five pair widths. A pair width of 32.4 um is 15 pitches of the M5 straps
(2.16 um), so that every register file sees the straps at the same place and
no strap lands on a macro edge. It leaves a channel of
32.4 - 2 x 8.36 = 15.68 um, which holds the read and write logic and the hold
buffers of about 300 register-file inputs (about five buffers an input). The
core is therefore 163.728 um wide (3,032 sites, 0.728 um to spare).

The core height follows from the netlist. The floorplan stage adds up the
cells after the scan swap and the register files, divides by 61.5% (62% less
0.5% for taps and end caps) and by the core width, and rounds to an even
number of 0.27 um rows. A margin of 1.08 um on each side makes the die. The
table gives the figures for the netlist of runs B3 and T7 in the record
"First placements".

============================================  ==============
Item                                          Area (um2)
============================================  ==============
Logic cells, 27,939                           2,281
Flops after the scan swap, 13,251             4,830
16 ``fakeregfile_64x64`` (8.36 x 28.0 um)     3,746
2 ``fakeregfile_128x64`` (8.36 x 33.6 um)     562
Cells and register files                      11,418
Core area at 61.5%                            18,566
Taps and end caps, 3,228                      94
============================================  ==============

=================  ======================
Dimension          Value
=================  ======================
Core               163.728 x 113.400 um (420 rows)
Die                165.888 x 115.560 um
Utilization        62.0%
Pair width         32.400 um
Pin channel        15.680 um
Lane cluster       2 x 2 register files, 56 um tall
=================  ======================

The bank can grow to 464 rows (a core of 125.28 um, about 12,600 um2 of cells
and register files) before the corridor of the top drops below 45 um.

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

Every bank port is on the south edge, on M3 and M5. One master then serves
all four copies, because the top places banks 2 and 3 mirrored about the x
axis. The ports of lane l (``lane_valid[l]``, ``lane_credit[l]`` and
``lane_data[96l+95:96l]``) are kept under lane l's pair, so that the lane's
logic lies between its cluster and the port edge. ``clk`` enters within 2 um
of the middle of the edge.

The bank grid has rails on M1 and M2, M5 straps every 2.16 um and M6 straps
every 4.32 um. The M5 straps cross the register files and drop onto their M4
supply pins. The M6 straps are the bank's supply pins, which the top feeds
from M7.

Top outline
-----------

The top is a 2:1 box from (0, 0) to (4a, 2a) without its upper-right quarter
(x > 2a, y > a), which belongs to the color compressor. The die is drawn as
that L-shaped polygon, so the notch holds no row, cell, wire, via or strap by
construction, and the pin placer leaves its two edges empty.

Two banks and their channel fill each arm:

  2a = 2 x 3.6 (margins) + 2 x 165.888 (banks) + 10.944 (channel) = 349.92 um

so a = 174.96 um, which is also 81 steps of 2.16 um. Bank x positions are
multiples of 0.144 um, so that the bank pins stay on the top's M3 and M5
tracks. The channels between ``u_bank0`` and ``u_bank1`` and between
``u_bank2`` and ``u_bank3`` are 10.944 um, within the 12 um allowed.

The corridor above banks 2 and 3 must carry about 1,700 nets at its west end.
M2, M4 and M6 give about 62 horizontal tracks per um, so at 60% of the tracks
the corridor needs 1,700 / 37 = 46 um. With the bank above it comes out at

  k = a - 2.16 (bottom margin) - 115.56 (bank) = 57.24 um

The north strip above banks 0 and 1 has the same height.

=====================  =========================================  ===========
Region or instance     Place (um)                                 Orientation
=====================  =========================================  ===========
Hub                    x 0 to 349.92, y 0 to 174.96
``u_bank0``            (3.600, 177.120)                           R0
``u_bank1``            (180.432, 177.120)                         R0
``u_bank2``            (353.520, 2.160)                           MX
``u_bank3``            (530.352, 2.160)                           MX
Corridor               x 349.92 to 699.84, y 117.72 to 174.96
North strip            x 0 to 349.92, y 292.68 to 349.92
Write-out queue        x 11.88 to 335.88, y 21.6 to 55.2          MY, R0
=====================  =========================================  ===========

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
utilization, to the floorplan and scan targets above. ``make pictures``
draws ``runs/oit_bank_place.png`` and ``runs/oit_top_place.png``.
