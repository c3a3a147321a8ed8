source flow/read_design.tcl
read_db $::env(RESULTS)/place.odb
source flow/scenes.tcl
source flow/report_timing.tcl
source $platform/setRC.tcl
source $::env(PNR_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the register that drives a pin, through buffers and inverters
proc driving_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    set inputs [lmap pin [$inst getITerms] { if {[$pin isInputSignal]} { set pin } else continue }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# a buffer at every port that switches, so that no port meets logic directly. A scan output
# shares its net with the logic that the chain's last flop drives. Inputs under case analysis
# are left out by buffer_ports.
buffer_ports -inputs -outputs
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getName] in {clk cfg_clk}} continue
  set buffered 1
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 0 }
  }
  if {!$buffered} {
    insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] -buffer_name port_buffer -net_name port_buffer_net
  }
}

# root clock gates in a row beside the clock pin, each enable register one row above its gate
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
set pin_box [$clock_pin getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_gates [lsort [lmap inst [$block getInsts] {
  if {[string match u_cg_*.u_icg [$inst getName]]} { set inst } else continue
}]]
if {[llength $root_gates] == 0} {
  error "no root clock gates u_cg_*"
}
set pitch [expr {round($::env(ROOT_GATE_PITCH) * $units)}]
set x [expr {[$pin_box xCenter] - [llength $root_gates] * $pitch / 2}]
set y [expr {[[$block getCoreArea] yMin] + 2 * $row_height}]
set root_cells {}
foreach gate $root_gates {
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set enable [driving_register [$gate findITerm ENA]]
  if {$enable eq ""} {
    error "no enable register found for [$gate getName]"
  }
  $enable setLocation $x [expr {$y + $row_height}]
  $enable setPlacementStatus PLACED
  puts "root gate [$gate getName] enable [$enable getName]"
  lappend root_cells $gate $enable
  incr x $pitch
}
detailed_placement

# the tree builder would move the gates towards their registers
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}

# memory clock pins off the tree while it is built, or the builder gives the memories a tree of
# their own that clocks them far ahead of the registers
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend memory_clocks $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# a build may keep the spare gates off the tree while it is built, and join each to the nearest
# leaf of its root gate's branch afterwards, so that the builder balances no spare sink
set spare_clocks {}
if {[info exists ::env(SPARE_CLOCK_AFTER_TREE)] && $::env(SPARE_CLOCK_AFTER_TREE)} {
  foreach inst [$block getInsts] {
    if {![string match spare_*_icg [$inst getName]]} continue
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL"} {
      error "spare gate [$inst getName] has no clock"
    }
    lappend spare_clocks $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# tree
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
# a build may add options of its own, such as a slew aim or a cluster size
set cts_options [expr {[info exists ::env(CTS_OPTIONS)] ? $::env(CTS_OPTIONS) : ""}]
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -max_skew $::env(CTS_MAX_SKEW) {*}$cts_options

# clock arrivals on the built tree, at the slow corner
estimate_parasitics -placement
proc arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {![string is double -strict $arrival]} { return "" }
  return $arrival
}
proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# mean arrival at the register clock pins of clk
set total 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} continue
  # spare flops never switch and stay out of the mean that sets the memories' lead
  if {[string match spare_* [$inst getName]]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set clocks [get_property [get_pins [pin_name $pin]] clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} continue
  set value [arrival [pin_name $pin]]
  if {$value eq ""} continue
  set total [expr {$total + $value}]
  incr count
}
set register_mean [expr {$total / $count}]
puts [format "clk registers: %d, mean arrival %.1f ps" $count $register_mean]

