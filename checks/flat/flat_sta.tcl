# Flat timing of bnd_top with every partition instance, one corner and mode

proc input {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    puts "FLAT-ERROR: $name is not set"
    exit 1
  }
  return [string trim $::env($name)]
}

proc input_file {name} {
  set files [input $name]
  foreach path $files {
    if {![file readable $path]} {
      puts "FLAT-ERROR: missing input $name: $path"
      exit 1
    }
  }
  return $files
}

proc step {name} {
  puts "FLAT: $name done at [expr {[clock seconds] - $::start}] s"
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

set start [clock seconds]
set corner [input FLAT_CORNER]
set mode [input FLAT_MODE]
set out [input FLAT_OUT]
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT)}]
set cell_liberty [input_file FLAT_CELL_LIBERTY]
set macro_liberty [input_file FLAT_MACRO_LIBERTY]
set top_netlist [input_file FLAT_TOP_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
set partition_netlist [input_file FLAT_PARTITION_NETLIST]
set partition_spef [input_file FLAT_PARTITION_SPEF]
set sdc [input_file FLAT_SDC]
set expected_file [input_file FLAT_EXPECTED_UNCONSTRAINED]
set partitions [input FLAT_PARTITIONS]
set top [input FLAT_TOP]
set path_count [input FLAT_PATH_COUNT]
file mkdir $out

set figures [open $out/figures.txt w]
proc figure {name value} {
  puts $::figures "$name $value"
  flush $::figures
}
figure corner $corner
figure mode $mode
figure development $development

if {$development} {
  set banner "DEVELOPMENT INPUTS ($top_netlist, $partition_netlist, estimated parasitics): NOT A SIGN-OFF FIGURE"
} else {
  set banner "Inputs: $top_netlist $top_spef $partition_netlist $partition_spef"
}
puts $banner

# Libraries
# Standard cells first, so that the session's units are the kit's ps and fF.
foreach path $cell_liberty {
  read_liberty $path
}
set macro_cells {}
foreach path $macro_liberty {
  read_liberty $path
  lappend macro_cells [file rootname [file tail $path]]
}

step libraries

# Netlists
# A module defined in both netlists would be replaced by the later one.
set modules {}
foreach path [list $partition_netlist $top_netlist] {
  set netlist [open $path]
  foreach {match name} [regexp -all -inline -line {^\s*module\s+([^\s(]+)} [read $netlist]] {
    dict lappend modules $name $path
  }
  close $netlist
}
dict for {name paths} $modules {
  if {[llength $paths] > 1} {
    puts "FLAT-ERROR: module $name is defined in $paths"
    exit 1
  }
}
read_verilog $partition_netlist
read_verilog $top_netlist
link_design -no_black_boxes $top

set partition_cell [get_property [get_cells [lindex $partitions 0]] ref_name]
set found {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq $partition_cell} { lappend found [get_full_name $instance] }
}
if {[lsort $found] ne [lsort $partitions]} {
  puts "FLAT-ERROR: instances of $partition_cell are {[lsort $found]}, expected {[lsort $partitions]}"
  exit 1
}

step netlists

# Parasitics
# One SPEF for the top, and the partition's own for each instance of it.
read_spef $top_spef
foreach instance $partitions {
  read_spef -path $instance $partition_spef
}

step parasitics

# Constraints
# The SDC counts its port budgets from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Derates
# They repeat the SDC's, so that the check holds 5% OCV and 10% on the
# typical-only macros whatever the SDC says.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach cell $macro_cells {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells $cell/*]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells $cell/*]
}

# Clock gates held open by their test enable
# The kit's ICG has a rising CLK to GCLK arc only without a condition, and
# OpenSTA drops that arc once SE is a constant 1, which leaves every register
# behind the gate unclocked in shift mode. Such a gate gets SE held at 0
# instead, with its enable check disabled, so the clock passes as it does in
# silicon and ENA is not checked.
suppress_msg 1521
set opened {}
set instances 0
foreach cell [get_cells -hierarchical *] {
  if {[$cell is_leaf]} { incr instances }
  if {![string match ICG* [get_property $cell ref_name]]} continue
  if {[sta::pin_sim_logic_value [$cell find_pin SE]] eq "1"} { lappend opened $cell }
}
foreach cell $opened {
  set_case_analysis 0 [$cell find_pin SE]
  set_disable_timing -from CLK -to ENA $cell
}
figure instances $instances
figure clock_gates_opened [llength $opened]
write_sdc $out/constraints.sdc

step constraints

# Annotation
# A driver without SPEF counts only if its net has a load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {[llength $port]} { set pin [sta::get_port_pin $port] }
  }
  if {[llength $pin] != 1} {
    lappend unannotated "$name (not found)"
    continue
  }
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_load]} { incr loads }
  }
  $connected finish
  if {$loads} { lappend unannotated $name }
}
figure unannotated_loaded_drivers [llength $unannotated]
set report [open $out/annotation.rpt w]
puts $report $banner
puts $report "Drivers with a load and no parasitics: [llength $unannotated]"
foreach name $unannotated { puts $report "  $name" }
close $report

