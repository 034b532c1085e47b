# Before global routing: padding, and the clock trunks on M5 and above

source $::env(PROJECT_FLOW)/scripts/padding.tcl

# The layer range that the floorplan stored is the platform's (M4 up), so the
# trunks are moved up here. The global router applies the clock range only to
# clock nets that reach no register.
set_routing_layers -clock M5-$::env(CLOCK_TOP_LAYER)
