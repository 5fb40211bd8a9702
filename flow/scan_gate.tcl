# Scan outputs gated by the scan enable
#
# Stitching joins each scan output to its chain's last flop through a buffer (flow/stitch.tcl). Those flops have no
# reset, so the outputs were unknown after reset in run 12 (project check four-state). An AND with scan_en ahead of the
# buffer holds each output low outside shift and passes the chain in shift mode.

# The chains whose scan output has no gate yet
proc ungated_scan_outputs {} {
  set block [ord::get_db_block]
  set ungated {}
  for {set chain 0} {$chain < 8} {incr chain} {
    if {[$block findInst "scan_out_gate_$chain"] eq "NULL"} {
      lappend ungated $chain
    }
  }
  return $ungated
}

# Put an AND2 ahead of each listed chain's output buffer, placed on the buffer (legalized later)
# The buffer stays the port's driver: with the gate after it, in run 14, buffer_ports saw the constant output of the
# gate under the func mode's case analysis and left eight scan outputs without a port buffer (electrical).
proc gate_scan_outputs {chains} {
  set block [ord::get_db_block]
  set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]

  # Take scan_en behind its port buffer where the placement stage has put one in
  set scan_en_net [[$block findBTerm scan_en] getNet]
  foreach iterm [$scan_en_net getITerms] {
    if {[string match scan_en_buffer* [[$iterm getInst] getName]]} {
      set scan_en_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }

  foreach chain $chains {
    # Check that the stitch's buffer drives the port, or the port's own output buffer
    set buffer [$block findInst "scan_out_buffer_$chain"]
    if {$buffer eq "NULL"} {
      error "scan_out_buffer_$chain is not in the database"
    }
    set out_net [[$buffer findITerm Y] getNet]
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set reaches [expr {$out_net eq $port_net}]
    if {!$reaches && $out_net ne "NULL"} {
      foreach iterm [$out_net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$load getMaster] getName]] && [[$load findITerm Y] getNet] eq $port_net} {
          set reaches 1
        }
      }
    }
    if {!$reaches} {
      error "scan_out_buffer_$chain does not drive scan_out\[$chain\], directly or through one buffer"
    }

    # Insert the gate between the chain's last flop and the buffer
    set chain_net [[$buffer findITerm A] getNet]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $gated_net
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $chain_net
    [$gate findITerm B] connect $scan_en_net
    [$gate findITerm Y] connect $gated_net
    $gate setLocation {*}[$buffer getLocation]
    $gate setPlacementStatus PLACED
  }
  global_connect
  puts "flow: gated [llength $chains] scan outputs with scan_en"
}
