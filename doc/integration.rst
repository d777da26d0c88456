Mythen-FDE integration notes
============================

fde_engine is delivered as one hard macro with its six lanes merged in. Its
die is 520.88 x 261.36 um. The ports, formats, register maps and reset
behaviour are in the interface note, and the structure and budgets behind
them in the specification. These notes collect what the chip team needs to
place, connect, power and test the engine. Figures name the run or file that
gives them (runs/runs.rst lists the runs). Those that only the release run
of ``make signoff`` can give are marked so, and no value is given for them.

Hand-off views
--------------

``make views`` writes the views of both levels from the final databases of
one build, the engine's into build/engine/handoff and the lane's into
build/lane/handoff (``make views-engine`` and ``make views-lane`` build one
level). None of them is kept in the repository. The engine's folder is
complete by itself, so it also holds the lane netlist and SPEF that its own
netlist and SPEF refer to.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - fde_engine.gds
     - final layout with every fde_lane merged. The fake SRAM cells are
       empty, because the kit has LEF views of them only
   * - fde_engine.lef
     - abstract with pins, obstructions and supply pins (below)
   * - fde_engine_ss.lib, fde_engine_tt.lib, fde_engine_ff.lib
     - timing models, one corner per file (below)
   * - fde_engine_ss_early.lib, _tt_early, _ff_early
     - early views of the same models, for read_liberty -min (below)
   * - fde_engine.v, fde_lane.v
     - netlists after scan insertion and routing. fde_engine holds the
       N_LANES instances of fde_lane
   * - fde_engine.spef, fde_lane.spef
     - parasitics of the flow's single extraction. The kit's extraction
       rules have one corner, so the same files serve SS, TT and FF.
       fde_lane.spef is read into every lane instance
   * - fde_engine_func.sdc, _shift, _capture, _mbist, _tap
     - constraints of each mode, copies of constraints/engine, in ps and fF
   * - fde_engine_scan.txt
     - scan chain definition (below)
   * - TAP and MBIST register map
     - the TAP section of the interface note

The lane's folder holds the same views of fde_lane alone: its GDS, the LEF
and Liberty files that the engine flow reads, its netlist and SPEF, the SDC
of its four modes and its scan chain definition.

The SDC files source the sign-off installation's sdc.tcl for the procedure
at_mean_arrival, which places every port budget at the mean clock arrival of
the port registers. Outside that installation the chip team must supply the
procedure or replace the reference.

Abstract
~~~~~~~~

flow/engine/abstract.tcl starts from OpenROAD's abstract and rewrites the
supply pins and the upper layers:

* every signal pin keeps its layout shape;
* M1 to M6 are obstructed over the whole core;
* M7 is obstructed everywhere except the reserved bands, which stay open
  from the south edge to the north edge. No pin shape lies in a band;
