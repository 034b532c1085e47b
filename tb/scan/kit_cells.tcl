# Functional models of the kit's standard cells from their Liberty files

yosys -import

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "expected one $group $flavour TT Liberty file in $lib_dir, found [llength $files]"
    }
    # The clock gates have only a state table, so they are skipped here and
    # modelled in icg_cells.sv.
    read_liberty -ignore_miss_func [lindex $files 0]
  }
}

write_verilog -noattr $::env(KIT_CELLS)
