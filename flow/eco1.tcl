source flow/read_design.tcl
read_db $::env(BASE_RESULTS)/final.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/report_timing.tcl
source $platform/setRC.tcl
source $::env(PNR_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set prefix $::env(ECO_PREFIX)

# release timing
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_scenes eco1_before
set instances_before [llength [$block getInsts]]

proc is_fill {inst} {
  return [expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}]
}
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match $::prefix* $name]} {
      error "net $name is not in the layout"
    }
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name is not in the layout"
  }
  return $inst
}
# nets whose pins change lose their wires before routing
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

# gate or port at the root of a clock pin, through the tree buffers
proc gate_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}
# clock port behind the gates
proc port_root {iterm} {
  set root [gate_root $iterm]
  while {$root ne "" && [$::block findBTerm $root] eq "NULL"} {
    set root [gate_root [[$::block findInst $root] findITerm CLK]]
  }
  return $root
}

proc create_cell {name master pins} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net_name} $pins {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    touch $net
  }
  return $inst
}

global_route -start_incremental

# patch from the resynthesized netlist
set new_cells {}
set new_flops {}
set flop_roots [dict create]
set removed_cells {}
set reconnected 0
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  switch [lindex $line 0] {
    cell {
      lassign $line kind name master pins
      lappend new_cells [create_cell $name $master $pins]
    }
    flop {
      # the scan flop of the same drive and threshold voltage, as the scan stage swaps them
      lassign $line kind name master root pins
      if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        error "no scan flop for $master"
      }
      regsub {x1_} $::env(SCAN_FLOP)$vt "x${drive}_" scan_master
      set inst [create_cell $name $scan_master $pins]
      lappend new_cells $inst
      lappend new_flops $inst
      dict set flop_roots $name $root
    }
    connect {
      lassign $line kind name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      touch [$iterm getNet]
      $iterm disconnect
      set net [find_net $net_name]
      $iterm connect $net
      touch $net
      incr reconnected
    }
    remove {
      lassign $line kind name master
      set inst [find_inst $name]
      if {[[$inst getMaster] getName] ne $master} {
        error "$name is [[$inst getMaster] getName] in the layout, not $master"
      }
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend nets [$iterm getNet] }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
          dict unset touched [$net getName]
          odb::dbNet_destroy $net
        } else {
          touch $net
        }
      }
      lappend removed_cells $name
    }
  }
}
close $patch
puts "eco1 patch: [llength $new_cells] cells added, $reconnected inputs reconnected, [llength $removed_cells] cells removed"

# places at the centre of the pins that each new cell joins: the driver of each net it reads
# and the loads of each net it drives. Clock, scan enable and scan input are joined later.
proc neighbour_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} continue
      set neighbour [$other getInst]
      if {[dict exists $::estimate [$neighbour getName]]} {
        lappend points [dict get $::estimate [$neighbour getName]]
      } elseif {[$neighbour getPlacementStatus] ne "NONE"} {
        lappend points [center $neighbour]
      }
    }
    foreach term [$net getBTerms] {
      set box [[lindex [$term getBPins] 0] getBBox]
      lappend points [list [$box xCenter] [$box yCenter]]
    }
  }
  return $points
}
set estimate [dict create]
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set points [neighbour_points $inst]
    if {[llength $points] == 0} continue
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set estimate [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $estimate [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# fill and decap cells by row, as name and extent
proc fill_by_row {} {
  set rows [dict create]
  foreach inst [$::block getInsts] {
    if {[is_fill $inst]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$inst getName] [$box xMin] [$box xMax]]
    }
  }
  return $rows
}
proc overlapping_fill {rows box} {
  set found {}
  dict for {y fills} $rows {
    if {$y >= [$box yMax] || $y + $::row_height <= [$box yMin]} continue
    foreach fill $fills {
      lassign $fill name xmin xmax
      if {$xmin < [$box xMax] && [$box xMin] < $xmax && ![dict exists $::taken $name]} {
        lappend found $name
      }
    }
  }
  return $found
}
proc take_fill {name} {
  set fill [$::block findInst $name]
  dict set ::taken $name [list [[$fill getMaster] getName] {*}[$fill getLocation] [$fill getOrient] [$fill getPlacementStatus]]
  odb::dbInst_destroy $fill
}

# room for the new cells: the fill within a few microns of each place is taken out, every
# existing cell is locked, and only the new cells are legalized
set window [expr {3 * $units}]
set rows [fill_by_row]
set taken [dict create]
foreach inst $new_cells {
  set box [$inst getBBox]
  set area [odb::Rect]
  $area init [expr {[$box xMin] - $window}] [expr {[$box yMin] - 2 * $row_height}] \
    [expr {[$box xMax] + $window}] [expr {[$box yMax] + 2 * $row_height}]
  foreach name [overlapping_fill $rows $area] {
    take_fill $name
  }
}
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set status [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  dict set status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $status [$inst getName]]} {
    $inst setPlacementStatus [dict get $status [$inst getName]]
  }
}

