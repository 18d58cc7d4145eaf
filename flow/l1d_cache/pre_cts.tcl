# The platform estimates clock wires at 51 ohm/um, while the trunk runs on M5
# and above at 19 or less, so the tree would be over-buffered.
set_wire_rc -clock -layer M5

# the ways' clock pins leave the tree and join their own trunk after it (way_clock.tcl)
source $::env(L1D_COMMON)/sram_clock.tcl
sram_clock_detach
