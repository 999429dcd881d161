# Fault cases of the metal-only check: one cell moved by a site, and one net
# that the change does not touch without its wire

source flow/checks.tcl
source flow/eco/procs.tcl

read_db $::env(BASE_DIR)/final.odb
set block [ord::get_db_block]
set start_cells [cell_record]
set start_wires [wire_record]

set cell ""
foreach inst [$block getInsts] {
  if {[string match u_register_file.* [$inst getName]]} {
    set cell $inst
    break
  }
}
lassign [$cell getLocation] x y
$cell setLocation [expr {$x + [[$cell getMaster] getWidth]}] $y
set case_cell [catch {check_metal_only [cell_changes $start_cells [cell_record]] {}} message_cell]
puts "moved cell: $message_cell"
$cell setLocation $x $y

set victim ""
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set victim $net
    break
  }
}
odb::dbWire_destroy [$victim getWire]
lassign [wire_changes $start_wires [wire_record] [dict create]] rerouted disturbed
set case_net [catch {check_metal_only [cell_changes $start_cells [cell_record]] $disturbed} message_net]
puts "lost wire: $message_net"

if {$case_cell && $case_net} {
  puts "both faults rejected"
} else {
  puts "a fault passed"
  exit 1
}
