# Mythen-FDE

Mythen-FDE is the binary feature descriptor engine of an automotive camera
vision processor. For every keypoint from the detector it fetches a 32x32
patch from the pyramid store, finds the patch's orientation, samples 60
rotated points and compares 512 fixed pairs into a 512-bit descriptor, sent
on an AXI4-Stream port. It is built in ASAP7 for 1.06 GHz as one hardened
lane partition (fde_lane, placed six times) around a spine (fde_engine).

![Placed engine: six lanes in two mirrored rows about the spine](doc/images/engine_placed.png)

The design is not signed off. The engine flow ends at detailed placement.
The lane has a repaired clock tree, but its global route overflows after
hold repair (run R3), so no level has routing, GDS or a whole sign-off run
yet.

## Targets and results

Placement figures come from the runs named in the last column
(runs/runs.rst), made on the RTL of commit 9e4b81f; the bench figures were
repeated on commit 1525e13. Placed timing is at SS with ideal clocks.

| target | specification | measured | run |
|---|---|---|---|
| cycles per keypoint without conflicts | at most 150 | 144 | bench test=workload |
| keypoints per microsecond, mix | at least 24 | 29.62 | bench test=mix, six lanes |
| clock period | 0.943 ns | placed WNS 0 ps, every mode, both levels | P3, E3 |
| lane utilization | 52% | 51.4% | P3 |
| engine aspect | 1.9 to 2.1 | 1.99 (520.4 x 261.4 um) | E3 |
| channels between lanes | at most 12 um | 7.98 um | E3 |
| SLVT share | at most 35% | lane 0%, engine 0.1% | P3, E3 |
| scan chains | 8 per lane, 4 at the top, within 5% | lane 8 x 703 to 704, top 4 x 1,083 | P3, E3 |
| placed cells | about 223,000 | 6 x 37,606 + 16,408 = 242,044 | P3, E3 |
| N_LANES | 6 or 8, nearer 223,000 | 6 (eight would give 318,847) | P3, E3 |
| lane hold at FF after the clock tree | 0 ps or more | +3.6 ps (5,203 hold buffers) | C1 |
| lane global route overflow | 0 | 102 after hold repair | R3 |
| routing, DRC, LVS, IR, power | limits files | not run | |

## Status

Closed:
- specification (doc/specification.rst), interface (doc/interface.rst),
  design review (doc/design_review.rst) and integration notes;
- reference model (model/) and vectors (tests/cases/);
- RTL of every unit of the lane and the spine at full size (rtl/);
- testbench (tb/fde_tb.sv), eleven runs, passing on the RTL;
- two-rail checker fault-injection test (tests/tworail);
- per-mode constraints and the flow through detailed placement of both
  levels, with a floorplan check (flow/check_floorplan.py).

Open (each with its row in signoff/pending):
- lane mutants: 25 of 30 caught, against a bar of 85% (engine 29 of 30);
- engine clock tree, routing of both levels (the lane's global route
  overflows after hold repair), GDS, views from a routed lane, the ECO
  scripts (written, never run), and every layout, deck, timing and netlist
  check of sign-off;
- coverage, gate-level simulation, flat timing, the scan shift and MBIST
  netlist simulations and the four-state run.

## Use

Tools: the installed `signoff` command (the project's sign-off), Yosys with
read_slang, OpenROAD, Verilator, KLayout's Python module and Python 3. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs:

    make ci

It runs, side by side: signoff's lock, design, bench and mutants checks of
both levels; the lane through global placement with the floorplan check and
an early constraint run; an early run on the engine's synthesized netlist;
and the model and two-rail checker tests.

Other targets: `make place-lane`, `make place-engine` (each through detailed
placement, with timing reports in build/LEVEL/reports), `make views-lane`
and `make check-floorplan`. `build/` may be a link to a cache folder.
