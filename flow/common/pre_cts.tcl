# The platform estimates clock wires at 51 ohm/um, and the way routes its
# clock on M4 and M5 at about 20, so the tree would be balanced against
# wires twice as slow as they come out.
set_wire_rc -clock -layer M4

source $::env(L1D_COMMON)/sram_clock.tcl
sram_clock_detach
