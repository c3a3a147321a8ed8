source flow/read_design.tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# outline from the synthesized area
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set synthesized_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set synthesized_area [expr {$synthesized_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
}
set site_width 0.054
set row_height 0.270
set margin $::env(CORE_MARGIN)

# a build with OUTLINE_DEF keeps the die and the pins of that floorplan, which fixed them from
# its own netlist; its starting utilization is reported against CORE_UTILIZATION
set outline_def [expr {[info exists ::env(OUTLINE_DEF)] ? $::env(OUTLINE_DEF) : ""}]
if {$outline_def ne ""} {
  source flow/outline.tcl
  set outline [read_outline $outline_def]
  set outline_units [dict get $outline units]
  lassign [dict get $outline die] die_x die_y
  set core_width [expr {double($die_x) / $outline_units - 2 * $margin}]
  set core_height [expr {double($die_y) / $outline_units - 2 * $margin}]
  puts [format "outline of %s: core %.3f x %.3f um, starting utilization %.1f%% against %s%%" $outline_def \
    $core_width $core_height [expr {100 * $synthesized_area / ($core_width * $core_height)}] $::env(CORE_UTILIZATION)]
} else {
  set core_area [expr {$synthesized_area / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_width [expr {$site_width * round(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $site_width)}]
  set core_height [expr {$row_height * round(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $row_height)}]
}
puts "synthesized area $synthesized_area um2, core $core_width x $core_height um"

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl

# macro row along the north edge, west to east
# MX has the pins on the west edge and R180 on the east, both with the clock pin at the south
# end, next to the rows, where its buffer can stand. Columns of two macros are stacked from the
# north edge.
set macro_row {
  u_lat_in                     R180
  {u_lat_psum0 u_lat_psum1}    MX
  u_skip                       MX
  u_mbank0                     R180
  u_mbank1                     MX
  u_mbank2                     R180
  u_mbank3                     MX
  {u_smooth_psum0 u_smooth_psum1} MX
}
set halo $::env(MACRO_HALO)
set m4_pitch [expr {double([lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridPatternY 0] 2]) / $units}]
set channel $::env(MACRO_CHANNEL)
set strap_pitch $::env(PDN_STRAP_PITCH)
set strap_width $::env(PDN_STRAP_WIDTH)

# west and east ends of the supply rails of a macro, in um from its west edge
proc supply_rail_span {master} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set west ""
  set east ""
  foreach net {VDD VSS} {
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        set low [expr {double([$box xMin]) / $units}]
        set high [expr {double([$box xMax]) / $units}]
        if {$west eq "" || $low < $west} { set west $low }
        if {$east eq "" || $high > $east} { set east $high }
      }
    }
  }
  return [list $west $east]
}

# the m9 straps of both nets stand every half pitch from a quarter pitch inside the core
# (flow/pdn.tcl); a rail end needs 0.1 um from a strap's edge
proc rails_clear {rails x} {
  global margin strap_pitch strap_width
  set step [expr {$strap_pitch / 2}]
  foreach end $rails {
    set offset [expr {fmod($x + $end - $margin - $strap_pitch / 4, $step)}]
    if {$offset < $strap_width / 2 + 0.1 || $offset > $step - $strap_width / 2 - 0.1} {
      return 0
    }
  }
  return 1
}

