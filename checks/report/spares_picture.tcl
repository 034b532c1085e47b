# Layout picture of a level with its spare-cell groups marked

source $::env(REPORT_RULES)
read_db $::env(REPORT_DB)

# Used spares of a metal-only ECO
# layout_image.py marks a single name prefix. The used spares therefore lose
# the prefix in this session and get a port shape on M4 over them instead,
# which it draws in solid green. The marks of unused spares cover it, so it
# is grown by 4 um, twice their margin, and shows as a green frame round a
# group that has both. The database file is never written.
if {[info exists ::env(REPORT_ECO_PATCH)] && $::env(REPORT_ECO_PATCH) ne ""} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M4]
  set margin [expr {4 * [$block getDbUnitsPerMicron]}]
  set channel [open $::env(REPORT_ECO_PATCH)]
  set patch [split [read $channel] "\n"]
  close $channel
  set marked 0
  foreach line $patch {
    if {![regexp {^\s*use\s+(\S+)\s*$} $line -> name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [string first $spare_prefix $name] != 0} {
      error "spares_picture: the patch uses $name, which is no spare of $::env(REPORT_DB)"
    }
    $inst rename used_$name
    set bterm [odb::dbBTerm_create [odb::dbNet_create $block used_$name] used_$name]
    set pin [odb::dbBPin_create $bterm]
    set box [$inst getBBox]
    odb::dbBox_create $pin $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    $pin setPlacementStatus PLACED
    incr marked
  }
  if {!$marked} {
    error "spares_picture: $::env(REPORT_ECO_PATCH) uses no spare"
  }
  puts "spares_picture: $marked used spares marked"
}

set def_file [file rootname $::env(PICTURE_FILE)].def
write_def $def_file

set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
puts [exec $::env(PYTHON_EXE) $::env(PROJECT_FLOW)/scripts/layout_image.py --def $def_file \
  {*}[concat {*}[lmap lef $lefs {list --lef $lef}]] --output $::env(PICTURE_FILE) --width 1000 \
  --highlight $spare_prefix 2>@1]
file delete $def_file
