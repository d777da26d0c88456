# Mythen-FDE

Mythen-FDE is the binary feature descriptor engine of an automotive camera
vision processor. For every keypoint from the detector it fetches a 32x32
patch from the pyramid store, finds the patch's orientation, samples 60
rotated points and compares 512 fixed pairs into a 512-bit descriptor, sent
on an AXI4-Stream port. It is built in ASAP7 for 1.06 GHz as one hardened
lane partition (fde_lane, placed six times) around a spine (fde_engine).

![Routed engine T19 of the repairs' build, six lanes of R15 (lane outlines and M7 straps in green, spine wiring on M4 in orange, M3 and M5 in blue); drawn by flow/lib/picture.py, as make pictures does](doc/images/engine_final.png)

## Repairs since release 1.0

The RTL and constraints at commit 8019060 repair
seven faults found after release 1.0. Each repair has a bench check that
fails on the RTL before it (b1bd286 for the first six, 994df9f for the
alarm clear) and passes now (engine bench, 17 of 17 items):

| repair | where | bench check |
|---|---|---|
| the pyramid port stayed busy only up to latency 62; the row count now allows the two rows in the request buffer and the response register, so a request goes out every cycle up to latency 64 | fde_pyr_fetch | run pyramid (b1bd286: 11 idle cycles in 768 rows at latency 63) |
| rst_n alone set CUT_SHORT after finished transfers; each end of a lane's crossings is now in reset from the cycle the far reset request arrives | fde_cross_reset, fde_table_xfer | reset_xfer (b1bd286: STATUS 07) |
| the MBIST-mode bit reached the transfer logic and collars raw; each lane now synchronizes it, and its collars change hands only between transfers | fde_lane, fde_table_xfer | mbist (b1bd286: a write reported done and lost) |
| kp_ready, pyr_req_valid and desc_tvalid were gated by the rst_n pin; they now change only at clk edges and are low from the third edge after rst_n falls | fde_engine | reset_clk (b1bd286: a change 0.913 ns after an edge) |
| the stride registers had no parity; they keep a folded parity bit, and every stride read is checked as a 14th group of the lane's checker tree | fde_kernel_regs, fde_lane_alarm | parity (b1bd286: no alarm) |
| an error stored just after rst_n was lost when ring_clk had stopped during the reset: the alarm clear's ring end took rst_n through ring_clk and cleared its toggle after the clk end had left reset; only ring_rst_n now clears the ring end | fde_ring_master | parity (994df9f: the error lost with ring_clk started 1, 2 and 3 ns before the release) |
| `make signoff` started the engine's sign-off beside the lane's, so a clean build failed the engine's levels check; it now starts after the lane's run | Makefile | the make itself |

The same reset order was mended in the MBIST start (its clk end now takes
the first core reset register and a third synchronizer stage). That fault
reaches no port in the bench, so the mend has no bench check.

The repairs' layout is being built in one build folder, carried on at
the commits that changed the flow (runs/repairs.rst says what ran where).
Its lane, R15, is routed and through its ECO round with 0 violations in the
router's check, setup +22.25 ps and hold +14.78 ps over every mode on the
flow's own extraction (42,421 cells), and a `make signoff` of fb97734 gave it
SIGNOFF PASS (28 checks). Its first engine, T18, failed two own checks
(clocks.py: clk skew 67.1 ps among spine registers at SS against 60 ps;
flat timing: setup -71.9 ps at scan_out[6]) and had no sign-off verdict.
The alarm clear repair and the flow changes for those two failures (a leaf
buffer for a register that the tree builder leaves on a non-leaf net; a
buffer at the pin of every lane output with a load 100 um or more away) are
laid out as engine T19 on R15's views, with the flow of 543d108. Its
global-route stage stopped on GRT-0183 (a fault of the global router's 3D
maze route while a repair reroutes incrementally); the stage now saves the
database and goes on in a new session whose repairs run on placement
estimates (flow/engine/route.tcl), and it ended at setup -25.02 ps (one
endpoint) and hold +5.61 ps on its global routes. T19 routed with 0
violations and its ECO round with 0 violations, at setup +15.81 ps and hold
+10.01 ps over every mode on the flow's extraction (19,995 cells; the
picture above). clocks.py and flat timing, run by hand on T19, pass (clk
skew 49.5 ps among spine registers at SS against 60 ps; flat setup +14.2 ps
at SS, +30.8 ps in shift, hold +10.0 ps at FF). Its `make signoff` (80a6ed5)
was started after the GDS and had no verdict when this README was
written. A by-hand sign-off of R15 on the RTL and bench of 8019060
passed every group except record, which a run without `--record` fails
against release 1.0's figures (runs/repairs.rst). The engine has not been
signed off on the repaired RTL yet, so every layout figure below, and
release 1.0 itself, are still from the RTL of 1e3d972.