# each memory clock pin gets a buffer beside it, and a second one at the tree net that feeds
# it, so that the long wire stays off the tree. The feeding net is chosen by its arrival, so
# that the memory is clocked MEMORY_CLOCK_LEAD ahead of the mean register, and taken a level
# up while the pin is still late. The early clock eases the 50 ps hold that the memories ask
# at their inputs and gives the read paths the time.
proc tree_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![is_clock_buffer $inst] || [string match memory_clock* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
  return $nets
}
# a build may aim the feeds at a lead of its own, on the side that later stages pull back from
set feed_lead [expr {[info exists ::env(MEMORY_CLOCK_FEED_LEAD)] ? $::env(MEMORY_CLOCK_FEED_LEAD) : $::env(MEMORY_CLOCK_LEAD)}]
set target [expr {$register_mean - $feed_lead}]
set halo [expr {round($::env(MACRO_HALO) * $units)}]
set feeds_on [dict create]
set memory_buffers {}
foreach {iterm root} $memory_clocks {
  # the buffer stands in the first row south of the macro, at its clock pin
  lassign [$iterm getAvgXY] found spot_x spot_y
  set spot_y [expr {[[[$iterm getInst] getBBox] yMin] - $halo - $row_height}]

  # the wire costs about 0.4 ps a micron on top of the two buffers
  set best ""
  foreach net [tree_nets $root] {
    set driver [driver_pin $net]
    if {$driver eq "" || ([dict exists $feeds_on [$net getName]] && [dict get $feeds_on [$net getName]] >= 2)} continue
    set value [arrival [pin_name $driver]]
    if {$value eq ""} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {double(abs($x - $spot_x) + abs($y - $spot_y)) / $units}]
    set miss [expr {abs($value + $::env(MEMORY_CLOCK_PATH) + 0.4 * $distance - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
      set best [list $miss $net $x $y]
    }
  }
  if {$best eq ""} {
    error "no tree net can feed [pin_name $iterm]"
  }
  lassign $best miss feed feed_x feed_y
  dict incr feeds_on [$feed getName]
  $iterm connect $feed
  set name [pin_name $iterm]
  insert_buffer -buffer_cell $::env(MEMORY_CLOCK_BUFFER) -load_pins [get_pins $name] \
    -location [list [expr {double($spot_x) / $units}] [expr {double($spot_y) / $units}]] \
    -buffer_name memory_clock -net_name memory_clock_net
  set buffer_input ""
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal]} { set buffer_input [[$pin getInst] findITerm A] }
  }
  insert_buffer -buffer_cell $::env(MEMORY_CLOCK_BUFFER) -load_pins [get_pins [pin_name $buffer_input]] \
    -location [list [expr {double($feed_x) / $units}] [expr {double($feed_y) / $units}]] \
    -buffer_name memory_clock_feed -net_name memory_clock_feed_net
  set feed_input [[driver_pin [$buffer_input getNet]] getInst]
  set feed_input [$feed_input findITerm A]
  estimate_parasitics -placement
  for {set step 0} {$step < 3 && [arrival $name] > $target + 10} {incr step} {
    set driver [driver_pin [$feed_input getNet]]
    if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} break
    set parent [[[$driver getInst] findITerm A] getNet]
    $feed_input disconnect
    $feed_input connect $parent
    estimate_parasitics -placement
  }
  lappend memory_buffers $iterm
  puts [format "memory clock %s: fed from %s, arrival %.1f ps" $name [[$feed_input getNet] getName] [arrival $name]]
}
foreach {iterm root} $spare_clocks {
  lassign [$iterm getAvgXY] found spot_x spot_y
  set best ""
  foreach net [tree_nets $root] {
    set leaf 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && ![is_clock_buffer [$load getInst]]} { set leaf 1 }
    }
    set driver [driver_pin $net]
    if {!$leaf || $driver eq ""} continue
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $spot_x) + abs($y - $spot_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  if {$best eq ""} {
    error "no leaf of [$root getName] for [pin_name $iterm]"
  }
  $iterm connect [lindex $best 1]
}
if {[llength $spare_clocks]} {
  puts "spare gates joined to the nearest leaf of their root gate's branch: [expr {[llength $spare_clocks] / 2}]"
}
detailed_placement
estimate_parasitics -placement

# a build may move a memory's feed up the tree, a level at a time, while the placed buffers
# leave its clock later than half the tolerance past the aim; a level that would clock it more
# than the whole tolerance early, which no weaker buffer brings back, is taken back
if {[info exists ::env(MEMORY_CLOCK_LATE_STEPS)]} {
  set tolerance $::env(MEMORY_CLOCK_LEAD_TOLERANCE)
  foreach iterm $memory_buffers {
    set name [pin_name $iterm]
    set buffer [[driver_pin [$iterm getNet]] getInst]
    set feed_input [[[driver_pin [[$buffer findITerm A] getNet]] getInst] findITerm A]
    for {set step 0} {$step < $::env(MEMORY_CLOCK_LATE_STEPS) && [arrival $name] > $target + $tolerance / 2.0} {incr step} {
      set driver [driver_pin [$feed_input getNet]]
      if {$driver eq "" || ![is_clock_buffer [$driver getInst]]} break
      set net [$feed_input getNet]
      $feed_input disconnect
      $feed_input connect [[[$driver getInst] findITerm A] getNet]
      estimate_parasitics -placement
      if {[arrival $name] < $target - $tolerance} {
        $feed_input disconnect
        $feed_input connect $net
        estimate_parasitics -placement
        puts [format "memory clock %s: late, stays on %s, arrival %.1f ps" $name [$net getName] [arrival $name]]
        break
      }
      puts [format "memory clock %s: late, fed from %s, arrival %.1f ps" $name [[$feed_input getNet] getName] [arrival $name]]
    }
  }
}

