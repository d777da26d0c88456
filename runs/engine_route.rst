Engine clock tree and routing, runs T1 to T3
============================================

The engine was placed again on the lane views written from the lane's global
route (run R4), since the routed lane was not ready. Those views put the lane
clk insertion at 304 to 405 ps at SS (midpoint 355 ps) and ring_clk at 152 to
180 ps. Each stage loads SS and FF in one session, so setup is repaired at SS
and hold at FF. Figures are estimates on placement or global-route
parasitics, with typical-only SRAM views inside the lane views.

T1: lanes on the tree builder's macro tree
------------------------------------------

TritonCTS put the six lane clock pins and the 29 spine clock gates on one
macro tree and balanced the spine registers to the lanes' insertion. It did so
with a chain of delay buffers ahead of the register tree, which put the spine
registers at 700 to 915 ps, and the gates up to 280 ps late::

  ARR 866.4 u_fetch/rsp_pixels[94]$_DFF_P_/CLK
  ARR 914.7 u_alarm/alarm[1]$_SDFF_PN0_/CLK
  [INFO RSZ-0032] Inserted 3044 hold buffers.
  all modes: worst setup -193.7 ps, worst hold 7.1 ps

The hold buffers sit on the port buses (pyr_rsp_data, kp_data), whose
minimum input delay is 0 ps at the mean arrival. The spine had no room for
them, and global routing overflowed on M6 (``Total ... 32 / 31 / 4681``,
``GRT-0116``).

T2: a net of their own for the lane pins
----------------------------------------

The lane clock pins now leave their nets before the tree is built. The spine
tree alone has a register mean of 526 ps, and the gate balancing brings every
gate within 11.5 ps of it. Each clock then gets a BUFx24 root at its port,
repeaters from ``repair_clock_nets``, and BUFx4 delay cells, until every lane
pin leads the spine mean by the lane insertion. The trunk from the south
edge to the lane pins took up to 388 ps (clk) and 548 ps (ring_clk), so the
spine root got six and fifteen delay cells::

  blocks clk round 9: register mean 678.2 ps, pin target 323.7 ps, latest pin 338.6 ps, 0 buffers
  blocks ring_clk round 15: register mean 572.7 ps, pin target 406.9 ps, latest pin 420.9 ps, 0 buffers
  [INFO RSZ-0032] Inserted 3261 hold buffers.
  all modes: worst setup -99.4 ps, worst hold 8.0 ps

A second tree-builder call on the lane net stopped with CTS-0065 (a wire
longer than its tables), hence the repeaters.

T3: hold repaired once, on routed wires
---------------------------------------

At global route the 3,261 hold buffers of T2 had chains with 800 ps slews,
since legalization had spread them, and the worst setup path read -6.3 ns.
The global-route stage now removes them (``Removed 2752 buffers``), routes,
and repairs hold once with the kit's HB delay cells allowed. At an adjustment
of 0.15 the route had no overflow (13.6% usage). Hold repair stopped at
-19 ps on the pyr_rsp_data inputs, where setup leaves no room.

==================  ===========  ===========  ===========
figure              T1 (cts)     T2 (cts)     T3 (grt)
==================  ===========  ===========  ===========
spine clk mean      838 ps       678 ps       678 ps
setup WNS (SS)      -193.7 ps    -99.4 ps     -91.1 ps
setup TNS (SS)      -4,125 ps    -986 ps      -769 ps
hold WNS (FF)       7.1 ps       8.0 ps       -17.0 ps
hold buffers        3,044        3,261        24 and 63 resized
GRT overflow        4,681        not run      0
cells               21,586       20,633       19,419
==================  ===========  ===========  ===========

Not run or not checked
----------------------

- The setup misses were not analysed path by path beyond the first ones (the
  scan_out and pyr_req_valid outputs and the pyr_rsp_data inputs).
- The engine was built on lane views of the lane's global route. The routed
  lane's views give 273 to 368 ps for clk (midpoint 320 ps), 35 ps less than
  the tree was balanced to; sign-off and flat timing use the routed views.

T4: detailed route, not finished
--------------------------------

Detailed routing of T3 started at 14:04 on 6 threads, beside the lane's
sign-off run and CI. Its violation count after each pass fell as below, and
the run was still in its fifth optimization pass, at about ten violations,
when this record was written. The engine therefore has no routed database,
GDS, final netlist or SPEF in this pass, and neither its whole sign-off run,
flat timing nor the engine netlist simulations have run::

  [INFO DRT-0199]   Number of violations = 12189.
  [INFO DRT-0199]   Number of violations = 3017.
  [INFO DRT-0199]   Number of violations = 1990.
  [INFO DRT-0199]   Number of violations = 310.
  [INFO DRT-0199]   Number of violations = 186.
  [INFO DRT-0199]   Number of violations = 78.
  [INFO DRT-0199]   Number of violations = 35.
  [INFO DRT-0199]   Number of violations = 20.

The session stop ended T4 in its twelfth pass, at four violations.

T5: detailed route to the end, final database and GDS
-----------------------------------------------------

T5 is the detailed route of T3 again, on 10 threads with the machine to itself
for most of the run. Its violation counts repeat T4's pass for pass, and the
router reached zero in its 27th pass after 1 h 26 min::

  12189 3017 1990 310 186 78 35 20 20 6 4 4 3 3 2 2 2 8 2 2 2 2 2 2 2 2 0
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  all modes: worst setup -99.6 ps, worst hold -21.5 ps

The figures on the last line are the flow's, with its own extraction and the
mode pins free. The final stage then wrote the DEF, the netlist, the SPEF and
the scan chain definition (4 spine chains of 1,083 and 1,084 flops and the
lane chains through every copy). flow/check/targets.py engine passes on the
final database: SLVT 1.2% of cells, aspect 1.992, channels 7.66 to 7.71 um,
33.0% of M7 tracks in 84 reserved bands with no signal wire in them, scan
chains within 0.1% and one lockup latch.

