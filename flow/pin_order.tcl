# Pin order table of one level from its database

set level $::env(LEVEL)
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Each signal pin belongs to the die edge nearest its shape.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "pin $name has [llength $bpins] shapes, where the pin scripts place exactly one"
  }
  set boxes [[lindex $bpins 0] getBoxes]
  if {[llength $boxes] == 0} {
    error "pin $name is not placed"
  }
  set box [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set gaps [list \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] \
    east [expr {[$die xMax] - [$box xMax]}]]
  set edge ""
  set nearest ""
  foreach {side gap} $gaps {
    if {$nearest eq "" || $gap < $nearest} {
      set edge $side
      set nearest $gap
    }
  }

  # North and south run from west to east, west and east from north to south.
  if {$edge in {north south}} {
    set position [expr {$x / $dbu}]
    set key $position
  } else {
    set position [expr {$y / $dbu}]
    set key [expr {-$position}]
  }
  lappend rows [list $edge $key $name $layer $position]
}

set table [open $::env(PIN_TABLE).partial w]
puts $table "# Signal pins of $level by edge, written by flow/pin_order.tcl (make pins-$level) from the layout database"
puts $table "# North and south edges from west to east, west and east edges from north to south"
puts $table [format "%-6s %5s  %-24s %-5s %12s" edge order pin layer position_um]
set count 0
foreach edge {north south west east} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge key name layer position
    incr order
    puts $table [format "%-6s %5d  %-24s %-5s %12.3f" $edge $order $name $layer $position]
  }
  puts "Pins: $order on the $edge edge"
  incr count $order
}
close $table
file rename -force $::env(PIN_TABLE).partial $::env(PIN_TABLE)
puts "Pins: $count in $::env(PIN_TABLE)"
