Mythen-FDE specification
========================

Mythen-FDE computes a 512-bit binary descriptor for every keypoint that the
detector reports. It is built in ASAP7 for 1.06 GHz, a clock period of
0.943 ns. The engine (fde_engine) is a spine of logic between two mirrored
rows of identical lanes. The spine queues keypoints, fetches a 32x32-pixel
patch for each one from the pyramid store, loads it into a free slot of a
lane, gathers the finished descriptors and holds the test and safety logic.
Each lane (fde_lane) samples its patches twice per keypoint, once to find the
orientation and once along the rotated pattern, and compares 512 fixed pairs
of samples into the descriptor.

Everything that is seen at the ports and registers, with the formats and the
bit-exact arithmetic, is in the interface note. This specification covers the
structure behind those ports, the cycle and timing budgets, the floorplan, the
power plan and production test. The design review keeps the faults found in
the plan and the tests that cover them.

Levels and names
----------------

The lane is hardened once and placed N_LANES times. N_LANES is a parameter of
fde_engine. Lanes are mirrored in pairs about the spine, so only 6 and 8 are
built (see `Choice of N_LANES`_).

.. list-table::
   :header-rows: 1
   :widths: 10 14 36 20 20

   * - level
     - module
     - sign-off files
     - size (estimate)
     - placed cells (measured)
   * - lane
     - fde_lane
     - signoff/lane.toml, designs/lane.json, signoff/lane.limits.toml
     - 26,000 cells, 10 macros
     - 37,606 cells (run P3), 10 macros
   * - engine
     - fde_engine
     - signoff/engine.toml, designs/engine.json, signoff/engine.limits.toml
     - 15,000 cells of its own, N_LANES lanes
     - 16,408 cells of its own (run E3), 6 lanes

Corners are the kit's SS (0.63 V, 100 C) for setup and hold, FF (0.77 V, 0 C)
for hold and
TT (0.70 V, 25 C) for power and IR drop. Every path carries 5% OCV derates.
The SRAM views exist only at the typical corner, so the macros carry 10%.

Lane
----

A lane holds four patches, one per slot, so the next patch loads while the
current keypoint is processed. Every input of the lane is registered inside
it, except clocks, resets, scan and the static inputs (lane_id, idle_sel,
scan_mode, mbist_mode), and every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - unit
     - module
     - function
   * - start queue
     - fde_start_queue
     - four start commands in command order, each held two cycles after it
       arrives so that the second half of the patch's last row is written
       first
   * - patch writer
     - fde_patch_writer
     - writes one patch-bus row into two banks in one cycle and the other two
       banks in the next
   * - banks
     - fde_bank_ram, fde_bank_collar
     - eight fakeregfile_64x64, slot in address bits 5:4
   * - sampling table
     - fde_sample_table_ram, fde_table_collar
     - fakeram_256x128, offsets and kernel indices
   * - kernel table
     - fde_kernel_table_ram, fde_table_collar
     - fakeram7_128x64, kernels, strides and orientation coefficients
   * - kernel registers
     - fde_kernel_regs
     - copy of kernel-table words 0 to 15 and of the stride codes in word 16,
       with parity, loaded when the lane is enabled, so the table port serves
       only the coefficients in pass 1
   * - sequencer
     - fde_lane_seq
     - sampling-table reads of both passes, window origin of each point
       (rotation by swap and negate), descriptor-register load, cycle count
   * - address generator
     - fde_addr_gen
     - eight bank addresses and the tap coordinates, one or two read cycles
       per sample
   * - crossbar
     - fde_xbar
     - eight bank words onto 16 taps through an AND-OR tree, selects decoded
       a cycle early, tap register
   * - MAC
     - fde_mac
     - all partial-product bits of the 16 products in one carry-save tree,
       then one carry-propagate add, in three stages
   * - orientation
     - fde_orient
     - gradient accumulation in pass 1, quadrant and angle search in three
       stages
   * - sample registers
     - fde_sample_regs
     - 60 samples of pass 2, a true and an inverted copy, one clock gate per
       sample
   * - comparators
     - fde_compare
     - 512 comparators and the descriptor register
   * - descriptor output
     - fde_lane_desc_out
     - holds a finished descriptor, sends eight 64-bit beats after a grant
   * - lane control
     - fde_lane_ctrl
     - CTRL, STATUS and KP_CYCLES_MAX, kernel-register load, drain detection
   * - ring node and transfers
     - fde_ring_node, fde_table_xfer, fde_cross_reset
     - ring decode, table writes and fetches across the toggle handshake,
       reset of both ends of every crossing
   * - checks
     - fde_lane_alarm
     - parity checks and the lane's two-rail checker tree

Lane pipeline
~~~~~~~~~~~~~

One sample point enters the pipeline per cycle. A point whose window needs
two words from one bank holds the address generator for a second cycle. The
table below counts clock edges from the point register, as read from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 8 58 34

   * - edge
     - register
     - unit
   * - 0
     - point register (window origin, stride, kernel, pass, index)
     - sequencer
   * - 1
     - bank read enables and addresses, tap coordinates
     - address generator
   * - 2
     - bank read in the macro, one-hot column and row selects
     - banks, crossbar
   * - 3
     - tap register (16 taps of 7 bits)
     - crossbar
   * - 4
     - carry-save tree, first six levels
     - MAC
   * - 5
     - carry-save tree reduced to two rows
     - MAC
   * - 6
     - smoothed value v = S[13:6]
     - MAC
   * - 7
     - gradient products (pass 1) or sample register (pass 2)
     - orientation, sample registers
   * - 8
     - gradient sums (pass 1) or descriptor register (after point 59 of
       pass 2)
     - orientation, comparators

From the final gradient sums to the first rotated sampling-table read the
orientation path takes five edges, which leaves one of the six allowed:

#. quadrant and first-quadrant vector (u, v)
#. comparison for k = 4, the product 106u and 256v - 512u
#. comparison for k = 2 or 6, shift-add products for the last step
#. last comparison, angle valid, sampling-table address register loaded
#. first rotated sampling-table read

The angle search uses only shifts and adds. The step for k = 6 compares
256v - 512u against 106u so that one product serves both k = 2 and k = 6.

Cycle budget per keypoint
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane may spend at most 150 cycles on a keypoint whose samples all take one
cycle, while its descriptor output has room, counted as KP_CYCLES_MAX counts
them. From the RTL the count is made
up as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - step
     - cycles
   * - start to the first point register (table read, word register)
     - 3
   * - points 1 to 59 of pass 1
     - 59
   * - pipeline to the final gradient sums
     - 8
   * - angle and first rotated table read
     - 5
   * - first rotated word to the first point register
     - 2
   * - points 1 to 59 of pass 2
     - 59
   * - pipeline to the descriptor register
     - 8
   * - total (budget 150)
     - 144

