# leakage at SS, the slow corner of the flow's libraries, by threshold voltage: the SLVT cells'
# share of it before and after a power recovery
source flow/read_design.tcl
read_def $::env(LAYOUT_DEF)
puts "slvt leakage: $::env(LAYOUT_DEF), SS libraries of the flow"

set leakage [dict create L 0.0 R 0.0 SL 0.0]
set count [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
  if {[get_property $cell is_memory]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> vt]} {
    puts "FAULT: [get_full_name $cell] ([get_property $cell ref_name]) has no threshold voltage"
    exit 1
  }
  dict set leakage $vt [expr {[dict get $leakage $vt] + [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]}]
  dict incr count $vt
}
set total [expr {[dict get $leakage L] + [dict get $leakage R] + [dict get $leakage SL]}]
if {$total <= 0.0} {
  puts "FAULT: no leakage found"
  exit 1
}
foreach vt {L R SL} {
  puts [format "leakage %-2s %6d cells %8.4f mW %5.1f%%" $vt [dict get $count $vt] [expr {[dict get $leakage $vt] * 1e3}] \
          [expr {100.0 * [dict get $leakage $vt] / $total}]]
}
puts [format "leakage total %8.4f mW" [expr {$total * 1e3}]]
puts "SLVT LEAKAGE DONE"
