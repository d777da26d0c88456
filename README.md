# Mythen-FDE

Mythen-FDE is the binary feature descriptor engine of an automotive camera
vision processor. For every keypoint from the detector it fetches a 32x32
patch from the pyramid store, finds the patch's orientation, samples 60
rotated points and compares 512 fixed pairs into a 512-bit descriptor, sent
on an AXI4-Stream port. It is built in ASAP7 for 1.06 GHz as one hardened
lane partition (fde_lane, placed six times) around a spine (fde_engine).

![Routed lane (fill in grey, M4 orange, M5 blue, M6 red)](doc/images/lane_final.png)

The design is not signed off. The lane is routed, has its GDS and views,
and has had one whole sign-off run (verdict below). The engine is in
detailed routing on the lane views; it has no GDS and no whole sign-off run
yet.

The RTL is frozen at commit 1e3d972. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Figures come from the runs named in the last column (runs/runs.rst) on the
RTL of commit 1e3d972; the lane layout (R5) was built by the lane flow as it
stands since commit fc8ea30, and the engine runs by the flow of commit
07c10c9. Lane figures marked R5 are from the whole sign-off run
of the routed lane (extracted parasitics, SS and FF, 5% OCV); engine figures
are flow estimates at global route (T3).

| target | specification | measured | run |
|---|---|---|---|
| cycles per keypoint without conflicts | at most 150 | 144 | bench test=workload |
| keypoints per microsecond, mix | at least 24 | 29.62 | bench test=mix, six lanes |
| lane setup at 0.943 ns, every mode | 0 ps or more | +6.7 ps at SS (func, capture); mbist +9.6 ps | R5 |
| lane hold, every mode | 0 ps or more | -1.6 ps (func FF, 1 endpoint); -144 ps (shift, 181 crossing endpoints) | R5 |
| engine setup | 0 ps or more | -91.1 ps (estimate) | T3 |
| engine hold | 0 ps or more | -17.0 ps (estimate) | T3 |
| lane utilization | 52% | 51.9% placed, 54.8% routed | R5 |
| lane outline | from 52% at freeze | 164.3 x 109.1 um die (core 163.2 x 108.0) | R5 |
| engine aspect | 1.9 to 2.1 | 1.99 (520.7 x 261.4 um) | T3 |
| channels between lanes | at most 12 um | 7.98 um | T3 |
| SLVT share | at most 35% | lane 0.6%, engine 1.2% | R5, T3 |
| scan chains | 8 per lane, 4 at the top, within 5% | lane 8 x 711 to 712, top 4 x 1,083 | R5, E3 |
| lane DRC and routing | clean | router 0; sign-off routing and LVS pass; sign-off DRC passes (deck on 38 of 187 windows) | R5 |
| lane IR drop | at most 0.5% | not measured (workload setting, see pending) | R5 |
| coverage | 90% lines and branches | engine 99.9% / 99.6%, lane 99.9% / 99.7% | CI |
| mutants | 85% of 30 | engine 29 of 30, lane 25 of 30 | CI |

## Status

Closed:
- specification, interface, design review (with R3-1 and R3-2 from this
  pass) and integration notes;
- reference model, vectors, RTL at full size, frozen at 1e3d972;
- testbench (11 runs) with coverage above 99% of lines at both levels;
- two-rail checker test, four-state Icarus run (tests/fourstate);
- lane: scan, clock tree with balanced clock gates, routing, fill, GDS,
  LEF and Liberty views (one corner a session), one whole sign-off run;
- lane netlist simulations on the final netlist: scan shift through all 8
  chains and MBIST of all 10 macros with a planted fault (tests/netlist);
- own checks for flat timing, clock trees and targets (flow/check), and
  `make signoff`, which chains all of them.

Open (each failing sign-off item has its row in signoff/pending):
- engine detailed routing, GDS, whole sign-off run, flat timing and the
  engine netlist simulations;
- lane timing: one hold endpoint at FF (-1.6 ps), shift-mode hold on the
  clk-ring_clk crossings (no exception for them in shift.sdc yet), and 13
  slew pins on one net; the ECO scripts have not run;
- lane power and IR: the workload ran ring_clk at 2 ns; the configuration now
  gives it 8 ns, not yet rerun whole; gate-level MBIST run (fault planting by
  name, fixed in the model, not rerun);
- lane mutants: 25 of 30 caught, against a bar of 85%.

## Use

Tools: the installed `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout's Python module and Python 3. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    make ci

It runs, side by side: signoff's lock, design, bench, mutants and coverage
checks of both levels; the lane through global placement with the floorplan
check and an early constraint run; an early run on the engine's synthesized
netlist; the model and two-rail checker tests; and the four-state run with
its must-fail case. On this machine it took 37 minutes at commit 07c10c9.

Other targets: `make gds-lane`, `make views-lane`, `make gds-engine`,
`make netsim-lane`, `make netsim-engine`, `make fourstate`, `make pictures`
and `make signoff`, which builds both levels from a clean checkout to GDS,
runs signoff whole on each and then every own check (netlist simulations,
four-state run, targets, clock trees, flat timing). `build/` may be a link
to a cache folder.
