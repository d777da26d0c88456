# CLOCK WIRES
# The platform estimates clock nets at the signal average (51 ohm/um). The tree will be
# routed on M5 (19 ohm/um), so placement times clock wires with that layer.
set_wire_rc -clock -layer M5
