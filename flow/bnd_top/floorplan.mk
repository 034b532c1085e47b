# Floorplan
# floorplan.tcl replaces the flow's outline with one sized from the partition
# column, and places the partitions, the top's macros and the pins. Scan
# flops are swapped in before, on the synthesized database.
export CORE_UTILIZATION = 30
export CORE_MARGIN = 2.16
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/post_pdn.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
