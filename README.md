# Mythen-FDE

Mythen-FDE is the binary feature descriptor engine of an automotive camera
vision processor. For every keypoint from the detector it fetches a 32x32
patch from the pyramid store, finds the patch's orientation, samples 60
rotated points and compares 512 fixed pairs into a 512-bit descriptor, sent
on an AXI4-Stream port. It is built in ASAP7 for 1.06 GHz as one hardened
lane partition (fde_lane, placed six times) around a spine (fde_engine).

![Routed engine T19 of the repairs' build, six lanes of R15 (lane outlines and M7 straps in green, spine wiring on M4 in orange, M3 and M5 in blue); drawn by flow/lib/picture.py, as make pictures does](doc/images/engine_final.png)

## State

The RTL, constraints and Makefile at commit 8019060 repair seven faults
found after release 1.0 (below); the RTL and constraints are unchanged
since. That RTL is laid out as lane R15 and engine T19, and
one `make THREADS=12 signoff` of commit 5bc5cda in a clone of main, its
build folder keeping the layout stages by content, gave:

- lane R15: SIGNOFF PASS (28 checks);
- engine T19, six copies of R15: SIGNOFF PASS (29 checks);
- every own check of the make passing: netlist scan and MBIST simulations
  of both levels with their bad cases, the four-state run with its
  must-fail case, targets.py and clocks.py of both levels, and flat timing
  (run F8: setup +14.2 ps at SS, +30.8 ps in shift, hold +10.0 ps at FF).

runs/signoff.csv holds that make's figures (`--record`), runs/repairs.rst
its report excerpts and the history of R15 and T19, and the picture above is
T19. Every figure in "Targets and results" comes from that make unless its
row says otherwise. The repairs were laid out as new runs from synthesis,
not as an ECO or metal change of the release database, so no patch script
belongs to them. The build folder was not empty when the make started: it
held R15 and T19, built by makes of the same build at 8019060 to 543d108
(runs/repairs.rst), and the make rebuilt none of their stages because
none of their inputs' content had changed. No release has been cut from this build: release 1.0
(2f9d906, below) is the last release.

## Repairs since release 1.0

Each repair has a bench check that fails on the RTL before it (b1bd286 for
the first six, 994df9f for the alarm clear) and passes now (engine bench,
17 of 17 items, in the sign-off above):

| repair | where | bench check |
|---|---|---|
| the pyramid port stayed busy only up to latency 62; the row count now allows the two rows in the request buffer and the response register, so a request goes out every cycle up to latency 64 | fde_pyr_fetch | run pyramid (b1bd286: 11 idle cycles in 768 rows at latency 63) |
| rst_n alone set CUT_SHORT after finished transfers; each end of a lane's crossings is now in reset from the cycle the far reset request arrives | fde_cross_reset, fde_table_xfer | reset_xfer (b1bd286: STATUS 07) |
| the MBIST-mode bit reached the transfer logic and collars raw; each lane now synchronizes it, and its collars change hands only between transfers | fde_lane, fde_table_xfer | mbist (b1bd286: a write reported done and lost) |
| kp_ready, pyr_req_valid and desc_tvalid were gated by the rst_n pin; they now change only at clk edges and are low from the third edge after rst_n falls | fde_engine | reset_clk (b1bd286: a change 0.913 ns after an edge) |
| the stride registers had no parity; they keep a folded parity bit, and every stride read is checked as a 14th group of the lane's checker tree | fde_kernel_regs, fde_lane_alarm | parity (b1bd286: no alarm) |
| an error stored just after rst_n was lost when ring_clk had stopped during the reset: the alarm clear's ring end took rst_n through ring_clk and cleared its toggle after the clk end had left reset; only ring_rst_n now clears the ring end | fde_ring_master | parity (994df9f: the error lost with ring_clk started 1, 2 and 3 ns before the release) |
| `make signoff` started the engine's sign-off beside the lane's, so a clean build failed the engine's levels check; it now starts after the lane's run | Makefile | the make itself (5bc5cda: the engine's levels check passes) |

The same reset order was mended in the MBIST start (its clk end now takes
the first core reset register and a third synchronizer stage). That fault
reaches no port in the bench, so the mend has no bench check.

The flow changed for this build in three places that the make above ran:
the engine's tree stage gives a leaf buffer to a register that the tree
builder leaves on a non-leaf net; every lane output with a load 100 um or
more away gets a buffer at its pin; and when global routing stops on
GRT-0183 (a fault of the global router's 3D maze route while a repair
reroutes incrementally) the stage saves the database and goes on in a new
session whose repairs run on placement estimates (flow/engine/route.tcl).
T19 took that path. The ECO rounds of both levels run each detailed route
in a session of its own (flow/lib/eco_route.tcl), since a session stopped
on DRT-1231 (a pin without access point) kept what the stopped pass had
left. flow/lib/eco.tcl still holds the old `eco_route`, which nothing
calls; it is left unchanged so that the lane's global-route stage, which
reads that file, kept its content sum in this build.

## Release 1.0

Release 1.0 is commit **2f9d906**, on the RTL of 1e3d972. It was built by
one `make signoff` of a clean checkout at that commit (8 threads,
runs/release.rst); the make was stopped once, during the lane's ECO stage,
and started again in the same folder at the same commit. The lane is run
R14 (its products equal R13's by MD5) and the engine is run T15. Its
sign-off in that make gave lane SIGNOFF PASS (28 checks) and engine SIGNOFF
PASS (29 checks), and `signoff run --release` afterwards 29 and 30 checks;
every own check of that make passed (flat timing setup +17.5 ps, +26.3 ps
in shift, hold +9.2 ps at FF), and `make views` built its hand-off views.
That commit's runs/signoff.csv holds its figures. It carries the seven
faults repaired above.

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
- The causes: the lanes' views dropped the wire behind a lane's output
  driver, write_timing_model counted the SDC's output load twice (in the
  lanes' views too, up to 35.0 ps), it keeps only the latest clock to
  output path, and input checks were taken at an ideal transition. The flow
  now reads every lane copy flat for the engine's models, leaves the SDC's
  output load out of both levels' views, writes an early view per corner
  and takes input setup at the BUFx4 transition (runs/release.rst, runs V1,
  V2 and trial T17).

## Targets and results

Figures are sign-off's (extracted parasitics, SS and FF, 5% OCV) from the
`make THREADS=12 signoff` at 5bc5cda (lane R15, engine T19, the RTL of
8019060), except the own checks' rows, which are flow/check in the same
make.

| target | specification | measured | run |
|---|---|---|---|
| cycles per keypoint without conflicts | at most 150 | 144 | bench test=workload (T19's sign-off) |
| keypoints per microsecond, mix | at least 24 | 29.62 | bench test=mix, six lanes (T19's sign-off) |
| lane setup at 0.943 ns, every mode | 0 ps or more | +20.1 ps (SS) | R15 |
| lane hold, every mode | 0 ps or more (6 ps kept for flat timing) | +12.9 ps (FF) | R15 |
| lane clock pins and port registers | within 47 ps of the mean (clk, functional modes) | 17.4 ps at SS, 18.3 ps at FF (the port_skew_ns figure, 37.9 ps, is shift mode's, whose bar is 500 ps) | R15 |
| lane slew | at most 0.32 ns | 0.287 ns at worst (SS); electrical passes | R15 |
| lane utilization | 52% | 52.0% at floorplan, 55.1% routed (42,421 cells) | R15 (targets.py, sign-off) |
| lane outline | 17,530 to 18,250 um2 | 17,948 um2 (164.5 x 109.1 um die) | R15 |
| lane power | | 77.29 mW (TT, workload) | R15 |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS (28 checks) | R15 |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS (29 checks) | T19 |
| engine power | | 469.3 mW (TT, workload, lanes at 77.29 mW each) | T19 |
| DRC, LVS and routing | clean | lane: all pass (deck on 38 of 187 windows); engine: deck (287 of 1,431 windows, no marker beyond the stock classes), LVS and routing pass | R15, T19 |
| engine setup | 0 ps or more | +14.2 ps (SS, scan_out[49]; registers +23.3 ps) | T19 |
| engine hold | 0 ps or more | +10.0 ps (FF) | T19 |
| engine clock pins and port registers | within 47 ps of the mean (clk) | 29.7 ps at SS, 10.2 ps at FF; clocks passes (the port_skew_ns figure, 96.7 ps, is the tap_tck domain's, whose bar is 2 ns) | T19 |
| engine clock tree (own check) | clk skew at most 60 ps, lanes within 47 ps | 49.5 ps at SS, 23.2 ps at FF; lanes -22.2 to +0.9 ps against the spine (SS) | T19 (clocks.py) |
| flat setup and hold, six lanes | 0 ps or more | setup +14.2 ps (SS), +30.8 ps in shift; hold +25.1 ps (SS), +10.0 ps (FF) | F8 |
| engine aspect | 1.9 to 2.1 | 1.993 (520.9 x 261.4 um) | T19 |
| channels between lanes | at most 12 um | 7.45 to 7.49 um | T19 (targets.py) |
| SLVT share | at most 35% | lane 0.7%, engine 0.9% of cells | R15, T19 (targets.py) |
| scan chains | 8 per lane, 4 at the top, within 5% | lane 8 x 713 to 714, top 4 x 1,083 to 1,084 | R15, T19 (targets.py) |
| IR drop | lane 0.5%, engine 1.9% (2.4% together) | lane 0.37% VDD, 0.37% VSS; engine 1.44% on each rail at 469.3 mW; together 1.81% on each rail | R15, T19 |
| coverage | 90% lines and branches | engine 99.9% / 99.8%, lane 99.9% / 99.7% | T19, R15 |
| mutants | 85% of 30 | engine 30 of 30 (control 18 of 20), lane 27 of 30 (control 19 of 20) | T19, R15 |

## Status

Closed:
- specification, interface (with the TAP and MBIST register map), design
  review and integration notes (with the repairs' build's insertion
  delays, power and drop);
- reference model, vectors, RTL at full size (release 1.0 at 1e3d972, the
  repairs above at 8019060);
- testbench (12 runs) with coverage above 99% of lines at both levels, and
  checks of the TAP codes and the MBIST status register (the interface note
  says which test exercises each code and bit, and which are not);
- two-rail checker test, four-state Icarus run (tests/fourstate);
- mutant survivors of the release 1.0 build (lane 18, 20, 23 and 94,
  engine 25, 101 and 106), each simulated against the unmutated RTL in the
  bench's 11 runs (runs/lane_route.rst). Five change no engine or lane
  output in any cycle of those runs. Lane 23 and engine 25 change only
  which code word the alarm shows, which the interface leaves free, so no
  bench test was added. In the repairs' sign-off the draws left lane 18,
  20, 23 and 94 and engine 101 and 106 alive (the same sites), and engine
  25 (lane 5's idle count[0] stuck at 0) was caught by test=strides; why
  that run now sees it was not traced;
- lane: grid derived from its current, scan, clock tree with balanced clock
  gates, hold repaired in the flow for every mode with a second hold pass
  in the ECO round, routing, fill, GDS, LEF and Liberty views (one corner a
  session) with the mean register arrival beside each;
- engine: clock trunks from the floorplan, M7 to M9 grid and bump feed
  points sized for six lanes, a buffer at each port, the lanes' scan_en
  pins on a branch of their own, pins three tracks apart, lane pins held to
  the 320 ps slew limit, long nets and lane outputs buffered, and the
  clock-tree check;
- release 1.0 (2f9d906): SIGNOFF PASS at both levels in the make and with
  `--release`, every own check of `make signoff` passing, flat timing
  passing in every mode, and the hand-off views built from that build;
- the seven repairs (RTL at 8019060), each with its bench check, laid out
  once as R15 and T19 and signed off by the clean `make signoff` at
  5bc5cda, every own check passing;
- own checks for flat timing, clock trees, targets, the engine's abstract
  and its Liberty against flat timing (flow/check), and `make signoff`,
  which chains them after sign-off of both levels.

Open (signoff/pending is empty, as locked):
- the lane's mbist_mode synchronizer is not judged by the crossing check,
  because the lane's case analysis holds that port in every mode; the
  lane's Liberty view with its new mbist_mode arc is judged only by the
  engine's sign-off;
- the mends of the MBIST start and the KP_CYCLES_MAX copy change no port
  in the bench, so they have no check of their own; the
  reset_xfer check leaves out the case of 385 broadcast writes;
- T19's global-route repairs after the GRT-0183 resume ran on placement
  estimates (setup -119 ps on global routes after the first pass); the
  routed ECO round closed timing;
- release 1.0's engine Liberty views against flat timing: 1,761 arcs over
  5 ps, up to 82.9 ps (above); its lane views carry the SDC's output load
  twice (up to 35.0 ps late on 216 of 1,900 tables at SS). The release's
  views are not rebuilt;
- lane mutant 23 stays alive, because the interface does not fix which
  code word the alarm shows in each cycle; a check of it would need a model
  of the whole checker tree with its data. The other five survivors were
  simulated on the release 1.0 RTL only, not on the repaired RTL;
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
