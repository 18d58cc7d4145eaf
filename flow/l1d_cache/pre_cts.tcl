# The platform estimates clock wires at 51 ohm/um, while the trunk runs on M5
# and above at 19 or less, so the tree would be over-buffered.
set_wire_rc -clock -layer M5

# clock gates of many loads, or with loads far from the rest, split before the tree
# (gate_split.tcl): at most 48 loads a gate, and loads over 80 um from their group's middle
# on a gate of their own
source [file join [file dirname $::env(PRE_CTS_TCL)] gate_split.tcl]
gate_split 48 80

# the ways' clock pins leave the tree and join their own trunk after it (way_clock.tcl)
source $::env(L1D_COMMON)/sram_clock.tcl
sram_clock_detach