The whole sign-off run (``signoff run signoff/engine.toml --record``, 119.5
minutes at -j 6, DRC taking most of it) ended ``SIGNOFF FAIL`` with 21 checks
passing, among them structure, equiv, rtl, placement, grid, power, ir,
routing, corners, parasitics, bench, coverage, gatesim (22 of 22), mutants
(29 of 30), sdc, constrained and exceptions. It wrote runs/signoff.csv. The
misses, each with its row in signoff/pending:

============  =====================================================================
check         result of T5
============  =====================================================================
slack         setup -126.4 ps at SS on 100 endpoints, all pyr_rsp_data inputs
              into u_fetch/rsp_pixels; output setup -17.4 ps at scan_out[18];
              hold -9.0 ps at FF (13 endpoints); shift hold -103.1 ps at SS
              (scan_in to SI) and -50.5 ps at scan_out[7]
electrical    33 pins over the 0.32 ns slew limit at SS, worst 0.538 ns
clocks        two alarm port registers 102.9 ps from the mean at SS (47 ps)
lvs           2 shorts at lane edges: scan_in[17] into g_lane[5], VDD into
              g_lane[0] and g_lane[3]
macros        the lane LEF in the database (global-route views) differs from
              the routed lane's in 12 places
drc           3 markers in M5.AUX.3 and M6.S.2 near (6.5, 111.5) um
crossings     the scan_out chain ends and the tap mode's reset bypass were not
              listed; with the entries added, ``--only crossings`` passes (17
              of 17)
levels        the lane's whole run R5 ends FAIL
record        the stale pending row engine:record, now removed
============  =====================================================================

The LVS shorts and the LEF differences share one cause: the engine was
placed and routed on the lane's global-route views, and the routed lane's
obstructions differ from them. The engine is to be rebuilt on the routed
lane's views, which also changes the lane insertion that its tree is
balanced to (320 ps at the midpoint instead of 355 ps).

Own checks on the T5 layout, with the flow's SPEF (sign-off's SPEFs use '|'
as divider, and their names were not found in the sta sessions):

- flow/check/clocks.py engine: one miss, lane 3's clk 47.3 ps before the
  spine at SS (47 ps allowed); clk insertion 644 to 937 ps at SS with 193 ps
  skew over 4,159 spine registers.
- flow/check/flat_timing.py (run F1, both final netlists, every lane copy,
  28 minutes): setup -126.4 ps at SS, hold -10.5 ps at FF at lane 0's
  weights[66] (-1.6 ps in the lane alone), shift hold -103.1 ps at SS and
  -65.1 ps at FF in the spine. Every lockup latch holds in shift, +17.3 ps at
  FF in each lane and +21.4 ps in the spine.
- make netsim-engine on the final netlists (8 minutes): scan shift through
  all 52 chains at three clock skews, MBIST of all 60 macros with a planted
  fault setting only its own bit, and the bad MBIST case fails.

Note that the T5 layout cannot be rebuilt exactly from the repository: its
placement used lane views written from the lane's global-route database by a
script kept outside it, and its clock-tree database came from a trial run of
flow/engine/cts.tcl. From a clean checkout, make builds the engine on the
routed lane's views.

Engine grid: estimates G1 to G7
-------------------------------

T5's sign-off IR check passed with power_mw = 6.0, the spine alone, because
the lanes' power was not counted. With six lanes at the lane's workload power
(77.4 mW, run S1) the engine draws about 470 mW, 3.5 W/mm2, and the grid was
resized for that current (specification, Engine power grid).

The figures below are estimates from our own script, flow/engine/ir.tcl, and
not from sign-off's ir check. The script reads a database with the TT views,
gives every lane instance 77.4 mW (``set_pdnsim_inst_power``), gives M8 and M9
the extraction rules' 8.4e-3 and 8.9e-3 (``set_layer_rc``), turns every point
of signoff/engine.bumps.toml into a 0.1 um source square on M9 and runs
``analyze_power_grid`` on VDD and VSS at 0.70 V::

  BUILD=... THREADS=1 LANE_MW=77.4 ODB=.../placed.odb openroad -exit flow/engine/ir.tcl

On a grid database (``LANES_ONLY=1``) the spine cells are left out, 464 mW in
all. On the placed database they count with STA's default activity, 482 mW
in all. G1 to G6 are on a scratch engine built by the flow in T5's floorplan
(520.7 x 261.4 um) on lane views written from the lane's placed database,
without SPEF.

====  ========================================  =====================  =========  ==========  ==========
run   grid                                      sources                database   VDD         VSS
====  ========================================  =====================  =========  ==========  ==========
G1    previous                                  one point a bump       grid       4.76%       5.00%
G2    previous                                  pad, centred arrays    grid       3.21%       3.21%
G3    new M8 and M9, previous M7                pad, centred arrays    grid       1.88%       2.55%
G4    new                                       pad, centred arrays    grid       1.69%       1.74%
G5    new                                       pad, centred arrays    placed     1.70%       1.75%
G6    new                                       pad, from core corner  grid       1.75%       1.73%
G7    new                                       pad, centred arrays    grt        1.70%       1.75%
====  ========================================  =====================  =========  ==========  ==========

The previous grid had M8 straps of 1.2 um every 6 um, M9 straps of 1.6 um
every 12.5 um and one M7 strap of each net a band period. G1 used its bump
file, one point on the nearest M9 strap for each of 55 VDD and 50 VSS bumps.
Pad sources are points 4 um apart on every M9 strap of the net under a
16 um pad. Centred arrays give 66 VDD and 50 VSS bumps, and G6 starts both
arrays 12.5 um from the core corner instead (55 VDD, 50 VSS). G7 is the
global-route database of the second scratch engine below, with its clock tree
and repair cells (486 mW). The limit is 1.9%. G5's report::

  Total power      : 4.82e-01 W
  Worstcase IR drop: 1.19e-02 V
  Percentage drop  : 1.70 %
  Total power      : 4.82e-01 W
  Worstcase IR drop: 1.22e-02 V
  Percentage drop  : 1.75 %

