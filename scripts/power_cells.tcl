# the power of every standard cell by group, and the clock gates' banks, for power_ratio.tcl.
# Groups follow the instance report's classes; clock cells are found by walking clk and cfg_clk
# from their ports through buffers, inverters and gates, so that each clock buffer has a level
# (the clock buffers between it and the port, itself included).

# class of a cell by its master and the name that its stage gave it
proc power_class {cell} {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  if {[regexp {^(FILLER|DECAP)} $master]} { return fill_decap }
  # the spare modules: their leakage, and the clock pins of their gates
  if {[string match spare_* $name]} { return spare }
  if {[string match TAPCELL* $master]} { return taps }
  if {[string match ICG* $master]} {
    return [expr {[string match u_cg_* $name] ? "root_gate" : "inferred_gate"}]
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} { return flops }
  if {[string match hold* $name]} { return hold_buffers }
  if {[string match memory_clock* $name]} { return memory_clock_buffers }
  if {[regexp {^(clkbuf|clkload|clknet)} $name]} { return clock_buffers }
  if {[regexp {^(input|output|port_buffer)[0-9]*$} $name]} { return port_buffers }
  if {[regexp {^(rebuffer|split|load_slew|wire|max_length|max_cap)} $name]} { return repair_buffers }
  return logic
}

# clock level of each clock buffer and gate, from the clock ports
set ::clock_level [dict create]
foreach port {clk cfg_clk} {
  if {![llength [get_ports -quiet $port]]} continue
  set nets [list [list [port_net $port] 0]]
  while {[llength $nets]} {
    lassign [lindex $nets end] net level
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set next [expr {$level + 1}]
      } elseif {[regexp {^ICG} $master] && [get_property $pin lib_pin_name] eq "CLK"} {
        set next $level
      } else {
        continue
      }
      set name [get_full_name $cell]
      if {[dict exists $::clock_level $name]} continue
      dict set ::clock_level $name [list $port $next]
      foreach output [output_nets $cell] {
        lappend nets [list $output $next]
      }
    }
  }
}

# every standard cell: window, name, master, class, clock and level (- off the clock), internal,
# switching, leakage and total power in mW
proc cell_table {window} {
  foreach cell [get_cells *] {
    if {[get_property $cell is_memory]} continue
    set name [get_full_name $cell]
    set level "- -"
    if {[dict exists $::clock_level $name]} {
      set level [dict get $::clock_level $name]
    }
    set power [sta::instance_power $cell [sta::cmd_scene]]
    puts $::tables(cells) [format "%s %s %s %s %s %.6f %.6f %.6f %.6f" $window [string map {" " _} $name] \
                             [get_property $cell ref_name] [power_class $cell] $level \
                             {*}[lmap value $power {expr {$value * 1e3}}]]
  }
}

# each inferred gate: its master, the flops and buffers behind it, the load and slew at its output
proc bank_table {} {
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set name [get_full_name $gate]
    set kind [expr {[string match u_cg_* $name] ? "root_gate" : [string match spare_* $name] ? "spare_gate" : "inferred_gate"}]
    set pin [cell_pin $gate GCLK]
    set net [get_nets -of_objects $pin]
    set flops 0
    set buffers 0
    set gates 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set master [get_property [get_cells -of_objects $load] ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        incr flops
      } elseif {[regexp {^ICG} $master]} {
        incr gates
      } else {
        incr buffers
      }
    }
    set scene [sta::cmd_scene]
    puts $::tables(banks) [format "%s %s %s %d %d %d %.3f %.3f %.1f" [string map {" " _} $name] $kind [get_property $gate ref_name] \
                             $flops $buffers $gates [expr {[$net pin_capacitance $scene max] * 1e15}] \
                             [expr {[$net wire_capacitance $scene max] * 1e15}] [get_property $pin slew_max_rise]]
  }
}
