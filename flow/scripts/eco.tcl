# Timing ECO on the routed database, with extracted parasitics at each corner

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route_drt.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(PROJECT_FLOW)/scripts/padding.tcl

# A trunk net: a clock net with a buffer or inverter among its loads, as the
# trunk routing finds them
proc eco_is_trunk_net {net} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock]
        && ([string match BUF* [$master getName]] || [string match INV* [$master getName]])} {
      return 1
    }
  }
  return 0
}

# Parasitics of a written database, and the flow SDC, which leaves the scan
# controls free so that shift paths are repaired too. The extraction runs in
# a session of its own because the extractor rewrites every wire it reads and
# drops the router's patches, and the incremental detailed route would then
# find the whole block in violation.
proc extract_and_time {database} {
  set spef $::env(RESULTS_DIR)/5_eco.spef
  exec $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) /dev/stdin << [join [list \
    [list read_db $database] \
    "define_process_corner -ext_model_index 0 X" \
    [list extract_parasitics -ext_model_file $::env(RCX_RULES)] \
    [list write_spef $spef]] "\n"] >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max
  report_worst_slack -min
  return [list [sta::worst_slack -scene slow -max] [sta::worst_slack -scene fast -min] \
    [sta::worst_slack -scene slow -min]]
}

set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
lassign [extract_and_time $::env(RESULTS_DIR)/5_route_drt.odb] setup_slow hold_fast hold_slow
puts [format "ECO: before, setup %.1f ps (slow), hold %.1f ps (fast) %.1f ps (slow)" \
  $setup_slow $hold_fast $hold_slow]

