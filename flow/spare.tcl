# spare modules in the base layers: fixed groups of unused cells on a uniform grid over the core,
# placed after the power grid and before global placement, so that placement, the clock tree,
# repair and fill work around them. A later fix in metal alone takes its logic from them.
source flow/read_design.tcl
read_db $::env(RESULTS)/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set vt $::env(SPARE_VT)
set pitch $::env(SPARE_PITCH)
set reach $::env(SPARE_REACH)

# the mix, in the order of the cells in the row: role, cell, pins tied low, pins tied high.
# The gate's clock pin joins a root gate's clock below; its output clocks the two flops.
set mix {}
foreach {role cell low high} $::env(SPARE_MIX) {
  set master [$db findMaster ${cell}_ASAP7_75t_$vt]
  if {$master eq "NULL"} {
    error "spare cell ${cell}_ASAP7_75t_$vt not found"
  }
  lappend mix $role $master [expr {$low eq "-" ? {} : [split $low ,]}] [expr {$high eq "-" ? {} : [split $high ,]}]
}
set module_width 0
foreach {role master low high} $mix {
  incr module_width [$master getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# free spans of each row: the row less the cells already placed in it (taps and end caps)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set ibox [$inst getBBox]
    if {[$ibox yMin] >= [$box yMax] || [$ibox yMax] <= [$box yMin]} continue
    if {[$ibox xMax] <= [$box xMin] || [$ibox xMin] >= [$box xMax]} continue
    lappend taken [list [$ibox xMin] [$ibox xMax]]
  }
  lappend rows [dict create row $row y [$box yMin] x0 [$box xMin] x1 [$box xMax] \
    site [[$row getSite] getWidth] orient [$row getOrient] taken $taken]
}
if {[llength $rows] == 0} {
  error "no rows"
}

# free spans of a row as {low high} pairs
proc free_spans {row} {
  set spans {}
  set start [dict get $row x0]
  foreach span [lsort -integer -index 0 [dict get $row taken]] {
    lassign $span low high
    if {$low > $start} { lappend spans [list $start $low] }
    set start [expr {max($start, $high)}]
  }
  if {$start < [dict get $row x1]} { lappend spans [list $start [dict get $row x1]] }
  return $spans
}

