# the spare modules of a layout against the listing of the stage that placed them: each module
# where that stage put it, every spare input on its own module's tie cells (the gate's clock pin
# on the clock tree, the flops' clock pins behind their gate), no load on a spare output but the
# gate's flops, no spare flop in a scan chain, and every standard cell within the reach of a
# module's centre
source scripts/read_layout.tcl
puts "spare check: $::env(LAYOUT_DEF) against $::env(SPARE_LIST) and $::env(CHAIN_FILE)"
set reach $::env(SPARE_REACH)
set capacity_distance $::env(SPARE_CAPACITY_DISTANCE)

# the stage's listing: modules and the place of each cell
set listed {}
set module_of {}
set module ""
set file [open $::env(SPARE_LIST)]
set line_number 0
while {[gets $file line] >= 0} {
  incr line_number
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  if {[regexp {^module (\d+) (\S+) (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> module reason orient x y]} {
    dict set listed $module [dict create orient $orient cells {}]
  } elseif {$module ne "" && [regexp {^  (\S+) (\S+) ([-0-9.]+) ([-0-9.]+)$} $line -> name master x y]} {
    dict with listed $module { lappend cells [list $name $master $x $y] }
    dict set module_of $name $module
  } else {
    close $file
    error "$::env(SPARE_LIST) line $line_number: not a module or cell line"
  }
}
close $file
if {[dict size $listed] == 0} {
  error "$::env(SPARE_LIST) lists no modules"
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}
# the inputs that a net reaches through buffers and inverters
proc reached_inputs {net} {
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] && ![string match spare_* [$inst getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend inputs {*}[reached_inputs [$output getNet]]
        }
      }
    } else {
      lappend inputs $iterm
    }
  }
  return $inputs
}
# the spare clock gate, if any, behind a pin through buffers and inverters
proc gate_behind {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    if {![is_buffer $inst]} { return "" }
    set net [[lindex [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }] 0] getNet]
  }
  return ""
}

# every spare cell of the layout is listed, in its place, fixed, with its connections
set found {}
set by_master {}
set module_centres {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {![dict exists $module_of $name]} {
    fault "$name is not in the spare stage's listing"
    continue
  }
  dict set found $name 1
  set module [dict get $module_of $name]
  set master [[$inst getMaster] getName]
  dict incr by_master $master
  set entry [lsearch -inline -index 0 [dict get $listed $module cells] $name]
  lassign $entry - listed_master x y
  lassign [$inst getLocation] ix iy
  if {$master ne $listed_master} {
    fault "$name is $master, listed as $listed_master"
  }
  if {$ix != round($x * $units) || $iy != round($y * $units) || [$inst getOrient] ne [dict get $listed $module orient]} {
    fault [format "%s moved from %.3f %.3f %s to %.3f %.3f %s" $name $x $y [dict get $listed $module orient] \
      [expr {double($ix) / $units}] [expr {double($iy) / $units}] [$inst getOrient]]
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
    fault "$name is not fixed ([$inst getPlacementStatus])"
  }
  set box [$inst getBBox]
  dict lappend module_centres $module [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  set is_gate [string match ICG* $master]
  set is_flop [expr {[[$inst getMaster] isSequential] && !$is_gate}]
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal]} {
      if {$net eq "NULL"} {
        fault "[pin_name $iterm] floats"
        continue
      }
      if {$is_gate && $pin eq "CLK"} {
        # the gate's clock comes from the design's clock tree
        set driver [driver_of $net]
        if {$driver eq "" || [string match spare_* [[$driver getInst] getName]]} {
          fault "[pin_name $iterm] has no clock from the design"
        }
      } elseif {$is_flop && $pin eq "CLK"} {
        if {[gate_behind $iterm] ne "spare_${module}_icg"} {
          fault "[pin_name $iterm] is not clocked by spare_${module}_icg"
        }
      } else {
        set driver [driver_of $net]
        if {$driver eq "" || [[$driver getInst] getName] ni [list spare_${module}_tielo spare_${module}_tiehi]} {
          fault "[pin_name $iterm] is not tied by its module's tie cells (net [$net getName])"
        }
      }
    } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
      set loads [reached_inputs $net]
      if {[string match TIE* $master]} {
        foreach load $loads {
          if {[dict exists $module_of [[$load getInst] getName]] && [dict get $module_of [[$load getInst] getName]] eq $module} continue
          fault "[pin_name $iterm] ties [pin_name $load], outside its module"
        }
      } elseif {$is_gate} {
        set flops {}
        foreach load $loads {
          set load_name [[$load getInst] getName]
          if {[regexp "^spare_${module}_dff\\d+\$" $load_name] && [[$load getMTerm] getName] eq "CLK"} {
            lappend flops $load_name
          } else {
            fault "[pin_name $iterm] drives [pin_name $load], not one of its module's flops"
          }
        }
        set module_flops [llength [lsearch -all -index 1 [dict get $listed $module cells] SDF*]]
        if {[llength [lsort -unique $flops]] != $module_flops} {
          fault "[pin_name $iterm] clocks [llength [lsort -unique $flops]] of its module's $module_flops flops"
        }
      } else {
        foreach load [$net getITerms] {
          if {$load eq $iterm} continue
          fault "[pin_name $iterm] drives [pin_name $load]: a spare output stays open"
        }
        if {[llength [$net getBTerms]]} {
          fault "[pin_name $iterm] drives a port: a spare output stays open"
        }
      }
    }
  }
}
dict for {module entry} $listed {
  foreach cell [dict get $entry cells] {
    if {![dict exists $found [lindex $cell 0]]} {
      fault "[lindex $cell 0] of module $module is missing from the layout"
    }
  }
}

