source $::env(L1D_COMMON)/sram_clock.tcl
sram_clock_detach