The worst node is always a lane's, and PSM draws a lane's current at the
middle of each of its M6 pins. That concentration, not the mesh, sets most of
the figure. On G4's database, making M6 100 times less resistive gave 1.6 and
1.7 mV, against 11.8 and 12.2 mV. Making M8 and M9 ten times less resistive
gave 4.9 and 5.5 mV, and the V6 to V8 cuts 100 times less, 9.2 and 9.6 mV.
Moving the M7 straps so that one of each net lies 0.37 um from the lanes'
middle took VSS from 2.55% (G3, 1.27 um away) to 1.74% (G4). The spine cells
add under 0.1 mV (G4 against G5). A sheet model of the mesh with the lane
current spread over the lane gives about 0.35% (specification).

Routing with the new grid
~~~~~~~~~~~~~~~~~~~~~~~~~

The new grid takes more of M7. A plain ``global_route`` at an adjustment of
0.15 on the scratch placed databases counted 154,266 M7 resources against
276,423 with the previous grid, used 1.2% and 0.7% of them, and had no
overflow with either grid. The flow's cts and grt
stages then ran once on a second scratch engine, placed on lane views written
from the lane's global-route database (the placed lane has no clock tree, and
its views gave a 1.5 ns clock path). Global routing again had no overflow
(13.75% usage, M7 at 0.18%), and the stage ended at -85.9 ps setup and
-17.3 ps hold, near T3's -91.1 ps and -17.0 ps. On the placed-lane views the
grt stage had stopped in incremental routing during repair_timing with
``GRT-0229 Vertical edge usage exceeds the maximum allowed ... usage=65535``,
at -6.4 ns setup, and the previous grid's cts stage on the same views ran out
of hold buffers (RSZ-0060), so the two grids were not compared there.

T5's three DRC markers
~~~~~~~~~~~~~~~~~~~~~~

The markers lie at the ends of engine supply shapes inside the west lanes.
The lane abstract obstructs M1 to M6 only from 0.54 um inside its outline, so
pdngen kept the core's straps in that margin: in the scratch grid database of
the previous script, the VDD M5 strap at x = 6.372 to 6.492 um runs the full
height through lanes 0 and 3 (which start at x = 6.192 um), and the core's M6
straps end on it at x = 6.492 um, among them the VDD strap at y = 111.993 to
112.281 um. M5.AUX.3 (an M5 bend) at (6.49, 111.01) um lies on that strap's
east edge, where an M5 shape of the lane that touches it makes a bend. M6.S.2
(40 nm between M6 tips) at (6.49, 112.07) and (6.52, 112.07) um spans the
30 nm from that M6 strap's end to an M6 shape of the lane. Both lane shapes
are inferred from the marker positions. The same VDD strap crosses lanes 0
and 3, the two lanes into which T5's LVS found VDD shorted, so it is a likely
cause of those shorts too (not checked). The lane grid now has a halo of
1 um, so the core's M1 to M6 shapes stop 1 um outside every lane. In the new grid database no core shape other than the M6 to M9 vias on
the lane pins and the straps above M6 lies inside a lane.

The markers were not reproduced, because no routed lane GDS existed for this
pass. The kit's deck (asap7.lydrc) ran on flattened windows of GDS streamed
from the scratch grid databases, without lane or cell layouts: 0 to 16 by
104 to 120 um at the west lane edge and 80 to 98 by 160 to 178 um inside
lane 0. Leaving out markers within 0.5 um of a window edge, which the
clipping makes, both grids show only the V2.M3, V4.M5, V5.M6, V6.M7 and V7.M8
AUX.2 classes that the previous grid already had (2,689 and 2,247 markers for
the previous grid, 6,544 and 6,930 for the new one, with more cuts), and no
M5.AUX.3, M6.S.2 or other class.

Grid: not run or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off's ir check did not run on the new grid, which needs a routed
  engine. Every figure above is our own PSM estimate.
- The lane power is S1's 77.4 mW on the R5 layout. A lane rebuilt from its
  grid stage will bring its own figure.
- How sign-off's analysis spreads a lane's current over its pins was not
  read. The estimate rests on PSM's node at the middle of each pin.
- Only two bump offsets were tried (G4 and G6). The chip's bump map is not
  known.
- T5's markers were not reproduced, and the DRC windows held no lane or cell
  layout. Whether the halo also removes T5's VDD shorts into lanes 0 and 3
  was not checked.

Clock trunk, runs K1 to K4
--------------------------

These runs compare the stock tree with the clock trunks of flow/engine/trunk.tcl
on one engine placement. The lane views were written from the lane's
clock-tree database (placement parasitics, no SPEF) by a scratch copy of
flow/lane/views.tcl kept outside the repository, so every figure below is a
development figure only. They give the lane a clk pin load of 23.8 fF and a
clk insertion of 300.2 to 361.4 ps at SS (midpoint 330.8 ps). The engine was
synthesized, floorplanned and placed by the flow on those views and taken
through the tree stage and the global-route stage of flow/engine/route.tcl,
with no detailed route. Clock figures are flow/check/clocks.py on each stage's
database, with parasitics that estimate_parasitics wrote for it (placement at
the tree, global route after it). Slack is each stage's own report in
functional mode, setup at SS and hold at FF, except the pyr_rsp_data figures,
which come from a session on those written parasitics.

