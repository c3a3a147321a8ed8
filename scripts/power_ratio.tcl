set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}

# typical corner, 0.7 V and 25 C; the memories have this view only
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {INVBUF AO OA SIMPLE SEQ} {
    foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*] {
      read_liberty $lib
    }
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}

read_def $::env(POWER_DEF)
set spef [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
if {$spef ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(POWER_SDC)
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted, $spef"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set faults 0
proc fault {text} {
  puts "FAULT: $text"
  incr ::faults
}

# each net's time at 0, time at 1 and toggle count, and the file's length in seconds
proc read_activity {path scope} {
  set file [open $path r]
  set blocks {}
  set instances {}
  set duration 0
  set unit 1e-12
  set activity {}
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> count name]} {
      set unit [expr {$count * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $name]}]
    } elseif {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
    } elseif {[regexp {^\(INSTANCE\s+(\S+)$} $line -> name]} {
      lappend blocks instance
      lappend instances [string map {\\ {}} $name]
    } elseif {[regexp {^\((SAIFILE|NET|PORT)$} $line -> kind]} {
      lappend blocks $kind
    } elseif {$line eq ")"} {
      if {[lindex $blocks end] eq "instance"} {
        set instances [lrange $instances 0 end-1]
      }
      set blocks [lrange $blocks 0 end-1]
    } elseif {[lindex $blocks end] eq "NET" && [join $instances /] eq $scope
              && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name t0 t1 tx tc]} {
      dict set activity [string map {\\ {}} $name] [list $t0 $t1 $tx $tc]
    }
  }
  close $file
  if {$duration == 0 || [dict size $activity] == 0} {
    error "$path: no activity under $scope"
  }
  return [list [expr {$duration * $unit}] $activity]
}

# the activity of the first file less that of the others, which cover its later part. The
# file names nets only, so every pin of a net gets that net's activity.
proc annotate {paths scope} {
  lassign [read_activity [lindex $paths 0] $scope] seconds activity
  foreach path [lrange $paths 1 end] {
    lassign [read_activity $path $scope] later_seconds later
    set seconds [expr {$seconds - $later_seconds}]
    dict for {name values} $activity {
      if {![dict exists $later $name]} {
        error "$path has no activity for $name"
      }
      dict set activity $name [lmap value $values later_value [dict get $later $name] {expr {$value - $later_value}}]
    }
  }
  if {$seconds <= 0} {
    error "[join $paths { less }]: no time left"
  }

  sta::unset_power_activity
  set annotated 0
  set pins 0
  foreach net [get_nets *] {
    set net_pins [get_pins -quiet -of_objects $net]
    incr pins [llength $net_pins]
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $activity $name]} continue
    lassign [dict get $activity $name] t0 t1 tx tc
    set duty [expr {$t0 + $t1 > 0 ? double($t1) / ($t0 + $t1) : 0.5}]
    foreach pin $net_pins {
      sta::set_power_pin_activity $pin [expr {$tc / $seconds}] $duty
      incr annotated
    }
  }
  set ::activity $activity
  return [list $seconds $annotated $pins]
}

# toggle count and share of time at 1 of a net in the annotated window
proc net_activity {net} {
  set name [string map {\\ {}} [get_full_name $net]]
  if {![dict exists $::activity $name]} {
    error "no activity for $name"
  }
  lassign [dict get $::activity $name] t0 t1 tx tc
  return [list $tc [expr {$t0 + $t1 > 0 ? double($t1) / ($t0 + $t1) : 0.0}]]
}

proc cell_pin {cell port} {
  foreach pin [get_pins -quiet -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $port} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no pin $port"
}

proc port_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  return [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
}

proc output_nets {cell} {
  return [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
}

# registers, inferred clock gates, buffers and other cells that a clock net reaches through
# buffers, inverters and inferred gates; the root gates end the search
proc clock_branch {net} {
  set branch [dict create registers {} gates {} buffers {} other {}]
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        dict lappend branch registers $cell
      } elseif {[regexp {^ICG} $master]} {
        if {![string match u_cg_* [get_full_name $cell]]} {
          dict lappend branch gates $cell
          lappend nets {*}[output_nets $cell]
        }
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        dict lappend branch buffers $cell
        lappend nets {*}[output_nets $cell]
      } else {
        dict lappend branch other $cell
      }
    }
  }
  return $branch
}

