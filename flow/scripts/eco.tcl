# Timing ECO on the routed database, with extracted parasitics at each corner

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route_drt.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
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
  [expr {$setup_slow * 1e12}] [expr {$hold_fast * 1e12}] [expr {$hold_slow * 1e12}]]

# A margin of a few picoseconds covers the difference to sign-off's extraction.
set setup_margin 5
set hold_margin 5
set hold_worst [expr {min($hold_fast, $hold_slow) * 1e12}]
if {$setup_slow * 1e12 >= $setup_margin && $hold_worst >= $hold_margin} {
  puts "ECO: nothing to repair"
  write_db $::env(RESULTS_DIR)/5_route.odb
  exit
}

# Cells as they stand, to find what the repair moves or adds
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
detailed_placement
check_placement -verbose

# Wires of every net on a new, moved or resized cell are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [dict size $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

lassign [extract_and_time] setup_slow hold_fast hold_slow
puts [format "ECO: after, setup %.1f ps (slow), hold %.1f ps (fast) %.1f ps (slow)" \
  [expr {$setup_slow * 1e12}] [expr {$hold_fast * 1e12}] [expr {$hold_slow * 1e12}]]
write_db $::env(RESULTS_DIR)/5_route.odb