The workload run measured the same 144 cycles (see `Throughput`_). A
large-scale keypoint adds one cycle for every strided sample that needs two
reads. Stride 2 always does and stride 3 does at x0 mod 8 = 7, so a keypoint
takes at most 120 cycles more, 270 against the 150-cycle budget and 264 as
built.

Spine
-----

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - function
   * - keypoint queue
     - fde_kp_queue
     - 16 keypoint words, one clock gate per entry
   * - dispatcher
     - fde_dispatcher
     - slot state of every lane, round-robin choice of a ready lane and its
       lowest free slot, registered a cycle ahead
   * - pyramid fetch
     - fde_pyr_fetch
     - 32 row requests per patch, at most 66 rows from request buffer to
       response register (64 owed at the latency bound), four patch tags,
       parity on the upper seven bits of each pixel, patch-bus and
       start-command source, drop window after reset
   * - column stages
     - fde_column_stage
     - one register stage per lane column for the patch, command, MBIST,
       grant and status buses
   * - return stages
     - fde_return_stage
     - one register stage per column for the descriptor return, merging
       upstream, north and south beats by OR
   * - descriptor output
     - fde_desc_output
     - round-robin grant, gathering of eight beats, two AXI4-Stream beats
   * - ring master
     - fde_ring_master
     - engine node of the ring, engine registers, alarm-clear crossing
   * - MBIST controller
     - fde_mbist_ctrl
     - March C- on every macro, commands down the column stages
   * - TAP
     - fde_tap
     - IEEE 1149.1 controller, test-mode and MBIST registers
   * - alarm tree
     - fde_alarm_tree
     - patch-bus parity check, two-rail tree over the lane alarms, stored
       error
   * - reset synchronizers
     - fde_reset_sync
     - two flops each, bypassed in scan mode

Spine buses
~~~~~~~~~~~

The patch bus and the start commands leave the pyramid fetch at the west end
and pass one register stage per column. The north and south lane of a column
share a stage and have their bus pins at the same x. Grants travel west from
the descriptor output at the east end, and descriptor beats travel east
through the return stages. Lane outputs are zero when idle, so a return stage
merges its three inputs by OR.

The descriptor output grants one lane at a time and waits until the gathered
descriptor has left as two AXI beats before the next grant. From the RTL, one
descriptor then occupies the return path for 16 cycles from the nearest column
and 22 cycles from the farthest (N_LANES = 8), which allows at least
1,060 / 22 = 48 M descriptors/s. That is above the 33 M/s patch-load cap.

Memories
--------

Every macro sits behind a wrapper that names only the kit's ports, and behind
a collar that takes the port over in MBIST mode. A collar compares read data
one cycle after the read and keeps a sticky fail bit. Macro m of a lane is
numbered as in the interface note.

.. list-table::
   :header-rows: 1
   :widths: 18 10 22 16 16 18

   * - macro
     - per lane
     - size (kit LEF)
     - wrapper
     - collar
     - power (estimate)
   * - fakeregfile_64x64
     - 8
     - 8.36 x 28.0 um
     - fde_bank_ram
     - fde_bank_collar
     - 1.5 mW each
   * - fakeram_256x128
     - 1
     - 16.72 x 84.0 um
     - fde_sample_table_ram
     - fde_table_collar
     - 3 mW
   * - fakeram7_128x64
     - 1
     - 16.72 x 21.6 um
     - fde_kernel_table_ram
     - fde_table_collar
     - 1.5 mW

The banks are two-port (one write, one read, both on clk). The tables are
single-port. A ring transfer runs only while the lane is drained, and the
kernel-register load only while no keypoint is active, so neither meets a
functional read. All three views give 218 ps from clock to output and 50 ps of
input setup, typical only. Their signal pins are on M4 along one side edge,
and they block M1 to M4.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 40 22 24

   * - clock
     - function
     - period
     - source
   * - clk
     - core, MBIST and at-speed capture
     - 0.943 ns, 10 ns in shift
     - chip PLL, tester in shift
   * - ring_clk
     - configuration ring
     - 8 ns, 10 ns in shift
     - chip, tester in shift
   * - tap_tck
     - IEEE 1149.1 TAP
     - 40 ns
     - chip JTAG

The three clocks are asynchronous in every mode but shift, where clk and
ring_clk come from the tester's 100 MHz scan clock and are timed together.
Uncertainty is 30 ps for setup and 8 ps for hold on every clock. Every
crossing is a two-flop synchronizer or a toggle handshake with held data, and
is bounded by one clk period in the constraints.

Port budgets count from the mean clock arrival at the port registers, with
minimum delays of 0. Every input is driven by BUFx4_ASAP7_75t_R and every
output drives 4 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - budget
     - clock
   * - ``kp_*``
     - 380 ps
     - clk
   * - ``pyr_*``
     - 470 ps
     - clk
   * - ``desc_*``
     - 425 ps
     - clk
   * - alarm[1:0]
     - 425 ps
     - clk
   * - ``ring_*``
     - 3.2 ns
     - ring_clk
   * - ``tap_*``
     - 20 ns
     - tap_tck (tap_tdo against the falling edge)
   * - ``scan_*``
     - 5 ns
     - clk, shift mode only

The alarm budget is set here. The alarm register sits in the spine about
150 um from its south pins. It gets the descriptor port's 425 ps, so clock
to output and the wire need well under the 488 ps that are left, and the chip
keeps the rest for its route to the safety manager.

Each domain has its own active-low reset. rst_n and ring_rst_n are
synchronized by two flops and used as synchronous resets, because no ASAP7
scan flop has an asynchronous reset. tap_trst_n clears the TAP asynchronously.
The synchronized reset is also ORed into every clock-gate enable so that flops
behind a closed gate see the reset. The synchronizer's output gates kp_ready,
pyr_req_valid and desc_tvalid, which therefore change only at clk edges and
close two cycles before the queue, the fetch and the descriptor output enter
reset.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - reset
     - minimum
     - what sets the length
   * - rst_n
     - 64 clk
     - two synchronizer flops and three distribution flops to the lanes, one
       cycle for the clock gates to open, and two ring_clk cycles (17 clk) for
       the ring side to sample rst_n
   * - ring_rst_n
     - 16 ring_clk
     - two synchronizer flops and one register per ring node (nine for eight
       lanes), then the crossing into clk
   * - tap_trst_n
     - 2 tap_tck
     - asynchronous clear of the TAP and the test-mode register

What each reset does alone, and the port behaviour around it, is stated in the
interface note. The reset handshake of each lane (fde_cross_reset) holds both
ends of every clk to ring_clk crossing in reset until the far end has echoed
the request, so it stretches itself past a short reset and needs both clocks
running to finish. An end enters reset in the cycle in which the far request
leaves its synchronizer. The far end clears its toggles one cycle after it
raises the request, so a cleared toggle can reach the near end in the same
cycle as the request but never earlier, and is never taken as a handshake
step. In the spine, the MBIST start's clk end is reset by the first register
of the core reset synchronizer and has three stages, so the start toggle that
rst_n clears at once in the TAP arrives after that reset. The alarm clear's
ring end is cleared by ring_rst_n alone. Its clk end is held by rst_n and by
ring_rst_n taken into clk, and follows the toggle through that reset instead
of clearing its copy, so a step that ring_rst_n makes arrives during the clk
end's reset and is dropped, and rst_n, with ring_clk running or stopped,
leaves the ring end's toggle as it was. rst_n reaches the lanes, the column stages and the spine in
the same cycle, because the alarm labels assume that all idle counters run in
phase.

