# Scan flop swap

source flow/open.tcl
open_stage pdn
set block [ord::get_db_block]

# Replace every plain flop by its scan twin under the same name, with the scan enable on scan_en
set scan_enable [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set name [$inst getName]
  set twin [[ord::get_db] findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
}
puts "scan: swapped [llength $flops] flops"

# Stop on any flop without a scan input
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && [$inst findITerm SI] eq "NULL"} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
}

# Leave the scan inputs open for the chain stitching after placement
global_connect
check_supplies

save_stage scan
