# Global placement, scan stitching by place, and a second placement with the chains

source $::env(FLOW_DIR)/database.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Synthesis buffers are rebuilt for the placement by the repair steps.
remove_buffers

# Intra-port flops under their pins
# rec_ready has only 234 ps inside the block to reach the load enables of the rec_ flops and of the head
# of their buffer, so those flops are set out in rows under the rec_ pins and held there while the rest
# is placed around them. Each row is filled to PORT_FLOP_DENSITY, to leave room for their input muxes.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pin_low {}
set pin_high {}
foreach bterm [$block getBTerms] {
  if {![string match $::env(PORT_FLOP_PINS) [$bterm getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  lappend pin_low [$box xMin]
  lappend pin_high [$box xMax]
}
set pin_low [tcl::mathfunc::min {*}$pin_low]
set pin_high [tcl::mathfunc::max {*}$pin_high]

# The patterns come in order of rows from the pins inward, so the flops that drive the pins come first.
set port_flops {}
foreach pattern $::env(PORT_FLOP_CELLS) {
  set matched {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [lsearch -exact $port_flops $inst] < 0} {
      lappend matched [list [$inst getName] $inst]
    }
  }
  foreach entry [lsort -index 0 $matched] {
    lappend port_flops [lindex $entry 1]
  }
}

set core [$block getCoreArea]
set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] $row}]]
set site_width [[[lindex $rows 0 1] getSite] getWidth]
set margin [expr {round($::env(PORT_FLOP_MARGIN) * $dbu)}]
set span_low [expr {max([$core xMin], $pin_low - $margin)}]
set span_high [expr {min([$core xMax], $pin_high + $margin)}]

set next 0
foreach entry $rows {
  if {$next >= [llength $port_flops]} break
  set row [lindex $entry 1]
  set extent [$row getBBox]
  set low [expr {max($span_low, [$extent xMin])}]
  set high [expr {min($span_high, [$extent xMax])}]
  if {$high - $low < ($pin_high - $pin_low) / 2} continue
  set x [expr {$low + (([lindex [$row getOrigin] 0] - $low) % $site_width)}]
  while {$next < [llength $port_flops]} {
    set inst [lindex $port_flops $next]
    set width [[$inst getMaster] getWidth]
    if {$x + $width > $high} break
    $inst setOrient [$row getOrient]
    $inst setLocation $x [lindex [$row getOrigin] 1]
    $inst setPlacementStatus FIRM
    set step [expr {int(ceil($width / $::env(PORT_FLOP_DENSITY) / double($site_width))) * $site_width}]
    set x [expr {$x + $step}]
    incr next
  }
}
puts "port flops: [llength $port_flops] under [format %.1f [expr {($pin_high - $pin_low) / double($dbu)}]] um of pins, $next placed"

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/scan_stitch.tcl

global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY)

# The port flops are legalized with the rest from here on.
foreach inst $port_flops {
  $inst setPlacementStatus PLACED
}

write_db $::env(RESULTS_DIR)/4_global.odb
write_def $::env(RESULTS_DIR)/4_global.def