Modes
-----

Each mode is timed with the test-mode bits held by case analysis. In the
engine the bits are the outputs of the TAP's test-mode register. In the lane
they are the ports scan_mode and mbist_mode.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - mode
     - held by case analysis
     - clocks
   * - func
     - scan mode 0, MBIST mode 0, scan_en 0
     - clk 0.943 ns, ring_clk 8 ns, tap_tck 40 ns
   * - shift
     - scan mode 1, MBIST mode 0, scan_en 1 or free
     - clk and ring_clk 10 ns as one scan clock, tap_tck 40 ns
   * - capture
     - scan mode 1, MBIST mode 0, scan_en 0
     - clk 0.943 ns, ring_clk 8 ns, tap_tck 40 ns
   * - mbist
     - scan mode 0, MBIST mode 1, scan_en 0
     - clk 0.943 ns, ring_clk 8 ns, tap_tck 40 ns
   * - tap
     - scan_en 0, test-mode bits free
     - clk 0.943 ns, ring_clk 8 ns, tap_tck 40 ns

The lane has the first four modes. The tap mode exists at the engine only.
The test-mode bits are written over the TAP while the core is idle. A table
transfer may still be held or running then, so each lane passes MBIST mode
through a two-flop synchronizer, and its transfer logic moves the collars
and the lane's checks to MBIST or back only between transfers. The
synchronized bit reaches the collars through that register, so the lane's
case analysis on mbist_mode holds only the synchronizer's input. Scan mode,
and MBIST mode at the MBIST controller and the spine's alarm register, enter
clk without synchronizers. The controller reads MBIST mode only on a start,
which the TAP gives at least one instruction scan after the mode, and the
alarm register stores the same value either way while the engine is idle.
The tap mode times those paths with the bits free, so that every path from a
TAP register into the core is bounded. In scan mode the reset synchronizers are
bypassed, so rst_n and ring_rst_n control the resets directly during capture.

TDO changes on the falling edge of tap_tck. Its 20 ns output budget is counted
against that falling edge (the output delay is set with -clock_fall).

Timing budgets
--------------

The budgets below use the kit's SS views (RVT) at mid-table loads. They are
estimates that the placed and routed timing replaces.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - path
     - budget
     - how it is met
   * - bank to tap register, one cycle
     - 943 ps less 30 ps of uncertainty, 240 ps of clock to output (218 ps
       with the 10% derate) and 40 ps of SDFHx1 setup leaves 633 ps for wire,
       the AND-OR tree and the skew between the bank and the register
     - selects registered a cycle early, about six levels of AO22 and OR, each
       bank data bit drives four tap columns, banks within 40 um of the tap
       register
   * - comparators, one cycle
     - 943 ps less 30 ps, 100 ps of clock to QN and 40 ps of setup leaves
       773 ps. Eight majority stages of about 52 ps (420 ps) and one buffer
       level of about 55 ps leave about 300 ps for wire
     - comparators and descriptor register placed as one region between the
       sample registers and the spine-facing edge
   * - orientation to first rotated read
     - at most six cycles
     - five, from the pipeline above
   * - spine bus stage
     - 500 ps outside the lane (clock to output of the column stage and the
       wire) and the remaining 413 ps inside the lane to its input register
     - one stage per column, a lane pitch of about 147 um
   * - lockup latch in shift, hold at FF
     - half the shift period (5,000 ps) less the skew between the two clock
       trees and the capture flop's hold, over 4 ns while the trees differ by
       less than 1 ns
     - DLLx1 on the launching clock, flat timing in shift mode at FF across
       every lane
   * - lane alarm to engine alarm register
     - 500 ps outside the lane for the wire to the tree, four levels of
       two-rail cells and three gates of stored-error logic
     - alarm tree placed at mid-spine, so no lane is more than half the
       engine width away

The sample registers are duplicated as a true and an inverted copy, the
inverted one feeding the subtrahend side. With the pairs of fde_pairs_pkg a
sample drives on average 8.5 comparators on each copy and at most 15, so
synthesis adds one buffer level. Each comparator is the carry out of A + ~B
over eight bits, a chain of eight majority cells.

The MBIST fail bits (10 per lane) run unregistered from the lanes to the
controller. They are sticky and the controller waits 64 cycles before it
raises done, so if they miss one cycle they take a multicycle exception with
that reason.

Every port that switches has a buffer or an inverter between it and the logic
or the lane pins behind it, as sign-off's electrical check requires. The
engine flow puts a BUFx2 at each port in placement, before timing repair
(flow/lib/eco.tcl, eco_buffer_ports); the lane's ECO round puts one at each
port that its flow left on logic (run R7 left 9), and the engine's ECO round
checks its ports again.

Every lane pin is held to the kit's 320 ps transition limit too. The lanes'
Liberty views (written by write_timing_model) carry no limit on their pins,
and the lane was closed with its inputs driven by a BUFx4, so the engine's
constraints set the limit on the whole design (set_max_transition 320 on
current_design, every mode). Without it nothing checked or repaired the nets
between lanes and from the spine to lane pins: on T9's global routes, with
that limit applied, 183 pins missed it, the ring from lane 2 to lane 3
(across the die) at up to 1.27 ns, the other ring hops, MBIST addresses and
the patch bus of the east column at 0.4 to 0.7 ns.

Hold at the spine registers that the lanes feed is judged through the same
views, whose clock to output arcs hold the latest path and serve as the early
delay too. On lane R12 they come out 5 to 8% later than the lane's own timing
of the same paths (dr_data[55] at FF and 1.2 fF: 236.6 ps in the view, 222.8
ps through the cells), and the view's pin capacitance slows the spine's clock
driver of the lane by another 4.5 to 6.6 ps. Flat timing of engine T11 with
R12 (run F3) read hold at -7.5 ps (SS) and -7.0 ps (FF) from lane 4's
dr_data registers into g_column[1].u_return, where the views read +24.5 and
+10.6 ps. The engine's constraints therefore derate early delays through the
lanes to 0.85 in every mode, which reads those two paths 6.2 and 6.0 ps under
flat timing, so hold there is repaired and signed off with that margin.
Setup through the views stays on the safe side.

