Lane clock tree and global routing, runs R1 to R3
=================================================

The lane was rebuilt from synthesis, since the RTL had gained fde_word_buffer
after P3, and taken through clock tree synthesis and global routing with
flow/lane/cts.tcl and flow/lane/route.tcl. Each stage loads the SS and FF
views in one session, so setup is repaired at SS and hold at FF. The mode pins
stay free as in placement, so hold repair also covers the scan shift paths.
Final figures of a stage are in functional mode (the case analysis of
func.sdc applied after repair). The "before repair" lines below are over all
modes. Every figure rests on the typical-only SRAM views and on placement or
global-route parasitics, so all of them are estimates.

Clock tree
----------

The tree uses BUFx12 LVT buffers, and its wires are timed on M5. Port delays
refer to the mean register arrival, which exists only once the tree is built,
so the SDC is read again after the tree with ``::clock_tree_built`` set. The
tree and its repair are the same in all three runs::

  cts: before repair
  worst slack max -20.76
  worst slack min -85.54
  [INFO RSZ-0046] Found 2530 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5203 hold buffers.

Most hold endpoints are scan inputs (SI) of neighbouring flops, which shift
mode times at FF. The 5,203 buffers add 4.0% of cell area. Insertion delay at
SS is 259 to 414 ps. The 155 ps spread lies between registers of the sample
bank behind different clock gates::

  259.19         network latency u_core/u_sample_regs/g_sample[39].held_true[4]$_DFF_P_/CLK
         413.85 network latency u_core/u_sample_regs/g_sample[30].held_inverted[7]$_DFF_P_/CLK

R1 and R2: reroute after hold repair stalled
--------------------------------------------

Global routing on M2 to M6 (0.25 adjustment) had no overflow, with M2 and M3
at 42% and 43% usage, and took 46 s. Setup lost about 60 ps from the
placement estimate to the routed wires, and repair on those wires recovered
it::

  grt: before repair
  worst slack max -39.03
  worst slack min -12.93
  final | 0 | 5 | 1 | 0 | 0 | +0.0% | 3.255 | 0.0 | 0.0 | 0 | u_core/u_seq/st_raddr\[3\]$_SDFFE_PP0P_/D
  [INFO RSZ-0032] Inserted 420 hold buffers.

