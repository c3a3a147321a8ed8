# constraints
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks \
  > $::env(REPORTS)/check_setup_all.rpt
# spare flops sit behind their module's clock gate, whose clock pin is open until the registers
# are placed and whose enables are tied low, which this timer carries through the gate as a
# constant: either way it finds their clock pins unclocked. Those pins alone are left out, and
# every other item fails. The sign-off's timer finds them clocked.
set report [open $::env(REPORTS)/check_setup_all.rpt]
set kept {}
set spare_pins 0
set section {}
set unclocked 0
foreach line [concat [split [read $report] "\n"] [list ""]] {
  if {[string match "  *" $line]} {
    if {$unclocked && [regexp {^spare_\d+_dff\d+/CLK$} [string trim $line]]} {
      incr spare_pins
    } else {
      lappend section $line
    }
    continue
  }
  # a section is kept unless it lists unclocked pins and only spare ones were listed
  if {[llength $section] > 1 || ([llength $section] == 1 && !$unclocked)} {
    lappend kept {*}$section
  }
  set section [expr {$line eq "" ? {} : [list $line]}]
  set unclocked [regexp {There (are|is) \d+ unclocked register/latch pin} $line]
}
close $report
set report [open $::env(REPORTS)/check_setup.rpt w]
foreach line $kept { puts $report $line }
close $report
puts "constraint check: spare clock pins left out: $spare_pins"
if {[llength $kept] > 0} {
  error "constraints leave gaps, see $::env(REPORTS)/check_setup.rpt"
}

# macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
    error "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      error "macros $name and [$other getName] overlap"
    }
  }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS
