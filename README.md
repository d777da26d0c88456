# Mythen-FDE

Mythen-FDE is the binary feature descriptor engine of an automotive camera
vision processor. For every keypoint from the detector it fetches a 32x32
patch from the pyramid store, finds the patch's orientation, samples 60
rotated points and compares 512 fixed pairs into a 512-bit descriptor, sent
on an AXI4-Stream port. It is built in ASAP7 for 1.06 GHz as one hardened
lane partition (fde_lane, placed six times) around a spine (fde_engine).

![Routed lane R12 (fill in grey, M4 orange, M5 blue, M6 red)](doc/images/lane_final.png)

![Routed engine T11 with six lanes (lane outlines and M7 straps in green, spine wiring on M4 in orange, M3 and M5 in blue)](doc/images/engine_final.png)

Release 1.0 is not made, and the design is not signed off. The lane's run
R12, built by make on the current lane flow, ended SIGNOFF PASS in a whole
sign-off run (28 checks; setup +12.6 ps, hold +3.5 ps, IR 0.37% on VDD and
0.46% on VSS). The engine's run T11, built by make from the floorplan in
R12's build folder on R12's views, passed every check of a whole sign-off
run (setup +11.9 ps at SS, hold +9.3 ps at FF, IR 1.44% on each rail at
468.9 mW with every lane counted at its own 77.25 mW, DRC, LVS, slew,
clocks, bench, coverage, mutants and the gate-level simulation); its
verdict was FAIL on one item only, the pending row of T10's slew misses,
under which nothing failed any more, and the row is removed. Its flat timing
with R12 (run F3) passes setup and misses hold by 7.5 ps (SS) and 7.0 ps
(FF) from lane outputs into spine registers, paths that the lanes' Liberty
views time 18 to 32 ps too late. The engine's constraints now derate early
delays through the lanes to 0.85, tried on T11 by an ECO round only.

The release build, one `make signoff` of a clean checkout, has not finished.
Its lane ECO stage, the first to run the round's second hold pass, lost all
of the router's 71,516 patch shapes to an extraction in the same session
before the database was saved, and an early sign-off of that lane failed drc
(9,680 V1.M2.EN.2 markers and four other rules) and lvs (12 wire tails that
the GDS streamed short). Both causes are fixed in the flow (the round
extracts a saved copy in a session of its own; the GDS is streamed from a
DEF without the tails). The lane's ECO stage, rebuilt on that flow at
f709c26, kept its figures (setup +12.58 ps, hold +14.97 ps on its own
extraction) and its 71,537 patches, had no tail, and gave views byte for
byte the same as before, so the engine stages built on them stand. Sign-off of
that lane (run R13, `signoff run signoff/lane.toml -j 4` by hand, in a clone
of 97bcf50 on the release build folder, into build/signoff/lane_r13) ended
SIGNOFF PASS with 29 checks, lock included: setup
+12.6 ps, hold +15.0 ps, IR 0.37% on VDD and 0.46% on VSS at 77.2 mW,
mutants 27 of 30 (control 19 of 20). The engine's detailed route did not converge
(3, 5 and 7 violations at the west edge's pin rows, see Open), so the
release's own sign-off runs and `signoff run --release` have not run.

The fixes of the engine's earlier misses all came through detailed route
in T11: the lane pins are held to the 320 ps slew limit (the lanes' Liberty
carries none), long nets round the lanes are buffered on their global
routes (flow/engine/long_routes.tcl), lane outputs on long routes get a
buffer whatever their slack, and global routing is resistance-aware. T10's
three slew pins at the south edge (0.354 ns at worst) and F2's -107.8 ps
setup to scan_out[15] are gone: T11's worst slew is 0.282 ns and flat setup
passes at +11.9 ps. The figures of this README come from the runs named in
the table, R12 on the tree of 892333a and T11 on that of 50100d2.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst) on the RTL
of commit 1e3d972. R12 is the lane built by make in one build folder: its
floorplan to clock tree stages on the flow of f9c1666 (run R11), its global
route and later stages on that of 1da4942; its whole sign-off run (on the
tree of 892333a) ended SIGNOFF PASS and wrote the lane rows of
runs/signoff.csv. T11 is the engine built by make in the same folder on
R12's views with the flow of 4ad05bb (floorplan to final); its whole
sign-off run (on the tree of 50100d2) wrote the engine rows. R12 and T11
figures are sign-off's (extracted parasitics, SS and FF, 5% OCV) unless
marked "flow"; F3 is flow/check/flat_timing.py on T11 with R12.

