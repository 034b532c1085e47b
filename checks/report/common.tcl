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
