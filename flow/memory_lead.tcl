# the memories' clock lead on the routed tree: the mean clk register arrival less each memory
# clock pin's, at the slow corner, held to MEMORY_CLOCK_LEAD within half of
# MEMORY_CLOCK_LEAD_TOLERANCE: a weaker buffer at the pin of an early memory, a feed a level up
# the tree for a late one. MEMORY_CLOCK_ROUTED_TRIM lists the buffers from the weakest to the
# strongest.

proc lead_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc lead_arrival {iterm} {
  set arrival [get_property [get_pins [lead_pin_name $iterm]] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [lead_pin_name $iterm]"
  }
  return $arrival
}

proc lead_driver {iterm} {
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal]} { return [$pin getInst] }
  }
  error "no driver of [lead_pin_name $iterm]"
}

# mean arrival at the clk registers, clock gates and memories aside
proc lead_register_mean {} {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} continue
    if {[string match scan_lockup* [$inst getName]] || [string match spare_* [$inst getName]]} continue
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    set clocks [get_property [get_pins [lead_pin_name $pin]] clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne "clk"} continue
    set total [expr {$total + [lead_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    error "no clk registers found"
  }
  return [expr {$total / $count}]
}

proc lead_memory_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match *clk [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# the memory clock pins whose lead lies outside half the tolerance
proc memory_lead_misses {} {
  set mean [lead_register_mean]
  set half [expr {$::env(MEMORY_CLOCK_LEAD_TOLERANCE) / 2.0}]
  set misses {}
  foreach iterm [lead_memory_pins] {
    set lead [expr {$mean - [lead_arrival $iterm]}]
    set miss [expr {abs($lead - $::env(MEMORY_CLOCK_LEAD)) > $half}]
    puts [format "memory lead %s: %.1f ps%s" [lead_pin_name $iterm] $lead [expr {$miss ? ", outside $::env(MEMORY_CLOCK_LEAD) +- $half" : ""}]]
    if {$miss} { lappend misses $iterm }
  }
  return $misses
}

# one size weaker while early, until the lead lies within half the tolerance or the ladder ends;
# a late pin's feed buffer moves up the tree by a level, and both nets that it leaves and joins
# are routed again (::lead_rerouted_nets)
set ::lead_rerouted_nets {}
proc trim_memory_leads {iterms} {
  set ladder $::env(MEMORY_CLOCK_ROUTED_TRIM)
  set half [expr {$::env(MEMORY_CLOCK_LEAD_TOLERANCE) / 2.0}]
  set mean [lead_register_mean]
  foreach iterm $iterms {
    set buffer [lead_driver $iterm]
    set feed [lead_driver [$buffer findITerm A]]
    set lead [expr {$mean - [lead_arrival $iterm]}]
    if {$lead < $::env(MEMORY_CLOCK_LEAD) - $half} {
      set feed_input [$feed findITerm A]
      set driver [lead_driver $feed_input]
      if {[string match memory_clock* [$feed getName]] && [string match BUF* [[$driver getMaster] getName]]} {
        set old_net [$feed_input getNet]
        set new_net [[$driver findITerm A] getNet]
        $feed_input disconnect
        $feed_input connect $new_net
        lappend ::lead_rerouted_nets $old_net $new_net
      }
    }
    for {set step 0} {$step < [llength $ladder]} {incr step} {
      set lead [expr {$mean - [lead_arrival $iterm]}]
      if {$lead <= $::env(MEMORY_CLOCK_LEAD) + $half} break
      set index [lsearch -exact $ladder [[$buffer getMaster] getName]]
      if {$index < 0} {
        error "[$buffer getName] is a [[$buffer getMaster] getName], which MEMORY_CLOCK_ROUTED_TRIM does not list"
      }
      if {$index == 0} break
      $buffer swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index - 1}]]]
    }
    puts [format "memory lead %s: %.1f ps after the trim (estimated), buffer %s, fed from %s" [lead_pin_name $iterm] \
      [expr {$mean - [lead_arrival $iterm]}] [[$buffer getMaster] getName] [[[$feed findITerm A] getNet] getName]]
  }
}
