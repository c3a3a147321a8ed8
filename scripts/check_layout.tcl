source scripts/read_layout.tcl

set die [$block getDieArea]
set core [$block getCoreArea]

# outline and utilization
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - $::env(CORE_ASPECT_RATIO)) > 0.01} {
  fault "core is [format %.3f $aspect]:1, not $::env(CORE_ASPECT_RATIO):1"
}
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER}} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set utilization [expr {100 * $used / $core_area}]
puts "utilization [format %.1f $utilization]% of [format %.0f $core_area] um2"
set floor [expr {[info exists ::env(MIN_PLACED_UTILIZATION)] ? $::env(MIN_PLACED_UTILIZATION) : $::env(CORE_UTILIZATION) - 1}]
if {$utilization < $floor || $utilization > $::env(MAX_PLACED_UTILIZATION)} {
  fault "utilization [format %.1f $utilization]% lies outside $floor to $::env(MAX_PLACED_UTILIZATION)%"
}

# a layout in a given outline keeps its die, pins and macros
if {[info exists ::env(OUTLINE_DEF)] && $::env(OUTLINE_DEF) ne ""} {
  source flow/outline.tcl
  set outline [read_outline $::env(OUTLINE_DEF)]
  if {[dict get $outline units] != $units} {
    fault "$::env(OUTLINE_DEF) counts [dict get $outline units] units a micron, the layout $units"
  }
  if {[dict get $outline die] ne [list [$die dx] [$die dy]]} {
    fault "die is [$die dx] x [$die dy], the outline's [join [dict get $outline die] { x }]"
  }
  set outline_pins [dict get $outline pins]
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    if {![dict exists $outline_pins $name]} {
      fault "pin $name is not in the outline"
      continue
    }
    set shapes {}
    foreach bpin [$term getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$shapes ne [list [dict get $outline_pins $name]]} {
      fault "pin $name is at $shapes, the outline's at [dict get $outline_pins $name]"
    }
    dict unset outline_pins $name
  }
  foreach name [dict keys $outline_pins] {
    fault "pin $name of the outline is missing"
  }
  dict for {name place} [dict get $outline macros] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fault "macro $name of the outline is missing"
    } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
      fault "macro $name is at [$inst getLocation] [$inst getOrient], the outline's at $place"
    }
  }
  puts "outline: [dict size [dict get $outline pins]] pins and [dict size [dict get $outline macros]] macros of $::env(OUTLINE_DEF) compared"
}

# macros: not rotated, flush with the north edge of the core or stacked below such a macro, halos clear of cells
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
if {[llength $macros] != 10} {
  fault "[llength $macros] macros, not 10"
}
set keepouts {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getOrient] ni {R0 MY MX R180}} {
    fault "macro $name is [$macro getOrient]; only R0, MY, MX and R180 keep its pins on a vertical edge"
  }
  # the floorplan takes a macro up to one m4 track down so that its pins lie on the tracks
  set flush_limit [expr {round(0.2 * $units)}]
  set flush [expr {[$core yMax] - [$box yMax] <= $flush_limit}]
  foreach other $macros {
    set above [$other getBBox]
    if {[$above xMin] == [$box xMin] && [$above yMin] > [$box yMax] && [$core yMax] - [$above yMax] <= $flush_limit} {
      set flush 1
    }
  }
  if {!$flush} {
    fault "macro $name is not in the row along the north edge"
  }
  lappend keepouts [list $name [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fault "cell [$inst getName] lies in the halo of $name"
    }
  }
}

# pins by side
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fault "supply pin $name is on [[$box getTechLayer] getName], not M9"
        }
      }
    }
    continue
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  if {[regexp {^(feat|skip)_} $name]} {
    set side west
    set ok [expr {[$box xMin] == [$die xMin]}]
  } elseif {[regexp {^out_} $name]} {
    set side east
    set ok [expr {[$box xMax] == [$die xMax]}]
  } else {
    set side south
    set ok [expr {[$box yMin] == [$die yMin]}]
  }
  if {!$ok} {
    fault "pin $name is not on the $side edge"
  }
}

# signal layers and supply metal
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
if {[lsearch $layer_order $::env(MIN_ROUTING_LAYER)] < 0 || [lsearch $layer_order $::env(MAX_ROUTING_LAYER)] > [lsearch $layer_order M7]} {
  fault "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER) reach beyond M1 to M7"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      # via stacks carry small pads for the minimum area rule on the layers they pass
      set area [expr {double([$box getDX]) * [$box getDY] / $units / $units}]
      if {[$box getWireShapeType] eq "DRCFILL" && $area < 0.1} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M3 M4 M5 M6 M7}} {
        fault "supply metal of [$net getName] on $layer"
        break
      }
    }
  }
}

# scan chains
set chains {}
set members {}
set file [open $::env(SCAN_CHAINS_FILE)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+)$} $line -> chain scan_in scan_out length]} {
    dict set chains $chain $length
  } elseif {[regexp {^  (\S+) (\S+) (\S+) (\S+)$} $line -> name cell domain kind]} {
    if {[dict exists $members $name]} {
      fault "$name stands twice in the chains"
    }
    dict set members $name $cell
  } elseif {$line ne ""} {
    fault "unread line in the chain description: $line"
  }
}
close $file
if {[dict size $chains] != $::env(SCAN_CHAINS)} {
  fault "[dict size $chains] scan chains, not $::env(SCAN_CHAINS)"
}
# spare flops stay out of the chains; the spare check fails on one that is in a chain
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $members [$inst getName]]} {
    fault "scan flop [$inst getName] is in no chain"
  }
}
dict for {name cell} $members {
  if {[$block findInst $name] eq "NULL"} {
    fault "chain member $name is not in the layout"
  }
}
puts "scan chains [dict size $chains], members [dict size $members]"

if {$faults} {
  puts "floorplan and scan: $faults faults"
  exit 1
}
puts "floorplan and scan: pass"