# power of a list of cells in the annotated window, in mW
proc cells_power {cells} {
  set power 0.0
  foreach cell $cells {
    set power [expr {$power + [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]}]
  }
  return [expr {$power * 1e3}]
}

# standard-cell power of a window: the design's total less the memories and pads, in mW
proc window_power {paths scope window} {
  lassign [annotate $paths $scope] seconds annotated pins
  set power [sta::design_power [sta::cmd_scene]]
  foreach group {total sequential combinational clock macro pad} index {0 4 8 12 16 20} {
    puts $::tables(groups) [format "%s %.0f %s %.6f %.6f %.6f %.6f" $window [expr {$seconds * 1e9}] $group \
                              {*}[lmap value [lrange $power $index [expr {$index + 3}]] {expr {$value * 1e3}}]]
  }
  branch_activity $window
  memory_activity $window
  cell_table $window
  set total [lindex $power 3]
  set sequential [lindex $power 7]
  set combinational [lindex $power 11]
  set clock [lindex $power 15]
  set macro [lindex $power 19]
  set pad [lindex $power 23]
  set cells [expr {($total - $macro - $pad) * 1e3}]
  return [list $cells [expr {$sequential * 1e3}] [expr {$combinational * 1e3}] [expr {$clock * 1e3}] \
            [expr {$macro * 1e3}] [expr {$seconds * 1e9}] $annotated $pins]
}

# the tables of the split, for the power summary
foreach name {groups branches branch_activity memories cells banks} {
  set tables($name) [open $::env(POWER_TABLES)/$name.txt w]
}
source scripts/power_cells.tcl
puts $tables(cells) "window cell master class clock level internal_mw switching_mw leakage_mw total_mw"
puts $tables(banks) "gate kind master flops buffers gates pin_ff wire_ff slew_ps"
bank_table
puts $tables(groups) "window ns group internal_mw switching_mw leakage_mw total_mw"
puts $tables(branches) "branch kind registers gates buffers other units"
puts $tables(branch_activity) "branch window clock_toggles clock_share enable_duty enable_toggles clock_mw register_mw"
puts $tables(memories) "instance master window pin duty toggles liberty_mw"

# what each root gate clocks, and what stays on the clock ports' own branches
set branches {}
foreach gate [get_cells -quiet u_cg_*] {
  if {![regexp {^ICG} [get_property $gate ref_name]]} continue
  set name [lindex [split [get_full_name $gate] .] 0]
  dict set branches $name [dict create kind root_gate root $gate clock [get_nets -of_objects [cell_pin $gate GCLK]] \
                             enable [get_nets -of_objects [cell_pin $gate ENA]]]
}
foreach port {clk cfg_clk} {
  if {[llength [get_ports -quiet $port]]} {
    dict set branches $port [dict create kind clock_port root {} clock [port_net $port] enable {}]
  }
}
dict for {name branch} $branches {
  set cells [clock_branch [dict get $branch clock]]
  dict set branches $name cells $cells
  set units {}
  foreach register [dict get $cells registers] {
    set unit [lindex [split [string map {\\ {}} [get_full_name $register]] .] 0]
    # the spare modules' flops count as one unit
    dict incr units [expr {[string match spare_* $unit] ? "spare" : $unit}]
  }
  set masters {}
  foreach cell [dict get $cells other] {
    dict incr masters [get_property $cell ref_name]
  }
  set unit_text [join [lmap {unit count} [lsort -stride 2 $units] {string cat $unit : $count}] ,]
  set other_text [join [lmap {master count} [lsort -stride 2 $masters] {string cat $master : $count}] ,]
  puts $tables(branches) [format "%s %s %d %d %d %s %s" $name [dict get $branch kind] [llength [dict get $cells registers]] \
                            [llength [dict get $cells gates]] [llength [dict get $cells buffers]] \
                            [expr {$other_text eq "" ? "-" : $other_text}] [expr {$unit_text eq "" ? "-" : $unit_text}]]
}

