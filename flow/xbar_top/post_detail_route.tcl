# Leftover routing violations
# The first call can stop with a few violations where more nets than tracks
# meet over an SRAM. A second call starts from its wires and reroutes only
# around the violations, so a clean route is left as it is.
detailed_route {*}$::all_args
