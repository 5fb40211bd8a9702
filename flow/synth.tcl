# Nith-SIC synthesis

yosys -import
source flow/settings.tcl
set out_dir $build_dir/synth
set report_dir $build_dir/reports
file mkdir $out_dir $report_dir

# Merge the SS logic libraries into one, because ABC drops the inverters and buffers when they come in a library of their own
file mkdir $out_dir/lib
set seq_lib [lsearch -inline -glob $cell_libs(ss) *SEQ*]
set logic_lib $out_dir/lib/logic_ss.lib
set header ""
set cells ""
foreach lib [lsearch -all -inline -not -glob $cell_libs(ss) *SEQ*] {
  set text [exec gzip -dcf $lib]
  set first [string first "\n  cell (" $text]
  if {$header eq ""} {
    set header [string range $text 0 $first]
  }
  append cells [string range $text [expr {$first + 1}] [expr {[string last "\}" $text] - 1}]]
}
set file [open $logic_lib w]
puts $file "$header$cells\}"
close $file

# Read kit cells and macros as black boxes
foreach lib [concat $seq_lib $logic_lib $macro_libs] {
  read_liberty -lib $lib
}

# Elaborate the RTL from design.json
puts "synth: reading [llength $::env(RTL_FILES)] RTL files"
read_slang --keep-hierarchy --ignore-assertions --top $design {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Run generic synthesis with the hierarchy kept, adders as Han-Carlson prefix trees in place of the default carry chain
synth -top $design -booth -noabc -run :fine
techmap -map +/techmap.v -map +/choices/han-carlson.v
synth -top $design -noabc -run fine:
opt_clean -purge

# Name every flop after its output so that the crossings and fences can find it
splitnets
yosys rename -wire {t:$_*DFF*}

# Keep the generic netlist for the flat mapping
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
set stat_libs [list -liberty $seq_lib -liberty $logic_lib]
design -save generic

# Map every unit on its own with the quicker default script and report its cells
puts "synth: mapping units for the per-unit report"
dfflibmap -liberty $seq_lib {*}$dont_use
abc -D $clock_period -liberty $logic_lib {*}$dont_use
opt_clean -purge
tee -q -o $report_dir/synth_units.rpt stat {*}$stat_libs -top $design

# Flatten, so that ABC maps the paths that cross unit boundaries as a whole
design -load generic
flatten
opt -purge

# Map flops to cells that have a scan twin
dfflibmap -liberty $seq_lib {*}$dont_use

# Map logic for delay at the clock period, each flop boundary seen as a BUFx2 driving four buffer loads
set file [open $out_dir/abc.constr w]
puts $file $abc_load
close $file
puts "synth: mapping the flat netlist for a delay of $clock_period ps"
abc -script $abc_speed_script -constr $out_dir/abc.constr -D $clock_period -liberty $logic_lib {*}$dont_use
opt_clean -purge

# Tie constants and buffer port feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
insbuf -buf {*}$port_buffer
opt_clean -purge
check -assert
tee -o $report_dir/synth_stat.rpt stat {*}$stat_libs

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out_dir/$design.v
puts "synth: wrote $out_dir/$design.v"
