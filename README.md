# Mythen-FDE

Mythen-FDE is the binary feature descriptor engine of an automotive camera
vision processor. For every keypoint from the detector it fetches a 32x32
patch from the pyramid store, finds the patch's orientation, samples 60
rotated points and compares 512 fixed pairs into a 512-bit descriptor, sent
on an AXI4-Stream port. It is built in ASAP7 for 1.06 GHz as one hardened
lane partition (fde_lane, placed six times) around a spine (fde_engine).

![Routed lane R9 (fill in grey, M4 orange, M5 blue, M6 red)](doc/images/lane_final.png)

![Routed engine T6 with six lanes (lane outlines and M7 straps in green, spine wiring on M4 in orange, M5 in blue)](doc/images/engine_final.png)

The lane is signed off; the engine and release 1.0 are not. The lane's run
R9 (R7's routed lane through an ECO round rewritten at the causes of R7's
three misses) ended SIGNOFF PASS in a whole sign-off run: 28 checks pass,
with 0.371% of IR drop, +29.0 ps of setup and +3.5 ps of hold. The engine was
last signed off in part: T6, built by make on R7's views, passed ir (1.44% at
468.8 mW with all six lanes counted), clocks, lvs, macros, power, grid and
routing, and missed hold in tap mode (-28.2 ps at FF) and the electrical
check (3 slew pins, 112 ports without a buffer); the deck and the RTL checks
were left out of that run. The engine flow now buffers its ports, repairs
twice at global route and has an ECO round on its own extraction. An engine
built on R9's views (T8) reads -207.6 ps of setup at global route on the
ports of the lanes' chain 7: R9 mended the lane's shift hold at scan_out[7]
with a delay cell straight at the port, which the lane's own budget accepts
and the engine's functional scan_out budget does not. The fix at the cause,
chain 7 ending on a clk register, needs a full lane rerun. The layout pictures are R9's lane and
T6's engine.

The RTL is frozen at commit 1e3d972. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst) on the RTL
of commit 1e3d972. R9 is the lane whose stages up to the detailed route were
built by the flow of 387261f and whose ECO round and final stage ran with the
flow of e337cf9; its sign-off run was made on the tree of f5b97a4 and wrote
runs/signoff.csv. T6 is the engine flow of 16e4e73 on R7's views (the lane
before R9's ECO round), signed off in part (without the deck) on the tree of da79003; T5 is
the previous engine build. R9 and T6 figures are sign-off's (extracted
parasitics, SS and FF, 5% OCV); F1 is flow/check/flat_timing.py on T5 and the
previous lane (R5).

| target | specification | measured | run |
|---|---|---|---|
| cycles per keypoint without conflicts | at most 150 | 144 | bench test=workload |
| keypoints per microsecond, mix | at least 24 | 29.62 | bench test=mix, six lanes |
| lane setup at 0.943 ns, every mode | 0 ps or more | +29.0 ps (SS) | R9 |
| lane hold, every mode | 0 ps or more | +3.5 ps (FF) | R9 |
| lane clock pins and port registers | within 47 ps of the mean | 21.6 ps (SS) | R9 |
| lane slew | at most 0.32 ns | 0.297 ns (SS) | R9 |
| lane utilization | 52% | 51.9% placed, 54.7% routed (41,813 cells; R9 41,827) | R7, R9 |
| lane outline | 17,530 to 18,250 um2 | 17,924 um2 (164.3 x 109.1 um die) | R9 |
| lane power | | 77.2 mW (TT, workload) | R9 |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R9 |
| DRC, LVS and routing | clean | lane: all pass (R9); engine: router 0, lvs and routing pass (T6), deck not run on T6; T5 had 3 DRC markers | R9, T6, T5 |
| engine setup | 0 ps or more | +18.3 ps (SS) | T6 |
| engine hold | 0 ps or more | tap mode -28.2 ps (FF), -14.4 ps (SS), 2 to 5 endpoints; every other mode met (+2.9 ps FF) | T6 |
| engine clock pins and port registers | within 47 ps of the mean | 28.9 ps (SS), 33.4 ps (FF) | T6 |
| engine slew and port buffers | at most 0.32 ns; a buffer at each port | 0.448 ns on 3 pins (SS); 112 ports without a buffer | T6 |
| flat setup and hold, six lanes | 0 ps or more | setup -126.4 ps (SS); hold -10.5 ps (FF), shift -103.1 ps (SS) | F1 (T5 and R5) |
| engine aspect | 1.9 to 2.1 | 1.992 (520.7 x 261.4 um) | T6 |
| channels between lanes | at most 12 um | 7.66 to 7.71 um | T6 |
| SLVT share | at most 35% | lane 0.5%, engine 1.0% | R7, T6 |
| scan chains | 8 per lane, 4 at the top, within 5% | lane 8 x 711 to 712, top 4 x 1,083 to 1,084 | R9, T6 |
| IR drop | lane 0.5%, engine 1.9% (2.4% together) | lane 0.371% VDD, 0.376% VSS (R9); engine 1.44% on each rail at 468.8 mW (T6); together 1.81% | R9, T6 |
| coverage | 90% lines and branches | engine 99.9% / 99.6%, lane 99.9% / 99.7% | CI, R9 |
| mutants | 85% of 30 | engine 29 of 30, lane 26 of 30 | T5, R9 |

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
  clock buffers off the rail stubs at macro rows, crossing hold held as in
  shift, delay cells at output ports), fill, GDS, LEF and Liberty views (one
  corner a session), and SIGNOFF PASS in R9's whole sign-off run;
