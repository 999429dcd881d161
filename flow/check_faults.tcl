# Each stage check must reject a planted fault on a placed level

source flow/common.tcl

read_libraries SS
read_db $level_dir/3_place.odb
set block [ord::get_db_block]
set faults_dir $level_dir/check_faults
file mkdir $faults_dir
set missed {}

proc expect_rejected {name script} {
  global missed
  if {[catch {uplevel 1 $script} message]} {
    puts "Fault rejected: $name ($message)"
  } else {
    puts "Fault passed unnoticed: $name"
    lappend missed $name
  }
}

# an endpoint without constraints: only the clock is defined
set clock_only $faults_dir/clock_only.sdc
set channel [open $clock_only w]
puts $channel {create_clock -name core_clk -period 960 [get_ports core_clk]}
close $channel
read_sdc $clock_only
expect_rejected "unconstrained endpoint" {
  check_constrained
}

# a constraint that names no object
set stray $faults_dir/stray_port.sdc
set channel [open $stray w]
puts $channel {set_input_delay 100 -clock core_clk [get_ports no_such_port]}
close $channel
expect_rejected "constraint that matches nothing" {
  read_sdc_checked $stray
}

# an output delay against a reference pin in a form that the flow cannot move
set register [get_full_name [lindex [all_registers -clock_pins] 0]]
set output [get_full_name [lindex [all_outputs] 0]]
set falling $faults_dir/falling_reference.sdc
set channel [open $falling w]
puts $channel "create_clock -name core_clk -period 960 \[get_ports core_clk\]"
puts $channel "set_output_delay 100 -clock core_clk -clock_fall -reference_pin \[get_pins {$register}\] \[get_ports {$output}\]"
close $channel
read_sdc $falling
expect_rejected "output delay that the flow cannot move" {
  output_references
}

# a macro moved onto its neighbour
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set moved [lindex $macros 1]
set origin [$moved getLocation]
set status [$moved getPlacementStatus]
$moved setPlacementStatus PLACED
$moved setLocation {*}[[lindex $macros 0] getLocation]
$moved setPlacementStatus $status
expect_rejected "overlapping macros" {
  check_macros $macro_orientations
}
$moved setPlacementStatus PLACED
$moved setLocation {*}$origin
$moved setPlacementStatus $status
check_macros $macro_orientations

# a cell whose supply pin is left open
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set cell $inst
    break
  }
}
set supply [$cell findITerm VDD]
$supply disconnect
expect_rejected "unconnected supply pin" {
  check_supplies {VDD VSS} place
}

# a spare moved by one site after placement
set spare [lindex [spare_insts] 0]
lassign [$spare getLocation] x y
$spare setPlacementStatus PLACED
$spare setLocation [expr {$x + [[[lindex [$block getRows] 0] getSite] getWidth]}] $y
$spare setPlacementStatus FIRM
expect_rejected "moved spare" {
  check_spares_held $level_dir/reports/spares_placed.txt
}
$spare setPlacementStatus PLACED
$spare setLocation $x $y
$spare setPlacementStatus FIRM
check_spares_held $level_dir/reports/spares_placed.txt

if {[llength $missed]} {
  error "stage checks missed: [join $missed {, }]"
}
puts "Every planted fault was rejected"
