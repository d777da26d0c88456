Runs
====

One row per run that decided something. Slack is the worst over the modes at
SS, from flow/lib/report.tcl on the placed database with ideal clocks and
placement parasitics, except C1 and R3 (propagated clocks, placement or
global-route parasitics, hold at FF). No run has reached detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - placed cells
     - die (um)
     - record
   * - P1
     - lane
     - detailed placement
     - -16,167 (shift)
     - -5.7e7
     - not run
     - not run
     - not run
     - not recorded
     - 139.8 x 126.4
     - `P1 to P3 <lane_placement.rst>`_
   * - P2
     - lane
     - detailed placement
     - -23.6 (func)
     - -2,117
     - not run
     - not run
     - not run
     - not recorded
     - 139.8 x 126.4
     - `P1 to P3 <lane_placement.rst>`_
   * - P3
     - lane
     - detailed placement
     - 0 (met)
     - 0
     - not run
     - not run
     - not run
     - 37,606
     - 164.1 x 109.1
     - `P1 to P3 <lane_placement.rst>`_
   * - E1
     - engine, 8 lanes
     - detailed placement
     - -35.2 (tap)
     - -91
     - not run
     - not run
     - not run
     - not recorded
     - 594.4 x 295.9
     - `E1 to E3 <engine_placement.rst>`_
   * - E2
     - engine, 6 lanes
     - detailed placement
     - 0 (met)
     - 0
     - not run
     - not run
     - not run
     - not recorded
     - 447.0 x 295.9
     - `E1 to E3 <engine_placement.rst>`_
   * - E3
     - engine, 6 lanes
     - detailed placement
     - 0 (met)
     - 0
     - not run
     - not run
     - not run
     - 16,408
     - 520.4 x 261.4
     - `E1 to E3 <engine_placement.rst>`_
   * - C1
     - lane
     - clock tree, repaired
     - +8.3 (func, SS)
     - 0
     - +3.6 ps (FF)
     - not run
     - not run
     - 44,314 with hold buffers
     - 164.1 x 109.1
     - `R1 to R3 <lane_route.rst>`_
   * - R3
     - lane
     - global route, failed
     - +3.3 after repair
     - 0
     - +5.0 ps (FF)
     - 102 (GRT-0116)
     - not run
     - 44,768
     - 164.1 x 109.1
     - `R1 to R3 <lane_route.rst>`_