step annotation

# Clock arrival at every register and macro clock pin
# Late arrivals of the active edge, from the clock's source, with the SDC's
# late derate. A pin that no clock reaches is counted as unclocked.
proc active_edges {vertex} {
  set found {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {setup hold}} continue
    foreach arc [$edge timing_arcs] { lappend found [$arc from_edge_name] }
  }
  $edges finish
  return [lsort -unique $found]
}

proc sink_arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals {}
  foreach rf [active_edges $vertex] {
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop} [$path tag] -> clock]} continue
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time $rf]}]
      if {![dict exists $arrivals $clock] || $time > [dict get $arrivals $clock]} {
        dict set arrivals $clock $time
      }
    }
    $paths finish
  }
  return $arrivals
}

proc region {name} {
  foreach instance $::partitions {
    if {[string match $instance/* $name]} { return $instance }
  }
  return top
}

sta::worst_slack_cmd max
set sinks [all_registers -clock_pins]
set unclocked {}
set macro_sinks 0
array unset latest
array unset earliest
foreach pin $sinks {
  set name [get_full_name $pin]
  set cell [get_property [get_property [$pin instance] liberty_cell] name]
  if {$cell in $macro_cells} { incr macro_sinks }
  set arrivals [sink_arrivals $pin]
  if {![dict size $arrivals]} {
    lappend unclocked $name
    continue
  }
  dict for {clock time} $arrivals {
    foreach key [list $clock "$clock [region $name]"] {
      if {![info exists latest($key)] || $time > [lindex $latest($key) 0]} { set latest($key) [list $time $name] }
      if {![info exists earliest($key)] || $time < [lindex $earliest($key) 0]} { set earliest($key) [list $time $name] }
      dict incr counts $key
    }
  }
}

set macro_instances 0
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance ref_name] in $macro_cells} { incr macro_instances }
}
figure clock_sinks [llength $sinks]
figure clock_macro_sinks $macro_sinks
figure macro_instances $macro_instances
figure unclocked_sinks [llength $unclocked]

set report [open $out/clock.rpt w]
puts $report $banner
puts $report "Corner $corner, mode $mode. Late arrival of the active edge at each register and macro clock pin."
puts $report "Sinks: [llength $sinks] ([expr {[llength $sinks] - $macro_sinks}] registers, $macro_sinks macro clock pins of $macro_instances macros)"
puts $report "Sinks that no clock reaches: [llength $unclocked]"
foreach name [lrange $unclocked 0 49] { puts $report "  $name" }
if {[llength $unclocked] > 50} { puts $report "  ... [expr {[llength $unclocked] - 50}] more" }
puts $report ""
puts $report [format "%-6s %-12s %7s %10s %10s %10s  %s" clock region sinks min_ps max_ps skew_ps "earliest / latest pin"]
foreach key [lsort [array names latest]] {
  lassign $latest($key) late late_pin
  lassign $earliest($key) early early_pin
  lassign $key clock where
  if {$where eq ""} { set where all }
  puts $report [format "%-6s %-12s %7d %10s %10s %10s  %s / %s" $clock $where [dict get $counts $key] \
    [ps $early] [ps $late] [ps [expr {$late - $early}]] $early_pin $late_pin]
  if {[llength $key] == 1} {
    figure clock_${clock}_sinks [dict get $counts $key]
    figure clock_${clock}_insertion_ps [ps $late]
    figure clock_${clock}_skew_ps [ps [expr {$late - $early}]]
    figure clock_${clock}_earliest_pin $early_pin
    figure clock_${clock}_latest_pin $late_pin
  } else {
    figure clock_${clock}_${where}_sinks [dict get $counts $key]
  }
}
close $report

step "clock arrival"

# Slew at every pin of the clock network
set slews {}
set vertices [sta::vertex_iterator]
while {[$vertices has_next]} {
  set vertex [$vertices next]
  set pin [$vertex pin]
  if {![sta::is_clock $pin]} continue
  if {[$vertex is_bidirect_driver]} continue
  lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
}
$vertices finish
set slews [lsort -real -decreasing -index 0 $slews]

# The tightest clock-path limit that the SDC sets binds every clock pin.
set limits {}
set constraints [open $out/constraints.sdc]
foreach line [split [read $constraints] "\n"] {
  if {[string match "set_max_transition*-clock_path*" $line] && [regexp {\s(-?[0-9.]+)\s} $line -> value]} {
    lappend limits $value
  }
}
close $constraints
if {[llength $limits]} {
  set limit [tcl::mathfunc::min {*}$limits]
  set over 0
  foreach item $slews {
    if {[lindex $item 0] > $limit} { incr over }
  }
} else {
  set limit none
  set over 0
}
figure clock_slew_pins [llength $slews]
figure clock_slew_max_ps [format %.1f [lindex $slews 0 0]]
figure clock_slew_max_pin [lindex $slews 0 1]
figure clock_slew_limit_ps $limit
figure clock_slew_over_limit $over

set report [open $out/slew.rpt w]
puts $report $banner
puts $report "Corner $corner, mode $mode. Worst transition (ps) at every pin of the clock network."
if {$limit eq "none"} {
  puts $report "The SDC sets no clock-path slew limit (set_max_transition -clock_path), so this list is a report and judges nothing."
} else {
  puts $report "Clock-path slew limit from the SDC: $limit ps. Pins over it: $over"
}
foreach item $slews {
  puts $report [format "%8.1f  %s" {*}$item]
}
close $report

step "clock slew"

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
figure setup_wns_ps [format %.1f $setup_wns]
figure setup_tns_ps [format %.1f $setup_tns]
figure hold_wns_ps [format %.1f $hold_wns]
figure hold_tns_ps [format %.1f $hold_tns]

step slack

# Untimed endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set untimed_text [sta::redirect_string_end]
set expected {}
set expected_in [open $expected_file]
foreach line [split [read $expected_in] "\n"] {
  set line [string trim [lindex [split $line "#"] 0]]
  if {$line ne ""} { lappend expected $line }
}
close $expected_in
set unconstrained {}
set unexpected {}
foreach line [split $untimed_text "\n"] {
  if {![string match " *" $line]} continue
  set name [string trim $line]
  lappend unconstrained $name
  set listed 0
  foreach pattern $expected {
    if {[string match $pattern $name]} { set listed 1; break }
  }
  if {!$listed} { lappend unexpected $name }
}
figure untimed_pins [llength $unconstrained]
figure untimed_unexpected [llength $unexpected]
set report [open $out/untimed.rpt w]
puts $report $banner
puts $report $untimed_text
puts $report "Not in the expected list: [llength $unexpected]"
foreach name $unexpected { puts $report "  $name" }
close $report

step "untimed endpoints"

# Paths across a partition boundary
# Each listed path is labelled with the regions that its data path runs
# through, from start to end.
set boundary {}
foreach instance $partitions {
  set boundary [concat $boundary [get_pins $instance/*]]
}

proc path_regions {path_end} {
  set regions {}
  foreach pin [[$path_end path] pins] {
    if {[sta::is_clock $pin]} break
    set where [region [get_full_name $pin]]
    if {[lindex $regions 0] ne $where} { set regions [linsert $regions 0 $where] }
  }
  return $regions
}

proc path_line {path_end} {
  format "%10.1f  %-28s %s -> %s" [get_property $path_end slack] [join [path_regions $path_end] " > "] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]
}

# Path ends live only until the next search, so each worst path is written
# out before the next one.
proc path_text {path_ends} {
  sta::redirect_string_begin
  sta::report_path_ends $path_ends
  return [sta::redirect_string_end]
}

sta::set_report_path_format full_clock_expanded
sta::set_report_path_fields 0 0 0 1 1 1 0 0
sta::set_report_path_digits 1
sta::set_report_path_no_split 0

set crossing_count [expr {10 * $path_count}]
set report [open $out/timing.rpt w]
puts $report $banner
puts $report "Corner $corner, mode $mode, SDC $sdc, $instances leaf instances"
puts $report [format "Setup WNS %.1f ps, TNS %.1f ps. Hold WNS %.1f ps, TNS %.1f ps." $setup_wns $setup_tns $hold_wns $hold_tns]
puts $report ""
foreach side {max min} check {setup hold} {
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count $crossing_count \
    -endpoint_path_count 1 -sort_by_slack]
  set full($check) "Worst $check path across a partition boundary\n[path_text [lrange $ends 0 0]]"
  if {[llength $ends]} {
    set worst [lindex $ends 0]
    figure crossing_${check}_ps [format %.1f [get_property $worst slack]]
    figure crossing_${check}_path "[get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]"
  } else {
    figure crossing_${check}_ps none
  }
  puts $report "Worst $check paths across a partition boundary (slack ps, regions, start -> end)"
  foreach path_end [lrange $ends 0 [expr {$path_count - 1}]] { puts $report [path_line $path_end] }
  puts $report ""

  # Worst for each instance, among the paths found above
  foreach instance $partitions {
    foreach path_end $ends {
      if {$instance in [path_regions $path_end]} {
        figure crossing_${check}_${instance}_ps [format %.1f [get_property $path_end slack]]
        break
      }
    }
  }
}
foreach side {max min} check {setup hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
  append full($check) "Worst $check path\n[path_text [lrange $ends 0 0]]"
  puts $report "Worst $check paths (slack ps, regions, start -> end)"
  foreach path_end $ends { puts $report [path_line $path_end] }
  puts $report ""
}
puts $report $full(setup)
puts $report $full(hold)
close $report

step paths
figure complete 1
close $figures
puts $banner