The global router takes the nets of the south-edge pins, and the ring hops
between lanes, round the lanes rather than over them on M7, whose free
tracks between the reserved bands and the supply straps are few: on T9's
global routes the net from the ring_din[4] port buffer to u_ring_master ran
68 um of M2 along the die edge, 111 um of M3 up the channel between lanes 3
and 4 and 44 um of M4, 223 um for a Steiner length of 140 um, with 48 fF
of wire and 475 ps at its load (560 ps on the detailed routes). repair_design
buffers along the Steiner tree, over the lane, so its buffers were legalized
back to the net's ends. The engine's global-route stage therefore buffers
such nets on their routes (flow/engine/long_routes.tcl): a load at 80% of the
limit on a route of 60 um or more gets a buffer at the middle of the routed
path from its driver, at the nearest point outside the lanes; the engine is
routed again and the step repeats up to three times after the first repair
pass and twice after the second. On T9's global-route database, one such
pass took the pins over the limit from 183 to 62, before repair_design.

In shift, clk and ring_clk come from one tester clock, and only hold into the
D pins of the other clock's registers is left out between them; scan_out of a
chain that ends on a ring_clk register is held against clk's mean arrival.
The flow works in the functional view, where every hold check between the two
clocks is false. The lane's ECO round therefore narrows those two exceptions
to the D pins, as shift has them (flow/lib/scan_out.tcl), so that the round
holds what shift holds between the clocks at each corner's own arrivals.
Since the stitch puts each chain's clk registers last (flow/lib/scan.tcl),
every chain ends on clk (lane run R10: the 465 ring_clk registers head chain
0, which crosses to clk once through its lockup latch), and no scan_out is
held against the other clock. The narrowed view also times that lockup
latch into the next SI pin at the nearest edges of the two functional
clocks, whose periods differ (-54.7 ps in R10's round, against half a
shift period of margin in shift); the round's delay cells there are
pessimism, not a fix that shift needs.

Floorplan and clocking
----------------------

The engine is a rectangle with a width to height ratio of 1.9 to 2.1. The
north row of lanes is placed R0 with its pins on its south edge. The south
row is the same layout placed MX, so its pins face north, and the north and
south lanes of a column have their pins at the same x. Neighbouring lanes in a
row are 10 um apart (the limit is 12 um), and 6 um is kept between the outer
lanes and the outline on every side. The spine lies between the rows.

* West end of the spine: keypoint queue, dispatcher, pyramid fetch and the
  first column stage, with the ``kp_`` and ``pyr_`` pins beside the spine.
* East end: descriptor output and the ``desc_`` pins.
* MBIST controller beside the first column stage at the west end, where its
  commands enter the column stages.
* Middle: the alarm tree, the alarm register, the TAP and the ring master,
  close to the south-edge pins, which reach the spine through the channels
  between the south lanes and over the lanes on M7.
* Lane interior: the banks in two columns of four face each other across the
  crossbar and tap register (half of them mirrored). The sampling table sits
  beside the address generator, and the comparators and descriptor register
  lie between the sample registers and the spine-facing edge.

Lanes route signals on M2 to M6 and have their supply pins on M6. The engine
routes signals up to M7 and supplies on M8 and M9.

Spine height
~~~~~~~~~~~~

M7 is vertical in this kit, so the west-east buses of the spine run on M4
(0.048 um pitch) and M6 (0.064 um pitch) and use at most two thirds of their
tracks. M7 is used only for the vertical hops into the lanes. The wires that
run west to east in one column section, counted from the lane ports in the
interface note with N_LANES = 8, are:

.. list-table::
   :header-rows: 1
   :widths: 46 30 24

   * - bus
     - direction
     - wires
   * - patch bus (valid, lane, slot, row, 256 data)
     - east, staged
     - 267
   * - command bus (valid, lane, slot, 48-bit keypoint)
     - east, staged
     - 54
   * - MBIST commands
     - east, staged
     - 12
   * - dispatcher busy, one per lane
     - east, staged
     - 8
   * - descriptor requests, one per lane
     - east, staged
     - 8
   * - descriptor return (valid, 64 data, 7 side, last)
     - east, staged
     - 73
   * - grant (valid, lane)
     - west, staged
     - 4
   * - lane ready, release valid and slot
     - west, staged
     - 32
   * - MBIST fail bits, 10 per lane
     - to the controller
     - 80
   * - lane alarms, two per lane
     - to the alarm tree
     - 16
   * - ring chain and ring reset, ring return, test modes, scan_en, core
       reset
     - both
     - 24
   * - total
     -
     - 578

At two thirds of the tracks, M4 and M6 together give
(1/0.048 + 1/0.064) x 2/3 = 24.3 wires per micrometre, so the buses need
578 / 24.3 = 23.8 um. The spine cells (15,000 x 0.2 um2 = 3,000 um2) spread
over the engine width need only about 12 um at 52%, so the wires set the
height. We take a spine height of 34 um, which keeps the buses at 47% of the
M4 and M6 tracks and leaves room for the column-stage flops (about 460 per
column), the spine's own routing at the two ends and the vertical hops. With
six lanes the count falls to 542 wires (22.3 um).

Reserved M7 bands
~~~~~~~~~~~~~~~~~

A third of the M7 tracks across the whole outline belong to the chip's
image-processor-to-memory buses. They are kept as vertical bands of 32 tracks
in every 96:

* band width 32 x 0.064 = 2.048 um
* band period 96 x 0.064 = 6.144 um
* free M7 between bands 64 x 0.064 = 4.096 um
* fraction reserved 32 / 96, one third

No signal or supply shape of ours enters a band. Routing blockages on M7 mark
them in our flow, and the engine LEF obstructs M7 everywhere except in the
bands, which stay open for the chip. Band k covers M7
tracks 96k + 64 to 96k + 95, counted from the first M7 track inside the west edge
of the outline. No point of a lane M6 strap is more than 1.024 um (half a
band) from free M7, so every strap is fed from above within a few
micrometres. The estimated 589 um outline holds about 96 bands.

Outline
~~~~~~~

The lane outline follows from its area at 52% utilization (cells, taps and
macros over the core). With C = N_LANES / 2 columns, channel c, edge margin e,
spine height S and engine aspect R, the lane width W and height H satisfy

    W x H = (cell area + macro area) / 0.52

    C x W + (C - 1) c + 2e = R (2H + S + 2e)

