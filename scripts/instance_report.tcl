source scripts/read_layout.tcl
puts "instance report: $::env(LAYOUT_DEF)"

# classes by cell and by the name that each stage gives its cells
proc instance_class {inst} {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} { return memories }
  # the spare modules are no part of the design's size and are listed apart
  if {[string match spare_* $name]} { return "spare cells" }
  if {[regexp {^(FILLER|DECAP)} $cell]} { return "filler and decap" }
  if {[string match TAPCELL* $cell]} { return taps }
  if {[string match ICG* $cell]} { return "clock gates" }
  if {[string match scan_lockup* $name]} { return "lockup latches" }
  if {[$master isSequential]} { return flops }
  if {[string match hold* $name]} { return "hold buffers" }
  if {[regexp {^(clkbuf|clkload|clknet)} $name]} { return "clock buffers" }
  if {[string match memory_clock* $name]} { return "memory clock buffers" }
  if {[regexp {^(input|output|port_buffer)[0-9]*$} $name]} { return "port buffers" }
  if {[regexp {^(rebuffer|split|load_slew|wire|max_length|max_cap)} $name]} { return "repair buffers" }
  if {[regexp {^(remap|_[0-9]+_|clone|gate)} $name] || [string match *TIE* $cell]} { return logic }
  if {[regexp {^eco[0-9]+_} $name]} { return "eco gates" }
  return ""
}
set classes {logic "eco gates" "repair buffers" flops "lockup latches" "clock gates" "clock buffers" "hold buffers" \
  "port buffers" "memory clock buffers" taps memories "filler and decap" "spare cells"}
set count [dict create]
set area [dict create]
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
}
foreach inst [$block getInsts] {
  set class [instance_class $inst]
  if {$class eq ""} {
    fault "[$inst getName] ([[$inst getMaster] getName]) has no class"
    continue
  }
  set master [$inst getMaster]
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set placed 0
puts [format "  %-22s %8s %10s" class instances area_um2]
foreach class $classes {
  puts [format "  %-22s %8d %10.1f" $class [dict get $count $class] [dict get $area $class]]
  if {$class ni {taps memories "filler and decap" "spare cells"}} { incr placed [dict get $count $class] }
}
puts "instances without taps, memories, filler and decap: $placed"
if {[dict get $count "spare cells"] > 0} {
  puts "spare cells, apart from the instances above: [dict get $count {spare cells}]"
}

# what each hold buffer protects: the pins at the end of its chain of buffers and inverters
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} { return "memory input" }
  if {[string match scan_lockup* [$inst getName]]} { return "lockup latch" }
  if {[string match ICG* [$master getName]]} { return "clock gate enable" }
  if {![$master isSequential]} { return "" }
  if {$pin eq "SI"} { return "scan link" }
  if {$pin eq "SE"} { return "scan enable" }
  # a register's data input, by what launches it
  return "register"
}
proc is_passing {inst} {
  set cell [[$inst getMaster] getName]
  return [expr {![[$inst getMaster] isSequential] && [regexp {^(BUF|INV|HB)} $cell]}]
}
proc launched_from_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver ""
    foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
    if {$driver eq "" || ![is_passing $driver]} { return 0 }
    set input ""
    foreach pin [$driver getITerms] { if {[$pin isInputSignal]} { set input $pin } }
    set net [$input getNet]
  }
  return 0
}
set protects [dict create]
foreach inst [$block getInsts] {
  if {[instance_class $inst] ne "hold buffers"} continue
  set ends {}
  set nets {}
  foreach pin [$inst getITerms] { if {[$pin isOutputSignal]} { lappend nets [$pin getNet] } }
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    foreach term [$net getBTerms] { lappend ends "output port" }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_passing $load]} {
        foreach pin [$load getITerms] { if {[$pin isOutputSignal]} { lappend nets [$pin getNet] } }
        continue
      }
      set class [endpoint_class $iterm]
      if {$class eq "register"} {
        set class [expr {[launched_from_port $iterm] ? "register from input port" : "register from register"}]
      } elseif {$class eq ""} {
        set class "logic gate"
      }
      lappend ends $class
    }
  }
  dict incr protects [join [lsort -unique $ends] " and "]
}
puts [format "  %-44s %8s" "hold buffers by what they protect" buffers]
foreach key [lsort [dict keys $protects]] {
  puts [format "  %-44s %8d" $key [dict get $protects $key]]
}
if {[dict get $count flops] == 0} {
  fault "no flops found"
}
if {$faults} {
  puts "INSTANCE REPORT FAIL: $faults faults"
  exit 1
}
puts "INSTANCE REPORT DONE"
