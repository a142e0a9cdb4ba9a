# One mode's constraints as the timer holds them on the final layout

# Both corners, as sign-off reads them, so that the reference pin of each
# port budget is the register nearest the mean arrival at both
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(HANDOFF_LIBS_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(HANDOFF_ODB)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(HANDOFF_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
write_sdc -no_timestamp $::env(HANDOFF_OUT)
