# Repair at global route in both modes
# Sign-off's extraction read the band's broadcast paths 60 ps slower than the flow's own,
# so setup is repaired with a margin, as hold is.
source $::env(XBAR_MODES_TCL)
set ::env(SETUP_SLACK_MARGIN) 50
set ::env(HOLD_SLACK_MARGIN) 20
