# Mythen-FDE

Mythen-FDE is the binary feature descriptor engine of an automotive camera
vision processor. For every keypoint from the detector it fetches a 32x32
patch from the pyramid store, finds the patch's orientation, samples 60
rotated points and compares 512 fixed pairs into a 512-bit descriptor, sent
on an AXI4-Stream port. It is built in ASAP7 for 1.06 GHz as one hardened
lane partition (fde_lane, placed six times) around a spine (fde_engine).

![Routed engine T13 of the release build, six lanes (lane outlines and M7 straps in green, spine wiring on M4 in orange, M3 and M5 in blue)](doc/images/engine_final.png)

## Release 1.0

Release 1.0 is **not signed off**. Its clean build, one `make signoff` of
a clean checkout at commit **2f9d906** (runs/release.rst), has no clean
engine: the lane (run R14) came out identical to R13 and passes `signoff
run --release` (SIGNOFF PASS, 29 checks), and the engine (run T15, with
the lanes' scan_en on a branch of its own) routed with no violation at
setup +20.38 ps and hold +2.79 ps (flow figures), but its ECO round's
detailed route left 275 spacing violations between clock nets and the
rails. Flat timing of T15 passes in every mode (F6). The make's sign-off
of T15 had not ended when this README was written. The figures of the
targets table below come from the earlier release build at commit
**cc674ee** unless a row names another run.

- Earlier build at cc674ee: one `make signoff` in a build folder that a
  first `make signoff` of a clean checkout had filled (started at 4a4b188,
  brought forward through f709c26 to cc674ee by make's content sums; lane
  run R13, engine run T13). Sign-off in that make, with `--record`: lane
  SIGNOFF PASS (28 checks), engine SIGNOFF PASS (29 checks); runs/signoff.csv
  holds their figures. `signoff run --release`: lane SIGNOFF PASS (29
  checks), engine SIGNOFF PASS (30 checks), record and lock included.
- Own checks of that make: netlist scan and MBIST simulations of both
  levels on the final netlists (52 chains, 60 macros, every bad case
  failing as it must), four-state run, targets.py and clocks.py of both
  levels pass; **flat timing fails** (run F5): setup -54.4 ps at SS in
  shift mode, from scan_en into lane 2's ring_clk registers. Hold passes
  flat in every mode.
- Hand-off views (`make views`) were built from that build and their
  abstract and scan-definition checks pass; the engine's Liberty against
  flat timing (`make timing-model-engine`) fails (below). Its must-fail
  copy, which the recipe skipped after the failure, was run by hand on that
  build and failed as it must.

Open at release 1.0 (each failing own check has its row in signoff/pending):
- the clean build's engine (T15): its ECO round's detailed route held 275
  violations (M1 and M2 spacing between the roots of the clock-gate
  subtrees or the trunk's tap nets and VDD or VSS) through 64 passes and
  two leftover tries. A router session that reads T15's routed wires back
  finds 252 of them with no change at all, and none in the first 70% of
  its first pass with the clock nets' non-default rule taken off, so the
  round now takes that rule off before its detailed route
  (flow/engine/eco.tcl, after 2f9d906). Trial T16 of the changed round on
  T15's routed database routed clean in four passes (setup +20.29 ps, hold
  +9.48 ps, flow figures); a new clean build with it is still to be run;
- flat timing on the cc674ee build (F5) missed shift setup by 54.4 ps at
  SS, from scan_en into lane 2's ring_clk registers, which the spine had
  reached through 26 chained BUFx16f repair buffers. The flow at 2f9d906
  gives the six lane scan_en pins a net of their own from the port buffer,
  and flat timing of T15 (run F6, by hand beside the make) passes in every
  mode: setup +17.5 ps (SS, func), +26.3 ps in shift, hold +9.2 ps (FF).
  F6 times T15 as routed, with the ECO round's 275 violations in its wires;
- the engine's Liberty views against flat timing (`make
  timing-model-engine` on T13): 1,759 arcs more than 5 ps optimistic over
  the three corners, outputs up to 73.4 ps (scan_out[4] late) and input
  setup up to 50.9 ps (scan_en) and 7.6 ps on other inputs.
  write_timing_model gives one delay per arc, about 25 ps over its own
  session's timing on the spine path that was traced, and the late misses
  are all on scan_out. The integration notes give the figures, and the
  chip's analysis should time the engine's ports flat.

## Targets and results

Figures are sign-off's (extracted parasitics, SS and FF, 5% OCV) from the
release build at cc674ee on the RTL of 1e3d972 (lane R13 and engine T13
from the make's sign-off runs), except the flat timing row, which is
flow/check/flat_timing.py on the clean build at 2f9d906 (F6, engine T15
with lane R14, whose products equal R13's).

| target | specification | measured | run |
|---|---|---|---|
| cycles per keypoint without conflicts | at most 150 | 144 | bench test=workload (T13's run) |
| keypoints per microsecond, mix | at least 24 | 29.62 | bench test=mix, six lanes (T13's run) |
| lane setup at 0.943 ns, every mode | 0 ps or more | +12.6 ps (SS) | R13 |
| lane hold, every mode | 0 ps or more (6 ps kept for flat timing) | +15.0 ps (FF) | R13 |
| lane clock pins and port registers | within 47 ps of the mean (clk, functional modes) | 24.0 ps at SS, 24.2 ps at FF (the port_skew_ns figure, 40.4 ps, is shift mode's, whose bar is 500 ps) | R13 |
| lane slew | at most 0.32 ns | 0.286 ns at worst (SS); electrical passes | R13 |
| lane utilization | 52% | 51.9% at floorplan, 54.9% routed (42,137 cells) | R13 |
| lane outline | 17,530 to 18,250 um2 | 17,924 um2 (164.3 x 109.1 um die) | R13 |
| lane power | | 77.25 mW (TT, workload) | R13 |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS (make: 28 checks; --release: 29) | R13 |
| engine sign-off | SIGNOFF PASS | SIGNOFF PASS (make: 29 checks; --release: 30) | T13 |
| engine power | | 469.0 mW (TT, workload, lanes at 77.25 mW each) | T13 |
| DRC, LVS and routing | clean | lane: all pass; engine: deck (287 of 1,431 windows, no marker beyond the stock classes), LVS and routing pass | R13, T13 |
| engine setup | 0 ps or more | +16.1 ps (SS) | T13 |
| engine hold | 0 ps or more | +10.2 ps (FF) | T13 |
| engine clock pins and port registers | within 47 ps of the mean (clk) | 20.9 ps at SS, 12.2 ps at FF; clocks passes (the port_skew_ns figure, 96.9 ps, is the tap_tck domain's, whose bar is 2 ns) | T13 |
| engine clock tree (own check) | clk skew at most 60 ps, lanes within 47 ps | 54.2 ps at SS, 30.0 ps at FF; every lane within its window | T13 (clocks.py) |
| flat setup and hold, six lanes | 0 ps or more | setup +17.5 ps (SS), +26.3 ps in shift; hold +21.2 ps (SS), +9.2 ps (FF); on T15 with its ECO route not clean (F5 on T13: shift setup -54.4 ps) | F6 |
| engine aspect | 1.9 to 2.1 | 1.992 (520.7 x 261.4 um) | T13 |
| channels between lanes | at most 12 um | 7.66 to 7.71 um | T13 |
| SLVT share | at most 35% | lane 0.5%, engine 0.9% | R13, T13 |
| scan chains | 8 per lane, 4 at the top, within 5% | lane 8 x 711 to 712, top 4 x 1,083 to 1,084 | R13, T13 |
| IR drop | lane 0.5%, engine 1.9% (2.4% together) | lane 0.37% VDD, 0.46% VSS; engine 1.44% on each rail at 469.0 mW; together 1.81% VDD, 1.90% VSS | R13, T13 |
| coverage | 90% lines and branches | engine 99.9% / 99.6%, lane 99.9% / 99.7% | T13, R13 |
| mutants | 85% of 30 | engine 29 of 30 (control 18 of 20), lane 27 of 30 (control 19 of 20) | T13, R13 |

## Status

Closed:
- specification, interface (with the TAP and MBIST register map), design
  review and integration notes (with the release build's insertion delays,
  power and drop);
- reference model, vectors, RTL at full size, frozen at 1e3d972;
- testbench (11 runs) with coverage above 99% of lines at both levels, and
  checks of the TAP codes and the MBIST status register (the interface note
  says which test exercises each code and bit, and which are not);
- two-rail checker test, four-state Icarus run (tests/fourstate);
- mutant survivors (lane 18, 20, 23 and 94, engine 25, 101 and 106), each
  simulated against the unmutated RTL in the bench's 11 runs
  (runs/lane_route.rst). Five change no engine or lane output in any cycle
  of those runs. Lane 23 and engine 25 change only which code word the
  alarm shows, which the interface leaves free, so no bench test was added.
  `signoff run --only bench,mutants -j 4` of both levels at 2f9d906 drew
  the same mutants and read the figures of the table again;
- lane: grid derived from its current, scan, clock tree with balanced clock
  gates, hold repaired in the flow for every mode with a second hold pass
  in the ECO round, routing, fill, GDS, LEF and Liberty views (one corner a
  session) with the mean register arrival beside each, and SIGNOFF PASS in
  the release build's sign-off run and in its `--release` run;
- engine: clock trunks from the floorplan, M7 to M9 grid and bump feed
  points sized for six lanes, a buffer at each port, pins three tracks
  apart, lane pins held to the 320 ps slew limit, long nets and lane outputs
  buffered on their global routes; SIGNOFF PASS in the release build's
  sign-off run, and the clock-tree check passes (the spine's 61.5 ps of
  skew in T11 is 54.2 ps in T13);
- hand-off views (`make views`: GDS, LEF, Liberty at three corners,
  netlists, SPEF, SDC of every mode and a traced scan chain definition),
  built from the release build;
- netlist simulations (tests/netlist) with their bad cases, which pass on
  the release build's final netlists;
- own checks for flat timing, clock trees, targets, the engine's abstract
  and its Liberty against flat timing (flow/check), and `make signoff`,
  which chains them after sign-off of both levels.

Open (each failing own check has its row in signoff/pending):
- flat timing passes on T15 (F6), whose ECO route is not clean, and has
  not run on a signed-off engine (see Release 1.0);
- the engine's Liberty views against flat timing (1,759 arcs over 5 ps
  optimistic on T13, up to 73.4 ps). The recipe now runs the check's
  must-fail copy whatever the comparison gives;
- the lanes' Liberty views carry no OCV derate on their setup arcs (152.4 ps
  optimistic on scan_en to ring_clk at SS against flat timing), which the
  engine's own timing and sign-off take as they are;
- release: the clean build at 2f9d906 stopped short of the engine's
  sign-off in the ECO round's detailed route (see Release 1.0); its engine
  sign-off, own checks and `signoff run --release` of the engine are still
  to be made;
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
even after another has failed. On this machine it passed in 20.0 minutes
at commit e93c265 on a clean clone, beside two engine sign-off runs (20.5
minutes at b555d04 beside the release build's engine route, 13.3 minutes
at 3184a0f beside a scratch engine route on 6 threads).

Other targets: `make gds-lane`, `make gds-engine`, `make eco-lane`,
`make views` (hand-off views of both levels into build/lane/handoff and
build/engine/handoff), `make timing-model-engine`, `make netsim-lane`,
`make netsim-engine`, `make fourstate`, `make pictures` and `make signoff`,
which builds both levels from a clean checkout to GDS, runs signoff whole on
each with `--record` (the engine's in the background beside the lane's and
the own checks) and then every own check (netlist simulations, four-state
run, targets, clock trees, flat timing). The clock-tree and flat timing scripts read the
flow's SPEFs, since sign-off's use '|' as divider and their names are not
found in those sta sessions. `build/` may be a link to a cache folder.
