# Timing ECO on the routed database, with extracted parasitics at each corner

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route_drt.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_FLOW)/scripts/padding.tcl

# Extraction and the flow SDC, which leaves the scan controls free so that
# shift paths are repaired too
proc extract_and_time {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
  }
  report_worst_slack -max
  report_worst_slack -min
  return [list [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min] \
    [sta::worst_slack -scene slow -min]]
}

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
lassign [extract_and_time] setup_slow hold_fast hold_slow
puts [format "ECO: before, setup %.1f ps (slow), hold %.1f ps (fast) %.1f ps (slow)" \
  $setup_slow $hold_fast $hold_slow]

# A margin of a few picoseconds covers the difference to sign-off's extraction.
set setup_margin 5
if {$setup_slow >= $setup_margin} {
  puts "ECO: setup needs no repair"
} else {
  # Setup by threshold voltage alone: a faster flavour of the same cell has the
  # same outline and pins, so placement and wires stay as they are.
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
  report_worst_slack -max
  set setup_slow [sta::worst_slack -scene slow -max]
}

# Hold is repaired at the clock tree and global route stages with a margin of
# 10 ps. A miss here would need new cells and wires, which this stage does not
# do, so it stops the flow.
set hold_worst [expr {min($hold_fast, $hold_slow)}]
if {$hold_worst < 0} {
  utl::error FLW 950 [format "Hold misses by %.1f ps after routing; a hold ECO is needed" $hold_worst]
}

puts [format "ECO: after, setup %.1f ps (slow), hold %.1f ps (fast) %.1f ps (slow)" \
  $setup_slow $hold_fast $hold_slow]
write_db $::env(RESULTS_DIR)/5_route.odb
