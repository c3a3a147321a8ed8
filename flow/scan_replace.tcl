source flow/read_design.tcl
# a build with spare modules reads them from their own stage
read_db $::env(RESULTS)/[expr {[info exists ::env(SPARE_MIX)] ? "spare" : "pdn"}].odb

set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
  set term [$block findBTerm $name]
  set net [$term getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $term connect $net
  }
  return $net
}
set scan_enable [port_net $block scan_en]
set test_mode [port_net $block test_mode]

# the stages below leave every spare cell as its stage made it
proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# scan flops in place of plain ones, same drive and threshold voltage
set swapped 0
foreach inst [$block getInsts] {
  if {[is_spare $inst]} continue
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} continue
  set scan_master [$db findMaster $::env(SCAN_FLOP)$vt]
  regsub {x1_} [$scan_master getName] "x${drive}_" scan_name
  set scan_master [$db findMaster $scan_name]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  # until the chains are stitched each scan input takes its own flop's output, which keeps it timed
  [$scan_inst findITerm SI] connect [[$scan_inst findITerm QN] getNet]
  incr swapped
}
puts "scan flops: $swapped"

# clock gates open during shift
# the unit gates of the rtl already take test_mode; those inferred by synthesis take scan_en
set opened 0
foreach inst [$block getInsts] {
  if {[is_spare $inst] || ![string match ICG* [[$inst getMaster] getName]]} continue
  set enable [$inst findITerm SE]
  if {[$enable getNet] eq $test_mode} continue
  $enable disconnect
  $enable connect $scan_enable
  incr opened
}
puts "clock gates opened by scan_en: $opened"

# ties left without loads
foreach inst [$block getInsts] {
  if {[is_spare $inst] || ![string match TIE* [[$inst getMaster] getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

global_connect
write_db $::env(RESULTS)/scan_replace.odb
