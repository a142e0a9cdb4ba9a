# The top's own scan chains by place: scan_in and scan_out bits 16 to 19, after
# the partitions' chains on bits 0 to 15. core_clk's flops are the home domain,
# named by the test mux output that feeds the partitions' core_clk pins.
source $::env(XBAR_SCAN_TCL)
set block [ord::get_db_block]
set home [[[$block findInst u_port0] findITerm core_clk] getNet]
scan::stitch 4 [$home getName] DFFLQNx1_ASAP7_75t_L 16 1
