# every spare cell of a routed layout, for a later fix in metal alone: module, instance, cell, place
# and orientation, and the net on each signal pin (- where the pin is open)
source scripts/read_layout.tcl
set out [open $::env(SPARE_CELLS) w]
puts $out "# spare cells of $::env(LAYOUT_DEF), written by scripts/spare_list.tcl"
puts $out "# module instance cell x_um y_um orientation pin=net ..."
set count 0
set modules {}
foreach inst [lsort -dictionary [lmap inst [$block getInsts] { if {[string match spare_* [$inst getName]]} { set inst } else continue }]] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_} $name -> module]} {
    fault "$name has no module index"
    continue
  }
  dict set modules $module 1
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  puts $out [format "%s %s %s %.3f %.3f %s %s" $module $name [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient] [join [lsort $pins] " "]]
  incr count
}
close $out
if {$count == 0} {
  fault "no spare cell in $::env(LAYOUT_DEF)"
}
puts "spare cells listed: $count in [dict size $modules] modules, $::env(SPARE_CELLS)"
if {$faults} {
  exit 1
}
