source flow/read_design.tcl
read_db $::env(RESULTS)/fill.odb
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/report_timing.tcl
source $platform/setRC.tcl
source $::env(PNR_SETTINGS)
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# routed timing at both corners and in both modes
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_scenes eco_before

# setup, hold and slew misses left after routing. Hold is repaired to a small margin, because
# the sign-off extraction read fast-corner hold up to 1 ps worse than this one.
set setup_miss 0
set hold_miss 0
foreach scene $scenes {
  if {[worst_slack -max -scene $scene] < 0} { set setup_miss 1 }
  if {[worst_slack -min -scene $scene] < $::env(ECO_HOLD_MARGIN)} { set hold_miss 1 }
}
# a build that holds the memories' clock lead on the routed tree lists each memory clock pin
# whose routed lead lies outside half the tolerance; its buffers are resized below
set lead_misses {}
if {[info exists ::env(MEMORY_CLOCK_ROUTED_TRIM)] && $::env(MEMORY_CLOCK_ROUTED_TRIM) ne ""} {
  source flow/memory_lead.tcl
  set lead_misses [memory_lead_misses]
}
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
puts "eco: setup miss $setup_miss, hold miss $hold_miss, slew misses $slew_misses, capacitance misses $cap_misses"
if {[llength $lead_misses]} {
  puts "eco: memory clock leads outside [expr {$::env(MEMORY_CLOCK_LEAD_TOLERANCE) / 2.0}] ps of the target: [llength $lead_misses]"
}

if {$setup_miss || $hold_miss || $slew_misses || $cap_misses || [llength $lead_misses]} {
  set block [ord::get_db_block]
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  if {[llength $lead_misses]} {
    trim_memory_leads $lead_misses
    # a build may put delay cells at the pins that the trim leaves early
    if {[info exists ::env(MEMORY_CLOCK_DELAY_CELLS)] && $::env(MEMORY_CLOCK_DELAY_CELLS) ne ""} {
      source flow/memory_delay.tcl
      puts "eco: memory clock delay cells [delay_memory_clocks $lead_misses]"
    }
  }
  repair_design
  if {$setup_miss} {
    repair_timing -setup -setup_margin 0
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
  }

  # unchanged cells stay where they are; only new and resized cells move
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # wires of every net whose pins changed are routed again
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco: $changed cells new or resized"
  # nets that a trim of the memory clock leads joined to other cells
  if {[info exists ::lead_rerouted_nets]} {
    foreach net $::lead_rerouted_nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract_parasitics -for_timing
  report_scenes eco_after
  if {[llength $lead_misses]} {
    puts "eco: memory clock leads after routing"
    memory_lead_misses
  }
}

write_db $::env(RESULTS)/eco.odb