K1 is the tree stage of commit dfb1190, where the tree builder makes the spine
tree and the lane pins hang on a net of their own behind repeaters from
``repair_clock_nets``. At global route it reproduces T5: the spine spreads
over 175 ps, the pyr_rsp_data inputs miss setup through three HB4xp67 hold
cells, and the lane pins see up to 200 ps of transition::

  MISS  SS     func     clk       insertion, latest                958.1  at most 710
  MISS  SS     func     clk       skew (4158 registers)            175.3  at most 60
  MISS  SS     func     clk       g_lane[0] transition             199.6  at most 40 (lane SDC)
  MISS  SS     func     clk       g_lane[3] against spine          -66.9  within +-47
  clocks engine: FAIL, 132 findings
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  all modes: worst setup -112.5 ps, worst hold -18.5 ps

K2 was the first trunk, with its riser straight up from the clk pin over the
south-row lane on M7. With one BUFx12 for both pins of a lane column the lane
pins saw about 80 ps at the tree stage, so every pin got its own BUFx16f. At
global route the riser read 118 ps where the tree stage had estimated 28 ps:
the global router left M7 over the lane alone and took the wire along the
south edge and up the channel at x = 178 um (guides on M4 from x = 250 to
180 um, then M5 from y = 6 to 125 um). The tap that fed the alarm registers
from the spine crossed the lane the same way, and those two registers ended
40 ps after the rest (762 ps against 666 to 722 ps).

K3 places the riser where the router puts it: root at the pin, foot at the
bottom of the nearest channel, centre at its top. Registers below the south
lane row (the alarm and TDO registers) get a tap on the foot, so no clock wire
crosses a lane. tap_tck gets a riser and such a tap too: with the tree
builder's long-wire repair off, its TDO inverter saw 490 to 534 ps of
transition. K3 met the bars at global route (skew 31.9 ps at SS), but its FF
skew was 58.9 ps against 60, and the 158 um wires to and from the east
section driver gave the clk tree its worst transition (210.1 ps at
clk_gate_tap_2/A). Those wire-heavy branches and the buffer-heavy alarm tap
scale apart from SS to FF (348.5 and 407.4 ps at FF).

K4 keeps every trunk wire under 100 um with evenly spaced repeaters and puts
each section driver at its section's mean place. The balance put 148 BUFx4
ahead of the clk groups (one of them ahead of the split) and 14 on ring_clk::

  trunk clk: 36 groups, mean register arrival 601.7 to 628.3 ps
  trunk ring_clk: 4 groups, mean register arrival 482.2 to 503.1 ps
  ok    SS     func     clk       insertion, latest                654.9  at most 710
  ok    SS     func     clk       skew (4158 registers)             32.0  at most 60
  ok    FF     func     clk       skew (4158 registers)             43.5  at most 60
  info  SS     func     clk       worst slew (5948 pins)            92.0  no clock-path limit in the SDC
  clocks engine: PASS
  all modes: worst setup -3.1 ps, worst hold 5.4 ps

The pyr_rsp_data inputs now meet setup by 46.1 ps at SS. Their registers
(u_fetch/rsp_pixels) sit within 36 um of the west edge, beside the pins
(y = 122 to 165 um), and the worst path still carries two HB4xp67 cells
(288 ps at SS) that hold repair put there for FF. The hold need comes from the
derates on the insertion, not from the placement: at FF the input's reference
arrives at 340.0 ps (early) and the register's clock at 386.6 ps (late),
46.6 ps apart, with 8 ps of uncertainty and 2.7 ps of hold time on top. The
fetch registers were therefore not moved, and flow/engine/place.tcl is
unchanged.

==========================================  ====================  ====================
figure (SS unless named)                    K1, stock             K4, trunk
==========================================  ====================  ====================
tree: clk insertion                         559.4 to 812.1 ps     520.6 to 633.8 ps
tree: clk skew                              167.4 ps              33.9 ps
tree: lane clk pins against spine           -13.9 to +8.3 ps      +21.4 to +30.1 ps
tree: lane clk pin transition               81.9 to 274.2 ps      29.1 to 29.6 ps
tree: setup, hold (all modes)               -44.5 ps, +7.5 ps     +31.2 ps, +8.0 ps
tree: hold endpoints, hold buffers          1,706, 2,759          1,170, 1,627
tree: pyr_rsp_data setup, hold              -5.1 ps, -10.5 ps     +95.6 ps, +3.2 ps
global route: clk insertion                 683.0 to 958.1 ps     539.6 to 654.9 ps
global route: clk skew, SS and FF           175.3, 113.5 ps       32.0, 43.5 ps
global route: lane clk pins against spine   -66.9 to -36.2 ps     +13.3 to +30.0 ps
global route: lane clk pin transition       82.4 to 199.6 ps      29.6 to 31.9 ps
global route: clk tree worst transition     494.2 ps              92.0 ps
global route: setup WNS, TNS                -112.6 ps, -1,943 ps  -3.1 ps, -3.4 ps
global route: hold WNS, TNS (FF)            -18.5 ps, -211 ps     +5.5 ps, 0 ps
global route: hold endpoints, hold buffers  1,758, RSZ-0064       1,028, 581
global route: overflow, usage               0, 13.53%             0, 13.19%
global route: pyr_rsp_data setup, hold      -110.6 ps, -9.4 ps    +46.1 ps, +5.4 ps
global route: ring_clk lane pins            -39.2 to -2.3 ps      +4.9 to +31.7 ps
global route: tap_tck worst transition      552.8 ps              103.9 ps
global route: cells                         19,431                18,134
==========================================  ====================  ====================

Clock trunk: not run or not checked
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Detailed route, extraction, sign-off and flat timing. The figures rest on
  lane views of the lane's clock-tree database and on estimated parasitics,
  and the routed lane's views will move the lane insertion and with it the
  spine's target.
- The groups are balanced at the tree stage on placement estimates, and no
  balancing follows the global route. In K4 the skew went from 33.9 ps at the
  tree to 32.0 ps at global route at SS.
- Balancing is done at SS alone. The FF skew (43.5 ps in K4) follows from how
  differently the branches scale, and is only checked.
