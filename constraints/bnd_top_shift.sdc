# bnd_top, scan shift mode (ps, fF)

# Clocks
# The tester shifts both domains at 100 MHz. The functional crossings keep
# the bounds that they have in functional mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set core_outside [at_mean_arrival clk]
set ahb_outside [at_mean_arrival hclk]

# Functional ports
# They keep their functional budgets, which the 10 ns cycle meets with room.

# Ingress stream
set ingress_inputs [get_ports {in_tvalid in_tdata* in_tkeep* in_tlast}]
set_input_delay {*}$core_outside -max 500 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 500 [get_ports in_tready]
set_output_delay {*}$core_outside -min 0 [get_ports in_tready]

# Egress streams and credit return
set credit_inputs [get_ports eg*_credit]
set_input_delay {*}$core_outside -max 445 $credit_inputs
set_input_delay {*}$core_outside -min 0 $credit_inputs
set egress_outputs [get_ports {eg*_tvalid eg*_tdata* eg*_tkeep* eg*_tlast eg*_tuser}]
set_output_delay {*}$core_outside -max 445 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# Weight port
set weight_inputs [get_ports {wt_valid wt_weight*}]
set_input_delay {*}$core_outside -max 555 $weight_inputs
set_input_delay {*}$core_outside -min 0 $weight_inputs
set_output_delay {*}$core_outside -max 555 [get_ports wt_ready]
set_output_delay {*}$core_outside -min 0 [get_ports wt_ready]

# AHB-Lite slave
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$ahb_outside -max 1250 $ahb_inputs
set_input_delay {*}$ahb_outside -min 0 $ahb_inputs
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$ahb_outside -max 1250 $ahb_outputs
set_output_delay {*}$ahb_outside -min 0 $ahb_outputs

# Scan ports and test controls
# Chain 3 is the top's hclk chain and every other chain runs on clk.
set core_scan_inputs [get_ports test_mode]
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain == 3} continue
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max 3000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 3000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ahb_outside -max 3000 [get_ports {scan_in[3]}]
set_input_delay {*}$ahb_outside -min 0 [get_ports {scan_in[3]}]
set_output_delay {*}$ahb_outside -max 3000 [get_ports {scan_out[3]}]
set_output_delay {*}$ahb_outside -min 0 [get_ports {scan_out[3]}]

# scan_en has its budget against clk for the clk chains and against hclk for
# the hclk chain. The tester drives it for each domain in that domain's cycle,
# so a pair of one clock's launch and the other's capture is not a shift
# timing path. Such a pair is bounded to one shift cycle and has no hold check.
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_outside -max 3000 $scan_enable
set_input_delay {*}$core_outside -min 0 $scan_enable
set_input_delay {*}$ahb_outside -max 3000 -add_delay $scan_enable
set_input_delay {*}$ahb_outside -min 0 -add_delay $scan_enable
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -through $scan_enable -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -through $scan_enable -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks hclk] -through $scan_enable -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -through $scan_enable -to [get_clocks clk]

# Resets
# rst_n and hrst_n are asynchronous at the pins and enter two-flop
# synchronizers. The wire to the first stage is held to one core cycle, and it
# has no hold check because that stage resolves any arrival time. The input
# delays of 0 only give the bound a start, since the ports have no budget.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$ahb_outside 0 [get_ports hrst_n]
set core_reset_sync [get_pins u_reset_sync/u_core_sync/stage1*/D]
set ahb_reset_sync [get_pins u_reset_sync/u_ahb_sync/stage1*/D]
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync
set_max_delay -ignore_clock_latency 1111 -from [get_ports hrst_n] -to $ahb_reset_sync
set_false_path -hold -from [get_ports hrst_n] -to $ahb_reset_sync

# AHB bridge crossings
# The request, its acknowledge and the core's reset state each cross into a
# two-flop synchronizer. Each wire is held to one core cycle so that the
# synchronizer's delay stays as designed, and has no hold check because the
# first stage resolves any arrival time.
set request_sync [get_pins u_ahb_bridge/u_request_sync/stage1*/D]
set acknowledge_sync [get_pins u_ahb_bridge/u_acknowledge_sync/stage1*/D]
set core_ready_sync [get_pins u_ahb_bridge/u_core_ready_sync/stage1*/D]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks hclk] -to $request_sync
set_false_path -hold -from [get_clocks hclk] -to $request_sync
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks clk] -to $acknowledge_sync
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to $core_ready_sync
set_false_path -hold -from [get_clocks clk] -to $core_ready_sync

# The held address, write flag and write data change only while request is
# low, and the core takes them on its synchronized request, two clk edges
# after they settle. One core cycle keeps them settled well before that edge.
# No hold check is needed, because they are stable at the capturing edge.
set held_registers [get_cells {u_ahb_bridge/held_addr* u_ahb_bridge/held_write* u_ahb_bridge/held_wdata*}]
set core_capture [get_pins {u_ahb_bridge/acc_addr*/D u_ahb_bridge/acc_write*/D u_ahb_bridge/acc_wdata*/D}]
set_max_delay -ignore_clock_latency 1111 -from $held_registers -to $core_capture
set_false_path -hold -from $held_registers -to $core_capture

# The core's read data holds from its acknowledge until the next request, and
# the slave takes it on the synchronized acknowledge, two hclk edges later.
# One core cycle keeps it settled well before that edge, and no hold check
# is needed, because it is stable at the capturing edge.
set read_data [get_cells u_regs/acc_rdata*]
set slave_capture [get_pins u_ahb_bridge/ahb_hrdata*/D]
set_max_delay -ignore_clock_latency 1111 -from $read_data -to $slave_capture
set_false_path -hold -from $read_data -to $slave_capture
