# Netlist of a database without its physical-only cells, as the final netlist is written

read_db $::env(SCAN_DB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
    }
    if {$signal_pins == 0} { lappend physical [$master getName] }
  }
}

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