# with a tolerance on the lead, a memory clocked too early gets a weaker buffer at its pin, one
# step at a time, until it lies within half the tolerance
if {[info exists ::env(MEMORY_CLOCK_LEAD_TOLERANCE)]} {
  set tolerance $::env(MEMORY_CLOCK_LEAD_TOLERANCE)
  foreach iterm $memory_buffers {
    set name [pin_name $iterm]
    set buffer [[driver_pin [$iterm getNet]] getInst]
    foreach cell $::env(MEMORY_CLOCK_TRIM_BUFFERS) {
      if {[arrival $name] >= $target - $tolerance / 2.0} break
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
foreach iterm $memory_buffers {
  set name [pin_name $iterm]
  puts [format "memory clock %s: arrival %.1f ps, lead %.1f ps, aim %.1f ps, buffer %s" $name [arrival $name] \
    [expr {$register_mean - [arrival $name]}] $target [[[[driver_pin [$iterm getNet]] getInst] getMaster] getName]]
}

# port budgets follow the tree
set ::clock_tree_built 1
foreach mode {func shift} {
  set_mode $mode
  read_sdc [mode_sdc $mode]
}
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_scenes cts_built

# scan chains, now that the clock arrivals are known. Within each run of SCAN_REORDER_RUN
# neighbouring flops of one clock, the latest clock comes first, so that a shift link within
# the run never captures later than it launches, and only the link between runs may need a
# hold buffer.
proc scan_input {inst} {
  if {[string match scan_lockup* [$inst getName]]} { return [$inst findITerm D] }
  return [$inst findITerm SI]
}
proc scan_output {inst} {
  if {[string match scan_lockup* [$inst getName]]} { return [$inst findITerm Q] }
  return [$inst findITerm QN]
}
# the scan input or lockup latch on a net, else the port buffer that drives scan_out
proc next_in_chain {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} { return [list element $inst] }
    if {[string match scan_lockup* [$inst getName]] && [[$iterm getMTerm] getName] eq "D"} { return [list element $inst] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![is_clock_buffer [$iterm getInst]]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    foreach term [$output getBTerms] {
      if {[string match scan_out* [$term getName]]} { return [list end $iterm] }
    }
    set next [next_in_chain $output]
    if {[lindex $next 0] ne "none"} { return $next }
  }
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} { return [list end $term] }
  }
  return none
}
proc clock_of {inst} {
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  return [get_name [lindex $clocks 0]]
}

set chain_file [open $::env(RESULTS)/scan_chains_cts.txt w]
set reordered 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  # the chain as stitched: elements from scan_in to scan_out
  set head [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net $head
  set elements {}
  while 1 {
    set next [next_in_chain $net]
    if {[lindex $next 0] ne "element"} break
    set inst [lindex $next 1]
    if {[llength $elements] == 0} { set head [[scan_input $inst] getNet] }
    lappend elements $inst
    set net [[scan_output $inst] getNet]
  }
  if {[lindex $next 0] ne "end"} {
    error "chain $chain does not reach scan_out\[$chain\]"
  }
  set tail [lindex $next 1]

  # units: a synchronizer's first stage stays followed by its second
  set units {}
  foreach inst $elements {
    if {[llength $units] && [regexp {^(.*)\.stage2} [$inst getName]] && [regexp {^(.*)\.stage1} [[lindex $units end 0] getName] -> wrapper] \
        && [string first "$wrapper.stage2" [$inst getName]] == 0} {
      lset units end [concat [lindex $units end] $inst]
    } else {
      lappend units [list $inst]
    }
  }

  # runs of one clock between lockup latches, cut every SCAN_REORDER_RUN units
  set order {}
  set run {}
  set run_clock ""
  foreach unit [concat $units [list END]] {
    set flush 0
    if {$unit eq "END"} {
      set flush 1
    } else {
      set first [lindex $unit 0]
      set clock [expr {[string match scan_lockup* [$first getName]] ? "lockup" : [clock_of $first]}]
      if {$clock ne $run_clock || $clock eq "lockup" || [llength $run] >= $::env(SCAN_REORDER_RUN)} { set flush 1 }
    }
    if {$flush && [llength $run]} {
      set keyed [lmap item $run { list [arrival [[lindex $item 0] getName]/CLK] $item }]
      foreach item [lsort -real -decreasing -index 0 $keyed] {
        lappend order {*}[lindex $item 1]
      }
      set run {}
    }
    if {$unit eq "END"} break
    if {$clock eq "lockup"} {
      lappend order {*}$unit
      set run_clock ""
    } else {
      lappend run $unit
      set run_clock $clock
    }
  }
  if {[llength $order] != [llength $elements]} {
    error "chain $chain: reordering lost elements"
  }

  # stitch in the new order
  set previous $head
  foreach inst $order {
    set input [scan_input $inst]
    if {[$input getNet] ne $previous} {
      $input disconnect
      $input connect $previous
      incr reordered
    }
    set previous [[scan_output $inst] getNet]
  }
  if {[$tail getNet] ne $previous} {
    $tail disconnect
    $tail connect $previous
  }

  set flops [llength [lmap inst $order { if {[string match scan_lockup* [$inst getName]]} continue else { set inst } }]]
  puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] $flops"
  set previous_clock ""
  foreach inst $order {
    if {[string match scan_lockup* [$inst getName]]} {
      puts $chain_file "  [$inst getName] [[$inst getMaster] getName] $previous_clock lockup"
    } else {
      set previous_clock [clock_of $inst]
      puts $chain_file "  [$inst getName] [[$inst getMaster] getName] $previous_clock inverting"
    }
  }
}
close $chain_file
puts "scan links moved to a new order: $reordered"
estimate_parasitics -placement

# scan_en reaches every scan flop and is held by case analysis in both modes, and only
# -case_ports gives it a buffer tree
repair_design -case_ports
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_scenes cts

write_db $::env(RESULTS)/cts.odb
write_verilog $::env(RESULTS)/cts.v
write_def $::env(RESULTS)/cts.def
