Release 1.0 build
=================

The release build is one ``make signoff`` of a clean checkout at commit
2f9d906 (8 threads), whose engine flow gives the six lane scan_en pins a
branch of their own. The make was started in an empty build folder,
was stopped while the lane's ECO stage ran, and was started again in the
same folder at the same commit. Make's
stage sums then reran the ECO stage, whose database had not been written,
and kept the stages before it. No file of the checkout changed between the
two starts.

Lane R14
--------

The lane came out as R13: its ECO database, final netlist and three
Liberty views have the MD5 sums of R13's, and its final SPEF and GDS
differ from R13's only in their date stamps. The lane's figures are
therefore R13's.

``signoff run signoff/lane.toml --release -j 3`` on this lane, started
once its views were written and run beside the engine's build, ended::

    SIGNOFF PASS lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with the record check comparing its figures with R13's rows in
runs/signoff.csv.

Engine T15
----------

=================================  ======================  ======================
stage                              setup (ps, SS, flow)    hold (ps, FF, flow)
=================================  ======================  ======================
placed                             +23.35                  not timed
clock tree                         +11.29                  +8.01
global route, after repair         +22.38                  +9.81
detailed route                     +20.38                  +2.79
ECO round (127 new cells)          +18.11                  +9.16
=================================  ======================  ======================

The resized stage put the six lane scan_en pins on their branch::

    eco: port scan_en gets a BUFx2_ASAP7_75t_R at (9.37, 0.04) um
    resized: 6 lane scan_en pins on a branch from eco_port_0631/Y

Global route ended without overflow (M2 21.6%, M4 19.1% of resources).
The detailed route reached 0 violations in its sixth pass (10,761, 1,816,
1,342, 86, 4, 4, 0; 37.0 minutes). These stages equal trial T14's, run on
the same database in a scratch folder.

The ECO round put in 124 hold buffers (HB4xp67, for 123 endpoints under
its 10 ps margin, from +2.79 ps), a BUFx4f for each of the slow loads of
pb_data[483] and pb_data[714], and a buffer for g_lane[4]'s scan_in[3]
(343.8 ps against 320 ps); no cell of the routed database moved. Its
detailed route then stopped once on DRT-1231 (u_output/desc_tuser[13]'s SE
pin without an access point), destroyed 33 more wires and routed again, as
the round provides. That route held 275 violations (M1 and M2 spacing, 9
shorts) from its 4th pass to its 64th, and the round's first leftover try
destroyed 3,272 wires around them and routed again (6,092 violations after
its first pass, 275 again at its end); the second try started the same way
(6,130 after its first pass).

The round then ended with 275 violations left, and make went on to the
final stage (setup +18.11 ps, hold +9.16 ps on the flow's extraction, 19,612
cells) and to sign-off. Sign-off's routing check reads no violation and no
short in T15's final database, and notes why::

    PASS  routing rules   0 violations
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The deck (287 of 1,431 windows, nothing beyond the stock classes) and the
traced LVS pass as well. The 275 markers are therefore spacings of the clock
nets' double-spacing rule that the LEF's own rules allow, and T15 is the
release engine as routed.

Flat timing F6 (flow/check/flat_timing.py on T15's final netlist and SPEF
with R14's, run by hand beside the make with --jobs 2 --threads 2, 16.0 and
17.9 minutes a corner) passes in every mode::

    corner mode       setup WNS     setup TNS   hold WNS      hold TNS  worst setup endpoint
    SS     func            17.5           0.0       29.1           0.0  scan_out[51]
    SS     shift           26.3           0.0       21.2           0.0  pyr_req_valid
    FF     func           168.3           0.0        9.2           0.0  scan_out[22]
    FF     shift          169.8           0.0        9.2           0.0  pyr_req_valid
    flat timing: PASS

(capture, mbist and tap as func). Shift setup, -54.4 ps in F5 on scan_en
into lane 2's ring_clk registers, is now +26.3 ps: the lanes' scan_en pins
hang on their own branch from the port buffer. The make's own flat timing
step, run later on the same final netlists and SPEFs, printed the same
table and passed.

