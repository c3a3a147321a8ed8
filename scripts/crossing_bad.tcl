source scripts/read_layout.tcl

# registers by their name in the crossing list, without the cell suffix
proc register {name} {
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    set plain [string map {\\ ""} [$inst getName]]
    if {$plain eq $name || [string first "$name\$" $plain] == 0} {
      return $inst
    }
  }
  error "no register $name"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [list [[$iterm getMTerm] getName] [$iterm getNet]]
    }
  }
  error "[$inst getName] drives no net"
}

set source [register $::env(CROSSING_FROM)]
set target [register $::env(CROSSING_TO)]
set bypassed [register $::env(CROSSING_BYPASS)]
lassign [output_net $source] source_pin source_net
lassign [output_net $bypassed] bypassed_pin bypassed_net
if {$source_pin ne $bypassed_pin} {
  error "$::env(CROSSING_FROM) drives $source_pin and $::env(CROSSING_BYPASS) drives $bypassed_pin"
}

# the data cone of the target, back to the first registers
set pins [list [$target findITerm D]]
set seen {}
set moved ""
while {[llength $pins] && $moved eq ""} {
  set pin [lindex $pins 0]
  set pins [lrange $pins 1 end]
  set net [$pin getNet]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  if {$net eq $bypassed_net} {
    set moved $pin
    break
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} continue
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} { lappend pins $input }
    }
  }
}
if {$moved eq ""} {
  error "$::env(CROSSING_BYPASS) does not reach the data input of $::env(CROSSING_TO)"
}

set cell [[$moved getInst] getName]
set cell_pin [[$moved getMTerm] getName]
$moved disconnect
$moved connect $source_net
puts "crossing: $cell/$cell_pin moved from $::env(CROSSING_BYPASS) to $::env(CROSSING_FROM), which now reaches $::env(CROSSING_TO)"
write_def $::env(BAD_DEF)
