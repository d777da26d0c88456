Lane placement, runs P1 to P3
=============================

The lane was taken from synthesis through detailed placement three times on
the same day, with the RTL still moving between P1 and P2.

P1: scan enable unbuffered
--------------------------

Functional timing was close, but shift mode failed by 16 ns on every clock
gate's test enable::

  5485 6621.0 27097.9 17124.3 22624.3 ^ scan_en (in)
  ... u_core/u_sample_regs/g_sample[27].u_icg/u_cell/SE (ICGx1_ASAP7_75t_R)
  -16166.9   slack (VIOLATED)

scan_en drove 5,485 pins with no buffer, because repair_design ran with the
functional constraints, in which scan_en is held by case analysis. The flow
now reads the functional SDC without its case analysis (flow/lib/util.tcl),
so scan_en and the test-mode inputs are buffered and repaired like any other
net.

P2: static lane inputs timed as data
------------------------------------

With the carry-save MAC and orientation in, the worst path was lane_id[0]
into a bank's write data (-23.6 ps in func and capture). lane_id and
idle_sel are tied at the top and never change while the lane runs, so their
input delay is now zero (timed as arriving with the clock, with that reason
in the SDC) instead of the half-period budget of a registered lane input.

P3: outline for six lanes
-------------------------

N_LANES moved to 6 (see the specification, choice of N_LANES), so the lane
outline was redrawn wider and lower (164.1 x 109.1 um at 51.4%) to keep the
engine near 2:1. All four modes now meet at SS after placement::

  lane     func     WNS      0.0 ps  TNS        0.0 ps
  lane     shift    WNS      0.0 ps  TNS        0.0 ps
  lane     capture  WNS      0.0 ps  TNS        0.0 ps
  lane     mbist    WNS      0.0 ps  TNS        0.0 ps

==========  ============  ===========  ============
run         func WNS      shift WNS    placed cells
==========  ============  ===========  ============
P1          -23.4 ps      -16,167 ps   not recorded
P2          -23.6 ps      0 ps         not recorded
P3          0 ps          0 ps         37,606
==========  ============  ===========  ============

Not checked here: hold (no clock tree yet), routing, and the views' timing at
FF. The placed-cell count leaves out 3,039 taps and the 10 macros.
