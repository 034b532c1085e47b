# bnd_top, implementation flow (ps, fF)

source constraints/bnd_top_func.sdc

# Test controls
# The flow leaves scan enable and test mode free, so that scan_en gets a
# buffer tree and the shift paths get hold repair at the functional clock.
# Sign-off holds both per mode.
unset_case_analysis [get_ports {scan_en test_mode}]

# scan_en is timed as in shift, with 3 ns of the 10 ns shift cycle outside,
# so that its tree gets setup and hold repair against that budget. The flow
# runs at the functional cycle, so the bound is set as a maximum delay.
set_input_delay {*}$core_outside -max 3000 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
set_max_delay 10000 -from [get_ports {scan_en test_mode}]
