# Mythen-FDE

Mythen-FDE is the binary feature descriptor engine of an automotive camera
vision processor. For every keypoint from the detector it fetches a 32x32
patch from the pyramid store, finds the patch's orientation, samples 60
rotated points and compares 512 fixed pairs into a 512-bit descriptor, sent
on an AXI4-Stream port. It is built in ASAP7 for 1.06 GHz as one hardened
lane partition (fde_lane, placed six times) around a spine (fde_engine).

![Routed lane R10 (fill in grey, M4 orange, M5 blue, M6 red)](doc/images/lane_final.png)

![Routed engine T9 with six lanes (lane outlines and M7 straps in green, spine wiring on M4 in orange, M5 in blue); T9 misses setup and slew](doc/images/engine_final.png)

The lane is signed off; the engine and release 1.0 are not. The lane's run
R10, a full rebuild in which every scan chain ends on clk, ended SIGNOFF
PASS in a whole sign-off run: 28 checks pass, with 0.371% of IR drop,
+12.2 ps of setup and +4.9 ps of hold (under the 6 ps meant to stay inside
the lane for flat timing). Its static inputs lane_id and idle_sel, tied at
the engine, are now bounded by one period with no hold check; timed as
clocked inputs they had cost -25.6 ps of setup through hold cells. The engine
built by make on R10's views (T9) routed to 0 violations in 12 passes (T7
had stuck at 2 to 3), but its ECO round ended at -62.1 ps of setup and 14
slew pins in the flow's own view: its repair_design took the kit's HB1xp67
delay cell as a repeater for a 145 um wire to scan_out[10]. The HB cells are
now free only while hold is repaired, at every stage; the engine needs a new
run from placement; its last sign-off run is T6's (in part, on R7's
lane). The layout pictures are R10's lane and T9's engine.

The RTL is frozen at commit 1e3d972. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst) on the RTL
of commit 1e3d972. R10 is the lane built by make from the floorplan with the
flow of a0a4ca6 (the ECO round and final stage with that of 9ed280a); its
whole sign-off run was made on the tree of 5e65827 and wrote the lane rows
of runs/signoff.csv. T9 is the engine flow of 9ed280a on R10's views,
its ECO round made again with c44f97d; sign-off was not run on it, and its
figures are the flow's own extraction. T6 is the engine flow of 16e4e73 on
R7's views, signed off in part (without the deck) on the tree of da79003; T5
is the engine build that wrote the engine rows of runs/signoff.csv. R10 and
T6 figures are sign-off's (extracted parasitics, SS and FF, 5% OCV); F1 is
flow/check/flat_timing.py on T5 and the lane R5.

| target | specification | measured | run |
|---|---|---|---|
| cycles per keypoint without conflicts | at most 150 | 144 | bench test=workload |
| keypoints per microsecond, mix | at least 24 | 29.62 | bench test=mix, six lanes |
| lane setup at 0.943 ns, every mode | 0 ps or more | +12.2 ps (SS) | R10 |
| lane hold, every mode | 0 ps or more (6 ps kept for flat timing) | +4.9 ps (FF) | R10 |
| lane clock pins and port registers | within 47 ps of the mean | 19.8 ps (SS) | R10 |
| lane slew | at most 0.32 ns | 0.298 ns (SS) | R10 |
| lane utilization | 52% | 51.9% at floorplan, 54.9% routed (42,052 cells) | R10 |
| lane outline | 17,530 to 18,250 um2 | 17,924 um2 (164.3 x 109.1 um die) | R10 |
| lane power | | 77.2 mW (TT, workload) | R10 |
| lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks | R10 |
| DRC, LVS and routing | clean | lane: all pass (R10); engine: router 0 (T6, T9), lvs and routing pass (T6), deck not run since T5, which had 3 markers | R10, T9, T6, T5 |
| engine setup | 0 ps or more | T6 +18.3 ps (SS); T9 -62.1 ps (flow SPEF, SS) | T6, T9 |
| engine hold | 0 ps or more | T6 tap mode -28.2 ps (FF), every other mode met (+2.9 ps FF); T9 +9.8 ps (flow SPEF, FF) | T6, T9 |
| engine clock pins and port registers | within 47 ps of the mean | 28.9 ps (SS), 33.4 ps (FF) | T6 |
| engine slew and port buffers | at most 0.32 ns; a buffer at each port | T6 0.448 ns on 3 pins (SS), 112 ports without a buffer; T9 14 pins, 0.635 ns at worst (flow SPEF), a buffer at all 434 ports | T6, T9 |
| flat setup and hold, six lanes | 0 ps or more | setup -126.4 ps (SS); hold -10.5 ps (FF), shift -103.1 ps (SS) | F1 (T5 and R5) |
| engine aspect | 1.9 to 2.1 | 1.992 (520.7 x 261.4 um) | T9 |
| channels between lanes | at most 12 um | 7.66 to 7.71 um | T9 |
| SLVT share | at most 35% | lane 0.5%, engine 1.1% | R10, T9 |
| scan chains | 8 per lane, 4 at the top, within 5% | lane 8 x 711 to 712, top 4 x 1,083 to 1,084 | R10, T9 |
| IR drop | lane 0.5%, engine 1.9% (2.4% together) | lane 0.371% VDD, 0.375% VSS (R10); engine 1.44% on each rail at 468.8 mW (T6); together 1.81% VDD, 1.82% VSS | R10, T6 |
| coverage | 90% lines and branches | engine 99.9% / 99.6%, lane 99.9% / 99.7% | CI, R10 |
| mutants | 85% of 30 | engine 29 of 30, lane 26 of 30 | T5, R10 |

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
  corner a session), every scan chain ending on clk, the static inputs
  bounded with no hold check, and SIGNOFF PASS in R10's whole sign-off run
  (a full rebuild by make; targets.py passes on it);
