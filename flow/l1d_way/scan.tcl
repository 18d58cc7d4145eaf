source $::env(L1D_COMMON)/scan.tcl
scan_swap_flops scan_en
