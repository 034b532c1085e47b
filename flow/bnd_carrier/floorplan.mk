# Floorplan
# The flow's own outline from 52% utilization is replaced by floorplan.tcl,
# which keeps the height that the banks need.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.52
export CORE_MARGIN = 2
export FOOTPRINT_TCL = $(CARRIER_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scripts/scan_swap.tcl
export PDN_TCL = $(CARRIER_FLOW)/pdn.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
