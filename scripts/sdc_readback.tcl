# Read a hand-off constraint file back on the final database, without the sign-off command's port-budget procedures
#
# The hand-off's mode files are written by the timer in plain SDC (flow/handoff_sdc.tcl). This reads one back at SS on
# the final database with its extraction, as a parent would, and gives the worst setup and hold slack, for comparison
# with the signed-off figures. It fails when a file is missing, a name in the file matches nothing, or no path is timed.

source flow/settings.tcl
source flow/flavors.tcl
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build_dir/handoff"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc $handoff_dir/${design}_$mode.sdc
set database $build_dir/final/$design.odb
set spef $build_dir/final/$design.spef

proc fail {message} {
  puts "sdc_readback: FAIL $message"
  exit 1
}
foreach path [list $sdc $database $spef] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}
foreach lib [concat $cell_libs(ss) $swap_libs(ss) $macro_libs] {
  read_liberty $lib
}
read_db $database
read_spef $spef
utl::teeStringBegin
if {[catch {read_sdc $sdc} message]} {
  utl::teeStringEnd
  fail "$sdc does not read: $message"
}
set log [utl::teeStringEnd]
set unmatched [regexp -all -line {^.*(not found|no valid objects).*$} $log]
if {$unmatched > 0} {
  fail "$sdc has $unmatched names that match nothing"
}
set setup [worst_slack -max]
set hold [worst_slack -min]
if {$setup eq "" || $hold eq "" || abs($setup) > 1e20 || abs($hold) > 1e20} {
  fail "no path is timed with $sdc"
}
puts [format "sdc_readback: %s at SS, read back from %s: worst setup slack %.1f ps (TNS %.1f ps), worst hold slack %.1f ps" \
  $mode $sdc $setup [total_negative_slack -max] $hold]
puts "sdc_readback: PASS"