* the VDD and VSS pins hold their M8 and M9 straps, and each feed point of
  signoff/engine.bumps.toml (the points 4 um apart on every M9 strap under a
  bump's pad, 806 for VDD and 700 for VSS) is a further port of class BUMP,
  a square of the strap's width centred on the point;
* M8 and M9 carry no obstruction besides the supply pins.

flow/check/abstract.py reads each written LEF against the level's final DEF.
It checks the pins and their directions, the obstruction of M1 to M6 over
the rows, the band geometry (32 tracks every 96 over the full height, a
third of the tracks), that nothing of the engine enters a band while M7 is
obstructed everywhere else, the bump ports against the bump map, and that
the lane has its supply pins on M6 and nothing above M6. ``make views`` also
runs it with a planted fault (an M7 obstruction in a band for the engine, a
missing pin for the lane), and that run must fail.

Timing models
~~~~~~~~~~~~~

The engine's models are written by write_timing_model in one sta session per
corner, with every lane copy read from the lane's netlist and SPEF, so that
the lanes' wires are timed as in flat timing. They are written from the
functional SDC without its case analysis, so that the scan, MBIST and TAP
arcs stay in the model, and without the driving cell, which would otherwise
be counted into every arc from the clock ports. The SDC's output load is
left out as well, because a load read with the SDC stays in the arrivals
that write_timing_model starts from and was then counted twice.
write_timing_model sets aside port delays, loads and derates, so the models
hold neither the 5% OCV derate nor clock uncertainty. The chip's analysis
must apply both.

write_timing_model gives each clock to output arc the latest path only. The
early view of each corner is the same model with every clock to output table
lowered by the gap between the earliest and the latest arrival at its port,
from the same session. It must be read for min paths, for example::

    read_liberty -max fde_engine_ss.lib
    read_liberty -min fde_engine_ss_early.lib

Its transitions and its setup and hold checks are those of the late view.
Each input check is one value. Setup is taken at the transition that a
BUFx4_ASAP7_75t_R gives the input, the driver that the port budgets assume,
and hold at an ideal edge, which is the earlier arrival. A chip driver much
slower than BUFx4 needs more setup than the model asks.

``make timing-model-engine`` compares the models with flat timing of the
same layout (both netlists, every lane copy and the flow's SPEFs) at every
port: setup and hold of each input against each clock, each clock to output
delay, and each path from an input to an output. Both sides are timed under
the model's own conditions, with propagated clocks and no derate,
uncertainty or port delay, and the model side reads the early views for
min paths. Every difference goes to
build/checks/timing_model/arcs.txt. The check fails where an arc exists on
one side only, or where the model is more than 5 ps optimistic. A copy of
the models with one setup arc made 100 ps optimistic is then compared with
the same flat sessions, and the check must find that arc. The reset
ports (rst_n, ring_rst_n, tap_trst_n) are not compared, because their arcs
follow the SDC's exceptions, which the comparison does not apply.

The models of release 1.0 were written before this method, through the
lanes' views, with the SDC's load and without early views, and 1,761 of
their arcs are more than 5 ps optimistic over SS, TT and FF
(runs/release.rst): scan_out late by up to 82.9 ps, other outputs early by
up to 64.3 ps, scan_en and scan_in setup by up to 61.6 ps and other input
setup by up to 10.7 ps. A chip that takes the release 1.0 views must time
the engine's ports flat or add those margins. Written as above from the
same layout (engine T15 with lane R14, 2,176 arcs a corner) and compared
with the same flat sessions, the models pass the check at SS, TT and FF.

Optimism is how much more the model promises than flat timing gives, over
the three corners:

=================  ====================  ===============================
arcs               optimism              extremes
=================  ====================  ===============================
outputs, late      0.1 to 1.8 ps         desc_tdata[28] at SS (1.8 ps)
outputs, early     -1.5 to 1.0 ps        desc_tdata[119] at SS (1.0 ps)
input setup        -8.0 to 0.0 ps        ring_din[2] at SS (-8.0 ps)
input hold         -9.5 to 0.4 ps        tap_tms at SS (-9.5 ps)
=================  ====================  ===============================

On trial T17, the engine that the flow of 4812b78 builds, ``make
timing-model-engine`` passes as well: its models are at most 2.3 ps
optimistic (ring_din[2] hold at FF) and 11.2 ps pessimistic.

Scan chain definition
~~~~~~~~~~~~~~~~~~~~~

tests/netlist/scan_definition.py traces every chain from the final netlist,
from scan_out back to scan_in through buffers and inverters, and finds the
clock of every scan cell and lockup latch by tracing its clock pin through
the tree to a port. It writes fde_LEVEL_scan.txt and fails, writing
nothing, when

* a chain does not lead back to its own scan_in bit;
* a scan flop is on no chain or on two;
* a chain changes clock without a lockup latch on the launching clock, or
  has a latch where the clock does not change;
* the chains of the level's own logic differ in length by more than 5%;
* the flow's own record (build/LEVEL/scan_chains.txt) differs from the
  netlist in order, length, latches or inversion.

``make views`` also runs it on the netlist with two SI nets swapped (lane)
or a lockup latch bypassed (engine), and that run must fail.

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - line
     - meaning
   * - ``design``, ``netlist``, ``lanes``, ``chains``
     - design, netlist file and its SHA-256, lane count, chain and cell totals
   * - ``clock NAME period_ns 10 rise_ns 0 fall_ns 5``
     - shift waveform of each scan clock
   * - ``input PORT apply_ns T window_ns A B``
     - when the tester changes scan_in and scan_en
   * - ``output scan_out strobe_ns T window_ns A B``
     - when the tester strobes scan_out
   * - ``setup``, ``hold``, ``exit``
     - entry into scan mode and the inputs that the tester holds
   * - ``chain I in PORT out PORT length N latches K invert V``
     - chain I, its scan cells and lockup latches, and whether scan_out is
       scan_in inverted after N shifts
   * - ``domains I CLOCK COUNT ...``
     - runs of scan cells on one clock, in shift order
   * - ``cell I P INSTANCE CELL CLOCK load L unload U``
     - the scan cell at position P from scan_in. L and U are 1 where the
       stored value is the inverse of the bit at scan_in or at scan_out
   * - ``lockup I P INSTANCE CELL CLOCK``
     - a lockup latch ahead of the cell at position P

The value for the cell at position P is applied in shift cycle N - P of a
load (cycles counted from 1), and its captured value reaches scan_out after
N - 1 - P shifts of the unload. Engine chain 8i + k is chain k of lane i,
listed cell by cell under its lane instance (g_lane[i].u_lane).

Scan shift runs at 100 MHz, with clk and ring_clk driven in phase from the
one tester clock. A cycle starts with the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - event
     - time in the 10 ns cycle
   * - clk and ring_clk rise
     - 0 ns
   * - scan_in and scan_en applied
     - 2.5 ns (allowed 0 to 5 ns)
   * - clk and ring_clk fall
     - 5 ns
   * - scan_out strobed
     - 7.5 ns (allowed 5 to 10 ns)

The shift SDCs give scan_in, scan_en and scan_out 5 ns each, counted from the
mean clock arrival at the port registers, which follows the edge at the port
by the insertion delay in the Liberty views. The 2.5 ns margins in the table
hold for any insertion delay below 2.5 ns. Each lockup latch (DLLx1) is
transparent while its clock is low, so it holds the launching cell's value
through the high phase, and the netlist simulation shifts every chain with
ring_clk 1 ns before, with and 1 ns after clk.

The tester holds these inputs:

* engine: scan mode is entered through the TAP (see Test modes), with a
  tap_trst_n pulse and TEST_MODE 0010 loaded with 01. tap_trst_n then stays
  high, and TCK may keep running in Run-Test/Idle;
* lane: scan_mode 1 and mbist_mode 0, which the engine's TAP drives;
* rst_n and ring_rst_n high, unless a pattern tests a reset. The reset
  synchronizers are bypassed in scan mode, so these ports act directly;
* scan_en 1 in shift and 0 in capture, and scan_in 0 in capture.

A capture is either one pulse of the scan clock (timed by shift.sdc, where
scan_en is free) or an at-speed pair of clk pulses 943 ps apart with ring_clk
at 8 ns (capture.sdc). Registers that receive a clk to ring_clk crossing
capture unknown values in either. Before scan mode is cleared, clk must run
at least 3 cycles with scan_en low, or rst_n must be asserted. The alarm in
scan mode is given in the interface note's table of the alarm in the test
modes.

Outline and floorplan
---------------------

flow/engine/floorplan.tcl derives the outline from the lane outline and the
M7 band period (6.144 um). The lane outline is that of the routed lane R5,
164.322 x 109.08 um in its LEF:

=============================  =========================  ==========================
item                           value                      source
=============================  =========================  ==========================
die                            520.88 x 261.36 um         floorplan.tcl, T19
aspect                         1.993                      T19
core                           die less 0.54 um each      floorplan.tcl
                               side
lane columns                   3, pitch 172.032 um (28    floorplan.tcl
                               band periods)
channels between lanes         7.45 to 7.49 um            T19
margin at the die edges        6.144 um                   floorplan.tcl
south row (MX, pins north)     y 6.144 to 115.224 um      floorplan.tcl
spine                          y 115.224 to 145.464 um    floorplan.tcl
                               (30.24 um)
north row (R0, pins south)     y 145.464 to 254.544 um    floorplan.tcl
=============================  =========================  ==========================

Lane i sits in column i mod 3, in the north row for i < 3. Each lane is
moved by a fraction of a track so that its pins sit on tracks. The spine
height is the script's floor of 30 um rounded up to whole rows, because the
449 lane pins on the spine need 18.5 um of M4 and M6 at two thirds of their
tracks and the spine cells less than that. The engine routes signals on M2
to M7 and clocks on M4 to M7, and its supply is on M1, M2 and M5 to M9.
Inside the lanes nothing is above M6.

Pins
----

All pins are placed by the flow within the regions below, at least three
tracks apart (so that each west and east pin has a free M4 track beside it
to pass the supply stacks at the core edge). West and east pins are on M4, south pins on M5. The order of
pins within a region is the pin placer's, and the engine LEF gives the
final positions.

=============  ==============================================  ======  =========================  ====
interface      ports                                           edge    region                     pins
=============  ==============================================  ======  =========================  ====
keypoint       kp_valid, kp_data[47:0], kp_ready               west    y 95.224 to 165.464 um,    50
                                                                       the spine and 20 um
                                                                       either side
pyramid        pyr_req_valid, pyr_req_addr[28:0],              west    as keypoint                288
               pyr_req_ready, pyr_rsp_valid,
               pyr_rsp_data[255:0]
descriptor     desc_tvalid, desc_tready, desc_tdata[255:0],    east    as keypoint                312
               desc_tlast, desc_tuser[52:0]
clock, reset   clk, rst_n                                      south   x 250.3 to 270.3 um, the   2
                                                                       middle 20 um
ring           ring_clk, ring_rst_n, ring_din[7:0],            south   anywhere                   20
               ring_din_valid, ring_dout[7:0],
               ring_dout_valid
TAP            tap_tck, tap_trst_n, tap_tms, tap_tdi, tap_tdo  south   anywhere                   5
scan           scan_en, scan_in[51:0], scan_out[51:0]          south   anywhere                   105
alarm          alarm[1:0]                                      south   anywhere                   2
total                                                                                             784
=============  ==============================================  ======  =========================  ====

Clocks
------

Every clock pin is on the south edge. The three clocks are asynchronous to
each other in every mode but scan shift, where clk and ring_clk must come
from the tester's one 100 MHz scan clock, because the chains pass from one
tree to the other through lockup latches that are timed for that.

=========  ==========  ===============================  =========================
pin        frequency   source                           position
=========  ==========  ===============================  =========================
clk        1.06 GHz    chip PLL, tester in scan shift   south, middle 20 um
ring_clk   125 MHz     configuration clock, tester in   south
                       scan shift
tap_tck    25 MHz      chip JTAG                        south
=========  ==========  ===============================  =========================

The insertion delay is the time from a clock pin to the mean arrival at the
engine's port registers, which every port budget counts from. The chip's
tree is balanced to it.

=========  ==========  ==========  ==========
clock      SS          TT          FF
=========  ==========  ==========  ==========
clk        554.9 ps    417.2 ps    338.6 ps
ring_clk   437.4 ps    333.5 ps    273.0 ps
tap_tck    227.5 ps    176.1 ps    146.6 ps
=========  ==========  ==========  ==========

These are the mean clock arrivals over the engine's registers that sign-off
reports (clock_arrival_CLOCK_func_CORNER_ns) in the whole sign-off run of
the repairs' build (engine run T19 on lane R15, ``make signoff`` at
5bc5cda, build/signoff/engine). In the same make, flow/check/clocks.py read
clk at the spine registers 488.2 to 615.6 ps after the pin at SS (49.5 ps
of skew over 4,159 registers) and 305.3 to 372.4 ps at FF (23.2 ps), and
every port register is within 29.7 ps of the mean at SS and 10.2 ps at FF
(sign-off's port_skew items).

Port budgets
------------

A budget is the chip's share of the cycle. For an input, it is the time the
chip may take to bring the signal to the pin after the clock edge reaches
the engine's port registers. For an output, it is the time left to the chip
from the pin to its own register before the next such edge. Both count from
the mean clock arrival at those registers. Minimum delays are 0, every
input is taken as driven by BUFx4_ASAP7_75t_R and every output as driving
4 fF. The constraints are ``constraints/engine/*.sdc``, one file a mode.

==============================  ============  ============  ============  ============  ============
ports                           func          capture       mbist         tap           shift
==============================  ============  ============  ============  ============  ============
clk period                      943 ps        943 ps        943 ps        943 ps        10 ns
``kp_*``                        380 ps        380 ps        380 ps        380 ps        380 ps
``pyr_*``                       470 ps        470 ps        470 ps        470 ps        470 ps
``desc_*``                      425 ps        425 ps        425 ps        425 ps        425 ps
alarm[1:0]                      425 ps        425 ps        425 ps        425 ps        425 ps
scan_out                        425 ps        425 ps        425 ps        425 ps        5 ns
scan_en, scan_in                held at 0     held at 0     held at 0     held at 0     5 ns
ring_clk period                 8 ns          8 ns          8 ns          8 ns          10 ns
``ring_din*``, ``ring_dout*``   3.2 ns        3.2 ns        3.2 ns        3.2 ns        3.2 ns
tap_tck period                  40 ns         40 ns         40 ns         40 ns         40 ns
tap_tms, tap_tdi                20 ns         20 ns         20 ns         20 ns         20 ns
tap_tdo (falling edge)          20 ns         20 ns         20 ns         20 ns         20 ns
==============================  ============  ============  ============  ============  ============

The modes hold the test-mode bits by case analysis (func 00, capture and
shift scan mode, mbist MBIST mode, tap free). tap_tdo changes on the falling
edge of tap_tck, so its budget counts from that edge. The resets are
asynchronous and are timed only to their synchronizers and the TAP clears:
rst_n and ring_rst_n within one clk period of the pin (943 ps) and
tap_trst_n within 20 ns, with no hold check. In the scan and tap modes the
synchronizer bypass also takes rst_n to kp_ready, pyr_req_valid and
desc_tvalid under the same bound.

Resets
------

===========  ======================  ===================  =====================================
reset        minimum length          at nominal clocks    what it clears
===========  ======================  ===================  =====================================
rst_n        64 clk cycles           60.4 ns              the clk domain, see the interface
                                                          note
ring_rst_n   16 ring_clk cycles      128 ns               the ring and every lane register
tap_trst_n   2 tap_tck cycles        80 ns                the TAP and the test-mode register
===========  ======================  ===================  =====================================

Each reset may be asserted alone. rst_n and ring_rst_n may be asserted
asynchronously. In the clk and ring_clk domains both are taken through
synchronizers, on assertion and on release. The keypoint, pyramid and
descriptor ports close at a clk edge, by the third after rst_n falls (see
the interface note), so the detector, the store and the descriptor sink need
not be reset with the engine. ring_clk must run while rst_n is asserted, or
the crossings into the ring stay in reset until it does. kp_ready rises
within 8 clk cycles after rst_n ends. At power-up, and whenever both are
asserted together, rst_n must stay asserted for at least N_LANES + 5
ring_clk cycles after ring_rst_n is asserted and for at least 128 clk
cycles, so that the ring reset has reached the last lane. With
six lanes that is 11 ring_clk cycles (88 ns) and 121 ns. The lengths are the
interface note's, and the testbench applies them (runs ``reset_clk`` and
``reset_xfer``), as does the four-state run (tests/fourstate).

Reserved M7 bands
-----------------

A third of the M7 tracks over the whole engine are left to the chip's
image-processor-to-memory buses. The kit's M7 tracks are vertical, at
x = 0.016 + 0.064n um from the die's west edge. Band k (k = 0, 1, 2, ...)
covers tracks 96k + 64 to 96k + 95, and floorplan.tcl blocks M7 from half a
pitch outside its first track to half a pitch outside its last:

    x = 4.080 + 6.144k to 6.128 + 6.144k um, over the whole die height

Every band is 2.048 um (32 tracks) wide, and 4.096 um (64 tracks) of M7 is
free between bands. The 520.67 um die holds 84 bands (k = 0 to 83), 33.0%
of its M7 tracks (T19, flow/check/targets.py). The engine
puts no M7 shape of its own, signal or supply, inside a band. The chip's
buses may cross the engine in the bands only, and must not via down inside
the outline. The engine's M6 straps, its M8 and M9 grid and the lanes' own
wiring run beneath and above the bands.

Supply and bumps
----------------

The engine has one supply pair, VDD and VSS. flow/engine/pdn.tcl builds its
grid:

=======  =========================================  ================================
layer    shape                                      role
=======  =========================================  ================================
M1, M2   0.018 um rails on every row                spine cells
M5, M6   0.12 and 0.288 um straps, 2.7 um pitch,    spine cells
         stopped 1 um short of every lane
M7       0.544 um straps, two VDD and two VSS in    lane M6 pins and the spine,
         every 6.144 um, outside the bands          outside the bands only
M8       1.8 um straps, one a net every 5.6 um      mesh
M9       1.8 um straps, one a net every 5.6 um      mesh, fed from the bumps
=======  =========================================  ================================

Each rail is fed from bumps on a 50 um pitch, both arrays centred on the
engine's core and the VSS array offset by 25 um in both directions from the
VDD array (66 VDD and 50 VSS bumps). A 16 um pad on each bump joins every M9
strap of its net under it, so signoff/engine.bumps.toml, which
flow/engine/bumps.tcl writes and the sign-off IR analysis reads, puts feed
points 4 um apart on each of those straps (806 for VDD, 700 for VSS). A chip
bump map that gives fewer bumps, or moves them, needs a new IR run before it
is accepted.

The static drop budget is 2.4% per rail at the workload's power (3% at 1.25
times that power). The engine keeps 1.9% from the bumps to the lane pins and
each lane 0.5% inside it.

================================  ========================  ==========================
figure                            value                     source
================================  ========================  ==========================
macro power, six lanes            99 mW (estimate)          the requirement's 1.5 and
                                                            3 mW a macro
lane power, workload              77.29 mW (TT; estimate)   R15
engine power, workload            469.3 mW (TT; estimate)   T19, the six lanes at
                                                            R15's 77.29 mW each
lane static drop                  0.37% VDD, 0.37% VSS      R15
                                  (estimate)
engine static drop                1.44% VDD, 1.44% VSS      T19, with the lanes'
                                  (estimate)                power in it
================================  ========================  ==========================

Alarm
-----

alarm[1:0] is a two-rail output in the clk domain on the south edge. Its
rails change from cycle to cycle with the idle counter, so the safety
manager must sample both rails in one register on clk and never synchronize
them separately into another clock. Its output budget is 425 ps.

=======  ====================================================================
value    meaning
=======  ====================================================================
01, 10   no error seen since the last reset or clear
00       a stored error: a parity error on a bank, table, kernel-register or
         patch-bus byte, or a fault in a checker. It stays until rst_n, a ring
         write of 1 to ALARM_CLEAR bit 0, or the entry into a test mode
11       a fault in the alarm path itself, to be treated as an error
=======  ====================================================================

The alarm in each test mode is given in the TAP section of the interface
note. Entering scan or MBIST mode clears a stored error, so the safety
manager must record the alarm before a test starts, and must ignore it while
scan_en is high. In the repairs' build (T19) every port register of the
clk domain, the alarm's included, is within 29.7 ps of the mean arrival at
SS (47 ps allowed).

Test modes
----------

Each lane synchronizes MBIST mode, but scan mode and the spine's uses of MBIST
mode have no synchronizer, so the test-mode bits are changed only while the
engine is idle (no keypoint queued or in a lane). The TAP registers, the MBIST
procedure and its cycle counts (6.7 us from a TAP reset to the status) are in
the TAP section of the interface note.

In scan mode the tester drives clk and ring_clk from one 100 MHz scan clock
and controls scan_en. The reset synchronizers are bypassed, so rst_n and
ring_rst_n act directly in capture. A capture pulse at the scan clock
(scan_en low in shift mode) reaches both trees, and the registers that
receive a clk to ring_clk crossing (the first stage of each synchronizer and
the handshake data registers) have no hold check from the other clock in any
mode. Patterns treat what those registers capture in such a pulse as
unknown, and at-speed capture (capture.sdc) treats the crossings as
asynchronous too.

After scan the engine state is arbitrary, and after MBIST every bank and
table holds test data. Before functional use, assert rst_n and ring_rst_n
for their minimum lengths, reload both tables over the ring and set ENABLE
in each lane.

Pyramid store
-------------

The store must return every accepted row request within PYR_LATENCY_MAX = 64
clk cycles, counted from the cycle of acceptance, in request order and at most
one row per cycle. The response has no ready. A store that meets the bound
owes at most 64 rows, and the engine keeps the port busy at any latency up
to the bound. Behind the port each returned row moves through the input
register and onto the patch bus one stage per cycle, with no stall, so every
row the store returns is taken.

The bound also makes reset safe. For 64 cycles after the engine's reset ends,
every returned row is dropped and no request is issued. A store that can take
longer than 64 cycles could deliver a row requested before a reset into a new
patch, and the descriptor of that keypoint would be wrong without an alarm.
The store need not be reset with the engine.

Estimates
---------

The SRAM views of the kit (fakeregfile_64x64, fakeram_256x128,
fakeram7_128x64) exist at the typical corner only. The flow and sign-off use
them at SS and FF with a 10% derate on their cells, and the requirement's
power per macro. These figures rest on them and are estimates:

* every setup and hold figure of a path that starts or ends at a macro, in
  the lane (bank to tap register, table reads) and in MBIST mode;
* the lane's Liberty views, and so every engine timing figure that crosses a
  lane and the clock insertion of the lanes, whose trees reach the macro
  clock pins;
* the macro power, the lane and engine power and every static drop figure
  above.
