# die, pins and macros of a floorplan's DEF, in its database units
proc read_outline {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units]} {
    error "no UNITS in $path"
  }
  if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> die_x die_y]} {
    error "no DIEAREA in $path"
  }
  set pins_section [string range $text [string first "\nPINS " $text] [string first "\nEND PINS" $text]]
  set pins [dict create]
  foreach {- name layer x1 y1 x2 y2 x y orient} [regexp -all -inline -- \
      {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} \
      $pins_section] {
    if {$orient ne "N"} {
      error "pin $name of $path is placed $orient, not N"
    }
    # the pin's box on the die
    dict set pins $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  set macros [dict create]
  foreach {- name x y orient} [regexp -all -inline -line -- \
      {^ +- (\S+) (?:fakeram|fakeregfile)\S* \+ (?:FIXED|FIRM|PLACED) \( (\d+) (\d+) \) (\S+) ;} $text] {
    dict set macros $name [list $x $y [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90} $orient]]
  }
  return [dict create units $units die [list $die_x $die_y] pins $pins macros $macros]
}