- K4's worst setup at global route (-3.1 ps in the stage's report, the
  desc_tvalid output at -1.7 ps in a session on the written parasitics) was
  not worked on.
- tap_tck is not balanced: its 96 registers spread over 117 ps at SS.
- The global route still reports three data pins over the 320 ps slew limit
  in both runs (g_column[2].u_stage/_426_/Y at 343.3 ps).
- The trunk nets carry no non-default rule; the tree builder's own root nets
  keep theirs.

T6: engine rebuilt by make on R7's views
----------------------------------------

T6 is the engine built by make in the same build folder as R7, on R7's
routed views (LEF and Liberty at SS, TT and FF written one corner a session
from the ECO'd final database), with the grid of G4 to G7 and the clock
trunks of K4, at commit 16e4e73 of the engine flow:

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ps)
     - hold (ps)
     - cells
     - notes
   * - placed
     - (ideal clocks)
     -
     - 16,459
     - 81.8% of the spine's core rows
   * - tree, repaired
     - +19.0
     - +8.0
     - 18,689
     - trunks and padding as K4
   * - global route
     - -4.7
     - +9.7
     - 18,301
     - no overflow, 13.6% of resources

Setup and hold are the flow's view (every mode with the mode pins free, SS
and FF, global-route parasitics). K4 on scratch views read -3.1 ps and
+5.4 ps at the same stage. Detailed routing started at 03:02 on 10 threads
and reached 0 violations in its eighth pass at 04:12 (10,100 after the first
pass, then 1,528, 1,240, 125, 22, 16, 16 and 0; T5 needed 27 passes). On the
flow's extraction the routed engine reads +18.3 ps of setup (22 ps better
than at global route), +2.9 ps of hold in the functional mode and -28.2 ps of
hold with the mode pins free, which that view does not hold to any one mode.
The final stage, GDS and the layout picture (doc/images/engine_final.png)
followed, and targets.py engine passes on the final database (aspect 1.992,
channels 7.66 to 7.71 um, 33.0% of M7 tracks in 84 bands with no signal in
them, chains of 1,083 to 1,084 cells). make netsim-engine passes on T6's and
R7's final netlists: scan shift through all 52 chains at three clock skews,
MBIST of 60 macros with a planted fault, and its three bad cases (two chains
swapped, a lockup latch bypassed, a wrong fail bit) fail as they must. Not
run on T6 yet: sign-off, clocks.py and flat timing.

T6 sign-off run, without the deck
---------------------------------

``signoff run signoff/engine.toml -j 6 --only placement,macros,grid,routing,
power,ir,lvs,parasitics,corners,slack,clocks,electrical,sdc,constrained,
exceptions,levels`` on T6's final database and R7's lane run (no --record;
drc and the RTL checks were left out, since they do not read what T6
changed and drc is most of an engine run). Verdict SIGNOFF FAIL, with these
figures from report.json:

- power 468.8 mW at TT over the workload, of which 463.5 mW are the six
  lanes at R7's 77.24 mW each (the note "each fde_lane counts with the 77.24
  mW of its own run"), so the lanes' power is in the drop below;
- ir passes: 1.44% on VDD (10.1 mV at g_lane[0], 88.4, 199.6 um) and 1.44%
  on VSS (at g_lane[1]), against 1.9%, fed at the 806 VDD and 700 VSS points
  of engine.bumps.toml. The own PSM estimate of G5 read 1.70% and 1.75%.
  With the lane's 0.504% the two levels add up to 1.95% against 2.4%;
- clocks pass in every mode and corner: clk port registers within 28.9 ps
  (SS), 25.6 ps (TT) and 33.4 ps (FF) of the mean against 47 ps (T5: 102.9
  ps), clock-pin slew 42.6 ps at TT against 60;
- lvs and macros pass (T5: 2 shorts and 12 LEF differences), so the lane
  halo and the views of the routed lane removed both;
- slack: setup +18.3 ps (SS, func and tap, lane 5's alarm_out[1] into
  u_alarm), capture setup +38.4 ps at pyr_rsp_data (T5: -126.4 ps), hold
  met in func, shift, capture and mbist (+2.9 ps FF at worst), shift output
  hold +26.1 ps at FF. Tap mode misses hold by -14.4 ps (SS), -21.2 ps (TT)
  and -28.2 ps (FF) on 2 to 5 endpoints, u_tap/test_mode[0] (tap_tck) into
  u_ring_master/u_clear_sync/src_toggle (ring_clk). That is the -28.2 ps
  that the flow's view with the mode pins free showed after extraction; the
  flow repaired it at global route (+9.7 ps) and had no round after the
  detailed route;
- electrical: slew 0.448 ns at SS on 3 pins (the output of
  g_column[2].u_stage/_695_ and the load_slew5132 input it drives in
  u_alarm); and 112 ports meet logic or lane pins with no buffer between
  (scan_in and scan_out of every lane chain, ring_dout from lane 5,
  desc_tready, desc_tvalid, kp_ready and pyr_req_valid). The same item on
  the lane, hidden under R7's pending electrical row, lists 9 ports;
- levels fails with the lane's R7 run, which is not a pass;
- macros, clocks, lvs and ir fail only on their pending rows, which have
  nothing left to fail.

Changes for the next engine run (T7), each at its cause: a buffer at each
port in placement (flow/lib/eco.tcl eco_buffer_ports, called in the resized
stage), and an ECO round on the routed engine with the flow's own
extraction (flow/engine/eco.tcl, a make stage between the detailed route
and the final stage, as the lane has) for the hold and slew
misses that show only on routed wires.

T7: engine trial on R8's views (separate build folder)
------------------------------------------------------

T7 is the engine flow of 88312b0 made in a build folder of its own
(/var/cache, not the lead build) on copies of R8's lane views, GDS and
scan chains (make -o on those files, so that make did not rebuild the lane
there), to try the port buffers, the new global-route passes and the ECO
stage while R9 routed in the lead folder. It is a trial: its lane is not
the lane that was signed off.

