# After global placement: scan chains by location, then the spare-cell groups

source $::env(PROJECT_FLOW)/scripts/scan_stitch.tcl
source $::env(PROJECT_FLOW)/scripts/spare_cells.tcl