# the legal place nearest to a point (x plus y, module centre to point), as row index and left edge
proc nearest_place {x y} {
  global rows module_width row_height
  set best ""
  set best_cost ""
  set index 0
  foreach row $rows {
    set dy [expr {abs([dict get $row y] + $row_height / 2 - $y)}]
    if {$best_cost ne "" && $dy >= $best_cost} { incr index; continue }
    set site [dict get $row site]
    set x0 [dict get $row x0]
    foreach span [free_spans $row] {
      lassign $span low high
      # left edges on the row's sites that keep the module inside the span
      set first [expr {$x0 + $site * int(ceil(double($low - $x0) / $site))}]
      set last [expr {$x0 + $site * int(floor(double($high - $module_width - $x0) / $site))}]
      if {$last < $first} continue
      set want [expr {$x0 + $site * int(round(double($x - $module_width / 2 - $x0) / $site))}]
      set left [expr {min(max($want, $first), $last)}]
      set cost [expr {abs($left + $module_width / 2 - $x) + $dy}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best [list $index $left]
        set best_cost $cost
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "no room for a spare module near [expr {double($x) / $::units}] [expr {double($y) / $::units}]"
  }
  return $best
}

# a module at the legal place nearest to a point; returns its centre
set modules {}
proc add_module {x y reason} {
  global rows modules module_width row_height
  lassign [nearest_place $x $y] index left
  set row [lindex $rows $index]
  dict lappend row taken [list $left [expr {$left + $module_width}]]
  lset rows $index $row
  set centre [list [expr {$left + $module_width / 2}] [expr {[dict get $row y] + $row_height / 2}]]
  lappend modules [dict create index [llength $modules] row $index left $left centre $centre reason $reason]
  return $centre
}

# the uniform grid: the fewest columns and rows of at most the pitch that span the core, each
# point in the middle of its tile, so that no point of the core lies further than one pitch (x
# plus y) from a grid point. A point that falls in a macro or its halo has no module; the rows
# that it would have reached get modules of their own below.
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set columns [expr {int(ceil(double([$core dx]) / $units / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $units / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $grid_rows}]
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set macro_boxes [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
proc in_halo {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}
set halo_points 0
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {round($core_x0 + ($i + 0.5) * $step_x)}]
    set y [expr {round($core_y0 + ($j + 0.5) * $step_y)}]
    if {[in_halo $x $y]} {
      incr halo_points
    } else {
      add_module $x $y grid
    }
  }
}

# density weighting only adds modules: each box of SPARE_WEIGHT_BOXES (x0 y0 x1 y1 pitch, um) gets
# a grid of its own pitch over it
set weight_boxes [expr {[info exists ::env(SPARE_WEIGHT_BOXES)] ? $::env(SPARE_WEIGHT_BOXES) : ""}]
foreach {bx0 by0 bx1 by1 box_pitch} $weight_boxes {
  set nx [expr {int(ceil(($bx1 - $bx0) / $box_pitch))}]
  set ny [expr {int(ceil(($by1 - $by0) / $box_pitch))}]
  for {set j 0} {$j < $ny} {incr j} {
    for {set i 0} {$i < $nx} {incr i} {
      add_module [expr {round(($bx0 + ($i + 0.5) * ($bx1 - $bx0) / $nx) * $units)}] \
        [expr {round(($by0 + ($j + 0.5) * ($by1 - $by0) / $ny) * $units)}] weight
    }
  }
}

# the reach on every row: the site furthest from every module's centre gets a module at the
# legal place nearest to it, until no site lies beyond the reach. Where a halo cuts the grid,
# these modules stand next to the halo's edge or in the channels between the macros. Sites are
# sampled every micron along the free spans.
proc farthest_site {} {
  global rows modules row_height units
  set worst 0
  set worst_site ""
  foreach row $rows {
    set y [expr {[dict get $row y] + $row_height / 2}]
    foreach span [free_spans $row] {
      lassign $span low high
      for {set x $low} {$x <= $high} {incr x $units} {
        set nearest ""
        foreach module $modules {
          lassign [dict get $module centre] mx my
          set distance [expr {abs($mx - $x) + abs($my - $y)}]
          if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
        }
        if {$nearest > $worst} {
          set worst $nearest
          set worst_site [list $x $y]
        }
      }
    }
  }
  return [list $worst $worst_site]
}
set reach_dbu [expr {round($reach * $units)}]
while 1 {
  lassign [farthest_site] worst site
  if {$worst <= $reach_dbu} break
  add_module {*}$site halo
}
puts [format "spare reach on the rows before placement: %.2f um" [expr {double($worst) / $units}]]

# the cells of each module, abutted in one row with the row's orientation, fixed, inputs on the
# module's own tie cells. Only the gate's output is connected, to the module's two flops.
set listing [open $::env(RESULTS)/spare_modules.txt w]
puts $listing "# spare modules of the spare stage: module, reason, row orientation, left edge and bottom (um); then each cell"
set counts {}
foreach module $modules {
  set index [dict get $module index]
  set row [lindex $rows [dict get $module row]]
  set x [dict get $module left]
  set y [dict get $row y]
  set orient [dict get $row orient]
  puts $listing [format "module %d %s %s %.3f %.3f" $index [dict get $module reason] $orient \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
  set low [odb::dbNet_create $block spare_${index}_lo]
  set high [odb::dbNet_create $block spare_${index}_hi]
  set clock [odb::dbNet_create $block spare_${index}_gclk]
  foreach {role master low_pins high_pins} $mix {
    set inst [odb::dbInst_create $block $master spare_${index}_$role]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
    foreach pin $low_pins { [$inst findITerm $pin] connect $low }
    foreach pin $high_pins { [$inst findITerm $pin] connect $high }
    switch -glob [$master getName] {
      TIELO* { [$inst findITerm L] connect $low }
      TIEHI* { [$inst findITerm H] connect $high }
      ICG* { [$inst findITerm GCLK] connect $clock }
      SDF* { [$inst findITerm CLK] connect $clock }
    }
    puts $listing [format "  %s %s %.3f %.3f" [$inst getName] [$master getName] [expr {double($x) / $units}] [expr {double($y) / $units}]]
    dict incr counts [$master getName]
    incr x [$master getWidth]
  }
  # repair leaves the module as it is: it would give each tied pin a tie cell of its own. The gate
  # and the flops stay free for the tree builder, which connects their clock pins.
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  foreach {role master low_pins high_pins} $mix {
    if {![string match ICG* [$master getName]] && ![$master isSequential]} {
      [$block findInst spare_${index}_$role] setDoNotTouch 1
    }
  }
}
close $listing

# the gates' clock pins stay open until the registers are placed: the scan stitch stage joins each
# to the root gate of the nearest unit (flow/spare_clock.tcl). Joined here, to a root gate chosen
# before placement, they drew that gate's whole clock net across the die in global placement.
set reasons {}
foreach module $modules { dict incr reasons [dict get $module reason] }
puts "spare grid: $columns x $grid_rows points, [format %.2f [expr {$step_x / $units}]] x [format %.2f [expr {$step_y / $units}]] um, $halo_points in macros or halos"
puts "spare modules: [llength $modules] ([join [lmap {reason count} $reasons {list $reason $count}] {, }])"
puts "spare cells: [join [lmap {master count} $counts {list $master $count}] {, }]"
puts [format "spare module: %.3f um wide" [expr {double($module_width) / $units}]]

global_connect
write_db $::env(RESULTS)/spare.odb
write_def $::env(RESULTS)/spare.def
