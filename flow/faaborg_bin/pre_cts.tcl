# The platform prices clock wires at 51 ohm/um, and the tree is routed on M5
# at 19, so its buffers would be spaced for a wire that is not there.
set_wire_rc -clock -layer M5
