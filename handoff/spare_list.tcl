# Spare cells of a routed level as a CSV list for metal-only ECOs at chip level

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set level [$block getName]

set rows {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_g([0-9]+)_(.+)$} $name -> group function]} continue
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
puts "Spare list: [llength $rows] cells of $level in $::env(HANDOFF_OUTPUT)"
