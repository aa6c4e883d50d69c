First placements
================

These runs took both levels from the synthesized netlists through the
floorplan, the power grid and placement at the slow corner (SS), with the
constraints in ``constraints/`` and a virtual clock tree. The bank was placed
first, and the top was placed with the bank's abstract and the timing view
written from the placed bank. The RTL changed between runs, so the netlist of
each run is given. Every figure rests on placement parasitics, ideal clocks
and the typical-only register-file views, so all of them are estimates.

Results
-------

=====  ======  ================  ==============================  ========  ===========
Run    Level   Netlist cells     Change                          WNS (ps)  TNS (ps)
=====  ======  ================  ==============================  ========  ===========
B1     bank    43,459            placement, design repair        -137.7    -156,087
B2     bank    43,459            setup repair added              +56.5     0
B3     bank    41,208            core sized to 62%               +73.8     0
T1     top     144,898           as B2                           -60.3     -177
T2     top     103,140           as B2                           -157.0    -1,885
T3     top     89,400            as B2                           -204.2    -14,876
T4     top     89,400            registers pulled to the banks   -418.8    -1,661
T5     top     89,400            T4, no hold buffers in repair   +26.0     0
T6     top     90,395            T5                              -95.5     -3,025
T7     top     90,395            T6, density 0.7                 +34.6     0
B4     bank    41,844            wide, low bank (181.44 um)      +66.4     0
T8     top     84,879            a = 190.08 um, channels         +40.9     0
                                 blocked
=====  ======  ================  ==============================  ========  ===========

B4 and T8 are the state of ``make place-bank place-top``, on the floorplan of
the record "Floorplan", with the M5 straps of the bank ending at the core,
0.096 um between stacked register files, soft blockages over the channels
between banks, and the repair settings of the tool include loaded before
every repair. The bank then stands at 62.1% utilization after the grid stage
and 64.8% after repair. On 4 threads the bank places in 11 s (0.7 GB) and the
top in 75 s (1.7 GB). ``make check-floorplan`` passes on both levels.

Bank reset fanout
-----------------

B1 missed by 138 ps on paths from ``rst_n``, which enters the bank with a
300 ps input delay and drives the synchronous reset of about 15,000 flops
without a register on the way::

    300.0  300.0 ^ input external delay
     46.0   20.6  320.6 ^ rst_n (in)
     ...
     77.7   51.5  880.2 v rebuffer6410/Y (BUFx5_ASAP7_75t_SL)
     57.5    0.1  931.6 ^ g_lane[1].u_lane.count_table[4]$_SDFFE_PP0P_/D

With the ``rst_n`` paths set aside, the same placement met by 47 ps. A setup
repair before legalizing (B2) buffers the reset tree and meets timing, so it
stays in the flow. The cleaner fix is a register on ``rst_n`` in each lane,
as every other bank port has one.

Top port hops
-------------

T1 to T3 missed on two kinds of path. The first kind is set by the RTL: an
AXI input feeding ``m_axi_rready`` without a register (T1), the write-data
multiplexer of the AXI master (T2), and the ``frag_ready`` credit decision
(T6). T1 also missed by 57 ps on ``hresetn``, whose 900 ps input delay was
longer than its 869 ps maximum delay in the constraints of the day. The
second kind, and the largest miss (T3), ran from the corridor registers of
banks 2 and 3 into the banks. The bank's view asks for its inputs 411 ps before the
clock edge, because the bank may spend up to 544 ps of the cycle on an input
path, and the placer had put the corridor registers near the hub, about
300 um from the bank pins::

      0.0    0.0 ^ u_corridor_stage2.bank_lane_data[298]$_DFF_P_/CLK
     ...          (15 buffers)
     37.7  636.9 v u_bank2/lane_data[298] (oit_bank)
   -411.4  432.6   library setup time
                   -204.2 slack (VIOLATED)

The registers that drive or take a bank pin are now pulled to the bank edge
after global placement, dealt over twelve rows, and the buffers that the
placer had put between them are removed for the repairs to rebuild. All
1,258 of each bank are found by tracing from the bank pins through buffers
and inverters. The hop behind such a register has a whole cycle. In T4 the
bank hops met, and what was left were slew repairs that had strung weak hold
buffers (``HB1xp67``, 120 to 160 ps each) along long wires. Those cells are
now barred from the placement repairs (T5). A second setup repair after
legalizing recovers what legalizing cost.

T6, on the next netlist, missed by 96 ps on the ``frag_ready`` loop through
the crossbar's 16 lane FIFOs. A target density of 0.7 in place of 0.6 keeps
the hub's logic closer together and met it (T7). Over two netlists, densities
0.6, 0.7 and 0.8 gave -95.5, +34.6 and +26.3 ps on T6's netlist and +26.0
and +37.1 ps (0.6 and 0.7) on T5's.

Tried and dropped
-----------------

Fences were tried twice on the top's 103,140-cell netlist, for the AXI
master in the south middle of the hub and for the four port stages next to
their banks. Both made timing far worse (-622 ps and -1,626 ps), because
the repair buffers join no fence and were legalized far from the fenced
cells.

Not checked
-----------

- Hold is not judged, because there is no clock tree yet. The bank's views
  carry ideal clocks, so the top does not yet see the bank's insertion
  delay.
- ``signoff run --early`` was not run on these DEFs. The tap rule was
  checked by a short script instead: no cell of the bank lies more than
  12.5 um from a tap.
- The placement results move by 100 ps and more from one netlist to the
  next, and the remaining margins at the top (35 ps) are smaller than that.
- The scan flops' ``SI`` pins are tied to their own ``D`` until the chains
  are stitched, so shift-mode timing is not meaningful yet.
- The floorplan check was seen to fail on two bad inputs: a bank DEF with
  one register file turned R180 and one lane pin moved to the east edge
  (``macro_orientation``, ``pin_sides`` and ``lane_clusters`` failed), and a
  top DEF with one inverter moved into the notch (``empty_notch`` failed).
