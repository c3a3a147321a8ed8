source flow/read_design.tcl
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
source flow/scenes.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set block [ord::get_db_block]
set faults 0
puts "hold classes: $::env(CHECK_DB), hold buffers taken out, margin $::env(HOLD_SLACK_MARGIN) ps"

# the endpoints as the hold repair of the clock tree stage found them
set buffers [lmap inst [$block getInsts] { if {[string match hold* [$inst getName]]} { $inst getName } else continue }]
if {[llength $buffers]} {
  remove_buffers {*}$buffers
}
puts "hold buffers taken out: [llength $buffers]"
estimate_parasitics -placement

proc is_port {name} {
  return [expr {[llength [get_ports -quiet $name]] > 0}]
}
proc clock_of_pin {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} { return "" }
  return [get_name [lindex $clocks 0]]
}

# class of each endpoint within the margin, and the modes in which it is
set modes [dict create]
set worst [dict create]
foreach scene $::scenes {
  set mode [lindex [split $scene _] 0]
  foreach end [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $::env(HOLD_SLACK_MARGIN)] {
    set pin [$end pin]
    set pin_name [get_full_name $pin]
    set start [get_property $end startpoint]
    set start_name [get_full_name $start]
    if {[is_port $pin_name]} {
      set class "output port"
    } elseif {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set class "memory input"
    } elseif {[string match */SI $pin_name]} {
      set class "shift link"
    } elseif {[is_port $start_name]} {
      set class [expr {[string match */RESETN $pin_name] ? "reset from port" : "register from input port"}]
    } else {
      set launch [clock_of_pin [get_pins [file dirname $start_name]/CLK]]
      set capture [clock_of_pin [get_pins [file dirname $pin_name]/CLK]]
      set class [expr {$launch ne $capture ? "register, $launch to $capture" : "register from register"}]
    }
    dict set modes "$class|$pin_name" $mode 1
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
      dict set worst $class $slack
    }
  }
}
set table [dict create]
dict for {key found} $modes {
  set class [lindex [split $key |] 0]
  set where [join [lsort [dict keys $found]] " and "]
  dict incr table "$class|$where"
}
puts [format "  %-30s %-15s %9s %8s" class modes endpoints worst_ps]
foreach key [lsort [dict keys $table]] {
  lassign [split $key |] class where
  puts [format "  %-30s %-15s %9d %8.1f" $class $where [dict get $table $key] [dict get $worst $class]]
}
if {[dict size $table] == 0} {
  puts "FAULT: no endpoint within the margin"
  incr faults
}
puts [expr {$faults ? "HOLD CLASSES FAIL" : "HOLD CLASSES DONE"}]
exit [expr {$faults ? 1 : 0}]
