Runs
====

One row per run that decided something. Slack is the worst over the modes at
SS, from flow/lib/report.tcl on the placed database with ideal clocks and
placement parasitics, except C1 and R3 (propagated clocks, placement or
global-route parasitics, hold at FF), and the clock-tree and route runs
below them (propagated clocks, functional mode, hold at FF). R5 is the first
routed run; its slack is sign-off's, from extracted parasitics, as are
those of S3 and T5. F1 is flow/check/flat_timing.py with the flow's SPEFs.
runs/signoff.csv is written by ``signoff run --record``: its rows by the sign-off runs of ``make THREADS=12 signoff`` at 5bc5cda (lane R15, engine T19; runs/repairs.rst). Release 1.0's rows (lane R14, engine T15, at 2f9d906) are in that commit's copy of the file.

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
   * - C2
     - lane
     - clock tree, gates balanced
     - 1.1
     - 0
     - 8.0 (1,955 buffers)
     - not run
     - not run
     - 41,775
     - 164.3 x 109.1
     - `C2 and R4 <lane_route.rst>`_
   * - R4
     - lane
     - global route, incremental repair
     - 2.0
     - 0
     - -0.4 (1 endpoint)
     - 0
     - not run
     - 42,939
     - 164.3 x 109.1
     - `C2 and R4 <lane_route.rst>`_
   * - R5
     - lane
     - detailed route, fill, GDS, views
     - 6.7 (SS)
     - 0
     - -1.6 func FF (1 endpoint); -144 shift SS (181 endpoints)
     - 0
     - 0 (router), sign-off DRC pass
     - 42,939
     - 164.3 x 109.1
     - `R5 <lane_route.rst>`_
   * - T1
     - engine
     - clock tree, lanes on the macro tree
     - -193.7
     - -4,125
     - 7.1 (3,044 buffers)
     - 4,681 (grt)
     - not run
     - 21,586
     - 520.7 x 261.4
     - `T1 to T3 <engine_route.rst>`_
   * - T2
     - engine
     - clock tree, lane pins on their own nets
     - -99.4
     - -986
     - 8.0 (3,261 buffers)
     - not run
     - not run
     - 20,633
     - 520.7 x 261.4
     - `T1 to T3 <engine_route.rst>`_
   * - T3
     - engine
     - global route, hold repaired once
     - -91.1
     - -769
     - -17.0
     - 0
     - not run
     - 19,419
     - 520.7 x 261.4
     - `T1 to T3 <engine_route.rst>`_
   * - T4
     - engine
     - detailed route, unfinished
     - not measured
     - not measured
     - not measured
     - 0 (grt)
     - about 10 router violations at the last pass seen
     - 19,419
     - 520.7 x 261.4
     - `T4 <engine_route.rst>`_
   * - T5
     - engine
     - detailed route, fill, GDS, whole sign-off run
     - -126.4 (SS)
     - see report
     - -9.0 func FF (13 endpoints); -103.1 shift SS
     - 0 (grt)
     - 0 (router); sign-off DRC 3 markers (M5.AUX.3, M6.S.2)
     - 19,419
     - 520.7 x 261.4
     - `T5 <engine_route.rst>`_
   * - S1, S2
     - lane
     - sign-off power, IR and gatesim on R5
     - not run
     - not run
     - not run
     - not run
     - not run
     - 42,939
     - 164.3 x 109.1
     - `S1 to S3 <lane_route.rst>`_
   * - S3
     - lane
     - sign-off timing on R5 with the new shift.sdc
     - 6.7 (SS)
     - 0
     - -1.6 func FF; -55.7 shift SS (28 endpoints)
     - 0
     - not run
     - 42,939
     - 164.3 x 109.1
     - `S1 to S3 <lane_route.rst>`_
   * - R6
     - lane
     - ECO round, stopped in detailed routing
     - not measured
     - not measured
     - not measured
     - 0 (grt)
     - 2,247 at 60% of the first pass
     - 42,939 and 227 new
     - 164.3 x 109.1
     - `R6 <lane_route.rst>`_
   * - F1
     - engine and six lanes
     - flat timing of T5 and R5
     - -126.4 (SS)
     - not recorded
     - -10.5 FF (lane 0); -103.1 shift SS; lockup +17.3 FF
     - not run
     - not run
     - not recorded
     - 520.7 x 261.4
     - `T5 <engine_route.rst>`_
   * - LG1
     - lane
     - grid study, own PSM estimate
     - not run
     - not run
     - not run
     - not run
     - not run
     - 40,369
     - 164.3 x 109.1
     - `LG1 <lane_route.rst>`_
   * - R7
     - lane
     - rebuilt from a clean folder, ECO round, final, sign-off run
     - +0.4 (flow SPEF, SS)
     - 0
     - +10.3 FF (flow SPEF)
     - 0
     - 0
     - 41,813
     - 164.3 x 109.1
     - `R7 <lane_route.rst>`_
   * - G1 to G7
     - engine
     - grid estimates with the lanes' power, own PSM script
     - not run
     - not run
     - not run
     - 0 (grt, scratch)
     - not run
     - not recorded
     - 520.7 x 261.4
     - `Engine grid <engine_route.rst>`_
   * - K1 to K4
     - engine
     - clock trunks against the stock tree, scratch lane views, global route
     - -3.1 (K4, SS)
     - not recorded
     - +5.4 FF (K4)
     - 0
     - not run
     - 18,334 (K3)
     - 520.7 x 261.4
     - `Clock trunk <engine_route.rst>`_
   * - T6
     - engine, six lanes
     - rebuilt by make on R7's views, detailed route, final, GDS
     - +18.3 (flow SPEF, SS)
     - 0
     - +2.9 func FF (flow SPEF)
     - 0 (grt)
     - 0 (router)
     - 18,301
     - 520.7 x 261.4
     - `T6 <engine_route.rst>`_
   * - T6 sign-off
     - engine, six lanes
     - sign-off without the deck and the RTL checks, on R7's lane
     - +18.3 (SS)
     - 0
     - tap mode -28.2 FF, every other mode met
     - 0 (grt)
     - not run
     - 18,301
     - 520.7 x 261.4
     - `T6 sign-off <engine_route.rst>`_
   * - R8
     - lane
     - ECO round at R7's causes on R7's routed lane; power, ir, electrical sign-off
     - -9.9 (flow SPEF, SS)
     - -9.9
     - -28.4 at scan_out[7] (flow SPEF)
     - 0
     - 0 (router)
     - 41,826
     - 164.3 x 109.1
     - `R8 <lane_route.rst>`_
   * - R9
     - lane
     - R8's round with setup margin and output-port hold; whole sign-off run, SIGNOFF PASS
     - +29.0 (SS)
     - 0
     - +3.5 FF
     - 0
     - 0
     - 41,827
     - 164.3 x 109.1
     - `R9 <lane_route.rst>`_
   * - T7
     - engine, six lanes
     - trial on R8's views in a folder of its own; detailed route stuck at 2 to 3 violations
     - -0.45 (grt, SS)
     - not recorded
     - +5.8 FF (grt)
     - 0 (grt)
     - 2 to 3 (router, not converging)
     - not recorded
     - 520.7 x 261.4
     - `T7 <engine_route.rst>`_
   * - T8
     - engine, six lanes
     - on R9's views, global route, stopped
     - -207.6 (grt, SS, lanes' scan_out[7])
     - -35,254
     - +7.6 FF (grt)
     - not recorded
     - not run
     - not recorded
     - 520.7 x 261.4
     - `T8 <engine_route.rst>`_
   * - R10
     - lane
     - full rebuild, every chain ending on clk; ECO round; whole sign-off run, SIGNOFF PASS
     - +12.2 (SS)
     - 0
     - +4.9 FF
     - 0
     - 0
     - 42,052
     - 164.3 x 109.1
     - `R10 <lane_route.rst>`_
   * - T9
     - engine, six lanes
     - on R10's views; routed, ECO round twice, final; sign-off not run
     - -62.1 (flow SPEF, SS, scan_out[10])
     - -62.1
     - +9.8 FF (flow SPEF)
     - not recorded
     - 0 (router)
     - 18,900
     - 520.7 x 261.4
     - `T9 <engine_route.rst>`_
   * - T10
     - engine, six lanes
     - scratch folder on R10's views; routed, ECO round, final; sign-off of the layout and timing checks
     - +15.0 (flow SPEF); sign-off's slack passes
     - 0
     - +9.2 FF (flow SPEF)
     - not recorded
     - 0 (router)
     - 19,166
     - 520.7 x 261.4
     - `T10 <engine_route.rst>`_
   * - R11
     - lane
     - full rebuild on f9c1666; ECO round; final and views; sign-off not run
     - +23.5 (flow SPEF)
     - 0
     - -15.9 FF (flow SPEF)
     - not recorded
     - 0
     - 41,996
     - 164.3 x 109.1
     - `R11 <lane_route.rst>`_
   * - R12
     - lane
     - R11 from global route (1da4942); ECO round; final and views; whole sign-off run, SIGNOFF PASS
     - +12.6 (SS)
     - 0
     - +3.5 FF
     - not recorded
     - 0
     - 42,129
     - 164.3 x 109.1
     - `R12 <lane_route.rst>`_
   * - T11
     - engine, six lanes
     - built by make in R12's build folder (flow of 4ad05bb); routed, ECO round, final; whole sign-off run, every check passed (verdict FAIL on a stale pending row)
     - +11.9 (SS)
     - 0
     - +9.3 FF
     - not recorded
     - 0 (router)
     - 19,205
     - 520.7 x 261.4
     - `T11 <engine_route.rst>`_
   * - F3
     - engine and six lanes, flat
     - flow/check/flat_timing.py on T11 and R12
     - +11.9 (SS)
     - 0
     - -7.5 SS, -7.0 FF (lane 4's dr_data into g_column[1].u_return)
     - not run
     - not run
     - 19,205 and 6 x 42,129
     - 520.7 x 261.4
     - `T11 <engine_route.rst>`_
   * - F4
     - engine and six lanes, flat
     - T11's routed database through an ECO round with the lane derate and the final stage (scratch folder), flat with R12
     - +11.8 (SS)
     - 0
     - +3.5 FF (inside the lanes), +19.7 SS
     - not run
     - not run
     - 19,314 and 6 x 42,129
     - 520.7 x 261.4
     - `T11 <engine_route.rst>`_
   * - T12
     - engine
     - T11's placed database, trunk balanced on the lanes' mean register arrival (scratch folder); stopped at global route on GRT-0183
     - -22.4 (global route, before repair)
     - not recorded
     - -63.2 (global route, before repair)
     - not reached
     - not run
     - not recorded
     - 520.7 x 261.4
     - `T11 <engine_route.rst>`_
   * - R13
     - lane
     - release build at f709c26 (make, 8 threads): ECO with the second hold pass, final, views; early sign-off run in its own folder
     - +12.58 (flow, SS)
     - 0
     - +14.97 FF (flow)
     - 0
     - 0 (router); lvs passed in the early sign-off
     - 42,137
     - 164.3 x 109.1
     - `Release build <lane_route.rst>`_; sign-off in `Release 1.0 build <release.rst>`_: SIGNOFF PASS (make at cc674ee; --release)
   * - T13
     - engine
     - release build at cc674ee (make, 8 threads, on R13's views), pins three tracks apart: floorplan to final; whole sign-off run with --record
     - +16.1 (SS)
     - 0
     - +10.2 FF
     - 0
     - 0 (router and sign-off deck)
     - 19,593 and 6 x 42,137
     - 520.7 x 261.4
     - `Release 1.0 build <release.rst>`_
   * - T14
     - engine
     - T13's global placement through the resized to global route stages with a trial copy of the lane scan_en branch (the insert_buffer of fc2157d's place.tcl without its guard; scratch folder, 4 threads)
     - +22.38 (global route, after repair)
     - not recorded
     - +9.81 (global route, after repair)
     - not recorded
     - not run
     - 17,214 at placement
     - 520.7 x 261.4
     - `Release 1.0 build <release.rst>`_
   * - F5
     - engine and six lanes, flat
     - T13 with R13 (make signoff's flat_timing.py)
     - -54.4 (SS, shift); +16.1 other modes
     - -1,486.5 (shift)
     - +10.2 FF, +30.3 SS
     - not run
     - not run
     - 19,593 and 6 x 42,137
     - 520.7 x 261.4
     - `Release 1.0 build <release.rst>`_
   * - R14
     - lane
     - release build at 2f9d906 (make of a clean checkout, 8 threads): synthesis to views; ``signoff run --release``
     - as R13 (same ECO database, netlist and views by MD5)
     - 0
     - as R13
     - 0
     - 0 (router); sign-off's drc and lvs pass
     - 42,137
     - 164.3 x 109.1
     - `Release 1.0 build <release.rst>`_: --release SIGNOFF PASS
   * - T15
     - engine
     - release build at 2f9d906 (make, 8 threads, on R14's views), lane scan_en branch: floorplan to final; whole sign-off run with --record, then ``signoff run --release``
     - +17.5 (SS, sign-off; +18.11 final, flow)
     - 0
     - +9.2 FF (sign-off)
     - 0
     - 0 (sign-off's routing, deck and LVS); the router's 275 markers after the ECO round are the clock nets' double-spacing rule only
     - 19,612 and 6 x 42,137
     - 520.7 x 261.4
     - `Release 1.0 build <release.rst>`_: SIGNOFF PASS (make; --release)
   * - F6
     - engine and six lanes, flat
     - T15 with R14 (flat_timing.py run by hand beside the make; the make's own step then printed the same table)
     - +17.5 (SS, func); +26.3 (SS, shift)
     - 0
     - +9.2 FF, +21.2 SS
     - not run
     - as T15
     - 19,612 and 6 x 42,137
     - 520.7 x 261.4
     - `Release 1.0 build <release.rst>`_
   * - T16
     - engine
     - T15's routed database through the ECO round with the clock nets' non-default rule taken off before its detailed route (scratch folder, 6 threads), final, GDS and a whole engine sign-off run
     - +20.8 (SS, sign-off; +20.29 ECO round, flow)
     - 0
     - +9.5 FF (sign-off)
     - 0
     - 0 (router, four passes; sign-off's routing and deck)
     - 19,612
     - 520.7 x 261.4
     - `Release 1.0 build <release.rst>`_: SIGNOFF PASS (trial)
   * - V1
     - engine timing models
     - T15's models rewritten by flow/engine/timing_model.tcl as changed after the release (sta, every lane copy flat, no SDC load, an early view per corner; scratch folders, 2 threads a session) and compared with the release build's flat sessions
     - not timed; the comparison leaves 300 arcs over 5 ps, all input setup at SS, up to 10.7 ps (release views: 1,761, up to 82.9 ps)
     - not run
     - not run
     - not run
     - not run
     - 19,612 and 6 x 42,137
     - 520.7 x 261.4
     - `Release 1.0 build <release.rst>`_
   * - V2
     - engine timing models
     - as V1, with input setup taken at the transition that the SDC's BUFx4 gives each data input (a first sta session a corner; 4 threads)
     - not timed; the comparison passes at SS, TT and FF (optimism at most 1.8 ps, pessimism at most 9.5 ps)
     - not run
     - not run
     - not run
     - not run
     - 19,612 and 6 x 42,137
     - 520.7 x 261.4
     - `Release 1.0 build <release.rst>`_
   * - T17
     - engine
     - the flow of 4812b78 on R14's kept stages (scratch folder, make signoff, 8 threads): lane views without the SDC's load, engine floorplan to final with the ECO round's rule off; engine sign-off by hand (-j 8); make timing-model-engine passes
     - +17.5 (SS, sign-off; +16.94 final, flow)
     - 0
     - +10.0 FF (sign-off)
     - 0
     - 0 (router; sign-off's routing, deck and LVS)
     - 19,640 and 6 x 42,137
     - 520.7 x 261.4
     - `Release 1.0 build <release.rst>`_: SIGNOFF PASS (trial)
   * - F7
     - engine and six lanes, flat
     - T17 with R14 (flat_timing.py by hand)
     - +17.5 (SS, func); +42.7 (SS, shift)
     - 0
     - +10.0 FF, +19.4 SS
     - not run
     - as T17
     - 19,640 and 6 x 42,137
     - 520.7 x 261.4
     - `Release 1.0 build <release.rst>`_
   * - R15
     - lane
     - repairs' build (make signoff of a clean checkout of 0add3f3, carried on to fb97734; 8 threads to the detailed route, 12 after): synthesis to views
     - +22.25 (ECO round, flow); +20.1 (sign-off in the make at 5bc5cda, SS)
     - 0
     - +14.78 (ECO round, flow, every mode); +12.9 (sign-off in the make at 5bc5cda, FF)
     - 0 (grt)
     - 0 (router, after the ECO round's second route session)
     - 42,421
     - 164.5 x 109.1 (the views' LEF)
     - `Repairs <repairs.rst>`_
   * - T18
     - engine
     - repairs' build on R15's views (make, 12 threads): floorplan to final and GDS
     - +20.26 (ECO round and final, flow); sign-off not run when recorded
     - 0
     - +9.49 (ECO round and final, flow, every mode)
     - 0 (grt)
     - 0 (router, after the ECO round's third route session)
     - 19,693 and 6 lanes
     - 520.9 x 261.4
     - `Repairs <repairs.rst>`_
   * - T19
     - engine
     - alarm-clear repair and T18's own-check mends on R15's views (make of 543d108 in the same folder, 12 threads): synthesis to final and GDS, the global-route stage resumed in a new session after GRT-0183
     - +15.81 (ECO round and final, flow); +14.2 (sign-off in the make at 5bc5cda, SS)
     - 0
     - +10.01 (ECO round and final, flow, every mode); +10.0 (sign-off in the make at 5bc5cda, FF)
     - 0 (grt)
     - 0 (router, after the ECO round's second route session)
     - 19,995 and 6 lanes
     - 520.9 x 261.4
     - `Repairs <repairs.rst>`_
   * - F8
     - engine and six lanes, flat
     - T19 with R15 (flat_timing.py in ``make signoff`` at 5bc5cda; equal to the by-hand run on T19)
     - +14.2 (SS, func, scan_out[49]); +30.8 (SS, shift)
     - 0
     - +10.0 FF, +25.1 SS
     - not run
     - as T19
     - 19,995 and 6 x 42,421
     - 520.9 x 261.4
     - `Repairs <repairs.rst>`_