For C = 4, R = 2, S = 34 um, c = 10 um and e = 6 um, the second equation gives
W = H + 12.5 um. The first estimate below uses the plan's cell count and an
average ASAP7 standard-cell area of 0.2 um2. It is an estimate only, and the
measured synthesis and placement replace it. Taps add about 1% and are left
out. A scan flop (SDFHx1, 0.36 um2) is larger than the average, so a lane rich
in flops will come out larger.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - item
     - basis
     - value
   * - standard cells
     - 26,000 x 0.2 um2
     - 5,200 um2
   * - banks
     - 8 x 8.36 x 28.0 um
     - 1,873 um2
   * - sampling table
     - 16.72 x 84.0 um
     - 1,404 um2
   * - kernel table
     - 16.72 x 21.6 um
     - 361 um2
   * - lane core at 52%
     - 8,838 um2 / 0.52
     - 16,997 um2
   * - lane outline, N_LANES = 8
     - W = H + 12.5 um
     - 136.8 x 124.3 um
   * - engine outline, N_LANES = 8
     - 4W + 42 um by 2H + 46 um
     - 589.1 x 294.5 um (2.00)
   * - lane outline, N_LANES = 6
     - 3W + 32 um = 2 (2H + 46 um)
     - 160.9 x 105.7 um
   * - engine outline, N_LANES = 6
     - 3W + 32 um by 2H + 46 um
     - 514.6 x 257.3 um (2.00)
   * - lane outline, measured
     - placed lane, run P3, 51.4% utilization
     - 164.1 x 109.1 um
   * - engine outline, measured
     - placed engine, run E3, six lanes
     - 520.4 x 261.4 um (1.99)

At RTL freeze (commit 1e3d972) the outline is derived from the placed lane
of that RTL: 5,413.9 um2 of standard cells, 88.6 um2 of taps and 3,638.3 um2
of macros, 9,140.8 um2 in all. At 52% that is a core of 17,578 um2, and with
3W + 32 um = 2 (2H + 46 um) the lane core is 163.5 x 107.6 um and the engine
522.5 x 261.2 um. The built lane core is 163.2 x 108.0 um (17,630 um2, 51.9%
placed), within the row and track grid of the derived one, so the outline
stands. The clock tree, hold buffers and repair then add 9.5% of cell area,
and the routed lane holds 54.8%.

With eight lanes the two bank columns (4 x 28.0 = 112 um plus halos) fit the
124 um lane height. With six lanes the lane is only 106 um high, so the banks
must be arranged differently. The placed lane (run P3) holds them as four
stacks of two banks around two crossbar channels.

Clock tree
~~~~~~~~~~

Each lane has its own clk and ring_clk trees, built to the lane's clock pins.
The engine tree drives the lane clock pins and the spine's registers,
and is balanced to the lanes' clock latency taken from their timing models.
Every lane port other than clocks, resets, scan and static inputs is
registered inside the lane, so the lane boundary is timed by the 500 ps and
413 ps split above. The static inputs lane_id and idle_sel are tied to
constants by the engine's RTL; the lane's SDC of every mode bounds their
paths by one period (set_max_delay -ignore_clock_latency from a zero input
delay, as at the engine's reset ports) and checks no hold on them. Lane run
R10 still timed them as inputs arriving 0 to 50 ps after clk: hold repair
into the register files put delay cells on them, and sign-off read -25.6 ps
of setup from lane_id[2] to g_bank[2]'s wdata_in[0].

The tree builder (TritonCTS) puts clock gates and SRAM clock pins on one macro
tree and leaves them spread by more than 100 ps, which in the lane skewed the
sample registers behind 60 gates against each other. After the tree is built
we add BUFx2 delay cells ahead of each early gate and SRAM clock pin, one per
round, until the mean arrival of its registers lies within one step (about
20 ps at SS) of the mean arrival of the ungated registers. Late gates are not
moved.

Engine clock trunks
^^^^^^^^^^^^^^^^^^^

Every engine clock enters on the south edge under a south-row lane, while its
sinks lie in the spine and at the lane clock pins on the spine's two edges.
Left alone, the tree builder put the lane pins on its macro tree and delayed
the whole spine by the lanes' insertion (run T1), and without them it left the
spine 644 to 937 ps late with 193 ps of skew (run T5). The top of each tree is
therefore built by script from the floorplan (flow/engine/trunk.tcl), and the
tree builder builds only below its taps, from the list of tap and gated nets
that it is given. Its long-wire repair is left off, because it would buffer
the trunk again. The global router keeps clock wires off M7 over the lanes
(run K2), so every riser climbs the channel between the two south-row lanes
nearest to its pin.

The clk trunk contains:

* a BUFx24 root at the pin, a BUFx16f foot at the bottom of the channel and a
  BUFx16f centre at its top, on the middle row of the spine;
* from the centre, one BUFx12 tap a lane column and a BUFx16f next to each
  of the column's two lane clock pins;
* from the centre, the split, and from it one BUFx16f section driver a lane
  column, at the mean place of the section's sinks (sections end in the
  middle of the channels);
* in each section, a BUFx4 register tap at the mean place of its ungated
  registers and a gate tap for its clock gates, whose gated nets each get a
  tree of their own;
* on the foot, a tap for the registers below the south lane row (the alarm
  registers, next to their pins), so that no clock wire crosses a lane.

BUFx16f repeaters, evenly spaced, keep every trunk wire under 100 um. With
158 um wires to and from the east section driver the clk tree saw 210 ps of
transition and an FF skew of 58.9 ps (run K3).

ring_clk has the same riser and lane taps and one register tap for the ring
master. tap_tck has a riser and one tap for the TAP's registers and the TDO
inverter, and is not balanced.

A lane clock pin loads about 24 fF at SS, so each pin has its own BUFx16f
driver. With one BUFx12 for both pins of a column the pins saw about 80 ps of
transition (run K2), against the 40 ps that the lane's constraints assume.

Balance
^^^^^^^

A lane's registers are taken to sit at its pin arrival plus its own insertion
delay, the midpoint of min_clock_tree_path and max_clock_tree_path in the
lane's SS view. After the tree builder, every group (a register tap, a clock
gate, a lane column) gets BUFx4 buffers ahead of its tap until its mean
register arrival lies within one buffer step (about 27 ps at SS) of the
latest group. While every spine group is more than a step early, the buffers
go ahead of the split instead, where the delay is common to all spine
registers and adds no skew. The lanes are the latest group, so the spine is
held at the lane pins' arrival plus the lane insertion.

