# Estimated parasitics of a placed level, for flat timing before routing

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets count as signal wires here: the placed levels have no tree yet.
estimate_parasitics -placement -spef_file $::env(SPEF_FILE)
puts "estimated parasitics of [[ord::get_db_block] getName] from $::env(DEF_FILE)"
