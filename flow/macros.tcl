# Macro placement by group, west to east along the data flow

# Each slot is a pair of full-height columns: its YCgCo-R group stands in the north half and its RGB group in
# the south half, two macros high. The engines' transpose banks face each other across the channel between
# their columns, where the engine's first and second passes meet. The stores' readers lie east of them (the
# distortion sums, the dequantizer and the output sequencer), so both columns of a store face east, and the
# channel holds the wrappers of the west column.
# The rows stop short of every macro (the halo of the tap step), which keeps the pin edge clear for access;
# the channel leaves rows of at least 14 um between the halos, so that they get taps.
# The share is the part of the free core width that goes to the logic east of the slot.
set slots {
  {u_original_store    u_original_store  east   1.0}
  {u_forward_ycgco     u_forward_rgb     facing 1.3}
  {u_level_store_ycgco u_level_store_rgb east   1.3}
  {u_inverse_ycgco     u_inverse_rgb     facing 1.1}
  {u_recon_store_ycgco u_recon_store_rgb east   1.8}
}

proc group_macros {group} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${group}\[./\].*macro\$" [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set row [lindex [$block getRows] 0]
set site_width [expr {[[$row getSite] getWidth] / double($dbu)}]
set row_height [expr {[[$row getSite] getHeight] / double($dbu)}]
set channel $::env(MACRO_CHANNEL)

# Groups of each slot
set columns {}
set share_sum 0.0
set used_width 0.0
foreach slot $slots {
  lassign $slot north_group south_group facing share
  if {$north_group eq $south_group} {
    set all [group_macros $north_group]
    set north [lrange $all 0 3]
    set south [lrange $all 4 7]
  } else {
    set north [group_macros $north_group]
    set south [group_macros $south_group]
  }
  if {[llength $north] != 4 || [llength $south] != 4} {
    error "macros: slot $north_group/$south_group has [llength $north] + [llength $south] macros, 8 expected"
  }
  set width 0.0
  foreach inst [concat $north $south] {
    set width [expr {max($width, [[$inst getMaster] getWidth] / double($dbu))}]
  }
  lappend columns [list $north $south $width $facing $share]
  set used_width [expr {$used_width + 2 * $width + $channel}]
  set share_sum [expr {$share_sum + $share}]
}
set free_width [expr {$core_ux - $core_lx - $used_width}]
if {$free_width < 0} {
  error "macros: the core is [expr {$core_ux - $core_lx}] um wide, the macro columns need $used_width um"
}

# Stacking
# Stacked macros stand on the row grid with at least 0.12 um between them, because their M4 supply straps
# at the shared edge would otherwise break the M4 spacing rule. Each macro also starts on the M4 track
# grid, so that its pins lie on tracks; on ASAP7 both grids meet every eight rows (2.16 um), which makes
# the gap 1.2 um.
set dbu_row [[[lindex [$block getRows] 0] getSite] getHeight]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitchY]
set core_y0 [$core yMin]
proc on_track {row step} {
  global core_y0 dbu_row m4_pitch
  while {($core_y0 + $row * $dbu_row) % $m4_pitch != 0} {
    incr row $step
  }
  return $row
}
set macro_height 42.0
set stack_rows [on_track [expr {int(ceil(($macro_height + 0.12) / $row_height - 1e-6))}] 1]
set core_rows [expr {int(round(($core_uy - $core_ly) / $row_height))}]
set top_row [on_track [expr {$core_rows - int(ceil($macro_height / $row_height - 1e-6))}] -1]
set north_rows [list $top_row [expr {$top_row - $stack_rows}]]
set south_rows [list [on_track 0 1] [expr {[on_track 0 1] + $stack_rows}]]
if {[lindex $north_rows 1] < [lindex $south_rows 1] + $stack_rows} {
  error "macros: the core has $core_rows rows, too few for the north and south stacks"
}

# Placement
set cursor $core_lx
foreach column $columns {
  lassign $column north south width facing share
  set left_x [expr {$core_lx + round(($cursor - $core_lx) / $site_width) * $site_width}]
  set right_x [expr {$core_lx + round(($cursor + $width + $channel - $core_lx) / $site_width) * $site_width}]
  foreach half [list $north $south] rows [list $north_rows $south_rows] {
    foreach inst $half side {left left right right} row [concat $rows $rows] {
      set w [expr {[[$inst getMaster] getWidth] / double($dbu)}]
      set h [expr {[[$inst getMaster] getHeight] / double($dbu)}]
      set y [expr {$core_ly + $row * $row_height}]
      if {$side eq "left"} {
        set x [expr {$left_x + $width - $w}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
      } else {
        set x $right_x
        set orientation [expr {$facing eq "east" ? "MY" : "R0"}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
      }
      $inst setPlacementStatus FIRM
    }
  }
  set cursor [expr {$right_x + $width + $free_width * $share / $share_sum}]
}
