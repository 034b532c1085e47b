# bnd_carrier, scan shift mode (ps, fF)

# Port budgets. The top's locked budgets count at its own pins, so the egress
# ports keep the 445 ps outside the die and add about 155 ps for the top's port
# buffers and wire, which gives 600 ps here. Write-bus and register ports
# run between top registers and this partition across the write-bus spine, and
# the top keeps 550 ps of each 1111 ps cycle for its side of them. In shift the
# scan ports and scan_en go straight to the top's pins, whose budget is 3000 ps,
# and we add 1000 ps for the top's buffers and wire across the die.

# Core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register-file views are typical only, so their cells take 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# Test controls
# scan_en is data in shift and is timed below to every SE pin and clock-gate
# test enable. test_mode drives no logic.

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Write bus and epoch marker
set write_inputs [get_ports {wr_valid wr_mark wr_first wr_last wr_abort wr_class* wr_bytes* wr_data*}]
set_input_delay {*}$outside -max 550 $write_inputs
set_input_delay {*}$outside -min 0 $write_inputs
set write_outputs [get_ports {wr_room* ep_done}]
set_output_delay {*}$outside -max 550 $write_outputs
set_output_delay {*}$outside -min 0 $write_outputs

# Reset
# The top's reset register reaches this pin at most 360 ps after the mean
# arrival in flat timing of the first routed top, so the top keeps 450 ps of
# the cycle for it and the reset tree here gets the rest.
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Register bus
set register_inputs [get_ports {rg_sel rg_write rg_addr* rg_wdata*}]
set_input_delay {*}$outside -max 550 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 550 [get_ports rg_rdata*]
set_output_delay {*}$outside -min 0 [get_ports rg_rdata*]

# Egress stream and credit return
set_input_delay {*}$outside -max 600 [get_ports eg_credit]
set_input_delay {*}$outside -min 0 [get_ports eg_credit]
set egress_outputs [get_ports {eg_tvalid eg_tdata* eg_tkeep* eg_tlast eg_tuser}]
set_output_delay {*}$outside -max 600 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# Scan ports
# Shift is the mode in which they carry data. The minimum is the functional
# mode's, which the top meets in both modes.
set_input_delay {*}$outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$outside -min 100 [get_ports scan_in*]
set_output_delay {*}$outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_input_delay {*}$outside -max 4000 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