set core_top [expr {$core_height + $margin}]
set x [expr {$margin + $::env(MACRO_WEST_OFFSET)}]
set pins_west_of_gap 0
foreach {column orientation} $macro_row {
  set pins_east_of_gap [expr {$orientation eq "MX"}]
  if {$x > $margin + $::env(MACRO_WEST_OFFSET) && ($pins_west_of_gap || $pins_east_of_gap)} {
    set x [expr {$x + $channel}]
  }
  set column_width 0
  set rails {}
  foreach wrapper $column {
    set inst [$block findInst $wrapper.u_macro]
    if {$inst eq "NULL"} {
      error "macro $wrapper.u_macro not found"
    }
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $units}]
    set column_width [expr {max($column_width, $width)}]
    foreach {west east} [supply_rail_span $master] {
      if {$orientation eq "R180"} {
        lassign [list [expr {$width - $east}] [expr {$width - $west}]] west east
      }
      lappend rails $west $east
    }
  }

  # a column narrower than two strap pitches is moved east until its centre lies on an m9
  # strap, so that the other net's straps cross it near both ends and every m4 rail of the
  # macro is fed at two or three points. Off centre, one strap of each net fed a register
  # file's rails from one end, and its supply dropped 50% more.
  if {$column_width < 2 * $strap_pitch} {
    set strap_step [expr {$strap_pitch / 2}]
    set centre [expr {$x + $column_width / 2 - $margin - $strap_pitch / 4}]
    set move [expr {$strap_step * ceil($centre / $strap_step - 0.01) - $centre}]
    set x [expr {$x + $move}]
  }

  # where a strap covers the end of a macro's m4 rail, the via stack is cut to the overlap,
  # and a width that is an even multiple of the minimum breaks M5.W.3, so the ends of every
  # rail must lie clear of the straps
  set steps 0
  while {![rails_clear $rails $x]} {
    if {$column_width < 2 * $strap_pitch || [incr steps] > $strap_pitch / $site_width} {
      error "the supply rails of $column lie under a strap's edge at x [format %.3f $x]"
    }
    set x [expr {$x + $site_width}]
  }

  set y $core_top
  foreach wrapper $column {
    set inst [$block findInst $wrapper.u_macro]
    set master [$inst getMaster]
    set width [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]
    set y [expr {$y - $height}]
    # place_macro moves the macro up until its pins lie on the m4 tracks; a track pitch down
    # from there keeps it flush with the north edge and inside the core, which the router needs
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    if {[[$inst getBBox] yMax] > round($core_top * $units)} {
      set snapped [expr {double([lindex [$inst getLocation] 1]) / $units - $m4_pitch}]
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list $x $snapped] -orientation $orientation -exact
    }
    $inst setPlacementStatus FIRM
    set y [expr {$y - 2 * $halo}]
  }
  # two sites more keep macros that stand back to back further apart than the 72 nm that
  # their obstructions need as wide metal on m4
  set x [expr {$site_width * (ceil(($x + $column_width) / $site_width) + 2)}]
  set pins_west_of_gap [expr {$orientation eq "R180"}]
}
set east_room [expr {$core_width + $margin - $x - $halo}]
if {$east_room < $::env(MIN_ROW_WIDTH)} {
  error "macro row leaves [format %.1f $east_room] um at the east edge"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] is not in the row"
  }
}

# taps and rows clear of the macro halos
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# pins by side
set west [get_ports {feat_* skip_*}]
set east [get_ports {out_*}]
set south [get_ports {wgt_* cfg_* clk rst_n scan_* test_mode}]
if {[llength $west] + [llength $east] + [llength $south] != [llength [get_ports *]]} {
  error "a port has no side"
}
if {$outline_def eq ""} {
  set_io_pin_constraint -pin_names [lmap port $west {get_full_name $port}] -region left:*
  set_io_pin_constraint -pin_names [lmap port $east {get_full_name $port}] -region right:*
  set_io_pin_constraint -pin_names [lmap port $south {get_full_name $port}] -region bottom:*
  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 0.5
} else {
  # each pin of the outline's floorplan at its place, on its layer, with its shape
  set to_um [expr {1.0 / $outline_units}]
  set placed 0
  dict for {name pin} [dict get $outline pins] {
    lassign $pin layer x1 y1 x2 y2
    place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0 * $to_um}] [expr {($y1 + $y2) / 2.0 * $to_um}]] \
      -pin_size [list [expr {($x2 - $x1) * $to_um}] [expr {($y2 - $y1) * $to_um}]]
    incr placed
  }
  if {$placed != [llength [get_ports *]]} {
    error "$outline_def places $placed pins, the netlist has [llength [get_ports *]] ports"
  }
}

write_db $::env(RESULTS)/floorplan.odb
write_def $::env(RESULTS)/floorplan.def
