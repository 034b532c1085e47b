# Item table, report file and inputs shared by the report checks

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set failures 0
set lines {}
set rules {}
set inputs {}

proc report {item figure status} {
  global failures lines
  if {$status eq "FAIL"} {
    incr failures
  }
  set line [format "%-16s %-72s %s" $item $figure $status]
  lappend lines $line
  puts $line
}

proc check {item figure passed} {
  report $item $figure [expr {$passed ? "PASS" : "FAIL"}]
}

proc finish {} {
  global failures lines rules inputs report_name report_title
  set verdict [expr {$failures ? "FAIL" : "PASS"}]
  puts "$report_name: $failures items failed, $verdict"
  if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
    set out [open $::env(REPORT_FILE) w]
    puts $out $report_title
    puts $out ""
    foreach {label value} $inputs {
      puts $out [format "%-16s %s" $label $value]
    }
    puts $out ""
    puts $out [join $lines "\n"]
    puts $out ""
    puts $out "verdict          $verdict"
    if {[llength $rules]} {
      puts $out ""
      puts $out "Rules"
      foreach {item text} $rules {
        puts $out [format "%-16s %s" $item $text]
      }
    }
    close $out
  }
  exit [expr {$failures ? 1 : 0}]
}

proc give_up {item figure} {
  global report_name
  report $item $figure FAIL
  puts "$report_name: the remaining items were not run"
  finish
}

proc first_few {names} {
  set shown [lrange $names 0 3]
  if {[llength $names] > 4} {
    lappend shown "and [expr {[llength $names] - 4}] more"
  }
  return [join $shown ", "]
}

# Each input file is named by an environment variable, and is listed at the
# head of the report.
proc require_files {labels_and_variables} {
  global inputs
  foreach {label variable} $labels_and_variables {
    set value [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
    lappend inputs $label [expr {$value eq "" ? "unset" : $value}]
  }
  foreach {label variable} $labels_and_variables {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      give_up input "$variable is not set"
    }
    if {![file readable $::env($variable)]} {
      give_up input "$::env($variable) is missing"
    }
  }
}

# Reads the level's rules and database. A missing file, a rule that is not
# set or a database of another design ends the check.
proc load_level {names} {
  global block tech dbu
  require_files {database REPORT_DB rules REPORT_RULES}
  if {[catch {uplevel #0 [list source $::env(REPORT_RULES)]} message]} {
    give_up rules "unreadable: $message"
  }
  foreach name [concat design_name $names] {
    if {![uplevel #0 [list info exists $name]]} {
      give_up rules "$name is not set in $::env(REPORT_RULES)"
    }
  }

  if {[catch {read_db $::env(REPORT_DB)} message]} {
    give_up database "unreadable: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    give_up database "holds no block"
  }
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set design_name [uplevel #0 {set design_name}]
  check design "[$block getName] ($design_name)" [expr {[$block getName] eq $design_name}]
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Cell pins
proc signal_terms {master direction} {
  set terms {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq $direction} {
      lappend terms $mterm
    }
  }
  return $terms
}

proc signal_pin_count {master} {
  return [expr {[llength [signal_terms $master INPUT]] + [llength [signal_terms $master OUTPUT]] \
    + [llength [signal_terms $master INOUT]]}]
}

proc is_repeater {master} {
  return [expr {![$master isBlock] && [$master getType] eq "CORE" \
    && [llength [signal_terms $master INPUT]] == 1 && [llength [signal_terms $master OUTPUT]] == 1}]
}

# Padding
# Gives every placed instance of a master in padded_masters the number of its
# sides, summed over the rows it occupies, on which another cell lies within
# the given number of sites. Fill and decap cells (CORE SPACER) go in after
# the last legalization and carry no signal pin, so they may use those sites.
proc padding_sides {padded_masters sites} {
  global block
  set rows [$block getRows]
  if {![llength $rows]} {
    give_up padding "the database has no rows"
  }
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set row_ys [lsort -integer -unique [lmap row $rows {lindex [$row getOrigin] 1}]]

  set by_row {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set box [$inst getBBox]
    set padded [dict exists $padded_masters [[$inst getMaster] getName]]
    set index [lsearch -bisect -integer $row_ys [$box yMin]]
    if {$index < 0 || [lindex $row_ys $index] < [$box yMin]} {
      incr index
    }
    for {} {$index < [llength $row_ys] && [lindex $row_ys $index] < [$box yMax]} {incr index} {
      dict lappend by_row [lindex $row_ys $index] [list [$box xMin] [$box xMax] $padded [$inst getName]]
    }
  }

  set gap_needed [expr {$sites * $site_width}]
  set result {}
  dict for {y row_cells} $by_row {
    set row_cells [lsort -integer -index 0 $row_cells]
    set count [llength $row_cells]
    set left_edge ""
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $row_cells $index] x_min x_max is_padded name
      set previous_edge $left_edge
      set left_edge [expr {$left_edge eq "" ? $x_max : max($left_edge, $x_max)}]
      if {!$is_padded} continue
      set sides 0
      if {$previous_edge ne "" && $x_min - $previous_edge < $gap_needed} {
        incr sides
      }
      if {$index < $count - 1 && [lindex $row_cells [expr {$index + 1}] 0] - $x_max < $gap_needed} {
        incr sides
      }
      dict incr result $name $sides
    }
  }
  return $result
}
