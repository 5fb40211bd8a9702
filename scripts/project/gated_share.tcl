# Share of flops behind clock gates

set database [expr {[info exists ::env(DB)] ? $::env(DB) : "build/flow/place/nith_sic.odb"}]
set gated_target 90.0

# Stop with a failure on any error, so that a check that cannot run never passes
proc fail {message} {
  puts "gated_share: $message"
  puts "gated_share: FAIL"
  exit 1
}

if {![file exists $database]} {
  fail "$database not found"
}
puts "gated_share: reading $database"
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$database holds no design"
}

# Sort the sequential cells into clock gates and flops
set gates 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[$master findMTerm GCLK] ne "NULL"} {
    incr gates
  } elseif {[$master findMTerm CLK] ne "NULL"} {
    lappend flops $inst
  } else {
    fail "[$inst getName] ([$master getName]) has no CLK pin"
  }
}
puts "gated_share: [llength $flops] flops and $gates clock gates"

# Set the beam stages aside, found by the beam pipe's register names as the floorplan does
set beam_prefix ""
foreach inst $flops {
  set name [$inst getName]
  if {[string match "*.west_stage*" $name]} {
    set beam_prefix [string range $name 0 [string last ".west_stage" $name]]
    break
  }
}
if {$beam_prefix eq ""} {
  fail "no flops of the beam pipe were found"
}
set own_flops {}
set beam_flops 0
foreach inst $flops {
  if {[string first $beam_prefix [$inst getName]] == 0} {
    incr beam_flops
  } else {
    lappend own_flops $inst
  }
}
puts "gated_share: $beam_flops beam flops under $beam_prefix left out"

# Walk back from a clock pin through buffers and inverters to a gate output, a port or other logic
proc clock_source {iterm} {
  global sources
  set net [$iterm getNet]
  set path {}
  set source "open clock pin"
  while {$net ne "NULL"} {
    if {[dict exists $sources [$net getName]]} {
      set source [dict get $sources [$net getName]]
      break
    }
    lappend path [$net getName]
    if {[llength [$net getBTerms]] > 0} {
      set source "port [[lindex [$net getBTerms] 0] getName]"
      break
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      set source "undriven net [$net getName]"
      break
    }
    set master [[$driver getInst] getMaster]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      set source gate
      break
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      set source "[$master getName] [[$driver getInst] getName]"
      break
    }
    set net NULL
    foreach other [[$driver getInst] getITerms] {
      if {[$other isInputSignal]} {
        set net [$other getNet]
      }
    }
  }

  # Remember the answer for every net on the way
  foreach name $path {
    dict set sources $name $source
  }
  return $source
}

# Trace every flop of the block
set sources [dict create]
set gated 0
set ungated [dict create]
set reasons [dict create]
foreach inst $own_flops {
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq "gate"} {
    incr gated
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set dot [string last "." $name]
  set prefix [expr {$dot > 0 ? [string range $name 0 [expr {$dot - 1}]] : "(top)"}]
  dict incr ungated $prefix
  dict set reasons $prefix $source
}

# Report
set total [llength $own_flops]
if {$total == 0} {
  fail "no flops of the block were found"
}
set ungated_count [expr {$total - $gated}]
set share [expr {100.0 * $gated / $total}]
puts "gated_share: $gated gated, $ungated_count ungated of $total flops"
set prefixes [lsort -stride 2 -index 1 -integer -decreasing $ungated]
foreach {prefix count} [lrange $prefixes 0 29] {
  puts [format "gated_share:   %6d  %-50s %s" $count $prefix [dict get $reasons $prefix]]
}
if {[dict size $ungated] > 15} {
  puts "gated_share:   and [expr {[dict size $ungated] - 15}] more groups"
}
puts [format "gated_share: %.2f%% of the flops behind clock gates against at least %.0f%%" $share $gated_target]
if {$share < $gated_target} {
  puts "gated_share: FAIL"
  exit 1
}
puts "gated_share: PASS"