R1 routed the 420 hold buffers incrementally, and R2 routed the design again
in full. Both printed the line below and were still routing 6 and
3 minutes later, when they were stopped::

  [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk

A stack trace of R2 showed the router in maze routing, where
``FastRouteCore::CalculatePartialSlack`` ran a full STA update of both
corners (``sta::Sta::slack``, ``Search::findRequireds``) for every pass.
Timing-driven global routing is now off (``-critical_nets_percentage 0``).
The repair already uses routed parasitics, so little is lost.

R3
--

R3 repaired the same way (451 hold buffers) and then failed in the full
reroute. Routing now ran its 50 extra passes without STA, but the hold
buffers had crowded a few regions, mostly on M3::

  M3              490777        222017           45.24%             0 /  5 / 63
  Total          1923891        591875           30.76%             6 /  7 / 102
  [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 0%
  [ERROR GRT-0116] Global routing finished with congestion.

The stage saves no database, so the lane stops at the clock tree. The
overflow of 102 is small against 1.92 M resources, and the next run should
try one of the following:

- routing the hold buffers incrementally without timing-driven routing
- a lower adjustment on M3 and M4 for the reroute only
- fewer hold buffers, by balancing the gated branches of the tree

==================  ==========  ==========  ==========
figure              placed      cts         grt (R3)
==================  ==========  ==========  ==========
setup WNS (SS)      5.2 ps      8.3 ps      3.3 ps after repair (all modes)
setup TNS (SS)      0 ps        0 ps        not saved
hold WNS (FF)       not run     3.6 ps      5.0 ps after repair (all modes)
hold TNS (FF)       not run     0 ps        not saved
GRT overflow        not run     not run     102 (0 before repair)
cells               37,861      44,314      44,768
cell area (um2)     5,412.7     6,027.2     not saved
==================  ==========  ==========  ==========

Cell counts leave out taps, fill and the 10 macros. The placed slack is with
ideal clocks.

Not run or not checked
----------------------

- Detailed routing, extraction and stream-out were not run on this design.
  The GDS recipe was only tried on an unrouted DEF of an earlier placement.
- Antennas are not checked, because the kit LEFs carry no antenna rules.
- Shift, capture and MBIST modes were not reported on their own. Their paths
  were repaired, since the mode pins stay free in the flow.
- The 155 ps spread between gated branches was not reduced, and it accounts
  for many of the hold buffers.

C2 and R4: balanced clock gates
-------------------------------

The 155 ps spread of C1 came from the clock gates, not from the register tree.
TritonCTS puts the 84 gates and the SRAM clock pins on its macro tree
(``Clock net "clk" for macros has 102 sinks``) and left their clock pins
between 98 and 326 ps, while the 2,259 ungated registers arrived within
377 to 401 ps. A sample group behind an early gate therefore met its
neighbours 60 to 100 ps early, and every shift path across two groups
needed hold buffers. ``-balance_levels`` is obsolete in this OpenROAD and
changed nothing.

Two changes followed, both in the flow:

- flow/lib/tree.tcl adds BUFx2 cells ahead of each early gate and SRAM clock
  pin, one per round, until the mean arrival of its registers is within one
  step of the ungated registers' mean (395.0 ps at SS).
- flow/lib/scan.tcl groups the flops of each clock by their clock gate, so
  shift neighbours share the last branch of the tree.

Global routing after repair now reroutes only the touched nets
(``global_route -start_incremental`` and ``-end_incremental``), and the hold
margin is 8 ps, to leave room for the 4 to 6 ps that flat timing loses
against a block timed alone::

  balance clk round 1: register mean 395.0 ps, 102 gates, 22 buffers
  ...
  balance clk: register mean 395.0 ps, worst gate offset 31.7 ps
  [INFO RSZ-0032] Inserted 1955 hold buffers.
  Total          1923886        582923           30.30%             0 /  0 /  0

==================  ==========  ==========  ==========  ==========
figure              C1          C2          R3 (grt)    R4 (grt)
==================  ==========  ==========  ==========  ==========
latency at SS       259-414 ps  324-432 ps  not saved   see below
hold buffers (cts)  5,203       1,955
setup WNS (SS)      8.3 ps      1.1 ps      3.3 ps      2.0 ps
hold WNS (FF)       3.6 ps      8.0 ps      5.0 ps      -0.4 ps
hold buffers (grt)                          451         200
GRT overflow                                102         0
cells               44,314      41,775      44,768      42,939
==================  ==========  ==========  ==========  ==========

The hold figure at R4 is one endpoint at -0.43 ps after repair. Latency is
from ``report_clock_latency`` and counts the SRAM clock pins.

R5: detailed route and the first whole sign-off run
---------------------------------------------------

Detailed routing of R4 ran 2 h 09 min on 8 threads, on a machine shared with
the verification runs, and ended clean::

  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  all modes: worst setup 6.7 ps, worst hold -1.6 ps

The final stage wrote the DEF, the netlist, the SPEF and the scan chain
definition traced from the database (8 chains of 711 or 712 flops, one
lockup latch). The GDS was streamed with the kit cells, and the fake SRAMs
stay empty cells. The views were written from the routed lane with its
SPEF, one corner a session and no driving cell. They give clk an insertion
of 273 to 368 ps at SS, 35 ps less at the midpoint than the global-route
views that the engine was built on.

The whole run (``signoff run signoff/lane.toml``, 64 minutes at -j 4) ended
``SIGNOFF FAIL``, but only because the pending list still held rows for
checks that now pass: size, equiv, rtl, structure, placement, macros, grid,
routing, antenna, drc, lvs, corners and parasitics. Those rows are removed.
What remains is listed in signoff/pending:

==========  =====================================================================
check       result of R5
==========  =====================================================================
slack       setup +6.7 ps at SS; hold -1.6 ps at FF (1 endpoint); shift hold
            -144 ps on 181 crossing endpoints
clocks      one port register 59 ps from the mean (limit 47 ps); clock slew
            40.6 ps at TT (limit 60 ps)
electrical  one net at 0.376 ns slew at SS (limit 0.32 ns), 13 pins
gatesim     20 of 22; test=mbist plants no fault in the flat netlist
crossings   13 of 14; the reset-handshake clears between synchronizer stages
            were not under gated_by. With both added, ``--only crossings``
            passes (14 of 15 items, the fifteenth being the stale pending row)
power, ir   the workload ran ring_clk at 2 ns
mutants     25 of 30 (bar 85%)
==========  =====================================================================

Figures of the run: 42,939 cells (5,926.9 um2), 54.8% utilization, wire
length 338,616 um, clock latency 342 ps and skew 80 ps at SS. Own checks on
the same layout: targets.py lane passes; clocks.py lane (flow SPEF) gives clk
299 to 432 ps at SS with 80 ps skew and 205 ps worst slew at an SRAM clock
pin, ring_clk 157 to 201 ps; make netsim-lane passes on the final netlist
(8 chains at 0 and +-1 ns between the clocks, MBIST of 10 macros with a
planted fault), and its three bad cases fail as they must.

Not run: the ECO round for the one hold endpoint, the slew net and the port
register; clocks.py on sign-off's own SPEFs, whose net names it does not
match (1,910 names not found), so the flow's SPEF stood in.

After R5: sign-off runs S1 to S3 and M1
---------------------------------------

Four partial runs on the R5 layout followed the fixes of the previous pass:

- S1 (``--only power,ir``) with the workload's ring clock at 8 ns. Power
  passes at 77.4 mW. IR drop fails, 1.44% on VDD and 1.59% on VSS against
  0.5%, worst at clkbuf_leaf_7_clk (32.3, 78.6 um), with ideal supplies on the
  lane's 20 M6 pin shapes a rail. The grid needs more M5 and M6 metal, which
  reruns the lane from its grid stage, so it is left open.
- S2 (``--only gatesim``) with the fault package reading the flattened
  netlist's names: 22 of 22 pass, MBIST included.
- S3 (``--only sdc,constrained,exceptions,slack``) with shift.sdc no longer
  checking hold between clk and ring_clk into D pins. sdc, constrained and
  exceptions pass. Shift hold now misses on 37 endpoints at FF (worst
  -52.6 ps, scan_in[5] to weights[59]/SI), all from scan_in, scan_en or the
  chain 7 end, and none of them a crossing. A first form of the exception
  (``-through`` every D pin) made each shift session run over 30 minutes
  instead of 9, and was replaced by lists of each clock's D pins.
- M1 (``--only mutants``) with the new bench step that holds a table write in
  MBIST mode: 26 of 30 caught (86.7%), control 19 of 20. The four survivors
  are not visible under any stimulus the interface allows (carry bit 20 of a
  gradient product is always 0, sample 12's pass-1 write is always
  overwritten, the idle counter's phase and a reset-handshake acknowledge
  that only a too-short rst_n shows).

R6: ECO round, not finished
---------------------------

The ECO round (flow/lane/eco.tcl, ``make eco-lane``) reads the routed lane
with the functional SDC, frees scan_en and scan_in from case analysis and
gives them the shift budgets, then repairs slew and hold::

  [INFO RSZ-0034] Found 12 slew violations.
  [INFO RSZ-0038] Inserted 13 buffers in 11 nets.
  [INFO RSZ-0046] Found 219 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 213 hold buffers.

Getting there took four tries:

- With the scan ports' setup timed at the functional period, scan_en's
  buffer chain to the clock gates read -1.6 ns and hold repair stopped after
  4 buffers. Their setup belongs to shift, so the round drops it.
- Fill locked with the other cells left no room, and placement failed on
  all 227 new cells. Fill is now removed first.
- Rerouting only the changed nets stopped after the first pass with
  DRT-1231 (no access point) on a neighbour's D pin, after 45 minutes.
- Rerouting every net within 2 um of a changed cell destroyed 14,647 wires
  and left 17,150 violations after the first pass, and was stopped.

The fifth try reroutes the nets of changed cells and of their neighbours in
the same row (within 0.3 um), 1,010 wires in all.
Its first pass was at 2,247 violations at 60% of the die when the run was
stopped, on 4 threads at low priority, to leave the cores to the engine's
sign-off run. The round's database therefore feeds nothing yet: the lane's
final database, GDS and views are still those of R5, and so are its misses
(see signoff/pending).

LG1: lane grid study with OpenROAD's analyze_power_grid
--------------------------------------------------------

Sign-off's ir check needs a routed database, so the grid was judged before
routing with OpenROAD's own analysis (PSM) on the lane's placed and clock-tree
databases of this pass: the grid removed and drawn again in each variant,
instance power at TT from OpenSTA with a default activity (0.2 at inputs,
0.15 elsewhere; 66.9 mW placed, 73.9 mW after the tree), and the M6 straps as
sources. These are our own estimates, not sign-off's. The scratch script is
not part of the repository. On R5's grid (A), PSM read 0.74% and 0.85% where
sign-off's S1 read 1.44% and 1.59% on the routed lane at 77.4 mW, so PSM
reads about half of sign-off's figure here.

.. list-table::
   :header-rows: 1

   * - variant
     - M5 pitch (um)
     - M6 pitch (um)
     - M5 over SRAMs (um)
     - VDD
     - VSS
     - database
   * - A (R5)
     - 5.4
     - 5.4
     - 2.7
     - 0.74%
     - 0.85%
     - placed
   * - B
     - 2.7
     - 5.4
     - 2.7
     - 0.58%
     - 0.65%
     - placed and tree
   * - D
     - 5.4
     - 2.7
     - 2.7
     - 0.71%
     - 0.81%
     - placed
   * - C
     - 2.7
     - 2.7
     - 2.7
     - 0.42%
     - 0.43%
     - tree
   * - E
     - 2.7
     - 5.4
     - 1.35
     - 0.39%
     - 0.43%
     - tree
   * - F
     - 2.7
     - 2.7
     - 1.35
     - 0.37%
     - 0.41%
     - tree
   * - G (F, M6 0.416 um wide)
     - 2.7
     - 2.7
     - 1.35
     - 0.37%
     - 0.41%
     - tree
   * - H (chosen)
     - 1.35
     - 2.7
     - 1.35
     - 0.30%
     - 0.30%
     - tree

The worst points were the register-file banks (B, C, H) and the rows that
end at the sampling table's halo (E, F: clkbuf_4_9__f_clk_regs at 97.4,
32.4 um, where the drop rose from 0.15 mV to 2.9 mV over the last 12 um of
rail). Wider M6 changed nothing, so the drop lies below M6: in the rails, the
M2 to M5 stacks and the feeds of the macros. H halves the M5 pitch again and
is the grid of this pass; at sign-off's ratio it would read about 0.6%,
so it may still miss the 0.5% limit. Global route on the B grid used 17.3%
of M5 and 18.9% of M6.

R7: lane rebuilt with the derived grid and hold repaired in the flow
--------------------------------------------------------------------

R7 is the lane built by make in a clean build folder from the flow as
committed at 387261f (the stages up to detailed route are unchanged since
76e3fc5), with every change of this pass in one run:

- the grid of LG1 (M5 every 1.35 um, M6 pins every 2.7 um, M5 every 1.35 um
  over the macros);
- scan_en and scan_in given their shift hold budget in the flow (they had
  none, since the flow drops the functional case analysis), and scan_out a
  hold budget from ring_clk as well;
- hold repaired with the kit's delay cells at 10 ps margin after the tree and
  at 15 ps at global route, then once more on the routes of the first round's
  cells;
- slew repaired at 15% margin at global route, before and after hold;
- the clock pins driven by the specification's BUFx4_ASAP7_75t_R with 40 ps
  at its input, for the engine tree's transition;
- an ECO round (make eco-lane) that feeds the final stage.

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
     - 37,891
     - 51.85% utilization
   * - tree, repaired
     - +23.1
     - +9.7
     - 40,369
     - 1,209 hold cells
   * - global route
     - +1.0
     - +15.0
     - 41,801
     - no overflow (34.0% of resources), 646 then 5 hold cells
   * - detailed route (flow SPEF)
     - +0.8
     - -1.7
     - 41,801
     - 0 violations, g_bank[2] wdata_in[13] the one hold miss
   * - ECO round (flow SPEF)
     - +0.4
     - +10.3
     - 41,813
     - 9 slew buffers, 3 hold cells, 0 violations

Setup and hold are over every mode with the mode pins free (the flow's
view), setup at SS and hold at FF. The first detailed route reached 0
violations in about an hour on 10 threads (20,182 after the first pass, then
4,921 and 3,610). Its log was later overwritten by a stopped rerun, so the
pass count is not recorded. Global route used 17% of M5 and 19% of M6 with
the previous grid, and the denser grid routed without overflow.

The ECO round changed 12 cells and rerouted 23 nets (11 wires destroyed),
with no neighbour's wires destroyed, since new cells now keep a site clear on
each side. Its detailed route went from 875 violations to 0 in 7 passes (46
minutes on 10 threads), with no DRT-1231 stop::

  [INFO RSZ-0034] Found 9 slew violations.
  [INFO RSZ-0038] Inserted 9 buffers in 9 nets.
  [INFO RSZ-0046] Found 3 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3 hold buffers.
  eco: 12 cells new or changed, 23 nets touched, 11 wires destroyed

One slew miss stays after the round: a scan_en branch (net6949, a
BUFx12f_ASAP7_75t_R driving 36 clock-gate SE pins and 9 SE pins of
u_patch_writer/second_data over about 50 by 30 um) reads 331 ps at SS at the
far SE pins against 320 ps. repair_design, which works on its own estimates
of the wires, does not find it; a split of that net by hand is the next fix.

The whole sign-off run of R7 (``signoff run signoff/lane.toml --record``,
about 41 minutes at -j 4 beside the engine's flow) ended ``SIGNOFF FAIL``
with 24 checks passing, among them lvs, drc, routing, grid, power (77.2 mW),
gatesim 22 of 22, mutants, crossings, equiv, placement and goals (17,924 um2
of die). It failed clocks and record only on two pending rows that nothing
fails under any more (the port register of R5 and the missing lane row of
runs/signoff.csv), which are removed. Three items stay open::

  fail drop/VDD: 0.504 % (at most 0.5), 3.53 mV at clkbuf_leaf_8_clk (58.158, 104.49)
  fail output_hold/shift/SS: -0.024663 ns (at least 0), u_table_xfer/hold_data[70]$_SDFF_PN0_/QN to scan_out[7]
  fail slew/func/FF: 9 pins over; worst u_patch_writer/second_data[44]$_DFF_P_/SE 0.3314 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - item
     - R5 (stock grid, no scan hold in the flow)
     - R7
   * - IR drop VDD, VSS
     - 1.44%, 1.59% (S1)
     - 0.504%, under 0.5%
   * - setup, SS
     - +6.7 ps
     - +12.6 ps
   * - hold, every mode
     - -1.6 ps func FF; shift -55.7 ps SS (28 endpoints)
     - shift output hold -24.7 ps at scan_out[7] only
   * - port registers against the mean
     - 59 ps (weights[5])
     - within 47 ps
   * - slew
     - 13 pins, 0.376 ns
     - 9 SE pins, 0.331 ns
   * - power
     - 77.4 mW (S1)
     - 77.2 mW

The drop now misses by 0.004% at a clock leaf buffer, where the rails carry
the most current of the row. The output hold at scan_out[7] comes from the
flow's budget for that port: chain 7 ends on a ring_clk register, and the
flow, whose functional constraints keep no hold between clk and ring_clk,
times it against ring_clk's mean arrival, while shift times it against clk's,
about 25 ps later. The slew miss is the scan_en branch above. Each has a
fix at its cause for the next lane run: a wider rail stack at clock buffers
(or their rows), the scan_out hold budget taken from clk's mean arrival, and
the scan_en branch split by its loads' places.

Own checks on R7's final database and netlist: clocks.py lane (flow SPEF),
targets.py lane (SLVT 0.5%, chains 711 to 712, one lockup latch) and make
netsim-lane (scan shift through all 8 chains, MBIST of 10 macros with a
planted fault, and its three bad cases failing) pass, and make views-lane
wrote the hand-off views, with the abstract check and the traced scan chain
definition passing and their bad cases failing. Flat timing waits for the
engine's final netlist.

R8: ECO round at the causes of R7's misses
------------------------------------------

R8 is R7's routed lane (unchanged stages up to the detailed route, their
stamps checked) through an ECO round rewritten at the causes that R7's run
read, in the flow as committed at fff8425:

- the view of the round holds between clk and ring_clk what shift holds:
  the functional SDC's two clock-level hold exceptions are narrowed to the
  other clock's D pins (flow/lib/scan_out.tcl). On R7's final database that
  view reads scan_out[7] at -27.7 ps (SS) and -23.3 ps (FF), against
  sign-off's -24.7 and -19.6 ps in shift, and no other endpoint under
  +10 ps, where the functional view read +83 ps (the must-fail case of the
  narrowed view). In place of the earlier idea of an offset from the mean
  arrivals: the gap between clk's and ring_clk's means is 171 ps at SS and
  about 98 ps at FF, so one offset for both corners would have asked 72 ps
  too much at FF;
- loads that the routed wires leave at 90% of the slew limit get their own
  BUFx4f at their centroid (eco_split_slow_loads). On R7's routed database
  repair_design's own estimate read the far SE pins of net6949 at 223 ps
  where the extraction read 331 ps; with the split they read 73 ps on the
  same estimate;
- a buffer at each port that meets logic with none between (eco_buffer_ports:
  12 ports, the 9 of sign-off's list among them);
- clock buffers off the rail stubs at macro rows (eco_move_clock_buffers; 23
  buffers moved by 0.4 to 1.5 um, clkbuf_leaf_8_clk by 1.41 um). R7's worst
  drop sat 0.92 um along a 1.46 um stub from the row's first VDD stack at
  x = 59.08 um, where the rail dropped 2.3 mV of the 3.5 mV;
- then repair_design at 10% slew margin, repair_timing -setup to 5 ps and
  hold to 10 ps as before.

The round changed 44 cells and rerouted 78 nets (51 wires destroyed); its
detailed route went from 1,521 violations to 0 in five passes (the round took about 60
minutes on 8 threads), with no DRT-1231 stop. On the flow's extraction it
ended at -9.9 ps of setup (lane_id[1] through its new BUFx2 port buffer and
u_patch_writer into g_bank[2]'s wdata, which setup repair had taken to
+13 ps on estimated wires) and -28.4 ps of hold at scan_out[7], which
repair_timing -hold did not mend (RSZ-0064), with no slew or capacitance
miss.

``signoff run signoff/lane.toml --only power,ir,electrical -j 2`` on R8
(build/signoff/lane_r8): power 77.22 mW; ir passes, 0.371% on VDD (2.60 mV
at g_bank[6]'s register file) and 0.376% on VSS (2.63 mV at
clkbuf_4_9__f_clk_regs), against R7's 0.504% and 0.432%; electrical passes
(slew, capacitance, fanout and the port buffers). Both checks failed only on
their pending rows, which nothing fails under any more.

R9 repeats the round with the two timing misses mended at their causes:
the port buffers are BUFx4f, setup is repaired to a 20 ps margin, and delay
cells go in front of each output port whose hold slack stays under the
margin (eco_hold_ports). On R8's ECO database and extraction that last step
took scan_out[7] from -28.4 to +41.7 ps with two HB4xp67 cells, with 36.6 ps
of setup left at the port.

R9: the ECO round with setup margin and output-port hold
--------------------------------------------------------

R9 is the same round on R7's routed lane with the flow of e337cf9 (R8's
round with BUFx4f port buffers, setup repaired to 20 ps and eco_hold_ports),
made by make in the lead build folder on 6 threads, while the engine trial
T7 routed beside it. The round changed 50 cells and rerouted 92 nets (64
wires destroyed): 6 BUFx4f for far slow loads, 12 BUFx4f at ports, 3 slew
buffers, 4 hold cells from repair_timing, 1 HB4xp67 in front of scan_out[7]
(-26.8 to +10.6 ps on the round's estimate, 147 ps of setup left at the
port), 6 cells swapped to SLVT by setup repair (44 endpoints under the 20 ps
margin, repaired to +21.2 ps on estimated wires) and the 23 clock buffers
moved off rail stubs. Its detailed route went from 1,617 violations to 0 in
seven passes (1,617, 658, 626, 52, 10, 10, 0; the round took about 80
minutes on 6 threads), with no DRT-1231 stop. On the flow's extraction, in
the round's view (mode pins free, crossing hold as shift has it), it ends
at +12.6 ps of setup and +3.5 ps of hold, with no slew, capacitance or
fanout miss.

R9's whole sign-off run (``signoff run signoff/lane.toml -j 6 --record``,
about 28 minutes beside the engine's detailed route on 8 threads, on the
tree of f5b97a4 with the lane rows of signoff/pending removed) ended::

  SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - R7
     - R9
   * - IR drop VDD, VSS
     - 0.504%, 0.432%
     - 0.371% (g_bank[6]'s register file), 0.376% (clkbuf_4_9__f_clk_regs)
   * - setup, SS
     - +12.6 ps
     - +29.0 ps (lane_id[1] into g_bank[2]'s wdata_in[0])
   * - hold, every mode
     - shift output hold -24.7 ps at scan_out[7]
     - +3.5 ps (FF, pb_data_q[170] into u_patch_writer/second_data[42])
   * - slew
     - 9 SE pins, 0.331 ns
     - none over; 0.297 ns at SS, 0.272 ns at FF at worst
   * - ports without a buffer
     - 9
     - 0
   * - clk port registers against the mean, SS
     - 21.6 ps
     - 21.6 ps (47 ps allowed)
   * - power
     - 77.2 mW
     - 77.2 mW
   * - mutants
     - 26 of 30
     - 26 of 30 (86.7%, 85% required)

The lane's hold margin is +3.5 ps at FF, under the 6 ps of margin meant to
stay inside the lane for flat timing (F1 read the lane's hold 8.9 ps worse
flat than alone, and the flow repairs hold to 10 ps on its own extraction);
flat timing on R9 waits for an engine built on R9's views.

Own checks on R9's final database and netlist, run after its sign-off run:
make netsim-lane (scan shift through all 8 chains, MBIST of 10 macros with a
planted fault, and its three bad cases failing), targets.py lane, clocks.py
lane on the flow's extraction (clk insertion 307.5 to 415.0 ps at SS, skew
57.7 ps over 5,226 registers, ring_clk skew 10.6 ps) and make views-lane
(hand-off views, the abstract check and the traced scan chain definition,
8 chains of 711 to 712 cells with one lockup latch, each check failing on
its bad case) all pass.

R10: full lane rebuild with every chain ending on clk
-----------------------------------------------------

R10 rebuilds the lane from the floorplan with the flow of a0a4ca6 (scan
stitch with the clk registers last in each chain), in the build folder that
make uses, detailed route and ECO round on 14 threads. The ECO round ran
with the flow of 9ed280a: hold repaired to 15 ps in the round's view (R9
lost 6.5 ps of its 10 ps there on the new extraction), the output-port delay
step trying BUFx2 and HB1xp67 to HB4xp67 in turn, and a DRT-1231 stop handled
from the router's log line.

