# Spare cells of a routed level as a CSV list for metal-only ECOs at chip level

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set level [$block getName]

# Spares that a metal-only ECO's patch uses are left out
set used {}
if {[info exists ::env(HANDOFF_ECO_PATCH)] && $::env(HANDOFF_ECO_PATCH) ne ""} {
  set channel [open $::env(HANDOFF_ECO_PATCH)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*use\s+(\S+)\s*$} $line -> name]} {
      if {[$block findInst $name] eq "NULL"} {
        utl::error FLW 971 "The patch uses $name, which is not in $level"
      }
      dict set used $name 1
    }
  }
  close $channel
}

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_g([0-9]+)_(.+)$} $name -> group function] || [dict exists $used $name]} continue
  set box [$inst getBBox]
  lappend rows [list $group $function $name [[$inst getMaster] getName] \
    [format %.3f [ord::dbu_to_microns [$box xMin]]] [format %.3f [ord::dbu_to_microns [$box yMin]]] \
    [$inst getOrient]]
}
if {![llength $rows]} {
  utl::error FLW 970 "No spare cells in $level"
}

set output [open $::env(HANDOFF_OUTPUT) w]
puts $output "level,instance,group,function,master,x_um,y_um,orientation"
foreach row [lsort -integer -index 0 [lsort -index 1 $rows]] {
  lassign $row group function name master x y orient
  puts $output [join [list $level $name $group $function $master $x $y $orient] ,]
}
close $output
puts "Spare list: [llength $rows] cells of $level in $::env(HANDOFF_OUTPUT)[expr {[dict size $used] ? ", [dict size $used] used by the patch left out" : ""}]"
