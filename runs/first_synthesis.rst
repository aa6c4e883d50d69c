First full-size synthesis
=========================

This record covers the first synthesis of both levels from the full-size RTL, with the constraints in
``constraints/`` and the settings in ``tools/``. You can repeat it with ``make synth-bank synth-top``,
which writes the netlists and reports into ``build/oit_bank/`` and ``build/oit_top/``. The bank is
built as its own level, and the top sees the four banks as black boxes.

Results
-------

Both levels were synthesized at the slow corner (SS, 0.63 V, 100 C) with 4 threads.

==========================  ==============  ==============
Figure                      ``oit_bank``    ``oit_top``
==========================  ==============  ==============
Cells                       41,208          90,395
Standard cells              41,190          90,371
Registers                   13,251          32,405
Macros and blocks           18              24
Cell area (um2)             10,364          19,615
Planned cells               50,000          60,000
SLVT share                  1.9%            0.7%
LVT share                   8.4%            5.7%
Synthesis estimate          met             met, 5% margin
Ideal-clock WNS (ps)        -169.9          -209.2
Ideal-clock TNS (ns)        -113.7          -4.1
Ideal-clock hold (ps)       -6.3            -20.0
CPU time                    22 s            45 s
==========================  ==============  ==============

The synthesis estimate counts the wires, port buffers and fan-out trees that layout will add, and it
meets 869 ps at both levels. The ideal-clock figures come from a timing session of OpenSTA 3.1.0
on the netlist as written, with the slow-corner libraries, the project's SDC in the functional mode,
no wire load and no fan-out repair. They are far worse because
synthesis leaves the buffering of wide nets to layout, and a single small gate then drives the
whole net. The four copies of the bank and the top add up to 255,227 synthesized cells. The hold
buffers on the register-file inputs and the clock trees come on top of that, so you must count
them before you compare the design with the 260,000 placed instances of the plan.

The top is 1.5 times its planned size. Most of it is the 16 lane FIFOs of the crossbar and the
write-beat buffers of the AXI master, which are built from flops. It is still under the size
limit of the specification, and under the 110,000 cells that sign-off fits on this machine for one
level.

Worst paths
-----------

In the bank, the worst ideal-clock path runs from the fill queue's prefetch record through the
fill-queue write select. One AOI211 of the smallest size drives 21 fF there, and the slew reaches
705 ps before any repair::

    Startpoint: u_fill_queue.prefetch_record[98]$_DFFE_PP_
    Endpoint: u_fill_queue.prefetch_record[179]$_DFFE_PP_
         6   21.1  705.3  332.8  525.0 ^ _42513_/Y (AOI211xp5_ASAP7_75t_L)
       102   50.1   67.5   60.0  887.6 v _65350_/Y (AND2x6_ASAP7_75t_SL)
                                -169.9   slack (VIOLATED)

The next endpoints are the lane count tables (``g_lane[*].u_lane.count_table``) and the tile
directory's queued flags, all between -155 and -162 ps for the same reason. By the estimate, the
latest bank paths are the lane's read-entry compare and the sort-stage data select, which meet the
clock with no time to spare.

In the top, the worst path runs from an L2 write-port ready input into the pointer of a write-out
queue bank. After the 350 ps port budget and the uncertainty, the ready input has under 500 ps
left, and a small AOI21 again drives a wide net::

    Startpoint: wr1_ready (input port clocked by clk)
    Endpoint: u_writeout_queue.u_queue_bank3.count_q[1]$_DFF_P_
         9   26.8  746.5  380.2  780.3 ^ _114351_/Y (AOI21xp5_ASAP7_75t_R)
                                -209.2   slack (VIOLATED)

The other failing top endpoints are the read pointers of the same queue banks. The ready inputs
should be registered before they steer a queue bank, because repair alone leaves this path with
little room once the south-edge wiring is added.

Settings that decided the result
--------------------------------

With the default estimate, the top missed the clock by 38 ps on the outputs that the core reset
gates (``frag_ready``, ``wr0_valid``, ``wr1_valid`` and the AXI valids and readies). Synthesis took
the port budgets to count from the clock source, so each output lost the depth of the clock tree,
about 300 ps. The port budgets count from the mean clock arrival at the registers, so the
synthesis estimate now takes no tree latency at the ports.

Keeping the module hierarchy, with logic optimised across the borders and grouped into the modules
afterwards, would give placement the unit names of every gate. It cost the bank 67 ps, so both
netlists are flat. Registers and macros still carry their instance paths, which is enough for
placement to find a lane or the fill queue.

The top is built with 5% of the period to spare, because its corridor and write-out nets take most
of the capacitance that the kit update adds. The same margin made the bank miss by 63 ps, on the
paths from the fill and evict engines into the bank's input registers. A missed aim relaxes every
other path of the clock, so the bank is built without it.

================================  ============  ======================  ======================
Change                            Level         Before                  After
================================  ============  ======================  ======================
No tree latency at the ports      ``oit_top``   missed by 38 ps         met
Flat in place of kept hierarchy   ``oit_bank``  missed by 67 ps         met
5% margin                         ``oit_top``   met, 3 ps to spare      met with 5%
5% margin (not taken)             ``oit_bank``  met                     missed by 63 ps
================================  ============  ======================  ======================

Constraint checks
-----------------

The early sign-off run checks the constraints of both modes on the synthesized netlists::

    signoff run signoff/oit_bank.toml --early build/oit_bank/synth.v --out build/synth/early_bank
    signoff run signoff/oit_top.toml --early build/oit_top/synth.v --out build/synth/early_top

On the project's configuration, both levels pass the lock, the exceptions and the constrained
checks, and fail only the port items of the sdc check, because the configurations do not yet give
the budgets that the SDC applies::

    FAIL  sdc          19 of 21 items passed, 84 s
            fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 0.9] ns as written at SS); scan_in[0], ...

These are the entries that the configurations need. The bank also needs the driver
``BUFx2_ASAP7_75t_R`` and a load of 5 fF on every port.

=============  ===============================  ==========  ==========  ===========
Level          Ports                            Mode        Input (ns)  Output (ns)
=============  ===============================  ==========  ==========  ===========
``oit_bank``   every port                       func        0 to 0.300  0 to 0.250
``oit_bank``   every port                       shift       0 to 2.0    0 to 2.0
``oit_top``    ``hresetn``                      func        0 to 0.900
``oit_top``    ``scan_in*``, ``scan_out*``      func        0 to 0.100  0 to 0.100
=============  ===============================  ==========  ==========  ===========

With these entries added to a scratch copy of the configurations, both levels passed. The top run
used the bank's slow view from its first placement, so paths into and out of the banks were judged
too::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=76553 exceptions=14 excepted_endpoints=2162 max_delays_ns=2.607

Open points
-----------

- The early runs fail on the project's own configuration until it gives the port entries above.
- Synthesis does not time hold. The hold figures above come from the open timer with ideal clocks
  and a minimum port delay of 0. The bank's worst are its fill-data input registers behind
  ``tile_rdata``, and the top's is the removal check of ``hresetn`` at the fabric reset
  synchronizer. Layout must repair both.
- The top was synthesized against black-box banks with guessed pin times. The real pin times were
  checked only by the early run, with a bank view from an older bank netlist.
- The scan chains are not stitched, so the scan ports drive nothing yet and their budgets were
  checked only where the netlist reaches them. In the top, ``scan_en`` reaches the test enables of
  the clock gates.
- The RTL changed several times during this work, so the cell counts are those of the last run and
  will move with the RTL.