- Placement: eco_buffer_ports put a BUFx2 at 434 ports in the resized stage
  (the flow had none at its ports until then).
- Global route, first try: the incremental route's end stopped on GRT-0228
  (horizontal edge usage 65,535 against 3,300 at gcell 563, 1), a counter
  that wrapped. The stage now routes globally in full after the repair (about
  20 s for the engine).
- Global route, second try: before repair -326.5 ps setup, -72.5 ps hold;
  after the first repair pass and the full reroute -34.4 ps and +1.7 ps, with
  0.49 ns of slew on wire buffers of u_ring_master/u_node, since the repairs
  judge the nets they change by estimates; after a second pass on the new
  routes -0.45 ps and +5.8 ps (T6 at the same stage: -4.7 and +9.7 ps).
- Detailed route on 8 threads: 9,308 violations after the first pass, then
  1,799, 1,489, 208, 102, 82, 80, 80, 15, 14, 14, 6, 6, 3, and from the 14th
  pass on 2 or 3 violations that the router does not clear (an M3 spacing
  and two M3 shorts), for 34 passes, the later ones taking up to 10 minutes
  each. T6 reached 0 in 8 passes. The run was stopped in its 48th pass as not
  converging, before the router wrote its report, so where the violations
  lie is not known; the next engine run is to find them (a detailed route
  with fewer passes writes its report and database).

T8: engine on R9's views, lead build folder
-------------------------------------------

T8 is the engine flow of 88312b0 made in the lead build folder on R9's
views, started after R9's sign-off run. At global route it reads -207.6 ps
of setup on scan_out[7], [15], [23] and the other ports of the lanes' chain
7 (after the second pass: -207.6 ps, TNS -35.3 ns on 6 endpoints; hold
+7.6 ps). The path runs from the lane's ring_clk pin through the lane's
ring_clk to scan_out[7] arc, 590.9 ps at SS with a 108.9 ps output slew,
and the engine's wire and port buffer (134 ps) into the functional budget of
943 - 425 = 518 ps. R9's ECO round mended the lane's shift hold at
scan_out[7] (-26.8 ps) with one HB4xp67 straight at the port, a weak cell
that drives the port and the engine's wire; the lane's own sign-off passes
it (147 ps of setup at its port budget), the engine's functional budget does
not. T6, on R7's lane without that cell, met every output setup by 40 ps or
more and shift output hold at scan_out[7] by +26.1 ps at FF.

Fixes for the next lane run, at the cause: a chain that ends on a ring_clk
register gives this conflict between the shift hold against clk and the
functional budget from the ring_clk pin, so chain 7 is to end on a clk
register, with its lockup latch between the two clocks (flow/lib/scan.tcl,
a full lane rerun). eco_hold_ports now puts its delay in front of the port's
buffer and takes the smallest of BUFx2 and HB1xp67 to HB4xp67 that meets the
margin: on R8's final database it took scan_out[7] from -28.4 to +14.2 ps
with one HB4xp67 in front of the port's BUFx16f, and the port's arc at SS
from 591 to about 480 ps (setup slack 139.4 ps at the lane's budget).

T9: engine on R10's views, lead build folder
--------------------------------------------

T9 is the engine flow of 9ed280a made by make in the lead build folder on
the views of lane run R10 (the lane whose chains all end on clk), floorplan
to detailed route on 10 threads, beside R10's sign-off runs.

- Placement: 434 ports get a BUFx2 (eco_buffer_ports); scan stitch gives the
  4 spine chains 1,083 and 1,084 flops with one lockup latch.
- Clock tree: +10.2 ps setup, +8.0 ps hold over every mode (the flow's view,
  mode pins free).
- Global route: -327.8 ps setup and -73.1 ps hold before repair; -34.4 and
  +7.9 ps after the first pass; -21.3 and +8.4 ps after the second. On
  placement estimates the same database meets setup everywhere (worst
  scan_out[50] +1.9 ps), so the miss lies in the global routes' parasitics.
  T8's -207.6 ps on the lanes' chain-7 ports is gone with R10's chains.
- Detailed route: 0 violations in 12 passes (9,561, 1,990, 1,488, 164, 86,
  35, 32, 32, 1, 1, 1, 0; the router's stubborn-tile passes cleared the last
  ones), about 48 minutes on 10 threads; route_leftovers found no marker to
  work on. T7 had stuck at 2 to 3 M3 violations. On the flow's extraction:
  setup -5.0 ps, hold -20.2 ps over every mode (tap mode's
  u_tap/test_mode into u_ring_master/u_clear_sync/src_toggle, as in T6),
  +5.8 ps of hold in the functional view, and 13 pins over the slew limit
  (u_ring_master/u_node/wire2326/A at 560 ps, port buffers' outputs at 321 to
  355 ps).

The first ECO round (flow of 9ed280a, 39 minutes) split 98 nets whose loads
reached 288 ps, repaired 27 slew misses (5 buffers, 6 cells resized), setup
on one endpoint and hold on 83 endpoints (83 delay cells, u_clear_sync's
src_toggle among them): 193 cells new or changed, 384 nets touched, 196 wires
destroyed, routed to 0 violations in 5 passes. It ended worse than it began::

  eco: after repair
  worst slack max -61.83
  worst slack min 9.81
  eco_split_05265/A  320.00  843.86 -523.86 (VIOLATED)

Most of the split nets end on lane pins, and eco_split_slow_loads placed
each new buffer at the centre of its loads' cells: for a lone lane pin that
is the lane's centre (432.37, 60.68 um), so legalization moved the buffer out
of the lane to the nearest row, far from both the driver and the pin. The
split now takes the pins' own shapes (c44f97d), and T9's ECO round was made
again with it on the same routed database (make -o on the lane's views and
on T9's routed.odb, since the fix also changes the inputs of the engine's
placement stages, whose scripts call only eco_buffer_ports from that file).

The second ECO round (c44f97d, 41 minutes on 10 threads) placed each split
buffer at its pins (the lane pins' edges at y = 115.18 and 145.51 um, or
between them for a pin pair), and otherwise did what the first did; it
routed to 0 violations in 5 passes (2,679, 347, 310, 7, 0). It ended no
better::

  eco: after repair
  worst slack max -62.14
  worst slack min 9.75
  eco_port_0685/A  320.00  634.81 -314.81 (VIOLATED)
  wire5335/Y       320.00  576.23 -256.23 (VIOLATED)

The worst path runs from g_lane[1]'s scan_out[2] pin (north row, y = 145.5
um) through wire5335 and the port buffer eco_port_0685 to scan_out[10] at
the south edge (y = 0.5 um), 145 um away: wire5335 is an HB1xp67, a delay
cell, that the round's repair_design took as a repeater for that wire (the
script had freed the HB cells for hold repair before repair_design ran), so
it drives 29.3 fF at 576 ps of slew and gives the port's input 635 ps. The
same order stands in the global-route stages of both levels (hold repair,
then repair_design with the HB cells still free). The HB cells are now free
only while hold is repaired (repair_hold in flow/lib/util.tcl, every stage
that repairs hold). Fourteen pins miss the slew limit; the other misses are
the long spine nets to lane pins that the split buffers now drive from the
middle of the spine (up to 498 ps at their inputs), wire2326 of
u_ring_master/u_node (560 ps, a BUFx12f whose input net runs about 140 um
from wire2327 near the south edge) and port buffers' inputs at 324 to 342 ps.

