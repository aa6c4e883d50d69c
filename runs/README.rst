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
   * - B1
     - bank
     - placement
     - placement
     - -137.7
     - -156,087
     - --
     - --
     - --
     - --
   * - B2
     - bank
     - placement
     - placement
     - +56.5
     - 0
     - --
     - --
     - --
     - --
   * - B3
     - bank
     - placement
     - placement
     - +73.8
     - 0
     - --
     - --
     - --
     - --
   * - T1 to T6
     - top
     - placement
     - placement
     - -418.8 to +26.0
     - --
     - --
     - --
     - --
     - --
   * - T7
     - top
     - placement
     - placement
     - +34.6
     - 0
     - --
     - --
     - --
     - --
   * - R-B1
     - bank
     - route
     - detailed route
     - +22.1
     - 0
     - +15.1
     - 0
     - 271
     - --
   * - R-B2
     - bank
     - route
     - detailed route
     - +23.9
     - 0
     - +9.3
     - 0
     - 8
     - --
   * - R-B3
     - bank
     - route
     - final, GDS
     - +33.3
     - 0
     - +9.0
     - 0
     - 0
     - 12,123
   * - R-T1
     - top
     - route
     - global route, stopped
     - -136.5
     - -1,791
     - +5.1
     - 44,000
     - --
     - --
   * - R-T2
     - top
     - route
     - global route, failed
     - -113.6
     - -1,321
     - +6.6
     - 9,000
     - --
     - --