The stitch puts all 465 ring_clk registers at the head of chain 0, which
crosses to clk once through its lockup latch; chains 1 to 7 hold clk
registers only, so every chain ends on clk (build/lane/scan_chains.txt:
chains of 711 to 712, one lockup latch). The ECO round put no delay cell at
any output port (R9 needed one HB4xp67 at scan_out[7]).

.. list-table::
   :header-rows: 1

   * - stage (flow's view, mode pins free)
     - setup SS (ps)
     - hold FF (ps)
     - cells
     - notes
   * - global route
     - +1.2
     - +15.0
     - 41,788
     - 1,375 then 9 hold cells
   * - detailed route (flow SPEF)
     - -9.9
     - +7.6
     - 41,788
     - 0 violations after 6 passes (20,160, 5,106, 3,822, 190, 11, 0),
       about 50 minutes on 14 threads
   * - ECO round (flow SPEF)
     - -8.5
     - +4.9
     - 42,052
     - see below

The ECO round: one net split for far slow loads, 14 ports buffered, the same
23 clock buffers moved off rail stubs, one slew buffer, setup repaired on 51
endpoints (4 cells resized, +22.1 ps on the round's estimate), hold on 241
endpoints with 248 delay cells (to +15.0 ps on the estimate), no output-port
delay: 286 cells new or changed, 556 nets touched, 290 wires destroyed. Its
first run stopped at the router's first pass on DRT-1231 at
u_alarm/g_group[1].g_byte[3].u_pair/_4_/A: the command's error holds only
the code, and the round searched it for the pin name, found none and ended
the stage. The round now reads the pin from the router's log line
(9ed280a); in the second run that try destroyed 72 more wires around the
one cell and routed again. That route went through the router's passes as
a full one does (20,363, 5,016, 3,869, 174, 5, 0 violations, about 35
minutes on 14 threads), and the round's gains did not hold on the new
extraction::

  eco: after repair
  worst slack max -8.47
  worst slack min 4.90

The worst setup path is lane_id[2] through its port buffer, an HB4xp67 hold
cell (175 ps) and u_patch_writer into g_bank[2]'s wdata_in[0] (-8.5 ps, a
second HB4xp67 at the collar); lane_id holds the lane's number, tied at the
engine. The worst hold endpoint is g_bank[0]'s ren_in (+4.9 ps), under the
6 ps kept inside the lane for flat timing.

A first start of R10's sign-off was stopped when crossings failed on the
list's entry for chain 7's ring_clk end, which matched nothing any more; the
entries for chains ending on ring_clk went from both levels' lists
(1bfd53d). The whole run on that tree (``signoff run signoff/lane.toml -j 5
--record``) then failed only slack, with 27 checks passing::

  fail setup/func/SS: -0.025588 ns (at least 0), lane_id[2] to g_bank[2].u_bank/u_ram/wdata_in[0]; 44 of 12262 endpoints miss, by 0.6416 ns in all

lane_id and idle_sel are tied to constants by the engine, and the lane's SDC
timed them as inputs arriving 0 to 50 ps after clk, so hold repair put
delay cells on their paths into the register files' pins, which cost the
same paths their setup. The lane's SDC of every mode now bounds them by one
period from a zero input delay with no hold check, as the engine's reset
ports are (d657049); idle_sel is listed as a static crossing like lane_id
(the crossings check found it unlisted once it had no clocked budget). A run
of slack, sdc, constrained and exceptions on R10 with those constraints
passed (setup +12.2 ps).

The whole run on the tree of 5e65827 (``signoff run signoff/lane.toml -j 5
--record``, about 36 minutes beside the engine's ECO round on 10 threads)
ended::

  SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - R9
     - R10
   * - IR drop VDD, VSS
     - 0.371%, 0.376%
     - 0.371% (g_bank[6]'s register file), 0.375% (g_bank[7]'s)
   * - setup, SS
     - +29.0 ps
     - +12.2 ps (pb_data[242] into pb_data_q[242])
   * - hold, every mode
     - +3.5 ps (FF)
     - +4.9 ps (FF, u_addr_gen/bank_ren[0] into g_bank[0]'s ren_in)
   * - slew
     - 0.297 ns (SS)
     - 0.298 ns (SS)
   * - clk port registers against the mean, SS
     - 21.6 ps
     - 19.8 ps (47 ps allowed)
   * - cells, utilization
     - 41,827
     - 42,052, 54.9% of the core
   * - power
     - 77.2 mW
     - 77.2 mW
   * - mutants
     - 26 of 30
     - 26 of 30 (86.7%), control 95%

The hold margin, +4.9 ps at FF, is still under the 6 ps meant to stay inside
the lane for flat timing. The round repaired hold to 15 ps on its estimate,
but the detailed route after the DRT-1231 stop went through the router's
passes as a full route does and moved the wires.

R11: the lane rebuilt on the flow of f9c1666
--------------------------------------------

R11 is the lane built by make from the floorplan on the flow of f9c1666
(static inputs lane_id and idle_sel bounded with no hold check, HB delay
cells free only during hold repair), floorplan to global route on 8 threads
and the rest on 14, in the lead build folder.

- Global route: setup +0.7 ps, hold +15.0 ps over every mode, 41,769 cells.
- Detailed route: 0 violations in 10 passes (20,575, 4,643, 3,564, 198, 9,
  6, 6, 1, 1, 0), 65 minutes. On the flow's extraction: setup +1.8 ps, hold
  +4.1 ps over every mode, and 19 pins over the slew limit, all A2 pins of
  u_core/u_seq/u_point_words at 322 to 332 ps (one net, net2582).
- ECO round: 4 nets split for slew (net2582's 31 slow loads among them),
  16 ports buffered, 20 clock buffers moved off rail stubs, 2 slew buffers,
  4 cells resized for setup and 205 hold cells (repaired to +15.0 ps on the
  round's estimate): 250 cells new or changed, 488 nets touched, 259 wires
  destroyed, routed to 0 violations in 5 passes (1,723, 609, 583, 11, 0),
  34 minutes. On its new extraction::

    eco: after repair
    worst slack max 23.52
    worst slack min -15.92

The hold miss is at FF from u_core/u_addr_gen/bank_raddr[46] into
g_bank[5]'s register file (raddr_in[4], 50 ps of hold in the macro's view).
The data path is the same before and after the round (315.0 and 319.9 ps);
the macro's rclk came 51 ps later: the round had moved clkbuf_leaf_7_clk
1.08 um off a rail stub, and its reroute took clknet_leaf_7_clk (115 fF, the
clocks of banks 0 and 5) from 101 um on M4 to M6 onto 27 um of M2 and 59 um
of M3, so the wire from the buffer to g_bank[5]'s rclk went from 55.2 to
113.7 ps (129 to 256 ps of slew). The round's session sets the clock layers
to M4 to M6, and its incremental global route still put the net on M2 and
M3; why the range did not hold there was not found. R11's final database and views were
written (kept out of the repository) and not signed off.

The fix is at its cause: the clock buffers leave the rail stubs in the
global-route stage, before any net is routed (1da4942), and the ECO round
moves none. R12 is the lane built again from that stage.

R12: R11 again from the global-route stage
------------------------------------------

R12 is R11 rebuilt by make from its global-route stage, on the flow of
1da4942 (clock buffers off the rail stubs before global routing, none moved
in the ECO round), on 10 threads beside engine run T10.

- Global route: 20 clock buffers moved off rail stubs (the same 20 as R11's
  round) before routing; setup -3.1 ps, hold +15.0 ps over every mode,
  41,859 cells.
- Detailed route: 0 violations in 9 passes (21,323, 4,970, 4,145, 226, 12,
  6, 5, 5, 0), 67 minutes. On the flow's extraction: setup -7.9 ps, hold
  +1.2 ps over every mode, no slew miss.
- ECO round: 3 nets split for slew, 16 ports buffered, 2 slew buffers, 7
  cells resized for setup, 249 hold cells: 276 cells new or changed, 546 nets
  touched, 274 wires destroyed, routed to 0 violations in 7 passes (1,696,
  700, 669, 24, 3, 3, 0), 61 minutes. On its new extraction::

    eco: after repair
    worst slack max 12.58
    worst slack min 3.49

The clock of g_bank[5] stays where the main route put it, and hold ends at
+3.5 ps, under the 6 ps meant to stay inside the lane for flat timing (R10:
+4.9 ps).

R12's final stage and views were written by make (its GDS by ``make
build/lane/final.gds``: a first sign-off start failed lvs on the GDS of an
earlier run, since the views target does not build the GDS, and was
stopped). The whole run on the tree of 892333a (``signoff run
signoff/lane.toml -j 8 --record``, about 25 minutes beside engine T10's
sign-off and flat timing) ended::

  SIGNOFF PASS lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - item
     - R10
     - R12
   * - IR drop VDD, VSS
     - 0.371%, 0.375%
     - 0.37%, 0.46%
   * - setup, SS
     - +12.2 ps
     - +12.6 ps
   * - hold, every mode
     - +4.9 ps (FF)
     - +3.5 ps (FF)
   * - port registers (sign-off's port_skew_ns, the shift mode's)
     - 19.8 ps
     - 40.4 ps (500 ps allowed in shift; clk in the functional modes 24.2 ps, 47 ps allowed)
   * - clock skew, clock-pin slew
     - not recorded
     - 56.5 ps, 32.4 ps
   * - cells
     - 42,052
     - 42,129
   * - power
     - 77.2 mW
     - 77.2 mW
   * - mutants
     - 26 of 30
     - 26 of 30 (86.7%), control 95%

flow/check/targets.py lane passes on R12 (8 chains of 711 to 712 flops, one
lockup latch, 51.9% at floorplan). R12's VSS drop and port-register spread
are higher than R10's and were not traced to a cause.

R12's hold in every mode is sign-off's +3.5 ps at FF, from pb_data_q[96]/QN
straight into bist_clear_q/SI (no cell between), 2.5 ps under the 6 ps that
the lane keeps for flat timing, although its ECO round repaired hold to
15 ps. The round had split that QN's net (its other load got a hold cell),
and it repairs blind on the nets that it changes (EST-0027), so QN drove less
wire once routed. R9 had read the same +3.5 ps after a repair to 10 ps. The
round now extracts after its reroute and, where hold is under 10 ps there,
repairs hold once more on that extraction and routes only those nets again
(flow/lane/eco.tcl). A trial on R12's routed database was killed by the
kernel's out-of-memory killer 55 minutes in, beside two other routing runs
(each lane detailed route holds 18 to 21 GB); the change runs first in the
release build.

Mutant survivors
----------------

R12's run left lane mutants 18, 20, 23, 25 and 94 alive, and T11's run engine
mutants 25, 101 and 106. The bench's ring run now cuts a table write held in
MBIST mode by rst_n while ring_clk is stopped, and requires CUT_SHORT with
the write never performed; it catches lane mutant 25. With the same draws,
``signoff run --only bench,mutants -j 4`` read lane 27 of 30 (from 26),
control 19 of 20, and engine 29 of 30, control 18 of 20 (unchanged). The
bench's 11 runs took 27.4 to 27.6 s of wall time, against 28.7 s before.

The other seven were first judged unobservable at the ports by reading the
RTL and a Python model of the checker tree. We then simulated each of them
against the unmutated RTL. None of them changes a port in a way that the
interface note defines, so the bench gained no test for them.

Each mutant was written by hand into a copy of the RTL under build/mutsim
(not committed), as the check's mutants.csv states it, and switched on by a
plusarg, with rtl/ left as it is. A lane mutant acts in all six lanes, since
the lane's mutants check builds its mutated fde_lane for every lane of the
bench. An engine mutant acts only in the instance named. The copy was built
as signoff builds the bench (Verilator 5.046, the same options), with a copy
of tb/fde_tb.sv that records every engine output and every output of the six
lanes at each falling clk edge, and one internal signal at each mutated site.
The two levels share the bench's 11 runs. Each run was made with signoff's
mutant arguments (``+verilator+seed+1 +verilator+rand+reset+1
+period_ns=0.943``), once with no mutant and once with each, 272,063 clk
cycles per configuration: 38,306 in the tap run, 85,185 in the mbist run and
148,572 in the nine runs that send keypoints. All 88 runs ended with BENCH
PASS.

.. list-table::
   :header-rows: 1

   * - mutant
     - engine outputs
     - lane outputs
     - internal signal (cycles different)
   * - lane 18
     - same in every cycle
     - same in every cycle
     - gradient_y of lane 0 (4,089)
   * - lane 20
     - same in every cycle
     - same in every cycle
     - sample 12 of lane 0 (6,642)
   * - lane 94
     - same in every cycle
     - same in every cycle
     - pass of lane 0 (27,665)
   * - engine 101
     - same in every cycle
     - same in every cycle
     - tap 15 of lane 0 (75,729, of which 74,909 in the mbist run)
   * - engine 106
     - same in every cycle
     - same in every cycle
     - the fetch's pb_lane, pb_slot, pb_row and pb_data (29,265)
   * - lane 23
     - alarm in 4,530 cycles, only in the runs with keypoints
     - alarm_out of all six lanes, about 134,600 cycles each
     - idle patterns of lane 0 (134,658)
   * - engine 25
     - alarm in 262,162 cycles
     - alarm_out of lane 5 (266,260)
     - idle patterns of lane 5 (134,656)

The five mutants that leave every port alone are equivalent in function:

- Lane 18 (fde_grad_product.sv:71). Enumerating all 256 x 128 inputs of
  the unmutated product shows carry[20] always 0, so the mutant adds exactly
  2^20 to each product. Pass 1 sums exactly 60 products from zero, and
  60 x 2^20 = 15 x 2^22 drops out of the 22-bit gradient. gradient_y
  differed while pass 1 summed and was equal at each of the 104 rises of
  gradient_done.
- Lane 20 (fde_sample_regs.sv:26). Sample 12 also takes the MAC output in
  every other cycle in which point 12 passes, as in pass 1 and in the first
  read of a two-cycle point. Pass 2 writes it last with the valid sample,
  the descriptor register loads after point 59, and the next keypoint
  cannot start before that load.
- Lane 94 (fde_lane_seq.sv:185). pass stays 1 from the end of pass 2 until
  the next start clears it. No point is extracted in that time, so neither
  the quadrant nor point_pass sees it.
- Engine 101 (fde_xbar.sv:94). Tap 15 loads in every cycle. It lies in the
  last read of every two-cycle sample (row 3 at stride 2, column 3 at
  stride 3 with x0 mod 8 = 7), so its last load is the unmutated one, and
  the MAC takes the taps only with tap_valid.
- Engine 106 (fde_pyr_fetch.sv:236). The fetch's patch-bus registers load in
  every cycle, so they differ only while pb_valid is low. The first column
  stage loads the patch bus only with pb_valid, and the start command's lane
  and slot, which follow pb_lane and pb_slot to the lanes, are taken only
  with cmd_valid. The change costs power only.

Lane 23 and engine 25 (fde_idle_code.sv) do reach a port, the two-rail alarm.
Engine 25 turns lane 5's XOR pattern into bit 1, and the engine's alarm then
shows the other code word (10 for 01 and back) in 262,162 of the 272,063
cycles, from the first cycle after the first reset. The rest, where both
agree, include the resets and the stored errors of the parity run.

Lane 23 ties bit 1 of every lane's idle counter to bit 0. Every lane's
alarm_out changes, but the engine's alarm changed only in the runs that send
keypoints, in 4,530 of their 148,572 cycles, and never in the mbist and tap
runs. The model's reading, a changed idle sequence, is therefore wrong for
the engine's port. Each alarm word of both mutants is still 01 or 10, and the
bench's alarm checks pass.

The interface note defines the alarm while no error is stored only as a code
word that changes with the idle counter. Which word comes in which cycle
follows from the pattern labels in fde_alarm_pkg, which no document gives, so
a bench check of the exact sequence would test the RTL against itself. A
lane's alarm_out is defined no further (the interface names the pattern it is
mixed with, not the pattern of the lane's tree), and the bench sees the lanes
only through the engine. By the labels in fde_alarm_pkg, both mutants leave
some checker cells with one pattern on both inputs, so those cells no longer
see all four code words. That matters only for a fault inside a checker cell,
and no port can plant one (tests/tworail plants such faults in the
synthesized trees). If the interface fixed the alarm's sequence after rst_n,
a bench step on idle cycles would catch engine 25. Lane 23 would still need a
model of the whole tree with its data words.

We did not rerun signoff's own mutated netlists (mutated.v) with the trace,
and we ran no equivalence proof. The five verdicts rest on the reasons above
and on these 11 runs, and for lane 18 also on the enumeration.

With the RTL, bench and configurations of 2f9d906, ``signoff run
signoff/lane.toml --only bench,mutants -j 4`` (out build/signoff/lane_mut)
and the same for the engine (build/signoff/engine_mut) drew the same
mutants with the same verdicts, survivors included. ``--only
design,bench,coverage -j 4`` of both levels passed.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - lane mutants
     - 27 of 30, control 19 of 20 (the run after the ring-run change)
     - 27 of 30 (90.0%), control 19 of 20 (95.0%)
   * - engine mutants
     - 29 of 30, control 18 of 20 (same run)
     - 29 of 30 (96.7%), control 18 of 20 (90.0%)
   * - lane coverage, lines and branches
     - 99.9%, 99.7% (R13)
     - 99.9% (738 of 739), 99.7% (289 of 290)
   * - engine coverage, lines and branches
     - 99.9%, 99.6% (T13)
     - 99.9% (1,198 of 1,199), 99.6% (515 of 517)
   * - bench, 11 runs, Verilator wall time added up
     - 27.4 to 27.6 s
     - 14.9 to 16.7 s over the four sign-off runs

The bench is the same as in the earlier runs, and the cause of the shorter
times was not traced.

Release build: the ECO round's second hold pass
-----------------------------------------------

The release build (one ``make signoff`` of a clean clone, 8 threads, resumed
at 4a4b188 and brought to 8cc6564 before the lane's views stage) ran the lane's ECO
stage with its second hold pass for the first time. The first pass repeated
R12's (276 cells, hold +3.49 ps on its own extraction); the second put in 8
hold cells on 16 nets and routed them in three passes of the router (22
minutes, against 82 for the first pass). The stage ended at setup +12.58 ps
and hold +14.97 ps on its own extraction. Its log's "0 wires destroyed" for
the second pass means that the 16 nets had no wire left when eco_end looked.
OpenROAD's global router has a routine that destroys a net's wire in
incremental mode (GlobalRouter::destroyNetWire, read in its source, not
traced in this run), which would explain it; the sign-off lvs below found no
open or short on those nets.

An early lane sign-off of that build (``signoff run signoff/lane.toml -j 4``
in its own folder) failed lvs::

    fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS:
    on M2 at 118.554 7.983 um, on M2 at 9.114 9.063 um, ... and 7 more

Each is a wire that the router ends at a pin with a 3 nm tail of extension
0, for example net _340_, ``( 118845 7983 ) VIA23 ( 118560 * ) ( 118557 * 0 )``:
the database holds the segment to 118560 with its default extension (to
118551) and the tail as a second shape, and KLayout's DEF reader makes one
path ending at 118557, 6 nm short. flow/lib/def_tails.py now writes a copy of
the DEF without such tails (12 on this lane, 0 on R12), from which both levels
are streamed. A GDS streamed so from the same database passed lvs
(``--only lvs,drc -j 3`` in a scratch clone) but drc failed::

    fail rule/V1.M2.EN.2: 9680 of 'enclosure of V1 by M2 on one side : 5nm'
    fail rule/M3.S.6: 995, rule/M2.S.6: 136, rule/V1.S.3: 5, rule/M4.S.2: 4

The lane's DEF had no RECT patch in its nets, where R12's had 71,516.
extract_parasitics orders each net's wires and drops the router's patches:
read from routed.odb and written as DEF, the nets had 71,326 RECT shapes
before an extraction in the same session and none after it. Since 50100d2 the
ECO stage extracted in its own session before saving its database, for the
second pass's hold check. The round's extraction now runs on a saved copy in
a session of its own (flow/lib/extract.tcl), and the stage extracts in its
own session only after saving, as the routed stage does. The release build's
lane ECO stage was then started again on that flow.
