# every endpoint whose setup slack at SS lies below a bound, and the cells on the worst path to
# each: how many, of which threshold voltage, and what share of all cells they and the slvt
# cells already there would make if each were slvt
source scripts/read_timed_layout.tcl
set bound $::env(SCOPE_SLACK)

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { return $vt }
  return ""
}

# cells that count: no filler, decap, tap or macro
set all 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  incr all
  if {[vt_of $master] eq "SL"} { incr slvt }
}

# the path classes that closure judges, by where a path starts and ends
proc path_class {start end} {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[get_property $start is_port] || [get_property $end is_port]} { return port }
  if {[regexp {^(fakeram|fakeregfile)} [get_property [get_property $end instance] ref_name]]} { return memory_write }
  if {[regexp {^(fakeram|fakeregfile)} [get_property [get_property $start instance] ref_name]]} { return memory_read }
  if {[regexp {^ICG} [get_property [get_property $end instance] ref_name]]} { return clock_gate_enable }
  if {[regexp {^u_smooth\.products} $end_name]} { return smoothing_products }
  if {[regexp {^u_smooth\.tree_sum} $end_name]} { return smoothing_adder_tree }
  if {[regexp {^u_merge\..*u_requant\.product} $end_name]} { return merge_requant_product }
  if {[regexp {^u_out_rq\..*u_requant\.product} $end_name]} { return output_requant_product }
  regexp {^([^.]+)} $end_name -> unit
  return "other_$unit"
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $bound]
set table [open $::env(SCOPE_TABLE) w]
set on_paths [dict create]
set class_count [dict create]
set class_worst [dict create]
set worst ""
foreach path $paths {
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} { set worst $slack }
  set points [get_property $path points]
  set cells 0
  foreach point $points {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set inst [get_full_name [get_property $pin instance]]
    set master [get_property [get_property $pin instance] ref_name]
    if {[regexp {^(fakeram|fakeregfile)} $master]} continue
    if {![dict exists $on_paths $inst]} {
      dict set on_paths $inst $master
    }
    incr cells
  }
  set class [path_class [get_property $path startpoint] [get_property $path endpoint]]
  dict incr class_count $class
  if {![dict exists $class_worst $class] || $slack < [dict get $class_worst $class]} { dict set class_worst $class $slack }
  puts $table [format "%8.1f %-24s %s %s" $slack $class [get_full_name [get_property $path endpoint]] [get_name [get_property $path endpoint_clock]]]
}
close $table
if {[llength $paths] == 0} {
  fault "no endpoint below $bound ps; the report found nothing to count"
}

set by_vt [dict create L 0 R 0 SL 0]
dict for {inst master} $on_paths {
  set vt [vt_of $master]
  if {$vt ne ""} { dict incr by_vt $vt }
}
set needed [expr {$slvt + [dict get $by_vt L] + [dict get $by_vt R]}]
puts [format "scope: %d endpoints below %s ps of setup slack at SS, worst %.1f ps" [llength $paths] $bound $worst]
puts [format "scope: %d cells on their worst paths: %d LVT, %d RVT, %d SLVT" [dict size $on_paths] \
  [dict get $by_vt L] [dict get $by_vt R] [dict get $by_vt SL]]
puts [format "scope: %d cells in the layout, %d SLVT (%.1f%%); with every path cell SLVT, %d (%.1f%%)" \
  $all $slvt [expr {100.0 * $slvt / $all}] $needed [expr {100.0 * $needed / $all}]]
foreach class [lsort [dict keys $class_count]] {
  puts [format "scope class %-24s %5d endpoints, worst %7.1f ps" $class [dict get $class_count $class] [dict get $class_worst $class]]
}
puts "scope: endpoint table $::env(SCOPE_TABLE)"
if {$faults} { exit 1 }
puts "SLACK SCOPE DONE"
