Engine placement, runs E1 to E3
===============================

E1 was synthesized with eight lanes, before the lane count was chosen. Only
tap mode missed, on the test-mode register's fanout into every lane::

  engine   tap      WNS    -35.2 ps  TNS      -91.0 ps
           u_tap/test_mode[1]$_DFFE_PN0P_/QN -> g_lane[0].u_lane/mbist_mode

Placed counts then chose six lanes: 6 x 37,606 + 16,408 = 242,044 cells,
against 317,256 for eight, and the plan's 223,000. E2 placed six lanes in the
eight-lane lane outline, which gave an engine of 447.0 x 295.9 um, an aspect
of 1.51 against the required 1.9 to 2.1. Timing met in every mode.

For E3 the lane outline was redrawn at 164.1 x 109.1 um, which gives an
engine of 520.4 x 261.4 um (aspect 1.99). Timing meets at SS in every mode
after placement, the worst path being rst_n into pyr_req_valid with 63 ps
of slack.

==========  =================  ===========  ========
run         outline (um)       aspect       tap WNS
==========  =================  ===========  ========
E1          594.4 x 295.9      2.01 (8)     -35.2 ps
E2          447.0 x 295.9      1.51         0 ps
E3          520.4 x 261.4      1.99         0 ps
==========  =================  ===========  ========

The engine's placed count (16,408) leaves out 8,268 taps and the six lanes.
Not checked: clock trees, hold, routing, IR drop.
