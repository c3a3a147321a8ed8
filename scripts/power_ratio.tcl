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
  return [list $seconds $annotated $pins]
}

# standard-cell power of a window: the design's total less the memories and pads, in mW
proc window_power {paths scope} {
  lassign [annotate $paths $scope] seconds annotated pins
  set power [sta::design_power [sta::cmd_scene]]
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

set scope $::env(POWER_SCOPE)
puts "power: netlist $::env(POWER_NETLIST), layout $::env(POWER_DEF), parasitics $parasitics, TT 0.7 V 25 C"
foreach window {load idle} path [list $::env(LOAD_SAIF) $::env(IDLE_SAIF)] {
  lassign [window_power $path $scope] cells sequential combinational clock macro ns annotated pins
  set power($window) $cells
  set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
  puts [format "%-4s window %9.0f ns: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), memories %.3f mW left out; activity on %.1f%% of %d pins" \
          $window $ns $cells $sequential $combinational $clock $macro $share $pins]
  if {$share < 95.0} {
    fault "$window window: activity on only [format %.1f $share]% of the pins"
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
