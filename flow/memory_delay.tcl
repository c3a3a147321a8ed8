# delay cells at the memory clock pins that the routed trim leaves early: where a pin's lead on
# the mean clk register still lies more than half of MEMORY_CLOCK_LEAD_TOLERANCE past
# MEMORY_CLOCK_LEAD once the buffer at its pin is the weakest of MEMORY_CLOCK_ROUTED_TRIM, a cell
# of MEMORY_CLOCK_DELAY_CELLS goes between that buffer and the pin, up to
# MEMORY_CLOCK_DELAY_STEPS cells in a row. Each cell is the one of the list that brings the lead
# nearest MEMORY_CLOCK_LEAD. The early feed stays where the tree stage put it, and no register's
# clock changes. Uses the procedures of flow/memory_lead.tcl; the caller places the new cells and
# routes their nets.

proc delay_memory_clocks {iterms} {
  set half [expr {$::env(MEMORY_CLOCK_LEAD_TOLERANCE) / 2.0}]
  set aim $::env(MEMORY_CLOCK_LEAD)
  set mean [lead_register_mean]
  set block [ord::get_db_block]
  set inserted 0
  foreach iterm $iterms {
    set name [lead_pin_name $iterm]
    for {set step 0} {$step < $::env(MEMORY_CLOCK_DELAY_STEPS)} {incr step} {
      set lead [expr {$mean - [lead_arrival $iterm]}]
      if {$lead <= $aim + $half} break
      # the cell stands where the cell that drives the pin stands; placement moves it to a free site
      set driver [lead_driver $iterm]
      lassign [$driver getLocation] x y
      set units [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell [lindex $::env(MEMORY_CLOCK_DELAY_CELLS) 0] -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name memory_clock_delay -net_name memory_clock_delay_net
      set cell [lead_driver $iterm]
      set best ""
      foreach master $::env(MEMORY_CLOCK_DELAY_CELLS) {
        $cell swapMaster [[ord::get_db] findMaster $master]
        set miss [expr {abs($mean - [lead_arrival $iterm] - $aim)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $master]
        }
      }
      $cell swapMaster [[ord::get_db] findMaster [lindex $best 1]]
      incr inserted
      puts [format "memory delay %s: %s %s, lead %.1f ps (estimated)" $name [$cell getName] [lindex $best 1] \
        [expr {$mean - [lead_arrival $iterm]}]]
    }
  }
  return $inserted
}
