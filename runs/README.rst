Runs
====

Every run that decided something has a record in this folder, and this table lists them all. Slacks are at
the slow corner (SS) with the 5% derates, in picoseconds; hold is the worse of SS and FF. Figures before
detailed routing rest on estimated wires, and every figure that touches a register file rests on its
typical-only view, so all of them are estimates until a whole sign-off run confirms them. A dash means that
the run did not measure the figure.

.. list-table::
   :header-rows: 1
   :widths: 7 8 16 12 9 10 9 10 7 12

   * - Run
     - Level
     - Record
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - S1
     - both
     - first_synthesis
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - bank 10,364, top 19,615
   * - P-B1
     - bank
     - placement B1
     - placement
     - -137.7
     - -156,087
     - --
     - --
     - --
     - --
   * - P-B2
     - bank
     - placement B2
     - placement
     - +56.5
     - 0
     - --
     - --
     - --
     - --
   * - P-B3
     - bank
     - placement B3
     - placement
     - +73.8
     - 0
     - --
     - --
     - --
     - --
   * - P-T1 to P-T6
     - top
     - placement T1 to T6
     - placement
     - -418.8 to +26.0
     - --
     - --
     - --
     - --
     - --
   * - P-T7
     - top
     - placement T7
     - placement
     - +34.6
     - 0
     - --
     - --
     - --
     - --
   * - P-B4
     - bank
     - placement B4
     - placement
     - +66.4
     - 0
     - --
     - --
     - --
     - --
   * - P-T8
     - top
     - placement T8
     - placement
     - +40.9
     - 0
     - --
     - --
     - --
     - --
   * - R-B1
     - bank
     - route B1
     - detailed route
     - +22.1
     - 0
     - +15.1
     - 0
     - 271
     - --
   * - R-B2
     - bank
     - route B2
     - detailed route
     - +23.9
     - 0
     - +9.3
     - 0
     - 8
     - --
   * - R-B3
     - bank
     - route B3
     - final, GDS
     - +33.3
     - 0
     - +9.0
     - 0
     - 0
     - --
   * - R-T1
     - top
     - route T1
     - global route, stopped
     - -136.5
     - -1,791
     - +5.1
     - 44,000
     - --
     - --
   * - R-T2
     - top
     - route T2
     - global route, failed
     - -113.6
     - -1,321
     - +6.6
     - 9,000
     - --
     - --
   * - R-T3
     - top
     - route T3 (illegal trial)
     - final
     - -193.9
     - -5,222
     - +3.2
     - 431
     - 0
     - --
   * - R-B4
     - bank
     - route B4
     - final, GDS
     - +71.8
     - 0
     - +10.1
     - 51
     - 0
     - 12,172
   * - R-T4
     - top
     - route T4
     - detailed route
     - -155.1
     - -92,717
     - -6.1
     - 161
     - 0
     - --
   * - R-T5
     - top
     - route T5
     - final, GDS
     - -8.0
     - -47.0
     - -0.6
     - 153
     - 0
     - 103,854 with the banks
   * - R-B5
     - bank
     - route B5
     - final, GDS
     - +71.7
     - 0
     - +11.1
     - 67
     - 0
     - --
   * - R-T6
     - top
     - route T6
     - final, GDS
     - -104.5
     - -15,482
     - -6.9
     - 176
     - 0
     - --
   * - E-T7
     - top
     - eco E3 (T7)
     - ECO on T6, final, GDS
     - +0.6
     - 0
     - +1.8
     - 1,174
     - 0
     - --
   * - F2
     - both
     - flat_timing F2
     - flat timing of T7 and B5
     - -3.6
     - -3.6
     - +1.3
     - --
     - --
     - --
   * - R-T8
     - top
     - route T8
     - scan ports budgeted, final, GDS
     - +9.3
     - 0
     - -10.1
     - 152
     - 0
     - --
   * - E-T9
     - top
     - eco T9
     - ECO on T8, final, GDS
     - +10.3
     - 0
     - +8.0
     - --
     - 0
     - --
   * - F3
     - both
     - flat_timing F3
     - flat timing of T9 and B5
     - +26.7
     - 0
     - -6.6
     - --
     - --
     - --
   * - R-B6
     - bank
     - closure B6
     - final, GDS
     - +87.6
     - 0
     - +9.3
     - 0
     - 0
     - --
   * - R-T10
     - top
     - closure T10
     - final, GDS
     - -54.1
     - -981
     - +2.3
     - --
     - 0
     - --
   * - R-B7
     - bank
     - closure B7
     - final, GDS
     - +28.3
     - 0
     - +9.0
     - --
     - 0
     - --
   * - R-T11
     - top
     - closure T11
     - final, GDS
     - -20.9
     - -173
     - +7.8
     - --
     - 0
     - --
   * - R-B8
     - bank
     - closure B8
     - final, GDS
     - +74.1
     - 0
     - +13.4
     - --
     - 0
     - --
   * - R-T12
     - top
     - closure T12
     - final, GDS
     - +7.5
     - 0
     - +3.5
     - --
     - 0
     - --
   * - E-T13
     - top
     - closure T13
     - ECO in two rounds on T12, final
     - +9.6
     - 0
     - +8.2
     - --
     - 0
     - --
   * - G1
     - top
     - plan, Power
     - drop study on T9's placement
     - --
     - --
     - --
     - --
     - --
     - --
   * - C1
     - top
     - closure C1
     - tree trials on T9, global route
     - -28.7
     - --
     - +5.6
     - --
     - --
     - --
   * - F4
     - both
     - closure F4
     - flat timing of T12 and B8
     - +7.3
     - 0
     - +3.3
     - --
     - --
     - --
   * - K1
     - both
     - kit_eco
     - kit-update ECO on B8 and T12
     - +4.6
     - 0
     - +8.0
     - --
     - 0
     - --
   * - F5
     - both
     - closure, rebuild of 9a556f5
     - flat timing of T13 and B8
     - +9.6
     - 0
     - +8.1
     - --
     - --
     - --
   * - K2
     - both
     - closure, rebuild of 9a556f5
     - kit-update ECO on B8 and T13
     - +2.6
     - 0
     - +8.1
     - --
     - 0
     - --
   * - T14
     - top
     - closure, fourth round
     - ECO stage (grid with the banks' M7 cluster; taken back)
     - -83.8
     - --
     - +7.8
     - --
     - 545
     - --
   * - T15
     - top
     - closure, fourth round
     - ECO stage (T13's route, padding given back, margin ends)
     - +10.5
     - 0
     - +8.1
     - --
     - 0
     - --
   * - F6
     - both
     - closure, fourth round
     - flat timing of T15 and B8
     - +10.2
     - 0
     - +8.1
     - --
     - --
     - --
   * - K3
     - both
     - closure, fourth round
     - kit-update ECO on B8 and T15
     - +5.3
     - 0
     - +7.9
     - --
     - 0
     - --
   * - G3
     - top
     - closure, fifth round
     - drop study on T13's tree-stage database (clusters over the banks)
     - --
     - --
     - --
     - --
     - --
     - --
   * - T16
     - top
     - closure, fifth round
     - route and ECO stages (bank feed built before global routing)
     - +7.4
     - 0
     - +8.2
     - --
     - 0
     - --
   * - K4
     - both
     - kit_eco, closure
     - kit-update ECO on B8 and T16, three rounds
     - -2.4
     - -3.2
     - +8.4
     - --
     - 0
     - --
   * - F7
     - both
     - closure, fifth round
     - flat timing of T16 and B8
     - +7.4
     - 0
     - +8.2
     - --
     - --
     - --
   * - T17
     - top
     - closure, sixth round
     - route and ECO stages (clock nets' length bounded before global routing)
     - +13.1
     - 0
     - +8.3
     - --
     - 0
     - --
   * - F8
     - both
     - closure, sixth round
     - flat timing of T17 and B8
     - +13.1
     - 0
     - +8.3
     - --
     - --
     - --
   * - K5
     - both
     - kit_eco, closure
     - kit-update ECO on B8 and T17, three rounds
     - +11.6
     - 0
     - +8.1
     - --
     - 0
     - --
   * - D1
     - both
     - closure, seventh round
     - fill stage with decap cells on B8 and T17 (trial, not adopted yet)
     - +83.7 (bank, sign-off)
     - --
     - +12.9 (bank, sign-off)
     - --
     - 0
     - --
   * - T18
     - top
     - closure, eighth round
     - route stage and a first ECO round on the restart fix's netlist (stopped: 11 router violations)
     - -69.6
     - --
     - -35.1
     - --
     - 11
     - --
   * - T19
     - top
     - closure, eighth round
     - route and ECO stages (bank clock pin on the larger branch of its facing registers; not adopted)
     - +2.8
     - 0
     - +6.6
     - --
     - 0
     - --
   * - K6
     - top
     - closure, eighth round
     - kit-update ECO on T19 (stopped in its third round; not adopted)
     - -29.6
     - --
     - +8.3
     - --
     - 694
     - --
   * - T20
     - top
     - closure, ninth round
     - T17's routed database with the restart fix's functional patch (4 cells), fill and GDS
     - +13.1
     - 0
     - +8.3
     - --
     - 0
     - --
   * - K7
     - both
     - closure, ninth round
     - kit-update ECO on B8 and T20, three rounds
     - +10.0
     - 0
     - +8.1
     - --
     - 0
     - --

Overflow counts tracks over the global router's adjusted capacity; from R-B4 and R-T4 on, every such edge
still has free tracks. The records are ``first_synthesis.rst``, ``placement.rst``, ``route.rst``, ``eco.rst``,
``flat_timing.rst``, ``closure.rst``, ``kit_update.rst``, ``kit_eco.rst``, ``signoff.rst`` and, for the
testbench, ``mutants.rst``. The studies G1 and G2 stand in the specification's Power section, G3 in ``closure.rst``. ``signoff.csv`` holds the
figures of the last whole sign-off run of each level, written by the sign-off command.
