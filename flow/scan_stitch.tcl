source flow/read_design.tcl
read_db $::env(RESULTS)/global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]

# spare modules' clock gates join the root gate nearest to them, now that the registers are placed
if {[info exists ::env(SPARE_MIX)]} {
  source flow/spare_clock.tcl
}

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

# scan flops by clock domain; spare flops stay out of the chains
set domains {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict lappend domains [clock_root [$inst findITerm CLK]] $inst
  }
}

# synchronizer stages: the two flops of every sync_2ff wrapper, whose data path passes its
# synchronous reset gate, so they are found by the wrapper's register names
set first_stages {}
set second_stage {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* $name] || ![regexp {^(.*)\.stage1(\$.*)?$} $name -> wrapper]} continue
  set second ""
  foreach candidate [$block getInsts] {
    if {[string first "$wrapper.stage2" [$candidate getName]] == 0} { set second $candidate }
  }
  if {$second eq ""} { error "synchronizer first stage $name has no second stage" }
  dict set first_stages $name 1
  dict set second_stage $name $second
}
puts "synchronizers in the chains: [dict size $first_stages]"
set seconds [lmap flop [dict values $second_stage] {$flop getName}]

# chains in equal lengths, cfg_clk flops first and a lockup latch at the change of domain
set chains $::env(SCAN_CHAINS)
set units {}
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
  # a synchronizer's first stage is followed by its own second stage, so that in shift mode too
  # it feeds that one flop alone
  foreach item [lsort -integer -index 1 [lsort -integer -index 0 $placed]] {
    set flop [lindex $item 2]
    if {[$flop getName] in $seconds} continue
    if {[dict exists $second_stage [$flop getName]]} {
      lappend units [list [list $flop $domain] [list [dict get $second_stage [$flop getName]] $domain]]
    } else {
      lappend units [list [list $flop $domain]]
    }
  }
}
set flops 0
foreach unit $units { incr flops [llength $unit] }
set length [expr {int(ceil(double($flops) / $chains))}]

set lockups 0
set description [open $::env(RESULTS)/scan_chains.txt w]
set unit_index 0
for {set chain 0} {$chain < $chains} {incr chain} {
  # whole units until the chain has its share of the flops left
  set share [expr {int(ceil(double($flops) / ($chains - $chain)))}]
  set members {}
  while {[llength $members] < $share && $unit_index < [llength $units]} {
    set members [concat $members [lindex $units $unit_index]]
    incr unit_index
  }
  incr flops -[llength $members]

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
    foreach iterm [$tie getITerms] {
      if {![string match spare_* [[$iterm getInst] getName]]} { odb::dbInst_destroy [$iterm getInst] }
    }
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
