# Report rules of the carrier partition

set design_name bnd_carrier

# The partition routes on M1 to M6 under the top's M7, so no net of any kind
# may reach M7 or above
set reserved_layer M7
set reserved_one_in 1

# Below M5 a trunk net may only drop to its pins, within this reach of them
set clock_ports {clk}
set trunk_layer M5
set stub_reach_um 0.5

set padding_sites 1
set padding_masters_file flow/generated/padding_masters.txt

set slvt_max_pct 35.0

# Spare-cell groups cover the whole partition
set spare_prefix spare_g
set spare_clock clk
set spare_reach_um 20.0
set spare_share_max_pct 3.0
set spare_exempt_east_of ""
set spare_exempt_halo_um 0.0
