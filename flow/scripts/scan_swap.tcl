# Scan flop swap: every DFFHQNx<n> becomes SDFHx<n>, SE on scan_en, SI left for the stitch after placement

source [file dirname [info script]]/common.tcl
load_design $::env(INPUT)
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# odb's swapMaster needs identical pins, so each flop is rebuilt under its own name
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan [scan_master $master]
  if {$scan eq $master} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  $inst rename "${name}_unscanned"
  set flop [odb::dbInst_create $block $scan $name]
  odb::dbInst_destroy $inst
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left > 0} {
  error "scan: $left flops or latches have no scan twin"
}

write_db $::env(OUTPUT)
report_stage 2_scan [list "scan flops" $swapped]
