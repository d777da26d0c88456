# Mythen-FDE

Mythen-FDE is the binary feature descriptor engine of an automotive camera
vision processor. For every keypoint from the detector it fetches a 32x32
patch from the pyramid store, finds the patch's orientation, samples 60
rotated points and compares 512 fixed pairs into a 512-bit descriptor, sent
on an AXI4-Stream port. It is built in ASAP7 for 1.06 GHz as one hardened
lane partition (fde_lane, placed six times) around a spine (fde_engine).

![Routed lane R12 (fill in grey, M4 orange, M5 blue, M6 red)](doc/images/lane_final.png)

![Routed engine T10 with six lanes (lane outlines and M7 straps in green, spine wiring on M4 in orange, M3 and M5 in blue); T10 was built in a scratch folder on lane R10's views](doc/images/engine_final.png)

Neither release 1.0 nor the engine is signed off. The lane's run R12,
built by make on the current lane flow, ended SIGNOFF PASS in a whole
sign-off run (28 checks; setup +12.6 ps, hold +3.5 ps, IR 0.37% on VDD and
0.46% on VSS). The engine flow of this tree was tried as
run T10 on R10's lane views, in a scratch build folder: in a sign-off run
of all layout and timing checks (not the bench, coverage and mutants, which
read the RTL, nor the netlist simulation),
slack passes in every mode and corner, as do clocks, IR (1.44% on each rail
at 468.8 mW, with every lane counted at its own 77.2 mW), power, LVS,
routing, placement, grid, macros, corners, parasitics, equivalence,
structure, crossings and the constraint checks; electrical fails on 3 pins
over the slew limit, port buffers at the south edge whose nets run down the
M3 channels between the south lanes (0.354 ns at worst). The deck, on 287 of the
die's 1,431 windows, found no marker beyond the rule classes that stock
blocks break too; T5's M5.AUX.3 and M6.S.2 markers did not recur.

The causes of the engine's misses in run T9 were found and fixed in the
flow: no check saw the lane pins' slew (the lanes' Liberty carries no
limit; the engine's constraints now set 320 ps on the whole design), the
global router took south-edge and lane-to-lane nets round the lanes on M2
and M3, which repair_design, buffering along the straight line over the
lanes, could not mend (flow/engine/long_routes.tcl now buffers them on
their routes), and the plain global router left the reset paths to the
west and east output ports on resistive layers (the routes are now
resistance-aware and timing-driven for the worst 10% of nets). The last
three fixes (f86003b, 5c98c50, a978f2a), for the south-edge and lane-output
nets that T10 still missed in sign-off and in flat timing, were tried at
global route only. The figures of this README come from commit 892333a's
tree for R12 and from the runs named in the table.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst) on the RTL
of commit 1e3d972. R12 is the lane built by make in one build folder: its
floorplan to clock tree stages on the flow of f9c1666 (run R11), its global
route and later stages on that of 1da4942; its whole sign-off run (on the tree
of 892333a) ended SIGNOFF PASS and wrote the lane rows of runs/signoff.csv. T10 is the engine flow of 23abbaf (global route to final)
on lane R10's views in a scratch folder, signed off in its layout and timing
checks from a worktree of 5f33f11, with R10's sign-off run for the lane's
power; T5 wrote the engine rows of runs/signoff.csv. R12 and T10 figures are
sign-off's (extracted parasitics, SS and FF, 5% OCV) unless marked "flow";
F2 is flow/check/flat_timing.py on T10 with R10, F1 on T5 with R5.

