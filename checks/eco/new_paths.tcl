# Setup and hold of the paths that a metal-only ECO makes, one corner and mode

proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "ECO-ERROR: $name is not set"
    exit 1
  }
  return [string trim $::env($name)]
}

proc input_file {name} {
  set files [input $name]
  foreach path $files {
    if {![file readable $path]} {
      puts "ECO-ERROR: missing input $name: $path"
      exit 1
    }
  }
  return $files
}

set corner [input ECO_CORNER]
set mode [input ECO_MODE]
set role [input ECO_ROLE]
set out [input ECO_OUT]
set top [input ECO_TOP]
set cell_liberty [input_file ECO_CELL_LIBERTY]
set macro_liberty [input_file ECO_MACRO_LIBERTY]
set netlist [input_file ECO_NETLIST]
set spef [input_file ECO_SPEF]
set sdc [input_file ECO_SDC]
set path_list [input_file ECO_PATH_LIST]
set patch [input_file ECO_PATCH]
file mkdir $out

set results [open $out/results.txt w]
proc result {args} {
  puts $::results [join $args " "]
  flush $::results
}
result corner $corner
result mode $mode
result role $role
result netlist $netlist
result parasitics $spef

# Libraries, netlist and parasitics
foreach path $cell_liberty {
  read_liberty $path
}
set cell_libraries {}
foreach library [get_libs *] {
  lappend cell_libraries [get_name $library]
}
foreach path $macro_liberty {
  read_liberty $path
}
set macro_cells {}
foreach library [get_libs *] {
  if {[get_name $library] in $cell_libraries} continue
  foreach cell [get_lib_cells [get_name $library]/*] {
    lappend macro_cells [get_name $cell]
  }
}
read_verilog $netlist
link_design -no_black_boxes $top
if {[catch {read_spef $spef} message]} {
  puts "ECO-ERROR: $spef cannot be read: $message"
  exit 1
}

# Constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock gates held open by their test enable
# OpenSTA drops the kit's ICG clock arc once SE is a constant 1, which leaves
# every register behind such a gate unclocked in shift mode. The gate gets SE
# held at 0 instead, with its enable check disabled, as in the flat run.
suppress_msg 1521
set opened {}
foreach cell [get_cells *] {
  if {![string match ICG* [get_property $cell ref_name]]} continue
  if {[sta::pin_sim_logic_value [$cell find_pin SE]] eq "1"} { lappend opened $cell }
}
foreach cell $opened {
  set_case_analysis 0 [$cell find_pin SE]
  set_disable_timing -from CLK -to ENA $cell
}
result clock_gates_opened [llength $opened]

# Path list
set paths {}
set list_file [open $path_list]
foreach line [split [read $list_file] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line eq ""} continue
  set name [lindex $line 0]
  set options [lrange $line 1 end]
  if {[llength $options] % 2 || ![llength $options]} {
    puts "ECO-ERROR: path list line '$line' is not a name and option pairs"
    exit 1
  }
  foreach {option pin} $options {
    if {$option ni {-from -through -to}} {
      puts "ECO-ERROR: path list line '$line' has option $option"
      exit 1
    }
  }
  lappend paths $name $options
}
close $list_file

# Drivers without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [dict create]
foreach text [split $annotation "\n"] {
  set text [string trim $text]
  if {$text eq "" || [string match "Found *" $text]} continue
  dict set unannotated $text 1
}

sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 1 1 1 0 1 1 0 0
sta::set_report_path_digits 1
sta::set_report_path_no_split 0

set report [open $out/paths.rpt w]
puts $report "Corner $corner, mode $mode, $role netlist $netlist"
puts $report "Parasitics $spef"
puts $report ""

set checks [expr {$corner eq "ss" ? {setup hold} : {hold}}]
proc delay_of {check} {
  return [expr {$check eq "setup" ? "max" : "min"}]
}

# Worst path of one check, as a line of the results and a full report. Path
# ends live only until the next search, so each is written out at once.
proc worst_path {label check arguments} {
  set ends [find_timing_paths -path_delay [delay_of $check] {*}$arguments -group_path_count 1 \
    -endpoint_path_count 1]
  if {![llength $ends]} {
    return {}
  }
  set path_end [lindex $ends 0]
  set pins {}
  foreach pin [[$path_end path] pins] {
    lappend pins [get_full_name $pin]
  }
  sta::redirect_string_begin
  sta::report_path_ends [list $path_end]
  set text [sta::redirect_string_end]
  puts $::report "== $label, $check"
  puts $::report $text
  return [list [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] $pins]
}

# Named paths
set endpoints {}
foreach {name options} $paths {
  set arguments {}
  set missing {}
  foreach {option pin_name} $options {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      lappend missing $pin_name
      continue
    }
    lappend arguments $option $pin
    if {$option eq "-to" && $pin_name ni $endpoints} {
      lappend endpoints $pin_name
    }
  }
  foreach check $checks {
    if {[llength $missing]} {
      result missing $name $check "pin not found: [join $missing { }]"
      continue
    }
    set found [worst_path $name $check $arguments]
    if {![llength $found]} {
      result missing $name $check "no timed path"
      continue
    }
    lassign $found slack startpoint endpoint pins
    result path $name $check [format %.1f $slack] $startpoint $endpoint
    foreach pin $pins {
      if {[dict exists $unannotated $pin]} {
        result unannotated $name $check $pin
      }
    }
  }
}

# Each listed endpoint's worst path, whatever it runs through
foreach pin_name $endpoints {
  set pin [get_pins $pin_name]
  foreach check $checks {
    set found [worst_path "endpoint $pin_name" $check [list -to $pin]]
    if {[llength $found]} {
      lassign $found slack startpoint
      result endpoint $pin_name $check [format %.1f $slack] $startpoint
    } else {
      result endpoint $pin_name $check none -
    }
  }
}
close $report

# Register inputs that the patch reaches
# From every output of a used spare, nets and combinational cells are
# followed up to register data pins, ports and partition pins. Register data
# pins that the patch connects directly count too. Pins held constant in
# this mode have no timing and are only listed.
if {$role eq "eco"} {
  set register_data [dict create]
  foreach pin [all_registers -data_pins] {
    dict set register_data [get_full_name $pin] 1
  }
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set patch_file [open $patch]
  set used {}
  set connected {}
  foreach line [split [read $patch_file] "\n"] {
    set words [regexp -all -inline {\S+} [string map {\\ ""} [lindex [split $line "#"] 0]]]
    switch -- [lindex $words 0] {
      use { lappend used [lindex $words 1] }
      connect { lappend connected [lindex $words 1] }
    }
  }
  close $patch_file

  set reached [dict create]
  set queue {}
  foreach spare $used {
    set cell [get_cells -quiet $spare]
    if {[llength $cell] != 1} {
      result missing_spare $spare
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lappend queue $pin
    }
  }
  foreach pin_name $connected {
    if {[dict exists $register_data $pin_name]} {
      dict set reached $pin_name 1
    }
  }
  set visited [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set net [get_nets -quiet -of_objects $driver]
    if {![llength $net]} continue
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} { dict set reached [get_full_name $port] 1 }
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set load_name [get_full_name $load]
      if {[dict exists $visited $load_name]} continue
      dict set visited $load_name 1
      set cell [get_cells -of_objects $load]
      if {[dict exists $register_data $load_name] || [get_property $cell ref_name] in $macro_cells} {
        dict set reached $load_name 1
      } elseif {![dict exists $registers [get_full_name $cell]]} {
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          lappend queue $output
        }
      } else {
        dict set reached $load_name 1
      }
    }
  }
  foreach pin_name [lsort [dict keys $reached]] {
    set value [sta::pin_sim_logic_value [get_pins -quiet $pin_name]]
    if {$value in {0 1}} {
      result constant $pin_name $value
    } elseif {$pin_name in $endpoints} {
      result reached $pin_name
    } else {
      result unlisted $pin_name
    }
  }
}

result complete 1
close $results
