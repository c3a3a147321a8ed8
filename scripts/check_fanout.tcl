source scripts/read_layout.tcl

# loads of a net, followed through buffers and inverters
proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [loads [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

set limit $::env(MAX_REGISTER_LOADS)
set registers 0
set worst 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_(smooth|merge)[./]} $name]} continue
  if {![[$inst getMaster] isSequential]} continue
  incr registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set count [loads [$iterm getNet]]
    set worst [expr {max($worst, $count)}]
    if {$count > $limit} {
      fault "$name drives $count loads, over $limit"
    }
  }
}
if {$registers == 0} {
  fault "no registers under u_smooth or u_merge"
}
puts "registers under u_smooth and u_merge: $registers, most loads $worst, limit $limit"
if {$faults} {
  puts "register fanout: $faults faults"
  exit 1
}
puts "register fanout: pass"
