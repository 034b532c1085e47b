# Abstract and timing view of the carrier partition, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CARRIER_DB)

# The constraints are the partition's own, without set_driving_cell, because
# write_timing_model would count the clock port's driver into every arc.
set corner $::env(CORNERS)
set ::clock_tree_built 1
read_sdc $::env(CARRIER_VIEW_SDC)
if {[info exists ::env(CARRIER_SPEF)] && $::env(CARRIER_SPEF) ne ""} {
  read_spef -corner $corner $::env(CARRIER_SPEF)
} else {
  puts "Views: no parasitics given, wires estimated from placement"
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Register insertion delay
# The top's clock tree feeds each partition's clk pin early by this much, so
# that the partitions' registers and the top's are clocked together.
report_worst_slack -max
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if {![string match SDF* [get_property $cell ref_name]]} continue
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [expr {[[$paths next] arrival] * 1e12}]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  $paths finish
  if {$latest eq ""} {
    utl::error FLW 920 "No clock arrival at [get_full_name $pin]"
  }
  lappend arrivals $latest
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set insertion_file [open $::env(VIEWS_DIR)/bnd_carrier_insertion_$corner.txt w]
puts $insertion_file [format "register_insertion_ps min %.1f mean %.1f max %.1f pins %d" \
  [lindex $arrivals 0] $mean [lindex $arrivals end] [llength $arrivals]]
close $insertion_file
puts [format "Views: %s register insertion %.1f to %.1f ps, mean %.1f" $corner [lindex $arrivals 0] [lindex $arrivals end] $mean]

write_timing_model -scene $corner -library_name bnd_carrier_$corner -cell_name bnd_carrier \
  $::env(VIEWS_DIR)/bnd_carrier_$corner.lib
report_checks -path_delay max -format end -group_path_count 5 -scenes $corner

# Abstract
# The partition routes on M1 to M6, so those layers are blocked over the whole
# outline, including the margin outside its core that the bloated abstract
# leaves open.
if {[env_var_equals WRITE_ABSTRACT 1]} {
  set lef_file $::env(VIEWS_DIR)/bnd_carrier.lef
  write_abstract_lef -bloat_occupied_layers $lef_file

  set die [[ord::get_db_block] getDieArea]
  set outline [format "RECT  0 0 %.3f %.3f ;" [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  set blocked_layers {M1 M2 M3 M4 M5 M6}
  set source [open $lef_file]
  set lines [split [read $source] "\n"]
  close $source

  set in_obstruction 0
  set layer ""
  set output {}
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
      set in_obstruction 0
    } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$in_obstruction && [lindex $words 0] eq "RECT" && $layer in $blocked_layers} {
      set line "     $outline"
    }
    lappend output $line
  }
  set target [open $lef_file w]
  puts -nonewline $target [join $output "\n"]
  close $target
  puts "Abstract: $lef_file, $blocked_layers blocked over $outline"
}
