source flow/read_design.tcl
read_db $::env(RESULTS)/global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]

# clock root of a register, through buffers and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      return [$term getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set clock_input [$inst findITerm CLK]
    if {$clock_input eq "NULL"} { set clock_input [$inst findITerm A] }
    set net [$clock_input getNet]
  }
  error "no clock port drives [[$iterm getInst] getName]"
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}

# synchronizer first stages: flops whose data comes straight from another domain
set first_stages {}
dict for {domain flops} $domains {
  foreach flop $flops {
    foreach driver [[[$flop findITerm D] getNet] getITerms] {
      set source [$driver getInst]
      if {[$driver isOutputSignal] && [string match SDFH* [[$source getMaster] getName]]
          && [clock_root [$source findITerm CLK]] ne $domain} {
        dict set first_stages [$flop getName] 1
      }
    }
  }
}

# chains in equal lengths, cfg_clk flops first and a lockup latch at the change of domain
set chains $::env(SCAN_CHAINS)
set order {}
foreach domain [lsort [dict keys $domains]] {
  if {$domain ni {clk cfg_clk}} { error "scan flops on an unknown clock $domain" }
}
set band_height [expr {([[$block getCoreArea] dy]) / $chains}]
foreach domain {cfg_clk clk} {
  # serpentine through horizontal bands, so that neighbours in a chain are neighbours on the die
  set placed [lmap flop [dict get $domains $domain] {
    lassign [$flop getLocation] x y
    set band [expr {$y / $band_height}]
    list [expr {$band % 2 ? -$x : $x}] $band $flop
  }]
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $placed]] {
    lappend order [list [lindex $item 2] $domain]
  }
}
set length [expr {int(ceil(double([llength $order]) / $chains))}]

set lockups 0
set description [open $::env(RESULTS)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  # a chain must not end on a synchronizer's first stage
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index > 0 && [dict exists $first_stages [[lindex $members $index 0] getName]]} {incr index -1} {}
  if {$index != $last} {
    set members [concat [lrange $members 0 [expr {$index - 1}]] [lrange $members [expr {$index + 1}] end] [list [lindex $members $index]]]
  }

  set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$scan_in eq "NULL"} {
    set scan_in [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $scan_in
  }
  puts $description "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
  set previous_net $scan_in
  set previous_domain [lindex $members 0 1]
  foreach member $members {
    lassign $member flop domain
    if {$domain ne $previous_domain} {
      # the latch is open while the launching clock is low, so it holds the bit for the other domain's edge
      set latch [odb::dbInst_create $block [$db findMaster $::env(LOCKUP_LATCH)] "scan_lockup_$lockups"]
      $latch setLocation {*}[$flop getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set latch_net [odb::dbNet_create $block "scan_lockup_$lockups"]
      [$latch findITerm Q] connect $latch_net
      puts $description "  [$latch getName] $::env(LOCKUP_LATCH) $previous_domain lockup"
      set previous_net $latch_net
      incr lockups
    }
    set input [$flop findITerm SI]
    $input disconnect
    $input connect $previous_net
    puts $description "  [$flop getName] [[$flop getMaster] getName] $domain inverting"
    set previous_net [[$flop findITerm QN] getNet]
    set previous_domain $domain
    set previous_flop $flop
  }
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set tie [$out_term getNet]
  $out_term disconnect
  if {$tie ne "NULL" && [llength [$tie getITerms]] + [llength [$tie getBTerms]] <= 1} {
    foreach iterm [$tie getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $tie
  }
  $out_term connect $previous_net
}
close $description
puts "chains $chains, length $length, lockup latches $lockups"

global_connect
write_db $::env(RESULTS)/scan_stitch.odb
write_verilog $::env(RESULTS)/scan.v

# the functional netlist for equivalence has no scan outputs
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    odb::dbBTerm_destroy $term
  }
}
write_verilog $::env(RESULTS)/scan_func.v
