# sourced by the scan stitch stage once the registers are placed: each spare module's clock gate
# joins the gated clock of the root gate that clocks the register nearest to the module, so that
# its flops are clocked registers for the timer, never switch, and stop with that unit in idle
proc spare_root_gate {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {[string match u_cg_*.u_icg [$inst getName]]} { return $inst }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set spare_block [ord::get_db_block]
set spare_registers {}
set spare_root_of_net {}
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || ![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set net [$pin getNet]
  if {![dict exists $spare_root_of_net $net]} {
    dict set spare_root_of_net $net [spare_root_gate $net]
  }
  set root [dict get $spare_root_of_net $net]
  if {$root eq ""} continue
  lassign [$inst getLocation] x y
  lappend spare_registers [list $x $y $root]
}
if {[llength $spare_registers] == 0} {
  error "no register behind a root gate"
}

set spare_joined 0
set spare_gates {}
foreach inst [$spare_block getInsts] {
  if {![string match spare_*_icg [$inst getName]]} continue
  set box [$inst getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set best ""
  foreach register $spare_registers {
    lassign $register rx ry root
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set best_root $root
    }
  }
  set clock [[$best_root findITerm GCLK] getNet]
  set pin [$inst findITerm CLK]
  if {[$pin getNet] ne "NULL"} {
    error "spare gate [$inst getName] has a clock before the registers are placed"
  }
  $pin connect $clock
  incr spare_joined
  dict incr spare_gates [$best_root getName]
}
puts "spare gates by root gate: [join [lmap {gate count} $spare_gates {list $gate $count}] {, }]"
puts "spare gates joined to the root gate of their nearest register: $spare_joined"