# no spare flop in a scan chain
set chains [open $::env(CHAIN_FILE)]
set chain_flops 0
while {[gets $chains line] >= 0} {
  if {[regexp {^  (\S+) } $line -> name]} {
    incr chain_flops
    if {[string match spare_* $name]} {
      fault "$name is in a scan chain"
    }
  }
}
close $chains
if {$chain_flops == 0} {
  fault "$::env(CHAIN_FILE) lists no chain element"
}

# reach: x plus y from each standard cell's centre to the nearest module's centre, and how many
# modules lie within the capacity distance
set centres {}
dict for {module boxes} $module_centres {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  lappend centres [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}
set reach_dbu [expr {$reach * $units}]
set capacity_dbu [expr {$capacity_distance * $units}]
set worst 0
set worst_cell ""
set cells 0
set fewest ""
set capacity_counts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock] || [string match spare_* [$inst getName]] || [regexp {^(FILLER|DECAP|TAPCELL)} $cell]} continue
  incr cells
  set box [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set nearest ""
  set within 0
  foreach centre $centres {
    lassign $centre mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    if {$distance <= $capacity_dbu} { incr within }
  }
  if {$nearest eq ""} {
    fault "no spare module in the layout"
    break
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_cell [$inst getName]
  }
  dict incr capacity_counts [expr {min($within, 4)}]
  if {$nearest > $reach_dbu} {
    fault [format "%s lies %.2f um from the nearest spare module, beyond %s um" [$inst getName] [expr {$nearest / $units}] $reach]
  }
}
if {$cells == 0} {
  fault "no standard cell in the layout"
}

puts "spare modules: [dict size $listed], cells [dict size $found]"
foreach master [lsort [dict keys $by_master]] {
  puts [format "  %-22s %5d" $master [dict get $by_master $master]]
}
puts "chain elements read: $chain_flops"
puts [format "reach: %d standard cells, the furthest %s at %.2f um from a module's centre (bound %s um)" \
  $cells $worst_cell [expr {$worst / $units}] $reach]
foreach count [lsort -integer [dict keys $capacity_counts]] {
  puts [format "  cells with %s module%s within %s um: %d" [expr {$count == 4 ? "4 or more" : $count}] \
    [expr {$count == 1 ? "" : "s"}] $capacity_distance [dict get $capacity_counts $count]]
}
if {$faults} {
  puts "SPARE CHECK FAIL: $faults faults"
  exit 1
}
puts "SPARE CHECK PASS"
