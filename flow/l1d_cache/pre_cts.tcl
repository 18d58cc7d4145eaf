# The platform estimates clock wires at 51 ohm/um, while the trunk runs on M5
# and above at 19 or less, so the tree would be over-buffered.
set_wire_rc -clock -layer M5
