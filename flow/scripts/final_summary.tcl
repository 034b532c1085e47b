# Summary and picture of a routed level

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# Extracted parasitics at each corner, then the functional SDC with the tree
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SUMMARY_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set summary_file $::env(REPORTS_DIR)/6_final_summary.txt
set summary [open $summary_file w]

proc line {name value} {
  global summary
  puts $summary [format "%-28s %s" $name $value]
}

# Setup and hold
foreach corner {slow fast} {
  line "setup_wns_${corner}_ps" [format %.1f [sta::worst_slack -scene $corner -max]]
  line "setup_tns_${corner}_ps" [format %.1f [sta::total_negative_slack -scene $corner -max]]
  line "hold_wns_${corner}_ps" [format %.1f [sta::worst_slack -scene $corner -min]]
}

# Cells, flavours and utilization
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
line placed_cells "$cells (no taps, fillers or macros)"
line slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
line utilization_pct [format "%.1f (cells, taps and macros over the core)" [expr {100.0 * $area / $core_area}]]

# Detailed router's last violation count: from a metal-only ECO's routing,
# else from the timing ECO's routing when it ran one, else from routing
set route_log_name ""
foreach stem {6_0_metal_eco 5_4_eco 5_2_route} {
  set candidate $::env(LOG_DIR)/$stem.log
  if {[file exists $candidate] && [string match *Number\ of\ violations* [exec cat $candidate]]} {
    set route_log_name $candidate
    break
  }
}
if {$route_log_name eq ""} {
  error "no detailed routing log with a violation count in $::env(LOG_DIR)"
}
set route_log [open $route_log_name]
set violations unknown
foreach text [split [read $route_log] "\n"] {
  regexp {Number of violations = ([0-9]+)} $text -> violations
}
close $route_log
line route_violations "$violations ([file tail $route_log_name])"
close $summary
puts [exec cat $summary_file]

report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/6_final_setup_slow.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $::env(REPORTS_DIR)/6_final_hold_fast.rpt

# Picture
set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
puts [exec $::env(PYTHON_EXE) $::env(PROJECT_FLOW)/scripts/layout_image.py \
  --def $::env(RESULTS_DIR)/6_final.def {*}[concat {*}[lmap lef $lefs {list --lef $lef}]] \
  --output $::env(RESULTS_DIR)/final.png --routing 2>@1]
puts [exec $::env(PYTHON_EXE) $::env(PROJECT_FLOW)/scripts/layout_image.py \
  --def $::env(RESULTS_DIR)/6_final.def {*}[concat {*}[lmap lef $lefs {list --lef $lef}]] \
  --output $::env(RESULTS_DIR)/final_small.png --width 300 --clock-wires 2>@1]