The ECO rounds of both levels now run each detailed route in a session of
its own (flow/lib/eco_route.tcl): after a stop on DRT-1231 (a pin without
access point) the router session kept what the stopped pass had left, and
the repaired lane's round held 192 violations whatever was routed again in
that session. flow/lib/eco.tcl still holds the old `eco_route`, which
nothing calls; it is left unchanged so that the lane's global-route stage,
which reads that file, kept its content sum in this build.

## Release 1.0

Release 1.0 is commit **2f9d906**. It was built by one `make signoff` of a
clean checkout at that commit (8 threads, runs/release.rst). The make was
stopped once, during the lane's ECO stage, and started again in the same
folder at the same commit, so make's content sums kept the stages before
that one. The lane is run R14 (its products equal R13's by MD5) and the
engine is run T15.

- Sign-off in that make, with `--record`: lane SIGNOFF PASS (28 checks),
  engine SIGNOFF PASS (29 checks). runs/signoff.csv holds their figures.
- `signoff run --release` afterwards: lane SIGNOFF PASS (29 checks),
  engine SIGNOFF PASS (30 checks), the record and the lock included.
- Every own check of that make passes: netlist scan and MBIST simulations
  of both levels on the final netlists with their bad cases, the four-state
  run, targets.py, clocks.py and flat timing (setup +17.5 ps, +26.3 ps in
  shift, hold +9.2 ps at FF).
- `make views` built the hand-off views from the same build, and their
  abstract and scan-definition checks and bad cases pass.

One own check failed on the release build and stays open for release 1.0:
its engine Liberty views fail the comparison with flat timing (`make
timing-model-engine`). Sign-off's release bars do not read that check, so
release 1.0 passes sign-off but is handed off with this item open:

- 1,761 arcs are more than 5 ps optimistic over SS, TT and FF. Late
  outputs are optimistic only on scan_out, by up to 82.9 ps (scan_out[28]),
  early outputs by up to 64.3 ps (desc_tdata[43]), and input setup by up to
  61.6 ps on scan_en and scan_in and 10.7 ps on other inputs.
  doc/integration.rst gives the margins, and a chip that takes the release
  1.0 views must time the engine's ports flat or add them.
- The causes were found after the release: the lanes' views drop the wire
  behind a lane's output driver, write_timing_model counted the SDC's output
  load twice (in the lanes' views too, up to 35.0 ps), it keeps only the
  latest clock to output path, and input checks were taken at an ideal
  transition.

After the release commit the flow changed in three places, each recorded in
runs/release.rst:

- the engine's models read every lane copy flat, leave the SDC's output
  load out, get an early view per corner for `read_liberty -min`, and take
  input setup at the transition that the budgets' BUFx4 gives each input
  (flow/engine/timing_model.tcl; runs V1 and V2 on the release layout);
- the lane's views leave the SDC's output load out (flow/lane/views.tcl);
- the engine's ECO round takes the clock nets' non-default rule off before
  its detailed route (flow/engine/eco.tcl). T15's round had left 275
  markers in the router's own check, all spacings of that double-spacing
  rule: sign-off's routing check reads no violation in T15 (nets with a
  non-default rule are held to the LEF's spacing), and the deck and LVS
  pass. Trial T16 of the changed round on T15's routed database routed
  clean and passed a whole engine sign-off run.

Trial T17 ran the flow of 4812b78, with all three changes, through `make
signoff` in a scratch folder that kept the release build's lane stages:
the lane's views were rewritten, and the engine was rebuilt from its
floorplan. Its engine passes sign-off (SIGNOFF PASS, 30 checks; setup
+17.5 ps, hold +10.0 ps), flat timing (F7: setup +17.5 ps, +42.7 ps in
shift, hold +10.0 ps at FF), the engine's netlist scan and MBIST
simulations with their bad cases, targets.py and clocks.py, all run by
hand after the engine's GDS. `make timing-model-engine` then passed on
T17's views at SS, TT and FF (at most 2.3 ps optimistic, 11.2 ps
pessimistic), and its must-fail copy failed. T17 is a trial: no clean
`make signoff` of the current commit has been run, and the lane's sign-off
was not rerun on the new lane views.

## Targets and results

Figures are sign-off's (extracted parasitics, SS and FF, 5% OCV) from the
release 1.0 build at 2f9d906 on the RTL of 1e3d972 (lane R14, whose
figures are R13's, and engine T15, from the make's sign-off runs), except
the flat timing row, which is flow/check/flat_timing.py in the same make
(F6).

| target | specification | measured | run |
|---|---|---|---|
| cycles per keypoint without conflicts | at most 150 | 144 | bench test=workload (T15's run) |
| keypoints per microsecond, mix | at least 24 | 29.62 | bench test=mix, six lanes (T15's run) |
| lane setup at 0.943 ns, every mode | 0 ps or more | +12.6 ps (SS) | R14 |
| lane hold, every mode | 0 ps or more (6 ps kept for flat timing) | +15.0 ps (FF) | R14 |
| lane clock pins and port registers | within 47 ps of the mean (clk, functional modes) | 24.0 ps at SS, 24.2 ps at FF (the port_skew_ns figure, 40.4 ps, is shift mode's, whose bar is 500 ps) | R14 |
| lane slew | at most 0.32 ns | 0.286 ns at worst (SS); electrical passes | R14 |
| lane utilization | 52% | 51.9% at floorplan, 54.9% routed (42,137 cells) | R14 |
| lane outline | 17,530 to 18,250 um2 | 17,924 um2 (164.3 x 109.1 um die) | R14 |
| lane power | | 77.25 mW (TT, workload) | R14 |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS (make: 28 checks; --release: 29) | R14 |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS (make: 29 checks; --release: 30) | T15 |
| engine power | | 469.0 mW (TT, workload, lanes at 77.25 mW each) | T15 |
| DRC, LVS and routing | clean | lane: all pass; engine: deck (287 of 1,431 windows, no marker beyond the stock classes), LVS and routing pass | R14, T15 |
| engine setup | 0 ps or more | +17.5 ps (SS, scan_out[51]; registers +28.6 ps) | T15 |
| engine hold | 0 ps or more | +9.2 ps (FF) | T15 |
| engine clock pins and port registers | within 47 ps of the mean (clk) | 19.5 ps at SS, 9.6 ps at FF; clocks passes (the port_skew_ns figure, 96.9 ps, is the tap_tck domain's, whose bar is 2 ns) | T15 |
| engine clock tree (own check) | clk skew at most 60 ps, lanes within 47 ps | 51.2 ps at SS, 27.9 ps at FF; lanes -31.8 to -1.8 ps against the spine (SS) | T15 (clocks.py) |
| flat setup and hold, six lanes | 0 ps or more | setup +17.5 ps (SS), +26.3 ps in shift; hold +21.2 ps (SS), +9.2 ps (FF) | F6 |
| engine aspect | 1.9 to 2.1 | 1.992 (520.7 x 261.4 um) | T15 |
| channels between lanes | at most 12 um | 7.66 to 7.71 um | T15 |
| SLVT share | at most 35% | lane 0.5%, engine 0.9% | R14, T15 |
| scan chains | 8 per lane, 4 at the top, within 5% | lane 8 x 711 to 712, top 4 x 1,083 to 1,084 | R14, T15 |
| IR drop | lane 0.5%, engine 1.9% (2.4% together) | lane 0.37% VDD, 0.46% VSS; engine 1.44% on each rail at 469.0 mW; together 1.81% VDD, 1.90% VSS | R14, T15 |
| coverage | 90% lines and branches | engine 99.9% / 99.6%, lane 99.9% / 99.7% | T15, R14 |
| mutants | 85% of 30 | engine 29 of 30 (control 18 of 20), lane 27 of 30 (control 19 of 20) | T15, R14 |

## Status

Closed:
- specification, interface (with the TAP and MBIST register map), design
  review and integration notes (with the release 1.0 build's insertion
  delays, power and drop);
- reference model, vectors, RTL at full size (release 1.0 at 1e3d972, the
  repairs above at 07bc095);
- testbench (12 runs) with coverage above 99% of lines at both levels, and
  checks of the TAP codes and the MBIST status register (the interface note
  says which test exercises each code and bit, and which are not);
- two-rail checker test, four-state Icarus run (tests/fourstate);
- mutant survivors (lane 18, 20, 23 and 94, engine 25, 101 and 106), each
  simulated against the unmutated RTL in the bench's 11 runs
  (runs/lane_route.rst). Five change no engine or lane output in any cycle
  of those runs. Lane 23 and engine 25 change only which code word the
  alarm shows, which the interface leaves free, so no bench test was added;
- lane: grid derived from its current, scan, clock tree with balanced clock
  gates, hold repaired in the flow for every mode with a second hold pass
  in the ECO round, routing, fill, GDS, LEF and Liberty views (one corner a
  session) with the mean register arrival beside each;
- engine: clock trunks from the floorplan, M7 to M9 grid and bump feed
  points sized for six lanes, a buffer at each port, the lanes' scan_en
  pins on a branch of their own, pins three tracks apart, lane pins held to
  the 320 ps slew limit, long nets and lane outputs buffered on their
  global routes, and the clock-tree check;
- release 1.0 (2f9d906): SIGNOFF PASS at both levels in the make and with
  `--release`, every own check of `make signoff` passing, flat timing
  passing in every mode, and the hand-off views (`make views`: GDS, LEF,
  Liberty at three corners, netlists, SPEF, SDC of every mode and a traced
  scan chain definition) built from that build;
- own checks for flat timing, clock trees, targets, the engine's abstract
  and its Liberty against flat timing (flow/check), and `make signoff`,
  which chains them after sign-off of both levels;
- engine timing models that pass the comparison with flat timing on trial
  T17 (lanes read flat, no doubled load, early views, input setup at the
  BUFx4 transition).

Open (signoff/pending is empty, as locked):
- the repaired RTL is not signed off: T19's `make signoff` (above) had
  not ended when this README was written. The lane's Liberty view with its new mbist_mode arc and the timing of the changed paths are judged only by
  the sign-off runs. The lane's mbist_mode synchronizer is not judged by the
  crossing check, because the lane's case analysis holds that port in every
  mode;
- the mends of the MBIST start and the KP_CYCLES_MAX copy change no port
  in the bench, so they have no check of their own; the
  reset_xfer check leaves out the case of 385 broadcast writes;
- release 1.0's engine Liberty views against flat timing: 1,761 arcs over
  5 ps, up to 82.9 ps (above). The flow as now committed passes the check
  on trial T17; the release's views are not rebuilt;
- release 1.0's lane views carry the SDC's output load twice (up to
  35.0 ps late on 216 of 1,900 tables at SS), so the release engine's own
  timing of paths from lane outputs through them is pessimistic for setup
  and optimistic for hold by that much. Flat timing of the release build
  passes hold by 9.2 ps at FF;
- the flow as now committed (lane views, ECO round, models) has run only as
  trial T17 on the release build's lane stages, not as a clean `make
  signoff`, and the lane's sign-off was not rerun on its new views;
- lane mutant 23 and engine mutant 25 stay alive, because the interface
  does not fix which code word the alarm shows in each cycle. If it did, a
  bench step on idle cycles would catch engine 25, and lane 23 would also
  need a model of the whole checker tree with its data;
- lane port buffers sit up to 51 um inside the lane from their pins (R10's
  bist_fail[1] from an INVx1 at 51 um, pb_data[38] into an HB4xp67 at
  45 um), so the lane pins carry 7 to 15 fF of the lane's wire; not changed.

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
even after another has failed. On this machine it passed in 13.4 minutes
at commit 07bc095 on a clean clone (mutants: engine 30 of 30 with 18 of 20
in control logic, lane 27 of 30 with 19 of 20), in 15.6 minutes at
310bf41 beside the repairs' lane build, in 13.9 minutes at dcfbca0
beside the repairs' engine build, and in 18.9 minutes at 80a6ed5 beside
T19's ECO round and final stage.

Other targets: `make gds-lane`, `make gds-engine`, `make eco-lane`,
`make views` (hand-off views of both levels into build/lane/handoff and
build/engine/handoff), `make timing-model-engine`, `make netsim-lane`,
`make netsim-engine`, `make fourstate`, `make pictures` and `make signoff`,
which builds both levels from a clean checkout to GDS, runs signoff whole on
each with `--record` (the engine's once the lane's has ended, since the
engine's check of its levels reads the lane's run of the same GDS) and, in
the background from the start, every own check (netlist simulations,
four-state run, targets, clock trees, flat timing). The clock-tree and flat timing scripts read the
flow's SPEFs, since sign-off's use '|' as divider and their names are not
found in those sta sessions. `build/` may be a link to a cache folder.
