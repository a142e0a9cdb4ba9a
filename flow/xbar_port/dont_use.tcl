# The stock floorplan and post-placement repair steps apply no cell
# exclusions of their own, so the flow's list is set here before them.
set_dont_use $::env(DONT_USE_CELLS)
