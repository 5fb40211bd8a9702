# The nets that carry a non-default rule, one a line, for scripts/marker_map.py --rule-nets
#
# openroad -exit: DB=<odb, such as the tree stage's> LIST=<file to write>. A missing database or a database without
# such a net stops the script with FAIL.

proc fail {message} {
  puts "rule_nets: FAIL $message"
  exit 1
}

foreach name {DB LIST} {
  if {![info exists ::env($name)]} {
    fail "set $name"
  }
}
if {![file exists $::env(DB)]} {
  fail "$::env(DB) not found"
}
read_db $::env(DB)
set block [ord::get_db_block]

set names {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend names [$net getName]
  }
}
if {[llength $names] == 0} {
  fail "no net of $::env(DB) carries a non-default rule"
}
set fh [open $::env(LIST) w]
puts $fh [join $names "\n"]
close $fh
puts "rule_nets: [llength $names] nets with a non-default rule written to $::env(LIST)"