- engine: clock trunks from the floorplan, M7 to M9 grid and bump feed
  points sized for six lanes (sign-off's ir 1.44% on T6), routed on R7's
  views to 0 router violations, final database, GDS and layout picture (T6),
  targets.py passing;
- hand-off views (`make views`: GDS, LEF, Liberty at three corners, netlists,
  SPEF, SDC of every mode and a traced scan chain definition), tried on the
  lane and on a placed engine;
- netlist simulations (tests/netlist) with their bad cases on R7's and T6's
  final netlists, the engine's broken-chain cases included;
- own checks for flat timing, clock trees, targets, the engine's abstract
  and its Liberty against flat timing (flow/check), and `make signoff`,
  which chains all of them.

Open (each failing sign-off item has its row in signoff/pending):
- lane and engine together: chain 7 of the lane ends on a ring_clk
  register, so its shift hold at scan_out[7] (against clk) and the engine's
  functional budget for the same port pull in opposite directions; R9 meets
  the first with a delay cell that breaks the second by 207.6 ps in T8. The
  next lane run ends chain 7 on clk (flow/lib/scan.tcl);
- engine: detailed route of the trial T7 stuck at 2 to 3 M3 violations for
  34 passes and stopped as not converging (where they lie is not known);
- engine: hold in tap mode (-28.2 ps at FF, T6) and the electrical check
  (3 slew pins, 112 ports without a buffer), whose causes the flow now
  treats (a buffer at each port in placement, a second repair pass after
  global route, an ECO round on the routed engine); the deck has not run
  since T5 (3 markers then); the engine's levels check needs an engine
  built on R9's views. None of these is closed until an engine built on
  R9's views passes a whole sign-off run;
- lane: hold margin +3.5 ps at FF, under the 6 ps kept for flat timing;
  flat timing has not run on R9;
- release 1.0: not made; it needs one `make signoff` of a clean checkout
  after the items above.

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
even after another has failed. On this machine it passed in 12.1 minutes at
commit a0a4ca6 on a clean clone, beside a lane flow run on 6 threads (14.2
minutes at 84dbf6f, 16.9 minutes at e48612e, 27.4 minutes at 28f6a64 beside
the lane's detailed route).

Other targets: `make gds-lane`, `make gds-engine`, `make eco-lane`,
`make views` (hand-off views of both levels into build/lane/handoff and
build/engine/handoff), `make timing-model-engine`, `make netsim-lane`,
`make netsim-engine`, `make fourstate`, `make pictures` and `make signoff`,
which builds both levels from a clean checkout to GDS, runs signoff whole on
each and then every own check (netlist simulations, four-state run, targets,
clock trees, flat timing). The clock-tree and flat timing scripts read the
flow's SPEFs, since sign-off's use '|' as divider and their names are not
found in those sta sessions. `build/` may be a link to a cache folder.
