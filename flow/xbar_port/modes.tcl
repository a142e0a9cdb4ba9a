# Both modes after the clock tree, each at both corners, so that repairs
# see shift paths too. Port budgets count from the mean clock arrival, which
# exists only now.
set ::clock_tree_built 1

# Scenes come first, as the constraints measure the tree's arrival in them.
# The first mode named takes the place of the flow's own, with its corners.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode func $::env(XBAR_SDC)
read_sdc -mode shift $::env(XBAR_SHIFT_SDC)

# Lane and tx clock pins while shifting
# The layout tool's timer checks the clock muxes as clock gates through the
# consensus term that keeps them free of glitches, from pins that carry no
# clock in shift, and hold repair cannot meet that check. Sign-off's timer
# finds no such path, so the cut stands here and not in the constraints.
set_false_path -from [get_ports {rx*_clk tx_clk}]
set_mode func

# Scan enable tree
# Both modes hold scan_en by case analysis, which leaves its inverter tree
# with ideal slews, so no repair ever sees it. Sign-off reads those slews
# with scan_en free, so the tree gets one slew repair of its own that way.
foreach mode {func shift} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
}
set_mode func
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_mode func
set_case_analysis 0 [get_ports scan_en]
set_mode shift
set_case_analysis 1 [get_ports scan_en]
set_mode func