The 275 violations were already there after the round's first route (465
after its first pass, 271 after its second, before the DRT-1231 stop): 101 on
M1 and 153 on M2 of metal spacing, almost all between a clock net and VDD or
VSS, spread over the spine::

    violation type: Metal Spacing
        srcs: net:VSS net:clknet_0_u_queue\/entry_clk\[9\]
        bbox = (49.7880, 132.2730) - (49.8240, 132.2910) on Layer M1

The nets named most are the roots of the clock-gate subtrees
(clknet_0_u_queue/entry_clk, clknet_0_u_output/gather_clk,
clknet_0_u_fetch/pb_clk) and the trunk's tap nets (ring_clk_register_tap_net,
clk_register_tap_0_net, clk_gate_tap_2_net), which carry the tree's
non-default rule (double spacing). None of their drivers was moved by the
round, and rerouting them from new global routes gave the same count. Two
detailed routes of T15's routed database in sessions of their own (scratch
folder, fill removed as in the round, no other change) settled it:

=================================  ==========================================
session                            violations in the router's first pass
=================================  ==========================================
as read                            252 (101 M1, 151 M2 metal spacing)
non-default rule taken off         0 up to 70% of the pass (then stopped)
=================================  ==========================================

So the round's cells did not cause them: a router session that reads the
routed wires back judges the clock nets' pin stacks against the rule's
spacing, which the first route, keeping the rule, had left alone. After the
release commit, the ECO round (flow/engine/eco.tcl, 03cb2a4) takes the rule
off every net before its detailed route. The release build does not contain
that change and does not need it for sign-off. T13's round, on the same flow, routed its 88 cells clean;
why T13's routed database showed no such violations was not examined.

Trial T16 ran the changed round on T15's routed database (scratch folder,
6 threads, eco.tcl as committed but for its comment). It made the same 127
cells, and its detailed route read 218, 19, 22 and 0 violations after its
four passes (18.6 minutes), where T15's round read 465 and 271, stopped on
DRT-1231 and then held 275. T16 did not stop on DRT-1231. The round ended
at setup +20.29 ps and hold +9.48 ps on its own extraction (T15's: +18.11
and +9.16 ps with the violations left). Its final stage and GDS then ran in
the same scratch folder, and a whole engine sign-off run (``-j 4``, on the
lane's make run of the release build) ended::

    PASS  routing      6 of 6 items passed
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

at setup +20.8 ps (SS, scan_out[51]) and hold +9.5 ps (FF), 469.0 mW and
1.44% of drop, with no note on non-default rules. Its record check compared
with the rows of runs/signoff.csv at e93c265 (T13's). T16 is a trial and
not the release engine.

=================================  =================  =================
ECO round                          T15                T16
=================================  =================  =================
clock nets' non-default rule       kept               taken off
violations after each pass         465, 271, (1231)   218, 19, 22, 0
violations left                    275                0
setup, SS (flow)                   +18.11 ps          +20.29 ps
hold, FF (flow)                    +9.16 ps           +9.48 ps
setup, SS (sign-off)               +17.5 ps           +20.8 ps
hold, FF (sign-off)                +9.2 ps            +9.5 ps
=================================  =================  =================

Sign-off of the release build
-----------------------------

=======================================  ======================================================
run                                      verdict
=======================================  ======================================================
lane, make signoff, --record             SIGNOFF PASS, 28 passed (record N/A: 15 figures written)
engine, make signoff, --record           SIGNOFF PASS, 29 passed (record N/A: 16 figures written)
lane, ``signoff run --release -j 3``     SIGNOFF PASS, 29 passed, record included
engine, ``signoff run --release -j 8``   SIGNOFF PASS, 30 passed, record included
=======================================  ======================================================

The lane's make run wrote the same lane rows into runs/signoff.csv as R13's,
and the lane's release run compared with them. The engine's release run was
started after the make had ended, and its record check compared all 18
engine figures with the rows that the make's run had written (within 2%).
Its levels check read the lane's make run; the make's own engine run read
the lane's release run, which had ended before it. Both report PASS on the
same GDS and RTL.

Figures of the make's runs (sign-off's, extracted parasitics, 5% OCV):

=========================  ===========================  ===========================
figure                     lane R14 (as R13)            engine T15
=========================  ===========================  ===========================
setup, worst mode          +12.6 ps (SS)                +17.5 ps (SS, scan_out[51])
hold, worst mode           +15.0 ps (FF)                +9.2 ps (FF)
port registers, clk        24.0 ps (SS) of 47.15        19.5 ps (SS) of 47.15
IR drop                    0.37% VDD, 0.46% VSS         1.44% VDD, 1.44% VSS
power (TT, workload)       77.25 mW                     468.98 mW (lanes 463.47)
placed cells               42,137                       19,612 (and 6 lanes)
wire length                346,566 um                   338,520 um
utilization                54.9%                        82.1%
slew, worst pin            0.286 ns (SS)                0.302 ns (SS, long_route_5905/A)
coverage                   99.9% lines, 99.7% branches  99.9% lines, 99.6% branches
mutants                    27 of 30 (control 19 of 20)  29 of 30 (control 18 of 20)
drc                        0 (38,806 stock markers)     0 (287 of 1,431 windows;
                                                        908,736 stock markers)
=========================  ===========================  ===========================

The engine's mean clock arrivals at its registers (sign-off's
clock_arrival figures) are 558.9, 420.4 and 341.1 ps for clk at SS, TT and
FF, 422.9, 317.8 and 256.9 ps for ring_clk and 223.9, 174.0 and 145.2 ps
for tap_tck.