That midpoint is not the lanes' mean register arrival: the view's two paths
are the earliest and the latest register only. The lane's views stage also
writes the mean clock arrival over its registers for each corner
(build/lane/views/fde_lane_CORNER.insertion, each register counted midway
between its early and late arrival, the SRAMs left out). On R12 the midpoint
lies 46.2 ps over the mean at SS (336.5 against 290.3 ps) and 30.9 ps at FF
(214.1 against 183.2 ps), so the balance holds the spine later than the
lanes' registers in the placement estimate. After routing, T11's lanes read
19.6 ps before to 4.8 ps after the spine's mean at SS and 0.1 to 25.7 ps
after it at FF against the mean, well within the window below. Balanced on
the mean instead (run T12, T11's placement), the spine's groups came 30 ps
earlier at the clock-tree stage, setup read -22.4 ps at global route before
repair (T11: +0.7 ps), and the stage stopped on GRT-0183 in its first
repair, so the balance keeps the midpoint.

Targets
^^^^^^^

The lane pin arrival A follows from the path to the farthest lane column,
column 2 at 181 um from the centre. The delays below are the timer's at SS
with the late derate, for these cells and the placement estimate of their
wires (run K4):

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - stage
     - load
     - delay (ps)
   * - input driver and BUFx24 root
     - 76 um to the foot
     - 35.3
   * - wire to the foot
     - M4 along the south edge
     - 12.3
   * - BUFx16f foot
     - 127 um up the channel
     - 36.1
   * - wire to the centre
     - M5 in the channel
     - 28.6
   * - BUFx16f centre
     - three lane branches and the split
     - 44.5
   * - wire, BUFx16f repeater, wire
     - 2 x 90 um along the spine
     - 66.5
   * - BUFx12 column tap
     - two pin drivers, 30 um
     - 40.0
   * - BUFx16f pin driver and wire
     - one lane clock pin, 24 fF
     - 34.0
   * - lane pin arrival, late
     -
     - 297.3

Without the derate, A is 283 ps, which we round to 285 ps. With the lane
insertion L (330.8 ps in the lane view written from its clock-tree database),
the spine's mean clk arrival is A + L, about 615 ps at SS.

The skew S among the spine registers that act on the rising edge is held to
60 ps: one buffer step between groups (27 ps), the widest spread that the
tree builder left inside a group (21 ps, over the 895 registers of column 0)
and 12 ps for the change from placement to routed wires. Half of it stays
inside the 47 ps that sign-off allows a port register away from the mean,
which sign-off judges on its own. The latest late arrival may exceed the mean
by S and by the 5% late derate, so it is held to 1.05 (A + L + S), 710 ps at
SS with the lane view above. Each lane clock pin must see at most the
transition that the lane's constraints assume (40 ps).

flow/check/clocks.py holds every engine layout to these bars at every corner,
with L read from the lane view of that corner, which leaves FF a loose bar.
The window of each lane against the spine counts the lane's registers at its
pin arrival plus the mean from the lane's insertion file of that corner. A
lockup latch opens on the falling edge, so it is counted but left out of the
skew.

Power grid and IR drop
----------------------

The static drop budget is 3% per rail at 1.25 times the power of the
workload (all lanes gathering without conflicts while patches stream). Static
drop is linear in current, so this is 3% / 1.25 = 2.4% at the workload's own
power, which is the power that the sign-off analysis reads from the workload
run. The drops of the two levels add, so the budget is shared:

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - level
     - path
     - share at 1.0 x
     - at 0.70 V (TT)
   * - lane
     - M6 supply pins to the cells and macros
     - 0.5%
     - 3.5 mV
   * - engine
     - bumps to the lane M6 pins and the spine cells
     - 1.9%
     - 13.3 mV
   * - total
     -
     - 2.4%
     - 16.8 mV

The lane grid is M1 and M2 rails with M5 and M6 straps, and the macros' M4
supply pins are reached from M5. The lane's supply pins are its M6 straps,
0.288 um wide and one of each net every 5.4 um (20 a net), across the whole
lane width. The engine reaches them from M7 between the reserved bands and
brings the supply down from the bumps through a mesh of M8 and M9.

Engine power grid
~~~~~~~~~~~~~~~~~

The engine grid is sized for six lanes at 77.4 mW, the lane's workload power
in its sign-off run S1, and 6 mW for the spine (run T5). That is 470 mW, or
672 mA a rail at 0.70 V. Over the 520.7 x 261.4 um die the density is
3.5 W/mm2, and over a lane (77.4 mW in 164.3 x 109.1 um) 4.3 W/mm2, so a lane
draws 110.6 mA a net, 5.5 mA on each of its pins.

Each rail is fed from bumps on a 50 um pitch, the VSS array offset by 25 um in
both directions from the VDD array. We centre both arrays on the core, which
gives 66 VDD and 50 VSS bumps. A bump over a lane feeds its own 50 x 50 um
cell, 15.4 mA. Its 16 um pad lands on every M9 strap of its net that runs
under it, so the sign-off sources (signoff/engine.bumps.toml, written by
flow/engine/bumps.tcl from the grid database) are points along each of these
straps, 4 um apart over the height of the pad.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - layer
     - straps and cuts
     - current and drop
   * - M9
     - vertical, 1.8 um wide and 1.0 um apart (the wide-metal spacing), one
       of each net every 5.6 um
     - two or three straps of a net under each pad, so a pad's 15.4 mA leaves
       it on four to six strap ends of 2.6 to 3.9 mA
   * - V8
     - 16 x 16 cuts at 0.114 um on each 1.8 x 1.8 um crossing, 0.025 ohm
     - under 4 mA on each of the four to nine crossings under a pad, under
       0.1 mV
   * - M8
     - horizontal, as M9
     - a strap crosses a lane every 5.6 um and carries 5.7 mA of the lane's
       current
   * - V7
     - 23 x 7 cuts at 0.078 um on each M7 crossing, 0.05 ohm
     - 1,040 crossings a net over a lane, 0.11 mA each
   * - M7
     - vertical, 0.544 um, two of each net in the 4.096 um free between two
       bands, 0.2 um apart and centred on the lanes' middle
     - no strap enters a band (pdn.tcl checks it)
   * - V6
     - 4 x 7 cuts at 0.078 um on each crossing with a lane pin, 0.29 ohm
     - a pin crosses 53 M7 straps of its net, 0.10 mA each, 0.03 mV

M8 and M9 carry no signal, so their straps are 1.8 um wide, just below the
kit's 2 um limit, at the 1 um spacing that long edges need. Together with M7,
the mesh is a sheet of 1.05 ohm/sq west to east (M8 at 0.336 ohm/sq) and 0.74
ohm/sq south to north (M9 at 0.356 ohm/sq and M7 at 0.40 ohm/sq in parallel).
The previous grid (M8 of 1.2 um every 6 um, M9 of 1.6 um every 12.5 um, one M7
strap of each net a period) gave 1.7 ohm/sq both ways. For a sheet R (the
geometric mean of both directions) fed from pads of size d on a pitch a, the
drop to the farthest point is about I R / 2 pi x ln(a / d). That is 2.5 mV
(0.35%) at 15.4 mA for the new mesh and 4.7 mV (0.68%) for the previous one.
The vias add well under 0.1 mV.

Our PSM estimate reads much more than this, because PSM draws a macro's
current through one node at the middle of each of its supply pin shapes, not
over the lane. Each lane pin then carries its 5.5 mA along the pin from the
nearest M7 straps, and that path dominates the result (with the M6 resistance
made negligible, the estimate of run G4 falls from 12 to under 2 mV). The two
M7 straps of each net are therefore centred on the lanes' middle, which puts
one of each net 0.37 um from it. The lanes repeat at whole band periods, so
one strap offset serves all six. On the placed engine the estimate is 1.70% on
VDD and 1.75% on VSS against the 1.9% limit (run G5), and the previous grid
read 3.21% with the same sources (run G2). The runs are in
runs/engine_route.rst (Engine grid).

The core's M5 and M6 straps stop 1 um outside every lane (the lane grid's
halo). The lane abstract obstructs M1 to M6 only from 0.54 um inside its
outline. In the previous grid an M5 strap and the ends of the M6 straps ran in
that margin of the west lanes, and the sign-off DRC of run T5 found an M5 bend
and two M6 spacing errors where they end, against shapes of the lane layout.

