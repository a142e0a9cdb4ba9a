# Partition constraints with one bound on a synchronizer that the partition
# lacks; the placed checks must reject it.
source $::env(XBAR_SDC_BASE)
set_max_delay 700 -ignore_clock_latency -to [get_pins u_missing_sync/stage1*/D] -comment "names nothing on purpose"