T9's final database was written from that round (make -o on the same
files); flow/check/targets.py engine passes on it (SLVT 1.1% of cells,
aspect 1.992, channels 7.66 to 7.71 um, 33.0% of M7 tracks reserved in 84
bands with no signal wire, 4 spine chains of 1,083 to 1,084 flops, one
lockup latch). Sign-off was not run on T9, since the flow's own view
already misses setup by 62.1 ps and slew on 14 pins; the engine's next run
starts from placement with the fixes above.

A third ECO round with repair_hold (f9c1666) was started on the same routed
database and stopped in its detailed route for lack of time: its list of
changes (build/engine/reports/eco_changes.txt) is the second round's, but
with repair_design's four repeaters as BUFx2 (wire5333, wire5335 to
wire5337) where the second round had HB1xp67. Counted by odb on the
databases (instances of HB*xp67 masters not named as hold cells): T9's
global-route database holds 10 such repeaters from repair_design
(load_slew5233, u_alarm's load_slew5232, load_slew5194 and others, all
HB1xp67, where T6's sign-off had found slew misses at u_alarm's load_slew
inputs), and lane R10's final database one (wire6957, HB1xp67, the
worst-capacitance driver of R10's sign-off electrical check, 11.2 fF of 23.0
allowed).

T10: the engine's new global-route stage, on R10's views (scratch folder)
-------------------------------------------------------------------------

T10 tries the engine flow of this session on lane R10's views in a scratch
build folder (/var/cache/fde-t10, not kept), while the lane was rebuilt:
floorplan to global route on 4 threads, detailed route on 6. It is not a
build of the committed Makefile in one folder (the lane's views were copied
in and make was told with -o not to rebuild them), so no figure of it goes
to the targets table.

Causes read on T9's databases first (analysis sessions, not kept):

- The lanes' Liberty views carry no transition limit on their pins, and the
  engine's constraints set none, so no check or repair saw the nets between
  lanes: with a limit of 320 ps applied, T9's global routes had 183 pins
  over it, the ring hop from lane 2 to lane 3 at up to 1.27 ns (1.57 ns on
  the detailed routes), the other ring hops at 0.5 to 0.7 ns, the MBIST
  addresses and the east column's patch bus at 0.4 to 0.67 ns.
- The global router takes the south-edge nets and the ring hops round the
  lanes, not over them on M7 (M7 carried 0.31% of its capacity): the net
  from the ring_din[4] port buffer to u_ring_master ran 68 um of M2 along
  the die edge, 111 um of M3 up the channel between lanes 3 and 4 and 44 um
  of M4 (48 fF; 475 ps at its load on the global routes, 560 ps on the
  detailed ones), and repair_design's buffers, placed on the straight
  Steiner line over the lane, went back to the net's ends.
- The engine's ECO round judges the nets it changes with no parasitics
  (EST-0027, "Using wire load models"), so its slew buffers at far lane pins
  left the long wire before them unseen.

Changes (d5d293a, 33e3951, 23abbaf, f86003b): set_max_transition 320 on the
design in every engine mode, and max_slew_ns = 0.32 in signoff/engine.toml;
flow/engine/long_routes.tcl, which buffers a load at 80% of the limit on a
route of 60 um or more at the middle of its routed path (outside the lanes),
and a lane output at 80% of the limit at its pin, routing again between
passes (three after the first repair pass, two after the second); and the
global routes made resistance-aware and timing-driven for the worst 10% of
nets. One pass of the long-route step on T9's global-route database took the
pins over the limit from 183 to 62 before any repair_design.

Global route, the same placement routed both ways:

