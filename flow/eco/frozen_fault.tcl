# Fault case of the frozen-layer check: a net of the base revision loses its wire.

source flow/checks.tcl
source flow/eco/procs.tcl

read_db $::env(BASE_DIR)/final.odb
set block [ord::get_db_block]
set frozen_layers {M6 V6 M7}
set frozen_before [layer_shapes $frozen_layers]
set victim [lindex [dict keys $frozen_before] 0]
odb::dbWire_destroy [[$block findNet $victim] getWire]

set moved [moved_nets $frozen_before [layer_shapes $frozen_layers]]
if {[llength $moved]} {
  fail_check "[llength $moved] nets lost shapes on [join $frozen_layers {, }]"
}
puts "no fault seen"