Lane grid
~~~~~~~~~

The lane draws 77.4 mW at TT in the workload (run S1), 111 mA per rail over
its 163.5 x 107.6 um core, or 6.3 uA/um2 (4.4 W/mm2). Of this, 16.5 mW
(24 mA) goes into the macros and the rest into the cells. We size each part
of the path from the M6 pins down with the kit's wire and via resistances
(M1 70 ohm/um and M2 46 ohm/um at 0.018 um, M5 3.8 ohm/um at 0.12 um, 17 ohm
per V1 to V3 cut and 12 ohm per V4 and V5 cut), for a strap pitch p on M5:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - part
     - current
     - drop at p = 5.4 um
     - at p = 1.35 um
   * - M1 and M2 rail, 3.4 uA per um, fed from stacks p apart
     - 3.4 uA/um
     - 0.35 mV
     - 0.02 mV
   * - M2 to M5 stack (V2 3 cuts, V3 2, V4 2, about 20 ohm)
     - 3.4 uA/um x p
     - 0.37 mV
     - 0.09 mV
   * - M5 strap between M6 crossings 2.7 um apart
     - 6.3 uA/um2 x p
     - 0.12 mV
     - 0.03 mV
   * - M5 to M6 crossing (two V5 bars of eight cut widths each)
     - 6.3 uA/um2 x p x 2.7 um
     - 0.07 mV
     - 0.02 mV

These are averages. The drop that counts sits at cells that draw many times
the mean over a few micrometres, such as the clock buffers and registers
where S1 found the worst point (clkbuf_leaf_7_clk), and at the SRAMs, which
draw 2.1 mA (a bank) and 4.3 mA (the sampling table) through their M4 bars.
There the rail span and the stack current scale the local excess, so the
grid is set as tight as routing allows:

* M5 straps of 0.12 um every 1.35 um per rail, over the core and over each
  macro, where every crossing with an M4 supply bar gets its via (19 bars
  per rail on a register file, about 110 crossings per rail);
* M6 straps (the supply pins) of 0.288 um every 2.7 um per rail, so each M5
  strap meets its rail's M6 every 2.7 um.

The straps take 8 of every 28 M5 tracks and 12 of every 42 M6 tracks. The
first global route of the lane used 17% of M5 and 19% of M6, so both layers
keep room for signals. Our own estimate with OpenROAD's analyze_power_grid,
compared with sign-off's figure where one exists, is in the run record (runs
LG1 and R7).

Rows stop 2 um from each macro, and so do the core grid's straps, so the
first cells of such a row sit on a stub of rail that is fed from one side only
and is up to 1.46 um long, where a cell in the open grid has a stack on each
side at most 1.35 um apart. R7's worst point was such a stub: the leaf clock
buffer clkbuf_leaf_8_clk (60 uW, 86 uA) sat 0.92 um from the row's first VDD
stack, and the rail (M1 and M2 in parallel, about 26 ohm over that length)
dropped 2.3 mV of its 3.5 mV there. Clock buffers draw the most current of
any cell, so the global-route stage, before any net is routed, moves each
clock buffer that lies more than a quarter of the stack pitch beyond the last
stack of one of its rails to the middle of the first two stacks further in
(flow/lib/eco.tcl, eco_move_clock_buffers); a quarter pitch from one stack
is the feed of the worst-placed cell in the open grid, whose current splits
between two stacks. Runs R8 to R11 moved them in the ECO round, on the routed
lane; in R11 the round's reroute put clknet_leaf_7_clk on M2 and M3 and
left hold at -15.9 ps into g_bank[5]'s register file (runs/lane_route.rst).

The macro power estimates from the requirement are:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - macros
     - per lane
     - 8 lanes
     - 6 lanes
   * - 8 x fakeregfile_64x64 at 1.5 mW
     - 12.0 mW
     - 96 mW
     - 72 mW
   * - fakeram7_128x64 at 1.5 mW
     - 1.5 mW
     - 12 mW
     - 9 mW
   * - fakeram_256x128 at 3 mW
     - 3.0 mW
     - 24 mW
     - 18 mW
   * - total (1.0 x)
     - 16.5 mW
     - 132 mW
     - 99 mW

The cell power comes from the workload run's activity, and no estimate is
given here.

Production test
---------------

Scan
~~~~

Scan is full mux-D (SDFHx1), with 8 chains per lane and 4 in the spine. Chains
are ordered by placement after global placement, and their lengths lie within
5% of each other at each level. Lane chains go straight to engine ports, scan
index 8i + k for chain k of lane i and 8N + j for spine chain j. SDFHx1 has
only an inverted output, so a chain inverts at every cell, and the scan chain
definition records it. Within a clock, flops are grouped by their clock gate,
the groups are taken in serpentine order of their centres, and each group in
serpentine order, so that shift neighbours share the last branch of the tree.

The flow writes the definition (build/LEVEL/scan_chains.txt) from the final
database by tracing each chain from its scan_in port through buffers to its
scan_out port. A line ``chain INDEX IN OUT FLOPS LATCHES INVERT`` opens each
chain, and one line ``INDEX POSITION INSTANCE CELL`` follows for each flop,
lockup latch or lane chain (``INSTANCE:CHAIN``) in shift order. scan_out
equals scan_in delayed by FLOPS shift cycles, inverted when INVERT is 1.

* Clock gates are ICGx1 cells whose test enable is scan_en.
* A lockup latch (DLLx1, clocked by the launching clock) sits wherever a chain
  passes from one clock tree to another, in the lane between its clk and
  ring_clk trees and in the spine.
* Each level's clk flops come last in the stitch order, so every chain ends on
  clk: scan_out is held against clk's mean arrival in shift and budgeted from
  clk in the functional mode. Lane runs up to R9 ended chain 7 on ring_clk;
  R9 met that port's shift hold with a delay cell that the engine's
  functional scan_out budget could not take (engine run T8).
* The TAP, its registers and the first flop of every reset synchronizer are
  not scanned, and no chain ends on a synchronizer's first flop.
* Scan ports are declared in the RTL with their outputs tied low, and the
  chains are inserted after synthesis.

Scan shift through every chain is simulated on the final netlists of both
levels.

MBIST
~~~~~

The MBIST controller in the spine runs March C- (up w0, up r0 w1, up r1 w0,
down r0 w1, down r1 w0, up r0) on all 10 x N_LANES macros at once at core
speed, one operation per cycle over addresses 0 to 255. A macro ignores
addresses beyond its depth. The run takes 10 x 256 = 2,560 operations, a
clear cycle and a 64-cycle drain before done, about 2,630 clk cycles or 2.5 us.
The commands pass the column stages like the other spine buses. MBIST reads
never reach the parity checks. The TAP starts MBIST and reads done, busy and
the 10 x N_LANES fail bits (bit 10i + m for macro m of lane i).

