source scripts/read_timed_layout.tcl
# the stage floor is a share of the clk period that the constraints give
set period_ps [get_property [get_clocks clk] period]
set minimum_use 0.60
set load_limit $::env(MAX_REGISTER_LOADS)

proc is_register {inst} {
  regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]
}

proc is_macro {inst} {
  [$inst getMaster] isBlock
}

# data inputs only: clocks, scan and clock gates carry no stage
proc is_data_input {iterm} {
  expr {[$iterm isInputSignal] && ![regexp -nocase {^(CLK|rclk|wclk|clk|SI|SE)$} [[$iterm getMTerm] getName]]}
}

# registers and macro inputs that the outputs of the given instances reach through logic
proc reached {sources} {
  set found {}
  set visited {}
  set nets {}
  foreach inst $sources {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    foreach iterm [$net getITerms] {
      if {![is_data_input $iterm]} continue
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        dict set found [$inst getName] $inst
      } elseif {[is_macro $inst]} {
        dict set found "[$inst getName]/[[$iterm getMTerm] getName]" $iterm
      } elseif {![regexp {^ICG} [[$inst getMaster] getName]] && ![dict exists $visited [$inst getName]]} {
        dict set visited [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# loads of a net, followed through buffers and inverters
proc loads {net} {
  set count [llength [$net getBTerms]]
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
  return $count
}

# longest register-to-register path ending at a pin, from the launching clock pin to the
# endpoint's setup time, with the start pin and the path's slack, in ps
proc path_length {pins} {
  set ends [find_timing_paths -from [get_clocks clk] -to $pins -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  set path [$end path]
  set start [get_full_name [[$path start_path] pin]]
  set path_pins [$path pins]
  set names [lmap pin $path_pins {get_full_name $pin}]
  set launch_pin [lindex $path_pins [expr {[lsearch -exact $names $start] + 1}]]
  set launch 0.0
  if {[info exists ::clock_tree_built] && $launch_pin ne "" && [get_property $launch_pin is_register_clock]} {
    set launch [get_property $launch_pin arrival_max_rise]
  }
  set edge [expr {[$end target_clk_time] - $::period_ps * 1e-12}]
  set length [expr {([$end data_arrival_time] - $edge + [$end margin]) * 1e12 - $launch}]
  return [list $length $start [expr {[$end slack] * 1e12}]]
}

set table [open $::env(STAGE_TABLE) w]
set summary [open $::env(STAGE_SUMMARY) w]
puts "stage report: $::env(CHECK_DB), parasitics $parasitics, SS, period [format %.0f $period_ps] ps, use at least [format %.0f [expr {100 * $minimum_use}]]%, at most $load_limit loads"
puts $table "path stage register longest_ps use loads start slack_ps"
puts $summary "path stage registers memories longest_ps use slack_ps launch capture least_slack_ps least_slack_end loads loads_register verdict"

foreach {path_name scope start_patterns} {
  smoothing u_smooth {u_smooth.read_* u_smooth.bank_read* u_smooth.bank_address*}
  merge u_merge {u_merge.read_* u_merge.psum_read* u_merge.skip_read* u_merge.skip_address*}
} {
  # the read address stage is stage 0
  set stage_of {}
  set frontier {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![is_register $inst]} continue
    foreach pattern $start_patterns {
      if {[string match $pattern $name]} {
        dict set stage_of $name 0
        lappend frontier $inst
        break
      }
    }
  }
  if {[llength $frontier] == 0} {
    fault "$path_name: no register matches $start_patterns"
    continue
  }

  # later stages by register-to-register depth, inside the unit and through the memories
  set members [dict create 0 [lmap inst $frontier {$inst getName}]]
  set launched_macros {}
  for {set stage 1} {[llength $frontier] && $stage <= 16} {incr stage} {
    set next {}
    dict for {key object} [reached $frontier] {
      if {[dict exists $stage_of $key]} continue
      if {[string match */* $key]} {
        set macro [$object getInst]
        dict set stage_of $key $stage
        dict lappend members $stage $key
        if {![dict exists $launched_macros [$macro getName]]} {
          dict set launched_macros [$macro getName] 1
          lappend next $macro
        }
      } elseif {[string match $scope.* $key]} {
        dict set stage_of $key $stage
        dict lappend members $stage $key
        lappend next $object
      }
    }
    set frontier $next
  }

  puts "$path_name path, from [join $start_patterns { }]"
  set over_limit 0
  set memory_stages {}
  puts [format "  %-5s %9s %-40s %10s %6s %6s  %s" stage registers memories longest_ps use loads verdict]
  dict for {stage names} $members {
    set registers 0
    set memories {}
    set longest 0.0
    set longest_start ""
    set longest_launch -
    set longest_capture -
    set longest_slack ""
    set least_slack ""
    set least_slack_end -
    set most_loads 0
    set most_loads_register -
    foreach name $names {
      if {[string match */* $name]} {
        set macro [regsub {\.u_macro$} [lindex [split $name /] 0] {}]
        if {$macro ni $memories} {
          lappend memories $macro
        }
        set pins [get_pins [string map {[ \\[ ] \\]} $name]]
        set loads ""
      } else {
        incr registers
        set inst [$block findInst $name]
        set pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
        set pins [lsearch -all -inline -not -regexp [lmap pin $pins {get_full_name $pin}] {/(CLK|SI|SE)$}]
        set loads 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads [expr {max($loads, [loads [$iterm getNet]])}]
          }
        }
        if {$loads > $most_loads} {
          set most_loads $loads
          set most_loads_register $name
        }
        if {$loads > $load_limit} {
          incr over_limit
          incr ::faults
          if {$over_limit <= 10} {
            puts "FAULT: $path_name stage $stage: $name drives $loads loads, over $load_limit"
          }
        }
      }
      set result [path_length $pins]
      if {$result eq ""} {
        puts $table "$path_name $stage $name - - $loads -"
        continue
      }
      lassign $result length start slack
      puts $table [format "%s %d %s %.0f %.3f %s %s %.1f" $path_name $stage $name $length [expr {$length / $period_ps}] $loads $start $slack]
      if {$length > $longest} {
        set longest $length
        set longest_start "$start to $name"
        set longest_launch $start
        set longest_capture $name
        set longest_slack $slack
      }
      if {$least_slack eq "" || $slack < $least_slack} {
        set least_slack $slack
        set least_slack_end $name
      }
    }
    set use [expr {$longest / $period_ps}]
    if {[llength $memories]} {
      dict set memory_stages $stage 1
    }
    # the stages into and out of an sram hold its setup and clock-to-output, and the
    # stage into the read address register lies before the path's start
    if {[llength $memories]} {
      set verdict "memory input, not judged"
      set verdict_key memory_input
    } elseif {[dict exists $memory_stages [expr {$stage - 1}]]} {
      set verdict "memory output, not judged"
      set verdict_key memory_output
    } elseif {$stage == 0} {
      set verdict "before the read address, not judged"
      set verdict_key before_start
    } elseif {$longest == 0.0} {
      set verdict "no timed path"
      set verdict_key no_path
      fault "$path_name stage $stage: no timed register-to-register path"
    } elseif {$use < $minimum_use} {
      set verdict "under [format %.0f [expr {100 * $minimum_use}]]%"
      set verdict_key under
      fault "$path_name stage $stage uses [format %.1f [expr {100 * $use}]]% of the period ($longest_start)"
    } else {
      set verdict ok
      set verdict_key ok
    }
    set memory_text [expr {[llength $memories] ? [join [lsort $memories] ,] : "-"}]
    puts [format "  %-5d %9d %-40s %10.0f %5.1f%% %6d  %s" $stage $registers $memory_text $longest [expr {100 * $use}] $most_loads $verdict]
    set slack_text [expr {$longest_slack eq "" ? "-" : [format %.1f $longest_slack]}]
    set least_text [expr {$least_slack eq "" ? "-" : [format %.1f $least_slack]}]
    puts $summary [format "%s %d %d %s %.0f %.3f %s %s %s %s %s %d %s %s" $path_name $stage $registers $memory_text $longest $use \
                     $slack_text $longest_launch $longest_capture $least_text $least_slack_end $most_loads $most_loads_register $verdict_key]
  }
  set outside 0
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [string match $scope.* [$inst getName]] && ![dict exists $stage_of [$inst getName]]} {
      incr outside
    }
  }
  puts "  $outside registers under $scope are not downstream of the read address stage"
  if {$over_limit} {
    puts "FAULT: $path_name path: $over_limit registers drive more than $load_limit loads"
  }
}
close $table
close $summary

puts "register table: $::env(STAGE_TABLE)"
puts "stage table: $::env(STAGE_SUMMARY)"
if {$faults} {
  puts "stage report: $faults faults"
  exit 1
}
puts "STAGE REPORT PASS"