# fill that does not meet a new cell goes back as it was, under its own name
set rows [fill_by_row]
foreach inst $new_cells {
  foreach name [overlapping_fill $rows [$inst getBBox]] {
    take_fill $name
  }
}
set removed_fill {}
dict for {name record} $taken {
  lassign $record master x y orient placement
  set fill [odb::dbInst_create $block [$db findMaster $master] $name]
  $fill setOrient $orient
  $fill setLocation $x $y
  $fill setPlacementStatus $placement
  set other [$fill getBBox]
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {[$other xMin] < [$box xMax] && [$box xMin] < [$other xMax] && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
      lappend removed_fill $name
      odb::dbInst_destroy $fill
      break
    }
  }
}
set fill_before [llength [lmap inst [$block getInsts] { if {[is_fill $inst]} { set inst } else continue }]]
filler_placement -prefix ${prefix}fill_ $::env(FILL_CELLS)
set fill_after [llength [lmap inst [$block getInsts] { if {[is_fill $inst]} { set inst } else continue }]]
set fill_added [expr {$fill_after - $fill_before}]
# start cells that the change takes out, for the frozen check
set removed_file [open $::env(RESULTS)/eco1_removed_fill.txt w]
puts $removed_file [join [lsort $removed_fill] "\n"]
close $removed_file
set removed_file [open $::env(RESULTS)/eco1_removed_cells.txt w]
puts $removed_file [join [lsort $removed_cells] "\n"]
close $removed_file
puts "eco1 fill: [llength $removed_fill] removed, $fill_added added"

# clock, scan enable and scan chain of the new flops
set flops_by_gate [dict create]
set flops_by_port [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $new_names [$inst getName]]} continue
  dict lappend flops_by_gate [gate_root [$inst findITerm CLK]] $inst
}
dict for {gate flops} $flops_by_gate {
  if {$gate eq ""} continue
  set port [expr {[$block findBTerm $gate] ne "NULL" ? $gate : [port_root [[$block findInst $gate] findITerm CLK]]}]
  dict lappend flops_by_port $port {*}$flops
}

proc nearest {inst candidates} {
  set best ""
  set place [center $inst]
  foreach candidate $candidates {
    set gap [distance $place [center $candidate]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $candidate]
    }
  }
  return [lindex $best 1]
}

# a link from one flop to the next of the same clock, with no buffer between
proc chain_next {flop} {
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set other [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$other getMaster] getName]]} {
      return $other
    }
  }
  return ""
}

set chain_file [open $::env(BASE_RESULTS)/scan_chains_cts.txt]
set chain_lines [split [string trimright [read $chain_file] "\n"] "\n"]
close $chain_file
foreach flop $new_flops {
  set name [$flop getName]
  set gate [dict get $flop_roots $name]
  if {![dict exists $flops_by_gate $gate]} {
    error "no register of the layout is clocked from $gate"
  }
  set neighbours [dict get $flops_by_gate $gate]
  if {[string match u_cfg.* $name]} {
    set neighbours [lmap other $neighbours { if {[string match u_cfg.* [$other getName]]} { set other } else continue }]
  }
  set leaf [nearest $flop $neighbours]
  set clock [[$leaf findITerm CLK] getNet]
  [$flop findITerm CLK] connect $clock
  touch $clock
  set enable [[$leaf findITerm SE] getNet]
  [$flop findITerm SE] connect $enable
  touch $enable

  # the chain takes the new flop after a flop of its own clock whose link goes to another
  # flop of that clock, never after a synchronizer's first stage. Neighbours on the same leaf
  # come first, so that neither new shift link meets a clock skew that breaks hold.
  set domain [port_root [$flop findITerm CLK]]
  set place [center $flop]
  set best ""
  foreach other [dict get $flops_by_port $domain] {
    if {[string match *.stage1* [$other getName]]} continue
    if {[string match u_cfg.* $name] && ![string match u_cfg.* [$other getName]]} continue
    set next [chain_next $other]
    if {$next eq "" || [port_root [$next findITerm CLK]] ne $domain} continue
    set skewed [expr {2 * ([[$other findITerm CLK] getNet] ne $clock) + ([[$next findITerm CLK] getNet] ne $clock)}]
    set cost [expr {$skewed * 1000000000 + [distance $place [center $other]]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $other]
    }
  }
  set previous [lindex $best 1]
  set next [chain_next $previous]
  set link [[$previous findITerm QN] getNet]
  [$flop findITerm SI] connect $link
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  touch $link
  touch [[$flop findITerm QN] getNet]
  puts "eco1 flop $name: clock [$clock getName], chain after [$previous getName]"

  # the chain description gains the flop after its predecessor
  set index -1
  for {set line 0} {$line < [llength $chain_lines]} {incr line} {
    if {[regexp {^  (\S+) } [lindex $chain_lines $line] -> element] && $element eq [$previous getName]} {
      set index $line
      break
    }
  }
  if {$index < 0} {
    error "[$previous getName] is not in the chain description"
  }
  set chain_lines [linsert $chain_lines [expr {$index + 1}] "  $name [[$flop getMaster] getName] $domain inverting"]
  for {set header $index} {![string match "chain *" [lindex $chain_lines $header]]} {incr header -1} {}
  regexp {^(.* )(\d+)$} [lindex $chain_lines $header] -> start length
  lset chain_lines $header "$start[expr {$length + 1}]"
}
set chain_file [open $::env(RESULTS)/scan_chains_cts.txt w]
puts $chain_file [join $chain_lines "\n"]
close $chain_file

global_connect
check_placement -verbose

# routes of the touched nets only
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco1 nets rerouted: [dict size $touched]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/eco1_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set antennas [check_antennas -report_file $::env(REPORTS)/eco1_antenna.rpt]
puts "antenna violations $antennas"

# timing after the change
extract_parasitics -for_timing
report_scenes eco1_after

# figures
set added [dict create]
foreach inst $new_cells {
  dict incr added [[$inst getMaster] getName]
}
puts "eco1 cells added: [llength $new_cells]"
dict for {master count} $added {
  puts [format "eco1   %-24s %d" $master $count]
}
puts "eco1 cells removed: [llength $removed_cells]"
puts "eco1 fill removed [llength $removed_fill], added $fill_added"
puts "eco1 instances before $instances_before, after [llength [$block getInsts]]"

write_db $::env(RESULTS)/eco.odb
