source flow/read_design.tcl
if {[file extension $::env(CHECK_DB)] eq ".def"} {
  read_def $::env(CHECK_DB)
} else {
  read_db $::env(CHECK_DB)
}

# a routed layout brings its parasitics and a built tree; a placed one is estimated
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ($spef)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set faults 0
proc fault {text} {
  puts "FAULT: $text"
  incr ::faults
}