| target | specification | measured | run |
|---|---|---|---|
| cycles per keypoint without conflicts | at most 150 | 144 | bench test=workload (R12's run) |
| keypoints per microsecond, mix | at least 24 | 29.62 | bench test=mix, six lanes (R12's run) |
| lane setup at 0.943 ns, every mode | 0 ps or more | +12.6 ps (SS) | R12 |
| lane hold, every mode | 0 ps or more (6 ps kept for flat timing) | +3.5 ps (FF) | R12 |
| lane clock pins and port registers | within 47 ps of the mean (clk, functional modes) | 24.2 ps at FF, 24.0 ps at SS (the port_skew_ns figure, 40.4 ps, is shift mode's, whose bar is 500 ps) | R12 |
| lane slew | at most 0.32 ns | electrical passes | R12 |
| lane utilization | 52% | 51.9% at floorplan, 54.9% routed (42,129 cells) | R12 |
| lane outline | 17,530 to 18,250 um2 | 17,924 um2 (164.3 x 109.1 um die) | R12 |
| lane power | | 77.2 mW (TT, workload) | R12 |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R12 |
| engine sign-off | SIGNOFF PASS | every check passed (28); verdict FAIL on a stale pending row, since removed | T11 |
| engine power | | 468.9 mW (TT, workload, lanes at 77.25 mW each) | T11 |
| DRC, LVS and routing | clean | lane: all pass (R12); engine: deck (287 of 1,431 windows, no marker beyond the stock classes), LVS and routing pass | R12, T11 |
| engine setup | 0 ps or more | +11.9 ps (SS) | T11 |
| engine hold | 0 ps or more | +9.3 ps (FF) | T11 |
| engine clock pins and port registers | within 47 ps of the mean (clk) | clk 33.1 ps at SS, 12.4 ps at FF; clocks passes, 55 items (the port_skew_ns figure, 105.3 ps, is the tap_tck domain's, whose bar is 2 ns) | T11 |
| engine slew and port buffers | at most 0.32 ns; a buffer at each port | 0.282 ns at worst (SS); a buffer at every port | T11 |
| flat setup and hold, six lanes | 0 ps or more | setup +11.9 ps (SS); hold -7.5 ps (SS) and -7.0 ps (FF), lane outputs into g_column[1].u_return; shift setup +25.0 ps | F3 (T11 and R12) |
| engine aspect | 1.9 to 2.1 | 1.992 (520.7 x 261.4 um) | T11 |
| channels between lanes | at most 12 um | 7.66 to 7.71 um | T11 |
| SLVT share | at most 35% | lane 0.5%, engine 0.9% | R10, T11 |
| scan chains | 8 per lane, 4 at the top, within 5% | lane 8 x 711 to 712, top 4 x 1,083 to 1,084 | R12, T11 |
| IR drop | lane 0.5%, engine 1.9% (2.4% together) | lane 0.37% VDD, 0.46% VSS (R12); engine 1.44% on each rail at 468.9 mW (T11); together 1.81% VDD, 1.90% VSS | R12, T11 |
| coverage | 90% lines and branches | engine 99.9% / 99.6%, lane 99.9% / 99.7% | CI, R12 |
| mutants | 85% of 30 | engine 29 of 30 (control 18 of 20), lane 27 of 30 (control 19 of 20) | T11; lane from `signoff run --only bench,mutants` at 22a74c8 (R12's run: 26) |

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
  the 320 ps slew limit in every mode, long nets and lane outputs buffered
  on their global routes and resistance-aware global routing; run T11,
  built by make on R12's views, passed every check of a whole sign-off run
  (setup +11.9 ps, hold +9.3 ps, worst slew 0.282 ns, IR 1.44% on each rail
  at 468.9 mW), and targets.py passes on it;
- hand-off views (`make views`: GDS, LEF, Liberty at three corners, netlists,
  SPEF, SDC of every mode and a traced scan chain definition), tried on the
  lane and on a placed engine;
- netlist simulations (tests/netlist) with their bad cases, which pass on
  T11's and R12's final netlists (52 chains, 60 macros; the bad cases fail
  as they must);
- own checks for flat timing, clock trees, targets, the engine's abstract
  and its Liberty against flat timing (flow/check), and `make signoff`,
  which chains all of them.

Open (each failing sign-off item and own check has its row in signoff/pending):
- flat timing (flow/check/flat_timing.py on T11 with R12, run F3): hold
  -7.5 ps at SS and -7.0 ps at FF in every mode, lane outputs (lane 4's
  dr_data) into g_column[1].u_return; setup passes (+11.9 ps at SS, shift
  +25.0 ps). The lanes' Liberty views hold the latest path of each clock to
  output arc, 5 to 8% over the lane's own timing of the same path, and the
  engine times hold with it. The engine's constraints now derate early
  delays through the lanes to 0.85 in every mode (6 ps under flat timing on
  the worst paths); tried on T11 by an ECO round in a scratch folder, where
  flat timing then passed every mode (run F4: hold +19.7 ps at SS, +3.5 ps
  at FF inside the lanes), not yet in a build;
- engine clock balance (flow/check/clocks.py on T11): the spine's clk skew
  is 61.5 ps against 60 at SS, from u_output's gated branch (531.9 ps) to
  the two alarm port registers on the south riser tap (593.4 ps, 6 ps after
  any other register; 55.4 ps without them). The check now counts a lane's
  registers at its pin arrival plus the lane's mean register arrival, which
  the lane's views stage writes beside each view; the midpoint of the view's
  min and max clock tree paths, which it took before, lies 46.2 ps over that
  mean at SS. Every lane is then within its 47 ps window (-19.6 to +4.8 ps
  at SS). The trunk balance keeps the midpoint: balanced on the mean (run
  T12), the engine lost 23 ps of setup at global route and stopped there on
  GRT-0183;
- lane hold margin: R12 passes sign-off at +3.5 ps (FF), under the 6 ps
  meant to stay inside the lane for flat timing. The ECO round's second hold
  pass brings it to +15.0 ps at sign-off in R13 (the release build's lane,
  early sign-off run); it closes with the release's own sign-off run;
- mutant survivors: lane 18, 20, 23 and 94, engine 25, 101 and 106. Both
  levels pass the mutants check. The bench's ring run now catches lane 25;
  the others were judged unobservable at the ports under the documents
  (runs/lane_route.rst gives each reason), by reading the RTL and a model,
  not by a simulation of each;
- lane port buffers sit up to 51 um inside the lane from their pins (R10's
  bist_fail[1] from an INVx1 at 51 um, pb_data[38] into an HB4xp67 at
  45 um), so the lane pins carry 7 to 15 fF of the lane's wire; not changed;
- release 1.0: not made. One `make signoff` of a clean checkout (about 7
  hours on this machine) was started on the tree of 6b97bee and brought up
  to f709c26 as it went, each time before it reached a stage whose inputs
  had changed. Its lane ECO stage read hold +3.49 ps after the first pass
  (as R12) and put in 8 cells in the second, ending at setup +12.58 ps and
  hold +14.97 ps on its own extraction, but the database that it saved had
  lost the router's patches (see above; runs/lane_route.rst), so that stage
  was rebuilt on the fixed flow (same timing figures, patches kept, views
  unchanged). The engine's detailed route in this build left 3
  violations after its first pass (T11: none), and its rerouting tries went
  to 5 and 7, all at the west edge's pyr_rsp_data pins (M3 shorts and
  spacing to VDD and VSS at x = 0.9 um, y = 121.5 to 122.3 um), where
  place_pins packs the kp_* and pyr_* pins one M4 track apart
  (runs/engine_route.rst). A wider pin pitch, which reruns the engine from
  its floorplan, was not tried. The build is to be finished and
  followed by `signoff run --release` on both levels;
- the engine's Liberty views against flat timing (flow/check/timing_model.py
  on T11): 1,884 arcs more than 5 ps optimistic, outputs up to 67.6 ps and
  input setup up to 44.5 ps; write_timing_model keeps one delay per arc.
  The integration notes give the figures;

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
even after another has failed. On this machine it passed in 18.0 minutes
at commit b28cf0a on a clean clone, beside the release build's engine
detailed route on 8 threads and a lane sign-off run on 4 (17.9 minutes at
8cc6564 beside the lane ECO round, 17.7 at 4610a6b).

Other targets: `make gds-lane`, `make gds-engine`, `make eco-lane`,
`make views` (hand-off views of both levels into build/lane/handoff and
build/engine/handoff), `make timing-model-engine`, `make netsim-lane`,
`make netsim-engine`, `make fourstate`, `make pictures` and `make signoff`,
which builds both levels from a clean checkout to GDS, runs signoff whole on
each and then every own check (netlist simulations, four-state run, targets,
clock trees, flat timing). The clock-tree and flat timing scripts read the
flow's SPEFs, since sign-off's use '|' as divider and their names are not
found in those sta sessions. `build/` may be a link to a cache folder.
