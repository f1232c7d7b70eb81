# Pins by interface: residual west, levels east, intra port north, the rest south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Edge stretches behind macros
# A macro that stands at a core edge blocks M1 to M4 there, so no pin is placed in front of it.
set reach [expr {round(1.0 * $dbu)}]
set excluded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {[$box yMax] >= [$core yMax] - $reach} {
    lappend excluded -exclude top:[expr {$x0 - 1.0}]-[expr {$x1 + 1.0}]
  }
  if {[$box yMin] <= [$core yMin] + $reach} {
    lappend excluded -exclude bottom:[expr {$x0 - 1.0}]-[expr {$x1 + 1.0}]
  }
  if {[$box xMin] <= [$core xMin] + $reach} {
    lappend excluded -exclude left:[expr {$y0 - 1.0}]-[expr {$y1 + 1.0}]
  }
  if {[$box xMax] >= [$core xMax] - $reach} {
    lappend excluded -exclude right:[expr {$y0 - 1.0}]-[expr {$y1 + 1.0}]
  }
}

# Intra port over the east end
# Its flops sit east of the last macro column, so its pins take the north edge there.
set east_end 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set east_end [expr {max($east_end, [[$inst getBBox] xMax])}]
  }
}
set rec_from [expr {$east_end / double($dbu) + 2.0}]
set rec_to [expr {[$die xMax] / double($dbu) - 2.0}]

set_io_pin_constraint -region left:* -pin_names [get_ports res_*]
set_io_pin_constraint -region right:* -pin_names [get_ports lvl_*]
set_io_pin_constraint -region top:$rec_from-$rec_to -pin_names [get_ports rec_*]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {apb_* clk pclk rst_n presetn scan_*}]
set_io_pin_constraint -group -order -pin_names [get_ports apb_*]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2.0 {*}$excluded
