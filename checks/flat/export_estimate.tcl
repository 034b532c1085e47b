# Netlist and placement-estimated SPEF of an unrouted database

foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
read_db $::env(FLAT_DB)
source $::env(FLAT_LAYER_RC)

# Cells without signal pins (taps, fillers, decaps) stay out, as in the
# flow's final netlist.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $::env(FLAT_NETLIST)

estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