# Drive strength from a cell name
proc drive_strength {name} {
  if {![regexp {x([0-9]+)f?_ASAP7_75t_[A-Z]+$} $name -> drive]} {
    return ""
  }
  return $drive
}
# Endpoints within these margins are repaired, and a second round repairs what
# the first one's routing moved. The last round repairs hold alone: a swap to
# SLVT or an upsized driver speeds up the paths behind it, and without a hold
# round after it a hold miss would reach sign-off (the top's second round once
# upsized 75 drivers and left a scan input's first flop at -7.8 ps).
set setup_margin 10
set hold_margin 10
set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set edited 0
set hold_index 0
for {set round 1} {$round <= $rounds} {incr round} {
  set round_start [clock seconds]
  set hold_only [expr {$round == $rounds}]

  # Names only, taken at once: the path objects go stale with the next query
  set setup_cells {}
  set setup_count 0
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
      -group_path_count 100 -endpoint_path_count 1] {
    incr setup_count
    foreach point [get_property $path_end points] {
      dict set setup_cells [get_full_name [get_cells -of_objects [get_property $point pin]]] 1
    }
  }
  set hold_pins {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
        -group_path_count 100 -endpoint_path_count 1] {
      lappend hold_pins [get_full_name [get_property $path_end endpoint]]
    }
  }
  set hold_pins [lsort -unique $hold_pins]
  # Slew: data pins near the Liberty limit, and clock pins near the limit
  # sign-off holds at the typical corner, which the slow corner's slew exceeds.
  # The data threshold stays 40 ps under the 320 ps limit, since a scan input
  # that read under 300 ps here came out at 333 ps in sign-off.
  set data_slew_limit 280
  set clock_slew_limit 62
  set slow_drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set db_net [$block findNet [get_full_name $net]]
    set is_clock [expr {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"}]
    if {$slew < ($is_clock ? $clock_slew_limit : $data_slew_limit)} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver_name [get_full_name [get_cells -of_objects $driver]]
      set worst [expr {[dict exists $slow_drivers $driver_name] ? max([dict get $slow_drivers $driver_name], $slew) : $slew}]
      dict set slow_drivers $driver_name $worst
    }
  }
  # A clock tree cell fed by a trunk net keeps its size: a new master moves
  # its input pin, and the routing below would route the trunk net again
  # without the trunk routing's layer rules (flow/scripts/trunk_route.tcl),
  # which the manufacturability report then counts. Its slew is left to the
  # sign-off's clock slew check.
  foreach cell_name [dict keys $slow_drivers] {
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL" || ![eco_is_trunk_net $net]} continue
      puts [format "ECO: slow clock driver %s kept, fed by trunk net %s (%.1f ps at its loads)" \
        $cell_name [$net getName] [dict get $slow_drivers $cell_name]]
      dict unset slow_drivers $cell_name
      break
    }
  }

  if {$hold_only} {
    if {$setup_count || [dict size $slow_drivers]} {
      puts "ECO: round $round repairs hold alone; $setup_count setup endpoints within the margin and [dict size $slow_drivers] slow drivers stay as they are"
    }
    set setup_cells {}
    set setup_count 0
    set slow_drivers {}
  }
  if {$setup_count == 0 && [llength $hold_pins] == 0 && [dict size $slow_drivers] == 0} {
    puts "ECO: round $round, nothing to repair"
    break
  }
  puts "ECO: round $round, $setup_count setup endpoints, [llength $hold_pins] hold endpoints and [dict size $slow_drivers] slow drivers"
  incr edited

  # The repair commands of the resizer crash on a routed database here (swapMaster
  # calls into the global router), so the edits are made directly.
  remove_fillers

  # Setup: every logic cell on the path takes the SLVT flavour of its own size,
  # which has the same outline and pins. The swaps come before the incremental
  # global route, since inside it the router removes the wires of every net on
  # a cell whose master changes.
  set swapped 0
  foreach cell_name [dict keys $setup_cells] {
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name] || [string match ICG* $name]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> stem flavour]} continue
    set faster [[ord::get_db] findMaster ${stem}SL]
    if {$faster eq "NULL"} continue
    $inst swapMaster $faster
    incr swapped
  }
  puts "ECO: $swapped cells swapped to SLVT"

  # Cells present now keep their place and their wires
  set kept_masters {}
  foreach inst [$block getInsts] {
    dict set kept_masters [$inst getName] [$inst getMaster]
  }
  source_env_var_if_exists FASTROUTE_TCL
  set_routing_layers -clock M5-$::env(CLOCK_TOP_LAYER)
  global_route -start_incremental

  # Hold: one or more buffers in front of each late-clocked input, until the
  # worst corner clears the margin
  set inserted 0
  foreach pin_name $hold_pins {
    for {set attempt 0} {$attempt < 4} {incr attempt} {
      set slack [expr {min([get_property [lindex [find_timing_paths -to $pin_name -path_delay min -scenes slow] 0] slack],
        [get_property [lindex [find_timing_paths -to $pin_name -path_delay min -scenes fast] 0] slack])}]
      if {$slack >= $hold_margin} break
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins $pin_name] \
        -buffer_name eco_hold_$hold_index -net_name eco_hold_net_$hold_index
      incr inserted
      incr hold_index
    }
  }
  puts "ECO: $inserted hold buffers"

  # Drivers of slow nets take the next drive strength of the same cell
  set upsized 0
  foreach cell_name [dict keys $slow_drivers] {
    set inst [$block findInst $cell_name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    set name [[$inst getMaster] getName]
    set drive [drive_strength $name]
    if {$drive eq "" || ![regexp {^(.*)x[0-9]+(f?)(_ASAP7_75t_[A-Z]+)$} $name -> stem fast lib]} continue
    set best ""
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        set candidate [$master getName]
        if {[string first $stem $candidate] != 0} continue
        if {![regexp {^x[0-9]+f?(_ASAP7_75t_[A-Z]+)$} [string range $candidate [string length $stem] end] -> candidate_lib]
            || $candidate_lib ne $lib} continue
        set candidate_drive [drive_strength $candidate]
        if {$candidate_drive eq "" || $candidate_drive <= $drive} continue
        if {$best eq "" || $candidate_drive < [drive_strength [$best getName]]} {
          set best $master
        }
      }
    }
    if {$best eq ""} continue
    $inst swapMaster $best
    incr upsized
  }
  puts "ECO: $upsized drivers of slow nets upsized"

  # Only the new and resized cells are legalised
  set locked {}
  set changed_nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $kept_masters $name] && [dict get $kept_masters $name] eq [$inst getMaster]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Routing of the changed nets
  set removed 0
  foreach net [dict values $changed_nets] {
    if {[$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  puts "ECO: wires of $removed nets removed"
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt
  # The router can stop on a pin with no access point (DRT-1231) on a net
  # that was not touched. That net's wires go too, and the route runs again.
  set log_name $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
      break
    }
    set log_file [open $log_name]
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log_file]]
    close $log_file
    if {$attempt > 4 || ![llength $pins]} {
      error $message
    }
    set pin_name [lindex $pins end]
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error $message
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    puts "ECO: no access point on $pin_name, wires of [$net getName] removed, routing again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  check_antennas
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  write_db $::env(RESULTS_DIR)/5_route.odb
  lassign [extract_and_time $::env(RESULTS_DIR)/5_route.odb] setup_slow hold_fast hold_slow
  puts [format "ECO: after round %d (%.1f min), setup %.1f ps (slow), hold %.1f ps (fast) %.1f ps (slow)" \
    $round [expr {([clock seconds] - $round_start) / 60.0}] $setup_slow $hold_fast $hold_slow]
}
if {!$edited} {
  file copy -force $::env(RESULTS_DIR)/5_route_drt.odb $::env(RESULTS_DIR)/5_route.odb
}

# The stage fails when its own timing, after the last round, still misses
# setup or hold at either corner. The database is kept aside for reading, under
# a name that no later stage takes.
set misses {}
foreach {figure value} [list "setup (slow)" $setup_slow "hold (fast)" $hold_fast "hold (slow)" $hold_slow] {
  if {$value < 0} {
    lappend misses [format "%s %.1f ps" $figure $value]
  }
}
if {[llength $misses]} {
  file rename -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_missed.odb
  error "ECO: timing missed after $rounds rounds: [join $misses {, }] (database kept as 5_route_missed.odb)"
}
puts [format "ECO: done, setup %.1f ps (slow), hold %.1f ps (fast) %.1f ps (slow)" $setup_slow $hold_fast $hold_slow]