| target | specification | measured | run |
|---|---|---|---|
| cycles per keypoint without conflicts | at most 150 | 144 | bench test=workload (R12's run) |
| keypoints per microsecond, mix | at least 24 | 29.62 | bench test=mix, six lanes (R12's run) |
| lane setup at 0.943 ns, every mode | 0 ps or more | +12.6 ps (SS) | R12 |
| lane hold, every mode | 0 ps or more (6 ps kept for flat timing) | +3.5 ps (FF) | R12 |
| lane clock pins and port registers | within 47 ps of the mean | 40.4 ps (sign-off's port_skew_ns) | R12 |
| lane slew | at most 0.32 ns | electrical passes | R12 |
| lane utilization | 52% | 51.9% at floorplan, 54.9% routed (42,129 cells) | R12 |
| lane outline | 17,530 to 18,250 um2 | 17,924 um2 (164.3 x 109.1 um die) | R12 |
| lane power | | 77.2 mW (TT, workload) | R12 |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R12 |
| DRC, LVS and routing | clean | lane: all pass (R12); engine: deck (287 of 1,431 windows), LVS and routing pass | R12, T10 |
| engine setup | 0 ps or more | +10.3 ps (SS) | T10 |
| engine hold | 0 ps or more | +9.2 ps (FF) | T10 |
| engine clock pins and port registers | within 47 ps of the mean | clocks passes, 55 items (port_skew_ns figure 105.2 ps, whose definition was not read) | T10 |
| engine slew and port buffers | at most 0.32 ns; a buffer at each port | 3 pins over at SS, 0.354 ns at worst; a buffer at every port | T10 |
| flat setup and hold, six lanes | 0 ps or more | setup -107.8 ps (SS, scan_out[15]); hold +5.7 ps (FF); shift setup +50.5 ps | F2 (T10 and R10) |
| engine aspect | 1.9 to 2.1 | 1.992 (520.7 x 261.4 um) | T10 |
| channels between lanes | at most 12 um | 7.66 to 7.71 um | T9 |
| SLVT share | at most 35% | lane 0.5%, engine 1.1% | R10, T9 |
| scan chains | 8 per lane, 4 at the top, within 5% | lane 8 x 711 to 712, top 4 x 1,083 to 1,084 | R12, T9 |
| IR drop | lane 0.5%, engine 1.9% (2.4% together) | lane 0.37% VDD, 0.46% VSS (R12); engine 1.44% on each rail at 468.8 mW (T10); together 1.81% VDD, 1.90% VSS | R12, T10 |
| coverage | 90% lines and branches | engine 99.9% / 99.6%, lane 99.9% / 99.7% | CI, R12 |
| mutants | 85% of 30 | engine 29 of 30, lane 26 of 30 | T5, R12 |

## Status

Closed:
- specification, interface (with the TAP and MBIST register map), design
  review and integration notes;
- reference model, vectors, RTL at full size, frozen at 1e3d972;
- testbench (11 runs) with coverage above 99% of lines at both levels, and
  checks of the TAP codes and the MBIST status register (the interface note
  says which test exercises each code and bit, and which are not);
- two-rail checker test, four-state Icarus run (tests/fourstate);
- lane: grid derived from its current, scan, clock tree with balanced clock
  gates, hold repaired in the flow for every mode, routing, an ECO round
  at the causes of R7's misses (far slow loads split, a buffer at each port,
  crossing hold held as in shift, delay cells at output ports), clock
  buffers off the rail stubs at macro rows before global routing, fill,
  GDS, LEF and Liberty views (one corner a session), every scan chain
  ending on clk, the static inputs bounded with no hold check, and SIGNOFF
  PASS in the whole sign-off runs of R10 and R12 (R12 built by make in one
  build folder on the current lane flow; targets.py passes on it);
- engine: clock trunks from the floorplan, M7 to M9 grid and bump feed
  points sized for six lanes, a buffer at each port, the lane pins held to
  the 320 ps slew limit in every mode, long nets buffered on their global
  routes and resistance-aware global routing; run T10 (scratch folder, on
  R10's views) passes sign-off's slack in every mode and corner, clocks,
  IR (1.44% on each rail at 468.8 mW, the lanes counted at their own
  77.2 mW), power, LVS, routing and the other layout checks, and its flow
  view ends at +15.0 ps setup and +9.2 ps hold;
- hand-off views (`make views`: GDS, LEF, Liberty at three corners, netlists,
  SPEF, SDC of every mode and a traced scan chain definition), tried on the
  lane and on a placed engine;
- netlist simulations (tests/netlist) with their bad cases on R7's and T6's
  final netlists, the engine's broken-chain cases included;
- own checks for flat timing, clock trees, targets, the engine's abstract
  and its Liberty against flat timing (flow/check), and `make signoff`,
  which chains all of them.

Open (each failing sign-off item has its row in signoff/pending):
- engine electrical: T10 has 3 pins over the slew limit at SS (the inputs
  of the port buffers of scan_out[14] and scan_out[17] at 0.354 and 0.327
  ns, and u_mbist/wire2641's at 0.320 ns). The south-edge nets run down the
  M3 channels beside the south lanes and read 1.6 to 1.9 times their
  global-route slew once routed. The long-route step now buffers such nets
  from 150 ps on routes of 100 um or more, and buffers a lane output at its
  pin (5c98c50, f86003b); this was tried at global route only (no pin over
  the limit there, setup unchanged), not yet through detailed route;
- engine whole sign-off: T10 is not a build of one make folder (R10's views
  were copied in) and its run left out the bench, coverage, mutants and the
  netlist simulation; the engine has no whole sign-off run since T5;
- lane: R12 passes sign-off, but its hold margin (+3.5 ps at FF) is under
  the 6 ps meant to stay inside the lane for flat timing; flat timing of
  the engine with R12 has not run (F2 used R10, +4.9 ps);
- lane port buffers sit up to 51 um inside the lane from their pins (R10's
  bist_fail[1] from an INVx1 at 51 um, pb_data[38] into an HB4xp67 at
  45 um), so the lane pins carry 7 to 15 fF of the lane's wire; not changed;
- flat timing (flow/check/flat_timing.py on T10 with R10's lane): setup
  -107.8 ps at SS in the functional, capture, MBIST and TAP modes, from
  lane 1's kernel registers through its scan_out pins to scan_out[14] and
  scan_out[15], with 476 ps of wire down the M3 channel beside lane 4, a
  path that the engine's own timing passes through the lane's Liberty view;
  every other setup figure and every hold figure pass (hold +5.7 ps at FF,
  shift setup +50.5 ps at SS; F1 had read -10.5 ps and -103.1 ps). The long-route
  step now buffers lane outputs on long routes whatever their slack (tried
  at global route only);
- release 1.0: not made; it needs one `make signoff` of a clean checkout.
  A clean `make signoff` takes about 7 hours on this machine (the lane about
  2.5, the engine about 2.5, the sign-off runs and own checks the rest),
  longer than the part of a session that can land, so it is to start at
  the beginning of a session.

## Use

Tools: the installed `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module and
Python 3. The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    make ci

It runs, side by side: signoff's mutants of each level as runs of their own,
the engine's first since they are the longest chain; signoff's lock,
design, bench and coverage checks of both levels; the lane through global
placement, then its gate, floorplan check and early constraint run; an early
run on the engine's synthesized netlist; the model and two-rail checker tests;
and the four-state run with its must-fail case. Every part runs to its end,
even after another has failed. On this machine it passed in 15.5 minutes
at commit e28af5f on a clean clone, beside an engine flow run on 12 threads
(19.1 minutes at f9c1666 beside a lane flow run on 8 threads and the
engine's ECO round on 6).

Other targets: `make gds-lane`, `make gds-engine`, `make eco-lane`,
`make views` (hand-off views of both levels into build/lane/handoff and
build/engine/handoff), `make timing-model-engine`, `make netsim-lane`,
`make netsim-engine`, `make fourstate`, `make pictures` and `make signoff`,
which builds both levels from a clean checkout to GDS, runs signoff whole on
each and then every own check (netlist simulations, four-state run, targets,
clock trees, flat timing). The clock-tree and flat timing scripts read the
flow's SPEFs, since sign-off's use '|' as divider and their names are not
found in those sta sessions. `build/` may be a link to a cache folder.