Own checks of make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ========  ==================================================
check                          result    figures
=============================  ========  ==================================================
netlist scan, lane             PASS      8 chains of 711 to 712, skews 0 and +-1000 ps;
                                         bad cases (swap, latch) fail
netlist MBIST, lane            PASS      10 macros, planted fault sets only bit 5
netlist scan, engine           PASS      52 chains of 711 to 1,084; bad cases fail
netlist MBIST, engine          PASS      60 macros, planted fault sets only bit 39
four-state run                 PASS      control outputs known from cycle 7 (56 together);
                                         the queue without its count reset fails
targets.py lane, engine        PASS      SLVT 0.5% and 0.9%; aspect 1.992; channels
                                         7.66 to 7.71 um; M7 bands 33.0%
clocks.py lane                 PASS
clocks.py engine               PASS      clk skew 51.2 ps at SS (60 allowed), 27.9 at FF;
                                         lanes -31.8 to -1.8 ps against the spine (SS)
flat_timing.py                 PASS      the F6 table above
=============================  ========  ==================================================

No check left build/checks/failed.

Views, pictures and the timing-model check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views``, ``make pictures`` and ``make timing-model-engine`` ran on
the release build after the make, at the same commit::

    abstract lane: PASS, 475 signal pins, M1-M6 obstructed over the rows, supply pins on M6, nothing above M6
    scan definition lane: PASS, 8 chains (8 of this level's own, lengths 711..712, 1 lockup latches), 5691 cells
    abstract engine: PASS, 784 signal pins, M1-M6 obstructed over the rows, 84 M7 bands open, supply pins on M8 and M9 with 806 VDD and 700 VSS bump ports
    scan definition engine: PASS, 52 chains (4 of this level's own, lengths 1083..1084, 1 lockup latches), 38480 cells

Each abstract and scan-definition check's bad case failed as it must. The
pictures in doc/images are from this build.

``make timing-model-engine`` failed, as on T13: 1,761 arcs are more than
5 ps optimistic over SS, TT and FF (T13: 1,759). Its must-fail copy, run by
hand with ``--flat-from`` on this build, found the planted arc on
desc_tready 104.9 ps optimistic and failed as it must.

=========  =========================  =========================  ==========================
corner     outputs (812 arcs)         inputs (1,364 arcs)        most optimistic
=========  =========================  =========================  ==========================
SS         -54.0 to 82.3 ps           -55.1 to 61.6 ps           scan_out[28] late, 82.3 ps
TT         -54.9 to 82.9 ps           -40.5 to 53.7 ps           scan_out[28] late, 82.9 ps
FF         -52.0 to 78.9 ps           -32.7 to 45.8 ps           scan_out[28] late, 78.9 ps
=========  =========================  =========================  ==========================

The late output misses are all on scan_out, the early ones on spine outputs
such as desc_tdata[43] (64.3 ps at SS) and ring_dout (up to 63.5 ps), and
the input setup misses on scan_en (61.6 ps at SS) and, by 5.1 to 5.6 ps, on
functional inputs (desc_tready, kp_valid, pyr_rsp_data). The causes found
on T13 (below) stand.

Timing models with the lanes flat (V1, V2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the release, the engine's models of this build were rewritten in
scratch folders (sta, 2 threads a session, about 3 minutes and 3.6 GB a
corner) and compared with the check's flat sessions of the build
(``--flat-from``). Three causes were
found, and one change was tried for each.

The SDC's output load leaked into the models. write_timing_model sets port
loads aside for its tables, but a load read with the SDC stayed in the
arrivals that the tables start from, so the 4 fF was counted twice. Left out
of the SDC that the session reads, desc_tdata[43] at SS drops 42.1 ps (713.3
to 671.2 ps at 0.72 fF), where setting the load to 0 later in the session
had changed nothing. The lane's views have the same fault: written without
the load, 216 of their tables at SS move, by up to 35.0 ps (ring_out[6]).
flow/lane/views.tcl was not changed, since the engine's clock tree and
routing read the lane's FF view.

The lanes' views drop the wire behind a lane's output driver. scan_out[28]
at SS, through lane 3's view and flat (delay and arrival in ps)::

    view   g_lane[3].u_lane/scan_out[4] (fde_lane)   453.00  683.00
           eco_port_0704/A  slew 152.91               46.60  729.60
    flat   g_lane[3].u_lane/max_cap4283/Y  52.17 fF   44.32  645.02
           eco_port_0704/A  slew 453.97              143.57  788.59

The view's 21.5 fF pin capacitance is counted into the engine net's load as
it should be, and its table is read inside its range. It is the wire's
resistance that the view can't carry. The engine's models now read every
lane copy from the lane's netlist and SPEF.

write_timing_model gives each clock to output arc the latest arrival only,
also in the current OpenSTA source (search/MakeTimingModel.cc). Each corner
now also gets an early view, whose clock to output tables are lowered by the
gap between the earliest and the latest arrival at the port, and the check
reads it with read_liberty -min.

========================  ===========  ============  =============  ============  ===========
models                    over 5 ps    outputs late  outputs early  input setup   input hold
                          SS, TT, FF   (ps)          (ps)           (ps)          (ps)
========================  ===========  ============  =============  ============  ===========
release 1.0               760/505/496  82.3          64.3           61.6          -3.0
without the SDC's load    755/500/494  96.6          51.0           61.6          -3.0
and the lanes flat        706/406/406  1.8           32.3           10.7          -3.0
and the early view        300/0/0      1.8           1.0            10.7          -3.0
and input transitions     0/0/0        1.8           1.0            -0.02         -1.5 (TT)
========================  ===========  ============  =============  ============  ===========

The figures in ps are those of SS, where each is largest except release
1.0's late outputs (82.9 ps at TT) and the last row's input hold. With the
early view, 300 misses were left, all input setup at SS, 5.1 to 10.7 ps. The
model session timed inputs from an ideal transition, and many inputs first
meet an HB4xp67 hold buffer, whose delay grows with its input slew
(hold5399 behind pyr_rsp_data[150] takes 84.6 ps from an ideal input and
91.8 ps behind the SDC's BUFx4). The flat sessions were not rerun, and the
early views were read by OpenSTA only.

The script writes no early view where a clock to output table finds no
earliest arrival. With its path match broken on purpose, it stopped at FF
on all 812 tables, as it must. Run again at FF, it wrote the same tables as
V1 in another order of timing groups.

Run V2 (the last row) takes input setup at the transition that the SDC's
BUFx4 gives each data input. A first sta session of each corner reads those
transitions with the driving cell in place (pyr_rsp_data[150]: 23.65 ps
rising at SS) and the model session sets them with set_input_transition
-max. Setting them for hold as well left ring_din[2] 8.6 ps and tap_tms
5.5 ps optimistic against flat hold at SS, so hold stays at an ideal edge,
the earlier arrival. The check then passes at every corner on the release
layout (same flat sessions, 4 threads a session)::

    SS: 2176 arcs compared; optimism from -9.5 to 1.8 ps
      input     1364 arcs, optimism     -9.5 to     -0.0 ps, mean   -2.3 ps
      output     812 arcs, optimism     -1.5 to      1.8 ps, mean    0.2 ps
    TT: optimism from -6.0 to 1.8 ps
    FF: optimism from -4.2 to 1.7 ps
    timing model: PASS

Its must-fail copy at SS found the planted arc on desc_tready 100.0 ps
optimistic and failed. The models are at most 9.5 ps pessimistic (tap_tms
hold at SS, from its ideal edge). Neither V1 nor V2 was run by make: the
release build's folder holds 2f9d906's products, and the commands of the
rule and the recipe were run by hand on copies.

Trial T17: the current flow on R14
----------------------------------

T17 runs the flow of 4812b78 on the release build's lane: a clone with a
scratch build folder that holds copies of the release build's lane, engine
and kit folders, and ``make signoff`` (8 threads). Make's content sums kept
every lane stage through the GDS and reran the lane's views, which now leave
the SDC's output load out, so the engine reran from its floorplan on the new
views. Its ECO round takes the clock nets' non-default rule off (03cb2a4).
Once the engine's GDS was written, make was stopped in its lane sign-off
run, and the engine's sign-off (``-j 8``, on the lane's make run of the
release build) and the own checks of the engine were run by hand.

=================================  ======================  ======================
stage                              setup (ps, SS, flow)    hold (ps, FF, flow)
=================================  ======================  ======================
placed                             +23.35                  not timed
clock tree                         +11.29                  +7.95
global route, after repair         +12.90                  +9.89
detailed route                     +4.92                   +3.67
ECO round (95 cells), final        +16.94                  +10.01
=================================  ======================  ======================

The detailed route reached 0 violations in its ninth pass (10,350, 2,047,
1,212, 66, 12, 5, 5, 6, 0; 60.3 minutes). The ECO round put in 92 HB4xp67
hold buffers and two buffers and resized one cell, and its detailed route
read 237, 20, 16 and 0 violations, with no DRT-1231 stop. The final
database holds 19,640 cells.

Own checks of the engine on T17, run by hand:

=============================  ========  ==================================================
check                          result    figures
=============================  ========  ==================================================
netlist scan, engine           PASS      52 chains of 711 to 1,084; bad cases fail
netlist MBIST, engine          PASS      60 macros, planted fault sets only bit 39
targets.py engine              PASS
clocks.py engine               PASS      clk skew 50.7 ps at SS; lanes -32.1 to -0.2 ps
                                         against the spine
flat_timing.py (run F7)        PASS      setup +17.5 ps (SS), +42.7 ps in shift; hold
                                         +19.4 ps (SS), +10.0 ps (FF)
=============================  ========  ==================================================

The engine's sign-off run ended::

    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

at setup +17.5 ps (SS, scan_out[51]; registers +37.2 ps) and hold +10.0 ps
(FF), port registers within 19.8 ps of the mean at SS, 469.0 mW, 1.44% of
drop, 19,640 cells and 338,486 um of wire, with no note on non-default
rules. Its record check compared with the release build's rows of
runs/signoff.csv (T15's).

``make timing-model-engine`` then built T17's hand-off views (abstract and
scan definition pass, each early view lowering 812 tables) and compared the
models with flat timing of T17 in new flat sessions (19 to 21 minutes a
corner)::

    SS: 2176 arcs compared; optimism from -11.2 to 1.6 ps
    TT: 2176 arcs compared; optimism from -8.7 to 1.5 ps
    FF: 2176 arcs compared; optimism from -6.5 to 2.3 ps
    timing model: PASS
      planted fault in desc_tready: found, 100.0 ps optimistic

So the check passes by make on a build of the current flow, where release
1.0's views failed it with 1,761 arcs. T17 is a trial on a kept lane, not a
clean build, and the lane's sign-off was not rerun on its new views.

Earlier build at cc674ee
------------------------

This build was one ``make signoff`` at commit cc674ee, in a clone of
the repository whose build folder a first ``make signoff`` (started at
4a4b188 on a clean checkout) had filled. Make's stage sums hash each
stage's inputs by content, so a stage reran where the files of cc674ee
differed from those it was built from, and no other. At cc674ee:

* the lane's stages were all up to date: synthesis to the ECO round had
  last run on the flow of f709c26 (run R13 in runs.rst and
  lane_route.rst), and the lane's final GDS, database, netlist, SPEF and
  views had the same MD5 sums before and after the make;
* the engine reran from its floorplan, since flow/engine/floorplan.tcl now
  places the west and east pins three M4 tracks apart (engine run T13);
* sign-off ran whole on both levels with ``--record``, which wrote
  runs/signoff.csv, followed by every own check of the target.

``make views`` (hand-off views), ``make pictures`` and
``make timing-model-engine`` then ran on the same build, and
``signoff run --release`` on each level.

Engine T13
~~~~~~~~~~

T13 is the engine of the release build (make, 8 threads, on R13's views).
The pins now take 57.5 um of the west edge (y = 107.86 to 165.31 um, one
9.1 um gap) and 44.8 um of the east edge (y = 108.00 to 152.78 um), where
they took 43.4 and 14.9 um one track apart.

=================================  ======================  ======================
stage                              setup (ps, SS, flow)    hold (ps, FF, flow)
=================================  ======================  ======================
placed                             +23.35                  not timed
clock tree                         +10.90                  +8.01
global route, after repair         +19.08                  +7.06
detailed route                     -5.70                   +6.39
ECO round (88 cells), final        +16.14                  +10.15
=================================  ======================  ======================

The detailed route ended with no violation after its own iterations
(11,065 markers after the first, then 1,823, 1,323, 95 and 3 for several
iterations on M3 spacing, then 0; 62.8 minutes), so the stage's rerouting
tries did not run. The west edge, where the same flow with one track between
pins had left 3 to 7 markers that rerouting did not clear
(engine_route.rst), is clean. The ECO round resized 3 cells on
scan_out[51] (setup -5.70 to +14.94 ps), split two patch-bus nets for slew,
put in 2 hold buffers and routed the 88 changed cells clean.

Views and the timing-model check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` built both levels' hand-off views from the release build:
abstract lane PASS (475 signal pins, M1 to M6 obstructed over the rows,
supply pins on M6), abstract engine PASS (784 signal pins, 84 M7 bands
open, supply pins on M8 and M9 with 806 VDD and 700 VSS bump ports), each
abstract check's bad case failing as it must, the scan definitions (lane 8 chains of 711 to 712, engine 52 chains with 4 of its
own of 1,083 to 1,084, one lockup latch each) and their bad cases.
``make timing-model-engine`` failed: 1,759 arcs more than 5 ps optimistic
over SS, TT and FF (T11: 1,884), outputs up to 73.4 ps (scan_out[4] late;
72.4 ps at SS), input setup up to 50.9 ps on scan_en and 7.6 ps on other
inputs (pyr_rsp_data at SS). The recipe stops at that failure, so its
must-fail copy with a planted optimistic arc did not run in this build.

The must-fail copy was then run by hand on this build (the recipe's command
with ``--corners SS --bad --flat-from``): the planted arc on desc_tready was
found 104.9 ps optimistic and the copy failed, as it must. The recipe now runs
the copy whatever the comparison gives and fails afterwards if the
comparison failed.

Three sta sessions on this build at TT (scratch folder, 2 to 3 threads)
narrowed the output arcs down:

* The engine with the lanes' TT views, its final SPEF and the functional
  SDC, its derates and uncertainty removed, times desc_tdata[43] at
  522.91 ps late and 505.45 ps early, equal to flat timing to the
  hundredth. The view written in that session gives 548.5 ps at 4 fF for
  both. Written with derates and uncertainty, without them, or with the
  outputs' 4 fF load set to 0, the view came out byte for byte the same. So
  the engine's own timing matches flat timing on spine paths, and the
  model's arcs lie about 25 ps over the session's own timing (5% at TT)
  for reasons inside write_timing_model that were not found.
* scan_out[4] comes from lane 0 through the engine's port buffer
  eco_port_0728 (BUFx2) on a 49 fF net. Through the lane's view the path
  takes 632.7 ps late (the view's arc 346.7 ps, then 102.4 ps to the port);
  flat, the lane's own path to its max_cap4283 buffer takes 493.0 ps and
  the port buffer with the wire 222.5 ps, 715.8 ps in all. The late output
  misses are all on scan_out ports, 27 to 29 a corner; only scan_out[4]
  was traced, where the view's single drive does not stand for the
  lane's driver and the long wire together.
* The early output misses follow from one table per arc, which serves
  as the early delay too.

Sign-off runs
~~~~~~~~~~~~~

=======================================  ======================================================
run                                      verdict
=======================================  ======================================================
lane, make signoff, --record             SIGNOFF PASS, 28 passed (record N/A: 15 figures written)
engine, make signoff, --record           SIGNOFF PASS, 29 passed (record N/A: 16 figures written)
lane, ``signoff run --release -j 4``     SIGNOFF PASS, 29 passed, record included
engine, ``signoff run --release -j 4``   SIGNOFF PASS, 30 passed, record included
=======================================  ======================================================

The lane's release run was started while the engine was being rebuilt, on
the lane products that the make then left unchanged (same MD5 sums); its
record check compared with the lane rows of runs/signoff.csv as committed
at cc674ee (from R12), and passed all 17 figures. The make's lane run then
wrote R13's rows. The engine's release run was started while the make's
engine run was in its drc and mutants checks; its record check reads the
file at its end, after the make's run had written the engine rows, and
compared 18 figures within 2%.

Figures of the make's runs (sign-off's, extracted parasitics, 5% OCV):

=========================  ===========================  ===========================
figure                     lane R13                     engine T13
=========================  ===========================  ===========================
setup, worst mode          +12.6 ps (SS)                +16.1 ps (SS)
hold, worst mode           +15.0 ps (FF)                +10.2 ps (FF)
port registers, clk        24.0 ps (SS) of 47.15        20.9 ps (SS) of 47.15
IR drop                    0.37% VDD, 0.46% VSS         1.44% VDD, 1.44% VSS
power (TT, workload)       77.25 mW                     468.98 mW (lanes 463.47)
placed cells               42,137                       19,593 (and 6 lanes)
wire length                346,566 um                   337,903 um
utilization                54.9%                        82.1%
coverage                   99.9% lines, 99.7% branches  99.9% lines, 99.6% branches
mutants                    27 of 30 (control 19 of 20)  29 of 30 (control 18 of 20)
drc                        0 (38,806 stock markers)     0 (287 of 1,431 windows;
                                                        909,137 stock markers)
=========================  ===========================  ===========================

Own checks of make signoff
~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================  ========  ==================================================
check                          result    figures
=============================  ========  ==================================================
netlist scan, lane             PASS      8 chains of 711 to 712, bad cases fail
netlist MBIST, lane            PASS      10 macros, planted fault sets only its bit
netlist scan, engine           PASS      52 chains, bad cases fail
netlist MBIST, engine          PASS      60 macros, planted fault sets only bit 39
four-state run                 PASS      control outputs known from cycle 7 (56 together);
                                         the queue without its count reset fails
targets.py lane, engine        PASS      SLVT 0.5% and 0.9%; aspect 1.992; channels
                                         7.66 to 7.71 um; M7 bands 33.0%
clocks.py lane                 PASS
clocks.py engine               PASS      clk skew 54.2 ps at SS (60 allowed), 30.0 at FF;
                                         every lane within its 47 ps window
flat_timing.py (run F5)        FAIL      shift setup -54.4 ps at SS (below)
=============================  ========  ==================================================

Flat timing F5 (both netlists, every lane copy, the flow's SPEFs)::

    corner mode       setup WNS     setup TNS   hold WNS      hold TNS
    SS     func            16.1           0.0       30.3           0.0
    SS     shift          -54.4       -1486.5       18.7           0.0
    SS     capture         16.1           0.0       30.3           0.0
    SS     mbist           16.1           0.0       30.3           0.0
    SS     tap             16.1           0.0       30.3           0.0
    FF     func           161.0           0.0       10.2           0.0
    FF     shift          161.0           0.0       10.2           0.0
    FF     capture        161.0           0.0       10.2           0.0
    FF     mbist          161.0           0.0       10.2           0.0
    FF     tap            161.0           0.0       10.2           0.0
    FAIL: SS shift: setup slack -54.4 ps at g_lane[2].u_lane/u_ring_node/tbl_data[40]$_DFFE_PP_/SE

Hold now passes flat in every mode (F3 on T11: -7.5 ps at SS, -7.0 ps at
FF), with the engine's early derate of 0.85 through the lanes. The setup
miss is new: scan_en, whose shift budget is 5 ns at the engine's pin, reaches
lane 2's ring_clk registers through the port buffer and a chain of 26
BUFx16f repair buffers in the spine (2,497.5 ps from the pin to the lane's
input, each buffer driving the next and 20 to 55 loads), and then a
271.7 ps HB4xp67 hold buffer and 29 more BUFx16f inside the lane (2,285.7 ps
to the SE pin). The engine's own
sign-off passes the same path, because the lanes' Liberty view puts the
setup of scan_en against ring_clk at 2,006 ps (SS, fall), where the lane's
own path with its 5% late derate needs about 2,159 ps: write_timing_model
keeps no derate. An sta session on the engine alone (R13's SS view, T13's
SPEF, the engine's shift constraints) reads +98.0 ps on the same path,
arriving at lane 2's scan_en pin at 8,134.2 ps; flat timing reads -54.4 ps,
so the view's arc is 152.4 ps optimistic here. The flow itself never
times setup from the scan inputs: its merged constraints carry only the
943 ps clk, so constrain_scan_ports (flow/lib/util.tcl) sets a setup false
path from scan_en and scan_in, and nothing bounds the chain that
repair_design builds on the scan_en net for slew and capacitance. The
engine's sign-off run, which times shift at 10 ns through the views,
passes it. A branch of its own from the scan_en pin to the six lane pins,
apart from the spine's 4,158 scan-enable loads, or a bound on that branch
in the flow's constraints, are the likely cures.

After the release commit, flow/engine/place.tcl gives the six lane
scan_en pins a net of their own from the port buffer before the first
repair_design. Trial T14 ran T13's global placement database through the
flow's resized, repaired and placed stages with that change (a scratch
folder, 4 threads) and timed scan_en with the engine's shift constraints,
R13's SS view and placement parasitics: the lanes' scan_en pins are reached
218.0 to 535.2 ps after the pin (lane 2: port buffer, the branch's
BUFx16f and three repair buffers, 535.2 ps), where T13 took 2,535 ps at
the engine level; the placed stage read setup +23.35 ps, as T13, with 17,214
cells against 17,209. T14's clock tree and global route stages (same
scratch folder, 4 threads) ended at setup +22.38 ps and hold +9.81 ps after
both repair passes (T13: +19.01 and +8.34 ps), with the lanes' scan_en pins
187.7 to 580.4 ps after the pin (placement parasitics). It is not yet
routed in detail or signed off. The lane's shift constraints give the engine 500 ps to
bring scan_en to the lanes, and the engine took 2.5 ns. Not yet changed.
