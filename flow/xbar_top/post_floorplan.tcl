# Scan flops in place of the plain ones, before the regions, taps and grid
source $::env(XBAR_SCAN_TCL)
scan::swap_flops scan_en
