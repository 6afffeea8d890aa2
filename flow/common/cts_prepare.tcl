# CLOCK WIRE ESTIMATE
# The platform estimates clock wires at about 51 ohm/um, the value of the thin layers. The
# tree's nets route on M5 and above, at about 19, so the tree is built and timed with M5's.
set_wire_rc -clock -layer M5