# clock pulses of each branch as a share of the clock port's, its enable, and its power
proc branch_activity {window} {
  set port_toggles [lindex [net_activity [port_net clk]] 0]
  dict for {name branch} $::branches {
    lassign [net_activity [dict get $branch clock]] toggles
    set reference [expr {$name eq "cfg_clk" ? $toggles : $port_toggles}]
    set share [expr {$reference > 0 ? double($toggles) / $reference : 0.0}]
    set enable_text "- -"
    if {[dict get $branch enable] ne ""} {
      lassign [net_activity [dict get $branch enable]] enable_toggles duty
      set enable_text [format "%.4f %d" $duty $enable_toggles]
    }
    set cells [dict get $branch cells]
    set clock_cells [concat [dict get $branch root] [dict get $cells gates] [dict get $cells buffers]]
    puts $::tables(branch_activity) [format "%s %s %d %.4f %s %.6f %.6f" $name $window $toggles $share $enable_text \
                                       [cells_power $clock_cells] [cells_power [dict get $cells registers]]]
  }
}

# access of each memory: the share of time that its enables are high
proc memory_activity {window} {
  foreach memory [get_cells -quiet -filter "is_memory" *] {
    set power [cells_power [list $memory]]
    foreach pin [get_pins -quiet -of_objects $memory -filter "direction == input"] {
      if {![regexp {^(ce|ren|wen)_in$} [get_property $pin lib_pin_name]]} continue
      lassign [net_activity [get_nets -of_objects $pin]] toggles duty
      puts $::tables(memories) [format "%s %s %s %s %.4f %d %.6f" [get_full_name $memory] [get_property $memory ref_name] \
                                  $window [get_property $pin lib_pin_name] $duty $toggles $power]
    }
  }
}

set scope $::env(POWER_SCOPE)
puts "power: netlist $::env(POWER_NETLIST), layout $::env(POWER_DEF), parasitics $parasitics, TT 0.7 V 25 C"
foreach window {load idle} path [list $::env(LOAD_SAIF) $::env(IDLE_SAIF)] {
  lassign [window_power $path $scope $window] cells sequential combinational clock macro ns annotated pins
  set power($window) $cells
  set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
  puts [format "%-4s window %9.0f ns: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), memories %.3f mW left out; activity on %.1f%% of %d pins" \
          $window $ns $cells $sequential $combinational $clock $macro $share $pins]
  if {$share < 95.0} {
    fault "$window window: activity on only [format %.1f $share]% of the pins"
  }
}

foreach name [array names tables] {
  close $tables($name)
}
puts "power tables: [join [lmap name [lsort [array names tables]] {string cat $::env(POWER_TABLES)/$name.txt}] {, }]"

# a build with a power target gives its bounds in mW
foreach {window variable} {load POWER_LOAD_MAX_MW idle POWER_IDLE_MAX_MW} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} continue
  set bound $::env($variable)
  puts [format "%s power %.3f mW, at most %.3f mW" $window $power($window) $bound]
  if {$power($window) > $bound} {
    fault [format "%s window: standard cells %.3f mW, over %.3f mW" $window $power($window) $bound]
  }
}

set limit 0.15
if {$power(load) <= 0.0} {
  fault "no power in the full-load window"
} else {
  set ratio [expr {$power(idle) / $power(load)}]
  puts [format "idle / full load = %.3f mW / %.3f mW = %.1f%%, limit %.0f%%" $power(idle) $power(load) [expr {100 * $ratio}] [expr {100 * $limit}]]
  if {$ratio > $limit} {
    fault [format "idle power is %.1f%% of full load, over %.0f%%" [expr {100 * $ratio}] [expr {100 * $limit}]]
  }
}
if {$faults} {
  puts "power ratio: $faults faults"
  exit 1
}
puts "POWER RATIO PASS"
