# Netlist of a database, for a sign-off run before placement
# The synthesis netlist is written before the scan swap, so its flops have no
# SE pin. This writes the swapped database, whose flops take scan_en, so that
# the early run times scan_en to every SE pin. Reads NETLIST_DB, writes
# NETLIST_OUT.
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