An MBIST simulation on the final netlists of both levels shows that every
macro passes and that a planted memory fault fails only its own macro.

TAP
~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions and data registers are in the interface note. The MBIST start
crosses into clk by a toggle handshake whose TAP end is also cleared
asynchronously by rst_n, so that a stopped TCK cannot leave a stale request.

Safety
------

Every bank byte, table field, kernel-register byte and patch-bus byte carries
odd parity. Pixel parity is added at the west edge from the upper seven bits
of the pixel. Table parity is written by the host in the ring payload, so a
table is protected from the ring onwards. The patch bus is checked at the east
end of its last column stage, and every other word is checked where it is
read.

A stride register keeps only the code in bits 1:0 of its table byte, because
bits 6:2 are unused, and one bit with the parity of bits 7:2. The three bits
then have odd parity exactly when the byte had, and a single upset of any of
them is seen. The stride that the sequencer takes for a point is registered
with its parity bit and checked in the next cycle.

* Each checked byte becomes a two-rail pair through two half-parity trees over
  bits 3:0 and 7:4, so a good byte gives 01 or 10. This is the odd-parity
  checker of "Concurrent Checking and Self-Checking Checkers", section "Self
  Checking Checkers".
* Pairs reduce through trees of two-rail checker cells, z0 = a0 b0 + a1 b1 and
  z1 = a0 b1 + a1 b0, built as two AO22x1 kit cells per checker cell and kept
  through synthesis. The cell is the totally self-checking match detector of
  "Concurrent Checking and Self-Checking Checkers", section "Self Checking
  Checkers", and the two-rail checker that reduces many checkers to one pair
  in "Design of Sufficiently Strongly Self-Checking Embedded Checkers for
  Systematic and Separable Codes", section 1. Section 3.B of that paper
  shows that a tree of such cells is self-testing with four code words.
* A lane checks 13 groups of eight bytes (the eight banks, the two halves of
  the sampling-table word, the kernel-table word and the two halves of the
  kernel-register word) and a 14th group of one pair, the stride read, whose
  pair is the parity bit against the XOR of the code. Each group is
  registered, a 14-leaf tree joins them, and the result is mixed with the
  lane's idle pattern in one more cell and registered as alarm_out. Both
  rails stay separate flops.
* The engine pairs each lane's alarm with one patch-bus group (8 groups of 4
  bytes) in a top cell and reduces those cells in one tree. With six lanes
  the last four groups pair among themselves.
* A check is taken on every functional read: every read through a macro's
  functional port, the kernel-register copy and ring fetches included (so a
  fetch of a word with bad parity, as after MBIST, stores an error), and
  every use of a kernel register or patch-bus byte. A check with nothing to read,
  and every check in reset, scan mode and MBIST mode, is fed an idle code
  word from a free-running 2-bit counter (bit 0, bit 1 or their XOR, each as
  the pair {~b, b}). The patterns are assigned so that the two inputs of every
  cell follow different patterns, pipeline registers included, and each
  lane's static idle_sel input picks the pattern its output is mixed with.
  Every cell then receives all four input code words within four cycles, busy
  or idle.
* The engine stores an error when the tree root is 00 or 11 and then drives
  alarm[1:0] = 00 until rst_n or a ring write to ALARM_CLEAR. Scan and MBIST
  mode clear the stored error, because scan shift leaves arbitrary values in
  the tree's flops. The alarm in each mode and reset is tabled in the
  interface note.

Throughput
----------

A lane takes at most 150 cycles per keypoint without conflicts, while its
descriptor output has room, which is
1,060 / 150 = 7.07 M keypoints/s. The pyramid delivers one row per cycle, so
the 32-row patch load caps the engine at 1,060 / 32 = 33.1 M/s. With a quarter
of the keypoints at large scale bins taking three times as long, a lane
averages 0.75 x 150 + 0.25 x 450 = 225 cycles, or 4.71 M/s.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - figure
     - basis
     - value
   * - eight lanes, mixed keypoints
     - min(8 x 4.71, 33.1)
     - 33.1 M/s
   * - six lanes, mixed keypoints
     - 6 x 4.71
     - 28.3 M/s
   * - lanes needed for 24 M/s
     - 24 / 4.71 = 5.1, rounded up to an even count
     - 6
   * - six lanes, large keypoints at 270 cycles
     - 6 x 1,060 / (0.75 x 150 + 0.25 x 270)
     - 35.3, capped at 33.1 M/s

Both lane counts meet the 24 M/s requirement, six with 18% margin on the
three-times assumption. The pyramid may keep 64 rows owed, which covers its
64-cycle latency bound at one row per cycle.

The testbench prints two figures. Both runs below used the RTL with
N_LANES = 8 in Verilator, with plain behavioural models of the two kit cells
that the RTL instantiates (ICGx1 and AO22x1).

.. list-table::
   :header-rows: 1
   :widths: 18 40 14 14 14

   * - figure
     - run
     - goal
     - RTL
     - final netlist
   * - kp_cycles
     - test=workload, largest cycles on one keypoint without conflicts while
       patches stream into every lane
     - at most 150
     - 144
     - not yet run
   * - mkps (six lanes)
     - test=mix, 64 keypoints (16 at large scale bins), pyramid latency 24
       cycles, desc_tready always high
     - at least 24
     - 29.62
     - not yet run

The mix run counts from the first keypoint accepted to the last descriptor
beat of only 64 keypoints, so pipeline fill and drain keep it below the
steady-state 33.1 M/s.

Choice of N_LANES
-----------------

After the first synthesis both levels are placed, and the placed cells of
each are counted after placement and repair, with taps and fill left out.
With L placed cells per lane and T placed cells of the spine's own, the engine
holds 8L + T or 6L + T cells. We choose the count whose total lies nearer
223,000. The two totals are equally far from it when 7L + T = 223,000, so

* N_LANES = 8 when 7L + T <= 223,000, and
* N_LANES = 6 otherwise.

With the spine at its planned 15,000 cells, eight lanes hold while L stays at
or below 29,714 cells. The lane is never shrunk or padded to move the total.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - placed cells
     - value
     - source
   * - lane, synthesized
     - 37,526 and 10 macros
     - first synthesis of the lane
   * - spine, synthesized
     - 13,558
     - first synthesis of the engine, lanes as black boxes
   * - lane, L
     - 37,606
     - placed lane, run P3
   * - spine, T
     - 16,408
     - placed engine, lanes excluded, run E3
   * - 7L + T
     - 279,650
     - above 223,000, so six lanes
   * - 6L + T and 8L + T
     - 242,044 and 317,256
     - 19,044 and 94,256 from 223,000
   * - N_LANES
     - 6
     - fde_engine parameter default
