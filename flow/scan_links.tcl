# Scan links within one clock leaf
#
# A link from a register's output to the next register's scan input, where both registers hang on the same clock net,
# shares its whole clock path: its hold rests on the launching register's clock-to-output and a few microns of wire,
# which read alike on every parasitics estimate. The tree stage and global routing repair these links to a smaller hold
# margin than the rest (flow/cts.tcl, flow/grt.tcl) by holding their nets while the rest is repaired.

set scan_link_hold_margin 5

# The clock net of the register that launches into a scan input, through any buffers ahead of it
proc launch_clock_net {iterm} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [[$inst getMaster] isSequential]} {
      set clock_net [$clock getNet]
      return [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set iterm $input
  }
  return ""
}

# The nets into scan inputs whose launching and capturing registers hang on one clock net, and the count of the others
proc same_leaf_scan_links {} {
  set scan_links {}
  set cross_links 0
  foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input eq "NULL" || [$scan_input getNet] eq "NULL"} continue
    set capture_clock [$inst findITerm CLK]
    set capture_net [expr {$capture_clock eq "NULL" || [$capture_clock getNet] eq "NULL" ? "" : [[$capture_clock getNet] getName]}]
    set launch_net [launch_clock_net $scan_input]
    if {$launch_net eq "" || $capture_net eq "" || $launch_net ne $capture_net} {
      incr cross_links
      continue
    }
    lappend scan_links [$scan_input getNet]
  }
  return [list [lsort -unique $scan_links] $cross_links]
}