.. list-table::
   :header-rows: 1

   * - item
     - plain router
     - resistance-aware, 10% of nets
   * - setup, hold before repair
     - -305.3 ps, -72.1 ps
     - -22.4 ps, -67.4 ps
   * - after the first pass
     - -37.4 ps, +0.6 ps
     - -11.7 ps, +4.3 ps
   * - long-route buffers (first, second pass)
     - 24 + 6 + 2, 1 + 0
     - 15 + 6 + 2, 1 + 1
   * - end of the stage, every mode
     - setup -50.2 ps, hold +9.1 ps
     - setup +9.8 ps, hold +8.4 ps
   * - pins over the slew limit
     - 2 (g_lane[3]'s bist_fail[1] output, 328 ps, and its load)
     - the same 2
   * - cells
     - 19,116
     - 19,067

With the plain router the worst paths ran from rst_n (south centre) to
desc_tvalid, pyr_req_valid and kp_ready, which rst_n gates directly (568 ps
against the 518 ps that set_max_delay leaves beside desc_tvalid's 425 ps
budget), through BUFx16f repeaters with 170 to 223 ps of slew between them
on M2 and M3 wires; resistance-aware routing took desc_tvalid's path to
425 ps. The last two slew pins are lane 3's bist_fail[1] output, which the
lane drives from an INVx1 51 um inside (14.6 fF on the pin): the long-route
step now buffers a lane output at its pin (f86003b), which on T10's
global-route database took both to 0 with setup unchanged. T10's detailed
route ran on the database from before that change.

T10's detailed route (6 threads, 77 minutes beside the lane's runs) reached
0 violations in 13 passes (10,452, 2,144, 1,691, 191, 108, 96, 82, 36, 34,
27, 27, 5, 0). On the flow's extraction: setup +14.9 ps and hold -5.8 ps over
every mode (+5.9 ps in the functional view), and 5 pins over the slew limit,
the inputs of three port buffers at 340 to 354 ps, g_lane[0]'s scan_in[0] at
349 ps and one long-route buffer's input at 321 ps; T9 had read -5.0 ps,
-20.2 ps and 13 pins, up to 560 ps, at the same point.

T10's ECO round (6 threads, about 60 minutes beside the lane's runs) split
4 nets for slew, repaired 15 slew misses (8 buffers) and hold on 84
endpoints (87 delay cells): 99 cells new or changed, 194 nets touched, 95
wires destroyed, routed to 0 violations in 5 passes (1,134, 314, 294, 10,
0). It ended::

  eco: after repair
  worst slack max 15.02
  worst slack min 9.19
  eco_port_0689/A                       320.00  353.97  -33.97 (VIOLATED)
  eco_port_0692/A                       320.00  326.73   -6.73 (VIOLATED)
  u_mbist/wire2641/A                    320.00  320.03   -0.03 (VIOLATED)

eco_port_0689 is scan_out[14]'s port buffer at the south edge, driven by
g_lane[1]'s scan_out[6] (north row) through 142 um of M3 down the channel
beside lane 4; eco_port_0692 (scan_out[17]) is driven by a BUFx2 in the
spine through 117 um of M3 beside lane 5. On T10's databases the detailed
routes read such channel nets at 1.6 to 1.9 times their global-route slew
(eco_port_0689/A 183 ps against 354 ps), where other nets read a median of
1.05 and at most 1.47 times. The round's repair_design left eco_port_0689/A
as it was. wire2641 is behind lane 3's bist_fail[1] output, which T10's
global-route stage did not yet buffer at its pin.

Sign-off on T10, from a worktree of 5f33f11 whose build folder was the
scratch folder (``signoff run signoff/engine.toml --only structure,equiv,
crossings,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions,size,goals,
levels -j 5``, 70 minutes, the deck most of it; not the bench, coverage,
mutants or netlist simulation, which do not depend on the layout):

- pass: size, structure, equiv, grid, placement, crossings, macros,
  parasitics, corners, power, lvs, routing, clocks (55 items), constrained,
  exceptions, sdc;
- slack passes in every mode and corner (setup +10.3 ps at SS, hold +9.2 ps
  at FF); it failed only on the pending row engine:slack, which nothing
  failed under any more;
- drc: no marker beyond the 19 rule classes that stock blocks break too, on
  287 of the die's 1,431 windows (910,821 markers in those classes); T5's
  M5.AUX.3 and M6.S.2 markers did not recur; it too failed only on its
  stale pending row;
- electrical: 3 pins over the slew limit at SS (above), 1 at TT and FF;
- levels: open in that run, which had no lane run of its own; goals: no
  bench figures, since the bench was not run.

The ir and levels checks were run again with R10's whole sign-off run
copied under the scratch folder's signoff/lane (``--only power,ir,levels
-j 2``): power 468.79 mW with each lane counted at its run's 77.2 mW, ir
passes at 1.44% on each rail, and levels passes but for its stale pending
row. Without that run the lanes were counted at 0 W and ir read 0.22% on
VDD: a figure that leaves the lanes out.

The rows engine:slack, engine:drc and engine:levels left signoff/pending;
engine:electrical carries T10's figures.

Flat timing (flow/check/flat_timing.py on T10's and R10's final netlists and
SPEFs, --jobs 2 --threads 2) read setup -107.8 ps at SS in the functional,
capture, MBIST and TAP modes: lane 1's u_kernel_regs register, max_cap4265
(a BUFx16f in the lane) driving 64.6 fF through the lane's scan_out pin and
476 ps of wire down the M3 channel to scan_out[15]'s port buffer, against a
425 ps output budget. The engine's own timing, through the lane's Liberty
view, passed the same path. The long-route step now buffers lane outputs on
long routes whatever their slack (a978f2a): on T10's global routes the
channel nets get a buffer mid-channel (scan_out[15]'s at (177.0, 73.3) um),
with setup unchanged at +9.8 ps. None of the three changes after T10's
global route (f86003b, 5c98c50, a978f2a) has been through a detailed route.

T11: the engine on R12's views, in the lane's build folder
----------------------------------------------------------

T11 is the engine built by make from the floorplan in the build folder of
lane R12, on R12's views and the flow of 4ad05bb (every change above, the
three untried ones included), on 12 threads. Global route: the long-route
step buffered 106, 17 and 9 nets after the first repair pass and 7 and 6
after the second; the stage ended at setup +8.6 ps and hold +7.2 ps over
every mode with no pin over the slew limit, 19,148 cells. Its detailed
route had not finished when this record was written.
