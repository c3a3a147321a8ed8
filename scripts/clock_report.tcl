source scripts/read_timed_layout.tcl
puts "clock report: $::env(CHECK_DB), parasitics $parasitics, SS"

# utilization counts cells and macros, without filler and decap
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%%: cells %.0f um2, macros %.0f um2, core %.0f um2, limit %s%%" \
  $utilization $cell_area $macro_area $core_area $::env(MAX_PLACED_UTILIZATION)]
if {$utilization > $::env(MAX_PLACED_UTILIZATION)} {
  fault "utilization [format %.1f $utilization]% is over $::env(MAX_PLACED_UTILIZATION)%"
}

# clock sinks: register clock pins, latches and memory clock pins, clock gates aside
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [get_pins -hierarchical *] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      if {![string match *clk [get_property $pin lib_pin_name]]} continue
    } elseif {![get_property $pin is_register_clock]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} continue
    lappend sinks $pin
  }
  return $sinks
}

proc summary {pins} {
  set arrivals [lsort -real [lmap pin $pins { get_property $pin arrival_max_rise }]]
  set total 0.0
  foreach arrival $arrivals {
    set total [expr {$total + $arrival}]
  }
  return [list [llength $arrivals] [lindex $arrivals 0] [expr {$total / [llength $arrivals]}] [lindex $arrivals end]]
}

puts [format "  %-8s %-10s %6s %9s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps skew_ps]
foreach clock {clk cfg_clk} {
  set period [get_property [get_clocks $clock] period]
  set latency_limit [expr {$period * $::env(CLOCK_LATENCY_SHARE) / 100.0}]
  set skew_limit [expr {$period * $::env(CLOCK_SKEW_SHARE) / 100.0}]
  set registers {}
  set memories {}
  set unclocked 0
  foreach pin [clock_sinks $clock] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[string match scan_lockup* [$inst getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > $period} {
      incr unclocked
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend memories $pin
    } else {
      lappend registers $pin
    }
  }
  if {$unclocked} {
    fault "$clock: $unclocked register clock pins have no arrival"
  }
  if {[llength $registers] == 0} {
    fault "$clock: no register clock pins found"
    continue
  }
  foreach {kind pins} [list registers $registers memories $memories] {
    if {[llength $pins] == 0} continue
    lassign [summary $pins] count minimum mean maximum
    set skew [expr {$maximum - $minimum}]
    puts [format "  %-8s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock $kind $count $minimum $mean $maximum $skew]
    set mean_arrival($clock,$kind) $mean
    if {$maximum > $latency_limit} {
      fault "$clock $kind: insertion delay [format %.1f $maximum] ps is over [format %.1f $latency_limit] ps"
    }
    if {$kind eq "registers" && $skew > $skew_limit} {
      fault "$clock registers: skew [format %.1f $skew] ps is over [format %.1f $skew_limit] ps"
    }
  }
}

# each memory clock pin's lead on the mean clk register, held to a tolerance where one is set
set lead_target [expr {[info exists ::env(MEMORY_CLOCK_LEAD)] ? $::env(MEMORY_CLOCK_LEAD) : ""}]
set lead_tolerance [expr {[info exists ::env(MEMORY_CLOCK_LEAD_TOLERANCE)] ? $::env(MEMORY_CLOCK_LEAD_TOLERANCE) : ""}]
if {[info exists mean_arrival(clk,registers)]} {
  set leads {}
  puts [format "  %-32s %9s %9s" memory_clock_pin clock_ps lead_ps]
  foreach pin [clock_sinks clk] {
    if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
    set lead [expr {$mean_arrival(clk,registers) - [get_property $pin arrival_max_rise]}]
    lappend leads $lead
    puts [format "  %-32s %9.1f %9.1f" [get_full_name $pin] [get_property $pin arrival_max_rise] $lead]
    if {$lead_tolerance ne "" && abs($lead - $lead_target) > $lead_tolerance} {
      fault "memory clock [get_full_name $pin]: lead [format %.1f $lead] ps lies outside $lead_target +- $lead_tolerance ps"
    }
  }
  if {[llength $leads]} {
    set leads [lsort -real $leads]
    puts [format "clock leads of the memories %.1f to %.1f ps%s" [lindex $leads 0] [lindex $leads end] \
      [expr {$lead_tolerance ne "" ? ", target $lead_target +- $lead_tolerance ps" : ""}]]
  }
}

# each memory's clock arrival against its worst paths at SS
puts [format "  %-24s %9s %12s %12s %12s" memory clock_ps write_setup read_setup input_hold]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set clock_pins [get_pins -quiet $name/*clk]
  set inputs [get_pins -quiet $name/* -filter "direction == input"]
  set arrival [tcl::mathfunc::max {*}[lmap pin $clock_pins { get_property $pin arrival_max_rise }]]
  set slacks {}
  foreach {delay option pins} [list max -to $inputs max -from $clock_pins min -to $inputs] {
    set ends [find_timing_paths -path_delay $delay $option $pins -group_path_count 1]
    lappend slacks [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
  }
  puts [format "  %-24s %9.1f %12s %12s %12s" $name $arrival {*}$slacks]
}

if {$faults} {
  puts "clock report: $faults faults"
  exit 1
}
puts "CLOCK REPORT PASS"
