# Layout picture of a level with its spare-cell groups marked

source $::env(REPORT_RULES)
read_db $::env(REPORT_DB)
set def_file [file rootname $::env(PICTURE_FILE)].def
write_def $def_file

set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
puts [exec $::env(PYTHON_EXE) $::env(PROJECT_FLOW)/scripts/layout_image.py --def $def_file \
  {*}[concat {*}[lmap lef $lefs {list --lef $lef}]] --output $::env(PICTURE_FILE) --width 1000 \
  --highlight $spare_prefix 2>@1]
file delete $def_file