- engine: clock trunks from the floorplan, M7 to M9 grid and bump feed
  points sized for six lanes (sign-off's ir 1.44% on T6), a buffer at each
  port, routed to 0 router violations on R7's views (T6) and on R10's (T9,
  12 passes), final database, GDS and layout picture (T9), targets.py
  passing on T9;
- hand-off views (`make views`: GDS, LEF, Liberty at three corners, netlists,
  SPEF, SDC of every mode and a traced scan chain definition), tried on the
  lane and on a placed engine;
- netlist simulations (tests/netlist) with their bad cases on R7's and T6's
  final netlists, the engine's broken-chain cases included;
- own checks for flat timing, clock trees, targets, the engine's abstract
  and its Liberty against flat timing (flow/check), and `make signoff`,
  which chains all of them.

Open (each failing sign-off item has its row in signoff/pending):
- engine: T9 (on R10's views) ends its ECO round at -62.1 ps of setup and 14
  slew pins in the flow's own view, caused by the round's repair_design
  taking the HB1xp67 delay cell as a repeater on the 145 um wire from a
  lane's scan_out pin to scan_out[10], and by long spine nets to lane pins.
  The HB cells are now free only during hold repair (every stage); the
  engine needs a run from placement on that flow, then a whole sign-off run.
  The last sign-off figures are T6's (R7's lane): tap-mode hold -28.2 ps at
  FF, 3 slew pins and 112 ports without a buffer. The deck has not run on
  the engine since T5 (3 markers then), and the engine's levels check needs
  an engine signed off on R10;
- lane: hold margin +4.9 ps at FF (R10), under the 6 ps kept for flat timing;
  flat timing has not run on R10 (it needs an engine final netlist that
  meets timing);
- the lane stages now read the new constraints of lane_id and idle_sel, so
  a clean `make` rebuilds the lane: R10 is the lane of the flow before that
  change, signed off against the new constraints;
- release 1.0: not made; it needs one `make signoff` of a clean checkout
  after the items above. A clean `make signoff` takes about 7 hours on this
  machine (the lane about 2.5, the engine about 2, the sign-off runs and own
  checks the rest), longer than one session.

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
even after another has failed. On this machine it passed in 19.1 minutes at
commit f9c1666 on a clean clone, beside a lane flow run on 8 threads and the
engine's ECO round on 6 (14.6 minutes at d2e03d7 beside the ECO round on 10
threads, 12.1 minutes at a0a4ca6 beside a lane flow run on 6 threads).

Other targets: `make gds-lane`, `make gds-engine`, `make eco-lane`,
`make views` (hand-off views of both levels into build/lane/handoff and
build/engine/handoff), `make timing-model-engine`, `make netsim-lane`,
`make netsim-engine`, `make fourstate`, `make pictures` and `make signoff`,
which builds both levels from a clean checkout to GDS, runs signoff whole on
each and then every own check (netlist simulations, four-state run, targets,
clock trees, flat timing). The clock-tree and flat timing scripts read the
flow's SPEFs, since sign-off's use '|' as divider and their names are not
found in those sta sessions. `build/` may be a link to a cache folder.
